.. ==========================================================================
.. bench_simulator.rst  Testbench runs in both simulators
.. ==========================================================================

==============================
Testbench Simulators
==============================

1. Method
=========

The top-level testbench has twelve runs, listed in ``BENCH_RUNS`` and in
the bench entry of ``design.json``. Each run is started with its plusargs
and ``+period_ns=0.833``, and passes on exit status 0, a last BENCH line of
``BENCH PASS`` and no error printed (``%Error``, ``ERROR:`` or
``MISMATCH``). The same rule and the same table serve both make targets,
which the following table gives.

=================== ========================= ===============================
Target              Simulator                 Build
=================== ========================= ===============================
``bench``           Four-state simulator      Compiled by the first run and
                                              kept in a cache keyed by the
                                              sources
``bench-verilator`` Verilator (two states)    ``--binary --timing``, fast
                                              classes at -O0, built once
=================== ========================= ===============================

Both ran on the RTL frozen at 8ae805d and the testbench of commit 50b11ee,
with the make targets of commit 26e820a and ``BENCH_THREADS=4``. The four-state simulator then runs on four
threads, and the Verilator build uses four compile jobs while its binary
runs on one thread. Other jobs ran on the machine at the same time, at a
load of about 10 on 15 cores. Single runs moved by up to a factor of four between
repeats, and the totals by up to 20%.

2. Results
==========

All twelve runs passed in both simulators. The following table gives the
wall time of each run, named by its first test, from ``make bench`` (three
calls, the first with an empty cache) and ``make bench-verilator`` (two
calls on one build).

======================== ====== ====== ====== ====== ======
Run                      4S 1   4S 2   4S 3   V 1    V 2
======================== ====== ====== ====== ====== ======
workload                 1.51   0.32   1.41   0.67   0.92
registers                0.73   0.25   0.24   0.37   0.36
fold                     1.68   0.62   0.96   2.65   3.01
bursts                   0.76   0.86   1.35   3.96   3.80
guard_change             1.80   0.85   1.58   6.95   7.05
blank_sector             2.15   2.00   1.76   11.53  13.33
clutter_ring             0.84   1.95   1.26   5.60   7.35
reset_core               0.63   0.46   0.58   1.22   1.24
reset_sweep_core         1.25   1.25   1.20   2.83   3.30
random, seed 1           2.50   2.22   1.56   7.22   8.01
random, seed 2           2.48   1.61   1.95   8.61   10.91
random, seed 3           1.25   2.11   1.43   6.47   7.63
All twelve runs          17.99  14.89  15.51  58.28  67.16
Wall time of make        18.39  15.22  15.72  58.49  --
======================== ====== ====== ====== ====== ======

Times are in seconds. 4S is the four-state simulator and V is Verilator.
The four-state simulator took at most 0.36 GB. The Verilator build took
103 s of wall time and 3.4 GB, and a run took at most 13 MB.

From an empty build folder the main bench takes about 18 s, against about
160 s for Verilator's build and runs, so ``make bench`` moved to the
four-state simulator. ``make bench-verilator`` stays, because the sign-off
command runs the bench in Verilator and it must keep building and passing
there.

.. code-block:: text

   +test=blank_sector,m_of_n,forward_window,maint_starve                  PASS   2.15 s
   +test=clutter_ring,wrap_slices,plot_widths,overflow,confirmed_only     PASS   0.84 s
   all runs 17.99 s
   12 passed, 0 failed

3. Figures of the Workload
==========================

The sign-off command reads the ``FIGURE`` lines of the workload run, and
its power check takes the full-load window between ``full_start_ns`` and
``full_end_ns``. The workload run printed the same lines in both
simulators, apart from the compile warnings. The following table gives its
figures, with those of the slice's whole sign-off run at commit c0e9482,
which ran the bench in Verilator.

