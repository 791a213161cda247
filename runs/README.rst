.. ==========================================================================
.. README.rst  Table of implementation runs
.. ==========================================================================

====
Runs
====

1. Table
========

Each run that decided something has a record beside this file. The
following table gives the figures of each run: setup at the slow corner,
hold at the fast corner once the clock tree exists. Slack before the clock
tree rests on ideal clocks, and overflow is that of a global route with a
quarter of each layer kept back, except in the slice route with its banks
moved, which keeps back 30% of M2 and 5% of the layers above. DRC counts
are the router's own. The sign-off row gives the sign-off command's own
slack on extracted wires, and the flat row the final netlists of both
levels timed as one design on the flow's own SPEF. The flat rows named
for ports include the port paths, timed against the hand-off SDC.

=================== ========== ========== ====== ======== ========= ===== ========================== ========
Run                 Stage      WNS        TNS    Hold     Overflow  DRC   Area                       Commit
=================== ========== ========== ====== ======== ========= ===== ========================== ========
Lane trial, 2 lanes synthesis  --         --     --       --        --    15,409 cells               a15e7e0
Lane trial, 3 lanes synthesis  --         --     --       --        --    17,702 cells               a15e7e0
Lane trial, 4 lanes synthesis  --         --     --       --        --    21,619 cells               a15e7e0
Slice, first plan   placement  +52.6 ps   0      +13.7 ps 2,813     --    60.3% of 131.9 x 101.5 um  a15e7e0
Slice               placement  +50.4 ps   0      +4.7 ps  534       --    59.4% of 110.6 x 123.1 um  3cce1cb
Slice               clock tree +30.7 ps   0      +5.1 ps  --        --    110.6 x 123.1 um           5be952e
Slice, first route  route      +9.4 ps    0      +8.9 ps  653       5,762 110.6 x 123.1 um           5138e20
Slice, banks moved  route      +23.2 ps   0      +6.4 ps  0         0     110.6 x 123.1 um           6402b2e
Slice, scan gated   placement  +64.0 ps   0      +14.0 ps 906       --    59.4% of 110.6 x 123.1 um  13f38c3
Slice, scan gated   clock tree +21.2 ps   0      +5.7 ps  --        --    110.6 x 123.1 um           13f38c3
Slice, scan gated   route      +21.1 ps   0      +6.7 ps  3         0     110.6 x 123.1 um           13f38c3
Slice, scan gated   sign-off   +31.9 ps   0      +8.4 ps  --        0     110.6 x 123.1 um           13f38c3
Top                 synthesis  --         --     --       --        --    53,898 cells               d442ff8
Top, scan_en free   placement  -314.7 ps  -2,464 --       --        --    66,325 cells, 574 x 359 um c8f2065
Top, first slice    placement  +23.1 ps   0      +19.2 ps 1         --    66,325 cells, 574 x 359 um 3b5690f
Top, trial slice    placement  +45.4 ps   0      +15.8 ps 17        --    63,153 cells, 474 x 296 um d8e37c2
Top, wire length    placement  +44.7 ps   0      +23.0 ps 1         --    63,219 cells, 488 x 305 um 9e49d17
Top                 placement  +13.8 ps   0      +29.6 ps 8         --    64,360 cells, 488 x 305 um 038a26f
Top, gates fixed    placement  +42.7 ps   0      +24.6 ps 4         --    64,294 cells, 488 x 305 um fe5e59f
Top                 clock tree +4.8 ps    0      +5.3 ps  --        --    64,783 cells, 488 x 305 um 48a2123
Top, global route   route      -10.8 ps   -67    +0.5 ps  4         --    64,783 cells, 488 x 305 um 2aea6eb
Top, edge rows      route      +28.6 ps   0      +6.2 ps  0         0     68,799 cells, 488 x 305 um 6ad62ad
Top, port buffers   route      +27.6 ps   0      +7.0 ps  1         0     70,139 cells, 488 x 305 um d0d051b
Top, 14 chains      placement  +29.1 ps   0      +23.9 ps 0         --    66,768 cells, 488 x 305 um 6a85fd8
Top, 14 chains      route      +40.7 ps   0      +6.9 ps  0         0     68,613 cells, 488 x 305 um 6a85fd8
Top, clock gates    placement  +44.8 ps   0      +23.6 ps 0         --    43,901 cells, 488 x 305 um 5ab5d66
Top, clock gates    route      +20.9 ps   0      +6.2 ps  0         0     51,440 cells, 488 x 305 um 5ab5d66
Top, gated trees    clock tree +0.9 ps    0      +6.4 ps  --        --    2,794 hold buffers         c0e9482
Top, gated trees    route      +37.5 ps   0      +5.0 ps  1         0     56,324 cells, 488 x 305 um c0e9482
Top, gated trees    sign-off   +35.4 ps   0      +5.1 ps  --        0     56,324 cells, 488 x 305 um c0e9482
Both levels         flat       +21.1 ps   0      +6.2 ps  --        --    51,440 + 8 x 24,696 cells  5ab5d66
Both levels         flat       +21.1 ps   0      +5.0 ps  --        --    56,324 + 8 x 24,696 cells  c0e9482
Top, wide M7        route      +49.7 ps   0      +8.2 ps  1         0     56,211 cells, 488 x 305 um 068941e
Top, shift ECO      route      +39.1 ps   0      +8.2 ps  1         0     56,896 cells, 488 x 305 um 899c8ab
Top, shift ECO      sign-off   +47.6 ps   0      +7.9 ps  --        --    slack and electrical only  899c8ab
Both levels         flat       +21.1 ps   0      +8.2 ps  --        --    56,896 + 8 x 24,696 cells  899c8ab
Strip slice         placement  +43.6 ps   0      +9.3 ps  1,056     --    63.8% of 110.6 x 114.5 um  068941e
Strip slice         route      +14.9 ps   0      +9.5 ps  8         0     110.6 x 114.5 um           068941e
Strip top           placement  +73.4 ps   0      +22.5 ps 0         --    43,967 cells, 488 x 286 um 068941e
Strip top           route      +52.6 ps   0      +6.3 ps  5         0     54,611 cells, 488 x 286 um 068941e
Strip, both levels  flat       +14.9 ps   0      +6.3 ps  --        --    54,611 + 8 x 24,760 cells  068941e
Top, M7 2.688 um    route      +8.4 ps    0      +7.2 ps  --        0     55,710 cells, 488 x 305 um 3193200
Top, M7 2.688 um    sign-off   +8.7 ps    0      +7.1 ps  --        0     55,710 cells, 488 x 305 um 3193200
Both levels         flat       +21.1 ps   0      +7.2 ps  --        --    55,710 + 8 x 24,696 cells  3193200
Strip slice         sign-off   +18.4 ps   0      +9.5 ps  --        0     110.6 x 114.5 um           96f1f5b
Strip top           route      +37.6 ps   0      +6.1 ps  --        0     55,049 cells, 488 x 286 um 3193200
Strip top           sign-off   +44.2 ps   0      +2.0 ps  --        0     55,049 cells, 488 x 286 um 3193200
Strip, both levels  flat       +14.9 ps   0      +6.1 ps  --        --    55,049 + 8 x 24,760 cells  3193200
Release base slice  sign-off   +31.9 ps   0      +8.4 ps  --        0     110.6 x 123.1 um           f1437cc
Release base top    sign-off   +8.7 ps    0      +7.1 ps  --        0     55,710 cells, 488 x 305 um f1437cc
Release strip slice sign-off   +18.4 ps   0      +9.5 ps  --        0     110.6 x 114.5 um           f1437cc
Release strip top   sign-off   +44.2 ps   0      +2.0 ps  --        0     55,049 cells, 488 x 286 um f1437cc
Slice, spares       placement  +31.4 ps   0      +14.8 ps 853       --    59.6% of 110.6 x 123.1 um  e71513a
Slice, spares       route      +21.6 ps   0      +6.6 ps  1         0     24,288 + 256 spare cells   e71513a
Top, spares         placement  +21.3 ps   0      +20.9 ps 0         --    43,962 + 512 spare cells   e71513a
Top, spares         route      +26.6 ps   0      +6.4 ps  3         0     56,463 + 512 spare cells   e71513a
Both levels, spares flat       +21.6 ps   0      +6.4 ps  --        --    56,463 + 8 x 24,288 cells  e71513a
Strip slice, spares placement  +49.3 ps   0      +9.4 ps  779       --    64.1% of 110.6 x 114.5 um  e71513a
Strip slice, spares route      +25.9 ps   0      +7.3 ps  5         0     24,582 + 256 spare cells   e71513a
Strip top, spares   placement  +32.7 ps   0      +23.7 ps 0         --    43,976 + 512 spare cells   e71513a
Strip top, spares   route      +28.4 ps   0      +4.5 ps  5         0     56,531 + 512 spare cells   e71513a
Strip, spares       flat       +28.4 ps   0      +7.3 ps  --        --    56,531 + 8 x 24,582 cells  e71513a
Both levels, ports  flat       +17.4 ps   0      +6.4 ps  --        --    56,463 + 8 x 24,288 cells  0e2f9a3
Strip, ports        flat       +28.4 ps   0      +5.7 ps  --        --    56,531 + 8 x 24,582 cells  0e2f9a3
CLEAR_DONE, 1st     change     +20.6 ps   0      +6.4 ps  --        0     16 spares, equiv failed    0d04a90
Top, CLEAR_DONE     change     +20.6 ps   0      +6.4 ps  --        0     16 spares, 40 nets         1414b7c
Strip, CLEAR_DONE   change     +28.4 ps   0      +8.8 ps  --        0     16 spares, 38 nets         1414b7c
Both, CLEAR_DONE    flat       +17.4 ps   0      +6.4 ps  --        --    56,463 + 8 x 24,288 cells  1414b7c
Strip, CLEAR_DONE   flat       +28.4 ps   0      +5.7 ps  --        --    56,531 + 8 x 24,582 cells  1414b7c
Top, CLEAR_DONE     sign-off   +21.9 ps   0      +6.6 ps  --        0     56,463 + 512 spare cells   1414b7c
Strip, CLEAR_DONE   sign-off   +32.2 ps   0      +8.9 ps  --        0     56,531 + 512 spare cells   1414b7c
Rel 1.2 base slice  sign-off   +33.7 ps   0      +6.5 ps  --        0     24,288 + 256 spare cells   d5470be
Rel 1.2 strip slice sign-off   +25.8 ps   0      +7.1 ps  --        0     24,582 + 256 spare cells   d5470be
Rel 1.2 strip top   sign-off   +32.2 ps   0      +8.9 ps  --        0     56,531 + 512, CLEAR_DONE   d5470be
Rel 1.2 base top    sign-off   +21.9 ps   0      +6.6 ps  --        0     record failed (power)      d5470be
Rel 1.2 base top    sign-off   +21.9 ps   0      +6.6 ps  --        0     again, record renewed      617aa9b
Release 1.2 base    sign-off   +33.7 ps   0      +6.5 ps  --        0     slice, 24,288 + 256 spares f509933
Release 1.2 strip   sign-off   +25.8 ps   0      +7.1 ps  --        0     slice, 24,582 + 256 spares f509933
Release 1.2 strip   sign-off   +32.2 ps   0      +8.9 ps  --        0     changed top, 31 checks     f509933
Release 1.2 base    sign-off   +21.9 ps   0      +6.6 ps  --        0     changed top, 31 checks     f509933
Top, cross hold     ECO        -114.2 ps  -536   +5.9 ps  --        0     trial, 1,984 cells added   3418a35
Strip, cross hold   ECO        -162.3 ps  --     +8.0 ps  --        0     trial, 1,491 cells added   3418a35
Top 1.3 base        sign-off   +44.1 ps   0      +7.3 ps  --        --    record only, 8 checks      da73dbe
Top 1.3 strip       sign-off   +36.4 ps   0      +7.9 ps  --        --    record only, 8 checks      da73dbe
Release 1.3 base    sign-off   +33.7 ps   0      +6.5 ps  --        0     slice, 29 checks           f1d3c2b
Release 1.3 strip   sign-off   +25.8 ps   0      +7.1 ps  --        0     slice, 29 checks           f1d3c2b
Release 1.3 base    sign-off   +44.1 ps   0      +7.3 ps  --        0     top, 30 checks             f1d3c2b
Release 1.3 strip   sign-off   +36.4 ps   0      +7.9 ps  --        0     top, 30 checks             f1d3c2b
Release 1.4 base    sign-off   +33.7 ps   0      +6.5 ps  --        0     slice, 29 checks           22d793b
Release 1.4 strip   sign-off   +25.8 ps   0      +7.1 ps  --        0     slice, 29 checks           22d793b
Release 1.4 base    sign-off   +44.1 ps   0      +7.3 ps  --        0     top, 30 checks             22d793b
Release 1.4 strip   sign-off   +36.4 ps   0      +7.9 ps  --        0     top, 30 checks             22d793b
=================== ========== ========== ====== ======== ========= ===== ========================== ========

