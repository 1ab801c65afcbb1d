.. ---------------------------------------------------------------------------
.. interface.rst    Ports, formats and ordering rules of Rance-RWE
.. ---------------------------------------------------------------------------

=========================
Rance-RWE interface
=========================

1 Overview
==========

Rance-RWE receives posted writes (stores) from the PCIe controller on
``pcie_clk``, checks each against the protection table, merges contiguous
stores of one queue pair (QP) into RDMA writes of up to 4 KB, and passes
those writes, together with read descriptors from the send engine, to the
transport engine on ``core_clk``. Transport acks mark operations done, and
operations retire in order per QP as completion records. Configuration is
written in band, by stores to a reserved page.

This document states what is seen at the ports. A testbench built from it
alone can check the block. The block is built as two levels, which differ
only in the figures given in the table below. Every other rule holds for
both.

.. table:: Figures of each level

   ======================================== ============= ================
   Figure                                   rance_rwe     rance_rwe_qp96
   ======================================== ============= ================
   Queue pairs, ``NUM_QP``                  48            96
   Beats of a beat buffer chunk, ``B``      8             4
   Beat buffer chunks, ``C``                64            128
   Shortage watermark, ``W`` free chunks    28            44
   Shortage close also needs a store        no            yes
   waiting for chunks
   ======================================== ============= ================

Every interface uses valid/ready. A transfer happens on a rising edge of the
interface clock where valid and ready are both high. A source holds valid and
its payload stable until the transfer. A source must raise valid without
waiting for ready, and the block never makes an output's valid depend on
that output's ready in the same cycle. The rules for ``read_desc_ready`` and
``ack_ready`` in sections 3.5 and 4.1 hold in the cycles in which the matching
valid is high. In other cycles either can be low, as both are while the block
is idle.

2 Ports
=======

The ports are listed below by interface, with the clock that times them and
the edge of the block where their pins lie.

.. table:: Ports

   ================== ====== ========= ====== ==========================================
   Port               Dir    Clock     Edge   Description
   ================== ====== ========= ====== ==========================================
   core_clk           in     --        south  core clock, 1.06 GHz
   pcie_clk           in     --        south  ingress clock, 1.0 GHz, asynchronous
   core_rst_n         in     async     south  core domain reset, active low
   pcie_rst_n         in     async     south  ingress domain reset, active low
   scan_en            in     --        south  scan shift enable, 0 in functional mode
   scan_in[15:0]      in     --        south  scan chain inputs
   scan_out[15:0]     out    --        south  scan chain outputs
   ingress_valid      in     pcie_clk  west   store beat valid
   ingress_ready      out    pcie_clk  west   store beat accepted
   ingress_data       in     pcie_clk  west   beat data, byte i on bits 8i+7:8i
   ingress_be[31:0]   in     pcie_clk  west   byte enables, bit i for byte i
   ingress_hdr[63:0]  in     pcie_clk  west   beat header (section 3.1)
   ingress_last       in     pcie_clk  west   last beat of the store
   read_desc_valid    in     core_clk  north  read descriptor valid
   read_desc_ready    out    core_clk  north  read descriptor accepted
   read_desc_data     in     core_clk  north  read descriptor, 128 bits (section 3.4)
   egress_valid       out    core_clk  east   egress beat valid
   egress_ready       in     core_clk  east   egress beat accepted
   egress_first       out    core_clk  east   first beat of an operation
   egress_last        out    core_clk  east   last beat of an operation
   egress_desc[127:0] out    core_clk  east   operation descriptor, valid with egress_first
   egress_data[255:0] out    core_clk  east   write data beat
   ack_valid          in     core_clk  east   transport ack valid
   ack_ready          out    core_clk  east   transport ack accepted
   ack_data[63:0]     in     core_clk  east   ack (section 3.5)
   completion_valid   out    core_clk  north  completion record valid
   completion_ready   in     core_clk  north  completion record accepted
   completion_data    out    core_clk  north  completion record, 128 bits (section 3.6)
   ================== ====== ========= ====== ==========================================

``ingress_data`` and ``egress_data`` are 256 bits wide. ``read_desc_data`` and ``completion_data``
are 128 bits wide.

3 Formats
=========

3.1 Ingress beat header
-----------------------

