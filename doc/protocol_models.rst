.. ===========================================================================
.. protocol_models.rst: Murphi models of the miss handler
.. ===========================================================================

=====================================
MALUKU-VTLB protocol model results
=====================================

1 Models
========

The miss handler is checked by two explicit-state models written in Murphi
and run with rumur. They were first written from the plan and now follow the
rules of the miss handler as built (MALUKU-VTLB microarchitecture and
contracts, sections 5.4 and 9 to 11), so that they check the design itself.
The message model (``model/walk_protocol.m``) follows walks, fills, replays
and invalidates between the block and the MMU, one message at a time, in any
interleaving. The loop model (``model/rs_loop.m``) steps the RS loop one clock
cycle at a time with its tables, and every input of a cycle (queue push, walk
take, walk response, L2 take, fill grant, invalidate mark) is chosen freely.

Both models are built and run by one command, which fails on any violated
assertion or invariant, on a deadlock and on a run longer than four minutes::

    bash model/run_murphi.sh          # the models must pass
    bash model/run_murphi.sh seeded   # every seeded fault must be caught

The verifier's C is compiled with ``-O2 -mcx16`` and runs on four threads.
Work files and logs go to ``build/murphi/``, or to the folder named by
``MURPHI_WORK``. The command is called by ``make model`` and is not part of CI.

2 Message model
===============

2.1 Behaviour
-------------

A batch is accepted into the tracker, looked up, and either hits (the request
waits between XB and the L2 output) or misses into the miss queue. The queue
head appends to the entry of its page or allocates a free entry. A queued
entry offers its walk on the walk port, and the MMU takes it and answers any
outstanding walk in any order, with status 0 or a fault. A fill makes the
entry ready, and its TLB write follows on a separate grant. The replay engine
reads the parked records into its record buffer, and the buffer head is taken
into the L2 output lane or, on a fault, completed without a request. An entry
frees once its list is read and its TLB write is done, so its records may
still wait in the buffer. The lane is an output register followed by a skid
buffer. The head batch is released once complete.

The MMU sends invalidates at any time, one at a time. Acceptance and the mark
are separate steps, because ``inv_mark`` is registered one cycle after the
accept, and any other step may fall between them. Acceptance ages every
translation of the ctx. The mark tags every request between XB and the L2 port
and every record in the buffer, and marks stale the entries of the ctx that
are walking, ready or replaying. A walk taken between the two steps stands for
one taken in the accept cycle. The MMU may answer such a walk from the old
table, so it carries an old translation, and the mark finds it walking. A walk
taken after the mark is fresh and is not marked.

Two MMUs are explored from reset: one that goes on taking walks, and one that
takes no new walk from sending an invalidate until it sees ``mmu_inv_done``,
while still answering the walks that it has taken.

A message that the receiver's state does not expect fails an assertion: a
walk request from an entry that is not queued, a response to an entry that is
not walking or for another page, a read of a record not parked on that entry,
a buffer head that is not a buffered record, an L2 take with no request, a
done pulse with no invalidate, and a release of a batch that the miss queue,
an entry, the record buffer or the L2 lane still names.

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
                             listed record is parked, every buffered record is
                             in the buffer, a read finds its record parked,
                             and no record is left on an entry that frees
Invalidate                   at ``mmu_inv_done`` no translation older than the
                             invalidate remains in the TLB, an outstanding
                             walk, a filled entry, the record buffer or a
                             request between XB and L2
Release                      no queue, entry, buffer or lane names a
                             released batch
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
record buffer           3                   3
======================= =================== =========================

No size was reduced to bring the run time down. States that differ only in
names are merged instead:

* Entries, contexts and pages are scalarsets, so the verifier keeps one state
  for each permutation of them. No rule reads their order. The miss-queue head
  therefore allocates any free entry, where the design takes the lowest, and
  the design's choice is one of those explored.
* The tracker holds its oldest batch in slot 0, and a release moves every
  batch, and every reference to one, down a slot. States that differed only in
  the position of the ring pointer are now one state.

Both reductions keep every interleaving of the messages, so each property of
section 2.2 is checked over the same behaviours. Each cuts the state count by
up to the number of names that it merges, 2 x 2 for the scalarsets and 3 for
the ring, and the runs show a factor of 11.5 (section 6).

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
* the order of the replay pick and the read-ahead limit of three records
  (with three tracker slots the buffer never holds more), which the loop
  model covers,
