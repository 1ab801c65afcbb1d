.. ---------------------------------------------------------------------------
.. route_electrical.rst    Slew, port buffers and hold after routing
.. ---------------------------------------------------------------------------

==============================================
Runs 16 to 20: routed block and its electrics
==============================================

1 Finding
=========

Run 16 was the first to reach a routed and filled block, with no router
violation and no antenna violation. Its timing was read twice: by the
layout tool's own timer on its own extraction, and by OpenROAD, one corner
a session, on the DEF with its parasitics written to SPEF and read back,
as the sign-off timing reads a layout. The two agreed to within 10 ps on
setup and 6 ps on hold, the layout tool being the more pessimistic. OpenROAD
also found two nets over the 320 ps slew limit at the slow corner, both
coarse gate enables:

::

   u_clock_reset.g_gate[3].u_gate.u_icg/ENA  320.00  660.06 -340.06 (VIOLATED)
   u_clock_reset.g_gate[0].u_gate.u_icg/ENA  320.00  510.62 -190.62 (VIOLATED)

The tree builder had sized these gates up (ICGx1 to ICGx3 and ICGx8DC) and
left them near the root, and an INVxp33 after the enable register drove
15 fF of wire to each. Nothing had repaired slew since placement. The
paths themselves met setup by 255 ps.

Reading the sign-off's port check showed a second fault: every switching
port must meet a buffer, and 407 inputs and 435 outputs met logic directly.

Run 19 then showed eight pins of the scan enable tree at 435 ps of slew at
the slow corner, in both modes:

::

   rebuffer253/Y                         320.00  432.55 -112.55 (VIOLATED)

The enable is held by case analysis in both modes, so the layout tool's
timer gives its nets no slew, and the setup repair on global routes had
sized ``rebuffer253`` from INVx11 down to INVx1 at no cost that it could
see. OpenROAD still checks the slew limit on these nets.

2 Fix
=====

The fixes went in one at a time:

* Run 17 repairs slew and load after the tree and again on global routes,
  before timing repair.
* Run 18 puts a buffer on every port before the tree. The tool picked the
  smallest buffer, an SLVT delay cell (HB1xp67).
* Run 19 names BUFx2 in LVT for the port buffers, so that SLVT is left to
  the paths that need it.
* Run 20 marks the 1,624 buffers and inverters of the scan enable tree
  do-not-touch before the tree, so that no repair resizes them.

The table below gives the final stage of each run, by the layout tool's
timer. Setup is the worst at the slow corner and hold the worst at the
fast one. The OpenROAD columns are the same layout read as described
above, with the count of pins over a slew or capacitance limit.

.. table:: Routed runs 16 to 20

   ===== ========= ======== ============== ============== ========= ======== ==============
   Run   Setup     Hold     OpenROAD setup OpenROAD hold  Over      Cells    Cell area
   ===== ========= ======== ============== ============== ========= ======== ==============
   16    +81.4 ps  +1.3 ps  +90.2 ps       +6.7 ps        4 pins    93,001   13,630.9 um2
   17    +72.9 ps  +5.9 ps  not read       not read       not read  92,911   13,623.1 um2
   18    +92.0 ps  +6.1 ps  not read       not read       not read  93,977   13,704.6 um2
   19    +76.0 ps  +2.3 ps  +85.6 ps       +5.8 ps        8 pins    93,753   13,701.8 um2
   20    +65.4 ps  +6.5 ps  +74.8 ps       +5.8 ps        0         93,769   13,673.0 um2
   ===== ========= ======== ============== ============== ========= ======== ==============

Every run had no overflow, no router violation and no antenna violation,
and TNS was 0 at both corners.

3 Run 20 by stage
=================

The table below follows run 20 through the stages, by the layout tool's
timer. Skew is the spread of rising clock arrivals over the register and
macro clock pins of ``core_clk``, without the 5% derates, at the slow and
the fast corner. Limits counts pins over a slew, capacitance or fanout
limit at the slow corner.

.. table:: Run 20 by stage

   ==================== ========= ========= ========= ========= ============= ====== ======== ==============
   Stage                Setup     Setup     Hold      Hold      Skew          Limits Cells    Cell area
                        core_clk  pcie_clk  core_clk  pcie_clk  core_clk
   ==================== ========= ========= ========= ========= ============= ====== ======== ==============
   tree, before repair  -85.1 ps  +188.4 ps -21.4 ps  -17.2 ps  47.6 / 32.0   61     80,266   12,878.6 um2
   tree, repaired       +17.8 ps  +235.4 ps +10.0 ps  +10.2 ps  47.6 / 32.0   0      90,317   13,465.2 um2
   global route         +27.5 ps  +249.2 ps -9.1 ps   +7.1 ps   62.2 / 41.4   7      90,317   13,465.2 um2
   global route, rep.   +58.3 ps  +249.2 ps +10.0 ps  +10.1 ps  62.2 / 41.4   0      93,769   13,673.0 um2
   detailed route       +65.4 ps  +259.3 ps +6.5 ps   +8.0 ps   55.5 / 35.7   0      93,769   13,673.0 um2
   ==================== ========= ========= ========= ========= ============= ====== ======== ==============

The global route ended with no overflow, and the detailed route with no
violation. The pcie_clk tree spreads 16.7 ps at the slow corner. Of the
13,514 hold buffers in the block, 9,152 drive a scan input, 958 a data
input, 884 a macro input and 2,269 another hold buffer. SLVT cells are
9.6% of the cells.

4 Open
======

Hold at the fast corner has 6 ps left, against a margin of 10 ps asked of
every repair. The scan chains cost most of the hold buffers, because the
chains are stitched by location and a scan input is a short wire from the
previous flop.

The port buffers and the do-not-touch on the scan enable tree belong with
placement, and are done here because the placed database lacks them.
