.. ==========================================================================
.. clear_done.rst  CLEAR_DONE change on spare cells, release 1.2
.. ==========================================================================

=================
CLEAR_DONE Change
=================

1. Change
=========

Release 1.2 adds the end-of-clear interrupt (``IRQ_STATUS[1]`` and
``IRQ_ENABLE[1]``, Interface sections 7.2, 7.5 and 9) to the routed
release 1.1 top of both revisions, in the metal layers alone, on the spare
cells of the register file's area (Block Specification, section 19). The
RTL, model and testbench of release 1.1 stay as they are. Their release
1.2 versions are the patches in ``eco/clear_done/``, which make applies to
a copy in the build folder, and the layout change is the stage
``flow/pmap/clear_done.tcl`` (``make clear-done``), which reads the final
database of the release 1.1 top.

The stage finds its existing nets by function (``scripts/eco_nets.py``
simulates the release 1.1 netlist over 4,096 random register states and
lists the nets equal to each wanted function), picks the spare groups by
their distance from the ``irq`` register, takes 16 spare cells off their
tie nets and wires them, puts the three spare flops on the ``irq``
register's leaf of the fabric tree, and routes the 37 nets whose pins
changed with an incremental global route (guides on M2 to M4) and a
detailed route. It takes about 16 s.

2. Plan Review and Tests
========================

A reviewer who had no part in the plan worked cases through it on the
patched register block, its transfer block and a stand-in for the core
(design review, section 8, CD-1 to CD-11). Every spare equation matched
the RTL patch in all 2,048 input states. The review found that a fabric
reset makes the first status word after the release the one latched at
the assertion, so CLEAR_BUSY can read 1 once more and set CLEAR_DONE where
the first Interface text said it stays 0. The testbench patch, written
from that first text by an author other than the RTL patch's, failed on
the same case (``eco/clear_done/README.rst``, section 1.4). The text was
corrected, the bench follows it, and both failures are kept as findings.

The patched bench's register run with the new test passes on the patched
RTL, and fails on each of the two fault patches (W1C winning over the
fall, ``irq`` from bit 0 alone), in ``make clear-done-bench``.

The first layout of the change failed its sign-off run. The equivalence
check found ``ahb_hrdata[1]`` and the ``irq`` register's next state
different from the resynthesis, and the gate simulation of the changed
netlist failed the register run (``irq 0, model 1``, CLEAR_DONE never
read 1) and the overflow run. The net query had taken, for the register
file's reset, a net that is (write enable and the decode of another
register's offset) or reset, the load enable of another register: its
samples put the address on the interrupt offsets, STATUS and random
values, and no sample hit that register's offset. The reviewer had named
this risk (CD-9). The query now takes every address value in half of its
samples and the interrupt offsets in the other half, and takes the reset
and HWDATA[1] only from the buffer and inverter chains of their source
nets. The net it now takes for the reset is the OR gate of the reset
synchronizer itself in the base revision, and a buffer of it in the
strip revision.

3. Spare Cells and Nets
=======================

The following table gives what the stage picked in each revision, from
its log. The groups are numbered differently in the two revisions, and
the script chose them in each.

================== ======================================= =======================================
Item               Base revision                           Strip revision
================== ======================================= =======================================
Groups             g15 (11 cells), g14 (4), g26 (1)        g15 (11 cells), g14 (5)
Clock leaf         ``clknet_leaf_20_fabric_clk`` (M1-M3)   ``clknet_leaf_11_fabric_clk`` (M1-M4)
Reset, HWDATA[1]   ``_17423_``, ``net30``                  ``net10837``, ``net1390``
Nets rerouted      37 in the stage, 40 in the DEF          37 in the stage, 38 in the DEF
                   comparison (neighbours moved)           comparison
Layers changed     M1 to M7, V1 to V6 (13 masks)           M1 to M7, V1 to V6 (13 masks)
================== ======================================= =======================================

The guides of the change's nets lie on M1 to M4, but the detailed router
took about 15 of the routed nets in each revision up to M5, M6 or M7
around the register file, among them existing nets that ran on M1 to M3
before, and moved a few neighbouring nets. A detailed route with M4 as
its top layer routes every other net with wire above M4 again (12,817
nets in a trial), so the design's layer range was kept, and the router
offers no layer range for single nets. New V1 vias land on M1 at the
cells' pins, so M1 changes too. No base layer, cell or pin changed, and
M8, M9, V7 and V8 are untouched (``layers.figures`` of each revision, and
the frozen comparison of the sign-off run).

4. Timing and Clock
===================

