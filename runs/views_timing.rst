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
over. The mean arrivals were 284.7 / 211.0 / 169.8 ps on core_clk and
145.4 / 108.6 / 88.1 ps on pcie_clk (base, slow / typical / fast).

Both tops now carry the block's derates. Each session reads the
``set_timing_derate`` lines (and the ``sram_cells`` line that they use) from
the block's constraint file of its mode in the views, and stops unless it
finds exactly four. These lines derate cell and net delays only. They leave
the view's setup and hold checks alone, which already hold the block's
derates (section 3.2), so no derate is counted twice.

The ports are timed as the sign-off times them, without clear and preset
arcs. The paths from the reset ports to the outputs are then timed apart
(section 3.3). ``make views-timing`` runs the 24 sessions of each database and
compares the worst setup and hold slack of every port. A port whose view
slack exceeds its flat slack by more than 2 ps fails, as does a port class
with no port timed in both tops. ``scan_en`` is left out of the comparison
because both modes hold it by case analysis, so the block's own sign-off
gives it no timing either. The reset ports keep no hold check in the block's
constraints, so only their setup is compared.

2 Results
=========

The worst slack of each port class in the functional mode is given in the
table below for the base, view against flat, in ps, with derates in both tops.
The last column is the least pessimism of the view over every port of the
class and the three corners (negative where the view is optimistic).

.. table:: Worst slack by port class, func mode, base

   ============ ===== ================= ================= ================= ==============
   Class        Check Slow view / flat  Typical           Fast              Least pessimism
   ============ ===== ================= ================= ================= ==============
   ingress      setup 266.4 / 266.5     346.7 / 346.8     387.5 / 387.7     -0.16
   ingress      hold  45.4 / 45.5       25.7 / 25.7       15.1 / 15.2       -0.20
   read_desc    setup 115.1 / 115.6     209.4 / 209.7     261.3 / 263.3     -0.14
   read_desc    hold  46.9 / 47.0       30.8 / 30.9       20.6 / 20.7       -0.38
   ack          setup 147.5 / 148.2     267.1 / 267.5     332.9 / 333.1     -0.19
   ack          hold  41.8 / 42.0       29.7 / 29.8       21.3 / 21.4       -0.06
   egress       setup 90.0 / 90.4       217.6 / 218.1     281.9 / 281.9     +0.01
   egress       hold  102.0 / 102.0     68.2 / 68.1       47.2 / 47.3       -0.17
   completion   setup 135.4 / 136.1     247.8 / 248.2     311.0 / 311.2     -0.00
   completion   hold  59.3 / 59.4       41.1 / 41.2       28.6 / 28.7       -0.17
   scan         setup 166.2 / 167.0     284.9 / 285.5     353.7 / 353.9     -0.17
   scan         hold  33.5 / 33.4       23.0 / 22.9       14.2 / 14.1       -0.31
   reset        setup 577.1 / 582.8     679.0 / 683.5     733.8 / 737.2     +0.03
   reset_output setup 86.2 / 86.9       201.4 / 202.1     268.0 / 268.4     +0.41
   ============ ===== ================= ================= ================= ==============

The same figures for the ECO are given in the table below.

