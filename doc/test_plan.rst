.. ===========================================================================
.. test_plan.rst: testbench runs, environment rules and checks
.. ===========================================================================

=====================
MALUKU-VTLB test plan
=====================

1 Testbench
===========

The testbench ``tb_maluku_vtlb`` (``tb/tb_maluku_vtlb.sv``) drives one
``maluku_vtlb`` instance, ``dut``, from a port trace written by the reference
model. It compares every output of both clock domains with the trace in every
cycle, and it checks the port activity against rules taken from the
specification alone, without the model. It is written from the specification,
not from the RTL. Sign-off runs it in Verilator with ``--binary --timing``
and a timescale of 1ns/1fs, and the project's own runs (``make bench``,
``make assertion-runs``) use the simulator of ``tools/``. It reads no internal signal of ``dut``, writes no file
and overrides no parameter. The SRAM views come from ``tb/models/``.

A run prints its figures and ends with ``BENCH PASS``. The first failed check
prints the domain, the cycle, the port or rule, and the expected and actual
values, followed by ``BENCH FAIL``, and ends the run. A watchdog ends the run
with ``BENCH FAIL`` 200 core cycles after the trace would have ended.

The bench takes the plusargs below. The sign-off command adds ``+period_ns``
after the run's own plusargs.

==================== =======================================================
Plusarg              Meaning
==================== =======================================================
``+test=NAME``       replay run NAME of the trace set
``+stepping=b``      apply the B stepping's checks (section 10), default
                     ``base``
``+stepping=b1``     apply the B stepping's checks and those of the B1
                     stepping (section 10.7)
``+traces=SET``      replay ``tests/SET/NAME/``, default ``cases``, or
                     ``cases_b`` with ``+stepping=b`` and ``cases_b1`` with
                     ``+stepping=b1`` (section 2.1). ``cases_2k`` is
                     always named.
``+period_ns=P``     ``clk`` period in ns, which must be the trace set's
                     ``clk`` period within 1%, default that period
``+then=NAME``       after the first trace has passed, replay run NAME as
                     well, on the same design and in the same simulation
``+then_traces=SET`` trace set of the second run, default the first one's
==================== =======================================================

The second trace of a run starts on the first common edge of ``clk`` and
``reg_clk`` after the first trace has ended, so that both keep the phase of
their set. Its power-up lines reset the design, whose state is otherwise kept,
and the checker starts again with no batch, walk or invalidate open. The run
prints ``FIGURE cycles`` once, with the cycles of both traces. Sign-off
accepts at most twelve runs for a level, and the levels whose lists are full
replay the reset run of section 6.4 this way.

The runs are given to the sign-off command as ``+test=workload``,
``+test=cold_miss``, ``+test=exhaustion``, ``+test=replay``, ``+test=faults``,
``+test=invalidate``, ``+test=core_reset``, ``+test=reg_reset``,
``+test=registers``, ``+test=backpressure`` and
``+test=reset_invalidate +traces=cases_reset``. The B stepping, the
1.0 GHz grade, the B1 stepping and the 2,048-entry derivative have their own
lists (sections 10.1, 10.5, 10.6 and 10.10).

2 Traces
========

Each run is a folder ``tests/SET/RUN/`` with the five files of
*MALUKU-VTLB microarchitecture and contracts*, section 8. The bench loads at
most 16,384 core lines and 4,096 register lines. ``clk`` rises at
(k+1) x P and ``reg_clk`` at j x R + phase, with P, R and the phase of the
trace set (section 2.1). Input line k is driven 1 ps after edge k, and the
outputs are compared 1 ps before edge k+1. ``clk`` falls at (k+1) x P + P/2.
Before the first edge of each clock, line 0 is driven.

``meta.hex`` holds one 32-bit word per line, as listed below.

====== ======================================================================
Word   Contents
====== ======================================================================
0      core cycles in the trace
1      register cycles in the trace
2      fault threshold of the page table (section 3.3)
3      first core cycle of the steady phase, or 0 where the run has none
4      core cycle that ends the steady phase (exclusive)
5      bit 0: the run drains, so every accepted batch must be released, every
       walk answered and every invalidate done by the last cycle
6      first core cycle of the capacity pass (section 10.11), or 0 where the
       run has none
7      core cycle that ends the capacity pass (exclusive)
====== ======================================================================

Words 6 and 7 are written only for a run that holds a capacity pass, and the
testbench reads a missing word as 0.

The traces are written by ``tests/gen_cases.py``, which runs the environment of
section 3 against ``VtlbModel`` and is deterministic (fixed seeds). They are
committed, and they are written again with ``make cases``, ``make cases-b``,
``make cases-fast``, ``make cases-b1``, ``make cases-2k`` and
``make cases-reset`` whenever the model changes. Every file begins with a
comment line that names the script and the run.

The script logs the handshakes of the model's ports. Runs that carry a
directed case (section 6.1) check that log after the simulation, and the
script stops with an error when the case did not take place as planned, for
example when batches meant to be accepted in consecutive cycles were not. A
change of the model that moves such a case is therefore seen when the traces
are written. The script also checks the two ways of the model's TLB in every
cycle, and an assertion in the RTL checks the same rule (section 6.3).

2.1 Trace sets
--------------

A trace set is written for one pair of clocks, because the model interleaves
the edges of ``clk`` and ``reg_clk`` in time order. The testbench holds the
clocks of each set in one table, listed below, and runs ``reg_clk`` from it.
A run stops with ``BENCH FAIL`` when ``+period_ns`` is not the set's ``clk``
period within 1%, and the message names the set and its period.

==================== ============= ======== =========== ========= ===================
Set                  Level         ``clk``  ``reg_clk`` Phase     Written by
==================== ============= ======== =========== ========= ===================
``cases``            base, 900 MHz 1.111 ns 5.0 ns      2.5005 ns ``make cases``
``cases_b``          B, 900 MHz    1.111 ns 5.0 ns      2.5005 ns ``make cases-b``
``cases_fast``       1.0 GHz grade 1.0 ns   5.0 ns      2.25 ns   ``make cases-fast``
``cases_b1``         B1, 900 MHz   1.111 ns 5.0 ns      2.5005 ns ``make cases-b1``
``cases_2k``         2,048-entry   1.111 ns 5.0 ns      2.5005 ns ``make cases-2k``
``cases_reset``      base, 900 MHz 1.111 ns 5.0 ns      2.5005 ns ``make cases-reset``
``cases_reset_b``    B and B1      1.111 ns 5.0 ns      2.5005 ns ``make cases-reset``
``cases_reset_fast`` 1.0 GHz grade 1.0 ns   5.0 ns      2.25 ns   ``make cases-reset``
``cases_reset_2k``   2,048-entry   1.111 ns 5.0 ns      2.5005 ns ``make cases-reset``
==================== ============= ======== =========== ========= ===================

The four ``cases_reset`` sets hold the run of section 6.4, written by
``python3 tests/gen_cases.py --resets`` with the level's ``--stepping`` and
``--grade``. The B1 stepping replays the B set, in which WALK_LIMIT stays 0.

At 1.0 ns, ``reg_clk`` spans exactly five ``clk`` cycles, so its edges keep
one place relative to ``clk``. The phase of 2.25 ns puts its rising edges
250 ps after a rising ``clk`` edge and its falling edges 250 ps after a
falling one. Both stay 249 ps from the drive and compare points, so no edge
of one clock meets an edge or a sample of the other.

A second table of the testbench holds the TLB of the level for which each
set was written, listed below. The checks of sections 5.2, 5.3 and 10.11
read it by the set that the run replays. A floor of 0 asserts nothing.

==================== ======== =============== ============== ============ ========
Set                  TLB sets Clear after     Invalidate     IDENT        Capacity
                     per way  reset (cycles)  scan (cycles)               floor
==================== ======== =============== ============== ============ ========
``cases``            128      128             256            0x5654_0001  0
``cases_b``          128      128             256            0x5654_0001  0
``cases_fast``       128      128             256            0x5654_0001  0
``cases_b1``         128      128             256            0x5654_0001  0
``cases_2k``         256      256             512            0x5654_0002  0.9
``cases_reset``      128      128             256            0x5654_0001  0
``cases_reset_b``    128      128             256            0x5654_0001  0
``cases_reset_fast`` 128      128             256            0x5654_0001  0
``cases_reset_2k``   256      256             512            0x5654_0002  0
==================== ======== =============== ============== ============ ========

The testbench keeps the installs of at most 1,024 sets and banks, and it
stops with ``BENCH FAIL`` on a set with more than 256 sets per way.

3 Environment
=============

The environment stands in for the front end, the L2 crossbar stop, the MMU and
the register host. It reads the model's outputs of a cycle before it chooses
that cycle's inputs, and it calls the edges of both clocks in time order.

3.1 Batch source
----------------

Every run has a list of batches, each with the earliest cycle at which it is
offered, counted from the end of the host's set-up accesses. Batch numbers
count from 0 in offer order. A batch is offered until it is accepted, through
resets and clears too, so that the first batch after a core reset is accepted
in the first cycle in which ``bat_ready`` is high.

3.2 L2 and release sinks
------------------------

Each L2 lane and the release port has its own ready pattern. A pattern is
always high, random with a given probability, or held low in given windows.

3.3 MMU
-------

The MMU takes walk requests while its ready pattern allows, and it holds
``mmu_req_ready`` low from the cycle in which it offers an invalidate until
``mmu_inv_done`` where the run says so. It answers each walk at a due cycle set
by the run, earliest due first, so answers return out of order. A response is
offered until ``mmu_rsp_ready`` takes it, with its data fixed when it is first
offered. Walks sent before an invalidate are answered in the usual way.

The page table is a function of ctx, vpn and the generation g of the ctx, which
counts the invalidates of that ctx accepted (``mmu_inv_valid`` and
``mmu_inv_ready``) in cycles before the one in which the response is first
offered. With

    h = ((vpn ^ (ctx << 21) ^ (g << 12)) x 0x9E3779B1) mod 2^32,

