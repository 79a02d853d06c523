.. ===========================================================================
.. signoff.rst: whole sign-off runs of the base revision
.. ===========================================================================

===============================
MALUKU-VTLB sign-off run record
===============================

1 Run full1
===========

The first whole sign-off run read the routed layout of commit fe05abb (the
miss-merge table at 12 entries, 59,050 placed cells) and ended SIGNOFF FAIL
with 26 checks passed. Three checks failed, as listed below.

.. code-block:: text

   FAIL  structure    5 of 6 items passed
         fail unread_input: 9 unread inputs not listed under [[allow]] what = "unread_input": bat_data[119], ...
   FAIL  drc          3 of 6 items passed
         fail rule/M6.W.2: 293 of 'Max. vertical width of M6 : 640nm' at (172.75, 88.24) ...
         fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...' at (42.92, 37.12)
         fail rule/V7.M7.EN.1: 50 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for maluku_vtlb: run once with --record, and commit it

The unread inputs are the reserved bits of the batch word, which the
specification ignores, so they are now listed under ``[[allow]]`` with that
reason. The M6.W.2 and V7.M7.EN.1 markers came from the grid's M5 to M8 via
stacks, which filled each strap crossing with 20 rows of cuts. The stacks
are now limited to eight rows (floorplan run record, section 6). The one
V0.M1.AUX.3 marker is a router patch inside an OR2x2 of an address lane and
is not a grid fault. The record check needs a run with ``--record``.

The main figures of the run are given below.

================================ ===================== =======================
Figure                           Value                 Limit or goal
================================ ===================== =======================
Setup slack, func, SS / TT / FF  +127.9 / +254.5 /     at least 0
                                 +311.7 ps
Hold slack, func, SS / TT / FF   +28.2 / +15.7 /       at least 0
                                 +9.6 ps
Clock skew, latency, slew        31.4 ps, 216 ps,      slew at most 60 ps
                                 26.4 ps at TT
Port skew                        8.6 ps                30 ps
IR drop, VDD / VSS               1.19 % / 2.79 %       at most 3 %
Power (workload, TT)             69.9 mW, of it        none
                                 59.5 mW in the SRAMs
Placed cells, utilization        59,050, 56.4 %        none
Coverage, lines and branches     100 % / 100 %         at least 90 %
Mutants, all / control           100 % / 90 %          85 % / 70 %
Hit translations per cycle       4.0                   at least 4.0
Hit latency                      8 cycles              at most 10
================================ ===================== =======================

The SRAM paths and the SRAMs' power rest on typical-only views, so the slack
on those paths, the power and the drop are estimates.

2 Run full2
===========

The second whole run read the layout rebuilt with the eight-row grid stacks
(commit 664f8bf, 59,162 placed cells) and was recorded with ``--record`` into
``runs/signoff.csv``. It ended SIGNOFF FAIL with 26 checks passed and two
failed, both listed in ``signoff/pending``.

.. code-block:: text

   FAIL  drc          3 of 4 items passed
         fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...' at (66.72, 63.31) in maluku_vtlb
   FAIL  ir           1 of 2 items passed
         fail drop/VSS: 3.1466 % (at most 3), 22 mV at g_bank[0].u_tlb_bank.g_way[0].u_sram.u_macro (10.52, 124.896)
   SIGNOFF FAIL maluku_vtlb (not signed off): 26 passed; failed: ir, drc

The grid's 343 markers are gone. The eight-row stacks feed the SRAMs' M4
rails through fewer cuts, so the VSS drop at the north-west SRAM rose from
2.79 % to 3.15 %, the corner that lies farthest from a VSS bump. The single
V0.M1.AUX.3 marker moved with the new routing and is the router's, not the
grid's. The figures before and after are compared below.

================================ ===================== =====================
Figure                           full1                 full2
================================ ===================== =====================
Setup slack, func, SS / TT / FF  +127.9 / +254.5 /     +60.1 / +213.0 /
                                 +311.7 ps             +288.8 ps
Hold slack, func, SS / TT / FF   +28.2 / +15.7 /       +23.6 / +13.1 /
                                 +9.6 ps               +9.7 ps
