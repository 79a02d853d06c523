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

6 Checks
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

7 Open items
============

The via stacks from M5 to M8 and the M8 to M9 arrays have not been through
the DRC deck. A run of the kit's KLayout deck on a 65 um test block with the
same grid had not finished after 15 minutes and was stopped, so the cut
pitches rest on the kit's notes alone. If the deck flags V6 or V7, the
fallback is a sparse M7 strap under each M9 strap, which the notes report as
clean. The drop estimate uses default activity, not the workload's.
