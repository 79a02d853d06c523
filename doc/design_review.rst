.. ===========================================================================
.. design_review.rst: review findings against the plan and their fixes
.. ===========================================================================

=========================
MALUKU-VTLB design review
=========================

1 Findings
==========

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it and reported only faults that they could show. Rows R1 to R10 come
from that review. The miss queue and the changes to invalidate and permission
that followed it were reviewed in the same way, and rows S1 to S4 come from
that second review. The findings, their fixes and the runs that cover them
are listed below. Bench runs and cases are those of *MALUKU-VTLB test plan*,
sections 6 and 6.1, and model runs those of *MALUKU-VTLB protocol model
results*, section 6. A run that does not exist yet is stated as such.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - An entry hands its last record to the replay engine in the cycle in
       which a late group on its page appends to it. The entry frees, the
       appended record is orphaned, and its batch is never released, so the
       tracker fills and ``bat_ready`` stays low.
     - serious
     - The replay engine frees an entry only in a cycle with no append to it,
       and it takes the append test from the loop's registered match bits. A
       held group is matched again every cycle.
     - Loop model ``rs_loop``, which passes and catches the seeded
       free-on-append fault in nine cycles. Run ``replay``, which sweeps a
       late batch across the cycle in which a replay ends (case B3).
   * - R2
     - An entry is walking when an invalidate of its ctx is accepted. After
       ``mmu_inv_done`` a new batch on that page appends to it and is replayed
       with the translation from before the invalidate.
     - serious
     - Stale entries take no appends, and a later group on the page waits and
       walks again. Marking withdraws the entry's pending TLB write. Done
       waits for the scan, for old lookups and for every stale entry. Which
       entries are marked was changed by S2.
     - Message models ``walk_protocol`` and ``walk_protocol_pages``, which
       pass and catch the seeded fault that leaves walking entries unmarked.
       Run ``invalidate``, with walks outstanding and later batches on the
       stale pages (cases B2 and B4).
   * - R3
     - A hit batch behind a twelve-record replay, or behind fills to its bank,
       leaves in cycle 11 to 72. An invalidate held accepted batches for up to
       256 cycles, and the latency figure was taken on a cold miss.
     - serious
     - Lookups win the banks and hits win the L2 lanes. A filled entry keeps
       its ppn until its TLB write. The scan waits for accepted batches to
       pass XB. The figure is the largest clean-hit latency of the run, and
       every clean hit is asserted.
     - Run ``workload``, whose ``hit_latency_cycles`` is 8 against 10
       (test plan, section 7), with the bound asserted on every clean hit of
       every run. Run ``replay``, with clean hits accepted while replays run.
   * - R4
     - With 64 tracker slots at most 256 records and 24 reserved tails were
       live, so 232 of the 512 parked slots were always free. The short-slot
       stall could never act, nor could the B stepping's reserve of 32.
     - serious
     - The tracker holds 128 batches, with a 7-bit slot tag, and physical
       addresses are cut to 43 bits to keep a 48-bit L2 lane.
     - Run ``exhaustion``, which fills the parked store and all 128 tracker
       slots. The B stepping's bench at reserve 32 and larger values is not
       written yet.
   * - R5
     - A cold batch on pages 0x100 to 0x103 needs four entries and four head
       records in one cycle, but the two parked SRAMs take two writes, and
       nothing let RS retire part of a batch. Slots by s[8] put nearly every
       record in one SRAM.
     - serious
     - Slots alternate between the SRAMs by s[0]. Misses now reach the loop
       through the miss queue, one group a cycle, so one record is written a
       cycle and the write wins its SRAM.
     - Loop model ``rs_loop``, with one write or one read per SRAM a cycle,
       which catches the seeded port-conflict fault. With one group a cycle
       the two-write case reduces to one loop write against one replay read.
       Run ``cold_miss``, with four-page batches, and case B5 in ``faults``
       and ``invalidate``.
   * - R6
     - The core acknowledges a register read, and a core reset then clears the
       acknowledge and the read-data hold while ``reg_clk`` is synchronizing
       it. The access completes with data 0.
     - serious
     - The read-data hold has no reset, and the core-side acknowledge is
       cleared only once the synchronized request is low. An unserved access
       waits until the reset and the TLB clear have ended.
     - Run ``core_reset``, with reads in flight at several phases of the
       handshake.
   * - R7
     - The macros put 34 mW into a band of 152 x 43 um, about 5 W/mm2. A
       shared 40 um bump grid gives about 11% static drop and separate grids
       about 5.6%, against 3% (estimate).
     - serious
     - Each rail has its own 40 um bump grid, each bump given as the strap
       points under its 16 um pad. The M5 strap pitch was halved to 2.7 um
       after the first estimate of the drop.
     - IR estimate on the placed floorplan, at TT with default activity:
       1.70% on VDD and 2.05% on VSS at the planned bumps (*MALUKU-VTLB
       floorplan run record*, section 5). The sign-off IR check has no run
       record yet.
   * - R8
     - A 44-bit base is written as two words about 20 core cycles apart, and
       batches of that stream in between use a base that is neither old nor
       new.
     - minor
     - Descriptor words are staged and committed together by the control
       word.
     - Run ``registers``, rewriting stream 3 while its batches are in
       flight.
   * - R9
     - A 12 x 42 um channel between the parked SRAMs would hold 512 free-map
       flops, 148 input flops and 740 hold buffers, 58% full before list
       control and pin access.
     - minor
     - The channel holds input flops, hold buffers and read capture only.
       Free maps and list control sit with ``miss_table``.
     - Placement (*MALUKU-VTLB closure run record*, section 3). The free
       maps sit south of the pair (468 of 512 bits), and the channel is
       12.9% full. The placer puts nearby parked-store, miss-table and
       replay cells in its spare room, which the specification's floorplan
       section now allows, so the hold buffers keep their room and no
       placement region is used.
   * - R10
     - The loop was estimated at about 950 ps at 16 entries and 1,010 ps at
       24, so raising ``MISS_ENTRIES`` for size could break it.
     - minor
     - Kept in part. The required rule (nearest 50,000 placed cells within 12
       to 24) stands, provided the loop closes, and the loop is restructured.
       The loop closed at 16 entries, and every count lies above 50,000
       cells, so ``MISS_ENTRIES`` is 12. The size estimate is corrected with
       the measured counts (specification, section 12).
     - Placement at 16 entries, with +100.0 ps on the loop paths at ideal
       clocks, 9% of the period (*MALUKU-VTLB placement run record*,
       section 3). Synthesis at 12 entries. Placed timing at 12 entries has
       no run record yet.
   * - S1
     - Batches A, B and C each miss four pages in four banks, and batch D
       hits right after them. The misses are held in RS while their records
       are written, and D's request leaves in cycle 11.
     - serious
     - A miss queue beside RS takes up to four missing groups a cycle, and
       credits at ``bat_ready`` keep it from overflowing. Hits of later
       batches pass queued misses.
     - Run ``exhaustion`` (case S1), with three four-page miss batches and a
       clean hit batch accepted in consecutive cycles on an idle table, with
       all 12 entries walking and with the parked store full. The latency
       bound is asserted on the hit batch. Run ``cold_miss``, with the bound
       asserted on every clean hit.
   * - S2
     - The MMU takes no new walk until ``mmu_inv_done``. A queued entry of the
       invalidated ctx is marked stale, its walk is never taken, so it never
       frees and done never pulses.
     - serious
     - Only entries whose walk the MMU has taken, in the accept cycle or
       before, are marked stale. A queued entry's walk leaves after the
       invalidate and returns the new translation.
     - Message models, which pass with an MMU that takes no walk until
       done and end in deadlock with the seeded fault that marks queued
       entries. Run ``invalidate`` (cases S2 and B4), in which walks of ctx 3
       wait at the port when its invalidate is accepted, batches accepted
       just before still need new walks, and the MMU takes no walk until
       ``mmu_inv_done``.
   * - S3
     - A hit looked up before the invalidate waits in an L2 output register or
       skid buffer behind a low ``l2_req_ready``, and ``mmu_inv_done`` pulses
       before it leaves with the old translation.
     - serious
     - Requests with a translation from before acceptance are tagged in the
       output registers and skid buffers, and done waits until none is left.
     - Message models, which catch the seeded fault that lets done ignore
       the output registers and skid buffers. Run ``invalidate`` (cases S3
       and B1), in which hits of ctx 3 and then the last record of a stale
       entry wait in the lane 0 output register past the scan, and the
       testbench fails any request taken after ``mmu_inv_done`` with a
       translation from before the invalidate. Run ``backpressure``, with
       invalidates accepted while the L2 lanes are held back.
   * - S4
     - The first access to a page without read permission was replayed to L2
       without a fault, and the read bit of perm was not defined.
     - serious
     - perm[0] is read permission, and replays check it as hits do. A fill
       with status 0 and perm[0] clear is installed and faults its parked
       lanes.
     - Run ``faults`` (case S4), with first accesses to unreadable pages
       alone, beside good lanes and parked behind a long walk, and later hits
       on them.

