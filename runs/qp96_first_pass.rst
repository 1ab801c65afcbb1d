.. ---------------------------------------------------------------------------
.. qp96_first_pass.rst    First synthesis and full pass of the NUM_QP 96 derivative
.. ---------------------------------------------------------------------------

===================================================
Runs 57 to 66: the NUM_QP 96 derivative, first pass
===================================================

1 Run 57: first synthesis on the updated kit
============================================

The derivative's wrapper (commit 5f89926) was synthesized by the project's
synthesis script with ``FLOW_HOME`` on the kit copy, so that only the updated
kit's cells could be mapped. The synthesis log gave the line below.

::

   [FLOW-040] 87470 cells, 24371 of them registers, area 28665.6; the clock of
   943 ps is missed by 266 ps, at core_clk, by an estimate of the layout

The estimate is pessimistic in the same way as the base's (311 ps at NUM_QP
48, which closed with +64.5 ps). At the floorplan the cells took 12,276.3
um2 and the macros 16,758.0 um2, and the outline of specification section
15.4 was derived from these figures once. The count by unit grew mostly in
the pending queue (23,630 to 36,644 cells), whose per-QP lists are flops.

2 Run 58: trial layout and trial sign-off
=========================================

The same netlist went through every layout stage with the derivative's
settings (commit a9e3921) to find faults of the floorplan and the flow before
the RTL changes. The figures by stage are given in the table below (ps, slow
corner, 5% OCV, uncertainty, updated wire capacitance).

.. table:: Run 58 by stage

   ==================== ========== ========== ==========
   Item                 Placement  Tree       Routed
   ==================== ========== ========== ==========
   Setup WNS core_clk   +42.3      +2.9       +43.2
   release_pick class   +49.7      +25.2      +63.6
   input_ports class    +42.3      +2.9       +43.2
   macro_read class     +155.1     +106.9     +129.4
   Hold WNS             -2.2       +10.0      +2.6
   Cells                96,872     102,012    103,026
   ==================== ========== ========== ==========

Global routing ended with one gcell edge one track over its adjusted
capacity, and the router left no violation and no antenna fault. Scan shift
passed through all 16 chains (1,711 to 1,712 flops on core_clk, 196 on
pcie_clk), SLVT was 6.0%, 99.6% of the flops were gated, and the skew check
on the trial sign-off's parasitics read 45.3 ps (slow) and 36.0 ps (fast)
nominal against 80 ps.

The release_pick class came within 5% of the period at placement (+49.7 ps
against 47.2 ps), and the base had lost about 160 ps on this class between
placement and the clock tree, so the pick was restructured (run 60).

The trial sign-off ended as below.

::

   SIGNOFF FAIL rance_rwe_qp96 (not signed off): 18 passed; failed: bench, mutants,
   gatesim, power, ir, clocks, sdc, constrained, exceptions, goals, record

.. table:: Failures of the trial sign-off

   ============================ ============================================ ==============================
   Check                        Cause                                        Fix
   ============================ ============================================ ==============================
   bench, gatesim, mutants,     the testbench did not yet instantiate        testbench under RWE_QP96
   power, ir, goals             ``rance_rwe_qp96`` or print the spread       (run 59)
                                figure
   sdc, constrained,            the timing audit ran past its 60-minute      ``patience = 2`` in the
   exceptions, clocks           time-out at 103,000 cells                    derivative's configuration
   record                       no recorded row for the derivative           recorded with run 63
   ============================ ============================================ ==============================

Slack (42 items), electrical, parasitics, corners, placement, routing, grid,
DRC and LVS passed.

3 Run 59: spread case on 64 chunks
==================================

The testbench's spread case (specification, section 11) ran on the RTL at
NUM_QP 96 with 64 chunks of 8 beats before any layout decision, and gave
0.879 beats per pcie_clk cycle, 0.914 at NUM_QP 48. About 35 of every 96
stores needed a shortage close in a close cycle of its own, the case of
review finding 43. The idle timeout was set above the QP revisit time, as the
case requires an open write on every QP. With the reset value of 64 cycles
every write instead took an idle close, and the rate was 0.850 at either
chunk count.