the response carries ppn = h[31:5]. Where h[3:0] is below the run's fault
threshold, the walk answers status 3 with perm 0 if h[4] is 1, and status 0
with perm 0 (read permission clear) if h[4] is 0. Otherwise it answers status 0
with perm 1.

From the first cycle of a core reset until two cycles after its last one, the
MMU offers no response and forgets every walk it has taken. It still waits
for the done of an invalidate accepted before the reset, which comes after
the clear (*MALUKU-VTLB interface*, section 7.1). On a reset of both domains
the MMU is reset too and forgets that invalidate, from the first cycle in
which the block can no longer pulse ``mmu_inv_done``. A response that names
no walk (a dropped-response test) is offered only while no batch is in
flight, except that a run may offer one for a single cycle inside a core
reset window.

3.4 Register host
-----------------

The host runs one four-phase access at a time. It raises ``reg_req`` only while
``reg_ack`` is low and lowers it in the line in which it sees ``reg_ack`` high.
A descriptor is always written as its four words, the control word last. On a
register reset the host drops its request and abandons the access, and it
raises the next one in the first line after ``reg_rst_n`` rises. Register
resets last two to four ``reg_clk`` cycles.

3.5 Resets
----------

Every run starts with ``rst_n`` low for 16 core cycles and ``reg_rst_n`` low
for 4 register cycles. The host then reads IDENT and programs the streams of
the run, and traffic starts once it has finished.

A core reset holds ``rst_n`` low from the core line at its offset. A register
reset holds ``reg_rst_n`` low from the next register line that the script has
not yet written. A reset of both domains is the two from the same offset. The
model samples ``reg_rst_n`` at each ``clk`` edge as the testbench drives it,
the line whose drive point (1 ps after its edge) lies before that edge. A
register reset can start on a line that earlier ``clk`` edges have already
sampled high, because the script decides a register line only when it
writes it. The model's ``clk`` view of that reset then starts up to one
``reg_clk`` cycle late. The script stops with an error where this happens
within eight cycles of a core reset while an invalidate is open, because the
model could then part from the RTL.

4 Trace comparison
==================

A reset window of a domain begins in the first cycle whose input line holds its
reset low and ends two cycles after the last such cycle, when the synchronizer
has released the domain. Outputs are compared in every cycle after the first
reset window, and in no cycle inside a window. The cycles from the fourth cycle
of a window to its end are checked instead: every output of the domain must be
zero there, because the reset has acted. In the third cycle of a core window,
the first in which the synchronized reset is high, the three readies must be
low (section 5.2).

5 Port checks
=============

The checks below use the port activity of compared cycles alone. The bench
keeps its own copy of the descriptors written on the register port, the
batches in flight by tracker slot, the outstanding walks by id, and the
invalidates accepted per ctx with the cycle of each one's ``mmu_inv_done``. A
core reset clears all but the invalidate history, and every stream is then
disabled.

The first two cycles of a core reset window are ordinary cycles of the block,
and the third still shows the valids of the cycle before. Where the window
follows compared cycles, the bench therefore counts the invalidates accepted
and the ``mmu_inv_done`` pulses of these three cycles, although it compares
no output there. An invalidate still pending in the third cycle is owed one
done after the clear. The bench keeps its own two-flop copies of ``rst_n``
and ``reg_rst_n`` sampled at each ``clk`` edge, and a core cycle in which
both hold their reset closes every pending invalidate with no done.

5.1 Descriptors
---------------

A write of DESC_CTRL[s] makes a new version of stream s from the staged words.
The version may be in use from the core cycle in which the host raised
``reg_req`` and is certainly in use one cycle after the one in which
``reg_ack`` rose. A batch reads its descriptor in DS, which is taken to lie at
most 16 cycles after its accept cycle, so each batch has a short list of
versions that it may have used (at most four). Every line request must fit one
of them, and a version that a request does not fit is struck from the batch's
list. A batch whose list runs empty used a descriptor that is neither old nor
new.

5.2 Rules
---------

The table below lists the rules. A version fits a request when the request
meets every rule of the line-request row under that version.

=============== ===============================================================
Subject         Rule
=============== ===============================================================
line request    The lane mask is not zero and its lowest lane is the L2 lane.
                The slot holds a batch in flight, and the mask names valid
                lanes that no earlier request covered. The mask holds exactly
                the valid lanes in the line of its lowest lane. The line offset
                is VA[15:6] of that lane, and the physical page is h[31:5] of a
                generation from the batch's accept cycle to the request cycle
                in which the walk translates (h[3:0] not below the threshold).
                The stream is enabled.
walk request    No walk of the same ctx and vpn, and no walk with the same id,
                is outstanding. Some lane of a batch in flight is on that page.
release         Releases follow accept order with the accepted batch number.
                The fault flag is set exactly when a valid lane got no line
                request, and every such lane can fault: its stream is disabled
                or its walk faults or is unreadable in some generation from
                accept to release.
tracker         No batch is accepted while its slot (accept count modulo 128)
                still holds a batch.
holds           A valid L2 lane, release or walk request not taken keeps its
                valid and data in the next cycle.
reset           In the third cycle of a core reset window, ``bat_ready``,
                ``mmu_rsp_ready`` and ``mmu_inv_ready`` are 0. In the clear
                cycles of the trace set (section 2.1) after the window and in
                the cycle after them, cycle X of *MALUKU-VTLB interface*,
                section 7.1, these three and ``rel_valid``, ``l2_req_valid``,
                ``mmu_req_valid`` and ``mmu_inv_done`` are low. In cycle X+1
                ``mmu_inv_ready`` is high.
invalidate      ``mmu_inv_done`` pulses only while an accepted invalidate has
                not yet been answered, and it answers the oldest one. A line
                request taken in a cycle after the done of an invalidate of
                its ctx must fit a generation that counts that invalidate. An
                invalidate owed a done by a core reset gets it in cycle X+1.
                At most one invalidate is pending when rst rises.
registers       IDENT reads the value of the trace set (section 2.1), an
                unmapped address reads zero and a write is acknowledged with
                ``reg_rdata`` zero.
end of run      Where ``meta.hex`` word 5 bit 0 is set, no batch, walk or
                invalidate is left open.
=============== ===============================================================

5.3 Hit latency
---------------

A batch is a clean hit when all of the following hold at its accept cycle A:

* it has a valid lane, its descriptor version is known and its stream is
  enabled;
* its lanes' pages lie in distinct banks, and no batch accepted in the 12
  cycles before it had two pages in one bank;
* every page has a readable translation answered at least 64 cycles before A,
  from a walk taken after the last invalidate of its ctx and answered after
  that invalidate's drain, with no walk of it outstanding, and its set and
  bank (vpn[8:0] at 128 sets, vpn[9:0] at 256) has taken at most two
  translations since the last core reset;
* ``l2_req_ready`` is all ones from A until its first line request.

The first cycle in which a clean hit's slot shows on ``l2_req_valid`` must be
at most 10 cycles after A, and the run fails otherwise. The largest such
latency of the run is printed as a figure.

The scan of an invalidate clears every fill written while the invalidate
drains, and no fill is written while the scan runs (*MALUKU-VTLB
specification*, section 6). The ports do not show where the drain ends, but
``bat_ready`` and ``mmu_inv_done`` both stay low until the second cycle after
the last scan cycle. With S scan cycles for the trace set (section 2.1) the
scan therefore started at least S + 1 cycles before the first of the two to
rise after the accept, and a translation answered before that cycle is taken
as cleared. A translation
answered later is written after the scan and counts as held.

6 Runs
======

The runs are listed below with their seeds and trace lengths for the current
model, as ``python3 tests/gen_cases.py`` prints them and the bench reports
them (``FIGURE cycles``). The last column names the findings of the two plan
reviews (R1 to R10 and S1 to S4) that each run covers.

================ ==== ====== ============================================ ==========
Run              Seed Cycles Stimulus                                     Findings
================ ==== ====== ============================================ ==========
workload         1    3322   Two streams, 16 pages warmed, then 2,100     R3
                             batches, one a cycle, each with four lanes
                             on resident pages in four banks. L2 and
                             release always ready. Counter reads after,
                             with ``COUNT[0]`` past 2,048.
cold_miss        2    4596   Three pages in set 118 of bank 2, where the  R5
                             third fill must replace the least recently
                             used page. Then batches of four new pages in
                             four banks or one bank, lanes merging on
                             shared lines, revisits and partial lane
                             masks, walks of 12 to 90 cycles.
exhaustion       3    4632   Three four-page miss batches and a hit       R4, S1
                             batch in consecutive cycles, on an idle
                             table and with all 12 entries walking. 64
                             pages behind 150 to 250 cycle walks fill the
                             miss-merge table. Then 300 four-page batches
                             on 12 pages behind 700 to 900 cycle walks
                             fill the parked store and all 128 tracker
                             slots, with the S1 batches again once the
                             store is full.
replay           4    2143   24 trials park 2 to 6 records on a page      R1, R3
                             (faulting or good), answer the walk at a
                             known cycle and send late batches on that
                             page at a distance swept over the replay,
                             so one lands in the cycle the replay ends.
                             Clean hits are accepted while replays run.
faults           5    2779   Threshold 6. First access to an unreadable   R1, S4
                             page, alone, beside good lanes and as three
                             batches parked behind an 80-cycle walk, then
                             hits on these pages, faulting pages again, a
                             disabled stream and random traffic. Last,
                             600 batches of the disabled stream take
                             ``COUNT[4]`` past 2,048.
invalidate       6    5774   Traffic on 14 pages, five invalidates, one   R2, S2, S3
                             offered while another is pending, walks held
                             by ``mmu_req_ready`` until done, and walks
                             of four pages outlasting the clear so that
                             later batches meet stale entries. Then
                             three invalidates of ctx 3 and two of ctx 4
                             (sections 6.1 and 6.2).
