.. ===========================================================================
.. eco.rst: B stepping layout ECO runs
.. ===========================================================================

==================================
MALUKU-VTLB B stepping ECO record
==================================

1 Run
=====

The B stepping adds the PARK_RESERVE register (0x0008, 9 bits, reset 32) and
holds miss allocation while fewer parked slots are free than it allows. The
change is made by ``eco/eco.tcl`` on the routed and filled base layout, which
it only reads. ``make eco`` takes the base from the flow's finish stage, so a
clean checkout builds the base first, and ``ECO_BASE`` can name another
routed base. The script writes ``final.odb``, ``final.def``, ``final.v`` and
its reports into ``build/maluku_vtlb_b/final/``. It stops on a failed check,
and make then removes ``final.odb``, so that the next call runs again.

The script was run on the bases listed below, on 4 threads. Each run took
2 minutes 16 seconds to 2 minutes 30 seconds, and the GDS took under a minute
more.

==== ============================================= ===================================
Base Layout                                        Origin
==== ============================================= ===================================
A    routed base with the power-grid fix           the grid fix's own build
B    routed base with the older grid               ``build/maluku_vtlb/finish``
                                                   before its rebuild
C    base A with every generated name replaced     every cell other than a register
                                                   or macro, and every net other than
                                                   a port or supply, renamed
==== ============================================= ===================================

Base C has no name that synthesis, the clock tree or repair generated, so a
run on it shows that the script reads none. Its parasitics were extracted
again after the renaming.

2 Anchors and tracing
=====================

The script looks up only names that the RTL gives, and reaches everything
else through the connectivity. Synthesis appends the kind of the mapped flop
to a register's name (``free_count[9]$_SDFF_PP1_``), so registers are found
by the name in front of the dollar sign. The anchors are listed below.

========================================== ========= ==================================
Anchor                                     Kind      Used for
========================================== ========= ==================================
``u_miss_handler.u_park.free_count[9:0]``  register  compare, allocation gate
``u_miss_handler.u_queue.head_valid``      register  allocation gate
``u_core_reset.u_sync.second_stage``       register  core reset and its buffer tree
``u_register_file.access_addr[15:0]``      register  address decode
``u_register_file.access_we``, ``pending`` register  write strobe, read select
``u_register_file.access_wdata[8:0]``      register  reserve data
``u_register_file.ack_rdata[8:0]``         register  read-back
``clk``, ``scan_en``                       port      clock leaf, present at start
``scan_in[i]``, ``scan_out[i]``            port      chain trace before and after
========================================== ========= ==================================

The rest is found as follows. Buffers that repair may have added on any of
these nets are looked through.

- The allocation gate is the one load of ``head_valid`` whose fan-in, within
  three levels of logic, reaches ``free_count[1]`` and not ``free_count[0]``
  (section 12). Of the loads of its output, at most one also reads
  ``free_count[0]`` (the append test), and the others move to the new net.
- The reset copies are the nets of the second stage's buffer and inverter
  tree, each with its polarity.
- The clock leaf is the clock net of a base flop, driven by a buffer, that
  reaches the ``clk`` port through buffers and an even number of inverters
  only. The leaf whose driver is nearest the miss table is taken.
- The chain link is a pair of flops on that leaf where one drives the scan
  input of the other directly. The new flops enter ahead of the later flop
  and take its scan enable.

A missing or doubled anchor, an allocation gate that is not unique, or a
chain that is broken in the base stops the script with a message that names
it. The failure runs are listed in section 8.

3 Logic
=======

No tool derives the patch, so the gates were written by hand from the patch
and the base netlist. The allocation test of ``miss_table`` reads the
registered free count. The AO32 that joins the QN of ``free_count[1]`` with
the QN of ``head_valid`` is low when a valid head may allocate by slot count.
Its NOR2 load that adds ``entry_available`` now reads a new AO21 that is also
high when ``free_count[9]`` is low and ``free_count[8:0] < park_reserve``.
The AO21 of the append test keeps the old net, as the patch requires.

The base maps nothing at 0x0008, so every bit of the read-data hold loads 0
on a read of that address. Each of ``ack_rdata[8:0]`` therefore gets an AO21
ahead of its D pin that ORs in the reserve bit under a read of 0x0008, with
``pending``, ``!access_we`` and ``!rst`` as the base enable has them.

