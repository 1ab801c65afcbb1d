.. ---------------------------------------------------------------------------
.. specification.rst    Design, floorplan and clocking of Rance-RWE
.. ---------------------------------------------------------------------------

=============================
Rance-RWE specification
=============================

1 Design
========

Rance-RWE converts posted writes (stores) from the PCIe controller into RDMA
writes and orders them, with read descriptors from the send engine, for the
transport engine of a storage HCA port. Every store is checked against a table
of 256 pinned regions. Contiguous stores of one queue pair (QP) are merged
into writes of up to 4 KB, staged in a 16 KB beat buffer, and released in
per-QP order. Transport acks mark operations done, and operations retire in
order per QP as completion records. The HCA holds two copies, one per
200 Gb/s port, so the block is hardened once and handed over as a LEF and
Liberty view with a fixed pin order.

The block is one flat level, ``rance_rwe``, on ASAP7. Its main figures are
given in the table below.

.. table:: Main figures

   =============================== ==========================================
   Item                            Value
   =============================== ==========================================
   core_clk                        1.06 GHz (943.396 ps)
   pcie_clk                        1.0 GHz, asynchronous to core_clk
   Scan shift clock                100 MHz on both clock ports
   SRAM macros                     21 (23 at NUM_QP above 64)
   Cells after synthesis           63,275 at NUM_QP 48 (section 5)
   Queue pairs (NUM_QP)            48, accepted range 48 to 96
   Operation tags                  256, shared by every QP
   Read credits                    16
   Throughput                      one 256-bit beat per cycle each way, one
                                   release and one retirement per cycle
   Store to egress latency         at most 20 core_clk cycles (section 3.6)
   Signal layers                   M1 to M7, power on M8 and M9
   =============================== ==========================================

What is seen at the ports, with every format and ordering rule, is defined in
the Rance-RWE interface document. This specification does not repeat those
rules and never overrides them.

2 Interfaces
============

Each interface uses valid/ready on one clock and has its pins on one edge.
The port budgets in the table below are counted from the mean clock arrival
at the port registers and apply to inputs and outputs alike, the ready signal
included. Every port is driven by BUFx4_ASAP7_75t_R and loaded with 10 fF, and
the minimum external delay is 0 ps.

.. table:: Interfaces

   ==================== ========== ======= ======================== ===========
   Interface            Clock      Edge    Width                    Budget
   ==================== ========== ======= ======================== ===========
   ingress\_            pcie_clk   west    256 data, 32 enables,    450 ps
                                           64 header, last
   read_desc\_          core_clk   north   128                      470 ps
   egress\_             core_clk   east    128 descriptor, 256 data 380 ps
   ack\_                core_clk   east    64                       380 ps
   completion\_         core_clk   north   128                      420 ps
   clocks, resets       both       south   4                        none
   scan                 both       south   1 enable, 16 in, 16 out  40% of the
                                                                    shift period
   ==================== ========== ======= ======================== ===========

3 Units and pipeline
====================

3.1 Units
---------

The block is built from the units below, one module per file. SRAMs, clock
gates and synchronisers sit behind wrapper modules (``sram_*``,
``clock_gate``, ``sync_2ff`` and ``reset_sync``).

.. table:: Units

   ============== ======== =================================================== ======================
   Unit           Clock    Function                                            Memories
   ============== ======== =================================================== ======================
   ingress_fifo   both     port register, two-clock FIFO of 64 entries of      6 x fakeregfile_64x64
                           384 bits, Gray pointers, cut tokens
   region_check   core     protection table lookup, checks, remote address,    1 x fakeram_256x128
                           fault records, configuration decode
   config_regs    core     registers, table writes and read-back records       none
   converter      core     per-QP open writes, merge and close, trims, read    2 x fakeram7_64x256
                           descriptor intake, descriptor enqueue
   beat_buffer    core     512 beats in two banks, chunk free list and chains  8 x fakeram_256x64
   pending_queue  core     pool of 256 entries, per-QP lists, staging buffer   2 x fakeram_256x64
   release_pick   core     per-QP eligibility, one-cycle pick, read credits    none
   egress         core     descriptor and beat formation, chunk free           none
   scoreboard     core     tag records, done bits, ack decode, retirement      2 x fakeram7_256x32
   completion_mux core     one record per cycle from four sources              none
   clock_reset    both     reset synchronisers, FIFO reset handshake, unit     none
                           clock gates
   ============== ======== =================================================== ======================

3.2 Internal handshakes
-----------------------

Every internal stream is valid/ready, and a stage holds while its consumer is
not ready. The streams between units are listed in the table below.

.. table:: Internal streams

   ====================== ============== ============== ==============================================
   Stream                 From           To             Content
   ====================== ============== ============== ==============================================
   ``in_*``               ingress_fifo   region_check   beat, byte enables, header, last, cut token
   ``chk_*``              region_check   converter      beat, enabled lane range, QP, remote address
                                                        of lane 0, rkey, page and beat address,
                                                        flags, first, last, fault code, cut token,
                                                        chunks for the declared beat count
   ``fault_*``            region_check   completion_mux kind 3 records
   ``cfg_*``              region_check   config_regs    register commands, and table read-backs with
                                                        the entry half already read
   ``readback_*``         config_regs    completion_mux kind 4 records
   ``bb_wr_*``            converter      beat_buffer    beat writes by chunk and beat
   chunk allocation       converter      beat_buffer    allocate, chain link, free after a trim
   ``enq_*``              converter      pending_queue  internal descriptor, with the free pool count
                                                        returned
   ``reject_*``           converter      completion_mux kind 5 records
   ``candidate_*``        pending_queue  release_pick   per-QP candidates, answered by the registered
                                                        grant
   ``issue_*``            pending_queue  egress,        released operation with its tag
                                         scoreboard
   ``rd_next_*``          egress         beat_buffer    beat read, taken unless ``rd_stall``, data two
                                                        cycles later
   ``eg_free_*``          egress         beat_buffer    chunk freed after its last beat
   ``sent_*``             egress         scoreboard     first beat taken at the port
   ``retire_*``           scoreboard     completion_mux kind 1 and 2 records
   ====================== ============== ============== ==============================================

The internal descriptor has the egress descriptor's layout, except that the
tag field of a write carries the write's first chunk. The pending queue
assigns the tag (the entry number), and egress rebuilds the port descriptor
with the tag and clears bits 127:125. The converter takes read descriptors
from the ``read_desc_`` port, and the ack port feeds the scoreboard.

3.3 Store path
--------------

A beat is registered at the west port and written into the FIFO on the next
pcie_clk edge, together with its Gray write pointer. Each FIFO entry stores
354 bits: the 353 of the beat (data, byte enables, header and last) and the
cut flag in bit 353 (section 6.2). Header bits 63:41 and 4:2 are never read,
and the other 30 bits of the entry are written as 0. On the core side a read starts as soon as the
synchronised write pointer shows an entry, and the register file's read data
is itself the stream to region_check. A read that region_check does not take
is made again at the same address in the next cycle. Region_check runs in
three stages:

- S1 registers the beat. At the same edge the protection table samples the
  page, taken straight from the register file's read data.
- S2 registers the table data, with the byte-enable results. The macro output
  goes straight into this register, to keep the adder off the macro read
  path.
- S3 makes the checks, forms the remote address (base plus offset), and
  registers the result to the converter. A skid register behind it takes the
  converter's ready, so that ready reaches no further back than S3.

Each of the 256 entries has a valid flop, cleared by reset, because reset does
not clear the SRAM. A configuration table write takes the macro's port at the
edge its command enters S1, after every earlier beat has read the table and
before any later one, so it costs no cycle. A beat held in S1 reads the table
again, since the macro output lasts one cycle. Store-level faults are gathered
over the store, and the kind 3 record leaves after its last beat.

Whether a store goes to the configuration page is taken from its first beat
as it enters S1, and every later beat of the store follows it in the table
access, the read port's ``rc_open`` flag and the routing at S3. A later beat
whose header bit 32 differs from the first is therefore still a data beat of
a data store, or no command in a configuration store. It does no table
write, and the checks fault it with code 6, because bit 32 is compared as
part of the beat address. The beat count and the 128-beat limit are checked
only on the data branch of S2, so a configuration store of any length is a
run of commands, and it can fault only with code 6 or 8.

The converter runs in three stages. C1 picks an op and starts the context
read for its QP from the macro that holds its current copy, C2 registers the
data and chooses the forwarding, and M makes the merge and close decision,
updates the working context, writes the beat into the beat buffer and pushes
descriptors into a four-entry output FIFO towards the pending queue. The beats
of a store in progress go first. At a store boundary the converter takes, in
this order of priority, the oldest buffered read once no store is counted
ahead of it, a waiting shortage or idle close, and the next store's first
beat. A waiting close can also go beside a middle beat of a store on another
QP, in the context read that the beat does not need (section 3.4).

3.4 Merge, close and trim
-------------------------

Stores merge into writes as the Rance-RWE interface, section 4.1, defines. The
rules below are the internal ones that keep that behaviour within the beat
buffer and the pool, and each answers a failing case of the design review.

- A store's enabled bytes must form one contiguous run, which the PCIe
  controller ensures by splitting a write with gaps. A store that breaks this
  is faulted with code 5.
- A store is appended to its QP's open write only when the write ends on the
  last lane of a beat and the store starts at lane 0 of the next beat.
  Otherwise it starts its own write, whose descriptor carries the lane of its
  first byte. Lanes are kept as stored, so a byte's lane at egress is its
  local address modulo 32.
- A store with the fence flag closes the open write of its QP and starts a new
  write, which carries the fence bit.
- A read descriptor is ordered at its port handshake and executed only at a
  store boundary, where it closes its QP's open write, which is queued ahead
  of it. The read admission rules are given below.
- A store starts (its first beat is taken into C1) only with at least
  ``ceil(n / CHUNK_BEATS) + 2`` free chunks and 2 free pool entries, where
  ``n`` is the beat count declared in its first beat's header (128 when the
  field is 0 or above 128) and ``CHUNK_BEATS`` is the chunk size (section 4).
  The beats still in C2 and M, the chunk taken at the last edge
  and the descriptors still in the output FIFO are counted as taken. Only
  the store in flight allocates chunks, so a started store never waits for
  one. A close that finds the pool empty waits for a retirement, which never
  depends on the store.
- Region_check faults a data store with code 7 at its first beat beyond the
  declared count, or beyond 128 beats, so that such a beat and every later
  one reaches the converter faulted and takes no chunk.
- While fewer than ``SHORTAGE_MARK`` chunks are free (derived below), open
  writes close at store boundaries or beside middle beats, at most one
  every two cycles. The admission rule above is unchanged by a shortage.
  The NUM_QP 96 derivative (``SHORTAGE_WAIT`` set) raises a shortage only
  while, as well, a store's first beat waits at C1 for its chunks (see
  below).
- An idle write closes no earlier than ``idle_timeout`` core cycles after its
  QP's last store beat reached M. The converter keeps a 17-bit time stamp per
  QP and visits one QP per cycle. The bound on the close is derived at the
  end of this section.
- A write that closes inside a store is held in the converter until the
  store's last beat has passed the region check, and only then takes its
  pool entry.
- A faulted store is trimmed from its open write, which keeps the bytes of
  earlier accepted stores. A write that closed inside the faulted store is
  trimmed back to its bytes before that store and queued, or dropped with no
  record if it held none. Its chunks beyond the trim point are freed.
- A store cut off by a pcie_clk reset arrives at the converter as a cut token
  and is trimmed in the same way, without a completion.

A write starts in a fresh chunk, and beat k of a write lies at beat
k mod ``CHUNK_BEATS`` of chunk k / ``CHUNK_BEATS`` of its chain. A store of
``n`` beats therefore takes at most ``ceil(n / CHUNK_BEATS)`` new chunks. When
it starts a write, that is its own count. When it is appended, the first
beats fill the open write's current chunk. When the write closes at 128 beats
after ``a`` of the store's beats, those beats take ``floor(a / CHUNK_BEATS)``
new chunks (128 is a multiple of the chunk size, so the current chunk has room
for ``a mod CHUNK_BEATS``), and the rest of the store starts a new write,
which takes ``ceil((n - a) / CHUNK_BEATS)``. Two more chunks are kept free
(``CHUNK_SPARE``), because M completes a beat only while ``chunk_alloc_ok``
is high, and the beat buffer offers its last free chunk only in every other
cycle (the offer register leaves out the chunk it offered in the cycle
before). The spare comes from the offer register alone, so it is 2 for every
chunk size. A 128-beat store, or one without a count, needs
``128 / CHUNK_BEATS + 2`` chunks.

M can push two descriptors in one cycle (a closing write and a read, for
example) into the four-entry output FIFO, which passes one per cycle to the
pending queue. M completes only when the FIFO has room for what its op can
push: two for a first or last beat and for a read, one for a trim, a close
and a middle beat with a close beside it, and none for another middle beat.
Otherwise C2 and M hold and C2 reads its context again.

The QP context is 256 bits per QP: the start page, beat address and lane, the
byte length, the beat count, the remote address of the first byte, the rkey,
the first and current chunk, the fence bit, and the length before the current
store, which a trim needs. Whether a QP has an open write is held in a flop
per QP, not in the context, because reset does not clear the macros and the
idle and shortage closes must find open writes without a read. A working
register holds the context of the QP of the last op. On a switch of QP, the
working context is written back into the macro that the read in that cycle
leaves free, and the QP's location flop is updated. An op at M whose QP
matches the working register uses it, and one that matches either of the last
two write-backs, which its C1 read could not yet see, uses that write-back
register.

Reads are admitted as follows. Region_check counts the data stores whose
first beat has entered S1 and has not yet been taken by the converter
(``rc_stores``, 0 to 4, because S1, S2, the skid register and ``chk_*`` each
hold at most one first beat). A read taken at edge E enters the two-entry read
buffer with that count, less one if a first beat is taken at E. Each first
beat that the converter takes later, admitted or skipped because it faulted,
lowers every nonzero count by one. The converter takes the oldest read only
when its count is 0 and no store is being admitted, and a store's first beat
may start only while the buffer is empty or the oldest read's count is
nonzero. A read taken at E therefore goes ahead of every store whose first
beat enters S1 at E or later, and behind every store whose first beat entered
S1 before E. A rejected read (QP not below NUM_QP) is turned into its kind 5
record as soon as the record register is free, and a store counted behind it
waits until then.

