.. ---------------------------------------------------------------------------
.. chain_fix_release13.rst    Chain fix of release 1.3 on both databases
.. ---------------------------------------------------------------------------

=========================================================
Runs 83 to 92: chain fix of the base and its kit ECO
=========================================================

1 Run 83: the patched RTL
=========================

``eco/chain_at_take.patch`` sets ``CHAIN_AT_TAKE`` for the base, and make
applies it to a copy of ``rtl/``. The sign-off's function checks on the
patched RTL passed every bench run, ``test=ordering,egress_hold`` among them:
the 24-beat write is held after each of its 24 beats in turn, which includes
a chunk's last beat, the write's last beat and the middle of a chunk. The
same run on the release 1.2 RTL still fails.

::

   patched:  egress_hold: 24-beat write held after each of its beats, 40-beat write sent
             during the hold, 8-beat chunks
   1.2 RTL:  7633.017 ns ERROR egress_hold: 16 wrong beats with egress held after 3 of 24
             beats, 8-beat chunks

Coverage of the patched RTL is 100% of lines (1,303) and 98.5% of branches
(521 of 529). Mutants: 29 of 30 caught over all modules and 18 of 20 in
control logic, as for release 1.2.

2 Run 84: changed registers and the cone
========================================

The equivalence tool, run on the release 1.2 synthesized netlist against
the patched RTL, cannot pass. After its 1,200 s it ended without a
distinguishing trace (exit 2), and its diagnosis names six register points
of one word and suspects only the ``request_chunk`` flops and their data
gates, as the plan expects.

::

   diagnosis: points that differ, with registers paired by name or behaviour (6):
              _29954_[0]:data, _29954_[1]:data, _29954_[2]:data, _29954_[3]:data and 2 more
   diagnosis: suspect: u_egress.request_chunk[0]$_DFFE_PP_ (DFFHQNx2_ASAP7_75t_L)
   diagnosis: suspect: u_egress.request_chunk[1]$_DFFE_PP_ (DFFHQNx1_ASAP7_75t_L)

A first form of the job, with the registers paired one to one, gave no
answer, because 87 registers of the reference that synthesis left out have
no partner. The count of the cone, cut at registers, macros and ports, is
below. The region is the part that only ``request_chunk`` reads.

.. table:: Fan-in cone of request_chunk

   ============================ ======= ============ =========== ============
   Netlist                      Cells   Repair       Region      Region
                                        buffers      cells       inputs
   ============================ ======= ============ =========== ============
   release 1.2 synthesized      530     3 buffers    not counted not counted
   release 1.2 base, routed     586     79           399         458 nets
   release 1.2 kit ECO, routed  599     79           409         458 nets
   ============================ ======= ============ =========== ============

3 Cut points
============

No net of either database carries ``start_chunk`` or ``chain_next_chunk``.
A first probe job, with 3,388 candidate nets of the cone against these
signals and the control terms, stopped at the first difference, and a
search mode that lists every open point refused free registers. Simulation
was used instead to propose the points. The workload run on the release 1.2
RTL and on the routed netlist, from registers at 0, showed that the nearest
nets to either signal still differ from it in 400 to 1,800 of 9,908 core
cycles. The region's inputs other than registers carry the old enable,
``continue_op`` in both polarities, ``start_op``, ``queued_op`` and copies of
``request_chunk``, and six nets of the start select. So the patch drives the
old enable and ``continue_op`` pins of the region, and keeps its data path.

``request_taken`` matched only the data net of ``stage_valid[0]`` in the
workload, and that net also carries the core reset. The second case,
``pcie_reset,core_reset``, removed it, so the patch builds the term from the
flops and the ``rd_stall`` net. The equivalence tool proved every chosen net
(seven on each database) against the release 1.2 RTL with a probe output
each (exit 0), after a probe written as an expression was refused.

4 Run 85: trial on the base
===========================

The stage ran four times on the base before the form of the patch was
settled. The layout tool's setup slack at the data pins of
``request_chunk`` is given after extraction of the routed database.

.. table:: Trials of the patch on the base

   ==== ================================================= ========= ===============
   Form Patch                                             Setup ps  Worst path
   ==== ================================================= ========= ===============
   1    take from AND2 and NOR5xp2, enable from NOR2xp67,  -32.0    rd_stall, NOR5
        continue pins on the start_op net                            (153 ps, 296 ps
                                                                     slew), NOR2
   2    take in an AOI21 after NOR4 and NAND2, continue    -13.3    start_op, two
        pins behind two INVx2 from start_op                          inverters
   3    continue pins on the start_op nets themselves      +13.8    start_op net, 25
                                                                     loads, 177 ps
                                                                     slew
   4    continue pins on an own INVx3 copy of start_op,    +71.3    none new; block
        taken from its complement, and an INVx2                      WNS unchanged
   ==== ================================================= ========= ===============

