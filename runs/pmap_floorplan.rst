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

1. The slice abstract is 134.514 by 103.680 um.
2. Slice columns stand on a 0.432 um grid, where the 54 nm sites and the
   48 nm M5 tracks of the slice pins meet. The column pitch is the largest
   multiple of 0.432 um within the slice width plus the 12 um channel limit,
   146.448 um, which leaves channels of 11.934 um.
3. The width is three column pitches and one slice, 573.858 um.
4. A ratio of 1.6 to 1 gives a height of 358.560 um (rounded to whole rows
   of 0.27 um), so the spine is 151.200 um high, from y = 103.680 to
   254.880 um.
5. The spine and the six channel pieces hold 94,191 um2 for 9,460 um2 of top
   cells (flops counted at their scan size), 10% of the room. The script
   would grow the spine if that share passed 50%.

The following table gives the result against the first estimate of the
plan.

================== ================== ===================== ===============
Figure             Plan estimate      Slice abstract        Unit
================== ================== ===================== ===============
Slice              118 x 138          134.514 x 103.680     um
Channel            12                 11.934                um
Outline            510 x 320          573.858 x 358.560     um
Spine              42                 151.200               um
Top cells / room   --                 9,460 / 94,191        um2
================== ================== ===================== ===============

2. Spine Height
===============

The slice came out wider than high, because its 16 banks stand eight
abreast with four 16.2 um bank channels. Four such slices set the width,
the ratio then sets the height, and the two rows of flat slices leave the
spine three times its planned height. The outline is 206,000 um2, of which
the top logic fills a twentieth.

A slice of the same area (13,947 um2) proportioned about 110 by 127 um gives
the planned spine. With four columns, three 11.9 um channels and the ratio
of 1.6, the width is 474 um, the height 296 um and the spine 42 um, and the
top cells fill a third of the spine and channels. The outline is then
141,000 um2, 32% smaller. Such a slice needs its eight banks abreast within
110 um, for example with bank channels of about 10.8 um in place of 16.2 um,
and a bank arrangement of at most 117 um (92% of 127 um).

A trial confirmed this. The slice abstract was redrawn at 109.620 by
127.440 um with the same pins, centred on the north edge, and M6 supply
straps at the same pitch, and the top was placed against it with the same
timing view. The following table compares it with the present slice.

============================== ==================== ====================
Figure                         Slice 134.5 x 103.7  Slice 109.6 x 127.4
============================== ==================== ====================
Outline (um)                   573.858 x 358.560    473.796 x 296.190
Spine (um)                     151.200              41.310
Channel (um)                   11.934               11.772
Top cells / room               10%                  33%
Setup WNS at placement (ps)    +23.1                +45.4
Hold WNS at placement (ps)     +19.2                +15.8
Placed cells, taps left out    66,325               63,153
Global route overflow (tracks) 1                    17
============================== ==================== ====================

The narrower slice shortens the spine's wires, so the top places with more
slack and fewer repair buffers, and global routing stays clear.

3. Strip Revision
=================

The strip takes 6% of the height, 21.5 um, from the north edge. Each slice
row gives up half of it, so the north row moves south by 21.5 um and the
south row's top edge by 10.8 um. The band that is spine in both revisions
runs from y = 103.680 to 244.123 um, and the west and east pins stand in
it.

4. Pins
=======

Pins are placed by ``place_pin`` in a fixed order, so that both revisions
give the same positions on the west, south and east edges. The following
table gives each edge.

====== =================================== ===== ========= =====================
Edge   Pins                                Layer Pitch um  Centre
====== =================================== ===== ========= =====================
West   ``det_valid``, ``det_ready``,       M4    0.096     Middle of the common
       ``det_data``, lane by lane                          band, y = 173.9
East   ``plot_*``                          M4    0.096     As west
North  ``ahb_*``, ``irq``                  M5    0.096     Middle channel,
                                                           x = 286.93
South  ``scan_*``, resets, ``core_clk``    M5    0.192     As north, core_clk
       in the middle, ``fabric_clk``                       at the centre
====== =================================== ===== ========= =====================

The 264 west pins span 25.3 um and the 131 east pins 12.6 um, well inside
the common band. The 88 north pins span 8.4 um of the middle channel, so
their wires reach the spine without crossing a slice.

5. Power Grid and Feed Points
=============================

The top rails are on M1 and M2, with M5 straps every 5.4 um and M6 straps
every 5.4 um in the spine and channels only. M7 straps 0.544 um wide, VDD
and VSS alternating at a 10.8 um pitch, cross the whole block, land on the
slices' M6 supply pins through V6 at a cut pitch of 78 nm, and are the
block's supply pins.

The chip's M8 straps are assumed to run east-west at a 25 um pitch for each
net, VDD at y = 12.5 + 25k um and VSS at y = 25 + 25k um, counted from the
south edge, which both revisions keep. ``make power-sources-top`` writes each
crossing of an M7 strap with an M8 strap of its net to
``flow/pmap/power_sources.toml``, a file that the sign-off configuration can
include. The present grid gives 52 VDD straps with 14 crossings each (728
points) and 53 VSS straps with 14 each (742 points).

6. Open
=======

* The outline follows the slice. A re-proportioned slice changes every
  figure above, and ``flow/pmap/power_sources.toml`` is then written again.
* Static IR drop has not been computed at the top yet.
