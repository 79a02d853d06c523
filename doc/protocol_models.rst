.. ===========================================================================
.. protocol_models.rst: Murphi models of the miss handler
.. ===========================================================================

=====================================
MALUKU-VTLB protocol model results
=====================================

1 Models
========

The miss handler is checked by two explicit-state models written in Murphi
and run with rumur before the miss-table RTL is written. The message model
(``model/walk_protocol.m``) follows walks, fills, replays and invalidates
between the block and the MMU, one message at a time, in any interleaving.
The loop model (``model/rs_loop.m``) steps the RS loop one clock cycle at a
time with its tables, and every input of a cycle (queue push, walk take, walk
response, L2 take, fill grant, invalidate mark) is chosen freely.

Both models are built and run by one command, which fails on any violated
assertion or invariant, on a deadlock and on a run longer than five minutes::

    bash model/run_murphi.sh          # the models must pass
    bash model/run_murphi.sh seeded   # every seeded fault must be caught

The verifier's C is compiled with ``-O2 -mcx16`` and runs on four threads.
Work files and logs go to ``build/murphi/``. The command is called by
``make model`` and is not part of CI.

2 Message model
===============

2.1 Behaviour
-------------

A batch is accepted into the tracker, looked up, and either hits (the request
waits between XB and the L2 output) or misses into the miss queue. The queue
head appends to the entry of its page or allocates a free entry. A queued
entry offers its walk on the walk port, and the MMU takes it and answers any
outstanding walk in any order, with status 0 or a fault. A fill makes the
entry ready, its TLB write follows on a separate grant, and each parked record
is replayed into the L2 output lane or, on a fault, completed without a
request. The lane is an output register followed by a skid buffer. The head
batch is released once complete.

The MMU sends invalidates at any time, one at a time. Two MMUs are explored
from reset: one that goes on taking walks, and one that takes no new walk from
sending an invalidate until it sees ``mmu_inv_done``, while still answering
the walks that it has taken.

A message that the receiver's state does not expect fails an assertion: a
walk request from an entry that is not queued, a response to an entry that is
not walking or for another page, a replay of a record not parked on that
entry, an L2 take with no request, a done pulse with no invalidate, and a
release of an incomplete or out-of-order batch.

2.2 Properties
--------------

The table below lists what the message model checks.

============================ =================================================
Property                     Check
============================ =================================================
No double walk               an MMU take never finds another outstanding walk
                             on the same ctx and page, and at most one live
                             entry exists per ctx and page
Replay exactly once          every parked record is listed on its entry, every
                             listed record is parked, a replay finds its record
                             parked, and no record is left when an entry frees
Invalidate                   at ``mmu_inv_done`` no translation older than the
                             invalidate remains in the TLB, an outstanding walk,
                             a filled entry or a request between XB and L2
Release order                released batch numbers follow arrival numbers
Deadlock                     once traffic stops, every path ends drained
============================ =================================================

Translations carry a ghost age. Acceptance of an invalidate makes every
translation of its ctx old, including one inside a walk that the MMU has
already taken, because such a walk may have read the table before the
change. The done check is therefore stronger than "no old translation reaches
L2 after done": no old translation may be left anywhere that a request could
still reach.

Deadlock is checked by a rule that stops traffic for good (no new batch and
no new invalidate). Every other rule changes the state and no sequence of
them repeats once traffic has stopped, so a state with no enabled rule is a
deadlock unless the block is drained. MMU answers and L2 takes are then
needed, and are always enabled, so every path after traffic stops must drain.

2.3 Sizes
---------

The model runs at two sizes that each give two translation keys. The table
below gives them.

======================= =================== =========================
Size                    ``walk_protocol``   ``walk_protocol_pages``
======================= =================== =========================
MMT entries             2                   2
tracker slots           3                   3
contexts x pages        2 x 1               1 x 2
L2 lane depth           2 (register, skid)  2 (register, skid)
miss queue              3                   3
======================= =================== =========================

2.4 Left out
------------

The model leaves out the following, each for state count or because it does
not change the messages:

* batches on two pages (each batch has one page group; the tracker still
  completes batches out of order),
* the TLB sets, ways and replacement (one TLB word per ctx and page, never
  evicted),
* the read-permission fault of a status-0 walk (it installs and faults like a
  status-0 walk that faults its lanes),
* L2 lanes other than one, and the credit counter of the miss queue,
* core reset and the dropping of responses that name a free entry,
* starvation under endless traffic (for example replays held forever by hits),
  since only the drain after traffic stops is checked.

3 Loop model
============

3.1 Behaviour
-------------

The state holds the miss queue (depth 2), the MMT entries (state, page,
stale flag, head and reserved tail slot, pending TLB write), the age matrix,
the parked store with next pointers in two single-port SRAMs (slot s in SRAM
s[0]), the free map and the replay engine. Every decision of a cycle is made
from the registered state and applied at the clock edge:

1. RS matches the queue head against every live entry. It appends to a live
   entry that is not stale, writing the record into the reserved tail and
   reserving a new tail, or allocates a free entry with two slots. It holds
   the group when the entry is stale, when no entry or slot is free, or when
   the needed SRAM is read by the replay engine in this cycle.
2. The replay engine picks the oldest ready entry, reads the head record
   (data in the next cycle), offers it and, when it is taken, frees the slot
   and moves the head. It frees the entry in the cycle that its last record is
   taken, unless an append lands on that entry in the same cycle or its TLB
   write is still pending.
3. The walk port gives the oldest queued entry to the MMU, the MMU answers any
   walking entry, the fill grant retires the oldest pending TLB write, and an
   invalidate mark sets the stale flag on the entries of one ctx that have
   sent their walk.

Ghost state records, for each tracker slot, whether its group waits, is
parked and on which entry, and for each slot of the store whether it is
unused, reserved or holding a record, and of which entry.

3.2 Properties
--------------

The table below lists what the loop model checks.

============================ =================================================
Property                     Check
============================ =================================================
Ownership                    the free map equals the ghost use of each slot,
                             every used slot belongs to a live entry, every
                             record lies on its entry's list between head and
                             tail, every parked group has exactly one record,
                             every tail slot is reserved, an entry frees only
                             with an empty list and no record left
Replay exactly once          a taken record belongs to a parked group of that
                             entry and is the list head, and the group leaves
                             the parked state
Order                        the pick is the first ready entry in allocation
                             order
No double walk               one live entry per page, and a walk take finds no
                             other walking entry on its page
Write ports                  no SRAM is written and read in one cycle
Deadlock                     once traffic stops, with every input that can
                             progress asserted, no cycle repeats a state
                             before the table drains
============================ =================================================

3.3 Sizes
---------

The table below gives the size of the loop model.

======================= ======
Size                    Value
======================= ======
MMT entries             2
parked slots            4 (2 per SRAM)
tracker slots           3
pages (one ctx each)    2
miss queue              2
======================= ======

At two entries the oldest-ready order cannot be broken: the engine is on one
entry whenever the other becomes ready. The order is therefore checked on a
copy with three entries, six slots, three pages, a queue of one and no
invalidate marks. That copy catches the seeded order fault in a second, but
its full run did not finish within five minutes (stopped after 555 s and
5.65 million states on three threads with no error), so it is not part of
``make model``.

3.4 Left out
------------

* TLB contents and translations (the message model carries them),
* faults (a faulting record is taken at once and behaves as a taken record),
* the walk request register and the response input register (a walk is taken
  directly from the oldest queued entry),
* the restructured loop that matches in TC with bypasses in RS, which must
  keep the port behaviour of this loop and is compared by the testbench,
* more than one group a cycle from the queue, which the design does not do,
  so the two-write case of the design review (R5) reduces here to one RS write
  against one replay read a cycle,
* the oldest-ready order at full size (section 3.3).

4 Decisions taken in the models
===============================

The plan and the unit contracts left the questions below open. Each answer
is modelled and must be kept by the RTL and the reference model.