Clock skew, port skew            31.4 ps, 8.6 ps       25.1 ps, 14.2 ps
IR drop, VDD / VSS               1.19 % / 2.79 %       1.44 % / 3.15 %
DRC rules broken                 3 (344 markers)       1 (1 marker)
Placed cells, utilization        59,050, 56.4 %        59,162, 56.2 %
Power (workload, TT)             69.9 mW               69.9 mW
================================ ===================== =====================

Setup at SS moved by 68 ps although only the via stacks changed, because
placement, the clock tree and routing were all redone. The route runs ended
between +40 and +124 ps at SS, so the spread is the flow's own and not the
grid's.

3 Run close1
============

Run close1 read the closure layout t7 through a scratch configuration and
passed every check but the run record, which had no rows under the scratch
name. Its diagnosis and figures are in *MALUKU-VTLB closure run record*,
section 6.

4 Run release-a
===============

Run release-a is the base's whole run of ``make signoff`` in a clean
checkout of commit 6fa9555. Make rebuilt synthesis and the layout, whose DEF
equals that of t7 byte for byte, and the run wrote its 16 figures to
``runs/signoff.csv`` with ``--record``. It ended as quoted below. The lock
check found no locked copy beside that checkout and printed N/A, and it
passed in the release runs of section 5.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        4 of 4 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... die_area_um2=26336 cell_area_um2=9515.9 wire_length_um=4.4869e+05 power_mw=69.641
            period_ns=1.111 setup_slack_ns=0.048164 hold_slack_ns=0.009569 ...
   SIGNOFF PASS maluku_vtlb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The own checks of ``make signoff`` then passed on the routed netlist, as
quoted below (*MALUKU-VTLB netlist checks record*, section 4).

.. code-block:: text

   16 passed, 0 failed                                  (floorplan and scan targets)
   clk slow 12652 registers, mean 219.4 ps, spread 39.3 ps, port gap 14.3 ps (limit 55.6)
   clock_skew: passed
   SCAN-SHIFT PASS: 16 chains, 12742 of 12742 scan flops; core chains 843 to 844 flops (0.12% apart, limit 5%) ...
   FOUR-STATE PASS: no control output unknown in 1240 clk and 273 reg_clk samples after reset ...
   VT-MIX PASS: SLVT 1135 of 59129 cells, 1.92% (limit 25%); LVT 6.03%, RVT 92.05%

5 Release runs
==============

Both levels were then run with ``--release`` from the work tree, on the
layouts that the clean checkout had built and with the records of release-a
and release-b in ``runs/signoff.csv``. Here the lock and the run record were
compared too. The last lines of each run are quoted below.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       18 of 18 items passed
   figures: ... cell_area_um2=9515.9 wire_length_um=4.4869e+05 power_mw=69.641 period_ns=1.111
            setup_slack_ns=0.048164 hold_slack_ns=0.009569 ...
   SIGNOFF PASS maluku_vtlb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       19 of 19 items passed
   figures: ... cell_area_um2=9527.7 power_mw=69.659 setup_slack_ns=0.04802 hold_slack_ns=0.010079
            ... eco_instances=108
   SIGNOFF PASS maluku_vtlb_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

The hand-off views of both revisions were built from the same checkout by
``make handoff`` in 11 minutes, and every view read back, as in
*MALUKU-VTLB integration notes*, section 7.

6 Release 1.1 runs
==================

``make signoff`` on a clean checkout of commit 21e0113 rebuilt the three
levels and ran the whole sign-off of each with ``--record``, in 107 minutes.
The base and the B stepping are signed off. The grade's run ended SIGNOFF
OPEN, because every bench-driven check stops at its 1.0 ns clock and stands
in ``tb/pending`` (*MALUKU-VTLB 1.0 GHz grade record*, section 4). The last
lines of each run are quoted below.

.. code-block:: text

   figures: ... synth_cells=52225 die_area_um2=26336 cell_area_um2=9564 power_mw=69.769
            period_ns=1.111 setup_slack_ns=0.11073 hold_slack_ns=0.009361 ...
   SIGNOFF PASS maluku_vtlb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   figures: ... synth_cells=52681 cell_area_um2=9575.8 power_mw=69.784
            period_ns=1.111 setup_slack_ns=0.10204 hold_slack_ns=0.009361 ...
   SIGNOFF PASS maluku_vtlb_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