core_reset       7    4168   Five core resets in mid-traffic with L2      R6
                             back-pressure, a batch waiting through each,
                             register reads caught at several phases of
                             the handshake, descriptors written again.
                             Before two resets the L2 lanes are held low,
                             so that replayed records wait in the replay
                             buffer when the reset comes.
reg_reset        8    2349   Six register resets of 2 to 4 cycles in      R6
                             mid-traffic at several handshake phases,
                             with an access in the first line after.
registers        9    2872   Eight streams with random 44-bit bases,      R8
                             strides and offsets, read-back, unmapped
                             addresses, counters read and cleared,
                             stream 3 rewritten while its batches are in
                             flight, disabled streams, two responses that
                             name no walk.
backpressure     10   4357   Random ready on L2 lanes (0.55), release     R2, R5, S3
                             (0.5) and walks (0.6) with low windows,
                             threshold 3, walks of 4 to 120 cycles, two
                             invalidates without a walk hold.
reset_invalidate 16   5567   Core resets in the drain, scan and wait of   \-
                             an invalidate, a reset of both domains and
                             a register reset during one, and a core
                             reset whose first rst cycle is offered a
                             batch, a walk response and an invalidate
                             (section 6.4). From ``tests/cases_reset``.
================ ==== ====== ============================================ ==========

All eleven runs together take 1.4 s of simulation on the RTL in the sign-off
bench check.

6.1 Directed cases
------------------

The cases of the second plan review (S1 to S4) and two cases of the protocol
models (B2 and B4, section 6.2) are placed in the runs listed below. Each
is checked from the ports by the rules of section 5 and by the trace, and the
script checks that it took place as described (section 2).

==== ============ ================================================================
Case Run          Stimulus and check
==== ============ ================================================================
S1   exhaustion   Batches A, B and C each miss four pages in four banks, and D
                  hits four banks. They are accepted in consecutive cycles on an
                  idle table and with all 12 entries walking (12 walks
                  outstanding at A). With the parked store full, 125 batches
                  have parked 500 records beside 12 reserved tails, which leaves
                  three tracker slots, so A and B miss and D takes the last of
                  the 128 tracker slots. D's pages
                  are warmed in sets that no other stream uses, so D is a clean
                  hit and the 10-cycle bound of section 5.3 is asserted on it.
S2   invalidate   The walk of a new ctx 3 page waits at the port while
                  ``mmu_req_ready`` is low, and an invalidate of ctx 3 is
                  accepted. Two batches accepted 3 and 4 cycles before it miss
                  on new pages and on the queued page. The MMU takes no walk
                  until ``mmu_inv_done``. All 11 walks must then go out, be
                  answered and release their batches (end-of-run rule).
S3   invalidate   Lane 0 is held low from the cycle in which the request of a hit
                  batch of ctx 3 reaches it until past the end of the scan of
                  the next invalidate of ctx 3, and a second hit batch is
                  accepted two cycles before that invalidate. Then six lane 0 records of ctx 3 are answered
                  before a third invalidate, four lane 0 handshakes after it let
                  the last record of the stale entry into the lane, and lane 0
                  is held low past the scan. The invalidate rule of section 5.2
                  fails any old translation taken after ``mmu_inv_done``.
S4   faults       Three batches park eight lanes on an unreadable page (status 0,
                  perm[0] clear) behind an 80-cycle walk, with lanes that share
                  a line and a lane on a good page. Two batches hit the page
                  after the fill. A line request on that page fits no
                  translation, and each release must carry the fault flag.
B2   invalidate   Page 12 of ctx 4 is answered while one-lane hits on page 8,
                  in the same bank, are accepted in every cycle, so XB keeps the
                  fill grant away. The invalidate of ctx 4 is accepted four
                  cycles after the answer, while the TLB write still waits, and
                  the fill is withdrawn at the mark. A batch on page 12 after
                  ``mmu_inv_done`` must walk again, and its line request must
                  fit the new generation.
B4   invalidate   The walk of page 0 of ctx 4 is taken, and the walk of page 1
                  of ctx 4 waits at the port while ``mmu_req_ready`` is low.
                  The invalidate of ctx 4 is accepted with the first walk
                  outstanding, and the MMU then takes no walk until
                  ``mmu_inv_done``. Done must follow the answer to the first
                  walk, and the queued walk leaves after it and is answered
                  from the new generation.
==== ============ ================================================================

6.2 Protocol model cases
------------------------

The Murphi models of the miss handler (MALUKU-VTLB protocol model results,
section 7) give the bench cases B1 to B6. The reference model's internal state
was probed on every run to find where each takes place, and B2 and B4, which
no run held, were added as directed cases (section 6.1). The table below
gives the run that holds each case.

==== ============ ================================================================
Case Run          Where it takes place
==== ============ ================================================================
B1   invalidate   Case S3. A hit batch of ctx 3 is in AG when the second
                  invalidate of ctx 3 is accepted, and its lane 0 request waits
                  in the skid buffer past the scan. Done follows that request.
B2   invalidate   Directed case B2 (section 6.1).
B3   replay       Case R1. In one trial a late batch appends in the cycle in
                  which the engine's pointer reaches the tail with no read in
                  flight and the TLB write done, so the entry does not free and
                  replays the appended record. ``backpressure`` holds it once
                  by chance.
B4   invalidate   Directed case B4 (section 6.1).
B5   faults       A replay read waits a cycle for the loop's append write to
                  the same parked-store SRAM in 71 cycles of ``faults`` and 81
                  of ``invalidate``, and in every other run with misses.
B6   cold_miss    At 76 replay picks three or more entries are ready, filled
                  in an order other than allocation order, and the oldest is
                  not the lowest index.
==== ============ ================================================================

6.3 Double-way hits
-------------------

A page walked a second time after its entry has freed can be written into the
other way of its set (*MALUKU-VTLB specification*, section 5.4). While the
traces are written, ``tests/gen_cases.py`` looks at the model's four TLB banks
in every core cycle. A lookup in its first TC cycle whose ctx and tag match
the valid words of both ways is a double-way hit, and the two words must then
hold the same perm[3:0] and ppn[26:0]. The script stops with an error
otherwise, unless an invalidate of that ctx is draining, when an old and a new
word may stand side by side until the scan. It also counts second walks, which
are walks taken while the TLB holds the page and no invalidate of its ctx is
under way. An append or a hit would have saved each of them.

The counts printed by ``python3 tests/gen_cases.py`` for the base runs are
listed below. None of their double-way hits falls in a drain.

============== =============== ============
Run            Double-way hits Second walks
============== =============== ============
workload       0               0
cold_miss      0               6
exhaustion     0               0
replay         0               0
faults         33              32
invalidate     125             6
core_reset     148             62
reg_reset      3,574           13
registers      78              12
backpressure   60              76
total          4,018           207
============== =============== ============

With ``--stepping b`` the runs shared with the base revision give the same
counts, except ``registers`` with 108 double-way hits and 25 second walks.
``reserve`` adds 3 second walks and ``reserve_low`` none, for totals of 4,048
and 223.

The check was seen to fail on a copy of ``model/`` whose fill into way 1
inverts perm[1], a bit that reaches no port. Given that copy with
``--model-dir``, ``python3 tests/gen_cases.py faults`` stopped with::

    RuntimeError: faults: core cycle 1138: bank 2 ctx 51 hits both ways with perm and ppn ea5a3a9 and 1ea5a3a9

The exception for a draining invalidate is exercised by the directed run
``drain_double_way`` (seed 13), which is kept out of ``tests/cases/`` and
``tests/cases_b/``. ``python3 tests/gen_cases.py drain_double_way --out DIR``
writes it, with ``--stepping b`` for the B stepping and ``--stepping 2k`` for
the 2,048-entry derivative, and ``make drain-test`` writes the three traces
into ``build/drain/`` and replays them on the testbench.

Eleven slow walks and the first walk of a page of ctx 110 take the twelve MMT
entries. A second group on that page misses before the first fill and is held
at the queue head behind a further page until the first entry has freed. Lane
0 of the L2 port is then held low, so lane 0 hits fill its output register,
its skid buffer and RS and stop the pipeline while one more batch on the page
waits before XB. An invalidate of ctx 110 is accepted and stays in its drain,
because that batch has not passed XB. The second group allocates after the
accept, its walk is answered from the next generation of the page table, and
its fill is written into the other way during the drain. When lane 0 is
released, the waiting batch hits both ways. A group on a second page of ctx
110 queues behind these, so its walk leaves after the accept and is answered
during the scan.

The events of the run are listed below in core cycles of the trace.

================================ =====
Event                            Cycle
================================ =====
first fill of the page, way 1    680
invalidate accepted              774
second fill of the page, way 0   827
double-way hit, first TC cycle   871
scan starts                      872
second page answered             1,007
``mmu_inv_done``                 1,129
one-lane batch on the page       1,307
one-lane batch on the second     1,327
page
================================ =====

The script prints 1,737 core cycles, 17 walks and 1 double-way hit, which
falls in the drain, and the two words differ in ppn. Their perm is the same,
because the kind of a page in the page table follows VPN[4:0] and not the
generation. The script stops with an error when the run gives no draining
double-way hit with different words, or when the second page is not walked
once, after the accept, and answered between the start of the scan and
``mmu_inv_done``.

After ``mmu_inv_done`` a one-lane batch on the first page misses, because the
scan has cleared the fill of cycle 827, and the page is walked once more.
The residency rule of section 5.3 places the start of the scan no later than
cycle 872, from ``bat_ready`` and ``mmu_inv_done`` in cycle 1,129, so the
page is not held and the batch is not a clean hit. The fill of the second
page, answered in cycle 1,007, is written after the scan, and its one-lane
batch is the run's one clean hit, with a latency of 8 cycles. With the rule
that looked at the walk cycle alone, the bench stops with::

    core cycle 1318: hit batch 17 accepted in cycle 1307 has no line request after 10 cycles

