.. ---------------------------------------------------------------------------
.. integration.rst    Clocks, resets, pins and views for the HCA top
.. ---------------------------------------------------------------------------

==============================
Rance-RWE integration notes
==============================

1 Block
=======

Rance-RWE is hardened once as the flat block ``rance_rwe`` and placed twice in
the HCA, once per 200 Gb/s port. The block is 297.216 um by 151.2 um, uses M1
to M7 for signals and has its supply pins on M9. The top sees it through the
views of section 8. The ports, formats and ordering rules are given in the
Rance-RWE interface, and the design in the Rance-RWE specification.

Two databases are handed over. The base is the routed block, and the ECO is
the same block after the kit update (Rance-RWE specification, section 12).
In release 1.4 both are new layouts of the RTL, which now holds the chain fix
of release 1.3 and the idle close fix (section 11). Figures below name the
run that made them. Run 99 is the full sign-off of the base of release 1.4
and of its kit-update ECO, both laid out in run 98, and run 100 their own
checks and views. The outline, the pins and their places are those of releases
1.0 to 1.3 (section 6).

2 Clocks
========

The block takes two clocks on its south edge. The table below gives the
frequency and the insertion delay from the clock pin to the registers.

.. table:: Clocks

   ========== ========== ====================== ====================== ======================
   Port       Frequency  Insertion, slow (SS)   Insertion, fast (FF)   Mean at port registers
                         run 100                run 100                run 99, SS / TT / FF
   ========== ========== ====================== ====================== ======================
   core_clk   1.06 GHz   262.1 to 310.3 ps      154.8 to 185.0 ps      287.9 / 212.3 / 170.6 ps
   pcie_clk   1.0 GHz    --                     --                     154.5 / 115.9 / 94.8 ps
   ========== ========== ====================== ====================== ======================

The insertion ranges of core_clk are the earliest and latest arrival over
every register and macro clock pin, without derates, from ``make
check-skew`` on the sign-off parasitics of run 99. Their spread is 48.2 ps
at the slow corner and 30.2 ps at the fast one (76.8 and 47.2 ps with the 5%
derates). The means at the port registers are those of the sign-off
command's port skew check. The Liberty views carry the insertion delay as
clock tree path arcs on each clock pin.

Every port budget counts from the mean clock arrival at the block's port
registers, so the top must balance its own registers at each interface to
the mean arrival of the table. The two clocks are asynchronous and are never
timed against each other, and no interface of the block crosses between them.
In the scan shift mode both clock pins carry the 100 MHz shift clock.

3 Resets
========

Each clock domain has its own active-low reset port. ``core_rst_n`` clears
the core domain at once and is released through a synchroniser.
``pcie_rst_n`` is sampled on pcie_clk, so ``ingress_ready`` falls and rises
only at pcie_clk edges. The table below gives the ports.

.. table:: Resets

   =========== ========= ==============================================
   Port        Domain    Note
   =========== ========= ==============================================
   core_rst_n  core_clk  also closes the ingress port and empties the FIFO
   pcie_rst_n  pcie_clk  resets the ingress side alone
   =========== ========= ==============================================

A core reset closes the ingress port, empties the FIFO through a handshake
between the two domains and ends the store in flight at the port. The PCIe
controller must learn of a core reset, by sharing ``core_rst_n`` or by a
signal of the top, then end its own store and send the next store from its
first beat. ``core_rst_n`` must be low for at least two core_clk cycles and
at power-up, and ``pcie_rst_n`` for at least two pcie_clk cycles. The port
timing at each reset edge is given in the Rance-RWE interface, section 6
(Resets), and the order of release in the Rance-RWE specification, section
6.2 (Resets). The transport and send engines must share ``core_rst_n`` with
the block, for the reason given there.

4 Port timing
=============

The top may use the external share of each budget given in the table below,
at the slow corner. The block's internal share of each budget is derived in
the Rance-RWE specification, section 7.

