.. ===========================================================================
.. dense.rst: floorplan and layout of the dense derivative
.. ===========================================================================

==================================================
MALUKU-VTLB dense derivative floorplan run record
==================================================

1 Run
=====

``maluku_vtlb_dense`` is the B1 function (``make b1-rtl``) synthesized and
laid out anew in a smaller outline, with ``make dense-TARGET`` in
``build/maluku_vtlb_dense/``. Clocks, constraints, modes, scan, the spare
stage, the grid and the flow settings are those of the other levels, apart
from the floorplan and placement settings under ``LEVEL = dense`` in
``flow/config.mk``. Trials D1 to D5 below were built from commit 9f55ce8,
D2 to D5 with the settings named on the make command line. Each trial was
judged at global route on the three hot spots of the base and on the slack
of the allocation loop before the next was set up. D1 is the layout kept.
Trials D6a to D6c were placed after the release from commit 06e57d5, on the
release layout's stages up to the power grid (copied into a folder of their
own), by ``make LEVEL=dense BUILD_DIR=<trial folder>
NETLIST=build/maluku_vtlb_dense/synth/synth.v place`` with ``SEARCH_REGION``
and ``SEARCH_CELLS`` on the command line, and measured at placement by
``flow/trial_timing.tcl`` with the place stage's settings.

2 Outline
=========

The floorplan stage derives the core from the synthesized netlist, with
every plain flop counted at the size of its scan flop and without the spare
cells, which come later. The figures of the derivation are given below. The
outline is then kept in ``flow/config.mk`` as ``DIE_AREA`` and
``CORE_AREA``, so that the bump sources of the sign-off configuration stay
valid.

===================================================== ====================
Figure                                                Value
===================================================== ====================
Cell area with scan flops (B1 netlist)                8,826.2 um2
Macro area (8 of 16.72 x 21.6 um, 2 of 16.72 x 42 um) 4,293.7 um2
Core at 65 % and 1.4:1 (445 rows, 1,555 sites)        167.940 x 120.150 um
Core origin, north edge on the 2.16 um step           (2.160, 2.970) um
Die                                                   172.260 x 125.280 um
Die area                                              21,581 um2
Starting utilization (floorplan check)                65.02 %
===================================================== ====================

The die is 18.1 % smaller than the base's 26,336 um2 and inside the
specification's 21,300 to 22,100 um2.

3 Macro band and channels
=========================

The band keeps the base's order and orientations: banks 0 to 3 from west to
east, banks 0 and 1 mirrored to face east and banks 2 and 3 facing west,
way 0 above way 1, and the parked pair at the north-east corner facing each
other across their channel. The six SRAM columns take 100.32 um of the
167.94 um core, so the five channels are 13.392 um wide against 17.064 um in
the base, and the band is 43.68 um deep (79.44 to 123.12 um). The placed
macros are listed below.

============================================== ================== ======
Instance                                       Lower left (um)    Orient
============================================== ================== ======
g_bank[0].u_tlb_bank.g_way[0].u_sram.u_macro   (2.160, 101.520)   MY
g_bank[0].u_tlb_bank.g_way[1].u_sram.u_macro   (2.160, 79.440)    MY
g_bank[1].u_tlb_bank.g_way[0].u_sram.u_macro   (32.272, 101.520)  MY
g_bank[1].u_tlb_bank.g_way[1].u_sram.u_macro   (32.272, 79.440)   MY
g_bank[2].u_tlb_bank.g_way[0].u_sram.u_macro   (75.776, 101.520)  R0
g_bank[2].u_tlb_bank.g_way[1].u_sram.u_macro   (75.776, 79.440)   R0
g_bank[3].u_tlb_bank.g_way[0].u_sram.u_macro   (105.888, 101.520) R0
g_bank[3].u_tlb_bank.g_way[1].u_sram.u_macro   (105.888, 79.440)  R0
u_miss_handler.u_park.g_sram[0].u_sram.u_macro (123.268, 81.120)  MY
u_miss_handler.u_park.g_sram[1].u_sram.u_macro (153.380, 81.120)  R0
============================================== ================== ======