Every beat carries its own header. The fields are given in the table below.

.. table:: Ingress header

   ========== ============ ========================================================
   Bits       Field        Meaning
   ========== ============ ========================================================
   63:41      --           ignored
   40:33      beats        number of beats in the store, 1 to 128, or 0 if not
                           given (first beat of a data store only, section 3.2)
   32         config       1 selects the configuration page (section 5)
   31:24      page         region number, index into the protection table
   23:5       offset       beat offset within the region, in 32-byte units
   4:2        --           ignored
   1          fence        the store waits for every earlier operation of its QP
   0          close        the RDMA write holding the store closes after it
   ========== ============ ========================================================

The local byte address of byte lane ``i`` of a beat is
``{hdr[32:5], 5'b0} + i``. Whether a store goes to the configuration page,
and its flags, are taken from its first beat. The flags of later beats are
ignored, and their bit 32 is checked as part of the beat address.

3.2 Stores
----------

A store is a run of beats that ends with ``ingress_last``. A data store goes
to the protection table, and a configuration store to the configuration
page. The rules of this section apply to data stores only, and section 5
gives those of a configuration store.

The beats of a data store must carry consecutive beat addresses in the same
page, and its enabled bytes must form one contiguous run: the first beat
enables lanes ``s`` to 31, middle beats enable every lane, and the last beat
enables lanes 0 to ``e``. A one-beat store enables lanes ``s`` to ``e``. The
store's length is the number of enabled bytes, and its start address is the
local address of its first enabled byte. A store holds at most 128 beats.

The beats field of a data store's first beat declares the store's beat count,
and the field of later beats is ignored. A count of 0 means that none is
given, and a count above 128 is taken as 128. The block reserves beat buffer
space for the declared count, so a store with a count of 0 is admitted as a
128-beat store (section 4.1). A store with a nonzero count that carries more
beats than the count is faulted with code 7 at its first beat beyond the
count. A store with fewer beats than its count is accepted, and only takes
longer to admit than its beats need.

A PCIe write whose byte enables have a gap must be split by the PCIe
controller into stores of contiguous bytes. A data store that breaks a rule of
this section is faulted (section 4.3).

3.3 Protection table entry
--------------------------

The protection table holds 256 entries of 128 bits, one per region. The
fields are given in the table below.

.. table:: Protection table entry

   ========== =========== ========================================================
   Bits       Field       Meaning
   ========== =========== ========================================================
   55:0       base        remote virtual address of region offset 0
   79:56      length      region length in bytes (at most 16 MB less one byte)
   111:80     rkey        remote key placed in each write descriptor
   119:112    qp          queue pair of the region
   120        valid       the entry is in use
   121        write       remote writes through this region are allowed
   127:122    --          reserved, written as 0
   ========== =========== ========================================================

Every entry is 0 after a ``core_rst_n`` reset. Reset does not clear the SRAM,
so the block marks every entry invalid in flops and sets an entry's mark on
its first configuration write.

3.4 Operation descriptor
------------------------

Egress descriptors and incoming read descriptors share one 128-bit format,
given in the table below.

.. table:: Operation descriptor

   ========== =========== ========================================================
   Bits       Field       Meaning
   ========== =========== ========================================================
   1:0        type        1 RDMA write, 2 RDMA read
   2          fence       the operation was held until every earlier one retired
   10:3       qp          queue pair
   18:11      tag         operation tag, assigned by the block
   31:19      length      length in bytes, 1 to 4096
   87:32      raddr       remote virtual address of the first byte
   119:88     rkey        remote key
   124:120    lane        writes: byte lane of the first byte in the first beat
   127:125    --          0
   ========== =========== ========================================================

On a read descriptor arriving at ``read_desc_data``, the type, tag and lane
fields are ignored and the other fields pass through unchanged. The block
sets the type to 2, puts in the tag and clears the lane and bits 127:125.

A write of ``n`` beats occupies ``n`` egress cycles. The first has
``egress_first`` set and carries the descriptor, and the last has
``egress_last`` set. ``n`` is ``ceil((lane + length) / 32)``. Byte lane ``i``
of beat ``k`` carries remote byte ``raddr - lane + 32k + i``; lanes outside the
write carry undefined data. A read takes one egress cycle with
``egress_first`` and ``egress_last`` both set and ``egress_data`` undefined.
``egress_desc`` is undefined on beats without ``egress_first``.

3.5 Ack
-------

The transport engine returns one ack per operation, in any order.

.. table:: Ack

   ========== =========== ========================================================
   Bits       Field       Meaning
   ========== =========== ========================================================
   7:0        tag         tag of the operation
   15:8       status      0 success, any other value an error
   63:16      --          ignored
   ========== =========== ========================================================

A tag is outstanding from the cycle after its operation's first egress beat
transfers until its ack is taken. An ack whose tag is not outstanding is
dropped and counted in the ``stale_acks`` register. An ack for a read returns its read credit.

``ack_ready`` is low while the core domain is in reset. Otherwise it can be
low only in the first cycle in which ``ack_valid`` is high, when no operation
was queued or outstanding and no write was open in the cycle before, because
the block then wakes its clock.

3.6 Completion record
---------------------

Each completion record is 128 bits, with the fields below.

.. table:: Completion record

   ========== =========== ========================================================
   Bits       Field       Meaning
   ========== =========== ========================================================
   3:0        kind        1 write retired, 2 read retired, 3 store faulted,
                          4 configuration read-back, 5 read descriptor rejected
   11:4       qp          queue pair (kinds 1, 2, 3 where known, 5)
   19:12      tag         operation tag (1, 2); register or region number (4)
   27:20      status      1 if the ack reported an error, else 0 (1, 2);
                          fault code (3, 5); 0 (4)
   40:28      length      length in bytes (1, 2, 3)
   63:41      --          0
   127:64     value       kind 3: the first beat's local address, at the lane of
                          its first enabled byte (lane 0 when it enables none);
                          kind 4: register value; otherwise 0
   ========== =========== ========================================================

Fields that a kind does not use are 0.

4 Operation
===========

4.1 Merging stores into writes
------------------------------

Each QP has at most one open RDMA write. A store that passes the region check
is appended to its QP's open write when all of the following hold: the write
ends on the last byte lane of a beat, the store begins on lane 0 of the next
beat in the same page, the store's fence flag is clear, and the write holds
fewer than 128 beats. Otherwise the open write closes and the store begins a new
write, which takes the store's fence flag. When a write reaches 128 beats
inside a store it closes there, and the store's next beat begins a new write.

An open write closes:

- when it reaches 128 beats;
- when a store of its QP cannot be appended, as above;
- after a store that carries the close flag;
- ahead of a read descriptor of its QP, once every store ordered ahead of
  the read (below) has been merged;
- when its QP has seen no store for ``idle_timeout`` core cycles (an idle
  close);
- when fewer than ``W`` of the ``C`` beat buffer chunks are free (at
  rance_rwe_qp96 only while a new store waits for chunks), which is a
  shortage close.

Idle and shortage closes are made one at a time, at a store boundary or
during a store of another QP, and a waiting close goes ahead of the next
store. A close is never made inside a store of its own QP. Shortage closes
come at most one every two cycles, and a waiting store can be admitted in
the cycle between two of them. They go on as long as fewer than ``W`` chunks
are free, while a new store still waits for the chunks of its declared count
(section 3.2). A shortage close can take the place of a waiting idle close,
which is then made later.

The idle time is counted from the cycle in which the QP's last store beat is
merged, about 10 core cycles after its ingress handshake while nothing is
held up. An idle write is queued no earlier than ``idle_timeout`` cycles
after that beat and, when the block has nothing else to do first, at most
``NUM_QP`` + 8 cycles after the timeout. Each of the following adds to that
window:

- the rest of a store in progress;
- one cycle for each read descriptor taken at the store boundary first;
- for each other write whose idle close is made first, at most
  ``NUM_QP`` - 1 of them, 2 cycles or the rest of the store then in
  progress, whichever is longer;
- the cycles in which the block is stalled by the pool of tags or by egress
  back-pressure;
- the whole of a chunk shortage, during which shortage closes go first.

A write begun inside a store after a close at 128 beats has its fence bit
clear. A write keeps the remote address and rkey of its first store: a store
appended to it continues at the write's remote address even if the region's
entry was rewritten in between, so software that moves a region's base or
rkey must first close that region's writes with a store that carries the
close flag.

A closed write is queued at its QP in the order of closing. A write that
closes at a store boundary is queued at once. A write that closes inside a
store is held until that store's last beat has passed the region check.

A read descriptor is ordered against the stores of its QP by the time of its
handshake. It is queued behind every store of its QP whose last beat was
taken at ``ingress_`` before the read was taken and whose first beat had
entered the core domain before the edge at which the read was taken. It is
queued ahead of every store whose first beat is taken at ``ingress_`` after
the read. For a store between the two the order is free. A beat enters the core domain (the first stage of the region
check) 4 to 6 core_clk cycles after its ingress handshake while nothing is
held up. Under back-pressure the ingress FIFO holds up to 64 beats, and a
store can then wait longer.

``read_desc_ready`` is low in the cases below, and high otherwise:

- from the cycle after a data store's first beat enters the core domain up to
  and including the cycle in which its last beat enters it, so a one-beat
  store never lowers it;
- while a store that lowered it, as above, cannot bring in its last beat
  because its first beat waits to be admitted for want of free beat buffer
  chunks (``ceil(n / B) + 2`` for a declared count ``n``, and
  ``128 / B + 2`` without one) or 2 free tags. The later beats then back up
  behind the first, and the wait lasts as long as egress back-pressure, held
  acks or a held completion port keep chunks and tags from returning;
- while the core domain is in reset (section 6);
- while the two-entry read buffer is full;
- in the first cycle in which ``read_desc_valid`` is high, when the core
  domain was idle in the cycle before, because the block then wakes its
  clock.

Configuration stores do not lower ``read_desc_ready``. While the read buffer
has room and the store that lowered it is admitted at once, a read therefore
waits at the port for at most the rest of that store, about 140 core_clk
cycles for 128 beats. A faulty store of more than 128 beats keeps the port
low until its last beat.

4.2 Release and retirement
--------------------------

Each queued operation (write or read) takes one of 256 tags, and keeps it
until it retires. Operations of one QP are released to egress in the order in
which they were queued. An operation with its fence bit set is released only
after every earlier operation of its QP has retired. A read is released only
while fewer than 16 reads are released and not yet acked. Across QPs the
release order is free; the block picks round-robin among the QPs that have an
operation ready, one per cycle. Two releases of one QP are at least two cycles
apart, and two retirements of one QP at least three.

An operation is done when its ack arrives. It retires when it is done and
every earlier operation of its QP has retired, and its retirement produces
one completion record (kind 1 or 2) whose status is 1 if the ack reported an
error. Retirements of one
QP leave in queue order; across QPs the order is free.

4.3 Faults
----------

A store is accepted or faulted as a whole. It is faulted when any beat fails
one of the checks below, and the first failing check in the store gives the
fault code. The completion (kind 3) leaves after the store's last beat, with
the QP of its region where the region is valid and 0 otherwise, the first
beat's local address, at the lane of its first enabled byte (lane 0 when it
enables none), and the length of bytes seen.

