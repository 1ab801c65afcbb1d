.. ---------------------------------------------------------------------------
.. release.rst    Release notes of Rance-RWE
.. ---------------------------------------------------------------------------

========================
Rance-RWE release notes
========================

1 Release 1.1
=============

1.1 Contents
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

1.2 Before and after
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

1.3 Unchanged interface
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

1.4 Rebuild from a clean checkout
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


2 Release 1.0
=============

2.1 Contents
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

2.2 Changes since the first routed block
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

2.3 Rebuild from a clean checkout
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