.. table:: Port budgets

   ================ ========= ============= ============= =================================
   Interface        Clock     Input delay   Output delay  Worst setup slack inside, run 99 
   ================ ========= ============= ============= =================================
   ingress\_        pcie_clk  450 ps        450 ps        261.4 ps in, 371.1 ps out
   read_desc\_      core_clk  470 ps        470 ps        90.0 ps in, 133.3 ps out
   egress\_         core_clk  380 ps        380 ps        92.1 ps in, 127.1 ps out
   ack\_            core_clk  380 ps        380 ps        176.3 ps in, 181.3 ps out
   completion\_     core_clk  420 ps        420 ps        109.8 ps in, 165.4 ps out
   scan\_           both      40% of period 40% of period 227.2 ps in, 194.9 ps out
   ================ ========= ============= ============= =================================

The figures are those of ``make path-classes`` on the base and the slow SPEF
of run 99 (the method is that of run record "Worst setup path of each
class"). The worst output hold slack was 48.7 ps at the fast corner
(``completion_data[3]``). The SDC views of section 8 hold these budgets.

The reset ports must reach their synchronisers within one core_clk period
in the functional mode and within one shift period in the scan shift mode,
and have no hold relation to either clock. The falling edge of
``core_rst_n`` also reaches six outputs through the clear pins of the core
reset synchroniser, within the same bound less the output budget of each
port. The slack of these paths, timed with clear arcs enabled and the 5%
derates in a top holding the block flat, is given in the table below (``make
views-timing``, run 100).

.. table:: Reset assertion to outputs, worst setup slack

   ======================================= ========== ========== ==========
   Outputs                                 Slow       Typical    Fast
   ======================================= ========== ========== ==========
   base, functional mode                   142.2 ps   237.3 ps   293.2 ps
   ECO, functional mode                    134.3 ps   231.3 ps   288.2 ps
   base, scan shift mode                   5,601.8 ps 5,717.0 ps 5,783.2 ps
   ECO, scan shift mode                    5,591.2 ps 5,708.8 ps 5,776.8 ps
   ======================================= ========== ========== ==========

The six outputs are ``read_desc_ready``, ``ack_ready``, ``egress_valid``,
``egress_first``, ``egress_last`` and ``completion_valid``. A timer skips
clear arcs by default, so the top must enable them (in OpenSTA,
``sta_preset_clear_arcs_enabled``) when it times the block flat. The Liberty
views carry these paths as arcs of their own (section 8). Each figure is
the worst of the six outputs. The reset pins are driven by the
top like every other input, from the shift clocks' edge in the scan shift
mode.

5 Hold margin at the top
========================

The sign-off (run 99) read a worst hold slack of +2.4 ps on the base, at
the fast corner inside the block, from the FIFO read pointer to the address
pins of FIFO register file 0, and +9.9 ps on the ECO, between two converter
registers. On other ASAP7 blocks, flat timing of the top read hold inside a
block 4 to 6 ps worse than the block alone (sign-off tool notes, "closing",
asap7 section), so the base's +2.4 ps leaves no margin for that, and the top
must time the block flat for hold. The top's margin at the scan ports, with
the input delay of 0 ps that both modes give them, is given below from
timing at the top, and any delay of the top's scan wiring adds to it. The Liberty view
has no paths inside the block, so the top must check hold inside it by flat
timing with the block's netlist and SPEF (read_spef -path).

A top holding the block flat, with its netlist and SPEF and ideal top wires,
was timed with the block's derates (the four ``set_timing_derate`` lines of
its constraints) by ``make views-timing`` (run 100), the method of
run record "Hand-off views against the flat block". The
worst hold slack at the scan ports that it read, at ``scan_in[15]`` on the
base and ``scan_in[14]`` on the ECO, is given in the table below, in ps, with the Liberty view's figure
beside it. The figures hold for both modes.

.. table:: Hold slack at the scan ports, with derates

   ======== ============ ============ ============ ============
   Corner   Base, flat   Base, view   ECO, flat    ECO, view
   ======== ============ ============ ============ ============
   slow     38.8         39.1         63.7         63.5
   typical  24.6         24.9         42.4         42.2
   fast     14.7         14.8         31.9         31.8
   ======== ============ ============ ============ ============

