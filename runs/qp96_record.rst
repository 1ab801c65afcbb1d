.. ---------------------------------------------------------------------------
.. qp96_record.rst    Derivative's recorded figures renewed, clean make signoff
.. ---------------------------------------------------------------------------

====================================================================
Runs 71 to 75: the derivative's record and a clean ``make signoff``
====================================================================

1 Run 71: the derivative's layout on a new machine
===================================================

The build folder was empty on a replaced machine. ``make kit-update
qp96-finish qp96-gds`` at commit 1b44b34 (8 threads) rebuilt the derivative
from synthesis to GDS: synthesis 87,441 cells, routed WNS +29.39 ps, hold
+4.45 ps, 103,444 cells, SLVT share 10.0%, the figures of run 69. The routed
DEF has sha256 bdc8a8cc...; run 69's hash was not written down, so the two
are compared by their figures only. The layout picture in the README is of
this DEF.

2 Run 72: full sign-off with ``--record``
=========================================

``signoff run signoff/rance_rwe_qp96.toml --record -j 6`` on run 71's
database, 55 minutes:

::

   PASS  goals        6 of 6 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
         fail pending/wire_length_um: nothing fails under the pending row
              rance_rwe_qp96:record:wire_length_um: remove the row
         note: 23 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL rance_rwe_qp96 (not signed off): 28 passed; failed: record

Every other check passed with the figures of run 70 (setup +39.6 ps, hold
+4.6 ps, power 191.4 mW, wire length 892,731 um). The recorded figures
changed as below, and the pending row of the record check was removed
(commit b80e439).

::

   figure           run 63 record   run 72 record
   wire_length_um   872,689         892,731
   setup_slack_ns   0.046681        0.039644
   hold_slack_ns    0.007152        0.004624
   power_mw         191.25          191.417
   cell_area_um2    15,745.2        15,749.5
   synth_cells      87,560          87,418

3 Runs 73 to 75: ``make signoff`` from a clean checkout of b80e439
==================================================================

Started 17:53:08 UTC on a fresh clone in its own folder, with nothing else
running but the editing of this record. It ended after 5,215 s (87
minutes) with exit status 0 (``signoff: pass``), both lanes passing, against
165 minutes for the clean run of 379c728 on the machine before. The
derivative's lane had ended when its output was read, 62 minutes after the
start.

Run 73 (base and ECO lane): base DEF sha256 280e2502... and ECO DEF
047bc67f..., those of release 1.2 again.

::

   SIGNOFF OPEN rance_rwe (not signed off): 25 passed; open: bench, coverage, mutants, gatesim
   SIGNOFF OPEN rance_rwe_eco (not signed off): 25 passed; open: bench, coverage, mutants, gatesim
   record: pass at both levels (the spread figure 0.919 is recorded)
   setup +64.5 / +30.2 ps, hold +7.1 / +8.1 ps, power 168.8 / 169.6 mW, IR 1.57% / 1.57%
   CHECK idle_power: PASS idle 3.10% of load (base), 3.09% (ECO)
   CHECK clock_skew: PASS, core_clk spread slow 43.0 / 44.4 ps, fast 27.5 / 27.8 ps
   CHECK slvt_share: PASS 8.8% of 75995 cells (base), 8.8% of 79986 (ECO)
   CHECK xprop: PASS 0 unknown in 704 core and 664 pcie cycles (base)
   CHECK scan_shift: PASS 16 of 16 chains at both levels
   views_check: pass; views_timing: pass, no port optimistic by more than 2 ps (both)
   signoff-base: pass

The open items are the chain hazard of review finding 47 and the
measurements it stops, all in ``signoff/pending``; the lane takes SIGNOFF
OPEN as a run that passed, since nothing failed outside the pending list.

Run 74 (derivative layout, 8 threads): routed DEF sha256 bdc8a8cc...,
byte for byte run 71's; routed WNS +29.39 ps, hold +4.5 ps, 103,444 cells.

Run 75 (derivative sign-off, idle run and own checks): the derivative's
first SIGNOFF PASS.

::

   SIGNOFF PASS rance_rwe_qp96: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   record: 0 figures are not in runs/signoff.csv, 0 recorded figures were not measured
   setup +39.6 ps (func, SS), hold +4.6 ps (FF), shift setup +399.9 ps, IR 1.57% / 1.39%
   power 191.4 mW (TT, workload), mutants 26 of 30 and 18 of 20, coverage 99.8% lines, 98.3% branches
   check_banned: PASS 0 banned instances
   CHECK slvt_share: PASS 10.0% of 103444 cells (SLVT 10334, LVT 39566, RVT 53544)
   CHECK clock_gating: PASS gated 99.6% (25026 of 25119 flops behind 415 gates)
   CHECK idle_power: PASS idle 2.94% of load (standard cells 1.004 mW idle, 34.142 mW load)
   CHECK clock_skew: PASS, core_clk spread slow 53.4 ps (83.2 ps with derates), fast 37.5 ps (55.3 ps with derates)
   CHECK scan_shift: PASS 16 of 16 chains, 25098 flops shifted 2165 cycles
   CHECK xprop: PASS 0 unknown in 720 core and 680 pcie cycles (19 operations, 19 completions)
   pick-proof: grouped pick equals the flat pick at NUM_QP 96
   signoff-qp96: pass

The four-state reset check (``make check-xprop``) runs on the derivative
for the first time here: the bench instantiates ``rance_rwe_qp96`` under the
define ``XPROP_QP96`` and adds traffic on QP 95. Its bad case, the completion
mux with an unknown valid, failed at both levels (``make
check-xprop-bad-case``, with and without the derivative's design file):
18,524 unknown samples at NUM_QP 96.

4 CI in two lanes
=================

``make ci`` now runs the base's and the derivative's checks side by side.
A fresh clone of the working tree after commit 99848df, with the two-lane
Makefile and an empty HOME, passed ``.ci/run`` in 468 s at nice 10 and 4
threads a sign-off run, beside run 72. The serial CI passed in 1,611 s at the
last landing.
A fresh clone of commit 00d990c passed ``.ci/run`` with an empty HOME in
382 s, with nothing else running.