.. table:: Fault codes

   ===== ==================================================================
   Code  Cause
   ===== ==================================================================
   1     the region's valid bit is clear
   2     the region's write bit is clear
   3     a byte lies at or beyond the region length
   4     the region's QP is not below NUM_QP
   5     byte enables are not one contiguous run, or a beat enables none
   6     a beat is not at the next beat address or leaves the page, or a
         later beat differs from the first in header bit 32
   7     a data store has more than 128 beats, or more beats than the
         nonzero beat count of its first beat's header
   8     configuration store to an undefined function (section 5)
   ===== ==================================================================

Within one beat the lowest failing code counts, and across beats the first
failing beat's. The length field saturates at 8191.

A configuration store can fault only with code 6 (a later beat with header
bit 32 clear) or code 8. Codes 1 to 5 and 7 are checked on data stores only.
For a configuration store the start address is the first beat's address with
lane 0, and the length is 32 bytes per beat, so it reaches 8191 from the
256th beat on.

A faulted store leaves no data at egress. Its bytes are trimmed from the open
write, which keeps the bytes of earlier accepted stores. A write that closed
inside the faulted store is trimmed back to its bytes before that store and
queued, or dropped with no record if it held none.

A read descriptor whose QP is not below ``NUM_QP`` is rejected with a kind 5
completion and fault code 4.

