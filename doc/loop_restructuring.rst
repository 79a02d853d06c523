.. ===========================================================================
.. loop_restructuring.rst: the MMT loop, matched one cycle early
.. ===========================================================================

==============================
MALUKU-VTLB loop restructuring
==============================

1 The loop
==========

Each cycle the MMT loop takes the group in the head register of the miss
queue and decides what becomes of it. The group's ctx and vpn are matched
against every entry that is not free. The group is then appended to the
matching entry, given a new entry with two parked slots, or held. Entry
state, the free maps and the free-slot count are updated, and the oldest
ready entry is picked for the replay engine. The engine's decision to free its
entry depends on whether the group appends to that entry in the same cycle.
The entry allocated in one cycle must be found by the next group on that page,
so the decision of one cycle is an input to the next and a register cannot
simply be placed inside the loop.

The first estimate put the loop at about 950 ps at 16 entries, when it matched
up to four groups a cycle, against about 1,026 ps left after uncertainty and
on-chip variation. Most of that time went to the 35-bit compare of the group
with every entry and the OR trees that reduce the results, before the append
or allocate decision could start.

2 Restructuring
===============

The compare is taken out of the loop cycle. In every cycle the group about to
enter the head register (the oldest queued group, or the lowest group pushed
in the cycle when the queue is empty) is compared with the ctx and vpn of
every entry of the registered table, and the match vector is registered. When
the head is held, the corrected match of the cycle is registered instead, so
the vector stays valid for as long as the group waits.

In the loop cycle only two corrections remain, and both come from registers:

- The entry allocated in the previous cycle was not in the table when the
  early compare was made. A registered compare of the new head with the
  previous head decides whether it matches.
- Entries freed since the early compare are masked by a registered busy bit,
  which repeats ``state != FREE`` for the loop.

Fills and stale marks change no entry's key, so they do not change which
entry matches and need no bypass. The stale flag of the matching entry is read
from its register and decides between append and hold.

The replay engine's append test reads the same registered match bits, and
the active entry's tail is kept in a register of its own that follows every
append to that entry. The free decision of the engine therefore does not wait
for the loop's OR trees. The free-slot counts and the replay buffer are formed
for every outcome of the loop and of ``rep_ready``, and a late select picks
one when these settle.

The loop writes at most one parked record a cycle. The write is made one cycle
after the decision, from a register, and it always wins its SRAM. The loop
never waits for an SRAM port, and a replay read of the same SRAM waits a
cycle.

3 Port behaviour
================

Port behaviour is unchanged, cycle for cycle. The reference model defines it,
with the loop in its plain form (the head matched against the table of the
same cycle), and the testbench compares every port of both clock domains in
every cycle of every run. The Murphi loop model checks the plain loop and
leaves the restructured form to the testbench.

4 Figures
=========

The figures below were taken at 16 entries, where the loop was first closed,
from *MALUKU-VTLB placement run record*, section 3. Timing used the SS corner,
ideal clocks, the 5 % OCV derates of the constraints and 35 ps of setup
uncertainty. Depth counts the cells between the flops. Names starting with
``u_park`` or ``u_table`` lie inside ``u_miss_handler``, and the last row is
the early compare.

================================= ============================ ========= =====
Start                             End                          Slack     Depth
================================= ============================ ========= =====
``u_park.free_map[1][228]``       ``u_table.active_tail[5]``   +100.0 ps 19
``u_table.active_tail[6]``        ``u_park.sram_count[0][8]``  +100.6 ps 20
``u_park.free_map[1][70]``        ``u_table.active_tail[1]``   +115.2 ps 18
``u_bank_crossbar.rs_miss[1]``    ``u_table.head_match_early`` +118.7 ps 18
================================= ============================ ========= =====

The worst placed slack of the whole block, +100.0 ps, lies on these loop
paths, so the loop closes at 16 entries with about 9 % of the period to
spare. The count then went to 12 by the size rule of *MALUKU-VTLB
specification*, section 12, which shrinks ``u_table`` from 4,507 to 3,322 cells. The
synthesis estimate of the worst path was +5 ps at 16 entries (*Synthesis
runs*, section 4.3) and +7 ps at 12 entries, where it runs from
``u_table.head_match_early`` through the allocation to the walk port's count.

Slack after the clock tree and routing, at either count, and placed slack at
12 entries are not yet measured. That the loop keeps its margin at 12 entries
is an estimate, resting on the smaller table and on the margin measured at 16.