* L2 lanes other than one, and the credit counter of the miss queue,
* core reset and the dropping of responses that name a free entry,
* starvation under endless traffic (for example replays held forever by hits),
  since only the drain after traffic stops is checked,
* the ring pointer and batch numbers of the tracker, whose release order
  holds by construction here and is checked by the testbench on every run,
* the choice of free entry at allocation (the loop model keeps the design's
  lowest-free rule).

3 Loop model
============

3.1 Behaviour
-------------

The state holds the miss queue (depth 2), the MMT entries (state, page,
stale flag, head and reserved tail slot, pending TLB write), the age matrix,
the parked store with next pointers in two single-port SRAMs (slot s in SRAM
s[0]), the free map, the record write register, the fill register, and the
replay engine with its pointer, its read in flight and its three-record
buffer. Every decision of a cycle is made from the registered state and
applied at the clock edge:

1. The loop matches the queue head against every live entry. It appends to a
   live entry that is not stale when a slot is free, writing the record into
   the reserved tail and reserving a new tail, or allocates the lowest free
   entry when two slots are free. It holds the group when the entry is stale
   or no entry or slot is free. The first slot is the lowest free row of the
   SRAM with more free slots (SRAM 0 on a tie). The second is the lowest free
   row of the other SRAM, or the highest free row of the same SRAM when the
   other is full. The record is written one cycle after the decision, and that
   write always wins its SRAM.
2. The replay engine, when idle or in the cycle that it frees its entry, picks
   the oldest ready entry. It reads one record a cycle along the list while
   the slot is not the tail, the buffer and the read in flight hold at most
   two records, and the SRAM is not written in the cycle. A read record enters
   the buffer in the next cycle, and the L2 output takes the buffer head,
   which frees its slot. The engine frees its entry, with the reserved tail,
   in a cycle with no read in flight, the pointer at the tail, no pending TLB
   write and no append to that entry.
3. The walk port gives the oldest queued entry to the MMU, and the MMU answers
   any walking entry. The fill register offers the oldest entry with a
   pending write, and it reloads when empty, granted or marked. An invalidate
   mark sets the stale flag on the entries of one ctx that are walking, ready
   or replaying, cancels their pending writes and withdraws the offered one
   unless it is granted in that cycle. A walk taken in the mark cycle is not
   marked.

Ghost state records, for each tracker slot, whether its group waits, is
parked and on which entry, or is in the buffer, and for each slot of the store
whether it is unused, reserved, holding a record of an entry, or holding a
buffered record.

3.2 Properties
--------------

The table below lists what the loop model checks.

============================ =================================================
Property                     Check
============================ =================================================
Ownership                    the free map equals the ghost use of each slot,
                             every reserved or holding slot belongs to a live
                             entry, every unread record lies on its entry's
                             list between the engine's pointer (or the head)
                             and the tail, every parked group has exactly one
                             record, every tail slot is reserved, an entry
                             frees only with no unread record
Replay exactly once          a read returns the record written to that slot,
                             the record is parked on the engine's entry, every
                             buffered record is in the buffer once, and a
                             taken record is the buffer head
Order                        the pick is the first ready entry in allocation
                             order
No double walk               one live entry per page, and a walk take finds no
                             other walking entry on its page
SRAM ports                   no SRAM is written and read in one cycle, and no
                             slot is read before its record is written
TLB writes                   a stale entry has no pending write, and the fill
                             register offers only a pending write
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
record buffer           3
======================= ======

The three page groups are a scalarset, since they are only names of the
records that the loop moves, and a push takes any group not in use. This
merges the permutations of the group names and keeps every behaviour of the
loop.

At two entries the oldest-ready order cannot be broken: the engine is on one
entry whenever the other becomes ready. The order is therefore checked on a
copy with three entries, six slots, three pages, a queue of one and no
invalidate marks. That copy catches the seeded order fault in a second. Its
full run is not part of ``make model``, and it has not been run to the end on
this version of the loop.

3.4 Left out
------------

* TLB contents and translations (the message model carries them),
* faults (a faulting record is taken like any other buffer head),
* the walk request register, its skid, the registered handshake and the
  response input register (a walk is taken directly from the oldest queued
  entry, and a response is applied in the cycle that it is given),