.. table:: Worst slack by port class, func mode, ECO

   ============ ===== ================= ================= ================= ==============
   Class        Check Slow view / flat  Typical           Fast              Least pessimism
   ============ ===== ================= ================= ================= ==============
   ingress      setup 260.7 / 260.8     342.8 / 342.9     384.9 / 385.0     -0.16
   ingress      hold  47.6 / 47.7       27.4 / 27.5       16.2 / 16.3       -0.20
   read_desc    setup 97.6 / 98.1       196.6 / 196.9     250.9 / 253.2     -0.14
   read_desc    hold  51.2 / 51.1       33.7 / 33.3       21.2 / 21.1       -0.50
   ack          setup 144.2 / 144.9     265.2 / 265.7     331.8 / 332.0     -0.18
   ack          hold  52.6 / 52.8       40.2 / 40.4       26.8 / 27.0       +0.10
   egress       setup 83.1 / 84.0       212.3 / 212.3     273.4 / 273.4     -0.01
   egress       hold  102.7 / 102.6     68.7 / 68.6       48.0 / 48.0       -0.17
   completion   setup 125.3 / 125.9     237.7 / 238.1     301.9 / 302.0     -0.00
   completion   hold  60.6 / 60.7       42.8 / 42.9       30.4 / 30.4       -0.14
   scan         setup 142.5 / 143.2     267.1 / 267.6     341.6 / 341.9     -0.17
   scan         hold  35.9 / 35.8       24.9 / 24.8       15.6 / 15.5       -0.31
   reset        setup 568.2 / 573.9     673.0 / 677.5     729.0 / 732.3     +0.03
   reset_output setup 73.3 / 74.0       192.7 / 193.4     260.9 / 261.4     +0.42
   ============ ===== ================= ================= ================= ==============

Both databases pass. The view is at most 0.50 ps optimistic at any port
(ECO, slow, ``read_desc_data[13]`` hold). In the shift mode every hold figure
is the same as in the functional mode, setup slack is larger by the longer
period, and every least pessimism is within 0.01 ps of the functional one.
The reset-to-output slack of the shift mode is discussed in section 3.3. The
full tables are in ``build/checks/views_timing/base/compare.log`` and
``build/checks/views_timing/eco/compare.log``.

3 Differences and causes
========================

3.1 Input hold at read_desc_data
--------------------------------

With derates in both tops and the views as they were, the base at slow failed
at 43 ``read_desc_data`` ports for hold and came close at ``scan_in[6]``:

::

   func_slow    read_desc     hold     130      46.89      47.00     -6.55      0.21  read_desc_data[14]
   func_slow    scan          hold      32      34.08      33.38     -1.14      0.25  scan_in[6]

The flat path and the view's path of ``read_desc_data[14]`` were read side by
side. The flat path ends at ``u_converter.g_read_buffer[0].entry[14]``, a
scan flop behind two clock gates, through one buffer (``rebuffer9492``) placed
far from the pin. Its port net holds 16.4 fF. The view's hold check of 225.9
ps was within 0.9 ps of the flat figure once the data arrival at the pin is
taken out, and the clock latency and derates matched. The difference lies in
the top's driver.

::

   flat    16.388   63.518   17.642  302.355 v read_desc_data[14] (in)
                    78.888   15.299  317.654 v u_block/rebuffer9492/A (BUFx3_ASAP7_75t_R)
   view    16.388   53.257   25.221  309.935 v read_desc_data[14] (in)

The timing model gives each input its whole net as one pin capacitance, and
its checks already hold the wire delay from the pin. The BUFx4 driver of the
top sees that capacitance lumped, while in the flat top the wire's resistance
shields the far part of it. The driver was 7.58 ps slower in the view, so the
view's data arrived late, which is optimistic for hold and pessimistic for
setup. Over every data input of the base at slow, the view's hold optimism
followed the difference in driver delay with a correlation of 0.994. Only
inputs with a long wire to their first cell show it, which is why
``read_desc_data`` on the north edge and ``scan_in[6]`` stood out.

``flow/views.tcl`` therefore raises each input's hold tables by that
difference, for the port driver of the specification. After the model is
written, the session puts BUFx4_ASAP7_75t_R on every data input and reads
each port's driver delay, rising and falling, on the routed nets. It then
reads the input nets again from a SPEF written in the session with the wire
capacitance at the pin and 1 mOhm to each load, reads the delays into that
lumped load, and adds the difference to every row of the input's hold
tables. The delay calculator of the layout tool has no lumped mode, which is
why the nets are read again. Setup tables are left as they are and keep the
difference as pessimism (up to 7.70 ps at ``read_desc_data[123]``, slow). The
largest raise was as follows (518 inputs each, at ``read_desc_data[14]``):