The view is at most 0.27 ps optimistic at a scan port and 0.61 ps at any
port, so the top can take its hold margin at the scan ports from either. At
the fast corner this is 14.7 ps for the base and 31.9 ps for the ECO, when
the top launches the port at the nominal mean arrival of the block's
registers (94.8 ps on pcie_clk at the fast corner) and derates the view's
delays as the block does (section 8). The block's sign-off launches the port
from the clock pin of a register near that mean, with the early derate on
its clock path, which in release 1.3 arrived 7.0 ps sooner (run 45) and was
not measured again. A top whose scan source is clocked as early as that
must take that much off the table's figures.

The reset ports have no hold check. Their setup check in the view carries the
bound of section 4 with the clock latency at the synchronisers added back,
which the timing model would otherwise take off. The view is then 0.03 to 1.03 ps
pessimistic at the reset ports against flat timing, in both databases and at
every corner.

``scan_en`` has no timing in the block. Both modes hold it by case analysis,
so neither the block's sign-off nor the views time it. The top must hold
``scan_en`` static through every shift and let it settle before any capture
edge, and the block gives no budget for it.

6 Pins
======

The pins are placed by the flow's pin script, grouped by interface in a fixed
order along each edge, four routing tracks apart (0.256 um on M6, 0.192 um on
M5). The groups are given in the table below, from south to north on the west
and east edges and from west to east on the north and south edges. A bus
runs from bit 0 upward.

.. table:: Pin groups

   ====== ====== ======================================================= ======================
   Edge   Layer  Order                                                   Span in run 98 (um) 
   ====== ====== ======================================================= ======================
   west   M6     ``ingress_valid``, ``ingress_ready``, ``ingress_last``, y = 1.040 to 91.664
                 ``ingress_hdr``, ``ingress_be``, ``ingress_data``
   east   M6     ``egress_data``, ``egress_desc``, ``egress_first``,     y = 1.040 to 117.008
                 ``egress_last``, ``egress_valid``, ``egress_ready``,
                 ``ack_valid``, ``ack_ready``, ``ack_data``
   north  M5     ``read_desc_valid``, ``read_desc_ready``,               x = 205.308 to 230.076
                 ``read_desc_data``
   north  M5     ``completion_valid``, ``completion_ready``,             x = 249.660 to 274.428
                 ``completion_data``
   south  M5     ``pcie_rst_n``, ``pcie_clk``, ``scan_in``,              x = 104.508 to 111.420
                 ``scan_en``, ``scan_out``, ``core_clk``,
                 ``core_rst_n``
   ====== ====== ======================================================= ======================

The outline is fixed. The pin placer moves a group inside its stretch of the
edge when the netlist changes: the south group stood 5 um further west in
run 25 than in run 36 and in run 44, and 5.184 um further west again for the
netlist of release 1.4 (run 93). The flow therefore places the south group
at the places that it has had since release 1.0, from x = 104.508 um at a
pitch of 0.192 um, before the pin placer runs. The other groups came out at
the same places in run 98. The top must still take every place from the pin
order file of the database that it integrates. The
exact place of every pin is given by the pin order file of each database's
views (``rance_rwe_pins.txt``), which is written from the DEF by
``flow/pin_order.tcl``. After two comment lines (the
source and the die box in um) it holds one line per pin, with the fields given
in the table below.

.. table:: Pin order file

   ========= ==================================================================
   Field     Content
   ========= ==================================================================
   edge      west, north, east or south, and area for the supply straps
   order     position along the edge, from 1
   pin       port name, one bit a line
   direction input, output or inout
   layer     layer of the pin shape
   x_um      centre of the pin shape, in die coordinates
   y_um      centre of the pin shape, in die coordinates
   ========= ==================================================================

Each supply pin (VDD, VSS) is a set of 27 straps on M9 that span the block's
height, and each strap has a line of its own, numbered from west to east.

7 Power
=======

The block's supply pins are VDD and VSS on M9, 10.8 um apart in each rail.
The static drop limit of 3% per rail covers the block and the top together,
since their drops add. Run 99 judged the block alone, with its M9 pins held
ideal, and read the drops given in the table below.

.. table:: Static IR drop

   ===== ===================== ===================== ====================
   Rail  Block drop, run 99    Worst point           Left to the top
   ===== ===================== ===================== ====================
   VDD   1.57% (11.0 mV)       FIFO register file 5  1.43%
   VSS   1.37% (9.6 mV)        FIFO register file 0  1.63%
   ===== ===================== ===================== ====================