The cells added are listed below. Cells on the allocation loop and the nine
flops are SLVT, and the rest RVT.

========================== ===== ======================== ========================
Group                      Cells Types                    Place
========================== ===== ======================== ========================
Address decode, write      10    AND4, AND3, AND5, INV,   beside ``access_addr``
strobe                           BUFx4
Write data drivers         9     BUFx4                    beside
                                                          ``access_wdata[8:0]``
Read select, read-back OR  11    INV, AND4, AO21          beside
                                                          ``ack_rdata[8:0]``
``park_reserve[8:0]``      9     SDFHx1 (SLVT)            beside the miss table
Next value (load, reset)   20    AO22, NOR2, NAND2, INV   beside the miss table
Read-back drivers          9     INVx3                    beside the new flops
Compare and allocation     40    INV, AND2, OR2, AO21     beside the miss table
Total                      108
========================== ===== ======================== ========================

The compare is a tree of less and not-greater terms over the complements
that both registers drive, four AO21 levels deep. The register file lies in
the lower left corner, about 140 um from the miss table, so the write data
and the write strobe cross the core from BUFx4 drivers, and the nine
read-back bits return from INVx3 drivers beside the flops.

4 Clock, scan and placement
===========================

Every site of the base holds a cell, so each new cell takes the place of the
run of fillers nearest its target, and a run that the cell fills exactly is
preferred. No placed cell moves. The chain trace before and after the change
is part of the script, and the clk chains must stay within 5% of each
other. The results are listed below.

=========================== ======================= =======================
Figure                      Base A (and C)          Base B
=========================== ======================= =======================
Clock leaf driver distance  1.4 um                  2.7 um
Chain taking the new flops  10, places 381 to 389   11, places 487 to 495
Its length                  853                     852
Other clk chains            843 or 844              843 or 844
Spread of the clk chains    1.19 %                  1.07 %
Logic cells added           108                     108
Fill cells added            42                      38
Fill cells removed          432                     432
Cells moved or resized      0                       0
=========================== ======================= =======================

Base C gave the same leaf, link, places and counts as base A, so the script
chose by connectivity and place alone.

5 Route and repair
==================

The incremental global route reran the 160 nets with a new or moved pin,
whose wires had been removed. On both bases detailed routing then left no
violation, and the router's check and the antenna check after fill found
none. Both supplies are connected. Repair at both corners on extracted wires
found nothing to mend and added no cell.

A first run on the older grid had the compare and the flops in RVT, and left
12.6 ps of setup at SS on ``park_reserve[2]`` to
``u_miss_handler.u_park.sram_count[0][4]``, through the allocation loop into
the park store. In SLVT the same path keeps 129.1 ps.

6 Timing
========

Timing before and after the change is listed below, in ps, on extracted
wires with the SDC's derates. On base A the worst setup path at SS is the
base's own, from ``u_batch_input.ag2_base[8]`` into
``g_lane[0].u_address_lane.va[40]``. On base B it runs from
``u_register_file.access_addr[6]`` through the register read mux and the new
AO21 into ``ack_rdata[4]``.

=================== ======== ======== ======== ========
Layout              Setup SS Hold SS  Setup FF Hold FF
=================== ======== ======== ======== ========
Base A              +40.8    +23.8    +286.7   +9.8
ECO on base A       +40.3    +23.8    +285.9   +9.7
Base B              +120.1   +28.6    +310.0   +10.0
ECO on base B       +104.3   +28.6    +310.0   +10.0
=================== ======== ======== ======== ========

The new paths are listed below.

=========================================== ======== ======== ======== ========
Path                                        A, SS    A, FF    B, SS    B, FF
=========================================== ======== ======== ======== ========
``free_count`` through the compare into     +143.7            +129.1
the park store (setup)
``access_addr`` to ``park_reserve`` (setup) +404.5            +398.2
Chain links into and out of the new flops   +39.0    +16.1    +39.0    +15.9
(hold)
=========================================== ======== ======== ======== ========

Slew, capacitance and fanout show no violation, with ``scan_en`` held and
with it free.

7 Netlist checks
================

The scan shift, four-state and Vt-mix checks of the *MALUKU-VTLB netlist
checks record* were run on both ECO netlists (``final.v``). The scan check
now also fails on any flop or latch without scan, and on request
(``--member``) it confirms that exactly nine flops match
``u_register_file.park_reserve*`` and that each sits in a chain. On the
routed base B netlist it still passes, with 12,742 flops in chains of 843 or
844. The results are listed below.