===================================== =========== =========== ===========
Figure                                Four-state  Verilator   Sign-off
===================================== =========== =========== ===========
``spread_detections_per_kcycle``      4000        4000        4000
``burst_detections_per_lane_kcycle``  999         999         999
``full_start_ns``                     423.3       423.3       423.3
``full_end_ns``                       7096.1      7096.1      7096.1
``idle_start_ns``                     7262.9      7262.9      7262.9
``idle_end_ns``                       8930.9      8930.9      8930.9
``cycles``                            10708       10708       10708
===================================== =========== =========== ===========

The sign-off command builds and runs the bench itself, from
``design.json``, and reads none of the make targets. Its ``bench`` check
was run alone at commit f38bef0 (``signoff run signoff/pmap.toml -j 4
--only bench``) and passed in 145 s, with the same figures.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 145 s
   figures: bench_spread_detections_per_kcycle=4000 bench_burst_detections_per_lane_kcycle=999 bench_full_start_ns=423.3 bench_full_end_ns=7096.1 bench_idle_start_ns=7262.9 bench_idle_end_ns=8930.9 bench_cycles=10708

Two other runs (``registers,map_clear,fabric_first_write`` and
``guard_change,guard_raise,first_marker,config_idle,late_lanes``) also
printed the same lines in both. The other nine differ in test end times
and in the counts of applied and dropped detections. The likely cause is
that ``$urandom`` draws a different sequence in each simulator, since the
three random runs draw different settings and sectors for the same seed. Each simulator therefore
checks its own stimulus in those runs, and every one passed against the
model.

4. Faulty Inputs
================

The pass rule was run on four faulty inputs. Every faulty run got a FAIL
line, and every make call exited 2.

========================================= ============== ==============
Input                                     Four-state     Verilator
========================================= ============== ==============
Watchdog at 1 us (``BENCH_PLUSARGS``)     12 of 12 fail  1 of 1 fails
An unknown test beside ``workload``       1 pass, 1 fail 1 pass, 1 fail
Simulator missing from ``PATH``           2 of 2 fail    not run
``MISMATCH`` then ``BENCH PASS``, exit 0  1 of 1 fails   not run
========================================= ============== ==============

The watchdog input was ``BENCH_PLUSARGS=+watchdog_us=1``, the unknown test
was given as ``BENCH_RUNS='test=workload test=no_such_test'``, and the
printed mismatch came from a copy of the bench under ``build`` given
through ``BENCH_FILES``.

The missing simulator first ended the whole loop without a table, because
the shell's ``pipefail`` stopped at the empty verdict. The rule now gives
such a run its FAIL line and goes on to the next run.

.. code-block:: text

   +test=workload                                                         FAIL   0.01 s
   +test=registers                                                        FAIL   0.00 s
   all runs 0.07 s
   0 passed, 2 failed

5. Verilator Build
==================

The bench's initial block, with its tasks, becomes one coroutine in a
40 MB C++ file. Its build at the compiler's default of -Os had not ended
after 35 minutes, nor at -O1 after 38 minutes, and both were stopped. The
fast classes are now compiled at -O0 and the others at -O1, which took
103 s. In an empty build folder Verilator also failed to create its output
folder, so the rule makes it first.

6. Continuous Integration
=========================

``.ci/run`` calls ``make ci`` and the sign-off command's ``bench`` check,
and neither calls ``make bench``. CI therefore runs the testbench only in
Verilator, through the sign-off command, and this change leaves its steps
and time as they were. No target that ``.ci/run`` names was renamed.

7. Not Checked
==============

* ``bash .ci/run`` and ``make ci`` were not run, because neither reaches
  the changed targets.
* Of the sign-off command's checks only ``bench`` was run, on the top's
  configuration. Its mutant, coverage and gate-level runs were not.
* The missing-simulator and printed-mismatch inputs were run on the
  four-state simulator alone.
* The Verilator runs were not timed with the fast classes at -O1, whose
  build did not end.
