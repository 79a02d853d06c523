.. ===========================================================================
.. floorplan.rst: floorplan, pins and power grid run
.. ===========================================================================

==================================
MALUKU-VTLB floorplan run record
==================================

1 Run
=====

The floorplan was built from the first full synthesis of the RTL (54,131
cells, 13,200 registers) with ``make floorplan pins scan pdn`` and judged on
the placed layout with ``make check-floorplan`` and ``make ir-estimate``. The
stages write their databases and DEF files into ``build/maluku_vtlb/``.

2 Outline
=========

Every plain flop is counted at the size of its scan flop, because the scan
swap follows the floorplan. The figures below derive the core from the
netlist.

===================================================== ====================
Figure                                                Value
===================================================== ====================
Cell area with scan flops                             9,150.8 um2
Macro area (8 of 16.72 x 21.6 um, 2 of 16.72 x 42 um) 4,293.7 um2
Core area at 53 % utilization                         25,367 um2
Core (499 rows)                                       188.244 x 134.730 um
Aspect ratio                                          1.397
Starting utilization                                  53.01 %
Die                                                   192.564 x 140.400 um
Core origin                                           (2.160, 3.510) um
===================================================== ====================

The north edge of the core lies on a 2.16 um step (eight rows, 45 M4
tracks), so that the SRAMs flush with it have their M4 pins on track. The
south margin takes up the rest of that step and is 3.51 um, against 2.16 um
on the other edges.

3 Macro band
============

The six SRAM columns take 100.32 um of the core's width, and the remaining
87.92 um is shared by five channels of 17.496 um, one on the pin side of each
bank and one between the parked pair. The band is 43.2 um deep (95.04 to
138.24 um). The crossbar and RS sit in the middle of the core, so banks 0
and 1 are mirrored to face east and banks 2 and 3 face west. The placed
macros are listed below.

============================================== ================== ======
Instance                                       Lower left (um)    Orient
============================================== ================== ======
g_bank[0].u_tlb_bank.g_way[0].u_sram.u_macro   (2.160, 116.640)   MY
g_bank[0].u_tlb_bank.g_way[1].u_sram.u_macro   (2.160, 95.040)    MY
g_bank[1].u_tlb_bank.g_way[0].u_sram.u_macro   (36.376, 116.640)  MY
g_bank[1].u_tlb_bank.g_way[1].u_sram.u_macro   (36.376, 95.040)   MY
g_bank[2].u_tlb_bank.g_way[0].u_sram.u_macro   (88.088, 116.640)  R0
g_bank[2].u_tlb_bank.g_way[1].u_sram.u_macro   (88.088, 95.040)   R0
g_bank[3].u_tlb_bank.g_way[0].u_sram.u_macro   (122.304, 116.640) R0
g_bank[3].u_tlb_bank.g_way[1].u_sram.u_macro   (122.304, 95.040)  R0
u_miss_handler.u_park.g_sram[0].u_sram.u_macro (139.468, 96.240)  MY
u_miss_handler.u_park.g_sram[1].u_sram.u_macro (173.684, 96.240)  R0
============================================== ================== ======

With every bank in R0, a trial placement on a stand-in netlist put bank 0's
logic east of its SRAMs, behind the pins, which then faced the west edge of
the core. The mirrored western banks cured that. Rows are cut 1.08 um around
each macro. The channels carry a 45 % density cap during global placement
only, which keeps them free for the hold buffers of the clock tree stage.

4 Pins
======

The 442 wide-port pins fill the south edge at a mean pitch of 0.426 um, on M5
and M7 alternately, in the order of ``flow/pin_order.txt``. The 120 west-edge
pins (register port, clocks, resets, scan) sit below the macro band at
0.754 um, on M4 and M6 alternately.

5 Power grid and drop (design review R7)
========================================

The grid layers are given in the table below. M6 and M8 run the same way, so
M8 reaches the M5 straps through stacks of V5, V6 and V7.

===== ============ ========= ========= ===================================
Layer Direction    Width     Pitch     Joined to
===== ============ ========= ========= ===================================
M1    rail         0.018 um  0.54 um   M2
M2    rail         0.018 um  0.54 um   M5
M5    vertical     0.12 um   2.7 um    M6, M8 (cut pitch 0.078 um), M4 of
                                       the SRAMs
M6    horizontal   0.288 um  5.4 um    M5
M8    horizontal   1.6 um    8.0 um    M9 (cut pitch 0.114 um)
M9    vertical     1.6 um    8.0 um    bumps
===== ============ ========= ========= ===================================

The drop was estimated at TT (0.70 V) on the placed layout, with 3 mW per
``fakeram7_128x64``, 5 mW per ``fakeram_256x64`` and the cells' power at the
default switching activity, 93.5 mW in all. Each rail is fed from its own
40 um bump grid, VDD from (20, 20) um and VSS from (40, 40) um, and each bump
is modelled as the M9 strap points under its 16 um pad (70 points for VDD
and 48 for VSS). With the platform's M5 pitch of 5.4 um the drop sat in the
M2 rails under the address lanes, and halving the M5 pitch moved it well
below the limit. The results before and after are compared below.

=============== ================ ================ ================
Grid            Rail             Worst drop       Worst in band
=============== ================ ================ ================
M5 at 5.4 um    VDD              18.4 mV, 2.63 %  9.9 mV
M5 at 5.4 um    VSS              20.8 mV, 2.97 %  15.0 mV
M5 at 2.7 um    VDD              11.9 mV, 1.70 %  6.3 mV
M5 at 2.7 um    VSS              14.3 mV, 2.05 %  11.2 mV
=============== ================ ================ ================