* the restructured loop that matches in the cycle before the head register
  loads, which must keep the port behaviour of this loop and is compared by
  the testbench,
* more than one group a cycle from the queue, which the design does not do,
  so the two-write case of the design review (R5) reduces here to one loop
  write against one replay read a cycle,
* starvation of the replay read by loop writes to its SRAM in every cycle,
  since only the drain after traffic stops is checked,
* the oldest-ready order at full size (section 3.3).

4 Decisions taken in the models
===============================

4.1 Decisions
-------------

The plan left the questions below open. Each answer is the rule of the
design, and the models follow it.

=== ======================================================================
No  Decision
=== ======================================================================
D1  A walk counts as sent before an invalidate when the MMU takes it by the
    end of the accept cycle. The mark, one cycle after the accept, finds
    such an entry walking or named by the registered handshake and marks
    it stale. A walk taken in the mark cycle is not marked.
D2  ``mmu_inv_ready`` stays low from the cycle after the accept until
    ``mmu_inv_done``, and rises with the done pulse, so one invalidate is
    pending at a time.
D3  ``bat_ready`` is low from the cycle after the accept to the cycle after
    the last scan cycle. Batches accepted after the scan may miss and
    allocate before the done pulse.
D4  A request carries the pre-invalidate tag when it is in TC, RS, an L2
    output register or a skid buffer in the mark cycle (of any ctx), when it
    enters TC while the invalidate drains, or when it is a replay with
    ``rep_stale``. A record is stale when its entry is stale, when it is read
    in the mark cycle, or when it is in the record buffer in the mark cycle.
    Done waits for no tagged request and ``stale_any`` low, which covers
    stale entries and stale buffered records.
D5  Marking an entry stale cancels its TLB write and withdraws the offered
    fill unless it is granted in the mark cycle. A fill applied in the mark
    cycle is not written.
D6  A group whose page has a stale entry waits at the miss-queue head until
    the entry frees, and the groups behind it wait too.
D7  The loop's record write always wins its parked-store SRAM, and a replay
    read of that SRAM waits a cycle. The record is written one cycle after
    the loop's decision. The first slot is the lowest free row of the SRAM
    with more free slots (SRAM 0 on a tie), the second the lowest free row of
    the other SRAM, or the highest free row of the same SRAM when the other is
    full. An append writes its record into the old tail and takes the first
    slot as its new tail.
D8  The replay engine reads one record a cycle ahead into a three-record
    buffer, and the buffer head is offered. A ready entry may be replayed
    before its TLB write. The entry frees in a cycle with no read in flight,
    the pointer at the tail, its TLB write done and no append to it, and its
    records may still wait in the buffer. A record's slot frees when the
    record is taken.
D9  Walk requests leave in allocation order. The engine picks the oldest
    filled entry that no replay has started, when idle or in the cycle in
    which it frees its entry.
D10 The queue head is matched again every cycle against the registered
    table, and no match is kept through a stall.
=== ======================================================================

4.2 Changes from the first models
---------------------------------

The first models took the decisions in the column "Before". The table below
lists how they were brought to the design. Decisions D2, D6 and D10 were
already the design's rules.

=== ================================== ======================================
No  Before                             Now
=== ================================== ======================================
D1  the mark was applied at the        the mark is a separate step after the
    accept, and a walk taken in the    accept; a walk taken between the two
    accept cycle was marked            is old and marked, one taken after it
                                       is fresh and not marked
D3  bat_ready low from the accept      from the cycle after the accept
D4  requests tagged at the accept      tagged at the mark, with the record
                                       buffer and ``stale_any`` of buffered
                                       records
D5  no fill register                   fill register with reload and
                                       withdrawal on a mark
D7  the replay read won the SRAM and   the loop's write wins, one cycle after
    the loop held the group; slots     the decision, and the read waits;
    chosen away from the read SRAM     slots chosen by free counts
D8  one record read and offered at a   read-ahead into a three-record buffer;
    time; the entry freed after its    the entry frees when the pointer
    last record was taken              reaches the tail
D9  a fill eligible from the next      the pick also runs in the cycle that
    cycle                              the engine frees its entry
=== ================================== ======================================

5 Counterexamples and rules
===========================

5.1 Lookup between acceptance and scan
--------------------------------------

