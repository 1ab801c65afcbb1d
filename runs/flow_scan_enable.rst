.. ---------------------------------------------------------------------------
.. flow_scan_enable.rst    Scan enable tree repaired by the layout stages
.. ---------------------------------------------------------------------------

=======================================================
Runs 29 to 34: scan enable in the layout, fixed outline
=======================================================

1 Cause
=======

Both sign-off modes hold ``scan_en`` by case analysis (0 in func, 1 in
shift), and the layout stages read the functional constraints. The layout
tool's timer gives a net under case analysis no slew, so placement, the
clock tree stage and routing never saw the slew of the scan enable tree, and
the clock tree stage also left the tree do-not-touch. The sign-off timer
propagates slew through constant nets, and in run 26 it found 11 pins of
the tree at 351 ps against the Liberty limit of 320 ps at the slow corner
(the SDC sets no tighter limit). Run 27 mended them by the electrical ECO.

2 Fix
=====

The layout stages now read a flow SDC that sources the functional
constraints and lifts the case analysis on ``scan_en``. The enable is then
an unclocked signal, so slew and load repair buffer and size its tree at
every stage, and the hold check of every scan input is repaired. The scan
ports keep the functional delays, whose minimum of 0 ps is also that of the
shift mode. The do-not-touch on the tree in the clock tree stage was
removed, and placement repair no longer needs to be told to buffer ports
under case analysis. The sign-off modes are unchanged. The stage summaries
now print the worst slew on the tree's pins and the count of its pins over
a limit.

The routed block of ``make finish`` is therefore the base database, and
``make signoff`` runs the sign-off command on it (``-D stage=route``)
without the electrical ECO. The ECO stage stays as ``make eco``, now on the
flow SDC, for a routed block whose sign-off parasitics show a slew or hold
miss. Nothing else in ``make signoff`` needs it.

Run 31 also removes, at the end of placement, the buffers and inverters
that setup repair had left without loads. The routed DEFs of runs 25 and 30
held 349 and 327 nets driven by such a buffer and nothing else. Run 31's
placement removed 431 cells, since some of them drove only other unloaded
buffers.

3 Runs
======

Run 29 reran the clock tree, routing and finish on the placed block of run
25 with the flow SDC. Run 30 ran the whole flow, from synthesis on the
present RTL, with the flow SDC and the fixed outline, and run 31 added the
removal of unloaded buffers. Runs 32 to 34 are the sign-off command's
parasitics, slack and electrical groups on runs 29 to 31, each with its own
output folder. The finish report of run 31 gives:

::

   setup_wns_core_clk         50.59
   hold_wns_core_clk          7.52
   limit_violations_slow      0
   scan_enable_over_slow      0
   scan_enable_slew_max       187.7
   cells                      87213

and the sign-off groups on run 31 gave:

::

   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        42 of 42 items passed
   figures: period_ns=0.9434 setup_slack_ns=0.0618 hold_slack_ns=0.00604

The table below compares the routed block before the change (run 25, with
the sign-off of run 26) with runs 29 to 31. The tree's slew on the sign-off
parasitics is the layout tool's figure, read with the SPEF of each corner
and the flow SDC (``make routed-report``). Setup is at the slow corner and
hold at the fast one.

.. table:: Routed blocks before and after the flow SDC

   ===================================== =========== =========== =========== ===========
   Figure                                Run 25      Run 29      Run 30      Run 31
   ===================================== =========== =========== =========== ===========
   Tree pins over the slew limit (SS)    11          0           0           0
   Worst tree slew, sign-off SPEF (SS)   349.0 ps    154.7 ps    210.7 ps    187.7 ps
   Worst tree slew, own extraction (SS)  not read    159.8 ps    214.4 ps    187.7 ps
   Worst slew of the block, sign-off     351 ps      290.6 ps    288.8 ps    289.6 ps
   Setup WNS, sign-off                   +63.6 ps    +68.5 ps    +54.9 ps    +61.8 ps
   Hold WNS, sign-off                    +7.1 ps     +5.6 ps     +5.0 ps     +6.0 ps
   Setup WNS, finish report              +60.1 ps    +50.3 ps    +49.2 ps    +50.6 ps
   Hold WNS, finish report               +7.2 ps     +6.4 ps     +7.7 ps     +7.5 ps
   Electrical ECO needed                 yes         no          no          no
   Placed cells                          87,858      88,244      87,519      87,213
   Cell area                             12,927.8    12,938.3    12,894.6    12,888.8
                                         um2         um2         um2         um2
   Router and DRC violations             0           0           0           0
   ===================================== =========== =========== =========== ===========

The worst slew of the block after the change is on a hold buffer
(``hold19010/Y``, ``hold17584/Y`` and ``hold17553/Y`` in runs 29 to 31), no
longer on the enable tree. The worst setup path at sign-off is ``egress_ready`` to an
eligibility register of the release pick in runs 29 to 31.

4 Outline
=========

Runs 30 and 31 built the floorplan from the fixed figures of the layout
settings. The floorplan log and the floorplan check give:

::

   floorplan: cells 9572.6 um2, macros 13645.8 um2, core 292.896 x 146.880 um, die 297.216 x 151.200 um, utilization 0.540
   utilization 0.540, core 292.896 x 146.880 um, die 297.216 x 151.200 um
   utilization 0.590, core 292.896 x 146.880 um, die 297.216 x 151.200 um

The netlist is the frozen one, so the outline and the utilization are those
of run 25. The check failed, as it must, on a floorplan whose outline had
been derived from the earlier netlist of commit 6b45408
(``make check-floorplan-bad-case``):

::

   FAIL die_width 296.784 um, not the fixed 297.216 um
   FAIL core_width 292.464 um, not the fixed 292.896 um

5 Open
======

The whole sign-off run was not made on runs 29 to 31. Its lock, function, layout,
DRC, LVS, IR, power, clocks and constraint groups are unchecked on this
block, and the sign-off configuration still names the ECO's folder as its
default stage, which ``make signoff`` overrides. The GDS of run 31 was
merged, but the hand-off views were not rebuilt. The hold buffers on the
scan inputs (section 2 of the run record of run 31's cell classes) are not
reduced by this change. The setup slack at sign-off fell from +68.5 ps in
run 29 to +54.9 ps in run 30 and came back to +61.8 ps in run 31, each time
on a path from ``egress_ready`` to the release pick's eligibility registers.
Runs 30 and 31 have placements of their own, and no cause was looked for
beyond that.
