.. ===========================================================================
.. own_checks.rst: scan shift, four-state and Vt mix runs
.. ===========================================================================

==================================
MALUKU-VTLB netlist checks record
==================================

1 Checks
========

Three project checks run on a gate netlist given as ``NETLIST``. Each prints
one verdict line and exits non-zero on a failure, and also when it cannot run
(missing or unreadable netlist, simulator crash, time-out, missing samples).
The targets are listed below.

============== ============================ =======================================
Target         Script or bench              Verdict line
============== ============================ =======================================
``scan-shift`` ``scripts/scan_shift.py``    ``SCAN-SHIFT PASS`` or ``FAIL``
``four-state`` ``tests/four_state_tb.sv``   ``FOUR-STATE PASS`` or ``FAIL``
``vt-mix``     ``scripts/vt_mix.py``        ``VT-MIX PASS`` or ``FAIL``
============== ============================ =======================================

The scan check traces each chain from ``scan_in[i]`` to ``scan_out[i]``
through buffers and inverters in the netlist itself, counting the inversions
of every flop (SDFH has only QN) and of the path. It then shifts a random
pattern through all 16 chains at once with ``scan_en`` high and both clocks
at 10 ns, and compares every ``scan_out`` bit from the chain's length on. In
the four-state simulator the output stays unknown until exactly that edge,
which fixes the length a second time. Balance is judged on chains 0 to 14,
and the chain ends are compared with ``SYNC_FIRST_STAGE`` of the layout
settings.

The four-state bench starts the netlist from X with both resets low for 20
``reg_clk`` cycles, holds the readies low for 300 idle cycles, then makes five
register accesses, sends seven batches (one on a disabled stream), answers
the walks, invalidates the context and sends six batches more. Every control
output is sampled at each falling edge of its clock from the fourth rising
edge on, so the reset synchronizer and one reset edge have passed.

The Vt check counts every cell instance except the SRAM macros and the tap,
fill and decap cells, and judges SLVT against 25% of that count.

``make hold-split`` (``scripts/hold_split``) reads a routed layout with the
FF libraries alone, extracts it with the platform's rules or reads a given
SPEF, and times every hold end in ``func`` and in ``shift``. It sorts the
ends into those on an SRAM input pin, found from the placed macros, and all
others, and prints the worst of each with its path. It fails when an SRAM
end is under 20 ps or another end under 0, when no SRAM pin or no end of
either kind is found, and when the timing session stops. The floor for the
SRAM ends is that of the *MALUKU-VTLB specification*, section 11.3.

Cells of the netlist are simulated on the kit's RVT models where they lie,
with a wrapper for each LVT and SLVT cell written into the run folder, the
SRAM and clock-gate models of ``tb/models``, and no delays. The simulator's
command lines are in ``tools/``.

2 Runs
======

The checks were run on the netlists listed below, each written from a layout
database into the scratch folder (the Makefile's rule for the placed netlist
would have rerun synthesis and placement). Placed-1 is the placement of the
placement run record. The clock-tree netlist came from a trial of the same
synthesis, and placed-2 and routed come from the later layout run through
routing, on a new synthesis with 12,742 flops.

============ ======== ======= =========== ====== ===== ========== ======
Netlist      Cells    Scan    Chains 0 to Spread Shift Four-state SLVT
                      flops   14, flops
============ ======== ======= =========== ====== ===== ========== ======
placed-1     57,806   13,200  874         0.00 % pass  pass       1.99 %
clock tree   59,809   13,200  874         0.00 % pass  pass       2.35 %
placed-2     55,480   12,742  843 to 844  0.12 % pass  pass       1.57 %
routed       58,522   12,742  843 to 844  0.12 % pass  pass       1.53 %
============ ======== ======= =========== ====== ===== ========== ======

Chain 15 held the 90 ``reg_clk`` flops in every netlist, and no chain ended on
one of the four synchronizer first stages. The verdicts on the routed netlist
are quoted below.

::

    SCAN-SHIFT PASS: 16 chains, 12742 of 12742 scan flops; core chains 843 to 844 flops (0.12% apart, limit 5%), chain 15 90 flops; 4 synchronizer first stages, none at a chain end; 1100 shift edges, every scan_out matched from its chain length on
    FOUR-STATE PASS: no control output unknown in 1240 clk and 273 reg_clk samples after reset (20 unknown bits before it); 13 batches released (1 faulted), 48 line requests, 6 walks, 1 invalidate, 5 register accesses
    VT-MIX PASS: SLVT 897 of 58522 cells, 1.53% (limit 25%); LVT 5.96%, RVT 92.51%

