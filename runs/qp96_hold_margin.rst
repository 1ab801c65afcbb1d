.. ---------------------------------------------------------------------------
.. qp96_hold_margin.rst    Hold margin stage of the NUM_QP 96 derivative
.. ---------------------------------------------------------------------------

===================================================
Runs 76 to 79: hold margin of the derivative
===================================================

1 Cause
=======

The derivative was signed off in run 75 with +4.6 ps of hold slack, at
``scan_in[14]`` into ``u_ingress_fifo.port_word[323]`` at the fast corner. A
top's flat timing takes 4 to 6 ps from a block's hold on this kit, so that
margin could be used up at chip integration. The base has +7.1 ps.

The layout stages repair hold to 10 ps on estimated wires. The sign-off's
fast-corner report of run 75 had 3 ends under 6 ps, 11 under 8 ps and 48
under 10 ps, every one under 8 ps launched from an input port
(``ingress_hdr``, ``ingress_be``, ``ingress_data``, ``scan_in``) into the
ingress FIFO's port register. On the routed database with the layout tool's
own extraction the same ends read 2 to 4 ps better than at sign-off. For
``ingress_hdr[23]`` into ``port_word[311]`` the layout tool gave +10.7 ps,
+8.4 ps with the sign-off's SPEF, and the sign-off +6.85 ps, since it
launches the input from the reference pin's early clock arrival (92.6 ps
against 94.1 ps). Internal ends differed by about 1 ps.

2 Run 76: the repair command on extracted routes
================================================

A new derivative stage after detailed routing extracted the routes and ran
the repair command for hold with a 10 ps margin. Ten ends were under 10 ps,
and the repair put in 554 hold buffers and resized 8 cells. The buffers
went mostly on scan links of the pending queue and the converter that
already met the margin, since the command also pads ends that meet the
margin narrowly. The routed hold slack went from +4.5 to +13.1 ps. The
repair command was dropped from the stage.

::

   route_hold: hold slack 4.5 ps on the extracted routes
   route_hold: 562 cells changed or added
   route_hold: hold slack 4.5 ps before, 13.1 ps after

3 Run 77: one buffer for each end under 10 ps
=============================================

The stage was rewritten to list the ends under 10 ps at the fast corner and
put one HB1xp67 ahead of each pin with at least 40 ps of setup slack. Ten
buffers went in, 20 nets were routed again with no router violation, and
the layout tool read +10.0 ps after extraction. The sign-off's timing
check on this database (a full run stopped after its slack check) read
+6.85 ps at ``ingress_hdr[23]``, an end that the stage had seen at +10.7
ps, for the reason given in section 1.

4 Run 78: input ports held to 14 ps
===================================

Ends launched from an input port are now held to 14 ps, the 10 ps margin
and the 4 ps by which such ends read better in the layout tool. Commit
6c95de7, 8 threads, from run 71's routed database (DEF bdc8a8cc...):

::

   route_hold: hold slack 4.5 ps on the extracted routes
   route_hold: 91 hold buffers
   route_hold: 179 nets routed again
   route_hold: 0 router violations
   route_hold: 0 antenna violations
   route_hold: hold slack 4.5 ps before, 10.1 ps after

The stage took 13 s. Besides the ten ends of run 77, it buffered 81 ends
launched from input ports, 70 of them in the ingress FIFO, 8 in the read
descriptor buffer and 3 others. No end was left for want of setup slack.
The routed DEF has sha256 ba4bbb1a....

5 Run 79: full sign-off with ``--record``
=========================================

``signoff run signoff/rance_rwe_qp96.toml --record -j 12`` on run 78's
database, 39 minutes:

::

   PASS  slack        42 of 42 items passed, 611 s
   PASS  routing      6 of 6 items passed, 1321 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rance_rwe_qp96: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table below compares it with run 75.

