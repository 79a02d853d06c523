.. ===========================================================================
.. integration.rst: notes for placing MALUKU-VTLB on the chip
.. ===========================================================================

=============================
MALUKU-VTLB integration notes
=============================

1 Outline and pin order
=======================

The block is a hard macro of 190.512 um by 138.240 um with one supply pair
and no pins on its north and east edges. Its south edge abuts the front
end's crossbar stop and carries all 442 wide-port pins. The 120 pins of the
register port, the clocks, the resets and scan lie on the west edge, below
the macro band. Signals are routed on M2 to M7, and M8 and M9 carry only the
supply grid. All three levels have the same outline and pins.

The south edge order, west to east, is the order of the crossbar stop's port
list, as given below. Inside each group valid and ready come first and then
the other pins from bit 0 upward.

==== =============== =================================================== =====
Pos. Group           Pins                                                Count
==== =============== =================================================== =====
1    batch input     ``bat_valid``, ``bat_ready``, ``bat_data[127:0]``   130
2    release         ``rel_valid``, ``rel_ready``, ``rel_data[15:0]``    18
3    L2 lane 0       ``l2_req_valid[0]``, ``l2_req_ready[0]``,           50
                     ``l2_req_data[47:0]``
4    L2 lane 1       ``l2_req_valid[1]``, ``l2_req_ready[1]``,           50
                     ``l2_req_data[95:48]``
5    L2 lane 2       ``l2_req_valid[2]``, ``l2_req_ready[2]``,           50
                     ``l2_req_data[143:96]``
6    L2 lane 3       ``l2_req_valid[3]``, ``l2_req_ready[3]``,           50
                     ``l2_req_data[191:144]``
7    walk request    ``mmu_req_valid``, ``mmu_req_ready``,               42
                     ``mmu_req_data[39:0]``
8    walk response   ``mmu_rsp_valid``, ``mmu_rsp_ready``,               42
                     ``mmu_rsp_data[39:0]``
9    invalidate      ``mmu_inv_valid``, ``mmu_inv_ready``,               10
                     ``mmu_inv_ctx[6:0]``, ``mmu_inv_done``
==== =============== =================================================== =====

The west edge runs from south to north in the order ``reg_req``, ``reg_we``,
``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``, ``rst_n``, ``clk``,
``reg_clk``, ``reg_rst_n``, ``scan_en``, ``scan_in`` and ``scan_out``. The
pin layers and mean pitches of the routed layout are listed below, as read
from the layout by the hand-off (section 7).

====== ===== ========= ========== ==============================
Edge   Pins  Layers    Mean pitch Span
====== ===== ========= ========== ==============================
south  442   M5, M7    0.421 um   x 2.364 to 188.112 um
west   120   M4, M6    0.734 um   y 3.612 to 90.960 um
====== ===== ========= ========== ==============================

Every port is registered at the boundary, so the crossbar stop sees a flop
behind each pin. The port budgets are those of *MALUKU-VTLB interface*,
section 1.

2 Clocks and resets
===================

``clk`` runs at 1.111 ns (900 MHz) and ``reg_clk`` at 5.0 ns (200 MHz),
asynchronous to each other, and both run at 10 ns in scan shift. The 1.8 GHz
fabric clock does not enter the block. The port budgets count from the mean
clock arrival at the block's registers, so the crossbar stop's side of the
south ports must be clocked by ``clk``, or by a clock with the same rising
edges, and the chip's tree must meet the block's insertion delay. The SRAM
clock pins are on the ``clk`` tree. The clocks of the routed base layout of
release 1.2 are listed below, as measured by ``make clock-skew`` on the
extracted layout in run rel12-a. The B stepping adds nine flops to an
existing leaf of ``clk`` and leaves the trees unchanged. The 1.0 GHz grade
has a tree of its own (section 9).

======== ====== ========= ================ ======== ====================
Clock    Corner Registers Insertion (mean) Spread   Worst port register
======== ====== ========= ================ ======== ====================
clk      SS     12,652    214.0 ps         28.1 ps  15.9 ps from the mean
clk      FF     12,652    128.7 ps         21.9 ps  7.5 ps from the mean
reg_clk  SS     90        69.3 ps          1.5 ps   0.8 ps from the mean
reg_clk  FF     90        40.1 ps          2.2 ps   1.2 ps from the mean
======== ====== ========= ================ ======== ====================

