.. ---------------------------------------------------------------------------
.. release14.rst    Release 1.4 layouts of every level
.. ---------------------------------------------------------------------------

==================================================
Runs 93 to 105: release 1.4 layouts of every level
==================================================

1 Cause and change
==================

An idle close loaded into the close slot in the cycle in which C1 takes a
new store beat of the same QP was dropped only if that beat fired at M while
the close still waited in the slot. A one-beat store leaves a store boundary
behind it at once, so C1 took the close while the beat was in C2, the beat
merged at M, and the close then fired at M on the open write that now held
the new store. The write left about 18 core cycles after the store's
ingress handshake, where the interface allows no close before
``idle_timeout`` cycles after its merge. The close is now dropped while a
store beat of its QP is in C2 or at M. The bench, with every existing run,
passed unchanged on the mended RTL before any layout (16 of 16 runs, every
figure as before).

In the same release ``CHAIN_AT_TAKE`` became the default of ``rance_rwe``,
and the shift mode bounds the reset pins by the shift period instead of one
core period. Every level was laid out again from the RTL, with the flow and
settings of release 1.3.

2 Runs 93 to 96: make signoff of commit 83afbc7
===============================================

``make signoff`` ran from a clean checkout of commit 83afbc7 with an empty
build folder from 16:28 UTC. The derivative's lane ended at 18:05 with its
sign-off failing only the record check, and every own check passing (run
96). The base's lane signed off the base (run 94), ran its own checks, and
then stopped at the check of the final DEF's floorplan and chains, whose
target was defined in the chain fix include that make no longer read:

::

   make -s check-floorplan-final CHECK_FINAL_DEF=build/route/6_final.def
   make[2]: *** No rule to make target 'check-floorplan-final'.

