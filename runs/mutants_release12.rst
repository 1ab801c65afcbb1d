.. ---------------------------------------------------------------------------
.. mutants_release12.rst    Survivors of the release 1.1 mutation draw
.. ---------------------------------------------------------------------------

=======================================
Mutation survivors of the release draw
=======================================

1 Cause
=======

The mutation check of the last full sign-off run passed with 28 of 30
mutants caught over all modules and 17 of 20 in control logic. Five mutants
survived: 8, 10, 95, 100 and 105.

Mutant 105 sets bit 2 of ``skid_older[3]`` to 0 in the ``oldest`` logic of
the beat buffer. The mutated netlist applies it to one unrolled copy of
line 209, the chain of ``oldest[1][3]`` (bank 1, entry 3 against entry 2),
as the lines below from that netlist show. The bank 0 chain reads its own
copy of ``skid_older[3]`` and is not mutated. ``check_bank_collisions`` and
``check_skid_order`` read one-beat writes that sit in bank 0, so the skid
entries that they cause are bank 0 beats, and neither can show the bank 1
copy. The earlier attempt, ``check_second_bank_skid`` with one-beat writes
read back to back, passed on the mutant. Its bank 1 writes were most likely
read out before the long writes behind them reached the beat buffer, which
was not measured.

::

   assign _07906_ = _07904_ & _07905_;                 // skid_valid[3] & skid_bank[3]
   assign _03730_ = _07918_[2] & ~(_03780_[105]);      // skid_older[3][2]
   assign _07920_ = _03730_ && _07919_;                // skid_valid[2]
   assign _07922_ = _07920_ && _07921_;                // skid_bank[2], bank 1
   assign _02587_ = _07922_ ? 1'h0 : _02588_;          // chain of oldest[1][3]

On the mutant, entries 2 and 3 count as oldest together once entry 3 has
taken a bank 1 beat while entries 0 to 2 were full and entry 2 held a bank 1
beat. Both are then drained and only the beat of entry 3 is written, so the
beat of entry 2 is lost. That needs four bank 1 pushes with no bank 1 drain
between them, which happens only while egress reads bank 1 in every cycle
and a long write arrives at one beat per cycle.

Mutant 8 ends ``flush_request`` one edge after ``core_rst`` instead of
holding it until ``fifo_core_rst`` rises. With both clocks nominal and a
core reset of two cycles, ``fifo_core_rst`` rises no later than the edge at
which the mutant request falls, so FIFO reads never restart early. They do
when pcie_clk is slow to answer the request.

Mutants 10, 95 and 100 change no port value that the testbench may check,
as the Rance-RWE bench mutants, sections 2.2 and 2.3, give.

2 Fix
=====

Two checks were added to the testbench, inside existing runs, and the
design was not changed. ``check_flush_clock_pause`` (core_reset run) makes
a two-cycle core reset with the FIFO full and then holds one pcie_clk phase
for 30 or 50 ns. ``check_second_bank_skid`` (release_rate run) was
reworked. In each of four rounds it holds 40 one-beat writes in bank 0
behind a closed egress with acks held, then sends fenced one-beat writes on
QPs 20 to 35 while egress reads bank 0, so that they take bank 1 and wait
for the acks of the writes ahead of them. Two writes of 40 beats are then
sent, and those acks are given one per cycle, so that egress reads the
fenced writes from bank 1 back to back while the long writes stream in.

For mutant 100 a proof was written (``make mutant-proofs``), and for
mutant 10 a bounded check was started (``make mutant-link-entry``). Both
are described in the Rance-RWE bench mutants, section 2.3.

3 Runs
======

The RTL bench run (``signoff run signoff/rance_rwe.toml --only bench --out
build/signoff/bench -j 4``) passed, and the bench figures did not change.

::

   PASS  bench        16 of 16 items passed, 146 s
   figures: ... bench_egress_beats_per_cycle=1 bench_releases_per_cycle=1
   bench_retirements_per_cycle=1 bench_close_to_egress_cycles=19

The twelve runs took 9.5 s of Verilator wall time together, and 11.0 s in a
repeat of the run after comment changes only. The release_rate and
retire_rate run took 0.29 to 0.37 s and ends at 4 us of simulated time. The bench binary built from the sign-off's mutated netlist passed the
release_rate and retire_rate run with no mutant selected, from all ones and
from three random starts.

The mutation check with this testbench (``signoff run
signoff/rance_rwe.toml --only mutants --out build/signoff/mutants -j 4``)
passed in 473 s and caught mutants 8 and 105 with the lines below.

::

   PASS  mutants      2 of 2 items passed, 473 s
   8,all,caught,"test=pcie_reset,core_reset",...
   105,control,caught,"test=release_rate,retire_rate",...
   21403.297 ns ERROR fault completion with no faulted store: kind 3 qp 0 tag 0 status 1 length 352 ...
     833.490 ns ERROR write tag 55 QP 40 beat 5 lane 0: data ff, expected 45
    1411.792 ns ERROR write tag 56 QP 40 beat 7 lane 0: data ff, expected 3e

The same four lines of mutant 105 were seen before that run, from a bench
build of the sign-off's own mutated netlist with this testbench and mutant
105 selected. An RTL copy with only the bank 1
expression mutated fails at the same four beats, and the unmutated copy
with a probe on the skid buffer passes and shows entry 3 taking a bank 1
beat over a bank 1 beat in entry 2 once in each round.

The figures of the mutation check are given in the table below.

.. table:: Mutation check before and after

   ============ ======================= =======================
   Draw         Full run                This testbench
   ============ ======================= =======================
   all          28 of 30                29 of 30
   control      17 of 20                18 of 20
   survivors    8, 10, 95, 100, 105     10, 95, 100
   ============ ======================= =======================

Two of the 29 mutants over all modules (17 and 19) are counted as caught
because the long_store_reads run hung on them.

The proof of mutant 100 passed basecase and induction at depth 4 in 2 s.
Without its framing assumptions it fails at step 1, where a first beat waits
while a store is still admitted and a trim then reads the register.

::

   summary: engine_0 (smtbmc yices) returned pass for induction
   summary: successful proof by k-induction.
   unframed: failed assertion converter._witness_.check_2078 at adm_qp_checks.svh:46.7-46.55 step 1

The cover run for mutant 10 was stopped at its 15-minute limit while
checking step 11, with no step before it reaching the compared case.

4 Not settled
=============

Mutants 10, 95 and 100 still survive the mutation check, which cannot use
a proof of the project's own. Mutant 100 is proved equivalent at the
converter ports, but only under the store framing of ``chk_*``, which was
assumed and not proved on region_check. Mutant 10 has no decided result,
because the bounded check did not reach a refresh of entry 11 in the cycle
of its write, and the model of its clocking as a load enable with an early
read was not checked against the two-edge behaviour. Mutant 95 changes
``egress_data`` on a read's beat, which the Rance-RWE interface leaves
undefined, so no check and no equivalence proof can settle it.

``check_second_bank_skid`` cannot tell from the ports whether it reached
the full bank 1 skid buffer, and only the probe on an RTL copy showed it.
The pcie_clk phase held by ``check_flush_clock_pause`` goes beyond the
1.0 GHz that the Rance-RWE interface states for that clock. Only the bench
and mutants checks of the sign-off were run, and the netlist simulations
of the gatesim check were not.
