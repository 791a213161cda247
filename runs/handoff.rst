.. ==========================================================================
.. handoff.rst  Hand-off views and pins moved between revisions
.. ==========================================================================

===============================================
Hand-off Views and Pins Moved Between Revisions
===============================================

1. Run
======

The views were made from the routed base revision of commit c0e9482 (RTL
frozen at 8ae805d) by the rules of ``flow/handoff.mk`` at commit 7bb03fe.
The build folder given as ``HANDOFF_BUILD`` held links to that build's two
level folders, so the views were written beside them and nothing was
written into the build itself.

.. code-block:: sh

   make handoff HANDOFF_BUILD=build/ref THREADS=4
   make pins-moved-trial HANDOFF_BASE_BUILD=build/ref
   make pins-moved HANDOFF_BASE_BUILD=build/ref

From an empty hand-off folder ``make handoff`` took 64 s. A Liberty
session takes under 10 s and 1 GB, and the read-back with its six faulty
copies most of the rest. A second call did nothing. The
strip-like trial took 2 s. ``make pins-moved`` stopped at once, because the
strip revision is not built (section 5).

``HANDOFF_BUILD`` is the build folder of the revision, ``build`` by
default, which ``REVISION=strip`` makes ``build/strip``. The pin comparison
takes the base from ``build`` and the strip revision from ``build/strip``
whatever the revision, through ``HANDOFF_BASE_BUILD`` and
``HANDOFF_STRIP_BUILD``.

2. Views
========

Every view stands in ``HANDOFF_BUILD/handoff/`` with a generated
``README.txt``. The following table gives what each view holds and where
it comes from.

===================== ================================================ ================================
File                  Content                                          Source
===================== ================================================ ================================
``pmap.gds``          Layout of the block, the eight slices included   The top's final GDS, copied
``pmap.lef``          Abstract: 516 signal pins, VDD and VSS as 45 M7  SS session, ``write_abstract_lef
                      straps each, obstructions on M1 to M7            -bloat_occupied_layers``
``pmap_SS.lib``,      Timing model of the ports, functional mode       One session a corner
``pmap_TT.lib``,
``pmap_FF.lib``
``pmap.v``,           Routed netlists of the top and of the slice      The levels' ``final.v``
``pmap_slice.v``
``pmap.spef``,        Extracted parasitics of each level               The levels' ``final.spef``
``pmap_slice.spef``
``pmap_func.sdc``,    Constraints of both modes                        ``constraints/``, copied
``pmap_shift.sdc``
``pmap_pins.csv``     Signal pins: name, edge, layer, lower left x and ``scripts/pin_table.py``
                      y, width and height in um                        on the final DEF
===================== ================================================ ================================

2.1 Liberty models
------------------

Each model is written by ``flow/pmap/handoff.tcl`` in a session that loads
one corner alone: the cell libraries of that corner and the slice's own
view of that corner. The session reads the top's final database and SPEF,
fails on a SPEF of another level or on a loaded driver without parasitics,
and then reads a copy of the functional SDC without its
``set_driving_cell`` line, with the clock tree taken as built, so that the
port budgets count from this corner's mean register arrival. The first
lines of each model say that the register file's view is typical only and
that every figure of the model is therefore an estimate. The README of the
folder says the same.

The arcs count from the block's clock ports and so include the block's own
clock insertion delay. The following table gives a few of them at the
smallest input slew and load, in ps, read from the models of this run.
Every figure is an estimate.

======================================= ======== ======== ========
Figure                                  SS       TT       FF
======================================= ======== ======== ========
``core_clk`` minimum period             795.5    572.6    459.6
``fabric_clk`` minimum period           1107.7   744.8    546.5
``core_clk`` clock tree path, max       558.0    418.3    340.7
``core_clk`` clock tree path, min       444.7    324.3    257.9
``fabric_clk`` clock tree path, max     169.5    127.3    104.7
``det_data[0]`` setup                   -240.3   -202.0   -177.1
``det_data[0]`` hold                    363.8    286.4    246.0
``det_ready[0]`` clock to output, late  848.7    625.3    498.6
``plot_tvalid`` clock to output, late   771.8    571.7    457.6
``ahb_hrdata[0]`` clock to output, late 757.6    519.9    386.7
======================================= ======== ======== ========

Across the 176 clock-to-output arcs the FF delay is 0.50 to 0.59 of the SS
delay, so no model carries another corner's delays. Each session warns
that the model leaves out path exceptions with ``-to``. These are the
bounds and false hold paths between the two clocks, which are meant for
the crossings inside the block. The sessions also warn that the
register file's Liberty cell has no LEF master in the top's database, and
that the slices' scan enable and scan mode pins are tied by case analysis.

2.2 LEF abstract
----------------

The abstract command writes VDD and VSS as ``USE POWER`` and ``USE
GROUND`` pins whose ports are the 45 M7 straps of each net, the full
height of the block. The straps reach 9 nm past the north and south edges,
as they do in the DEF. The obstructions cover the whole block on M1 to M7
and on the threshold-voltage layers, grown to 23 nm past the north and
south edges, and they cover the pins of those layers too. The top's own
flow reads the slice's abstract, which is written the same way, and
routes to its pins. No chip-level tool has read this abstract yet.

2.3 GDS
-------

