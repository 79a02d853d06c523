.. ===========================================================================
.. loop_restructuring.rst: the MMT loop, matched one cycle early
.. ===========================================================================

==============================
MALUKU-VTLB loop restructuring
==============================

1 The loop
==========

Each cycle the MMT loop takes the group in the head register of the miss
queue, matches its ctx and vpn against every entry that is not free, and
appends it to the matching entry, gives it a new entry, or holds it. An
allocation takes two parked slots, one for the record and one kept empty as
the entry's tail, and an append writes into the tail and takes one slot as
the new tail. The free maps and counts are updated, and the oldest ready
entry is picked for the replay engine, which frees its entry only in a cycle
with no append to it. The entry allocated in one cycle must be found by the
next group on that page, so no register can simply be placed inside the
loop.

The first estimate put the loop at about 950 ps at 16 entries, when it still
matched up to four groups a cycle, against about 1,026 ps left after
uncertainty and on-chip variation. Most of it went to the 35-bit compare with
every entry and the OR trees that reduce it.

2 Restructuring
===============

The compare is taken out of the loop cycle. In every cycle the group that
would enter the head register at the next edge (the oldest queued group, or
the lowest group pushed in the cycle when the queue is empty) is compared
with the ctx and vpn of every entry, and the match vector is registered as
``head_match_early``. When the head is held, the match that the loop used in
that cycle is registered instead, so the vector stays valid for as long as
the group waits.

In the loop cycle two corrections remain, both from registers. The entry
allocated in the previous cycle (``allocated_last``) got its key after the
early compare, so ``same_page_as_last``, the registered compare of the new
head with the previous head, stands for its match. Entries freed since are
masked by ``busy``, a flop of each entry that repeats ``state != FREE``.
Fills and stale marks change no key and need no correction. The stale flag
of the matching entry is read from its register and decides between append
and hold.

The replay engine's append test (``active_append``) reads the match bit of
its own entry, and the active entry's tail is kept in a register of its own
(``active_tail``) that follows every append to that entry. The engine's free
therefore does not wait for the loop's OR trees. The park store forms its
counts for every number of slots taken and both outcomes of the record
release, and the replay buffer for both values of ``rep_ready``, and the late
decisions select one. In the B stepping the allocate test also compares the
registered free count with PARK_RESERVE, another register.

The loop writes at most one parked record a cycle, one cycle after its
decision and from a register. The write owns its SRAM for that cycle, so the
loop never waits for a port, and a replay read of the same SRAM waits a
cycle. The reference model has the same write register.

3 Port behaviour
================

The reference model (``MissHandlerModel``) keeps the loop in its plain form,
with the head matched against the entries that are not free at the start of
the cycle. The restructured loop gives the same match vector in every cycle,
for the reasons below.

* An entry's key is written only when the entry is allocated. Only the head
  allocates, at most one entry a cycle, and a held head allocates nothing.
* For every entry but the one allocated in the previous cycle, the key has
  not changed since the early compare, and ``busy`` equals the plain test of
  the state.
* The entry allocated in the previous cycle holds the previous head's key, so
  ``same_page_as_last`` is its compare.

Append, allocate, hold, the engine's free and the slot counts are the same
functions of that match vector and of the same registered flags and counts as
in the model, so every port follows the model cycle for cycle. The RTL
asserts that at most one entry matches. The testbench compares every output
of both clock domains with the model in every cycle from the third after
reset, and it passed in both whole sign-off runs (*MALUKU-VTLB sign-off run
record*, sections 1 and 2). The Murphi loop model checks the plain loop and
leaves the restructured form to the testbench.

4 Figures
=========

The worst loop path of each layout is listed below, as the router and the
sign-off timer read it. Timing is at the SS corner with the 5 % OCV derates
of the constraints and 35 ps of setup uncertainty, on extracted wires once
routed. Depth counts the cells between the flops, and names starting with
``u_park``, ``u_table`` or ``u_replay`` lie inside ``u_miss_handler``.

================== ======= ============================ ============================ ========= ========= =====
Layout             Entries Start                        End                          Router    Sign-off  Depth
================== ======= ============================ ============================ ========= ========= =====
placed, ideal      16      ``u_park.free_map[1][228]``  ``u_table.active_tail[5]``   +100.0 ps           19
clocks
routed, first grid 12      ``u_replay.engine_entry[1]`` ``u_park.sram_count[1][8]``  +120.1 ps +127.9 ps 22
routed, eight-row  12      ``u_replay.engine_entry[0]`` ``u_park.sram_count[1][8]``  +50.9 ps  +63.4 ps  21
grid stacks
B stepping ECO on  12      ``u_replay.engine_entry[1]`` ``u_park.sram_count[1][8]``  +119.6 ps +127.7 ps 22
the first grid
================== ======= ============================ ============================ ========= ========= =====

The placed row is from *MALUKU-VTLB placement run record*, section 3. The
first grid is build ``build/maluku_vtlb/finish`` (*MALUKU-VTLB route run
record*, section 3, and sign-off run full1), the eight-row grid stacks are
build ``build/pdnfix/maluku_vtlb/finish`` (sign-off run full2, *MALUKU-VTLB
sign-off run record*, sections 1 and 2), and the B stepping is build
``build/maluku_vtlb_b/final`` (its sign-off slack run of *MALUKU-VTLB B
stepping ECO record*, section 7). The figures are taken from the SS setup
reports of these builds and runs. At 12 entries the loop's worst path runs
from the engine's entry register through its free decision and the tail
release into a slot count. On the first grid it is the worst path of the
block. On the eight-row layout two address-lane paths come first, the worst
at +40.8 ps (router) and +60.1 ps (sign-off), and in the B stepping the
register read paths come first at +104.3 ps (router).