5 Configuration
===============

A store whose first beat has header bit 32 set goes to the configuration
page. Each beat of such a store is one command, decoded from its header and
data as in the table below. A later beat with bit 32 clear is no command, and
it faults the store with code 6. Byte enables are ignored, and no merging, QP or fence applies.
Each command acts on its own as it passes, so a beat with an undefined
function faults the store without undoing the other beats' commands.

A configuration store can have any number of beats. The beats field of its
first beat is ignored, and neither a declared count nor the 128-beat limit
applies, so a configuration store of more than 128 beats, or of more beats
than its first beat declares, is not faulted, and every one of its commands
acts.

.. table:: Configuration commands

   =============== =========== ===================================================
   hdr[15:13]      Function    Action
   =============== =========== ===================================================
   0               write entry protection table entry ``hdr[12:5]`` takes data[127:0]
   1               read entry  completion kind 4, tag ``hdr[12:5]``, value the
                               entry's bits 63:0 when data[0] is 0, else 127:64
   2               write reg   register ``hdr[12:5]`` takes data[63:0]
   3               read reg    completion kind 4, tag ``hdr[12:5]``, value the
                               register
   4 to 7          --          fault code 8, completion kind 3
   =============== =========== ===================================================

The registers are listed in the table below. Writes to read-only or undefined
registers are ignored, and undefined registers read as 0.

