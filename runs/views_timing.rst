.. ---------------------------------------------------------------------------
.. views_timing.rst    Hand-off views timed against the flat block
.. ---------------------------------------------------------------------------

========================================
Hand-off views against the flat block
========================================

1 What was timed
================

A small top (``views_timing_top``) holds one instance of ``rance_rwe`` and one
port for each block port, wired straight to it. It was timed twice for each
corner of the views (slow, typical, fast) and each mode (func, shift), on the
views of the base (``build/route/views``, run 44 with the SPEF of run 45) and
of the ECO (``build/kit_eco/views``, run 46 with the SPEF of run 47):

- with the block as its Liberty view of that corner,
- with the block's routed netlist and that corner's SPEF, read with
  ``read_spef -path u_block`` (the flat top).

Both tops take the same clocks, uncertainties, driving cell (BUFx4_ASAP7_75t_R)
and load (10 fF), and the port budgets of the Rance-RWE specification, section
2, as external delays. The budgets count from the mean clock arrival at the
block's registers, which the flat session measures and the view session takes
over, so both tops see exactly the same external timing. The mean arrivals
were 284.3 / 210.7 / 169.6 ps on core_clk and 145.1 / 108.4 / 87.9 ps on
pcie_clk (base, slow / typical / fast). No derates were applied at the top,
since the views' setup and hold checks already hold the block's derates
(section 3). ``make views-timing`` runs the 24
sessions of each database and compares the worst setup and hold slack of
every port. A port whose view slack exceeds its flat slack by more than 2 ps
fails, as does a port class with no port timed in both tops.

There is no configuration port class: configuration packets arrive in-band on
the ingress port. ``scan_en`` is held by case analysis in both modes, so it
has no timing in either top. The reset ports keep no hold check in the
block's constraints, so only their setup is compared.

2 Results
=========

The worst slack of each port class in the functional mode is given in the
table below, view against flat, in ps. The last column is the smallest
pessimism of the view over every port of the class (negative where the view
is optimistic).

.. table:: Worst slack by port class, func mode, base

   ========== ===== ================= ================= ================= ==============
   Class      Check Slow view / flat  Typical           Fast              Least pessimism
   ========== ===== ================= ================= ================= ==============
   ingress    setup 267.2 / 274.8     347.2 / 352.8     387.9 / 392.5     +0.3
   ingress    hold  45.5 / 56.7       25.8 / 33.9       15.2 / 21.6       -0.2
   read_desc  setup 120.9 / 137.9     210.8 / 224.6     262.1 / 273.6     +0.2
   read_desc  hold  46.8 / 65.6       30.8 / 44.5       20.6 / 31.6       +0.1
   ack        setup 179.1 / 179.7     289.6 / 290.0     350.4 / 350.6     +0.2
   ack        hold  41.7 / 60.2       29.6 / 43.2       21.2 / 32.0       -0.1
   egress     setup 112.5 / 124.7     223.4 / 243.0     282.4 / 301.1     +0.1
   egress     hold  123.3 / 123.2     83.6 / 83.6       58.6 / 59.3       -0.2
   completion setup 154.0 / 166.3     257.3 / 268.6     313.4 / 322.4     +0.2
   completion hold  59.3 / 79.7       41.1 / 56.1       28.6 / 40.5       -0.2
   scan       setup 197.1 / 197.8     306.8 / 307.3     370.3 / 370.6     +0.2
   scan       hold  34.5 / 43.8       23.8 / 30.4       14.9 / 20.0       -0.2
   reset      setup 577.8 / 587.9     679.4 / 686.9     734.2 / 739.8     +1.2
   ========== ===== ================= ================= ================= ==============

The same figures for the ECO are given in the table below.

.. table:: Worst slack by port class, func mode, ECO

   ========== ===== ================= ================= ==============
   Class      Check Slow view / flat  Fast view / flat  Least pessimism
   ========== ===== ================= ================= ==============
   ingress    setup 261.5 / 269.3     385.3 / 390.0     +0.3
   ingress    hold  47.8 / 59.2       16.3 / 22.8       -0.2
   read_desc  setup 104.7 / 122.7     251.7 / 264.0     +0.2
   read_desc  hold  53.4 / 69.9       23.2 / 32.0       -0.0
   ack        setup 176.2 / 176.9     349.6 / 349.8     +0.2
   ack        hold  52.4 / 71.8       26.8 / 37.7       +0.1
   egress     setup 97.7 / 118.9      273.9 / 293.2     +0.1
   egress     hold  124.3 / 124.2     60.3 / 60.3       -0.2
   completion setup 136.5 / 152.9     302.4 / 311.9     +0.2
   completion hold  60.5 / 81.2       30.4 / 42.5       -0.1
   scan       setup 174.7 / 175.4     359.0 / 359.2     +0.2
   scan       hold  37.0 / 46.5       16.4 / 21.6       -0.2
   reset      setup 568.9 / 579.1     729.3 / 734.9     +1.3
   ========== ===== ================= ================= ==============

