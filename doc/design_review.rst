.. ---------------------------------------------------------------------------
.. design_review.rst    Failing cases found in the plan and their fixes
.. ---------------------------------------------------------------------------

==========================
Rance-RWE design review
==========================

1 Findings
==========

The plan of Rance-RWE was reviewed before any design work, from the
requirements and the plan alone, by working concrete cases through it and
recomputing its budgets. Findings 1 to 14 come from that review, and findings
15 to 18 from a second review of the plan that followed the store path beat by
beat. Every finding was fixed in the plan, which is now the Rance-RWE
specification, and each fix names the section of the specification that
holds it.

Three later changes of the architecture (NUM_QP set to 48, the read
admission and the shortage watermark of the specification, section 3.4) were
reviewed in the same way. Findings 19 to 23 come from that review.

The reset structure was reviewed again after the ingress reset was found to
reach the port asynchronously. Findings 24 and 25 come from that review.
The two changes that followed, store admission by the declared beat count
with closes beside middle beats, and synchronised reset assertion with the
FIFO reset handshake, were reviewed from the specification, the interface
and the RTL. Findings 26 to 32 come from that review. The RTL was kept as it
is for these, and each fix names the section of the specification or the
interface that now holds it.

The plan of release 1.1, which stitches the scan chains again by clock leaf
net after the clock tree, was reviewed before its layout runs against the
requirements, the clock structure, the shift mode and the kit-update ECO's
frozen clock tree. Findings 33 to 36 come from that review. It found no
fault in the chain order itself, the shift mode's clocking, the pcie_clk
chains, the synchronisers, equivalence or the ECO.

The two methods of release 1.2, the idle power by the sign-off's power check
in two windows and the hand-off views timed against the flat block, were
reviewed before their final runs against the requirements and the
constraints. Findings 37 to 41 come from that review. It found no fault in
the standard-cell figure (power less macro power), the idle window itself,
the guards on windows and databases, the gated-flop count, the top's
constraints or the SPEF of the flat top.

The plan of the NUM_QP 96 derivative (a second level with 96 queue pairs, 23
macros and the updated kit from synthesis on) was reviewed by reading the
requirements, the plan and the released block's specification, interface and
RTL. Findings 42 to 46 come from that review. Finding 47 was found while the
derivative's chunk geometry was written, by the derivative's testbench run
``egress_rate``, and holds for the released base too.

The plan of release 1.3, which fixes finding 47 in both delivered databases
of the base by a functional ECO, was reviewed from the requirements and the
plan. Findings 48 to 51 come from that review.

Each finding is listed in the table below with its failing case, its
severity, its fix, and the testbench run (``+test=NAME``), project check
(``make`` target, Rance-RWE specification, section 14) or flow run that
covers it. A test or run that does not exist yet is marked so. Whether a run
passes is recorded with the runs, not here.

