.. ===========================================================================
.. route.rst: clock tree, repair, routing and fill runs
.. ===========================================================================

==============================
MALUKU-VTLB route run record
==============================

1 Run
=====

The routed layout was built by ``make finish gds`` from the netlist with the
miss-merge table at 12 entries (55,490 placed cells, 12,652 scan flops). The
flow ran from the floorplan in 3 minutes 45 seconds on 8 threads. Each stage
writes its database, DEF and reports into ``build/maluku_vtlb/<stage>/``, and
a stage runs again only when its script, its input or one of its own settings
in ``flow/config.mk`` has changed. Timing was taken at SS and FF with the
SDC's 5 % OCV derates and clock uncertainty, on estimated wires up to global
route and on extracted wires after detailed route.

The stages and their steps are listed below.

========== ================================================================
Stage      Steps
========== ================================================================
``cts``    port buffers, SRAM clock pins taken off, ``clk`` and ``reg_clk``
           trees, SRAM clock pins hung on the register tree, SDC read again,
           design, setup and hold repair at both corners, legalization
``route``  global route, repair at both corners, legalization, global
           route again, antenna check, detailed route on M1 to M7, slews of
           the ``scan_en`` tree on extracted wires
``finish`` SLVT swap of the drivers that break the slew limit on the
           ``scan_en`` tree, fill, row and rule checks, antenna and supply
           checks, DEF, netlist and SPEF out
``gds``    stream of the DEF with the kit's cell layouts
========== ================================================================

2 Clock trees
=============

The tree of ``clk`` was built with LVT buffers (BUFx4 to BUFx12f, BUFx12f
at the root) and estimated as M5 wire, and was held to 30 ps of skew and a
register clock-pin slew of 60 ps at SS. The builder balanced the 243 clock
gates against the free branches and sized every one of them up from ICGx1,
a third of them to SLVT. Once the tree stood, ``::clock_tree_built``
was set and the SDC was read again, so that the port budgets count from the
mean arrival.

Left on ``clk``, the SRAMs would get a macro tree of their own. In the first
run the SRAM clock pins were instead hung on the nearest leaf of the
register tree, and reached 333 ps against a register mean of 250 ps at SS,
which left their inputs 80 ps of extra hold to repair. Each SRAM now has a
BUFx12f beside its clock pin (the pin takes 25 fF), fed from the ungated
``clk`` net within 60 um whose arrival comes nearest to the register mean
less 30 ps. An early SRAM clock gives the read path time and the SRAM
inputs hold slack, and only 93 hold buffers ended up on SRAM inputs.

The final clocks were measured with ``make clock-skew`` on the extracted
layout, as listed below. Port registers are those on a path to or from a
port, less the scan and reset ports, whose bounds ignore clock latency. The
limit is 5 % of the period or 30 ps, whichever is larger.

======== ====== ========= ========== ======== ========== =========== ==============
Clock    Corner Registers Insertion  Spread   Port regs  Worst port  SRAMs to mean
                          (mean)                         register
======== ====== ========= ========== ======== ========== =========== ==============
clk      SS     12,652    216.0 ps   32.3 ps  814        8.9 ps      -39.8 to +20.2 ps
clk      FF     12,652    128.8 ps   22.4 ps  814        6.3 ps      -22.9 to +13.4 ps
reg_clk  SS     90        66.1 ps    1.1 ps   83         0.6 ps      none
reg_clk  FF     90        38.0 ps    1.0 ps   83         0.6 ps      none
======== ====== ========= ========== ======== ========== =========== ==============

The script was seen to fail on the placed DEF, whose ``clk`` is still one
net to 4,486 pins, as shown below.

.. code-block:: text

   FAIL  clk slow: port register u_batch_input.skid_data[8]$_DFFE_PP_/CLK lies 4926.0 ps from the mean, limit 55.6 ps
   FAIL  clk fast: port register u_batch_input.skid_data[8]$_DFFE_PP_/CLK lies 4787.2 ps from the mean, limit 55.6 ps
   clock_skew: failed

3 Repair
========

Repair ran after the tree and again on global routes, each time at both
corners with a setup margin of 10 ps, a hold margin of 10 ps and a slew
margin of 10 %. The cells that each step added are listed below (removed
buffers count against them).