The run passes the testbench on the base RTL and, with ``+stepping=b``, on the
B stepping. A copy of the RTL whose ``tlb_bank`` takes perm and ppn from way 1
where both ways hit passes the ten base runs, and fails this one with::

    core cycle 873: l2_req_data lane 2 expected 42c7ef806c03 actual 42d8fc1e6c03

Given a copy of ``model/`` whose fills wait while an invalidate drains, the
script stops with::

    RuntimeError: drain_double_way: 0 double-way hits while draining, 0 of them with different perm or ppn

The RTL checks the same rule. ``tlb_bank`` asserts, in the first TC cycle of
a lookup that hits both ways, that the two words carry the same perm and ppn,
unless an invalidate of the lookup's ctx is draining. Sign-off builds the
testbench without assertions, so ``make assertion-runs`` runs every run of
both revisions in the simulator and fails on an assertion error or on a run
that does not end with BENCH PASS. ``make drain-test`` applies the same rule
to the directed run, whose double-way hit passes the assertion through the
drain exception. Since the 1.0 GHz grade has its own traces,
``make assertion-runs`` also runs its twelve runs at 1.0 ns (section 10.5),
and the twelve runs of the B1 stepping with the two replays of section 10.6
that its own list leaves out. The 2,048-entry derivative adds its twelve
runs, its two replays and the capacity pass on the B1 RTL (section 10.10),
64 runs in all. Each level's runs and ``clk`` period are read from its
design file. All 64 runs and the three directed runs pass. A copy of the
RTL whose fill into way 1 inverts perm[1] fails the ``faults``,
``invalidate`` and ``core_reset`` runs with::

    ERROR: tlb_bank.sv:138: double-way hit, set 5 ctx 51: perm and ppn 0ea5a3a9 and 1ea5a3a9

6.4 Invalidates caught by resets
--------------------------------

A core reset alone keeps an invalidate that it catches before its done, and
the block pulses ``mmu_inv_done`` for it in cycle X+1 after the clear, with
``mmu_inv_ready`` rising in the same cycle. A reset of both domains forgets
it. No ready is high in a cycle in which the synchronized core reset is high
(*MALUKU-VTLB interface*, sections 7.1 and 7.3). The run ``reset_invalidate``
tests these rules on two streams, ``hold`` (stream 0, ctx 60) and ``probe``
(stream 1, ctx 61). Every invalidate is of ctx 61, and the MMU takes no walk
while one is pending. Each phase starts with a batch that warms a lane 0 page
of ``hold`` and a lane 2 page of ``probe``, and four batches of four new
``probe`` pages. Walks take 20 cycles. The phases are listed below with
their offsets at 900 MHz.

========= ====== ============================================================
Phase     Offset Stimulus
========= ====== ============================================================
drain     300    Lane 0 is held low from offset 290 to 340. Six lane 0 hits
                 and a hit on the ``probe`` page fill the lane and stop the
                 pipeline, so the invalidate accepted at 307 stays in its
                 drain. The core reset follows at 312.
scan      996    The core reset follows the invalidate by 60 cycles.
wait      1740   A new page of ``probe`` is walked for 768 cycles. The
                 invalidate follows 30 cycles later, and the core reset 80
                 cycles after the scan, while the stale entry still waits.
both      2790   Both resets follow the invalidate by 60 cycles, ``rst_n``
                 for 20 core cycles and ``reg_rst_n`` for 4 register cycles.
register  3534   A register reset of 3 cycles falls 60 cycles after the
                 invalidate.
offer     4090   A batch, a walk response that names no walk and the
                 invalidate are first offered in cycle j+2 of a core reset,
                 when the ready flops behind the three ports are high.
========= ====== ============================================================

Core resets last 6 cycles except in the ``both`` phase. A phase begins 300
cycles after the clear and scan that follow the previous reset, and both
streams are written again 40 cycles after each clear. After the drain
phase's done the host reads the eight counters, so that ``COUNT[7]`` shows the
owed pulse.

The script checks that the model's clear is in the phase named at the first
cycle of each reset with the invalidate owed, and idle with none owed in the
``offer`` phase, where the three ports are offered and their ready flops are
high. It checks that ``mmu_inv_done`` pulses in cycle X+1 after the drain,
scan and wait phases and in no cycle from the reset to X+1 after the
``both`` phase, and that ``probe`` pages are walked after each clear. The
invalidate of the ``register`` phase must be done within 356 cycles of its
accept, and the invalidate of the ``offer`` phase must be accepted in cycle
X+1. The testbench checks the rules of sections 4, 5 and 5.2 on the same
run. The offered batch is accepted after the clear and released with the
fault flag, because a core reset disables every stream.

The run is written for each level's model and clocks, with the lengths
listed below.

==================== ====== ===================================
Set                  Cycles Levels
==================== ====== ===================================
``cases_reset``      5,567  base
``cases_reset_b``    5,567  B stepping, B1 stepping, dense
``cases_reset_fast`` 5,636  1.0 GHz grade
``cases_reset_2k``   8,133  2,048-entry derivative
==================== ====== ===================================

A copy of the RTL in which the three readies are their flops alone and a
core reset clears the invalidate fails the new checks on every level. In the
simulator the base run stops with::

    core cycle 777: a ready is high in the first cycle of the core reset from cycle 775 (bat_ready 0, mmu_rsp_ready 1, mmu_inv_ready 0)

With the ready check taken out of a copy of the testbench, it stops at the
owed done instead::

    core cycle 912: invalidate accepted in cycle 770 and caught by the core reset from cycle 775 has no mmu_inv_done in the second cycle after the TLB clear

On the other levels ``core_reset``, with the reset run after it, stops with
the first message in cycle 521 (reset from cycle 519) on B, B1 and the dense
derivative, in cycle 542 (from 540) on the grade and in cycle 652 (from 650)
on the 2,048-entry derivative, where all three readies are high. Without the
ready check its second trace stops with the second message, in cycle 912
(accept 770, reset from 775) on B, B1 and dense, in cycle 949 (807, 812) on
the grade and in cycle 1,171 (901, 906) on the derivative.

7 Figures
=========

The workload run prints the two figures of the specification, listed below.
The other runs print ``hit_latency_cycles`` where they hold a clean hit, and
a run with a capacity pass prints the third figure.

================================ ====================================== =========
Figure                           Definition                             Goal
================================ ====================================== =========
``hit_translations_per_cycle``   lanes of the line requests taken on L2 at least 4
                                 in the steady phase (``meta.hex``
                                 words 3 and 4), divided by its length
``hit_latency_cycles``           largest latency of a clean hit in the  at most 10
                                 run (section 5.3)
``capacity_hit_fraction``        pages of the capacity pass not walked  at least 0.9
                                 again, divided by its pages (section   on the
                                 10.11)                                 derivative
================================ ====================================== =========

The current RTL gives 4.000 and 8 on the workload run.

8 Limits
========

The checks of section 5 cover translations, walks, releases and resets. Counter
values, STATUS and descriptor read-back are checked against the trace only. The
scan outputs are not compared. The hit-latency bound is asserted only on
batches that the bench can prove to be clean hits, so a hit that the bench
cannot prove resident is left to the trace comparison. The limits of the B
stepping's checks are given in section 10.3.

The rule of section 6.3 on the two ways of a set is checked on the model while
the traces are written, not on the RTL, because the bench reads no internal
signal. The RTL's TLB words are checked only through the translations that
reach the ports.

9 Mutants
=========

The sign-off mutant check runs every run on mutants drawn from the RTL. In the
current draw all 30 mutants over all modules are caught and 18 of the 20 in
control logic, with one mutant set aside by the check's rule for SRAM
addresses and two proved equivalent. Survivors of earlier draws were answered
by the stimulus listed below.

================================================ ==============================
Mutant                                           Answered by
================================================ ==============================
``register_file``: bit 11 of the ``COUNT[4]``    ``faults`` reads ``COUNT[4]``
increment stuck at 0                             at 2,102. ``workload`` reads
                                                 ``COUNT[0]`` at 2,120 and
                                                 ``COUNT[1]`` at 8,464.
``tlb_replacement``: fill condition of the       ``cold_miss``, whose three
recent-way bit of bank 2, set 118, stuck at 1    pages in that set walk in the
                                                 order 0, 512, 1024, 0 only
                                                 when the bit is kept
================================================ ==============================

The survivors below are accepted, because they change no port value.

================================================ ==============================
Mutant                                           Reason
================================================ ==============================
``sram_128x64`` of bank 3, way 1: address bit 0  The inversion is a fixed
inverted at every access                         permutation of the rows of one
                                                 macro, used alike by reads and
                                                 writes. The clear after reset
                                                 writes every row before the
                                                 first lookup.
``batch_tracker``: a mark term of the slot-group With the gate open, a slot
clock-gate enable stuck at 1                     that no allocation or mark
                                                 names loads its own lanes and
                                                 fault flag again.
``register_file``: clock-gate enable of          With the gate open and no
``COUNT[6]`` stuck at 1                          event, the counter adds zero.
``batch_input``: reset condition of ``ag1_base`` ``ag1_base`` also loads in the
stuck at "not in reset"                          first reset cycle if DS holds
                                                 a batch. The same reset clears
                                                 ``ag1_valid``, and the next
                                                 batch loads ``ag1_base`` again
                                                 before AG2 reads it.
``replay_engine``: enable of the reset write of  Outside reset the write of the
``buffer[0].valid`` stuck at 1                   whole word in the same block
                                                 overrides it. The check proves
                                                 it equivalent.
================================================ ==============================

The ``batch_input`` and ``register_file`` gate mutants remain survivors of the
current draw, because the check's proof does not finish on this design.

10 B stepping
=============

The B stepping (*MALUKU-VTLB microarchitecture and contracts*, section 12) is
the same block with PARK_RESERVE at 0x0008 and the allocation rule that goes
with it. The same testbench runs it with ``+stepping=b``, which reads the
traces from ``tests/cases_b/`` and turns on the checks of section 10.3. These
traces are written by ``python3 tests/gen_cases.py --stepping b`` against
``VtlbModel(b_stepping=True)``. Without the option the script writes the base
traces, which the B stepping does not change.

