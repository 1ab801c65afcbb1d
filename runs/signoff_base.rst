.. ---------------------------------------------------------------------------
.. signoff_base.rst    Routing and sign-off of the base block
.. ---------------------------------------------------------------------------

=====================================================
Runs 36 and 37: the base block after the RTL changes
=====================================================

1 Change
========

Two RTL changes were made after freeze, each for a failing target or review
case. Store admission by declared size and closes beside middle beats answer
the ingress goal, whose stalls were traced to reads and closes in the
converter's C1 slot (run record "Ingress stalls of the workload run").
Synchronised reset assertion with the FIFO reset handshake answers review
case 6 (findings 24 to 32 of the review record). The testbench gained the
declared beat count and the runs ``idle_close``, ``config_bit32``,
``random_macros`` and ``reset_phases``.

2 Run 36: layout in the fixed outline
=====================================

``make place finish gds`` took the RTL and scripts of commit b3f2dc0 through synthesis
(63,420 cells), the floorplan in the fixed outline of 297.216 x 151.200 um,
placement, the clock tree, routing and fill, with the flow SDC that leaves
``scan_en`` free. The finish report gave the figures below.

::

   floorplan: cells 9604.7 um2, macros 13645.8 um2, core 292.896 x 146.880 um, utilization 0.540
   setup_wns_core_clk         57.72
   hold_wns_core_clk          8.12
   setup_wns_pcie_clk         253.57
   scan_enable_slew_max       172.1
   spread_nominal_core_clk_slow 41.2
   spread_nominal_core_clk_fast 28.4
   cells                      87369

The router left no violations, and global routing one track of overflow on
one gcell edge, as in runs 25 and 31. The netlist's RTL change moved the
utilization at the floorplan only to the second decimal, since the outline
stays fixed.

3 Run 37: sign-off
==================

``signoff run signoff/rance_rwe.toml -D stage=route --record`` ran in full
on the DEF and GDS of run 36, with the configuration and testbench of commit e03601e. It
passed, and wrote the figures of ``runs/signoff.csv``.

::

   PASS  crossings    7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed   (27 of 30, 17 of 20)
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed   (VDD 1.57%, VSS 1.38%)
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS rance_rwe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures are given in the table below beside those of run 28, the
sign-off of the RTL before the changes.

.. table:: Base block before and after the RTL changes

   ================================ ============== ==============
   Figure                           Run 28         Run 37
   ================================ ============== ==============
   Setup slack, func, SS            +63.6 ps       +66.4 ps
   Hold slack, FF                   +7.1 ps        +6.2 ps
   ingress_beats_per_cycle          0.959          1.000
   close_to_egress_cycles           18             19
   Power, workload, TT              168.3 mW       168.8 mW
   Static IR drop, VDD              1.56%          1.57%
   Placed cells                     87,858         87,369
   Electrical ECO needed            yes (run 27)   no
   Verdict                          OPEN           PASS
   ================================ ============== ==============

The worst setup path runs inside the beat buffer's free count, and the
worst hold path into a context macro's write data at the fast corner.

4 Own checks
============

The project's checks ran on the routed block of run 36, with the sign-off
parasitics of run 37 for the skew.

::

   CHECK slvt_share: PASS 7.9% of 87369 cells
   CHECK xprop: PASS 0 unknown in 704 core and 664 pcie cycles
   CHECK scan_shift: PASS 16 of 16 chains, 20602 flops shifted 1844 cycles
   CHECK gating_power: PASS gated 99.5% idle 2.8% (standard cells 0.800 mW idle, 28.200 mW load)
   CHECK clock_skew: PASS, core_clk spread slow 42.4 ps (70.9 ps with derates), fast 27.8 ps (45.0 ps with derates)

The idle figure is an estimate, because 44,042 nets stay partly unknown in
the zero-delay simulation of the load window and 6,983 in the idle one.

5 Weak points
=============

The hold slack of 6.2 ps leaves little for flat timing at the top, where the
kit's notes give 4 to 6 ps of loss. The close-to-egress latency of 19 cycles
is one cycle inside its bound, and the ingress rate of 1.000 has almost no
margin (the FIFO was empty in 31 core_clk cycles of the window in the trace).
Six mutants survive the mutation check, which passes.