.. table:: Registers

   ==== =============== ====== ======= ==============================================
   No.  Name            Access Reset   Meaning
   ==== =============== ====== ======= ==============================================
   0    idle_timeout    RW     64      core cycles without a store before an open
                                       write closes (bits 15:0; 0 reads as 1)
   1    stale_acks      RO     0       acks dropped as not outstanding (16 bits,
                                       saturating)
   2    faults          RO     0       stores faulted (16 bits, saturating)
   3    num_qp          RO     NUM_QP  the sizing parameter
   4    outstanding     RO     0       tags in use (9 bits)
   ==== =============== ====== ======= ==============================================

Configuration commands take effect in ingress order. A table write changes the
check for every beat behind it in the ingress stream, and for none ahead of
it. A read-back shows every write ahead of it. A register read gives the
value when the command is executed, so it counts every faulted store ahead of
it and can also count later events while it waits for the completion port.

6 Resets
========

``core_rst_n`` resets the core domain and empties the ingress FIFO.
``pcie_rst_n`` closes the ingress port and ends the store in flight there,
and the block delivers every beat that it has already taken. Both are
asynchronous and active low. Both clocks must run while either is low.
While both resets are high, pcie_clk may stop once one edge has followed the
last ingress handshake, and every beat taken is delivered.
``core_rst_n`` must stay low for at least two core_clk cycles (1.887 ns), and
``pcie_rst_n`` for at least two pcie_clk cycles (2 ns). ``core_rst_n`` must
be low at power-up, because only a core reset clears the FIFO pointers.
Every other port keeps the rules of section 1 throughout: a transfer happens
at every rising edge at which valid and ready are both high, whatever the
reset pins are doing.

The timing at the ports is given in the table below. Edge n is the n-th
rising edge of the port's clock after the pin changes. "Low from edge n"
means low after edge n, so a beat offered at edge n or earlier is still taken
if the ready signal was high before that edge.

.. table:: Ports at each reset edge

   ================= ============================================ =============================================
   Pin change        ``ingress_ready`` (pcie_clk)                 ``read_desc_ready``, ``ack_ready``,
                                                                  ``egress_valid``, ``completion_valid``
   ================= ============================================ =============================================
   power-up with     unknown up to and including edge 3, low from low while ``core_rst_n`` is low
   pcie_rst_n low    edge 3
   pcie_rst_n falls  low from edge 3 or 4                         unchanged
   pcie_rst_n rises  high from edge 3 or 4, or later while the    unchanged
                     FIFO is full, a cut store's end waits for
                     room, or a core reset holds the port
   core_rst_n falls  low from edge 3, 4 or 5                      low at once, before the next core_clk edge
   core_rst_n rises  high from one of edges 8 to 16 if            low up to and including core_clk edge 3, or
                     ``core_rst_n`` was low for at least 8        edge 4, then as in sections 4 and 5
                     pcie_clk cycles, else from one of edges 8
                     to 21 counted from its fall
   ================= ============================================ =============================================

