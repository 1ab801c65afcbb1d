.. ---------------------------------------------------------------------------
.. handoff_views.rst    Hand-off views of the routed block
.. ---------------------------------------------------------------------------

======================================
Hand-off views of the routed block
======================================

1 Cause
=======

The views rule of the back end wrote a slow and a fast Liberty view, each in
a session of its own, but extracted its own SPEF at every corner, wrote a
single SDC from the layout session, and checked nothing that it wrote. It
served the base database alone, and the pin order stood only in the
integration notes, with spans from an older floorplan.

2 Fix
=====

The views moved into a make file of their own, with one set of rules per
database (``views-base`` on ``build/route``, ``views-eco`` on
``build/kit_eco``, both folders set by variable). Each build writes GDS,
netlist, LEF, slow, typical and fast Liberty, SPEF per corner, the func and
shift SDC with a header line, a pin order file from the DEF, a record of its
source and a sha256 manifest. The SPEF of a sign-off run is copied only when
that run's report names the database's DEF with the same sha256, and every
corner's session otherwise extracts its own. The LEF is read back by the
layout tool against the pin order, and the three Liberty views are read back
in OpenSTA, one corner each, where their ports must equal the pin order and
their clock-to-output and minimum period must fall from slow to fast. The
manifest depends on both checks.

The comparison times an instance of the model with propagated clocks. With
ideal clocks OpenSTA takes the model's own insertion delay off every arc, and
the slow core_clk clock-to-output read 358.2 ps in place of 650.4 ps.

3 Probes
========

A fast model was written in a session with both corners loaded, to see what
the check must catch. The figures are given in the table below, for the base
database with extracted SPEF.

.. table:: Fast model of core_clk by session

   ================================== ==================== ============== =========
   Session                            Clock-to-output      Minimum        Check
                                      late / early (ps)    period (ps)
   ================================== ==================== ============== =========
   fast corner alone                  379.2 / 209.4        552.4          pass
   both corners, -corner fast         379.2 / 209.4        883.3          FAIL
   ================================== ==================== ============== =========

With both corners loaded and no corner named, the layout tool wrote no model
and asked for a corner to be named. A slow model written from the SDC
without its set_timing_derate lines had the same tables as the view, so the
views carry library delays without the block's derates.

With both corners loaded, the layout tool kept the fast clock-to-output but
wrote the slow minimum period (883.3 ps on core_clk and 671.7 ps on pcie_clk,
against 552.4 and 347.1 ps). The first version of the check compared only
clock-to-output and passed that file, so the minimum period was added. The
check then failed on it:

::

   views_check: FAIL fast core_clk minimum period 883.3 ps is not below slow's 883.3 ps
   views_check: FAIL fast pcie_clk minimum period 671.7 ps is not below slow's 671.7 ps

The kept bad inputs are a small slow and fast model pair whose fast view
carries the slow figures, and a small abstract with one pin 0.256 um off the
place in its pin order. Both checks fail on them:

::

   $ make views-check-bad-case
   views_check: FAIL fast clk late clock-to-output 533.6 ps is not below slow's 533.6 ps
   views_check: FAIL fast clk early clock-to-output 483.4 ps is not below slow's 483.4 ps
   views_check: FAIL fast clk minimum period 883.3 ps is not below slow's 883.3 ps

   $ make views-lef-check-bad-case
   views_lef_check: FAIL pin data_out is not on M6 at (9.965, 1.040)

4 Results
=========

The base views were built from run 25's database. The sign-off SPEF in the
build tree is that of run 28, whose report names ``build/eco/6_final.def``,
so the base SPEF was extracted:

::

   views: parasitics of build/route extracted in each corner's session with
   /opt/orfs/flow/platforms/asap7/rcx_patterns.rules, because the sign-off run in
   build/signoff/rance_rwe read build/eco/6_final.def, not build/route/6_final.def

To exercise the other source, the views of run 27's database, which run 28
judged, were built with ``VIEWS_BASE=build/eco`` and took run 28's SPEF. Both
builds ended with these check lines:

::

   pin_order: 1108 pins, west 355, north 260, east 454, south 37, area 54
   views_lef_check: rance_rwe 297.216 x 151.200 um, 1106 signal pins at their DEF places, supplies VDD VSS
   views_lef_check: obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 RVTN RVTP SLVTN SLVTP
   views_lef_check: pass
   views_check: 1106 ports match the pin order
   views_check: pass

The figures of the Liberty check are given in the table below.

.. table:: Liberty check by database

   ========= ========== ===================== ===================== ======================
   Corner    Clock      Run 25, extracted     Run 27, run 28 SPEF   Minimum period
                        late / early (ps)     late / early (ps)     run 25 / run 27 (ps)
   ========= ========== ===================== ===================== ======================
   slow      core_clk   650.4 / 359.1         651.8 / 358.1         883.3 / 868.2
   typical   core_clk   476.6 / 263.5         479.9 / 263.8         630.3 / 622.9
   fast      core_clk   379.2 / 209.4         383.0 / 210.4         552.4 / 549.2
   slow      pcie_clk   326.0 / 277.9         324.1 / 274.8         671.7 / 667.3
   typical   pcie_clk   234.9 / 203.1         234.0 / 201.4         463.2 / 461.1
   fast      pcie_clk   183.4 / 160.2         183.2 / 159.3         347.1 / 345.8
   ========= ========== ===================== ===================== ======================

The views of the two databases are compared with the rule before the change
in the table below.

.. table:: Views before and after

   ============== =============================== ==============================================
   Item           Before                          After
   ============== =============================== ==============================================
   Databases      base                            base and ECO, each by variable
   Liberty        slow, fast                      slow, typical, fast, read back and ordered
   SPEF           extracted                       sign-off SPEF of the same DEF, else extracted
   SDC            one, written by the tool        func and shift, copied with a header line
   LEF            not read back                   read back, every pin at its DEF place
   Pin order      table in the notes              file from the DEF
   GDS            not in the views                copied
   Manifest       sha256 of the written files     sha256 of every view, and no other file
   ============== =============================== ==============================================

5 Not run
=========

The views of the kit update's ECO were not built, because its database
(``build/kit_eco``) does not exist yet. ``make views`` says so and builds the
base alone. The ECO has no extraction rules with the kit update's wire
capacitance, so its views need the ECO sign-off run's SPEF or a rules file
given in ``VIEWS_ECO_RULES``.

The base views of ``build/route`` rest on the layout tool's extraction, not
on a sign-off SPEF of that database. The ASAP7 rules have one extraction
corner, so the SPEF of the three corners is the same extraction, as it is in
the sign-off run. The sign-off records the DEF it read and not the database,
so a database that differs from its DEF would not be caught. The layout
tool's read_spef keeps its own values for nets that a SPEF lacks, without a
warning, so the SPEF source rests on the DEF's sha256 alone.

The clock-to-output comparison counts outputs that have an arc. The three
reserved descriptor bits (``egress_desc[127:125]``) are constant and have
none, so core_clk reaches 529 of the 532 outputs it drives. The GDS is a copy
and is not read back. The top's flat timing with
these views, and a read of the LEF by any other tool, were not run.
``make signoff`` builds the views before its sign-off run, so those views
take extracted SPEF. A ``make views`` after the sign-off run takes the
sign-off SPEF.