In the shift mode every hold figure and every least pessimism is the same as
in the functional mode, and setup slack is larger by the longer period. The
ECO's typical corner lies between its slow and fast figures and is in
``build/checks/views_timing/eco/compare.log``.

3 Differences and causes
========================

**Reset ports.** With the first views the reset ports were optimistic by 81
to 270 ps, and ``make views-timing`` failed on them for both databases (12
lines each, such as the one below).

::

   views_timing: FAIL func_slow setup core_rst_n: view 853.50 ps, flat 587.85 ps, optimistic by 265.65 ps

The block bounds each reset port by ``set_max_delay`` of one core period with
``-ignore_clock_latency``. The timing model leaves that exception out
altogether. Slow models of the base were written with the bound as it
stands, at 500 ps with and without ``-ignore_clock_latency``, at 700 ps
without it, and with no bound at all, and the five files were identical byte
for byte. Each reset port gets one plain check against its clock pin, given in
the table below.

.. table:: Reset arcs written by the timing model (base, slow)

   ========== ========= ============= ============ ======================== ==============================
   Port       Clock pin Kind          Tables       Registers reached        First entry, before / after
   ========== ========= ============= ============ ======================== ==============================
   core_rst_n core_clk  setup_rising  rise only    3, RESETN of the core    -201.78 / 68.87 ps
                                                   reset synchroniser
   pcie_rst_n pcie_clk  setup_rising  rise, fall   1, D of the first stage  -64.72 / 59.40 ps (rise)
                                                   of the pcie synchroniser
   ========== ========= ============= ============ ======================== ==============================

The core port's check is a recovery check in the block, but it is written as
setup. Neither port has a hold or removal arc, as the block's false path
intends. Each entry is the late data delay plus the register's check, less
the early clock latency at that register (265.46 ps at chain[1] of the core
synchroniser, slow), so the view gained the insertion delay. A bound that no
longer ignores the latency, reduced by it, cannot help, because the model does
not carry the bound.

The views session therefore adds the latency back to the written model.
``flow/views.tcl`` reads each reset check from the file, sets each clock slew
of the table's rows on the clock port in turn, and adds to that row the
largest early rising arrival over the clock pins of the registers that the
port reaches. The largest is taken because the model's entry is the worst
over those registers, each less its own latency, so a smaller figure would
leave the later registers optimistic. After the change every row of each table
holds the same values to within 0.01 ps. This shows that exactly the
latency was taken off, and that the check itself does not depend on the clock
slew at the port. The sessions report the latency added, as in the line
below.

::

   views: core_rst_n setup_rising on core_clk raised by 270.6 to 301.5 ps, 3 registers

The session stops with an error when a reset port has no check, a check of
another kind, a table whose rows are not the clock slew, or no register to
measure. The block's constraint files are unchanged. The reset slack of the
view against the flat top, in ps, is given in the table below for the
functional mode (the shift mode gives the same figures).

.. table:: Reset setup slack, view / flat, before and after

   ======== ========== ========================== ========================== ==========================
   Database Port       Slow, before / after       Typical, before / after    Fast, before / after
   ======== ========== ========================== ========================== ==========================
   base     core_rst_n 853.50 / 577.80 (587.85)   882.92 / 679.42 (686.93)   895.78 / 734.17 (739.75)
   base     pcie_rst_n 862.70 / 733.28 (735.51)   892.08 / 792.47 (794.04)   906.58 / 824.01 (825.21)
   ECO      core_rst_n 849.50 / 568.93 (579.07)   880.41 / 673.45 (681.02)   893.63 / 729.30 (734.87)
   ECO      pcie_rst_n 859.01 / 727.34 (729.70)   889.42 / 788.04 (789.70)   905.21 / 821.19 (822.45)
   ======== ========== ========================== ========================== ==========================

The flat slack is given in parentheses. The view is now pessimistic at every
reset port, by 1.2 to 2.4 ps at pcie_rst_n and 5.6 to 10.1 ps at core_rst_n.
The remainder is the 5% derate on the data path, which the model keeps (see
below), and at core_rst_n also the spread of 5.2 ps in clock latency across
the three synchroniser flops.

**Other ports, view pessimistic by up to 32 ps.** The largest pessimism is at
inputs. Every port that is more than 1.0 ps pessimistic is an input, such as
``egress_ready`` at setup (31.3 ps, base, slow) and ``scan_in[1]`` at hold
(24.2 ps). Every output is within 1.0 ps of the flat top. The cause is the
block's derates, which the model keeps in its setup and hold checks but not in
its clock-to-output arcs, while both tops are timed without derates. This was
shown by a run. Slow and fast models of the base were written from the
functional constraints without the four ``set_timing_derate`` lines, and timed
against the same flat tops. The largest pessimism then fell as given in the
table below (base, ps).