.. table:: Derivative before and after the hold stage

   ============================== ================= =================
   Figure                         Run 75            Run 79
   ============================== ================= =================
   Hold slack, worst corner       +4.6 ps           +9.5 ps
   Ends under 8 ps / 10 ps (FF)   11 / 48           0 / 1
   Worst hold end                 ``scan_in[14]``   scan link in the
                                  into the FIFO     pending queue
   ``ingress_hdr[23]`` end        +6.8 ps           +18.6 ps
   Setup slack, func, SS          +39.6 ps          +39.6 ps
   Placed cells                   103,444           103,535
   Cell area                      15,749.5 um2      15,754.8 um2
   Wire length                    892,731 um        892,797 um
   Power, workload                191.4 mW          191.4 mW
   ============================== ================= =================

The recorded figures in ``runs/signoff.csv`` were renewed from this run
(commit fd8b56a). The idle power run and the own checks were not run on
this database in this folder. They are part of the clean ``make signoff``
that follows.

6 Runs 80 to 82: ``make signoff`` from a clean checkout of fd8b56a
==================================================================

Started 21:19:13 UTC on a fresh clone in its own folder, with nothing else
running. It ended after 93 minutes with exit status 0 (``signoff: pass``),
both lanes passing. The derivative's layout reached GDS 5.5 minutes after
the start, its sign-off ended after 53 minutes and its lane after about 67.

Run 80 (base and ECO lane): base DEF sha256 280e2502... and ECO DEF
047bc67f..., those of release 1.2, and the base's synthesized netlist
3b30d9b3... as before. Both sign-offs are open on review finding 47 only,
as in run 73, with the record check passing. Every own check and the views
timing passed.

::

   SIGNOFF OPEN rance_rwe (not signed off): 25 passed; open: bench, coverage, mutants, gatesim
   SIGNOFF OPEN rance_rwe_eco (not signed off): 25 passed; open: bench, coverage, mutants, gatesim
   CHECK idle_power: PASS idle 3.10% of load (standard cells 0.866 mW idle, 27.963 mW load)
   CHECK clock_skew: PASS, core_clk spread slow 43.0 ps (71.4 ps with derates), fast 27.5 ps
   views_timing: pass, no port optimistic by more than 2 ps

Run 81 (derivative layout, 8 threads): the routed DEF has sha256
ba4bbb1a..., byte for byte that of run 78, and the hold stage printed the
same lines.

Run 82 (derivative sign-off, idle power run and own checks):

::

   PASS  slack        42 of 42 items passed, 975 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS rance_rwe_qp96: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   check_banned: PASS 0 banned instances in build/qp96/route/6_final.def
   CHECK slvt_share: PASS 10.0% of 103535 cells
   CHECK clock_gating: PASS gated 99.6% (25026 of 25119 flops behind 415 gates)
   CHECK idle_power: PASS idle 2.94% of load (standard cells 1.004 mW idle, 34.150 mW load)
   CHECK clock_skew: PASS, core_clk spread slow 53.4 ps (83.2 ps with derates), fast 37.5 ps
   CHECK scan_shift: PASS 16 of 16 chains, 25098 flops shifted 2165 cycles
   CHECK xprop: PASS 0 unknown in 720 core and 680 pcie cycles
   pick-proof: grouped pick equals the flat pick at NUM_QP 96

Setup +39.6 ps, hold +9.5 ps, shift setup and recovery +399.9 ps, power
191.4 mW, IR drop 1.57% on VDD and 1.39% on VSS, mutants 26 of 30 and 18 of
20, line coverage 99.8% and branch coverage 98.3%. The lock check is not
applicable in a clone outside the project's working folder, where the
locked files it compares with are absent. It passed in run 79.

7 Not checked
=============

The hold stage's 4 ps allowance for input ports was measured on one
database, at the ends of ``ingress_hdr``, and is not derived. The stage
does not read the sign-off's parasitics, so a later layout can again show
ends under 10 ps at sign-off. The base keeps its release 1.2 flow, and its
+7.1 ps of hold is unchanged.
