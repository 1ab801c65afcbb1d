.. ---------------------------------------------------------------------------
.. route_signoff.rst    Sign-off of the routed block of run 20
.. ---------------------------------------------------------------------------

===================================
Run 21: sign-off of run 20's layout
===================================

1 Run
=====

The sign-off command judged run 20's DEF and GDS in its timing, layout and
decks groups, from a copy of the block's configuration whose files name the
routed DEF and GDS, with four cores. Its report was written with the verdict
FAIL, and its folder was later moved aside when the layout was rebuilt from a
newer placement. The results below are those of that report.

.. table:: Checks of run 21

   ============ ========== =================================================
   Check        Result     Note
   ============ ========== =================================================
   placement    pass       4 of 4 items
   lvs          pass       7 of 7 items; macros are black boxes
   grid         pass       7 of 7 items
   electrical   pass       13 of 13 items; no fanout limit is set
   parasitics   pass       3 of 3 items
   slack        pass       42 of 42 items, both modes, every corner
   corners      pass       11 of 11 items; one RC set serves both corners
   routing      pass       6 of 6 items
   macros       pass       23 of 23 items
   antenna      N/A        the kit has no antenna rules
   power        error      the workload fails on the final netlist
   ir           error      follows from power
   drc          pass
   clocks       pass
   sdc          pass
   constrained  pass
   exceptions   pass
   ============ ========== =================================================

2 Failing items
===============

The power check runs the bench's workload on the final netlist, which
failed:

::

   ERROR power  the workload test=workload fails on the final netlist: BENCH FAIL:
   7 mismatches in run workload, after: 1058.962 ns ERROR read descriptor (QP 13)
   offered for 1001 cycles without being taken, 1 operations unretired

Run 20's netlist was synthesized before the RTL change that admits read
descriptors between stores, and before the bench began to check how long a
read waits. The bench that the command ran is the later one, so the failure
is taken to come from that mismatch of versions, not from the layout. This
was not confirmed by a run of the same bench on the matching RTL.

The DRC window reports held markers in rules that stock blocks do not break,
besides many in stock rules. The command's own count, which leaves out
markers that a window's edge makes, passed the drc check, so the table below
lists raw window counts only.

.. table:: Markers outside the stock rules in the window reports of run 21

   ============== ======= ===================================================
   Rule           Markers Example
   ============== ======= ===================================================
   GCUT.AUX.1     152     (78.30, 66.80) um
   M4.S.2         120     (57.71, 57.50) um, at the protection table's pins
   M4.W.5         44      (174.22, 61.44) um
   V1.M2.EN.2     18      (272.56, 80.26) um
   M3.A.1         15      (75.10, 56.90) um
   M2.A.1         13      (77.09, 115.97) um
   M5.W.5         8       (271.44, 76.06) um
   M3.W.1         7       (75.10, 56.90) um
   ACTIVE.AUX.1   2       (66.84, 58.35) um
   ============== ======= ===================================================

3 Open
======

The power and IR drop checks were not judged on this layout. The whole run
on the rebuilt layout of NUM_QP 48 (run 25) judges them.