The flow's top GDS already holds the slice's layout. The read-back finds
one top cell ``pmap``, eight instances of ``pmap_slice`` as in the DEF,
and 560,805 cell instances in the slice cell. The register file has no
layout in the kit and stays an empty cell (``fakeregfile_128x64``). On
several layers the layout reaches up to 23 nm past the north and south
edges.

2.4 SPEF and SDC
----------------

The kit has one set of extraction rules with a single process corner, so
the flow extracts once and one SPEF of each level serves SS, TT and FF.
The SDC files are copied as they are. Both source the sign-off command's
port budget helper for ``at_mean_arrival``, which the chip team needs, or
must replace by an explicit reference pin.

3. Read-Back
============

``scripts/handoff_check.py`` reads each view back once against the final
DEF and fails on any difference, on a view it cannot read and on an
unparsed line. The following table gives what it compares and what this
run gave.

============== ============================================================ ===================
View           Compared                                                     Result
============== ============================================================ ===================
LEF            Macro name and size, every signal pin present with its       516 pins, pass
               direction, layer and box, no extra pin, supply pins on M7
               alone and equal to the DEF's, obstructions on M1 to M7 and
               none above
Liberty        Every port present with its direction. Each input has a      327 setup, 327 hold,
(per corner)   setup and a hold arc to its clock, each output a             176 clock to output,
               clock-to-output arc, clocks are clocks. A port with a        11 reasons, pass at
               written reason must have exactly the arcs that it names. The SS, TT and FF
               note on the register file must stand in the first lines.
Liberty SS     Every clock-to-output arc faster at FF than at SS            176 arcs, pass
and FF
Pin table      Every row equal to the DEF's pin, no extra row               516 pins, pass
GDS            One top cell, slice instances as in the DEF, slice cell not  8 slices, pass
               empty
SPEF           The level named in the header, at least one net              57,341 and 26,349
                                                                            nets, pass
============== ============================================================ ===================

The following table gives the ports whose arcs in the functional mode
differ from the rule, with the reason that the check holds for each.

======================== ============= ===================================================
Port                     Arcs          Reason
======================== ============= ===================================================
``core_rst_n``           setup         Asynchronous, bounded to one core period into its
                                       synchronizer, hold false-pathed
``scan_en``,             none          Held at 0 in the functional mode, timed by the
``scan_mode``                          shift mode SDC
``scan_out[8]`` to       none          Gated by ``scan_mode``, so 0 in the functional mode
``scan_out[13]``
``plot_tlast``           none          Tied high, because every plot is one beat
``ahb_htrans[0]``        none          Not read, because SEQ and NONSEQ are taken alike
======================== ============= ===================================================

``ahb_hreadyout`` and ``ahb_hresp`` also have a combinational arc from
``fabric_rst_n``, beside their clock-to-output arcs.

3.1 Faulty copies
-----------------

``scripts/handoff_faults.py`` and ``scripts/pin_faults.py`` write a faulty
copy of each view, and ``make handoff`` passes only if the read-back
refuses every one with the expected line. The following lines are those
of this run.

.. code-block:: text

   FAIL handoff_check: LEF: ahb_haddr[0] is missing from the LEF
   FAIL handoff_check: Liberty SS: ahb_hready lacks a setup arc to fabric_clk
   FAIL handoff_check: Liberty SS against FF: ahb_hrdata[0] has 757.6 at FF, not below 757.6 at SS
   FAIL handoff_check: pin table: det_valid[0] reads west,M4,0.000,135.264,0.084,0.024, the DEF gives west,M4,0.000,135.216,0.084,0.024
   FAIL handoff_check: GDS: slice cell pmap_slice is empty, so the slice layout was not merged
   FAIL handoff_check: SPEF pmap: build/ref/handoff/pmap_slice.spef holds the SPEF of pmap_slice instead of pmap

The third copy is the SS model named as the FF one, which is what a
session with both corners loaded would give.

4. Pin Placement
================

The base revision has 516 signal pins. The following table gives them by
edge, with the span of their lower left corners.

====== ====== ====== =================================================
Edge   Pins   Layer  Span
====== ====== ====== =================================================
West   264    M4     y from 135.216 to 160.464 um
South  34     M5     x from 240.720 to 247.056 um
East   131    M4     y from 141.600 to 154.080 um
North  87     M5     x from 239.760 to 248.016 um, at y = 304.746 um
====== ====== ====== =================================================

The west and east pins lie within the band that the spine holds in both
revisions, from y = 125.28 to 169.83 um (Block Specification, section
15.6).

5. Pins Moved
=============

``scripts/pins_moved.py`` compares the strip revision's pin table with the
base's. It fails on a pin missing from either, on a pin that changed edge,
layer or size, on a west, south or east pin whose position differs, on a
die that moved at the west, south or east edge or did not get lower, on a
north pin that did not move down by exactly the die's height difference,
and on a change of the north pins' order from west to east. It prints the
pins and moves of each edge.

The strip revision is not built, so ``make pins-moved`` stops for want of
its pin table, and the comparison of the two revisions has not been run.
``make pins-moved-trial`` compares the base table with a strip-like copy
of it, generated with the north edge and every north pin 18.36 um lower,
and passes. That height is taken from the make variables of the strip
revision (32 rows from each slice and 4 from the spine, at 0.27 um a row). Both targets also run the two faulty copies of the
strip table, which the check must refuse.

