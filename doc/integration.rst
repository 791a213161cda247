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
SDC            Plain constraints of the functional and shift modes   SS, TT, FF
============== ===================================================== ==========

The register file has no layout in the kit and is an empty cell in the
GDS. The kit has one set of extraction rules, so each level has one SPEF
for all corners, and the slice's SPEF is read onto each of the eight
slice instances.

2.1 Constraints
---------------

The hand-off SDC is plain SDC, one file for each mode and corner
(``pmap_func_SS.sdc`` to ``pmap_shift_FF.sdc``). Each is written by the
timer from the project's constraints of that mode, applied to the routed
layout and its parasitics at that corner, and sources no file. Times are in
ps and capacitance in fF.

The port budgets of section 4 count from a reference register of the
port's clock, the register whose clock arrival is nearest the mean arrival
at that clock's registers at the corner. A budget takes that register's
early arrival for hold and its late arrival for setup. In the hand-off SDC
every port delay is a plain delay from the clock's edge at its port, ahead
of the port's driving cell, with the reference arrival already in it: the
early arrival is added to an input's ``-min`` delay and taken from an
output's ``-max`` delay, and the late arrival serves the other two. The
first lines of each file name the reference registers and give their
arrivals.

Timed on the block's final database and SPEF, the hand-off SDC gives the
same slack at every input as the project's constraints. At an output it
gives up to 28.5 ps (FF) and 59.5 ps (SS) less slack, because a reference
pin inside the block shares the clock tree with the launching register and
earns clock reconvergence credit, which a capturing register outside the
block cannot share.

2.2 Timing Models
-----------------

The Liberty models are written one corner and mode to a tool session, each
slice entering as its own view of that corner and mode, from the hand-off
SDC of that corner and mode without its driving cells. The functional
models are ``pmap_SS.lib``, ``pmap_TT.lib`` and ``pmap_FF.lib``, and the
shift models, which time the chip's scan chains through the block, are
``pmap_shift_SS.lib``, ``pmap_shift_TT.lib`` and ``pmap_shift_FF.lib``.

Every arc counts from the block's pins. A clock arc starts at the clock's
arrival at ``core_clk`` or ``fabric_clk`` and includes the block's own
clock insertion delay (section 3), and a data arc starts at the data's
arrival at its port. The chip's clock arrival at the clock port adds to
every arc, and its slews at the pins index the tables. The load of an
output includes the port's own pin capacitance in the model. Every arc
carries the SDC's 5% derates. The model writer applies them to setup and
hold arcs only, so the clock-to-output and combinational delays are
multiplied by 1.05 (late) and 0.95 (early) after writing, as the first
lines of each model say. No arc carries clock uncertainty or clock
reconvergence credit. The chip applies its own uncertainty (the block's
own timing uses 25 ps for setup and 10 ps for hold) and its own credit.

The models leave out the SDC's exceptions with ``-to``. Where the hand-off
SDC bounds a path with ``set_max_delay`` or makes it false for hold, the
model still has a setup or hold arc, which the chip must treat as the SDC
does: ``core_rst_n`` in the functional mode and ``scan_en`` to
``fabric_clk`` in shift mode.

In the shift models ``scan_mode``, ``core_rst_n`` and ``fabric_rst_n`` have
no arc, because each is held at 1: both resets are held inactive throughout
shift mode, in capture cycles as well as while shifting (section 3), and
the shift SDC holds them so. ``scan_en`` has setup
and hold arcs to both clocks, and every ``scan_out`` has a clock-to-output
arc. The shift SDC bounds the ``scan_en`` paths into
the fabric domain by one shift period, so the model times them against
``fabric_clk`` at the shift period.

2.3 Model Accuracy
------------------

``make handoff`` compares every model arc at SS and FF, in both modes, with
the timer's own paths on the final database and the hand-off SDC, driving
cells included. For each port the worst path of each kind (setup and hold
at an input, late and early clock to output, late and early combinational
delay) is turned into an arc from the pins: the clock's arrival at its
port, the data's arrival at its port, the clock uncertainty and the
reconvergence credit are taken out. The model is read at the slews that the
timer has at those pins and at the output's load. The two must agree
within 3 ps.

The tolerance covers three terms. The model's values are rounded to 0.01
ps. Linear interpolation between the table points differs from a quadratic
through the nearest three by less than 0.2 ps at the ports' slews. The
largest term is the edge at a driven port, which is not the linear ramp of
the same slew that the tables are made with. It moves an arc by up to
2.3 ps at SS, where the driving cells give slews up to 51 ps. With ideal
edges at the ports the model and the timer agree within 0.3 ps.

