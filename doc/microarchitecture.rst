.. ===========================================================================
.. microarchitecture.rst: unit interfaces and cycle rules
.. ===========================================================================

==========================================
MALUKU-VTLB microarchitecture and contracts
==========================================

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
active-high ``rst`` or ``reg_rst``. Clocks run during reset.

Cycle *k* of a clock is the interval between its rising edges *k* and *k+1*.
A register written at edge *k+1* holds its new value during cycle *k+1*. A
signal "from a flop" is a register output. A ready or grant may depend only on
the receiver's registers and the sender's registered valid and data, never on
another ready, so every unit can be evaluated in a fixed order: registered
outputs first, then grants, then the register updates.

Every port output is a register output and is reset to zero, and an output
data register loads only with a new transfer, so every output is defined in
every cycle after reset and the testbench compares all of them every cycle.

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
is free after this cycle's hits. A faulting record is taken at once and only
marks its lanes done with the fault flag.

5.4 Invalidate
--------------

``tlb_clear`` accepts ``mmu_inv_valid`` when no clear runs. In the accept
cycle it raises ``inv_mark`` with ``inv_ctx``. The miss handler then marks stale
every entry of that ctx whose walk request has already been sent (walking,
ready or replaying). An entry still queued at acceptance is not marked, because
its walk leaves after the invalidate and returns the new translation.
``stale_any`` from the miss handler is high while any stale entry remains.

5.5 Counters
------------

The units pulse these event inputs of ``register_file``, one cycle after the
event, from flops.

==================== ===== ===================================================
Signal               Width Event
==================== ===== ===================================================
``event_batch``      1     a batch was accepted
``event_hit_lanes``  3     lanes translated by a TLB hit
``event_miss_groups`` 3    groups written into the miss queue
``event_walk``       1     a walk request was taken by the MMU
``event_fault_lanes`` 3    lanes released as faults in this cycle
``event_replay``     1     a parked record was taken by the L2 output
``event_rsp_drop``   1     a walk response named a free entry
``event_inv``        1     ``mmu_inv_done`` pulsed
==================== ===== ===================================================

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

The top model ``VtlbModel(b_stepping=False)`` offers ``core_outputs()``,
``core_edge(inputs)``, ``reg_outputs()`` and ``reg_edge(inputs)``. Outputs are
the port values during the current cycle, and an edge applies the inputs driven
during the current cycle and moves to the next one. The environment calls the
edges of both clocks in time order.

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
``mmu_inv_ready``) before the cycle in which a response is given. With
h = ((vpn ^ (ctx << 21) ^ (g << 12)) x 0x9E3779B1) mod 2^32, the translation is
ppn = h[31:5], and the walk faults with status 3 where h[3:0] is below the
run's fault threshold and h[4] is 1, or answers status 0 with perm 4'b0000
(read permission clear) where h[3:0] is below the threshold and h[4] is 0.
Otherwise the status is zero and perm is 4'b0001. Bit 0 of perm is read
permission, the only bit that the block reads.
