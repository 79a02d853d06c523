.. ===========================================================================
.. integration.rst: notes for placing MALUKU-VTLB on the chip
.. ===========================================================================

=============================
MALUKU-VTLB integration notes
=============================

1 Abutment and pin order
========================

The block is placed with its south edge against the front end's crossbar stop,
which it abuts. All wide ports are on that edge. The register port, the clocks,
the resets and scan are on the west edge. The north and east neighbours
exchange no data with the block, and those edges carry no pins. Signals use
M1 to M7, and M8 and M9 carry power only.

The south edge order, west to east, is the order of the crossbar stop's port
list. It is listed below, 442 pins in all. The pins inside each group follow
the same port list, valid and ready first and then the other pins from bit 0
upward. Every pin is listed in order with its edge in ``flow/pin_order.txt``,
and the LEF view of each revision gives its position.

==== =============== =================================================== =====
Pos. Group           Pins                                                Count
==== =============== =================================================== =====
1    batch input     ``bat_valid``, ``bat_ready``, ``bat_data[127:0]``   130
2    release         ``rel_valid``, ``rel_ready``, ``rel_data[15:0]``    18
3    L2 lane 0       ``l2_req_valid[0]``, ``l2_req_ready[0]``,           50
                     ``l2_req_data[47:0]``
4    L2 lane 1       ``l2_req_valid[1]``, ``l2_req_ready[1]``,           50
                     ``l2_req_data[95:48]``
5    L2 lane 2       ``l2_req_valid[2]``, ``l2_req_ready[2]``,           50
                     ``l2_req_data[143:96]``
6    L2 lane 3       ``l2_req_valid[3]``, ``l2_req_ready[3]``,           50
                     ``l2_req_data[191:144]``
7    walk request    ``mmu_req_valid``, ``mmu_req_ready``,               42
                     ``mmu_req_data[39:0]``
8    walk response   ``mmu_rsp_valid``, ``mmu_rsp_ready``,               42
                     ``mmu_rsp_data[39:0]``
9    invalidate      ``mmu_inv_valid``, ``mmu_inv_ready``,               10
                     ``mmu_inv_ctx[6:0]``, ``mmu_inv_done``
==== =============== =================================================== =====

The south pins alternate between M5 and M7 at a mean pitch of 0.426 um, and
the 120 west pins alternate between M4 and M6 at 0.754 um, below the macro
band (*MALUKU-VTLB floorplan run record*, section 4).
Every port is registered next to its pin, so the crossbar stop sees a flop
behind each pin. The port budgets are those of *MALUKU-VTLB interface*,
section 1.

2 Clocks and resets
===================

``clk`` runs at 900 MHz and ``reg_clk`` at 200 MHz, asynchronous to each
other. Both run at 100 MHz in scan shift. ``clk`` is half of the 1.8 GHz
fabric clock, which does not enter the block. The chip delivers ``clk`` itself
to the pin, and the crossbar stop's side of the south ports must be clocked by
``clk`` or by the fabric clock phase that is aligned with its rising edge,
because the port budgets assume one clock on both sides. The SRAM clock pins
are on the ``clk`` tree. Insertion delay and skew at the port registers are
not measured yet.

``rst_n`` and ``reg_rst_n`` are asynchronous, active low, and synchronized
inside the block by two flops in their own domain. Each must be held low for
at least two cycles of its own clock, with its clock running. A core reset
loses every batch in flight, and those batches are never released, so the
batch source and the crossbar stop must drop them too. After a core reset
every stream descriptor is disabled, and software writes the descriptors
again. The block takes no batch, walk response or invalidate until the
128-cycle TLB clear after the reset has ended. A register reset affects only
the register port. What each reset does at the ports is given in
*MALUKU-VTLB interface*, section 7.

3 The MMU
=========

The MMU exchanges walks with the block over the walk request and response
ports and sends invalidates by context. It must:

- Answer every walk it has taken exactly once, also while an invalidate is
  pending, because ``mmu_inv_done`` waits for those walks.
- Drop this block's outstanding walks on the same reset as ``rst_n``. A late
  response could otherwise name an entry that has been given to a new page.
- Answer a walk taken after the cycle in which an invalidate was accepted from
  its page table as it stands after that invalidate. A walk taken in the
  accept cycle or before may be answered from the table before or after it,
  because the block then uses it only for requests from before the
  invalidate and does not install it.
- Hold ``mmu_rsp_valid`` and ``mmu_rsp_data`` until the response is taken,
  and ``mmu_inv_valid`` and ``mmu_inv_ctx`` until the invalidate is taken.

Responses may return in any order. Each carries the ``id`` of its walk. A
status of 0 is a translation, and any other value is a fault code. Bit 0 of
perm is read permission, and the block reads no other bit. The MMU may hold
back new walks until ``mmu_inv_done`` pulses. Only one invalidate is
accepted at a time, and ``mmu_inv_ready`` is low until its done.

4 Register host
===============

The host drives the register port on ``reg_clk`` with a 2.0 ns budget. It
raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` steady,
waits for ``reg_ack``, lowers ``reg_req``, and waits for ``reg_ack`` to fall
before the next access. Accesses wait without error during a core reset and
the TLB clear after it. A descriptor is written as its four words in address
order, with no other descriptor write between them, and the last word
commits the whole descriptor. A counter is cleared by writing it. The map is
in *MALUKU-VTLB interface*, section 5.

5 Scan
======

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``. Chains 0
to 14 hold the ``clk`` flops and are balanced within 5% of each other, with
843 or 844 flops each on the placed 12-entry netlist. Chain 15 holds the 90
``reg_clk`` flops (*MALUKU-VTLB netlist checks record*, section 2).
``scan_en`` is high in shift and must be held low in functional operation. It
is also the test enable of every clock gate, so gated clocks run during
shift. Both clocks shift at 100 MHz, and every scan port has a 3.0 ns
budget. Resets are synchronous and are scanned as data.

6 Power
=======

The block has one supply pair, VDD and VSS, fed from the chip's bumps through
its own M9 and M8 straps. Each rail has its own bump grid at a 40 um pitch,
with the VSS grid offset by 20 um from the VDD grid, and each bump has a
16 um pad. The chip's bump map must put bumps of each rail on these grids over
the block. The offset of the grids from the block's origin is set with the
chip's bump map. The static IR drop inside the block is held within 3% of
the supply per rail, measured from the bump pads, and the drop in the bumps
and package is the chip's.

The ten macros draw 34 mW together, 3 mW per ``fakeram7_128x64`` and 5 mW per
``fakeram_256x64``, in a band along the north edge. With the cells at default
switching activity the block was estimated at 93.5 mW at TT. With the VDD
bump grid starting at (20, 20) um of the die and the VSS grid at (40, 40) um,
that gives an estimated drop of 1.70% on VDD and 2.05% on VSS
(*MALUKU-VTLB floorplan run record*, section 5). The power of the whole block on the sustained workload
is not measured yet.

7 Hand-off views
================

Each revision, ``maluku_vtlb`` and the B stepping ``maluku_vtlb_b``, is
handed over with the views listed below, built from its routed database.
None of them has a run record yet.

=============== =================================================================
View            Contents
=============== =================================================================
GDS             the merged layout
LEF             outline, pins and obstructions
Liberty         timing at the slow and fast corners
netlist         the final Verilog netlist
SPEF            parasitics extracted from the final layout
SDC             constraints of the modes ``func`` and ``shift``
pin order       section 1 of this document
loop account    *MALUKU-VTLB loop restructuring*
=============== =================================================================

Arcs of the Liberty views that pass through the SRAMs rest on the kit's
typical-only SRAM timing, so they are estimates at both corners.