=============== ================================== ==================================
Check           ECO on base A                      ECO on base B
=============== ================================== ==================================
Scan shift      pass, 12,751 of 12,751 flops,      pass, 12,751 of 12,751 flops,
                clk chains 843 to 853 (1.19 %)     clk chains 843 to 852 (1.07 %)
New flops       9 in chain 10, places 381 to 389   9 in chain 11, places 487 to 495
Four-state      pass                               pass
Vt mix          pass, SLVT 1.91 %                  pass, SLVT 3.29 %
Clock skew                                         pass, clk spread 32.2 ps at SS
=============== ================================== ==================================

The clock skew of the ECO on base B matches that of its base (32.3 ps at SS
over 12,652 registers, now 32.2 ps over 12,661).

The verdicts on base B are quoted below.

::

    SCAN-SHIFT PASS: 16 chains, 12751 of 12751 scan flops; core chains 843 to 852 flops (1.07% apart, limit 5%), chain 15 90 flops; 4 synchronizer first stages, none at a chain end; u_register_file.park_reserve*: 9 flops, 9 in chain 11 at places 487 to 495; 1108 shift edges, every scan_out matched from its chain length on
    FOUR-STATE PASS: no control output unknown in 1240 clk and 273 reg_clk samples after reset (20 unknown bits before it); 13 batches released (1 faulted), 48 line requests, 6 walks, 1 invalidate, 5 register accesses
    VT-MIX PASS: SLVT 1944 of 59158 cells, 3.29% (limit 25%); LVT 6.43%, RVT 90.28%

8 Failure runs
==============

The script and the scan check were run on damaged inputs, and each failed
with the line shown below. The damaged bases were copies of base A, and the
tighter limits were set in a copy of the script.

================================================ ================================================
Input                                            Result
================================================ ================================================
base A, ``head_valid`` register renamed          ``eco: anchor u_miss_handler.u_queue.head_valid``
                                                 ``is missing, the base layout has no register``
                                                 ``of that name``
base A, scan input of ``head_valid`` left open   ``eco: chain 10 stops after 328 flops short of``
                                                 ``scan_out[10]``
base A, limit set to 100 cells and chain spread  ``eco: fail: 108 cells added or moved, more``
to 1 %                                           ``than 100`` and ``eco: fail: clk chains 1.19 %``
                                                 ``apart``
ECO netlist B, ``park_reserve[3]`` as a          ``SCAN-SHIFT FAIL: 2 faults; 1 flops or latches``
DFFHQN, its chain link closed around it          ``without scan, such as``
                                                 ``u_register_file.park_reserve[3]$_SDFFE_PP0P_``,
                                                 and ``1 flops of u_register_file.park_reserve*``
                                                 ``in no chain``
ECO netlist B, ten members asked for             ``SCAN-SHIFT FAIL: 1 faults; 9 flops match``
                                                 ``u_register_file.park_reserve*, 10 expected``
ECO netlist B, member given without a count      ``error: argument --member: expected``
                                                 ``PATTERN=COUNT, not 'park_reserve'`` (exit 2)
================================================ ================================================

9 Equivalence
=============

The ECO netlist (``final.v``) is compared with the reference of the patched
RTL by ``make eco-equivalence``, with ``scan_en`` held at 0, ``scan_out``
left out and both clocks listed. The earlier runs on the older grid ended
without an answer after 10 to 24 minutes, because the reference holds x
where the 12-entry RTL reads past entry 11 and the job then asked the
netlist to match every value of those x's (``tools/README.rst``, section 5).
With x taken as don't-care, the ECO on base B was proved in 46 s, the ECO on
the closure layout t7 in about a minute, and the ECO of release 1.0 in run
release-b of ``make signoff``, as quoted below.

.. code-block:: text

   reference x: 13 cells, golden_x: dont_care (x_sites.txt)
   Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0; ...
   golden_x: dont_care (an x in the golden may be any value); control_rule: off ...

10 Sign-off
===========