As first decided, done waited only for hits looked up before acceptance. A
batch accepted just before ``bat_ready`` fell is looked up after acceptance
and before the scan starts, so it can hit the old TLB word. Its request is not
tagged, the scan clears the word, done pulses, and the request then leaves
with the old translation. The first message model found this in 18 steps::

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
between XB and the L2 port. The design tags lookups that enter TC while the
invalidate drains (D4).

5.2 TLB write pending at acceptance
-----------------------------------

An entry that is ready at acceptance, with its TLB write still waiting for a
bank, is marked stale. If the write is not cancelled, it lands after the
scan has passed its set, and the old translation stays in the TLB after done
(seeded fault ``seeded_keep_write``).

Rule: marking an entry stale cancels its pending TLB write (D5).

5.3 Faults seeded to show the checks work
-----------------------------------------

Each fault below is put into a scratch copy of a model by
``run_murphi.sh seeded``, and each is caught. The table lists them.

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
seeded_buffer_unmarked  the mark leaves records in the buffer        done check
                        untagged
seeded_free_on_append   the engine frees an entry in a cycle with an entry freed with records
                        append to it (review finding R1)             on its list
seeded_port_conflict    the replay read ignores the loop's record    write and read on one SRAM
                        write
seeded_lowest_index     the pick takes the lowest ready index        oldest-ready order
                        (three-entry copy)
======================= ============================================ ==========================

The R1 fault is caught in nine cycles. The trace is::

    Assertion failed: entry freed with records on its list
    Startstate "reset"
    Rule "cycle", push_page: 1, take: false, respond: 2, taken: false, grant: false, mark: 0
    Rule "cycle", push_page: 0, take: false, respond: 2, taken: false, grant: false, mark: 0
    Rule "cycle", push_page: 2, take: true, respond: 2, taken: false, grant: false, mark: 0
    Rule "cycle", push_page: 2, take: false, respond: 0, taken: false, grant: false, mark: 0
    Rule "cycle", push_page: 1, take: false, respond: 2, taken: false, grant: false, mark: 0
    Rule "cycle", push_page: 2, take: false, respond: 2, taken: false, grant: false, mark: 0
    Rule "cycle", push_page: 2, take: false, respond: 2, taken: false, grant: false, mark: 0
    Rule "cycle", push_page: 2, take: false, respond: 2, taken: true, grant: true, mark: 0
    Rule "cycle", push_page: 0, take: false, respond: 2, taken: false, grant: false, mark: 0

A value equal to the count (``push_page: 2``, ``respond: 2``) means no input.
Groups 0 and 1, on pages 1 and 0, allocate entries 0 and 1 and take all four
slots. The walk of entry 0 is taken and answered, and group 2 on page 1 waits
at the queue head for a free slot. The engine reads the single record of entry
0, and the L2 output takes it in the cycle in which the TLB write is granted,
which frees a slot. In the next cycle group 2 appends to entry 0 while the
engine's pointer is at the tail with no read in flight, and the seeded engine
frees the entry with group 2 unread.

The deadlock of ``seeded_mark_queued`` needs only the holding MMU. Entries,
contexts and pages are printed by their scalarset names::

    deadlock
    Startstate "reset", holds: true
    Rule "batch accept", c: ctx_id_1, p: page_id_0
    Rule "lookup", s: 0
    Rule "miss queue head", e: entry_id_1
    Rule "walk request", e: entry_id_1
    Rule "MMU sends invalidate", c: ctx_id_1
    Rule "invalidate accept"
    Rule "invalidate mark"
    Rule "invalidate scan"
    Rule "traffic stops"

The queued entry is stale, its walk waits for done, and done waits for the
stale entry to free. This confirms decision 2 of the unit contracts.

The record buffer fault shows why ``stale_any`` covers buffered records::

    Assertion failed: translation from before the invalidate outlives mmu_inv_done
    Startstate "reset", holds: false
    Rule "batch accept", c: ctx_id_1, p: page_id_0
    Rule "lookup", s: 0
    Rule "miss queue head", e: entry_id_1
    Rule "walk request", e: entry_id_1
    Rule "MMU takes walk"
    Rule "MMU answers walk", e: entry_id_1, status_fault: false
    Rule "replay read", e: entry_id_1
    Rule "MMU sends invalidate", c: ctx_id_1
    Rule "invalidate accept"
    Rule "invalidate mark"
    Rule "entry free", e: entry_id_1
    Rule "invalidate scan"
    Rule "mmu_inv_done"

