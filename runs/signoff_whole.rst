.. ==========================================================================
.. signoff_whole.rst  Whole sign-off runs of both levels
.. ==========================================================================

==========================
Whole Sign-off Runs
==========================

1. Runs
=======

Each run is ``signoff run signoff/NAME.toml --record`` on the build folder
of the commit named, 6 or 8 cores, with nothing left out. Runs 1 to 5 are
of the base revision before the strip revision existed; the slice's layout
did not change from commit 13f38c3 to them. The following table gives
runs 1 to 5, and section 6 the later ones.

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

6. Both Revisions
=================

The runs below are of the grid of the Top IR Drop record and the strip
revision. Runs 6 and 7 are ``make signoff`` from a clean checkout of
899c8ab with an empty build folder; its strip part was stopped once run 7
had shown the DRC fault. The later runs are ``signoff run ... --record``
on the working build of the commit named, which changed only the top's M7
straps and their feed points after 899c8ab. The base slice's layout is the
same in all of them (byte-identical final DEF), so run 6 serves every
later base top, with its GDS.

===== ============ ========== ================ ===========================================
Run   Level        Layout of  Verdict          Checks that failed
===== ============ ========== ================ ===========================================
6     base slice   899c8ab    PASS, 28 passed  --
7     base top     899c8ab    FAIL, 27 passed  ir (two stale pending rows), drc (M7.W.2)
8     base top     96f1f5b    FAIL, 28 passed  drc (M7.W.2, 14 straps of 0.93 um)
9     strip slice  96f1f5b    PASS, 28 passed  --
10    strip top    96f1f5b    stopped          none until stopped (25 passed, IR 0.41%)
11    base top     3193200    PASS, 29 passed  --
12    strip top    3193200    PASS, 29 passed  --
===== ============ ========== ================ ===========================================

Run 7 measured 0.52% on VDD and 0.50% on VSS, and failed the IR check on
the two pending rows of run 5, under which nothing failed any more:

.. code-block:: text

   fail pending/drop/VDD: nothing fails under the pending row pmap:ir:drop/VDD: remove the row
   fail rule/M7.W.2: 177 of 'Max. horizontal width of M7 : 640nm' at (309.58, 152.41) in pmap ...

The M7 straps of 1.088 um were over the layer's widest allowed shape. The
width table of the technology LEF lists 0.544 um as the widest, so the
straps went back to 0.544 um at about a quarter of the first pitch, which
gives the same conductance. At a pitch of 2.7 um, which is not a multiple
of the 0.064 um M7 track, the snapped straps near the east edge came out
0.928 um wide and run 8 failed the same rule on 14 of them. Run 10 was
stopped when its build was replaced. At 2.688 um (42 tracks) every strap
is 0.544 um wide.

Runs 11 and 12 give the final figures:

.. code-block:: text

   SIGNOFF PASS pmap-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... power_mw=637.41 setup_slack_ns=0.008669 hold_slack_ns=0.007096
   SIGNOFF PASS pmap-strip: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... power_mw=637.43 setup_slack_ns=0.044162 hold_slack_ns=0.001995

The base top's setup slack is +8.7 ps, against +47.6 ps before the M7
pitch went from 5.4 to 2.688 um: the straps take 40% of M7, and the top's
long wires detour. Hold is +7.1 ps. The strip top has +44.2 ps of setup
and +2.0 ps of hold. The mutants check kills 28 of 30 and
18 of 20 at the top with the new ``forward_lanes`` test (survivors 21, 23,
104 and 109).

7. Release Run
==============

``make signoff THREADS=8`` was run once from a fresh clone of f1437cc,
with an empty build folder and an empty ``HOME``, from 11:46 to 14:55 UTC
on 2026-12-26 (3 h 09 min). It built both revisions at both levels from
the RTL to GDS, ran the project's own checks, the idle power check, flat
timing, the clock reports and the hand-off views of each revision, ran
the sign-off command with ``--record`` on all four configurations, and
compared the pins of the two revisions. It ended with exit status 0. The
final DEF of every level is byte-identical to that of the working build of
3193200, so the figures equal those of runs 6, 9, 11 and 12.

The following table gives the four runs.

===== ============ ========== ================ ===========================================
Run   Level        Commit     Verdict          Checks that failed
===== ============ ========== ================ ===========================================
13    base slice   f1437cc    PASS, 28 passed  --
14    base top     f1437cc    PASS, 29 passed  --
15    strip slice  f1437cc    PASS, 28 passed  --
16    strip top    f1437cc    PASS, 29 passed  --
===== ============ ========== ================ ===========================================

The verdicts and main figures, from the run's log:

.. code-block:: text

   figures: ... power_mw=77.825 period_ns=0.833 setup_slack_ns=0.031874 hold_slack_ns=0.008359
   SIGNOFF PASS pmap_slice-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=637.41 period_ns=0.833 setup_slack_ns=0.008669 hold_slack_ns=0.007096
   SIGNOFF PASS pmap-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... power_mw=77.779 period_ns=0.833 setup_slack_ns=0.018399 hold_slack_ns=0.009468
   SIGNOFF PASS pmap_slice-strip: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=637.43 period_ns=0.833 setup_slack_ns=0.044162 hold_slack_ns=0.001995
   SIGNOFF PASS pmap-strip: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS pins_moved: west, south and east pins in place, north pins down by 18.360 um in order

