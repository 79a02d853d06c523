.. ===========================================================================
.. placement.rst: placement, scan chains and placed timing
.. ===========================================================================

===================================
MALUKU-VTLB placement run record
===================================

1 Run
=====

``make place`` placed the first full netlist (54,131 cells, 13,200 scan
flops) on the floorplan of the floorplan run record. Timing was taken at the
SS corner with ideal clocks, the SDC's 5 % OCV derates and 35 ps of setup
uncertainty on ``clk``.

2 Steps
=======

The steps of the stage and what each left are given below.

============================== ================================================
Step                           Result
============================== ================================================
Taps                           1,982 end caps, 1,266 taps, 25 um apart
ECO room                       2,349 cells padded by two sites
Global placement               density 0.60, timing driven, 3.26 % area added
Scan stitch                    15 chains of 874 ``clk`` flops, chain 15 of 90
                               ``reg_clk`` flops
Design repair                  8 cells resized, 5 buffers
Detailed placement             largest move 8.9 um, wire length up 1 %
Placed utilization             54.5 % of the core, taps included
============================== ================================================

The ECO room pads the cells of ``u_register_file`` and the state and
allocation registers of the miss table, where the B stepping adds its slot
reserve. Two sites beside each of 2,349 cells give about 69 um2 of free
sites among them, room for about 300 small cells. The padding holds only
while it is set, so the later stages must set it again before each
legalization.

3 Timing
========

The worst setup slack is +100.0 ps and the total negative slack is 0. The
worst paths run through the miss handler's free map and tail registers, as
listed below (depth counts the cells between the flops).

======================================= ======================================= ======== =====
Start                                   End                                     Slack ps Depth
======================================= ======================================= ======== =====
u_miss_handler.u_park.free_map[1][228]  u_miss_handler.u_table.active_tail[5]   100.0    19
u_miss_handler.u_table.active_tail[6]   u_miss_handler.u_park.sram_count[0][8]  100.6    20
u_miss_handler.u_park.free_map[1][70]   u_miss_handler.u_table.active_tail[1]   115.2    18
u_bank_crossbar.rs_miss[1]              u_miss_handler.u_table.head_match_early 118.7    18
u_batch_input.ag2_base[8]               g_lane[1].u_address_lane.va[32]         125.1    13
g_bank[2] way 0 SRAM, rd_out[52]        u_bank_crossbar.rs_fault_lanes[3]       126.0    12
======================================= ======================================= ======== =====

An earlier netlist of the same day (50,436 cells) placed with a worst slack
of -55.6 ps and a total of -2,644 ps. Its worst paths ran from
``mmu_inv_valid`` and ``mmu_inv_ctx`` through 18 to 24 cells into
``u_miss_handler.u_table.fill_word``, so the invalidate inputs were not
registered at the boundary. They were reported to the RTL authors, and in the
current netlist those ports reach only ``u_tlb_clear`` registers, at
+161.6 ps. The two runs are compared below.

======================= ============= ============= ==================
Netlist                 WNS           TNS           Worst register path
======================= ============= ============= ==================
50,436 cells (earlier)  -55.6 ps      -2,644 ps     -2.1 ps, depth 27
54,131 cells (current)  +100.0 ps     0 ps          +100.0 ps, depth 19
======================= ============= ============= ==================

4 Congestion
============

A global route of the placed cells (clock nets left out) ended without
overflow. The tightest gcell, at (87.8, 111.7) um in the channel before bank
2's pins, is filled to 121 % of what detailed routing can use, and 0.7 % of
the die is above 100 %. Layer usage is given below.

===== ========= ======== =====
Layer Resource  Demand   Usage
===== ========= ======== =====
M2    727,547   82,121   11.3 %
M3    1,022,133 215,173  21.1 %
M4    767,751   182,278  23.7 %
M5    821,670   94,083   11.5 %
M6    584,507   94,736   16.2 %
M7    727,413   95,604   13.1 %
===== ========= ======== =====

5 Parked channel (design review R9)
===================================

The channel between the parked SRAMs holds 76.5 um2 of cells on 734.8 um2
(10 %), which leaves room for about 740 hold buffers (about 64 um2). Its
content is not yet what R9 asks for: 34 % of the cell area is
``u_miss_handler.u_park``, 38 % ``u_miss_handler.u_table`` and 20 %
``u_miss_handler.u_replay``. The density cap keeps the channel sparse but does
not choose which logic enters it.

6 Checks
========

``scripts/check_floorplan.py`` passed all 16 items, the four scan items
included. The sign-off early run on the placed DEF passed its five checks (lock,
placement, constrained, exceptions, sdc) in about eight minutes, with 55,372
timed endpoints.

7 Run times
===========

The make targets took the times below with four threads.