The top's grid, from the bumps to the block's M9 pins, must therefore drop no
more than 1.43% on VDD and 1.63% on VSS at any strap of the block. The
worst points lie under the FIFO column at the west edge, so the straps there
are the ones to feed. The macros draw 61 mW at full rate, with the figures by
macro given in the Rance-RWE specification, section 8. The sign-off IR
analysis of run 99 took those figures for the macros.

8 Views
=======

Each database's views are written into its own build folder, ``views/`` below
the database (``build/route/views`` for the base and
``build/kit_eco/views`` for the ECO). The files are
given in the table below.

.. table:: View files

   ============================ ====================================================
   File                         Content
   ============================ ====================================================
   ``rance_rwe.gds``            the merged layout of the database, copied
   ``rance_rwe.lef``            abstract with every pin and the obstructions
   ``rance_rwe_slow.lib``       timing model at SS, 0.63 V, 100 C
   ``rance_rwe_typical.lib``    timing model at TT
   ``rance_rwe_fast.lib``       timing model at FF
   ``rance_rwe.v``              routed netlist, scan stitched
   ``rance_rwe_slow.spef``      parasitics of the slow corner
   ``rance_rwe_typical.spef``   parasitics of the typical corner
   ``rance_rwe_fast.spef``      parasitics of the fast corner
   ``rance_rwe_func.sdc``       constraints of the functional mode
   ``rance_rwe_shift.sdc``      constraints of the scan shift mode
   ``rance_rwe_pins.txt``       pin order (section 6)
   ``source.txt``               database, its sha256 and the source of the SPEF
   ``manifest.txt``             sha256 of every file above
   ============================ ====================================================

Each timing model is written in a layout session of its own with only that
corner's libraries loaded, from the functional constraints without the
``set_driving_cell`` lines. A second corner in the session gives the fast
model the slow corner's minimum period, and a driving cell on the clock pin
is counted into every arc. The models hold the derates as given in the
table below.

.. table:: Derates in the timing models

   ================================== ========================================
   Arcs                               Derates held
   ================================== ========================================
   setup and hold checks at inputs    the block's 5% (10% on macro arcs)
   clock to output                    none, library delays
   ``core_rst_n`` to outputs          none, library delays
   ================================== ========================================

The top must apply the block's four ``set_timing_derate`` lines to the view,
which derate cell and net delays. It must not derate the view's checks with
``-cell_check``, since that counts the block's derates twice. This is how
both tops of run record "Hand-off views against the flat block" were timed.

Each input's pin capacitance is the whole of its net, but a driver sees less
on a long routed wire, whose resistance shields the far end. Into the lumped
pin the driver is slower, and the view's hold was optimistic by up to 6.55 ps
(``read_desc_data[14]``, base, slow). Each input's hold tables are therefore
raised by the difference in driver delay for BUFx4_ASAP7_75t_R, the port
driver of the specification, by up to 5.87 ps (run 100). With a weaker driver at a long
input the view is optimistic by the excess, and such a top must time the
block flat. The setup tables keep the difference as pessimism.

The model is written with the clear arcs off, as the sign-off times the
block. A second model is written with them on, and only its arcs from
``core_rst_n`` to the six outputs of section 4 are carried into the view, as
falling combinational arcs. ``pcie_rst_n`` reaches no output. The reset
checks carry the clock latency at the synchronisers, which the timing model
would otherwise take off (section 5). ``scan_en`` has no arc (section 5). The
macro views are typical only, so every arc through a macro is an estimate at
each corner. The layout tool leaves out the exceptions that use
``-through`` or ``-to``, and the models are tighter than the block for those
paths.

The SPEF is copied from the sign-off run of the same database when that run's
report names the database's DEF with the same sha256. Otherwise each corner's
session extracts it. The ASAP7 extraction rules have one corner, so the three
SPEF files hold the same extraction. ``source.txt`` says which source was
taken. The LEF blocks every layer that holds a shape, M8 and M9 included, so
the top routes around the block and joins its supply pins on M9. The SDC
views are the block's own constraint files with a header line. They source
the sign-off tool's ``sdc.tcl`` for the mean clock arrival, which the top
must have on its path or replace.

9 Building the views
====================

The views are built with make from the database as it stands, which make
never rebuilds from here. The targets are given in the table below.

