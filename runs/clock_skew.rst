.. ---------------------------------------------------------------------------
.. clock_skew.rst    Own clock skew check on the routed block
.. ---------------------------------------------------------------------------

=====================================
Run 31: clock skew within core_clk
=====================================

1 Check
=======

The skew figure is defined in the specification, section 10.1.
``make check-skew`` runs ``scripts/clock_skew.tcl`` in OpenROAD once for each
corner, with one corner's Liberty loaded. It reads the routed DEF, the
functional SDC with the clocks propagated, and the SPEF of that corner from
the sign-off command's parasitics folder. It stops with a failure when a
driver that has loads is left without parasitics, which is how a SPEF of
another layout shows. Drivers without loads (unread macro outputs, ignored
ack bits) have no parasitics and are passed by. The sinks are the clock pins
of every edge-triggered register on core_clk (20,192) and the core_clk
clock pins of the macros (21, the read clocks of the six FIFO register files
among them). Clock gates are latches and are not counted. The spread is
taken once without derates, which is the figure held to 80 ps, and once
with the SDC's 5% early and late derates.

2 Results
=========

The check passed on run 31, with the parasitics of run 34:

::

   clock_skew: slow pass, spread 49.7 ps nominal against 80 ps, 77.9 ps with derates
   clock_skew: fast pass, spread 30.8 ps nominal against 80 ps, 47.6 ps with derates
   CHECK clock_skew: PASS, core_clk spread slow 49.7 ps (77.9 ps with derates), fast 30.8 ps (47.6 ps with derates) against 80 ps, build/route/6_final.def

It was also run on the routed block of run 25 with the parasitics of its
sign-off run 26, for comparison with the finish report of run 25, which had
estimated the nominal spread from the derated latencies. The figures are
given in the table below.

.. table:: core_clk spread by run and corner

   ================================ ============ ============ ============ ============
   Source                           Slow         Slow,        Fast         Fast,
                                    nominal      derated      nominal      derated
   ================================ ============ ============ ============ ============
   Finish report, run 25            53.8 ps      81.4 ps      34.7 ps      51.1 ps
   Check, run 25, sign-off SPEF     53.6 ps      81.2 ps      35.5 ps      52.1 ps
   Finish report, run 31            49.5 ps      77.5 ps      29.9 ps      46.6 ps
   Check, run 31, sign-off SPEF     49.7 ps      77.9 ps      30.8 ps      47.6 ps
   ================================ ============ ============ ============ ============

The finish reports use the layout tool's own extraction, and their nominal
figure divides the derated latencies by 1.05 and 0.95. Both agree with the
check within 1 ps.

3 Bad input
===========

``make check-skew-bad-case`` runs the check on run 31 with
``tests/cases/clock_skew_bad.sdc``. That SDC sources the functional
constraints and assigns 200 ps to the leaf clock buffer of one register, as
a much weaker cell in its place would give. A clock latency set on the
register pin was tried first and had no effect, because the timer ignores
it once the clock is propagated. The check failed, as it must:

::

   clock_skew: slow, earliest 256.7 ps at u_egress.g_op[6].slot_desc[32]$_DFF_P_/CLK, latest 437.2 ps at u_beat_buffer.chain[1][1]$_DFFE_PP_/CLK
   clock_skew: slow fail, spread 180.5 ps nominal against 80 ps, 215.2 ps with derates
   clock_skew: fast fail, spread 191.0 ps nominal against 80 ps, 215.8 ps with derates
   CHECK clock_skew: FAIL, core_clk spread slow 180.5 ps (215.2 ps with derates), fast 191.0 ps (215.8 ps with derates) against 80 ps, build/route/6_final.def
   check-skew-bad-case: pass, the check failed as expected

4 Open
======

Only the rising edge is measured, since every register of core_clk is
clocked on it. The macros' timing views are typical only, which does not
touch the clock pins' arrival but leaves their own clock-to-output an
estimate. The derated spread of run 25 at the slow corner (81.2 ps) is
above 80 ps. It is reported and not held to the limit, as section 10.1 of
the specification defines.