The channels take logic beyond the hold buffers: their density cap during
global placement is 60 % (45 % in the base), and the placed channels held 30
to 34 % of their rows before the clock tree. Below the band the placement
target is 0.70 against 0.60 in the base, because the rows there carry 62 to
69 % cells at 65 % starting utilization and the placer overrides a target
under the uniform density. The placed layout reached 67.06 % of the core
with taps, repair buffers, scan buffers and spares (at most 70 %).

4 Pins
======

The 442 wide-port pins fill the south edge in the order of
``flow/pin_order.txt``, alternately on M5 and M7, at a mean pitch of
0.380 um (0.760 um on each layer), against 0.421 um in the base. The
``l2_req`` pins span x = 58.6 to 134.2 um. The 120 west-edge pins (register
port, clocks, resets and scan) sit below the band on M4 and M6 at 0.628 um,
from y = 3.26 to 78.05 um.

5 Power grid and drop
=====================

The grid is the base's, from M1 and M2 rails through the M5, M6 and M7
straps to M8 and M9 straps of 1.6 um at 8 um. The bump sources were written
for the new die by ``scripts/ir_estimate`` with the base's model: each rail
on its own 40 um grid from the die's lower-left corner, VDD from (20, 20) um
and VSS from (40, 40) um, each bump given as the M9 strap points under its
16 um pad. The die keeps 12 VDD bumps (48 points) against 20 in the base,
and all 12 VSS bumps (40 points, the top row only half on the die). Both
rails were estimated on the first dense floorplan and then checked by
sign-off's drop check on the routed trial D1, as listed below with the base
of release 1.3.

=========================== ============== ============== ================
Run                         VDD            VSS            Worst place
=========================== ============== ============== ================
Estimate, base placement    1.17 %         1.58 %
Estimate, dense placement   1.38 %         2.45 %
Sign-off, base (rel13-a)    1.18 %         2.38 %         bank 0, way 0
Sign-off, dense D1          1.29 %         2.38 %         bank 0, way 0
=========================== ============== ============== ================

On both dies the worst drop of either rail lies at the north-west SRAM (bank
0, way 0, at x 10.5 um), not at the east parked SRAM. Both rails stay under
3 % with the base's straps, so the M8 and M9 straps over the north-east
corner and the band were left as they are, and the feed was neither made
denser nor moved. ``make dense-drop-picture`` draws both rails from the
sign-off run's voltages (``runs/drop_dense.png``, VDD left, VSS right,
bump points white).

6 Placement density and hot spots
=================================

The three hot spots of the base's global route were measured on every trial
by the congestion map (``make dense-route-pictures``): the rows under the
parked pair (x 123.27 to 170.10 um, y 41.12 to 81.12 um), the mouth of bank
2's channel (x 62.38 to 75.78 um, y 69.44 to 79.44 um) and the rows over the
``l2_req`` pins (x 58.60 to 134.20 um, y 2.97 to 15.00 um). The base's
release 1.3 layout reads 39.7 / 101.0 %, 37.0 / 75.3 % and 27.0 / 82.7 %
(mean / worst gcell) on its own boxes. The trials are listed below, with
setup slack at SS from the route stage's extraction.

===== ============================== ========= ========= ========= ========= =========
Trial Settings                       Parked    Bank 2    l2_req    Loop      Setup SS
                                     pair      mouth     pins      (route)   placed /
                                                                             routed
===== ============================== ========= ========= ========= ========= =========
D1    target 0.70, channels 60 %     44.7 /    42.8 /    34.8 /    +99.3 ps  +71.3 /
                                     107.4 %   71.9 %    99.0 %              +64.3 ps
D2    D1 with caps: parked pair      32.9 /    39.0 /    24.7 /    +40.8 ps  +37.4 /
      55 %, bank 2 mouth and         87.3 %    79.9 %    65.1 %              +40.8 ps
      ``l2_req`` pins 60 %
D3    D1 with the free-map search    not       not       not       not       -102.3 ps
      in a region x 108 to 150 um,   routed    routed    routed    routed    placed
      y 36 to 80 um
D4    as D3, region x 115 to 165 um  not       not       not       not       -352.7 ps
                                     routed    routed    routed    routed    placed
D5    D1 with a 50 % cap east of     not       not       not       not       -36.1 ps
      x 148 um under the pair        routed    routed    routed    routed    placed