At power-up the edges are counted from the first pcie_clk edge with
``pcie_rst_n`` low, and the PCIe controller must hold ``ingress_valid`` low
up to and including edge 3. ``ingress_ready`` then stays low until the
resets end as the table gives.

While ``pcie_rst_n`` is low, the core domain goes on with the writes and
stores that it holds. Every beat taken at ``ingress_`` before the port closed
is delivered in order. A store whose last beat was taken is handled as usual.
A store whose last beat was not taken is cut: it is trimmed from its write as
a faulted store is, without a completion and without a count in ``faults``.
The PCIe controller shares ``pcie_rst_n`` and abandons the store in flight,
so the first beat taken after the reset is the first beat of a store.

While ``core_rst_n`` is low, a core reset clears every open write, queued
operation, tag, credit and counter, restores the registers and makes every
protection table entry read as 0 (section 3.3). Every beat still in the ingress
FIFO, and every beat taken from the fall of ``core_rst_n`` up to the edge at
which ``ingress_ready`` falls, is discarded without a completion. The block
ends the store in flight at ``ingress_`` and takes the next beat as the first
beat of a store. The PCIe controller must therefore learn of a core reset,
by sharing ``core_rst_n`` or by a signal of the top, end its own store in
flight, and send the next store from its first beat. A controller that
resumes its store instead has the rest of it taken as a new store.

In the first cycle after a reset ends, each port accepts as it does
normally. The first beat taken at ``ingress_`` after ``ingress_ready`` rises
starts a store. A read descriptor or ack offered in the first core_clk cycle
after the reset is taken if its ready signal is high, subject to the wake-up
rule of section 4.1. The transport and send engines must share
``core_rst_n`` and discard their pending acks on it. An ack for an operation
from before the reset is dropped and counted only while its tag is not
outstanding again: once the tag has been given to a new operation and sent,
the block cannot tell the stale ack from the new operation's own.

7 Where requests meet
=====================

The outcome of each case where two requests meet on one address or resource
is given in the table below.

.. table:: Outcomes

   ====================================== =========================================
   Case                                   Outcome
   ====================================== =========================================
   two stores of one QP back to back,     the second is appended to the first's
   contiguous                             write (section 4.1)
   store with fence flag behind an open   the open write closes; the fenced store
   write of its QP                        starts a new write that waits for the
                                          first to retire
   configuration write to a region while  stores ahead of the write in the ingress
   a store checks against it              stream see the old entry, stores behind
                                          it the new one
   read descriptor while its QP has an    the write takes every store ordered
   open write                             ahead of the read (section 4.1), then
                                          closes and is queued ahead of the read
   read descriptor during a long store    the read waits, with ``read_desc_ready``
                                          low, until the store's last beat has
                                          entered the core domain, and is queued
                                          behind the store
   read descriptor and a store of its QP  ordered as section 4.1 gives, and free
   taken within a few cycles of each      only for a store whose first beat has
   other                                  not entered the core domain before
                                          the edge at which the read is taken
   fence behind outstanding operations    held until every earlier operation of
                                          its QP has retired; other QPs go on
   17th read                              held until an ack returns a credit;
                                          writes of other QPs go on
   pool of 256 tags empty                 new closes wait; ``ingress_ready`` and
                                          ``read_desc_ready`` fall once the
                                          internal buffers fill
   ack for a tag whose operation is done  the operation is not outstanding any
   or retiring in that cycle              more, so the ack is dropped and counted
   ack for a tag not outstanding          dropped, ``stale_acks`` counts it
   beat buffer short of chunks            below ``W`` free chunks (at
                                          rance_rwe_qp96 only while a new store
                                          waits for chunks), open writes
                                          close at most one every two cycles,
                                          and a new store waits until
                                          ``ceil(n / B) + 2`` chunks are free
                                          for its declared count ``n``
                                          (``128 / B + 2`` without one)
   retirement, fault and read-back all    one record per cycle; the order between
   waiting for the completion port        the three sources is free, each source
                                          keeps its own order
   access in the first cycle after a      accepted normally, as in section 6
   reset ends
   ====================================== =========================================
