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

The locked testbench stops at any clk period other than 1.111 ns within 1%:

    testbench: clk period 1.000000 ns is not 1.111 ns within 1%

Its traces also interleave the clk and reg_clk edges at that period, so they
could not be replayed at 1.0 ns even without that test. Sign-off applies the
period of the design description (1.0 ns) to every bench run, so on the grade
the checks bench, coverage, mutants, gatesim, power, ir and the goals on the
bench's figures fail in run fast-w1, and they stand in ``tb/pending``. The
grade's RTL is the B stepping's (the same patched files), whose bench,
coverage and mutant checks pass. Two own runs stand in for the rest:

- ``make netlist-runs`` runs the twelve B runs on the grade's routed
  netlist at 1.111 ns, from an unknown state. In the work tree all twelve
  passed from an unknown state and from a random start (24 runs).
- ``make fast-ir-estimate`` estimates the static drop at the grade's SRAM
  power (section 5).

Given the routed base netlist, which has no PARK_RESERVE register, the
netlist runs fail the ``reserve`` run with::

    FAIL  unknown +test=reserve +stepping=b
    reg cycle 139: reg_rdata expected 20 actual 0

5 Static drop at the grade's SRAM power
=======================================

The estimate feeds the grid at the bumps with the cells at default activity
at TT and the SRAMs at their given power, on the grade's placed layout. The
SRAM power of both clocks was applied to the same layout, as listed below.

=================================== ========= ========== ==========
SRAM power                          Power     VDD drop   VSS drop
=================================== ========= ========== ==========
900 MHz (3.0 and 5.0 mW)            91.2 mW   1.17%      1.64%
1.0 GHz (3.34 and 5.56 mW)          101.0 mW  1.30%      1.83%
=================================== ========= ========== ==========

The estimate reads low against sign-off, which found 2.38% on VSS for the B
stepping at 900 MHz with the workload's activity. Scaled by the estimate's
ratio (1.83 / 1.64), that becomes about 2.66% at 1.0 GHz, within the limit of
3%. This is a projection, not a sign-off figure.

6 Release run
=============

Run rel11-f, the grade's whole sign-off in ``make signoff`` on a clean
checkout of commit 21e0113, ended as listed below.

.. code-block:: text

   SIGNOFF OPEN maluku_vtlb_fast (not signed off): 20 passed; open: bench, coverage, mutants, gatesim, power, ir, goals;
     not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup slack was +62.8 ps at SS, +200.5 ps at TT and +258.4 ps at FF, and hold
slack +26.6, +16.9 and +8.7 ps, in both modes. DRC found no marker, LVS, the
grid, routing, clocks, electrical, sdc, crossings, rtl and equiv passed. The
own checks passed on the routed netlist (*MALUKU-VTLB netlist checks record*,
section 5), its proof against the patched RTL ended EQUIVALENT, and the
twelve B runs passed on it at 1.111 ns.

7 Open items
============

- The grade is not signed off. Its bench-driven checks cannot run while the
  locked testbench accepts only a 1.111 ns clock; a testbench and traces at
  1.0 ns would let them run.
- The static drop at the grade's power is an estimate and a projection
  (section 5), not a sign-off figure.
- Hold at FF is +8.7 ps on the grade, into parked-store SRAM 1, whose view
  is typical only.
- The grade's netlist runs start from an unknown state; the random start
  was run in the work tree only.
