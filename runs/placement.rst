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