=== ======================================================================
No  Decision
=== ======================================================================
D1  A walk is sent when the MMU takes it (valid and ready). A walk taken in
    the cycle that an invalidate is accepted is marked stale with the sent
    ones.
D2  ``mmu_inv_ready`` stays low from acceptance until ``mmu_inv_done``, so
    one invalidate is pending at a time.
D3  ``bat_ready`` is low from acceptance until the scan has run. Batches
    accepted after the scan may miss and allocate before the done pulse.
D4  A request carries the pre-invalidate tag when it is between XB and the
    L2 port at acceptance (of any ctx), when it was looked up after
    acceptance but before the scan started (section 5.1), or when it is a
    replay of a stale entry. Done waits for no tagged request.
D5  Marking an entry stale cancels its TLB write if the write is not granted
    in the same cycle (section 5.2). A fill in the marking cycle is not
    written.
D6  A group whose page has a stale entry waits at the miss-queue head until
    the entry frees, and the groups behind it wait too.
D7  The replay read wins a parked-store SRAM over an RS write, and RS holds
    the group for that cycle. An allocation writes its head record on the
    SRAM that is not read, and a reserved slot is taken from the SRAM other
    than the one just written, or from the same one when the other is full.
D8  The replay engine reads a record in one cycle and offers it in the next.
    A ready entry may be replayed before its TLB write. The entry frees only
    after its last record is taken, with no append in that cycle and no
    pending TLB write, and the engine waits on it until then.
D9  Walk requests leave in allocation order, and a fill makes its entry
    eligible for the replay pick from the next cycle.
D10 The queue head is matched again every cycle against the registered
    table, and no match is kept through a stall.
=== ======================================================================

5 Counterexamples and rules
===========================

5.1 Lookup between acceptance and scan
--------------------------------------

As decided, done waited for hits looked up before acceptance. A batch
accepted just before ``bat_ready`` fell is looked up after acceptance and
before the scan starts, so it can hit the old TLB word. Its request is not
tagged, the scan clears the word, done pulses, and the request then leaves
with the old translation. The model found this in 18 steps::

    Assertion failed: translation from before the invalidate outlives mmu_inv_done
    Startstate "reset", holds: false
    Rule "batch accept", c: 1, p: 0          -- batch 0, ctx 1, misses
    ...                                       -- walk, fill, TLB write, replay
    Rule "entry free", e: 0
    Rule "MMU sends invalidate", c: 1
    Rule "invalidate accept"
    Rule "lookup", s: 2                       -- batch 2, ctx 1, hits old word
    Rule "invalidate scan"
    Rule "mmu_inv_done"

Rule: every lookup made before the invalidate scan starts carries the
pre-invalidate tag, and ``mmu_inv_done`` waits until no tagged request is
between XB and the L2 port. The committed model has this rule.

5.2 TLB write pending at acceptance
-----------------------------------

An entry that is ready at acceptance, with its TLB write still waiting for a
bank, is marked stale. If the write is not cancelled, it lands after the
scan has passed its set, and the old translation stays in the TLB after done
(seeded fault ``seeded_keep_write``, caught in 14 steps).

Rule: marking an entry stale cancels its pending TLB write (D5).

5.3 Faults seeded to show the checks work
-----------------------------------------

Each fault below was put into a scratch copy of a model by
``run_murphi.sh seeded``, and each was caught. The table lists them.

======================= ============================================ ==========================
Copy                    Fault                                        Caught by
======================= ============================================ ==========================
seeded_late_lookup      lookups after acceptance are not tagged      done check (5.1)
seeded_mark_queued      queued entries are marked stale as well,     deadlock
                        with the holding MMU
seeded_skip_walking     walking entries are not marked (the plan     done check
                        before review finding R2)
seeded_keep_write       marking keeps the pending TLB write          done check (5.2)
seeded_done_early       done ignores tagged requests in the output   done check
                        register and skid
seeded_free_on_append   the engine frees an entry in a cycle with an entry freed with records
                        append to it (review finding R1)             on its list
seeded_port_conflict    an append ignores the replay read port       write and read on one SRAM
seeded_lowest_index     the pick takes the lowest ready index        oldest-ready order
                        (three-entry copy)
