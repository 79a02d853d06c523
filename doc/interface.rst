.. ===========================================================================
.. interface.rst: ports, fields, registers and port-level ordering
.. ===========================================================================

=====================
MALUKU-VTLB interface
=====================

1 Ports
=======

The block has one core clock domain (``clk``) for all traffic and one register
clock domain (``reg_clk``) for the register port. Every port is registered at
the boundary, and every output is reset to zero. Every output comes from a
flop, except ``bat_ready``, ``mmu_rsp_ready`` and ``mmu_inv_ready``, each of
which is its flop ANDed with the inverted synchronized core reset, itself a
flop output, so that it is low in the first reset cycle too. The
ports are listed below. The budget is the part of the period used outside the
block, as an input or output delay.

======================= === ===== =========== ======= ===== ====================================
Port                    Dir Width Clock       Budget  Edge  Meaning
======================= === ===== =========== ======= ===== ====================================
``clk``                 in  1                         west  core clock, 1.111 ns in func
``rst_n``               in  1     async               west  core reset, active low
``reg_clk``             in  1                         west  register clock, 5.0 ns in func
``reg_rst_n``           in  1     async               west  register reset, active low
``bat_valid``           in  1     ``clk``     450 ps  south a batch is offered
``bat_ready``           out 1     ``clk``     450 ps  south the block can take a batch
``bat_data``            in  128   ``clk``     450 ps  south the batch (section 2.1)
``rel_valid``           out 1     ``clk``     390 ps  south a batch is released
``rel_ready``           in  1     ``clk``     390 ps  south the release can be taken
``rel_data``            out 16    ``clk``     390 ps  south released batch (section 2.2)
``l2_req_valid``        out 4     ``clk``     555 ps  south bit i: L2 lane i offers a request
``l2_req_ready``        in  4     ``clk``     555 ps  south bit i: L2 lane i can take it
``l2_req_data``         out 192   ``clk``     555 ps  south lane i in bits 48i+47 to 48i
                                                            (section 2.3)
``mmu_req_valid``       out 1     ``clk``     500 ps  south a walk is offered
``mmu_req_ready``       in  1     ``clk``     500 ps  south the MMU takes the walk
``mmu_req_data``        out 40    ``clk``     500 ps  south the walk (section 2.4)
``mmu_rsp_valid``       in  1     ``clk``     500 ps  south a walk response is offered
``mmu_rsp_ready``       out 1     ``clk``     500 ps  south the block can take it
``mmu_rsp_data``        in  40    ``clk``     500 ps  south the response (section 2.5)
``mmu_inv_valid``       in  1     ``clk``     500 ps  south an invalidate is offered
``mmu_inv_ready``       out 1     ``clk``     500 ps  south the block can take it
``mmu_inv_ctx``         in  7     ``clk``     500 ps  south context to invalidate
``mmu_inv_done``        out 1     ``clk``     500 ps  south one-cycle pulse, invalidate done
``reg_req``             in  1     ``reg_clk`` 2.0 ns  west  request level
``reg_we``              in  1     ``reg_clk`` 2.0 ns  west  1 for a write
``reg_addr``            in  16    ``reg_clk`` 2.0 ns  west  byte address of a 32-bit word
``reg_wdata``           in  32    ``reg_clk`` 2.0 ns  west  write data
``reg_ack``             out 1     ``reg_clk`` 2.0 ns  west  acknowledge level
``reg_rdata``           out 32    ``reg_clk`` 2.0 ns  west  read data, valid with ``reg_ack``
``scan_en``             in  1     both        3.0 ns  west  0 in func; in shift 1 to shift,
                                                            0 to capture
``scan_in``             in  16    see note    3.0 ns  west  input of chain i
``scan_out``            out 16    see note    3.0 ns  west  output of chain i
======================= === ===== =========== ======= ===== ====================================

Scan chain 15 runs on ``reg_clk`` and chains 0 to 14 on ``clk``. Both clocks
are 10 ns in the mode ``shift``, and every port then has a 3.0 ns budget.
``scan_en`` is held at 0 in ``func``. In ``shift`` it switches between shift
and capture, and it is timed against its budget on both clocks, to the scan
flops and to the test enable of every clock gate. The
reset inputs are asynchronous. Each is sampled by a two-flop synchronizer in
its own domain, so an assertion or a release takes effect two rising edges of
that clock after the pin changes. ``reg_rst_n`` also passes a synchronizer on
``clk``, which tells a reset of both domains apart (section 7.3).