The port is driven as ``read_desc_ready = rb_ready_q & clock_on & ~core_rst &
~rc_open``. ``rb_ready_q`` is a flop that is high while the read buffer will
have room, and ``clock_on`` is the converter gate's enable register.
``rc_open`` is a region_check flop, set when a non-last beat of a data store
enters S1 and cleared when that store's last beat or cut token enters S1. The
port is therefore closed only while a data store is still arriving into S1,
from the cycle after its first beat enters S1 up to the cycle in which its
last beat enters, and never while stores wait in S2, the skid register, at
``chk_*`` or in the converter. Every store ordered ahead of a read has thus
had its last beat taken at ``ingress_`` before the read was taken. While the
store that closed the port is admitted at once, a read waits there for at
most the rest of that store, about 140 core_clk cycles for 128 beats. When
that store's first beat waits for free chunks or 2 free pool entries, its
later beats back up behind it, and the port stays closed until egress, acks
and the completion port let chunks and entries return. Reads offered on
every beat of a 128-beat store only wait in the buffer and never split it
(Rance-RWE design review, finding 15). The Rance-RWE interface, section 4.1, states the rule at the ports,
with the delay from an ingress handshake to S1 that section 3.6 counts.

The shortage watermark covers the chunks that ingress can use between the
choice of a shortage close and the return of that write's first chunk to the
free list. Those cycles are counted in the table below.

.. table:: Cycles from a shortage close to its first freed chunk

   ====================================================== ==========================
   Step                                                   Cycles
   ====================================================== ==========================
   Registered pick of the QP to close                     1
   Close loaded into the converter                        1
   C1, C2 and M                                           3
   Output FIFO and pending queue                          2
   Eligibility, pick and grant                            2
   Issue, beat buffer read and egress entry register      5
   Beats read out of the first chunk                      up to ``CHUNK_BEATS``
   Total                                                  14 to 14 + ``CHUNK_BEATS``
   ====================================================== ==========================

The window is counted at its longest, 22 cycles with 8-beat chunks and 18
with 4-beat chunks. Ingress brings at most 0.943 beats per cycle, so 21 or
17 beats arrive in it. If they come as one-beat stores of which about one in
three starts a new write on another QP, those writes take a fresh chunk
each (7 or 6). The other beats extend open writes on several QPs and fill
about ``ceil(b / CHUNK_BEATS) + 1`` chunks for ``b`` such beats (3 or 4). At
either chunk size about 10 chunks (``SHORTAGE_MARGIN``) are used before the
first close pays back, and the watermark is the admission figure of a
128-beat store plus that margin. The watermark must not fall below that
admission figure, because a store waiting for its chunks would then see no
shortage close and wait for idle closes. The mix of one store in three is an
estimate of the workload, not a measurement, and the watermark was not
swept. Only one-beat stores that each start a new write could use one chunk
per beat in that time, and the admission rule still holds those back.

At NUM_QP 96 every open write holds at least one chunk, so with a write
open on each QP, 96 one-chunk writes leave 32 of the 128 chunks free, under
the watermark of 44, for as long as stores keep every QP open. The
watermark rule then closes a write in every other cycle at store
boundaries, although each store needs only three free chunks, and a store
of one or two beats has no middle beat to carry the close, so the closes
take C1 cycles from first beats (0.963 beats per cycle in the spread case
of section 11, run 63). The derivative therefore sets the parameter
``SHORTAGE_WAIT`` of ``rance_rwe``: the shortage flop is set only while
fewer than ``SHORTAGE_MARK`` chunks are free and a first beat at C1 waits
because the free chunks are fewer than its admission figure. A first beat
that waits for the pool alone raises no shortage, since a close does not
free pool entries. The rule above still holds: a store waiting for its
chunks always raises the shortage, so it never waits for idle closes alone.
What is given up is the lead: closes start only once a store waits, so that
store waits at least the close window of the table above, plus two cycles
per further close needed. A 128-beat store needs 34 chunks, two more than
96 one-chunk writes leave free, so it may wait for one or two closes. In the
workload run no figure moved (section 11). The base keeps the watermark
rule alone (``SHORTAGE_WAIT`` off), and its netlist is unchanged.

The chunk size gives the figures in the table below, for the base block and
for the NUM_QP 96 derivative.

.. table:: Figures derived from the chunk size

   ========================================== =============== ===============
   Figure                                     rance_rwe       rance_rwe_qp96
   ========================================== =============== ===============
   ``CHUNK_BEATS``                            8               4
   Chunks                                     64              128
   Chunks of a 128-beat write                 16              32
   ``CHUNK_SPARE``                            2               2
   Admission of a store without a count       18              34
   Shortage close window, cycles              14 to 22        14 to 18
   ``SHORTAGE_MARGIN``                        10              10
   ``SHORTAGE_MARK``                          28              44
   Shortage raised by a waiting first beat    no              yes
                                              (watermark      (watermark and
                                              alone)          waiting store)
   Most open writes of one chunk              62              126
   ========================================== =============== ===============

Shortage and idle closes share one close slot ahead of C1. The QP to close
for a shortage is picked by a registered find-first over the open-write
flags, with a per-QP mask (``closing``) that keeps a QP out of the pick from
its close load until its next op reaches M. The slot is loaded again only in
the cycle after its close is taken, so shortage closes come at most one
every two cycles, with a waiting first beat admitted in between. One per
cycle would need a second slot, or the load decision inside the 48-bit
find-first, and the watermark above does not count on it. A shortage close
replaces a waiting idle close in the slot and clears that QP's mask, and the
scanner loads the idle close again on a later turn.

A close in the slot is taken at a store boundary as above, or beside a middle
beat (neither first nor last) of the store being admitted. M merges a middle
beat into the working register, which already holds the store's QP, so the
beat uses no context read and pushes no descriptor. C1 takes the close beside
such a beat when all of the following hold:

- the close is for another QP than the store being admitted (``adm_qp``),
  whose write closes only by the rules of its own stores;
- the close is not an idle close that is dropped in that cycle, because a
  store beat of its QP is in C2 or at M;
- the pool has at least three more free entries than the descriptors in the
  output FIFO and the closes in C2 and M beside beats.

C1 then reads the closing QP's context from the macro that its location flop
names, in place of the beat's read, and the close travels with the beat as a
side lane (a valid bit and the QP) through C2 to M. C2 chooses the
write-back forwarding for the QP that was read, so the side lane sees a
write-back of its QP exactly as an op does. At M the beat completes from the
working register, and the close forms its descriptor from the read context.
The descriptor is pushed into the first FIFO slot if the QP's open flag is
set, and at the same edge the open flag and the closing mask of the QP are
cleared.
A close beside a beat writes neither the working register, the write-back
registers, a macro nor a location flop. The context of a closed write is
never read again, because the next op of its QP finds the open flag clear and
a new write sets every context field. A close that does not meet the rules
above waits in the slot, at the latest for the next store boundary, where it
is taken as before.

The hazards of a close beside a beat, and how each is handled, are given in
the table below. X is the closing QP and S the store's QP.

.. table:: Hazards of a close beside a beat

   ============================================ ==================================================
   Case                                         Handling
   ============================================ ==================================================
   First beat or read of X enters C1 while the  The open flag read in C1 is one edge old. It is
   close of X is at M                           cleared on its way into C2 when a close of the
                                                same QP fires at M at that edge. An op of X
                                                cannot be in C2 then, because the store's last
                                                beat lies between the close and any op of X.
   X written back in the cycle of the side read The write goes to the other macro, as for any op,
   or the cycle after (the store's first beat   and C2 takes the context from the write-back
   at M switches the working register from X)   register that holds it.
   Later op of X and a write-back register      X is written back no later than the store's first
   that still shows X open                      beat at M, at least one cycle before any op of X
                                                can enter C1, so that op reads the macro and takes
                                                its open bit from the flag.
   X in the working register                    Cannot occur, because the working register holds
                                                S from the store's first beat on. An assertion in
                                                the RTL checks that the beat at M uses the working
                                                register and that X differs from S.
   Second close of X while one is in flight     The closing mask of X is set from the load until
                                                the close fires at M, and the idle scanner and
                                                shortage pick pass over masked QPs.
   Idle scan of X around the close              A close of X firing at M counts as an op of X at M
                                                and cancels a pending hit on X.
   Idle close of X while a store beat of X is   The close is dropped in that cycle and C1 takes it
   in C2 or at M                                neither beside a beat nor at a boundary.
   Pool empty or nearly so                      The close waits for the boundary, where it is
                                                taken without a pool test and waits in the output
                                                FIFO for a retirement, as before.
   Output FIFO                                  A middle beat pushes nothing, so the cycle pushes
                                                at most one descriptor. First and last beats,
                                                which can push two, never carry a close.
   Chunks                                       The close allocates and frees no chunk. Its
                                                write's chunks return through egress.
   Faulted, cut or trimmed store, write closed  A middle beat is taken only unfaulted and uncut,
   at 128 beats inside the store, fence         and a trim, a held write or a fence concerns only
                                                S, which a close beside a beat never is.
   ============================================ ==================================================

The idle scanner registers the open flag and time stamp of one QP per cycle
and compares them in the next. It stays on a QP whose close cannot be loaded
because the slot is busy, so that the close is delayed and not lost for a
whole turn. Because the held look-up is not read again, an op on that QP at
M, in the look-up cycle or later, cancels the hit, and a QP already masked
for a close is passed over.

A store beat of the QP that enters C1 in the compare cycle, or waits in C2
behind a stalled M, is still ahead of the close when C1 could take it. An
idle close is therefore dropped from the slot while a store beat of its QP
is in C2 or at M, since that beat merges into the write first and starts its
idle time again. The scanner loads the close again on a later turn. A
shortage close is never dropped.

The bound of the Rance-RWE interface, section 4.1, follows from these rules.
Counting cycles from the edge at which the QP's last store beat fires at M,
the time since that beat reaches ``idle_timeout`` in cycle ``idle_timeout``.
The scanner compares that QP at most NUM_QP - 1 cycles later and loads the
close at the end of that cycle. At a store boundary with no read to take, C1
takes it at the next edge, and M pushes the write into the output FIFO two
edges after that. The write is therefore queued at most NUM_QP + 2 cycles
after the timeout, 6 cycles inside the interface's NUM_QP + 8. None of these
steps depends on the chunk size, so only NUM_QP moves the bound. Every other
idle close loaded first holds the scanner until the slot is free again, which
takes 2 cycles when every cycle is a store boundary, and at most NUM_QP - 1
of them are met before the scanner reaches the QP. A close beside a middle
beat only empties the slot earlier than the next boundary would, so it adds
nothing to this bound.

3.5 Release and retirement
--------------------------

A closed write's descriptor takes the lowest free pool entry, whose number is
the operation's tag until it retires, and joins its QP's list behind every
earlier operation. A retired entry can be taken again from the next cycle.
The newest descriptors are held in a 16-entry staging buffer in flops and are
released from there. When staging is full, the incoming descriptor is
written into the pending queue SRAM instead. A release of a spilled entry
reads the SRAM with priority, and the enqueue stalls (``enq_ready`` low) in
that cycle.

Each QP has a registered eligibility bit, set when it has an unreleased
operation and, if that operation is fenced, when its release pointer equals
its head (every earlier operation has retired). The register also keeps a
bit that says the operation is a read. The pick is a round-robin over NUM_QP
QPs, from registered eligibility to registered grant in one cycle, with two
terms ahead of the priority tree:

- The QP granted in one cycle is masked from the next pick, because its
  eligibility register shows its next entry only one cycle later.
- Read requests are dropped from the pick while the credit count register
  shows all 16 credits in use. That register includes the grant of the
  previous cycle, so a read granted in one cycle counts against the credits
  from that cycle. A credit term in each QP's eligibility register alone is
  not enough, because another QP's register was sampled before the grant.

A read's credit returns with its ack, from the next cycle. A grant is made
only while the grant register, the descriptor stage and the egress slots
together hold fewer operations than egress has slots, so egress
back-pressure stops the pick. A staged descriptor is handed to egress one
edge after its grant and a spilled one two edges after. The pick makes no
grant in the cycle after granting a spilled entry, so two hand-overs never
meet. Order within a QP holds, because the grant mask keeps two grants of one
QP at least two edges apart.

Two bypasses keep the lists whole when an append meets the tail:

- When the granted entry is its QP's tail and the QP appends in the same
  cycle, the new release pointer is the appended entry.
- When the retiring entry is its QP's tail and the QP appends in the same
  cycle, the new head is the appended entry, with its head-done bit clear.
  The append's write of the freed entry's next pointer is not relied on.

At release, the operation's 32-bit tag record (QP, type, length) is written
into the completion-tag bank that the retirement read leaves free, and a flop
per tag records the bank. Done bits are cleared at allocation and set by
acks. An ack acts only through the tag's outstanding bit, never through a tag
match alone: an ack for a tag that is not outstanding (queued and not yet
sent, done, or retiring in that cycle) sets no done bit, returns no credit
and is counted in ``stale_acks``. Each QP's head-done bit is kept current as
acks arrive and as its head moves, and when the head retires it is reloaded
from the next entry with a same-cycle ack bypassed. The retirement pick
therefore needs no 256-way select per QP. One retirement leaves per cycle,
picked round-robin among QPs whose head is done.

3.6 Latency budget
------------------

The bound is at most 20 core_clk cycles, without contention, from the
handshake of the last beat of a store that closes an RDMA write to the
handshake of that write's first egress beat. The budget below counts a
one-beat store that closes its write, edge by edge. Every macro read takes
two cycles from the cycle its address is computed: the macro samples the
address at the next edge, and its data is registered one edge later.