.. code-block:: text

   pins_moved: die height 18.360 um lower in build/pins_moved/trial/strip_pins.csv
   pins_moved: west   264 pins,    0 moved
   pins_moved: south   34 pins,    0 moved
   pins_moved: east   131 pins,    0 moved
   pins_moved: north   87 pins,   87 moved, 0 of them along the edge
   PASS pins_moved: west, south and east pins in place, north pins down by 18.360 um in order
   FAIL pins_moved: det_valid[0] (west) moved from (0.000, 135.216) to (0.000, 135.264) um
   FAIL pins_moved: north order changed: ahb_haddr[0] stands where ahb_hsel stood
   FAIL pins_moved: north order changed: ahb_hsel stands where ahb_haddr[0] stood

A north pin that moves along the edge but keeps its order is counted and
passes, since the requirement asks only that the north pins keep their
order.

6. Shift Mode Models
====================

The hand-off also holds timing models of the scan shift mode,
``pmap_shift_SS.lib``, ``pmap_shift_TT.lib`` and ``pmap_shift_FF.lib``,
so that the chip's scan chains can be timed through the block. Each is
written like the functional model of its corner, in a session that loads
that corner alone, from the top's final database and SPEF and a copy of
``constraints/pmap_shift.sdc`` without ``set_driving_cell``. The slices
enter as shift-mode views of the same corner. The slice's flow writes
functional views only, so these are written in the hand-off work folder
from the slice's final database and SPEF with a copy of
``constraints/pmap_slice_shift.sdc`` without ``set_driving_cell``, through
``flow/common/views.tcl``. The functional models keep their names. The
work files of each mode are in ``handoff/work/func/`` and
``handoff/work/shift/``, and the first lines of every model name its mode
and keep the estimate note.

6.1 Run
-------

Both revisions were run at commit ecdc606 from the routed builds of the
layout of 3193200 (RTL frozen at 8ae805d). Each ``HANDOFF_BUILD`` folder
held links to the two level folders of its build, so every output was
written into its own ``handoff/`` folder and nothing was written into the
builds.

.. code-block:: sh

   make handoff REVISION=base HANDOFF_BUILD=/var/cache/pmap/handoff2/base THREADS=4
   make handoff REVISION=strip HANDOFF_BUILD=/var/cache/pmap/handoff2/strip THREADS=4

From an empty hand-off folder the calls took 92 s and 95 s. The three
slice sessions and the six top sessions take under 10 s each, and the
read-back with its seven faulty copies takes most of the rest. A second
call did nothing.

6.2 Read-Back
-------------

``scripts/handoff_check.py`` reads the shift models back against the DEF
as it reads the functional ones, with the arcs that each port has in the
shift mode, and it now also compares the combinational arcs in both modes
and fails on an arc type that it does not know. The following table gives
the results, which were the same in both revisions.

========== ======= ======= ========= ============== ======== ===================
Models     Setup   Hold    Clock to  Combinational  Written  Result
                           output                   reasons
========== ======= ======= ========= ============== ======== ===================
Functional 327     327     176       2              11       pass at SS, TT, FF
Shift      327     327     182       7              5        pass at SS, TT, FF
========== ======= ======= ========= ============== ======== ===================

Across the 182 clock-to-output arcs of the shift models the FF delay is
0.50 to 0.58 of the SS delay in the base revision and 0.51 to 0.58 in the
strip revision. The following table gives the ports whose arcs in the
shift mode differ from the rule, with the reason that the check holds.

================= ================== ==============================================
Port              Arcs               Reason
================= ================== ==============================================
``scan_en``       setup and hold to  Timed on the core clock into the core scan
                  both clocks        flops and clock gates, and against the fabric
                                     clock into the fabric ones
``core_rst_n``    setup              Drives the synchronous resets directly,
                                     bounded to one shift period, hold false-pathed
``scan_mode``     none               Held at 1
``plot_tlast``    none               Tied high, because every plot is one beat
``ahb_htrans[0]`` none               Not read, because SEQ and NONSEQ are taken
                                     alike
================= ================== ==============================================

``scan_out[8]`` to ``scan_out[13]``, which have no arc in the functional
mode, have clock-to-output arcs. ``core_rst_n`` gates ``det_ready[0]`` to
``det_ready[3]`` and ``plot_tvalid`` without its synchronizer in this
mode, so these have a combinational arc from it, beside the arcs from
``fabric_rst_n`` to ``ahb_hreadyout`` and ``ahb_hresp`` that both modes
have. The slice's own shift view has no arc at ``core_rst_n``, because the
slice holds its reset inactive while ``scan_mode`` is high, so the top's
``core_rst_n`` reaches only the top's registers and those outputs.

The new faulty copy is the functional SS model under the shift library
name ``pmap_shift_SS``, which is what a shift session that read the
functional SDC would give. Both revisions refused it with the expected
line, and with lines for the five missing combinational arcs and the six
missing clock-to-output arcs of ``scan_out[8]`` to ``scan_out[13]``. The
six older copies were refused as before.

.. code-block:: text

   FAIL handoff_check: Liberty shift SS: scan_en has arcs none, its written reason expects hold to core_clk and hold to fabric_clk and setup to core_clk and setup to fabric_clk
   FAIL handoff_check: Liberty shift SS: det_ready[0] lacks its combinational arc from core_rst_n

