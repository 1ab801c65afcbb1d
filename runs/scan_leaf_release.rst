.. ---------------------------------------------------------------------------
.. scan_leaf_release.rst    Scan chains by clock leaf, release 1.1
.. ---------------------------------------------------------------------------

==================================================
Runs 43 to 47: scan chains by clock leaf
==================================================

1 Change
========

Run 42 showed that chain links on one clock leaf net meet hold without
buffers and that links across leaves carried the 11,784 hold buffers of the
chains (run record "Scan chain hold by clock leaf"). The clock tree stage
now stitches the chains again by leaf net after the tree is built and before
any repair (Rance-RWE specification, section 6.3). The hold repair margin of
10 ps, the derates and the uncertainties are those of release 1.0.

2 Trials
========

Both trials ran ``make finish`` and the sign-off command with ``--only
slack``. They differ only in the order of the flops within a leaf. Run 43
took them in serpentine rows of 2.16 um, run 44 along a short path (nearest
neighbour first, then shortened by reversing stretches), both entered next
to the last flop of the leaf before. The table below gives the links of each
from ``make scan-hold`` and the sign-off slack.

.. table:: Trials of the order within a leaf

   ============================== ============ ============ ============
   Figure                         Run 42 (1.0) Run 43       Run 44
   ============================== ============ ============ ============
   Links on one leaf              7,317        19,492       19,492
   Links across leaves            13,269       1,094        1,094
   Hold buffers on the links      11,784       674          746
   Flop-to-flop distance, sum     32,341 um    68,894 um    51,806 um
   Routed length of link nets     123,034 um   152,503 um   135,723 um
   Setup / hold slack, sign-off   +66.4 /      +66.5 /      +64.5 /
                                  +6.2 ps      +6.5 ps      +7.1 ps
   ============================== ============ ============ ============

The serpentine rows of run 43 crossed each leaf several times, and run 44
cut the flop-to-flop distance by a quarter. Run 44 was kept. Two clock tree
runs from its placed database gave the same DEF (sha256 3c51c7ee...), so the
order does not depend on the run. The link count across leaves, 1,094, is
the one derived in run 42, and each chain changes leaf about once for each
leaf it passes:

::

   scan: chain 0 on core_clk, 1444 flops, 76 leaf nets, 75 leaf changes
   scan: chain 13 on core_clk, 1443 flops, 74 leaf nets, 73 leaf changes
   scan: chain 14 on pcie_clk, 196 flops, 11 leaf nets, 10 leaf changes
   scan: 16 chains stitched by leaf net, 61 unloaded buffers removed

The links of run 44 at the fast corner, with the sign-off parasitics:

::

                     links  with hold  hold bufs  direct p5/p50/p95 ps  direct<margin  crpr p50
   same leaf         19492          0          0        14.3/16.6/25.1              0      25.2
   other leaf         1094        652        746        -2.1/8.2/20.2             612      16.0

3 Base, runs 44 and 45
======================

Run 45 is the full sign-off of run 44's DEF and GDS with ``--record``, from
commit 76c3efd. It gave SIGNOFF PASS with 28 checks passed, and wrote the
new figures to ``runs/signoff.csv``.

::

   figures: ... power_mw=168.79 ... setup_slack_ns=0.064545 hold_slack_ns=0.007055 ...
   SIGNOFF PASS rance_rwe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table below sets the base of release 1.0 (run 36, signed off by run 37,
and its identical rebuild, run 42) beside that of run 44. Hold buffers are
counted by ``make cell-classes`` by the kind of pin where their run ends,
as pins and as buffers. The scan-input net length is the routed length of
every net on a chain link, the launching flop's output net included whole,
from ``make scan-hold``.

.. table:: Base before and after

   =================================== ================== ==================
   Figure                              Release 1.0        Release 1.1
                                       (runs 36, 37, 42)  (runs 44, 45)
   =================================== ================== ==================
   Hold buffers, all                   14,265             3,104
   Runs ending on a scan input, pins   10,074             658
   Buffers of those runs               11,705             753
   Runs ending on a flop D, pins       1,120              998
   Buffers of those runs               1,239              1,095
   Runs ending on a macro, pins        1,077              1,046
   Buffers of those runs               1,011              986
   Runs ending on logic, pins          254                252
   Buffers of those runs               225                270
   Buffers of runs with mixed ends     85                 0
   Placed cells                        87,369             75,995
   Cell area                           12,908.7 um2       12,273.4 um2
   Scan-input net length               123,034 um         135,723 um
   Total routed wire length            635,969 um         656,033 um
   Sign-off power, workload (TT)       168.846 mW         168.791 mW
   Own check, standard cells           0.800 mW idle,     0.800 mW idle,
                                       28.2 mW load,      28.2 mW load,
                                       2.8%               2.8%
   Setup slack, func, SS               +66.4 ps           +64.5 ps
   Hold slack, FF                      +6.2 ps            +7.1 ps
   =================================== ================== ==================

