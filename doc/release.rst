.. ---------------------------------------------------------------------------
.. release.rst    Release notes of Rance-RWE
.. ---------------------------------------------------------------------------

========================
Rance-RWE release notes
========================

1 Release 1.4
=============

1.1 Contents
------------

Release 1.4 hands over three databases, each built anew from the RTL: the
base, its kit-update ECO and the NUM_QP 96 derivative. The RTL changes in two
places, and the constraints in one.

- An idle close is dropped while a store beat of its QP is in C2 or at M.
  Before, it was dropped only while such a beat fired at M with the close
  still in the slot, so a close that the idle scanner loaded as a new store
  of its QP entered C1 could be taken next to that store's beat and shut the
  write that the store had just merged into, about 18 core cycles after the
  store's ingress handshake instead of ``idle_timeout`` cycles after its
  merge (Rance-RWE interface, section 4.1). This held at every level. The
  testbench case ``stale_idle_close`` fails on the RTL of release 1.3 and
  passes on release 1.4's (Rance-RWE specification, section 3.4).
- ``CHAIN_AT_TAKE`` is set by default in ``rance_rwe``, so the base's RTL
  holds the chain fix of review finding 47, which release 1.3 applied as a
  functional ECO on the routed databases.
- In the scan shift mode the reset pins are bounded by the shift period
  (10 ns) instead of one functional core period. ``core_rst_n`` reaches six
  outputs through the clear pins of the core reset synchroniser, which carry
  40% of the shift period as output delay, and a top timing the block flat
  with clear arcs read about -3.5 ns on those paths from the hand-off SDC of
  release 1.3. They now have about +5.5 ns.

The ports, the formats and every other rule of the interface are unchanged.
The outline, the pins and their order are those of release 1.3, since the
south pin group is now placed at its places of earlier releases, where the
pin placer would have moved it 5.184 um west for the new netlist (run 93).

.. table:: Databases of release 1.4

   ========== ======================== ============ ========== ==============
   Database   Build folder             DEF sha256   Sign-off   Verdict
   ========== ======================== ============ ========== ==============
   base       ``build/route``          241dfb20...  run 103    SIGNOFF PASS
   ECO        ``build/kit_eco``        ef2d66d9...  run 104    SIGNOFF PASS
   derivative ``build/qp96/route``     bbce5c85...  run 105    SIGNOFF PASS
   ========== ======================== ============ ========== ==============

The figures come from ``make signoff`` of commit b0f8774, from a clean
checkout (runs 102 to 105, run record "Runs 93 to 105"). It built every
level, gave SIGNOFF PASS at each with the record check passing, and every
own check and the views' timing passed. The RTL, constraints and layout
scripts are those of commit 8368eef. Release 1.3 is rebuilt from commit 10378a3, release 1.2 from
8415f40, release 1.1 from 31d7cea and release 1.0 from d8ffdfc.

1.2 Release 1.3 and 1.4
-----------------------

The table below sets the figures of release 1.4 beside those of release 1.3.
Every level is a new layout, so each figure moved.

.. table:: Release 1.3 and 1.4

   ============================== ============ ============ ============ ============ ============ ============
   Figure                         Base 1.3     Base 1.4     ECO 1.3      ECO 1.4      Deriv. 1.3   Deriv. 1.4
   ============================== ============ ============ ============ ============ ============ ============
   Setup, func, SS (ps)           +64.5        +90.0        +30.2        +33.5        +39.6        +49.6
   Hold, every corner (ps)        +7.1         +2.4         +8.1         +9.9         +9.5         +7.4
   Placed cells                   76,000       76,332       79,991       80,121       103,535      104,559
   Cell area (um2)                12,273.9     12,281.6     12,887.1     12,914.6     15,754.8     15,897.2
   Wire length (um)               656,161      674,134      666,116      685,900      892,797      894,991
   Power, workload (mW)           168.8        168.7        169.6        169.4        191.4        191.8
   Idle share of load             3.10%        3.12%        3.09%        3.09%        2.94%        2.83%
   ============================== ============ ============ ============ ============ ============ ============

The release 1.3 figures are those of runs 88, 89 and 91.