The chains of the routed netlist are given below. Every flop inverts, and
the chains of odd length came out inverting.

========================= ====== =========== ========== ===================
Chains                    Flops  Clock       Inverting  First known output
========================= ====== =========== ========== ===================
0, 1, 3, 5, 7, 9, 11, 13  843    ``clk``     yes        edge 843
2, 4, 6, 8, 10, 12, 14    844    ``clk``     no         edge 844
15                        90     ``reg_clk`` no         edge 90
========================= ====== =========== ========== ===================

The Vt mix of the routed netlist is given below. The 10 macros and 367,416
tap and fill cells are not counted.

======= ======= ========
Flavour Cells   Share
======= ======= ========
RVT     54,139  92.51 %
LVT     3,486   5.96 %
SLVT    897     1.53 %
======= ======= ========

Each ``clk`` flop of the clock-tree and routed netlists has seven or eight
cells in front of it, and the shift still matched at every edge, so the
buffered clocks did not race the scan path in the zero-delay simulation. The
targets took 9.2 s (scan-shift), 6.8 s (four-state) and 5.1 s (vt-mix) on
placed-2 and 16.6 s, 14.4 s and 12.4 s on the routed netlist, with four
threads.

3 Failure runs
==============

Each check was run on a damaged copy of placed-1, and on inputs it
cannot use. All of them failed, with the lines below.

============================== ==============================================================
Input                          Verdict
============================== ==============================================================
chain 3, SI of flop 437 low    ``SCAN-SHIFT FAIL: 4 faults; chain 3 stops after``
                               ``u_batch_tracker.g_group[1].g_slot[5].batch[1]$_DFF_P_``
chain 5, SE of flop 301 low    ``SCAN-SHIFT FAIL: 1 faults; scan_out[5] differs at 257 of 257``
                               ``edges from edge 874 on``
chain 0 tail as first stage    ``SCAN-SHIFT FAIL: 1 faults; chain 0 ends on``
                               ``u_batch_input.skid_data[9]$_DFFE_PP_``
``rel_valid`` flop unreset     ``FOUR-STATE FAIL: 587 unknown samples of control outputs, the``
                               ``first rel_valid = x at 4.444 ns, clk edge 4``
a third of the cells SLVT      ``VT-MIX FAIL: SLVT 20034 of 57806 cells, 34.66% (limit 25%)``
no netlist file                ``SCAN-SHIFT FAIL``, ``MODELS FAIL`` and ``VT-MIX FAIL``, each
                               with ``... is missing``
a line that is not Verilog     ``FAIL: unreadable statement: garbage here`` (scan and Vt)
time-out of 2 s                ``SCAN-SHIFT FAIL: the simulation ran past 2 s`` and
                               ``FOUR-STATE FAIL: the simulator ended with 124``
simulator killed or failing    ``FOUR-STATE FAIL: the simulator ended with 139 and no``
                               ``verdict`` and ``SCAN-SHIFT FAIL: the simulator exited with 1``
============================== ==============================================================

``make fast-hold-split`` on the grade's layout of release 1.1 (run rel11-f),
whose flow repaired hold into the SRAMs to the common 10 ps only, failed
with ``FAIL  func sram: 5 ends under 20.0 ps, worst 10.6 ps from
u_miss_handler.u_park.write_record[5]$_DFFE_PP_/QN to
u_miss_handler.u_park.g_sram[1].u_sram.u_macro/wd_in[5]``, and the same in
``shift``.

In the first two rows the flops are ``u_batch_tracker.g_group[1].g_slot[5].batch[2]``
and ``u_batch_tracker.g_group[3].g_slot[0].pending[0]``, and the pin was tied
to ``1'b0``. For the third row, the first-stage pattern was set to the name
of chain 0's last flop. The SLVT copy renamed every third RVT or LVT cell.

The ``rel_valid`` copy cut the reset input of the OA21 in front of
``u_batch_tracker.rel_valid$_SDFFE_PP0P_`` (tied to 1). An earlier form of
the bench held every ready high from the start and passed that copy, because
the flop's enable then loads a known value one cycle after reset. The readies
are therefore low through the first idle period, where such a flop holds its
start value.

4 Release runs
==============