=================== ========
Target              Time
=================== ========
floorplan           1.8 s
pins                1.5 s
scan                1.4 s
pdn                 2.1 s
place               26.2 s
check-floorplan     11.5 s
ir-estimate         6.0 s
layout-picture      3.9 s
=================== ========

8 Open items
============

The clock tree is not built, so hold, skew and the SRAM
hold buffers are not yet checked. Miss-table and replay logic in the parked
channel is open against R9.

9 Spare cells: cost and placement
=================================

Release 1.3 adds 616 spare cells in 31 clusters after global placement, and
detailed placement legalizes them among the placed logic. Setup at SS in
sign-off fell on every level with that release (base +99.5 to +65.1 ps, B
+99.6 to +55.4 ps, grade +64.8 to +40.1 ps), and the worst base path moved
into the allocation loop, from ``u_miss_handler.u_replay.engine_entry`` to
``u_miss_handler.u_park.free_count``, beside which the four SLVT allocation
clusters stand. The runs below measured what the insertion costs at its
cause and whether clusters placed ahead of the logic would do better.

9.1 Variants
------------

The flow setting ``SPARE_PLACEMENT`` selects one of the variants listed
below. Cluster points, mix and Vt are those of the release in each of them.

========= ===================================================================
Setting   Flow
========= ===================================================================
``late``  release 1.3 and the default: clusters added after global
          placement and legalized with the placed logic
``early`` a first global placement of the netlist (its own run of the place
          script, ``place/first/``) gives the points and Vt, the clusters are
          put on free sites with four padding sites a side, away from taps
          and end caps, and fixed, and the netlist is placed again from the
          start around them
``none``  no spare cells, for comparison only
========= ===================================================================

The early stage fails if a cluster of the register file's access registers
or of the table's allocation registers stands more than
``SPARE_ANCHOR_REACH`` (8 um) from the box of its registers once the netlist
is placed again. In the twelve early runs the access clusters stood 0 to
5.3 um from their boxes and the allocation clusters 0 to 6.7 um, against
4.0 um in the first placement. One run prints the lines below.

.. code-block:: text

   spares: spare_c25 register     0.0 um from the box of its 18 registers, median   7.0 um
   spares: spare_c27 allocation   6.1 um from the box of its 48 registers, median  13.8 um
   spares: spare_c28 allocation   2.2 um from the box of its 48 registers, median   8.5 um

9.2 Runs
--------

Each variant was laid out for the base and the grade from the netlists of
release 1.3, at six values of ``PLACE_DENSITY`` (0.590 to 0.615 in steps of
0.005), through placement, the clock tree and the repaired global route
(``ROUTE_STOP=global``), and then routed in detail. The density changes
every decision of the timing-driven placer and touches no spare, so it
stands for the unrelated input changes of the closure record, section 2.
The late and spare-free runs of one density share their global placement,
which differs from the other only after it, so their difference is the cost
of the insertion itself. Four more runs per level changed ``SETUP_MARGIN`` to
9 and 11 ps on the placements of density 0.600, which shows the spread that
the clock tree and repair add to one placement.

Every stage ran on four threads. The late run at 0.600 gave the release
layout's placement and clock tree byte for byte, so the thread count did not
change the layout. Slacks are setup at SS of the flow's own timing, with
ideal clocks at placement and propagated clocks after, and each family's
worst path was found in the stage's own database. The 124 rows of
the runs (``runs/spare_trials.csv``, written by ``make spare-trials``) give the worst slack of three families: the loop, the join (ends
``u_table.state`` and ``u_table.allocated_last``) and the grade's worst
family (``u_miss_handler.u_queue.event_miss_groups`` to
``u_register_file.g_counter[2].value``). The total negative slack was 0 in
every run but one early grade placement (-13.9 ps, ``u_table.fill_set``),
which the clock tree stage's repair cleared.

9.3 Cost at placement
---------------------

The difference between the late and spare-free placements of each density
is listed below, against the spread of the spare-free placements over the
six densities.

================== ====================== =================== ===========
Family             Level                  Late less none      Spread of
                                          (six densities)     none
================== ====================== =================== ===========
Allocation loop    base                   -1.7 to +1.2 ps     72.3 ps
Allocation join    base                   -1.9 to +0.1 ps     76.4 ps
Worst path         base                   -1.8 to +1.0 ps     38.5 ps
Allocation loop    grade                  -2.6 to +0.4 ps     65.1 ps
Allocation join    grade                  -1.5 to +0.3 ps     55.5 ps
Worst path         grade                  -2.6 to +0.2 ps     68.2 ps
================== ====================== =================== ===========

