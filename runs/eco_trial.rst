.. ---------------------------------------------------------------------------
.. eco_trial.rst    Trial of the kit-update ECO on the routed block
.. ---------------------------------------------------------------------------

==========================================
Run 35: kit-update ECO on the routed block
==========================================

1 Base and kit copy
===================

The trial ran ``make kit-eco`` on the routed block after its electrical ECO,
the block that run 28 signed off with open items (87,858 cells, 28,351 of
them banned). In this work tree that block lies in ``build/eco_electrical``,
so the stage was started with ``KIT_ECO_BASE=build/eco_electrical``. The
default base, ``build/route``, was not tried.

``make kit-update`` removed 33 cells from each of the L and R cell LEF copies
and 50 from the SL copy (the 33 and 17 SLVT flops), and the same cells from
the Liberty copies at SS, TT and FF. It scaled 9 capacitance values of
``setRC.tcl`` and 2,005 table rows of the extraction rules. The copy differs
as stated on a read data net of the first beat buffer macro, whose wire runs
on M1 to M4 only, extracted from the base with each set of rules:

::

   kit_eco: net _022037_ on kit rules        Wire capacitance: 0.920
   kit_eco: net _022037_ on updated rules    Wire capacitance: 1.012

The layout tool refuses a banned cell in the copy. Its Liberty has no
INVxp33, and the base DEF does not read with the LEF copies:

::

   refuse: liberty INVxp33_ASAP7_75t_R 0 INVxp67_ASAP7_75t_R 1
   [WARNING ODB-0092] error: unknown library cell referenced (INVxp33_ASAP7_75t_R) for instance (_064718_)
   [ERROR ODB-0421] DEF parser returns an error!

2 Remedy and repair
===================

Every banned instance was replaced, as counted in the table below (from
``reports/kit_eco/remedy/remedy.txt``).

.. table:: Banned instances by remedy

   ================================================= ========= ======== =====
   Remedy                                            Instances Parts    After
   ================================================= ========= ======== =====
   same-width twin (INV, NAND2, AOI21, OAI21,        20,636    0        0
   AOI22, OAI22)
   next drive (NOR2, NAND3, NOR3, AOI31, OAI31,      4,170     0        0
   O2A1O1I)
   two allowed gates (OAI322, OAI33, A2O1A1I,        3,545     3,545    0
   OAI331, AOI311, AOI321 and 12 more types, the
   majority cells among them)
   SLVT flops                                        0         0        0
   total                                             28,351    3,545    0
   ================================================= ========= ======== =====

Of the twins, 18,150 have pin shapes that do not cover those of the banned
cell, so their nets were routed again too. With every other cell locked,
11,260 cells were placed again (largest move 3.2 um), and 52,484 nets lost
their wires and were routed incrementally.

The first attempt rebuilt every complex cell in one fixed way. A2O1A1I became
AO21 and NAND2, and the find-first chain of ``u_beat_buffer.chunk_alloc_id``,
twelve A2O1A1I in a row, took three gates a stage. Setup fell to -157 ps
after the remedy and stayed at -1.6 ps after repair. Rebuilding A2O1A1I as
!(A1 A2 C + B C) made it worse (-234 ps, beyond repair), because the chain
enters at A1. The stage now times the base with the installed kit first,
notes the input of least slack of each banned cell, and picks the variant
in which that input passes a single gate. That left -62 ps after the remedy,
which 24 resized drivers repaired.

The detailed router left 80 end-of-line markers on M2 after the remedy,
all next to the new OAI31xp67 cells. Three further passes on the 35 marked
nets, each after removing their wires, left 80. The layout tool's own
mending command cleared them in 4 s, and the repair's routing left none.

3 Figures
=========

Timing in the layout tool, with its extraction on the rules named, is given
in the table below (setup at SS, hold at FF, in ps).

.. table:: Timing before and after

   ========================== ============ ============ ============ ============
   Figure                     Base, kit    Base,        After        After
                              rules        updated      remedy       repair
   ========================== ============ ============ ============ ============
   setup WNS core_clk         60.1         47.3         -62.2        17.8
   setup WNS pcie_clk         261.4        259.0        258.9        258.9
   setup TNS                  0            0            -197.6       0
   hold WNS core_clk          7.5          7.4          7.9          8.3
   hold WNS pcie_clk          7.2          7.9          7.9          7.9
   macro read paths, setup    165.7        155.7        140.6        140.6
   slew and load violations   0            0            0            0
   cells                      87,858       87,858       91,403       91,552
   cell area (um2)            12,927.9     12,927.9     13,485.3     13,494.7
   SLVT share                 0.079        0.079        0.081        0.081
   router violations          0            n/a          0            0
   ========================== ============ ============ ============ ============

