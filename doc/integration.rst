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
outline of the base revision is a rectangle of 1.6 by 1, 487.782 by
304.830 um, derived in the Block Specification, section 15.
The slices sit in two rows of four on either side of a horizontal spine
that carries the top logic. The logical behaviour at the ports is given in
the Interface document, and the floorplan in the Block Specification,
section 15.

The block is delivered in two revisions. The base revision has the full
outline. The strip revision gives up a strip of 6% of the block's height
along the north edge to the neighbouring block (section 6).

2. Views
========

Each revision is delivered with the views in the following table.
``make handoff`` builds them from the final databases of a revision's
build folder (``REVISION=strip`` for the strip revision) into its
``handoff/`` folder, with a short generated README, and reads each back
once. Figures that rest on the register file's typical-only timing view
are estimates.

============== ===================================================== ==========
View           Content                                               Corners
============== ===================================================== ==========
GDS            Full layout of the block, slices merged in            --
LEF            Abstract with signal pins, supply pins on M7 and      --
               obstructions on M1 to M7
Liberty        Timing model of the block's ports, functional mode    SS, TT, FF
Liberty, shift Timing model of the block's ports, scan shift mode    SS, TT, FF
Pin placement  Edge, layer, position and size of every signal pin    --
Netlist        Verilog of the routed top and slice, scan stitched    --
SPEF           Parasitics of the top and of the slice                all
SDC            Constraints of the functional and shift modes         --
============== ===================================================== ==========

The Liberty models are written one corner and mode to a tool session, each
slice entering as its own view of that corner and mode, from the
constraints of the mode without their driving cells. The functional models
are ``pmap_SS.lib``, ``pmap_TT.lib`` and ``pmap_FF.lib``, and the shift
models, which time the chip's scan chains through the block, are
``pmap_shift_SS.lib``, ``pmap_shift_TT.lib`` and ``pmap_shift_FF.lib``.
Their arcs count from the block's clock ports, so they include the block's
own clock insertion delay (section 3). They carry the SDC's 5% derates
but no clock uncertainty, so the chip's timing applies its own. The
register file has no layout in
the kit and is an empty cell in the GDS. The kit has one set of extraction
rules, so each level has one SPEF for all corners, and the slice's SPEF is
read onto each of the eight slice instances. The SDC files take their port
budgets from the mean clock arrival at the port registers through the
sign-off command's helper (``at_mean_arrival``), which a chip flow must
provide or replace by the arrivals of section 3.

In the shift models ``scan_mode`` has no arc, because it is held at 1, and
``scan_en`` has setup and hold arcs to both clocks. Every ``scan_out`` has
a clock-to-output arc. ``core_rst_n`` has a setup arc and a combinational
arc to ``det_ready`` and ``plot_tvalid``, which it gates without its
synchronizer in this mode. The shift SDC bounds the ``scan_en`` paths into
the fabric domain by one shift period with an exception that a Liberty
model cannot carry, so the model times them against ``fabric_clk`` at the
shift period. On the strip revision the ``scan_en`` hold arcs leave 20 to
31 ps more hold slack than the block's own shift-mode timing of the same
path (runs record Hand-off Views and Pins Moved Between Revisions, section
6.3). The SDC's 10 ps of hold uncertainty, which the models leave out,
is part of that difference. The chip's scan timing should keep the whole
margin at ``scan_en``.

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

The following table gives the clock arrival at the block's registers, from
the clock reports of the routed layouts of commit 3193200 with extracted
wires. The port
registers of the detection, plot and slice interfaces are among the top's
core registers, and the AHB registers are the fabric registers.

=================== ======== ===================== =====================
Registers           Corner   Base (ps)             Strip (ps)
=================== ======== ===================== =====================
Top core registers  SS       531.6 to 560.5        488.2 to 511.7
Top core registers  FF       310.0 to 334.3        286.6 to 309.8
Fabric registers    SS       156.6 to 160.6        154.5 to 158.5
Fabric registers    FF       98.9 to 105.7         97.4 to 106.2
=================== ======== ===================== =====================

The block has 14 scan chains, all shifting at 10 ns. Chains 0 to 7 run
through the slices (3,458 flops each), chains 8 to 12 hold the top's core
registers (3,097 or 3,098 each) and chain 13 the fabric registers (330),
so a pattern takes 3,458 shift cycles. ``make scan-sim-top`` writes the
length and polarity of every chain, walked from the routed netlist, to
``build/scan_sim/pmap/chains.txt`` and shifts every chain to confirm them.
In shift mode ``scan_en`` opens every clock gate and ``scan_mode`` selects
the reset ports in place of the synchronizers, so both resets must be
held inactive while shifting. ``scan_en`` is timed in shift mode as it
switches, with 25% of the shift period outside the block on the core
clock, and its paths into the fabric domain are bounded by one shift
period. There is no separate capture mode.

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
are its M7 straps, 0.544 um wide, VDD and VSS alternating, each net every
2.688 um, across the block's full height. The chip's grid is assumed to
reach them through horizontal M8 straps at a 25 um pitch for each net,
counted from the block's south edge (VDD at 12.5 um plus multiples of 25
um, VSS at multiples of 25 um). Sign-off feeds each supply net at every
crossing of an M7 strap with such an M8 strap. The static IR-drop limit of
3% per rail is shared as 2% to the top level and 1% to the slices, with
1.2 mW assumed for each of the 128 register-file macros. A chip grid with a
wider pitch than 25 um, M8 straps farther than 25 um from the north or
south edge, or fewer vias to the M7 straps, voids that split. The grid is
derived for the register files' current in the Block Specification,
section 17.

6. Strip Revision
=================

The strip revision gives up 18.36 um along the north edge, 6.02% of the
base height: each slice is 8.64 um shorter and the spine 1.08 um. The RTL
is the same in both revisions. The following table gives what differs.

============================ ===================== =====================
Figure                       Base                  Strip
============================ ===================== =====================
Outline (um)                 487.782 x 304.830     487.782 x 286.470
Slice (um)                   113.238 x 125.280     113.238 x 116.640
Spine (um)                   y 125.28 to 179.55    y 116.64 to 169.83
North pins (y of the edge)   304.830               286.470
============================ ===================== =====================

West, south and east pins stand exactly in place, on the same layer and
with the same size. The west and east pins stand in the band that is
spine in both revisions, y 125.28 to 169.83 um. North pins move south with
the edge by 18.36 um and keep their order and x positions.
``make pins-moved`` compares the pin tables of the two revisions. The port
budgets, supply pins and feed assumption are the same in both. The change
awaits approval, so both revisions are delivered and kept in step.

7. Status
=========

The README gives the sign-off status of both revisions and the run that
gave it.
