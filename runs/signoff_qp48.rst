.. ---------------------------------------------------------------------------
.. signoff_qp48.rst    Routing and sign-off of the NUM_QP 48 block
.. ---------------------------------------------------------------------------

==============================================
Runs 25, 26 and 28: the routed NUM_QP 48 block
==============================================

1 Run 25: routing
=================

``make finish`` took the placed block of the RTL of commit edb5892 (NUM_QP
48) through the clock tree, routing and fill with the scripts of commit
cb54c91. The finish report gave the figures below.

::

   setup_wns_core_clk         60.14
   hold_wns_core_clk          7.45
   setup_wns_pcie_clk         261.44
   spread_nominal_core_clk_slow 53.8
   spread_nominal_core_clk_fast 34.7
   cells                      87858
   slvt_share                 0.079

The router left no violations. The project's own checks on this block
passed:

::

   CHECK slvt_share: PASS 7.9% of 87858 cells
   CHECK gating_power: PASS gated 99.6% idle 2.9% (20478 of 20564 flops behind 367 gates;
         standard cells 0.800 mW idle, 27.200 mW load)
   CHECK scan_shift: PASS 16 of 16 chains, 20541 flops shifted 1840 cycles
   CHECK xprop: PASS 0 unknown in 669 core and 631 pcie cycles

2 Run 26: sign-off of run 25
============================

The sign-off command ran in full on run 25's DEF and GDS. It ended as below.

::

   SIGNOFF FAIL rance_rwe (not signed off): 24 passed; failed: structure, crossings,
   electrical, goals, record

The causes and the fix of each are given in the table below.

.. table:: Failures of run 26

   =========== ================================================= ==========================================
   Check       Cause                                             Fix
   =========== ================================================= ==========================================
   structure   egress_desc[127:125] are constant 0 by the        listed under [[allow]] with the reason
               interface, ack_data[63:16] are ignored
   crossings   the Gray pointers and both resets had no          three [[crossing]] entries (synchroniser,
               [[crossing]] entry                                reset, reset)
   electrical  11 pins of the scan enable tree at 351 ps         the ECO of run 27 (``runs/eco_slew.rst``)
               against 320 ps at the slow corner
   goals       bench_ingress_beats_per_cycle 0.959, at least 1   open, in ``signoff/pending``
   record      no ``runs/signoff.csv`` yet                       run 28 with ``--record``
   =========== ================================================= ==========================================

Its main figures were: setup slack +63.6 ps, hold slack +7.1 ps, power
168.3 mW with the SRAMs at their stated power, static IR drop 1.56%, clock
slew 33.6 ps, DRC clean outside the 17 rules that stock blocks break.

3 Run 28: sign-off after the ECO
================================

The sign-off command ran in full, with ``--record``, on the DEF and GDS of
the ECO (run 27), with the configuration of commit cee573a. It ended as
below, and wrote ``runs/signoff.csv``.

::

   OPEN  goals        4 of 5 items passed, 0 s
         fail bench_ingress_beats_per_cycle: 0.959 (at least 1) [open: ...]
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN rance_rwe (not signed off): 27 passed; open: goals

The table below compares runs 26 and 28.

.. table:: Sign-off before and after the ECO

   ============================== ============ ============
   Figure                         Run 26       Run 28
   ============================== ============ ============
   Checks passed                  24           27
   Setup slack, func, SS          +63.6 ps     +63.6 ps
   Setup slack, shift, SS         +442.5 ps    +442.5 ps
   Hold slack, FF                 +7.1 ps      +7.1 ps
   Pins over the slew limit       11           0
   Power                          168.3 mW     168.3 mW
   Static IR drop                 1.56%        1.56%
   DRC, router violations         0, 0         0, 0
   ============================== ============ ============

Not run on this block: the trial of the kit-update ECO, and an own check of
core_clk skew with a pass line (both in ``signoff/pending``).