.. code-block:: text

   FAIL  bench        0 of 12 items passed
         fail run/test=workload,stepping=b: BENCH FAIL, after: testbench: clk period 1.000000 ns is not 1.111 ns within 1%
   figures: synth_cells=52729 cell_area_um2=9613.4 period_ns=1 setup_slack_ns=0.062782 hold_slack_ns=0.00874 ...
   SIGNOFF OPEN maluku_vtlb_fast (not signed off): 20 passed; open: bench, coverage, mutants, gatesim, power, ir, goals;
     not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The main figures of the three runs are listed below.

================================ ================ ================ ================
Figure                           rel11-a          rel11-b          rel11-f
================================ ================ ================ ================
Setup slack, func, SS / TT / FF  +110.7 / +267.8  +102.0 / +268.0  +62.8 / +200.5
                                 / +327.8 ps      / +327.5 ps      / +258.4 ps
Hold slack, func, SS / TT / FF   +22.7 / +12.4 /  +22.7 / +12.4 /  +26.6 / +16.9 /
                                 +9.4 ps          +9.4 ps          +8.7 ps
Clock skew and port skew, SS     27.7 / 16.6 ps   27.7 / 16.6 ps   39.0 / 18.1 ps
IR drop, VDD / VSS               1.18 % / 2.38 %  1.18 % / 2.38 %  not run
Power (workload, TT)             69.8 mW          69.8 mW          not run
Cell area                        9,564.0 um2      9,575.8 um2      9,613.4 um2
Logic cells                      52,160           52,615           52,658
DRC markers, router violations   0, 0             0, 0             0, 0
================================ ================ ================ ================

The lock printed N/A in these runs, because a clean checkout has no locked
copy beside it. The hand-off views of the three levels were built from the
same checkout by ``make handoff`` in 17 minutes, and every view read back.

Both 900 MHz levels were then run with ``--release`` from the work tree on
the layouts of that checkout, with the records of rel11-a and rel11-b in
``runs/signoff.csv``, so the lock and the run record were compared too.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS maluku_vtlb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS maluku_vtlb_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

The grade was not run with ``--release``, which allows no open item.

7 Release 1.2 runs
==================

``make signoff`` on a clean checkout of commit 77cbd3e rebuilt the three
levels, with the flow's own hold margin into the SRAMs, and ran the whole
sign-off of each with ``--record``, in 115 minutes. The grade now runs
its bench-driven checks on its own traces at 1.0 ns (*MALUKU-VTLB 1.0 GHz
grade record*, section 4). All three ended SIGNOFF PASS; the last lines of
each run are quoted below.

.. code-block:: text

   figures: ... synth_cells=52225 die_area_um2=26336 cell_area_um2=9572.2 power_mw=69.769
            period_ns=1.111 setup_slack_ns=0.099543 hold_slack_ns=0.00933 ...
   SIGNOFF PASS maluku_vtlb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   figures: ... synth_cells=52681 cell_area_um2=9584 power_mw=69.786
            period_ns=1.111 setup_slack_ns=0.099578 hold_slack_ns=0.00933 ...
   SIGNOFF PASS maluku_vtlb_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. code-block:: text

   figures: bench_cycles=3391 bench_hit_translations_per_cycle=4 bench_hit_latency_cycles=8
            synth_cells=52729 cell_area_um2=9629.3 power_mw=77.652 period_ns=1
            setup_slack_ns=0.064792 hold_slack_ns=0.010234 ...
   SIGNOFF PASS maluku_vtlb_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures of the three runs are listed below.

================================ ================ ================ ================
Figure                           rel12-a          rel12-b          rel12-f
================================ ================ ================ ================
Setup slack, func, SS / TT / FF  +99.5 / +260.2   +99.6 / +262.1   +64.8 / +200.4
                                 / +316.1 ps      / +315.4 ps      / +257.4 ps
Hold slack, func, SS / TT / FF   +23.8 / +13.3 /  +23.8 / +13.3 /  +29.0 / +17.1 /
                                 +9.3 ps          +9.3 ps          +10.2 ps