.. table:: Cycle budget of the store to egress bound

   ======================================================================= =======
   Step                                                                    Cycles
   ======================================================================= =======
   Beat registered at the port, written into the FIFO with its Gray write      1.1
   pointer (one pcie_clk cycle)
   Write pointer through the two-flop synchroniser, at worst phase             2
   FIFO read started, register file samples the read address                   1
   S1: beat registered, protection table samples the page                      1
   S2: table data registered                                                   1
   S3: checks and remote address registered                                    1
   C1, C2: QP context read, data registered                                    2
   M: merge and close decision, descriptor into the output FIFO                1
   Enqueue: entry, list pointers and staging slot written                      1
   Eligibility register set                                                    1
   Pick, registered grant                                                      1
   Staged descriptor written into an egress slot                               1
   Beat request registered                                                     1
   Beat buffer read (two cycles) and egress entry register                     3
   First beat transfers at the port                                            1
   Total                                                                      19.1
   ======================================================================= =======

The synchroniser's first flop samples the new pointer at most one core_clk
cycle after it changes, and the second flop one cycle later. The margin is
0.9 cycles, and the testbench, which counts whole core_clk edges between the
two handshakes, can print 20 at the worst phase. No stage may be added on
this path. In particular a staged descriptor must not be delayed to match
the SRAM's two-cycle read. The QP context read starts only after the region
gives the QP, and a context swap after a change of QP is inside that read.
A close beside a beat (section 3.4) uses the context read of a middle beat,
and the store that closes a write does so at its last beat, which never
carries such a close, so it adds nothing to this path.
Units behind coarse clock gates are woken from the status of the stage ahead
of them (section 10.2), so waking adds no cycle.

3.7 Cases the interface leaves open
-----------------------------------

The cases below are not decided by the Rance-RWE interface alone. The design
decides them as the table gives, and the testbench checks them the same way.

.. table:: Decided cases

   ====================================== ==================================================
   Case                                   Decision
   ====================================== ==================================================
   store appended to a write near 128     The merge does not use the declared beat count,
   beats                                  which may be absent or too large, so an open
                                          write (always below 128 beats) takes the store
                                          when the other merge rules allow it, and closes
                                          inside it at 128 beats.
   fence of the write begun after a       Clear. A fenced store never appends, so it is
   128-beat split                         never split.
   store that faults on its first beat    No write changes.
   store that faults on a later beat      An open write that the store closed at its first
                                          beat, because the store could not be appended,
                                          stays closed and queued. An open write that took
                                          the store stays open without its bytes, and a
                                          later contiguous store is appended to it.
   length and start of a faulted store    The length counts every enabled byte of every
                                          beat, beats after the failing one included. The
                                          start is the first beat's local address, at the
                                          lane of its first enabled byte (lane 0 when it
                                          enables none).
   store cut off by a pcie_clk reset      Trimmed like a faulted store, with no record and
                                          no count in ``faults``.
   table write between two stores of one  Every beat is checked against the entry current
   open write                             at that beat, but a write keeps the remote
                                          address and rkey of its first store. Software
                                          that moves a region's base or rkey must first
                                          close the writes of that region (a store with
                                          the close flag).
   several checks fail                    Within one beat the lowest fault code wins.
                                          Across beats the first failing beat's code wins.
   configuration store with a function    Every other command of the store acts as it
   of 4 to 7                              passes. The store faults with code 8, and its
                                          kind 3 record leaves after the last beat, with
                                          QP 0, the first beat's address at lane 0 as
                                          start address, and 32 bytes per beat as length.
   type field of a read descriptor        Set to 2 (RDMA read) whatever was received.
   reuse of a tag                         A tag can go to a new operation as soon as the
                                          old one retires, before the old completion
                                          record has left the completion port.
   read offered around a store            ``read_desc_ready`` is low from the cycle after
                                          a data store's first beat enters S1 up to the
                                          cycle in which its last beat enters S1. A read
                                          taken at edge E goes ahead of every store whose
                                          first beat enters S1 at E or later, and behind
                                          every earlier one (section 3.4).
   ====================================== ==================================================

4 Memories
==========

Every macro is single-ported, apart from the FIFO register files, which have
one write port on pcie_clk and one read port on core_clk. The table below
gives each memory's organisation and how its unit stays within one access per
port per cycle.

.. table:: Memories

   ================== ===================== ======================== ==============================================
   Memory             Macros                Organisation             Accesses per cycle
   ================== ===================== ======================== ==============================================
   Ingress FIFO       6 x fakeregfile_64x64 64 x 384 bits, 354       one write on pcie_clk, one read on core_clk
                                            stored
   Protection table   1 x fakeram_256x128   256 regions x 128 bits   one read per beat at S1, or a
                                                                     configuration write in its place
   QP context         2 x fakeram7_64x256   256 bits per QP, a slot  the new QP's copy is read from its macro
                                            for every QP in each     while the old QP's context is written into
                                            macro, a location flop   the other
                                            per QP
   Beat buffer        8 x fakeram_256x64    two banks of 256 x 256   one read, known a cycle ahead and with
                                            bits, 512 beats in       priority, and one write into the other bank
                                            chunks of
                                            ``CHUNK_BEATS``
   Pending queue      2 x fakeram_256x64    256 x 128 bits, entry    written only when staging is full and the
                                            number equals tag        port is free, and read with priority for
                                                                     the release of a spilled entry
   Completion tags    2 x fakeram7_256x32   32-bit record per tag,   the record is written at release into the
                                            a slot in each bank      bank that the retirement read leaves free
   ================== ===================== ======================== ==============================================

The beat buffer holds 512 beats in chunks of ``CHUNK_BEATS`` beats, a
parameter of ``rance_rwe`` that is 8 by default. The NUM_QP 96 derivative,
``rance_rwe_qp96``, sets it to 4 and has 128 chunks. Every open write holds
at least one chunk, and a one-beat store starts a write only with three free
chunks and leaves two. With 64 chunks at most 62 writes could be open for
its 96 QPs, so stores spread over every QP would need a close of their own
for about one store in three. The rows, banks,
bank bits and macros are the same at both sizes. The chunk count, the widths
of chunk and beat numbers, the chunk count that region_check gives a store
and the figures of section 3.4 follow from ``CHUNK_BEATS``. The tag field of
an internal write descriptor carries the write's first chunk (7 bits at 128
chunks), and the converter's output FIFO stores only the tag bits that a
chunk number uses.

In the beat buffer, beats 2j and 2j+1 of chunk c share row
c * ``CHUNK_BEATS`` / 2 + j (4c + j with 8-beat chunks), one in each
bank. The first beat of a pair goes to the bank that the read in that cycle
leaves free, the second to the other bank, and a flop per pair (256 flops)
records the bank of the first. A four-beat skid buffer holds a beat that
collides with a read. It drains in the core cycles that the slower ingress
leaves free, which are at least 1 - 1000/1060 = 5.7% of them. A read of a beat
still in the skid buffer raises ``rd_stall`` for that cycle, and egress
retries. The chunk free list and the next-chunk chains (64 x 6 bits, or
128 x 7 bits with 4-beat chunks) are flops.

Egress follows a write's chain from chunk to chunk and returns each chunk to
the free list two edges after the read of its last beat is taken. The next
chunk must be read from the chain before that return, because a returned
chunk can go to another write, which rewrites the chunk's chain entry once
it has filled the chunk. Egress reads the entry in the cycle in which the
chunk's last beat is taken (``CHAIN_AT_TAKE``, set at both levels). With the
parameter clear it is read when the next beat's request is loaded, and
egress back-pressure can hold that load past the return. Egress then sends
wrong data in the following case: ``egress_ready`` is held low so that the
request after the last beat of a chunk that is not the write's last cannot
be loaded, and meanwhile a new write takes the returned chunk and continues
past it into another chunk. The first write then goes on in the new write's
chunks. At NUM_QP 48 with 8-beat chunks the testbench case ``egress_hold``
(section 14) shows it: a 24-beat write held after 3 of its beats, with a
40-beat write sent during the hold, gives 16 wrong beats with the parameter
clear. It passes with ``CHAIN_AT_TAKE`` set, at each of the 24 hold points,
which include a chunk's last beat, the write's last beat and the middle of a
chunk.

The fakeram views are typical only, so every path into or out of a macro
carries a 10% derate, and every figure that rests on them is an estimate.
Every macro input needs 50 ps of hold at every corner, so about five hold
buffers per input pin must fit in front of each macro's pin edge.

5 Sizing
========

The sizing parameter is ``NUM_QP``, 48 to 96 accepted and 48 delivered. It sets
the per-QP state in flops (list head, tail, release and retire pointers, the
head entry's type and fence bits, the head-done bit, the eligibility bit, the
open-write bit, the closing mask bit, the context location bit and the idle
timer) and the width of the pick. The pool of 256 entries and tags, with next
pointers and done bits in flops, is shared, so one busy QP can use every
entry.

At NUM_QP above 64 the QP context takes four macros, two deep and two copies
wide, and the block has 23 macros. NUM_QP is set within its range to come
nearest 50,000 placed cells, a figure that the plan estimated before any
synthesis. The first synthesis, at NUM_QP 64, gave 64,001 cells, 21,087 of
them flops. The project's synthesis script gives the cell counts in the table
below, without the macros. The count at NUM_QP 48 is that of the admission
change (commit aef9f64, run record "Ingress stalls of the workload run"),
which had 63,341 cells before it (commit edb5892). The counts at 64 and 96
are those of commit 6b45408. The RTL with the reset change (commit 86b4707),
which adds a few flops to clock_reset and the FIFO, has not been
synthesized.

.. table:: Cells after synthesis

   ========= ======== =======
   NUM_QP    Cells    Macros
   ========= ======== =======
   48        63,275   21
   64        69,722   21
   96        80,428   23
   ========= ======== =======

The design does not reach 50,000 cells even at 48, so NUM_QP is set to 48,
the value that comes nearest. The cell ceiling is 100,000. The outline is
fixed from the frozen netlist (section 9.1), and the pick must still close in one
cycle at the NUM_QP chosen (section 7).

The planned size of release 1.0 was therefore about 88,000 placed cells at
NUM_QP 48, without taps, end caps and fill, and about 94,000 with them.
Release 1.1 stitches the scan chains by clock leaf (section 6.3), which
removes most hold buffers, and its planned size is about 76,000 placed cells,
or about 82,000 with taps and end caps. The synthesized netlist
is flat, so its cells are given to units by name and connectivity: every
register, macro and clock gate keeps its unit's instance name, and a logic
cell belongs to the unit of the nearest named cell that it drives. Logic that
drives only output ports is counted apart. The table below gives the count
of the frozen netlist by unit.

.. table:: Synthesized cells by unit, NUM_QP 48

   ==================== ======== ======== ==================================================
   Unit                 Cells    Flops    Main content
   ==================== ======== ======== ==================================================
   pending_queue        23,630   7,780    pool of 256 entries with next pointers and
                                          per-entry state, 48 per-QP lists, staging buffer
   converter            11,047   3,816    48 open writes, merge and close, read intake
   scoreboard           7,127    1,702    256 tag records, done bits, retirement
   region_check         5,730    2,117    checks, remote address, configuration decode
   beat_buffer          4,992    1,814    chunk free list and chains, skid buffers
   egress               3,751    2,333    descriptor and beat formation
   release_pick         1,790    202      48-way eligibility and one-cycle pick
   completion_mux       693      260      four sources, skid register
   ingress_fifo         576      421      port register, pointers
   config_regs          345      105      registers
   clock_reset          99       14       reset synchronisers, coarse gates
   output ports only    3,561    0        logic that drives only output ports
   Total                63,341   20,564
   ==================== ======== ======== ==================================================

The pending queue and the converter hold 55% of the cells, because their
per-entry and per-QP state is kept in flops so that every list and open write
can be read in one cycle. The layout then adds the cells in the table below,
counted on the routed block of run 31.

.. table:: Placed cells by class, run 31

   ============================================ ======== ================================================
   Class                                        Cells    Cause
   ============================================ ======== ================================================
   Synthesized cells placed                     62,147   63,341 less 1,194 that repair and stitching
                                                         took out. Of these, 20,541 flops became scan
                                                         flops and 14,749 cells were resized.
   Hold buffers                                 13,790   hold repair at the fast corner. Their runs end
                                                         at 9,642 scan inputs, 1,096 flop data inputs,
                                                         1,082 macro inputs and 320 logic inputs.
   Repair buffers                               7,499    slew, load and setup repair
   Clock tree                                   1,205    both trees
   Port buffers                                 966      one buffer on every switching port
   Scan enable tree                             925      leaf, middle and chain buffers
   Tie cells                                    681      placed by the tie repair of the placement
   Placed cells                                 87,213
   Taps and end caps                            6,250    not counted as placed cells
   ============================================ ======== ================================================

The layout adds 25,066 cells, 40% of the synthesized count, and more than
half of them are hold buffers, most of them on the scan chains. The plan's
50,000 was an estimate made before any synthesis, with about 6,500 um2 of
cells against the 9,572.6 um2 that synthesis gave, and it counted none of the
cells that the layout adds.

