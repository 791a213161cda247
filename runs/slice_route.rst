.. ==========================================================================
.. slice_route.rst  Routing closure of the slice
.. ==========================================================================

=============================
Slice Routing Closure
=============================

1. Run
======

The slice was built with ``make route-check-slice gds-slice`` from the
floorplan on, with the bank columns moved as described below. The route
stage makes a global route, repairs setup and hold on it and routes in
detail on M2 to M6. The final stage checks antennas, places fillers,
checks the wiring again and writes ``final.odb`` and ``final.def``. The
netlist ``final.v`` is written from it, and KLayout merges ``final.gds``.
Slack is read on the flow's extraction, setup at SS and hold at FF.

2. Cause
========

The first route (first routing trial record) left 5,762 router
violations, nearly all on M4 at the eight pin edges. The router enters
each register file pin with a via from the M5 track that crosses it.
The via's M4 pad is 46 nm long and the pin only 24 nm deep, and the
floorplan had put every pin edge on a 0.144 um grid, where an M5 track
runs through the middle of each pin. The pad therefore reached 11 nm
past the pin's inner end, into the 24 nm gap before the ends of the
bank's 96 nm M4 supply pins and within 65 nm of its M4 obstruction. The
routed wire of ``_03967_`` shows it::

    M4 ( 9660 2220 ) RECT ( 11 -12 61 12 )
    M4 ( 9660 2220 ) VIA45

with the violation against the supply pin that ends at x = 9.624 um::

    violation type: Corner Spacing
        srcs: net:_03969_ net:VDD
        bbox = (9.6240, 2.5200) - (9.6370, 2.5440) on Layer M4

A check of M4 stubs drawn from the pin centre outward found no violation,
so metal that stops at the pin's inner end is clean. Of the eight pins in
each 1.152 um period of the supply pins, the three that lie 72 nm or
more from a supply pin had next to none.

The pins were on their M4 tracks (bank origins on 2.16 um, a multiple of
the 0.048 um M4 pitch). The other 18 violations came from banks standing
back to back 8 nm apart, against the 18 nm spacing of their M1 to M3
obstructions.

3. Fix
======

Each bank column now moves west, by less than one M5 pitch, until the M5
track over its pins lies 23 nm from their inner end, so that the via pad
ends flush with the pin. The left banks of the pairs move 11 nm, the
right banks 37 nm, and the backs end 34 nm apart. The core width is kept,
and the channels are 10.894 um wide. The route stage stops at once if a
bank pin is off these tracks.

The following ideas were tried first on the old floorplan and changed
nothing at the pin edges:

* ``-via_in_pin_bottom_layer M4 -via_in_pin_top_layer M4``, the same
  counts round by round.
* Routed M4 stubs from each pin outward before detailed routing. The
  router replaced them with vias on the pins, and 2,302 violations were
  left after four rounds.
* An M4 obstruction between the pins and the bank's own obstruction.

The global route kept back 25% of every layer and overflowed on some 500
gcell edges along the channels. It now keeps back 30% of M2 and 5% of M3
to M6, and overflows on none.

The router ends its first call after four rounds with some 250 to 300
violations left in the band above the channel mouths, among AO332x1
cells. A second call starts from those wires and closes them in 10 to
30 s. The stage makes up to three calls. With setup and hold met on the
routed wires, no repair follows the detailed route.

Note that the router's count at each round includes some 1,700 markers
against fixed shapes that its final check does not keep, so a round
count near 2,000 does not mean that the route fails.

4. Results
==========

The following lines from the route log give the global route and the
router calls::

    global route overflow 0 tracks
    global route overflow after repair 0 tracks
    global route setup 14.6 ps, hold 6.0 ps
    detailed route call 1: 287 violations
    detailed route call 2: 0 violations

The following table gives the slice before and after the fix. The first
route stood on the placement and clock tree of the clock tree record,
the new one on those rebuilt from the moved banks.

=============================== ================== ==================
Figure                          First route        This route
=============================== ================== ==================
Global-route overflow           534, then 653      0, then 0
Repair on global routes         476 + 86 hold      312 + 104 hold
Router violations               5,762              0
Router calls                    1                  2
Unrouted nets                   --                 0
Antenna violations              --                 0
Setup WNS, SS                   +9.4 ps (global)   +23.2 ps
Hold WNS, FF                    +8.9 ps (global)   +6.4 ps
Setup WNS, FF                   --                 +210.7 ps
Hold WNS, SS                    --                 +25.2 ps
Wire length                     297 mm             292 mm
Route stage run time            about 4 min        59 s
=============================== ================== ==================

The worst setup path runs from ``u_sweep.marker_azimuth[0]`` to
``u_sweep.sweep_end[7]``, and the worst hold end is
``u_link.port_data[18]``. The final stage took about 5 s and the GDS
merge about 6 s on 8 threads.

5. Sign-off
===========

The sign-off runs read a clean copy of the committed files. Their
``[files]`` paths (``build/pmap_slice/synth.v``, ``final.def`` and
``final.gds``) match the flow's outputs.

``signoff run signoff/pmap_slice.toml --only slack,electrical`` took
1.7 min. Slack passed all 36 items, with a setup slack of 34.9 ps and a
hold slack of 8.6 ps. Electrical failed one item::

    fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[2], scan_out[3]

These two ports are joined straight to a FIFO flop already in the placed
database, where the scan chains are stitched after the port buffers.

A whole run took 11 min and failed. Every check that reads the final
netlist stopped at its first line, because the clock tree gives two
buffers the names of their own output nets (``bank_clock_trunk`` and
``register_clock_delay_0``)::

    ERROR: Cannot add cell `\bank_clock_trunk' because a signal with the same name was already created

A second whole run on a copy whose clock tree names those nets apart
(``_net`` appended, not committed) read the netlist. The following table
gives the verdict of each check in both runs.

=============== ========================= ==================================
Check           Names as committed        Nets named apart
=============== ========================= ==================================
routing         pass, 0 violations        pass
drc, lvs        pass                      pass
placement, grid pass                      pass
macros          pass                      pass
slack           pass                      pass, setup 32.9 ps, hold 8.6 ps
corners, clocks pass                      pass
sdc             pass                      pass
parasitics      fail, the two nets        pass
equiv, rtl      error, netlist unread     pass
crossings       error, netlist unread     pass
power, ir       error, netlist unread     pass, 77.7 mW, 0.50% drop
structure       error, netlist unread     fail, 9 unread inputs
electrical      fail, port_buffers        fail, port_buffers
gatesim         fail                      fail, all 24 runs
mutants         open (pending)            open (pending)
record          error, no row             error, no row
=============== ========================= ==================================

The unread inputs are ``link_data[124]`` to ``[126]``, ``[188]``,
``[189]`` and four more. Every gate simulation from the all-ones start of
seed 2 stops at the ``no_overflow`` assertion of the top's collector
(``pmap_tb.dut.u_collect.g_fifo[5]``), on the synthesized netlist as on
the final one, so the layout does not cause it. The record check wants a
row of the slice in ``runs/signoff.csv``, written by a run with
``--record``.

6. Not run
==========

The results above are from one build of the committed RTL. The lock
check was not run in the copy. The flow's extraction uses one set of RC
rules for both corners, and paths through the register file rest on its
typical view. The placement and clock tree were rebuilt for the moved
banks, and their records still give the figures of the earlier build.
The views of the slice are still written from the clock tree database.