1.3 For the top
---------------

The top takes every view again, since every database is a new layout. The
LEF and the pin order keep the pins at their places of release 1.3, which
the pin order files of run 104 show (the spans of the integration notes,
section 6). The hand-off shift SDC has the new reset bound. The integration
notes, section 11, say what changed.

2 Release 1.3
=============

2.1 Contents
------------

Release 1.3 hands over the two databases of release 1.2, the base and its
kit-update ECO, each with the chain fix: a functional ECO of five cells on
the routed database that makes egress read a write's next chunk as the
chunk's last beat is taken (review finding 47, Rance-RWE specification,
section 16). Pins, pin order, outline, clock tree, scan chains, power grid
and every placed cell of release 1.2 stay as they were, and the LEF view
and the pin order file are unchanged. The RTL of release 1.2 and its
scripts are unchanged too. The fix is one patch in ``eco/``, applied to a
copy of ``rtl/``.

.. table:: Databases of release 1.3

   ======== ========================== ============ ============ ========== ==============
   Database Build folder               Start        Patched DEF  Sign-off   Verdict
   ======== ========================== ============ ============ ========== ==============
   base     ``build/chain_fix/base``   280e2502...  a782760b...  run 88     SIGNOFF PASS
   ECO      ``build/chain_fix/kit``    047bc67f...  c307efea...  run 89     SIGNOFF PASS
   ======== ========================== ============ ============ ========== ==============

The figures come from commit 01cb4cd, rebuilt from a clean checkout by
``make signoff`` (runs 87 to 91), and from run 92 for the views check
(section 2.4). Release 1.2 is rebuilt from commit 8415f40, release 1.1 from
31d7cea and release 1.0 from d8ffdfc.

2.2 The fix
-----------

The patch sets ``CHAIN_AT_TAKE`` for the base. On the release 1.2
synthesized netlist the equivalence tool finds six register points that
differ and suspects only the ``request_chunk`` flops (run 84). No net of the
routed databases carries the chain select output or ``start_chunk``, since
synthesis merged both into the next-state logic, so the patch drives that
logic's enable and ``continue_op`` pins from nets that simulation found and
the equivalence tool proved. It adds one NOR4, one NAND2, one AOI21 and two
inverters, removes no cell and routes 15 nets again on each database (runs
85 and 86, run record "Runs 83 to 92").

.. table:: The chain fix on each database

   =============================== ================ ================
   Figure                          Base             ECO
   =============================== ================ ================
   Cone of request_chunk, routed   586 cells        599 cells
   Pins driven again               17               18
   Cells added / removed           5 / 0            5 / 0
   Nets routed again               15               15
   Router violations               0                0
   request_chunk setup, 1.2 / 1.3  +175.0 / +81.5   +120.3 / +34.3
   (sign-off, SS, ps)
   request_chunk hold, 1.2 / 1.3   +52.3 / +51.7    +44.2 / +43.0
   (sign-off, FF, ps)
   Block setup / hold at sign-off  +64.5 / +7.1     +30.2 / +8.1
   (ps, unchanged from 1.2)
   =============================== ================ ================

2.3 For the top
---------------

The top takes the views again: the Liberty models, the netlist, the SPEF,
the GDS and the SDC headers of both databases. The LEF is release 1.2's
byte for byte, and the pin order file line for line but for its comment
line naming the DEF that it was written from (``make
chain-fix-views-check``, run 92).
The integration notes of release 1.3, section 11, said what changed.

2.4 Rebuild from a clean checkout
---------------------------------

``make signoff`` from a clean checkout of commit 01cb4cd ran for 206
minutes (02:37 to 06:03 UTC) in two lanes. It rebuilt both release 1.2
DEFs with their sha256 (280e2502... and 047bc67f...), the chain fix gave
the patched DEFs of the trials byte for byte (a782760b... and
c307efea...), and the derivative's DEF was that of runs 78 and 81
(ba4bbb1a...). All three sign-offs gave SIGNOFF PASS (runs 88, 89 and 91),
with the record check passing, and every own check passed. The base's
lane then stopped at its last step, the views check, with exit status 2:
the pin order files of the patched views and of release 1.2 differed in
their first line only, the comment that names the DEF each was written
from. Commit b0cb489 leaves that line out of the comparison, and the check
then passed on the same views, with a bad case of two swapped pins failing
as it should (run 92, run record "Runs 83 to 92", section 7). No later
``make signoff`` was run to its end.