The target of at most 2,000 hold buffers whose runs end on a scan input is
met, with 753 buffers at 658 scan inputs. Setup lost 1.9 ps and hold gained
0.9 ps, both within the 5 ps allowed.

Power hardly moved. The own check's power groups, run on both netlists,
show where. In the load window the combinational group, which holds the hold
buffers, fell from 5.34 to 5.18 mW, and the switching power of the
sequential group rose from 0.97 to 1.06 mW, since each flop output now
drives its longer link wire directly. The sum of 28.2 mW is the same at the
three significant digits that the report gives, and the sign-off power fell
by 0.055 mW. The removed buffers switched only with the flop output that
drove them, so they cost area and cells more than power.

4 Figures that got worse
========================

The scan-input net length grew by 10% and the total routed wire length by
3.2%. Neighbours on a chain are now limited to the flops of one leaf, which
lie among the flops of other leaves, so a link is longer than in a chain that
may take any neighbour. The short path within a leaf took the growth of the
link nets from 24% (run 43) to 10%. Ordering the leaves to shorten the hops
between them would save at most part of the 7,133 um of those hops. Neither
figure is a target.

5 Kit-update ECO, runs 46 and 47
================================

Run 46 is ``make kit-eco`` on the routed base of run 44, by the same scripted
stage as release 1.0.

::

   setup_wns_core_clk, base, kit rules          55.8
   setup_wns_core_clk, base, updated rules      50.53
   kit_eco: 20292 twins, 3995 wider drives, 0 flops, 3881 decomposed into 3881 more cells
   kit_eco: 150 router violations after detailed routing
   kit_eco: 0 router violations after mending
   kit_eco: 134 cells changed by repair, 271 nets touched, 61 wires removed
   check_banned: PASS 0 banned instances in build/kit_eco/6_final.def
   check_kit_changes: PASS 131 of 75995 cells (0.17%) changed beyond the banned ones, limit 5%
   check_kit_equiv: PASS

The remedy left setup at -22.8 ps on the layout tool's extraction and the
repair brought it to +15.2 ps (+17.3 ps in run 38), with hold at +5.8 ps.
The ECO block has 79,986 cells and 12,886.5 um2 of cell area.

Run 47 is the full sign-off of the ECO with ``signoff/rance_rwe_eco.toml``
and ``--record``, from commit 76c3efd. It passed, with the frozen ports, pins,
pin order, outline and clock tree unchanged against the base of run 44.

::

   PASS  frozen       5 of 5 items passed   (ports, pins, pin_order, outline, clock_tree: 0 changes)
   PASS  electrical   13 of 13 items passed (worst slew 307 ps against 320 ps, SS)
   PASS  equiv        6 of 6 items passed
   PASS  goals        8 of 8 items passed   (cells_removed 0, router_violations 0)
   figures: ... power_mw=169.55 ... setup_slack_ns=0.030169 hold_slack_ns=0.008084 ...
   SIGNOFF PASS rance_rwe_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

ECO setup lost 2.1 ps and hold 0.2 ps against runs 38 and 39, both within
the 5 ps allowed, and the worst slew stays under its limit.

6 Own checks
============

The own checks passed on both databases, with the figures below.

.. table:: Own checks of runs 44 and 46

   ====================== ======================================= =======================================
   Check                  Base, run 44                            ECO, run 46
   ====================== ======================================= =======================================
   Scan shift             16 of 16 chains, 20,602 flops, lengths  the same
                          1443-1444 and 196
   Skew, SS / FF          43.0 / 27.5 ps nominal                  44.4 / 27.8 ps nominal
   SLVT share             8.8% of 75,995 cells                    8.8% of 79,986 cells
   Gating, idle power     99.5% gated, 2.8% idle (estimate)       99.5% gated, 2.8% idle (estimate)
   Four-state reset       pass (RTL)                              --
   Kit checks             --                                      0 banned, 0.17% other, equivalent
   ====================== ======================================= =======================================

The SLVT share rose from 7.9% (6,904 of 87,369 cells in run 42) to 8.8%
(6,673 of 75,995), because the removed hold buffers were RVT cells while
almost every SLVT cell stayed.

7 Interface
===========

The views of both databases were built by ``make views`` and passed their
read-back checks. The base views of release 1.0 were built again from run
42 and compared with those of run 44: the pin order file (sha256
1a6b8dd4...) and the LEF (d08bb57f...) are the same byte for byte, and so
are the DEF's pins and die area (f8a7847e...). The top needs no change.

8 Not run
=========

The top's flat timing with the new views was not run. The hold buffers of
release 1.0's ECO were not counted by end.