Against the spare-free placement of the same density, legalization moved
38 to 50 % of the netlist's cells within 5 um of an allocation cluster, by
0.12 to 0.16 um on average and at most 1.7 um on the base. Away from every
cluster it moved 14 to 19 % of the cells, by 0.03 to 0.05 um on average.
The collector also reports single moves of 65 to 203 um, by cells of the
same name, in most pairs away from the clusters and in three grade pairs
beside them. They are not moves: every cell that moved by more than 20 um
in the pairs of densities 0.590 to 0.600 is a slew buffer of the place
stage's design repair (``load_slew4257`` to ``load_slew4261`` on the base
at 0.590, for instance), which the repair numbers in the order in which it
inserts them. With the spares, the first of these numbers go to the buffer
tree of ``scan_en`` into the spare scan flops' SE pins (``load_slew4257``
drives ``load_slew4258``, ``load_slew4261`` and SE of
``spare_c11_sdfhx1_1``); without them, the same names stand on other nets
(``load_slew4257`` drives the output ``mmu_inv_ready``), often as another
size. The collector matches cells by name and so pairs different buffers;
these few cells raise the mean move away from the clusters by about
0.01 um. The cells of the worst
loop path moved by 0.01 to 0.19 um on average and 0.97 um at most, and its
wire (sum of the nets' half perimeters) changed by less than 2 um in every
pair. Detailed placement moved 5 to 7 % more in total with the spares (9,374
to 9,746 um against 8,815 to 9,195 um). The insertion therefore costs the
loop nothing that placement can measure.

9.4 After the clock tree and global route
-----------------------------------------

From the clock tree on, the late and spare-free layouts share only the
netlist and their slacks scatter in both directions. The slacks of the
repaired global route over the six densities are given below as mean and
range, in ps.

============ ===== ======================= ======================= =======================
Family       Level Late                    None                    Early
============ ===== ======================= ======================= =======================
Loop         base  +117.6 (50.9 to 254.1)  +102.7 (78.8 to 138.1)  +57.4 (27.7 to 90.6)
Join         base  +199.0 (141.1 to 278.6) +180.2 (145.9 to 262.1) +179.8 (152.2 to 202.4)
Worst path   base  +66.0 (25.8 to 105.3)   +55.0 (29.0 to 92.6)    +42.7 (25.2 to 59.6)
Loop         grade +54.8 (31.0 to 84.3)    +42.3 (23.2 to 83.6)    +34.9 (23.0 to 47.2)
Join         grade +149.3 (127.3 to 194.1) +122.8 (89.2 to 150.7)  +143.8 (116.5 to 161.9)
Worst path   grade +24.4 (16.4 to 31.1)    +28.6 (19.4 to 51.3)    +23.2 (13.0 to 30.9)
Grade family grade +181.4 (28.6 to 311.8)  +208.7 (141.4 to 284.8) +221.7 (154.1 to 291.5)
============ ===== ======================= ======================= =======================

Per density, the late loop less the spare-free loop ran from -75.0 to
+157.9 ps on the base (+14.9 ps on average) and from -7.4 to +48.2 ps on the
grade (+12.5 ps), so the late layouts were not worse on average. The margin
runs below kept the placement and changed only the repair margin by 1 ps.

=========================== ========= ========= ========= =========
Repaired global route       Margin    Loop      Join      Worst
=========================== ========= ========= ========= =========
base, none, density 0.600   9 ps      +70.2     +201.5    +49.7
                            10 ps     +106.1    +156.6    +72.7
                            11 ps     +72.4     +200.5    +55.2
grade, late, density 0.600  9 ps      +27.6     +122.3    +24.1
                            10 ps     +84.3     +194.1    +28.6
                            11 ps     +24.4     +113.5    +20.9
=========================== ========= ========= ========= =========

One placement thus gives loop slacks up to 60 ps apart. The clock tree
alone took 666 to 962 buffers on the base and 683 to 990 on the grade, in
no order by variant. Detailed routes kept the picture. On the base the worst
path read +76.8 ps late (31.9 to 111.0), +73.0 ps without
spares (34.3 to 111.0) and +57.7 ps early (30.1 to 84.6), and hold at FF
stayed between +6.3 and +10.6 ps on every layout.

9.5 Early placement
-------------------

The early clusters cost the loop at the repaired global route in all six
base runs (-12.5 to -163.5 ps, -60.1 ps on average) and all six grade runs
(-0.3 to -46.8 ps, -19.9 ps), and in all six base runs after detailed
routing. In ten of the twelve early placements the worst loop path was also
longer, 68.5 um of pin-to-pin wire on the base on average against 43.8 um
late, and 132.1 um against 113.3 um on the grade. The placer spreads the
loop wider around the fixed blocks beside the allocation registers, and
repair does not make up for it.

9.6 Result
----------

The late insertion costs the allocation loop at most 2.6 ps at placement,
against a spread of 65 to 72 ps between densities. At the repaired global
route the late loop was better than the spare-free one in eight of twelve
pairs and worse in four, and the worst path differed by -66.8 to +59.6 ps on
the base and -20.2 to +8.6 ps on the grade. A 1 ps change of the repair
margin alone moved the loop of one placement by up to 60 ps and its worst
path by up to 23 ps. The falls at release 1.3 sign-off (24.7 to 44.2 ps) are
within the spread between densities, which is 79.5 ps on the base's worst
path with the spares. On the cluster points of release 1.3 the early
placement recovered nothing and lost on the loop in every pair (section
9.7 gives the runs on the points of release 1.4). The stage stays
``late``, and the ``early`` and ``none`` settings are kept for such
comparisons.

9.7 Keep-out of the ECO room
----------------------------

After these runs one change was made to the cluster points. The boxes of
the ECO room's cells, which keep the clusters off the room and place the
clusters beside the register file, now leave out the outer 1 % of the cells
on each side. In the dense derivative one gate of the register file was
placed at x = 101.6 um, far from the rest (x 2.3 to 37 um), and the whole
box kept every cluster out of the south-west of its core, 80 by 60 um
(*MALUKU-VTLB dense derivative floorplan run record*, section 8). The base
keeps 616 spares in 31 clusters at slightly moved points (clusters c20 to
c24 beside the register file moved by about 2 um), so every level was
rebuilt for release 1.4, and B1's join was timed at the new places: the
metal-only stage passed at its first attempt with the allocation join at
+53.1 ps at SS (own timing of the B1 stage).

The base's late and early trials were run again with the change (commit
da76a28, ``make spare-trials TRIAL_LEVELS=base``, detailed routes left
out), into ``runs/spare_trials_rerun.csv``. The spare-free runs need no
rerun, since they hold no cluster. The loop at the repaired global route is
compared below, in ps.

