.. ---------------------------------------------------------------------------
.. idle_power_cause.rst    Idle power by the sign-off's method, runs 50 and 51
.. ---------------------------------------------------------------------------

===================================================
Runs 50 and 51: idle power by the sign-off's method
===================================================

1 Question
==========

The sign-off run 45 gives the workload's power on the base as 168.79 mW at
the typical corner. Less the 61.0 mW that the specification states for the
21 macros, that leaves 107.8 mW, about four times the 28.2 mW full-load
figure of the own clock gating and idle power check. The own check also
leaves about 36,000 nets partly unknown in its load window. Either the own
check measures the standard cells wrongly, or the subtraction is wrong.

2 Runs
======

Both measurements were taken on the same database, the routed base of run 44
(DEF sha256 280e2502...), and on the ECO of run 46 (047bc67f...).

- Sign-off, load window: the power check of the full runs 45 and 47, window
  ``load_start_ns`` to ``load_end_ns`` (94 to 6116 ns).
- Sign-off, idle window: run 50 (base) and run 51 (ECO), the same
  configuration files with ``-D power_start=idle_start_ns -D
  power_end=idle_end_ns``, run with ``--only power`` (6489 to 9319 ns).
- Own check: ``make check-gating-power`` of commit 005ab95, run again on the
  base for this comparison, and its run of release 1.1 on the ECO.

``scripts/power_groups.py`` sums the sign-off's ``power/instances.tsv`` by
the timer's groups, checks the sums against the report's own group figures,
and sets them beside the own check's report of the same window.

3 Cause
=======

There is no factor of four. The sign-off's ``macro_power_mw`` is not the
stated share alone. It is the macros' own Liberty power, 79.83 mW at load,
plus the stated 61.0 mW, which ``[power.macro_mw]`` adds to each instance.
Subtracting only the stated share leaves the Liberty power of the macros in
the remainder::

   power_groups: power_mw 168.791, macro_power_mw 140.828 (Liberty 79.828 + stated 61.000), standard cells 27.963 mW
   power_groups: power_mw 97.822, macro_power_mw 96.956 (Liberty 35.956 + stated 61.000), standard cells 0.866 mW

The standard cells are ``power_mw`` less ``macro_power_mw``: 27.96 mW at load
and 0.866 mW idle on the base. The own check's own groups sum to 28.02 and
0.882 mW on the same database. Its printed figures (28.2 and 0.800 mW) come
from subtracting two totals of its power report, which the report rounds to
three digits (107.0 less 78.8, and 36.8 less 36.0). That rounding is the only
difference of note, 7.6% on the idle figure.

The table below gives each group and component on the base. The own check is
within 3.1% of the sign-off in every group total of both windows, and within
8% in every component.

.. table:: Base standard-cell power by group, sign-off against own check (mW)

   ============== ========== ============== ============== ============== ==============
   Group          Component  Load, sign-off Load, own      Idle, sign-off Idle, own
   ============== ========== ============== ============== ============== ==============
   clock          internal   2.878          2.910          0.275          0.276
   clock          switching  5.206          5.430          0.329          0.342
   clock          total      8.091          8.340          0.612          0.626
   sequential     internal   13.650         13.400         0.119          0.122
   sequential     switching  0.982          1.060          0.000          0.000
   sequential     total      14.689         14.500         0.179          0.181
   combinational  internal   1.232          1.150          0.000          0.000
   combinational  switching  3.886          3.970          0.000          0.000
   combinational  total      5.182          5.180          0.075          0.075
   standard cells total      27.963         28.020         0.866          0.882
   macro Liberty  total      79.829         78.800         35.956         36.000
   ============== ========== ============== ============== ============== ==============

Leakage is 0.128 mW of the standard cells in both windows and is included in
the totals. On the ECO, compared with the own check of release 1.1 on the
same database, the group totals differ by 1.1% to 3.1% in both windows, and
the standard cells by 0.8% at load and 1.0% idle.

4 What each counts
==================

The table below sets the two methods side by side. None of their differences
moves a group by more than 3.1%.

.. table:: Sign-off power against the own check

   ===================== ======================================= =======================================
   Item                  Sign-off (runs 45, 47, 50, 51)          Own check (commit 005ab95)
   ===================== ======================================= =======================================
   Windows               94-6116 and 6489-9319 ns                94-6116 and 6487-9319 ns
   Simulation            two-state, routed netlist, no delays    four-state from unknown, routed
                                                                 netlist, no delays
   Unknown values        none; 100% of 317,738 pins annotated    36,478 nets partly unknown at load,
                                                                 6,091 idle (base)
   Parasitics            routed SPEF of the typical corner       placement estimate from the DEF
   Corner                typical (the updated kit's for the ECO) typical of the installed kit
   Macros                Liberty power plus the stated mW        Liberty power only
   Standard cells        ``power_mw`` less ``macro_power_mw``    report total less macro, 3 digits
   ===================== ======================================= =======================================

The unknown nets settle after reset in the sign-off's two-state run, and
their share of the load window's activity is small. The clock nets carry
4% more switching power with the placement estimate than with the routed
parasitics, and the macro output nets show no switching in the own check.

5 Result
========

The table below gives the idle target by the sign-off's method, for both
databases. The idle window starts 100 core_clk cycles after the workload has
drained and lasts 3,000 cycles. In the idle run's own activity both resets
are high, both clocks run, no ``*_valid`` port toggles and every one of the
367 clock gate enables is steady and closed, so 99.5% of the flops have their
clock stopped.

.. table:: Idle against full-load standard-cell power

   ======== ============ ============ ========== ============ ===================
   Database Load, mW     Idle, mW     Idle/load  Gated flops  Runs
   ======== ============ ============ ========== ============ ===================
   base     27.963       0.866        3.10%      99.5%        45 and 50
   ECO      28.654       0.884        3.09%        99.5%        47 and 51
   ======== ============ ============ ========== ============ ===================

Both lie far under the limit of 15%, and both gated shares over the 85% of
the specification. The own check agrees with the sign-off within 10% in each
window and group, but its power part is retired: ``make check-idle-power``
now takes the figures of the sign-off's two power runs, and ``make
check-clock-gating`` keeps the gated share. The own check's printed figures
(2.8% idle) were 7.6% low on the idle power through the rounding of its
report.

The macros' Liberty power in the idle window is 36.0 mW, because the SRAM
clocks are not gated and their models draw internal power at every edge.
The specification's idle target counts only the standard cells, so this
does not enter it. The IR drop check takes the macros at their Liberty power
plus the stated figure, 140.8 mW at load, which is more than the stated
61.0 mW alone.