Commit 5ba8216 moved the target into the own checks, and the rest of the
lane (the ECO's sign-off and own checks, the views and their timing) was run
by its make targets in the same build folder (run 95). Every sign-off failed
only on the record check, for the figures below.

::

   rance_rwe       record  max_delays_ns   10.943, recorded as 0.9434 (within 0.0189)
   rance_rwe       record  wire_length_um  6.7148e+05, recorded as 6.5603e+05 (within 1.31e+04)
   rance_rwe_eco   record  max_delays_ns   10.943, recorded as 0.9434 (within 0.0189)
   rance_rwe_eco   record  wire_length_um  6.8334e+05, recorded as 6.6599e+05 (within 1.33e+04)
   rance_rwe_qp96  record  max_delays_ns   10.943, recorded as 0.9434 (within 0.0189)

The views of run 95 read the shift mode's reset-to-output paths at +5.5 ns
in a flat top with clear arcs, where release 1.3's hand-off SDC gave about
-3.5 ns. The pin order file of run 93 showed the south pin group (clocks,
resets and scan) at x = 99.324 to 106.236 um, 5.184 um west of its place in
every release since 1.0 (104.508 to 111.420 um). The pin placer puts the
group anywhere in its stretch of the edge, and the new netlist moved it.

3 Run 98: the south group at its earlier places
===============================================

Commit 8368eef places the south group pin by pin at its earlier places
before the pin placer runs, and leaves the derivative's group to the
placer. The base and its kit-update ECO were laid out again in the working
build folder. Every other group came out at its earlier span.

.. table:: Base layouts of release 1.4, routed, in the layout tool

   ============================= ============== ==============
   Figure                        Run 93         Run 98
   ============================= ============== ==============
   South group, x (um)           99.324-106.236 104.508-111.420
   Setup WNS, core_clk (ps)      +40.2          +86.9
   Hold WNS (ps)                 +3.3           +3.0
   Global-route overflow tracks  4              2
   Placed cells                  77,882         76,332
   ECO setup / hold (ps)         +14.3 / +8.0   +15.8 / +9.3
   ============================= ============== ==============

4 Runs 97 and 99: figures recorded again
========================================

The sign-off ran with ``--record`` on the derivative of run 96 (run 97) and
on the base and ECO of run 98 (run 99), and each gave SIGNOFF PASS with the
record check left out, as a recording run does. A first recording run of
the derivative was killed for memory at 18:52, when a third sign-off run
started beside two others, and was run again.

::

   SIGNOFF PASS rance_rwe_qp96: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rance_rwe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS rance_rwe_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. table:: Sign-off runs of record

   ============================== ============ ============ ============
   Figure                         Base, 99     ECO, 99      Deriv., 97
   ============================== ============ ============ ============
   Setup, func, SS (ps)           +90.0        +33.5        +49.6
   Hold, every corner (ps)        +2.4         +9.9         +7.4
   Setup and recovery, shift (ps) +774.2       +725.7       +669.5
   Placed cells                   76,332       80,121       104,559
   Wire length (um)               674,134      685,900      894,991
   Power, workload (mW)           168.7        169.4        191.8
   Static IR drop, VDD (%)        1.57         1.57         1.57
   ============================== ============ ============ ============

The base's worst hold is inside the block, from the FIFO read pointer to
the address pins of FIFO register file 0 at the fast corner. Its worst
setup runs from ``read_desc_valid`` to a read buffer's clock gate enable.

5 Runs 100 and 101: own checks, views and the new bench case
============================================================

Run 100 is the rest of the base's lane of ``make signoff``, run by its make
targets on the layouts of run 98 and the sign-off of run 99: the idle power
runs, every own check of both databases, the proofs of the mutant checks,
and the views of both, timed against the flat block. Every check passed.

::

   CHECK idle_power: PASS idle 3.12% of load (standard cells 0.873 mW idle, 27.992 mW load; ...)
   CHECK clock_skew: PASS, core_clk spread slow 48.2 ps (76.8 ps with derates), fast 30.2 ps ...
   CHECK slvt_share: PASS 4.7% of 76332 cells (SLVT 3595, LVT 29036, RVT 43701; ...)
   CHECK scan_shift: PASS 16 of 16 chains, 20602 flops shifted 1844 cycles, ...
   CHECK idle_power: PASS idle 3.09% of load (standard cells 0.886 mW idle, 28.636 mW load; ...)
   CHECK clock_skew: PASS, core_clk spread slow 49.9 ps (79.1 ps with derates), fast 30.9 ps ...
   check_kit_changes: PASS 93 of 76332 cells (0.12%) changed beyond the banned ones, limit 5%
   views_timing: pass, no port optimistic by more than 2 ps

In the views, the reset-to-output paths of the scan shift mode have
+5,591 ps or more in both databases at every corner, and those of the
functional mode +134.3 ps or more, with clear arcs in a flat top. The south
pin group of both pin order files spans x = 104.508 to 111.420 um, and the
other groups the spans of the integration notes, section 6.

Run 101 is the sign-off's function checks with the new bench case
``stale_idle_close``: bench, coverage, mutants and gate-level simulation on
the base and the derivative, and gate-level simulation on the ECO. Every one
passed, and the case passes in the bench and on the synthesized and routed
netlists of every level. Coverage is 100% of lines and 98.5% of branches on
the base and 99.8% and 98.3% on the derivative, and the mutation check
catches 29 of 30 and 18 of 20 on the base and 27 of 30 and 19 of 20 on the
derivative. On the RTL of release 1.3 (its ``converter.sv`` with the present
top) the same case failed at both levels, with the other 15 bench runs
passing:

::

   ERROR stale idle close: B taken 88.0 cycles after A, write of 96 bytes on QP 0 left
         18.8 cycles after store B, below idle_timeout 40 + 8
   stale_idle_close: 122 trials, B merged 35 to 99 cycles after A, appended in 101 (first
         beat from 18.8 cycles after B) and in its own write in 21 (from 66.5), bound 48

and passes on release 1.4's:

::

   stale_idle_close: 122 trials, B merged 35 to 99 cycles after A, appended in 102 (first
         beat from 66.5 cycles after B) and in its own write in 20 (from 66.5), bound 48
   stale_idle_close: 212 trials, B merged 35 to 147 cycles after A, appended in 102 (first
         beat from 66.5 cycles after B) and in its own write in 110 (from 107.1), bound 48

The close slot's worst setup path (``make path-classes``) is +138.4 ps on
the base, +84.5 ps on the ECO and +107.2 ps on the derivative at the slow
corner, and ends at a context macro's pins in each. The whole block's worst
path lies elsewhere at every level.

``make ci`` passed on a fresh clone of commit bec924e with an empty HOME in
532 s.

6 Runs 102 to 105: make signoff of commit b0f8774
=================================================

``make signoff`` ran from a clean checkout of commit b0f8774 (the layout
scripts, constraints and RTL of 8368eef) with an empty build folder, from
22:14 to 23:57 UTC on 23 December, and ended with exit status 0. The
checkout sat beside the locked limits, so the lock check ran in every
sign-off.

- Run 102: the base from the RTL through placement, the clock tree, routing,
  finish and GDS, and the kit-update ECO on it.
- Run 103: the base's sign-off, its idle power run and every own check of
  the base, and the proofs of the mutant checks.
- Run 104: the ECO's sign-off, its idle power run and every own check of
  the ECO, and the views of both databases, timed against the flat block.
- Run 105: the derivative's lane, beside runs 102 to 104: layout to GDS on
  the updated kit, sign-off, idle power run, ``make qp96-checks`` and the
  release pick proof.

Every level gave SIGNOFF PASS with the record check passing, against the
figures recorded in runs 97 and 99:

::

   SIGNOFF PASS rance_rwe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS rance_rwe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rance_rwe_qp96: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff-qp96: pass
   views_timing: pass, no port optimistic by more than 2 ps
   signoff-base: pass
   signoff: pass

The three DEFs came out with the sha256 of runs 96 and 98 (241dfb20...,
ef2d66d9... and bbce5c85...). Every recorded figure equals its record
(setup +90.0, +33.5 and +49.6 ps; hold +2.4, +9.9 and +7.4 ps; power 168.7,
169.4 and 191.8 mW; wire length 674,134, 685,900 and 894,991 um). Each
sign-off check item reads as in runs 97 and 99, except the names of the
bench and gate-level runs, which now hold ``stale_idle_close``, and the
derivative's mutation check, which catches 27 of 30 as in run 101 (26 of 30
in run 96). The own checks printed the figures of runs 96 and 100:

