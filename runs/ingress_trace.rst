.. ---------------------------------------------------------------------------
.. ingress_trace.rst    Ingress stall causes on the workload run
.. ---------------------------------------------------------------------------

==================================
Ingress stalls of the workload run
==================================

1 Trace
=======

The workload run gives ingress_beats_per_cycle = 0.959 against the goal of
1.0 (Rance-RWE specification, section 11). Its stalls were counted by cause
on the RTL of commit edb5892 with the testbench unchanged. The probe
``tb/probes/ingress_stall_probe.sv`` is bound into ``rance_rwe`` and reads
only internal signals, and ``make -f scripts/ingress_trace.mk`` compiles it
with the testbench and runs ``test=workload`` in the simulator. The window is
the testbench's loaded period, from the first counted handshake to the
6,000th beat.

Because core_clk is 6% faster than pcie_clk, a stall at ``ingress_ready``
is the end of a longer loss on the core side. The probe therefore counts
every core_clk cycle in which the FIFO holds a beat that is not read
("core lost"), and charges it to the first rule that holds the beat back,
in the order in which the converter applies its rules. A stall of the
converter reaches the FIFO one cycle late through the region check's skid
register, and that cycle is charged to the stall. Each pcie_clk stall cycle
is charged to the cause of the last lost core cycle before it.

::

   FIGURE ingress_beats_per_cycle 0.959
   PROBE window: pcie_clk cycles 6259, beats 5999, stall cycles 260
   PROBE window: core_clk cycles 6634, FIFO reads 5949, FIFO empty 6, lost 679
   PROBE ops taken: 447 first beats, 270 reads, 220 shortage closes, 112 idle closes
   PROBE chunks held, mean over chunk waits: 3.1 by open writes, 43.2 by closed writes
   PROBE egress: 5960 beats, 682 operations, 98 cycles without a beat while closed writes hold chunks

The causes over the window are given in the table below. Causes that
counted no cycle (waits for 2 pool entries, rejected reads, M holds for the
descriptor FIFO, the beat buffer write or the chunk offer, the
configuration and fault record ports, clock wake and other) are left out.

.. table:: Stall causes on the RTL of commit edb5892

   ======================================== ============ ============
   Cause                                    pcie stalls  core lost
   ======================================== ============ ============
   first beat waits for 18 free chunks      125          150
   shortage close in the close slot         47           175
   idle close in the close slot             7            112
   read taken at a store boundary           81           242
   Total                                    260          679
   ======================================== ============ ============

The FIFO was empty in 6 core_clk cycles of the window, so the converter was
the limit throughout. The same testbench and probe compiled as the sign-off
command compiles the bench, in Verilator, printed the same lines.

2 Diagnosis
===========

The wait for 18 free chunks costs 150 of the 679 lost cycles. In those
cycles the chunks in use are held by closed writes that wait for egress
(43.2 chunks on average), and open writes hold only 3.1. The chunks come
back at the egress rate after a run of long stores, and egress sent a beat
in all but 98 cycles in which closed writes held chunks.

The other 529 lost cycles are reads and closes. Each read, and each idle or
shortage close, takes the converter's C1 slot at a store boundary in place
of a beat. In the window core_clk has 375 cycles more than pcie_clk, and the
converter took 270 reads and 332 closes. At the goal a window of 6,000
beats lasts 6,000 pcie_clk and 6,360 core_clk cycles, in which the
converter would have to take 6,000 beats, about 265 reads and about 330
closes, 6,595 ops in 6,360 cycles. One op per cycle in C1 cannot reach the
goal under any admission rule.

3 Trial of admission by declared size
=====================================

Admission by a beat count in the first beat's header (a store starts with
``ceil(n / 8) + 2`` free chunks) was tried on a scratch copy of the RTL,
with a copy of the testbench that sets the count on every store. Neither
copy is part of the repository. With the count, the workload run gave
0.967. Without it (the testbench unchanged) it gave 0.959 and the same
table as above.

.. table:: Workload run before and with admission by declared size

   ======================================== ============ ============
   Figure                                   edb5892      trial
   ======================================== ============ ============
   ingress_beats_per_cycle                  0.959        0.967
   pcie_clk stall cycles                    260          205
   core lost, chunk waits                   150          34
   core lost, shortage closes               175          209
   core lost, idle closes                   112          111
   core lost, reads                         242          265
   closes taken (shortage and idle)         332          326
   ======================================== ============ ============