10.1 Runs
---------

The B stepping has the twelve runs listed below, each given as
``+test=NAME +stepping=b``. ``core_reset`` is given as
``+test=core_reset +stepping=b +then=reset_invalidate +then_traces=cases_reset_b``,
so that it also replays the reset run of section 6.4 from ``cases_reset_b``. Together
they take 1.9 s of simulation on the RTL in the sign-off bench check.

============== ==== ====== =====================================================
Run            Seed Cycles Stimulus
============== ==== ====== =====================================================
workload,      as   as     The base runs of section 6. PARK_RESERVE stays at 32
cold_miss,     base base   and never holds an allocation, so their B traces
exhaustion,                equal the base traces line for line.
replay,
faults,
invalidate,
core_reset,
reg_reset,
backpressure
registers      9    11419  The base stimulus. Its write of all ones sets
                           PARK_RESERVE to 511, which reads back as 0x1FF, and
                           pages are then walked one at a time, so the run
                           takes four times as many cycles as on the base
                           revision.
reserve        11   4856   Three phases at PARK_RESERVE 32 (the reset value,
                           read first), 100 and 300. In each phase, batches of
                           four pages park records on ten pages whose walks
                           are answered 4N + 150 cycles after the phase starts,
                           until 14, 98 or 298 slots are free (N = 122, 101 and
                           51 batches). Six batches then append three groups to
                           those pages and bring one new page each. After the
                           last phase a register reset must leave 300 in the
                           register and a core reset must set it to 32.
reserve_low    12   5257   The phases of ``reserve`` at PARK_RESERVE 0, 1 and
                           2, each with 14 slots left by the pile, so that the
                           store runs full as in the base revision.
============== ==== ====== =====================================================

10.2 Directed cases
-------------------

The script logs the miss loop's decision on its head group in every cycle of
the model, and it stops when a case of the table below does not take place.

============ ===================================================================
Run          Condition checked on the model
============ ===================================================================
reserve      In every phase an allocation is held by the reserve and no group is
             held by a full store. Every pile page is answered before the first
             new page is walked, and that walk leaves while pile records are
             still parked, so walks stop and resume as replays free slots.
             PARK_RESERVE reads 32, 100, 300, 300 and 32. The first phase run
             on the base model walks new pages before any pile page is answered
             and holds a group on a full store while its batch is partly
             parked.
reserve_low  The core outputs equal those of the base model in every cycle. In
             every phase a group is held on a full store while its batch is
             partly parked, and at PARK_RESERVE 2 an allocation takes place
             with exactly two free slots.
============ ===================================================================

10.3 Checks
-----------

The rules below are added to those of section 5.2 on B runs.

=============== ===============================================================
Subject         Rule
=============== ===============================================================
registers       0x0008 is mapped. A read returns [31:9] zero and in [8:0] a
                value that PARK_RESERVE may hold during the access. Writes are
                followed with the same bounds as descriptor writes (section
                5.1), and a core reset sets 32.
allocation      The walk of a page that has had no answer since the last core
                reset marks the allocation of its entry. At most 512 less the
                used slots counted below may then be free, and this must not
                be below 2 or below the smallest PARK_RESERVE that may have
                held between the accept of the allocating batch and the walk.
=============== ===============================================================

The used slots are a lower bound taken from the ports. Each page whose walk
was taken earlier and has no answer holds its reserved tail and at least one
record. It also holds one record for each page group on it in a batch accepted
before the allocating batch, and in lower lanes of that batch when no two of
its pages share a bank, because groups reach the loop in that order and none
is replayed before its walk is answered. The allocating batch is the oldest
batch in flight with a lane on the page. Batches whose descriptor version is
not certain are left out.

Run on the base RTL with the trace comparison and the register rule switched
off, the allocation rule stops ``reserve`` at its first new page with at most
14 free slots against a reserve of 32, and traces of the 100 and 300 phases
alone with 98 and 298 free slots. It passes ``reserve_low`` there.

The bound counts no group still in the miss queue, so a full store cannot be
seen from the ports. That no batch is split by a full store is checked by the
script on the model (section 10.2) and then held cycle by cycle by the trace
comparison. The bound leaves out pages walked again after an answer, so runs
with evictions and invalidates are covered by the trace alone.

10.4 Results
------------

The B configuration gives the results below on the patched RTL, with the
mutant draw of the default seed, from ``signoff run`` of
``signoff/maluku_vtlb_b.toml`` with ``--only lock,design,bench,coverage,mutants``
after ``make eco-rtl``.

=========== ==================================================================
Check       Result
=========== ==================================================================
bench       12 of 12 runs pass in 4.3 s of simulation, 4.000 translations a
            cycle and a hit latency of 8 cycles on ``workload``
coverage    1,021 of 1,021 lines and 382 of 382 branches
mutants     30 of 30 over all modules and 18 of 20 in control logic, with 19
            set aside by the check's rule for SRAM pins
=========== ==================================================================

The two control survivors are the ``batch_input`` reset of ``ag1_base`` and
the ``COUNT[6]`` clock-gate enable of section 9. The draw holds no mutant of the
reserve logic. Three changes of it made by hand are each caught by the trace:
the compare taken as greater than (``registers``, ``reserve`` and
``reserve_low``), bit 8 of the write dropped (``registers`` and ``reserve``)
and a reset value of 0 (``reserve``).

10.5 1.0 GHz grade
------------------

The grade ``maluku_vtlb_fast`` has the RTL of the B stepping and a 1.0 ns
``clk`` (*MALUKU-VTLB specification*, section 14). Its traces are the set
``cases_fast`` of section 2.1, written by ``make cases-fast``
(``python3 tests/gen_cases.py --stepping b --grade fast``). They hold the
twelve runs of section 10.1 with the same names, seeds and stimulus, and each
run is given as ``+test=NAME +stepping=b +traces=cases_fast``. ``core_reset``
is followed by the reset run of ``cases_reset_fast`` (section 6.4), with
``+then=reset_invalidate +then_traces=cases_reset_fast``. The script refuses
``--grade fast`` without ``--stepping b``.

A ``reg_clk`` cycle spans five core cycles instead of 4.5, so the host's
accesses take more core cycles and every run is 37 to 189 cycles longer, as
listed below. Every directed case of sections 6.1 and 10.2 still passes its
check in the script, so no run was changed for the grade. ``core_reset`` and
``reg_reset`` have no such check, and their resets land at other phases of
the register handshake. ``core_reset`` gives 207 walks and 110 double-way
hits against 208 and 148 at 900 MHz, and every other run gives the counts of
its B trace.

============== ======= ======= ============== ======= =======
Run            Cycles  900 MHz Run            Cycles  900 MHz
============== ======= ======= ============== ======= =======
workload       3,391   3,322   core_reset     4,261   4,168
cold_miss      4,649   4,596   reg_reset      2,401   2,349
exhaustion     4,685   4,632   registers      11,608  11,419
replay         2,180   2,143   backpressure   4,410   4,357
faults         2,832   2,779   reserve        4,946   4,856
invalidate     5,843   5,774   reserve_low    5,341   5,257
============== ======= ======= ============== ======= =======

The grade gives the results below from ``signoff run`` of
``signoff/maluku_vtlb_fast.toml`` with ``--only bench,coverage,mutants``, on
the same mutant draw as the B stepping.

=========== ==================================================================
Check       Result
=========== ==================================================================
bench       12 of 12 runs pass in 6.2 s of simulation at 1.0 ns, against
            6.3 s for the B runs measured beside them, with 4.000
            translations a cycle and a hit latency of 8 cycles on ``workload``
coverage    1,039 of 1,039 lines and 382 of 382 branches
mutants     30 of 30 over all modules and 18 of 20 in control logic, with the
            two control survivors of section 10.4
=========== ==================================================================

The three checks are still listed as open for the grade in the pending list,
which says that no bench run starts at 1.0 ns, so each also reports that
nothing fails under its row.

10.6 B1 stepping
----------------

The B1 stepping (*MALUKU-VTLB specification*, section 13.1) is the B stepping
with WALK_LIMIT at 0x000C, which holds back the allocation of a new MMT entry
while that many walks are open. The testbench runs it with ``+stepping=b1``,
which keeps every check of the B stepping and adds those of section 10.7. Its
traces are the set ``cases_b1``, written by ``make cases-b1``
(``python3 tests/gen_cases.py --stepping b1``) against the B1 model. A core
reset sets WALK_LIMIT to 0, and B1 then behaves as B cycle for cycle, so the
B traces are also replayed on it with ``+stepping=b1 +traces=cases_b``.

The directed runs are listed below.

================= ==== ====== ==================================================
Run               Seed Cycles Stimulus
================= ==== ====== ==================================================
walk_limit        14   4154   Four phases of six cold batches (three in the
                              first), each with four new pages in four banks on
                              a stream of its own, under WALK_LIMIT 1, 4, 12 and
                              15. Walks take 28 to 32, 140 to 160 and 110 to 130
                              cycles, so every limit binds. The limit is read
                              back after each write and set to 0 at the end.
walk_limit_change 15   3412   A write of 0xFFFF_FFF7 reads back 7, and the limit
                              is then set to 0. It falls to 3 while all 12
                              entries walk, rises to 6 while groups wait on it
                              and is lifted to 0 while they still wait. A write
                              of 9 outlasts a register reset, and a core reset
                              sets 0.
================= ==== ====== ==================================================

The script checks each case on the model while it writes the traces, as in
section 10.2, and stops when one does not take place. In ``walk_limit`` the
walks taken and not answered reach exactly the limit in each phase (12 in the
last two), the limit holds a group in the phases at 1 and 4 and a full table
holds one at 12 and 15, and the B model gives other walks. In
``walk_limit_change`` more than three walks are open when the limit falls to
3, no page is allocated until fewer than three are open, and the port then
carries at most three walks. The raise to 6 admits waiting groups up to six
open walks, and the lift lets more than six open. WALK_LIMIT reads 7, 0, 3,
6, 0, 9, 9 and 0.