.. table:: Targets

   ================================= ==========================================================
   Target                            Action
   ================================= ==========================================================
   ``make views``                    views of the base, and of the ECO once its database exists
   ``make views-base``               views of ``VIEWS_BASE`` (default ``build/route``)
   ``make views-eco``                views of ``VIEWS_ECO`` (default ``build/kit_eco``)
   ``make views-check-bad-case``     Liberty check on a fast view with slow figures, must fail
   ``make views-lef-check-bad-case`` LEF check on an abstract with a stale pin, must fail
   ``make views-timing``             views of both databases timed against the flat block
   ``make views-timing-*-bad-case``  the same on a view from the wrong corner or without SPEF,
                                     passes when the comparison fails on an optimistic port
   ================================= ==========================================================

``views-base`` and ``views-eco`` stop with an error when their database is
missing. ``make views`` prints a line when it leaves the ECO out. The ECO's
sign-off parasitics are read from ``build/signoff/rance_rwe_eco``, and it has
no extraction fallback unless ``VIEWS_ECO_RULES`` names rules with the kit
update's wire capacitance.

Every build reads its views back before it writes the manifest. The LEF is
read by the layout tool and each pin must stand on the layer and at the place
that the pin order gives. Each Liberty view is read into a corner of its own
in OpenSTA, its ports must equal the pin order, and its clock-to-output (late
and early) and minimum period must fall from slow to typical to fast. A view
that fails stops the build.

10 Status
=========

Both databases of release 1.4 are signed off, each with SIGNOFF PASS in run
99, on the layouts of run 98. Their views were built by ``make views`` from those databases,
with the SPEF of those sign-off runs, passed the read-back checks and were
timed against the flat block by ``make views-timing`` (section 5; worst
optimism 0.61 ps on the base and 0.59 ps on the ECO). The ECO's figures that
differ from the base's are given in the table below. Every other figure of
these notes holds for both.

.. table:: ECO figures for the top

   =============================== ======================= =======================
   Figure                          Base, runs 99 and 100   ECO, runs 99 and 100
   =============================== ======================= =======================
   core_clk insertion, SS          262.1 to 310.3 ps       267.5 to 317.4 ps
   core_clk insertion, FF          154.8 to 185.0 ps       157.7 to 188.6 ps
   Worst hold slack (FF)           +2.4 ps                 +9.9 ps
   Worst setup slack (SS)          +90.0 ps                +33.5 ps
   Clock-to-output, core_clk, SS   664.9 ps                680.8 ps
   Clock-to-output, core_clk, FF   384.1 ps (early 207.1)  391.6 ps (early 209.1)
   Static IR drop, VDD / VSS       1.57% / 1.37%           1.57% / 1.37%
   Power, workload (TT)            168.7 mW                169.4 mW
   =============================== ======================= =======================

The insertion figures are the earliest and latest core_clk arrivals at the
register and macro clock pins that ``make check-skew`` prints, and the
clock-to-output figures the latest over the block's outputs in each
Liberty view, as the views' read-back check prints them. A small top
holding the block was timed with the views and flat, and the chip's own top
has not been timed with them.

11 Changes in release 1.4
=========================

Release 1.4 mends two defects of release 1.3, and both databases are new
layouts of the mended RTL.

- An idle close could shut a write in the cycles just after a newer store
  of its QP had merged into it, so the write left without waiting
  ``idle_timeout`` cycles from that store (Rance-RWE interface, section
  4.1). The block now drops such a close, and the QP's idle time starts
  again from the newer store.
- The hand-off shift SDC bounded the reset pins by one functional core
  period, so a top timing the block flat with clear arcs read about -3.5 ns
  from ``core_rst_n`` to six outputs in the scan shift mode. The bound is now
  the shift period, and those paths have +5,591 ps or more (section 4).

The ports, their timing budgets, the formats and the ordering rules of the
interface are unchanged. The outline, the pins, their order and their places
are those of release 1.3, and the LEF blocks the same layers (section 6).
Every other view must be taken again: the timing models, the netlist, the
SPEF, the GDS and the SDC of both modes. The clock insertion, the port
slacks, the hold margin at the scan ports and the IR drop moved with the new
layout, as the sections above give.