=========================== ========= ====================================
Step                        Buffers   Notes
=========================== ========= ====================================
Port buffers                550       243 inputs, 307 outputs
Clock trees                 741       ``clk`` and ``reg_clk``
SRAM clock buffers          10        one BUFx12f per SRAM
Setup and design, tree      -165      synthesis buffers removed
Hold, tree                  893
Setup and design, global    53
route
Hold, global route          1,173
=========================== ========= ====================================

Of the hold buffer chains, 1,557 end on a scan input (SI), 207 on a data
input, 93 on an SRAM input and 33 elsewhere. The scan chains link
neighbouring flops, which often hang on different leaves of the tree. A chain
order that follows the leaves would save most of these buffers.

Timing after each stage is listed below (worst slack and total negative
slack, in ps). Placement is timed with ideal clocks.

========================== ======== ======= ======== ======= ======== ======= ======== =======
Stage                      Setup SS TNS SS  Hold SS  TNS SS  Setup FF TNS FF  Hold FF  TNS FF
========================== ======== ======= ======== ======= ======== ======= ======== =======
Placement                  +24.7    0       -7.9     -15.6   +327.2   0       -9.5     -38.6
Tree, before repair        -3.6     -3.6    -47.1    -937.0  +308.0   0       -30.0    -1148.5
Tree, repaired             +42.3    0       +22.0    0       +311.0   0       +10.0    0
Global route               +25.1    0       +13.5    0       +291.0   0       -0.4     -0.4
Global route, repaired     +106.3   0       +28.8    0       +295.1   0       +10.1    0
Detailed route, extracted  +120.1   0       +28.6    0       +308.4   0       +10.0    0
Filled, extracted          +120.1   0       +28.6    0       +310.0   0       +10.0    0
========================== ======== ======= ======== ======= ======== ======= ======== =======

The worst setup path at SS runs from ``u_miss_handler.u_replay.engine_entry[1]``
to ``u_miss_handler.u_park.sram_count[1][8]`` with 120.1 ps to spare. The
worst hold path at FF ends on the scan input of
``u_batch_tracker.g_group[8].g_slot[5].batch[13]`` at +10.0 ps.

4 Routing
=========

Global routing used M2 to M7 with 20 % of each layer's tracks held back for
detailed routing. It ended with 10 gcell edges one track over that reduced
capacity and none over the real track count. Eight of them lie at x 166 to
173 um, y 55 to 62 um, under the parked pair, where the free maps of
``u_miss_handler.u_park`` and their search logic are packed. The ninth is at
the mouth of bank 2's channel. The congestion map of that placement was
drawn then, and ``runs/congestion.png`` now shows the release layout
instead. One site of padding on the 3,600 cells of the two
hot spots, 15 % in place of 20 % on the upper layers, and twice the router's
iterations each left 9 or 10 such edges, so the count was taken as the
router's floor for this placement. The placement record shows the same
logic in the parked channel against review item R9.

Detailed routing on M1 to M7 took 70 seconds and ended with no violation.
The router's check was repeated after fill and found none. The platform's
LEF has no antenna rules, and both antenna checks (global and detailed
routes) found 0 nets. M8 and M9 carry only the supply grid.

Two faults of the floorplan stopped a clean route, and both were fixed in
``flow/floorplan.tcl`` with the new setting ``MACRO_GAP``, as listed below.

======================================= ============ ================================
Fault                                   Markers      Fix
======================================= ============ ================================
Way 0 abuts way 1. Its ``rd_out[0]``    6 (spacing,  ways 0.48 um apart (10 M4
lies 48 nm above its bottom edge, and   short on M4) tracks), band 0.48 um deeper
M4 needs 72 nm to way 1 below.
Bank 3 stood 12 nm from the parked      224 (M4      channels share the width less
pair once the 12-entry netlist shrank   spacing)     ``MACRO_GAP``, so no two macros
the core, and their M4 supply rails                  abut
end 48 nm from the edges.
======================================= ============ ================================

5 Fill and stream
=================

Fill placed 360,446 plain filler cells of the three Vt flavours, and every
site of every row now holds a cell (19,872.6 um2 of rows). The 3,216 taps stay. The DEF
was streamed to GDS by KLayout with the platform's layer map, the LEFs given
as absolute paths and the cells kept as instances. The SRAMs have no layout
in the kit and stay empty cells. Pins are on datatype 251, which the
sign-off deck reads, so no copy to another datatype was needed.

6 Sign-off
==========