The repair resized 24 cells and added 149 hold buffers, which the repair
places on ends that meet hold by too little for coupling. The change count
against the base DEF (``make check-kit-changes``) is below.

::

   other cells resized or swapped           21
   other cells added                       149
   other cells removed                       0
   changes beyond the banned ones          170
   check_kit_changes: PASS 170 of 87858 cells (0.19%) changed beyond the banned ones, limit 5%

Three of the 24 resized cells were parts or remedies of banned cells and
count with the remedy. The run times of the stages, on four threads, are
given in the table below.

.. table:: Run times

   ======================= ========
   Stage                   Time
   ======================= ========
   kit copy                19 s
   base timing             19 s
   remedy                  56 s
   repair                  30 s
   GDS                     23 s
   equivalence             29 s
   ======================= ========

4 Own checks
============

The own checks and their bad inputs gave the results below.

.. table:: Own checks

   ======================= ========================================= ===============================================
   Check                   On the ECO                                On the bad input
   ======================= ========================================= ===============================================
   ``check-kit-banned``    PASS, 0 of 91,552 cells banned            FAIL on the base, 28,351 banned
   ``check-kit-changes``   PASS, 170 of 87,858 (0.19%)               FAIL on the 40-cell case, 3 resized (7.5%)
   ``kit-equiv``           PASS, equivalent (exit 0) in 29 s         FAIL, exit 2 after the 1,200 s budget
   ======================= ========================================= ===============================================

The equivalence checker did not return a counterexample for the netlist with
one AOI22 made an OAI22. It found one differing output and ran out of its
wall budget (INCONCLUSIVE, exit 2), which the check counts as a failure.

5 Sign-off subset
=================

The sign-off command ran on the ECO block with
``signoff run signoff/rance_rwe_eco.toml --only parasitics,slack,electrical,frozen --out build/signoff/eco-trial -j 4``
in 9.5 minutes. Its corners read the Liberty and extraction rules of the kit
copy, and in this run its platform read the LEF copies too. Its summary was
as follows.

::

   ERROR frozen       0 of 1 items passed, 93 s
           error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library cell referenced (INVxp33_ASAP7_75t_R) for instance (_064718_)
   PASS  electrical   13 of 13 items passed, 562 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 567 s
   PASS  slack        42 of 42 items passed, 568 s
           note: paths that touch fakeram7_256x32, fakeram7_64x256, fakeram_256x128 and 2 more are estimates: the timing views are typical only
   figures: period_ns=0.9434 setup_slack_ns=0.033636 hold_slack_ns=0.007635
   SIGNOFF FAIL rance_rwe_eco (not signed off): 3 passed; failed: frozen; not run: ...

The frozen check could not read its start, the base DEF, because the LEF
copies lack the banned cells that the base holds. The configuration now
leaves the platform at the kit's LEF, whose views of every allowed cell are
those of the copies, and keeps the Liberty and rules of the copy. The frozen
check alone then passed
(``--only frozen --out build/signoff/eco-trial-frozen``, 3 minutes):

::

   PASS  frozen       5 of 5 items passed, 184 s
   figures: cells_added=3694 cells_removed=0 cells_resized=28372 cells_moved=5973 nets_rerouted=42703

Against run 28, which was timed with the installed kit, the sign-off slack
is given in the table below (in ns). Setup slack fell by 30 ps. In the
layout tool's extraction the raised capacitance alone cost the base 13 ps,
and the remedy the rest. The macro read paths, which carry the raised capacitance
of the 256-bit buses, kept 141 ps of setup slack in the layout tool.

.. table:: Sign-off slack

   ======================= ========= ==========
   Figure                  Run 28    Run 35
   ======================= ========= ==========
   setup slack             0.0636    0.0336
   hold slack              0.0071    0.0076
   ======================= ========= ==========

6 Not checked
=============

The trial did not run the whole sign-off, so placement, routing, antennas,
the power grid and drop, DRC, LVS, power, clocks, structure and the goals of
``signoff/rance_rwe_eco.toml`` were not judged on the ECO block. The
parasitics, slack and electrical checks ran with the LEF copies as platform
and were not repeated with the kit's LEF. Setup and hold in the layout
tool's table above rest on its own extraction, not on the sign-off one. The
functional checks (bench, gate simulation, scan shift, four-state reset) were
not run on the ECO netlist; its equivalence with the RTL was proved. The
default base, ``build/route``, was not tried.