The sign-off command was first run on each ECO layout with ``--only
frozen,slack,electrical,routing`` and ``-j 4``, from a copy of the B
configuration whose layout files and frozen start name that base and its
ECO. The nine new flops are listed under ``except`` in the ``[frozen]``
table, because they join a leaf of the ``clk`` tree. The lines of the run on
base A are quoted below.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 336 s
           note: clock_tree: frozen.except allows 9 changes
   PASS  electrical   13 of 13 items passed, 1070 s
   PASS  slack        36 of 36 items passed, 1073 s
   PASS  routing      6 of 6 items passed, 1171 s
   figures: wire_length_um=4.5405e+05 period_ns=1.111 setup_slack_ns=0.059852 hold_slack_ns=0.009712

The figures of both runs are listed below (worst over both modes, in ps).

=================== ========= =========
Figure              Base A    Base B
=================== ========= =========
Checks passed       4 of 4    4 of 4
Cells added         108       108
Cells moved         0         0
Cells resized       0         0
Cells removed       0         0
Nets rerouted       13,922    13,673
Router violations   0         0
Setup SS            +59.9     +123.1
Setup FF            +288.5    +311.2
Hold SS             +23.6     +28.2
Hold FF             +9.7      +9.6
Time                19.6 min  21.0 min
=================== ========= =========

Fill cells are not counted, so the goal ``cells_added + cells_moved`` reads
108 of at most 300. Most rerouted nets only lost small M1 and M2 patches that
the detailed router cleans up. The clock tree's cells, places and sinks are
kept, and only its wires differ.

11 Release run release-b
========================

``make signoff`` in a clean checkout of commit 6fa9555 rebuilt the base (run
release-a), ran the ECO on it and then the whole B sign-off with
``--record``. The script's summary and the run's end are quoted below.

.. code-block:: text

   eco: allocation net ... 2 loads moved
   eco: instances added 142 (logic 108, fill 34), moved 0, resized 0, removed 432 (fill 432)
   eco: logic added or moved 108 of at most 300, 142 with fill
   eco: chain 11 holds 9 new flops at places 486 to 494, 852 flops in all
   timing: final slow setup wns 41.8 tns 0.0 hold wns 31.3 tns 0.0
   PASS  frozen       6 of 6 items passed
   PASS  goals        5 of 5 items passed          (eco_instances 108, at most 300)
   PASS  ir           2 of 2 items passed          (VDD 1.18 %, VSS 2.38 %)
   PASS  drc          3 of 3 items passed
   figures: ... cell_area_um2=9527.7 power_mw=69.659 setup_slack_ns=0.04802 hold_slack_ns=0.010079 eco_instances=108
   SIGNOFF PASS maluku_vtlb_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The own checks passed on the B netlist, as quoted below.

.. code-block:: text

   clk slow 12661 registers, mean 219.8 ps, spread 39.0 ps, port gap 14.1 ps (limit 55.6)
   clock_skew: passed
   SCAN-SHIFT PASS: 16 chains, 12751 of 12751 scan flops; core chains 843 to 852 flops (1.07% apart, limit 5%), ...
     u_register_file.park_reserve*: 9 flops, 9 in chain 11 at places 486 to 494; ...
   FOUR-STATE PASS: no control output unknown in 1240 clk and 273 reg_clk samples after reset ...
   VT-MIX PASS: SLVT 1184 of 59237 cells, 2.00% (limit 25%); LVT 6.02%, RVT 91.98%

The B figures beside the base's are listed below.

================================ ===================== =====================
Figure                           release-a (base)      release-b (B)
================================ ===================== =====================
Setup slack, func, SS / TT / FF  +48.2 / +231.8 /      +48.0 / +232.0 /
                                 +303.7 ps             +302.6 ps
Hold slack, func, SS / TT / FF   +29.8 / +17.1 /       +30.5 / +17.1 /
                                 +9.6 ps               +10.1 ps
IR drop, VDD / VSS               1.18 % / 2.38 %       1.18 % / 2.38 %
Cell area                        9,515.9 um2           9,527.7 um2
Synthesized cells (reference)    52,224                52,470
Power (workload, TT)             69.6 mW               69.7 mW
Instances added or moved         none                  108
================================ ===================== =====================

12 Release 1.1
==============

The table reads of the RTL are guarded in release 1.1 (*MALUKU-VTLB test
plan*, section 11), and synthesis then merged the slot-count test of the miss
table into one AO331 cell with the entry-full and head-valid terms:

.. code-block:: text

   _17366_ AO331x1: (all twelve entries busy) | (free_count[9:1] == 0) | !head_valid

