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

The first estimate put the loop at about 950 ps at 16 entries against about
1,026 ps left after uncertainty and on-chip variation, most of it in the
35-bit compare with every entry and the OR trees that reduce it.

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
reset, and it passed in every whole sign-off run (*MALUKU-VTLB sign-off run
record*). The Murphi loop model checks the plain loop and
leaves the restructured form to the testbench.

4 Figures
=========

At 12 entries the loop's worst path runs from the replay engine's entry
register through its free decision and the tail release into a slot count
or the active tail. In the closure layout (t7, *MALUKU-VTLB closure run
record*) the router reads the worst loop endpoint,
``u_park.free_count[9]``, at +77.3 ps at SS on extracted wires, with the
5 % OCV derates and 35 ps of setup uncertainty. The loop is therefore not
the block's worst path, which is an event counter's carry at +42.1 ps
(router) and +48.2 ps (sign-off run close1). On the placed 16-entry netlist
with ideal clocks the loop had +100.0 ps at a depth of 19 cells
(*MALUKU-VTLB placement run record*, section 3).