D6a   release settings, search and   not       not       not       not       -41.6 ps
      miss table in one region x 92  routed    routed    routed    routed    placed
      to 124 um, y 36 to 96 um
D6b   as D6a, x 88 to 128 um, y 30   not       not       not       not       -88.5 ps
      to 100 um                      routed    routed    routed    routed    placed
D6c   as D6a, x 92 to 140 um, y 36   not       not       not       not       -228.5 ps
      to 100 um                      routed    routed    routed    routed    placed
===== ============================== ========= ========= ========= ========= =========

D1 routed with 0 violations, and only
0.31 % of the gcells under the parked pair and none elsewhere were over
their capacity at global route. The worst path of D1 is an address lane
(``ag2_base`` to ``va[32]``), and the allocation loop (``engine_entry`` to
the parked store's counts) keeps +99.3 ps, the free-map search to
``write_slot`` +100.3 ps and the B1 join (``limit_near_q``) +111.7 ps.

The caps of D2 relieved every hot spot but spread the parked store's logic,
and the loop fell by 58 ps to become the worst path. Moving the free-map
search out from under the parked pair toward the miss table was tried in
D3 and D4 with a placement region for the parked store's cells other than
its SRAM write and read registers. The other cells kept out of the region,
so the miss table was pushed west (its cells from x 97 to 137
um in D1 to 79 to 103 um) and the search's outputs into the table's
``tail_q`` and ``active_tail`` missed by 102 and 353 ps at placement. A
density cap on the east half of the pair's rows (D5) split the free maps
between the rows and the parked channel and missed by 36 ps. The search
therefore stays where the placer puts it, between the miss table and the
parked channel, under the west half of the pair, and D1's settings are
kept. ``DENSITY_REGIONS`` and ``SEARCH_REGION`` stay in the flow, empty.

D6 put the miss table's cells into the search's region as well
(``SEARCH_CELLS = u_miss_handler.u_park.* u_miss_handler.u_table.*``), so
that the region could not push the table away. The placer keeps every cell
outside the group out of the region, although the region's type is
inclusive: the three boxes held 6,718, 6,760 and 6,743 members and no other
cell, where the release layout has 5,067, 7,350 and 8,103 other cells
(983, 1,386 and 1,436 um2) in the same boxes. The search did move out from
under the pair, as listed below with the place stage's timing (release
layout: worst +71.3 ps, loop +108.3 ps, join +212.0 ps at placement), but
the logic put out of the region (the replay engine's ``engine_cur`` and the
parked store's ``write_slot`` and ``write_record`` registers) moved away
from it, and the table's fill registers missed.

========= ============== ============== ========= ========= ============
Placement Search, median Table, median  Worst     Loop      Join
          x (um)         x (um)         (ps)      (ps)      (ps)
========= ============== ============== ========= ========= ============
Release   149.6          118.6          +71.3     +108.3    +212.0
D6a       115.2          99.9           -41.6     +80.0     +124.7
D6b       117.3          98.5           -88.5     +41.9     +139.6
D6c       127.7          103.7          -228.5    +118.8    -1.3
========= ============== ============== ========= ========= ============

The parked pair starts at x = 123.27 um. Three kinds of attempt (density
caps in D2 and D5, a region for the search alone in D3 and D4, a region for
the search and the table in D6) all lost setup: 24 ps after routing in D2
and 107 to 424 ps at placement in the others, so the search stays where
the placer puts it.

7 Sign-off of D1
================

A whole sign-off of D1 without ``--record`` (run dense-d1) passed every
check but the record, which needs a first run with ``--record``, as quoted
below.

.. code-block:: text

   figures: bench_cycles=3322 bench_hit_translations_per_cycle=4 bench_hit_latency_cycles=8
            synth_cells=52112 die_area_um2=21581 core_area_um2=20178 cell_area_um2=9560
            power_mw=69.721 period_ns=1.111 setup_slack_ns=0.070577 hold_slack_ns=0.008884 ...
   SIGNOFF FAIL maluku_vtlb_dense (not signed off): 28 passed; failed: record;
                not applicable: frozen, antenna, rebuilt, levels, faults

The project's checks passed on the same layout, as listed below.

================================ ================================================
Check                            Result on D1
================================ ================================================
Floorplan (``check-floorplan``)  18 of 18, starting utilization 65.02 %
Clock skew                       ``clk`` 30.0 ps at SS, port registers 12.9 ps
Hold split at FF                 +32.9 ps into SRAM pins, +8.8 ps elsewhere
Scan shift                       16 chains, 847 to 848 flops, chain 15 90 flops
Four-state                       no control output unknown after reset
Vt mix                           SLVT 3.36 % (2,007 of 59,671 cells)
Equivalence with the B1 RTL      EQUIVALENT
Spare cells                      480 (24 ties) in 24 clusters, 0.87 %
================================ ================================================

8 Spare cells
=============

D1 held 480 spares (0.87 %) in 24 clusters, and none between x = 30 and
110 um below y = 60 um, because one of the register file's gates was placed
at x = 101.6 um and the box of the ECO room's cells, which keeps clusters
out, reached it. The boxes now leave out the outer 1 % of the cells on
each side (*MALUKU-VTLB placement run record*, section 9.7). The release
layout holds 552 spares (1.00 %) in 28 clusters over the whole core below
the band and in the channels (``doc/spares_dense.png``), and its placement,
route and timing are otherwise D1's settings.

9 Release layout
================

The release layout was built by ``make signoff`` on a clean clone of commit
8d29f1c (run rel14-d) and equals the work tree's layout of the same files.
Its whole sign-off with ``--record`` ended SIGNOFF PASS with 27 checks
passed; the lock was not found beside the clone and was not applicable.
Its figures are listed below beside D1.

=================================== ============= =============
Figure                              D1 (dense-d1) rel14-d
=================================== ============= =============
Setup slack, func, SS               +70.6 ps      +64.3 ps
Hold slack, func, FF                +8.9 ps       +8.9 ps
Hold at FF into SRAM pins / other   +32.9 /       +35.7 /
                                    +8.8 ps       +8.6 ps
Drop VDD / VSS                      1.29 /        1.29 /
                                    2.38 %        2.38 %
Power (workload, TT)                69.7 mW       69.6 mW
Cell area                           9,560 um2     9,625.8 um2
Spare cells                         480           552
SLVT share                          3.36 %        1.89 %
Parked pair, mean / worst gcell     44.7 /        44.7 /
                                    107.4 %       105.1 %
Bank 2 mouth, mean / worst gcell    42.8 /        42.4 /
                                    71.9 %        72.9 %
``l2_req`` pins, mean / worst gcell 34.8 /        34.7 /
                                    99.0 %        97.6 %
=================================== ============= =============

The port skew of 20.4 ps at SS (limit 55.6 ps), the highest of the five
levels (base 12.0 ps), comes from the seven ``u_tlb_clear.clear_ctx``
registers, which capture the ``mmu_inv_valid`` input and stand at x 118 to
120 um, y 64 to 68 um beside the miss table, about 65 um north of the
south pins. Their clock passes seven tree buffers (``clkbuf_0_clk`` to
``clkbuf_leaf_25_clk``, ``clkbuf_6_18__f_clk`` and
``clkbuf_leaf_213_clk``), one more than the south edge's port registers
(``u_l2_output.skid_data[103]``: six), so they are clocked 20.4 ps after
the mean of the 814 port registers. The trace reads the routed database
and its SPEF at SS with the flow's views.

The worst setup path of rel14-d runs through B1's join, from the table's
``state`` into ``limit_near_q``. The floorplan check passed all 18 items
with a starting utilization of 65.02 %, and the clock skew, hold split, scan
shift (16 chains of 848 or 849 flops), four-state and Vt checks and the
proof of the routed netlist against the B1 RTL passed. The drop is drawn in
``runs/drop_dense.png`` from the run's own voltages, and the layout,
congestion and spares in ``doc/layout_dense.png``,
``runs/congestion_dense.png`` and ``doc/spares_dense.png``.

10 Open items
=============

The free-map search stays under the parked pair (median x 149.6 um),
because every trial that moved it (D2 to D6c) lost setup at SS against D1
or the release layout, 24 ps after routing in D2 and 107 to 424 ps at
placement in the others (section 6). The SRAM paths, their power and the drop rest on the SRAMs'
typical-only views, as on every level.