Hold at FF into SRAM pins /      +24.3 / +9.3 ps  +24.3 / +9.3 ps  +29.8 / +10.2 ps
elsewhere (``make hold-split``
on sign-off's parasitics)
Clock skew and port skew, SS     28.5 / 17.8 ps   28.4 / 17.7 ps   40.4 / 17.4 ps
IR drop, VDD / VSS               1.18 % / 2.38 %  1.18 % / 2.38 %  1.31 % / 2.64 %
Power (workload, TT)             69.8 mW          69.8 mW          77.7 mW
Cell area                        9,572.2 um2      9,584.0 um2      9,629.3 um2
Logic cells                      52,160           52,615           52,658
DRC markers, router violations   0, 0             0, 0             0, 0
================================ ================ ================ ================

The clean checkout lay beside the locked copy, so the lock was compared in
these runs too; the record check only wrote the figures. With the records of
these runs committed in ``runs/signoff.csv`` (commit 646af7f), each level
was run again by ``signoff run --release`` on the same layouts, where the
record is compared and nothing may be open:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS maluku_vtlb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  lock         3 of 3 items passed
   PASS  frozen       6 of 6 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS maluku_vtlb_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  lock         3 of 3 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS maluku_vtlb_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The hand-off views of the three levels were built from the same checkout by
``make handoff`` in 15 minutes, and every view read back.


8 Release 1.3 runs
==================

The four layouts of release 1.3 were built in the work tree from the files
of commit a111610: the base and the grade with spare cells from placement on,
the B stepping by its ECO script on the new base, and B1 by the metal-only
stage on the B layout. Each was then signed off whole with ``--record``, one
run at a time at ``-j 8``. All four ended SIGNOFF PASS; the last lines of
each run are quoted below.

.. code-block:: text

   figures: ... synth_cells=52225 cell_area_um2=9660.4 power_mw=69.794
            period_ns=1.111 setup_slack_ns=0.065068 hold_slack_ns=0.006912 ...
   SIGNOFF PASS maluku_vtlb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   figures: ... synth_cells=52681 cell_area_um2=9672.2 power_mw=69.811 eco_instances=108
            period_ns=1.111 setup_slack_ns=0.055352 hold_slack_ns=0.006912 ...
   SIGNOFF PASS maluku_vtlb_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. code-block:: text

   figures: ... synth_cells=52112 cell_area_um2=9672.2 power_mw=69.814
            period_ns=1.111 setup_slack_ns=0.047887 hold_slack_ns=0.006912 ...
   SIGNOFF PASS maluku_vtlb_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. code-block:: text

   figures: bench_cycles=3391 bench_hit_translations_per_cycle=4 bench_hit_latency_cycles=8
            synth_cells=52729 cell_area_um2=9723.8 power_mw=77.604 period_ns=1
            setup_slack_ns=0.040129 hold_slack_ns=0.008817 ...
   SIGNOFF PASS maluku_vtlb_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The frozen check of B1 against the B layout is quoted below. It keeps every
cell and fill (base_layers), the clock tree, the ports, pins, pin order and
outline, and the wires and vias of each layer from V4 to M9.

.. code-block:: text

   PASS  frozen       16 of 16 items passed
   base_layers 0 changes, ports 0 changes, pins 0 changes, pin_order 0 changes,
   outline 0 changes, clock_tree 0 changes, layer/V4 to layer/M9 0 changes each
   cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=204

The main figures of the four runs are listed below, beside those of release
1.2.

================================ =========== =========== =========== =========== ===========
Figure                           rel12-a     rel13-a     rel13-b     rel13-b1    rel13-f
                                 (base, 1.2)                                     (grade)
================================ =========== =========== =========== =========== ===========
Setup slack, func, SS            +99.5 ps    +65.1 ps    +55.4 ps    +47.9 ps    +40.1 ps
Setup slack, func, TT / FF       +260.2 /    +256.0 /    +257.4 /    +257.4 /    +198.4 /
                                 +316.1 ps   +310.4 ps   +312.2 ps   +312.2 ps   +259.1 ps
Hold slack, func, SS / TT / FF   +23.8 /     +20.1 /     +20.1 /     +20.1 /     +30.5 /
                                 +13.3 /     +10.6 /     +10.6 /     +10.6 /     +18.5 /
                                 +9.3 ps     +6.9 ps     +6.9 ps     +6.9 ps     +8.8 ps
Hold at FF into SRAM pins /      +24.3 /     +31.4 /     +31.4 /     +31.4 /     +24.9 /
elsewhere (``make hold-split``   +9.3 ps     +6.9 ps     +6.9 ps     +6.9 ps     +8.8 ps
on sign-off's parasitics)
Port skew, SS                    17.8 ps     9.6 ps      9.6 ps      9.6 ps      10.8 ps
IR drop, VDD / VSS               1.18 /      1.18 /      1.18 /      1.18 /      1.31 /
                                 2.38 %      2.38 %      2.38 %      2.38 %      2.64 %
Power (workload, TT)             69.8 mW     69.8 mW     69.8 mW     69.8 mW     77.6 mW
Cell area                        9,572.2 um2 9,660.4 um2 9,672.2 um2 9,672.2 um2 9,723.8 um2
SLVT share (``make vt-mix``)     2.38 %      2.32 %      2.40 %      2.40 %      2.55 %
Spare cells                      none        616         616         616, 141    570
                                                                     used
DRC markers, router violations   0, 0        0, 0        0, 0        0, 0        0, 0
================================ =========== =========== =========== =========== ===========

The release 1.2 grade (rel12-f) had +64.8 ps of setup at SS, +10.2 ps of
hold at FF, 3.16 % SLVT, 77.7 mW and 9,629.3 um2. The cell area of each
level grew by the spare cells (70 um2 in the base, 65 um2 in the grade) and
the flow's placement with them. The drop and the power are unchanged within
0.1 mW. Setup at SS fell on every level. The worst path of the base, B and
B1 now runs through the miss table's allocation loop into the park store's
free count, beside which the four SLVT allocation clusters of the spares
stand, and the grade's through the miss-group event into event counter 2.
Hold at FF outside the SRAMs is now set by the register request input
(``reg_req`` to ``u_register_port.request_pin``) on the 900 MHz levels, and
the SRAM ends gained 7 ps.

With the record of these runs committed (00fe2b8), each level was run again
by ``signoff run --release`` on the same layouts, one at a time at
``-j 12``, where the lock and the record are compared and nothing may be
open. The runs ended as quoted below.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  frozen       16 of 16 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS maluku_vtlb_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS maluku_vtlb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  frozen       6 of 6 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS maluku_vtlb_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS maluku_vtlb_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The hand-off views of the four levels were built by ``make handoff`` from the
signed-off layouts, and every view read back.

9 Release 1.4 runs
==================

``make signoff`` ran on a clean clone of commit 8d29f1c. It rebuilt the five
layouts to GDS, the base, the grade and the dense derivative side by side and
then B by its ECO script and B1 by the metal-only stage, in 10
minutes, and each layout equalled the one built in the work tree from the
same files byte for byte. It then ran the whole sign-off of each level with
``--record``, one at a time at ``-j 12``, and the project's own checks and
the equivalence proof after each. The clone lay outside the work area, where
no lock is found, so every run reported the lock check as not applicable.
All five ended SIGNOFF PASS; the last lines of each are quoted below.

.. code-block:: text

   figures: ... synth_cells=52225 cell_area_um2=9642.7 power_mw=69.903
            period_ns=1.111 setup_slack_ns=0.06382 hold_slack_ns=0.009846 ...
   SIGNOFF PASS maluku_vtlb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   SIGNOFF PASS maluku_vtlb_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

.. code-block:: text

   SIGNOFF PASS maluku_vtlb_b1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

.. code-block:: text

   figures: bench_cycles=3391 ... synth_cells=52729 cell_area_um2=9720.4 power_mw=77.697
            period_ns=1 setup_slack_ns=0.047675 hold_slack_ns=0.009512 ...
   SIGNOFF PASS maluku_vtlb_fast: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   PASS  goals        4 of 4 items passed
         die_area_um2/min 21581 (at least 21300), die_area_um2/max 21581 (at most 22100)
   figures: ... synth_cells=52112 die_area_um2=21581 cell_area_um2=9625.8 power_mw=69.6
            period_ns=1.111 setup_slack_ns=0.064266 hold_slack_ns=0.008887 ...
   SIGNOFF PASS maluku_vtlb_dense: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

B1's frozen check against the B layout held every cell and fill, the clock
tree, the ports, pins, pin order and outline, and the wires and vias of each
layer from V4 to M9 (16 of 16 items, 0 cells added, removed, resized or
moved, 202 nets routed again). The metal-only stage used 140 of the B
layout's 585 spare gates and passed at its first attempt.

The main figures of the five runs are listed below, beside the base of
release 1.3.

================================ =========== =========== =========== =========== =========== ===========
Figure                           rel13-a     rel14-a     rel14-b     rel14-b1    rel14-f     rel14-d
                                 (base, 1.3)                                     (grade)     (dense)
================================ =========== =========== =========== =========== =========== ===========
Setup slack, func, SS            +65.1 ps    +63.8 ps    +63.8 ps    +60.8 ps    +47.7 ps    +64.3 ps
Setup slack, func, TT / FF       +256.0 /    +231.2 /    +231.5 /    +231.1 /    +200.0 /    +244.1 /
                                 +310.4 ps   +301.9 ps   +301.8 ps   +301.6 ps   +260.3 ps   +314.9 ps
Hold slack, func, SS / TT / FF   +20.1 /     +23.4 /     +23.4 /     +23.4 /     +24.8 /     +22.3 /
                                 +10.6 /     +12.9 /     +12.9 /     +13.0 /     +13.8 /     +11.9 /
                                 +6.9 ps     +9.8 ps     +9.8 ps     +9.8 ps     +9.5 ps     +8.9 ps
Hold at FF into SRAM pins /      +31.4 /     +32.7 /     +32.7 /     +32.7 /     +33.1 /     +35.7 /
elsewhere (``make hold-split``)  +6.9 ps     +9.9 ps     +9.9 ps     +9.9 ps     +10.3 ps    +8.6 ps
Port skew, SS                    9.6 ps      12.0 ps     12.0 ps     12.1 ps     10.7 ps     20.4 ps
IR drop, VDD / VSS               1.18 /      1.18 /      1.18 /      1.18 /      1.31 /      1.29 /
                                 2.38 %      2.38 %      2.38 %      2.38 %      2.64 %      2.38 %
Power (workload, TT)             69.8 mW     69.9 mW     69.9 mW     69.9 mW     77.7 mW     69.6 mW
Cell area                        9,660.4 um2 9,642.7 um2 9,654.5 um2 9,654.5 um2 9,720.4 um2 9,625.8 um2
Die area                         26,336 um2  26,336 um2  26,336 um2  26,336 um2  26,336 um2  21,581 um2
SLVT share (``make vt-mix``)     2.32 %      2.39 %      2.47 %      2.47 %      2.69 %      1.89 %
Spare cells                      616         616         616         616, 140    624         552
                                                                     used
DRC markers, router violations   0, 0        0, 0        0, 0        0, 0        0, 0        0, 0
================================ =========== =========== =========== =========== =========== ===========


The base lost 1.3 ps of setup at SS against release 1.3 and gained 2.9 ps
of hold at FF, and the grade gained 7.6 ps of setup. The worst setup path
of the base, B and B1 runs from the miss table's ``active_tail`` into the
parked store's ``free_count``, that of the grade from ``engine_entry`` into
``sram_count``, and that of the dense derivative through B1's join
(``state`` into ``limit_near_q``). The dense derivative's port skew (20.4
ps against a limit of 55.6 ps) is the highest of the five: seven port
registers of the TLB clear stand beside the miss table, one clock tree
level deeper than the south edge's (*MALUKU-VTLB dense derivative floorplan
run record*, section 9). The hold-split figures of release 1.4 were taken by ``make
signoff`` on the flow's own extraction, those of release 1.3 on sign-off's
FF parasitics. The whole ``make signoff`` took 167 minutes: 10 for the five
layouts and 26 to 28 for each sign-off run with its checks and proofs.
With the record committed (25f0266), ``signoff run --release`` was run on
the dense derivative's layout from a clone of 30d40f3 that lies beside the
lock, at ``-j 12``. It compared the lock and the record and ended as quoted
below.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS maluku_vtlb_dense: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release runs of the other four levels were made in the same clone, on
the layouts that ``make signoff`` had built from 8d29f1c, one at a time at
``-j 12`` (runs rel14-a-release, rel14-b-release, rel14-b1-release and
rel14-f-release). Each compared the lock and the record and ended SIGNOFF
PASS, with the figures of its record run. The grade's first release run
stopped at its start when the disk filled (the layout and sign-off tools
could not write their outputs, and 27 checks failed); space was
freed and the run made again from the start, as quoted last.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       18 of 18 items passed
   figures: ... synth_cells=52225 cell_area_um2=9642.7 power_mw=69.903
            period_ns=1.111 setup_slack_ns=0.06382 hold_slack_ns=0.009846 ...
   SIGNOFF PASS maluku_vtlb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  frozen       6 of 6 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       19 of 19 items passed
   figures: ... synth_cells=52681 cell_area_um2=9654.5 power_mw=69.92
            period_ns=1.111 setup_slack_ns=0.06379 hold_slack_ns=0.009847 ... eco_instances=108
   SIGNOFF PASS maluku_vtlb_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  frozen       16 of 16 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       18 of 18 items passed
   figures: ... synth_cells=52112 cell_area_um2=9654.5 power_mw=69.923
            period_ns=1.111 setup_slack_ns=0.060799 hold_slack_ns=0.009841 ...
   SIGNOFF PASS maluku_vtlb_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       18 of 18 items passed
   figures: bench_cycles=3391 ... synth_cells=52729 cell_area_um2=9720.4 power_mw=77.697
            period_ns=1 setup_slack_ns=0.047675 hold_slack_ns=0.009512 ...
   SIGNOFF PASS maluku_vtlb_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