::

   CHECK idle_power: PASS idle 3.12% of load (standard cells 0.873 mW idle, 27.992 mW load; ...)
   CHECK clock_skew: PASS, core_clk spread slow 48.2 ps (76.8 ps with derates), fast 30.2 ps ...
   CHECK scan_shift: PASS 16 of 16 chains, 20602 flops shifted 1844 cycles, ...
   CHECK idle_power: PASS idle 3.09% of load (standard cells 0.886 mW idle, 28.636 mW load; ...)
   CHECK clock_skew: PASS, core_clk spread slow 49.9 ps (79.1 ps with derates), fast 30.9 ps ...
   check_kit_changes: PASS 93 of 76332 cells (0.12%) changed beyond the banned ones, limit 5%
   CHECK idle_power: PASS idle 2.83% of load (standard cells 0.980 mW idle, 34.571 mW load; ...)
   CHECK clock_skew: PASS, core_clk spread slow 57.2 ps (86.8 ps with derates), fast 36.8 ps ...
   pick-proof: grouped pick equals the flat pick at NUM_QP 96

The views' comparison with the flat block is the same line for line as in
run 100 (worst optimism 0.61 ps on the base and 0.59 ps on the ECO), and
the views' files have the sha256 of run 100 but for the GDS and SPEF,
whose headers hold the date of writing.

``make ci`` passed on a fresh clone of commit 761892e, which adds these
records to b0f8774, with an empty HOME in 383 s.

7 Not run or not checked
========================

- Release 1.3's LEF and pin order files were not rebuilt here, so the new
  files were compared with the pin spans that the integration notes give,
  not byte for byte.
- The derivative's route hold stage was not added to the base, whose worst
  hold is +2.4 ps at the fast corner.
- The case ``stale_idle_close`` covers every cycle of the idle window at two
  phases of core_clk, but from one position of the idle scan, at one
  timeout, on QPs 0 and 1, and without reads, back-pressure or shortage
  closes. On the RTL of release 1.3 one trial of 122 (212 at NUM_QP 96)
  showed the defect, and its bound of ``idle_timeout`` + 8 cycles from the
  newer store's handshake would pass a close up to about 18 cycles early.
