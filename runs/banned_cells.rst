.. ---------------------------------------------------------------------------
.. banned_cells.rst    Cells of the first netlist that the kit update bans
.. ---------------------------------------------------------------------------

==========================================
Kit update: banned cells in the netlist
==========================================

1 Count
=======

The kit update bans every 0.33x-drive cell, every SLVT flop and the majority
cells. ``scripts/count_banned.py`` counts them by type in a netlist. On the
synthesized netlist of NUM_QP 48 (commit edb5892, ``make synth``) it gave the
totals below.

::

   banned 31379 of 63341 cells (49.5%), 71 types

The split by what the ECO can do with each instance is given in the table
below.

.. table:: Banned instances by remedy

   ============================================= ========= ===================================
   Cells                                         Instances Remedy
   ============================================= ========= ===================================
   INV, NAND2, AOI21, OAI21, AOI22, OAI22 xp33   23,501    0.5x or 0.67x cell of the same width
   other 0.33x cells (NOR2, OAI322, NAND3 ...)   7,857     wider cell or pair, placed anew
   majority cells (MAJIxp5, MAJx2)               21        allowed cells, placed anew
   SLVT flops                                    0         none present (flops are LVT)
   ============================================= ========= ===================================

The largest types without a same-width twin are NOR2xp33 (2,737), OAI322xp33
(1,554), NAND3xp33 (637), NOR3xp33 (481), OAI33xp33 (392) and O2A1O1Ixp33
(390). On the routed block (``build/route/6_final.v`` of the same commit) the
count is 28,351 of 87,858 cells (32.3%), because repair and the clock tree
add cells of other drives.

2 Open
======

The trial of the ECO script on a routed base database has not been run, so
the number of other instances that it resizes or swaps, against the 5%
limit, is not known.