The runs of the B1 stepping are given to the sign-off command as
``+test=walk_limit +stepping=b1``, ``+test=walk_limit_change +stepping=b1``
and ten replays, ``+test=NAME +stepping=b1 +traces=cases_b`` for every run of
section 10.1 except ``reg_reset`` and ``reserve_low``. The ``core_reset``
replay is followed by the reset run of ``cases_reset_b`` (section 6.4), with
``+then=reset_invalidate +then_traces=cases_reset_b``, and the dense
derivative has the same list. ``make assertion-runs`` replays the two left
out as well, so every B run is seen on the B1 RTL.

10.7 B1 checks
--------------

The rules below are added to those of sections 5.2 and 10.3 on B1 runs.

=============== ===============================================================
Subject         Rule
=============== ===============================================================
registers       0x000C is mapped under ``+stepping=b1`` and stays unmapped
                under ``+stepping=b``. A read returns [31:4] zero and in [3:0]
                a value that WALK_LIMIT may hold during the access. Writes are
                followed with the bounds of descriptor writes (section 5.1),
                and a core reset sets 0.
walk limit      At every walk request taken by the MMU, the walks taken and not
                yet answered, the new one included, are at most the largest
                WALK_LIMIT that may hold from 4 cycles before the last cycle
                with ``mmu_req_valid`` low up to the cycle before the request.
                Where a limit of 0 may hold in that window, the walk is not
                compared.
end of run      A run that writes a WALK_LIMIT other than 0 compares at least
                one walk.
=============== ===============================================================

The walk rule follows from the allocation rule. An entry is open from the
cycle after its allocation to the cycle after its response, and the loop
allocates at most one entry a cycle. The walks outstanding at a new walk
belong to entries that were all open before the last of them was allocated,
so they number at most the limit in force at that allocation. That
allocation is not earlier than the one of the new walk. A walk waiting in the
block is offered as soon as the port register is free, and an allocation can
be offered in the next cycle, so the new walk was allocated after the last
cycle with ``mmu_req_valid`` low. The 4 cycles are a margin on that latency.
Entries allocated under a higher limit still send their walks after a write
lowers it, and the port stays busy until they have gone, so the window then
reaches back to the higher limit. A write acknowledged after a core reset may
have been performed on either side of the reset, and both values then stay
possible until the next write.

Each B1 run prints the walks compared, the most walks outstanding at a
compared walk and the most at any walk, for example::

    walk limit: 84 walks checked, at most 12 outstanding, 12 over all walks

The figures of the directed runs are listed below by the limit in force. The
last column counts the compared walks whose outstanding walks equal the
limit. At 15 the table of 12 entries binds first. The replays write no limit
and compare no walk.

================= ===== ======== =========== ========
Run               Limit Compared Outstanding At limit
================= ===== ======== =========== ========
walk_limit        1     12       at most 1   12
walk_limit        4     24       at most 4   15
walk_limit        12    24       at most 12  2
walk_limit        15    24       at most 12  0
walk_limit_change 3     15       at most 3   12
walk_limit_change 6     9        at most 6   7
================= ===== ======== =========== ========

The 24 walks of ``walk_limit_change`` under a limit of 0, before the fall to
3, are not compared. After the fall, walks already allocated under 0 are sent
with the port busy, and the first walk compared against 3 comes once the
open walks have fallen below it.

The bench checks only that the limit is kept. A group held longer than the
limit asks for is seen by the trace comparison alone.

Each check was seen to fail on the inputs below. The RTL copies were made by
hand from the patched sources in a build folder. One ignores the limit, one
allocates while the open walks equal it, one keeps bit 4 of a write and reads
it back, and one resets WALK_LIMIT to 1. The two that break the walk rule
also drop the RTL's assertion of the same rule, which the simulator would
otherwise report first. Where the trace is named as off, a copy of the
testbench skips the comparison of that domain, so that the check itself is
seen. The testbench copies take every limit one lower, or open the window
100,000 cycles early.

========================================= ================= ======================================
Bad input                                 Run               First failure
========================================= ================= ======================================
RTL ignoring the limit                    walk_limit        ``core cycle 861: mmu_req_valid
                                                            expected 0 actual 1``
The same, core trace off                  walk_limit        ``core cycle 861: walk of page c00001
                                                            ctx 120 leaves 2 walks outstanding,
                                                            WALK_LIMIT at most 1 since core cycle
                                                            855``
The same, core trace off                  walk_limit_change ``core cycle 1042: ... leaves 12 walks
                                                            outstanding, WALK_LIMIT at most 3
                                                            since core cycle 1037``
RTL allocating at the limit, trace off    walk_limit_change ``core cycle 1101: ... leaves 4 walks
                                                            outstanding, WALK_LIMIT at most 3
                                                            since core cycle 1096``
Testbench taking each limit one lower     walk_limit        ``core cycle 1563: ... leaves 4 walks
                                                            outstanding, WALK_LIMIT at most 3
                                                            since core cycle 1555``
RTL keeping bit 4, register trace off     walk_limit_change ``reg cycle 51: WALK_LIMIT read 17``
RTL resetting to 1, register trace off    walk_limit_change ``reg cycle 681: WALK_LIMIT read 1``
RTL resetting to 1, B traces              11 of 12 replays  ``mmu_req_valid expected 1 actual 0``
Testbench with the window opened early    both directed     ``end of run: WALK_LIMIT was set, but
                                                            no walk was checked against it``
B1 RTL under ``+stepping=b``              walk_limit_change ``reg cycle 51: unmapped address c
                                                            read 7``
========================================= ================= ======================================

The one replay that passes on the RTL that resets the limit to 1 is
``registers``, whose reserve of 511 lets one walk out at a time.

10.8 B1 results
---------------

The B1 configuration gives the results below on the patched RTL, with the
mutant draw of the default seed, from ``signoff run`` of
``signoff/maluku_vtlb_b1.toml`` with ``--only lock,design,bench,coverage,mutants``.

=========== ==================================================================
Check       Result
=========== ==================================================================
bench       12 of 12 runs pass in 4.1 s of simulation, 4.000 translations a
            cycle and a hit latency of 8 cycles on the ``workload`` replay
coverage    1,056 of 1,056 lines and 386 of 386 branches
mutants     30 of 30 over all modules and 18 of 20 in control logic, with 19
            set aside by the check's rule for SRAM pins
=========== ==================================================================

The two control survivors are those of section 10.4. One control mutant falls
in the walk limit: the answered-walk term of ``miss_table`` stuck at 0, which
holds allocations too long and is caught by the trace of
``walk_limit_change`` (``core cycle 1106: mmu_req_valid expected 1 actual
0``). A mutant that lets too many walks out is left to the hand-made changes
of section 10.7.

The B configuration, run beside it, still passes its twelve runs, in 4.2 s,
with 1,039 of 1,039 lines, 382 of 382 branches and the mutant counts of
section 10.4. ``make assertion-runs`` passes all 48 runs in about 30 s.

10.9 Dense derivative
---------------------

The dense derivative ``maluku_vtlb_dense`` has the B1 function, so its
design file lists B1's twelve runs on B1's traces (``tests/cases_b1`` and
``tests/cases_b``), and no trace set changes. Its sign-off configuration
runs them on the B1 RTL and on its own routed netlist. The first whole
sign-off of the derivative (run dense-d1, without ``--record``) gave the
results below on the RTL.

=========== ==================================================================
Check       Result
=========== ==================================================================
bench       12 of 12 runs pass, 4.000 translations a cycle and a hit latency
            of 8 cycles on the ``workload`` replay
coverage    1,057 of 1,057 lines and 386 of 386 branches
mutants     30 of 30 over all modules and 18 of 20 in control logic, with 19
            set aside by the check's rule for SRAM pins
gatesim     every run on the routed netlist passes
=========== ==================================================================

The two control survivors are those of section 10.4. CI synthesizes and
places the derivative and runs its early sign-off on every landing
(``make dense-place dense-early``), beside the other levels' chains.

10.10 2,048-entry derivative
----------------------------

The 2,048-entry derivative ``maluku_vtlb_2k`` has the B1 function with twice
the TLB (*MALUKU-VTLB specification*, section 15). Each way of each bank
holds 256 sets, the set is VPN[9:2] and the tag VPN[27:10]. The clear after a
core reset takes 256 cycles, an invalidate scan takes 512, and IDENT reads
0x5654_0002. No trace of the released levels replays on it, so it has its
own trace set ``cases_2k``, written by ``make cases-2k``
(``python3 tests/gen_cases.py --stepping 2k``) against the B1 model at 256
sets with the derivative's IDENT. The model takes the set count as a
parameter with a default of 128.

The set holds the twelve B runs and the two directed runs of section 10.6,
with their names and seeds. The design file gives the twelve runs listed
below to the sign-off command, each as
``+test=NAME +stepping=b1 +traces=cases_2k``. ``core_reset`` is followed by
the reset run of ``cases_reset_2k`` (section 6.4), with
``+then=reset_invalidate +then_traces=cases_reset_2k``, and
``make assertion-runs`` also gives the B replays on the derivative that set.
As on B1, ``reg_reset`` and ``reserve_low`` are left out of that list and
replayed by ``make assertion-runs``. The last column gives the length of the same run
for B1.

================= ====== ====== ===============================================
Run               Cycles B1     Stimulus
================= ====== ====== ===============================================
walk_limit        4,285  4,154  as B1 (section 10.6)
walk_limit_change 3,596  3,412  as B1
workload          3,457  3,322  as B (section 10.1)
cold_miss         11,005 4,596  pages of the replacement case 1,024 pages
                                apart, the capacity pass (section 10.11), and
                                the case again in set 246
