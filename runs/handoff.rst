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
cell, which the models leave out.
The base revision's
sign-off hold report has no ``scan_en`` path, so it gives no comparison.
The one combinational path that the sign-off reports give,
``fabric_rst_n`` to ``ahb_hresp`` at SS with 4.313 ns of slack in the base
revision, implies 662 ps of delay against 608.8 ps in the model at the
smallest slew and load. The sign-off timing has a 4 fF load and the
driving cell on the input.

7. Not Checked
==============

The following items are open or were not run.

* ``make pins-moved`` on the strip revision, whose views were made in
  section 6.
* The shift models are read back for their arcs only, and only the
  ``scan_en`` and ``fabric_rst_n`` figures of section 6.3 were compared
  with the sign-off timing. The hold arcs at ``scan_en`` are optimistic
  by up to 31 ps against it.
* No functional model figure is compared with the sign-off command's own
  timing of the block, and no chip-level tool has read the LEF or the
  models.
* The GDS check finds the slice layout but compares no shape with the
  DEF. The netlists are copied and not read back.
* The abstract's obstructions cover its own pins on M4, M5 and M7, and the
  layout and the supply pins reach past the north and south edges by up
  to 23 nm. A neighbour that abuts the north edge in the strip revision
  sees these shapes.
* The supply pins in the pin table are left out, since they are not
  perimeter pins. The LEF check compares them with the DEF.
