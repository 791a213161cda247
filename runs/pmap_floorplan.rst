.. ==========================================================================
.. pmap_floorplan.rst  Top outline, pins and supply feed points
.. ==========================================================================

============================
Top Floorplan and Power Grid
============================

1. Outline
==========

The outline is derived by ``flow/pmap/floorplan.tcl`` from the slice abstract
of ``make views-slice`` and from the synthesized top netlist, so it follows
both without edits. The slices stand in two rows of four, flush with the
west, north and south edges, and the spine between the rows carries the top
logic. The derivation runs as follows.

1. The slice abstract is 113.238 by 125.280 um.
2. Slice columns stand on a 0.432 um grid, where the 54 nm sites and the
   48 nm M5 tracks of the slice pins meet. The column pitch is the largest
   multiple of 0.432 um within the slice width plus the 12 um channel limit,
   124.848 um, which leaves channels of 11.610 um.
3. The width is three column pitches and one slice, 487.782 um.
4. A ratio of 1.6 to 1 gives a height of 304.830 um, rounded to whole rows
   of 0.27 um, so the spine is 54.270 um high, from y = 125.280 to
   179.550 um.
5. The spine and the six channel pieces hold 35,199 um2 for 9,460 um2 of top
   cells (flops counted at their scan size), 27% of the room. The script
   would grow the spine if that share passed 50%, to leave room for repair
   and the clock tree.

The following table gives the result against the first estimate of the
plan.

================== ================== ===================== ===============
Figure             Plan estimate      Slice abstract        Unit
================== ================== ===================== ===============
Slice              118 x 138          113.238 x 125.280     um
Channel            12                 11.610                um
Outline            510 x 320          487.782 x 304.830     um
Spine              42                 54.270                um
Top cells / room   --                 9,460 / 35,199        um2
================== ================== ===================== ===============

2. Spine Height
===============

The first slice abstract was 134.514 by 103.680 um, because its 16 banks
stood eight abreast with four 16.2 um bank channels. Four such slices set
the width, the ratio then set the height, and the two rows of flat slices
left a spine of 151.2 um, nearly three times the plan, with the top logic
filling a tenth of the room.

A slice of the same area proportioned about 110 by 127 um gives the planned
spine. A trial confirmed it: the slice abstract was redrawn at 109.620 by
127.440 um with the same pins and supply straps, and the top was placed
against it with the same timing view. The slice was then rebuilt with bank
channels of 10.8 um, which gives the present 113.238 by 125.280 um. The
following table compares the three placements.

============================== =============== =============== ===============
Figure                         First slice     Trial slice     Present slice
============================== =============== =============== ===============
Slice (um)                     134.5 x 103.7   109.6 x 127.4   113.2 x 125.3
Outline (um)                   573.9 x 358.6   473.8 x 296.2   487.8 x 304.8
Spine (um)                     151.200         41.310          54.270
Top cells / room               10%             33%             27%
Setup WNS at placement (ps)    +23.1           +45.4           +44.7
Hold WNS at placement (ps)     +19.2           +15.8           +23.0
Placed cells, taps left out    66,325          63,153          63,219
Global route overflow (tracks) 1               17              1
============================== =============== =============== ===============

The narrower slices shorten the spine's wires, so the top places with more
slack and fewer repair buffers. The outline came down from 205,800 um2 to
148,700 um2.

3. Strip Revision
=================

The strip takes 6% of the height, 18.3 um, from the north edge. Each slice
row gives up half of it, so the north row moves south by 18.3 um and the
south row's top edge by 9.1 um. The band that is spine in both revisions
runs from y = 125.280 to 170.405 um, and the west and east pins stand in
it. The slice's bank arrangement takes 85.2% of its height, under the 92%
that the strip leaves room for.

4. Pins
=======

Pins are placed by ``place_pin`` in a fixed order, so that both revisions
give the same positions on the west, south and east edges. The following
table gives each edge.

====== =================================== ===== ========= =====================
Edge   Pins                                Layer Pitch um  Centre
====== =================================== ===== ========= =====================
West   ``det_valid``, ``det_ready``,       M4    0.096     Middle of the common
       ``det_data``, lane by lane                          band, y = 147.84
East   ``plot_*``                          M4    0.096     As west
North  ``ahb_*``, ``irq``                  M5    0.096     Middle channel,
                                                           x = 243.89
South  ``scan_*``, resets, ``core_clk``    M5    0.192     As north, core_clk
       in the middle, ``fabric_clk``                       at the centre
====== =================================== ===== ========= =====================

The 264 west pins span 25.3 um and the 131 east pins 12.6 um, inside the
45.1 um common band. The 88 north pins span 8.4 um of the middle channel, so
their wires reach the spine without crossing a slice.

5. Power Grid and Feed Points
=============================

The top rails are on M1 and M2, with M5 straps every 5.4 um and M6 straps
every 5.4 um in the spine and channels only. M7 straps 0.544 um wide, VDD
and VSS alternating at a 10.8 um pitch, cross the whole block and land on
the slices' M6 supply pins through V6 at a cut pitch of 78 nm. The M7
straps alone are the block's supply pins. The rails and straps that reach
the die edge are taken off the pin list after the grid is built.

The chip's M8 straps are assumed to run east-west at a 25 um pitch for each
net, VDD at y = 12.5 + 25k um and VSS at y = 25 + 25k um, counted from the
south edge, which both revisions keep. ``make power-sources-top`` writes each
crossing of an M7 strap with an M8 strap of its net to
``flow/pmap/power_sources.toml``, which the sign-off configuration includes.
The present grid gives 45 straps of each net with 12 crossings each, 540
points a net.

6. Open
=======

* ``flow/pmap/power_sources.toml`` must be written again whenever the
  outline or the M7 pitch changes.
* Static IR drop has not been computed at the top yet.