``rst_n`` and ``reg_rst_n`` are asynchronous and active low, and each is
synchronized inside the block by two flops of its own clock. Each must be
held low for at least two cycles of its own clock, with the clock running.
At power-up both must be low together for at least two ``clk`` cycles,
because a core cycle that sees both resets resets the whole block, and only
that clears the record of an invalidate that waits for its done.
A core reset loses every batch in flight, and those batches are never
released, so the batch source and the crossbar stop must drop them too.
After a core reset every stream descriptor is disabled, and software writes
the descriptors again. The block takes no batch, walk response or
invalidate from the first cycle of the synchronized reset until the 128-cycle
TLB clear after the reset has ended. An invalidate accepted before a core
reset alone gets its ``mmu_inv_done`` after that clear. A
register reset affects only the register port. What each reset does at the
ports is given in *MALUKU-VTLB interface*, section 7.

3 Scan
======

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``. Chains 0
to 14 hold the ``clk`` flops, and chain 15 holds the 90 ``reg_clk`` flops,
so no chain crosses between the clocks. Every flop of the block is a scan
flop on a chain. The chain lengths of the three levels are listed below, as
counted from ``scan_in`` to ``scan_out`` in the routed netlists of release
1.2 by ``make scan-shift`` (runs rel12-a, rel12-b and rel12-f).

=================== ============ ============ =============
Chains              Base         B stepping   1.0 GHz grade
=================== ============ ============ =============
0 to 14 (``clk``)   843 to 844   843 to 844,  844 to 845
                                 chain 11 852
15 (``reg_clk``)    90           90           90
All                 12,742       12,751       12,751
=================== ============ ============ =============

``scan_en`` is high in shift and must be held low in functional operation.
It is also the test enable of every clock gate, so gated clocks run during
shift. Both clocks shift and capture at 10 ns, and every scan port, with
``scan_en`` among them, then has a 3.0 ns budget. The constraints of the mode
``shift`` time ``scan_en`` against that budget on both clocks, to the scan
flops and to the clock gates, so the tester may change it up to 3.0 ns after
a clock edge and the next edge sees the new value. Resets are synchronous and are scanned as data. The scan flops have
an inverting output only, and the chains also pass through buffers and
inverters, so the routed netlist gives each chain's order and polarity.

4 Power
=======

The block has one supply pair, VDD and VSS, with its pins on the upright M9
straps, 1.6 um wide and 8 um apart on each rail, the two rails 4 um apart
(24 straps of VDD and 23 of VSS). Each rail is fed from its own bump grid,
and the drop figures below assume the feed listed here.

================== =============== ===============
Setting            VDD             VSS
================== =============== ===============
Bump pitch         40 um           40 um
First bump         (20, 20) um     (40, 40) um
Pad                16 um           16 um
Supply             0.70 V at TT    0 V
================== =============== ===============

Each pad is modelled as the crossings of the rail's M9 and M8 straps under
it. The grids are placed from the block's origin, so the chip's bump map must
put bumps of each rail on these points over the block, or the drop must be
analysed again. The static drop inside the block is held within 3 % of the
supply per rail, measured from the bump pads, and the drop in the bumps and
package is the chip's. The eight ``fakeram7_128x64`` are counted at 3 mW and
the two ``fakeram_256x64`` at 5 mW. The figures are listed below.

================================ ============ ================ =====================================
Layout and run                   Block power  Worst drop       Source
                                              VDD / VSS
================================ ============ ================ =====================================
placed, default activity         93.5 mW      1.70 % / 2.05 %  *MALUKU-VTLB floorplan run record*,
                                                               section 5
routed 1.0, workload at TT       69.6 mW      1.18 % / 2.38 %  sign-off run release-a
routed 1.1, workload at TT       69.8 mW      1.18 % / 2.38 %  sign-off run rel11-a
routed 1.2, workload at TT       69.8 mW      1.18 % / 2.38 %  sign-off run rel12-a
grade, placed, default activity  101.0 mW     1.30 % / 1.83 %  estimate at 3.34 and 5.56 mW per SRAM,
                                                               *MALUKU-VTLB 1.0 GHz grade record*,
                                                               section 8