No cell joined ``free_count[1]`` and ``head_valid`` directly, and the first
run stopped with::

   eco: 0 cells join free_count[1] and head_valid, one expected

The gate is now found by its fan-in (section 2). Its output is high whenever
the head may not allocate, so ORing the reserve compare into it gives the
B-stepping condition whatever other terms it holds, and the proof below
confirms it. On the release 1.1 base the script reports:

.. code-block:: text

   eco: allocation net _08560_ from _17366_ (AO331x1_ASAP7_75t_L), 1 loads moved
   eco: logic added or moved 108 of at most 300, 154 with fill
   eco: chain 11 holds 9 new flops at places 340 to 348, 852 flops in all
   timing: final slow setup wns 84.0 tns 0.0 hold wns 23.1 tns 0.0
   timing: final fast setup wns 324.7 tns 0.0 hold wns 9.6 tns 0.0
   eco: all checks passed

The routed B netlist was proved equal to the patched RTL with the
reference's x left free (no don't-care), and the whole sign-off run rel11-b
of ``make signoff`` on a clean checkout ended SIGNOFF PASS with 28 checks
passed. Its figures are listed below against the base run rel11-a.

================================ ===================== =====================
Figure                           rel11-a (base)        rel11-b (B stepping)
================================ ===================== =====================
Setup slack, func, SS / TT / FF  +110.7 / +267.8 /     +102.0 / +268.0 /
                                 +327.8 ps             +327.5 ps
Hold slack, func, SS / TT / FF   +22.7 / +12.4 /       +22.7 / +12.4 /
                                 +9.4 ps               +9.4 ps
IR drop, VDD / VSS               1.18 % / 2.38 %       1.18 % / 2.38 %
Cell area                        9,564.0 um2           9,575.8 um2
Power (workload, TT)             69.8 mW               69.8 mW
Instances added or moved         none                  108
================================ ===================== =====================

13 Release 1.2
==============

Release 1.2 rebuilt the base from the tree on, with the flow's own hold
margin into the SRAMs, and ``eco/eco.tcl`` ran unchanged in its rules on
the new base in the clean checkout of commit 77cbd3e. The anchor rule found
the allocation net again, and the result is listed below.

.. code-block:: text

   eco: allocation net _08560_ from _17366_ (AO331x1_ASAP7_75t_L), 1 loads moved
   eco: clock leaf clknet_leaf_174_clk, driver 5.8 um from the register
   eco: instances added 153 (logic 108, fill 45), moved 0, resized 0, removed 432 (fill 432)
   eco: logic added or moved 108 of at most 300, 153 with fill
   eco: chain 11 holds 9 new flops at places 340 to 348, 852 flops in all
   timing: final slow setup wns 89.7 tns 0.0 hold wns 24.1 tns 0.0
   timing: final fast setup wns 314.0 tns 0.0 hold wns 9.6 tns 0.0
   eco: all checks passed

The script's repair step now lists the new and resized cells first and
places them after, because placing one removes fillers that a running list
of the block's instances still held; with no repaired cell, as here, the
result is the same. An SRAM hold pass inside the ECO was tried once and
left out: it resized a buffer whose new width overlapped a filler at the
final placement check, and the ECO does not touch the base's SRAM paths,
which keep the base's margin (+24.3 ps at FF on sign-off's parasitics in
both runs).

================================ ===================== =====================
Figure                           rel12-a (base)        rel12-b (B stepping)
================================ ===================== =====================
Setup slack, func, SS / TT / FF  +99.5 / +260.2 /      +99.6 / +262.1 /
                                 +316.1 ps             +315.4 ps
Hold slack, func, SS / TT / FF   +23.8 / +13.3 /       +23.8 / +13.3 /
                                 +9.3 ps               +9.3 ps
IR drop, VDD / VSS               1.18 % / 2.38 %       1.18 % / 2.38 %
Cell area                        9,572.2 um2           9,584.0 um2
Power (workload, TT)             69.8 mW               69.8 mW
Instances added or moved         none                  108
================================ ===================== =====================

14 Open items
=============

A repair inside the ECO that resizes a cell to a wider one is not proven:
in the one trial that did so (the SRAM hold pass above), the widened
buffer overlapped a filler at the final placement check, and the
cause was not found before the pass was left out. The ECO of each release
so far needed no repaired cell.