2 Field layouts
===============

2.1 Batch
---------

The fields of ``bat_data`` are listed below. The reserved bits are not read.

=========== ============== ======================================================
Bits        Field          Meaning
=========== ============== ======================================================
127:119     reserved       not read
118:104     batch[14:0]    batch number, returned on release
103:100     lane_valid     bit i set: lane i holds an index
99:96       stream[3:0]    stream descriptor to use
95:72       index3         vertex index of lane 3
71:48       index2         vertex index of lane 2
47:24       index1         vertex index of lane 1
23:0        index0         vertex index of lane 0
=========== ============== ======================================================

2.2 Release
-----------

The fields of ``rel_data`` are listed below.

=========== ============== ======================================================
Bits        Field          Meaning
=========== ============== ======================================================
15          fault          at least one valid lane of the batch faulted
14:0        batch[14:0]    batch number as it was accepted
=========== ============== ======================================================

2.3 L2 request
--------------

Each L2 lane i carries a 48-bit request in ``l2_req_data[48i+47:48i]``, with
the fields listed below.

=========== ============== ======================================================
Bits        Field          Meaning
=========== ============== ======================================================
47:44       lane_mask      batch lanes that this line request covers
43:37       slot[6:0]      tracker slot of the batch
36:0        line_pa[42:6]  physical line address, {ppn[26:0], VA[15:6]}
=========== ============== ======================================================

2.4 Walk request
----------------

The fields of ``mmu_req_data`` are listed below.

=========== ============== ======================================================
Bits        Field          Meaning
=========== ============== ======================================================
39:35       id[4:0]        MMT entry, returned in the response
34:28       ctx[6:0]       context of the stream
27:0        vpn[27:0]      virtual page, VA[43:16]
=========== ============== ======================================================

2.5 Walk response
-----------------

The fields of ``mmu_rsp_data`` are listed below.

=========== ============== ======================================================
Bits        Field          Meaning
=========== ============== ======================================================
39:35       id[4:0]        MMT entry of the walk
34:31       status[3:0]    0 for a translation, any other value a fault code
30:27       perm[3:0]      bit 0 is read permission, bits 3 to 1 are not read
26:0        ppn[26:0]      physical page, PA[42:16]
=========== ============== ======================================================

3 Handshakes
============

3.1 Valid and ready
-------------------

Batch input, release, each L2 lane, walk request, walk response and invalidate
use a valid and ready pair. A transfer takes place in a cycle in which both are
high at the rising edge that ends it. The rules below apply to both sides.

- A sender raises valid without waiting for ready, and holds valid and data
  steady until the transfer.
- The block's readies come from flops and are gated only by the synchronized
  core reset (section 7.1). They do not depend on the valid of the same cycle,
  and they may fall without a transfer.
- The four L2 lanes are independent. Each has its own output register and skid
  buffer. A low ``l2_req_ready[i]`` holds lane i, and it holds the pipeline
  only when RS needs lane i while its skid buffer is full.

``mmu_inv_done`` has no handshake. It is high for one cycle.

3.2 Register port
-----------------

The register port uses a four-phase level handshake on ``reg_clk``, in the
order below.

1. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
   steady.
2. The block performs the access once and raises ``reg_ack``, with
   ``reg_rdata`` valid for a read.
3. The host lowers ``reg_req``. It may change the other inputs from then on.
4. The block lowers ``reg_ack``. The host may raise the next request after it
   has seen ``reg_ack`` low.

``reg_rdata`` is valid while ``reg_ack`` is high for a read, and it reads zero
after a write. ``reg_ack`` rises five ``reg_clk`` cycles after ``reg_req``, and
it falls two cycles after ``reg_req`` falls but no earlier than eight cycles
after the request rose. An access waits only for the block's own earlier
access and for the start-up wait after a core reset (section 7.1). Batch, walk
and invalidate traffic never delay it, so these lines hold under any traffic. A host can therefore make
one access every eight ``reg_clk`` cycles. The cycle timing of each step is
tabled in *MALUKU-VTLB microarchitecture and contracts*, section 11.1.

4 Translation
=============

