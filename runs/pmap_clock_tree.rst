.. ==========================================================================
.. pmap_clock_tree.rst  Top clock tree, root gates and global route
.. ==========================================================================

=================================
Top Clock Tree and Global Route
=================================

1. Run
======

The placed top was given its clock tree by ``make cts-top``, timed by
``make timing-top`` and routed globally by ``make global-route-top``, all
from an empty build folder with the slice views of ``make views-slice``
(slice clock tree built, four update lanes). The clock tree stage loads SS
and FF, so that it can repair hold at FF. Every timing figure after the
tree below comes from a session of its own with one corner loaded, as the
view notes require, except those of the global route, whose session loads
both. Wires are estimated from the placement, clock wire priced as M5.

2. Root Clock Gates
===================

From an empty build folder, ``make ci`` failed the top's placement check.
Three of the eight root gates stood 10.3, 18.1 and 11.2 um from their slice
clock pins (slices 0, 6 and 7), against the 10 um allowed. The placement
script moved each gate and its enable chain beside the pin after global
placement, but left them movable. Their positions, printed after each step,
were still beside the pins after both legalizations and moved only in
``improve_placement``, which pulled gate 6 from x = 438.80 to 423.09 um.
The build folder that CI had passed in held a placement from older slice
views, which happened to leave the gates in place.

The gates and their enable chains are now put on free sites of the first
row outside the slice halo and fixed before global placement, so that no
later step moves them. Each gate now stands 0.71 um from its pin. The gate
is also sized from ICGx1 to ICGx4 at that point. It drives the slice's
clock pin (13.2 fF) alone, and at x1 the edge there took 204 ps at SS,
which made the slice's own tree 32 ps slower by its view. At x4 the edge
is 57 ps at SS and 25 ps at FF.

The same run showed a second fault in CI. The early sign-off of the top
reads the slice views of all three corners, but nothing in ``make ci``
built the TT and FF views, so it failed with no file at an empty build
folder. The top's early sign-off now depends on them.

The following table gives ``make ci`` from a fresh clone with an empty
build folder, at 8 threads.

=========================== ================= ====================================
Commit                      Time              Result
=========================== ================= ====================================
78f6022 (before)            158 s to failure  Early sign-off of the top: no TT view
1fb2860 (both fixes)        437 s             Pass, root_gates 8 gates, none far
2aea6eb (gates at x4)       363 s             Pass, root_gates 8 gates, none far
=========================== ================= ====================================

3. Clock Structure
==================

The core clock port stands in the middle of the south edge, under the
middle channel. Two BUFx16f buffers take the clock up the channel at a
third and two thirds of the way to the spine's middle line, and a third
drives the centre of the H-tree at (251.5, 152.4) um, midway between the
outer slice clock pins. From the centre a BUFx12f buffer on each side
feeds a BUFx12f buffer in each column, on the spine's middle line, which
drives the gates of the column's two slices 26.5 um north and south. These
nine buffers, the root of the register branch below and its delay buffers
are placed by script and kept from repair with ``set_dont_touch``.

The top's core registers, 14,819 of them, hang on a branch of their own
from the centre, on which the tree builder grows their tree (a 30 ps skew
limit, 367 buffers). The fabric clock gets a tree of its own from its port
(22 buffers). The top registers that launch into a slice or capture from
one (1,534) must be clocked at the latency of the slice's own registers,
which is the arrival at the slice's clock pin plus the tree delay of the
slice view's ``max_clock_tree_path`` arc at the pin's slew (306.1 ps at
SS). The view's ``min_clock_tree_path`` arc is the slice's early bank
clock and is not used. Delay buffers of about 24 ps are put ahead of the
register branch until the facing registers come within 15 ps of that.
The stage's log gives the following steps at SS.

::

    gates 220.0 ps, slice registers 577.0 ps, facing top registers 373.8 ps, gap 203.2 ps
    gates 219.3 ps, slice registers 576.4 ps, facing top registers 402.7 ps, gap 173.6 ps
    ...
    gates 219.3 ps, slice registers 576.4 ps, facing top registers 547.6 ps, gap 28.7 ps
    gates 219.3 ps, slice registers 576.4 ps, facing top registers 571.8 ps, gap 4.6 ps

Eight delay buffers were needed. The whole register branch moves, so the
skew among the top's registers stays as the builder left it.