.. table:: Largest hold raise by corner

   ======== ======== ======== ========
   Database Slow     Typical  Fast
   ======== ======== ======== ========
   base     7.75 ps  7.50 ps  6.54 ps
   ECO      6.66 ps  6.48 ps  5.85 ps
   ======== ======== ======== ========

This is no margin. Each figure is computed from the port's own net and the
driver's tables, and is near zero at inputs with a short wire. The least
pessimism at hold, with derates in both tops, is given in the table below.

.. table:: Least pessimism at hold, before and after the raise (ps)

   ======== ========== ================= ================= =================
   Database Class      Slow              Typical           Fast
   ======== ========== ================= ================= =================
   base     read_desc  -6.55 / -0.38     not run / -0.37   not run / -0.22
   base     scan       -1.14 / -0.31     not run / -0.31   not run / -0.12
   ECO      read_desc  not run / -0.50   not run / -0.35   not run / -0.22
   ECO      scan       not run / -0.31   not run / -0.31   not run / -0.12
   ======== ========== ================= ================= =================

The raise holds for the BUFx4 driver that the specification gives every port.
A top with a weaker driver on these inputs sees a larger difference, and the
view is then optimistic by the excess.

3.2 Derates
-----------

The earlier record timed both tops without derates and found the view
pessimistic by up to 32 ps at inputs. With the derates in both tops that
pessimism is gone. At the base's slow corner, before any change to the views,
every hold class other than those of section 3.1 came within 0.24 ps of the
flat top. The pessimism came from the flat top lacking the derates that the
model's checks hold.

3.3 Reset to outputs
--------------------

``core_rst_n`` clears the core reset synchroniser at once, and the Rance-RWE
interface, section 6 (Resets), has ``read_desc_ready``, ``ack_ready``,
``egress_valid`` and ``completion_valid`` fall before the next core_clk edge.
These paths run through the clear pins of the synchroniser, which the timer
skips by default, so neither top timed them and the model had no such arc.

A first trial enabled the clear arcs for the whole session. The model then
took every register behind the synchronised reset into the port's falling
check (3054 registers), and the flat top read -115.15 ps at ``core_rst_n``,
because the block's reset bound of one core period now covered those paths
too. The block's constraints do not mean that bound for them, and the
sign-off does not time them. The views session therefore writes the model
without clear arcs as before, writes a second model with them, and carries
over only its arcs from the reset ports to outputs, with their table
templates renamed. The session reports them:

::

   views: core_rst_n to outputs through clear arcs: ack_ready, completion_valid, egress_first, egress_last, egress_valid, read_desc_ready
   views: pcie_rst_n to outputs through clear arcs: none

The arcs are combinational and falling only, one group for late and one with
an ``sdf_cond`` for early figures. In the timing tops the ports are timed with
the clear arcs off and the view's reset arcs disabled, and then each pair of
reset port and output is timed with the clear arcs on in the flat top and the
view's arcs enabled. The figures are in the class ``reset_output`` of
section 2. The view is pessimistic by 0.41 to 0.91 ps at every pair and
corner. The worst pair at slow is ``core_rst_n`` to ``read_desc_ready``, with
86.88 ps in the flat base (73.99 ps in the ECO).

In the shift mode both tops read about -3.5 ns on these pairs, because the
shift constraints bound the reset ports to one core period while every
output keeps an output delay of 40% of the 10 ns shift period. The two tops
agree to within 0.91 ps, but the figure is an artefact of those two
constraints and is not a requirement of the interface.

3.4 Reset ports
---------------

The model leaves out the reset ports' ``set_max_delay`` with
``-ignore_clock_latency`` and writes each port as a plain setup check, short
by the early clock latency at the registers that it reaches. The views
session adds the latency back to each row at that row's clock slew, taking
the largest latency over the registers that the port's edge reaches, for
example:

::

   views: core_rst_n rise setup_rising on core_clk raised by 270.6 to 301.5 ps, 3 registers

The view is pessimistic at both reset ports by 0.03 to 5.70 ps.

3.5 Port nets in the flat top
-----------------------------