The sign-off command was run with ``--only slack,electrical,clocks,routing``.
On the first routed layout it reported the lines below.

.. code-block:: text

   FAIL  electrical   10 of 13 items passed, 479 s
           fail slew/func/SS: 20 pins over; worst rebuffer4399/A 0.3303 ns (at most 0.32), rebuffer4398/A 0.3303 ns (at most 0.32)
           fail slew/shift/SS: 20 pins over; worst rebuffer4399/A 0.3303 ns (at most 0.32), rebuffer4398/A 0.3303 ns (at most 0.32)
           fail port_buffers: 113 ports meet logic with no buffer or pad between: bat_data[100], bat_data[101], bat_data[103], bat_data[104], bat_data[105] and 108 more
   PASS  slack        36 of 36 items passed, 481 s
   PASS  routing      6 of 6 items passed, 748 s
   PASS  clocks       16 of 16 items passed, 1385 s
   figures: wire_length_um=4.4768e+05 period_ns=1.111 setup_slack_ns=0.050826 hold_slack_ns=0.009041

The port buffers were missing because no stage had placed them, and the
tree stage now starts with them. Design repair was also given a 10 % slew
margin and a second pass after hold repair, and the layout was run through
the sign-off command again. Port buffers then passed, but the same slew
misses stayed (328.7 ps against 320 ps).

The 20 pins lie on two nets of the ``scan_en`` buffer tree, each driven by an
INVx1 into nine inverters (22 fF). The SDC holds ``scan_en`` at 0, so the
flow's repair took these nets as constant and never saw their slew, while
sign-off checks every net. With the case lifted, the flow read 335 ps on the
same pins.

Lifting the case during design repair, as placement does for the first
buffering of ``scan_en``, added six buffers on global routes, and detailed
routing then left 4 end-of-line markers on M4 at (167.07, 60.72) um. There
an OR5 and an OR4 of the free-map search have their pins beside the VDD
stack where an M8 strap meets an M5 strap. Routing the net again on its
guides left it open. That run was dropped. The route stage now lists, with
the case lifted and on extracted wires, the drivers of every pin over the
slew limit, and the fill stage swaps each to the SLVT cell of the same
footprint, which moves no pin and needs no new wire. Two INVx1 were swapped,
and the flow then read 240 ps on the worst pin.

On the final layout all four checks passed, as shown below.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 463 s
   PASS  slack        36 of 36 items passed, 465 s
   PASS  routing      6 of 6 items passed, 701 s
   PASS  clocks       16 of 16 items passed, 1328 s
   figures: wire_length_um=4.4875e+05 period_ns=1.111 setup_slack_ns=0.12792 hold_slack_ns=0.009575

The three runs are compared below. Slack is the worst over both modes and
the three corners.

========================= ========= ========= ========= ========= ==========
Run                       Setup     Hold      Port      Slew      Electrical
                                              buffers   misses
========================= ========= ========= ========= ========= ==========
First routed layout       +50.8 ps  +9.0 ps   113 ports 20 pins   fail
Port buffers, slew margin +127.9 ps +9.6 ps   none      20 pins   fail
SLVT swap on ``scan_en``  +127.9 ps +9.6 ps   none      none      pass
========================= ========= ========= ========= ========= ==========

Sign-off read a setup slack of +127.9 ps at SS, +254.5 ps at TT and
+311.7 ps at FF, and a hold slack of +28.2, +15.7 and +9.6 ps. Its clock
figures were 216 ps of latency, 31.4 ps of skew, 8.6 ps of port register
skew and 26.4 ps of clock-pin slew at TT, against the limit of 60 ps.

7 Run times
===========

The make targets took the times below on 8 threads.

=================== ========
Target              Time
=================== ========
cts                 1 m 18 s
route               1 m 42 s
finish              13 s
gds                 21 s
clock-skew          19 s
route-pictures      53 s
=================== ========

8 Open items
============

The global route leaves 10 gcell edges one track over the derated capacity,
as described in section 4, and the free-map logic under the parked pair is
the one place where small changes upset detailed routing. Spreading that
logic belongs to placement (review item R9). Hold repair spends about 1,560
buffers on scan inputs, which a stitch order by clock leaf would save.
Repair rebuilt 779 cones of logic, and no equivalence run has been made on
the routed netlist (``build/maluku_vtlb/finish/finish.v``). The full
sign-off, with drc, lvs, power and ir, has not been run on this layout.