``make signoff`` in a clean checkout of commit 6fa9555 ran the floorplan and
scan target check, the clock skew report and the three netlist checks on
the routed netlists of both levels after their whole sign-off runs. Every
check passed, as listed below.

=========================== ============================ ============================
Check                       Base (release-a)             B stepping (release-b)
=========================== ============================ ============================
Floorplan and scan targets  16 of 16 items pass          frozen by the ECO
Clock skew, ``clk`` at SS   mean 219.4 ps, spread        mean 219.8 ps, spread
                            39.3 ps, port gap 14.3 ps    39.0 ps, port gap 14.1 ps
Scan shift                  12,742 flops, chains 843 to  12,751 flops, chains 843 to
                            844 (0.12 %)                 852 (1.07 %), the nine
                                                         reserve flops in chain 11
Four-state                  pass                         pass
Vt mix, SLVT                1,135 of 59,129, 1.92 %      1,184 of 59,237, 2.00 %
=========================== ============================ ============================

5 Release 1.1 runs
==================

``make signoff`` on a clean checkout of commit 21e0113 ran the same checks
on the routed netlists of the three levels, and the equivalence proof of
each routed netlist against its RTL. Every check passed, as listed below.

=========================== ==================== ==================== ====================
Check                       Base (rel11-a)       B stepping (rel11-b) Grade (rel11-f)
=========================== ==================== ==================== ====================
Floorplan and scan targets  17 of 17 items pass  frozen by the ECO    17 of 17 items pass
Clock skew, ``clk`` at SS   mean 214.4 ps,       mean 214.6 ps,       mean 219.8 ps,
                            spread 27.5 ps,      spread 27.5 ps,      spread 39.1 ps,
                            port gap 15.4 ps     port gap 15.4 ps     port gap 18.0 ps
Scan shift                  12,742 flops, chains 12,751 flops, chains 12,751 flops, chains
                            843 to 844 (0.12 %)  843 to 852 (1.07 %)  844 to 845 (0.12 %)
Four-state                  pass                 pass                 pass
Vt mix, SLVT                1,307 of 59,753,     1,356 of 59,861,     1,924 of 60,601,
                            2.19 %               2.27 %               3.17 %
Equivalence, routed netlist equivalent           equivalent           equivalent
Bench on the routed netlist not run              not run              12 of 12 B runs pass
(``make netlist-runs``)                                               at 1.111 ns
=========================== ==================== ==================== ====================

6 Release 1.2 runs
==================

``make signoff`` on a clean checkout of commit 77cbd3e ran the same checks
and the new hold split on the routed netlists of the three levels, and the
equivalence proof of each routed netlist against its RTL. Every check
passed, as listed below.

=========================== ==================== ==================== ====================
Check                       Base (rel12-a)       B stepping (rel12-b) Grade (rel12-f)
=========================== ==================== ==================== ====================
Floorplan and scan targets  17 of 17 items pass  frozen by the ECO    17 of 17 items pass
Clock skew, ``clk`` at SS   mean 214.0 ps,       mean 214.1 ps,       mean 219.8 ps,
                            spread 28.1 ps,      spread 28.1 ps,      spread 40.0 ps,
                            port gap 15.9 ps     port gap 15.9 ps     port gap 17.2 ps
Hold split at FF, own       SRAM +25.9 ps,       SRAM +25.9 ps,       SRAM +32.8 ps,
extraction, both modes      other +9.6 ps        other +9.6 ps        other +9.9 ps
Scan shift                  12,742 flops, chains 12,751 flops, chains 12,751 flops, chains
                            843 to 844 (0.12 %)  843 to 852 (1.07 %)  844 to 845 (0.12 %)
Four-state                  pass                 pass                 pass
Vt mix, SLVT                1,425 of 59,931,     1,474 of 60,039,     1,920 of 60,812,
                            2.38 %               2.46 %               3.16 %
Equivalence, routed netlist equivalent           equivalent           equivalent
=========================== ==================== ==================== ====================

On sign-off's FF parasitics of the same runs, the hold split reads SRAM
+24.3 ps and other +9.3 ps on the base and the B stepping, and SRAM +29.8 ps
and other +10.2 ps on the grade; the figure for other ends equals
sign-off's own hold slack at FF on each level.

7 Open items
============

The simulations have no delays, so they say nothing about hold on the scan
path, and a race between clock-tree depths would show only as a mismatch.
The four-state run covers the power-up reset alone, not a reset during
traffic, and it judges control outputs only, not data. The failure runs were
made on placed-1 only.
