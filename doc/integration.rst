.. ---------------------------------------------------------------------------
.. integration.rst    Clocks, resets, pins and views for the HCA top
.. ---------------------------------------------------------------------------

==============================
Rance-RWE integration notes
==============================

1 Block
=======

Rance-RWE is hardened once as the flat block ``rance_rwe`` and placed twice in
the HCA, once per 200 Gb/s port. The top sees it through its LEF and Liberty
views, with the pins in the fixed order of section 4. The ports, formats and
ordering rules are given in the Rance-RWE interface, and the design in the
Rance-RWE specification.

2 Clocks
========

The block takes two clocks, both on the south edge. The table below gives
what the top must supply.

.. table:: Clocks

   ========== ============= ==================================================
   Port       Frequency     Requirement
   ========== ============= ==================================================
   core_clk   1.06 GHz      the clock of the transport engine, the send engine
                            and the completion consumer, with 28 ps of setup
                            uncertainty
   pcie_clk   1.0 GHz       the clock of the PCIe controller's posted-write
                            port, asynchronous to core_clk, with 30 ps of
                            setup uncertainty
   ========== ============= ==================================================

Both ports carry the 100 MHz scan shift clock in the shift mode. Every port
budget counts from the mean clock arrival at the block's port registers, so
the top balances its own registers at each interface to the insertion delay
that the block's Liberty view gives for that clock. The two clocks are never
timed against each other, and no interface of the block crosses between
them.

3 Resets
========

Each clock domain has its own active-low asynchronous reset, asserted at once
and released through a synchroniser inside the block. The table below gives
the rules that the top must keep.

.. table:: Resets

   =========== ================================================================
   Port        Requirement
   =========== ================================================================
   core_rst_n  The transport engine and the send engine must share this reset
               and discard their pending acks with it. A core reset clears
               every tag and read credit, and once a tag is given to a new
               operation, an old ack for it would retire that operation
               before the transport has finished it.
   pcie_rst_n  Resets the ingress side alone. The core side keeps the writes
               that it holds and sends them on.
   =========== ================================================================

While ``core_rst_n`` is low, the ingress side is held in reset too, so
``ingress_ready`` is low. A domain leaves reset three cycles of its own clock
after its reset rises (for the ingress side, after both have risen), and its
ports may accept from the next cycle. An ack for a tag from before a core
reset is dropped and counted in the ``stale_acks`` register only if it
arrives before any tag is outstanding again.

4 Pins
======

The pins are placed by the flow's pin script (``flow/pins.tcl``), grouped by
interface in a fixed order along each edge, four routing tracks apart
(0.256 um on M6, 0.192 um on M5). The order is given in the table below, from
south to north on the west and east edges and from west to east on the north
and south edges. A bus runs from bit 0 upward.

.. table:: Pin order

   ====== ====== ======================================================
   Edge   Layer  Order
   ====== ====== ======================================================
   west   M6     ``ingress_valid``, ``ingress_ready``, ``ingress_last``,
                 ``ingress_hdr``, ``ingress_be``, ``ingress_data``
   east   M6     ``egress_data``, ``egress_desc``, ``egress_first``,
                 ``egress_last``, ``egress_valid``, ``egress_ready``,
                 ``ack_valid``, ``ack_ready``, ``ack_data``
   north  M5     ``read_desc_valid``, ``read_desc_ready``,
                 ``read_desc_data``, then ``completion_valid``,
                 ``completion_ready``, ``completion_data``
   south  M5     ``pcie_rst_n``, ``pcie_clk``, ``scan_in``, ``scan_en``,
                 ``scan_out``, ``core_clk``, ``core_rst_n``
   ====== ====== ======================================================

The west and east groups start at the south end of their edge. On the north
edge the read descriptor pins start above the west end of the pending queue,
and the completion pins start at its east end and run toward the north-east
corner. The south pins lie between the protection table and the beat buffer.
The spans in the table below come from the floorplan of the NUM_QP 48 netlist
(CI flow at commit 6b45408), in die coordinates. They follow the outline, which
is fixed from the netlist, so they move when the netlist changes.

.. table:: Pin spans at NUM_QP 48

   ============= ============================ ===========================
   Edge          Group                        Span (um)
   ============= ============================ ===========================
   west          ingress                      y = 1.04 to 91.66
   east          egress, ack                  y = 1.04 to 117.01
   north         read descriptors             x = 204.92 to 229.69
   north         completions                  x = 249.28 to 274.04
   south         clocks, resets, scan         x = 105.66 to 112.57
   ============= ============================ ===========================

The floorplan step writes every pin's position into ``pin_order.txt`` in its
build folder, and the LEF view carries the same positions.

5 Power
=======

The block's supply pins are on M9, and its grid has straps on M5 to M9. The
block's own static drop limit is 3% per rail. The top's grid drop, from the
bumps to the block's M9 pins, adds to the block's own, so the top's share of
the chip's IR budget must leave room for the block's measured drop, which the
README gives with its run. The macros draw 61 mW at full rate (Rance-RWE
specification, section 8).

6 Views
=======

The views handed over for each database (base and ECO) are given in the table
below. The Liberty views are written one corner per session, from
constraints without the driving-cell lines, so that each corner keeps its own
clock-to-output.

.. table:: Views

   ======== ================================================ ======================
   View     Content                                          Corners
   ======== ================================================ ======================
   GDS      merged layout with the macros and standard cells single
   LEF      abstract with pins, obstructions on M1 to M7,    single
            supply pins on M9
   Liberty  timing model of the ports                        slow, typical, fast
   Netlist  routed Verilog netlist, scan stitched            single
   SPEF     extracted parasitics of the routed block         slow, fast
   SDC      clocks, port budgets and modes (func, shift)     single
   ======== ================================================ ======================

The fakeram views are typical only, so the Liberty timing of paths through a
macro is an estimate at every corner.

7 Building the views
====================

The views are built from a clean checkout with make, as shown below.

.. code-block:: sh

   make views        # base database and its views
   make eco-views    # the kit update applied by ECO, and its views

Both write into ``build/views/``, one folder per database. A view is rebuilt
when its database changes, and nothing in ``build/`` is committed.