The anchor rule was run on the release 1.1 and 1.2 bases only. The bases of release
1.0 (section 1) were built from the older RTL and are gone, so the rule was
not run on them again.

15 Metal-only revision B1
=========================

B1 (``maluku_vtlb_b1``) is made from the spare cells of the routed B layout by
``make metal``, in metal alone. No cell is added, removed, moved or resized,
the fill stays, and every used spare keeps its name. The stage has four steps,
each with its own output in ``build/maluku_vtlb_b1/final/``.

============================ =================================================
Step                         Work
============================ =================================================
Connections (``metal.tcl``)  in the B database: anchors by RTL register name
                             and by the B change's cell and net names, the
                             nearest unused spare of each kind for each gate,
                             inputs moved off the tie nets, loads moved at the
                             ends of old nets; writes the edits as lists
Cut (``metal_wires.py``)     removes the wire pieces that touch a pin which
                             left its net and those that led only to it; pins
                             that a cut parts from the rest of their net are
                             routed again
Route (``metal_route.tcl``)  a scratch session read from the DEF: every other
                             net holds its wires as special wires, an old net
                             that gains a pin keeps its wires and the router
                             adds only the branch, new nets are routed whole,
                             all on M2 to M4
Splice and checks            the routed nets' wires replace theirs in the
(``metal_wires.py``,         patched DEF, failing on any change on V4 to M9;
``metal_final.tcl``)         placement, the router's rules, antennas, the
                             grid, slew and capacitance, and timing at SS and
                             FF on extracted wires; the cells are compared
                             with B's
============================ =================================================

An old net whose wires reach M5 or above is never tapped, because the router
would route it anew with its new branch. The stage takes a buffered copy of
such a net, an inverter of the design that reads it, the input of an
inverter pair that drives it, or rebuilds the value with a spare of its
driver's kind (an inverter, or a two-input gate, AO21 or AO22) from the
driver's inputs. A spare
whose pin the held wires shut in (DRT-0073), or the used spare nearest a
violation that the route leaves, is left out and the stage runs again, at
most four times.

15.1 Attempts
-------------

