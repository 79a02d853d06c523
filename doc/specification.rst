.. ===========================================================================
.. specification.rst: MALUKU-VTLB datasheet
.. ===========================================================================

=========================
MALUKU-VTLB specification
=========================

1 Design
========

MALUKU-VTLB translates the vertex-fetch addresses of one geometry front end.
A batch of four 24-bit vertex indices arrives with a stream number and a batch
number. Four address lanes form ``base + index x stride + offset`` from the
descriptor of the stream, lanes that fall in one 64-byte line are merged, and
the pages are looked up in a four-bank, two-way TLB of 1,024 entries for 64 KB
pages. Hits leave at once as physical line requests to the L2 crossbar stop.
Misses are merged per page in the miss-merge table (MMT), which sends one walk
per page to the MMU, parks the waiting requests in per-miss lists and replays
them when the fill returns, oldest miss first. A batch tracker releases the
batch numbers in arrival order, each with a fault flag.

Two invariants hold at the ports. No page is walked twice while its walk is
outstanding, and batches are released in the order in which they were
accepted. The block translates four lanes a cycle on hits to distinct banks.
A hit without bank conflict or back-pressure leaves eight cycles after its
batch is accepted, against a limit of ten.

Streaming vertex traffic keeps about one page per active stream in its working
set, and cold misses dominate short batches (*Analyzing Reverse Address
Translation Overheads in Multi-GPU Scale-Up Pods*, sections "Translation
Hierarchy Behavior" and "Architectural Insights: L2-TLB Provisioning and
Locality"). With sixteen streams the capacity of the TLB is rarely the limit,
so performance is set by the number of misses that the block can overlap. That
number scales with the MMT size ``MISS_ENTRIES`` (section 12).

The units are listed below in data-flow order. Their cycle contracts are in
*MALUKU-VTLB microarchitecture and contracts*, which is not repeated here.

======================== =====================================================
Module                   Function
======================== =====================================================
``batch_input``          skid buffer, batch accept, miss-queue credits
``stream_table``         16 committed descriptors (base, stride, offset, ctx,
                         enable)
``address_lane`` (x4)    multiply-add over two stages
``line_merge``           line and page groups, leader lanes, bank split
``bank_crossbar``        page groups to banks and hit data back
``tlb_bank`` (x4)        two SRAM wrappers, tag compare, fill and clear port
``tlb_replacement``      one most-recently-used bit per set and bank
``tlb_clear``            clear after reset, invalidate-by-context scan
``miss_handler``         miss queue, MMT, parked store, walks and replays
``miss_queue``           missing page groups waiting for the MMT loop
``miss_table``           the critical loop, parameter ``MISS_ENTRIES``
``park_store``           two SRAM wrappers, free maps, list writes and reads
``walk_port``            walk request queue and response intake
``replay_engine``        drains the list of one filled entry at a time
``l2_output``            per-lane output registers and skid buffers
``batch_tracker``        128 slots, lane done masks, in-order release
``register_port``        ``reg_clk`` front end and crossing
``register_file``        registers, descriptor staging, counters
======================== =====================================================

The block is closed flat as one level named ``maluku_vtlb`` in ASAP7 at
900 MHz at the SS corner (0.63 V, 100 C). At about 50,000 cells a partition
would add abstracts and flat-timing work without shortening any run, so no
part of it is hardened. Flat timing across a hierarchy is therefore not
applicable. The B stepping ``maluku_vtlb_b`` is a second revision of the same
layout, made by a scripted ECO on the routed base database (section 13).

2 Ports
=======

Every port name starts with the prefix of its interface, and the budgets are
bound by these prefixes. All ports except ``reg_*`` are timed to ``clk``. The
interfaces are summarized in the table below. Every port, field, handshake and
register is given in full in *MALUKU-VTLB interface*.

================ ======================================== ===== ===========
Interface        Ports                                    Edge  Clock
================ ======================================== ===== ===========
Batch input      ``bat_valid``, ``bat_ready``,            south ``clk``
                 ``bat_data[127:0]``
Release          ``rel_valid``, ``rel_ready``,            south ``clk``
                 ``rel_data[15:0]``
L2 requests      ``l2_req_valid[3:0]``,                   south ``clk``
                 ``l2_req_ready[3:0]``,
                 ``l2_req_data[191:0]``
Walk request     ``mmu_req_valid``, ``mmu_req_ready``,    south ``clk``
                 ``mmu_req_data[39:0]``
Walk response    ``mmu_rsp_valid``, ``mmu_rsp_ready``,    south ``clk``
                 ``mmu_rsp_data[39:0]``
Invalidate       ``mmu_inv_valid``, ``mmu_inv_ready``,    south ``clk``
                 ``mmu_inv_ctx[6:0]``, ``mmu_inv_done``
Registers        ``reg_req``, ``reg_we``,                 west  ``reg_clk``
                 ``reg_addr[15:0]``, ``reg_wdata[31:0]``,
                 ``reg_ack``, ``reg_rdata[31:0]``
Clocks, resets   ``clk``, ``rst_n``, ``reg_clk``,         west  none
                 ``reg_rst_n``
Scan             ``scan_en``, ``scan_in[15:0]``,          west  both, shift
                 ``scan_out[15:0]``                             mode only
================ ======================================== ===== ===========

Every port is registered at the boundary. Inputs go straight into a flop or
skid buffer placed near the pin, outputs come straight from flops, and an
incoming ready reaches only its output skid buffer. The three ``*_ready``
outputs come from flops through one AND gate with the inverted synchronized
core reset, so that they are low in the first reset cycle too. The
time left inside the block for each port path is derived below from the period,
the setup uncertainty and the budget. Sign-off adds a 5% on-chip variation on
top.

============== ========== =========== ========== ==============
Interface      Period     Uncertainty Budget     Left inside
============== ========== =========== ========== ==============
``bat_*``      1,111 ps   35 ps       450 ps     626 ps
``rel_*``      1,111 ps   35 ps       390 ps     686 ps
``l2_*``       1,111 ps   35 ps       555 ps     521 ps
``mmu_*``      1,111 ps   35 ps       500 ps     576 ps
``reg_*``      5,000 ps   150 ps      2,000 ps   2,850 ps
============== ========== =========== ========== ==============

No port accepts a transfer while the logic behind it is in reset or while the
TLB is being cleared after a core reset (section 9.2).

3 Memories
==========

The ten macros are the kit's fakeram views. A lookup reads both ways of one
bank, and a fill or an invalidate writes one whole word, so no write mask or
read-modify-write is needed. The stores are listed below. The memories of the
2,048-entry derivative are given in section 15.

================= ==================== ===== ==================================
Store             Macro                Count Organisation
================= ==================== ===== ==================================
TLB               ``fakeram7_128x64``  8     one per bank and way, bank is
                                             VPN[1:0], set is VPN[8:2]
Parked requests   ``fakeram_256x64``   2     512 slots, slot s is row s[8:1]
                                             of SRAM s[0]
================= ==================== ===== ==================================

A TLB word holds valid, ctx[6:0], tag (VPN[27:9], 19 bits), perm[3:0] and
ppn[26:0], 58 bits in all, and the six upper bits are written as zero. A parked
record holds one batch's lanes on one page: the next slot (9 bits), the tracker
slot (7 bits), lane_valid[3:0] and a 10-bit line offset per lane, 60 bits in
all, laid out as listed below. Lanes that share a line are found again at
replay by comparing offsets.

======= ================= ===================================================
Bits    Field             Meaning
======= ================= ===================================================
63:60   zero
59:51   next[8:0]         slot of the next record of the list
50:44   slot[6:0]         tracker slot of the batch
43:40   lane_valid[3:0]   lanes of the batch on this page
39:0    offsets           line offset VA[15:6] of lane i in bits 10i+9 to 10i
======= ================= ===================================================

Each MMT entry reserves the slot that its next record will use, so a record is
written once, complete with its next pointer.

Both macro types are single-port with a registered read. The RTL uses read data
only in the cycle after the read and never assumes that it holds. Each macro
sits behind a wrapper (``sram_128x64``, ``sram_256x64``). The kit ships no
behavioural model of ``fakeram7_128x64``, so the testbench carries one with the
pins of the view, whose write replaces the word.

The kit gives these macros as an abstract layout view and a timing view at a
typical condition only (0.7 V, 25 C). Every figure in this document that rests
on SRAM timing at the SS corner is therefore an estimate. This covers the TC
stage, the parked-store read capture and the hold buffers on the SRAM inputs.

4 Pipeline and hit path
=======================

The hit path takes eight cycles from the accept cycle (0) to a valid line
request. The stages are numbered by the cycle in which their logic works, as
listed below.

===== ====== =================================================================
Cycle Stage  Work
===== ====== =================================================================
0     accept ``bat_data`` into the input register
1     DS     descriptor read, tracker slot
2, 3  AG     index x stride in carry-save form, then the 44-bit sum
4     GR     line and page groups, bank per group, bank split
5     XB     groups to banks, SRAM read issued
6     TC     SRAM data, tag compare, way select, hit data back
7     RS     hits to the L2 output registers, misses to the miss queue
8            ``l2_req_valid`` at the port
===== ====== =================================================================

The accept cycle is followed by seven cycles of logic: one for the descriptor,
two for the 24 x 12-bit product and the 44-bit sum, and one each for grouping,
crossbar, tag compare and result select. The output register then presents
the request in cycle 8, two cycles inside the limit of ten. The TC stage
holds the SRAM access, the tag compare and the way select in one cycle. Placed
with ideal clocks, its worst path, from the read data of a bank 2 SRAM, has
+126.0 ps of slack at a depth of 12 cells (*MALUKU-VTLB placement run record*,
section 3). That figure rests on the typical-only SRAM view and is an
estimate.

Page groups in distinct banks, or lanes on one page, are looked up in one
cycle. Where two or more groups share a bank, GR sends them in lane order, one
per bank per cycle, and the stages before GR hold. A stall keeps SRAM read data
in a register rather than reading it again.

The bound of ten cycles holds on every hit whose batch meets no bank conflict
and no back-pressure, for four reasons:

- Lookups win each TLB bank over fill writes, so no fill delays a hit.
- Hits win each L2 lane over replays, so no replay delays a hit.
- Missing groups leave RS into a miss queue beside it (section 5.1). Hits of
  later batches pass queued misses, and no miss holds RS.
- An invalidate starts its TLB scan only once every accepted batch has passed
  XB, so the scan holds no accepted batch (section 6).

A hit is clean when its batch meets no bank conflict and no back-pressure
between accept and its first line request. A bank split of the batch or of a
batch just ahead of it, or a low ``l2_req_ready``, makes it unclean. The
conditions under which the testbench asserts the bound are given in
*MALUKU-VTLB test plan*, section 5.3.

5 Miss handling and the critical loop
=====================================

5.1 Miss queue
--------------

Misses do not hold RS. Every page group that misses in TC is written at the end
of RS into the miss queue, up to four groups a cycle, in lane order. The MMT
loop takes at most one group a cycle from the queue head.

``batch_input`` keeps the queue from overflowing by a counter of
``MISS_QUEUE_DEPTH`` group credits. An accepted batch takes four credits. When
the last part of a batch leaves RS, four less the number of groups that it
wrote into the queue are returned, and each group that leaves the queue head
returns one credit a cycle later. ``bat_ready`` is low while fewer than four
credits would be left after the accept of the cycle. The depth is set so that
a steady stream of hit batches, one a cycle, is never held. A hit batch holds
its four credits for the eight cycles between accept and their return, so the
depth is 32 groups.

5.2 MMT entries and the loop
----------------------------

An MMT entry holds its state, ctx, VPN, head and reserved tail slots, the
fill's ppn, perm and status, and a stale flag. The states are free, queued,
walking, ready and replaying. A page is the pair of ctx and VPN. An entry is
queued from allocation until the MMU takes its walk, walking until the
response arrives, ready until the replay engine picks it, and replaying until
its list is drained. The loop does four things in one cycle:

1. It matches the group at the queue head against every entry not free. This
   includes the entry allocated in the previous cycle and an entry that the
   replay engine would free in this cycle, but not one freed at the end of
   the previous cycle.
2. It appends a record to the matching entry, or allocates a new entry with
   two reserved slots (the head record and the next tail).
3. It updates entry state, free maps and the free-slot count. It holds the
   group where it finds no free entry or parked slot, or where its entry is
   stale.
4. It picks the oldest ready entry for the replay engine, by an age matrix.

A page is walked once while its entry is queued or walking. Groups of one batch
on one page were merged in GR, so they cannot allocate twice. A group that
matches an entry in the ready or replaying state is appended and replayed by
that entry without a walk. The replay engine frees an entry only in a cycle in
which no group appends to it. Otherwise it goes on to the appended record, so
no record is left on a free entry. A group held at the head is matched again
every cycle against that cycle's table.

Walk responses may return in any order. Each is matched by its ``id``, which is
the index of the MMT entry. A response whose ``id`` names no walking entry is
taken, dropped and counted (``COUNT[6]``).

5.3 Parked store
----------------

Each parked-store SRAM takes one write or one read a cycle. The loop writes at
most one record a cycle, one cycle after its decision, and the write always
wins its SRAM, so a replay read of that SRAM waits a cycle. Slots alternate
between the two SRAMs by s[0]. An allocation takes its head slot from the SRAM
with more free slots and its reserved tail from the other one, or from the
same SRAM when the other has none free. An allocation needs two free slots and
an append one.

The store can run short. At most 128 batches hold a tracker slot, and each can park
four records, so 512 records and one reserved tail per entry compete for the
512 slots. Batches whose lanes fall on four missing pages, behind slow walks,
fill it. The group at the queue head is then held until replays free slots,
while hits go on.

5.4 Fills and faults
--------------------

Bit 0 of perm is read permission, and it is the only bit of perm that the block
reads. Replays check it exactly as hits do. A fill with status 0 and perm[0]
clear is installed in the TLB, and its parked lanes fault without L2 requests,
so a page without read permission faults every access, first or later. A fill
with a status other than 0 is not installed and faults its lanes. The outcomes
are tabled in *MALUKU-VTLB interface*, section 4. Lanes of a batch whose
stream is not enabled fault without a lookup. A filled entry keeps
its ppn until its TLB write is done, and it frees only after both the write and
its replay. A fill waits at its bank while lookups read that bank. Its entry
goes on replaying meanwhile, so no lane waits on the write.

A page can be held in both ways of its set. A group that missed before the
fill of its page may reach the loop after the page's entry has freed. It then
allocates again and the page is walked a second time, and the fill writes the
way that was not used last without looking for the page in the other way. A
lookup that hits both ways returns the perm and ppn of way 0 and makes way 0
the most recently used way of the set, so the next fill into the set replaces
the copy in way 1. Both copies carry the same perm and ppn, except while an
invalidate of their ctx drains (section 6), so the choice of way changes no
result. The second walk and the way that the copy takes are a known weakness
(*MALUKU-VTLB test plan*, section 11).

5.5 The critical loop and its restructuring
-------------------------------------------

The four steps of section 5.2 form one loop, the timing-critical logic of the
block. Before the miss queue the loop had to match up to four groups a cycle,
and it was estimated at about 950 ps at 16 entries and 1,010 ps at 24. The
cycle leaves 1,111 ps less 35 ps of uncertainty and about 50 ps of on-chip
variation, about 1,026 ps, so the loop at 24 entries would have had almost no
margin. It now takes one group a cycle.

The loop is restructured so that the compare of the head group with the table
is made in the cycle before the group reaches the head register, and only
registered corrections for the entry allocated in the previous cycle and the
entries freed since remain in the loop cycle. Port behaviour is identical,
cycle for cycle, to the reference model. The restructuring and its figures are
recorded in *MALUKU-VTLB loop restructuring*.

Placed at 16 entries with ideal clocks at the SS corner, the loop paths have
+100.0 ps of slack at a depth of 18 to 20 cells, the worst slack of the block
(*MALUKU-VTLB placement run record*, section 3). Placed slack at 12 entries,
and slack after the clock tree and routing, are not yet measured.

6 Invalidate by context
=======================

An invalidate is accepted (``mmu_inv_valid`` and ``mmu_inv_ready``) when no
other clear runs and no earlier invalidate waits for its done, so only one
invalidate is pending at a time. ``mmu_inv_ready`` is low from the next cycle
until this one's done pulses. ``bat_ready`` is low from the next cycle until
the cycle after the last scan cycle.

With the accept in cycle n, the entries of that ctx are marked stale in cycle
n+1, from a register. Every entry that is walking, ready or replaying at the
start of cycle n+1 is marked, and this includes an entry whose walk the MMU
took in cycle n. An entry whose walk is still queued, or offered on
``mmu_req`` and not taken, is left alone, because its walk reaches the MMU
after the invalidate and returns the new translation. The MMU may therefore
hold back new walks until ``mmu_inv_done`` without deadlocking the block.

Marking an entry stale withdraws its pending TLB write. A stale entry replays
the requests appended to it up to cycle n+1, with the response's translation,
is not written to the TLB, and takes no further appends. A later group on its
page waits at the queue head until the stale entry is free, and then
allocates a new walk.

The invalidate drains before it scans. The scan starts once every accepted
batch has passed XB. It reads every set of the eight TLB SRAMs and writes zero
to each word whose ctx matches, reading a set in one cycle and writing it in
the next, so it takes 256 cycles. No fill is written while it runs.

The scan writes every way of a set whose word holds the ctx in one cycle, so
both copies of a page are cleared together. Fills are written while the
invalidate drains, so a page may then hold a word from before the accept in
one way and a word from a walk taken after it in the other. A lookup made
then is tagged like every lookup made before the scan, and it may carry either
translation. Once the scan has passed a set, every word of the ctx in it comes
from a walk that the MMU took after the accept cycle, because the walks taken
earlier are marked and their TLB writes withdrawn. Outside the drain, two
copies of a page therefore come from walks answered from one page table and
carry the same perm and ppn, and no old translation survives
``mmu_inv_done``.

Requests that may carry a translation from before the invalidate are tagged.
These are the lookups made before the scan starts, including those made while
the invalidate drains, and the replays of stale entries. ``mmu_inv_done``
pulses for one cycle once all of the following hold:

- The scan has finished.
- No tagged lookup remains between XB and the L2 output registers.
- No tagged request remains in an L2 output register or skid buffer.
- No stale entry, nor any record read from one, is left.

The MMU must answer every walk it has taken while an invalidate is pending.

7 Batch tracking and release
============================

The batch tracker holds 128 slots. A batch takes a slot in DS, in arrival
order, so the slot is the count of accepted batches modulo 128. The slot is the
tag on every L2 request of the batch, and it is unique because at most 128
batches hold a slot. A slot is freed when its batch enters the release output
register or the skid buffer behind it, so up to 130 batches can be in flight,
that is accepted and not yet released. The tracker keeps the batch number of
each slot for the release.

A lane is done when an L2 request that covers it is taken, or when it faults. A
slot is complete when all its valid lanes are done. The oldest slot is released
once complete, one release a cycle, with the fault flag set if any of its lanes
faulted. A batch with no valid lane is complete at allocation. ``bat_ready`` is
low while the tracker has no slot for the batch in the input register.

8 Registers and crossing
========================

The registers sit behind a request and acknowledge port on ``reg_clk``. They
hold an identification word, a status word, sixteen stream descriptors of four
words each and eight event counters. The map, reset values and access types are
in *MALUKU-VTLB interface*, section 5.

The first three words of a descriptor are written into one staging register
shared by all streams. A write of the control word commits the staged words and
the control word to the stream together, so a batch never sees half a
descriptor. A batch uses the descriptor committed before its DS cycle. The
counters count the events listed in *MALUKU-VTLB microarchitecture and
contracts*, section 5.5.

The port crosses by a four-phase level handshake. The request level is
synchronized into ``clk``, and address and data are held by the host and
qualified by it. The core performs the access once and raises its acknowledge
level, which returns through a synchronizer into ``reg_clk`` with the read data
held. The core-side read-data hold has no reset, and a core reset clears the
core-side acknowledge only once the synchronized request is low. An access
acknowledged before a core reset therefore completes with its data.

9 Clocks, resets and modes
==========================

9.1 Clocks and modes
--------------------

Two clocks enter the block. The 1.8 GHz fabric clock does not enter it. The
clocks are defined in each mode as listed below.

=========== =========== ========================== ======== ==============
Clock       Port        func                       shift    Setup / hold
                                                            uncertainty
=========== =========== ========================== ======== ==============
``clk``     ``clk``     1.111 ns                   10 ns    35 / 8 ps
``reg_clk`` ``reg_clk`` 5.0 ns, asynchronous to    10 ns    150 / 8 ps
                        ``clk``
=========== =========== ========================== ======== ==============

The mode ``func`` holds ``scan_en`` at 0 by case analysis. The mode ``shift``
covers the tester's shift and capture, so ``scan_en`` switches there and is
timed like every other port, with a budget of 3.0 ns on both clocks.

9.2 Resets
----------

Each domain samples its own reset input through a two-flop synchronizer, and
``clk`` also samples ``reg_rst_n`` through one. Every other flop resets
synchronously, because no ASAP7 scan flop has an
asynchronous reset. Clocks run during reset. The effect of each reset alone is
listed below.

==================== =============================== ===============================
Effect               Core reset (``rst_n``)          Register reset (``reg_rst_n``)
==================== =============================== ===============================
Flops cleared        every ``clk`` flop but the      every ``reg_clk`` flop
                     read-data hold, so registers,
                     descriptors and counters read
                     zero
Memories cleared     the TLB, by a 128-cycle scan    none
                     after reset
Work lost            batches in flight, parked       the handshake of an access in
                     records, outstanding walks      progress (a write that the core
                                                     has done stands)
Ports held           ``bat_ready``,                  ``reg_ack`` low
                     ``mmu_rsp_ready`` and
                     ``mmu_inv_ready`` low from the
                     first reset cycle, output
                     valids low from the second,
                     until the scan ends
Invalidate           a pending one gets its done     not affected
                     once the scan has ended
Register port        an acknowledged access          the core side returns to idle
                     completes with its data, an     once it sees the request low
                     unserved one waits for the
                     end of the scan
Other domain         register port front end runs    traffic runs, registers keep
                                                     their values
==================== =============================== ===============================

A reset of one domain alone drops that side's handshake level, and the other
side follows the handshake back to idle. Walks outstanding at a core reset are
lost, so the MMU must drop this block's outstanding walks on the same reset. A
response that still arrives names a free entry and is dropped and counted.
Batches in flight at a core reset are never released, so the batch source and
the L2 crossbar stop must treat them as lost. A core cycle in which both
synchronized resets are high, as at power-up, resets the whole block and
forgets a pending invalidate, so no done follows it. The cycle of each port's
change is given in *MALUKU-VTLB interface*, section 7.

9.3 Scan
--------

Scan is full, with 16 chains stitched by placement. Chain 15 holds the
``reg_clk`` flops, so no chain crosses between the clocks. Chains 0 to 14 hold
the ``clk`` flops and are balanced within 5% of each other. On the placed
12-entry netlist chains 0 to 14 carry 843 or 844 flops and chain 15 carries
the 90 ``reg_clk`` flops (*MALUKU-VTLB netlist checks record*, section 2). No
chain ends on the first stage of a synchronizer, so that stage drives no scan
output pin. Resets are synchronous, so they are scanned as data.

9.4 Clock gating
----------------

Clock gates are the kit's ICG cell behind the ``clock_gate`` wrapper, with the
test enable on ``scan_en``. They gate the descriptors, the MMT entries, the
tracker slots, the counters and the replacement bits. The SRAM clock pins join
the register tree rather than a tree of their own.

10 Floorplan, pins and power grid
=================================

10.1 Outline
------------

The die is a 1.4:1 rectangle, sized so that cells and macros fill 53% of the
core at floorplan. Every flop is counted at the size of its scan flop, because
the scan swap follows the floorplan. The floorplan run derived the outline
from the 16-entry netlist of 54,131 cells, as listed below (*MALUKU-VTLB
floorplan run record*, section 2).

===================================== ======================
Figure                                Value
===================================== ======================
cell area with scan flops             9,150.8 um2
macro area (10 macros)                4,293.7 um2
core area at 53%                      25,367 um2
core                                  188.244 x 134.730 um
aspect ratio                          1.397
starting utilization                  53.01%
die                                   192.564 x 140.400 um
===================================== ======================

The flow derives the outline from the netlist that it is given, so the
12-entry netlist gives a slightly smaller core at the same utilization. The
north edge of the core lies on a 2.16 um step (eight rows, 45 M4 tracks), so
that the SRAMs flush with it have their M4 pins on track.

10.2 Macros
-----------

The eight TLB SRAMs stand along the north edge in bank order from west to east,
way 0 above way 1, in a band 43.2 um deep. The crossbar and RS sit in the
middle of the core, so banks 0 and 1 are mirrored to face east and banks 2
and 3 face west, each with its pins toward its logic. The two parked-store
SRAMs stand at the north-east corner beside the TLB band and face each other
across a channel of their own. The six SRAM columns take 100.32 um of the core
width, and the remaining 87.92 um forms five channels of 17.496 um, one on the
pin side of each bank and one between the parked pair. A bank channel is meant
for the bank's tag compare, input flops and hold buffers, and the parked
channel for the input flops, hold buffers and read capture of its SRAMs. A
density cap of 45% in the channels during global placement keeps room for the
hold buffers of the clock tree stage.

The free maps and list control of the parked store sit with ``miss_table``
and ``replay_engine`` south of the parked pair. No placement constraint holds
other logic out of the parked channel, since the placer uses its spare room
for nearby cells under the 45% cap. In the closure layout the channel is
12.9% full, holds 44 of the 512 free-map flops and leaves the hold buffers of
the SRAM inputs their room (design review R9, *MALUKU-VTLB closure run
record*, section 3).

The free-map search is a find-first over each 256-bit map, about 2,850 small
gates with many pins per square micron. Each of its cells is padded by one
site on either side in placement, which took global routing from four
overfull gcell edges at that spot to none.

10.3 Pins
---------

The south edge carries all 442 wide-port pins, in the order of the crossbar
stop's port list, west to east: ``bat_*``, ``rel_*``, ``l2_req`` lanes 0 to 3,
``mmu_req_*``, ``mmu_rsp_*`` and ``mmu_inv_*``. The abutment order is given in
full in *MALUKU-VTLB integration notes*, section 1. The pins alternate between
M5 and M7 at a mean pitch of 0.426 um. The 120 pins of the register port,
clocks, resets and scan sit on the west edge below the macro band, on M4 and
M6 at 0.754 um (*MALUKU-VTLB floorplan run record*, section 4).

10.4 Power grid
---------------

Signals route on M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps, and
M8 and M9 straps that carry power alone. Feed points are the chip's bumps. Each
rail has its own 40 um bump grid, with VSS offset from VDD by 20 um. Each bump
is given to sign-off as the M9 strap points under its 16 um pad, not as whole
straps. Static IR drop is held within 3% per rail, which is 18.9 mV at 0.63 V.
The block is closed flat and fed straight from the bumps, so that limit is not
shared out with another level of the block.

The macros draw 3 mW per ``fakeram7_128x64`` and 5 mW per ``fakeram_256x64``,
34 mW in all, in a band of about 152 x 43 um. That is about 5.2 W/mm2 (an
estimate resting on the specification's macro powers). A reference drop of
2.7% at 1.6 W/mm2 with one feed point per bump 50 um apart scales with the
power density and with the area that each bump feeds. The table below applies
that scaling to two bump arrangements over the band.

================================ ================ ============ =========
Bump arrangement                 Area per bump    Density      Drop
================================ ================ ============ =========
reference                        2,500 um2        1.6 W/mm2    2.7%
shared 40 um grid, VDD and VSS   3,200 um2        5.2 W/mm2    11.2%
separate 40 um grid per rail     1,600 um2        5.2 W/mm2    5.6%
================================ ================ ============ =========

A shared grid gives each rail only half of the bumps, so its drop is nearly
four times the limit. Separate grids halve it, and the straps over the band
had to lower the rest by a factor of about 1.9.

The grid as built has M5 straps at a 2.7 um pitch, M6 straps at 5.4 um, M7
straps 0.16 um wide over each M5 strap, and M8 and M9 straps 1.6 um wide at
8.0 um. M5 reaches M8 through stacks of eight rows of cuts, and the M7 straps
join every M6 strap crossing to M8 as well. The estimate below was made on
the first grid, without the M7 straps. The drop was estimated on the placed
16-entry layout at TT (0.70 V), with the macro powers above and the cells at
default switching activity, 93.5 mW in all, and with separate bump grids. The
results are listed below (*MALUKU-VTLB floorplan run record*, section 5).

===== ================= ================
Rail  Worst drop        Worst in band
===== ================= ================
VDD   11.9 mV, 1.70%    6.3 mV
VSS   14.3 mV, 2.05%    11.2 mV
===== ================= ================

These figures are estimates, because the activity is not that of the
workload. Sign-off, with the workload's activity and the SRAMs at their
modelled power, found the worst drop at the north-west TLB SRAM, 30 um from
the nearest VSS bump. With eight-row stacks and no M7 straps VSS read 3.15%,
and the M7 straps were added for that (*MALUKU-VTLB closure run record*,
section 4).

11 Verification and sign-off
============================

11.1 Reference model and testbench
----------------------------------

A Python reference model (``model/``) defines port behaviour cycle for cycle
and writes the expected port traces. The self-checking top-level testbench,
written from this specification by someone other than the RTL's author,
replays those traces and compares every output in every cycle. It also checks,
on its own, each translation against its page table, the two invariants and
lane completeness. The runs, their stimuli and the figures that they print are
given in *MALUKU-VTLB test plan*. The bench has at most twelve runs, which
together take under 40 s.

The sustained workload warms the TLB and then holds a steady phase of hits to
distinct banks with no back-pressure. It gives the two figures of the
specification and the activity for the power run. The figures below were
measured on the RTL at 12 entries by the workload run of the sign-off bench
check (*MALUKU-VTLB test plan*, section 7).

================================== ========== ==========
Figure                             Limit      Measured
================================== ========== ==========
``hit_translations_per_cycle``     at least 4 4.000
``hit_latency_cycles``             at most 10 8
================================== ========== ==========

Every run asserts the latency bound on each clean hit (section 4). Each reset
alone is tested in mid-traffic, with an access in the first cycle after it
ends.

11.2 Protocol models
--------------------

Walk, fill, replay and invalidate decide much of what the block does, so they
are model-checked. One Murphi model covers the
messages, and a second covers the RS loop cycle by cycle, with its tables and
only the stalls and bypasses stated here. Both check ownership, data, order and
deadlock and are run by ``make model`` outside CI. Both now follow the rules
of the design as built and find no error at their sizes, and every fault
seeded into them is caught (*MALUKU-VTLB protocol model results*, section 6).

The models found two rules that the plan lacked, and both are part of section
6. A lookup made after the accept but before the scan can hit the old word, so
every lookup made before the scan starts is tagged. A ready entry whose TLB
write still waits would write the old translation after the scan had passed
its set, so marking an entry stale withdraws that write. The questions that
the plan left open were settled as the rules of sections 5 and 6: the mark one
cycle after the accept, one invalidate pending at a time, the loop's record
write winning its SRAM, and the three-record read-ahead of the replay engine.

The models leave out the restructured loop, more than one group a cycle, the
TLB sets and replacement, read-permission faults and core reset, and the
oldest-ready order is checked only on a smaller copy that has not run to the
end. Each counterexample and each changed decision is a bench case of
*MALUKU-VTLB test plan*, section 6.

11.3 Sign-off
-------------

Sign-off runs the installed sign-off command for each revision, configured in
``signoff/`` with the specification's limits. It checks the testbench on the
RTL and the netlists, coverage and mutants, equivalence, clock-domain
crossings, setup and hold in every mode at the slow and fast corners with
extracted parasitics and 5% OCV, port budgets, electrical limits, the layout,
the power grid and static IR drop, DRC and LVS. The project's own scripts
cover utilization, skew and insertion delay, the Vt mix (SLVT at most 25% of
cells), pin sides and order, scan chains, a scan shift simulation through every
chain, and a short four-state simulation in which no control output is unknown
after reset. Flat timing across a hierarchy is not applicable, because the
block is closed flat.

Timing on paths into and out of the SRAMs rests on their typical-only view at
every corner, so those slacks are estimates. Their own hold requirement at FF
is therefore unknown, and every path that ends on an SRAM input pin must have
at least 20 ps of hold slack at FF, beyond the 8 ps uncertainty, in both
modes and on every level. Every other end must have a hold slack of at least
zero. ``make hold-split`` reports the two apart on each routed layout.

12 Size and MISS_ENTRIES
========================

``MISS_ENTRIES`` is set between 12 and 24 to come nearest 50,000 placed cells,
provided that the loop closes at that count. Synthesis gave 54,131 cells at 16
entries (*Synthesis runs*, section 2), 57,749 at global placement, and the loop
closed at 16 with +100 ps of placed slack (section 5.5). Every count in the
range lies above 50,000 cells, so the rule takes the smallest, 12. The MMT
costs about 470 cells an entry over the whole block (1,897 cells from 16 to 12
entries).

The standard cells of the synthesized netlist are counted below by unit, at 16
entries (run syn-3, *Synthesis runs*, section 4.1) and at 12 entries (the
synthesis of the 12-entry RTL). Logic that synthesis moved across unit
borders, mostly decoders and enables, is counted at the top level. The five
units that follow ``miss_handler`` in the table are its parts and are counted
in its row as well.

================================ ========== ==========
Unit                             16 entries 12 entries
================================ ========== ==========
``miss_handler``                 16,612     15,046
``miss_queue``                   6,273      6,272
``miss_table``                   4,507      3,322
``park_store``                   3,486      3,359
``replay_engine``                1,357      1,256
``walk_port``                    989        837
top level                        9,283      9,111
``batch_tracker``                8,203      8,063
``address_lane`` (4)             4,934      4,944
``tlb_replacement``              4,773      4,743
``register_file``                2,285      2,298
``batch_input``                  1,713      1,702
``bank_crossbar``                1,702      1,706
``l2_output``                    1,421      1,400
``stream_table``                 1,324      1,324
``tlb_bank`` (4)                 863        879
``line_merge``                   724        723
``register_port``                198        200
``tlb_clear``                    82         81
reset synchronizers (2)          4          4
total                            54,121     52,224
================================ ========== ==========

The netlist totals are listed below. The placed counts leave out taps and fill
(*MALUKU-VTLB netlist checks record*, section 2).

================================ ============ ============
Figure                           16 entries   12 entries
================================ ============ ============
standard cells and macros        54,131       52,234
registers                        13,200       12,742
area with macros                 12,316.3 um2 12,017.4 um2
SLVT share of the cells          1.7%         1.6%
placed cells                     57,806       55,480
================================ ============ ============

The plan estimated 45,300 cells. The block stays above 50,000 for three
reasons. The miss queue (32 groups of 86 bits, about 6,300 cells) was added
for case S1 of the second design review. The park store, with the free maps
of its 512 slots and their searches, takes about 3,400 cells. The batch
tracker takes about 8,100 cells, more than the plan gave to the tracker and
the L2 output together (7,500).

13 B stepping
=============

The B stepping adds a 9-bit parked-slot reserve register with a reset value of
32. MMT allocation also waits while fewer parked slots are free than the
register holds, so a full parked store cannot split a batch's requests. The
register is PARK_RESERVE at 0x0008 (read and write, bits [8:0]). Appends are
not held by it, and values from 0 to 2 give the behaviour of the base
revision. IDENT is the same in both revisions, and a read of 0x0008 after a
core reset returns 0 in the base revision and 32 in the B stepping. The RTL
and test changes are a
patch applied to a copy of the base sources. The ECO script adds or moves at
most 300 instances on the routed base database, and the clock tree, macros
and pins stay as they are. New flops join existing clock leaves and scan
chains. The B stepping has its own sign-off configuration with the same limits.

13.1 B1 stepping
----------------

The MMU's page walkers are shared by the chip's eight front ends, and one front
end must not hold them all. The B1 stepping ``maluku_vtlb_b1`` is a metal-only
revision of the B stepping that bounds the walks of the block by the register
listed below.

========== ============ ====== ============ ====================================
Address    Name         Access Reset        Contents
========== ============ ====== ============ ====================================
0x000C     WALK_LIMIT   RW     0x0000_0000  [3:0] open walks at which allocation
                                            waits, 0 for no limit. [31:4] read
                                            zero and ignore writes.
========== ============ ====== ============ ====================================

The open walks are the MMT entries whose registered state at the start of the
cycle is queued or walking. An entry is therefore counted from the cycle after
its allocation up to the cycle after its response is taken, and a walk still
waiting in the block counts as well as one that the MMU has taken. While
WALK_LIMIT is not 0, a page that has no MMT entry is allocated only in a cycle
in which fewer than WALK_LIMIT walks are open. Otherwise the group waits at
the queue head, as it does for a full table. Groups that append to an existing
entry are not held, and the PARK_RESERVE rule applies as in the B stepping. A
limit of 0 holds nothing back. A limit of 12 or more never holds a group
either, because at 12 open walks every entry is busy.

The register file performs a WALK_LIMIT write in the same ``clk`` cycle in
which it would perform a PARK_RESERVE write, from the same write strobe and
access address, and the register holds the new value from the next cycle.
The limit in force in a cycle is the value that the register held in the
cycle before, so a write decides allocation from the second ``clk`` cycle
after the one in which it is performed, one cycle later than a PARK_RESERVE
write. A write that lowers the limit below the walks already open cancels
none of them. Their walks are sent and answered as usual, and no page is
allocated until the count has fallen below the new limit.

The count and the compare are made a cycle ahead, so that the allocation
loop reads registers only. Each cycle the open walks are compared with the
limit less one, the limit and the limit plus one, and the three results are
registered with the cycle's allocation and its walk response. In the next
cycle the count has risen by one after an allocation with no answered walk,
fallen by one after an answered walk with no allocation, and is unchanged
otherwise, so one of the three registered results is the compare of that
cycle's count. The rule above is met exactly, cycle for cycle. The change
is made in metal alone on the spare cells of the layout, where a compare made
in the cycle of the allocation missed setup at SS by 579 ps
(*MALUKU-VTLB B stepping ECO record*, section 15).

A core reset sets WALK_LIMIT to 0 and a register reset leaves it alone, as
for PARK_RESERVE. After a core reset the B1 stepping behaves as the B stepping
cycle for cycle, so every B run replays on it unchanged. IDENT is that of the
B stepping, and software tells the two apart by writing 0x000C and reading it
back (*MALUKU-VTLB integration notes*, section 11). The two invariants and the
batch order of section 1 hold at every limit. The loop, the queue order,
appends, PARK_RESERVE and the rest of the register map are those of the B
stepping. The RTL change is a second patch applied to the B stepping's
sources. The four flops of the register and the five of the compare sit on
the ungated ``clk``. The B1 stepping has its own sign-off configuration with
the limits of the B stepping.

14 1.0 GHz grade
================

Parts whose memory fabric runs at 2.0 GHz clock the front end at 1.0 GHz,
half the fabric clock as at 900 MHz. The grade ``maluku_vtlb_fast`` has the
function of the B stepping (section 13), with the same reserve register and
reset value, and is implemented on all layers from synthesis at a 1.0 ns
core clock. It keeps the outline of section 10.1 (190.512 x 138.240 um, frozen
with the RTL and not derived from the grade's netlist), the pins and their
order, the ten macros, the scan chains and the layout settings of the base,
except where listed below. The 900 MHz levels are unchanged.

14.1 What changes
-----------------

The grade differs from the 900 MHz levels in the figures listed below.

=============================== ================= =================
Item                            900 MHz levels    1.0 GHz grade
=============================== ================= =================
``clk`` period in ``func``      1.111 ns          1.000 ns
Batch input budget              450 ps            405 ps
Release budget                  390 ps            351 ps
L2 request budget               555 ps            500 ps
Walk request, response and      500 ps            450 ps
invalidate budget
``fakeram7_128x64`` power       3.0 mW            3.34 mW
``fakeram_256x64`` power        5.0 mW            5.56 mW
SRAM power in all               34.0 mW           37.8 mW
=============================== ================= =================

The core port budgets are those of the interface table of section 2 scaled
with the period and rounded to 1 ps, so both levels read the one table in
the functional constraints, which take the period from ``CORE_PERIOD_PS``.
The register port (2.0 ns on the 5.0 ns ``reg_clk``), the uncertainties
(35 and 8 ps on ``clk``), the shift mode at 100 MHz, the static drop limit
of 3% per rail, the cell ceiling, the routing layers, 4.0 translations per
cycle and a hit latency of at most 10 cycles stay as they are. SLVT cells
stay within 25% of all cells.

14.2 Margins
------------

The time left inside the block for each port path is derived below as in
section 2.

============== ========== =========== ========== ==============
Interface      Period     Uncertainty Budget     Left inside
============== ========== =========== ========== ==============
``bat_*``      1,000 ps   35 ps       405 ps     560 ps
``rel_*``      1,000 ps   35 ps       351 ps     614 ps
``l2_*``       1,000 ps   35 ps       500 ps     465 ps
``mmu_*``      1,000 ps   35 ps       450 ps     515 ps
``reg_*``      5,000 ps   150 ps      2,000 ps   2,850 ps
============== ========== =========== ========== ==============

Every port is registered at the boundary, so each port path is one flop and
its wire to the pin, and the smallest margin (465 ps on ``l2_*``) is far
above what such a path takes. A register-to-register path has 965 ps after
the setup uncertainty, 10% less than at 900 MHz.

The SRAM current rises by 11% with the clock. The macro band then draws
37.8 mW, about 5.8 W/mm2 over the band of section 10.4. By the scaling of
that section the drop over the band rises in proportion, from the 2.38% that
sign-off read on VSS at 900 MHz to about 2.6%, still within 3%, with the
grid of section 10.4 unchanged. The drop as measured is given in the README
with the run that made it.

14.3 Verification
-----------------

The grade has the B stepping's RTL, and it is verified at its own clock as
the 900 MHz levels are at theirs. The reference model writes the twelve B
runs again for a 1.0 ns ``clk`` and the 5.0 ns ``reg_clk``, whose edges fall
2.25 ns after the clk edge that starts each of its cycles, a quarter period
off both clk edges (*MALUKU-VTLB test plan*, section 2.1). The testbench
replays them at 1.0 ns, and its checks and bounds are those of the 900 MHz
levels: the hit latency bound of 10 cycles, the throughput figure and the
windows of section 11.1. It stops on a clk period more than 1% away from
the one for which the replayed traces were written. Sign-off then runs the
bench, coverage, mutants, the routed netlist's runs, the power run on the
workload's activity and the static drop at the SRAM power of section 14.1 on
the grade as on the other levels.

At an exact ratio of five clk cycles to one reg_clk cycle the register
crossing meets one phase only, where the 900 MHz runs meet two; the
crossing's own rules (section 8) do not depend on the phase.

15 2,048-entry derivative
=========================

The derivative ``maluku_vtlb_2k`` has the function of the B1 stepping
(section 13.1) with a TLB of 2,048 entries. The four banks keep two ways
each, and each way holds 256 sets in one ``fakeram_256x64`` behind the
``sram_256x64`` wrapper, the macro type of the parked store. All ten macros
are therefore ``fakeram_256x64``, and ``fakeram7_128x64`` is not used. The
derivative is synthesized and laid out anew in its own outline.

15.1 What changes
-----------------

The derivative differs from B1 in the items listed below.

=============================== ===================== ======================
Item                            B1 stepping           2,048-entry derivative
=============================== ===================== ======================
TLB entries                     1,024                 2,048
Sets per way                    128                   256
TLB macros                      8 ``fakeram7_128x64`` 8 ``fakeram_256x64``
Set index                       VPN[8:2]              VPN[9:2]
Tag                             VPN[27:9], 19 bits    VPN[27:10], 18 bits
Replacement bits                512                   1,024
Clear after a core reset        128 cycles            256 cycles
Invalidate scan                 256 cycles            512 cycles
IDENT (0x0000)                  0x5654_0001           0x5654_0002
=============================== ===================== ======================

The bank is VPN[1:0] as on B1. A TLB word is laid out as listed below, 57 bits
in all, and the seven upper bits are written as zero. Perm and ppn keep the
bit positions of B1, and the fields above them move down by one bit.

======= ================= ===================================================
Bits    Field             Meaning
======= ================= ===================================================
63:57   zero
56      valid             the word holds a translation
55:49   ctx[6:0]          context of the page
48:31   tag[17:0]         VPN[27:10]
30:27   perm[3:0]         permission from the walk response
26:0    ppn[26:0]         physical page
======= ================= ===================================================

The clear after a core reset writes one set a cycle in both ways of every
bank and takes 256 cycles, during which the ports and the register port are
held as in section 9.2. An invalidate scan reads a set in one cycle and
writes it in the next (section 6) and takes 512 cycles, with ``bat_ready``
low throughout. For the same drain and traffic, ``mmu_inv_done`` pulses 256
cycles later than on B1. The lookup of *MALUKU-VTLB interface*, section 4,
uses the set and tag of the table above.

15.2 What stays
---------------

Everything else is that of B1: the ports and their widths, the 12-entry MMT,
the parked store, the register map with PARK_RESERVE and WALK_LIMIT, the
hit path of eight cycles and four translations a cycle on hits to distinct
banks. Replacement follows section 5.4 with one most-recently-used bit per
set and bank, held in flops behind the clock gate of each bank, and a fill
writes the way that was not used last. A page walked again after its entry
has freed can therefore still hold both ways of its set, as on B1.

Synthesis of the derivative's RTL gives 56,814 standard cells, 4,702 more
than that of B1's RTL, and 4,323 of them are in the replacement bits.

15.3 RTL
--------

The derivative's RTL is a third patch, applied to a copy of B1's sources
after the patches of the B and B1 steppings. The base sources stay frozen,
because a change to them would move the netlists and layouts of the released
levels.
