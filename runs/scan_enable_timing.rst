.. ==========================================================================
.. scan_enable_timing.rst  scan_en timed as it switches
.. ==========================================================================

====================
Scan Enable Timing
====================

1. Change
=========

``scan_en`` was held at 0 in the functional mode and at 1 in the shift
mode, so its tree to about 31,000 scan flops and to the clock gates' test
enables was not timed in any mode. The shift constraints of both levels now
leave it free (commits e4c3cf2 and 809554b). At the slice it is an input
with the shift budget of every port. At the top it is timed on the core
clock with 25% of the shift period outside the block, and its paths into
the fabric domain are bounded by one shift period. A first form with input
delays on both clocks and two false paths across them failed the early
sign-off: the false paths matched no path, and the crossing check wanted a
bound on the paths to the fabric clock gates.

2. Before
=========

The slice's sign-off slack check on the layout of c0e9482 passed with
``scan_en`` free. The top's slack check on the base build of 068941e
(``signoff run signoff/pmap.toml --only slack``) failed one endpoint, the
first branch of the ``scan_en`` tree into a link register near the port:

.. code-block:: text

   fail hold/shift/SS: -0.021623 ns (at least 0), scan_en to u_link_pipe.link_valid[28]$_DFF_P_/SE
   fail hold/shift/FF: -0.015281 ns (at least 0), scan_en to u_link_pipe.link_valid[28]$_DFF_P_/SE

The path runs from the port through one buffer (``rebuffer511``) to the
flop's SE pin, 72 ps after the mean clock arrival, while that flop's clock
arrives 74 ps after the mean.

3. Fix
======

The ECO stage of each level has a second pass in shift mode
(``eco_shift.tcl``), which times the routed level with the shift
constraints and repairs what they find. On the base top it found the hold
miss and 29 slew misses on the ``scan_en`` tree, which the functional mode
never sees because the tree is constant there:

.. code-block:: text

   figure                      before     after
   hold_wns_ps                  -15.9       8.2
   slow_hold_wns_ps             -18.4      24.9
   slew_violations                 29         0
   inserted_cells                 685
   rerouted_nets                 1468
   PASS eco_shift: no violation left

The slice's shift pass found nothing.

4. After
========

The top's slack and electrical checks on the repaired base build
(``signoff run signoff/pmap.toml --only slack,electrical``) pass: setup
+47.6 ps and hold +7.9 ps over all modes and corners, 48 of 48 slack items
and 13 of 13 electrical items. The worst ``scan_en`` setup paths in shift
mode end at a root clock gate with 5.94 ns of slack at SS and 6.69 ns at
FF. The functional setup slack of the top fell from +49.7 to +39.1 ps on
the flow's own extraction, because of the cells the shift pass added.
The whole runs of both revisions are in the Whole Sign-off Runs record.