The following table gives the worst slack of each mode and corner from
the timer's own sessions on the extracted layouts (``make clear-done`` and
``make timing-final-top``), before and after the change.

================ ============== ============== ============== ==============
Mode and corner  Base, 1.1      Base, 1.2      Strip, 1.1     Strip, 1.2
================ ============== ============== ============== ==============
func SS setup    +20.6 ps       +20.3 ps       +28.4 ps       +28.4 ps
func FF hold     +6.4 ps        +6.4 ps        +8.8 ps        +8.8 ps
shift SS setup   +531.7 ps      +531.7 ps      +497.5 ps      +497.5 ps
shift FF hold    +6.4 ps        +6.4 ps        +8.8 ps        +8.8 ps
================ ============== ============== ============== ==============

The new paths are far from their limits. In the base revision the worst
setup into a new register is +1,121.6 ps at SS (``ahb_hwdata[1]`` into
clear_done), the worst from a new register +1,002.3 ps (to
``ahb_hrdata[1]``), the worst hold into a new register +28.1 ps at FF
(``ahb_hwdata[1]`` into clear_done_enable), and the worst hold into the
``irq`` register +92.1 ps (from clear_done_enable). The worst path to
``ahb_hrdata[1]`` is still the read multiplexer's, +430.3 ps at SS. In the
strip revision the same figures are +1,072.0, +1,036.3, +33.5 and
+83.2 ps (the last from ``irq_enable``), and +417.5 ps. No hold repair was needed. The new flops' clock
arrives at 155.5 ps at SS in the base revision and 160.5 ps in the strip
revision, on the ``irq`` register's leaf.

The fabric tree's spread at its registers grew with the three new sinks
and the rerouted leaf: in the base revision from 3.5 to 10.1 ps at SS and
from 8.4 to 12.2 ps at FF, and in the strip revision from 4.2 to 8.0 ps
and from 6.0 to 8.4 ps (clock reports of the release 1.1 and changed
tops). The insertion delay of the fabric registers moved by 0.4 to 0.6 ps.

5. Sign-off
===========

The changed tops were signed off in working runs (``signoff run
signoff/pmap_clear_done.toml -D revision=REVISION --record``) on the
layouts of commit 1414b7c. The strip revision's run was killed twice by
the machine's memory limit while other runs went beside it (a top run
takes about 14 GB), and its third run passed. The first layout's run (base revision, commit
0d04a90) failed ``frozen`` on M1, which the configuration then listed as
changed (V1 landings), ``equiv`` (``ahb_hrdata[1]`` and the ``irq``
register against the resynthesis) and ``gatesim`` (register and overflow
runs), as section 2 gives. The following table gives the runs of the
corrected layouts.

================== ============================================ ============================================
Item               Base revision                                Strip revision
================== ============================================ ============================================
Verdict            SIGNOFF FAIL: 29 passed, failed ``levels``   SIGNOFF PASS: 30 passed
Setup, hold        +21.9 ps (func SS), +6.6 ps (FF)             +32.2 ps (func SS), +8.9 ps (FF)
Frozen             10 of 10 (clock tree: 3 flops excepted)      10 of 10
Equivalence        6 of 6 against the resynthesis               6 of 6 against the resynthesis
RTL, gate          rtl 7 of 7; gatesim 24 of 24; bench 16 of    rtl 7 of 7; gatesim 24 of 24; bench 16 of 16; coverage 3 of 3; mutants 2 of 2
simulation, bench  16; coverage 3 of 3; mutants 2 of 2
IR drop            0.41%                                        0.41%
DRC, LVS           3 of 3, 7 of 7                               3 of 3, 7 of 7
Goals              7 of 7 (no cell added, removed, moved or     8 of 8 (the same and the strip outline)
                   resized)
================== ============================================ ============================================

The base run's one failure, ``levels``, says that no run of the slice's
own had judged the slice GDS of this build: the slice's last run in this
build folder predates the release 1.1 rebuild of the slice. The slice's
own run on this build then gave SIGNOFF PASS (28 checks), and a run of
``levels`` alone on the changed base top passed, so every check of the
changed base top has passed, though not in one run.

