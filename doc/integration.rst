.. ==========================================================================
.. integration.rst  Integration notes for the chip team
.. ==========================================================================

=======================================
PMAP Persistence Map: Integration Notes
=======================================

1. Design
=========

PMAP is a hard block in ASAP7 that runs at 1.2 GHz. It holds one top level
(``pmap``) and eight copies of one hardened slice (``pmap_slice``). The
outline is a rectangle of 1.6 by 1, derived from the slice's size in the
Top Floorplan and Power Grid record of the runs, at present 487.782 by
304.830 um.
The slices sit in two rows of four on either side of a horizontal spine
that carries the top logic. The logical behaviour at the ports is given in
the Interface document, and the floorplan in the Block Specification,
section 15.

The block is delivered in two revisions. The base revision has the full
outline. The strip revision gives up a strip of 6% of the block's height
along the north edge to the neighbouring block (section 6).

2. Views
========

Each revision is delivered with the views in the following table. They are
built by make from the repository. Figures that rest on the register
file's typical-only timing view are estimates.

============== ===================================================== ==========
View           Content                                               Corners
============== ===================================================== ==========
GDS            Full layout of the block, slices included             --
LEF            Abstract with pins, obstructions and supply straps    --
Liberty        Timing model of the block's ports                     SS, TT, FF
Pin placement  Edge, layer and position of every pin                 --
Netlist        Verilog of the routed block, scan stitched            --
SPEF           Parasitics extracted from the routed block            SS, FF
SDC            Constraints of the functional and shift modes         --
============== ===================================================== ==========

The Liberty views are written one corner to a tool session, from constraints
without a driving cell on the clock port, so that each view carries its own
corner's clock-to-output.

3. Clocks and Resets
====================

The following table gives the clocks at the boundary. Both enter at the
south edge.

============== =================== ============== ==================================
Clock          Functional period   Shift period   Relation
============== =================== ============== ==================================
``core_clk``   0.833 ns            10 ns          Asynchronous to ``fabric_clk``
``fabric_clk`` 2.5 ns              10 ns          Asynchronous to ``core_clk``
============== =================== ============== ==================================

The timing targets hold at SS, 0.63 V and 100 C with 5% on-chip variation,
and hold is also met at FF. The clock uncertainty is 25 ps for setup and
10 ps for hold. The core clock is gated near its root inside the block, ahead
of each slice's tree, so its load at the port is the block's own trunk.

``core_rst_n`` is fully asynchronous. It is asserted asynchronously and
released through a synchronizer inside the block, so the chip needs no
reset synchronizer for it. ``fabric_rst_n`` is the bus's HRESETn. It may be
asserted at any time, but must be released on a fabric clock edge, as
AHB-Lite requires, because the address phase takes it directly. It is timed
as a fabric input with 25% of the fabric period outside the block. The minimum lengths are 16
core cycles for ``core_rst_n`` and 8 fabric cycles for ``fabric_rst_n``.
``scan_en`` and ``scan_mode`` must be held at 0 in functional mode.

The block has 14 scan chains, all shifting at 10 ns. Chains 0 to 7 run
through the slices (3,458 flops each), chains 8 to 12 hold the top's core
registers (3,097 or 3,098 each) and chain 13 the fabric registers (330),
so a pattern takes 3,458 shift cycles. ``make scan-sim-top`` writes the
length and polarity of every chain, walked from the routed netlist, to
``build/scan_sim/pmap/chains.txt`` and shifts every chain to confirm them.
In shift mode ``scan_en`` opens every clock gate and ``scan_mode`` selects
the reset ports in place of the synchronizers, so both resets must be
held inactive while shifting.

4. Pins and Port Timing
=======================

The following table gives the pin edges.

====== =============================================================
Edge   Pins
====== =============================================================
West   Detection lanes (``det_``)
East   Plot stream (``plot_``)
North  AHB-Lite (``ahb_``) and ``irq``
South  ``core_clk``, ``fabric_clk``, ``core_rst_n``, ``fabric_rst_n``,
       ``scan_``
====== =============================================================

The port budgets below are the delays outside the block, counted from the
mean clock arrival at the block's port registers. Every input is driven by
a ``BUFx4_ASAP7_75t_R`` and every output drives 4 fF.

============================= ========== ================= ==================
Ports                         Clock      Input delay (max) Output delay (max)
============================= ========== ================= ==================
``det_``                      core       330 ps            330 ps
``plot_``                     core       420 ps            420 ps
``ahb_``, ``irq``             fabric     1.1 ns            1.1 ns
``scan_``                     either     25% of period     25% of period
Every port in shift mode      shift      2.5 ns            2.5 ns
============================= ========== ================= ==================

5. Supply
=========

The block routes signals and supply on M1 to M7, and crosses the slices
only on M7. M8 and above belong to the chip. The supply pins of the block
are its M7 straps, and the chip's grid is assumed to reach them through M8
straps at a 25 um pitch. Sign-off therefore feeds each supply net at every
crossing of an M7 strap with that pitch. The static IR-drop limit of 3% per
rail is shared as 2% to the top level and 1% to the slices, with 1.2 mW
assumed for each of the 128 register-file macros. A chip grid with a wider
pitch than 25 um, or with fewer vias to the M7 straps, voids that split.

6. Strip Revision
=================

The strip revision removes 6% of the block's height along the north
edge. The RTL is the same in both revisions. West, south and east
pins stay exactly in place. North pins move with the edge and keep their
order. The west and east pins stand in the band that is spine in both
revisions, which the same record gives. The change awaits approval, so both
revisions are delivered and kept in step.

7. Not Yet Delivered
====================

Both levels of the base revision are synthesized and placed, and neither
is routed, so no view of section 2 is delivered yet. The slice's LEF and
Liberty views exist for the top's own flow only. The following items are
open.

* Clock trees, routing and extraction of both levels.
* The GDS, LEF, Liberty, netlist, SPEF and pin placement of the block.
* The strip revision.
* The block is not signed off.