2 Release 1.3 plan
==================

The plan for spare cells and the metal-only revision B1 was reviewed in the
same way before the work began, against the requirements, the plan, the
implementation's records and the sign-off command's notes on frozen layouts,
ECOs and spares. Its five findings, here S1 to S5 of that review, their fixes
and the runs that close them are listed below. Runs rel13-a, rel13-b, rel13-b1
and rel13-f are the whole sign-off runs of release 1.3 (*MALUKU-VTLB sign-off run record*,
section 8), and the metal-only stage is recorded in *MALUKU-VTLB B stepping
ECO record*, section 15.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - A B1 script written like the B ECO removes each touched net's whole
       wire and reroutes it incrementally. The router then also moves
       neighbours and clock trunks, so a hold on M5 to M9 fails whatever the
       change needs, and three such attempts would wrongly show that upper
       layers are needed.
     - serious
     - The metal-only stage holds every unchanged net as special wires in a
       scratch session read from the DEF and routes only the changed nets,
       on M2 to M4. An old net that gains a pin keeps its wires, and the
       router adds only the branch to the new pin. Wires that led only to a
       pin that left its net are cut back. The routed nets' wires are
       spliced into the patched DEF, and the splice fails on any change on
       V4 to M9. Old nets with wire above M4 are never tapped.
     - Sign-off's frozen check of B1 in run rel13-b1, with base_layers and
       the wires and vias of V4 to M9 held.
   * - S2
     - Unclocked spare scan flops fail the scan check, and using them in B1
       would add clock sinks on leaf nets that run on M4 to M7. A dont_touch
       spare flop stops the tree builder.
     - serious
     - Spare flops are clocked from the ungated ``clk`` and stitched into
       the chains in the base layout, with no dont_touch. B1 changes only
       their D inputs and reads their QN, and keeps the clock tree whole.
       Used spares keep their names, and the equivalence job maps them to
       the registers.
     - ``make scan-shift`` on all four routed netlists, and the frozen
       check of clock_tree in run rel13-b1.
   * - S3
     - The platform has no MUX2, a metal fix cannot change Vt, and a count
       that includes the cycle's walk and response puts the state update into
       the loop.
     - serious
     - AO22 with an inverter stands in for a multiplexer. The clusters beside
       the miss table are SLVT and XOR-rich, the rest RVT. The count is the
       entries' registered state. Timed at the spare places on the B
       database, a compare in the allocation's own cycle missed setup at SS
       by 579 ps, so the count is compared a cycle ahead and the limit
       in force is the register's value of the cycle before (specification,
       section 13.1).
     - Setup at SS in both modes in run rel13-b1.
   * - S4
     - The bench treats 0x000C as unmapped and has no independent check of
       the limit, and twelve B runs plus the directed runs exceed the twelve
       runs that sign-off's bench takes.
     - serious
     - The bench adds the B1 register map with its read check and a check
       at each new walk. B1's design file lists the two directed runs and ten
       B runs, and CI's assertion runs replay every B run on B1.
     - B1's bench, coverage and mutants in run rel13-b1, and
       ``make assertion-runs`` in CI.
   * - S5
     - Spares at 2 % of the cells would raise the starting utilization by
       about 0.6 points, past the floorplan check's 0.5.
     - serious
     - Starting utilization is judged without spares, and says so. The
       spares are about 1 % of the cells, and their area is its own figure
       beside placed utilization.
     - ``make check-floorplan`` on the base and the grade.

