.. ==========================================================================
.. pmap_route.rst  Top routing: spine edge congestion, route and final
.. ==========================================================================

===========
Top Routing
===========

1. Run
======

The top was rebuilt from a fresh clone at commit 6ad62ad with an empty
build folder, on 8 threads, by ``make route-check-top gds-top netlist-top
timing-top timing-global-route-top timing-final-top``. The build includes
the plot former restructure, the 44-bit sweep beat of the slice and the
slice views written from the routed slice database. The first build of the
same flow at commit 7d7aec9, before the changes below, gave the figures of
the "before" column in section 4.

2. Overflow
===========

At 7d7aec9 the global route left 25 gcell edges 27 tracks over the adjusted
capacity, all of them horizontal and all in the 20 rows of the spine below
the north row of slices. They lie under the pin fields of slices 2 and 4,
at x = 183 to 210 um and 313 to 362 um. A per-layer count of the same
placement put the excess on M4 (17 tracks), M2 (15) and M6 (5), with M7 at
3% use. The slices block M1 to M6, so M7 is the only layer that crosses
them, and it runs north and south. Every wire that runs along the spine
must stay on M2, M4 and M6 inside the spine. The slice pins stand on M5 at
a 0.192 um pitch along both spine edges, so their wires turn onto those
layers in the edge rows, where the placement had packed cells to its
target of 60%.

The placement now holds cells to 30% in the 16 rows (4.32 um) next to each
spine edge until they are legal, and the global route keeps back 25% of
M2 for the cells' pin access and 15% of M3 to M7. The following table
gives the trials, all global routes of the placed and clock-tree design.
The second row was routed in a session without the SDC, which counted 37
tracks for the first row's placement.

================================ ================= ==================
Placement                        Kept back         Overflow (tracks)
================================ ================= ==================
60% up to the edges              25% everywhere    27
60% up to the edges              M2 25%, above 15% 10
Routability-driven placement     25% everywhere    53
Channels capped at 25%           25% everywhere    28
Edge rows at 30%, 10 rows        25% everywhere    8
Edge rows at 30%, 16 rows        25% everywhere    4
Edge rows at 30%, 16 rows        M2 25%, above 15% 0
================================ ================= ==================

Capping the channels between slices, where some 5,400 top cells had been
placed, moved the overflow without reducing it, and it cost 78 ps of setup
after placement, so it was dropped. The edge rows hold 2.6% SLVT cells
after placement and 4.8% after routing, against the limit of 28%.

3. Route
========

The route stage routes globally, repairs setup and hold (5 ps margin) on
the global routes, routes the repaired cells incrementally and then runs
the detailed router on M2 to M7 with the slices as blockages on M1 to M6.
Repair inserted 697 setup buffers and 959 hold buffers and resized 6,653
cells. The global route had no overflow before or after repair, and the
first detailed route call ended with no violation. The final stage found
no antenna violation, no router violation and no unrouted net, and placed
791,963 fillers. The GDS merge read the slice's GDS and left the register
file as an empty cell.

4. Timing
=========

Each figure below comes from a session with one corner loaded, except the
route stage's own figures after repair, which load both. On global routes
the session routes the clock-tree database again with the route stage's
settings, so it shows the timing ahead of repair. Once routed, the timing
reads the final stage's extracted SPEF. The following table gives the
functional mode, setup at SS and hold at FF.

=============================== ============= ============= =============
Figure                          Before        Clock tree    Routed
=============================== ============= ============= =============
Setup WNS after the tree        +4.8 ps       +0.9 ps       --
Setup WNS on global routes      -10.8 ps      -8.3 ps       +21.1 ps
Setup ends failing there        12            7             0
Hold WNS on global routes       +0.5 ps       -2.0 ps       +6.3 ps
Setup WNS, extracted            --            --            +28.6 ps
Hold WNS, extracted             --            --            +6.2 ps
Overflow (tracks)               27            0             0
Router violations               --            --            0
Cells, taps and fillers out     64,783        --            68,799
=============================== ============= ============= =============

