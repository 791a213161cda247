.. ==========================================================================
.. idle_power.rst  Idle and full-load standard-cell power of the block
.. ==========================================================================

==========
Idle Power
==========

1. Method
=========

``make idle-power`` runs the bench's workload test on the final netlists
of both levels, the top's netlist with the slice's netlist for its eight
instances, the kit's cell models without timing and the register file
model. The whole block runs at gate level in about a minute a window, so
no part of it is taken from RTL or from another slice. Flip-flops start
from a seeded random state and the register file contents from zero. From
an unknown start about 30% of the net time stayed unknown, and unknown
time counts no toggles.

A first run prints the bench's window figures. Each window then has its
own run, which writes the activity of every net from the window's start
and is stopped at its end. All runs take the same seed and start, so they
follow the same course. The simulator writes nets only, so
``scripts/saif_pins.py`` gives each cell pin the activity of its net,
which is exact for a run without delays.

The timer reads the final netlists with the top's extracted SPEF and the
slice's SPEF once for each instance, the functional SDC and the kit's
Liberty at TT (0.7 V, 25 C). TT is the corner that the sign-off command
takes for power when its configuration names none, as in
``signoff/pmap.toml``. Standard-cell power is the total less the register
files, whose power is reported apart. The check fails when idle exceeds
15% of full load, when a window figure is missing or the windows overlap,
when the bench does not pass, when fewer than 95% of the pins have
activity from the run, when the activity covers a window by less than
99%, or when the timer warns of a constraint or SPEF net that matches
nothing.

2. Windows
==========

The following table gives the two windows of the workload test, with
their lengths in core cycles, rounded.

========= ========= ========= ======== ==============================================
Window    Start     End       Cycles   Traffic
========= ========= ========= ======== ==============================================
Full load 423.3 ns  7096.1 ns 8,010    4,000 cycles of four lanes to four slices,
                                       then 4,000 cycles of bursts into one slice
Idle      7262.9 ns 8930.9 ns 2,000    none, from 200 cycles after the last
                                       detection is taken
========= ========= ========= ======== ==============================================

The workload sends no marker, so neither window holds sweep work.

3. Results
==========

The run took the routed top of commit 6a85fd8, with its fourteen scan
chains and the reset select of two AND terms and an OR, and the slice,
which has not changed since 09ad6ea. All 1,262,020 pins of the timer's
design take their activity from the run in both windows. The following
table gives the power of each window, in mW.

========= =============== ========== ========== ============== ==========
Window    Standard cells  Top cells  Slices     Register files Pins with
                                                (apart)        activity
========= =============== ========== ========== ============== ==========
Full load 81.160          37.253     43.907     482.240        100.0%
Idle      33.448          33.096     0.352      16.499         100.0%
========= =============== ========== ========== ============== ==========

Idle standard-cell power is 41.2% of full load, against a limit of 15%,
so the check fails. The reference build of 09ad6ea gave 33.477 mW at idle
and 80.920 mW at full load, or 41.4%.

.. code-block:: text

   window       start_ns     end_ns   cells_mw     top_mw  slices_mw  macros_mw  annotated
   full            423.3     7096.1     81.160     37.253     43.907    482.240     100.0%
   idle           7262.9     8930.9     33.448     33.096      0.352     16.499     100.0%
   FAIL idle_power: idle 33.448 mW is 41.2% of full load 81.160 mW, limit 15%

4. Cause
========

The eight root gates are shut through the idle window, and the slices'
clock nets do not toggle, so the slices draw 0.35 mW, nearly all leakage.
The top's core registers sit on the top's register tree, which no gate
stops. The following table splits the top's idle power by cell, from the
power of each top cell sorted by cell type and clock net.

================================= ====== ========
Cells                             Count  Idle mW
================================= ====== ========
Core registers                    15,489 22.657
Core register tree buffers        721    10.049
Fabric registers                  332    0.163
Fabric tree buffers               22     0.110
Other cells                       52,049 0.117
================================= ====== ========

The data registers of the link pipeline hold still at idle, but each
register's clock pin still switches in every cycle, and with the tree
this is 98% of the idle figure. Idle must fall below 12.2 mW to pass, so
the core registers' clock must stop at idle, with a gate ahead of the
top's register tree or ahead of its branches. Section 11 of the Block
Specification states that only the clock root, the enable logic and the
fabric domain toggle at idle, which the top's register tree does not
follow.

5. Faulty Inputs
================

``make idle-power-fault`` runs the check on two inputs that it must
refuse. The following table gives the results.

======================= ============================================= ========
Input                   Result                                        Verdict
======================= ============================================= ========
Idle window on traffic  5428.1 to 7096.1 ns, 46.910 mW, 57.8%         fails
Windows swapped         idle window starts before full load ends      fails
======================= ============================================= ========

The first input keeps the idle window's length and ends it with the last
of the traffic. Apart from the target, the present SDC given with the
netlists of 09ad6ea, which have ten scan chains, failed on the scan ports
that it names and the netlist lacks. While the design fails, it shows only that traffic raises
the figure above the idle window's, not that a passing design would be
told apart from it.

6. Run Times
============

The following table gives the time and memory of each step with four
threads.

=================================== ======== =======
Step                                Time     Memory
=================================== ======== =======
Workload run for the windows        3-4 s    0.7 GB
Activity run, one window            52-61 s  1.9 GB
Pin activity, one window            7-8 s    0.3 GB
Power, one window                   14-23 s  1.7 GB
``make idle-power``                 165 s
``make idle-power-fault``           67 s
=================================== ======== =======

The target is not in ``make ci``. ``make signoff`` runs it ahead of the
sign-off command.

7. After Clock Gating
=====================

Synthesis now turns the top's register enables into clock gates (record
Top Register Clock Gating). The check on the build of commit 5ab5d66,
with the same bench, windows and corner, passes.

.. code-block:: text

   window       start_ns     end_ns   cells_mw     top_mw  slices_mw  macros_mw  annotated
   full            423.3     7096.1     58.080     14.175     43.905    482.240     100.0%
   idle           7262.9     8930.9      8.316      7.965      0.351     16.499     100.0%
   PASS idle_power: idle 8.316 mW is 14.3% of full load 58.080 mW, limit 15%

The margin is 0.4 mW. Full load fell as well, by the multiplexers that
the gates replace and by the registers that now stand still between
pushes.

With trees behind the gates and the routing stage's slew repair (commit
c0e9482) the check gives 7.822 mW at idle and 59.280 mW at full load,
13.2%, a margin of 1.1 mW.

8. Not Checked
==============

* The register files have a typical view only, and their power is reported
  apart from the check.
* The runs have no cell delays, so glitch power is left out.
* The workload's full load has no sweep work, so the sweep's power is in
  neither figure.
* Only TT was run. A random start from seed 2 moved full load by 0.03%
  and idle by less than 0.01%.
* The sign-off command's own power check at the top counts each slice only
  by its Liberty view, so this check is the only one across both levels.
