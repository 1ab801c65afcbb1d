.. ---------------------------------------------------------------------------
.. place_vt_repair.rst    Port path at placement and the Vt of repair
.. ---------------------------------------------------------------------------

=================================================
Runs 5 to 7: port path and the Vt of setup repair
=================================================

1 Finding
=========

Run 5 placed the block's RTL with every cell held at the Vt that synthesis
gave it. core_clk missed by 54.7 ps, with 3.5 ns of negative slack in all,
against a placement target of -47 ps. The worst path starts at the
``egress_ready`` port, whose 380 ps budget leaves 535 ps inside the block,
and runs through 18 cells of the egress and release logic into the release
eligibility register:

::

   Startpoint: egress_ready (input port clocked by core_clk)
   Endpoint: u_release_pick.eligible[31]$_SDFF_PP0_
     380.0  380.0 v input external delay
     ...
      57.1  945.7 v _108604_/Y (OA211x2_ASAP7_75t_R)
     -54.6   slack (VIOLATED)

Synthesis left 3.2% of the cells SLVT, and placement and repair were not
allowed to change any cell's Vt, so the repair had only sizes and buffers
to work with.

2 Fix
=====

Global placement and ``repair_design`` still keep each cell's Vt. The final
setup repair at placement may now swap Vt, which it does only on failing
paths. Runs 6 and 7 were made from the same netlist and floorplan (RTL
snapshot of 22:02) and differ only in that setting. The table below gives
the result.

.. table:: Setup repair with and without Vt swaps

   ====== ============== ============ ========== ========== =============
   Run    Final repair   WNS core_clk TNS        SLVT share Cell area
   ====== ============== ============ ========== ========== =============
   6      Vt kept        +0.9 ps      0          2.2%       12,561.1 um2
   7      Vt swapped     +54.4 ps     0          10.6%      12,513.2 um2
   ====== ============== ============ ========== ========== =============

With Vt swaps the repair ends with more slack and less area, and the SLVT
share stays far under the 35% limit. Flops and clock gates stay LVT in
both, since no other Vt of a sequential cell is left usable.

3 Open
======

The ``egress_ready`` path still has only 119 ps of slack in run 7 and
is the worst port path. It holds no register between the port and the
eligibility register, so clock skew and the routed wires will take most
of that slack. The timing is ideal-clock placement timing, and hold is not
repaired before the clock tree.
