.. ---------------------------------------------------------------------------
.. mutants.rst    Mutation check after tests for its survivors
.. ---------------------------------------------------------------------------

=====================================
Mutation check after survivor tests
=====================================

1 Cause
=======

The mutation check of the last full sign-off run, on the testbench and RTL
of commit 214c410, passed with 27 of 30 mutants caught over all modules and
15 of 20 in control logic. It left the eight survivors given in the table
below, numbered as in that run's draw.

.. table:: Survivors of the full run

   ====== ======= ===================================================================== =================
   Number Draw    Mutant                                                                Outcome
   ====== ======= ===================================================================== =================
   9      all     ordering gate clock inverted at the clock gate of link entry 11       no port shows it
   19     all     ``core_rst`` inverted in the check gate's enable                      no port shows it
   27     all     ``scan_hold`` stuck at 0 (idle scan)                                  caught, latency
   95     control ``request_read`` stuck at 0 in ``rd_next_valid``                      no port shows it
   97     control ``push_count == 2`` stuck at 1 for entry 3 of the descriptor FIFO     caught, pool
   98     control ``mid_store`` inverted while a cut token waits                        no port shows it
   102    control ``adm_qp`` loaded without the ``chk_*`` handshake                     no port shows it
   104    control ``m_fire & m_beat`` stuck at 1 in ``chunk_link_valid``                caught, ordering
   ====== ======= ===================================================================== =================

Each mutant was applied by hand to a copy of the RTL outside the repository,
and the testbench was also run against the sign-off's mutated netlist with
the mutant selected. Every run passed on each of them in the netlist, from
the all-ones start that the check uses. The RTL copy was run from zeros,
because its region_check assertion on the store count fails at time 0 from
all ones, and two mutants differ there. The egress assertion
on beat buffer reads fails on mutant 95 in 11 of the 12 runs, but the check
simulates a netlist without assertions. Mutant 19 leaves region_check and
config_regs without a reset when the simulation starts from zeros, which
the bench did not look at.

2 Fix
=====

The testbench may have at most twelve runs (``bench/runs: 13 runs (at most
12)`` on a trial ``design.json``), so five checks were added inside existing
runs. The Rance-RWE bench mutants notes, section 1, list them with the
behaviour each checks, and section 2 gives the reasoning for the survivors
that no port shows. The checks are:

- ``check_idle_close_pairs`` (latency run). The second of two idle writes
  on neighbouring QPs left 124 to 154 cycles after its store on mutant 27,
  against a limit of 118 and 76 to 107 on the RTL.
- ``check_chunk_chains`` (ordering run). On mutant 104 the chain of a full
  chunk is rewritten while the append that took the next chunk stays in M:
  ``write tag 0 QP 18 beat 8 lane 0: data aa, expected 32``.
- ``check_pool_refill`` (pool run). On mutant 97 the oldest queued read is
  overwritten: ``read descriptor altered`` and ``read released on QP 14
  with no read descriptor pending``.
- ``check_power_on_registers`` (core_reset run, before it). It fails on
  mutant 19 from a zero start (``value 0000000000000000, expected ...
  value 0000000000000040``) and passes on it from all ones.
- ``check_held_cut_tokens`` (pcie_reset run). It holds a cut token in the
  FIFO past the end of its reset and reaches the case of mutant 98, which
  passes. It fails on a copy of the RTL that drops such a token (``fault
  completion with no faulted store: kind 3 qp 21 ... status 6``).

3 Runs
======

``signoff run signoff/rance_rwe.toml --only design,bench --out
build/signoff/mut-bench -j 4`` on the final testbench gave the lines below.
The bench figures are unchanged.

::

   PASS  design       14 of 14 items passed, 9 s
   PASS  bench        16 of 16 items passed, 90 s

``signoff run signoff/rance_rwe.toml --only mutants --out
build/signoff/mut-check -j 4`` ran twice. Run A had every check above but
``check_held_cut_tokens``, and run B had the final testbench. Run B gave the
lines below.

::

   PASS  mutants      2 of 2 items passed, 353 s
   all 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   note: survivor 9 (all) ... survivor 19 (all) ... survivor 95 (control)
   ... survivor 98 (control) ... survivor 102 (control)

The figures before and after are given in the table below.

.. table:: Mutation check before and after

   ============================ ============ ============ ============
   Figure                       Full run     Run A        Run B
   ============================ ============ ============ ============
   All modules, caught          27 of 30     28 of 30     28 of 30
   Control logic, caught        15 of 20     18 of 20     17 of 20
   Survivors                    8            4            5
   Mutant 102                   survived     proved       survived
                                             equivalent
   ============================ ============ ============ ============

