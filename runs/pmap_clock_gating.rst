.. ==========================================================================
.. pmap_clock_gating.rst  Clock gates on the top's register enables
.. ==========================================================================

==============================
Top Register Clock Gating
==============================

1. Cause
========

The idle power check (record Idle Power) measured the routed top of commit
6a85fd8 at 33.448 mW of standard-cell power in the idle window against
81.160 mW at full load, 41.2% against a limit of 15%. The slices were
stopped by their root gates and drew 0.35 mW. The top's 15,489 core
registers and the 721 buffers of their tree drew 32.7 mW, because no gate
stood between them and the clock root. Their data held still, since every
large register group of the top already loads only on an enable (FIFO
pushes, the plot former's slot updates, the spine's valid bits), but each
enable was a multiplexer in front of a register that was clocked in every
cycle.

2. Fix
======

Synthesis now turns the top's register enables into clock gates
(``ICGx1_ASAP7_75t_R``), where at least 16 register bits share an enable.
The slice keeps its root gate alone. The flow then joins each inserted
gate's test enable, which synthesis ties low, to ``scan_en`` when the scan
flops are swapped in, so that shift mode opens every gate. The stitching
finds a gated flop's clock domain through its gate. The tree builder sees
each gate as a sink of the register tree, and each gate drives its own
16 to 32 registers directly. No RTL changed.

The following lines come from synthesis and from the scan swap.

.. code-block:: text

   Note: [SEQ-011] module pmap: 969 clock gates for 14127 bits, of which 0 keep
   a multiplexer; no gate for 307 bits in small sets and 0 with a late or
   untimed enable
   969 inserted clock gates opened by scan_en

3. Results
==========

The following table compares the routed top before and after. Both use the
same slice and the same flow settings otherwise. Timing figures are the
flow's own, at SS for setup and FF for hold.

=============================== ============== ==============
Figure                          6a85fd8        Clock gates
=============================== ============== ==============
Top cells (final)               68,613         51,440
Hold buffers after the tree     954            4,732
Setup WNS, routed               +40.7 ps       +20.9 ps
Hold WNS, routed                +6.9 ps        +6.2 ps
Flat timing, setup at SS        +21.1 ps       +21.1 ps
Flat timing, hold at FF         +6.9 ps        +6.2 ps
Idle standard-cell power        33.448 mW      8.316 mW
Full-load standard-cell power   81.160 mW      58.080 mW
Idle share                      41.2%          14.3%
=============================== ============== ==============

The multiplexers that the gates replace account for the lower cell count
and for most of the lower full-load power. The gated registers are clocked
one gate delay after the ungated ones, and hold repair paid for that skew
with about 3,800 more buffers. The flat setup figure is the slice's own
issue path in both builds.

The idle share passes by a small margin. Most of the 8 mW left is the
register tree to the 969 gates and to the 1,700 or so registers that keep
a free clock (pointers, counters, valid bits and groups of fewer than 16
bits), and the remaining clock pins.

4. Trees Behind the Gates
=========================

The sign-off command's whole run of that build failed its clocks check:
each gate drove its 16 to 32 registers without a buffer, and 14,093 of
15,821 clock pins saw up to 215 ps of slew at TT against a limit of 60 ps.
It also failed the electrical check on 20 pins, the worst on the test-mode
reset term (402 ps at SS against 320 ps), whose wire had grown long, and
on the output of a weak hold cell that the routing stage's repair had used
as a buffer, because that stage did not repeat the placement's list of
cells not to use.

The clock tree stage now builds a tree behind every inserted gate first
and the register trees after them, so that the register trees are
balanced against the delay behind each gate. The routing stage repeats
the list of cells not to use and repairs slew on the global routes with a
10% margin. The clocks and electrical checks then pass, and the hold
buffers fell from 4,732 to 2,794 because the gated registers no longer
lag the rest of the tree.

The following table gives the routed top of commit c0e9482 beside the
first gated build.

=============================== ============== ==============
Figure                          5ab5d66        c0e9482
=============================== ============== ==============
Top cells (final)               51,440         56,324
Hold buffers after the tree     4,732          2,794
Setup WNS, routed               +20.9 ps       +37.5 ps
Hold WNS, routed                +6.2 ps        +5.0 ps
Clock slew at TT, worst         215 ps         within 60 ps
Slew at SS, pins over 320 ps    20             0
Idle standard-cell power        8.316 mW       7.822 mW
Full-load standard-cell power   58.080 mW      59.280 mW
Idle share                      14.3%          13.2%
=============================== ============== ==============

5. Not Checked Here
===================

These figures come from trial builds in a second build folder, and were
repeated in the main build (runs table). The clocks, electrical and slack
checks of the second table come from runs of the sign-off command limited
to those checks. The whole runs are given in the record Whole Sign-off
Runs.
