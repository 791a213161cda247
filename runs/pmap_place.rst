.. ==========================================================================
.. pmap_place.rst  Placed timing of the top
.. ==========================================================================

======================
Top Placement Timing
======================

1. Run
======

The top was placed by ``make place-top`` with the slice abstract and SS view
of ``make views-slice`` (slice at four update lanes). Timing is read at SS
with 5% derates on cells and nets, 25 ps setup and 10 ps hold uncertainty,
ideal clocks and wires estimated from the placement. The synthesized top,
from the RTL of commit d442ff8, has 53,898 cells and 14,680 registers. The
outline is that of ``runs/pmap_floorplan.rst``. The first two runs below
used the first slice abstract (134.5 by 103.7 um), the last the present one
(113.2 by 125.3 um).

2. Scan Enable at the Core Clock
================================

The first placement left ``scan_en`` free in the functional mode, with a
port delay of a quarter period, as the slice does. The worst paths then ran
from ``scan_en`` into the slices.

::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: g_slice[1].u_slice
                          208.2  208.2 v input external delay
        12   19.2   31.6   30.2  605.1 v rebuffer8975/Y (BUFx6f_ASAP7_75t_SL)
                   63.0   10.1  724.1 v g_slice[1].u_slice/scan_en (pmap_slice)
                         -398.6  409.4   library setup time
                                -314.7   slack (VIOLATED)

The slice view asks for ``scan_en`` 399 ps before the clock, since the
slice spends that on its own enable tree, and the top port takes another
208 ps outside. That leaves the top 201 ps to reach eight slices and 15,000
flops across a 574 um die, where the placed tree took 516 ps. Repair spent
itself on these ends and left the plot former 60 ps short as well.

The scan enable switches only around shifting, which the shift mode times
at 10 ns. It is now held low by case analysis in the functional mode, like
``scan_mode``, and ``repair_design -case_ports`` still gives both nets a
buffer tree for the shift mode.

3. Timing-Driven Placement
==========================

The first placements passed ``-skip_io`` to both global placements, and
with it the placer drops its timing and routing aims. Dropping the option
lets the second, incremental placement after scan stitching weigh nets by
slack as intended. With seed 1 it ends at +13.8 ps and with seed 2 at
+1.4 ps, against +44.7 ps for the wire-length placement of the same
netlist. Repair then meets the clock either way. The flow keeps the
timing-driven placement with seed 1.

4. Results
==========

The following table compares the placements.

============================== =============== =============== =============== ===============
Figure                         scan_en free    scan_en held    Present slice,  Present slice,
                                                               wire length     timing driven
============================== =============== =============== =============== ===============
Setup WNS (ps)                 -314.7          +23.1           +44.7           +13.8
Setup TNS (ps)                 -2,464          0               0               0
Hold WNS (ps)                  --              +19.2           +23.0           +29.6
Cells, taps left out           66,325          66,325          63,219          64,360
Top cell area (um2)            --              10,468          10,119          10,190
SLVT share                     7.5%            7.5%            3.9%            7.2%
Global route overflow (tracks) --              1               1               8
============================== =============== =============== =============== ===============

The goal of a WNS no worse than -42 ps is met with 56 ps to spare.

5. Worst Paths
==============

The following table gives the worst path of each kind in the last run.

============================================ ============================================== =======
Start                                        End                                            Slack
============================================ ============================================== =======
``u_collect.g_fifo[5].read_pointer[1]``      ``u_collect.beat_score[18]``                   +13.8
``u_collect.beat_score[11]``                 ``u_plot_former.held_range_product[27]``       +16.0
``u_plot_former.slot_redirect[13]``          ``u_plot_former.slot_truncated[3]``            +23.0
``plot_tready`` (420 ps outside)             ``u_plot_out.count[4]``                        +28.6
``scan_in[1]`` (208 ps outside)              ``g_slice[1].u_slice/scan_in[0]``              +69.6
``core_rst_n`` (bound of one core period)    ``plot_tvalid`` (420 ps outside)               +72.3
``core_rst_n``                               ``g_slice[7].u_slice/core_rst_n``              +160.7
============================================ ============================================== =======

The collect unit reads one of 128 FIFO entries (eight slices of 16 beats)
in one cycle. Its read pointer drives eight loads from a single-strength
flop, and the selection runs through a chain of five-input AND gates, 12
cells in all. The plot former's range product (16 levels with a full adder)
and its slot redirect (24 cells) are the next. All three are RTL depth and
meet at placement, with little to give to the clock tree.

6. Not Checked
==============

* The clocks are ideal. The clock tree, the top registers clocked at the
  slice port latency and flat timing across both levels come later.
* Hold is read with ideal clocks only.
* The shift mode was not timed in the flow.