.. table:: Release 1.2 and 1.3 on the same databases

   ================================ ================= ================= ================= =================
   Figure                           Base 1.2          Base 1.3 (run 88) ECO 1.2           ECO 1.3 (run 89)
   ================================ ================= ================= ================= =================
   Setup / hold, func (ps)          +64.5 / +7.1      +64.5 / +7.1      +30.2 / +8.1      +30.2 / +8.1
   Placed cells                     75,995            76,000            79,986            79,991
   Cell area (um2)                  12,273.4          12,273.9          12,886.5          12,887.1
   Power, workload (mW)             168.8             168.8             169.6             169.6
   Wire length (um)                 656,033           656,161           665,992           666,116
   request_chunk setup / hold (ps)  +175.0 / +52.3    +81.5 / +51.7     +120.3 / +44.2    +34.3 / +43.0
   Bench ``egress_hold``            fails             passes            fails             passes
   ================================ ================= ================= ================= =================

The release 1.2 figures are those that runs 55 and 56 recorded, on the DEFs
that run 80 and run 87 rebuilt byte for byte; the ``request_chunk`` figures
of release 1.2 come from the sign-off of run 80.

3 Release 1.2
=============

3.1 Contents
------------

Release 1.2 hands over the same two databases as release 1.1, the routed base
and its kit-update ECO. The RTL and the layout are those of release 1.1, and
both DEFs came out of ``make signoff`` with release 1.1's sha256. The release
measures the idle power by the sign-off's own power check, times the
hand-off views against the flat block, and gives the testbench checks and
proofs for the mutants and review findings that had none.

.. table:: Databases of release 1.2

   ======== =================== ================ ================ ==================
   Database Build folder        Made by          Sign-off         Verdict
   ======== =================== ================ ================ ==================
   base     ``build/route``     run 55           run 55           SIGNOFF PASS
   ECO      ``build/kit_eco``   run 56           run 56           SIGNOFF PASS
   ======== =================== ================ ================ ==================

The figures come from commit 8415f40, rebuilt from a clean checkout by
``make signoff`` (runs 55 and 56). Release 1.1 is rebuilt from commit
31d7cea and release 1.0 from commit d8ffdfc.

3.2 Idle power
--------------

The sign-off's power check runs a second time on each database, with the
same configuration and the workload's idle window in place of its load
window. Standard-cell power is the block's power less the macro power of
each run, which holds the macros' Liberty power and the stated figures (run
record "Runs 50 and 51: idle power by the sign-off's method"). In the idle
run's own activity both resets are high, both clocks run, no valid moves and
all 367 clock gate enables stay closed. The results are given in the table below
beside the own check that release 1.1 used, whose power part is now retired.

.. table:: Idle against full-load standard-cell power

   ============================== ============== ============== ==============
   Figure                         Base           ECO            Limit
   ============================== ============== ============== ==============
   Load window, standard cells    27.963 mW      28.654 mW      --
   Idle window, standard cells    0.866 mW       0.884 mW       --
   Idle over load                 3.10%          3.09%          at most 15%
   Flops behind clock gates       99.5%          99.5%          at least 85%
   Flops stopped in idle          99.5%          99.5%          at least 85%
   Own check of 1.1, printed      0.800 / 28.2   0.800 / 28.2   --
   (idle / load, mW)              mW, 2.8%       mW, 2.8%
   Own check of 1.1, its groups   0.882 / 28.02  0.893 / 28.42  --
   summed (idle / load, mW)       mW, 3.15%      mW, 3.14%
   ============================== ============== ============== ==============

The base figures come from runs 45 and 50 and the ECO's from runs 47 and 51,
on the same DEFs as runs 55 and 56. The own check agreed with the sign-off
within 3.1% in every group and window on the same database. Its printed
figure was low by 7.6% in the idle window, because it subtracted two totals
that its report rounds to three digits.

