.. ===========================================================================
.. loop_restructuring.rst: the MMT loop, matched one cycle early
.. ===========================================================================

================================
MALUKU-VTLB loop restructuring
================================

This page is a draft written before the MMT RTL. The account of the loop as
built, and every figure marked as still to be measured, are filled in from the
RTL and from trial placement.

1 The loop
==========

Each cycle the MMT loop takes the group at the head of the miss queue and
decides what becomes of it. It matches the group's ctx and vpn against every
entry that is not free, appends to the matching entry or allocates a free one
with two parked slots, updates the entry state, the free maps and the
free-slot count, and picks the oldest ready entry for the replay engine. The
decision of one cycle is an input to the next, because the entry allocated in
one cycle must be found by the next group on that page. A register cannot
simply be added inside the loop for that reason.

The plan estimated the loop at about 950 ps at 16 entries and 1,010 ps at 24,
when it matched up to four groups a cycle. The cycle leaves about 1,026 ps
after uncertainty and on-chip variation. The time goes mostly to the 35-bit
compare of the group against every entry and the reduction of the results,
before the append or allocate decision can start.

2 Restructuring
===============

The compare is moved one cycle earlier, against the registered table. In
cycle n - 1 the group that will be at the head in cycle n is compared with the
ctx and vpn of every entry, and the match vector is registered. Keys change
only on allocation and on free, so in cycle n three corrections remain, each
a bypass of one entry:

- The entry allocated in cycle n - 1 was not in the early compare. The group
  is compared with that one entry's key, and the result is merged into the
  vector.
- An entry freed at the end of cycle n - 1 is masked out by its registered
  state. An entry that the replay engine would free in cycle n is kept when
  the group appends to it, and the engine goes on to the appended record.
- The fill of cycle n makes its entry ready in that cycle. Its state is taken
  from the fill rather than from the register, both for the append and for the
  oldest-ready pick.

Stale marks and the other state bits are read from the registers in cycle n.
The early compare is on keys only, so it needs no bypass for them.

The group that will be at the head in cycle n depends on whether the head is
taken in cycle n - 1, which is known late in that cycle. The head and the group
behind it are therefore both compared early, and the pop of cycle n - 1 selects
between the two vectors. This doubles the compare logic but keeps it out of the
loop. Whether the RTL keeps this form is still to be decided.

3 Port behaviour
================

The restructured loop takes the same decision in the same cycle as the loop of
the plan, because the early match differs from a match in cycle n only by the
allocation, free and fill that the bypasses apply. The reference model keeps
the loop in its plain form. Every bench run compares every port in every cycle
with the model, and the Murphi model of the loop checks the bypass rules cycle
by cycle.

4 Figures
=========

The figures below decide the restructuring. Those not measured yet are marked.

======================================= ================== ======================
Figure                                  Plan estimate      Measured
======================================= ================== ======================
loop delay, 16 entries, plain loop      about 950 ps       still to be measured
                                        (four groups)
loop delay, chosen count, restructured                     still to be measured
worst setup slack on loop paths, SS                        still to be measured
``MISS_ENTRIES``                        12 to 24           still to be set
cells of ``miss_table``                 about 7,000 at 16  still to be measured
======================================= ================== ======================
