.. ===========================================================================
.. microarchitecture.rst: unit interfaces and cycle rules
.. ===========================================================================

===========================================
MALUKU-VTLB microarchitecture and contracts
===========================================

1 Scope
=======

This document fixes how the units of ``maluku_vtlb`` talk to each other, cycle
by cycle, so that the reference model and the RTL can be written unit by unit
and still agree at the ports in every cycle. The datasheet (MALUKU-VTLB
specification) gives the behaviour seen at the ports. Where the two disagree,
the specification wins and this document is corrected.

2 Clocks, resets and cycle numbering
====================================

Two clocks enter the block: ``clk`` (1.111 ns) and ``reg_clk`` (5.0 ns,
asynchronous). ``rst_n`` and ``reg_rst_n`` are sampled by ``reset_sync`` in
their own domain, and every flop resets synchronously on the synchronized,
active-high ``rst`` or ``reg_rst``. ``reg_rst_n`` is also sampled on ``clk``
(``reg_rst_core``), which only ``tlb_clear`` reads (section 9.8). Clocks run
during reset.

Cycle *k* of a clock is the interval between its rising edges *k* and *k+1*.
A register written at edge *k+1* holds its new value during cycle *k+1*. A
signal "from a flop" is a register output. A ready or grant may depend only on
the receiver's registers and the sender's registered valid and data, never on
another ready, so every unit can be evaluated in a fixed order: registered
outputs first, then grants, then the register updates.

Every port output is reset to zero and is a register output, except the
three readies ``bat_ready``, ``mmu_rsp_ready`` and ``mmu_inv_ready``. Each of
these is its ready flop ANDed with ``!rst``, because the flop is cleared only at
the first edge with ``rst`` high and would otherwise show 1 in the first reset
cycle. An output data register loads only with a new transfer, so every output
is defined in every cycle after reset and the testbench compares all of them
every cycle.

3 Pipeline
==========

The hit path takes eight cycles from the accept cycle to ``l2_req_valid``.

============ ====== =========================================================
Cycle        Stage  Work
============ ====== =========================================================
0            accept ``bat_data`` into the input register
1            DS     descriptor read, tracker slot
2, 3         AG     index x stride, then the 44-bit sum
4            GR     line and page groups, bank per group, bank split
5            XB     groups to banks, SRAM read issued
6            TC     SRAM data, tag compare, way select, hit data back
7            RS     hits to L2 output registers, misses to the miss queue
8                   ``l2_req_valid`` at the port
============ ====== =========================================================

Page groups are numbered in lane order of their lowest lane. A batch whose page
groups fall in distinct banks passes GR in one cycle. Where two or more groups
share a bank, GR sends the groups in lane order, at most one per bank per
cycle, and holds the stages before it.

4 Miss queue
============

A miss no longer holds RS. Every page group that misses in TC is written at
the end of RS into the miss queue, up to four groups a cycle, in lane order.
The critical loop takes at most one group a cycle from the queue head, so hits
of later batches pass queued misses and the hit bound holds whatever the miss
side is doing.

``batch_input`` keeps the queue from overflowing with a credit counter of
``MISS_QUEUE_DEPTH`` group credits. Accepting a batch takes four credits. When
the last part of a batch leaves RS, four less the number of groups it wrote
into the queue are returned. Every group that leaves the queue head returns one
credit, one cycle after it leaves. ``bat_ready`` is low while fewer than four
credits would be left after the accept of this cycle. The depth is chosen so
that a steady stream of hit batches, one per cycle, is never held.

A queue entry holds ctx (7), vpn (28), tracker slot (7), lane mask (4) and the
four 10-bit line offsets of the batch (only the lanes of the mask are used).

5 Unit interfaces
=================

5.1 Lookup pipeline to miss handler (RS)
----------------------------------------

=========================== ===== =============================================
Signal                      Width Meaning
=========================== ===== =============================================
``miss_push``               4     group k of this RS cycle is a miss (lane order)
``miss_ctx``                7     context of the batch
``miss_slot``               7     tracker slot of the batch
``miss_vpn[k]``             28    page of group k
``miss_lanes[k]``           4     lanes of group k
``miss_offsets``            40    line offset VA[15:6] of lane i at [10i+9:10i]
``miss_pop``                1     one group left the queue head (credit return)
=========================== ===== =============================================

All but ``miss_pop`` come from RS registers. ``miss_pop`` comes from a flop of
the miss handler.

5.2 Fill write into the TLB banks
---------------------------------

