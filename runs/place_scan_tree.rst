.. ---------------------------------------------------------------------------
.. place_scan_tree.rst    Scan chains and enable tree at placement
.. ---------------------------------------------------------------------------

======================================
Run 8: scan chains and the enable tree
======================================

1 Finding
=========

After stitching, each chain's enable buffer drove 64 leaf buffers spread
over the whole width of the core, about 250 um apart at the extremes. The
enable is held by case analysis in both modes, so the timer puts no
parasitics on its nets and neither ``repair_design`` nor the slew and
capacitance reports see them:

::

   Net scan_en_chain0
    Wire capacitance: 0.0
    Number of loads: 64

2 Fix
=====

The enable tree now has three levels below the port: one buffer per chain,
one per eight leaf buffers, and one per 24 scan flops, each placed at the
centre of what it drives. The chains are stitched by location, in a
serpentine over bands of 5.4 um, and cut into equal lengths within each
clock. The table below gives the chains of run 8.

.. table:: Scan chains of run 8

   ========== ======== =================== ====================
   Clock      Chains   Flops per chain     Left off the chains
   ========== ======== =================== ====================
   core_clk   14       1,522 to 1,523      synchroniser stages
   pcie_clk   2        191 and 192         synchroniser stages
   ========== ======== =================== ====================

The 14 first stages of the synchronisers and the 9 reset synchroniser
flops (asynchronous reset, no scan twin) are off the chains. The floorplan
check traced every chain from ``scan_in`` to ``scan_out`` through the
repair's buffers and passed. The enable tree holds 912 leaf, 114 middle
and 16 chain buffers.

The table below compares runs 7 and 8, which differ only in the enable
tree.

.. table:: Placement before and after the enable tree

   ====== ============ ============ ========== ============= ========
   Run    WNS core_clk WNS pcie_clk TNS        Cell area     Cells
   ====== ============ ============ ========== ============= ========
   7      +54.4 ps     +315.9 ps    0          12,513.2 um2  77,876
   8      +51.4 ps     +312.7 ps    0          12,551.2 um2  78,134
   ====== ============ ============ ========== ============= ========

The early sign-off run on this placement
(``signoff run signoff/rance_rwe.toml --early build/flow/3_place.def``)
ended SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained
and sdc passed in both modes, 92,052 timed endpoints and 14 exceptions.
The equivalence check of this placed netlist against the RTL
(``make equiv``) passed, with ``scan_en`` held at 0 and the scan outputs
removed.

3 Open
======

Slew and capacitance on the enable tree are still unchecked, because the
case analysis hides them from the timer. No shift simulation through the
chains has been run yet.

The flow's drop estimate (``flow/ir.tcl``) on this placement read 7.6% on
VDD and 10.5% on VSS, against the specification's 3%. Of 84,465 supply
pins, 25 drop more than 2%, and all of them lie at the coarse clock gates of
``u_clock_reset`` and ``u_egress``, which drive whole unit clock nets before
the clock tree is built, and at cells beside them. The estimate is
therefore not a measure of the grid until the tree is in. It is an
estimate in any case (default activity, slow-corner supply).
