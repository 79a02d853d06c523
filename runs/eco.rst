.. ===========================================================================
.. eco.rst: B stepping layout ECO run
.. ===========================================================================

==================================
MALUKU-VTLB B stepping ECO record
==================================

1 Run
=====

The B stepping adds the PARK_RESERVE register (0x0008, 9 bits, reset 32) and
holds miss allocation while fewer parked slots are free than it allows. The
change was made by ``eco/eco.tcl`` on the routed and filled base layout
(``build/maluku_vtlb/finish/finish.odb``), which it only reads. The script
writes ``final.odb``, ``final.def``, ``final.v`` and its reports into
``build/maluku_vtlb_b/final/``, and ``make eco eco-gds`` took 1 minute 42
seconds on 8 threads, GDS included. No cell of the base moved, and the clock
tree, macros and pins are unchanged.

2 Logic
=======

No tool derives the patch, so the gates were written by hand from the patch
and the base netlist. Registers keep their RTL names in the netlist, and the
rest was found by tracing from them.

The allocation test of ``miss_table`` reads the registered free count. The
AO32 that joins the QN of ``free_count[1]`` with the QN of the queue's
``head_valid`` drives ``_09633_``, which is low when a valid head may allocate
by slot count. Of its two loads, the AO21 that also reads ``free_count[0]``
forms the append test and keeps the old net. The other, the NOR2
``remap5527`` that adds ``entry_available``, now reads a new AO21 that is also
high when ``free_count[9]`` is low and ``free_count[8:0] < park_reserve``. The
append test is unchanged, as the patch requires.

The base maps nothing at 0x0008, so every bit of the read-data hold loads 0
on a read of that address. Each of ``ack_rdata[8:0]`` therefore gets an AO21
ahead of its D pin that ORs in the reserve bit under a read of 0x0008, with
``pending``, ``!access_we`` and ``!rst`` as the base enable has them.

The cells added are listed below. Cells on the allocation loop and the nine
flops are SLVT, and the rest RVT.

========================== ===== ======================== ====================
Group                      Cells Types                    Place (um)
========================== ===== ======================== ====================
Address decode, write      10    AND4, AND3, AND5, INV,   x 8 to 10,
strobe                           BUFx4                    y 16 to 18
Write data drivers         9     BUFx4                    beside
                                                          ``access_wdata[8:0]``
Read select, read-back OR  11    INV, AND4, AO21          beside
                                                          ``ack_rdata[8:0]``
``park_reserve[8:0]``      9     SDFHx1 (SLVT)            x 145 to 149,
                                                          y 66 to 71
Next value (load, reset)   20    AO22, NOR2, NAND2, INV   x 146 to 148,
                                                          y 67 to 70
Read-back drivers          9     INVx3                    x 146 to 150,
                                                          y 65 to 71
Compare and allocation     40    INV, AND2, OR2, AO21     x 141 to 150,
                                                          y 67 to 72
Total                      108
========================== ===== ======================== ====================

The compare is a tree of less and not-greater terms over the complements
that both registers drive, four AO21 levels deep. The register file lies in
the lower left corner, about 140 um from the miss table, so the write data
and the write strobe cross the core from BUFx4 drivers, and the nine
read-back bits return from INVx3 drivers beside the flops.

3 Clock, scan and placement
===========================

The flops hang on ``clknet_leaf_231_clk``, the ungated leaf of
``free_count[0]``, whose BUF driver stands 2.7 um from the target. They take
the scan enable of ``u_miss_handler.u_table.state[0][2]`` and enter chain 11
just ahead of it, at places 487 to 495. The chain now holds 852 flops, and the
other core chains 843 or 844 (1.1 % apart).

Every site of the base holds a cell, so each new cell takes the place of the
run of fillers nearest its target, and a run that the cell fills exactly is
preferred. The 108 cells removed 432 fillers, and the final fill added 38.
The counts are listed below.

=================== =====
Figure              Count
=================== =====
Logic cells added   108
Fill cells added    38
Cells moved         0
Cells resized       0
Fill cells removed  432
Added or moved      146
=================== =====

4 Route and repair
==================

The incremental global route reran the 160 nets with a new or moved pin,
whose wires had been removed. Detailed routing then left no violation, and
the router's check and the antenna check after fill found none. Both
supplies are connected. Repair at both corners on extracted wires found
nothing to mend and added no cell.

A first run had the compare and the flops in RVT, and left 12.6 ps of setup
at SS on ``park_reserve[2]`` to ``u_miss_handler.u_park.sram_count[0][4]``,
through the allocation loop into the park store. In SLVT the same path keeps
129.1 ps.

5 Timing
========