The IR items of the four runs:

.. code-block:: text

   base slice  drop/VDD 0.30943 % (at most 1), 2.17 mV at bank_clock_driver_7 (15.714, 33.75)
   base top    drop/VDD 0.35229 % (at most 2), 2.47 mV at clkbuf_leaf_38_clock_registers_net (68.364, 152.55)
               drop/VSS 0.33457 % (at most 2), 2.34 mV at clkbuf_0__16765_ (42.174, 136.62)
   strip slice drop/VSS 0.356 % (at most 1), 2.49 mV at clkbuf_3_2__f_core_clk (101.466, 91.26)
   strip top   drop/VDD 0.431 % (at most 2), 3.02 mV at clkbuf_4_0__f_clock_registers_net (51.732, 148.23)
               drop/VSS 0.36257 % (at most 2), 2.54 mV at clkbuf_4_0__f_clock_registers_net (51.732, 147.96)

The own checks of the same run, each also run on its faulty input where it
has one, which failed as expected:

.. code-block:: text

   PASS idle_power: idle 7.610 mW is 12.9% of full load 58.900 mW, limit 15%           (base)
   PASS idle_power: idle 7.669 mW is 13.0% of full load 58.900 mW, limit 15%           (strip)
   PASS flat_func_SS: register setup +21.1 ps, register hold +17.0 ps (with ports +13.6 ps, +17.0 ps)   (base)
   PASS flat_func_FF: register setup +364.2 ps, register hold +7.2 ps (with ports +190.0 ps, +7.2 ps)   (base)
   PASS flat_func_SS: register setup +14.9 ps, register hold +13.8 ps (with ports +14.9 ps, +13.8 ps)   (strip)
   PASS flat_shift_FF: register setup +679.2 ps, register hold +6.1 ps (with ports +679.2 ps, -4.8 ps)  (strip)
   PASS slvt_share: 13.5% of 23357 cells, 3146 SLVT, limit 28%                          (base slice)
   PASS slvt_share: 11.1% of 23373 cells, 2589 SLVT, limit 28%                          (strip slice)
   PASS utilization: 59.4% (base revision, at most 63%)
   PASS utilization: 63.8% (strip revision, at most 67%)
   PASS channel_width: widest channel 11.610 um
   PASS handoff_check: LEF, Liberty SS, Liberty TT, Liberty FF, Liberty SS against FF, pin table, GDS, SPEF pmap, SPEF pmap_slice
   LATENCY burst      accepted  8192 matched  8192 unmatched     0 best  11 worst  11 stall cycles 0 clock stopped 128
   scan shift build/scan_sim/pmap: PASS, exit 0 (expected PASS), 4 s
   build/pmap/eco.figures:PASS eco: no violation left

The two thin margins were read in the run's timing reports. The base top's
worst setup path (+8.7 ps at SS) starts at the ``plot_tready`` port with
its budget of 420 ps after the port register's clock, and passes two hold
buffers (42 and 34 ps) that the flow's hold repair placed for the fast
corner, before the read pointer of the plot output FIFO. The strip top's
worst hold path (+2.0 ps at FF, shift mode) runs from the ``scan_en`` port,
with its input delay of 0 after the port register's clock, through two
buffers to the scan enable of a collect FIFO flop. Both paths are port
budgets against the top's clock tree, not paths inside the slices.

The runs were made without ``--release``. By the command's help, a
release run also fails on any open item and leaves out extra benches.
``signoff/pending`` is empty, and the configurations list no extra bench
and no fault for release runs only. No release run was made.

Commits after f1437cc add two testbench tests (``lane_streams`` and
``clear_drain``) and documents. They do not change the layout, and were
not part of this run. CI runs the tests.

8. Release 1.1 Run
==================

``make signoff THREADS=6`` was run once from a fresh clone of e71513a,
with an empty build folder and an empty ``HOME``, from 21:22 UTC on
2026-12-26 to 01:37 UTC on 2026-12-27 (4 h 15 min). It built both
revisions side by side at both
levels from the RTL to GDS, ran the project's own checks, the idle power
check, flat timing, the clock reports and the hand-off views of each
revision, ran the sign-off command with ``--release`` on all four
configurations (the two top runs one after the other), and compared the
pins of the two revisions. It ended with exit status 0. The final
DEF of every level is byte-identical to that of the working build from
which the sign-off record was renewed and the spare lists were written.
CI was rehearsed from another fresh clone of the same commit beside it
(README, section 4).

The following table gives the four runs.

===== ============ ========== ================ ===========================================
Run   Level        Commit     Verdict          Checks that failed
===== ============ ========== ================ ===========================================
17    base slice   e71513a    PASS, 29 passed  --
18    base top     e71513a    PASS, 30 passed  --
19    strip slice  e71513a    PASS, 29 passed  --
20    strip top    e71513a    PASS, 30 passed  --
===== ============ ========== ================ ===========================================