Forms 1 and 2 put the late read stall or ``start_op`` through weak or
stacked gates. In form 3 the ``start_op`` net, which drove 20 loads, took
six more 50 um away, and the region's start select pin after it went
through an old hold buffer. Form 4 is the stage as committed. Its figures,
before and after, in the layout tool:

.. table:: Data pins of request_chunk on the base (layout tool, ps)

   ============ ============== ============= ============== =============
   Bit          Setup before   Setup after   Hold before    Hold after
   ============ ============== ============= ============== =============
   0            172.6          129.8         70.6           49.2
   1            160.9          135.7         75.6           52.6
   2            175.2          130.9         67.7           67.6
   3            170.2          165.1         53.4           55.4
   4            184.2          157.8         67.1           50.0
   5            181.4          71.3          71.4           71.4
   ============ ============== ============= ============== =============

The block's core_clk setup WNS stayed at +55.8 ps and its hold WNS at
+4.7 ps. The patch added five cells, removed none, routed 15 nets again
with no router violation, added no slew or capacitance miss and no antenna
violation, and needed no hold buffer.

::

   chain_fix: 5 cells in the patch, 17 pins driven again
   chain_fix: 0 cells removed, 0 of them repair buffers
   chain_fix: patch, 15 nets routed again
   chain_fix: patch, 0 router violations
   chain_fix: slew and capacitance misses, 0 before and 0 after
   chain_fix: 0 antenna violations
   chain_fix: 5 cells added, 0 removed

The equivalence tool proved form 1's netlist against nothing: with the
release 1.2 synthesis stages as hints it ran out of its 1,800 s and found no
relation between the registers. With the stages of the patched synthesis,
form 4's netlist was proved equal to the patched RTL. The sign-off's equiv
check passed it against the patched synthesized netlist, and its frozen
check passed with placement kept (no start cell moved or removed).

5 Run 86: trial on the kit-update ECO
=====================================

The same stage on the kit-update ECO, with the kit copy, drove 18 pins of a
409-cell region whose complex cells the kit ECO had rebuilt as two gates.
It added the same five cells, removed none, and routed 15 nets with no
router violation.

.. table:: Data pins of request_chunk on the kit-update ECO (layout tool, ps)

   ============ ============== ============= ============== =============
   Bit          Setup before   Setup after   Hold before    Hold after
   ============ ============== ============= ============== =============
   0            102.2          69.7          81.6           57.3
   1            104.8          81.8          78.8           57.1
   2            143.6          63.4          58.7           58.5
   3            158.1          121.2         45.0           46.2
   4            161.6          111.8         64.1           54.2
   5            146.0          17.6          60.4           60.0
   ============ ============== ============= ============== =============

Bit 5 now goes through a ``continue_op`` pin of the start select and an old
hold buffer (98 ps) after the ``start_op`` copy. The block's setup WNS in
the layout tool stayed at +15.2 ps, so the patch does not set it. The
equivalence tool proved the patched netlist equal to the patched RTL.

Both stages, run again by make from their stamps, gave the trials' DEFs
byte for byte (a782760b... for the base and c307efea... for the kit ECO).

6 Touched paths at sign-off
===========================

The sign-off's timing check (``--only slack,electrical``) on both patched
databases of the working copy gave the figures below for the six data pins
of ``request_chunk``, against the release 1.2 sign-off runs 80. The block's
own worst slacks did not move: setup +64.5 ps and hold +7.1 ps on the base,
setup +30.2 ps and hold +8.1 ps on the kit-update ECO, with no slew or
capacitance over its limit.

.. table:: Data pins of request_chunk at sign-off (func mode, ps)

   ====================== ============== ============= ============== =============
   Database               Worst setup,   Worst setup,  Worst hold,    Worst hold,
                          1.2 (SS)       1.3 (SS)      1.2 (FF)       1.3 (FF)
   ====================== ============== ============= ============== =============
   base                   175.0          81.5          52.3           51.7
   kit-update ECO         120.3          34.3          44.2           43.0
   ====================== ============== ============= ============== =============

7 Runs 87 to 91: make signoff from a clean checkout
===================================================

``make signoff`` ran from a clean checkout of commit 01cb4cd with an empty
build folder, from 02:37 to 06:03 UTC (206 minutes), and ended with exit
status 2. Run 87 is its layout of the base lane (the two release 1.2
starts and the chain fix on both), runs 88 and 89 the sign-off of the
patched base and ECO with their idle power runs and own checks, and runs 90
and 91 the derivative's layout and sign-off in the second lane. Every
sign-off and own check passed. The lane of the base then failed at its
last step, the views check, on the pin order file:

::

   chain-fix-views-check: build/chain_fix/base/views/rance_rwe.lef equals release 1.2's
   chain-fix-views-check: FAIL, build/chain_fix/base/views/rance_rwe_pins.txt differs
                          from release 1.2

The two files differed only in their first line, the comment that names
the DEF that each was written from (``build/chain_fix/base/6_final.def``
against ``build/chain_fix/base/input/6_final.def``). Commit b0cb489 leaves
that line out of the comparison and adds a bad case with two pins swapped.
Run 92 is that check on the same build, with both bad cases:

::

   chain-fix-views-check: build/chain_fix/base/views/rance_rwe.lef equals release 1.2's
   chain-fix-views-check: build/chain_fix/base/views/rance_rwe_pins.txt equals release
                          1.2's in all 1162 lines but the comment line naming its DEF
   chain-fix-views-check: build/chain_fix/kit/views/rance_rwe.lef equals release 1.2's
   chain-fix-views-check: build/chain_fix/kit/views/rance_rwe_pins.txt equals release
                          1.2's in all 1162 lines but the comment line naming its DEF
   chain-fix-pins-check-bad-case: pass, the check failed on the swapped pins
   chain-fix-views-check-bad-case: pass, the check failed on the stale LEF

No ``make signoff`` of a later commit was run to its end.

The other bad cases of the chain fix ran on the same build (``make
chain-fix-bad-cases`` names them all):

::

   chain-fix-starts-bad-case: pass, the check failed on the wrong hash
   chain-fix-changes-bad-case: pass, the check failed on the wrong register
   chain-fix-match-bad-case:   Verdict: NOT-EQUIVALENT (exit 1), 418 s
   chain-fix-match-bad-case: pass, the proof failed on the wrong polarity
   chain-fix-equiv-bad-case:   Verdict: INCONCLUSIVE (exit 2): budget-exhausted, 1,809 s
   chain-fix-equiv-bad-case: pass, the broken patch was not proved

.. table:: DEFs of the clean run (sha256)

   ============================ ============ ====================================
   DEF                          sha256       Same as
   ============================ ============ ====================================
   release 1.2 base             280e2502...  release 1.2 (runs 55 and 80)
   release 1.2 kit-update ECO   047bc67f...  release 1.2 (runs 56 and 80)
   patched base                 a782760b...  run 85 and its rerun by make
   patched kit-update ECO       c307efea...  run 86 and its rerun by make
   derivative                   ba4bbb1a...  runs 78 and 81
   ============================ ============ ====================================

The stage lines of both fixes, the changed-register reading and the
equivalence verdicts are those of the trials:

::

   chain_fix_changes: 6 register points differ: _29954_[0]:data, _29954_[1]:data,
                      _29954_[2]:data, _29954_[3]:data and 2 more
   chain_fix_changes: pass, 6 points, all suspected flops are u_egress.request_chunk
   base:  chain_fix: patched, data pins of request_chunk: setup 71.3 ps, hold 49.2 ps
          chain_fix: 5 cells added, 0 removed
   kit:   chain_fix: patched, data pins of request_chunk: setup 17.6 ps, hold 46.2 ps
          chain_fix: 5 cells added, 0 removed
   cut points, base and kit: Verdict: EQUIVALENT (exit 0)
   patched base and kit against the patched RTL: Verdict: EQUIVALENT (exit 0)

The sign-off verdicts:

::

   SIGNOFF PASS rance_rwe: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS rance_rwe_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels,
                faults
   SIGNOFF PASS rance_rwe_qp96: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
                levels, faults

The lock check is not applicable in a clone outside the working folder,
where the locked limits are not at hand. Run alone (``--only lock``) in the
working folder on commit b0cb489 it passed for all three configurations.
The record check of both base levels compares with the figures recorded
for release 1.2 and passed within its 2%.

The [frozen] lines of the two patched databases, each against its release
1.2 DEF:

::

   rance_rwe      ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
                  clock_tree 0 changes, placement 0 changes, layer/M8 0 changes,
                  layer/M9 0 changes, layer/V8 0 changes
   rance_rwe_eco  ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
                  clock_tree 0 changes, placement 0 changes, layer/M8 0 changes,
                  layer/M9 0 changes, layer/V8 0 changes

The ECO goals of both:

::

   rance_rwe      cells_removed 0 (at most 0), cells_added 5 (at most 11),
                  router_violations 0 (at most 0), die_area_um2 44939 (at most 45000)
   rance_rwe_eco  cells_removed 0 (at most 0), cells_added 5 (at most 11),
                  router_violations 0 (at most 0), die_area_um2 44939 (at most 45000)

The own checks of the base lane (base first, then the kit-update ECO):

