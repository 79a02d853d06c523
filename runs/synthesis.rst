.. ===========================================================================
.. synthesis.rst: synthesis runs, figures and equivalence
.. ===========================================================================

==============
Synthesis runs
==============

1 Setup
=======

The block is mapped flat at the SS corner of ASAP7 (0.63 V, 100 C) against
the func constraints, with LVT, RVT and SLVT cells mixed. Registers keep
their RTL names and polarity. Flops without a scan twin are barred, so that
every flop can be swapped for a scan flop after the floorplan, and the 255
instantiated clock gates are kept. The netlist is read from a copy of the RTL
taken when synthesis starts, and the equivalence reference is written from
the same copy.

Slack in this record is the synthesis estimate of the layout, with ideal
clocks and the buffering that placement will add. The ideal-clock figures
beside it leave the large nets unbuffered and are therefore pessimistic. The
SRAM views have a typical corner only, so every path into or out of a macro
is an estimate.

2 Runs
======

The runs so far are listed below. Run syn-1 and syn-2 read the same RTL,
which was still being edited in the work tree, and syn-3 reads the RTL of
commit a079015 with its work-tree edits. Cell counts here include the ten
macros, and a commit followed by + in the table of runs marks a work tree
with uncommitted edits.

====== ================================ ======== ======= ========= ==========
Run    Change                           Cells    Flops   Area um2  Slack ps
====== ================================ ======== ======= ========= ==========
syn-1  first complete RTL               55,360   13,064  12,341.5  -1,771
syn-2  priority loops built as trees    50,436   13,064  12,009.2  +11
syn-3  RTL of a079015 with edits         54,131   13,200  12,316.3  +5
syn-4  MISS_ENTRIES 12 (165a33e)        52,234   12,742  12,017.4  +7
====== ================================ ======== ======= ========= ==========

Run syn-4 sets the miss-merge table to 12 entries, the count nearest 50,000
placed cells within the range of 12 to 24 that the requirements allow. Its
miss handler has 15,046 cells (table 3,322, against 4,507 at 16 entries), and
SLVT cells are 1.6 % of the total. Its ideal-clock worst slack, with the wide
nets unbuffered, is -74 ps, and the estimate with buffering gives +7 ps.

3 First miss: the free-slot search
==================================

The first synthesis missed the core clock by 1.77 ns. Its worst path ran from
the parked store's fill count (``u_miss_handler.u_park.sram_count``) through
the search for the lowest free row to the free map
(``u_miss_handler.u_park.free_map``). The search was written as a loop over
256 bits in which the last match wins. Synthesis kept that form and mapped it
to a chain of about 90 AND-OR cells, one behind the other, so the path
arrived at 2,820 ps against a required time of 1,049 ps.

Synthesis was then set to rebuild hand-written priority loops, chains and
searches as trees. On the same RTL the block met the clock with 11 ps to
spare. The parked store has since been rewritten with a parallel prefix
search, and the setting is kept because it still gains on the current RTL.

The figures before and after, on the RTL of each comparison, are these.

=========================== =============== ================ =============
Figure                      syn-1           syn-2            syn-3, as
                                                             written
=========================== =============== ================ =============
Slack by estimate           -1,771 ps       +11 ps           +5 ps
Ideal-clock WNS             not recorded    not recorded     -60 ps
Ideal-clock TNS             not recorded    not recorded     -1,092 ps
Cells                       55,360          50,436           54,131
=========================== =============== ================ =============

Without the rebuild, the current RTL reaches the same +5 ps by estimate but
-95 ps and -2,372 ps with ideal clocks, with 114 cells more.

4 Current netlist
=================

4.1 Cells by unit
-----------------

The standard cells of syn-3 are counted below by the unit that holds them.
The 9,283 cells of the top level are logic that synthesis moved across unit
borders, mostly decoders and enables. The five parts of the miss handler are
counted in its own row as well.

============================== ======== ======= =========
Unit                           Cells    Flops   Area um2
============================== ======== ======= =========
``u_miss_handler``             16,612   5,763   2,958.2
``u_miss_handler.u_queue``     6,273    2,886   1,270.9
``u_miss_handler.u_table``     4,507    1,747   845.1
``u_miss_handler.u_park``      3,486    611     482.9
``u_miss_handler.u_replay``    1,357    296     205.2
``u_miss_handler.u_walk``      989      223     154.1
top level                      9,283    0       822.9
``u_batch_tracker``            8,203    2,616   1,398.0
``address_lane`` (4)           4,934    584     692.3
``u_tlb_replacement``          4,773    512     508.8
``u_register_file``            2,285    411     325.3
``u_batch_input``              1,713    397     266.9
``u_bank_crossbar``            1,702    588     285.8
``u_l2_output``                1,421    451     233.8
``u_stream_table``             1,324    1,216   366.7
``tlb_bank`` (4)               863      288     153.9
``u_line_merge``               724      260     125.4
``u_register_port``            198      88      37.0
``u_tlb_clear``                82       22      12.3
reset synchronizers (2)        4        4       1.2
total                          54,121   13,200  8,188.5
============================== ======== ======= =========

The ten SRAM macros bring the area to 12,316.3 um2.

4.2 Threshold voltages
----------------------

The share of each threshold voltage among the standard cells is given below.
SLVT stays far under the specification's limit of 25% of cells.

======== ======== =========
Flavour  Cells    Share
======== ======== =========
LVT      2,207    4.1%
RVT      51,016   94.3%
SLVT     898      1.7%
======== ======== =========

4.3 Worst paths
---------------

The latest paths by the estimate all lie in the miss handler.

=============================================== ============================================== =========
Start                                           End                                            Slack ps
=============================================== ============================================== =========
``u_miss_handler.u_replay.engine_entry[2]``     ``u_miss_handler.u_park.sram_count[0][8]``     +5.2
``u_miss_handler.u_park.sram_count[0][1]``      ``u_miss_handler.u_park.free_map[1][255]``     +9.4
``u_miss_handler.u_park.sram_count[0][1]``      ``u_miss_handler.u_park.sram_count[1][1]``     +10.2
``u_miss_handler.u_table.allocated_last[8]``    ``u_miss_handler.u_walk.count[4]``             +13.7
=============================================== ============================================== =========

The tightest port path runs from ``mmu_rsp_valid`` into the walk port's
response registers, with 305 ps to spare.

5 Equivalence
=============

Each netlist is compared against the RTL with both clocks listed and the
checks for glitches and crossings left to sign-off. Only a proof counts as a
pass.

============================== ============ ======== =============================
Netlist                        Result       Time     Note
============================== ============ ======== =============================
syn-3 synthesized              equivalent   30 s
syn-3 placed (CI)              equivalent   66 s     ``scan_en`` held low,
                                                     ``scan_out`` not compared
============================== ============ ======== =============================

Two earlier attempts ended without an answer. The first compared a netlist
with a reference written after the RTL had been edited during the run, and
it is why synthesis now reads a copy of the RTL. The second compared the
placed netlist without the synthesis stages as guidance and stopped after 14
minutes. With them it is proved in about a minute.

6 Open and unchecked
====================

* Synthesis leaves 373 nets over the slew limit and 24 over the capacitance
  limit, all of them wide enables and selects whose buffering is left to
  placement. They are checked again only after repair.
* Hold is not timed at synthesis, and SRAM paths rest on typical-only views.
* The netlist holds 54,131 cells against the plan's estimate of 45,300. At
  global placement the block has 57,749 cells with taps and repair buffers,
  so the count of miss-table entries may need to move toward the low end of
  its range once the loop is closed.