A lane's virtual address is ``VA = base + index x stride + offset``, modulo
2^44, with the 44-bit base, 12-bit stride and 12-bit offset of the stream's
committed descriptor. Index, stride and offset are unsigned, and stride and
offset are in bytes. The page is VA[43:16] (vpn), the line within it is
VA[15:6], and a page is identified by the pair of ctx and vpn. The lookup uses
bank vpn[1:0], set vpn[8:2] and tag vpn[27:9], and hits when the word is valid
and both its ctx and tag match. Where both ways hit, way 0 is used. The
2,048-entry derivative uses set vpn[9:2] and tag vpn[27:10] (*MALUKU-VTLB
specification*, section 15).

Valid lanes in one 64-byte line form one line request. It is sent on the L2
lane of the lowest of them, and its lane_mask names all of them. Lanes on one
page form one page group, which takes one lookup and, on a miss, at most one
walk. A clean hit, whose batch meets no bank conflict and no back-pressure,
gives ``l2_req_valid`` eight cycles after its accept cycle. The limit is ten.

The outcome of each lookup and walk response is listed below. A faulting lane
sends no L2 request and is done with the fault flag.

==================================== =============== ===========================
Case                                 TLB             Lanes
==================================== =============== ===========================
hit, perm[0] = 1                     unchanged       line requests
hit, perm[0] = 0                     unchanged       fault
miss, response status 0, perm[0] 1   installed       replayed as line requests
miss, response status 0, perm[0] 0   installed       fault
miss, response status not 0          not installed   fault
stream not enabled                   not looked up   fault
==================================== =============== ===========================

The tracker releases batches in the order in which they were accepted, one a
cycle, once every valid lane is done. A lane is done when an L2 request that
covers it is taken or when it faults. ``rel_data`` carries the accepted batch
number, which the block neither checks nor changes, and the fault flag. A batch
with no valid lane is released without a fault. The exact cycle of every
output follows the reference model, which is the cycle-exact definition of the
block.

5 Registers
===========

5.1 Map
-------

Addresses are byte addresses of 32-bit words, and only the addresses listed
below are mapped. Unmapped addresses read zero and ignore writes, and unused
bits read zero. The registers belong to the core domain. Every register resets
to the value shown on a core reset and is not touched by a register reset. The
access types are RO (read only, writes ignored), RW (read and write) and RC
(read without side effect, cleared by a write of any value).

========== ================= ====== ============ ==================================
Address    Name              Access Reset        Contents
========== ================= ====== ============ ==================================
0x0000     IDENT             RO     0x5654_0001  identification; 0x5654_0002 on
                                                 the 2,048-entry derivative
0x0004     STATUS            RO     0x0000_0000  [0] a TLB clear runs,
                                                 [1] an invalidate is accepted and
                                                 its done has not pulsed
0x0008     PARK_RESERVE      RW     0x0000_0020  B stepping and later. [8:0] free
                                                 parked slots kept back from
                                                 allocation
0x000C     WALK_LIMIT        RW     0x0000_0000  B1 stepping only. [3:0] open walks
                                                 at which allocation waits, 0 for
                                                 no limit
0x0100+16s DESC_BASE_LO[s]   RW     0x0000_0000  [31:0] base[31:0] of stream s
0x0104+16s DESC_BASE_HI[s]   RW     0x0000_0000  [11:0] base[43:32]
0x0108+16s DESC_SHAPE[s]     RW     0x0000_0000  [11:0] stride, [27:16] offset
0x010C+16s DESC_CTRL[s]      RW     0x0000_0000  [6:0] ctx, [31] enable
0x0200+4i  COUNT[i]          RC     0x0000_0000  event counter i, 32 bits
========== ================= ====== ============ ==================================

PARK_RESERVE exists in the B stepping and in the revisions built on it, and
0x0008 is unmapped in the base revision. In the B stepping a page that has no
MMT entry is allocated only while at least PARK_RESERVE parked slots are free,
and groups that append to an existing entry are not held. A write takes effect
for allocations from the cycle after the access.

WALK_LIMIT exists in the B1 stepping only, and 0x000C is unmapped in the base
revision and the B stepping. In the B1 stepping, while WALK_LIMIT is not 0, a
page that has no MMT entry is allocated only while fewer than WALK_LIMIT MMT
entries are queued or walking (section 6.11). A write takes effect for
allocations from the second cycle after the access, one cycle after a
PARK_RESERVE write would. WALK_LIMIT is reset to 0, which holds nothing back,
so after a core reset the B1 stepping behaves as the B stepping.