3 Release 1.4 plan
==================

The plan to place the spare cells with the logic and to add the dense
derivative was reviewed in the same way before the work began. Its findings,
here T1 to T7, their fixes and the runs that close them are listed below.
Runs rel14-a, rel14-b, rel14-b1, rel14-f and rel14-d are the whole sign-off
runs of release 1.4 (*MALUKU-VTLB sign-off run record*, section 9). The
spares' diagnosis is in *MALUKU-VTLB placement run record*, section 9, and
the derivative's floorplan in *MALUKU-VTLB dense derivative floorplan run
record*.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - T1
     - Limits that add a new outline goal to B1's would hold both die-area
       goals, 25,800 to 26,400 um2 and 21,300 to 22,100 um2, which no die
       can meet.
     - serious
     - The derivative's limits are B1's with the outline goal replaced. Its
       die is derived at 65 % and 1.4:1 and kept at 172.260 x 125.280 um
       (21,581 um2).
     - Sign-off's goals check of ``maluku_vtlb_dense`` in run rel14-d.
   * - T2
     - Spare clusters placed before global placement have no placed
       registers to stand beside and no SLVT reach to the miss table, and
       allocation clusters moved off the join would lengthen B1's loop.
     - serious
     - The early variant takes its points and Vt from a first placement of
       the same netlist, inserts and fixes the clusters and places the
       netlist again, with the allocation clusters at the join. Against
       the late stage it lost 60 ps on the loop at global route on one set
       of cluster points and gained 26 ps on points moved by about 2 um, so
       neither beats the flow's spread, and the late stage is kept. On the
       grade's rerun with the trimmed keep-out, early trailed late by
       12.7 ps on the loop on average, within the spread. B1's join was
       timed at the spare places of the rebuilt base.
     - The placement runs of the diagnosis, and setup at SS of B1 in run
       rel14-b1.
   * - T3
     - On the dense die VDD keeps 12 of its 20 bumps, and the far corner of
       the east parked SRAM lies about 22 um from a VDD pad.
     - serious
     - Bump sources are written anew for the dense die with the base's model
       by ``scripts/ir_estimate``, and both rails were estimated on the first
       dense floorplan. Sign-off's drop check on the first routed layout
       read 1.29 % on VDD and 2.38 % on VSS, both worst at the north-west
       SRAM, so the straps were left as they are. The feed was neither made
       denser nor moved.
     - Sign-off's ir check of ``maluku_vtlb_dense`` in run rel14-d.
   * - T4
     - Below the band the dense rows carry 62 to 69 % cells, above a
       placement target of 0.60, and the ``l2_req`` hot spot was left out.
     - serious
     - The derivative places at a target of 0.70 with the channels capped at
       60 % (45 % in the base), so the channels take logic beyond the hold
       buffers. The congestion map reports all three hot spots on every
       trial. Caps on the hot spots and regions that moved the free-map
       search toward the miss table (alone, or with the table in the same
       region) lost 24 to 424 ps of setup at SS against the first trial or
       the release layout (58 ps on the loop with the caps), and were left
       out; the search stays under the parked pair.
     - Global route of trials D1 to D5, placement of trials D6a to D6c, and
       sign-off's routing and slack checks of ``maluku_vtlb_dense`` in run
       rel14-d.
   * - T5
     - A fifth chain from synthesis to the early run in series would take CI
       to about 30 minutes.
     - serious
     - Each level's chain from synthesis to its early run goes in the
       background beside the others and the benches.
     - CI's time on a clean clone (README, section 2).
   * - T6
     - Setup at SS moves by up to 80 ps between runs whose inputs differ in
       unrelated ways, more than the 35 to 45 ps lost with the spares.
     - minor
     - Each variant was placed under six placement targets from 0.590 to
       0.615, which nothing in the spares depends on, and judged on the
       allocation loop's own paths and on the grade's worst family.
     - The placement runs of the diagnosis.
   * - T7
     - The plan gave channels of 17.5 um, a band depth and a south pin
       pitch of the wrong value.
     - minor
     - The records give the measured values: channels of 17.064 um in the
       base and 13.392 um dense, a band of 43.68 um, south pitches of
       0.421 um and 0.380 um.
     - The dense derivative floorplan run record, sections 3 and 4.

