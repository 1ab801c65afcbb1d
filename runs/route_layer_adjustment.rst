.. ---------------------------------------------------------------------------
.. route_layer_adjustment.rst    Global route capacity by layer
.. ---------------------------------------------------------------------------

=====================================================
Runs 13 to 15 and 22 to 24: global route adjustments
=====================================================

1 Finding
=========

Run 13 routed run 12's tree globally with the platform's adjustment of
25% on every layer from M2 to M7. It ended with 4 tracks of overflow on 4
gcell edges, all horizontal, at the east edge of the protection table,
where its read and write buses leave the macro's pins toward the region
check:

::

   violation type: Horizontal congestion
       comment: capacity:6 usage:7 congestion:1
       bbox = (55.8600, 59.8500) - (56.4300, 60.4200) on Layer -

The congestion report gave the layer use below. The horizontal layers M4
and M6 carry the east-west buses and are the fullest, and the vertical
layers M5 and M7 are used at about 15%.

.. table:: Layer use of run 13

   ====== ========== =========
   Layer  Direction  Use
   ====== ========== =========
   M2     horizontal 15.3%
   M3     vertical   24.6%
   M4     horizontal 36.0%
   M5     vertical   14.1%
   M6     horizontal 34.0%
   M7     vertical   16.5%
   ====== ========== =========

2 Fix
=====

Capacity was given back on M4 and M6 only. Run 14 held back 15% there and
had no overflow, but its tightest gcell reached 107% of what the detailed
router can fill. Run 15 held back 20%, with no overflow and 103% at the
tightest gcell, which is on the same protection table edge. M2 keeps 30%
for pin access, and the vertical layers keep 25%. The table below gives
the three runs.

.. table:: Global route with three adjustments

   ====== ======================= ========== ================ ==========
   Run    M2 / M3 / M4 / M5-M7    Overflow   Tightest gcell   Setup WNS
   ====== ======================= ========== ================ ==========
   13     25 / 25 / 25 / 25 %     4 tracks   95%              +39.0 ps
   14     30 / 25 / 15 / 25 %     0          107%             +39.1 ps
   15     30 / 25 / 20 / 25 %     0          103%             +39.1 ps
   ====== ======================= ========== ================ ==========

M6 has the same setting as M4 in each run. Run 15's adjustments went into
``flow/route.tcl``. Its detailed route (run 16) ended with no violation in
21 s.

3 Open
======

The crowding at the protection table's pin edge is a placement matter:
the cells of the region check gather against the pins. It did not cost
the detailed router a violation.

The placement rebuilt for NUM_QP 48 left one track of overflow on one M6
edge at that same pin edge under run 15's adjustments, at (57.0, 63.8) um,
with free tracks beside it, and its detailed route had no violation. Runs
22 to 24 tried that placement's tree with less held back on the
horizontal layers. The table below gives them.

.. table:: Global route of the NUM_QP 48 placement

   ====== ======================= ========== ================ ==========
   Run    M2 / M3 / M4 / M6       Overflow   Tightest gcell   Setup WNS
   ====== ======================= ========== ================ ==========
   22     30 / 25 / 20 / 15 %     1 track    104%             +24.5 ps
   23     30 / 25 / 15 / 15 %     1 track    102%             +24.8 ps
   24     30 / 25 / 20 / 10 %     0          115%             +29.8 ps
   ====== ======================= ========== ================ ==========

Run 24 clears the overflow but puts 1.1% of the die above what the
detailed router can fill, at the beat buffer row, so run 15's adjustments
were kept. The rule of starting detailed routing only without overflow is
not met on that placement by this one track.