The figures below come from the stage's own extraction. Attempts 1 and 2 ran
on trial layouts with spares that the flow has since changed (their mix, the
two clusters among the register file's access registers, and the padding).

======= =========================== ================================ =========================
Attempt Change                      Result                           Cause and next step
======= =========================== ================================ =========================
1       count and compare in the    setup at SS -578.9 ps at the     11 to 13 levels of XOR
        allocation's own cycle      allocation join, -638.3 ps       and AO22 through clusters
                                    worst; slew up to 730 ps         up to 40 um apart; compare
                                                                     a cycle ahead
2       compares a cycle ahead      join +43.0 ps; register side     register side spread over
                                    -614 ps, 5 router violations     clusters 30 to 50 um away,
                                                                     cells packed in clusters;
                                                                     access clusters, padding
3       release base, padding 2     setup +29.6 ps, hold +7.9 ps;    end-of-line spacing on M2
                                    6 router violations              between pins of packed
                                                                     spares; padding 4
4       release base, padding 4,    setup +32.0 ps, hold +7.0 ps,    one spare left out after
        richer access clusters      no violation                     the first route
======= =========================== ================================ =========================

An early form of the route took the changed nets out of the held set and
routed each from the old pin nearest its new pins. It left 22 violations in
the splice, shorts among them, because the changed nets did not see each
other's old wires. The form above has the router add branches to the wires
it loads, which left none. No attempt needed a layer above M4.

15.2 Result
-----------

The change uses 141 of the 584 spares, listed below by type. The B ECO's
write-strobe and decode nets are tapped at the register file.

=============== ===== ===== =========================================
Cell            RVT   SLVT  Use
=============== ===== ===== =========================================
XOR2xp5         0     33    open walks, count, limit less one
AO22x1          7     10    full-adder carries, limit multiplexers,
                            walks held
AO21x1          5     10    carry chains, AND with B tied
AND2x2          8     12    decode, carry terms, next values
OR2x2           4     11    carry terms, joins, read-back
INVx1           8     6     complements
NAND2xp5        0     3     limit not zero, count not down
NOR2xp33        4     2     reset of the limit, answered, count up
BUFx4           6     2     the limit's 140 um run to the table
SDFHx1          4     6     WALK_LIMIT[3:0], the five loop registers
                            and dropped_q
=============== ===== ===== =========================================

The edits move 292 pins off 19 old nets (the tie nets of 14 spare
clusters, the allocation join's output and the four read-data next values
of the B change), add 70 pins to 59 old nets and make 131 new nets. The cut parts 318 pins of the tie nets from their tie cells, and they
are routed again. Of the 1,033 wire elements of the changed old nets, 1,015
are kept as they were. The masks that change are M1 to M4 and V1 to V3; the
wires and vias of V4 to M9 are those of B, which sign-off's frozen check
confirms with base_layers and the clock tree.

=============================== ========= =========
Figure (stage's extraction)     B         B1
=============================== ========= =========
Setup at SS, worst              +37.5 ps  +32.0 ps
Hold at FF, worst               +7.0 ps   +7.0 ps
Router violations, antennas     0, 0      0, 0
Cells, masters and places       421,634   the same
=============================== ========= =========

The worst setup path of B1 at SS is the allocation loop through the join,
from the registered compares and events into the park store. The B1 netlist
is proved equal to the B1 RTL by ``make b1-equivalence``, with the ten used
spare flops given their registers' names by a map that the stage writes.
The whole sign-off is run rel13-b1 (*MALUKU-VTLB sign-off run record*,
section 8).

15.3 Failure runs
-----------------

The stage's own guards were run on damaged inputs, each of which failed as
listed below.

============================================ ================================================
Input                                        Result
============================================ ================================================
B1's final DEF with one spare moved by one   ``cells: changed spare_c00_and2x2_1: ...``
site, against B's                            ``(70848, 19170) ... to ... (70902, 19170)``
                                             and ``metal_wires: 1 cells differ between the
                                             layouts``
The scratch route's DEF with an M5 segment   ``metal_wires: the router changed``
added to ``b1_no_allocation``                ``u_miss_handler.u_table.b1_no_allocation on``
                                             ``held layers``
A cut on B's DEF of a load of an address     ``metal_wires: the cut would remove a shape on``
bit's net, with only M1, V1 and M2 allowed   ``M3: M3 ( 16209 24489 ) RECT ( -9 -29 9 -5 )``
The first route of attempt 4                 violations beside ``spare_c28_ao22x1_1``, which
                                             the stage then left out; the second route was
                                             clean
============================================ ================================================

15.4 Rebuilt B layout
---------------------

Release 1.5 changed the base RTL (the readies in the first reset cycle and
the done of an invalidate caught by a core reset), so the base, the B ECO
and the metal-only stage were all run again. Synthesis and timing repair
of the new base left two places where the stage's structural search no
longer held. Each stopped the stage with its own error, and each search
was widened as listed below.

============================ ============================== ==============================
Stop of the stage            Cause                          Change
============================ ============================== ==============================
the allocation join is an    repair had remapped the join   inverters are followed with
inverter, an OR-type gate    into an inverter and a NAND2   their polarity, and a NAND
expected                     of complements                 reached through one counts as
                                                            the OR
no copy of the next value    that value is an inverter      the value is taken through the
of ``event_rsp_drop`` keeps  pair on M5 and M6 behind a     stage's rebuild, which looks
its wires on the lower       NOR2 whose inputs stay on M3   through the pair and makes the
layers                                                      NOR2 again from a spare
============================ ============================== ==============================

With both, the stage used 146 of 584 spares on the B layout of release 1.5
(one left out after the first route) and passed its own checks. The
connections that it made are proved by the B1 netlist's equivalence with the
B1 RTL, and the frozen check of sign-off holds the rest.

15.5 Open items
---------------

The tie nets of the spare clusters run from pin to pin, so a cut that frees
one input parts the rest of the net from its tie cell; 318 such pins were
routed again. A tie cell for each few spares, or tie wires that end at each
pin, would keep later fixes smaller.

The route needs room among the spares' pins: with two free sites beside each
spare, end-of-line spacing on M2 between pins of packed spares was left
unsolved (attempt 3), and four sites were needed. One spare was still left
out after the first route of attempt 4.

The stage chooses spares by distance alone, and the popcount and compares
that feed the loop registers take spares from four clusters up to 27 um
apart. Their paths have a whole cycle; the limit of that choice at a later,
larger fix is not known.

Old nets with wires on M5 or above are never tapped. At the register file,
the address bit 0 and the write bit are rebuilt from the design's
inverters for that reason, which a later fix may also meet.