The flat top reads a top SPEF in which each top net is a 1 mOhm resistor from
the port to the instance pin. Without it the block's port nets are not joined
to their drivers (STA-3192) and lose their wires, which moved port slack by up
to 15 ps.

3.6 Sign-off hold at the scan ports
-----------------------------------

Both tops read 14.1 ps of hold at ``scan_in[15]`` at the fast corner (base),
while the block's sign-off reads +7.1 ps. Both tops launch the port at the
nominal mean clock arrival as a number (88.1 ps on pcie_clk). The block's
constraints launch it from the clock pin of a register near that mean
(``-reference_pin``), so the early derate applies to that clock path. A
timing of the base at the fast corner with its sign-off SPEF and the block's
own constraints, run by hand in OpenROAD and not part of make, shows the
launch at 81.0 ps:

::

   81.02 ^ u_ingress_fifo.port_word[223]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   81.02 v input external delay
  113.16   data arrival time
  106.10   data required time
    7.06   slack (MET)

The 7.0 ps between the two is the launch clock and nothing else, so it does
not touch the comparison of view against flat, in which both tops launch
alike. The integration notes give the top both figures.

4 Bad cases
===========

Each bad view is written from the base database as the views are and timed
in the functional mode at the fast corner against the base's flat top. A bad
case passes only when the comparison fails and at least one line of it names
a port at which the view is optimistic. The two were run one after the
other, with the results given in the table below.

.. table:: Bad cases

   ================================ ====================================== ====== ===================
   Target                           View                                   Result Optimistic checks
   ================================ ====================================== ====== ===================
   ``views-timing-corner-bad-case`` fast model written with the slow       pass   682
                                    libraries loaded
   ``views-timing-spef-bad-case``   fast model written without parasitics  pass   1082
   ================================ ====================================== ====== ===================

The first lines of each, in that order:

::

   views_timing: FAIL func_fast hold ingress_ready: view 160.53 ps, flat 55.31 ps, optimistic by 105.22 ps
   views-timing-corner-bad-case: pass, the comparison failed with 682 optimistic port checks
   views_timing: FAIL func_fast setup ingress_ready: view 476.22 ps, flat 431.70 ps, optimistic by 44.52 ps
   views-timing-spef-bad-case: pass, the comparison failed with 1082 optimistic port checks

The target was also seen to fail on a comparison that passes. With the limit
raised to 1000 ps, ``views-timing-corner-bad-case`` stopped with ``FAIL, the
comparison passed the bad view``. The branch for a comparison that fails
without an optimistic port was not run through make. The comparison itself
was seen to fail without such a line on a view file cut to five ports
(``the two tops have different ports``).

The two bad cases must not be started as two make commands at once. Both run
the stamp rule of the base views, and one such pair emptied
``build/route/views`` in an earlier run.

5 Not run
=========

- Before the raise of section 3.1, only the base at slow was timed with
  derates in both tops. The other corners and the ECO were timed with
  derates only after the views were rebuilt.
- The raise was checked for the specification's driver only. No other
  driver was timed.
- The failing branch of the bad cases for a comparison without an optimistic
  port was not run through make.
- The reset-to-output paths of ``pcie_rst_n``: the model has none and the
  flat top found none, so the class holds ``core_rst_n`` alone.

6 Run times
===========

The run times are given in the table below. Each step was run twice, the
second time after a change to ``flow/views.tcl`` that left its output alone
but rebuilt the views. The second run gave the same comparison tables to
the last digit.

.. table:: Run times

   ========================================== ====================
   Step                                       Wall time
   ========================================== ====================
   ``make views``, both databases rebuilt      3 min 26 s, 4 min 3 s
   ``make views-timing``, both databases       2 min 42 s, 2 min 21 s
   ``make views-timing-corner-bad-case``       42 s, 37 s
   ``make views-timing-spef-bad-case``         37 s, 39 s
   one views session (two models and tables)  23 to 25 s
   one timing session                          1 to 6 s
   ========================================== ====================