Two more bad inputs were given once by hand on the base revision, outside
``make``, to see the other new branches fail. The shift SS model given as
the functional one failed, among other lines, with ``det_ready[0] has a
combinational arc from core_rst_n, which the functional mode does not
expect`` and ``scan_en has a setup arc to fabric_clk, its clock is
core_clk``. A copy of the shift SS model whose first ``setup_rising`` was
changed to ``recovery_rising`` failed with ``ahb_hready has an arc of type
recovery_rising, which the check does not know``.

6.3 Arcs
--------

The following table gives a few arcs of the base revision's models at the
smallest input slew and load, in ps, read from the models of this run.
Every figure is an estimate.

================================= ====== ====== ====== ====== ====== ======
Arc                               SS     SS     TT     TT     FF     FF
                                  func   shift  func   shift  func   shift
================================= ====== ====== ====== ====== ====== ======
``core_clk`` minimum period       778.5  778.5  549.8  549.8  434.6  434.6
``det_data[0]`` setup             -232.6 -232.6 -203.5 -203.5 -181.7 -181.7
``det_data[0]`` hold              380.9  380.9  294.2  294.2  253.3  253.3
``det_ready[0]`` clock to output  823.4  771.0  614.3  563.7  495.9  447.0
``scan_out[0]`` clock to output   877.0  876.6  633.7  633.3  498.3  498.1
``scan_out[8]`` clock to output   --     888.5  --     633.0  --     490.1
``scan_out[13]`` clock to output  --     517.4  --     361.5  --     276.1
``scan_en`` setup, ``core_clk``   --     972.3  --     617.1  --     440.5
``scan_en`` hold, ``core_clk``    --     425.6  --     321.2  --     263.8
``scan_en`` setup, ``fabric_clk`` --     758.6  --     499.8  --     365.6
``scan_en`` hold, ``fabric_clk``  --     -163.2 --     -105.0 --     -69.3
``core_rst_n`` setup              -340.0 372.7  -263.6 225.0  -216.6 144.6
``core_rst_n`` to ``plot_tvalid`` --     602.9  --     412.6  --     304.6
``fabric_rst_n`` to ``ahb_hresp`` 307.4  608.8  219.5  423.6  171.2  321.4
================================= ====== ====== ====== ====== ====== ======

Arcs between registers and ports that do not pass the reset or scan
controls agree to 0.5 ps in both modes, and so does the minimum period. The functional worst ``det_ready[0]`` path starts at the
reset synchronizer, which the shift mode bypasses, so the shift arc is
about 50 ps shorter. Through the bypass the resets take longer paths, so
``core_rst_n`` and ``fabric_rst_n`` have larger arcs in the shift mode.

The following table sets the ``scan_en`` arcs to ``core_clk`` against the
sign-off command's shift-mode timing of the same layouts (whole sign-off
runs of the layout of 3193200, Whole Sign-off Runs record). The slack
from a model is the shift period less the arc and the port's input delay
for setup, and the input delay less the arc for hold. The input delay is
the clock arrival at the SDC's reference register, which the sign-off
reports give, plus 2.5 ns for setup and 0 for hold.

========== ====== ===================== ================= ============
Revision   Check  Reference arrival, ns Slack from model  Sign-off
========== ====== ===================== ================= ============
Base SS    setup  0.5881                5.940 ns          5.951 ns
Base FF    setup  0.3472                6.712 ns          6.703 ns
Strip SS   setup  0.5410                5.932 ns          5.942 ns
Strip FF   setup  0.3196                6.701 ns          6.693 ns
Strip SS   hold   0.4671                47.7 ps           16.5 ps
Strip FF   hold   0.2795                22.0 ps           2.0 ps
========== ====== ===================== ================= ============

The setup figures agree to 11 ps. The hold arcs leave 20 to 31 ps more
slack than the sign-off timing, so a chip that times the scan enable with
these models should keep that margin on hold at ``scan_en``. The sign-off
timing has the driving cell at the input, which the model leaves out, but
the cause of the difference was not traced. One candidate was ruled
out: a strip FF shift model written by the same rule from the shift SDC
without its ``set_timing_derate`` lines (a scratch run outside ``make
handoff``) had ``scan_en`` arcs to ``core_clk`` of 232.7 and 239.9 ps for
hold and 430.9 and 448.1 ps for setup, against 250.3 and 257.5 ps and
461.8 and 479.2 ps with them, so the models carry the SDC's 5% derates.
The same model written without the SDC's ``set_clock_uncertainty`` lines
had the same arcs to 0.01 ps, so the models carry no clock uncertainty.
The 10 ps of hold uncertainty in the sign-off timing is therefore part of
the difference. The rest, 10 ps at FF and 21 ps at SS, was not traced;
the sign-off timing drives the clock and data ports through its driving
cell, which the models leave out. Section 7.3 traces it.
The base revision's
sign-off hold report has no ``scan_en`` path, so it gives no comparison.
The one combinational path that the sign-off reports give,
``fabric_rst_n`` to ``ahb_hresp`` at SS with 4.313 ns of slack in the base
revision, implies 662 ps of delay against 608.8 ps in the model at the
smallest slew and load. The sign-off timing has a 4 fF load and the
driving cell on the input.

7. Release 1.1: Plain SDC and Models Against the Timer
======================================================

7.1 Run
-------

Both revisions were run at commit fcd8bf8 on the routed layouts of
release 1.0 (f1437cc). The build folder held copies of the final
database, DEF, SPEF, netlist and GDS of both levels and the slice's views,
taken from the clean release build, and make was given those files with
``-o``, so that no layout stage could be redone from them.

