.. ---------------------------------------------------------------------------
.. qp96_second_pass.rst    Spread fix and clean make signoff of all three databases
.. ---------------------------------------------------------------------------

============================================================
Runs 67 to 70: spread fix and the clean ``make signoff``
============================================================

1 Run 67: spread case with SHORTAGE_WAIT
========================================

Commit 5ef5442 sets ``SHORTAGE_WAIT`` in the derivative's wrapper: a chunk
shortage is raised only while fewer than ``SHORTAGE_MARK`` chunks are free
and a first beat at C1 waits for its chunks (specification, section 3.4).
``signoff run signoff/rance_rwe_qp96.toml --only bench`` gave:

::

   PASS  bench        16 of 16 items passed, 180 s
   FIGURE spread_ingress_beats_per_cycle 1.000
   FIGURE ingress_beats_per_cycle 1.000   (egress, release, retire 1.000; latency 19)

The base's synthesized netlist stayed at sha256 3b30d9b3... (``make synth``).

2 Runs 68 to 70: ``make signoff`` from a clean checkout of 379c728
==================================================================

Started 10:08:46 UTC, ended after 9,902 s (165 minutes), exit status 2.
CI ran beside it, at nice 10, for its first 51 minutes.

Run 68 (base and ECO lane): base DEF sha256 280e2502... (release 1.2 again).

::

   SIGNOFF FAIL rance_rwe (not signed off): 24 passed; failed: record; open: bench, coverage, mutants, gatesim
   SIGNOFF FAIL rance_rwe_eco (not signed off): 24 passed; failed: record; open: bench, coverage, mutants, gatesim
   record: 1 figures are not in runs/signoff.csv (--record writes them): bench_spread_ingress_beats_per_cycle
   CHECK idle_power: PASS idle 3.10% of load (base), 3.09% (ECO)
   views_timing: pass, no port optimistic by more than 2 ps

Base setup +64.5 ps, hold +7.1 ps, as release 1.2. The missing figure
(0.919 for both) was recorded afterwards by ``--only bench --record``.

Run 69 (derivative layout, 8 threads): synthesis 87,441 cells; floorplan
utilisation 0.543; placed WNS +25.4 ps, release_pick +133.8 ps; after the
tree WNS +3.2 ps (input_ports +7.0, release_pick +72.1); routed WNS +29.4 ps,
hold +4.5 ps, release_pick +103.5 ps, 103,444 cells, 25 global-route tracks
over the adjusted capacity on 25 gcell edges, 0 router violations.

Run 70 (derivative sign-off, idle run and own checks):

::

   SIGNOFF FAIL rance_rwe_qp96 (not signed off): 27 passed; failed: record
   record: wire_length_um 8.9273e+05, recorded as 8.7269e+05 (within 1.75e+04)
   setup +39.6 ps, hold +4.6 ps, shift setup +399.9 ps, power 191.4 mW, IR 1.57%
   mutants 26 of 30, control 18 of 20; spread goal 1.0
   check_banned: PASS 0 banned instances
   CHECK slvt_share: PASS 10.0% of 103444 cells
   CHECK clock_gating: PASS gated 99.6% (25026 of 25119 flops behind 415 gates)
   CHECK idle_power: PASS idle 2.94% of load (standard cells 1.004 mW idle, 34.142 mW load)
   CHECK clock_skew: PASS, core_clk spread slow 53.4 ps (83.2 ps with derates), fast 37.5 ps
   CHECK scan_shift: PASS 16 of 16 chains, chain lengths core_clk 1764-1765, pcie_clk 196-196
   pick-proof: grouped pick equals the flat pick at NUM_QP 96

A full sign-off with ``--record`` on run 69's database, to renew the wire
length, was started and stopped unfinished at the end of the session; the
record miss stands in ``signoff/pending``.
