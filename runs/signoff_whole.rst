.. ==========================================================================
.. signoff_whole.rst  Whole sign-off runs of both levels
.. ==========================================================================

==========================
Whole Sign-off Runs
==========================

1. Runs
=======

Each run is ``signoff run signoff/NAME.toml --record`` on the build folder
of the commit named, 8 cores, with nothing left out. The slice's layout has
not changed since commit 13f38c3, and every run of the top reads the same
slice views. The following table gives the runs in order.

===== ========== ========== ================ ===========================================
Run   Level      Layout of  Verdict          Checks that failed
===== ========== ========== ================ ===========================================
1     top        6a85fd8    FAIL, 27 passed  gatesim (0 of 24), levels
2     slice      6a85fd8    PASS, 28 passed  --
3     slice      5ab5d66    PASS, 28 passed  --
4     top        5ab5d66    FAIL, 26 passed  clocks, electrical, levels
5     top        c0e9482    FAIL, 28 passed  ir
===== ========== ========== ================ ===========================================

2. Top, First Run
=================

The gate simulation of the top runs the slices as RTL from a random start.
At time 0 the slice's reset register could read inactive before the reset
port reached it, and the issue check fired on random state:

.. code-block:: text

   fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error:
   pmap_issue.sv:354: Assertion failed in pmap_tb.dut.u_g_slice[1].u_slice.u_issue...

The issue and sweep checks now wait for the same check enable as the link
and crossbar checks (commit 8ae805d), with no change to the logic, and the
gate simulation then passed 24 of 24 in a run limited to that check. The
levels check failed because the slice had no run of its own in this build
folder. Every other check passed, among them crossings (the reset entry
fixed, record Top Reset Select and Scan Chain Balance), timing at every
corner and mode (+45.9 ps setup, +6.9 ps hold), IR drop (0.74% on VDD,
0.70% on VSS against 2%), DRC, LVS and mutants (27 of 30, control 17 of 20).

3. Top, Run of the First Gated Build
====================================

The idle power check failed on run 1's layout, and the top was given clock
gates on its register enables (record Top Register Clock Gating). The run
of that layout failed two checks:

.. code-block:: text

   fail slew/func/TT: 215.05 ps (at most 60), u_collect.beat_score[15]$_DFFE_PP_/CLK;
        14093 of 15821 pins over
   fail slew/func/SS: 20 pins over; worst _37963_/A2 0.3912 ns (at most 0.32)

Trees behind the gates and a slew repair on the global routes (commit
c0e9482) cured both, as runs limited to the clocks, electrical and slack
checks showed. The levels check failed again, because the slice's run was
started 20 s earlier and had emptied its folder when the top's run read
it. A slice run must end before the top's run starts.

4. Top, Final Layout
====================

Run 5 started after the slice's run had ended, and its levels check
passed. Every check but the IR drop passed, among them gate simulation
(24 of 24), timing in both modes at SS and FF (setup +35.4 ps, hold
+5.1 ps), clocks, electrical, power, DRC, LVS and mutants (27 of 30 at
the top, control 17 of 20):

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1914 s
           fail drop/VDD: 4.2536 % (at most 2), 29.8 mV at g_slice[0].u_slice (56.619, 243.453)
           fail drop/VSS: 4.4943 % (at most 2), 31.5 mV at g_slice[3].u_slice (181.467, 60.993)
   SIGNOFF FAIL pmap (not signed off): 28 passed; failed: ir

In runs 1 and 4 the slices counted only with what their Liberty view
states, which is nearly nothing, and the drop was 0.74%. In run 5 the
slice's own run stood in the build folder, so each slice counted with the
77.8 mW of that run, 638 mW for the block, and the drop rose to 4.25%.
The worst points lie inside the slices, where the top's M7 straps reach
the slices' M6 supply pins every 10.8 um. A trial with the M7 straps at a
5.4 um pitch, with the feed points written again for the new straps, gave
2.61% on VDD and 2.86% on VSS in a run limited to the IR check, so denser
straps alone do not close it. Wider M7 straps over the slices, or M6
straps in the slice at a finer pitch, are the next steps. The trial was
not committed, and both rails stand in ``signoff/pending`` with these
figures.