The enable registers stay beside their gates but are clocked from the
register tree, not from the gates' leaf. On the leaf they were clocked
350 ps earlier than the slice registers that drive their ``busy`` input,
and the path from ``busy`` missed by 148 ps at SS
(``g_slice[6].u_slice/core_clk`` to ``u_clock_ctrl.g_slice[6].enable``).
From the register tree the worst of these paths has +93.0 ps at SS, and
the gating check at the gates, which now gives up the 350 ps, keeps
+193.0 ps of setup and +439.9 ps of hold. The specification (sections 11
and 16) places the enable registers beside the gates, which holds. The
short branch that the architecture plans for them does not, and that text
should follow.

4. Clock Figures
================

``flow/pmap/clock_report.tcl`` measures the arrivals at each group of
sinks, the mean of early and late, with one corner loaded. The following
table gives its figures.

=============================== ========== ========== ========== ==========
Sinks                           SS mean    SS spread  FF mean    FF spread
=============================== ========== ========== ========== ==========
Root gate clock pins (8)        219.4      1.0        138.9      0.9
Slice clock pins (8)            270.2      0.9        163.6      0.8
Slice registers, pin plus view  576.4      0.9        334.2      0.8
Top core registers (14,819)     572.4      8.9        334.3      16.0
Top registers facing a slice    572.4      8.9        334.7      15.1
Enable registers (8)            573.6      3.9        336.5      11.9
Fabric registers (330)          224.1      3.5        126.9      3.5
=============================== ========== ========== ========== ==========

All figures are in ps. The facing top registers stand 4.0 ps before the
slice registers at SS and 0.5 ps after them at FF. ``report_clock_skew``
gives 420 ps for the core clock, which is the pair of an enable register
and its gate, a gating check and not a register pair.

5. Timing
=========

The following table gives the top before and after the clock tree, and on
the global route's wires. Setup is read at SS and hold at FF.

=============================== ============== ============== ==============
Figure                          Placed, ideal  Clock tree     Global route
=============================== ============== ============== ==============
Setup WNS, functional           +42.7 ps       +4.8 ps        -10.8 ps
Setup TNS, functional           0              0              -67.2 ps
Setup ends failing              0              0              12
Hold WNS, functional            (ideal)        +5.3 ps        +0.5 ps
Cells, taps left out            64,294         64,783         64,783
Hold buffers                    --             1,047          1,047
SLVT share                      2.9%           2.9%           2.9%
Overflow (tracks)               4              --             4
=============================== ============== ============== ==============

The following table gives each mode at each corner after the tree, each
read in a session of its own.

========= ======= ============ ============ ================
Mode      Corner  Setup WNS    Hold WNS     Failing ends
========= ======= ============ ============ ================
func      SS      +4.8 ps      +19.0 ps     0
func      FF      +163.8 ps    +5.3 ps      0
shift     SS      +501.3 ps    +19.0 ps     0
shift     FF      +678.7 ps    +5.3 ps      0
========= ======= ============ ============ ================

The first shift-mode run failed by 2,105 ps, from ``core_rst_n`` through
the reset gating to ``det_ready`` and ``plot_tvalid``. The shift SDC bounded
the reset's paths by 833 ps while those outputs take a quarter of the
10 ns shift period outside. The bound is now one shift period.

The worst functional path after the tree runs from ``plot_tready``, 420 ps
outside, to ``u_plot_out.read_pointer[2]`` (+4.8 ps). The hold buffers sit
mostly on scan paths between neighbouring flops and behind the input port
buffers, whose minimum delay is 0 at the registers' mean arrival.

6. Global Route
===============

The global route (M2 to M7 with a quarter of each layer kept back, M1 for
pins and rails) leaves 4 gcell edges one track over the adjusted capacity,
in the spine near x = 200 to 232 um and beside the gate of slice 2. All of
them have free tracks in the full capacity. On the routed wires the plot
former's slot redirect to truncation path misses by 10.8 ps.

::

    u_plot_former.slot_truncated[13]$_DFFE_PP_/D  1349.0 1359.9  -10.8 (VIOLATED)
    u_collect.beat_azimuth[7]$_DFFE_PP_/D         1388.1 1394.5   -6.4 (VIOLATED)

Detailed routing was not run, because the route has overflow by the
measure of the runs table and setup is not met.

7. Not Checked
==============

* No repair was run after the global route, so the 12 ends that miss there
  were not tried against ``repair_timing`` on routed wire.
* Detailed routing, extraction and flat timing across both levels were not
  run. The slice enters only as its views, so paths inside it are its own
  record's.
* The global route's hold figure comes from a session with both corners
  loaded.
* The slice's port-register latency is taken as its view's latest register
  arrival, a single figure for all its registers. The slice's own spread
  (3.3 ps at its tree) is not in it.
* The clock slew at the slice pins (57 ps at SS) was not read at TT, where
  sign-off's 60 ps limit applies.