grade, routed 1.2, workload      77.7 mW      1.31 % / 2.64 %  sign-off run rel12-f, at 3.34 and 5.56 mW
at TT                                                          per SRAM
================================ ============ ================ =====================================

The worst point of both rails lies at the north-west TLB SRAM, the corner
farthest from a VSS bump. The grid's M7 straps join every M6 strap crossing
to M8, which lowered the VSS drop there from 3.15 % on an earlier grid
(*MALUKU-VTLB closure run record*, section 4).

5 The MMU
=========

The MMU exchanges walks with the block over the walk request and response
ports and sends invalidates by context. Responses may return in any order,
and each carries the id of its walk. A status of 0 is a translation and any
other value a fault code. Bit 0 of perm is read permission, and the block
reads no other bit. The MMU must:

* hold ``mmu_rsp_valid`` and ``mmu_rsp_data`` until the response is taken,
  and ``mmu_inv_valid`` and ``mmu_inv_ctx`` until the invalidate is taken,
* drop this block's outstanding walks on the same reset as ``rst_n``, since a
  late response could otherwise name an entry that now holds another page.

An invalidate is accepted only when no TLB clear runs and no earlier
invalidate waits for its done, and ``mmu_inv_ready`` stays low from the cycle
after acceptance until ``mmu_inv_done`` pulses. While it is pending the MMU
must:

* answer every walk that it has taken exactly once, because the done waits
  until every entry marked stale has been answered and has freed,
* answer a walk that it takes after the accept cycle from its page table as
  it stands after the invalidate, because such an entry is installed,
* answer a walk of the invalidated context that it took in the accept cycle
  or before from its table before or after the invalidate, as it chooses,
  because the block installs none of these and replays with them only
  requests from before the invalidate.

The MMU may hold back new walks until ``mmu_inv_done`` pulses. After the
pulse no request with a translation from before the invalidate leaves the
block, so the pages that the invalidate removed may then be reused. A core
reset alone does not cancel a pending invalidate: its done pulses once the
clear after the reset has ended. After power-up no done comes until an
invalidate has been accepted.

6 Register host
===============