The chunk waits mostly go, but the closes and reads stay. The shortage
watermark was also tried at 0, 12, 20 and 36 chunks with the trial's
admission rule. The figure was 0.956, 0.968, 0.966 and 0.956, and the
closes taken were 284, 283, 302 and 359. A lower watermark only turns
shortage closes into idle closes, because almost every write of the
workload ends with a close of one kind or the other.

4 Change
========

Both parts were made in the RTL. A store is admitted by the beat count of
its first beat's header (``ceil(n / 8) + 2`` free chunks), and a store that
runs past a nonzero count is faulted with code 7 at the first beat beyond
it. A waiting idle or shortage close is taken beside a middle beat of a store
on another QP. Such a beat is merged from the working register, so C1 reads
the closing QP's context instead, a side lane carries the close through C2,
and M pushes its descriptor beside the beat (Rance-RWE specification,
section 3.4, which lists the hazards). Closes at store boundaries are taken
as before. In the same change a close is no longer taken at a boundary in
the cycle in which a store of its QP fires at M and drops it, which the
earlier RTL allowed.

5 After
=======

The probe was run again with ``make -f scripts/ingress_trace.mk`` on the
changed RTL and the testbench that drives the beat count. It now counts the
closes taken beside a beat within the shortage and idle totals.

::

   FIGURE ingress_beats_per_cycle 1.000
   PROBE window: pcie_clk cycles 5999, beats 5999, stall cycles 0
   PROBE window: core_clk cycles 6358, FIFO reads 5997, FIFO empty 31, lost 330
   PROBE ops taken: 447 first beats, 256 reads, 97 shortage closes, 238 idle closes, 259 of the closes beside a beat
   PROBE chunks held, mean over the window: 13.3 by open writes, 17.0 by closed writes

The causes before and after are given in the table below. The window of the
changed RTL is 6,000 beats long, as before.

.. table:: Stall causes before and after the change

   ======================================== ======== ======== ======== ========
   Cause                                    pcie     core     pcie     core
                                            before   before   after    after
   ======================================== ======== ======== ======== ========
   first beat waits for free chunks         125      150      0        0
   shortage close in the close slot         47       175      0        38
   idle close in the close slot             7        112      0        37
   read taken at a store boundary           81       242      0        254
   M hold, descriptor FIFO full             0        0        0        1
   Total                                    260      679      0        330
   ======================================== ======== ======== ======== ========

Of 335 closes, 259 went beside a beat and 76 took the slot at a boundary.
The rest of the lost core cycles are reads, which still take the C1 slot at
a store boundary. They fit into the 6% by which core_clk is faster in this
run. Of the 6,358 core cycles, 5,997 read a beat, 330 were lost and the FIFO
was empty in 31, which is all the margin left. More reads, or more stores of one or two
beats, which have no middle beat, would bring the stalls back.

.. table:: Workload figure by RTL

   ======================================== ============ ============ ============
   Figure                                   edb5892      admission    both parts
   ======================================== ============ ============ ============
   ingress_beats_per_cycle                  0.959        0.967        1.000
   pcie_clk stall cycles                    260          205          0
   ======================================== ============ ============ ============

6 Runs and open points
======================

The following were run on the changed RTL with the testbench that drives the
beat count: the sign-off command's design and bench checks (15 of 16 bench
items passed, ``bench_ingress_beats_per_cycle=1``), the four-state reset
check (``make check-xprop``, pass) and a synthesis (63,275 cells, against
63,341 before). The one failing bench item is ``test=reset_phases``, whose
31 mismatches are all the testbench's checks of ``ingress_ready`` during a
reset, which the reset synchronisation change is to meet and this RTL does
not contain. The synthesis log names a path in the configuration registers
as the latest, and its timing report shows no converter or region check path
among its 20 worst.

Three changed copies of the converter were run against the testbench, to see
that the new rules are tested. Without the QP test of the side close, the
new assertions in the converter fail on the workload run. Without the
write-back forwarding for the side read, the workload and random runs fail.
Without the open flag clearing into C2 (an op of the closing QP entering C1
while the close fires at M), every run passes. A count in a scratch copy
found that case 0 times in the workload and random runs, so it has no test
yet, and the rule rests on the reasoning of the specification. The boundary
fix for a dropped idle close also has no test that fails without it.

Only seed 1 of the workload was traced. The idle-close bound was checked
only by the testbench's ``test=idle_close`` run. No layout was run on this
RTL.