.. code-block:: sh

   make handoff REVISION=base THREADS=4
   make handoff REVISION=strip THREADS=4

From empty hand-off folders, with the two calls side by side, ``make
handoff`` took 142 s (base) and 145 s (strip). A session of the timer
takes under 10 s. Each revision runs 20 sessions: six hand-off SDC files,
three shift views of the slice, six models, four timing read-backs and one
for a faulty copy. The GDS faulty copy takes most of the rest. Both revisions passed, and every
one of the ten faulty copies was refused with its expected line.

7.2 Hand-off SDC
----------------

The failing case of release 1.0 was run on the strip revision's routed
netlist and SPEF with ``pmap_shift.sdc`` as it was handed off, its helper
path pointing at a file that does not exist, as on a machine without the
sign-off command. The read stopped at the ``source`` line.

.. code-block:: text

   READ FAILED: Error: pmap_shift_1.0_nohelper.sdc, 71 couldn't read file "/nonexistent/signoff/sdc.tcl": no such file or directory

``flow/pmap/handoff_sdc.tcl`` now writes one plain SDC for each mode and
corner. It reads the project's SDC on the final database and SPEF with the
clocks propagated, writes the constraints out as the timer holds them, and
turns every port delay with a reference pin into a plain delay from the
clock's edge at its port. The reference register's early arrival is added
to an input's ``-min`` delay and taken from an output's ``-max`` delay,
and its late arrival serves the other two. The same session on the strip
revision's netlist read ``pmap_shift_FF.sdc`` without the helper and gave
the same 4.780 ps of hold slack at ``scan_en`` as the project's SDC with
the helper on the final database.

The following table sets the worst slack of every port under the hand-off
SDC against the project's SDC, both timed on the final database and SPEF,
in ps (hand-off less project). The inputs agree in every case.

========== ====== ======================= ======================= ======================
Revision   Corner Outputs, functional     Outputs, shift          ``core_rst_n`` paths
========== ====== ======================= ======================= ======================
Base       FF     -28.5 to 0              -28.5 to 0              up to +301.6
Base       SS     -59.5 to 0              -55.0 to 0              up to +507.8
Strip      FF     -24.5 to 0              -24.5 to 0              up to +277.1
Strip      SS     -47.7 to 0              -47.7 to 0              up to +464.1
========== ====== ======================= ======================= ======================

At an output the project's reference pin shares the clock tree with the
launching register, and the timer credits their common path as clock
reconvergence pessimism. ``plot_tdata[126]`` at FF in the strip revision
loses 24.53 ps of slack, and the project's path had 24.53 ps of credit. A
capturing register in the chip never shares the block's tree, so the
hand-off SDC keeps the plain figure. The ``core_rst_n`` column is the shift
mode's paths from ``core_rst_n`` to ``det_ready`` and ``plot_tvalid``,
bounded with ``set_max_delay -ignore_clock_latency``. That option drops the
reference arrival from the project's output delay but not from a plain
one. These paths keep more than 6.8 ns of slack. No port has negative
slack under the hand-off SDC. The worst hold slack of the base revision
moves from 19.2 ps at ``ahb_haddr[10]`` to 7.1 ps at ``plot_tdata[71]`` at
FF, and 33.2 ps at SS, both outputs. The strip revision's worst, 4.8 ps at
``scan_en`` at FF, does not move.

The read-back now checks each hand-off SDC as text: every command must be
an SDC command, and a ``source`` or a reference pin fails. The project's
functional SDC, given as a hand-off SDC, is refused with 19 lines, among
them the expected one:

.. code-block:: text

   FAIL handoff_check: SDC func SS: line 80 sources /opt/signoff/sdc.tcl, which the hand-off does not hold

7.3 The ``scan_en`` Hold Arc
----------------------------

Section 6.3 left 10 ps at FF and 21 ps at SS of the difference at
``scan_en`` untraced. The path was traced in the strip revision, from
``scan_en`` to ``u_collect.g_fifo[5].storage[1][4]$_DFFE_PP_/SE``, the
worst hold path of the sign-off shift timing, on the final database and
SPEF at each corner.

On the model's own SDC, where no port has a driving cell, the timer's path
gives the model's arc exactly. At FF the capture clock reaches the flop at
309.98 ps (late derate), the library hold time is 2.59 ps and the data
takes 55.04 ps from the pin, so the arc is 257.54 ps, and the model's
``fall_constraint`` at ideal edges is 257.54 ps. At SS the same terms give
419.40 ps, and so does the model. No clock reconvergence credit applies to
an input path, and the capture clock carries the late derate in both.

The 1.0 comparison took the reference arrival from the sign-off report and
subtracted the arc at ideal edges. That arrival includes the
``BUFx4_ASAP7_75t_R`` that drives ``core_clk`` in the SDC, while an arc
counts from the pin. The following table splits the difference, in ps of
hold slack. The sign-off figures are those of the whole sign-off run of
release 1.0.

==================================================== ====== ======
Term                                                 FF     SS
==================================================== ====== ======
Slack from the model, 1.0 comparison                 22.0   47.7
Hold uncertainty, which the chip applies             -10.0  -10.0
Driving cell at ``core_clk``, late                   -9.8   -18.3
Driving cell at ``scan_en``, which delays the data   +2.7   +5.1
Arc read at the pins' slews in place of ideal edges  -1.0   -4.2
Sign-off extraction and delay calculation            -1.8   -3.8
Sign-off slack                                       2.0    16.5
==================================================== ====== ======