2. Records
==========

The following records belong to the runs above.

============================== ====================================================
Record                         Subject
============================== ====================================================
``synthesis_counts.rst``       Cell counts for UPDATE_LANES of 2, 3 and 4
``slice_floorplan.rst``        Slice size, bank channels and band height
``slice_placement.rst``        Placed slice timing and its worst paths
``slice_clock_tree.rst``       Slice clock tree, bank clock lead and hold buffers
``slice_port_budgets.rst``     Slice port budgets and their use on each side
``slice_route_trial.rst``      First routing of the slice and its violations
``slice_route.rst``            Slice routing closure: bank pins, route and sign-off
``slice_signoff.rst``          Slice sign-off clean-up: netlist names, scan outputs
``pmap_floorplan.rst``         Top outline, spine height, pins and feed points
``pmap_place.rst``             Placed top timing and its worst paths
``pmap_clock_tree.rst``        Top root gates, clock tree, timing and global route
``pmap_route.rst``             Top routing: spine edge congestion, route, CI, sign-off
``own_checks.rst``             Equivalence, SLVT share and reset checks, with faulty inputs
``signoff_top_first.rst``      First whole sign-off run of the top
``pmap_reset_and_chains.rst``  Top reset select and the top's five core scan chains
``scan_shift.rst``             Scan shift simulation of both final netlists, faulty slice
``idle_power.rst``             Idle and full-load standard-cell power of the final netlists
``pmap_clock_gating.rst``      Clock gates on the top's register enables
``signoff_whole.rst``          Whole sign-off runs of both levels, the release run
``flat_timing.rst``            Flat timing of both levels, paths across the slice edge, clocks
``top_ir_drop.rst``            The top's IR drop: cause in the slice abstract, grid fix
``scan_enable_timing.rst``     scan_en timed in shift mode, the hold miss and its repair
``eco_stage.rst``              ECO passes after routing, clean and faulty runs
``strip_revision.rst``         First build of the strip revision beside the base
``latency.rst``                Detection to record latency on the RTL and netlists
``handoff.rst``                Hand-off views, their read-back and the pins moved
``bench_simulator.rst``        Testbench runs in both simulators
``mutant_survivors.rst``       Tests and equivalence proofs for the mutant survivors
``plot_tready_shift.rst``      plot_tready hold buffer of the shift pass and its cause
``spare_cells.rst``            Spare cell groups at both levels
``clear_done.rst``             CLEAR_DONE interrupt on spare cells (release 1.2)
``cdc_reset.rst``              Clock-crossing words under their sender's reset
``shift_cross_hold.rst``       Shift-mode hold between the clocks and its capture rule
============================== ====================================================