The host drives the register port on ``reg_clk`` with a 2.0 ns budget. It
raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` steady,
waits for ``reg_ack``, lowers ``reg_req``, and waits for ``reg_ack`` to fall
before the next access. Accesses wait without error during a core reset and
the TLB clear after it. A descriptor is written as its four words in address
order, with no other descriptor write between them, and the last word
commits the whole descriptor. A counter is cleared by writing it. The map is
in *MALUKU-VTLB interface*, section 5.

7 Hand-off views
================

``make handoff`` builds the views of the three levels from their routed
databases, the base from ``build/maluku_vtlb/finish``, the B stepping from
``build/maluku_vtlb_b/final`` and the 1.0 GHz grade from
``build/maluku_vtlb_fast/finish``, into ``build/handoff/base``,
``build/handoff/b`` and ``build/handoff/fast``. The layouts are taken as they stand and never rebuilt
by the target, and the B stepping must be the ECO of the same base. Each view
is written by ``flow/handoff_*.tcl`` and listed below.

========================= ===============================================================
File                      Contents
========================= ===============================================================
``maluku_vtlb.gds``       the layout's stream, copied unchanged
``maluku_vtlb.lef``       abstract with outline, pins, supply straps and obstructions
``maluku_vtlb_ss.lib``    timing model at SS (0.63 V, 100 C), mode ``func``
``maluku_vtlb_ff.lib``    timing model at FF (0.77 V, 0 C), mode ``func``
``maluku_vtlb.v``         routed netlist without fillers and taps
``maluku_vtlb.spef``      parasitics of the routed layout, for both corners
``maluku_vtlb_func.sdc``  constraints of the mode ``func``, resolved
``maluku_vtlb_shift.sdc`` constraints of the mode ``shift``, resolved
``pin_order.txt``         the committed pin order
``maluku_vtlb_pins.txt``  every signal pin in that order with its layer and rectangle
========================= ===============================================================

Each timing model is written in a session that reads only its own corner's
libraries, because with both corners loaded the fast model took the slow
clock-to-output times. The models are written from the ``func`` constraints
without their driving cells, which would otherwise be counted into every arc
from an input, the clock's too. The SRAMs have a typical view only, which
serves both corners under the double derate of the constraints, so arcs
through them are estimates. The model leaves out the exceptions that name an
end point (the bounds on ``scan_out`` and between the clocks), so it is
tighter than the block there. The platform has one set of extraction rules,
so one SPEF serves both corners.

The hand-off SDC is written by the router after it has read the
project's constraints on the routed tree, so every port budget names its
reference register pin, and nothing is sourced. Driving cells are given by
cell name alone, so that the file reads at either corner. The reference
pins are leaf pins of the block's netlist, so the file applies to that
netlist.

The target reads every view back in a fresh session and stops on any
warning, as listed below.

=========== ==================================================================
View        Read-back
=========== ==================================================================
GDS         compared byte for byte with the layout's stream
LEF         read with the technology LEF, class BLOCK, size equal to the die,
            every signal pin on the layer and rectangle of the pin list
Liberty     read in OpenSTA after the netlist, the model's pins
            equal to the netlist's ports
netlist     linked at each corner, 562 ports
SPEF        read onto the netlist at each corner
SDC         read onto the netlist at each corner, with no message from
            ``read_sdc`` nor from the setup checks (clocks, input and output
            delays, loops and, in ``func``, unconstrained end points)
pin list    each pin on its edge in the committed order
=========== ==================================================================

In ``shift`` OpenSTA passes no clock edge through a clock gate
whose test enable is held high, so the flops behind the gates, and the scan
inputs that they drive, are untimed in that read-back. All three levels carry
the cell name ``maluku_vtlb``, so a chip library holds one of them at a
time. ``make handoff`` took 17 minutes for the three levels on the build of
release 1.1.

8 B stepping
============

The B stepping differs from the base revision only in the parked-slot
reserve, listed below (*MALUKU-VTLB specification*, section 13).

============ =========================================================================
Item         B stepping
============ =========================================================================
Register     PARK_RESERVE at 0x0008, read and write, bits [8:0], in the core domain
Reset value  32 (0x0000_0020), on a core reset
Allocation   A page with no MMT entry is allocated only while at least PARK_RESERVE
             of the 512 parked slots are free. Appends are not held.
Timing       A write takes effect for allocations from the cycle after the access.
Base         Values from 0 to 2 give the behaviour of the base revision, where
behaviour    0x0008 is unmapped and reads 0.
Identity     IDENT is the same in both revisions. After a core reset 0x0008 reads
             32 in the B stepping and 0 in the base.
============ =========================================================================

The change was made as a layout ECO on the routed base, with 108 cells added,
no cell moved and the outline, pins, macros and clock trees unchanged. The
nine new flops sit on the ungated ``clk`` and lengthen scan chain 11 from 843
to 852 flops. Its timing after the ECO is listed below against the base, in
ps on extracted wires, from the whole sign-off runs of release 1.2.

==================== ======== ======== ======== ========
Layout               Setup SS Hold SS  Setup FF Hold FF
==================== ======== ======== ======== ========
Base (rel12-a)       +99.5    +23.8    +316.1   +9.3
B stepping (rel12-b) +99.6    +23.8    +315.4   +9.3
==================== ======== ======== ======== ========

The routed B netlist is proved equal to the patched RTL by the project's
equivalence job in every ``make signoff``.

9 1.0 GHz grade
===============

The grade ``maluku_vtlb_fast`` is a third hard macro with the function of the
B stepping (section 8), laid out anew from synthesis at a 1.0 ns ``clk``
(*MALUKU-VTLB specification*, section 14). It has the outline, pins, pin
order, macros, supply grid, bump plan and scan chains of the 900 MHz levels,
and it differs from them as listed below.

================= ============================================================
Item              1.0 GHz grade
================= ============================================================
``clk``           1.000 ns (1.0 GHz), half the 2.0 GHz memory fabric clock
Port budgets      ``bat_*`` 405 ps, ``rel_*`` 351 ps, ``l2_*`` 500 ps,
                  ``mmu_*`` 450 ps, from the mean clock arrival, as at 900 MHz
``reg_clk``       5.0 ns with a 2.0 ns register port budget, as at 900 MHz
SRAM power        3.34 mW per ``fakeram7_128x64``, 5.56 mW per
                  ``fakeram_256x64``, 37.8 mW in all
Netlist           its own synthesis and layout, so cell names, clock tree and
                  chain order differ from the B stepping's
================= ============================================================

``make handoff`` writes its views into ``build/handoff/fast`` with the same
files and read-back as section 7. Its SDC carries the 1.0 ns clock and the
scaled budgets. The cell name is ``maluku_vtlb`` in all three levels, so a
chip library holds one of them at a time.

The grade is verified at its own clock. Its testbench replays the twelve B
runs written by the reference model for a 1.0 ns ``clk`` and the 5.0 ns
``reg_clk`` (``tests/cases_fast``, made by ``make cases-fast``), with the
checks and bounds of the 900 MHz levels, and sign-off runs the bench,
coverage, mutants, the routed netlist's runs, power and the static drop on
it as on the other levels (*MALUKU-VTLB specification*, section 14.3). A
chip that uses the grade at 900 MHz gets the B stepping's function with more
slack. Its behaviour on the ports is the B stepping's cycle for cycle, but
the register crossing's latency in clk cycles follows the clock ratio.

10 Hold into the SRAMs
======================

The SRAMs have a typical view only, so their own hold requirement at FF is
not known. On every level the layout's hold repair gives the paths that end
on an SRAM input pin their own margin (``SRAM_HOLD_MARGIN``, 40 ps on global
routes, for at least 20 ps at sign-off's FF corner), while every other end is
repaired to the usual 10 ps. The clock uncertainty is not raised for it. The
B stepping keeps the base's SRAM paths, which the ECO does not touch. The
worst hold slack at FF into SRAM input pins and elsewhere is given in the
README for each level and both modes, on sign-off's FF parasitics; ``make
hold-split`` gives the same split on the project's own extraction. A chip
that knows the SRAMs' real hold time can check it against these figures.

11 B1 stepping
==============

The B1 stepping ``maluku_vtlb_b1`` differs from the B stepping only in the
walk limit, listed below (*MALUKU-VTLB specification*, section 13.1). It lets
the chip keep one front end from holding all of the MMU's shared page walkers.

============ =========================================================================
Item         B1 stepping
============ =========================================================================
Register     WALK_LIMIT at 0x000C, read and write, bits [3:0], in the core domain
Reset value  0, on a core reset. A register reset leaves it alone.
Allocation   While WALK_LIMIT is not 0, a page with no MMT entry is allocated only
             while fewer than WALK_LIMIT MMT entries wait for a walk response.
             Appends are not held.
Timing       A write takes effect for allocations from the second cycle after the
             access, one cycle later than a PARK_RESERVE write.
Walks        The MMU holds at most WALK_LIMIT walks of the block, except after a
             write has lowered the limit below the walks already sent.
B behaviour  0 and values from 12 to 15 give the behaviour of the B stepping.
Identity     IDENT is the same as in the B stepping.
============ =========================================================================

Because IDENT does not tell the steppings apart, software tests the register
itself. It writes a nonzero value to 0x000C, reads 0x000C back and then writes
0 to restore it. The B1 stepping returns the written bits [3:0], and the B
stepping and the base revision, where 0x000C is unmapped, return 0 and ignore
both writes. A test value of 15 (0x0000_000F) can be used in traffic, because
with 12 MMT entries a limit of 12 or more holds no allocation. The base revision is
told from the B stepping by 0x0008, as in section 8.

12 Spare cells
==============

Every layout carries spare cells for a later fix in metal alone. The flow adds
them after global placement (``flow/spares.tcl``), in clusters on a grid of
25 um over the free rows, kept off the macros with their halos and off the ECO
room, with two clusters among the register file's access and read-data
registers and four beside the miss table's allocation. The clusters within
30 um of the miss table are SLVT and the rest RVT. ``make spare-map`` lists
every spare with its type, Vt and place, and draws them (``doc/spares.png``).
The base layout and the B and B1 layouts, which keep its cells, hold the
spares listed below, 616 cells with the tie cells, about 1.1 % of the placed
cells and 70 um2. The grade holds 616 as well and the dense derivative 534, as
counted by the floorplan check of their layouts of release 1.5.

============ ===== ===== ===================================================
Cell         RVT   SLVT  Use in a fix
============ ===== ===== ===================================================
INVx1        42    24    inverter, and with AO22 a multiplexer
BUFx2        17    8     buffer
BUFx4        21    12    driver of a long wire, repeater
NAND2xp5     38    20    gate
NOR2xp33     40    20    gate
AND2x2       25    20    gate
OR2x2        23    20    gate, late input of an OR
AO21x1       23    16    AND-OR, or an AND with B left tied
AO22x1       40    28    multiplexer with an inverter, full-adder carry
XOR2xp5      17    40    compare, parity, full-adder sum
XNOR2xp5     17    12    compare
SDFHx1       38    24    register, in a scan chain
TIELOx1      31    0     one tie cell for each cluster
============ ===== ===== ===================================================

The gates' inputs hang on their cluster's tie cell, their outputs are open,
and gates, tie cells and tie nets are dont_touch. The spare flops take the
ungated ``clk`` from the clock tree, ``scan_en`` and a place in a scan chain,
with D on the tie cell, so they are clock sinks and chain members from the
start. A fix uses a spare by moving its inputs from the tie net to the nets
of the change and giving its output a new net; a spare flop changes only its
D input, and its QN keeps the chain link and gains the new loads. The metal
change of the B1 stepping is made that way by ``eco/metal.tcl`` (*MALUKU-VTLB
B stepping ECO record*, section 15). Only the masks of M1 to M4 and their
vias change, and the chains, the clock tree and every cell keep their places.

The setting ``SPARE_PLACEMENT`` chooses when the clusters come in. The
default, ``late``, adds them after global placement as described above. With
``early``, a first placement of the same netlist gives the points and Vt, the
clusters are placed on free sites with their padding and fixed, and the
netlist is then placed again from the start around them. That stage fails if
an access or allocation cluster then stands more than ``SPARE_ANCHOR_REACH``
(8 um) from the box of its registers. With ``none`` the layout holds no
spares, which serves comparison runs only. The three were compared in the
*MALUKU-VTLB placement run record*, section 9, and the late insertion was
kept.

13 Dense derivative
===================

The dense derivative ``maluku_vtlb_dense`` is a fourth hard macro with the
function of the B1 stepping (section 11), synthesized and laid out anew in a
smaller outline for a chip that gives the block less room. It keeps every
port, the pin order, the clocks, port budgets, modes, scan chains, register
map and IDENT of B1, and the ten SRAMs in one band along the north edge. It
differs from the base and from B1 as listed below (*MALUKU-VTLB dense
derivative floorplan run record*).

================= ============================================================
Item              Dense derivative
================= ============================================================
Die               172.260 x 125.280 um (21,581 um2, 18 % below the base's
                  190.512 x 138.240 um), origin at the lower-left corner
Core              (2.160, 2.970) to (170.100, 123.120) um
Macro band        y 79.44 to 123.12 um, same order and orientations, channels
                  of 13.392 um between the SRAM columns
South pins        the 442 wide-port pins in the committed order, M5 and M7
                  alternately, at a mean pitch of 0.380 um (0.760 um on each
                  layer) from x 2.35 um to 169.95 um
West pins         the 120 register, clock, reset and scan pins on M4 and M6
                  at 0.628 um, from y 3.26 to 78.05 um
Bumps             VDD on a 40 um grid from (20, 20) um, 12 bumps; VSS on a
                  40 um grid from (40, 40) um, 12 bumps, the top row half on
                  the die. Each bump lands on the M9 straps under its 16 um
                  pad, at the same strap pitch and offset as the base.
Netlist           its own synthesis and layout of the B1 RTL, so cell names,
                  clock tree, spare places and chain order differ from B1's.
                  It is not a metal revision of B1.
================= ============================================================

A chip that moves from the base die to the dense die keeps its wiring to the
block in the same order, but every pin moves: the south pins close up from
0.421 um to 0.380 um and the west pins from 0.734 um to 0.628 um. The bump
grids stay aligned to the block's lower-left corner, so a chip grid of 40 um
lands on the same relative places, with eight fewer VDD bumps (the column
over the parked pair and the row over the north-west SRAMs fall off the
die). The drop stays within 3 % on both rails with that feed.

``make handoff`` writes its views into ``build/handoff/dense`` with the same
files and read-back as section 7. The cell name is ``maluku_vtlb`` on every
level, so a chip library holds one of them at a time. The derivative is
verified as B1 is, by B1's twelve runs (``tests/cases_b``, ``tests/cases_b1``)
and by sign-off's bench, coverage, mutants, gate-level runs, power and drop
on its own layout.

14 2,048-entry derivative
=========================

The derivative ``maluku_vtlb_2k`` is a sixth hard macro with the function
of the B1 stepping (section 11) and a TLB of 2,048 entries in ten
``fakeram_256x64`` (*MALUKU-VTLB specification*, section 15). It is
synthesized and laid out anew in its own outline, 24 % larger than the
base's. Its ports, port budgets, clocks, modes, register map with
PARK_RESERVE and WALK_LIMIT, scan ports, the 12-entry miss table, the hit
latency and the four translations a cycle are those of B1. What a chip sees
differently is listed below (*MALUKU-VTLB 2,048-entry derivative floorplan
run record*).

================= ============================================================
Item              2,048-entry derivative
================= ============================================================
IDENT (0x0000)    0x5654_0002, against 0x5654_0001 on every other level, so
                  software and the chip's test programs can tell the part
Clear after a     256 cycles of ``clk`` (128 on B1), during which
core reset        ``bat_ready``, ``mmu_rsp_ready``, ``mmu_inv_ready`` and the
                  register port wait, and a pending invalidate gets its
                  ``mmu_inv_done`` after it
Invalidate scan   512 cycles (256 on B1), so ``mmu_inv_done`` pulses 256
                  cycles later than on B1 for the same drain and traffic, and
                  ``bat_ready`` is low for the 512 scan cycles of each
                  invalidate
Die               212.436 x 153.360 um (32,579 um2), origin at the lower-left
                  corner
Core              (2.160, 2.430) to (210.276, 151.200) um
Macro band        y 65.04 to 151.20 um: banks 0 to 3 from west to east, each a
                  column of two SRAMs with way 0 above way 1, and the parked
                  pair at the north-east corner; channels of 21.384 um
South pins        the 442 wide-port pins in the committed order, M5 and M7
                  alternately, at a mean pitch of 0.471 um (0.942 um on each
                  layer) from x 2.412 to 210.064 um
West pins         the 120 register, clock, reset and scan pins on M4 and M6
                  at 0.513 um, from y 2.700 to 63.696 um
Bumps             VDD on a 40 um grid from (20, 20) um, 20 bumps; VSS on a
                  40 um grid from (40, 40) um, 15 bumps. Each bump lands on
                  the M9 straps under its 16 um pad. Over the band M8 stands
                  at 4 um instead of 8 um, so a bump there meets eight strap
                  crossings instead of four.
Netlist           its own synthesis and layout of the derivative's RTL, so
                  cell names, clock tree, spare places and chain order differ
                  from B1's. It is not a metal revision of B1.
================= ============================================================

A chip that uses the derivative keeps its wiring to the block in the same
order, but the south pins spread from 0.421 um to 0.471 um and the west pins
close up from 0.734 um to 0.513 um below the taller band. The bump grids stay aligned to
the block's lower-left corner, so a chip grid of 40 um lands on the same
relative places. Software that waits for ``mmu_inv_done`` or counts the
clear after reset must allow the longer scan and clear; no port protocol
changes.

``make handoff`` writes its views into ``build/handoff/2k`` with the same
files and read-back as section 7. The derivative is verified by its own
twelve runs (``tests/cases_2k``, written by the reference model with 256
sets), the runs left out of the twelve replayed by ``make assertion-runs``,
and by sign-off's bench, coverage, mutants, gate-level runs, power and drop
on its own layout.
