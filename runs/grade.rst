.. ===========================================================================
.. grade.rst: runs of the 1.0 GHz grade
.. ===========================================================================

================================
MALUKU-VTLB 1.0 GHz grade record
================================

1 Runs
======

The grade ``maluku_vtlb_fast`` is the B-stepping function synthesized and
laid out at a 1.0 ns core clock in the outline of the base
(*MALUKU-VTLB specification*, section 14). The runs that decided something
are listed below.

======== ================== ===================================================
Run      Commit             Content
======== ================== ===================================================
fast-t0  71b7d85 and the    release 1.0 RTL with the B patch, synthesized at
         level settings     1.0 ns, laid out with the flow of release 1.0 in
                            the base outline, signed off for slack, clocks,
                            electrical, sdc, constrained and exceptions
fast-w1  e2ea449 and the    the grade as a level (guarded RTL), whole sign-off
         level settings     run and own checks in the work tree
rel11-f  21e0113            whole sign-off run of ``make signoff`` from a
                            clean checkout
fast-p2  77cbd3e in the     bench, coverage and mutants on the grade's own
         work tree          traces at 1.0 ns (all three levels), then
                            gatesim, power and ir on the layout with the
                            SRAM hold margin
rel12-f  77cbd3e            whole sign-off run of ``make signoff`` from a
                            clean checkout, and the release run
======== ================== ===================================================

2 First placed run and path families
====================================

Synthesis at 1.0 ns gave 52,635 cells and an area of 12,057 um2, against
52,480 cells and 12,031 um2 for the same RTL at 1.111 ns, so the grade's
netlist fills the base outline to 53.2% where the base fills it to 53.0%.
Synthesis picked RVT for 92% of the cells and SLVT for 2.7%.

The worst setup end points of placement in run fast-t0 (SS, ideal clocks,
flow estimate) are sorted into families below.

================================== ============================== ==========
Family                             Worst end points               Slack
================================== ============================== ==========
Parked store and miss-table loop   ``u_park.sram_count``,         +47.3 ps
(``engine_entry``, ``free_map``    ``u_park.write_slot``,
and ``active_tail`` to the store)  ``u_table.active_tail``
Queue-head match                   ``u_table.head_match_early``   +58.9 ps
Address lanes' adders from         ``g_lane[*].u_address_lane``   +60.0 ps
``ag2_base``                       ``sum``
Batch input credits                ``u_batch_input.credits``      +65.1 ps
TLB SRAM chip enable               ``u_sram.u_macro/ce_in``       +62.0 ps
================================== ============================== ==========

The register file's 32-bit event counters, the worst family at 900 MHz, are
not among the first twenty end points. Routed and filled, run fast-t0 read
+53.5 ps setup at SS and +9.5 ps hold at FF in the flow's own report, and
sign-off's slack check passed all 36 items, with +66.5 ps setup at SS and
+9.3 ps hold at FF.

3 Decisions
===========

Every family met the 1.0 ns clock after the flow's own repair, with at least
+62.8 ps at SS in sign-off (runs fast-w1 and rel11-f, below), so no family needed a Vt
swap, a sizing step, a change of the SRAM clock lead, a pin-flop move or an
RTL change. The grade uses the flow's settings of the base unchanged except
for the period and the SRAM power. Its SLVT share is 3.17% of 60,601 cells,
against a limit of 25%.

The worst paths at sign-off in runs fast-w1 and rel11-f, which gave the same
layout and the same figures, are listed below.

====== ============================================= ====================== ========
Check  Start point                                   End point              Slack
====== ============================================= ====================== ========
setup  ``u_table.active_tail``                       ``u_park.free_count``  +62.8 ps
SS     ``u_batch_input.ag2_base``                    ``u_address_lane.va``  +65.6 ps
       ``u_address_lane.sum``                        ``u_address_lane.va``  +65.7 ps
       ``u_table.active_tail``                       ``u_park.sram_count``  +68.7 ps
hold   ``u_park.write_record[5]``                    parked SRAM 1,         +8.7 ps
FF                                                   data input
       ``u_queue.g_store[0].vpn_q[22]``              ``g_store[1].vpn_q``   +10.6 ps
====== ============================================= ====================== ========

4 Bench-driven checks
=====================

Up to release 1.1 the testbench stopped at any clk period other than
1.111 ns, and its traces were written for that period, so no bench-driven
check could run on the grade (run rel11-f, section 8). The testbench now knows the clocks of each trace set and
replays the grade's own set, ``tests/cases_fast``: the twelve B runs written
by the reference model for a 1.0 ns clk and the 5.0 ns reg_clk, with the
reg_clk edges 2.25 ns after a clk edge, a quarter period off both clk edges
(*MALUKU-VTLB test plan*, sections 2.1 and 10.5). It still stops on a clk
period more than 1% off the set's::

    testbench: clk period 1.111000 ns is not the 1.000 ns of trace set cases_fast within 1%

In run fast-p2 the bench passed all twelve runs at 1.0 ns, with 4.0
translations per cycle and a hit latency of 8 cycles, coverage was 100% of
lines and branches, and the mutants were caught 30 of 30 and 18 of 20
(control), the same two control mutants surviving as on the 900 MHz levels.
The gate runs passed 24 of 24 items, power was 77.7 mW on the workload's
activity, and the static drop was 2.64%, within 3%. ``make netlist-runs``
now runs the grade's own traces at 1.0 ns on its routed netlist, as an own
tool beside sign-off's gate runs.

