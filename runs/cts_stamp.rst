.. ---------------------------------------------------------------------------
.. cts_stamp.rst    Clock tree stage stamp against the stitching script
.. ---------------------------------------------------------------------------

===============================================
Clock tree stage stamp and the stitching script
===============================================

1 Run
=====

Design review finding 34 found that the clock tree stage's content stamp did
not hold ``flow/scan_order.tcl``, so a change of that script alone left the
old chains in the routed block. The fix put the script into the stamp's file
list in ``flow/back_end.mk``. This run shows the stage starting again when
the script's content changes, and not when only its date does.

The run used a fresh clone of commit 005ab95 with copies of the placement and
route folders of run 44 (``build/flow`` and ``build/route`` without the views
and the GDS), so that ``make cts`` had nothing to do at the start. The fault
copy is the same clone with ``tests/cases/faults/cts_stamp_without_stitch.patch``
applied, which takes the script out of the stamp's list again.

2 Results
=========

The table below gives each step, what ``make cts`` did, and the times of the
stage's database and stamp.

.. table:: make cts after each change

   ==== ============================================ ================================ ==========================
   Step Change                                       make cts                         4_cts.odb, stamp
   ==== ============================================ ================================ ==========================
   1    none                                         nothing run                      16:06:17, 16:05:34
   2    ``touch flow/scan_order.tcl``                nothing run                      16:06:17, 16:05:34
   3    one comment line added to the script         stamp renewed, stage started     16:06:17, 21:59:32
   4    fault copy, first make after the patch       stage run, as the stamp's list   22:26:37, 22:25:47
                                                     changed
   5    fault copy, a second comment line added      nothing run                      22:26:37, 22:25:47
   ==== ============================================ ================================ ==========================

In step 3 the clock tree session was started and stopped after 90 s, once it
had written its log, because only the start of the stage was in question.
Step 5 is the failure of finding 34: with the script out of the stamp, its
change leaves the stage as it was. The steps are not part of ``make`` and
were run by hand, with the log kept outside the repository.
