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

- The allocation gate is the one cell that reads both ``free_count[1]`` and
  ``head_valid``. Of the loads of its output, exactly one also reads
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

The ECO netlist (``final.v``) was compared with the reference of the patched
RTL by ``make eco-equivalence``, with ``scan_en`` held at 0, ``scan_out``
left out and both clocks listed, on the older grid only. No run has passed,
so equivalence is not shown. The runs are listed below. None found a
difference.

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

10 Sign-off
===========

The sign-off command was run on each ECO layout with ``--only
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

11 Open items
=============

Equivalence of the ECO netlist with the patched RTL is not shown (section
9), and without it the B stepping cannot be signed off. The job's reset and
hint settings that the later runs used are not in the make target.

The sign-off runs covered frozen, slack, electrical and routing only. The
goals check (``eco_instances``), the clock checks, antennas, DRC, LVS, power
and IR drop, gate-level simulation and the equiv and rtl checks have not been
run on an ECO layout. ``make signoff-b`` runs them all with the own checks.

The base now being rebuilt will have new generated names and places. The
script has not been run on it yet.