.. list-table:: Findings
   :header-rows: 1
   :widths: 3 30 7 35 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - One-beat writes on many QPs. Each descriptor needs a write at enqueue
       and a read at release in one single-ported 128-bit queue, so releases
       reach at most 0.5 per cycle.
     - high
     - Descriptors enter a 16-entry staging buffer in flops and are released
       from there. The SRAM is written only when staging is full and the port
       is free, and holds only backlog (section 3.5).
     - ``test=release_rate`` (releases_per_cycle), whose 160 queued
       operations overflow the staging buffer and spill.
   * - 2
     - QP 3 has two writes queued and is granted at cycle t. Its eligibility
       register still shows the old head at t+1, so it is granted again: a
       duplicate release, a fence passed early or a 17th read.
     - high
     - The QP granted in a cycle is masked from the next pick, and a granted
       read counts against the credits from its grant. The protocol model
       then showed that the credit term must also sit in the pick, since
       another QP's eligibility register is sampled before the grant
       (sections 3.5 and 13.2).
     - ``test=ordering``: back-to-back grants on one QP, the second fenced,
       and reads at 15 and 16 credits in use. The reference model fails any
       run with more than 16 reads out.
   * - 3
     - Stores alternate between QP 1 and QP 2. Each switch needs a
       write-back and a read in the same macro pair, which halves the rate,
       and a read started before the previous write-back returns stale state.
     - high
     - A slot per QP in each of two macros and a location flop per QP. A
       switch reads the new QP from one macro and writes the old QP into the
       other. The working register and the last two write-backs forward to a
       read of the same QP (sections 3.4 and 4).
     - ``test=ordering``: alternating one-beat stores on QPs 11 and 12, and
       contiguous stores of one QP back to back. No protocol model covers the
       forwarding (section 13.3).
   * - 4
     - Tags released and retired in lockstep land on one parity bank in the
       same cycle, so retirements fall to about 0.52 per cycle.
     - high
     - The tag record is written at release into the bank that the
       retirement read leaves free, and a flop per tag records the bank
       (section 3.5).
     - ``test=retire_rate`` (retirements_per_cycle), with new releases
       going on while held operations retire.
   * - 5
     - One-beat writes all start at beat 0 of a chunk in bank 0 while egress
       reads that bank every other cycle. Writes stall and ingress falls to
       0.5 to 0.75 beats per cycle.
     - high
     - A chunk has four rows in each bank. Each beat pair starts in the bank
       that the read leaves free, with a bank flop per pair, and a four-beat
       skid buffer drains in the cycles that ingress leaves free (section 4).
     - ``test=workload`` (ingress_beats_per_cycle) and ``test=egress_rate``
       (egress_beats_per_cycle). The skid buffer occupancy is not reported,
       because the testbench sees only the ports.
   * - 6
     - At NUM_QP 96 a static split gives each QP two entries, so one busy QP
       reaches 0.78 beats per cycle, and one stalled QP blocks the converter.
       At 48 or 96 QPs only 192 of 256 entries can be used.
     - high
     - One pool of 256 entries, equal to the tags, held until retirement,
       with a free list and per-QP linked lists in flops (sections 3.5 and
       5).
     - ``test=pool``: 256 operations in flight on QP 9 with acks held, then
       the ports fill up while the pool is empty.
   * - 7
     - A macro read takes two cycles from its computed address, and the
       context read waits for the QP from the protection table. Counted at
       one cycle per read, the latency budget was too low.
     - medium
     - Budget recounted edge by edge with two-cycle macro reads, up to the
       egress handshake: 19.1 cycles against 20. Coarse gates are woken from
       the status of the stage ahead (sections 3.6 and 10.2).
     - ``test=latency`` (close_to_egress_cycles), each store sent to an idle
       block with every gate closed.
   * - 8
     - A unit whose coarse gate is closed when reset is asserted never sees
       its synchronous reset and leaves reset with stale state.
     - high
     - The synchronised reset is ORed into every gate enable and held for at
       least three cycles (section 6.2).
     - ``test=latency``: each reset while idle and gated, then traffic in
       the first cycle after it. ``test=core_reset`` and ``test=pcie_reset``:
       each reset in mid-traffic. ``make check-xprop``: four-state simulation
       in which no control output is unknown after reset.
   * - 9
     - A store crosses the 4 KB limit, the write closes there and becomes
       eligible, and the store's last beat then faults, or a
       pcie_clk reset cuts the store off. Part of a rejected store has left.
     - high
     - A store is accepted or faulted as a whole. A write that closes inside
       a store is held until the store's last beat has passed the region
       check, and a faulted or cut-off store is trimmed (section 3.4).
     - ``test=faults``: a store crossing 128 beats that faults on its last
       beat. ``test=pcie_reset``: a store cut off after its write reached 128
       beats.
   * - 10
     - core_clk is reset with tags outstanding. Acks arriving after the reset
       mark reused tags done, and ``ingress_ready`` stays high until the
       reset state crosses.
     - high
     - The transport and send engines share ``core_rst_n``. Done bits are
       cleared at allocation, a stale ack is dropped and counted, and the
       core reset closes the ingress port and empties the FIFO through the
       FIFO reset handshake (section 6.2).
     - ``test=core_reset`` and ``test=pcie_reset``: each reset alone in
       mid-traffic, then a stale ack, a read, a command and a store in the
       first cycle after it.
   * - 11
     - Eight 16.72 um macros with four channels make a row of about 175 um,
       which does not fit from the centre of a 270 um core to its east edge.
       Two rows of four collide with the north band.
     - medium
     - The row stands flush with the east edge, east of the FIFO, the
       protection table and region_check, and starts about 115 um from the
       west edge at NUM_QP 48. Egress sits above its east end, and the read
       bus is budgeted at 178 um (section 9.2).
     - ``make ci-flow``: floorplan rules (overlap, halos, channel blockages)
       and placed timing of the paths from the macros. ``make
       path-classes`` on the routed block: the worst macro-to-register path
       has +139.2 ps of setup slack at the slow corner in run 36 (run
       record "Worst setup path of each class").
   * - 12
     - The register-to-register budget of 760 ps left out 80 ps of skew and
       the clock OCV, so a table read followed by an add and a bounds check
       sized to 600 ps fails by about 95 ps. The coarse enable budget left
       out clock-to-output, gate setup and uncertainty.
     - medium
     - Budgets restated as about 650 ps register to register, 505 ps after a
       macro read and 490 ps for a coarse enable, which is one register and a
       wire. The pick stays at 16 gate levels or fewer (section 7).
     - ``make path-classes``: routed timing at the slow corner with OCV and
       uncertainty. Worst setup slack by class in run 36: register to
       register +66.4 ps, macro to register +139.2 ps, coarse enable
       +389.6 ps, release pick +248.9 ps (run record "Worst setup path of
       each class").
   * - 13
     - The ingress carries at most 256 Gb/s at 1.0 GHz, 0.943 beats per
       core_clk cycle, so a write-only workload can never show 1.0 egress
       beats per core_clk cycle.
     - medium
     - Ingress is counted per pcie_clk cycle. Egress, releases and
       retirements are counted per core_clk cycle over windows in which work
       is waiting, each with its own run and window (section 11).
     - ``test=workload``, ``test=egress_rate``, ``test=release_rate`` and
       ``test=retire_rate``, one figure each.
   * - 14
     - Of 30 banned 0.33x cell types, only six have an allowed cell of the
       same width. NOR2xp33 needs the wider NOR2xp67, and 17 types have no
       stronger cell at all, so an in-place swap fails.
     - high
     - Banned instances counted by type in the first netlist, the rest
       remapped to allowed cells with incremental placement and local
       legalisation, whitespace kept from the 54% utilisation, and a trial
       ECO on a routed base database (section 12).
     - The trial ECO run, with its count of other changed instances against
       5% of the total. Not yet run.
   * - 15
     - Reads arrive on QP 1, one per store beat, during a 128-beat store.
       Each read closes the open write, and each write closed inside the
       store waits for its last beat, until every chunk is used and the
       block hangs.
     - high
     - A read is executed only at a store boundary, never inside a store.
       ``read_desc_ready`` is low only while a data store is still entering
       the region check, and each buffered read carries the count of stores
       ordered ahead of it. A store starts only with at least
       ``ceil(n / 8) + 2`` free chunks for the beat count ``n`` declared in
       its first beat (18 when none is given) and 2 free pool entries.
       Beats beyond the count are faulted and take no chunk (section 3.4).
     - ``test=long_store_reads``: reads posted on QP 1, one per store beat,
       during a 128-beat store, alone and appended to an open write.
       ``test=random +seed=7``: reads mixed with random stores.
   * - 16
     - A store that crosses the 128-beat limit faults on its last beat. The
       write closed inside it is dropped, and with it the earlier accepted
       stores that it held.
     - high
     - That write is trimmed back to its bytes before the faulted store and
       queued, or dropped with no record if it held none. A store cut off by
       a pcie_clk reset is trimmed the same way (section 3.4).
     - ``test=faults``: a store crossing the 128-beat limit inside an open
       write, faulting on its last beat.
   * - 17
     - A store with a partial first or last beat is merged, but its byte
       enables are lost after ingress, so the partial beats write wrong bytes.
     - high
     - A store's enabled bytes must be one contiguous run, else fault code 5.
       A store is appended only when the write ends on the last lane of a
       beat and the store starts at lane 0 of the next. Otherwise it starts a
       write whose descriptor carries the lane of its first byte, and lanes
       at egress follow the local address (section 3.4).
     - ``test=faults`` (each fault code, code 5 included),
       ``test=ordering`` (stores with partial first and last beats) and
       ``test=random +seed=7`` (faulty stores of every code).
   * - 18
     - A store with the fence flag is merged into the open write that it
       must wait for.
     - high
     - A fenced store closes the open write of its QP and starts a new write
       that carries the fence bit (section 3.4).
     - ``test=ordering``: a fenced store behind an open write of its QP.
   * - 19
     - One-beat stores arrive every cycle with a read every eighth cycle. A
       store's first beat or a read wins every store boundary, so QP 5's idle
       close never runs, and while pending it holds the only close slot, so
       no shortage close can load until stores stall at 18 free chunks.
     - medium
     - A pending close goes ahead of the next store's first beat, a shortage
       close takes the slot from a waiting idle close, and the idle scanner
       holds a hit until its close can load. An idle close is then queued
       within NUM_QP + 2 cycles of its time-out when nothing competes
       (section 3.4).
     - ``test=workload`` (ingress rate with the fix) and ``test=idle_close``:
       one QP's write goes idle under back-to-back one-beat stores of other
       QPs with a read every fourth or eighth cycle, at idle_timeout 16, 64
       and 200, and must reach egress within the bound of the Rance-RWE
       interface, section 4.1.
   * - 20
     - Shortage closes are documented as one per cycle, but the close slot
       reloads only in the cycle after a close is taken.
     - low
     - The documents state at most one close every two cycles, with a store
       admitted in between. The watermark does not depend on the rate.
     - None needed beyond the documents.
   * - 21
     - 128-beat stores with ``egress_ready`` low leave 16 free chunks, and the
       next long store waits for admission while ``read_desc_ready`` is low,
       so a read waits far longer than the documented 140 cycles.
     - low
     - The interface lists the admission wait among the reasons that
       ``read_desc_ready`` is low, and limits the 140-cycle figure to a store
       admitted at once. The wait always rests on something outside the
       block.
     - None needed beyond the documents.
   * - 22
     - The interface ordered a read behind a store that had entered the core
       domain "by then", which disagrees with the specification at the edge
       where both happen.
     - low
     - Both now say "before the edge at which the read was taken".
     - None needed beyond the documents.
   * - 23
     - A later beat of a data store with header bit 32 set runs as a
       configuration command. As a last beat it queues a held write on the
       next store's QP or leaks its chunks, and three leaks hang the block.
     - medium
     - Whether a store is a configuration store is taken from its first
       beat, and bit 32 is part of the contiguity check, so such a beat
       faults the store with code 6 and makes no table access (interface,
       section 4.3).
     - ``test=config_bit32``: a data store with bit 32 set, and a
       configuration store with it clear, on a middle and on the last beat,
       each beat shaped as a table write. Every store faults with code 6, and
       the entries read back and used afterwards are unchanged.
   * - 24
     - The protection table and QP contexts power up with any content, and
       a core reset does not clear them. A store to a page never configured
       could pass the check if the macro held a set valid bit, and a store
       that continues a write open before a core reset could join it.
     - high
     - None needed in the RTL. An entry is valid only when its mark flop,
       cleared by reset, and its valid bit are both set, so such a store
       faults with code 1. Open writes are held in per-QP flops, and the
       working context and write-back registers are used only behind valid
       flops that reset clears, so the store starts a new write. Shown by
       reading the RTL, and stated in the specification, section 6.2,
       Resets.
     - ``test=random_macros``: every macro starts from random content
       (``+macro_seed``). Stores and entry read-backs on unconfigured pages
       at power-up and after a core reset, the first store of every QP over
       a random context, and a core reset in mid-traffic followed by a
       store contiguous to the write that it ended.
   * - 25
     - ``pcie_rst_n`` and ``core_rst_n`` reached the ingress side through an
       asynchronous clear, so ``ingress_ready`` fell anywhere in a pcie_clk
       cycle, inside the PCIe controller's setup window. The FIFO read side
       reset asserted asynchronously into core_clk flops with synchronous
       resets, so read pointer bits could clear at different edges, and a
       one-sided reset made a Gray pointer jump while the other side read
       it, so a stale beat could be read.
     - high
     - ``pcie_rst_n`` is sampled on pcie_clk, and ``ingress_ready`` is a
       flop that falls before or with the write side's reset. An ingress
       reset keeps the FIFO pointers, delivers every beat taken, and ends a
       store left open with a cut word in the FIFO. A core reset empties the
       FIFO by a handshake through a synchroniser in each domain, which
       clears each pointer only while the other side is held, and opens the
       port only after the read side has left reset (specification,
       section 6.2, Resets, and interface, section 6, Resets).
     - ``test=reset_phases``: each reset asserted at eight phases of the
       other clock while a 40-beat store streams in. It checks that
       ``ingress_ready`` changes only at pcie_clk edges and keeps the edge
       counts of the interface, section 6, that every beat taken is
       delivered in order with a cut store trimmed, and that a beat and a
       read offered from the first cycle after the reset are taken in time.
       The crossings check of the sign-off command needs a layout and was
       not run on this structure.
   * - 26
     - A configuration store of three beats whose first beat declares a
       count of 1: write reg 0 = 100, write reg 0 = 200, read reg 0. The
       interface faulted any store with more beats than its count with
       code 7. The RTL checks the count and the 128-beat limit only for data
       stores, so every command acts, the read-back shows 200 and no kind 3
       record leaves. A 129-beat configuration store is not faulted either.
     - medium
     - The RTL is kept. The beat count field, the 128-beat limit and code 7
       apply to data stores only. A configuration store can have any
       number of beats, each acted on as its own command, and faults only
       with code 6 or 8. One longer than 128 beats is not faulted, and the
       length of a kind 3 record for it stops at 8191 (interface, sections
       3.2, Stores, 4.3, Faults, and 5, Configuration).
     - ``test=faults``, ``check_config_counts``: the three-beat store
       above reads back 200, and a 129-beat configuration store declared
       as 129 writes entries 129 to 255 and the register, whose read-back
       in beat 129 shows 300. No kind 3 record leaves and ``faults`` is
       unchanged. Fails on a copy of the RTL that applies the count and the
       128-beat limit to configuration stores (run record "Runs for review
       findings 26, 28 and 29").
   * - 27
     - A core reset while the PCIe controller is inside a store (beats 1
       and 2 of 4 taken). The port closes and reopens as it does for
       back-pressure, and only the transport and send engines were required
       to see ``core_rst_n``. A controller that resumes with beat 3 has it
       taken as a first beat, so beats 3 and 4 leave as a valid RDMA write
       of part of a PCIe write.
     - medium
     - The PCIe controller must learn of a core reset, by sharing
       ``core_rst_n`` or by a signal of the top. It must then end its store
       in flight and send the next store from its first beat, because the
       block ends that store and takes the next beat as a first beat
       (interface, section 6, Resets). The integration notes, section 3,
       Resets, give the same rule to the top.
     - ``test=core_reset`` and ``test=reset_phases``: a core reset in
       mid-store, with the next store sent from its first beat in the first
       cycle after ``ingress_ready`` rises. A controller that resumes its
       store instead is outside the block and has no run.
   * - 28
     - Power-up with both reset pins low from time 0. The ``ingress_ready``
       flop has no reset of its own and is loaded from ``pcie_stop``, which
       is unknown until the second pcie_clk edge. ``ingress_ready`` is
       therefore unknown up to and including edge 3, and in silicon can
       power up high while the ingress domain is in reset. The interface
       gave ``ingress_ready`` only at pin changes.
     - low
     - The RTL is kept, because an asynchronous clear of the flop would let
       ``ingress_ready`` fall inside a pcie_clk cycle. A power-up row gives
       ``ingress_ready`` as unknown up to and including the third pcie_clk
       edge with ``pcie_rst_n`` low and low after it, and the PCIe
       controller must hold ``ingress_valid`` low until then (interface,
       section 6, Resets).
     - Every bench run, from its power-up: ``ingress_ready`` must be 0 at
       each falling pcie_clk edge from the third rising edge on while both
       resets are low. ``make check-xprop`` requires it to be known there.
       Fails on a copy of the RTL whose port closes three edges late (run
       record "Runs for review findings 26, 28 and 29").
   * - 29
     - The interface gave ``core_rst_n`` no minimum width. It is an
       asynchronous clear of the three ``reset_sync`` flops, and the kit's
       DFFASRHQNx1 needs 28 to 321 ps on RESETN at the slow corner, by
       slew. A runt pulse that clears the first flop and not the third gives
       ``core_rst`` for one cycle, two edges late. The gate enable registers
       take it one edge later still, so a gated unit sees no reset edge
       (the case of finding 8).
     - low
     - ``core_rst_n`` must be low for at least two core_clk cycles
       (1.887 ns), far above the cell figure. ``core_rst`` is then high at
       four or more edges, and every gated unit sees at least three reset
       edges after its enable register has taken ``core_rst``.
       ``pcie_rst_n`` keeps its two pcie_clk cycles, because it is sampled
       and clears no flop (interface, section 6, Resets, derived in the
       specification, section 6.2, Resets).
     - ``test=core_reset``, ``check_minimum_core_resets``: pulses of
       exactly two core_clk cycles at eight phases of the core_clk edge,
       with every gate closed or with the units busy. Registers, table,
       open write, queues, held records and read credits must be as after
       power-on, and traffic must run. Fails on a copy of the RTL whose
       check gate opens for a reset only from its fifth edge (run record
       "Runs for review findings 26, 28 and 29"). The runt pulse itself,
       shorter than the cell's figure, cannot be shown in RTL simulation,
       and no check of the project holds the pin's low time, which is a
       rule for the top.
   * - 30
     - The interface still said that a new store waits until 18 chunks are
       free, so a testbench built from it would hold a one-beat store with
       a count of 1 at 10 free chunks, which the RTL admits (it needs 3).
       Finding 15's fix also gave 18 chunks.
     - low
     - ``ceil(n / 8) + 2`` free chunks for a declared count ``n``, and 18
       without one (interface, section 7, Where requests meet). Finding
       15's fix names the declared count.
     - None needed beyond the documents.
   * - 31
     - The specification listed among the crossings the reset state of each
       domain and an idle status used for gating. No idle status crosses,
       the pcie reset no longer crosses, and the handshake signals
       (``flush_request``, ``write_reset`` and ``fifo_core_rst``) were
       missing. The reset comments of both mode constraints, finding 10's
       fix and the units table still described the reset before the change.
     - low
     - The crossings are listed in a table with their synchronisers, as the
       sign-off configuration gives them (specification, section 6.1,
       Clocks and modes). The reset comments of both mode constraints,
       finding 10's fix and the units table (specification, section 3.1,
       Units) now follow section 6.2, Resets.
     - The clock-domain crossing check of the sign-off command takes the
       same crossings. It needs a layout and was not run on this structure.
   * - 32
     - The specification said that a FIFO entry stores 353 bits of a beat,
       while the cut flag lies in FIFO bit 353, so 354 bits are stored.
     - low
     - 354 bits, the cut flag included (specification, sections 3.3, Store
       path, and 4, Memories), as section 6.2, Resets, gives.
     - None needed beyond the documents.
   * - 33
     - The cleanup of buffers left without loads visited the old scan nets
       sorted by their object handles, which follow memory addresses. When
       it removed two or more, the hold and repair buffers made next took
       object ids in an order that changed from run to run, so a clean
       rebuild would no longer give the same DEF.
     - medium
     - The nets are visited in the order in which the stitching met them
       (specification, section 6.3, Scan).
     - Two clock tree runs from one placed database gave the same DEF
       sha256 (run 44). The clean ``make signoff`` of release 1.1 compares
       its DEFs with those of the release runs.
   * - 34
     - The clock tree stage's content stamp did not hold the new chain
       script, so a change to that script alone left the old chains in the
       routed block.
     - medium
     - The stamp holds the chain script.
     - Run record "Clock tree stage stamp and the stitching script": a
       content change of the script starts the stage again, a new date
       alone does not, and the fault copy without the script in the stamp
       (``tests/cases/faults/cts_stamp_without_stitch.patch``) leaves the
       stage as it was.
   * - 35
     - The continuous integration flow ends at placement, before the chains
       are stitched again, so a broken or unbalanced chain of the shipped
       layout would first be seen by ``make signoff``.
     - low
     - The clock tree and finish stages check the chains of their DEF (every
       scan flop on a chain, each chain from its ``scan_in`` to its
       ``scan_out`` in one clock, balance) and stop on a fault. The scan
       shift check takes the routed netlist by default once it exists.
     - ``make check-chains-bad-case`` (one scan input taken off its net
       fails). Scan shift through every chain of the routed netlist,
       ``make check-scan-shift``, in ``make signoff``.
   * - 36
     - The specification cited a run record that did not exist yet, the
       link measurement skipped a link that it could not time without a
       count, and both sign-off configurations still gave the scan ports as
       stitched by location only.
     - low
     - Run record "Scan chain hold by clock leaf" (run 42). The measurement
       stops on a link without a hold check. The configurations give both
       stitching steps.
     - ``make scan-hold`` on runs 42 and 44, which timed all 20,586 links.
   * - 37
     - Both tops of the views comparison were timed without the
       specification's 5% derates, which the model keeps in its checks.
       With the derates in both tops the view was optimistic at 43
       ``read_desc_data`` hold ports by up to 6.7 ps (base, typical), and
       at ``scan_in[6]`` by 1.1 to 1.3 ps.
     - high
     - Both tops take the derate lines of the mode's SDC. The cause was the
       model's lumped input load, into which the top's BUFx4 driver is
       slower than into the routed net, so the view's data arrived late. The
       views session measures that driver delay difference per input and
       adds it to the input's hold checks. Worst view optimism is now
       0.50 ps (ECO, ``read_desc_data[13]``).
     - ``make views-timing`` on both databases, run record "Hand-off views
       against the flat block".
   * - 38
     - ``core_rst_n`` falling takes ``read_desc_ready``, ``ack_ready``,
       ``egress_valid`` and ``completion_valid`` low through the
       synchroniser's asynchronous clear. Neither top timed that path,
       because clear arcs are off by default, and the view had no such arc.
     - medium
     - The views carry the ``core_rst_n`` to output arcs of a second model
       written with clear arcs on, and the comparison times each reset to
       output pair with clear arcs on (class ``reset_output``). The view is
       0.41 to 0.91 ps pessimistic there. In shift mode the pairs read about
       -3.5 ns from the shift constraints' 4 ns output delay against the
       943 ps reset bound, and are not judged.
     - ``make views-timing``, class ``reset_output``.
   * - 39
     - ``scan_en`` has no arc in the view and was left out of the
       comparison by name, though the limits give the scan ports a budget.
     - low
     - Both modes hold ``scan_en`` by case analysis, so the block's own
       sign-off does not time it either. The comparison script and the
       integration notes, section 5, give that reason, and the notes
       require ``scan_en`` to be static through shift and settled before
       any capture.
     - None. No run times ``scan_en``.
   * - 40
     - Every clock gate held open through the idle window, with its enable
       steady at 1. The idle check failed only an enable that toggled and
       passed this case, and the gating check counts the flops of such a
       gate as gated.
     - medium
     - The gating check writes the flops of each gate, and the idle check
       needs 85% of the flops behind gates that stay closed in the idle
       run's activity. Both databases have all 367 gates closed, 99.5% of
       the flops stopped.
     - ``make check-idle-power`` in ``make signoff``, and
       ``make check-idle-power-bad-case`` with every gate held open.
   * - 41
     - The bad-case targets of the idle power, gating and views timing
       checks failed when their check failed, for any reason, and so showed
       neither that the check ran nor why it failed.
     - low
     - Each passes only when its check fails with the message of the fault
       it holds (a toggling enable, gates held open, a high idle power, a
       low gated share, an optimistic port).
     - ``make check-idle-power-bad-case``, ``make check-clock-gating-bad-case``,
       ``make views-timing-corner-bad-case`` and
       ``make views-timing-spef-bad-case``.
   * - 42
     - The testbench's page map breaks at 96 QPs. It overwrites pages 64 to
       72 with fault and alias regions and writes only pages 0 to 72, so
       stores to pages 73 to 95 fault, only one QP above 63 carries traffic,
       and code 4 is never produced.
     - high
     - The page map is derived from NUM_QP. Special pages start at the
       larger of 64 and NUM_QP, so the base's stimulus is unchanged, the
       code-4 region names a QP at or above NUM_QP, and every page that a
       store uses is written. The workload spreads over every QP.
     - ``test=faults`` needs every fault code at the completion port, and
       ``test=spread`` a retired write on every QP, QPs 64 and 95 included
       (run 62).
   * - 43
     - Short stores cycling over 96 QPs, none contiguous with its QP's open
       write. With 64 chunks at most 62 writes are open, so about a third of
       the stores need a shortage close, each in a close cycle of its own,
       and ingress falls under one beat per cycle (0.879 measured).
     - high
     - The derivative divides the 16 KB into 128 chunks of 4 beats
       (``CHUNK_BEATS`` 4 in the wrapper), with admission at 34 chunks and
       the watermark at 44 (specification, sections 3.4 and 4). The rate
       rose to 0.963, still under 1.0: 96 one-chunk open writes hold the
       free count under the watermark, and its closes take C1 cycles. The
       derivative then raises a shortage only while a first beat waits for
       chunks as well (``SHORTAGE_WAIT``, specification, section 3.4), which
       gave 1.000.
     - ``bench_spread_ingress_beats_per_cycle`` from run
       ``test=long_store_reads,spread`` (runs 59, 61, 62 and 67).
   * - 44
     - The plan's rule of 16 gate levels rejects a 96-way pick whose select
       fans out to 96 registers, and gives no measured figure.
     - medium
     - The release_pick class is measured on the placed derivative. Above
       64 QPs the pick works in three groups of 32, proved equal to the flat
       pick (specification, section 7.1).
     - ``make pick-proof`` and its bad case, and the class at placement,
       clock tree and routing of runs 58, 60 and 62.
   * - 45
     - The plan's 96,000 placed cells rest on an early netlist on the
       installed kit, and the ceiling of 192,000 allows 3.4 times the
       expected synthesized count.
     - medium
     - The planned size is taken from the first synthesis on the updated
       kit (87,470 cells) and corrected to about 101,500 placed cells
       (specification, section 15.3). The ceiling stays at twice the plan's
       figure.
     - Run 57 (synthesis) and run 62 (102,772 placed cells).
   * - 46
     - Lesser points: the context row is about 157 um with its channels,
       at most 61 writes can be open with 64 chunks, a third flow makes a
       serial ``make signoff`` about 4.5 hours, and the fan-out of
       ``egress_ready`` into the eligibility bits doubles.
     - low
     - The row is 157.2 um (section 15.5). The admission rule of the RTL
       leaves 62 open writes. ``make signoff`` runs the derivative in a
       lane of its own beside the base. The ``egress_ready`` path is the
       thinnest input after the clock tree (+1.0 ps in run 62) and is
       timed by the sign-off.
     - Run 62 and its sign-off.
   * - 47
     - Egress reads a write's next chunk from the chain only when it loads
       the next beat's request. ``egress_ready`` held low after the last
       beat of a chunk that is not the write's last lets the chunk return
       to the free list, a new write take it and rewrite its chain entry,
       and the first write then goes on in the new write's chunks.
     - high
     - The derivative reads the chain entry as the chunk's last beat is
       taken (``CHAIN_AT_TAKE``, specification, section 4). Release 1.3
       set it in both delivered databases of the base by a functional ECO
       (findings 48 to 51, specification, section 16), and from release 1.4
       the base's RTL sets it.
     - ``test=egress_hold`` in run ``test=ordering,egress_hold``, which
       fails on release 1.2's base and passes on the derivative, on the
       patched RTL and netlists of release 1.3 and on the RTL of release
       1.4.
   * - 48
     - The full fan-in cone of ``request_chunk``, cut only at registers,
       ports and macro pins, holds the 64-way chain select over the 384
       chain flops, the ``rd_stall`` compares and the ``start_chunk``
       select. Copied whole, several hundred cells are removed and placed
       again, the chain flop outputs are routed again, and load lands on
       the pending-queue read path, the base's worst macro-to-register end.
     - medium
     - The cone is counted first: 530 cells in the synthesized netlist,
       586 and 599 in the routed databases. No net carries the chain
       select output or ``start_chunk``, so the patch drives the old
       enable and ``continue_op`` pins of the logic that only
       ``request_chunk`` reads, from nets that the equivalence tool proves
       (specification, section 16.2). It adds five cells and removes none.
     - ``make chain-fix-changes``, ``make chain-fix-match-base`` and
       ``chain-fix-match-kit``, ``make chain-fix-equiv-base`` and
       ``chain-fix-equiv-kit``, the equiv and rtl checks and setup at
       sign-off of both levels (runs 84 to 89).
   * - 49
     - A frozen ``layers`` entry naming the lower grid layers fails on the
       first net that the ECO routes again, since signals share M1, M2 and
       M5 to M7 with the grid.
     - medium
     - The frozen tables keep M8, M9 and V8 only. The lower grid is left to
       LVS, the grid check and IR drop.
     - The frozen check of ``rance_rwe`` and ``rance_rwe_eco`` (runs 88
       and 89).
   * - 50
     - A bound on added cells equal to the bare patch fails a correct ECO
       whose hold, slew or antenna repair adds cells, and a bound on removed
       cells from the synthesized cone misses the repair buffers of the
       routed cone.
     - medium
     - Both goals come from the trials on each database: no cell removed,
       and at most the five patch cells plus one hold buffer for each of
       the six data pins of ``request_chunk`` added. The stage fails on any
       added slew or capacitance miss.
     - Trial runs 85 and 86, and the goals check of both levels (runs 88
       and 89).
   * - 51
     - Lesser points: the frozen clock tree compares clock cells and sinks,
       not scan pins, so a patch that loses a scan path passes it; the
       frozen check compares with whatever make rebuilt; release 1.2's
       configurations kept as levels would never pass again.
     - low
     - The scan shift simulation runs through every chain of both patched
       netlists. ``make chain-fix-starts`` compares both start DEFs with
       release 1.2's sha256 before any use. The levels keep their names and
       judge the delivered databases; release 1.2's configurations stay in
       its commit, 8415f40.
     - ``make check-scan-shift`` on both patched netlists,
       ``make chain-fix-starts`` in ``make signoff`` (runs 87 to 89), and
       its bad case ``make chain-fix-starts-bad-case``.
