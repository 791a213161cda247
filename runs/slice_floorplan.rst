.. ==========================================================================
.. slice_floorplan.rst  Slice floorplan: size, bank channels and band
.. ==========================================================================

=======================================
Slice Floorplan: Size, Channels, Band
=======================================

1. Design
=========

The slice has its pins on the north edge, which faces the spine. The 16
banks stand near the south edge in two rows of eight, each row made of four
mirrored pairs. The left bank of a pair is mirrored (MY) and the right one
is not (R0), so the M4 pins of both face the vertical channel between them,
and neighbouring pairs stand back to back. The lanes and the crossbar take
the band between the two rows and the channels, and the link and issue
logic takes the band along the north edge. Banks 0 to 7 form the north row
and banks 8 to 15 the south row, west to east.

2. Core size
============

The core is sized for 60% utilization (cells, taps and macros over the
core) from the netlist of the RTL at commit 1665dd8 (UPDATE_LANES = 4).
The following table gives the terms.

=============================================== =============
Term                                            Value
=============================================== =============
Standard cells after synthesis                  3,024.1 um2
Scan swap, 3,454 flops at +0.0729 um2           +251.8 um2
Port and repair buffers of placement, 7%        +229.3 um2
Register files, 16 x 8.36 x 33.6 um             4,494.3 um2
Taps, one per 12.5 um of row                    0.86% of core
Core, (3,505.2 + 4,494.3) / (0.60 - 0.0086)     13,527 um2
=============================================== =============

The width follows from the banks: 8 x 8.36 um plus four channels of
10.8 um, with each pin edge put on the 0.144 um grid where M3 and M5 tracks
both cross the 24 nm long pins, gives 110.6 um. The height is rounded up to
the 2.16 um grid on which rows and the M4 pin tracks meet, 123.1 um. With a
margin of 1.3 um by 1.1 um that keeps the rails inside, the die is 113.2 by
125.3 um.

The band between the bank rows takes the height up to 86% of the core,
36.7 um. The banks then span 104.9 um, 85.2% of the core height, within
the limit of 92%, and the north band is 17.2 um. In the strip revision the
slice loses about 9.6 um, which leaves about 7.6 um for the north band.

Four slices with three 12 um channels give a block 489 um wide, so an
outline of 1.6 to 1 is 306 um high and leaves a spine of about 55 um
between the two rows of slices.

3. Channel width and band height
================================

The first placement had 16.2 um channels, chosen so that every row piece
beside a bank is over 14 um long, and split the free height evenly between
the crossbar band and the north band. Its global route, with a quarter of
each layer kept back, overflowed by 2,813 tracks, 11% of the die over its
capacity. The overflow lay over the middle banks of the south row and in
the band above them, almost all horizontal and mostly on M6, which is the
only horizontal layer over the banks. The crossbar's buses between the
lanes and the channels run horizontally, and a wide, low slice gives them
few tracks.

Placements with narrower channels and a taller band were tried on the same
netlist. The following table gives the results of each, at the slow corner
with ideal clocks.

========= ============== =============== ============ ========= ==========
Channel   Band height    Core            Banks span   WNS       Overflow
========= ============== =============== ============ ========= ==========
16.2 um   half the rest  131.9 x 101.5   84.2%        +52.6 ps  2,813
16.2 um   up to 92%      131.9 x 101.5   90.5%        +58.3 ps  1,720
13.0 um   half the rest  119.3 x 110.2   81.5%        +54.0 ps  1,472
13.0 um   up to 92%      119.3 x 110.2   89.3%        +61.5 ps  841
10.8 um   up to 92%      110.6 x 118.8   90.1%        +53.6 ps  878
10.8 um   up to 86%      110.6 x 118.8   86.5%        +51.8 ps  570
8.6 um    up to 92%      102.0 x 129.6   90.9%        +45.3 ps  214
8.6 um    up to 86%      102.0 x 129.6   85.9%        +58.6 ps  481
========= ============== =============== ============ ========= ==========

Overflow falls as the channels narrow, because the slice grows taller and
the band gains horizontal tracks. A 10.8 um channel still has 300 M3 and
225 M5 tracks for the 412 pins of a pair. The 8.6 um channel routes best,
but its slices are 104.6 um wide, so a 1.6 to 1 outline leaves a spine of
about 20 um, where the top's 54,000 cells need about 30 um at 60%. Banks
that span 92% of the height would leave no north band in the strip
revision. The floorplan therefore uses 10.8 um channels and a band up to
86% of the height. With the 7% growth of placement counted into the core
size, that placement overflowed by 534 tracks.

4. Taps and keep-outs
=====================

Rows are cut 1.08 um from the side edges of the banks and 0.54 um from
their top and bottom. Row pieces in the channels are 8.6 um long. Taps are
placed every 25 um with a tap at each row end, 400 taps and 2,472 end taps
in all. The early sign-off run found every cell within 30 um of a tap.

5. Not checked
==============

Detailed routing has not been run, so the overflow figures are estimates
from global routing. The strip revision has not been laid out.