The sign-off slews at the pins were 18.8 ps at ``core_clk`` and 9.0 ps at
``scan_en`` at FF, and 38.8 and 19.4 ps at SS. Its own extraction and
delay calculation make its arc from the pins 260.3 ps at FF and 427.4 ps
at SS, against 258.5 and 423.6 ps from the model at the same slews. With
the project's final SPEF and the driving cells, the timer's arc from the
pins is 258.75 ps at FF and 423.20 ps at SS, against 258.33 and 423.04 ps
from the model at its slews.

The ``scan_en`` arcs were therefore right, and nothing in the model's
generation caused the difference. Its inputs are now the plain SDC of
section 7.2, whose delays hold the reference arrival as numbers, and the
read-back of section 7.5 compares every arc from the pins.

7.4 Delay Arcs Without Derates
------------------------------

The comparison of section 7.5 found that the clock-to-output and
combinational arcs of every model lacked the SDC's 5% derates, while the
setup and hold arcs had them. A strip FF shift model written from the SDC
without its ``set_timing_derate`` lines had the same clock-to-output arcs,
and they agreed within 0.8 ps with the timer's paths without derates. The
models are now written as before, and ``scripts/liberty_derates.py`` then
multiplies the ``cell_rise`` and ``cell_fall`` tables of those arcs by the
SDC's late (1.05) or early (0.95) factor. The writer marks the early arc of
each pair with ``sdf_cond``. The script stops on a derate that differs
between cells and nets, or one on checks or on the clock or data alone,
which one factor could not stand for. The read-back fails a model whose
first lines do not name it.

The following table gives the model's arc less the timer's, in ps, over
both modes, before (models of commit 4180409) and after (fcd8bf8).

======================= ======== ================ ================ ============= =============
Arcs                    Revision Before, FF       Before, SS       After, FF     After, SS
======================= ======== ================ ================ ============= =============
Late clock to output    Base     -27.7 to -11.1   -52.0 to -20.7   -0.1 to +0.6  0.0 to +1.4
Early clock to output   Base     +10.7 to +26.7   +18.9 to +50.2   -0.7 to 0.0   -0.7 to 0.0
Late combinational      Base     -16.1 to -8.1    -30.6 to -14.2   +0.1 to +0.7  +0.3 to +1.2
Early combinational     Base     +7.0 to +8.9     +12.3 to +16.0   +0.2 to +0.4  +0.2 to +0.4
Late clock to output    Strip    -33.5 to -11.4   -62.0 to -21.0   0.0 to +0.5   -0.1 to +1.2
Early clock to output   Strip    +10.5 to +31.7   +18.4 to +60.0   -0.8 to 0.0   -0.7 to 0.0
Late combinational      Strip    -18.8 to -7.1    -37.5 to -13.1   0.0 to +0.6   +0.2 to +0.8
Early combinational     Strip    +6.1 to +7.7     +11.2 to +14.6   +0.2 to +0.3  +0.2 to +0.3
======================= ======== ================ ================ ============= =============

Before the fix a chip timing the block's outputs with these models would
have seen them up to 62 ps early for setup at SS and up to 32 ps late for
hold at FF. The setup and hold arcs did not change.

7.5 Read-Back Against the Timer
-------------------------------

``flow/pmap/handoff_timing.tcl`` reads the hand-off SDC of each mode at SS
and FF in a session where the sign-off helper is not sourced, and writes
the worst path of every port: setup and hold for each input and clock,
late and early clock to output for each output and clock, and late and
early combinational delay for each pair of ports. Each path is turned into
an arc from the pins, without the clock's arrival at its port, the data's
arrival at its port, the uncertainty and the reconvergence credit, and
with the slews at both pins. ``scripts/handoff_check.py`` reads the model
at those slews and at the output's load and fails beyond 3 ps (Integration
Notes, section 2.3). It also fails on a model arc that the timer does not
time, unless the SDC bounds that path with ``set_max_delay`` or makes it
false for hold, which it lists with its reason.

The following table gives the arcs compared in each revision, the same at
SS and FF.

========== ============= =============== ============== ========================
Mode       Setup, hold   Clock to output Combinational  Model arcs with a reason
========== ============= =============== ============== ========================
Functional 654           352             4              1
Shift      656           364             9              8
========== ============= =============== ============== ========================

The largest difference was +1.86 ps in the base revision and +2.33 ps in
the strip revision, both the setup arc of a detection input at SS
(``det_data[236]`` and ``det_data[183]``). At FF it was -1.25 and -1.52 ps,
the hold arc of the same inputs. The ``scan_en`` hold arc of the strip
shift FF model was 258.33 ps against 258.75 ps.

Two new faulty copies are refused in both revisions: the shift FF model
with its ``scan_en`` hold tables 10 ps lower, and timing from a session
that read the project's shift SDC, which sources the helper.

.. code-block:: text

   FAIL handoff_check: Liberty shift FF against the timer: scan_en hold arc to core_clk is 248.33 in the model and 258.75 in the timer, -10.41 ps beyond the tolerance of 3.0
   FAIL handoff_check: Liberty shift FF against the timer: the timer session had the sign-off helper (present)