The record is read before the accept, the mark cancels the entry's TLB write
and the entry frees, and the untagged record would leave after done with the
old translation.

A copy in which a stale entry takes appends found no violation of the done
check within five minutes on one thread of the first model, and its run was
not completed. The rule that a stale entry takes no appends is kept because
appends would let a busy page postpone ``mmu_inv_done`` without bound.

6 Results
=========

The table below gives the runs of ``make model`` on four threads, before and
after the state reductions of sections 2.3 and 3.3. Every run ended with "No
error found", so the design's rules hold every property of sections 2.2 and
3.2 at these sizes.

======================= ============ ============= ======== ============ ============= ========
Run                     States       Rules fired   Time (s) States       Rules fired   Time (s)
                        before       before        before   after        after         after
======================= ============ ============= ======== ============ ============= ========
walk_protocol           79,691,700   374,720,094   592      6,911,489    32,414,334    61
walk_protocol_pages     41,069,592   190,650,024   298      3,564,766    16,510,480    30
rs_loop                 2,519,776    17,105,888    176      480,328      3,278,576     38
======================= ============ ============= ======== ============ ============= ========

The whole of ``time make model`` took 2 min 39 s, of which about 30 s went to
building the three verifiers, and 3 min 0 s in a second run while other jobs
loaded the machine. It took about 18 minutes before. The seeded run
(``bash model/run_murphi.sh seeded``) caught all nine faults in 97 s, most of
it spent building the verifiers. Not run to completion: the three-entry loop
copy (section 3.3) and the stale-append copy (section 5.3).

7 Bench cases
=============

Each counterexample and each changed decision gives a testbench case. The
table below lists them with the run that holds each. The reference model's
internal state was probed on every run to find where each case takes place.
Every case is checked from the ports by the testbench, which compares all
outputs with the trace in every cycle and applies the rules of the test plan
(section 5.2), and where a case was added the trace script stops unless it
takes place as described.

=== =============================================================== =============
No  Case                                                            Run
=== =============================================================== =============
B1  Fill page P of ctx c and let its TLB write land. Send batches   invalidate
    on P back to back, and accept ``mmu_inv_valid`` for c while one (case S3)
    of them is between DS and GR. Hold ``l2_req_ready`` low on its
    lane. ``mmu_inv_done`` must not pulse until that request has
    left, and no request with the old PPN leaves after done.
B2  Return the walk of page P (ctx c) while hits to P's bank keep   invalidate
    the fill grant away, and accept an invalidate of c before the   (added)
    grant. The fill is withdrawn at the mark. After done, a batch
    on P must miss and walk again, and its request carries the new
    PPN.
B3  Walk page P for one batch. Send a second batch on P so that its replay
    group appends in the cycle in which the engine's pointer        (case R1)
    reaches the tail with no read in flight and the TLB write done.
    Both batches are released, the second through the same entry
    (review finding R1).
B4  Walk a page, and with the walk outstanding accept an            invalidate
    invalidate of its ctx, with the MMU holding ``mmu_req_ready``   (added)
    low from the invalidate to done and a second page of that ctx
    queued behind it. Done pulses after the first walk is answered
    and replayed, and the queued walk then leaves and gets the new
    translation.
B5  A replay read wants the SRAM that the loop's record write uses  faults,
    in the same cycle. The read waits a cycle, the append is not    invalidate
    held, and no record is lost.
B6  Fill three or more entries out of allocation order while the    cold_miss
    engine is busy, and check that the replays follow allocation
    order.
=== =============================================================== =============

The probe found B3 once in ``replay`` and once in ``backpressure``, B5 in
every run with misses (71 cycles with an append write in ``faults`` and 81 in
``invalidate``), and B6 at 76 picks of ``cold_miss`` with three or more ready
entries filled out of allocation order and the oldest not the lowest index.
B1 falls on the second invalidate of ctx 3: a hit batch accepted two cycles
before it is in AG when it is accepted, its lane 0 request waits in the skid
buffer past the scan, and done follows that request. No run held B2 or B4,
so both were added to ``invalidate`` (ctx 4, stream 14), and the probe then
found each once.