The verdicts and main figures, from the run's log:

.. code-block:: text

   base  figures: ... power_mw=77.887 setup_slack_ns=0.033663 hold_slack_ns=0.006484
   base  SIGNOFF PASS pmap_slice-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   base  figures: ... power_mw=638.06 setup_slack_ns=0.021889 hold_slack_ns=0.006556
   base  SIGNOFF PASS pmap-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   strip figures: ... power_mw=77.819 setup_slack_ns=0.02578 hold_slack_ns=0.007117
   strip SIGNOFF PASS pmap_slice-strip: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   strip figures: ... power_mw=637.95 setup_slack_ns=0.032159 hold_slack_ns=0.008888
   strip SIGNOFF PASS pmap-strip: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The IR items of the four runs:

.. code-block:: text

   base slice  drop/VDD 0.30943 % (at most 1), 2.17 mV at bank_clock_driver_7 (15.714, 33.75)
   base slice  drop/VSS 0.30929 % (at most 1), 2.17 mV at bank_clock_driver_0 (13.986, 104.76)
   base top    drop/VDD 0.40743 % (at most 2), 2.85 mV at clkbuf_leaf_5_clock_registers_net (48.222, 149.31)
   base top    drop/VSS 0.35286 % (at most 2), 2.47 mV at clkbuf_0__16747_ (52.542, 142.02)
   strip slice drop/VDD 0.31014 % (at most 1), 2.17 mV at bank_clock_driver_7 (15.714, 33.75)
   strip slice drop/VSS 0.30271 % (at most 1), 2.12 mV at g_bank[10].u_ram.u_macro (33.129, 18.72)
   strip top   drop/VDD 0.40229 % (at most 2), 2.82 mV at clkbuf_0__16753_ (57.132, 147.15)
   strip top   drop/VSS 0.40829 % (at most 2), 2.86 mV at clkbuf_0__16748_ (40.338, 138.24)

The own checks of the same run, each also run on its faulty input where it
has one, which failed as expected:

.. code-block:: text

   PASS idle_power: idle 7.770 mW is 13.0% of full load 59.590 mW, limit 15%           (base)
   PASS idle_power: idle 7.788 mW is 13.1% of full load 59.470 mW, limit 15%           (strip)
   PASS flat_func_SS: register setup +21.6 ps, register hold +20.8 ps (with ports +10.3 ps, +20.8 ps)   (base)
   PASS flat_func_FF: register setup +357.7 ps, register hold +6.4 ps (with ports +162.6 ps, -9.6 ps)   (base)
   PASS flat_func_SS: register setup +28.4 ps, register hold +23.7 ps (with ports +28.4 ps, +23.7 ps)   (strip)
   PASS flat_func_FF: register setup +366.1 ps, register hold +7.3 ps (with ports +190.3 ps, +7.3 ps)   (strip)
   PASS slvt_share: 10.7% of 23485 cells, 2509 SLVT, limit 28%                          (base slice)
   PASS slvt_share: 10.4% of 23576 cells, 2462 SLVT, limit 28%                          (strip slice)
   PASS utilization: 59.6% (base revision, at most 63%)
   PASS utilization: 64.1% (strip revision, at most 67%)
   PASS channel_width: widest channel 11.610 um
   PASS eco_shift modes: no violation left in any mode                                   (all four levels)
   handoff_check: Liberty SS against the timer: 654 setup and hold, 352 clock-to-output and 4 combinational
     arcs within 3.0 ps, largest difference +1.97 ps (det_data[185] setup from core_clk)  (strip)
   PASS handoff_check: LEF, Liberty SS, Liberty TT, Liberty FF, ..., Liberty shift FF against the timer   (both)
   PASS pins_moved: west, south and east pins in place, north pins down by 18.360 um in order
   FAIL pins_moved: det_valid[0] (west) moved from (0.000, 134.928) to (0.000, 134.976) um   (faulty pin table)
   FAIL pins_moved: north order changed: ahb_haddr[0] stands where ahb_hsel stood
   FAIL pins_moved: north order changed: ahb_hsel stands where ahb_haddr[0] stood

The release bars ran every check, compared the figures with
``runs/signoff.csv`` without writing it, and found nothing open. The
record check, which a recording run leaves out, now passes, so each level
counts one check more than in release 1.0.
``signoff/pending`` is empty. The configurations list no fault for
release runs only, so the faults check had nothing to run (N/A).

The two thin margins of release 1.0 were read again in the new layouts.
The base top's worst setup path (+21.9 ps at SS) still starts at the
``plot_tready`` port with its 420 ps budget and ends at the plot output
FIFO's read pointer, now through one hold buffer (38 ps) that the clock
tree stage's hold repair placed for the fast corner. The shift pass no
longer adds one there (Plot Ready Hold in Shift Mode record), which won
back 13 ps. The strip top's worst hold path (+8.9 ps at FF) is now
register to register in the crossing's configuration copy
(``u_cdc.core_slice_config``). Before the ECO passes the thinnest port
hold of the new strip top was ``det_data[62]`` into an ingress skid
register (+0.8 ps at FF in both modes). The functional pass, which now
reads its port references after extraction, repaired it with every other
end below its 5 ps margin (ECO Stage record, section 8).