The check that every model names its derates was seen to fail once by
hand, on a strip FF shift model written before ``liberty_derates.py``,
with ``no note that the SDC's derates were applied to the delay arcs``.

7.6 Release 1.1 Layouts
-----------------------

The release 1.1 run of e71513a (Whole Sign-off Runs record, section 8)
ran ``make handoff`` on the new layouts of both revisions, with spare
cells. Both passed with every faulty copy refused. The largest difference
against the timer was +1.46 ps and -1.06 ps in the base revision
(``det_data[248]``) and +1.97 ps and -1.40 ps in the strip revision
(``det_data[185]``), setup at SS and hold at FF.

.. code-block:: text

   handoff_check: Liberty SS against the timer: 654 setup and hold, 352 clock-to-output and 4 combinational arcs within 3.0 ps, largest difference +1.97 ps (det_data[185] setup from core_clk), 1 model arcs with a written reason
   handoff_check: Liberty shift FF against the timer: 656 setup and hold, 364 clock-to-output and 9 combinational arcs within 3.0 ps, largest difference -1.40 ps (det_data[185] hold from core_clk), 8 model arcs with a written reason

7.7 Release 1.3 Layouts
-----------------------

The working build of the release 1.3 RTL ran ``make handoff`` on the new
layouts of both revisions. The views were written, and the read-back
failed on two arcs in each revision, both hold arcs of the shift model at
SS. Every other arc lay within 3 ps.

.. code-block:: text

   FAIL handoff_check: Liberty shift SS against the timer: ahb_hsel hold arc to fabric_clk is -13.48 in the model and -18.90 in the timer, +5.42 ps beyond the tolerance of 3.0
   FAIL handoff_check: Liberty shift SS against the timer: ahb_htrans[1] hold arc to fabric_clk is -10.68 in the model and -16.10 in the timer, +5.42 ps beyond the tolerance of 3.0

In the strip revision the same two arcs are off by +5.51 ps (15.06 in the
model against 9.56 in the timer). At FF the same arcs are off by +2.34 and
+2.41 ps, the largest differences there. The worst hold end of both ports
is ``u_regs.data_address[2]``, an ``SDFHx2``.

Single sessions on the base revision's final database narrowed it down.
Each wrote the model of the base top from a changed copy of the shift
view SDC (the hand-off SDC without driving cells) and read the first
value of the ``ahb_hsel`` fall hold table, or timed the port's paths
under the same SDC.

============================================== ===================
Session                                        ``ahb_hsel`` fall
                                               hold, first value
============================================== ===================
Functional model, as built                     -18.79 ps
Shift model, as built                          -13.37 ps
Timer, shift view SDC and functional view SDC  -18.79 ps
Shift, fabric clock period 2.5 ns              -13.37 ps
Shift, functional maximum input delays         -13.37 ps
Shift, ``scan_en`` held at 0 or at 1           -13.37 ps
Shift, ``fabric_rst_n`` held at 1              -13.53 ps
Shift, functional slice views                  -13.37 ps
Shift, ``scan_mode`` held at 0                 -18.79 ps
Shift, ``data_address[2]`` as ``SDFHx1``       -15.97 ps
Functional, reset synchronizer's ``scan_mode``  -13.37 ps
inputs held at 1
============================================== ===================

So the model writer gives these two arcs, in shift mode alone, a
constant 5.42 ps more than the timer finds on the same paths, at every
point of the table. The timer has the same arcs in both modes. The term
comes with the fabric registers' reset taken from the ``fabric_rst_n``
port, as ``scan_mode`` selects in shift mode: the functional SDC with
only the fabric reset synchronizer's two ``scan_mode`` inputs held at 1
gives the shift model's value. That reset enters the logic ahead of
``data_address[2]``, whose data input the two ports share. The cause
inside the model writer was not found.
The release run of f1d3c2b (Whole Sign-off Runs record, section 11) failed
the read-back on the same four arcs, so release 1.3 is not signed off.
Section 7.8 gives the cause and the mend.

7.8 Reset Ports Held While Shifting
-----------------------------------

Single sessions on the base revision's final database of the release 1.3
build, at SS in shift mode, each wrote the model from a changed copy of the
shift view SDC or timed the ``ahb_hsel`` paths with it. The figure is the
first value of the ``ahb_hsel`` fall hold table, against -18.79 ps in the
timer (capture clock 162.533 ps, library hold 9.271 ps, data 190.597 ps to
``u_regs.data_address[2]/D``).

