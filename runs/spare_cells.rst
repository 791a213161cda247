.. ==========================================================================
.. spare_cells.rst  Spare cell groups at both levels
.. ==========================================================================

============
Spare Cells
============

1. Change
=========

Release 1.0 had no spare cells, so any change after the base layers were
fixed would have been an all-layer change. The placement stage of each
level now adds spare groups after global placement and before
legalization (Block Specification, section 15.7). Each group holds 12
logic cells and 4 tie cells, all regular threshold voltage. The slice
takes 16 groups and the top 32. The script ``flow/common/spares.tcl``
places one set of groups around the registers of each unit, split by
register count and position, one at the port buffers of each die edge
with ports, and the rest one at a time on the cell farthest from every
group so far.

The first trial put 60% of the groups on the units and left 2 for the
farthest-cell fill in the slice, where the farthest cell was 46.9 um from
a group. With half of the groups on the units the slice's reach fell to
30.4 um. The first trial also tied four cells to each tie cell (up to 12
input pins). The tie cells now drive at most eight pins each. The layout
tool still warns that each tie net holds more than one pin (RSZ-9918),
and leaves them as they are because they are don't touch.

2. Figures
==========

The following table gives the spare cells and the design's own cells at
each level, from the placement and final stages of the release 1.1 run
(README, section 2), whose final DEFs equal those of the build that the
lists under ``doc/`` were written from. ``spare_reach_um`` is the largest
distance from any placed cell to the nearest group, at placement.

============ ====== ====== ============ ============= ============ ===========
Level        Groups Spares Reach (um)   Placed cells  Final cells  Utilization
============ ====== ====== ============ ============= ============ ===========
Base slice   16     256    30.4         23,229        24,288       59.6%
Base top     32     512    36.2         43,962        56,463       --
Strip slice  16     256    29.1         23,320        24,582       64.1%
Strip top    32     512    33.5         43,976        56,531       --
============ ====== ====== ============ ============= ============ ===========

The spare cells are 256 of 24,544 cells in a slice (1.0%) and 512 of
56,975 at the top (0.9%), or 28.0 um2 and 56.0 um2 of cell area. The
slice's utilization rose from 59.4% to 59.6% in the base revision and
from 63.8% to 64.1% in the strip revision. The SLVT share of the placed
slice fell from 13.5% to 10.8% (base). The spares themselves account for
0.1 points of that, and the rest comes from the placement's timing repair
on the moved cells, which was not traced further.

3. Checks
=========

The spares pass every check of both levels in the working build and the
release run: equivalence of the routed netlists (the spare flops and
gates drive nothing), the scan checks (the spare flops are not scan
flops), the SLVT share, the reset check, legal placement, DRC and LVS in
sign-off. The SLVT check's faulty copy stopped at the first spare,
because a don't-touch cell cannot change its master. The copy now leaves
don't-touch cells as they are.

``make spare-lists`` writes the spare cells of each level with places and
tie nets into ``doc/spares_REVISION_LEVEL.csv``, and ``make
spare-picture`` draws the groups over the top's slices
(``doc/images/spares_REVISION.svg``).

4. Not Checked
==============

No metal-only change has been made with the spares. The reach is a
straight-line distance to the group's first cell, not a routed length.
