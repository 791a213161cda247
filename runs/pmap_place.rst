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

3. Results
==========

The following table compares the placements.

============================== =============== =============== ===============
Figure                         scan_en free    scan_en held    Present slice
============================== =============== =============== ===============
Setup WNS (ps)                 -314.7          +23.1           +44.7
Setup TNS (ps)                 -2,464          0               0
Hold WNS (ps)                  --              +19.2           +23.0
Cells, taps left out           66,325          66,325          63,219
Top cell area (um2)            --              10,468          10,119
SLVT share                     7.5%            7.5%            3.9%
Global route overflow (tracks) --              1               1
============================== =============== =============== ===============

The goal of a WNS no worse than -42 ps is met with 45 ps to spare.

4. Worst Paths
==============

The following table gives the worst path of each kind in the present run.

============================================ ============================================== =======
Start                                        End                                            Slack
============================================ ============================================== =======
``u_plot_former.slot_redirect[43]``          ``u_plot_former.slot_truncated[13]``           +44.7
``u_plot_former.scan_slot[2]``               ``u_plot_former.close_sums[81]``               +56.6
``core_rst_n`` (bound of one core period)    ``plot_tvalid`` (420 ps outside)               +66.2
``det_valid[0]`` (330 ps outside)            ``u_ingress.skid_count[1]``                    +74.1
``det_valid[0]``                             ``u_ingress.ready``                            +78.5
``scan_in[1]`` (208 ps outside)              ``g_slice[1].u_slice/scan_in[0]``              +83.7
``u_link_pipe.link_clear``                   ``g_slice[7].u_slice/link_clear``              +110.3
``g_slice[6].u_slice/scan_out[3]``           ``scan_out[6]`` (208 ps outside)               +148.7
============================================ ============================================== =======

The plot former's slot redirect resolves a label through 24 cells in one
cycle (AO, OA and AND gates on the redirect table, then the truncation
merge), and it sets the clock at placement. The detection valids pass seven
levels of skid-buffer control before the first register, after 330 ps
outside the block. Both are RTL depth and meet at placement. The scan ports
of the slices run to the south edge through strings of slew buffers.

5. Not Checked
==============

* The clocks are ideal. The clock tree, the top registers clocked at the
  slice port latency and flat timing across both levels come later.
* Hold is read with ideal clocks only.
* The shift mode was not timed in the flow.