In release 1.1 the chains are stitched again by clock leaf after the clock
tree. The routed base of run 44 has 75,995 placed cells, with 3,104 hold
buffers in place of the 14,265 of run 36, and the runs of hold buffers end
at 658 scan inputs in place of 10,074 (run record "Scan chains by clock
leaf").

The chunk size ``CHUNK_BEATS`` (section 4) is 8 in the base and 4 in the
NUM_QP 96 derivative. On the updated kit the derivative synthesizes to 87,691
cells, 25,119 of them flops, against 87,470 cells and 24,371 flops with
8-beat chunks at commit 5f89926. The added flops are mainly the second half
of the chunk free list, the wider chains and the converter's trim masks.
Small RTL changes move this count by about 1,200 cells, because synthesis
aims at a clock that its own estimate puts out of reach.

6 Clocks, resets and modes
==========================

6.1 Clocks and modes
--------------------

The modes and their clocks are given in the table below. Hold uncertainty is
8 ps on every clock. Derates are 5% early and late on cells and nets, and 10%
on the macros.

.. table:: Modes

   ====== =============================== =============================== ===============
   Mode   core_clk                        pcie_clk                        Case analysis
   ====== =============================== =============================== ===============
   func   943.396 ps, setup uncertainty   1000 ps, setup uncertainty      scan_en = 0
          28 ps                           30 ps
   shift  10 ns                           10 ns                           scan_en = 1
   ====== =============================== =============================== ===============

The two clocks are asynchronous and are timed apart. Every signal that
crosses between them goes through a ``sync_2ff`` wrapper of the receiving
clock, and no other value crosses. The crossings, with the two reset pins,
are given in the table below.

.. table:: Clock domain crossings

   ==================== ====== ====== ===================================== =====================================
   Signal               From   To     Synchroniser                          Use
   ==================== ====== ====== ===================================== =====================================
   ``wr_gray`` (7 bits) pcie   core   ``u_wr_sync`` in ingress_fifo         write pointer, Gray coded
   ``rd_gray`` (7 bits) core   pcie   ``u_rd_sync`` in ingress_fifo         read pointer, Gray coded
   ``flush_request``    core   pcie   ``u_request_sync`` in clock_reset     core reset asks the write side to
                                                                            reset
   ``write_reset``      pcie   core   ``u_write_reset_sync`` in             write side in reset, read as
                                      clock_reset                           ``fifo_core_rst``
   ``fifo_core_rst``    core   pcie   ``u_read_reset_sync`` in clock_reset  read side in reset, allows the write
                                                                            pointer clear
   ``pcie_rst_n``       pin    pcie   ``u_pcie_rst_sync`` in clock_reset    sampled as ``pcie_stop``
   ``core_rst_n``       pin    core   ``u_core_rst`` (``reset_sync``, 3     asynchronous clear, released as
                                      flops) in clock_reset                 ``core_rst``
   ==================== ====== ====== ===================================== =====================================

Every crossing between the clocks is bounded by set_max_delay of one
core_clk period with ``-ignore_clock_latency``, so that the bits of a Gray
pointer change within one destination cycle of each other, and its hold
check is false. The reset pins are bounded in the same way from the port,
by one core_clk period in the functional mode and by one shift period in the
shift mode. ``core_rst_n`` also reaches six outputs through the clear pins of
``u_core_rst`` (``egress_valid``, ``egress_first``, ``egress_last``,
``completion_valid``, ``ack_ready`` and ``read_desc_ready``), and at those
the output delay is taken off the same bound.
A pointer is cleared only while the other side is held in reset
(section 6.2), so a jump of more than one bit is never sampled.

6.2 Resets
----------

Each domain has its own active-low reset pin. Logic uses synchronous resets,
because no ASAP7 scan flop has an asynchronous reset, and every reset is ORed
into the clock gate enables of the logic that it resets, so that gated
registers see it. A reset reaches the flops of the other domain only through
a synchroniser of that domain's clock, and both its assertion and its release
are then taken on that clock's edges. The internal resets are listed in the
table below. Edge counts are rising edges of the named clock after the cause
changes, for a synchroniser whose first flop resolves at once; each
synchroniser can take one edge more.

.. table:: Internal resets

   ==================== ===== ========================= ================= ======================= =============================
   Signal               Clock Source                    Asserted          Released                Acts on
   ==================== ===== ========================= ================= ======================= =============================
   ``core_rst``         core  ``core_rst_n``,           at once           edge 3 after            all core logic but the FIFO
                              ``reset_sync`` of 3 flops                   ``core_rst_n`` rises    read side, and the core ports
   ``pcie_stop``        pcie  ``pcie_rst_n``,           edge 2            edge 2                  closes the ingress port and
                              ``sync_2ff``                                                        ends a store in flight
   ``flush_request``    core  ``core_rst``              edge 1            first edge with         stops FIFO reads, asks the
                                                                          ``core_rst`` low and    write side to reset
                                                                          ``fifo_core_rst`` high
   ``fifo_write_rst``   pcie  ``flush_request``,        edge 3 after      edge 3 after it falls,  closes the ingress port,
                              ``sync_2ff`` and one flop ``flush_request`` once the pointer has    clears the port register
                                                                          been clear for 2 edges  and the store state
   ``fifo_write_clear`` pcie  ``fifo_write_rst`` and    edge 2 after      with ``fifo_write_rst`` write pointer to 0
                              ``fifo_core_rst``,        ``fifo_core_rst``
                              ``sync_2ff``
   ``fifo_core_rst``    core  ``fifo_write_rst``,       edge 2            edge 2                  read pointer and pending
                              ``sync_2ff``                                                        read to 0
   ==================== ===== ========================= ================= ======================= =============================

The ingress port is closed (``ingress_ready`` low) while ``pcie_stop``, the
synchronised ``flush_request``, ``fifo_write_rst`` or the synchronised
``fifo_core_rst`` is high, and while a cut word is waiting. All of these are
pcie_clk flops, and ``ingress_ready`` is itself a flop, so it changes only on
pcie_clk edges. It falls at the edge after the first of these rises, which is
no later than the edge at which ``fifo_write_rst`` rises, so the write side
is reset only with the port already closed. It rises only after the read
side has left reset and that has been seen on pcie_clk.

``core_rst_n`` asserts ``core_rst`` asynchronously into flops of its own
domain that have synchronous resets, so a flop can take its reset one edge
later than its neighbours or go metastable at the first edge. This is
accepted, because the whole domain is then in reset and stays there for at
least three more edges, which overwrite every such value, and because no
state survives the reset except the SRAM contents, which flops guard (below).
The core ports fall at once with it, which only the transport and send
engines see, and they share ``core_rst_n``. The FIFO read side is the one
part whose pointer crosses to pcie_clk, and its reads stop at the first edge
of ``flush_request``. A disturbed read pointer there is sent across while the
ingress port is about to close, and the FIFO reset that follows discards it.
``pcie_rst_n`` is sampled rather than used as a clear, because
``ingress_ready`` must not fall within a pcie_clk cycle, where it would break
the PCIe controller's setup time.

Both reset pins have a minimum low time, which the Rance-RWE interface,
section 6, gives. ``core_rst_n`` clears the three flops of ``reset_sync``
(DFFASRHQNx1), whose RESETN pin needs a low pulse of 28 to 321 ps at the slow
corner, by input slew. A shorter pulse can clear the first flop and not the
third. ``core_rst`` then rises for one cycle, two edges late, and the gate
enable registers take it one edge later still, so a gated unit sees no reset
edge. ``core_rst_n`` must therefore be low for at least two core_clk cycles
(1.887 ns), far above the cell figure. The first core_clk edge after the fall
may go metastable, but the next one comes at least one cycle before the pin
rises, so every gate enable register takes ``core_rst`` at that edge.
``core_rst`` is still high at the three edges that follow, because the
synchroniser releases it only at edge 3 after the pin rises, and every gated
unit sees at least three reset edges. ``pcie_rst_n`` clears no flop. Two
pcie_clk cycles let its synchroniser sample it low at one edge with setup
and hold met, and one cycle of ``pcie_stop`` is enough to close the port and
end a store in flight.

An ingress reset alone does not reset the FIFO pointers. Beats already taken
at the port are written and delivered in order, and the core domain goes on
without a break. If the last beat taken before the port closed was not the
last of its store, the write side writes a cut word after it, in which FIFO
bit 353 is set. Region_check and the converter treat the cut word as the end
of a store that is trimmed without a completion (section 3.4). The port stays
closed until the cut word is written, which waits for room when the FIFO is
full.

A core reset empties the FIFO with a four-step handshake, each step seen by
the other domain through its own synchroniser before the next:

1. ``flush_request`` stops the read side, and ``fifo_write_rst`` closes the
   port and stops writes. The write pointer stays where it is.
2. ``fifo_core_rst`` clears the read pointer.
3. Once the read side is seen in reset, ``fifo_write_clear`` clears the write
   pointer, two edges before ``fifo_write_rst`` may fall.
4. ``fifo_write_rst`` falls after ``flush_request`` has fallen, then
   ``fifo_core_rst``, and the port opens once that is seen on pcie_clk.

No Gray pointer jumps while the other side can read it. Outside a core reset
each pointer moves by one per cycle, so a beat is never lost, read twice or
read stale. ``flush_request`` is held until the read side has answered, so
every core reset that raises ``core_rst``, even for one cycle, empties the
FIFO, and the port opens only after the core logic has left reset. Beats
taken after ``core_rst_n`` falls and before the port closes are discarded
with the rest of the FIFO. A store in flight at the port is ended by a core
reset, and the next beat taken is the first of a store, so the PCIe
controller must end its own store on a core reset too. The timing at the
ports and the controller's rule are given in the Rance-RWE interface,
section 6.

Both clocks must run while a reset is asserted, because the logic resets
synchronously and a core reset ends only through the FIFO reset handshake on
pcie_clk. The Rance-RWE interface, section 6, therefore allows no core reset
without pcie_clk.

Reset does not clear any SRAM. Every state read from one is guarded by flops
that reset clears: the protection valid flops, the QP open flags, the pool
free list, and the done bits, which are also cleared at allocation. A store
to a page that has had no configuration write since the last core reset
faults with code 1 whatever the protection table holds, because the entry is
valid only when its mark flop and its valid bit are both set. After a core
reset every QP's open flag is clear, and the working context and write-back
registers are unused until their valid flops are set again, so a contiguous
store on a QP that had an open write starts a new write.

An ack for an operation from before a core reset is dropped and counted in
``stale_acks`` only if it arrives before any tag is outstanding again. Later,
the block cannot tell it from the ack of the new operation that holds the
tag, and would retire that operation early (section 13). The transport and
send engines must therefore share ``core_rst_n`` and discard their pending
acks with it.

6.3 Scan
--------

Scan uses 16 chains, each within one clock domain and balanced within it: 14
on core_clk and 2 on pcie_clk. Flops are swapped to SDFH cells after the
floorplan and stitched by location after the first global placement, which
gives placement its scan wires and the ``scan_en`` tree its groups. The reset
synchroniser flops and the first stage of every synchroniser stay off the
chains, and no chain ends on a synchroniser's first stage. ASAP7's SDFH cells
have only an inverted output, so a chain inverts at each such flop. Clock
gates take ``scan_en`` on their test enable, and ``scan_en`` gets its own
buffer tree.

Once the clock tree is built, and before any hold repair, the chains are
stitched again on the same scan ports with the tree in view. Two chain
neighbours on one leaf net share the whole clock path, so the timer's
pessimism removal gives back the 5% derates on all of it, and the link meets
hold at the fast corner with no buffer. Neighbours on different leaves keep
the derates below their branch point and most of them need hold buffers
(run record "Scan chain hold by clock leaf"). The flops of each clock domain
are therefore grouped by the net on their clock pin. The groups are taken in
serpentine order of their centres, in rows of 10.8 um. The flops of a group
follow a short path that starts at the flop nearest the one before, built
nearest neighbour first and then shortened by reversing stretches of it.
This sequence is cut into the domain's chains, in order of the scan ports,
with lengths that differ by at most one flop. A chain then
changes leaf net about once for each leaf it passes, and only those links
take hold buffers. The ``scan_en`` tree keeps its placement groups, since
``scan_en`` has no relation to the clock leaves. The clock tree stage and
the finish stage check the chains of their DEF (every scan flop on a chain,
each chain from its ``scan_in`` to its ``scan_out`` within one clock, and
balance), and stop on a fault.

The order does not change the shift mode's clocking. In shift mode every
clock gate is held open by ``scan_en``, so each flop is clocked by the same
tree and leaf as in the functional mode, and a link that meets hold in one
mode meets it in the other. The layout stages repair hold against the flow
constraints with ``scan_en`` free, so the links are repaired for both modes
at once.

7 Timing budgets
================

The budgets below are for the slow corner (SS, 0.63 V, 100 C) and a 300 ps
clock tree. Clock OCV is the 5% derate, late on the launch side and early on
the capture side, over about 300 ps of tree that the two do not share. The
flop figures are SDFHx1 (LVT) from the kit's slow Liberty, and the macro
clock-to-output is the fakeram figure of 218 ps with its 10% derate.

.. table:: Register-to-register and macro read budgets

   ========================================================= ============ ============
   Item                                                      Flop launch  Macro launch
   ========================================================= ============ ============
   core_clk period                                           943.4 ps     943.4 ps
   Setup uncertainty                                         -28          -28
   Skew within core_clk                                      -80          -80
   Clock OCV, 2 x 5% of 300 ps                               -30          -30
   Clock-to-output, derated (81 x 1.05, 218 x 1.10)          -85          -240
   Setup of the capture flop (40 to 80 ps slews)             -35          -35
   Left for logic and wire, derated                          685.4        530.4
   Left at library delay (divided by 1.05)                   653          505
   ========================================================= ============ ============

A register-to-register path therefore has about 650 ps of logic and wire, and
a path after a macro read about 505 ps. The one-cycle pick over 48 to 96 QPs
is a rotating priority tree of about 14 gate levels, and the credit term ahead
of it (section 3.5) adds about two more. That reaches the limit of 16 levels,
so the pick is the first path to check after each synthesis. Above 64 QPs the
pick is built in groups (section 7.1). The check at S3
(an add and a bounds compare) starts from the S2 register, not from the macro.
The FIFO's read data goes straight to the protection table's address. That
path runs from macro to macro, and with the table's 50 ps address setup
derated to 55 ps it leaves about 485 ps for the page select and the wire from
the west band to the table. SLVT cells are limited to 35% of cells, flops and
clock buffers are LVT, and SLVT is left to the paths that need it. Synthesis
alone sets each cell's threshold voltage, and placement and repair keep it,
because timing repair during placement otherwise trades the share for slack.

A coarse clock gate sits near the root, so its clock arrives about 260 ps,
the insertion delay below it, before the clock of the leaf register that
drives its enable. The enable budget is derived in the table below.

.. table:: Coarse gate enable budget

   ============================================================ ==========
   Item                                                         ps
   ============================================================ ==========
   core_clk period                                              943.4
   Insertion delay from the gate to the leaf registers          -260
   Clock-to-output of the enable register, derated              -85
   ICGx1 enable setup at the slow corner                        -50
   Setup uncertainty                                            -28
   Clock OCV                                                    -30
   Left for the wire to the gate                                490.4
   ============================================================ ==========

About 490 ps is one register and a wire, so every coarse enable is computed a
cycle ahead and registered near its gate (section 10.2).

Port budgets leave the internal share given in the table below, from the clock
at the port register to the pin or the reverse, before clock-to-output or
setup.

.. table:: Internal share of the port budgets

   ============== ========= ============ ============ ==============
   Interface      Period    Uncertainty  External     Internal
   ============== ========= ============ ============ ==============
   ingress\_      1000 ps   30 ps        450 ps       520 ps
   read_desc\_    943.4 ps  28 ps        470 ps       445.4 ps
   egress\_       943.4 ps  28 ps        380 ps       535.4 ps
   ack\_          943.4 ps  28 ps        380 ps       535.4 ps
   completion\_   943.4 ps  28 ps        420 ps       495.4 ps
   ============== ========= ============ ============ ==============

Data, header and descriptor inputs go straight into registers. Data outputs
leave from registers through at most a small select (egress picks its
descriptor slot and beat entry), and the ready signals in both directions
carry logic. Both must fit the internal share. The FIFO and beat buffer 256-bit
buses are the longest nets, and the floorplan keeps them straight and short.

7.1 Release pick
----------------

Up to 64 QPs the pick is flat. The masked requests (``request``) and the
requests at or above the pointer (``request_above``) each pass through a
log-depth prefix OR across every QP, and the OR of ``request_above`` selects
which of the two lowest requests is granted. At 96 QPs this would put a 96-bit
prefix and a select that drives 96 multiplexers between two grant registers.

Above 64 QPs the requests are split into groups of 32 QPs, three at 96. Each
group finds its lowest request and its lowest request at or above the pointer
by a 5-level prefix, and the group's two ORs are formed in parallel. A
priority over the groups then takes the first group with a request at or above
the pointer, or else the first group with any request, and passes that group's
pick to the grant register. The function is the same at every size. The mask,
the pointer, the credits and the slots are not changed, and the base at 48 QPs
synthesizes to the same netlist as before the grouped pick was added.

``make pick-proof`` proves the grouped pick equal to the flat pick at 96 QPs.
It is a SAT miter of the two in which every register is a free input, so it
holds for any register contents. ``make pick-proof-bad`` swaps the two group
priorities and passes only when the miter finds a counterexample.

The table below gives the worst path into the grant registers of the
derivative, synthesized on the updated kit and placed with ideal clocks by the
derivative's floorplan and placement settings of commit a9e3921. The synthesis
slack is timed without wires.

.. table:: Release pick path class at NUM_QP 96

   ================================== ============ ============
   Item                               Flat         Grouped
   ================================== ============ ============
   Slack after synthesis              165.4 ps     133.6 ps
   Gates after synthesis              15           15
   Slack after placement              49.7 ps      86.6 ps
   Cells after placement (buffers)    15 (3)       15 (3)
   ================================== ============ ============

Synthesis trades the depth of this path for area until it reaches the miss
that it estimates elsewhere in the block, so the written depth of about 10
gates does not reach the netlist. For the same reason the placed slack of
either structure moves by more than 130 ps between synthesis runs with other
seeds (49.7 to 182.7 ps flat, 86.6 to 204.1 ps grouped, three runs each). The
base lost about 160 ps on this class from placement to the clock tree, so at
96 QPs the class must be checked again after the clock tree.

8 Power
=======

Idle, with the link up and no traffic, the standard cells must draw at most
15% of their full-load power, and at least 85% of the flops must sit behind
clock gates. The clock tree is most of the idle power, so the gating of
section 10.2 closes every unit's subtree when it has no work.

Power and static IR drop are judged at the typical corner, on the activity of
the sustained workload run at 1.06 GHz. The macro figures at full rate are
fixed as in the table below.

.. table:: Macro power for IR

   ====================== ====== ============ =========
   Macro                  Count  Per macro    Total
   ====================== ====== ============ =========
   fakeram_256x64         10     3 mW         30 mW
   fakeram_256x128        1      5 mW         5 mW
   fakeram7_64x256        2      5 mW         10 mW
   fakeregfile_64x64      6      2 mW         12 mW
   fakeram7_256x32        2      2 mW         4 mW
   Total                  21                  61 mW
   ====================== ====== ============ =========

The sign-off's power check adds these figures to the power that the macros'
Liberty views give, so its macro figure is the sum of both. The standard
cells are the block's power less that macro figure. The idle target is
measured with the sign-off's power check in two windows of the workload run:
the load window, from the first to the last ingress beat of the sustained
traffic, and the idle window of 3,000 core_clk cycles that starts 100 cycles
after the last operation has retired, with both resets high and no valid on
any port.

The static drop limit is 3% per rail.

9 Floorplan
===========

9.1 Outline
-----------

The outline is a 2:1 rectangle, wider than tall, with cells and macros filling
54% of the core at the floorplan. The macro area, from the sizes in the kit's
LEFs, is given in the table below.

.. table:: Macro area

   ====================== ====== ================ ============ ============
   Macro                  Count  Size (um)        Each (um2)   Total (um2)
   ====================== ====== ================ ============ ============
   fakeram_256x64         10     16.72 x 42       702.2        7,022.4
   fakeram_256x128        1      16.72 x 84       1,404.5      1,404.5
   fakeram7_64x256        2      33.25 x 46.8     1,556.1      3,112.2
   fakeregfile_64x64      6      8.36 x 28        234.1        1,404.5
   fakeram7_256x32        2      8.36 x 42        351.1        702.2
   Total                  21                                   13,645.8
   ====================== ====== ================ ============ ============

The outline was derived once, from the netlist frozen with the RTL (NUM_QP
48, commit edb5892), and is held as fixed figures in the layout settings. The
standard cells of that netlist take 9,572.6 um2, so cells and macros take
23,218.4 um2 and the core at 54% takes 42,997 um2. The core height is the
square root of half that area, rounded up to a whole number of 2.16 um, which
holds both the 0.27 um rows and the macros' 0.048 um M4 pin tracks, so that
macros flush with the north edge stay on track. The width is the area
divided by the height, rounded up to 0.432 um, and the die adds a margin of
2.16 um on every side. The resulting outline is given in the table below.

.. table:: Fixed outline

   ====================== ============ ============ ============
   Item                   Width (um)   Height (um)  Area (um2)
   ====================== ============ ============ ============
   Core                   292.896      146.880      43,020.6
   Die                    297.216      151.200      44,939.1
   ====================== ============ ============ ============

The die area is under the outline limit of 45,000 um2. A netlist after the
freeze changes the utilization in this outline, never the outline itself.
The floorplan check compares the die and core of every floorplan with these
figures to the database unit, and reports the utilization that the netlist
gives. It fails when the utilization at the floorplan is above 56%, or when
the placed utilization is above 64%. Scan flops, placement repair, the clock
tree and routing repair added 7.8 points between the floorplan (54.0%) and
the routed block of run 25 (61.8%), so 56% at the floorplan is the most that
keeps a routed block under 64%. At NUM_QP above 64 the macro area is
16,758.0 um2, which this outline cannot hold at 56%, so the outline must be
derived again for such a size.

The figures in the rest of this section are those of NUM_QP 48.

9.2 Regions
-----------

Data flows west to east along the south half, and control runs along the
north half. The regions are given in the table below.

.. table:: Regions

   ========================= ============================================================
   Region                    Content
   ========================= ============================================================
   west band                 ingress FIFO, six register files in two columns of three,
                             pin edges facing one shared channel that holds the port
                             register and the write and read logic
   south-west, east of the   protection table, pin edge facing east to region_check,
   FIFO                      which sits between it and the beat buffer
   south band, from about    beat buffer, eight macros in one row as four mirrored pairs
   x = 115 um to the east    whose pin edges face a channel, written from the west and
   edge                      read toward the east
   north band, centre        QP context macros, centred on the core, over the converter
   north band, centre-east   pending queue macros, centred between the context and the
                             completion tags, under the read descriptor pins
   north-east                completion tag macros, flush with the north and east edges,
                             beside the completion pins
   east band, above the end  egress output registers and ack decode
   of the beat buffer row
   centre                    release_pick and scoreboard logic
   ========================= ============================================================

The beat buffer row holds 8 x 16.72 = 133.8 um of macros and four pin
channels of 11 um, 177.8 um in all. It stands flush with the east edge, so it
starts 115.1 um from the west edge of the 292.9 um core, and the script stops
with an error if it comes within 20 um of the protection table. Its read bus
is budgeted at 178 um. The FIFO takes 2 x 8.36 um of macros and a 20 um
channel at the west edge. The protection table stands two halos (2 x 1.08 um)
east of the FIFO, from 38.9 to 55.6 um, and region_check fills the 59 um
between it and the beat buffer. The south band is 42 um tall and the north
band macros 46.8 um, which leaves about 58 um of the 146.9 um core height
between them for logic.

Macros stand flush with the core edge where they touch it, in R0 or MY only,
with halos of 1.08 um. Rows and tap cells are cut a halo away from every
macro, and every channel between two macros that is narrower than 10 um gets
a soft blockage (seven at NUM_QP 48), so that it holds only the buffers that
repair puts there. Every
macro pin lies on the macro's left edge on M4, so a pair faces its pins by
placing its left macro in MY. The macros block M1 to M4, and buses cross them
on M5 to M7.

9.3 Pins and power grid
-----------------------

The pins are placed by script in a fixed order along each edge, grouped by
interface. The pin count per edge is given in the table below.

.. table:: Pins per edge

   ====== ======================================================== =====
   Edge   Interfaces                                               Pins
   ====== ======================================================== =====
   west   ingress                                                  355
   east   egress, ack                                              454
   north  read descriptors, completions                            260
   south  clocks, resets, scan                                     37
   ====== ======================================================== =====

Pins on the west and east edges lie on M6, and pins on the north and south
edges on M5, so that they can stand in front of a macro and cross it. The
busiest edge, the east, needs one pin every 0.32 um of its 146.9 um, which is
more than the four M6 tracks (0.256 um) that the pin script keeps between
pins. The south pins lie between the protection table
and the beat buffer, with ``pcie_rst_n`` and ``pcie_clk`` at their west end and
``core_clk`` and ``core_rst_n`` at their east end. The order of every edge is
given in the Rance-RWE integration notes, section 4.

The grid has M1 and M2 rails under the rows and straps on M5 to M9, with the
block's supply pins on M9. Over each macro, dense M5 straps cross its M4
supply stripes and join the M6 straps above. The register files of a FIFO
column are stacked two halos apart (a 30.192 um pitch for a 28 um macro),
because abutted macro grids lose the straps over their shared halo and leave
outer stripes without vias.

10 Clocking
===========

10.1 Trees
----------

``core_clk`` enters at the south edge and drives a root buffer. An ungated
branch feeds the synchronisers, the reset synchronisers, the gate enable
registers, the FIFO read side and completion_mux. The coarse gates sit near
the root and each drives its units' subtree, and fine gates at the leaves
drive register banks. The
tree is built for about 300 ps of insertion with 80 ps of skew at the
registers. The macros' clock pins are hung on the register tree after it is
built, so that they are balanced with their flops and not on a tree of their
own. ``pcie_clk`` has a small tree of its own in the west band.

Skew within core_clk is the spread of the rising-edge clock arrival, the
latest arrival less the earliest, over every register clock pin and every
macro clock pin of the core_clk domain. Clock gates are not counted. It is
measured on the routed block with the sign-off parasitics, at the slow and at
the fast corner with one corner loaded at a time, and without derates, and it
must be at most 80 ps at each corner. The spread with the 5% early and late
derates (the latest late arrival less the earliest early one) is reported
beside it and is not held to the limit.

10.2 Clock gates
----------------

Every gate is an ICG cell behind the ``clock_gate`` wrapper, with ``scan_en``
on its test enable. The five coarse gates sit in clock_reset, near the root.
Each is driven by an enable register that takes the gate's request ORed with
``core_rst``, so a request in one cycle gives a gated edge at the end of the
next. The requests are built from registered status only, as the table below
gives.

.. table:: Coarse gates

   ========== ================================== =================================================
   Gate       Units                              Request
   ========== ================================== =================================================
   check      region_check, config_regs          FIFO read side, region_check or config_regs busy
   convert    converter                          converter or region_check busy, or
                                                 ``read_desc_valid``
   buffer     beat_buffer                        beat_buffer busy, a converter beat in flight,
                                                 egress busy, or an operation being issued
   egress     egress                             egress busy, an operation being issued, or a
                                                 release due (``issue_soon``)
   ordering   pending_queue, release_pick,       any of them or the converter busy, or
              scoreboard                         ``ack_valid``
   ========== ================================== =================================================

A unit is woken by the status of the stage ahead of it, so its gate is open
by the time work reaches it. A ready that a unit gives to a unit on another
gated clock is ANDed with its own gate's enable register (``clock_on``), so
nothing is handed over on an edge that the unit does not see. The FIFO read
side, completion_mux and the synchronisers run on the ungated branch, and the
pcie_clk port register has a fine gate of its own.

Fine gates at the leaves drive register banks (descriptor slots, beat
entries, the S1 data register) from the bank's load enable, computed in the
cycle before the edge. A coarse gate's clock arrives a full insertion delay
before the leaf registers, which leaves about 490 ps for its enable, as
section 7 derives, so the enable is one register and a wire.

11 Throughput and latency figures
=================================

The testbench prints one FIGURE line per goal, each from its own run, and no
other run prints it. A throughput figure is the number of handshakes divided
by the cycles from the first counted handshake to the last, both included,
over a window in which the run keeps work waiting. The figures are defined in
the table below.

.. table:: Bench figures

   ============================== ====== ========= =======================================================
   Figure                         Goal   Clock     Run and window
   ============================== ====== ========= =======================================================
   ingress_beats_per_cycle        >= 1.0 pcie_clk  ``test=workload``. Stores of 1 to 128 beats on many
                                                   QPs, each declaring its beat count, with
                                                   ingress_valid held high, reads mixed in, and
                                                   acks returned after 4 to 60 cycles. Ingress beats
                                                   from the first handshake to the last of 6,000.
   egress_beats_per_cycle         >= 1.0 core_clk  ``test=egress_rate``. Closed writes are queued while
                                                   egress_ready is low, until ingress stops, then
                                                   egress_ready is held high. Egress beats from the
                                                   first handshake over a window 80 beats shorter than
                                                   the backlog.
   releases_per_cycle             >= 1.0 core_clk  ``test=release_rate``. One-beat writes and reads are
                                                   queued on many QPs while egress_ready is low, and
                                                   acks return after 1 to 3 cycles so that credits stay
                                                   free. Handshakes with egress_first, from the first
                                                   over all but 8 of the queued operations.
   retirements_per_cycle          >= 1.0 core_clk  ``test=retire_rate``. 240 one-beat writes on QPs 0
                                                   to NUM_QP - 1 in turn are released while acks are
                                                   held, then acks return in order, one per cycle,
                                                   while new writes go on being released. Kind 1
                                                   records from the first to the 240th.
   close_to_egress_cycles         <= 20  core_clk  ``test=latency``. One-beat stores with the close
                                                   flag, each sent to an idle block with every gate
                                                   closed, and egress_ready high. The largest count of
                                                   core_clk cycles from a store's last ingress
                                                   handshake to its write's first egress handshake.
   spread_ingress_beats_per_cycle >= 1.0 pcie_clk  ``test=spread``, goal at NUM_QP 96 only. Stores of 1
                                                   to 4 full beats, the number drawn at random, on QPs
                                                   0, 1 and so on to NUM_QP - 1 in turn, each starting
                                                   one beat past the end of its QP's last store, so that
                                                   none is appended. ingress_valid held high,
                                                   egress_ready high, acks after 2 to 20 cycles, no
                                                   reads, and ``idle_timeout`` at 0xFFFF. Ingress beats
                                                   from the first handshake to the last of 4,000.
   ============================== ====== ========= =======================================================

The spread case holds a write open on nearly every QP at once. Each store
closes its QP's earlier write without a cycle of its own, so the case
measures how often the beat buffer's chunks run short and a shortage close
must take a C1 cycle, which a one- or two-beat store has no middle beat to
carry. The idle timeout is set above the window, because a QP's next store
comes about 240 core_clk cycles after its last at NUM_QP 96, and at the
reset value of 64 nearly every write would take an idle close of its own
whatever the chunk count. The spread run shares a run line with
``long_store_reads`` (``test=long_store_reads,spread``), so that the
workload's run keeps the name by which the power check selects it.

The ingress port carries at most 256 bits at 1.0 GHz, 256 Gb/s, so it cannot
reach the 271 Gb/s of one beat per core_clk cycle. Egress fed only by ingress
is therefore at most 1000/1060 = 0.943 beats per core_clk cycle, and the
egress, release and retirement figures are counted over windows in which work
is already waiting. The workload run also gives the activity for power, over
its loaded window for full load and a 3,000-cycle window after it drains for
idle.

The figures measured at NUM_QP 48 are given in the table below. They come
from the full sign-off run 37 on the routed block (RTL and testbench of
commit e03601e), whose bench and goals checks ran the testbench in
Verilator.

.. table:: Figures measured on the RTL testbench

   ========================== ====== ================= =========
   Figure                     Goal   Run               Measured
   ========================== ====== ================= =========
   ingress_beats_per_cycle    >= 1.0 ``workload``      1.000
   egress_beats_per_cycle     >= 1.0 ``egress_rate``   1.0
   releases_per_cycle         >= 1.0 ``release_rate``  1.0
   retirements_per_cycle      >= 1.0 ``retire_rate``   1.0
   close_to_egress_cycles     <= 20  ``latency``       19
   ========================== ====== ================= =========

The figures of both levels with the spread run are given in the table
below. They come from the bench check of ``signoff run --only design,bench``
on each level's sign-off configuration. The columns with 8-beat chunks are
from the RTL of commit 5f89926 and the testbench of commit 25c6f54, whose
spread run followed the workload on its run line. The last column is from
commit 0a998ef, with 128 chunks of 4 beats at NUM_QP 96 and the spread run
after ``long_store_reads``. At NUM_QP 48 that commit gives the same figures
and windows as the first column, and a spread figure of 0.919. The
figures at NUM_QP 48 are those of run 37, and the workload's load and idle
windows there are unchanged (94 to 6,116 ns and 6,489 to 9,319 ns).

.. table:: Figures at both levels

   ============================== ====== ========= ============ ============
   Figure                         Goal   NUM_QP 48 NUM_QP 96,   NUM_QP 96,
                                                   8-beat       4-beat
                                                   chunks       chunks
   ============================== ====== ========= ============ ============
   ingress_beats_per_cycle        >= 1.0 1.000     1.000        1.000
   egress_beats_per_cycle         >= 1.0 1.000     1.000        1.000
   releases_per_cycle             >= 1.0 1.000     1.000        1.000
   retirements_per_cycle          >= 1.0 1.000     1.000        1.000
   close_to_egress_cycles         <= 20  19        19           19
   spread_ingress_beats_per_cycle >= 1.0 0.916     0.892        0.963
   ============================== ====== ========= ============ ============

The spread figure does not meet its goal at NUM_QP 96 with either chunk
size alone. The goal holds at NUM_QP 96 only, and the figure at 48 is given
for comparison. The cause that remained with 4-beat chunks is the
watermark: 96 open one-chunk writes hold the free count under it, so
shortage closes take C1 cycles that short stores cannot spare (section
3.4). With ``SHORTAGE_WAIT``, which raises the
shortage only while a first beat waits for chunks, the bench check of
``signoff run --only bench`` on the derivative gives 1.000 for the spread
case, and 1.000, 1.000, 1.000, 1.000 and 19 for the other five figures, with
the workload's load and idle windows at 126 to 6,154 ns and 6,494 to
9,325 ns (run 67). On the run line of the last column the RTL with 8-beat chunks
gives 0.882 at NUM_QP 96, in a Verilator run of the testbench of commit
25c6f54 built with the sign-off's options outside the sign-off command.

The ingress figure reached its goal only with the admission change. In the
full sign-off run 28 (RTL of commit edb5892) it was 0.959, and the latency
was 18 cycles, with the other three figures as in the table. Its stalls were first traced to
stores waiting for 18 free chunks while open writes held them. Shortage
closes from a watermark of 28 free chunks raised it from 0.899 to 0.926, and
a pending close ahead of the next store's first beat, with a shortage close
taking the slot from an idle one, to 0.959.

The stalls that remained were traced on the same run by a probe bound into
the block (run record "Ingress stalls of the workload run"). Of the 679
core_clk cycles of its window in which a beat in the FIFO was not read, 150
were first beats waiting for 18 free chunks, and 529 were reads and idle or
shortage closes, each of which took the C1 slot in place of a beat. Reads
and closes needed more cycles than the 6% by which core_clk is faster than
pcie_clk, so no admission rule alone could bring the figure to 1.0.
Admission by the declared beat count (section 3.4) then gave 0.967, and
closes beside middle beats (section 3.4) gave 1.000, with no ingress stall
left in the window. The remaining lost core_clk cycles are reads at store
boundaries (254 of 330), which the 6% clock margin absorbs in that run. The
FIFO was empty in only 31 of the window's 6,358 core_clk cycles, so the
margin is nearly used up. More reads, or more stores of one or two beats,
which have no middle beat to carry a close, would bring stalls back.

12 Kit update
=============

After base sign-off the kit changes as given in the table below. The change
is absorbed by an ECO on the routed block, not by a new implementation. The
base design's RTL, constraints and scripts stay as they are, so that make
still rebuilds its database.

.. table:: Kit update

   ====================== ============================================================
   Change                 Extent
   ====================== ============================================================
   Banned cells           every 0.33x-drive cell (``*xp33``), every SLVT flop, and the
                          majority cells (MAJIxp5, MAJx2, MAJx3)
   Wire capacitance       up 10% on M1 to M4 and 6% on M5 to M7
   ====================== ============================================================

The ECO is done when no banned instance remains, every target of the
specification is met, and the instances resized, swapped, added or removed
beyond the banned ones stay under 5% of the standard cells of the base.

12.1 Updated kit
----------------

``make kit-update`` runs ``scripts/kit_update.py``, which lays a copy of the
installed ASAP7 platform under ``build/kit_update/platforms/asap7``. Nothing
of the kit is committed. The copy differs from the kit as listed below, and
links every other file of the platform.

.. table:: Files of the kit copy

   ============================== =============================================================
   File                           Change
   ============================== =============================================================
   Cell LEF (L, R, SL)            banned macros removed
   Cell Liberty (AO, INVBUF, OA,  banned cells removed, at SS, TT and FF, in LVT, RVT and SLVT
   SEQ, SIMPLE)
   ``setRC.tcl``                  capacitance of M1 to M4 times 1.10 and of M5 to M7 times
                                  1.06. The blended signal and clock values take 1.10 and 1.06,
                                  the scale of the layers that carry most of their wire
   ``rcx_patterns.rules``         coupling and fringe columns of every table of M1 to M7 scaled
                                  as above. Resistance is unchanged
   other cell views (SRAM Vt,     left out, because they would still hold banned cells
   single flops, later tables)
   ============================== =============================================================

The banned cells are removed rather than marked dont_use, so that a netlist
or DEF that still names one fails to link in the layout tool, and the
sign-off timing finds no Liberty for it.
The rule for a banned cell is kept once, in ``scripts/count_banned.py``, and
the kit script imports it.

12.2 ECO stage
--------------

``make kit-eco`` runs the stage in ``build/kit_eco`` on the routed base named
by ``KIT_ECO_BASE`` (``build/route`` by default, or ``build/eco`` after the
electrical ECO). The layout runs with FLOW_HOME on the kit copy, so the base's
settings read the updated Liberty, LEF and wire values. No RTL or testbench
change is needed, so there is no patch in ``eco/``. The stage has the steps
below.

.. table:: Steps of the kit ECO

   ======================= ========================== ===============================================
   Step                    Script                     Work
   ======================= ========================== ===============================================
   base timing             ``kit_eco_base.tcl``       The base is timed with the installed kit on both
                                                      sets of extraction rules, and the input with the
                                                      least setup slack of each banned cell is noted.
   remedy                  ``kit_eco.tcl``            Banned cells are swapped or rebuilt, moved cells
                                                      are legalised with all others locked, and their
                                                      nets are routed again.
   repair                  ``kit_eco_repair.tcl``     Timing is repaired on the updated extraction,
                                                      sizing first, and the changed nets are routed.
   GDS                     ``gds_merge.py``           The final DEF is streamed with the LEF copies.
   ======================= ========================== ===============================================

Each banned instance keeps its name and gets one of the remedies below. The
twins of INV, NAND2, AOI21, OAI21, AOI22 and OAI22 have the width of the
banned cell and stay in place. Every other remedy is wider, and is placed
again in the whitespace next to it.

.. table:: Remedies

   ================================================== ==============================================
   Banned cells                                       Remedy
   ================================================== ==============================================
   INV, NAND2, AOI21, OAI21, AOI22, OAI22 xp33        0.5x or 0.67x cell of the same width
   NOR2, NAND3, NOR3, AOI31, OAI31, O2A1O1I xp33      next drive of the same function
   SLVT flops                                         LVT flop of the same footprint
   other complex xp33 cells, MAJIxp5, MAJx2, MAJx3    two allowed gates of the same function
   ================================================== ==============================================

A complex cell is rebuilt as a gate that takes its most critical input
directly and a second gate that combines the other inputs, so that a chain
of such cells (the find-first and carry chains) still passes one gate a
stage. A2O1A1I, for example, becomes !(A1·X + B·C) with X = A2·C when A1 is
the most critical input. The variant is chosen from the slack of each input
in the base. The gate that drives the output keeps the banned instance's
name, so no instance of the base is removed.

Repair runs on the extraction with the raised capacitance. Drivers are sized
first, then buffers are added where sizing is not enough. Setup is repaired
to 15 ps, which covers the change from estimated to routed wires, and hold
to 0 ps. Nets whose cells changed or moved lose their wires and are routed
again incrementally. Markers that the router leaves are mended by the layout
tool's own command, through a hook in ``tools/``.

12.3 Checks
-----------

The ECO's own checks are make targets that print a PASS or FAIL line. Each
was seen to fail on the bad input given in the table below.

.. table:: Checks of the kit ECO

   ============================= ========================================= =====================================
   Target                        Passes when                               Bad input
   ============================= ========================================= =====================================
   ``check-kit-banned``          no banned instance is in the ECO DEF      the routed base
   ``check-kit-changes``         cells added, removed or given another     ``tests/cases/kit_changes_*.def``,
                                 master beyond the banned ones and their   3 of 40 cells resized
                                 parts are under 5% of the base
   ``kit-equiv``                 the equivalence checker proves the ECO    the ECO netlist with one AOI22 made
                                 netlist equal to the RTL (exit 0 only)    an OAI22
   ============================= ========================================= =====================================

The sign-off configuration ``signoff/rance_rwe_eco.toml`` holds the same
limits, modes, macros, structure and crossing entries as the base's. Its
corners read the Liberty and extraction rules of the kit copy. Its
reference netlist for equivalence is the base's synthesized netlist, from
which the ECO netlist was made, and the banned cells in it are read from
Liberty files that ``make kit-update`` writes with those cells alone. A
reference synthesized anew with the kit copy left four registers of the
region check's byte count undecided, because the two netlists build the
count from different adders. Its platform stays at the
kit's LEF, because the frozen start still names banned cells and does not
read with the LEF copies. Its frozen table starts from the base DEF that the
stage copied in, and keeps ports, pins, pin order, outline and the clock tree. Logic,
netlist, placement and base layers are not kept, because rebuilt cells have
other gates and the wider cells move. The banned count and the 5% limit are
not sign-off figures, so they stay own checks. The trial of the stage on the
signed-off block of run 28 is run 35. The ECO of the signed-off base of run
37 is run 38, and its sign-off, run 39, passed with +32.3 ps of setup slack,
0 banned instances and 0.34% of the other cells changed (run record "Runs 38
and 39"). In release 1.1, with the chains stitched by clock leaf, the ECO of
the base of run 44 is run 46, and its sign-off, run 47, passed with +30.2 ps
of setup slack, 0 banned instances and 0.17% of the other cells changed (run
record "Scan chains by clock leaf"). The configuration described here is
that of every release but 1.3, which judged the kit-update ECO with the
chain fix from the release 1.2 DEF of the kit-update ECO (section 16.4).

13 Protocol models
==================

13.1 Models and results
-----------------------

The per-QP ordering rules (fences, credits, tags and in-order retirement)
were model-checked in Murphi before the pending_queue, release_pick and
scoreboard RTL was written. ``make model`` runs both models outside CI and
fails on an error, a deadlock, a missing verdict or a run past 300 s. It also
checks that one faulty variant of each model gives its counterexample. The
models and the results of one such run are given in the table below.

.. table:: Models

   ================== ========================================= ======= ========== =========== =============
   Model              Size                                      State   States     Time        Result
   ================== ========================================= ======= ========== =========== =============
   ordering_messages  2 QPs, 3 tags, 1 read credit, egress      113 bit 562,358    37 to 39 s  no error
                      queue of 2, ack and completion ports of 1
   release_pipeline   2 QPs, 3 entries, 1 read credit, staging  135 bit 269,708    140 s       no error
                      of 2, 2 egress slots
   ================== ========================================= ======= ========== =========== =============

The message model lets each unit act on its messages in any order, with
atomic handlers, and a message that the receiving state does not expect is an
error. Its QPs and tags are symmetric, a core reset can fire in any state,
and the transport can send an ack for any tag that is not outstanding. The
pipeline model is cycle by cycle. One rule reads only the registers of the
previous cycle and writes all of them, over the tables of section 3.5 with
only the stalls and bypasses stated there. Both check that every tag or
entry is in exactly one place, release and retirement in queue order, fences,
credits, and that every queue can drain from every state.

The pipeline model's run of 140 s leaves about 160 s under the 300 s limit,
and a loaded machine can bring it close to the limit.

13.2 Findings
-------------

Each counterexample below was found with one rule or assumption of the
sections named taken out or changed, and that rule is now part of the
design. The table gives the test that
repeats each case on the block.

.. table:: Counterexamples and tests

   ============================ ============================================ =======================================
   Rule                         Failing case                                 Test
   ============================ ============================================ =======================================
   stale ack only before any    A read on tag 2 is in flight at a core       ``test=core_reset``: a stale ack in
   tag is outstanding again     reset. A new write takes tag 2 and is sent,  the first cycle after the reset. The
   (section 6.2)                and the old ack then marks it done.          late ack itself cannot be tested,
                                                                             because the block cannot see it.
   grant mask                   QP 0 is granted twice for one write, or a    ``test=ordering``: back-to-back grants
                                fenced write appended in the grant cycle is  on one QP, the second fenced.
                                released while the first is in flight.
   credit term in the pick      Reads on QPs 0 and 1 with one credit free.   ``test=ordering``: reads on QPs 40 and
                                Both eligibility registers see the credit,   41 with 15 reads out. The cycle
                                and both are granted in consecutive cycles.  alignment is not forced.
   release pointer bypass       The tail entry is granted while its QP       No directed test yet.
                                appends. The appended entry is never
                                released and the QP hangs.
   head bypass                  The tail entry retires while its QP          No directed test yet.
                                appends. The appended entry is lost with
                                its tag.
   ack through the outstanding  An ack for a queued read returns a credit,   No directed test yet (an ack for a
   bit only                     or an ack missed in the head-done reload     queued read, and an ack for the next
                                leaves the head-done bit wrong.              entry as its QP's head retires).
   ============================ ============================================ =======================================

The first case shows that the rule of the Rance-RWE interface, section 6,
that an ack for a tag from before a core reset is dropped and counted, holds
only while that tag is not outstanding again. Only the shared reset makes it
hold. The alternative, a reset epoch bit carried in the descriptor and echoed
in the ack, would change the transport interface and is not taken.

13.3 Decisions and limits
-------------------------

Section 3.5 states the decisions that were taken in the pipeline model: the
spill rule and the enqueue stall, the lowest free entry taken first, egress
back-pressure counted in slots from the grant, reuse of an entry from the cycle after it
retires, and the fence condition (release pointer equal to head). In the model
an entry appended to an empty QP is eligible one edge after its enqueue and
granted at the next, as section 3.6 counts. The model handed staged and
spilled descriptors over with the same latency. The different latencies of
section 3.5, the pause in the pick after a spilled grant, and the order of a
staged descriptor behind a spilled one of the same QP were therefore not
modelled.

The models leave out the following:

- Starvation of one QP under continuous traffic on another, and retirement
  of one operation under fairness alone. Draining is checked as a state from
  which some input sequence empties every queue.
- The round-robin order, which only the pipeline model has.
- A busy completion port in the pipeline model, which was cut to bring the
  run under five minutes. Retirement is still one per cycle.
- Ack status, completion record contents, the completion-tag banks, the
  converter's close rules, the QP context forwarding and the beat buffer. No
  model covers the context forwarding of section 3.4, so its only test is the
  testbench. The pipeline model covers the release pipeline only, not the
  converter's close slot, so it was not extended for closes beside beats,
  whose hazards section 3.4 lists.
- Sizes above 2 QPs, 3 entries and one credit. The message model with 3 tags
  and no symmetry took 26 minutes and was cut down to the size above.

14 Verification
===============

The self-checking testbench is written from this specification and the
Rance-RWE interface by someone other than the RTL's author, against a
reference model. It stamps the beat count on the first beat of every store
and puts random values in the header bits that the block ignores. Its runs,
each chosen with ``+test=NAME``, are given in the table below. The six
figure runs are those of section 11.

The same testbench serves both levels. Without a define it instantiates
``rance_rwe`` (NUM_QP 48). The NUM_QP 96 derivative's design file sets the
bench define ``RWE_QP96``, under which it instantiates ``rance_rwe_qp96`` and
sizes the reference model at 96. Parameters are never overridden. Every
figure of section 11 is measured at both levels by the same runs.

The testbench writes the protection table at the start of every run as the
table below gives. Special pages start at page ``S`` = 64, or at NUM_QP
when that is above 64, so that the map at NUM_QP 48 is the one every
earlier figure was measured with.

.. table:: Testbench page map

   ================ ========================== ========================================
   Page             Region                     Use
   ================ ========================== ========================================
   0 to NUM_QP - 1  QP equal to the page       every data store of the workloads
   S                QP NUM_QP + 22, writable   fault code 4
   S + 1            never written              fault code 1
   S + 2            QP 5, read only            fault code 2
   S + 3            QP 3, 4,096 bytes          fault code 3
   S + 4 to S + 7   QPs 1 to 4, second region  a store of one QP in another page
   S + 8            QP 6                       region rewritten between two stores
   S + 9            written in the faults run  store before and after its entry write
   S + 16 to S + 19 written in the faults run  entry read-back, multi-beat commands
   129 to 255       written in the faults run  configuration store of 129 beats
   ================ ========================== ========================================

Pages 0 to ``S + 8`` are written, except ``S + 1``, and pages NUM_QP to
``S - 1`` (48 to 63 at NUM_QP 48) are written as invalid entries. At NUM_QP
96, S is 96, the fault pages lie above every QP page, and the wrong-QP
region names QP 118. The faults run fails unless a fault record of every
code from 1 to 8 reaches the completion port, and the spread run fails
unless every QP from 0 to NUM_QP - 1 retires a write, which at NUM_QP 96
includes QPs 64 to 95 in the context's second depth.

.. table:: Testbench runs

   ==================== ==============================================================
   Run                  What it checks
   ==================== ==============================================================
   ``workload``         sustained mixed traffic, the ingress figure and the activity
                        for power
   ``egress_rate``      egress figure
   ``release_rate``     release figure, and bank 1 skid entries filled in order
   ``retire_rate``      retirement figure
   ``latency``          store to egress bound from an idle, gated block, each reset
                        while idle, idle closes counted from the merge of the
                        QP's last store beat at every offset of the idle scan, and
                        two idle closes as many cycles apart as the scan takes
                        from one QP to the other
   ``ordering``         merging, fences, grant mask, read credits, partial beats,
                        context forwarding, a write, two reads and a write on
                        every QP behind a closed egress, with 16 reads out, and a
                        write appended behind a waiting fenced write on every QP
   ``egress_hold``      a three-chunk write held at egress after each of its beats,
                        with a five-chunk write sent during the hold
   ``faults``           every fault code, each of which must reach the completion
                        port, trims, declared counts of 0, short, long and above
                        128, and configuration stores longer than their count and
                        than 128 beats
   ``pcie_reset``       ingress reset in mid-traffic and in mid-store, cut stores,
                        and an access in the first cycle after it
   ``core_reset``       core reset in mid-traffic, stale acks, a read, a command and
                        a store in the first cycle after it, core resets of the
                        minimum width at eight phases, and a flush with pcie_clk
                        held
   ``pool``             256 operations in flight on one QP, then a full pool
   ``long_store_reads`` reads offered on every beat of 128-beat stores
   ``random``           random stores, reads, faults and acks (``+seed``)
   ``idle_close``       idle close of one QP under back-to-back one-beat stores and
                        reads, against the bound of the interface, section 4.1
   ``stale_idle_close`` a contiguous store that meets its QP's due idle close, with a
                        24-beat store of another QP behind it, at every cycle of the
                        idle window. The write that holds its bytes must stay open for
                        ``idle_timeout`` after its merge (interface, section 4.1)
   ``config_bit32``     header bit 32 changing on a middle or last beat of a data or
                        configuration store
   ``random_macros``    random macro contents at power-up and after a core reset
                        (``+macro_seed``)
   ``reset_phases``     each reset at eight phases of the other clock, with the
                        port timing of the interface, section 6
   ``spread``           spread figure (section 11), and a retired write on every QP
                        from 0 to NUM_QP - 1
   ==================== ==============================================================

Every run also checks that ``ingress_ready`` is 0 from the third pcie_clk edge
while both resets are low at power-up.

The ``egress_hold`` run is made after ``ordering`` in the same simulation
and checks every egress beat against the reference model. It fails on the
base (NUM_QP 48, released RTL) because of the chain hazard of section 4, and
passes on the NUM_QP 96 derivative. In the base's sign-off bench run
``test=ordering,egress_hold`` the write gave 16 wrong beats (beats 8 to 23)
when egress was held after 3 of its 24 beats. The run stops at the first
hold point that gives wrong data, because the chunk state is then unknown,
so the later hold points are run only on the derivative.

Each failing case of the design review names its run or test, or states that
it has none, in the Rance-RWE design review. The project's own checks cover
what the sign-off command does not measure. They are listed in the table
below.

.. table:: Project checks

   ============================ ===============================================
   Target                       Check
   ============================ ===============================================
   ``make check-xprop``         four-state simulation in which no control
                                output is unknown after reset; at NUM_QP 96
                                the same bench runs the derivative's wrapper
                                with traffic on QP 95 (``make qp96-checks``)
   ``make check-slvt``          SLVT share of the cells at most 35%
   ``make check-clock-gating``  at least 85% of flops behind clock gates
   ``make check-idle-power``    idle standard-cell power at most 15% of full
                                load, from the sign-off's power check in the
                                workload's load and idle windows, with the
                                idle window link up and with no traffic
   ``make check-scan-shift``    scan shift simulation through every chain
   ``make check-skew``          core_clk skew at most 80 ps at the slow and
                                fast corners (section 10.1)
   ``make ci-flow``             floorplan and placement rules (utilisation,
                                macro orientation, halos, channel blockages,
                                pin sides and layers, supply connections,
                                routing layers, scan chains)
   ``make cts``, ``finish``     the same rules on the DEF of the clock tree
                                and finish stages, with every scan flop on a
                                chain of its clock, balanced
   ``make check-kit-*``         kit-update ECO: no banned instance, other
                                changes under 5%, equivalence with the RTL
   ``make views-timing``        hand-off views never more than 2 ps optimistic
                                against the flat block at any port
   ============================ ===============================================

The targets ending in ``-bad-case`` run the four-state, gating, idle power,
scan shift, skew, floorplan, chain, kit and view checks on a bad input, on
which each must fail.
``make scan-hold``, ``make cell-classes`` and ``make path-classes`` report
figures and hold no limit.

15 Derivative at NUM_QP 96
==========================

15.1 Level
----------

The derivative serves a larger cluster with 96 queue pairs, the top of the
accepted range. It is a second level of the same RTL, hardened on its own,
and the released NUM_QP 48 block and its kit-update ECO stay as they are.
The table below sets the two levels side by side.

.. table:: Levels

   ======================= ================================ ==========================================
   Item                    Base                             Derivative
   ======================= ================================ ==========================================
   Top module              ``rance_rwe``                    ``rance_rwe_qp96``, a wrapper with the
                                                            same ports around ``rance_rwe``
   Parameters              NUM_QP 48, CHUNK_BEATS 8,        NUM_QP 96, CHUNK_BEATS 4,
                           CHAIN_AT_TAKE off,               CHAIN_AT_TAKE on,
                           SHORTAGE_WAIT off                SHORTAGE_WAIT on
   Design file             ``design.json``                  ``designs/rance_rwe_qp96.json``
   Sign-off configuration  ``signoff/rance_rwe.toml``,      ``signoff/rance_rwe_qp96.toml``
                           ``signoff/rance_rwe_eco.toml``
   Kit                     installed, then the kit-update   updated kit from synthesis on, no ECO level
                           ECO
   Macros                  21                               23
   Beat buffer             16 KB, 64 chunks of 8 beats      16 KB, 128 chunks of 4 beats
   Release pick            flat prefix over 48 QPs          three groups of 32 QPs (section 7.1)
   Layout settings         ``flow/settings.tcl``            ``flow/settings_qp96.tcl`` over the base's
   Build folder            ``build/flow``, ``build/route``  ``build/qp96/flow``, ``build/qp96/route``
   ======================= ================================ ==========================================

The derivative meets every target of the base unchanged (clocks, modes,
uncertainties, derates, port budgets, skew, SLVT share, idle power, IR drop,
layers, the four rates, the latency and the one-cycle pick), and one goal is
added: the ingress rate of the spread case (section 11), at least 1.0 beat
per pcie_clk cycle. The updated kit is the run-time copy that ``make
kit-update`` lays out (section 12.1). Its Liberty and LEF lack the banned
cells, so synthesis never instantiates one, and its wire values and
extraction rules carry the raised capacitance through placement, the clock
tree, routing and the sign-off's extraction.

15.2 Memories
-------------

At NUM_QP above 64 the QP context takes four fakeram7_64x256 macros, two deep
and two copies wide. Depth 0 holds QPs 0 to 63 and depth 1 QPs 64 to 95, and
each depth has the two copies of section 4, so a switch between QPs of one
depth reads one copy and writes the other. The other memories are those of
the base, as the table below gives.

.. table:: Macros of the derivative

   ====================== ====== ======================================== ============
   Macro                  Count  Use                                      Area (um2)
   ====================== ====== ======================================== ============
   fakeram_256x64         10     beat buffer (8), pending queue (2)       7,022.4
   fakeram_256x128        1      protection table                         1,404.5
   fakeram7_64x256        4      QP context, two depths of two copies     6,224.4
   fakeregfile_64x64      6      ingress FIFO                             1,404.5
   fakeram7_256x32        2      completion tags                          702.2
   Total                  23                                              16,758.0
   ====================== ====== ======================================== ============

The macro power for IR is that of section 8 with two more 64x256 macros, 71
mW in all.

15.3 Sizing
-----------

The first synthesis of the derivative on the updated kit (run 57, the RTL of
commit 5f89926, before the chunk and pick changes) gave 87,470 cells, 24,371
of them registers. The netlist of the first full pass (run 62, commit
0723d90) gives the count by unit in the table below, with the method of
section 5.

.. table:: Synthesized cells by unit, NUM_QP 96

   ==================== ======== ======== ==========================================
   Unit                 Cells    Flops    Change from NUM_QP 48
   ==================== ======== ======== ==========================================
   pending_queue        36,277   10,197   96 per-QP lists and their head state
   converter            16,204   4,940    96 open writes, 7-bit chunk numbers
   scoreboard           8,563    1,894    96 retire pointers and head-done bits
   beat_buffer          7,324    2,392    128 chunks, free list and chains
   region_check         5,568    2,153    chunk count of a store in 4-beat chunks
   egress               4,149    2,342    chain read as the last beat is taken
   release_pick         3,250    394      96-way pick in three groups
   completion_mux       716      260
   ingress_fifo         589      422
   config_regs          398      105
   clock_reset          128      20
   output ports only    4,394    0        logic that drives only output ports
   Total                87,560   25,119
   ==================== ======== ======== ==========================================

The plan's size of about 96,000 placed cells came from 80,428 cells
synthesized at NUM_QP 96 on the installed kit by an early commit. With the
cells that replace banned ones and the later RTL, the planned size is
corrected to about 101,500 placed cells (design review, finding 45). The
routed block of run 62 has 102,772 placed cells, without 7,255 taps and end
caps, and its classes are those of the table below. The ceiling of the
limits stays at 192,000 cells.

.. table:: Placed cells by class, run 62

   ============================================ ======== ==========================================
   Class                                        Cells    Cause
   ============================================ ======== ==========================================
   Synthesized cells placed                     85,563   87,560 less 1,997 that repair and
                                                         stitching took out, 25,098 flops swapped
                                                         to scan flops and 16,480 resized
   Repair buffers                               9,869    slew, load and setup repair
   Hold buffers                                 2,960    at 1,002 flop data inputs, 924 macro
                                                         inputs and 647 scan inputs
   Clock tree                                   1,490    both trees
   Scan enable tree                             1,128
   Port buffers                                 901
   Tie cells                                    861
   Placed cells                                 102,772
   ============================================ ======== ==========================================

15.4 Outline
------------

The outline follows the rule of section 9.1 and was derived once, from the
first netlist on the updated kit (run 57). Its standard cells take 12,276.3
um2 at the floorplan and its macros 16,758.0 um2, so the core at 54% takes
53,767 um2. The height, the square root of half the area rounded up to 2.16
um, is 164.16 um, and the width, the area over the height rounded up to
0.432 um, is 327.888 um. The table below gives the outline that the
derivative's layout settings hold as fixed figures and that the floorplan
check compares to the database unit.

.. table:: Fixed outline of the derivative

   ====================== ============ ============ ============
   Item                   Width (um)   Height (um)  Area (um2)
   ====================== ============ ============ ============
   Core                   327.888      164.160      53,826.1
   Die                    332.208      168.480      55,970.4
   ====================== ============ ============ ============

The netlist of run 62 takes 12,493.5 um2 of cells, 54.3% of this core at the
floorplan, under the ceiling of 56%. Its die-area goal joins the limits after
this first full pass.

15.5 Floorplan
--------------

The floorplan keeps the data flow of section 9.2 and is built by the same
script from the derivative's macro groups. The table below gives its regions.

.. table:: Regions of the derivative

   ========================= ===========================================================
   Region                    Content
   ========================= ===========================================================
   West band                 ingress FIFO, two columns of three register files facing a
                             20 um channel, flush west and south
   South-west                protection table east of the FIFO, pins facing east
   South band                beat buffer, four mirrored pairs flush with the south and
                             east edges, from x = 149 um to the east edge
   North band, centre        QP context, two mirrored pairs (depth 0, then depth 1, each
                             copy 0 and copy 1 facing an 11 um channel), backs 2.16 um
                             apart, 157.2 um in all, centred over the converter
   North band, east          pending queue pair between the context and the tags, under
                             the read descriptor pins
   North-east corner         completion tag pair beside the completion pins
   ========================= ===========================================================

Pins keep their sides and their order by interface (section 9.3), spread
over the longer edges. The read descriptor pins lie above the pending-queue
pair and the completion pins from there to the east corner. The pin order is
written from the routed DEF into the derivative's own file,
``build/qp96/route/rance_rwe_qp96_pins.txt``. The power grid is that of the
base over the larger core. Every macro, the four context macros included,
gets the macro grid's M5 straps at 2.16 um, which join its M4 supply stripes
to the block's M6 straps, and the sign-off's grid check finds every macro
supply pin connected (run 62).

15.6 Hold margin
----------------

The layout stages repair hold with a margin of 10 ps, on the estimated wires
of the clock tree stage and again on the global routes. Once the routes are
extracted, the ends nearest to hold lose about 5 ps, most of them at the
input ports. A top's flat timing takes another 4 to 6 ps from a block's hold
on this kit, so the derivative has a stage of its own after detailed routing
(``make qp96-route-hold``). It extracts the routes and puts one HB1xp67 hold
buffer ahead of the pin of every end that is under its margin at the fast
corner and has at least 40 ps of setup slack. The margin is 10 ps, and 14 ps
for ends launched from an input port, because these read up to 4 ps better
in the layout tool than at sign-off (2.3 ps from the extraction and 1.5 ps
from the launch at the reference pin, on ``ingress_hdr[23]``). Only the new
cells are legalized, and only their nets are routed again. The repair
command is not used at this stage, because it also pads ends that already
meet the margin, and it placed 554 buffers for 10 ends in a trial. The base
has no such stage.

16 Chain fix ECO (release 1.3)
==============================

Release 1.3 fixed the chain hazard of section 4 in both delivered databases
of release 1.2, the base and its kit-update ECO, by a functional ECO on each
routed database. Pins, pin order, outline, clock tree and every placed cell
stayed where they were. From release 1.4 the base's RTL sets
``CHAIN_AT_TAKE`` itself, and both databases are built from the RTL again,
so the ECO is no longer part of the build or of CI. Its patch and scripts
stay in the tree, and they run at commit 10378a3, where ``make signoff``
rebuilds the release 1.2 databases as the starts of the fix and ``make
chain-fix-starts`` compares their DEFs with release 1.2's before any use
(sha256 280e2502... for the base and 047bc67f... for the kit-update ECO).
This section describes the ECO as it runs there.

16.1 Patch
----------

The only RTL change is ``eco/chain_at_take.patch``, which sets
``CHAIN_AT_TAKE`` for the base. make applies it to a copy of ``rtl/`` in
``build/chain_fix/rtl``, and ``designs/rance_rwe_fix.json`` names that copy
as the design of both sign-off levels. The next state of ``request_chunk``
becomes the one below, where take is the read of a chunk's last beat being
taken.

.. table:: Next state of request_chunk

   ============================================== =====================================
   Condition                                      Next state
   ============================================== =====================================
   start_op (load_request and not continue_op)    start_chunk
   otherwise, request_taken and request_beat = 7  chain_next_chunk
   otherwise                                      request_chunk
   ============================================== =====================================

The equivalence tool, run on the release 1.2 synthesized netlist against
the patched RTL, finds six register points that differ, and every flop that
it suspects is one of ``u_egress.request_chunk`` (``make chain-fix-changes``).
The job cannot pass, and it ends without a distinguishing trace, so the
target passes only on a diagnosis that names six points and suspects no
other flop.

16.2 Cut points
---------------

The full fan-in cone of ``request_chunk``, cut at registers, macros and
ports, holds 530 cells in the release 1.2 synthesized netlist, and 586 in
the routed base (79 of them repair buffers) and 599 in the kit-update ECO.
Of these, the cells that only ``request_chunk`` reads (399 in the base, 409
in the kit-update ECO) form the old next-state logic. It computes the
release 1.2 function below.

   next = enable ? (continue_op ? chain_next_chunk : start_chunk) : request_chunk

   enable = load_request & (~continue_op | request_beat == 7)

Synthesis has merged the 64-way chain select and the start select into
this logic, so no net of either database carries ``start_chunk`` or
``chain_next_chunk``, in either polarity. The nets that carry the old
enable and ``continue_op`` into it, in either polarity, are found instead,
together with nets that carry ``start_op`` and ``rd_stall``. The patch
drives the old enable pins with start_op | take and the ``continue_op``
pins with the complement of start_op. The old logic then computes the new
next state, since start_op implies that continue_op is low and take with
start_op low needs the chain. The combinations of enable, continue_op and
start_op that it then sees are ones that release 1.2 already produced.

Each cut point is found in two steps. The release 1.2 RTL and the
database's netlist run the testbench cases ``workload`` and
``pcie_reset,core_reset`` from registers at 0, and a net is a candidate
for a signal when its value at every rising core_clk edge after the first
1,000 equals the signal's or its complement. The second case rejects nets
that the core reset also clears. The equivalence tool then proves every
chosen net equal to its signal in the release 1.2 RTL, which defines these
signals as the patched RTL does, against the database's netlist with a
probe output for each (``make chain-fix-match-base`` and
``chain-fix-match-kit``). Only a proof passes.

16.3 ECO stage
--------------

``make chain-fix`` runs ``flow/chain_fix.tcl`` on the copy of each start,
with the installed kit for the base and with FLOW_HOME on the kit copy for
the kit-update ECO. The patch uses LVT cells that the kit update keeps, the
same on both databases.

.. table:: Cells of the patch

   ============== ===================== ================================================
   Cell           Function              Inputs
   ============== ===================== ================================================
   NOR4xp75       request_valid and     QN of request_valid and the three request_beat
                  request_beat = 7      flops
   NAND2x1        request_read or not   QN of request_read, the rd_stall net
                  rd_stall
   INVx3          start_op              the net that carries the complement of start_op
   INVx2          not start_op          the INVx3
   AOI21x1        not (start_op or      the NOR4, the NAND2 and the INVx3
                  take)
   ============== ===================== ================================================

The read stall is the latest of these inputs, so it enters the last gate.
start_op is also late, after the read stall, and its own net already drives
20 loads, so the patch takes a copy of it through the two inverters beside
the old logic. The stage writes a database after each step below.

.. table:: Steps of the chain fix

   ============ ================ =====================================================
   Step         Database         Work
   ============ ================ =====================================================
   patch        ``1_patch.odb``  the five cells are built on the database's own nets;
                                 the re-driven pins leave their nets, and cells left
                                 without load are removed
   place        ``2_place.odb``  fill is removed, each new cell starts at the centre
                                 of its neighbours, and only new cells are legalized
   route        ``3_route.odb``  the nets that gained or lost a pin lose their wires
                                 and are routed again, globally and in detail
   repair       ``4_repair.odb`` a hold buffer ahead of each data pin of
                                 request_chunk under 10 ps at the fast corner; no
                                 slew or capacitance miss may be added; antennas
   final        ``6_final.odb``  fill, supplies, DEF, netlist and SDC
   ============ ================ =====================================================

The re-driven pins lie inside the old logic, and the flops' data and scan
inputs are not touched, so the chains stay as stitched. The old enable net
keeps a load outside the old logic, so no cell is left without load and the
patch removes none.

16.4 Sign-off of the delivered databases
----------------------------------------

At commit 10378a3, ``signoff/rance_rwe.toml`` and
``signoff/rance_rwe_eco.toml`` keep their names and limits and judge the
patched databases. The design is the
patched RTL, and the reference netlist is the patched RTL's synthesis on the
installed kit. The frozen table of each starts from that level's release
1.2 DEF and keeps ports, pins, pin order, outline, clock tree and placement,
and the layers that carry no signal (M8, M9 and V8). The lower grid shares
M1, M2 and M5 to M7 with the re-routed nets and is left to LVS, the grid
check and IR drop. The goals are those of the ECO, set from the trials on
both databases, in which the patch added five cells and needed no repair.

.. table:: Goals of the chain fix

   ====================== ====== ==============================================
   Figure                 Limit  Reason
   ====================== ====== ==============================================
   ``cells_removed``      0      the patch removes no cell
   ``cells_added``        11     five patch cells and one hold buffer for each of
                                 the six data pins of request_chunk
   ``router_violations``  0      as for every layout of the project
   ====================== ====== ==============================================

On the kit side the own checks still hold the kit update's exit rules: no
banned instance, and instances changed beyond the banned ones under 5% of
the total, counted from the release 1.2 base to the patched kit-update ECO.
Release 1.2's configurations and sign-off runs stay in its commit, 8415f40,
and in the run records.