The draw was the same in all three runs. In run A the sign-off's proof found
mutant 102 equivalent, and it was replaced by another draw that a run
caught. In run B the same proof stopped at its CPU limit with an empty log,
so the mutant stood as a survivor. The testbench change between the runs
cannot affect that proof.

4 Open and unchecked
====================

Mutants 9, 19, 95, 98 and 102 survive, each with the reasoning of the
notes, section 2, and no port-level test can catch them from the all-ones
start of the check. The reasoning was not checked by a proof of the
project's own. Only the sign-off's proof in run A backs that of 102, and
for 9 the sign-off's proof, on its model with instances cut out, reported a
difference at once with no sequence at the ports. The checks ran on the RTL of commit 214c410. The changes in
progress to the reset synchronisation, the ingress FIFO and the store
admission were not included, and the mutants' line numbers will move with
them. Only the ``design``, ``bench`` and ``mutants`` checks were run.

5 Draw of the run with store admission by declared size
========================================================

The full sign-off run with store admission by declared size, close beside
beats, and the new reset synchronisation and FIFO reset handshake passed its
mutation check with 27 of 30 mutants caught over all modules and 17 of 20 in
control logic. It left the six survivors in the table below.

.. table:: Survivors of the draw

   ====== ======= ===================================================================== ===========================
   Number Draw    Mutant                                                                Answer
   ====== ======= ===================================================================== ===========================
   6      all     ``used_next[6]`` stuck at 0 in ``load_cut`` (ingress_fifo.sv:82)      ``check_full_fifo_cut``
   8      all     ``flush_request`` not held (clock_reset.sv:64)                        none, still survives
   10     all     ordering gate clock inverted at link entry 11 (clock_gate.sv:12)      reasoning, old survivor 9
   95     control ``request_read`` stuck at 0 (egress.sv:244)                           reasoning, old survivor 95
   100    control ``adm_qp`` loaded without the handshake (converter.sv:411)            reasoning, old survivor 102
   105    control bit 2 of ``skid_older[3]`` stuck at 0 in ``oldest`` (beat_buffer.sv)  ``check_skid_order``
   ====== ======= ===================================================================== ===========================

Mutants 6, 8 and 105 were applied by hand to copies of the RTL outside the
repository and run in the four-state simulator. Each bench run passed on
mutants 6 and 8 with the old testbench. On mutant 6 the FIFO did hold 64
words with a cut word owed (three times in the pcie_reset run), but the
entry overwritten held a beat of the cut store itself, and a cut store is
trimmed whole. ``check_full_fifo_cut`` fills the FIFO with complete stores
ahead of the cut one, and on mutant 6 it fails with the lines below.

::

   ERROR write raddr 44f88dd0f68ee0, expected 44f88dd0f68e40 (store 1197 byte 0)
   ERROR write closed inside store 1197 after 15 beats, not at 128 beats

On mutant 105 the existing ``check_bank_collisions`` of the egress_rate run
already fails in the four-state simulator (``write tag 61 QP 7 beat 5 lane
0: data ef, expected b7``), so ``check_skid_order`` was not reached there.
The mutant still survived the sign-off's Verilator run of the netlist, for a
reason not found.

``check_short_core_resets`` was written for mutant 8 and passes on it. Its
first version failed on the RTL as well, because the bench source offered
its next store in the cycle after a two-cycle reset, and the block discards
beats taken before ``ingress_ready`` falls. The check now offers that store
once the port has shut.

The bench with these checks passed every run (``--only design,bench``, 16
of 16 items). Its mutation check ran within the full sign-off run 39, on the
same RTL and draw, and caught mutant 6. The figures are given in the table
below.

.. table:: Mutation check on the same draw

   ============ ======================= =======================
   Draw         Run 37, earlier bench   Run 39, this bench
   ============ ======================= =======================
   all          27 of 30                28 of 30
   control      17 of 20                17 of 20
   survivors    6, 8, 10, 95, 100, 105  8, 10, 95, 100, 105
   ============ ======================= =======================

Mutant 105 survives the sign-off's run although ``check_bank_collisions``
fails on it in the four-state simulator, and the reason was not found.
Mutant 8 has no test that kills it. Mutants 10, 95 and 100 cannot change a
port value, by the reasoning in the bench's notes.