The before column holds the last record's figures, except the overflow of
the 7d7aec9 build. On global routes, ahead of repair, the worst setup
paths are now these::

    u_plot_former.held_range_product[41]$_DFFE_PP_/D  1310.0 1318.3  -8.3 (VIOLATED)
    g_slice[7].u_slice/cfg_decay[3] (pmap_slice)       1128.6 1136.5  -7.8 (VIOLATED)

The plot former's slot redirect path of the last record is no longer among
them. Routed and extracted, the worst setup and hold ends are these::

    u_plot_out.plot_tdata[57]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)     1253.6 1225.0  28.6 (MET)
    u_cdc.core_slice_config[66]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)   285.5  291.7   6.2 (MET)

The following table gives every mode and corner on the extracted wires.

========= ======= ============ ============ ================
Mode      Corner  Setup WNS    Hold WNS     Failing ends
========= ======= ============ ============ ================
func      SS      +28.6 ps     +22.2 ps     0
func      FF      +188.6 ps    +6.2 ps      0
shift     SS      +506.4 ps    +22.2 ps     0
shift     FF      +665.7 ps    +6.2 ps      0
========= ======= ============ ============ ================

5. Run Times
============

The following table gives the time of each stage in the build of section
1, taken from the completion times of their logs. The whole build, slice
included, took 6 min 27 s.

=========================== ==========
Stage                       Time
=========================== ==========
Slice route                 124 s
Top floorplan               4 s
Top scan swap and grid      2 s
Top placement               27 s
Top clock tree              41 s
Top route                   43 s
Top final stage             10 s
Top GDS merge               25 s
Top final netlist           6 s
Top timing, each session    2 to 5 s
=========================== ==========

6. CI and Sign-off
==================

``make ci`` now routes the top, checks ``route.ok`` as for the slice and
merges the top's GDS. From a fresh clone at a4d9b62 with an empty build
folder it passed in 7 min 41 s on 8 threads. That build carries the scan
output change of 13f38c3 and gave a routed top with no overflow, no router
violation, +23.5 ps of setup at SS and +4.9 ps of hold at FF.

``signoff run signoff/pmap.toml --only slack,electrical`` on that build
passed slack (48 of 48 items, +27.5 ps setup, +3.1 ps hold) and failed
electrical on one item::

    fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[8], scan_out[9]

The placement gates these two chain outputs with ``scan_mode`` before it
buffers the ports, and the port buffering passes by outputs that the
functional SDC holds constant, which ``scan_mode`` does. Each now gets a
buffer of its own right after the port buffering (d0d051b). The following
table gives the top before and after, both rebuilt from placement on in
the same clone.

=============================== ================= =================
Figure                          a4d9b62           d0d051b
=============================== ================= =================
Sign-off electrical             12 of 13, failed  13 of 13, passed
Sign-off slack                  48 of 48, passed  48 of 48, passed
Sign-off setup slack            +27.5 ps          +34.5 ps
Sign-off hold slack             +3.1 ps           +7.1 ps
Overflow before repair          0                 1
Router violations               0                 0
Setup WNS at SS, extracted      +20.6 ps          +27.6 ps
Hold WNS at FF, extracted       +4.9 ps           +7.0 ps
Cells, taps and fillers out     68,459            70,139
=============================== ================= =================

The d0d051b build left one gcell edge one track over on the global route,
which the detailed router closed, within the route check's bound of 20
tracks. Its timing on global routes ahead of repair read -24.9 ps at SS
(``u_collect.beat_azimuth[2]``, 8 ends), against -8.3 ps and +7.2 ps in the
two builds before, so that figure moves by some 30 ps from one placement
to the next. Repair on the global routes closed it in every build. The
sign-off run took 7 min 50 s.

7. Not Checked
==============

* The routed top was not proved equal to the RTL. ``make ci`` proves the
  placed netlist only.
* Flat timing across both levels was not run. The slices enter as their
  views, written from the routed slice database.
* The route stage's own figures on global routes load both corners.
* Sign-off ran slack and electrical alone. The GDS was not checked against
  the design rules, and LVS, IR drop and the other sign-off items were not
  run.