The ``scan_en`` hold arcs agree with the block's own shift timing of the
same paths once both count from the pins. Of the 20 to 31 ps that release
1.0 recorded, 10 ps is the hold uncertainty and most of the rest is the
driving cell at ``core_clk``, whose delay the sign-off reference arrival
holds and an arc from the pin does not. The slews at the pins and the
sign-off command's own extraction give the last few ps (runs record
Hand-off Views and Pins Moved Between Revisions, section 7.3).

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
the clock reports of the final release 1.3 layouts with extracted wires
(``make clock-report-top``). The port
registers of the detection, plot and slice interfaces are among the top's
core registers, and the AHB registers are the fabric registers.

=================== ======== ===================== =====================
Registers           Corner   Base (ps)             Strip (ps)
=================== ======== ===================== =====================
Top core registers  SS       565.2 to 591.6        493.4 to 525.3
Top core registers  FF       335.9 to 353.2        292.3 to 314.0
Fabric registers    SS       157.9 to 163.3        158.5 to 162.5
Fabric registers    FF       103.7 to 112.4        100.6 to 108.9
=================== ======== ===================== =====================

The block has 14 scan chains, all shifting at 10 ns. Chains 0 to 7 run
through the slices (3,458 flops each), chains 8 to 12 hold the top's core
registers (3,098 or 3,099 each) and chain 13 the fabric registers (336),
so a pattern takes 3,458 shift cycles. ``make scan-sim-top`` writes the
length and polarity of every chain, walked from the routed netlist, to
``build/scan_sim/pmap/chains.txt`` and shifts every chain to confirm them.
In shift mode ``scan_en`` opens every clock gate and ``scan_mode`` selects
the reset ports in place of the synchronizers, so both resets must be
held inactive throughout shift mode, in capture cycles as well as while
shifting, as the shift SDC and the shift models hold them. ``scan_en``
is timed in shift mode as it switches, with 25% of the shift period
outside the block on the core clock, and its paths into the fabric domain
are bounded by one shift period. There is no separate capture mode.

A capture must pulse one clock port alone: each capture cycle pulses
either ``core_clk`` or ``fabric_clk``, and the other port is held.
Shifting pulses both ports together. The fabric clock reaches its
registers 183 to 402 ps before the core clock reaches the top's core
registers, so a capture on both ports at once could let a core register
take the value that a fabric register launched on the same pulse. The
shift SDC and the hand-off shift SDC therefore make hold false between
the two clocks, with this rule as the reason. Paths between the domains
are tested by a capture on the receiving clock alone, launched by the
last shift pulse.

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
reference register of the port's clock, the one nearest the mean clock
arrival at the block's registers (section 2.1). Every input is driven by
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

7. Spare Cells
==============

Each level of both revisions carries spare groups for a change in the
metal layers alone (Block Specification, section 15.7): 16 groups in each
slice and 32 at the top, 16 cells each. Every spare input is tied low
through the group's ``TIELOx1`` cells (nets ``spare_gNN_low_K``), every
output is open, and the flops take no clock and no scan. The
combinational spares and tie cells are marked don't touch in the
databases. To use a spare, disconnect the inputs it needs from its tie net,
connect them and its output to the changed nets, and route those nets
alone.

The lists ``doc/spares_REVISION_LEVEL.csv`` give every spare cell of each
level with its cell, lower-left corner in um, orientation and the nets on
its pins, as written by ``make spare-lists`` from the final database of
the release run. A slice's list is in the slice's own coordinates, and the
slice instances of the top place it (section 2). The groups stand around
the registers of every unit, at the port stages of each edge and on the
cells farthest from these, so that no cell of either level is more than
about 36 um from a group (runs record Spare Cells).

7.1 Spares Used by Release 1.2
------------------------------

Release 1.3 uses no spare cell. CLEAR_DONE, which release 1.2 wired from
16 top-level spare cells of the release 1.1 layouts, is part of the RTL of
release 1.3 (Block Specification, section 19), and every spare cell of
both levels is tied off and free. The spare lists of ``doc/`` describe the
release 1.3 layouts.

7.2 Register Change of Release 1.2
----------------------------------

``IRQ_STATUS[1]`` (CLEAR_DONE, W1C) and ``IRQ_ENABLE[1]`` came with
release 1.2, and ``irq`` is the OR of both enabled sources (Interface,
sections 7.2 and 7.5). Release 1.3 keeps the ports and registers of
release 1.2. It is a new layout of both revisions from its RTL, and its
hand-off views are written from those layouts. The CLEAR_DONE bit reads 1
after power-up, so driver software clears it before enabling it, and
tells release 1.1 from the later releases with the probe of the Interface
document, section 1.

8. Status
=========

The README gives the sign-off status of both revisions and the run that
gave it.