exhaustion        4,763  4,632  as B
replay            2,274  2,143  as B
faults            2,910  2,779  as B
invalidate        8,721  5,774  the ctx 3 and ctx 4 phases moved for the
                                longer scan, as listed below
core_reset        4,429  4,168  as B
registers         11,530 11,419 as B
backpressure      4,884  4,357  as B
reserve           5,045  4,856  as B
reg_reset         2,480  2,349  as B, replayed by ``make assertion-runs``
reserve_low       5,387  5,257  as B, replayed by ``make assertion-runs``
================= ====== ====== ===============================================

The twelve listed runs take 66,899 core cycles against 55,612 on B1. Every
run starts about 128 cycles later because of the longer clear, each core
reset adds about 128 cycles more and each invalidate about 256. Every
directed case of sections 6.1, 10.2 and 10.6 still passes its check in the
script on the derivative's model. The script counts 3,919 double-way hits and 188 second
walks over the fourteen runs, none of them in a drain.

Two runs change their stimulus for the larger TLB. In ``cold_miss`` the three
pages of the replacement case lie 4 x 256 pages apart, so that they still
share set 118 of bank 2. After the capacity pass the case runs a second time
in set 246 of bank 2 (stream 8, ctx 36, from offset 9,600), the other set
whose low seven bits are 118, while bank 2 takes no other fill. It answers a
mutant of the recent-way bit of that set (section 10.13). In ``invalidate``
the scan and the slow walks of the first phase take 256 cycles more, so the
traffic of that phase ends 1,536 cycles later. The ctx 3 phase therefore
starts at offset 4,136 instead of 2,600, and each later phase of ctx 3 and
ctx 4 moves by another 256 cycles for each invalidate before it. The checks
of case S3 take the scan as 512 cycles.

10.11 Capacity pass
-------------------

``cold_miss`` of the derivative ends with a capacity pass over 1,536 pages,
three quarters of the 2,048 entries. Stream 9 (ctx 37) maps 1,536
consecutive pages from VPN 0x40_0000, so pages p and p + 1,024 share a set
and bank and no set and bank takes more than two of the pages. The first
pass is 384 batches, each with four pages in four banks, offered one a cycle
behind the rest of the run, and the MMU answers each of its walks 16 cycles
after taking it. The second pass offers the same pages with new lines
7,600 cycles later, again one batch a cycle. The misses of the first pass are
bound by the replay of their records, about three cycles a page, so the pass
costs about 5,700 cycles in whichever run holds it. ``cold_miss`` was chosen
because cold misses and replacement are its subject and it is short on B1.
With the pass it stays shorter than ``registers``, and the twelve runs keep
well inside the time budget (section 10.13).

The script stops unless every page of the first pass was walked once and
answered at least 64 cycles before the second pass starts, and unless the
second pass is accepted in 384 consecutive cycles with no other batch among
them. It also stops unless the model walks no page of the second pass again
at 256 sets, and more than half of them at 128. Words 6 and 7 of
``meta.hex`` bound the accepts of the second pass.

The testbench takes every page of a batch accepted in that window into the
pass, and a page walked after it joined the pass has missed. The run prints
``FIGURE capacity_hit_fraction`` as the pages not walked again divided by
all pages of the pass, and it fails when the fraction lies below the floor of
its trace set (section 2.1). A window that holds no page, or a batch in it
whose descriptor version is not certain, also fails the run.

The same stimulus is written on B1's model by
``python3 tests/gen_cases.py --stepping b1 --capacity cold_miss --out DIR``,
and ``make assertion-runs`` writes it into its own folder and runs it on the
B1 RTL, under the floor of 0 of ``cases_b1``. At 128 sets every set and bank
takes three of the pages, one more than its ways. Each fill of the first pass
then evicts the page filled two before it in that set, and the second pass
misses on every page. The results on the model and on the RTL are listed
below.

================== ==== ====== ================= ============ =========
Level              Sets Cycles Second pass       Pages walked Hit
                               accepted (cycles) again        fraction
================== ==== ====== ================= ============ =========
``maluku_vtlb_2k`` 256  11,005 9,826 to 10,209   0            1.000
B1                 128  14,231 9,551 to 14,057   1,536        0.000
================== ==== ====== ================= ============ =========

The floor of 0.9 allows for a page walked again after its entry has freed,
whose fill can evict the other page of its set (section 11). The pass
touches each page once in each pass and so shows no such eviction. The
derivative gives 1.000 on the model and on the RTL.

10.12 Derivative checks
-----------------------

The derivative is run with ``+stepping=b1``, so every check of the B and B1
steppings applies to it unchanged. The checks that depend on the TLB read the
second table of section 2.1 by the trace set of the run. These are the idle
ports through the clear and the IDENT value (section 5.2), the set and the
scan length of the residency rule (section 5.3), and the capacity floor
(section 10.11). No check was weakened for the derivative, and every run of
the released levels still passes (section 10.13).

Each new check was seen to fail on the bad input listed below. A testbench
copy changes one value of the testbench's table and nothing else. The runs
were made in the simulator on the derivative's RTL as it stood at the time
of section 10.13, or on B1's RTL where B1 is named.

================ ================================ ======================================
Check            Bad input and run                First failure
================ ================================ ======================================
clear length     ``walk_limit`` of                ``core cycle 147: a port is active
                 ``tests/cases_b1`` (128-cycle    during the TLB clear after reset``
                 clear) replayed as ``cases_2k``
                 on the B1 RTL
IDENT            testbench copy with 0x5654_0001  ``reg cycle 64: IDENT read 56540002``
                 for ``cases_2k``,
                 ``walk_limit_change``
scan length      testbench copy with 1,024 scan   ``core cycle 1527: hit batch 17
                 cycles for ``cases_2k``,         accepted in cycle 1516 has no line
                 ``drain_double_way`` written     request after 10 cycles``
                 with ``--stepping 2k``
set count        testbench copy with 256 sets for ``core cycle 1062: hit batch 5
                 ``cases_b1``, B1 capacity trace  accepted in cycle 1051 has no line
                 on the B1 RTL                    request after 10 cycles``
set count        testbench copy with 256 sets for ``core cycle 918: hit batch 5 accepted
                 ``cases_b``, ``cold_miss`` of    in cycle 907 has no line request
                 ``tests/cases_b`` on the B1 RTL  after 10 cycles``
set count limit  testbench copy with 512 sets for ``testbench: trace set cases_2k has
                 ``cases_2k``, ``cold_miss``      512 TLB sets, more than the 256
                                                  tracked``
capacity floor   testbench copy with a floor of   ``end of run: capacity hit fraction
                 1.001 for ``cases_2k``,          1.000 below the floor 1.001 of trace
                 ``cold_miss``                    set cases_2k``
capacity floor   testbench copy with a floor of   ``end of run: capacity hit fraction
                 0.9 for ``cases_b1``, B1         0.000 below the floor 0.900 of trace
                 capacity trace on the B1 RTL     set cases_b1``
capacity window  ``cold_miss`` with ``meta.hex``  ``end of run: no page accepted in the
                 words 6 and 7 set to 1 and 10    capacity pass, core cycles 1 to 9``
capacity window  ``core_reset`` with the window   ``core cycle 1198: capacity pass batch
                 over the whole run               af accepted while stream 13 is
                                                  rewritten``
================ ================================ ======================================

With the scan at 1,024 cycles the latest start of the scan is placed 512
cycles too early, before the answer of the fill that the drain run writes
during the drain. The page is then taken as held, and its miss after
``mmu_inv_done`` is held to the bound. Under the table's 512 cycles the same
trace passes in ``make drain-test``, with its one clean hit at 8 cycles and
the RTL's double-way assertion passed through the drain exception. On the
derivative the invalidate is accepted in cycle 905, the scan runs from cycle
1,003 and ``mmu_inv_done`` pulses in cycle 1,516. A scan
taken too short, or too few sets, only makes the rule take more pages as
cleared or evicted, so those values cannot fail a run.

The checks of the script were seen to fail as listed below.

================ ================================ ======================================
Check            Bad input                        First failure
================ ================================ ======================================
capacity case    a copy of ``model/`` whose fills ``RuntimeError: cold_miss: 1024 of
                 leave the recent-way bit alone,  1536 pages walked again in the second
                 given with ``--model-dir`` to    capacity pass with 256 sets``
                 ``--stepping 2k cold_miss``
replacement case ``cold_miss`` with the page      ``RuntimeError: cold_miss: pages of
                 spacing of 128 sets, on the      set 118 walked in the order [0, 512,
                 model at 256 sets                1024]``
phase shift      ``invalidate`` with the ctx 3    ``RuntimeError: invalidate: no ctx 3
                 phase moved by 5 x 256 cycles    walk waiting at cycle 4774``
================ ================================ ======================================

10.13 Derivative results
------------------------

The derivative's configuration gives the results below on its patched RTL
(``make 2k-rtl``), with the mutant draw of the default seed, from
``signoff run`` of ``signoff/maluku_vtlb_2k.toml`` with
``--only lock,design,bench,coverage,mutants``.

=========== ==================================================================
Check       Result
=========== ==================================================================
bench       12 of 12 runs pass in 2.9 s of simulation, 4.000 translations a
            cycle and a hit latency of 8 cycles on ``workload``, and a
            capacity hit fraction of 1.000 on ``cold_miss``
coverage    1,067 of 1,067 lines and 393 of 393 branches
mutants     30 of 30 over all modules and 18 of 20 in control logic, with two
            more proved equivalent
=========== ==================================================================

The two control survivors are those of section 10.4. The first two runs of
the draw caught 29 of 30 over all modules. The survivor was the fill
condition of the recent-way bit of bank 2, set 246, stuck at 1. It survived
a ``cold_miss`` with no case in set 246, and one with the case beside the
set 118 case, 30 cycles after each of its batches. There the fill way that
the mutant copies into the bit follows the fills of set 118, and the walks
keep their order. Run at the end of ``cold_miss``, where bank 2 takes no
other fill, the case catches the mutant with::

    core cycle 10874: l2_req_valid expected 1 actual 0