4 Run 60: grouped release pick
==============================

Above 64 QPs the pick was rebuilt in three groups of 32 (specification,
section 7.1), proved equal to the flat pick by ``make pick-proof``. The base
netlist stayed byte for byte as released (sha256 3b30d9b3...). With 64 chunks
still, the placed release_pick class rose from +49.7 to +86.6 ps, +77.8 ps
after the tree and +95.3 ps routed. Placement WNS was +54.3 ps and routed WNS
+53.3 ps.

5 Run 61: spread case on 128 chunks
===================================

The derivative's wrapper sets 4-beat chunks, 128 in the same 16 KB, with
admission at 34 chunks (or the store's chunks plus 2) and the shortage
watermark at 44 (specification, sections 3.4 and 4). The spread rate rose
from 0.879 to 0.959 (0.964 with the spread test run alone), and stays under
1.0. A stall probe counted 595 shortage closes in 1,593 stores, 409 of them
in a close cycle of their own: 96 one-chunk open writes leave 32 free chunks,
under the watermark of 44, so shortage closes run all the time. A lower
watermark reached 1.000 in the same run (28 and 20), but must stay at or
above the admission figure of 34, or a store without a count can wait for
idle closes. A shortage raised only while a first beat waits for chunks also
reached 1.000 in six runs. That is an architecture change that has not been
reviewed, so the goal stays open (``signoff/pending``).

The 4-beat chunks exposed a hazard in egress (review finding 47): a chunk
returned during an egress hold can be taken by another write, which rewrites
its chain entry before egress reads it. The derivative reads the chain entry
as the chunk's last beat is taken (``CHAIN_AT_TAKE``). The testbench case
``egress_hold`` shows the hazard on the released base (run 65).

6 Run 62: layout of the first full pass
=======================================

Commit 0723d90 (128 chunks, ``CHAIN_AT_TAKE``, grouped pick) was built by
``make qp96-finish qp96-gds`` in 11 minutes on 8 threads. Synthesis gave
87,583 cells, 25,119 of them registers, and the cells took 54.3% of the core
at the floorplan. The worst path of each class at each stage is given in the
table below (ps).

.. table:: Run 62 by stage

   ==================== ========== ========== ==========
   Class                Placement  Tree       Routed
   ==================== ========== ========== ==========
   Setup WNS core_clk   +29.0      +1.0       +30.5
   macro_read           +100.0     +74.9      +116.3
   release_pick         +104.9     +62.9      +84.4
   fifo_crossing        +759.4     +758.2     +758.0
   core_to_pcie         +770.8     +769.8     +765.5
   input_ports          +41.0      +1.0       +48.2
   output_ports         +61.1      +3.4       +75.6
   gate_enables         +80.0      +2.9       +51.6
   Hold WNS             -2.2       +10.0      +5.4
   Cells                97,364     --         102,772
   ==================== ========== ========== ==========

Placed timing met the clock with scan flops, clock gates, OCV, uncertainty
and the updated wire capacitance, so no RTL change was made for a long path.
After the tree the input ports came within 1 ps. The worst is
``egress_ready`` through the egress slot count into the eligibility bits,
whose fan-out doubles at 96 QPs (review finding 46), and routing recovered it
to +48.2 ps. The routed core_clk spread was 46.7 ps at the slow corner and
26.5 ps at the fast one without derates. The router left no violation.

7 Run 63: sign-off of the first full pass
=========================================

The sign-off command ran in full on run 62 (``-D build=build/qp96b``, with
``--record``) in 97 minutes on 6 threads. It ended as below.

::

   PASS  slack        42 of 42 items passed, 1682 s
   PASS  ir           2 of 2 items passed, 2763 s
   PASS  gatesim      24 of 24 items passed, 2782 s
   PASS  drc          3 of 3 items passed, 4570 s
   PASS  mutants      2 of 2 items passed, 4986 s
   PASS  sdc          21 of 21 items passed, 5834 s
   FAIL  goals        5 of 6 items passed, 0 s
           fail bench_spread_ingress_beats_per_cycle: 0.963 (at least 1)
   SIGNOFF FAIL rance_rwe_qp96 (not signed off): 27 passed; failed: goals

The main figures are given in the table below.

.. table:: Sign-off figures of run 63

   ============================== ===============
   Figure                         Value
   ============================== ===============
   Setup slack, func SS           +46.7 ps
   Hold slack, func FF            +7.2 ps
   Setup slack, shift SS          +486.1 ps
   Power, workload                191.2 mW
   Macro power (Liberty + stated) 157.2 mW
   IR drop                        1.57%
   Mutants, all and control       26 of 30, 14 of 20
   Placed cells                   102,772
   Die area                       55,970.4 um2
   ============================== ===============

The spread goal is the one miss (section 5) and stands in
``signoff/pending``. The timing audit took about 75 minutes and passed with
the doubled time-outs.

8 Run 64: idle power and own checks
===================================

The sign-off's power check ran again on run 62 with the workload's idle
window (``-D power_start=idle_start_ns -D power_end=idle_end_ns --only
power``). The own checks on the same database gave the lines below.

::

   check_banned: PASS 0 banned instances in build/qp96b/route/6_final.def
   CHECK slvt_share: PASS 6.3% of 102772 cells
   CHECK clock_gating: PASS gated 99.6% (25026 of 25119 flops behind 415 gates)
   CHECK scan_shift: PASS 16 of 16 chains, 25098 flops shifted 2165 cycles,
         chain lengths core_clk 1764-1765, pcie_clk 196-196
   CHECK clock_skew: PASS, core_clk spread slow 46.7 ps (77.1 ps with derates),
         fast 27.4 ps (45.3 ps with derates) against 80 ps
   CHECK idle_power: FAIL the two runs read different tb/rance_rwe_tb.sv

The idle run read the testbench after the merge of its survivor checks and
the load run the one before, so the check refused to compare them and the
idle target was not judged on run 62. The sign-off's power check gave
108.2 mW for the block in the idle window. The idle target is judged on the
layout of the next pass, with both windows run on one testbench.

``make qp96-finish qp96-gds`` from the same commit in the main build folder
gave a DEF with the sha256 of run 62 (d833dd33...).

9 Run 65: the chain hazard on the base
======================================

The testbench case ``egress_hold`` holds egress after each beat of a
three-chunk write in turn and sends a five-chunk write during the hold. On
the base (NUM_QP 48, the released RTL) its run fails at the fourth hold
point, and every other run passes with its figures unchanged.

::

   OPEN  bench        15 of 16 items passed
           fail run/test=ordering,egress_hold: BENCH FAIL: 17 mismatches in run
           ordering,egress_hold, after: 4984.433 ns ERROR write tag 2 QP 20 beat 8
           lane 0: data 46, expected 98
   ... ERROR egress_hold: 16 wrong beats with egress held after 3 of 24 beats,
   8-beat chunks

On the derivative the case passes at all 12 hold points. With
``CHAIN_AT_TAKE`` cleared in a scratch copy of the derivative it failed with
4 wrong beats. Coverage and mutants of the base cannot run while one run
fails, so the base and the ECO list the run, its gate-level runs, coverage
and mutants in ``signoff/pending``. Their DEFs, figures and other checks are
those of runs 55 and 56, which were not run again.

10 Run 66: the base rebuilt by the present scripts
==================================================

The flow scripts gained the derivative's settings file and a general
placement of the context pairs, and the RTL three parameters. The base was
rebuilt from its synthesis through routing and fill in scratch folders
(``make place finish`` with ``BUILD``, ``PLACE_BUILD`` and ``ROUTE_BUILD``
set). The sha256 of each result equals the release's, as the table below
shows.

.. table:: Base rebuilt after the derivative's changes

   ==================== ==================
   File                 sha256
   ==================== ==================
   Synthesized netlist  3b30d9b3...
   2_floorplan.def      c93b18b1...
   3_place.def          57d21d1d...
   6_final.def          280e2502...
   ==================== ==================

The kit-update ECO was not rebuilt, and its DEF (047bc67f...) is that of
release 1.2.