The release run of d5470be (Whole Sign-off Runs record, section 9) then
made the same layouts from a fresh clone, byte-identical in their DEF
and netlist, and signed off both changed tops with the release bars:
strip SIGNOFF PASS with 31 checks (+32.2 ps, +8.9 ps, IR 0.41%), base
SIGNOFF FAIL with 30 checks passed (+21.9 ps, +6.6 ps, IR 0.41%, frozen,
equivalence, gate simulation, DRC and LVS among them) and ``record``
failed: the base row of the sign-off record held the 14.97 mW that the
base working run above measured with the slices' power left out, for the
same stale slice report that failed its ``levels``. The row is renewed
from a recording run of the power check. The second release run, of
f509933 (Whole Sign-off Runs record, section 10), made the same layouts
again, byte-identical in their DEF and netlist, and signed off both
changed tops with the release bars: SIGNOFF PASS with 31 checks each. The
figures of this section and the next are confirmed by both runs.

The mutants check of the release run passed on both changed tops (all
28 of 30, control 19 of 20 with 3 proved equivalent), leaving survivors
21 and 23 (all) and 111 (control). 21 and 23 carry the release 1.1
top's numbers, and 111 is the mutation that release 1.1 numbered 109
(``leader[i] = 1'b0`` inverted), renumbered by the patch. The base
working run above also left 90 (control, a slice link's reset held).

6. Own Checks
=============

The project's checks of a final top ran on both changed tops in their
own folders (``make clear-done-checks``), with these results:

=============================== ======================================= =======================================
Check                           Base revision                           Strip revision
=============================== ======================================= =======================================
Equivalence, resynthesis to     equivalent, 30 s                        same netlist as the base revision's
patched RTL
Release 1.1 synthesis to        not equivalent (as it must be), 336 s   --
patched RTL
Reset check of the netlist      pass                                    pass
Scan shift of every chain       pass, 9 s                               pass, 6 s
Detection to record latency     pass (11 cycles)                        pass (11 cycles)
Idle power (TT)                 13.0%: 7.773 of 59.600 mW               13.1%: 7.790 of 59.470 mW
Flat timing, registers and      setup +17.4 ps (output, SS), hold       setup +28.4 ps (SS), hold +5.7 ps
ports                           +6.4 ps (FF); 5 faulty inputs refused   (output, FF); 5 faulty inputs refused
Hand-off read-back              pass, faulty copies refused             pass, faulty copies refused
LEF and pins against 1.1        equal                                   equal
Liberty arcs moved over 0.1 ps  136 to 150 of 841 to 857 per view       141 to 147 per view
=============================== ======================================= =======================================

The Liberty arcs that moved most are those of the change's own ports:
the clock-to-output arc of ``ahb_hrdata[1]`` (up to 102.7 ps later at TT
and 83.0 ps at FF, for the NAND added behind the read multiplexer) and
the setup and hold arcs of ``ahb_hwdata[1]`` (up to 38.0 ps, for its new
loads). About 30 to 57 arcs a view moved by more than 1 ps, most of them
bus inputs whose wires were moved by the reroute; ``compare.log`` of each
changed hand-off lists every one. The idle power is that of the release
1.1 bench's workload on the changed netlists, which does not touch the
interrupt registers.

7. Not Checked
==============

* The direct proof of the changed netlist against the patched RTL in the
  project's own equivalence tool was not obtained. On the first layout it
  found the difference at ``ahb_hrdata[1]``; on the corrected layout it
  ended without an answer after 30 minutes, with the resets named and
  without, finding no relation for about 1,200 registers (the clock
  gates among them) with the resynthesis's stages as hints. Four more
  attempts on the same build (base revision, three threads each) did not
  give it either: with release 1.1's synthesis stages as hints the tool
  reported a difference at ``ahb_hrdata[1]`` after 9 minutes, 648 frames
  deep, with a witness that it marked incomplete; with both sets of
  stages it ended without an answer after 10 minutes and advised naming
  the resets; with both sets and the resets named (20 cycles), in its
  replace and reset modes, it ended without an answer after 30 minutes.
  About 1,200 registers found no partner in every attempt; the cause was
  not found (the reference's generated register names differ from both
  synthesis runs', which may be it). The sign-off command's proof pairs
  all 15,832 registers of the changed netlist with the resynthesis and
  proves their next states equal, and the resynthesis is proved equal to
  the patched RTL; together they leave no room for a difference from any
  power-up state, so the reported difference is taken as the tool's, not
  the design's. That reading rests on the two proofs and was not
  confirmed by a trace: the tool gave none that could be replayed. The proof is therefore split: the sign-off
  command's equivalence of the changed netlist to the resynthesis, and
  the project's proof of the resynthesis to the patched RTL.
* The three new registers are on no scan chain, so the logic between
  them is not covered by scan test.
* The new registers are on the ``irq`` register's leaf; the leaf's slew
  is judged by the sign-off clocks and electrical checks, not by an own
  report.
