.. ---------------------------------------------------------------------------
.. eco_final.rst    Kit-update ECO on the signed-off base
.. ---------------------------------------------------------------------------

=============================================
Runs 38 and 39: kit-update ECO on the base
=============================================

1 Run 38: the ECO
=================

``make kit-eco`` ran on the routed base of run 36, which run 37 signed off,
with the scripts of commit b3f2dc0 and the flow SDC. The kit copy raised the
wire capacitance of a read data net of the first beat buffer macro from
0.390 fF to 0.429 fF (10%, M1 to M4). Timed with the raised capacitance
before any change, the base lost 5.7 ps of setup.

::

   setup_wns_core_clk, base, kit rules          57.72
   setup_wns_core_clk, base, updated rules      51.99
   kit_eco: 20695 twins, 4033 wider drives, 0 flops, 3881 decomposed into 3881 more cells
   kit_eco: 32490 cells changed, 11795 placed again, 53909 nets touched, 50028 wires removed
   kit_eco: 147 router violations after detailed routing
   kit_eco: 0 router violations after mending
   kit_eco: 305 cells changed by repair, 615 nets touched, 86 wires removed
   kit_eco: 0 router violations after detailed routing

The remedy left setup at -34.3 ps on the layout tool's own extraction,
because the decomposed cells add a gate on some paths, and the repair
brought it to +17.3 ps with hold at +8.7 ps. The own checks passed:

::

   check_banned: PASS 0 banned instances in build/kit_eco/6_final.def
   check_kit_changes: PASS 298 of 87369 cells (0.34%) changed beyond the banned ones, limit 5%
   check_kit_equiv: PASS

The ECO block has 91,522 cells (87,369 in the base), and the placed cell
area grew from 12,908.7 to 13,535.3 um2.

2 Run 39: sign-off of the ECO
=============================

``signoff run signoff/rance_rwe_eco.toml --record`` ran in full on the DEF
and GDS of run 38, with the configuration and testbench of commit 54e3250.
Its corners read the kit copy's Liberty and extraction rules, and its
reference netlist is the base's synthesized netlist. It passed, and added
the ECO's figures to ``runs/signoff.csv``.

::

   PASS  equiv        6 of 6 items passed
   PASS  frozen       5 of 5 items passed   (ports, pins, pin_order, outline, clock_tree: 0 changes)
   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed (worst slew 311 ps against 320 ps, SS)
   PASS  ir           2 of 2 items passed   (VDD 1.57%, VSS 1.38%)
   PASS  mutants      2 of 2 items passed   (28 of 30, 17 of 20)
   PASS  goals        8 of 8 items passed   (cells_removed 0, router_violations 0)
   SIGNOFF PASS rance_rwe_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The main figures are given in the table below beside those of the base.

.. table:: Base and ECO

   ================================ ============== ==============
   Figure                           Base, run 37   ECO, run 39
   ================================ ============== ==============
   Setup slack, func, SS            +66.4 ps       +32.3 ps
   Hold slack, FF                   +6.2 ps        +8.3 ps
   Power, workload, TT              168.8 mW       169.6 mW
   Static IR drop, VDD              1.57%          1.57%
   Cell area                        12,909 um2     13,535 um2
   Wire length                      635,970 um     646,600 um
   Banned instances                 28,351         0
   Verdict                          PASS           PASS
   ================================ ============== ==============

The worst setup path of the ECO runs inside the pending queue's tag
allocation. The first run of this configuration failed its size and
equivalence checks, because the base's netlist named banned cells that the
copy's Liberty lacks. A reference synthesized anew with the kit copy then
left four registers of the region check's byte count undecided, so the
base's netlist was kept as reference, with the banned cells read from
Liberty files that hold them alone. The same run showed that the ECO
configuration still held the crossing entries from before the reset change,
which were replaced by the base's.

3 Own checks
============

The project's checks ran on the ECO database, with the parasitics of run 39
for the skew.

::

   CHECK slvt_share: PASS 7.9% of 91522 cells
   CHECK scan_shift: PASS 16 of 16 chains, 20602 flops shifted 1844 cycles
   CHECK gating_power: PASS gated 99.5% idle 2.8% (standard cells 0.800 mW idle, 28.200 mW load)
   CHECK clock_skew: PASS, core_clk spread slow 41.6 ps (70.6 ps with derates), fast 28.4 ps (45.9 ps with derates)

The four-state reset simulation runs on the RTL, which the ECO did not
change, and passed on it (run record "Runs 36 and 37"). The idle figure is
an estimate, as for the base (45,362 and 7,085 nets partly unknown in the
load and idle windows).

4 Weak points
=============

The setup margin of the ECO is half the base's, and the worst slew, 311 ps,
is close to its limit of 320 ps. Repair was aimed at 15 ps of setup on the
layout tool's extraction, which read 17.3 ps where sign-off reads 32.3 ps.