4 Release 1.5 plan
==================

The plan of the 2,048-entry derivative ``maluku_vtlb_2k`` was reviewed in the
same way before the work began. Its findings, here U1 to U8, their fixes and
the runs that close them are listed below. The bench runs are those of
sign-off's bench, coverage and mutants checks of ``maluku_vtlb_2k``
(*MALUKU-VTLB test plan*, section 10.10), and the floorplan is recorded in
*MALUKU-VTLB 2,048-entry derivative floorplan run record*.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - U1
     - B1's twelve runs and a capacity run would make thirteen, and no B1
       trace replays on a clear of 256 cycles.
     - serious
     - ``tests/cases_2k`` holds B's and B1's runs written by the reference
       model with 256 sets. The design description lists twelve: B1's two
       directed runs and ten of B's, with the capacity pass folded into
       ``cold_miss``. ``reg_reset`` and ``reserve_low`` are replayed on the
       derivative by ``make assertion-runs``.
     - Sign-off's design and bench checks of ``maluku_vtlb_2k`` (12 of 12);
       ``make assertion-runs`` (63 of 63).
   * - U2
     - The invalidate scan grows by 256 cycles, not 128, because a set is
       read in one cycle and written in the next.
     - serious
     - The specification (section 15.1) gives a clear of 256 cycles and a
       scan of 512, and ``mmu_inv_done`` 256 cycles later than on B1. The
       testbench takes both lengths from its table of trace sets.
     - The derivative's ``invalidate`` and ``core_reset`` runs against its
       model; a scan length of 1,024 in the table fails the drain run.
   * - U3
     - A parameter in ``rtl/`` would rebuild the released levels from
       changed source and move their setup by up to 80 ps.
     - serious
     - The derivative's RTL is ``eco/tlb2k.patch``, applied by ``make
       2k-rtl`` to a copy of B1's patched sources. ``rtl/`` and the layout
       inputs of the five released levels are unchanged.
     - The record check of the five released levels in the release runs.
   * - U4
     - The replacement state's growth was put at 2,000 cells, but 512 bits
       take 4,773 cells in the released netlists, and the fill-way read
       becomes a 256:1 mux into the SRAM enables.
     - serious
     - The outline was derived from the derivative's own netlist (56,814
       cells) at 53 % and 1.4:1 and kept at 212.436 x 153.360 um (32,579
       um2). The fill-way path keeps +211.3 ps at placement, its mux held
       in its bank's channel.
     - Sign-off's goals and size checks of ``maluku_vtlb_2k``; the
       floorplan check (53.00 %); the floorplan record, sections 2 and 8.
   * - U5
     - VSS at the north-west SRAM extrapolated to about 4 % at 5 mW a
       macro, and a denser M8 everywhere overflowed M6 over the SRAMs
       before.
     - serious
     - M8 stands at 4 um over the band only, and its stacks land on the M6
       straps' crossings, so the grid adds no M6 pad over the SRAMs (15.7 %
       of M6 over the band is strap). The bumps are those of the base's
       model, generated for this die. The estimate on the first floorplan
       gave 1.06 % on VDD and 2.00 % on VSS, 1.16 % at the north-west
       SRAM.
     - Sign-off's ir check and the global route's overflow of
       ``maluku_vtlb_2k``.
   * - U6
     - Way 0 stands 42 um above way 1 on the same pin edge, so its read
       data would travel the band's depth to a compare at the band's foot.
     - minor
     - Each bank's input flops, tag compare, hit select and replacement
       bits are held in a region of its channel at mid-height, between the
       two ways' pins. The hit path from way 0 keeps +138.3 ps at
       placement.
     - The floorplan record, sections 3 and 8.
   * - U7
     - The capacity contrast with B1 holds only for working sets of about
       1,536 pages or more, and a page walked again after its entry frees
       can evict the other page of its set.
     - minor
     - Two passes over 1,536 pages, at most two a set, in ``cold_miss``.
       The second pass hits 1.000 on the derivative against 0.000 for the
       same stimulus on B1, and the floor is 0.9.
     - Sign-off's goals check of ``maluku_vtlb_2k``
       (``bench_capacity_hit_fraction``); the B1 run of ``make
       assertion-runs``.
   * - U8
     - Bank 3's 84 um column walls the pocket under the parked pair on the
       west, where the base's worst gcell lay.
     - minor
     - Both candidates were judged at the first global route. The corner
       pair kept +72.4 ps against +26.5 ps for the stacked column, with 12
       overflowing edges against 22 and the same hot spot (102.4 against
       102.7 %), so the pair stays at the corner.
     - The floorplan record, section 4.
