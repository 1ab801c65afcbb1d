.. ---------------------------------------------------------------------------
.. release.rst    Release note of Rance-RWE 1.0
.. ---------------------------------------------------------------------------

=======================
Rance-RWE release 1.0
=======================

1 Contents
==========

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

2 Changes since the first routed block
======================================

- Store admission by the declared beat count and closes beside middle
  beats, which bring the ingress rate from 0.959 to 1.000.
- Reset assertion synchronised into the receiving clock and a FIFO reset
  handshake, so ``ingress_ready`` changes only at pcie_clk edges.
- The scan-enable tree repaired by the layout stages, so the base needs no
  electrical ECO, and the outline fixed by the specification.
- The kit-update ECO, its sign-off configuration and its own checks.
- Own checks of core_clk skew, the path classes and the cell classes, and
  read-back checks of the views.

3 Rebuild from a clean checkout
===============================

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