All five levels of release 1.4 are therefore signed off.

The hand-off views of the five levels were built by ``make handoff`` in the work tree
from layouts equal to these (22 minutes), and every view read back.

10 The 2,048-entry derivative
=============================

The derivative ``maluku_vtlb_2k`` was signed off once on the work tree by
``make 2k-signoff-level`` at commit 1d14eb3 (run 2k-so1, ``--record``,
``-j 8``), which rebuilt its layout from placement on and then ran the whole
sign-off, the own checks and the proof. The run ended SIGNOFF FAIL with 26
checks passed. The power and drop checks stopped before measuring, because
the locked limits give ``fakeram7_128x64`` a power of 3 mW, copied from
B1's, and sign-off asks every macro of that table to be in the layout,
while all ten SRAMs of the derivative are ``fakeram_256x64``. The last
lines are quoted below.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2293 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles=3457 bench_hit_translations_per_cycle=4 bench_hit_latency_cycles=8
            bench_capacity_hit_fraction=1 synth_cells=56814 die_area_um2=32579 ...
            period_ns=1.111 setup_slack_ns=0.076822 hold_slack_ns=0.006988 ...
   SIGNOFF FAIL maluku_vtlb_2k (not signed off): 26 passed; failed: power, ir;
            not applicable: frozen, antenna, rebuilt, levels, faults, record