5 Static drop at the grade's SRAM power
=======================================

Sign-off now measures the drop with the workload's activity and the SRAM
power of the specification (3.34 and 5.56 mW). The grid is the one of the
900 MHz levels; no change was needed.

=================================== ========= ========== ==========
Run                                 Power     VDD drop   VSS drop
=================================== ========= ========== ==========
rel12-a, base at 900 MHz            69.8 mW   1.18%      2.38%
rel12-f, grade at 1.0 GHz           77.7 mW   1.31%      2.64%
=================================== ========= ========== ==========

The estimate of release 1.1 (``make ir-estimate``, default activity, VSS
1.83% at the grade's SRAM power) read low; its projection from the B
stepping's sign-off, about 2.66%, came within 0.02 points of the measured
figure.

6 Hold into the SRAMs
=====================

The SRAMs have a typical view only. In release 1.1 the grade's worst hold
path at FF, +8.7 ps, ended on a data input of parked-store SRAM 1. The flow
now repairs the ends on SRAM input pins to their own margin of 40 ps on
global routes, for a floor of 20 ps at FF (*MALUKU-VTLB specification*,
section 11.3). On the grade that pass added 95 buffers (65 after the tree,
30 on global routes), on the base 235. Up to 14 ps of the margin went
between global and detailed routes on the base, 7 ps on the grade. ``make hold-split`` on the routed layouts (own extraction) and
on sign-off's FF parasitics gave:

=============== ============ ============ ============ ============
Layout          SRAM, own    other, own   SRAM,        other,
                extraction   extraction   sign-off     sign-off
=============== ============ ============ ============ ============
base, rel12-a   +25.9 ps     +9.6 ps      +24.3 ps     +9.3 ps
B, rel12-b      +25.9 ps     +9.6 ps      +24.3 ps     +9.3 ps
grade, rel12-f  +32.8 ps     +9.9 ps      +29.8 ps     +10.2 ps
=============== ============ ============ ============ ============

``func`` and ``shift`` gave the same figures on each layout.

7 Release run
=============

Run rel12-f, the grade's whole sign-off in ``make signoff`` on a clean
checkout of commit 77cbd3e, ended as listed below.

.. code-block:: text

   figures: bench_cycles=3391 bench_hit_translations_per_cycle=4 bench_hit_latency_cycles=8
            synth_cells=52729 cell_area_um2=9629.3 power_mw=77.652 period_ns=1
            setup_slack_ns=0.064792 hold_slack_ns=0.010234 ...
   SIGNOFF PASS maluku_vtlb_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup slack was +64.8 ps, +200.4 ps and +257.4 ps at SS, TT and FF, and
hold slack +29.0, +17.1 and +10.2 ps, in both modes. The own checks passed on the routed netlist (*MALUKU-VTLB
netlist checks record*, section 6), and its proof against the patched RTL
ended EQUIVALENT. Run again with ``--release`` on the same layout, where the
lock and the run record are compared too:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS maluku_vtlb_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

8 Release 1.1 run
=================

Run rel11-f, the grade's whole sign-off in ``make signoff`` on a clean
checkout of commit 21e0113, ended SIGNOFF OPEN with 20 checks passed; bench,
coverage, mutants, gatesim, power, ir and goals failed because the
testbench stopped at 1.0 ns. Setup slack was +62.8 ps at SS, +200.5 ps at TT
and +258.4 ps at FF, and hold slack +26.6, +16.9 and +8.7 ps. In its place
``make netlist-runs`` ran the twelve B runs at 1.111 ns on the routed
netlist, and ``make ir-estimate`` estimated the drop at the grade's SRAM
power:

=================================== ========= ========== ==========
SRAM power                          Power     VDD drop   VSS drop
=================================== ========= ========== ==========
900 MHz (3.0 and 5.0 mW)            91.2 mW   1.17%      1.64%
1.0 GHz (3.34 and 5.56 mW)          101.0 mW  1.30%      1.83%
=================================== ========= ========== ==========

9 Open items
============

- The grade's register crossing is met at one phase only: at an exact 5:1
  clock ratio every reg_clk edge falls 250 ps after a clk edge, where the
  900 MHz traces meet two phases. The core_reset and reg_reset runs have no
  self-check of which handshake phase their resets hit at 1.0 GHz.
- The residency rule after a drain is conservative: a fill answered late in
  the drain but written after the scan is counted as cleared, since the
  ports do not show when a fill is written.
- Hold at FF elsewhere than the SRAMs stays thin: +9.3 ps on the 900 MHz levels and +10.2 ps on the grade, into scan inputs.
- The SRAM hold floor rests on the SRAMs' typical view; their real hold
  time at FF is not known.

10 Release 1.3
==============

The grade was rebuilt with the spare cells of every layout, 570 cells in 29
clusters (1.02 % of its placed cells, 64.8 um2), and signed off in run
rel13-f (*MALUKU-VTLB sign-off run record*, section 8): SIGNOFF PASS with 28
checks passed, setup at SS +40.1 ps (release 1.2: +64.8 ps), hold at FF
+8.8 ps (+10.2 ps), SRAM hold at FF +24.9 ps on sign-off's parasitics, drop
VDD 1.31 % and VSS 2.64 %, 77.6 mW, SLVT 2.55 %. Its worst setup path is now
the miss-group event into event counter 2 of the register file; the loss
against release 1.2 was not traced. The bench, coverage and mutants ran on
the grade's traces at 1.0 ns as before.
