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