9. First Release 1.2 Run
========================

``make signoff THREADS=6`` (``RELEASE=1.2``, the default) was run once
from a fresh clone of d5470be, with an empty build folder and an empty
``HOME``, from 08:18 UTC to 12:47 UTC on 2026-12-27 (4 h 29 min). It built both
revisions side by side at both levels from the RTL to GDS as release 1.1
does, ran the project's own checks, the idle power check, flat timing,
the clock reports and the hand-off views of the release 1.1 tops, made
the release 1.2 change on the final top of each revision
(``make clear-done``), ran the project's checks again on the changed
tops with the change's own (``make clear-done-checks``), ran the
sign-off command with ``--release`` on the slice and then on the changed
top of each revision (``signoff/pmap_clear_done.toml``; the two top runs
one after the other), and compared the pins of the two revisions. It
ended with exit status 2, because the changed base top's run failed. The final DEF of every level, the changed
tops among them, and the changed tops' netlists are byte-identical to
those of the working build from which the changed tops' rows of the
sign-off record were renewed (CLEAR_DONE Change record, section 5); the
GDS files differ in their time stamps only.

The following table gives the four runs.

===== =================== ========== ================ ===========================================
Run   Level               Commit     Verdict          Checks that failed
===== =================== ========== ================ ===========================================
21    base slice          d5470be    PASS, 29 passed  --
22    strip slice         d5470be    PASS, 29 passed  --
23    strip changed top   d5470be    PASS, 31 passed  --
24    base changed top    d5470be    FAIL, 30 passed  record (power_mw)
===== =================== ========== ================ ===========================================

The verdicts and main figures, from the run's log:

.. code-block:: text

   base  figures: ... power_mw=77.887 setup_slack_ns=0.033663 hold_slack_ns=0.006484
   base  SIGNOFF PASS pmap_slice-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   strip figures: ... power_mw=77.819 setup_slack_ns=0.02578 hold_slack_ns=0.007117
   strip SIGNOFF PASS pmap_slice-strip: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   strip figures: ... power_mw=637.95 setup_slack_ns=0.032159 hold_slack_ns=0.008888
   strip SIGNOFF PASS pmap-clear_done-strip: 31 passed; not applicable: antenna, rebuilt, faults
   base  figures: ... power_mw=638.06 setup_slack_ns=0.021889 hold_slack_ns=0.006556
   base  FAIL  record       21 of 22 items passed, 0 s
   base          fail power_mw: 638.06, recorded as 14.966 (within 0.299)
   base  SIGNOFF FAIL pmap-clear_done-base (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

The changed base top's one failure is the sign-off record, not the
layout. Its row in ``runs/signoff.csv`` held a power of 14.966 mW, which
a working run of the changed base top (commit 1414b7c layouts) had
measured and recorded while the slice's own report in that build
predated the slice's rebuild: that run failed ``levels`` for the same
reason (CLEAR_DONE Change record, section 5), and its power check counted
the eight slices with no power ("the power of pmap_slice is only what
Liberty and power.macro_mw state"), 14.97 mW of the top's own cells
alone. The row was committed from that run without being compared with
the strip revision's 637.95 mW. The release run measured 638.06 mW, with
each slice counted at the 77.89 mW of its own run, and the record check
failed at its 2% bar. A recording run of the power check alone on the
working build, whose DEFs are byte-identical and whose slice run is
current, renewed the row to 638.063 mW (power check 4 of 4 items, 671 s, figure written and not compared; commit f0ba0ac).

The release clone was then moved to 617aa9b, which adds the renewed row
and documents and changes no input of the build, and the sign-off
command was run again on the changed base top alone, with the same
command as ``make signoff`` but 14 cores
(``signoff run signoff/pmap_clear_done.toml -D revision=base -j 14
--release``), in the release run's build folder, from 13:00 to 13:49 UTC:

.. code-block:: text

   figures: ... power_mw=638.06 setup_slack_ns=0.021889 hold_slack_ns=0.006556
   PASS  drc          3 of 3 items passed, 2905 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pmap-clear_done-base: 31 passed; not applicable: antenna, rebuilt, faults

Every level of release 1.2 has so passed with the release bars on the
release run's layouts, but not in one clean ``make signoff``, which
the run of section 10 then gave.

The changed tops' runs count one check more than the release 1.1 tops'
30: ``frozen`` (10 of 10 items: base layers, pins, pin order, outline,
the clock trees with the three spare flops excepted, M8, M9, V7 and V8,
each with 0 changes, and no unused exception). The change's goals (cells
added, removed, moved and resized 0) are items of ``goals``, and
``levels`` passed against the slice runs of the same build.

The IR items of the four runs:

.. code-block:: text

   base slice         drop/VDD 0.30943 % (at most 1), 2.17 mV at bank_clock_driver_7 (15.714, 33.75)
   base slice         drop/VSS 0.30929 % (at most 1), 2.17 mV at bank_clock_driver_0 (13.986, 104.76)
   strip slice        drop/VDD 0.31014 % (at most 1), 2.17 mV at bank_clock_driver_7 (15.714, 33.75)
   strip slice        drop/VSS 0.30271 % (at most 1), 2.12 mV at g_bank[10].u_ram.u_macro (33.129, 18.72)
   strip changed top  drop/VDD 0.40229 % (at most 2), 2.82 mV at clkbuf_0__16753_ (57.132, 147.15)
   strip changed top  drop/VSS 0.40829 % (at most 2), 2.86 mV at clkbuf_0__16748_ (40.338, 138.24)
   base changed top   drop/VDD 0.40743 % (at most 2), 2.85 mV at clkbuf_leaf_5_clock_registers_net (48.222, 149.31)
   base changed top   drop/VSS 0.35286 % (at most 2), 2.47 mV at clkbuf_0__16747_ (52.542, 142.02)

The own checks of the same run on the changed tops, each also run on its
faulty input where it has one, which failed as expected (the release 1.1
tops' checks in the same run gave the figures of section 8):

.. code-block:: text

   layers: 13 masks changed, M1 to M7 and V1 to V6; 37 nets rerouted by the stage, 40 (base) and 38 (strip) in the DEF comparison
   cells added 0, removed 0, moved 0, resized 0; 16 spare cells used                       (both)
   equivalence of pmap synth: the resynthesis equal to the patched RTL                     (both)
   equivalence of pmap release11: release 1.1's synthesis not equal to the patched RTL     (both, as it must)
   PASS  equiv        6 of 6 items passed (sign-off command, changed netlist to the resynthesis)   (both)
   reset check clear_done: PASS, exit 0 (expected PASS)                                    (both)
   PASS idle_power: idle 7.773 mW is 13.0% of full load 59.600 mW, limit 15%               (base)
   PASS idle_power: idle 7.790 mW is 13.1% of full load 59.470 mW, limit 15%               (strip)
   PASS flat_func_SS: register setup +21.6 ps, hold +20.8 ps, input setup +20.6 ps, hold +44.9 ps, output setup +17.4 ps, hold +37.3 ps   (base)
   PASS flat_func_FF: register setup +357.7 ps, hold +6.4 ps, input setup +190.5 ps, hold +16.3 ps, output setup +180.1 ps, hold +10.5 ps   (base)
   PASS flat_shift_FF: register setup +693.3 ps, hold +6.4 ps, input setup +4644.8 ps, hold +14.1 ps, output setup +4644.8 ps, hold +10.5 ps   (base)
   PASS flat_func_SS: register setup +28.4 ps, hold +23.7 ps, input setup +57.6 ps, hold +42.5 ps, output setup +35.1 ps, hold +37.4 ps   (strip)
   PASS flat_func_FF: register setup +366.1 ps, hold +7.3 ps, input setup +203.0 ps, hold +12.7 ps, output setup +191.3 ps, hold +5.7 ps   (strip)
   scan shift build/clear_done/scan_sim/pmap: PASS, exit 0 (expected PASS)                 (both)
   latency build/clear_done/latency/netlist: PASS, exit 0 (expected PASS)                  (both)
   PASS pmap.lef equal to release 1.1 (comment lines aside)                                (both)
   PASS pmap_pins.csv equal to release 1.1 (comment lines aside)                           (both)
   handoff_check: every faulty copy refused (7 a revision)                                 (both)
   PASS pins_moved: west, south and east pins in place, north pins down by 18.360 um in order

The flat timing of each changed top also ran on its five faulty inputs,
and each failed as it must. The SLVT share, utilization and channels are
those of the release 1.1 layouts in the same run (section 8 figures:
slice 10.7% / 10.4%, top 3.5% / 3.5%, 59.6% / 64.1%, 11.610 um), since
the change adds, removes, moves and resizes no cell, which the goals
prove.

10. Release 1.2 Run
===================

``make signoff THREADS=6`` (``RELEASE=1.2``) was run again from a fresh
clone of f509933, which carries the renewed power row of section 9, with
an empty build folder and an empty ``HOME``, from 14:20 UTC to 17:40 UTC
on 2026-12-27 (3 h 20 min). The steps were those of section 9. It ended
with exit status 0. The final DEF of every level, the changed tops among
them, and the changed tops' netlists are byte-identical to those of the
run of d5470be and of the working build.

The following table gives the four runs.

===== =================== ========== ================ ===========================================
Run   Level               Commit     Verdict          Checks that failed
===== =================== ========== ================ ===========================================
25    base slice          f509933    PASS, 29 passed  --
26    strip slice         f509933    PASS, 29 passed  --
27    strip changed top   f509933    PASS, 31 passed  --
28    base changed top    f509933    PASS, 31 passed  --
===== =================== ========== ================ ===========================================

The verdicts and main figures, from the run's log:

.. code-block:: text

   strip figures: ... power_mw=77.819 setup_slack_ns=0.02578 hold_slack_ns=0.007117
   strip SIGNOFF PASS pmap_slice-strip: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   base  figures: ... power_mw=77.887 setup_slack_ns=0.033663 hold_slack_ns=0.006484
   base  SIGNOFF PASS pmap_slice-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   strip PASS  frozen       10 of 10 items passed, 335 s
   strip PASS  drc          3 of 3 items passed, 4179 s
   strip PASS  goals        8 of 8 items passed, 0 s
   strip PASS  record       22 of 22 items passed, 0 s
   strip figures: ... power_mw=637.95 setup_slack_ns=0.032159 hold_slack_ns=0.008888
   strip SIGNOFF PASS pmap-clear_done-strip: 31 passed; not applicable: antenna, rebuilt, faults
   base  PASS  frozen       10 of 10 items passed, 304 s
   base  PASS  drc          3 of 3 items passed, 4466 s
   base  PASS  goals        7 of 7 items passed, 0 s
   base  PASS  record       22 of 22 items passed, 0 s
   base  figures: ... power_mw=638.06 setup_slack_ns=0.021889 hold_slack_ns=0.006556
   base  SIGNOFF PASS pmap-clear_done-base: 31 passed; not applicable: antenna, rebuilt, faults
   PASS pins_moved: west, south and east pins in place, north pins down by 18.360 um in order
   release make signoff exit 0

The IR items equal those of section 9 to the last digit (slices 0.31%,
changed tops 0.40% / 0.41% strip and 0.41% / 0.35% base). The mutants
check left the survivors of section 9: slice 0, 2, 21 and 27, and on the
changed tops 21 and 23 (all) and 111 (control).

The own checks of the same run gave the figures of section 9 on the
changed tops, each also run on its faulty input where it has one, which
failed as expected:

.. code-block:: text

   base  PASS idle_power: idle 7.773 mW is 13.0% of full load 59.600 mW, limit 15%
   strip PASS idle_power: idle 7.790 mW is 13.1% of full load 59.470 mW, limit 15%
   base  PASS flat_func_SS: register setup +21.6 ps, hold +20.8 ps, input setup +20.6 ps, hold +44.9 ps, output setup +17.4 ps, hold +37.3 ps
   base  PASS flat_func_FF: register setup +357.7 ps, hold +6.4 ps, input setup +190.5 ps, hold +16.3 ps, output setup +180.1 ps, hold +10.5 ps
   base  PASS flat_shift_FF: register setup +693.3 ps, hold +6.4 ps, input setup +4644.8 ps, hold +14.1 ps, output setup +4644.8 ps, hold +10.5 ps
   strip PASS flat_func_SS: register setup +28.4 ps, hold +23.7 ps, input setup +57.6 ps, hold +42.5 ps, output setup +35.1 ps, hold +37.4 ps
   strip PASS flat_func_FF: register setup +366.1 ps, hold +7.3 ps, input setup +203.0 ps, hold +12.7 ps, output setup +191.3 ps, hold +5.7 ps
   base  reset check clear_done: PASS, exit 0 (expected PASS)
   strip reset check clear_done: PASS, exit 0 (expected PASS)
   base  scan shift build/clear_done/scan_sim/pmap: PASS, exit 0 (expected PASS), 3 s
   strip PASS flat_shift_FF: register setup +676.3 ps, hold +7.3 ps, input setup +4586.5 ps, hold +12.7 ps, output setup +4586.5 ps, hold +5.7 ps
   base  latency build/clear_done/latency/netlist: PASS, exit 0 (expected PASS), 10 s
   strip scan shift build/strip/clear_done/scan_sim/pmap: PASS, exit 0 (expected PASS), 4 s
   strip latency build/strip/clear_done/latency/netlist: PASS, exit 0 (expected PASS), 11 s
   base  PASS handoff_check: LEF, Liberty SS, ... Liberty shift FF against the timer   (changed top)
   strip PASS handoff_check: LEF, Liberty SS, ... Liberty shift FF against the timer   (changed top)
   base  PASS pmap.lef equal to release 1.1 (comment lines aside)
   base  PASS pmap_pins.csv equal to release 1.1 (comment lines aside)
   strip PASS pmap.lef equal to release 1.1 (comment lines aside)
   strip PASS pmap_pins.csv equal to release 1.1 (comment lines aside)

The release 1.1 tops' own checks in the same run gave the figures of
section 8 (idle 7.770 mW of 59.590 mW base and 7.788 mW of 59.470 mW
strip). This run is release 1.2.

11. Release 1.3 Run
===================

``make signoff THREADS=6`` was run once from a fresh clone of f1d3c2b,
with an empty build folder and an empty ``HOME``, from 01:57 UTC to
05:40 UTC on 2026-12-28 (3 h 42 min). It built both revisions side by
side at both levels from the release 1.3 RTL to GDS, ran the project's
own checks, the idle power check, flat timing, the clock reports, the
hand-off views and the shift-mode hold between the clocks, ran the
sign-off command with ``--release`` on the slice and then on the top of
each revision (``signoff/pmap.toml``; the two top runs one after the
other), and compared the pins of the two revisions. CI's own script ran
beside it from 02:24 to 02:52 UTC. The sign-off record's rows of the two
tops had been renewed from a working run of the same layouts (commit
44568e9), because the base top's setup slack had moved from +21.9 to
+44.1 ps.

The following table gives the four runs.

===== =================== ========== ================ ===========================================
Run   Level               Commit     Verdict          Checks that failed
===== =================== ========== ================ ===========================================
29    base slice          f1d3c2b    PASS, 29 passed  --
30    strip slice         f1d3c2b    PASS, 29 passed  --
31    base top            f1d3c2b    PASS, 30 passed  --
32    strip top           f1d3c2b    PASS, 30 passed  --
===== =================== ========== ================ ===========================================

The verdicts and main figures, from the run's log:

.. code-block:: text

   base  figures: ... power_mw=77.887 setup_slack_ns=0.033663 hold_slack_ns=0.006484
   base  SIGNOFF PASS pmap_slice-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   strip figures: ... power_mw=77.819 setup_slack_ns=0.02578 hold_slack_ns=0.007117
   strip SIGNOFF PASS pmap_slice-strip: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   base  PASS  mutants      2 of 2 items passed, 4271 s
   base  PASS  drc          3 of 3 items passed, 5322 s
   base  PASS  record       22 of 22 items passed, 0 s
   base  figures: ... power_mw=637.97 setup_slack_ns=0.044107 hold_slack_ns=0.007265
   base  SIGNOFF PASS pmap-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   strip PASS  mutants      2 of 2 items passed, 4539 s
   strip PASS  drc          3 of 3 items passed, 5265 s
   strip PASS  record       22 of 22 items passed, 0 s
   strip figures: ... power_mw=637.64 setup_slack_ns=0.036373 hold_slack_ns=0.007941
   strip SIGNOFF PASS pmap-strip: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   make: *** [Makefile:870: signoff] Error 1
   end Mon Dec 28 05:40:07 UTC 2026 exit 2

The slices' layouts and figures equal those of release 1.2 (section 10),
since their netlists are the same. IR drop: slices 0.31% / 0.31% (base)
and 0.31% / 0.30% (strip), base top 0.43% VDD and 0.42% VSS, strip top
0.39% VDD and 0.37% VSS. The mutants check left the survivors of section 10 on the tops,
21 and 23 (all) and 111 (control).

The own checks of the same run, each also run on its faulty input where
it has one, which failed as expected:

.. code-block:: text

   base  PASS idle_power: idle 7.679 mW is 12.9% of full load 59.510 mW, limit 15%
   strip PASS idle_power: idle 7.754 mW is 13.1% of full load 59.160 mW, limit 15%
   base  PASS flat_func_SS: register setup +21.6 ps, hold +18.1 ps, input setup +45.7 ps, hold +44.3 ps, output setup +66.1 ps, hold +40.8 ps
   base  PASS flat_func_FF: register setup +357.7 ps, hold +5.9 ps, input setup +208.0 ps, hold +8.5 ps, output setup +191.2 ps, hold +9.8 ps
   base  PASS flat_shift_FF: register setup +666.6 ps, hold +5.9 ps, input setup +4700.9 ps, hold +8.5 ps, output setup +4700.9 ps, hold +9.8 ps
   strip PASS flat_func_SS: register setup +30.0 ps, hold +22.8 ps, input setup +41.8 ps, hold +47.9 ps, output setup +65.2 ps, hold +31.7 ps
   strip PASS flat_func_FF: register setup +366.1 ps, hold +7.3 ps, input setup +200.7 ps, hold +10.9 ps, output setup +207.1 ps, hold +6.8 ps
   strip PASS flat_shift_FF: register setup +640.9 ps, hold +7.3 ps, input setup +4652.8 ps, hold +10.9 ps, output setup +4652.8 ps, hold +6.8 ps
   base  FAIL handoff_check: Liberty shift SS against the timer: ahb_hsel hold arc to fabric_clk is -13.48 in the model and -18.90 in the timer, +5.42 ps beyond the tolerance of 3.0
   base  FAIL handoff_check: Liberty shift SS against the timer: ahb_htrans[1] hold arc to fabric_clk is -10.68 in the model and -16.10 in the timer, +5.42 ps beyond the tolerance of 3.0
   strip FAIL handoff_check: Liberty shift SS against the timer: ahb_hsel hold arc to fabric_clk is 15.06 in the model and 9.56 in the timer, +5.51 ps beyond the tolerance of 3.0
   strip FAIL handoff_check: Liberty shift SS against the timer: ahb_htrans[1] hold arc to fabric_clk is 17.63 in the model and 12.12 in the timer, +5.51 ps beyond the tolerance of 3.0
   PASS pins_moved: west, south and east pins in place, north pins down by 18.360 um in order

The hand-off read-back failed on these two arcs in each revision
(Hand-off Views record, sections 7.7 and 7.8); every faulty copy of the
views was refused. The handshake bench's ten cases gave their expected verdicts
in ``make ci``, and ``make cross-hold-top`` gave the figures of the
Shift-Mode Hold Between the Clocks record, section 2. The run ended with
exit status 2 on the read-back alone. The final DEF of every level and the tops' netlists are byte-identical to those of the
working build from which the record's rows were renewed. This run is
release 1.3's, and its failed read-back leaves release 1.3 not signed off.

12. Release 1.4 Run
===================

``make signoff THREADS=6`` was run once from a fresh clone of 22d793b,
with an empty build folder and an empty ``HOME``, from 08:04 UTC to
12:12 UTC on 2026-12-28. It built both revisions side by side at both
levels from the RTL to GDS, ran the project's own checks, ran the
sign-off command with ``--release`` on the slice and then on the top of
each revision (the two top runs one after the other), and compared the
pins of the two revisions. CI's own script ran beside it from 08:04 to
08:35 UTC (7 steps passed, none failed). The only change from release 1.3
that reaches a stage of the build is the shift SDC, which now holds both
reset ports inactive (Hand-off Views record, section 7.8). The sign-off
record's rows of the two tops had been renewed from a working run of the
same layouts (commit 21fbd8e), because the shift SDC's exceptions changed
(15 in place of 16, 1,659 excepted endpoints in place of 3,481).

===== =================== ========== ================ ===========================================
Run   Level               Commit     Verdict          Checks that failed
===== =================== ========== ================ ===========================================
33    base slice          22d793b    PASS, 29 passed  --
34    strip slice         22d793b    PASS, 29 passed  --
35    base top            22d793b    PASS, 30 passed  --
36    strip top           22d793b    PASS, 30 passed  --
===== =================== ========== ================ ===========================================

The verdicts and main figures, from the run's log:

.. code-block:: text

   base  SIGNOFF PASS pmap_slice-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   strip SIGNOFF PASS pmap_slice-strip: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   base  figures: ... power_mw=637.97 setup_slack_ns=0.044107 hold_slack_ns=0.007265
   base  SIGNOFF PASS pmap-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   strip figures: ... power_mw=637.64 setup_slack_ns=0.036373 hold_slack_ns=0.007941
   strip SIGNOFF PASS pmap-strip: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   end Mon Dec 28 12:12:44 UTC 2026 exit 0

The sign-off figures equal those of release 1.3 (section 11): slices
+33.7 / +6.5 ps (base) and +25.8 / +7.1 ps (strip) setup / hold, base top
+44.1 / +7.3 ps; IR drop of the slices 0.31% / 0.31% and 0.31% / 0.30%,
of the base top 0.43% VDD and 0.42% VSS, and strip top +36.4 / +7.9 ps with IR drop 0.39% VDD and 0.37% VSS.

The own checks of the same run, each also run on its faulty input where
it has one, which failed as expected:

.. code-block:: text

   base  PASS idle_power: idle 7.679 mW is 12.9% of full load 59.510 mW, limit 15%
   strip PASS idle_power: idle 7.754 mW is 13.1% of full load 59.160 mW, limit 15%
   base  PASS flat_func_SS: register setup +21.6 ps, hold +18.1 ps, input setup +45.7 ps, hold +44.3 ps, output setup +66.1 ps, hold +40.8 ps
   base  PASS flat_func_FF: register setup +357.7 ps, hold +5.9 ps, input setup +208.0 ps, hold +8.5 ps, output setup +191.2 ps, hold +9.8 ps
   base  PASS flat_shift_FF: register setup +666.6 ps, hold +5.9 ps, input setup +6621.1 ps, hold +8.5 ps, output setup +7075.8 ps, hold +9.8 ps
   strip PASS flat_func_SS: register setup +30.0 ps, hold +22.8 ps, input setup +41.8 ps, hold +47.9 ps, output setup +65.2 ps, hold +31.7 ps
   strip PASS flat_func_FF: register setup +366.1 ps, hold +7.3 ps, input setup +200.7 ps, hold +10.9 ps, output setup +207.1 ps, hold +6.8 ps
   strip PASS flat_shift_FF: register setup +640.9 ps, hold +7.3 ps, input setup +6639.3 ps, hold +10.9 ps, output setup +7030.5 ps, hold +6.8 ps
   base  handoff_check: Liberty shift SS against the timer: 654 setup and hold, 364 clock-to-output and 0 combinational arcs within 3.0 ps, largest difference +1.36 ps (det_data[170] setup from core_clk), 2 model arcs with a written reason
   strip handoff_check: Liberty shift SS against the timer: 654 setup and hold, 364 clock-to-output and 0 combinational arcs within 3.0 ps, largest difference +2.28 ps (det_data[244] setup from core_clk), 2 model arcs with a written reason
   base  PASS handoff_check: LEF, Liberty SS, ..., Liberty shift SS against the timer, Liberty shift FF against the timer
   strip PASS handoff_check: LEF, Liberty SS, ..., Liberty shift SS against the timer, Liberty shift FF against the timer
   PASS pins_moved: west, south and east pins in place, north pins down by 18.360 um in order

The hand-off read-back passed in both revisions, on every arc at SS and FF
in both modes, and refused every faulty copy of the views. The shift-mode
flat timing's input setup figures are larger than release 1.3's (+4700.9
and +4652.8 ps at FF), because the reset ports, now held, no longer set
them. The final DEF and netlist of every level are byte-identical to
those of release 1.3's run and of the working build. ``make signoff`` ended with exit status 0. This run is
release 1.4.