* Each element of the timer's path was given a fixed delay in turn
  (``set_assigned_delay`` on the input buffer, the ``AND3x1`` that joins
  ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready``, the ``BUFx2`` after it,
  the ``AO32x1``'s ``A1`` arc, both hold buffers, the wire into the
  ``AO32x1`` and the capture clock's leaf buffer), and the register's hold
  check one (``set_assigned_check``). The model moved by the same amount
  as the timer each time, so the term lay in no delay of the path. The
  same term (5.33 ps) stood on ``data_address[1]``, and ``ahb_haddr[2]``,
  whose path joins the same register at the ``AO32x1``'s ``A2`` pin, had
  none.
* The open timer, read from the routed netlist, the SPEF and the same SDC,
  gave the path a slack of 155.913 ps against the flow's 155.899 ps. Its
  model writer gives the arc the same value in both modes (-36.58 ps), but
  writes scalar checks without the SDC's derates, so it cannot stand in
  for the models that the read-back compares.
* Reading the netlist from Verilog in place of the database left the model
  at -13.37 ps.
* With ``fabric_rst_n`` held at 1, the timer's own path became 5.27 ps
  faster: the ``AO32x1``'s ``A1`` arc took 31.84 ps with its wire in place
  of 37.04 ps, and the arc became -13.53 ps, equal to the model's -13.53 ps.
  The ``AO32x1``'s ``A3`` pin is the fabric reset, which in shift mode comes
  from the ``fabric_rst_n`` port and in the functional mode from the
  synchronizer.

So the model describes these gates with the reset port static, and the
timer described them with it switching. The mode has no switching reset:
both resets are held inactive while shifting (Integration Notes, section
3), which the shift SDC did not state. It timed ``fabric_rst_n`` as a fabric
input and bounded ``core_rst_n`` with ``set_max_delay`` and a hold false
path. The shift SDC now holds both resets at 1 by case analysis and has
neither exception; the read-back's shift expectations give both ports no
arc and no combinational arc, and the sign-off configuration's shift-mode
crossing entry for ``core_rst_n``, which then matched nothing, is removed.

The working build ran the top's layout stages again, since each stage's
stamp holds both SDCs. The DEFs and netlists of both revisions came out
byte-identical to those of the release 1.3 run. ``make handoff`` then
passed in both revisions, every faulty copy refused:

.. code-block:: text

   handoff_check: Liberty shift SS against the timer: 654 setup and hold, 364 clock-to-output and 0 combinational arcs within 3.0 ps, largest difference +1.36 ps (det_data[170] setup from core_clk), 2 model arcs with a written reason
   handoff_check: Liberty shift FF against the timer: 654 setup and hold, 364 clock-to-output and 0 combinational arcs within 3.0 ps, largest difference -1.04 ps (det_data[170] hold from core_clk), 2 model arcs with a written reason

The strip revision's largest difference is +2.28 ps at SS and -1.49 ps at FF
(``det_data[244]``), in both modes. The four arcs of the miss now read:

========== ================= ======= ========= ========== ============
Revision   Arc               Corner  Model     Timer      Difference
========== ================= ======= ========= ========== ============
Base       ``ahb_hsel``      SS      -13.65 ps -13.64 ps  -0.01 ps
Base       ``ahb_htrans[1]`` SS      -10.84 ps -10.83 ps  -0.01 ps
Strip      ``ahb_hsel``      SS      14.89 ps  14.90 ps   -0.01 ps
Strip      ``ahb_htrans[1]`` SS      17.45 ps  17.47 ps   -0.01 ps
========== ================= ======= ========= ========== ============

These hold arcs of the models are within 0.2 ps of release 1.3's; the
change is in the timer's figure, which with the resets held is 5.26 to
5.35 ps higher than in release 1.3 and so agrees with the models. The
release 1.3 figures are those of the read-back in its ``make signoff`` run
(Whole Sign-off Runs record, section 11), the release 1.4 figures those of
the read-back in the release 1.4 run (same record, section 12), which are
equal to the working build's above:

========== ================= ========= ========= ========== ==========
Revision   Arc (shift, SS)   Model 1.3 Model 1.4 Timer 1.3  Timer 1.4
========== ================= ========= ========= ========== ==========
Base       ``ahb_hsel``      -13.48 ps -13.65 ps -18.90 ps  -13.64 ps
Base       ``ahb_htrans[1]`` -10.68 ps -10.84 ps -16.10 ps  -10.83 ps
Strip      ``ahb_hsel``      15.06 ps  14.89 ps  9.56 ps    14.90 ps
Strip      ``ahb_htrans[1]`` 17.63 ps  17.45 ps  12.12 ps   17.47 ps
========== ================= ========= ========= ========== ==========

The release 1.4 models ask the chip for 0.16 to 0.18 ps less hold on these
inputs than the release 1.3 models did. The functional models are
unchanged. At each shift corner the read-back now compares 654 setup and
hold arcs and no combinational arc, where the release 1.3 run compared 656
and 9: the arcs of the two reset ports.

8. Not Checked
==============

The following items are open or were not run.

* ``make pins-moved`` on the strip revision, whose views were made in
  section 6.
* The hand-off SDC was read on the routed netlist once by hand (section
  7.2). The read-back reads it on the final database, which holds the same
  netlist. No chip-level tool has read the SDC, the LEF or the models.
* The models are compared with the timer at SS and FF, not at TT, and
  only their worst arc of each kind for each port and clock. The tables'
  other slews and loads are compared only where the driving cells and the
  4 fF loads put them. The minimum period, pulse width and clock tree
  path arcs are not compared.
* The comparison uses the flow's own timer and extracted parasitics. The
  sign-off command extracts afresh and calculates delays its own way,
  which moved the ``scan_en`` arc by 1.8 ps at FF and 3.8 ps at SS.
* The GDS check finds the slice layout but compares no shape with the
  DEF. The netlists are copied and not read back.
* The abstract's obstructions cover its own pins on M4, M5 and M7, and the
  layout and the supply pins reach past the north and south edges by up
  to 23 nm. A neighbour that abuts the north edge in the strip revision
  sees these shapes.
* The supply pins in the pin table are left out, since they are not
  perimeter pins. The LEF check compares them with the DEF.