============ ======= ======= ======= ======= ======= ======= =======
Variant      0.590   0.595   0.600   0.605   0.610   0.615   Mean
============ ======= ======= ======= ======= ======= ======= =======
late         +78.0   +30.2   +62.1   +115.7  +234.7  +104.1  +104.1
early        +77.2   +39.1   +141.0  +128.6  +271.6  +123.0  +130.1
none (9.4)   +78.8   +90.4   +106.1  +138.1  +106.6  +96.2   +102.7
============ ======= ======= ======= ======= ======= ======= =======

With clusters moved by about 2 um, early now reads better than late on the
loop in five of six pairs (+26 ps on average) and on the worst path (+70.6
against +44.6 ps on average), where it was worse in all six before. The late
placements still equal the spare-free ones within 2 ps at placement. A
change of a few cluster points thus turns the comparison of the two
variants around by about 85 ps on average, which is the flow's spread after
the clock tree and not a cost of either variant. The late stage is kept.

The grade's late and early trials were then run again in the same way
(commit 2479a81, whose flow equals that of da76a28 on every level without a
search region; ``make spare-trials TRIAL_LEVELS=fast TRIAL_VARIANTS="late
early" TRIAL_MARGINS= DETAILED=no``), and their rows were added to
``runs/spare_trials_rerun.csv``. Its loop (``engine_entry`` into the
parked store's counts) and the grade's own family (the miss-group event
into event counter 2) at the repaired global route are compared below, in
ps, with the spare-free runs of section 9.4.

================= ======= ======= ======= ======= ======= ======= =======
Variant           0.590   0.595   0.600   0.605   0.610   0.615   Mean
================= ======= ======= ======= ======= ======= ======= =======
Loop, late        +66.0   +63.5   +58.1   +35.2   +29.1   +80.4   +55.4
Loop, early       +28.3   +62.9   +31.0   +51.4   +57.9   +24.9   +42.7
Loop, none (9.4)  +48.0   +25.6   +36.1   +37.3   +23.2   +83.6   +42.3
Family, late      +221.4  +222.1  +181.7  +248.0  +316.7  +213.6  +233.9
Family, early     +216.6  +234.8  +258.5  +113.1  +179.6  +152.7  +192.5
Family, none      +186.8  +204.3  +141.4  +243.9  +284.8  +190.8  +208.7
================= ======= ======= ======= ======= ======= ======= =======

On the grade, early reads worse than late on the loop in four of six pairs
(-12.7 ps on average) and on the family in four (-41.4 ps), and the worst
path differs by -21.6 to +24.3 ps (+2.3 ps on average). The late
placements with the trimmed keep-out keep +55.4 ps on the loop against
+54.8 ps before the change and +42.3 ps without spares. The grade thus
agrees with the base: neither variant leads beyond the spread between
densities (51 ps on the late loop), and the late stage stays on every
level.

9.8 Not checked
---------------

No sign-off ran on the trial layouts. The figures are the flow's own timing
at placement, at the repaired global route and on extracted detailed
routes.