The released configurations, run one after another with the same checks,
pass as listed below, each with the reset run of section 6.4.

================ ======== ========== ============== ========== ======== ========
Configuration    Bench    Simulation Lines          Branches   Mutants, Mutants,
                          (s)                                  all      control
================ ======== ========== ============== ========== ======== ========
base             11 of 11 1.4        1,042 of 1,042 385 of 385 30 of 30 18 of 20
B                12 of 12 1.9        1,049 of 1,049 389 of 389 30 of 30 18 of 20
B1               12 of 12 2.0        1,067 of 1,067 393 of 393 30 of 30 18 of 20
1.0 GHz grade    12 of 12 2.8        1,049 of 1,049 389 of 389 30 of 30 18 of 20
dense derivative 12 of 12 1.9        1,067 of 1,067 393 of 393 30 of 30 18 of 20
================ ======== ========== ============== ========== ======== ========

``make assertion-runs`` passes all 64 runs in about 22 s, and
``make drain-test`` passes its three directed runs. ``signoff lock`` prints
``LOCK PASS``, with the released trace sets as committed (section 11).

10.14 Changes since release 1.4
-------------------------------

The hunks of ``git diff 8d29f1c -- tb/ tests/gen_cases.py model/`` are listed
below by file and by the first line of each hunk in the new file, with the
reason for each. At the default of 128 sets the model and the script write
``tests/cases``, ``tests/cases_b``, ``tests/cases_b1`` and
``tests/cases_fast`` byte for byte as before, and ``tb/models/`` is
unchanged.

===================== ======= ==================================================
File                  Line    Change and reason
===================== ======= ==================================================
``lookup_model.py``   5       ``TLB_SETS`` of 128, the default set count
\                     25      ``tlb_set`` and ``tlb_tag`` give the set and tag of
                              a VPN for any power-of-two set count
\                     365     ``TlbBankModel`` sizes its ways by the set count
\                     452     ``TlbReplacementModel`` keeps one bit per set of
                              that count
\                     490     ``BankCrossbarModel`` keeps the set count
\                     532     the lookup's set and tag come from ``tlb_set`` and
                              ``tlb_tag`` (VPN[9:2] and VPN[27:10] at 256 sets)
\                     611     ``TlbClearModel`` keeps the last set
\                     664     the clear after reset ends at the last set, so it
                              takes one cycle a set
\                     680     the invalidate scan ends at the last set, so it
                              takes two cycles a set
\                     827     ``LookupModel`` passes the set count to its units
``miss_model.py``     4       imports of the set helpers
\                     96      the fill word's tag and the handler follow the set
                              count
\                     389     the fill's set and word follow the set count
``register_model.py`` 35      ``RegisterModel`` takes the IDENT value
\                     157     an IDENT read returns that value
``vtlb_model.py``     7       imports of the defaults
\                     39      ``VtlbModel`` takes ``tlb_sets`` and ``ident`` and
                              passes them down
``tb_maluku_vtlb.sv`` 16      the fixed clear, scan and IDENT values give way to
                              the table of section 2.1, and ``BANK_SETS``
                              (1,024) sizes the install counts
\                     49      ``cases_2k`` joins the clock table, and the second
                              table gives sets, clear, scan, IDENT and floor of
                              each set
\                     152     variables for the values of the replayed set
\                     165     the capacity window of ``meta.hex``
\                     230     install counts sized by ``BANK_SETS``
\                     244     the pages of the capacity pass
\                     329     ``bank_set`` gives the set and bank of a page at
                              the set's count (VPN[9:0] at 256 sets)
\                     806     the residency rule counts installs by
                              ``bank_set``
\                     823     the latest scan start uses the set's scan length
\                     868     the capacity pass: pages join at accept, the
                              figure and the floor at the end
\                     930     a core reset clears every install count
\                     1159    a walk of a page of the pass marks it missed
\                     1182    installs counted by ``bank_set``
\                     1241    a batch accepted in the window joins the pass
\                     1281    the ports stay idle for the set's clear length
\                     1426    IDENT is compared with the set's value
\                     1564    every install count starts at zero
\                     1630    the set's values are read from the table, and a
                              set count beyond ``BANK_SETS`` stops the run
\                     1660    words 6 and 7 of ``meta.hex``
\                     1688    the capacity figure and floor before the other
                              figures
``gen_cases.py``      5       ``functools`` for the derivative's run builders
\                     16      the released and the derivative's set counts and
                              the derivative's IDENT
\                     48      clocks of ``cases_2k``
\                     373     an environment may carry a capacity pass
\                     583     the double-way observer keeps the set helpers
\                     617     second walks are looked up at the model's set
                              count
\                     628     ``simulate`` gives the set count and IDENT to the
                              model of either stepping
\                     698     words 6 and 7 of ``meta.hex`` for a capacity pass
\                     780     ``cold_miss`` places the replacement case at the
                              set count, and again in set 246 at 256 sets
\                     832     the capacity pass, its latency, checks and notes,
                              and the offset of the set 246 case
\                     1185    ``invalidate`` takes the scan length
\                     1220    the ctx 3 phase moves by 6 x 256 cycles at 512
\                     1229    the later ctx 3 phases and lane 0 windows move
\                     1256    the ctx 4 outstanding-walk phase moves
\                     1266    the ctx 4 pending-fill phase and the slow walks
                              move
\                     1309    the checks of case S3 use the scan length
\                     1522    the drain observer reads the set at the model's
                              count
\                     1629    the drain notes compare the tag at that count
\                     2123    the derivative's fourteen runs
\                     2152    the README of ``tests/cases_2k``
\                     2181    ``--stepping 2k`` and ``--capacity``
\                     2202    the derivative is written as B1 with its own set
                              count and IDENT, and ``--capacity`` puts the pass
                              into ``cold_miss`` of another stepping
\                     2248    the traces are written with those options
\                     2258    the revision before, for a directed case, is run
                              at the same set count
\                     2273    the README of the set that was written
===================== ======= ==================================================

11 Known weaknesses
===================

The weakness of the design that the runs show is listed below.

==================== ========================================== =================
Weakness             Effect                                     Seen in the runs
==================== ========================================== =================
Two copies of a page A group queued behind a miss that reaches  4,018 double-way
                     the loop after the page's entry has freed  hits and 207
                     walks the page again. Its fill writes the  second walks in
                     way not used last, so it can evict another the ten base runs
                     page of the set, and the set then holds    (section 6.3)
                     one page instead of two until its next
                     fill. The MMU answers a walk that a hit
                     would have saved, and the evicted page may
                     have to be walked again.
==================== ========================================== =================

The weaknesses of the verification are listed below.

======================== ===============================================================
Weakness                 Effect
======================== ===============================================================
One crossing phase at    At 1.0 ns ``reg_clk`` spans exactly five ``clk`` cycles, so the
1.0 GHz                  grade's runs meet the register crossing at one phase only,
                         where the 900 MHz runs alternate between two.
Register handshake       ``core_reset`` and ``reg_reset`` have no check of their own in
phases at 1.0 GHz        the script, so the handshake phases at which their resets land
                         in the grade's traces are not checked (section 10.5).
Assertions outside       Sign-off builds the testbench without assertions, so the
sign-off's bench         double-way assertion fires only in ``make assertion-runs`` and
                         ``make drain-test``.
Residency after a drain  The start of the scan is bounded from ``bat_ready`` and
                         ``mmu_inv_done`` (section 5.3). A fill answered late in the
                         drain but written after the scan, or answered early in the
                         scan while both signals rise late, is taken as cleared, and
                         hits on its page are not held to the bound.
Guarded reads            The one-hot reads that replaced the indexed table reads are
                         checked by the traces, coverage and mutants only. The proof of
                         old against new RTL was refused by the equivalence tool for
                         the word-level reference, and every reachable index lies
                         between 0 and 11.
Capacity pass without    The capacity pass touches each page once in each pass, so the
second walks             eviction by a page walked again, for which the floor of 0.9
                         leaves room, never takes place in it. The derivative gives
                         1.000, and no run shows the floor being approached by that
                         effect (section 10.11).
One-sided table values   A scan length taken too short, or a set count too small, in
                         the testbench's table only takes more pages as cleared or
                         evicted. Such a mistake keeps fewer hits under the bound and
                         fails no run (section 10.12).
Set 246 case and the     The replacement case in set 246 answers the mutant of that
mutant draw              set's recent-way bit only when bank 2 takes no other fill
                         (section 10.13). The recent-way bits of the other 1,022 sets
                         and banks are covered by the traces and the capacity pass
                         alone.
Released traces and the  The model's three readies are 0 in the first cycle of a core
model                    reset, and the released sets hold the ready flops there. The
                         script therefore writes ``core_reset``, ``reserve`` and
                         ``walk_limit_change`` of ``cases``, ``cases_b``,
                         ``cases_fast`` and ``cases_b1`` differently from the released
                         files, which stay as they are. ``reserve`` and
                         ``walk_limit_change`` differ in that one line. In
                         ``core_reset`` the batch offered in that cycle is accepted
                         after the clear instead of being dropped by the source, so
                         the stimulus moves from there on. The bench compares no
                         output in that cycle, and the released files still pass.
                         ``cases_2k`` holds what the script writes now.
Register reset seen late The model's ``clk`` view of a register reset can start up to
by the model             one ``reg_clk`` cycle late (section 3.5). The script refuses
                         that case near a core reset with an invalidate open, and
                         ``reset_invalidate`` starts both resets of its ``both``
                         phase together, 20 core cycles long, so the overlap is
                         never in doubt.
Transfers in the first   The bench checks the three readies in the first cycle of
reset cycle              every core reset, but only ``core_reset`` (a batch) and the
                         ``offer`` phase of ``reset_invalidate`` (all three ports)
                         offer a transfer there.
======================== ===============================================================
