.. ---------------------------------------------------------------------------
.. eco_slew.rst    Slew repair on the scan enable tree by ECO
.. ---------------------------------------------------------------------------

=========================================
Run 27: slew repair on the routed block
=========================================

1 Cause
=======

The routed block (87,858 cells) met setup and hold at sign-off, but its
electrical check failed at the slow corner in both modes:

::

   fail slew/func/SS: 11 pins over; worst rebuffer17/A 0.351 ns (at most 0.32), rebuffer23/A 0.351 ns (at most 0.32)
   fail slew/shift/SS: 11 pins over; worst rebuffer17/A 0.351 ns (at most 0.32), rebuffer23/A 0.351 ns (at most 0.32)

Every pin over the limit is on ``net9`` of the scan enable tree. Its
driver ``rebuffer9`` (BUFx2 in RVT) feeds ten buffers and inverters up to
INVx8, with 49 fF of pin and wire load in the sign-off extraction. The
scan enable is held by case analysis in both modes. The layout tool's
timer then gives the tree no slew at all (46 ps on ``rebuffer17/A``, with
the sign-off parasitics read in), while the sign-off timer propagates slew
through constant nets. The tree is also do-not-touch from the clock tree
stage on, so no repair could have resized it.

2 Fix
=====

The ECO stage (``make eco``) copies the routed database and the sign-off
parasitics of both corners into its own build folder and reads the SPEF
of each corner into the matching scene. It lifts the case analysis on
``scan_en`` while it checks slew and load limits, which reproduced the 11
pins to within 0.4 ps of the sign-off figures:

::

   eco: slow rebuffer17/A limit 320.00 value 350.64
   eco: slow rebuffer9/Y limit 320.00 value 346.71

The driver of each net over a limit is resized within its function and
Vt until every pin on the net has 10% of the limit to spare. Only
``rebuffer9`` changed, from BUFx2 to BUFx3 (RVT), which has the same
width, so legalisation moved nothing. Hold had 6.5 ps left on the sign-off
parasitics and was not repaired. The wires of ``net5`` and ``net9`` were
destroyed and routed again incrementally, with every other cell locked,
and the fill was placed again.

::

   eco: rebuffer9 BUFx2_ASAP7_75t_R -> BUFx3_ASAP7_75t_R, worst slew 242.7 ps
   eco: 0 router violations
   eco: 0 pins over a slew or load limit at slow, constants lifted

3 Results
=========

The sign-off command then ran its placement, electrical, slack, clocks and
routing checks on the ECO's DEF and GDS, from a scratch copy of the
block's configuration.

::

   PASS  placement    4 of 4 items passed, 69 s
   PASS  electrical   13 of 13 items passed, 607 s
   PASS  slack        42 of 42 items passed, 610 s
   PASS  routing      6 of 6 items passed, 728 s

The table below compares the block before and after the ECO. Setup is the
worst at the slow corner and hold the worst at the fast one, in the
functional mode, as the sign-off timer reports them.

.. table:: Run 27 against the routed block

   ============================== ============ ============
   Figure                         Before       After
   ============================== ============ ============
   Pins over the slew limit (SS)  11           0
   Worst slew on ``net9`` (SS)    351 ps       243 ps
   Setup WNS, sign-off (SS)       +63.6 ps     +63.6 ps
   Hold WNS, sign-off (FF)        +7.1 ps      +7.1 ps
   Setup WNS, layout tool (SS)    +61.5 ps     +60.1 ps
   Hold WNS, layout tool (FF)     +6.5 ps      +7.2 ps
   Router violations              0            0
   Cells changed                  none         1 resized
   Cells                          87,858       87,858
   Cell area                      12,927.8 um2 12,927.9 um2
   ============================== ============ ============

The worst slew after the ECO (243 ps) is the layout tool's figure on the
sign-off parasitics with the new driver. The layout tool's figures before
the ECO are on the sign-off parasitics, and those after it on its own
extraction.

4 Open
======

The clocks check had not given a verdict after 22 minutes, and this record
was written without it. The incremental global route stored no congestion
figure of its own, so the overflow of this run is not recorded. DRC, LVS,
IR drop and the other sign-off groups were not run on the ECO's layout.