Streams s run from 0 to 15 and counters i from 0 to 7. STATUS reads zero after
a core reset, because an access waits until the clear has ended. After a core
reset every stream is disabled, so batches fault until their descriptor is
written.

5.2 Descriptors
---------------

A write of DESC_BASE_LO, DESC_BASE_HI or DESC_SHAPE goes into one staging
register shared by all streams, whatever stream its address names. A write of
DESC_CTRL[s] commits the staged words and the written control word to stream s
in one cycle. A host therefore writes the four words of one descriptor in that
order, with no other descriptor write between them. Reads return the committed
values, so a staged word is not visible until its commit. A write of DESC_CTRL
alone commits whatever the staging register holds.

5.3 Counters
------------

The counters count the events below. A counter adds the number of events of
a cycle (up to four lanes or groups) two cycles after the event. With C the
core cycle in which an access is performed (the access cycle of
*MALUKU-VTLB microarchitecture and contracts*, section 11.2), a read returns
the events up to cycle C-2, and a write clears those and keeps the events
from cycle C-1 on. Counters wrap at 2^32.

== ================================================================
i  Event
== ================================================================
0  a batch was accepted
1  lanes translated by a TLB hit
2  groups written into the miss queue
3  a walk request was taken by the MMU
4  lanes released as faults
5  a parked record was taken by the L2 output
6  a walk response named no walking entry and was dropped. The drop is
   the event, in the cycle after the response's transfer, so a read in
   access cycle C counts the responses taken up to cycle C-3.
7  ``mmu_inv_done`` pulsed
== ================================================================

6 Where requests meet
=====================

This section gives what is seen at the ports wherever two requests can meet on
one address or resource. Where the order is not fixed, it is stated to be free.

6.1 Lanes and pages of one batch
--------------------------------

Lanes in one line give one line request (section 4). Lanes on one page but in
different lines give one line request each, on their own L2 lanes, with the
same ppn. Page groups in one bank are looked up in lane order, one a cycle, so
the requests of a later group reach the L2 output registers at least one cycle
after those of the first. On a miss, a page group takes one parked record and
at most one walk. The order in which one batch's requests leave across L2
lanes is free.

6.2 One page across batches
---------------------------

While a page's MMT entry is queued or walking, later groups on that page append
to it and send no walk. A group that meets the entry in the ready or replaying
state also appends and is replayed by it. A stale entry is the exception
(section 6.7). Records of one entry are replayed in the order in which they
were appended. Among filled entries, the entry allocated first is replayed
first, and one entry is replayed at a time. Once an entry is free, a later
miss on the page allocates again and a second walk of the page can be seen.
Its fill may then land in the other way of the set, and a lookup that hits
both ways uses way 0.

Hits of a later batch may leave before the replays of an earlier batch. The
order of line requests across batches is free, and only the release is in
arrival order.

6.3 Fill against lookup
-----------------------

A fill is written to its bank in a cycle in which no lookup reads or holds that
bank and neither the clear after reset nor an invalidate scan runs. A lookup
before the write misses, appends to the filled entry while it exists, and is
replayed with the fill's ppn. A lookup after the write hits. A lookup that
misses after the entry has freed allocates a new entry and walks again
(section 6.2). Without an invalidate between them, the lanes see the same
translation in every case, and only the path and the cycle differ. A fill
whose bank is read in every cycle waits, while its entry goes on replaying,
and the entry frees only after its write.

6.4 Append against the end of a replay
--------------------------------------

The replay engine frees an entry once it has read the entry's last record and
the fill's TLB write is done, but only in a cycle in which no group appends to
the entry. A group that appends in the cycle in which the entry would free
keeps it, and the engine goes on to the appended record. The appended lanes
leave with the entry's ppn, and no walk is sent for them.

6.5 L2 lanes: hits against replays
----------------------------------

Hits win each L2 lane. A replayed record is taken whole, only in a cycle in
which every L2 lane that it needs is free after that cycle's hits. A record
whose lanes fault needs no lane, and it is taken in the first cycle in which
RS marks no hit lanes as faults. Within one L2 lane, requests leave in the
order in which they entered its output register. While hits fill every lane
in every cycle, replays wait. The tracker then fills behind the unreleased
batch, ``bat_ready`` falls, and the replays go out as the pipeline drains.