On an earlier netlist of 50,436 cells the sparse grid read 3.60 % on VDD,
above the 3 % limit. The worst cells now lie in ``g_lane[*].u_address_lane``
(about x 44 um, y 36 um), not under the macro band. The bump points are
written to ``build/maluku_vtlb/ir/sources.toml`` in the form that the sign-off
configuration's ``[power]`` table takes.

6 Via stacks and the DRC deck
=============================

The first full sign-off of the routed block failed three rules of the kit's
deck that stock blocks do not break. The counts below are from 56 of the
die's 280 windows, which is all that the deck samples.

=============== ======= ==================================================
Rule            Markers Place
=============== ======= ==================================================
M6.W.2          293     (172.75, 88.24), (175.45, 88.24), (178.15, 88.24)
V7.M7.EN.1      50      (126.85, 39.46), (132.25, 39.46), (124.15, 39.46)
V0.M1.AUX.3     1       (42.92, 37.12)
=============== ======= ==================================================

The M6.W.2 and V7.M7.EN.1 markers lie on the M5 to M8 stacks, one every
2.7 um along an M8 strap. Each stack filled the whole crossing of a 0.12 um
M5 strap with a 1.6 um M8 strap, 20 rows of V5 and V6 and 21 of V7. Its M6
pad was 1.536 um tall, where M6 may be at most 0.64 um, and the V7 column
(1.592 um) ran past the 1.536 um M7 pad of the V6 array, so the end cuts had
no M7 beyond them. The stacks are now limited to eight rows
(``-max_rows 8``), which gives 0.60 um pads on M6 and M7 and 11 nm of M7 at
both ends of the V7 column.

Eight cuts a stack raise the drop of the SRAMs, which draw through the
stacks to their M4 rails. The drop was estimated on the current netlist
(52,234 cells) at the bump points of the grid (60 for VDD, 48 for VSS), once
as in section 5 and once with twice the SRAM power (6 mW and 5.8 mW), which
is closer to the workload's 59.5 mW of macro power. A trial with M8 at half
the pitch (0.96 um at 4.0 um, since M8 edges of 1 um or more need 1 um of
spacing) doubled the stacks, but the router then left two violations (an M6
short and an M1 corner spacing near (169, 59) um), so it was not taken. The
results are given below.

=========================== ======== ======== ============ ============
Grid                        VDD      VSS      VDD, SRAMs   VSS, SRAMs
                                              doubled      doubled
=========================== ======== ======== ============ ============
Full stacks, M8 1.6 at 8 um 1.56 %   2.46 %   2.72 %       4.78 %
8 rows, M8 1.6 at 8 um      1.76 %   2.65 %   2.96 %       5.15 %
8 rows, M8 0.96 at 4 um     1.44 %   1.84 %   2.69 %       2.33 %
=========================== ======== ======== ============ ============

The V0.M1.AUX.3 marker is not part of the grid. It lies in
``g_lane[2].u_address_lane._2301_`` (OR2x2), where the router laid a
vertical M1 patch under its V1 across the cell's horizontal M1 stub, so the
M1 around the V0 became wider than the cut. The rebuilt layout shows the
same pattern once, in an AO21x1 at (66.72, 63.32) um.

The rebuilt layout was checked with the sign-off configuration pointed at
it, on the same 56 windows. The marker counts are compared below.

=============== ============ ============
Rule            Full stacks  8 rows
=============== ============ ============
M6.W.2          293          0
V7.M7.EN.1      50           0
V0.M1.AUX.3     1            1
=============== ============ ============

The drc check still fails on the one V0.M1.AUX.3 marker. The grid, lvs and
routing checks passed.
Timing after the rebuild is given below (slack in ps, at finish).

====== ============ ============ ============ ============
Corner Setup before Setup after  Hold before  Hold after
====== ============ ============ ============ ============
SS     120.1        40.8         28.6         23.8
FF     310.0        286.7        10.0         9.8
====== ============ ============ ============ ============

The grid changed only the M6 and M7 pads, but placement, the clock tree
and routing were all redone. Earlier builds ended between 62.2 and 124.3 ps
at SS (runs route-1 to route-6 of the run table), so the loss has not been
traced to the grid.

7 Checks
========

``scripts/check_floorplan.py`` passed all 16 items on the placed layout. On a
copy of the DEF with ``bat_data[0]`` and ``bat_data[1]`` swapped and bank 3
way 0 mirrored it failed four, as shown below.

.. code-block:: text

   FAIL  macro band        g_bank[3].u_tlb_bank.g_way[0].u_sram.u_macro is FN, not N
   FAIL  pin channels      u_miss_handler.u_park.g_sram[0].u_sram.u_macro blocks the channel of ...
   FAIL  macro pin edges   ... turns its pins away from the centre line; ... lies behind it
   FAIL  pins south        bat_data[1] out of order
   12 passed, 4 failed

8 Open items
============

The drop estimate uses default activity, not the workload's. Sign-off's
drop check read 2.79 % on VSS at bank 0 way 0 with full stacks, and the
estimate with doubled SRAM power rises by 8 % with eight-row stacks, so that
check may now reach the 3 % limit. It has not been run on the new grid. If
it fails, M8 at 4.0 um cures the drop once the router closes the east side
of the core.

The router's M1 patches across cell pin stubs (V0.M1.AUX.3) do not come
from the grid and still fail the deck.