.. table:: Largest pessimism with and without derates in the model

   ================ ===== ======================== ========================
   Port             Check Slow, with / without     Fast, with / without
   ================ ===== ======================== ========================
   egress class     setup 31.33 / 1.00             18.72 / 0.48
   scan class       hold  24.17 / 0.27             14.04 / 0.26
   ingress class    setup 14.49 / 0.61             8.06 / 0.31
   ================ ===== ======================== ========================

Interpolation between the load points of the output tables is ruled out,
since the outputs, whose arcs alone are indexed by load, are within 1.0 ps.
The integration notes, section 8, now say the same.

Without derates the model showed a second difference, which the derates now
cover. At ``read_desc_data`` hold the view was optimistic at 43 ports in
each corner, by up to 6.91 ps at slow (``read_desc_data[14]``) and 5.48 ps at
fast, and at ``scan_in[6]`` hold by 1.2 ps. With the derates kept, as built,
the least pessimism at ``read_desc_data`` hold is +0.09 ps (base) and
-0.03 ps (ECO) at slow. The cause of this difference was not found.

**Port nets in the flat top.** A first flat top read only the block's SPEF
with ``-path``. The layout tool then warned that the port nets were not
joined to their drivers, and the port nets lost their wires.

::

   [WARNING STA-3192] build/route/views/rance_rwe_fast.spef: 1058 loads of 1058 nets are not joined to their drivers by resistors.

This moved port slack by up to 15 ps (``read_desc_data[14]`` hold, fast).
The flat top therefore also reads a top SPEF in which each top net is a
1 mOhm resistor from the port to the instance pin. With it, every port slack
equalled that of the block timed alone with its SPEF to within 0.01 ps.

4 Shift mode with today's views
===============================

The views carry one model per corner, written from the functional
constraints with ``scan_en`` held at 0. The model still has setup and hold
arcs on every ``scan_in`` and clock-to-output arcs on every ``scan_out``,
because the functional constraints time the scan ports too. ASAP7's scan flops
carry no condition on the scan enable in their checks, so the flat top in
shift mode sees the same paths. The shift-mode comparison above uses the
functional model and has the same least pessimism as the functional mode at
every class and corner. The views therefore serve the shift mode, and no
shift-mode model was added. ``scan_en`` has no arc in the model, and the flat
top does not time it either, since both modes hold it.

5 Bad cases
===========

Each bad view was written from the base database as the views are, reset
checks included, and timed in the functional mode at the fast corner against
the base's flat top. Both were run again after the reset change, and the
results are given in the table below.

.. table:: Bad cases

   ================================= ======================================= ========== ===========
   Target                            View                                    Result     Faults
   ================================= ======================================= ========== ===========
   ``views-timing-corner-bad-case``  fast model written with the slow        fails      644
                                     libraries loaded
   ``views-timing-spef-bad-case``    fast model written without parasitics   fails      1025
   ================================= ======================================= ========== ===========

Lines of the wrong-corner case and of the case without parasitics, in that
order:

::

   views_timing: FAIL func_fast hold ingress_ready: view 174.17 ps, flat 63.41 ps, optimistic by 110.76 ps
   views_timing: FAIL func_fast setup read_desc_data[0]: view 392.73 ps, flat 366.55 ps, optimistic by 26.18 ps
   views_timing: FAIL func_fast hold ingress_be[13]: view 59.06 ps, flat 30.59 ps, optimistic by 28.47 ps
   views_timing: FAIL func_fast setup ack_ready: view 450.43 ps, flat 350.61 ps, optimistic by 99.82 ps

The wrong-corner case no longer fails at the reset ports, where its slow
latency makes it 31.9 to 40.6 ps pessimistic, so its count fell from 646 to
644. The case without parasitics still fails at both reset ports, by 12.0 ps
(``core_rst_n``) and 14.0 ps (``pcie_rst_n``), because its data paths have no
wires, and its count stayed at 1025.

Note that the two bad cases must not be started as two make commands at
once. Both run the stamp rule of the base views, and one such pair emptied
``build/route/views``, which ``make views-base`` then rebuilt unchanged.

6 Not run
=========

- Derates. Both tops were timed without the 5% and 10% derates of sign-off.
  A top that applies set_timing_derate to the view derates its delay arcs but
  not its setup and hold arcs, which already hold the block's derates
  (section 3).
- Models without derates were written for the base at slow and fast only,
  to find the cause of the pessimism. They are not part of the views.
- The cause of the view's optimism at ``read_desc_data`` hold without
  derates (up to 6.91 ps) was not found.
- The typical corner and the ECO were not timed with models without
  derates.

7 Run times
===========

The run times are given in the table below.

.. table:: Run times

   ========================================== ==========
   Step                                       Wall time
   ========================================== ==========
   ``make views``, both databases rebuilt      3 min 24 s
   ``make views-base``, base rebuilt again     1 min 9 s
   ``make views-timing``, both databases       1 min 59 s
   ``make views-timing-corner-bad-case``       30 s
   ``make views-timing-spef-bad-case``         23 s
   one views session (model and reset checks)  19 s
   one timing session                          3 to 9 s
   ========================================== ==========