The items of both failed checks read ``power.macro_mw: fakeram7_128x64 must
be a macro of the layout, with a power above zero``. Both checks are listed
in ``tb/pending`` with that reason, and the project's own drop estimate on
the routed layout stands in (VDD 1.02 %, VSS 2.11 % at 112.0 mW with every
SRAM at 5 mW, *MALUKU-VTLB 2,048-entry derivative floorplan run record*,
section 7). With the rows listed, a new run would end SIGNOFF OPEN, and
``--release`` fails until the limits are mended.

The own checks after the run passed: floorplan (18 of 18), clock skew,
hold split (SRAM ends +29.7 ps, others +6.9 ps), scan shift and Vt mix, and
the proof of the routed netlist against the derivative's RTL ended
EQUIVALENT. The four-state check failed, because its testbench expected the
released IDENT; it now takes the level's IDENT on ``+ident`` and passes on
the same routed netlist. The release run of the six levels from a clean
checkout has not been made.

11 Release 1.5 runs
===================

Release 1.5 changed the RTL of every level (the readies in the first reset
cycle and the done of an invalidate caught by a core reset) and the
constraints of the mode ``shift`` (``scan_en`` timed against its budget), so
all six layouts were built again and signed off again.

11.1 First run with scan_en timed
---------------------------------