Timing before and after the change is listed below, in ps, on extracted
wires with the SDC's derates. The worst setup path at SS after the change
runs from ``u_register_file.access_addr[6]`` through the register read mux and
the new AO21 into ``ack_rdata[4]``.

=================== ======== ======== ======== ========
Layout              Setup SS Hold SS  Setup FF Hold FF
=================== ======== ======== ======== ========
Base, filled        +120.1   +28.6    +310.0   +10.0
B stepping ECO      +104.3   +28.6    +310.0   +10.0
=================== ======== ======== ======== ========

The new paths are listed below.

=========================================== ======== ======== ========
Path                                        Setup SS Hold SS  Hold FF
=========================================== ======== ======== ========
``free_count`` through the compare into     +129.1
the park store
``access_addr`` to ``park_reserve``         +398.2
Chain links into and out of the new flops            +39.0    +15.9
=========================================== ======== ======== ========

Slew, capacitance and fanout show no violation, with ``scan_en`` held and
with it free.

6 Equivalence
=============

The ECO netlist (``final.v``) was compared with the reference of the patched
RTL by ``make eco-equivalence``, with ``scan_en`` held at 0, ``scan_out``
left out and both clocks listed. No run has passed, so equivalence is not
shown. The runs are listed below. None found a difference.

============================================ ========= ==========================
Job                                          Time      Result
============================================ ========= ==========================
Hints from the B synthesis (make target)     14 min    stopped, netlist renamed
Hints from the base synthesis                10 min    stopped
Hints from the B synthesis, resets named     24 min    no answer
(``rst_n``, ``reg_rst_n`` held 4 cycles)
Both hint sets, resets named, unset          20 min    no answer
registers chosen after reset
============================================ ========= ==========================

Both runs with the resets named used up their time in the search for a
relation between the registers. The checker found no case in which the
designs part, left 5,223 registers of the reference without a known relation,
and found 24 reference registers that nothing reads without a partner. These
belong to ``g_lane[0].u_address_lane.va``, which the ECO does not touch. A
comparison of the synthesized netlist of the patched RTL with the same
reference also ended without an answer, with the same 24 registers, so the B
stepping is hard for the checker with or without the ECO. The routed base
netlist has never been compared with its RTL either.

7 Sign-off
==========

The sign-off command was run on the final layout with
``--only frozen,slack,electrical,routing``. A first run failed ``frozen`` on
the nine new flops, which join a leaf of the ``clk`` tree:

.. code-block:: text

   FAIL  frozen       4 of 5 items passed, 393 s
           fail clock_tree: 9 changes: u_register_file.park_reserve[0]$_SDFFE_PP0P_ (added), ...

They were then listed under ``except`` in the ``[frozen]`` table, with the
reason, and the second run passed all four checks:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 297 s
           note: clock_tree: frozen.except allows 9 changes
   PASS  electrical   13 of 13 items passed, 828 s
   PASS  slack        36 of 36 items passed, 831 s
   PASS  routing      6 of 6 items passed, 918 s
   figures: wire_length_um=4.5273e+05 period_ns=1.111 setup_slack_ns=0.12312 hold_slack_ns=0.00958

Its frozen figures and slacks are listed below against the base layout's
sign-off run (worst over both modes, in ps).

=================== ========= =========
Figure              Base      ECO
=================== ========= =========
Cells added                   108
Cells moved                   0
Cells resized                 0
Cells removed                 0
Setup SS            +127.9    +123.1
Setup FF            +311.7    +311.2
Hold SS             +28.2     +28.2
Hold FF             +9.6      +9.6
=================== ========= =========

Fill cells are not counted, so the goal ``cells_added + cells_moved`` reads
108 of at most 300. The figure ``nets_rerouted`` reads 13,673. Of these nets,
about 11,000 only lost small M1 and M2 patches that the detailed router
cleans up, and about 2,600 carry changed wires (the 160 nets that were routed
again and neighbours that the router moved aside). Of the clock nets, 218
differ in their wires, while the tree's cells, places and sinks are kept.

8 Open items
============

Equivalence of the ECO netlist with the patched RTL is not shown (section
6), and without it the B stepping cannot be signed off. The job's reset and
hint settings that the later runs used are not in the make target.

The sign-off run covered frozen, slack, electrical and routing only. The
goals check (``eco_instances``), the clock checks, antennas, DRC, LVS, power
and IR drop, gate-level simulation and the equiv and rtl checks have not been
run on this layout. The router's check after fill found no violation, the
flow's antenna check found none, and both supplies are connected.

The scan shift, four-state and Vt-mix scripts have not been run on the ECO
netlist. A trace of the chains in ``final.v`` gives chain 11 as 852 flops with
the new flops at places 487 to 495, and the other core chains as 843 or 844.