::

   CHECK clock_gating: PASS gated 99.5% (20530 of 20623 flops behind 367 gates, ...base...)
   CHECK idle_power: PASS idle 3.10% of load (standard cells 0.866 mW idle, 27.964 mW load; ...)
   CHECK clock_skew: PASS, core_clk spread slow 43.0 ps (71.4 ps with derates), fast 27.5 ps
                     (44.6 ps with derates) against 80 ps
   CHECK slvt_share: PASS 8.8% of 76000 cells (SLVT 6673, LVT 30925, RVT 38402; ...)
   CHECK xprop: PASS 0 unknown in 704 core and 664 pcie cycles (16 operations, 16 completions)
   CHECK scan_shift: PASS 16 of 16 chains, 20602 flops shifted 1844 cycles, chain lengths
                     core_clk 1443-1444, pcie_clk 196-196, in build/chain_fix/base/6_final.v
   check_floorplan: pass, build/chain_fix/base/6_final.def
   check_banned: PASS 0 banned instances in build/chain_fix/kit/6_final.def
   check_kit_changes: PASS 136 of 75995 cells (0.18%) changed beyond the banned ones, limit 5%
   CHECK clock_gating: PASS gated 99.5% (20530 of 20623 flops behind 367 gates, ...kit...)
   CHECK idle_power: PASS idle 3.09% of load (standard cells 0.884 mW idle, 28.656 mW load; ...)
   CHECK clock_skew: PASS, core_clk spread slow 44.4 ps (73.5 ps with derates), fast 27.8 ps
                     (45.2 ps with derates) against 80 ps
   CHECK slvt_share: PASS 8.8% of 79991 cells (SLVT 7034, LVT 31650, RVT 41307; ...)
   CHECK scan_shift: PASS 16 of 16 chains, 20602 flops shifted 1844 cycles, chain lengths
                     core_clk 1443-1444, pcie_clk 196-196, in build/chain_fix/kit/6_final.v
   check_floorplan: pass, build/chain_fix/kit/6_final.def
   views_timing: pass, no port optimistic by more than 2 ps (worst 0.38 ps base,
                 0.50 ps kit-update ECO, read_desc_data hold at the slow corner)

The figures of the base's sign-off that the README quotes: setup +64.5 ps
and hold +7.1 ps (func), shift mode +557.8 ps (recovery), power 168.8 mW,
IR drop 1.57% / 1.38%, 76,000 placed cells, coverage 100% of lines and
98.5% of branches, mutants 29 of 30 and 18 of 20. Of the ECO's: setup
+30.2 ps, hold +8.1 ps, shift mode +549.6 ps, power 169.6 mW, IR drop
1.57% / 1.38%, 79,991 placed cells, worst slew 307 ps against 320 ps, and
the same coverage and mutants. The views' clock-to-output and the clock
insertion delays are those of release 1.2 to the tenth of a picosecond
(integration notes, section 10).

8 Failed or left unchecked
==========================

- Bit 5 of the kit ECO lost 128 ps of setup slack in the layout tool, down
  to +17.6 ps. Connecting its ``continue_op`` pins to the net that carries
  the complement of ``start_op`` itself would save the two inverters, at
  more load on that net. It was not tried.
- Matching by simulation sees only the two cases. A net that agrees with a
  signal there and differs elsewhere is caught by the proof of the cut
  points and by the equivalence of the patched netlist, not here.
- The first ``make signoff`` from a clean checkout of the chain fix
  (commit 348ebad) failed the base's faults check: its four fault patches
  change ``rtl/``, while the design reads the patched copy in
  ``build/chain_fix/rtl``, so the bench ran unfaulted and no item went from
  pass to fail. Each fault now builds the patched copy again (``build =
  "make chain-fix-rtl"`` in the configuration). The faults check alone
  then passed 4 of 4 in 570 s, and again in run 88. That first run was
  stopped with its machine before the ECO's sign-off and left no other
  figure.
- The equivalence bad case (the enable gate of the patch turned from an
  AOI21 into an OAI21) ends without a proof (exit 2), not with a
  distinguishing trace (exit 1). Its target accepts any failure, so it
  shows that a broken patch is not passed, not that the checker finds the
  difference.
- The changed-register check reads the diagnosis of a job that cannot
  pass (exit 2, no trace). The bad case fails it on another register name.
- Bit 5 of the kit ECO reads +34.3 ps of setup at sign-off, from +120.3 ps
  in release 1.2; the block's worst setup (+30.2 ps) lies elsewhere.
- The four-state reset check runs on the patched RTL. The ECO netlists are
  simulated at reset only by the sign-off's gate-level runs of the bench.
- The hold buffer counts by class (``make cell-classes``) were not run
  again on the patched databases. The patch added no buffer, so release
  1.2's counts stand.