The first whole run of the rebuilt base (dry-a) had ``scan_en`` timed in
``shift`` for the first time and failed four checks on it. Each failure, its
cause and the change made are listed below.

============== ================================ ================================
Check          Failure and cause                Change
============== ================================ ================================
slack          setup in ``shift`` -3.37 ns at   a bound of one test clock period
               13,050 ends: the delay against   (10 ns) from each clock through
               ``reg_clk`` reached ``clk``      ``scan_en`` to the other, over
               flops through the 1.111 ns       the crossing bound
               crossing bound
slack          hold in ``shift`` -40.4 ps at SS hold repair with the case lifted
               at spare flops on the port net:  and the minimum port delays of
               the flow held ``scan_en`` at 0   ``shift``, after the tree and
               and never repaired its paths     after global route
electrical     ``scan_en`` met logic with no    the case lifted while
               port buffer, since port buffers  ``buffer_ports`` runs
               skip constant ports
crossings      the reset pins reach their       the reset crossing lists both
               synchronizers in ``shift`` too   modes
============== ================================ ================================

A first try with false paths instead of the 10 ns bound failed the check
``constrained`` on the base (12,960 crossing paths with no bound), because
sign-off wants every crossing bounded. A check of ``slack`` and
``electrical`` on all six rebuilt layouts then found the grade's port buffer
on ``bat_valid`` removed by its setup repair. The grade now keeps every port
buffer (``KEEP_PORT_BUFFERS``), and its rebuilt layout passed both.