======================= ============================================ ==========================

The R1 fault is caught in seven cycles. The trace begins::

    Assertion failed: entry freed with records on its list
    Startstate "reset"
    Rule "cycle", push_page: 0, take: false, respond: 2, taken: false, grant: false, mark: 0
    Rule "cycle", push_page: 2, take: false, respond: 2, taken: false, grant: false, mark: 0
    Rule "cycle", push_page: 2, take: true, respond: 2, taken: false, grant: false, mark: 1
    Rule "cycle", push_page: 2, take: false, respond: 0, taken: false, grant: false, mark: 1
    Rule "cycle", push_page: 2, take: false, respond: 2, taken: false, grant: false, mark: 1
    Rule "cycle", push_page: 0, take: false, respond: 2, taken: false, grant: true, mark: 1
    Rule "cycle", push_page: 0, take: false, respond: 2, taken: true, grant: false, mark: 0

A value equal to the count (``push_page: 2``, ``respond: 2``) means no input.
Group 0 on page 0 allocates entry 0, its walk is taken and answered, the
engine picks and reads the single record, and group 1 on page 0 enters the
queue. In the last cycle the record is taken while group 1 appends into the
reserved tail, and the entry frees with group 1 parked on it.

The deadlock of ``seeded_mark_queued`` needs only the holding MMU::

    deadlock
    Startstate "reset", holds: true
    Rule "batch accept", c: 0, p: 0
    Rule "lookup", s: 0
    Rule "miss queue head"
    Rule "walk request", e: 0
    Rule "MMU sends invalidate", c: 0
    Rule "invalidate accept"
    Rule "invalidate scan"
    Rule "traffic stops"

The queued entry is stale, its walk waits for done, and done waits for the
stale entry to free. This confirms decision 2 of the unit contracts.

A copy in which a stale entry takes appends found no violation of the done
check within five minutes on one thread, and its run was not completed. The
rule that a stale entry takes no appends is kept because appends would let a
busy page postpone ``mmu_inv_done`` without bound.

6 Results
=========

The table below gives the runs of ``bash model/run_murphi.sh`` on four
threads. Every run ended with "No error found".

======================= ============ ============= ========
Run                     States       Rules fired   Time (s)
======================= ============ ============= ========
walk_protocol           29,305,992   133,146,708   187
walk_protocol_pages     16,001,808   70,978,350    113
rs_loop                 555,166      4,212,614     41
======================= ============ ============= ========

The seeded run caught all eight faults in 50 s. Not run to completion: the
three-entry loop copy (section 3.3) and the stale-append copy (section 5.3).

7 Bench cases
=============

Each counterexample gives a testbench case. The table below lists them.

=== ====================================================================
No  Case
=== ====================================================================
B1  Fill page P of ctx c and let its TLB write land. Send batches on P
    back to back, and accept ``mmu_inv_valid`` for c while one of them is
    between DS and GR. Hold ``l2_req_ready`` low on its lane. Check that
    ``mmu_inv_done`` does not pulse until that request has left, and that
    no request with the old PPN leaves after done.
B2  Return the walk of page P (ctx c) while hits to P's bank keep the fill
    grant away, and accept an invalidate of c before the grant. After done,
    a batch on P must miss and walk again, and its request carries the new
    PPN.
B3  Walk page P for one batch. When the replay engine has read the last
    record, send a second batch on P so that its group appends in the
    cycle that the record is taken. Both batches are released, the second
    through the replay of the appended record (review finding R1).
B4  Walk a page, and with the walk outstanding accept an invalidate of its
    ctx, with the MMU holding ``mmu_req_ready`` low from the invalidate to
    done and a second page queued behind it. Done pulses after the first
    walk is answered and replayed, and the queued walk then leaves and gets
    the new translation.
B5  Append on a page whose tail slot is on the SRAM that the replay engine
    reads in that cycle. The append is held one cycle, and no record is lost.
B6  Fill three entries in the order 2, 0, 1 while the engine is busy, and
    check that the replays follow allocation order.
=== ====================================================================