6.6 Walk responses
------------------

The MMU may answer walks in any order, and it may answer a walk in the cycle
in which it takes the request. Each response is matched by its id. A response
whose id names no walking entry (a free entry, one that has already had its
response, or an id of ``MISS_ENTRIES`` or more) is taken, changes nothing else
and adds one to ``COUNT[6]``. ``mmu_rsp_ready`` is low only from the first cycle
of a core reset to cycle X of section 7.1.

6.7 Invalidate against walks
----------------------------

An invalidate is accepted when no TLB clear runs and no earlier invalidate
waits for its done, so only one invalidate is pending at a time.
``mmu_inv_ready`` is low from the cycle after acceptance until
``mmu_inv_done`` pulses, and it rises with the pulse, unless the pulse falls in
a core reset (section 7.1).

With acceptance in cycle n, the entries of the ctx are marked stale in cycle
n+1. Every entry that is walking, ready or replaying at the start of cycle n+1
is marked, and this includes an entry whose walk the MMU took in cycle n. An
entry whose walk has not been taken by the end of cycle n, including one
offered on ``mmu_req`` and not taken, is not marked and is installed as usual.
The MMU answers such a walk from its page table as it stands after the
invalidate.

A stale entry is not installed in the TLB. Marking withdraws its pending TLB
write, and a write granted in cycle n+1 itself is cleared by the scan. Its
fill replays, with the response's translation, the requests appended to it up
to cycle n+1, and the entry takes no append after that. A later group on its
page waits until the stale entry is free and then sends a new walk.

The MMU may hold back new walks until ``mmu_inv_done``. It must answer every
walk that it has already taken, because done waits for every stale entry to
free. An invalidate that a core reset catches before its done still gets it,
once, after the clear that follows the reset (section 7.1).

6.8 Invalidate against lookups and fills
----------------------------------------

``bat_ready`` is low from the cycle after acceptance until the cycle after the
last scan cycle. The invalidate first drains, and the scan starts once every
batch accepted up to the accept cycle has passed XB. The scan reads and writes each
set in two cycles, 256 cycles in all (512 on the 2,048-entry derivative), and
no fill is written while it runs.

Every lookup made before the scan starts, including those made while the
invalidate drains, may hit a word from before the invalidate. These lookups
are tagged, as are the replays of stale entries, and their requests leave
before ``mmu_inv_done``. A miss of such a batch that reaches the MMT after the
mark is treated as a later group. Lanes of batches accepted up to the accept
cycle may therefore see the old or the new translation, and lanes of batches
accepted after it see only the new one. A fill of that ctx written during the
drain is cleared by the scan, and a later lookup on that page then misses and
appends to its entry or walks again.

``mmu_inv_done`` pulses for one cycle when the scan has ended, no tagged
lookup remains between XB and the L2 output registers, no tagged request
remains in an L2 output register or skid buffer, and no stale entry, nor any
record read from one, is left. After the pulse no request with a translation from
before the invalidate leaves the block.

6.9 Descriptor write against batches in flight
----------------------------------------------

Each batch uses one committed descriptor whole, read in the cycle in which the
batch leaves DS. A batch that leaves DS in a cycle after the commit uses the
new descriptor, and one that leaves DS in the commit cycle or before uses the
old one. The commit falls between the core seeing the request and ``reg_ack``
rising, so every batch accepted after ``reg_ack`` rises for the DESC_CTRL
write uses the new descriptor.

6.10 Full stores
----------------

No request is lost when a store is full. Where no MMT entry or parked slot is
free, the group at the queue head waits and hits go on. Where the miss queue
credits run short or the tracker has no slot, ``bat_ready`` is low.

6.11 Walk limit
---------------

In the B1 stepping the limit acts at the allocation point only. In a cycle in
which the group at the queue head needs a new MMT entry and WALK_LIMIT is not
0, the loop allocates only if fewer than WALK_LIMIT entries are queued or
walking at the start of the cycle. Otherwise the group stays at the head, and
the groups behind it in the miss queue wait with it, whether they would append
or allocate. A group at the head that appends to an existing entry is not
held, and hits go on.