11.2 Record runs
----------------

``make signoff`` ran in the work tree at 9ab7cbc, beside the lock, with every
layout up to date. It ran the whole sign-off of each level with
``--record``, one at a time at ``-j 12``, and the project's own checks and
the equivalence proof after each, in 83 minutes. All six ended SIGNOFF PASS,
and every routed netlist was proved EQUIVALENT to its RTL. The last lines of
the base run and the verdicts of all six are quoted below.

.. code-block:: text

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles=3322 ... synth_cells=52093 die_area_um2=26336
            cell_area_um2=9617.8 power_mw=69.924 period_ns=1.111
            setup_slack_ns=0.09698 hold_slack_ns=0.009238 ...
   SIGNOFF PASS maluku_vtlb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS maluku_vtlb_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS maluku_vtlb_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS maluku_vtlb_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS maluku_vtlb_dense: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS maluku_vtlb_2k: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures of the six runs are listed below, against release 1.4 where
the level was released then.

=========== ============ ============ ============ ======== ==================
Level       Setup at SS  Hold at FF   Setup in     Power    Drop VDD / VSS
            (1.4)        (1.4)        shift at SS
=========== ============ ============ ============ ======== ==================
Base        +97.0 ps     +9.2 ps      +809.8 ps    69.9 mW  1.18 % / 2.38 %
            (+63.8 ps)   (+9.8 ps)
B           +97.1 ps     +9.2 ps      +810.9 ps    69.9 mW  1.18 % / 2.38 %
            (+63.8 ps)   (+9.8 ps)
B1          +70.4 ps     +9.2 ps      +809.4 ps    69.9 mW  1.18 % / 2.38 %
            (+60.8 ps)   (+9.8 ps)
Grade       +48.1 ps     +10.1 ps     +827.9 ps    77.6 mW  1.31 % / 2.64 %
            (+47.7 ps)   (+9.5 ps)
Dense       +54.9 ps     +6.8 ps      +812.4 ps    70.0 mW  1.29 % / 2.37 %
            (+64.3 ps)   (+8.9 ps)
2,048       +153.0 ps    +10.2 ps     +806.7 ps    86.5 mW  0.88 % / 1.64 %
entries     (not         (not
            released)    released)
=========== ============ ============ ============ ======== ==================

The derivative's power and drop checks, which stopped on the limits in run
2k-so1 (section 10), ran on the mended limits and passed, and its two rows
left ``tb/pending``. The last global route before detailed routing left
one-track overflows (1 on the base and the dense derivative, 14 on the
grade, 9 on the derivative), which detailed routing cleared on every level.
These were not traced and stand as an open item.

11.3 Release runs
-----------------

``signoff run --release`` ran on each of the six layouts in the work tree at
cb4cd88, which holds the records of section 11.2, beside the lock, one at a
time at ``-j 12`` and each with its own output folder. Every run compared
the lock and the record and ended SIGNOFF PASS, as quoted below.

.. code-block:: text

   SIGNOFF PASS maluku_vtlb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS maluku_vtlb_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS maluku_vtlb_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS maluku_vtlb_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS maluku_vtlb_dense: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS maluku_vtlb_2k: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A clean clone of 9ab7cbc rebuilt the six layouts by ``make layouts gds
eco-gds``. Every DEF and routed netlist equalled the one signed off byte
for byte, and every GDS equalled it record for record but for the time
stamps of its library and structure headers.

