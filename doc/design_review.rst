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
       core reset reaches the pcie_clk side asynchronously (section 6.2).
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
       and placed timing of the paths from the macros. Routed timing of the
       beat buffer read paths does not exist yet, because it needs a routed
       run.
   * - 12
     - The register-to-register budget of 760 ps left out 80 ps of skew and
       the clock OCV, so a table read followed by an add and a bounds check
       sized to 600 ps fails by about 95 ps. The coarse enable budget left
       out clock-to-output, gate setup and uncertainty.
     - medium
     - Budgets restated as about 650 ps register to register, 505 ps after a
       macro read and 490 ps for a coarse enable, which is one register and a
       wire. The pick stays at 16 gate levels or fewer (section 7).
     - Routed timing at the slow corner with OCV and uncertainty, with the
       worst path of each class recorded with the runs. Not yet run, because
       it needs a routed run.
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
       ordered ahead of it. A store starts only with at least 18 free chunks
       and 2 free pool entries, enough for a whole 128-beat store
       (section 3.4).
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