Every walk that the block sends belongs to an entry, which stays queued or
walking from its allocation up to the cycle after its response is taken. At
the walk port, the walks waiting in the block, offered on ``mmu_req`` or taken
by the MMU and not yet answered therefore number at most WALK_LIMIT together,
once every open entry was allocated under the limit in force. The MMU then
holds at most WALK_LIMIT walks of the block. Only a response frees a place,
and an entry marked stale by an invalidate counts until its response arrives.
A response whose id names no walking entry frees nothing.

After a write lowers the limit, the walks of entries allocated before it are
still sent and answered, so the port may carry more walks than the new limit
until enough responses have arrived. No page is allocated meanwhile. A limit of
``MISS_ENTRIES`` (12) or more never holds a group, because every entry is busy
by the time that many walks are open.

7 Resets
========

No port accepts a transfer while the logic behind it is in reset, or while the
TLB is cleared after a core reset. The register port counts as logic of both
domains, because its accesses are performed in the core.

7.1 Core reset alone
--------------------

With ``rst_n`` low from core line j to line m-1, the synchronized core reset is
high from cycle j+2 to cycle m+1, and the TLB clear that follows runs from cycle
m+2 to cycle m+129 (m+257 on the 2,048-entry derivative). Let X be the first
cycle after the clear. The outputs then behave as listed below.

======================================== ====================================
Output                                   Low
======================================== ====================================
``bat_ready``, ``mmu_rsp_ready``,        from cycle j+2 to cycle X, so no
``mmu_inv_ready``                        transfer is taken in a reset cycle
``rel_valid``, ``l2_req_valid``,         from cycle j+3 (cycle j+2 still shows
``mmu_req_valid``, ``mmu_inv_done``      the value from before the reset) to
                                         cycle X
======================================== ====================================

A transfer on an output valid in cycle j+2 is a real one. A ``mmu_inv_done``
there ends its invalidate as usual. The first batch, walk response or
invalidate after the reset is taken in cycle X+1 at the earliest. Batches in
flight, parked records and outstanding walks are lost, and lost batches are
never released. The MMU must drop this block's outstanding walks on the same
reset, and a response that still arrives is dropped and counted. Registers
return to their reset values, so every stream is disabled. The tracker starts
again from slot 0.

An invalidate that was accepted before the reset and whose ``mmu_inv_done`` had
not pulsed, in its drain, its scan or its wait for old requests, gets one
``mmu_inv_done`` pulse in cycle X+1, and ``mmu_inv_ready`` rises with it. The
clear has then removed every TLB word and the reset every stale walk and
tagged request, so the invalidate has taken effect, and the MMU may reuse the
invalidated pages. ``COUNT[7]`` counts that pulse. A reset of both domains
forgets the invalidate instead (section 7.3).

A register access acknowledged before the reset completes with its data,
because the read-data hold has no reset and the core-side acknowledge falls
only once the request is low. An access not yet served waits, and it is
performed once the reset and the scan have ended, on the reset register
values, in cycle X+2 at the earliest, so STATUS reads zero after a core reset.

7.2 Register reset alone
------------------------

While the synchronized register reset is high, ``reg_ack`` and ``reg_rdata``
are low and ``reg_req`` is not seen. The register side drops its request level,
and the core side returns to idle once it sees the request low. The core may
still perform an access whose request level it has already seen, and a write
so performed stands, but the host sees no acknowledge for it.
Traffic, registers and counters are not affected. After the synchronized
reset falls, the register side waits two ``reg_clk`` cycles before it samples
``reg_req``, and it starts an access only once the core acknowledge that it
synchronizes is low. A reset held for two ``reg_clk`` cycles lasts about nine
core cycles, so the core side is idle by then, and the first access after the
reset is served in the usual way. What the host sees for an access caught at
each phase of the handshake by either reset is tabled in *MALUKU-VTLB
microarchitecture and contracts*, section 11.3.

7.3 Power-up and a reset of both domains
----------------------------------------

Flop state at power-up is arbitrary, so both reset pins must be low together
for at least two core cycles with both clocks running. ``reg_rst_n`` also
passes a two-flop synchronizer on ``clk``, and a core cycle in which both
synchronized resets are high resets the whole block. It forgets an invalidate
that waits for its done, which a core reset alone keeps (section 7.1). After
power-up, or any other reset of both domains, the MMU therefore sees no
``mmu_inv_done`` until it has had an invalidate accepted, and ``mmu_inv_ready``
first rises in cycle X+1 of section 7.1. The MMU is reset with the block at
power-up and has no invalidate outstanding, so none is lost.