=========================== ===== =============================================
Signal                      Width Meaning
=========================== ===== =============================================
``fill_valid``              1     a TLB word is waiting to be written
``fill_bank``               2     VPN[1:0]
``fill_set``                7     VPN[8:2]
``fill_word``               64    {6'b0, valid, ctx[6:0], tag[18:0], perm[3:0], ppn[26:0]}
``fill_grant``              1     the word is written at the end of this cycle
=========================== ===== =============================================

The lookup side grants a fill only to a bank that no lookup reads and no clear
writes in this cycle. The way is chosen by ``tlb_replacement``: the way other
than the set's most recently used one. A hit in way *w* and a fill into way *w*
both make *w* the most recently used way of the set. Where both ways hit, way 0
is used.

5.3 Replay into the L2 output
-----------------------------

=========================== ===== =============================================
Signal                      Width Meaning
=========================== ===== =============================================
``rep_valid``               1     one parked record is offered
``rep_slot``                7     tracker slot
``rep_lanes``               4     lanes of the record
``rep_offsets``             40    line offsets, lane i at [10i+9:10i]
``rep_ppn``                 27    physical page of the entry
``rep_fault``               1     the lanes fault: no line request is sent
``rep_stale``               1     the translation predates an invalidate
``rep_ready``               1     the record is taken at the end of this cycle
=========================== ===== =============================================

Lanes of a record with equal offsets form one line request, sent on the L2 lane
of its lowest lane. A record is taken whole, when every L2 lane that it needs
is free after this cycle's hits. A faulting record is taken at once, unless
RS gives a fault mark in the same cycle, and only marks its lanes done with
the fault flag.

5.4 Invalidate
--------------

``tlb_clear`` accepts ``mmu_inv_valid`` when no clear runs and no invalidate
is pending. With the accept in cycle n, it raises ``inv_mark`` with
``inv_ctx`` in cycle n+1, both from flops, because the port enters flops only.
The miss handler then marks stale every entry of that ctx that is walking,
ready or replaying at the start of cycle n+1. These are the entries whose walk
the MMU took in cycle n or before. A walk taken in cycle n counts as walking
here, because the registered handshake names its entry in cycle n+1
(section 10.4). A walk taken in cycle n+1 or later is not marked, and an entry
still queued is not marked either, because its walk leaves after the
invalidate and returns the new translation. ``stale_any`` from the miss
handler is high while any stale entry or stale buffered record remains.

5.5 Counters
------------

The units pulse these event inputs of ``register_file``, one cycle after the
event, from flops.

===================== ===== =========================================================
Signal                Width Event
===================== ===== =========================================================
``event_batch``       1     a batch was accepted
``event_hit_lanes``   3     lanes translated by a TLB hit
``event_miss_groups`` 3     groups written into the miss queue
``event_walk``        1     a walk request was taken by the MMU
``event_fault_lanes`` 3     lanes given a fault mark (``fault_hit`` or ``fault_rep``)
``event_replay``      1     a parked record was taken by the L2 output
``event_rsp_drop``    1     a walk response named no walking entry (a free,
                            queued or answered entry, or an id of
                            ``MISS_ENTRIES`` or more) and was dropped
``event_inv``         1     ``mmu_inv_done`` pulsed
===================== ===== =========================================================

5.6 Descriptors and status
--------------------------

``register_file`` keeps the staging register and commits a whole descriptor to
``stream_table`` in one cycle. ``stream_table`` stores committed descriptors
only, and its read port is combinational from its registers.

=========================== ===== =============================================
Signal                      Width Meaning
=========================== ===== =============================================
``desc_commit``             1     write the descriptor below into the table
``desc_stream``             4     stream number
``desc_base``               44    base address
``desc_stride``             12    stride in bytes
``desc_offset``             12    offset in bytes
``desc_ctx``                7     context
``desc_enable``             1     the stream is enabled
``desc_read_stream``        4     stream whose committed words are read
``desc_read_base`` etc.           the committed fields of that stream
``clear_busy``              1     the TLB clear after reset or an invalidate runs
``inv_busy``                1     an invalidate is accepted and not yet done
=========================== ===== =============================================

``desc_commit`` and its fields come from flops of ``register_file``. A batch
in DS in cycle n uses the table as it stands in cycle n, so a commit at the end
of cycle n - 1 is seen by that batch.

5.7 Model composition
---------------------

The reference model (``model/``) mirrors these units. Each unit class has
``regs()``, which returns the values that come from its flops in the current
cycle, ``comb(ins)``, which returns its grants and readies from its own state
and the other units' ``regs()``, and ``clock(ins)``, which advances it one
cycle given every unit's ``regs()`` and ``comb()`` values and this cycle's port
inputs. The top model calls ``regs`` on every unit, then ``comb``, then
``clock``. ``register_model`` has the same three calls for each of its two
clock domains, and a domain's first synchronizer stage reads the other
domain's flops as they stand when its edge is applied.

The top model ``VtlbModel(b_stepping=False, miss_entries=12)`` offers
``core_outputs()``, ``core_edge(inputs)``, ``reg_outputs()`` and
``reg_edge(inputs)``. Inputs and outputs are dicts keyed by port name, and an
input that is left out reads zero. Outputs are the port values during the
current cycle, and an edge applies the inputs driven during the current cycle
and moves to the next one. The environment calls the edges of both clocks in
time order. ``core_values(inputs)`` returns every internal net of the current
cycle, keyed by signal name, for checkers. The units also take and return
dicts, keyed by the signal names of this section and the port names.

5.8 Batch tracker
-----------------

``batch_tracker`` holds 128 slots, allocated in arrival order, so the slot is
the count of accepted batches modulo 128. A batch takes its slot in DS.

=========================== ===== =============================================
Signal                      Width Meaning
=========================== ===== =============================================
``track_alloc``             1     a batch is in DS for the first time
``track_batch``             15    its batch number
``track_lanes``             4     its valid lanes
``track_slot``              7     the slot that the next allocation takes
``track_free``              8     free slots in this cycle (from a flop);
                                  ``batch_input`` counts its own batches not yet
                                  allocated against it
``done_valid``              4     L2 lane i sent a request (valid and ready)
``done_slot[i]``            7     slot of that request
``done_lanes[i]``           4     lanes that it covers
``fault_hit_valid``         1     lanes of a batch fault in RS (hit without read
                                  permission, disabled stream)
``fault_hit_slot``          7
``fault_hit_lanes``         4
``fault_rep_valid``         1     lanes of a replayed record fault
``fault_rep_slot``          7
``fault_rep_lanes``         4
``rel_valid``, ``rel_data``       release port, from the tracker's output
                                  register and skid buffer
=========================== ===== =============================================

A slot is complete when every valid lane is done or faulted. The oldest slot is
released when it is complete, one release a cycle, with the fault flag set if
any lane faulted. A batch with no valid lane is complete at allocation. Done
and fault marks take effect at the end of the cycle in which they are given,
and the release register loads at the earliest one cycle later.

6 Register map
==============

Addresses are byte addresses of 32-bit words. Unmapped addresses read zero and
ignore writes.

========== ================= ==== ==============================================
Address    Name              Type Contents
========== ================= ==== ==============================================
0x0000     IDENT             RO   0x5654_0001
0x0004     STATUS            RO   [0] clear running, [1] invalidate pending
0x0100+16s DESC_BASE_LO[s]   RW   base[31:0] of stream s
0x0104+16s DESC_BASE_HI[s]   RW   base[43:32] in [11:0]
0x0108+16s DESC_SHAPE[s]     RW   stride[11:0] in [11:0], offset[11:0] in [27:16]
0x010C+16s DESC_CTRL[s]      RW   ctx[6:0] in [6:0], enable in [31]
0x0200+4i  COUNT[i]          RC   event counter i, 32 bits, a write clears it
========== ================= ==== ==============================================

Counters 0 to 7 count the events of 5.5 in that order. A write of a
descriptor's first three words goes into one staging register shared by all
streams. A write of DESC_CTRL[s] commits the staged words and the written
control word to stream s together. Reads return the committed values. A batch
whose stream is not enabled faults in every valid lane.

7 Register port and crossing
============================

The pins use a four-phase handshake on ``reg_clk``. The host raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` steady, the block
raises ``reg_ack`` with ``reg_rdata`` valid, the host lowers ``reg_req``, and
the block lowers ``reg_ack``. The request level crosses into ``clk`` through a
``sync_cell``, with address and data held and qualified by it. The core
performs the access once, raises its acknowledge level, and the level returns
through a ``sync_cell`` into ``reg_clk``. The core-side read-data hold has no
reset, and a core reset clears the core acknowledge only once the synchronized
request is low.

8 Test environment
==================

The testbench replays a trace that the reference model writes. Each run is a
folder ``tests/cases/RUN/`` holding these files, one line per cycle from
cycle 0, written by ``$readmemh``:

================= ===========================================================
File              Fields per line, most significant first
================= ===========================================================
``core_in.hex``   3'b0, rst_n, bat_valid, bat_data[127:0], rel_ready,
                  l2_req_ready[3:0], mmu_req_ready, mmu_rsp_valid,
                  mmu_rsp_data[39:0], mmu_inv_valid, mmu_inv_ctx[6:0]
``core_out.hex``  2'b0, bat_ready, rel_valid, rel_data[15:0],
                  l2_req_valid[3:0], l2_req_data[191:0], mmu_req_valid,
                  mmu_req_data[39:0], mmu_rsp_ready, mmu_inv_ready,
                  mmu_inv_done
``reg_in.hex``    1'b0, reg_rst_n, reg_req, reg_we, reg_addr[15:0],
                  reg_wdata[31:0]
``reg_out.hex``   3'b0, reg_ack, reg_rdata[31:0]
``meta.hex``      core cycles, reg cycles, fault threshold, then one word
                  per test option (see the test plan)
================= ===========================================================

Rising edges of ``clk`` fall at (k+1) x 1111 ps and those of ``reg_clk`` at
j x 5000 ps + 2500.5 ps, so that no two edges ever coincide. Input line k is
driven just after edge k and sampled at edge k+1. Output line k is the value
that the outputs hold during cycle k.

The MMU's page table is a function of ctx, vpn and the ctx's generation g,
which counts the invalidates of that ctx accepted (``mmu_inv_valid`` and
``mmu_inv_ready``) in cycles before the one in which the response is first
offered. The generation, and with it the response data, is fixed in that cycle
and does not change while the response waits for ``mmu_rsp_ready``. With
h = ((vpn ^ (ctx << 21) ^ (g << 12)) x 0x9E3779B1) mod 2^32, the translation is
ppn = h[31:5], and the walk faults with status 3 where h[3:0] is below the
run's fault threshold and h[4] is 1, or answers status 0 with perm 4'b0000
(read permission clear) where h[3:0] is below the threshold and h[4] is 0.
Otherwise the status is zero and perm is 4'b0001. Bit 0 of perm is read
permission, the only bit that the block reads.

9 Lookup decisions
==================

9.1 Stage holds
---------------

Every stage register loads at the end of the cycle in which its stage works.
Two hold signals stop the pipeline, and both are computed from registers
only. ``pipe_hold`` is high while RS holds a hit line request for an L2 lane
whose skid buffer is full, and it holds every stage from DS to RS. GR raises
a split while its batch has page groups left for a later cycle, and
``front_hold`` (``pipe_hold`` or a split) then holds DS, AG1, AG2 and the GR
batch. A held stage keeps its contents and no bubble is squeezed out.

XB reads a bank only in a cycle in which it is not held. TC keeps each bank's
result (hit, read permission and ppn) in a register from its first TC cycle
on, so a held lookup never reads the SRAM again and a fill may write the bank
meanwhile.

9.2 Batch input
---------------

Behind the port sits one skid buffer and the input register (DS). A batch
accepted in a cycle in which DS is held goes into the skid buffer. ``bat_ready``
for cycle n+1 is high when all of the following hold in cycle n: the clear
after reset is not running, no invalidate is accepted and none is draining or
scanning, at least four credits are left after the cycle's accept and returns,
the skid buffer is empty at the end of the cycle, and ``track_free`` exceeds
the allocation of the cycle plus the batches in the skid buffer and in DS that
are still without a slot. A batch that went through the skid buffer therefore
costs one cycle without ``bat_ready``.

A batch takes its tracker slot in its first DS cycle, even while DS is held,
and reads its descriptor in the cycle in which it leaves DS. A commit at the
end of that cycle is seen only by later batches.

9.3 Address lanes
-----------------

AG1 reduces the twelve partial products of index x stride and the offset, 13
rows, to a sum and a carry vector in five levels of 3:2 compressors. The
vectors are 36 bits wide, which is exact because index x stride + offset is
below 2^36. AG2 adds the base by one more 3:2 level and a 44-bit adder,
modulo 2^44. Each lane keeps its own stride register, and the offset and base
registers are shared.

9.4 Grouping and bank split
---------------------------

A lane takes part when its lane_valid bit is set and its stream is enabled.
Lanes with equal VA[43:6] form a line, and lanes with equal VA[43:16] a page
group, each led by its lowest lane. Group k is the group whose lowest lane is
k, so the groups of a batch are numbered in lane order with gaps. ``miss_push``
bit k, ``miss_vpn[k]`` and ``miss_lanes[k]`` belong to that group.

In each GR cycle every pending group is sent for which no lower pending group
uses the same bank. A batch that needs more cycles leaves GR in parts, and its
last part carries a flag. A batch of a disabled stream leaves as one part
without groups, reads no bank, and faults its valid lanes in RS by
``fault_hit``. A batch without valid lanes passes the pipeline in the same way
and returns its four credits.

9.5 TLB banks and replacement
-----------------------------

A way hits when its word is valid and its ctx and tag equal the lookup's.
Where both ways hit, way 0 is used. A hit with perm[0] clear faults its lanes
in RS and sends no line request.

``fill_grant`` is high when a fill is offered, XB holds no lookup for its bank
(read in the cycle or held), and neither the clear after reset nor an
invalidate scan runs. Fills are granted while an invalidate drains or waits.

The replacement bits reset to way 0, so the first fill into a set writes way 1.
A fill makes its way the most recent one at the end of its grant cycle. A hit
does so one cycle after its first TC cycle, from registers in ``tlb_bank``,
whether or not TC is held. Where a fill and a hit update the same set in the
same cycle, the fill's way is kept.

Every bank reads its own replacement bit at ``fill_set``, and the SRAM address
does not depend on the grant or the way. This keeps the 512 replacement bits
off the path from the miss handler's fill registers to the SRAM pins.

9.6 RS and miss-queue credits
-----------------------------

Misses, hit faults and the hit-lane count of a part are given in its first RS
cycle only, from RS registers, even when RS is then held by a full L2 lane.
The hit lanes of ``event_hit_lanes`` are the lanes of page groups that hit,
with or without read permission. When the last part of a batch leaves RS, the
batch returns four credits less the groups that it wrote into the miss queue.

A batch accepted in cycle 0 returns its credits at the end of cycle 7, so at
one batch a cycle seven batches hold 28 credits and the next accept needs
four more. ``MISS_QUEUE_DEPTH`` is therefore 32. The model gives 3.5
translations a cycle in the sustained workload at 31 credits and 4.0 at 32.

9.7 L2 output
-------------

Each L2 lane has an output register and a one-entry skid buffer. A lane takes
a new request while its skid buffer is empty, and the incoming
``l2_req_ready`` reaches only the lane's registers. A hit line request goes on
the lane of its lowest lane.

A lane is free for a replay when its skid buffer is empty and RS holds no hit
request for it, whether or not RS leaves in the cycle. ``rep_ready`` is high
for a record without a fault when every lane that the record needs is free.
A faulting record is taken in any cycle in which RS gives no fault mark, and
its lanes are given to the tracker as ``fault_rep`` in the same cycle, so at
most four lanes fault in a cycle.

The done marks (``done_valid``, ``done_slot``, ``done_lanes``) come from flops
and are given in the cycle after the handshake on the lane.
``event_fault_lanes`` counts, one cycle later, the lanes of the cycle's
``fault_hit`` or ``fault_rep`` mark.

9.8 Invalidate and the clear after reset
----------------------------------------

``tlb_clear`` has the states listed below.

=========== ====================================================================
State       Work
=========== ====================================================================
reset clear writes zero to both ways of set s in every bank in the cycle
            s + 1 after the last reset cycle, for s = 0 to 127
idle        ``mmu_inv_ready`` high, an accept moves to drain, and the marks
            follow in the next cycle (section 5.4)
drain       waits for the first cycle in which the skid buffer, DS, AG1, AG2,
            GR and XB are empty, and the scan starts in the next cycle
scan        reads set s of all eight SRAMs, then in the next cycle writes zero
            to each way whose word is valid with the invalidated ctx, 256
            cycles in all
wait        pulses ``mmu_inv_done`` in the cycle after one in which no tagged
            request is left and ``stale_any`` is low, and returns to idle,
            so ``mmu_inv_ready`` rises with the pulse
=========== ====================================================================

A request is tagged when it carries a translation from before the accept. In
the ``inv_mark`` cycle every request in TC, RS, the L2 output registers and the
skid buffers is tagged, lookups that enter TC while the invalidate drains are
tagged, and a replay is tagged when ``rep_stale`` is set. ``bat_ready`` is low
from the cycle after the accept to the cycle after the last scan cycle.

``inv_owed`` is set at the edge of an accept and cleared at the edge at which a
done is decided. A core reset clears every other flop of ``tlb_clear`` but
keeps ``inv_owed``. In the first cycle of idle after the clear, ``inv_owed``
decides the done of the invalidate that the reset caught, so ``mmu_inv_done``
and ``mmu_inv_ready`` rise together in the next cycle. A cycle in which ``rst``
and ``reg_rst_core`` are both high, as at power-up, clears ``inv_owed``, so no
done follows a reset of both domains.

``reset_clear`` is high from reset until the write of set 127, and
``clear_busy`` is high while it or an invalidate scan runs. ``inv_busy`` is high
from the cycle after an accept until ``mmu_inv_done`` has pulsed. The miss
handler holds ``mmu_rsp_ready`` low in every cycle that follows one with
``clear_busy`` high and ``inv_busy`` low. With the last reset cycle numbered
0, the clear writes in cycles 1 to 128, and ``bat_ready``, ``mmu_inv_ready``
and ``mmu_rsp_ready`` can rise first in cycle 130.

9.9 Reset and unreset registers
-------------------------------

Valid flags, states, credits, port outputs and every register that no valid
flag qualifies are reset. Data registers that are read only under a
valid flag have no reset. These are the batch words of the skid buffer and
DS, the descriptor fields of AG1 and AG2, the lane arithmetic, the data fields
of XB, TC and RS, the lookup and hold registers of the banks, the L2 skid
data and the done slots and lanes. An SRAM access in the cycle in which the
core reset is first seen is harmless, because the clear after reset rewrites
every word.

9.10 Model
----------

``model/lookup_model.py`` holds one class per unit with ``regs()``,
``comb(ins)`` and ``clock(ins)``, and ``LookupModel`` evaluates them in the
order of section 5.7. ``VtlbModel`` composes it with the miss handler, the
batch tracker and the register model.

9.11 Results
------------

The figures below were measured by the testbench on the whole RTL against the
model's traces of the sustained workload.

=============================== ======== =========
Figure                          Limit    Measured
=============================== ======== =========
``hit_latency_cycles``          10       8
``hit_translations_per_cycle``  4        4.000
=============================== ======== =========

10 Miss-path decisions
======================

``miss_handler`` groups ``miss_queue``, ``miss_table``, ``park_store``,
``walk_port`` and ``replay_engine``. Its parameters are given below.

==================== ======= ===============================================
Parameter            Default Rule
==================== ======= ===============================================
``MISS_ENTRIES``     12      12 to 24, entry ids are 5 bits
``MISS_QUEUE_DEPTH`` 32      equal to the credits of ``batch_input``
==================== ======= ===============================================

Besides the signals of section 5, the miss handler reads ``clear_busy`` and
``inv_busy`` and drives ``event_miss_groups``, ``event_walk``,
``event_replay`` and ``event_rsp_drop``.

10.1 Queue and head register
----------------------------

The queue ends in a head register, and the loop works only on the group in
that register. The head register loads at the end of every cycle in which it
is empty or its group is taken. It loads the oldest queued group, or, with the
queue empty, the lowest group pushed in that cycle. A miss that meets an empty
queue in RS cycle n is therefore seen by the loop in cycle n+1. Queue and head
register together hold ``MISS_QUEUE_DEPTH`` groups. ``miss_pop`` is high in
cycle n+1 for a group taken in cycle n.

10.2 Loop
---------

The loop compares the head group with every entry that is not free, using the
table as registered at the start of the cycle. An entry allocated in the
previous cycle is matched, and one freed at the end of the previous cycle is
not. A page has at most one entry that is not free, so at most one entry
matches. The outcomes are listed below.

=================== ===================================== ==================
Head group          Condition                             Outcome
=================== ===================================== ==================
matches, stale      none                                  held
matches             at least one free slot                appended
matches             no free slot                          held
no match            a free entry and at least two free    allocated
                    slots
no match            otherwise                             held
=================== ===================================== ==================

An append writes the record into the entry's reserved tail slot, with the new
slot as its next pointer, and the new slot becomes the tail. An allocation
takes the lowest free entry, which becomes queued with the first slot as head
and the second as tail, writes the record into the head slot and queues a
walk. A held group is tried again in the next cycle against the table of that
cycle. The loop writes at most one record a cycle and its write always wins
its SRAM, so it never waits for a port. In the B stepping an allocation also
waits while fewer slots are free than the reserve register.

10.3 Parked slots
-----------------

Slots are chosen from the free maps as registered at the start of the cycle.
The first slot is the lowest free row of the SRAM with more free slots (SRAM 0
on a tie). The second slot is the lowest free row of the other SRAM, or the
highest free row of the same SRAM when the other one has none. An append takes
the first slot as its new tail. A record's slot is freed in the cycle in which
``rep_valid`` and ``rep_ready`` are high, and an entry's reserved tail when
the entry frees. A freed slot can be taken in the next cycle.

The record is written one cycle after the loop's decision, from a register. A
parked record is stored as follows, with bits 63 to 60 written as zero.

============ =========== ====================================================
Bits         Field       Contents
============ =========== ====================================================
59:51        next        slot of the next record or the entry's tail
50:44        slot        tracker slot
43:40        lanes       lanes of the group
39:0         offsets     ``miss_offsets`` of the batch as pushed
============ =========== ====================================================

10.4 Walks
----------

Walks leave in allocation order. ``mmu_req_valid`` and ``mmu_req_data`` load
when the port register is empty or taken, and an allocation in cycle n can be
at the port in cycle n+1. A skid register between the walk queue and the port
register keeps ``mmu_req_ready`` away from the queue and changes no port
timing. The handshake is registered, and the entry is walking from the end of
the cycle after the handshake.

A response is taken when ``mmu_rsp_valid`` and ``mmu_rsp_ready`` are high and
is applied in the next cycle. It fills its entry when the entry is walking or
its handshake was in the cycle of the response, so the MMU may answer in the
cycle in which it takes the request. Any other response is dropped and pulses
``event_rsp_drop``. ``mmu_rsp_ready`` is low in reset and in each cycle after
one with ``clear_busy`` high and ``inv_busy`` low.

A walk request taken in the cycle of an invalidate accept counts as sent
before the invalidate. Its entry is still queued in the ``inv_mark`` cycle,
but the registered handshake names it, so it is marked stale (section 10.7).
The MMU may answer such a walk from its table before or after the invalidate,
because the fill of a stale entry is not installed and replays only records
appended up to the ``inv_mark`` cycle.

10.5 TLB fill
-------------

An entry is filled when its response is applied. A status of zero, with the
entry not stale, leaves the TLB write pending, and every other case counts as
written at once. The fill register offers the oldest entry with a pending
write, and it reloads in a cycle in which it is empty, granted, or its entry
is marked stale. An entry marked while offered is withdrawn unless it is
granted in that cycle, and a stale entry is never loaded.

10.6 Replay
-----------

The engine replays one entry at a time. When it is idle, or in the cycle in
which it frees its entry, it picks the oldest filled entry that no replay has
started. It reads one record a cycle, at the engine's pointer or at the next
pointer of the record read in the previous cycle. A read is issued when that
slot is not the entry's tail, the buffer and the read in flight hold at most
two records, and the SRAM is not written in the cycle. The read data go into a
three-record buffer whose head drives ``rep_*``.

A record takes ``rep_ppn`` from its entry when it is read. ``rep_fault`` is set
when the status is not zero or perm[0] is clear, and ``rep_stale`` when the
entry is stale or ``inv_mark`` is high in the read-data cycle. ``inv_mark``
also marks every record already in the buffer.

The engine frees its entry in a cycle with no read in flight, the pointer at
the tail, the TLB write done and no append to that entry. The reserved tail
slot is freed with it. A group appended in the cycle in which the replay
reaches the tail is replayed by the same entry, and records still in the
buffer after their entry frees keep their own fields.

10.7 Invalidate
---------------

On ``inv_mark`` every entry of ``inv_ctx`` that is walking, filled or named by
the registered handshake is marked stale at the end of the cycle. A queued
entry is left alone. The loop reads the stale flag from its register, so a
group can still append in the ``inv_mark`` cycle. That record is replayed with
``rep_stale`` set, and from the next cycle on the entry takes no append.
``stale_any`` is high in cycle n+1 when in cycle n any entry that is not free
is stale or any record in the replay buffer is stale.

10.8 Loop restructuring
-----------------------

The compare of the head group with the table is made one cycle early. In each
cycle the group that will enter the head register (the oldest queued group, or
the first group pushed) is compared with every entry, and the result is
registered. When the head is held, the corrected match of the cycle is
registered instead. In the loop cycle only two corrections remain, both from
registers: the entry allocated in the previous cycle uses the registered
compare of the new head with the previous head, and entries freed since are
masked by a registered busy bit. Fills and stale marks do not change which
entry matches. The engine's free takes the append test of its own entry from
the same registered bits, and the active entry's tail is kept in a register,
so neither waits for the loop's OR trees. Counts and the replay buffer are
formed for every outcome of the loop and of ``rep_ready``, which then select
one.

Placed at 16 entries with ideal clocks, the loop paths have +100.0 ps of
slack at a depth of 18 to 20 cells, and they hold the worst slack of the
block (*MALUKU-VTLB placement run record*, section 3). The figures, and what
is not yet measured, are in *MALUKU-VTLB loop restructuring*.

10.9 Model
----------

``MissHandlerModel(miss_entries=12, queue_depth=32, b_stepping=False)`` keeps
``regs()``, ``comb(ins)`` and ``clock(ins)``. ``comb`` returns nothing, because
no output of the miss handler is combinational. ``clock`` reads ``rst`` and the
inputs of section 5 by name, with ``miss_vpn`` and ``miss_lanes`` as lists of
four values. With ``b_stepping`` set it also reads ``park_reserve`` (32 when
absent).

11 Register and tracker decisions
=================================

11.1 Register crossing
----------------------

Every ``reg_*`` input enters a boundary flop in ``register_port``. The flops of
``reg_we``, ``reg_addr`` and ``reg_wdata`` load only while the port is idle, so
they hold the request words that cross into ``clk``, and they have no reset.
The request level (``req_level``) rises in the cycle after the boundary flop of
``reg_req`` is high, provided the port is idle and the returning acknowledge is
low. It falls in the cycle in which the synchronized acknowledge is seen, and
``reg_ack`` rises at the same edge with ``reg_rdata`` loaded from the core's
read-data hold. ``reg_ack`` falls once the boundary flop of ``reg_req`` and the
synchronized acknowledge are both low.

In ``clk`` the level passes ``u_req_sync``. In the first cycle in which the
synchronized level is high, no earlier access is in progress and the core is
out of its start-up wait (11.3), the request words are copied into core flops.
Batch, walk and invalidate traffic never hold an access. The access is performed
in the following cycle (the access cycle), and the core acknowledge level
(``ack_level``) and the read-data hold (``ack_rdata``) load at its end. The
acknowledge falls in the cycle after the synchronized level is seen low. Only
the two levels cross through synchronizers. The request words are taken under
the synchronized request, and ``reg_rdata`` under the synchronized acknowledge.
Both are steady for at least two ``clk`` periods before they are sampled, so a
maximum delay of one ``clk`` period on these data paths is sufficient.

The table below gives the timing of one access under any traffic. Line numbers
are those of ``reg_in.hex`` and ``reg_out.hex`` (section 8), and K is the first
``clk`` edge after ``reg_clk`` edge j+2.

================================================ =============================
Event                                            Time
================================================ =============================
Host raises ``reg_req`` with the request words   ``reg_in`` line j
``req_level`` high                               from ``reg_clk`` edge j+2
Request words copied into the core               ``clk`` edge K+2
Access cycle                                     ``clk`` cycle K+2
``ack_level`` high                               from ``clk`` edge K+3
``reg_ack`` high, ``reg_rdata`` valid            ``reg_out`` line j+5
Host lowers ``reg_req``                          ``reg_in`` line m >= j+5
``reg_ack`` low                                  ``reg_out`` line max(m+2, j+8)
================================================ =============================

Three ``clk`` periods are shorter than one ``reg_clk`` period, so the
acknowledge line does not depend on the phase of the two clocks. A host that
raises ``reg_req`` in the line in which it sees ``reg_ack`` low and lowers it in
the line in which it sees ``reg_ack`` high completes one access every eight
``reg_clk`` cycles. The host must raise ``reg_req`` only while ``reg_ack`` is
low.

11.2 Register accesses
----------------------

All 16 address bits are decoded, and an address with bits [1:0] not zero is
unmapped. The rules below refer to the access cycle C (C = K+2 with no earlier
access in progress).

* A read returns the register as it stands in cycle C. STATUS returns
  ``clear_busy`` and ``inv_busy`` of cycle C, and COUNT[i] includes every event
  pulse up to cycle C-1.
* A write to COUNT[i] sets the counter to the event pulse of cycle C, so no
  event is lost. Counters wrap at 2^32.
* A write to DESC_BASE_LO, DESC_BASE_HI or DESC_SHAPE of any stream loads the
  shared staging register at the end of cycle C. A write to DESC_CTRL[s] raises
  ``desc_commit`` in cycle C+1 with the staged words, the stream and the written
  control word, so a batch in DS in cycle C+2 or later uses the new descriptor.
* Writes to IDENT, STATUS and unmapped addresses are acknowledged and ignored.
  Address 0x0008 stays unmapped in the base revision.
* A write returns ``reg_rdata`` = 0. ``reg_rdata`` keeps the value of the last
  acknowledged access until the next acknowledge.

11.3 Resets of one domain
-------------------------

Each reset pin passes a two-flop synchronizer. With the pin low from line j to
line m-1, the domain is in reset (``rst`` or ``reg_rst`` high) from cycle j+2
to cycle m+1, and its flops are cleared from edge j+3 on. In a core reset
the three readies, gated by ``rst``, are low from cycle j+2 and the other core
outputs from cycle j+3.

A core reset clears the capture, the counters, the staging register and
``desc_commit``, and starts the start-up wait. It clears ``ack_level`` only in
a cycle in which the synchronized request is low, and the read-data hold has no
reset. After the reset no request is captured until the cycle after the first
cycle in which ``clear_busy`` is low. ``tlb_clear`` must therefore hold
``clear_busy`` high from the first cycle after ``rst`` falls until the scan
after reset ends. If ``clear_busy`` is first low in cycle X, a waiting request
is captured at edge X+2 at the earliest. An invalidate scan later on does not
hold accesses, so STATUS[0] can read 1.

A register-domain reset clears ``req_level``, ``reg_ack`` and ``reg_rdata``,
so ``reg_ack`` is low from ``reg_out`` line j+3. The held request words keep
their value. No request level is raised in the first two cycles after the
reset, so that an acknowledge of a level dropped by the reset has fallen before
a new request looks for one. An access raised on line m or later with
``reg_ack`` low is acknowledged on line m+8 at the earliest. ``reg_rst_n`` must
be low for at least two ``reg_clk`` cycles, because with a single cycle an
acknowledge from before the reset can reach the pins after the host has raised
a new request.

The table below gives what the host sees when one domain alone is reset, by the
phase that the access has reached in the last cycle before the reset acts.

============================== ======================================= =======================================
Phase of the access            Core reset alone                        Register-domain reset alone
============================== ======================================= =======================================
No access                      The next access waits for the end of    The next access is acknowledged on
                               the reset and of the clear.             line m+8 at the earliest.
Level raised, not yet copied   The access waits and is performed after The core performs the access if it
                               the clear, on the reset values.         sees the level out of reset and
                                                                       start-up. The host sees no
                                                                       acknowledge.
Copied, access cycle cut       The access is performed once, after the The access is performed. The host sees
                               clear.                                  no acknowledge.
Performed, not yet at the pins The access completes with the data read The host sees no acknowledge. The core
                               before the reset. A write took effect   acknowledge falls once the dropped
                               before the reset.                       level is seen low.
``reg_ack`` high               The access completes normally.          ``reg_ack`` and ``reg_rdata`` are
                                                                       cleared.
============================== ======================================= =======================================

11.4 Batch tracker
------------------

Each slot holds its pending lanes (the valid lanes not yet done or faulted, 4
bits), its batch number (15 bits) and its fault flag. The 128 slots take 2,560
flops, without reset, because a slot is read only between its allocation and
its release. The pending lanes and fault flags are clock-gated in groups of
eight slots, and each batch number by a gate of its own that opens on
allocation. Allocation loads the pending lanes from ``track_lanes`` and clears
the fault flag. A done or fault mark clears its lanes from the pending lanes,
and a fault mark also sets the fault flag. A mark on a lane that is no longer
pending changes nothing.

The head slot is judged on its registered state. It enters the release output
register, or the skid buffer while ``rel_valid`` is held by ``rel_ready`` low,
at the end of the first cycle in which it is complete and the skid buffer is
empty. Marks that complete the head slot in cycle n therefore give
``rel_valid`` in cycle n+2 at the earliest, and so does a batch with no valid
lane allocated in cycle n. With ``rel_ready`` high one batch is released every
cycle. ``rel_data`` keeps the last release until the next one is loaded.

``track_slot`` is the slot of the next allocation (reset 0). ``track_free``
(reset 128) falls by one in the cycle after an allocation and rises by one in
the cycle after a slot leaves for the output register or the skid buffer. A
slot can thus be allocated again while its release still waits at the port.
Allocation with ``track_free`` at zero is an error and is asserted in the RTL.

11.5 Model calls
----------------

``RegisterModel`` has ``reg_regs()``, ``reg_comb(ins)`` and
``reg_clock(ins)`` for ``reg_clk``, and ``core_regs()``, ``core_comb(ins)`` and
``core_clock(ins)`` for ``clk``. ``reg_clock`` reads ``reg_rst`` and the
``reg_*`` inputs. ``core_clock`` reads ``rst``, ``clear_busy``, ``inv_busy``,
the ``event_*`` inputs and the ``desc_read_*`` fields. ``BatchTrackerModel``
has ``regs()``, ``comb(ins)`` and ``clock(ins)``. Its ``done_slot`` and
``done_lanes`` may be lists of four values or packed words (lane i at bit 7i
and 4i).

12 B stepping
=============

The B stepping ``maluku_vtlb_b`` adds one register and one allocation rule.
Its RTL is the base RTL with the patch in ``eco/`` applied to a copy, and the
base sources stay as they are. Everything in sections 1 to 11 holds for both
revisions unless stated below.

12.1 Parked-slot reserve
------------------------

The register is listed below. It belongs to the core domain, like every other
register.

========== ================= ==== ===== ==========================================
Address    Name              Type Reset Contents
========== ================= ==== ===== ==========================================
0x0008     PARK_RESERVE      RW   32    [8:0] free parked slots kept back from
                                        allocation, [31:9] read zero
========== ================= ==== ===== ==========================================

A write of PARK_RESERVE in access cycle C loads bits [8:0] of the written word
at the end of cycle C, so the loop uses the new value from cycle C+1. A read
returns the value of cycle C. A core reset sets the register to 32, and a
register-domain reset leaves it alone. In the base revision 0x0008 stays
unmapped, so a read returns zero and a write is ignored. IDENT is the same in
both revisions. Software can tell them apart by reading 0x0008 after a core
reset, which gives 0 in the base revision and 32 in the B stepping.

``register_file`` drives the register to the miss handler as ``park_reserve``
(9 bits, from a flop), and ``miss_handler`` passes it on to ``miss_table``.
The nine flops are plain flops on the ungated ``clk``, without a clock gate of
their own, so the layout change adds no clock leaf and the flops join existing
scan chains.

12.2 Allocation rule
--------------------

A head group that matches no entry is allocated only when a free entry exists,
at least two slots are free and at least PARK_RESERVE slots are free. The free
count is the one registered at the start of the cycle (section 10.3). Appends
are unchanged, so groups of pages that already have an entry keep using the
reserved slots. A group held by the rule is tried again in the next cycle, and
the groups queued behind it wait as they do behind any held head.

Values from 0 to 2 give the base behaviour. No value can hold the loop for
good. Once every entry is free and the replay buffer is empty, all 512 slots
are free, which meets any 9-bit value. A value close to 512 lets only one
entry hold slots at a time, so walks leave one after another. The registers
run of the test plan writes all ones to 0x0008 and, on the B stepping, takes
about four times as many cycles as on the base revision for that reason.

12.3 Model
----------

``VtlbModel(b_stepping=True)`` builds ``RegisterModel(b_stepping=True)``,
which holds PARK_RESERVE and adds ``park_reserve`` to its ``core_regs()``.
``MissHandlerModel`` reads that value in ``clock``. With ``b_stepping`` off the
register model maps nothing at 0x0008 and the base traces are unchanged.