3.3 Views against the flat block
--------------------------------

``make views-timing`` times a small top that holds the block as its Liberty
view, and the same top with the routed netlist and SPEF, at the slow,
typical and fast corners in both modes. The top's external delays are the
port budgets, and both tops take the block's derates. The worst slack of each
port class and the least pessimism of the view over every port, mode and
corner are given in the table below (run record "Hand-off views against the
flat block").

.. table:: View against flat, func mode, worst slack in ps

   ================== ===== ============= ============= =========== ===========
   Class              Check Base slow,    Base fast,    Least       Least
                            view / flat   view / flat   pessimism,  pessimism,
                                                        base        ECO
   ================== ===== ============= ============= =========== ===========
   ingress            setup 266.4 / 266.5 387.5 / 387.7 -0.16       -0.16
   ingress            hold  45.4 / 45.5   15.1 / 15.2   -0.20       -0.20
   read descriptors   setup 115.1 / 115.6 261.3 / 263.3 -0.14       -0.14
   read descriptors   hold  46.9 / 47.0   20.6 / 20.7   -0.38       -0.50
   acks               setup 147.5 / 148.2 332.9 / 333.1 -0.19       -0.18
   acks               hold  41.8 / 42.0   21.3 / 21.4   -0.06       +0.10
   egress             setup 90.0 / 90.4   281.9 / 281.9 +0.01       -0.01
   egress             hold  102.0 / 102.0 47.2 / 47.3   -0.17       -0.17
   completions        setup 135.4 / 136.1 311.0 / 311.2 -0.00       -0.00
   completions        hold  59.3 / 59.4   28.6 / 28.7   -0.17       -0.14
   scan               setup 166.2 / 167.0 353.7 / 353.9 -0.17       -0.17
   scan               hold  33.5 / 33.4   14.2 / 14.1   -0.31       -0.31
   resets             setup 577.1 / 582.8 733.8 / 737.2 +0.03       +0.03
   reset to outputs   setup 86.2 / 86.9   268.0 / 268.4 +0.41       +0.42
   ================== ===== ============= ============= =========== ===========

No port is optimistic by more than 0.50 ps against the 2 ps allowed. The
shift mode gives the same hold figures and the same least pessimism within
0.01 ps. Configuration arrives in-band on the ingress port and has no class
of its own. Before this release the views were 81 to 270 ps optimistic at the
reset ports and, with derates, up to 6.7 ps at ``read_desc_data`` hold.
Both causes were fixed in the views session (review findings 37 and 38).
The check fails on a fast view written with the slow libraries loaded (682
optimistic checks) and on a view written without SPEF (1,082).

3.4 Testbench changes
---------------------

The testbench keeps its twelve runs and every check of release 1.1. The
checks added, the case that each answers and the run that shows it failing
without the change are given in the table below.

.. table:: Testbench changes against release 1.1

   ============================= ============== ========================== ==================================
   Check                         Run            Answers                    Fails without the change
   ============================= ============== ========================== ==================================
   ``check_flush_clock_pause``   core_reset     mutant 8                   mutant 8 survived the full run 45
   ``check_second_bank_skid``    release_rate   mutant 105                 mutant 105 survived run 45
   ``check_config_counts``       faults         review finding 26          fault ``config_store_count``
   power-up monitor              every run      review finding 28          fault ``power_up_ready``
   ``check_minimum_core_resets`` core_reset     review finding 29          fault ``short_reset_gate``
   ``check_idle_close_edges``,   latency        idle closes counted from   fault ``idle_close_early``, which
   ``check_merge_to_egress``                    the merge of the last beat the 1.1 checks pass
   ============================= ============== ========================== ==================================

The faults are copies of the RTL in ``tests/cases/faults``. The sign-off
plants each one and sees the bench fail on it (its ``faults`` check, four of
four). The mutation check caught mutants 8 and 105 with these checks (run
54, run record "Mutation survivors of the release draw"). Mutant 100 is
proved equivalent at the converter's ports by ``make mutant-proofs``, under
the store framing of the check stream, which is assumed. Mutants 10 and 95
are not settled (Rance-RWE bench mutants, section 2.2). Review finding 34
has a run of its own (run record "Clock tree stage stamp and the stitching
script").

.. table:: Mutation check

   ============ ======================== ========================
   Draw         Release 1.1 (run 45)     Release 1.2 (run 55)
   ============ ======================== ========================
   all          28 of 30                 29 of 30
   control      17 of 20                 18 of 20
   survivors    8, 10, 95, 100, 105      10, 95, 100
   ============ ======================== ========================

3.5 Rebuild from a clean checkout
---------------------------------

``make signoff`` ran from a clean checkout of commit 8415f40 in an empty
build folder. It synthesized, laid out and signed off the base, ran the
sign-off's power check again in the idle window and the own checks, ran the
mutant proofs, made the kit copy and the ECO with its checks, signed the ECO
off with its idle window and own checks, and built and timed the views of
both. Its results are given in the table below beside the runs that this
note and the README quote (runs 55 and 56 in the table of runs).

.. table:: Clean rebuild of release 1.2 against release 1.1 and the runs quoted

   =================================== ========================= ==========================
   Result                              Release 1.1 (runs 48, 49) Clean rebuild (55, 56)
   =================================== ========================= ==========================
   Base DEF, sha256                    280e2502...               the same
   Base sign-off                       PASS, 29 passed           PASS, 30 passed (faults
                                                                 added)
   Base setup / hold slack             +64.5 / +7.1 ps           the same
   Base idle over load                 --                        3.10%, as runs 45 and 50
   ECO DEF, sha256                     047bc67f...               the same
   ECO own checks (banned, changes,    pass, 0 and 0.17%,        the same
   equivalence)                        proved
   ECO sign-off                        PASS, 30 passed           PASS, 30 passed
   ECO setup / hold slack              +30.2 / +8.1 ps           the same
   ECO idle over load                  --                        3.09%, as runs 47 and 51
   Mutation check, all / control       28 of 30, 17 of 20        29 of 30, 18 of 20, both
   Own checks of both databases        all pass                  all pass, same figures
   Views against the flat block        not run                   pass, worst 0.38 ps (base)
                                                                 and 0.50 ps (ECO)
   =================================== ========================= ==========================

The run took 165 minutes and ended as below.

::

   SIGNOFF PASS rance_rwe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   CHECK idle_power: PASS idle 3.10% of load (standard cells 0.866 mW idle, 27.963 mW load; ...)
   check_banned: PASS 0 banned instances in build/kit_eco/6_final.def
   check_kit_changes: PASS 131 of 75995 cells (0.17%) changed beyond the banned ones, limit 5%
   check_kit_equiv: PASS
   SIGNOFF PASS rance_rwe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   CHECK idle_power: PASS idle 3.09% of load (standard cells 0.884 mW idle, 28.654 mW load; ...)
   views_timing: pass, no port optimistic by more than 2 ps
   signoff: pass

Both sign-offs passed their record check, which found every figure within
its bound of those that runs 45 and 47 wrote, so no figure of the README
differs from the clean rebuild. The locked limits now hold one file, and the
lock check passed on it at both levels.

4 Release 1.1
=============

4.1 Contents
------------

Release 1.1 hands over the same two databases as release 1.0, the routed
base and its kit-update ECO, with the scan chains stitched again by clock
leaf net after the clock tree (Rance-RWE specification, section 6.3). It is
the block's first area recovery. The RTL, the testbench, the constraints,
the hold repair margin, the derates and the uncertainties are those of
release 1.0. Both databases are signed off, and their views are built by
``make views``.

.. table:: Databases of release 1.1

   ======== =================== ================= ================ ==================
   Database Build folder        Made by           Sign-off         Verdict
   ======== =================== ================= ================ ==================
   base     ``build/route``     run 44            run 45           SIGNOFF PASS
   ECO      ``build/kit_eco``   run 46            run 47           SIGNOFF PASS
   ======== =================== ================= ================ ==================

The figures come from commit 76c3efd. Release 1.0 is rebuilt by ``make
signoff`` from commit d8ffdfc, which gave the same base DEF as run 36 again
in run 42.

4.2 Before and after
--------------------

The table below sets the figures of release 1.0 beside those of release
1.1, for the base and for the ECO (run records "Scan chain hold by clock
leaf" and "Scan chains by clock leaf").

.. table:: Release 1.0 against release 1.1

   =================================== ============= ============= ============= =============
   Figure                              Base 1.0      Base 1.1      ECO 1.0       ECO 1.1
                                       (runs 36, 37) (runs 44, 45) (runs 38, 39) (runs 46, 47)
   =================================== ============= ============= ============= =============
   Hold buffers, all                   14,265        3,104         --            3,214
   Hold buffers ending on a scan input 11,705        753           --            762
   Scan inputs where those runs end    10,074        658           --            662
   Hold buffers ending on a flop D     1,239         1,095         --            1,165
   Hold buffers ending on a macro      1,011         986           --            993
   Hold buffers ending on logic        225           270           --            294
   Placed cells                        87,369        75,995        91,522        79,986
   Cell area, um2                      12,908.7      12,273.4      13,535.3      12,886.5
   Scan-input net length, um           123,034       135,723       --            --
   Total routed wire length, um        635,969       656,033       646,601       665,992
   Sign-off power, workload, mW        168.85        168.79        169.63        169.55
   Own check idle / load power, mW     0.800 / 28.2  0.800 / 28.2  0.800 / 28.2  0.800 / 28.2
   Setup slack, func, SS, ps           +66.4         +64.5         +32.3         +30.2
   Hold slack, FF, ps                  +6.2          +7.1          +8.3          +8.1
   Worst slew, SS, ps                  --            286           311           307
   Other cells changed by the ECO      --            --            298 (0.34%)   131 (0.17%)
   =================================== ============= ============= ============= =============

The hold buffers of release 1.0's ECO were not counted by end, its
scan-input net length was not measured, and the worst slew of release 1.0's
base was not recorded. Each setup and hold slack lies within 5 ps of release
1.0's, and the ECO's worst slew stays under the Liberty limit of 320 ps.

4.3 Unchanged interface
-----------------------

Only the scan connections and the cells that serve them changed, so the top
needs no change. The LEF and pin order file of release 1.0's base were built
again from run 42 and compared with the views of release 1.1, as given in
the table below.

.. table:: Interface files of release 1.0 and release 1.1

   ============================== ====================== ============================
   File or figure                 Release 1.0 (run 42)   Release 1.1, base and ECO
   ============================== ====================== ============================
   Pin order, ``rance_rwe_pins``  sha256 1a6b8dd4...     base the same, ECO the same
                                                         but for its source line
   LEF, ``rance_rwe.lef``         sha256 d08bb57f...     the same for both
   DEF pins and die area, base    sha256 f8a7847e...     the same
   Outline                        297.216 x 151.2 um     the same for both
   ============================== ====================== ============================

The ECO's sign-off (run 47) found 0 changes in ports, pins, pin order,
outline and clock tree against the base of run 44.

4.4 Rebuild from a clean checkout
---------------------------------

``make signoff`` ran from a clean checkout of commit 31d7cea, which holds the
recorded figures of runs 45 and 47, in an empty build folder. It synthesized,
laid out and signed off the base, ran the own checks, made the kit copy and
the ECO with its checks, signed the ECO off, ran the own checks again and
built the views of both. Its results are given in the table below beside the
runs that the README quotes (runs 48 and 49 in the table of runs).

.. table:: Clean rebuild of release 1.1 against the README's runs

   =================================== ======================== ========================
   Result                              README (runs 44 to 47)   Clean rebuild (48, 49)
   =================================== ======================== ========================
   Base DEF, sha256                    280e2502...              the same
   Base sign-off                       PASS, 28 passed          PASS, 29 passed
   Base setup / hold slack             +64.5 / +7.1 ps          the same
   Base own checks                     all pass                 all pass, same figures
   ECO DEF, sha256                     047bc67f...              the same
   ECO own checks (banned, changes,    pass, 0 and 0.17%,       the same
   equivalence)                        proved
   ECO sign-off                        PASS, 29 passed          PASS, 30 passed
   ECO setup / hold slack              +30.2 / +8.1 ps          the same
   ECO own checks                      all pass                 all pass, same figures
   =================================== ======================== ========================

The run ended as below, after 190.5 minutes, with other runs sharing the machine.

::

   SIGNOFF PASS rance_rwe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   check_banned: PASS 0 banned instances in build/kit_eco/6_final.def
   check_kit_changes: PASS 131 of 75995 cells (0.17%) changed beyond the banned ones, limit 5%
   check_kit_equiv: PASS
   SIGNOFF PASS rance_rwe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   views_check: pass
   signoff: pass

As for release 1.0, the clean rebuild passed one check more at each level,
``record``, which found every figure within its bound of the figures that
runs 45 and 47 wrote. No figure of the README differs from the clean
rebuild.


5 Release 1.0
=============

5.1 Contents
------------

Release 1.0 hands over two databases of the block ``rance_rwe``: the base,
routed in the fixed outline of 297.216 x 151.2 um, and the same block after
the kit-update ECO. Both are signed off. The views of each (GDS, LEF, Liberty
per corner, netlist, SPEF, SDC by mode and the pin order) are built by
``make views`` and described in the Rance-RWE integration notes.

.. table:: Databases of the release

   ======== =================== ================= ================ ==================
   Database Build folder        Made by           Sign-off         Verdict
   ======== =================== ================= ================ ==================
   base     ``build/route``     run 36            run 37           SIGNOFF PASS
   ECO      ``build/kit_eco``   run 38            run 39           SIGNOFF PASS
   ======== =================== ================= ================ ==================

5.2 Changes since the first routed block
----------------------------------------

- Store admission by the declared beat count and closes beside middle
  beats, which bring the ingress rate from 0.959 to 1.000.
- Reset assertion synchronised into the receiving clock and a FIFO reset
  handshake, so ``ingress_ready`` changes only at pcie_clk edges.
- The scan-enable tree repaired by the layout stages, so the base needs no
  electrical ECO, and the outline fixed by the specification.
- The kit-update ECO, its sign-off configuration and its own checks.
- Own checks of core_clk skew, the path classes and the cell classes, and
  read-back checks of the views.

5.3 Rebuild from a clean checkout
---------------------------------

``make signoff`` ran from a clean checkout of commit d3a36fa, in an empty
build folder, on 8 threads. It synthesized, laid out and signed off the base,
ran the own checks, made the kit copy and the ECO with its checks, signed
the ECO off, ran the own checks again and built the views of both. Its
results are given in the table below beside the runs that the README
quotes.

.. table:: Clean rebuild against the README's runs

   =================================== ======================== ========================
   Result                              README (runs 36 to 39)   Clean rebuild (40, 41)
   =================================== ======================== ========================
   Base DEF, sha256                    26df54f0...              the same
   Base sign-off                       PASS, 28 passed          PASS, 29 passed
   Base setup / hold slack             +66.4 / +6.2 ps          the same
   Base own checks                     all pass                 all pass, same figures
   ECO DEF, sha256                     fd01f8f1...              the same
   ECO own checks (banned, changes,    pass, 0 and 0.34%,       the same
   equivalence)                        proved
   ECO sign-off                        PASS, 29 passed          PASS, 30 passed
   ECO setup / hold slack              +32.3 / +8.3 ps          the same
   ECO own checks                      all pass                 all pass, same figures
   =================================== ======================== ========================

The run ended as below, after 127.5 minutes.

::

   SIGNOFF PASS rance_rwe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   check_banned: PASS 0 banned instances in build/kit_eco/6_final.def
   check_kit_changes: PASS 298 of 87369 cells (0.34%) changed beyond the banned ones, limit 5%
   check_kit_equiv: PASS
   SIGNOFF PASS rance_rwe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   views_check: pass
   signoff: pass

The clean rebuild passed one check more at each level than the runs that the
README quotes. That check is ``record``, which compares a run's figures with
``runs/signoff.csv`` and found every figure within its bound. The runs 37
and 39 wrote that file, so they had nothing to compare against. No figure
of the README differs from the clean rebuild, and nothing was changed after
it.
