.. ==========================================================================
.. scan_shift.rst  Scan shift simulation of both final netlists
.. ==========================================================================

=====================
Scan Shift Simulation
=====================

1. Method
=========

Every chain of a level's final netlist is shifted at once in the four-state
simulator, with the kit's cell models, the register file model and no cell
timing. The bench (``tests/scan_shift_tb.sv``) holds ``scan_mode`` and
``scan_en`` high and both resets deasserted, and drives both clock ports
with one 100 MHz shift clock. Each chain takes 64 bits of 0011 and then a
pseudo-random sequence of its own, from a 32-bit LFSR (x^32 + x^22 + x^2 +
x + 1) seeded by chain number. A run lasts 128 cycles plus twice the
longest chain.

Each output is sampled while the clock is low. From cycle L on, where L is
the length of the chain, every sample must equal the input bit of L cycles
before, inverted where the chain inverts, and no sample may be unknown.
After the shift ``scan_mode`` is taken low, and every ``scan_out`` must
then read 0.

The expected length and polarity of each chain come from a walk of the
same netlist (``scripts/scan_chains.py``). It follows each ``scan_in``
through SI and QN of every scan flop, through the buffers and inverters
that repair placed on the way, and through the ``scan_mode`` gate at the
end. At the top, each slice's four chains are taken from a walk of the
slice's own netlist. The walk fails on an open, a branch, a loop, a chain
that ends at another output, and a scan flop or slice chain left off every
chain. Its listing (``chains.txt``, one line a chain) is the bench's only
source of expected values. The lengths and last flops agree with the
stitching lines of both placement logs.

2. Results
==========

The runs used the final netlists of the build at commit 6a85fd8, whose
slice netlist is unchanged from commit 09ad6ea. The following table gives
each chain of the slice (``make scan-sim-slice``).

===== ===== ============ ======= =====
Chain Flops Polarity     Checked Wrong
===== ===== ============ ======= =====
0     864   not inverted 994     0
1     865   inverted     993     0
2     864   not inverted 994     0
3     865   inverted     993     0
===== ===== ============ ======= =====

The following table gives each chain of the top (``make scan-sim-top``).
Chains 0 to 7 run through the four chains of one slice in series.

========== =============== ============ ======= =====
Chain      Flops           Polarity     Checked Wrong
========== =============== ============ ======= =====
0 to 7     3,458 each      not inverted 3,586   0
8          3,097           inverted     3,947   0
9          3,097           inverted     3,947   0
10         3,098           not inverted 3,946   0
11         3,097           inverted     3,947   0
12         3,098           not inverted 3,946   0
13         330             not inverted 6,714   0
========== =============== ============ ======= =====

No sample was unknown, and with ``scan_mode`` low all outputs read 0 at
both levels. Every chain inverts exactly when its flop count is odd, so
no chain carries an odd number of inverters.

.. code-block:: text

   pmap: 14 chains, 43481 flops in all, 15817 scan flops of its own
   PASS scan_chains
   SCAN-SHIFT 14 chains, longest 3458, 7044 shift cycles
   SCAN-SHIFT PASS

3. Faulty Input
===============

``make scan-sim-fault`` copies the slice's netlist and finds the first
scan flop whose SI comes straight from another flop's QN. That flop takes
the other flop's scan input instead, so one flop drops out of the chain
and the chain's polarity turns. The copy is run against the listing of
the intact slice. The cut-out flop was
``u_link.g_fifo[3].memory[5][12]`` on chain 3, which became 864 flops and
not inverted. The bench found about half of the bits wrong on that chain
alone and failed, as the target requires.

.. code-block:: text

   SCAN-SHIFT chain  3 length   865 inverted     checked   993 wrong   512 unknown     0 first bad cycle 865
   ERROR: tests/scan_shift_tb.sv:234: chain 3 does not shift as listed
   SCAN-SHIFT FAIL

A listing with one length raised by one, one with a polarity turned, one
with a chain missing, one with an unreadable line and a missing listing
were also run by hand against the slice, and each failed the run.

4. Chain Balance
================

The following table compares the top of commit 09ad6ea, with all core
flops on chain 8, and the top of commit 6a85fd8. All chains passed in both.

======================== ============ ============
Figure                   09ad6ea      6a85fd8
======================== ============ ============
Chains                   10           14
Longest chain            15,487       3,458
Shift cycles of the run  31,102       7,044
Simulation time          19 s         5 s
======================== ============ ============

5. Run Times
============

The following table gives the time of each target with four threads,
where the wall time includes the walk and the compile.

================ ============ ========== ========== ===========
Target           Cycles       Simulation Wall time  Peak memory
================ ============ ========== ========== ===========
scan-sim-slice   1,858        1 s        4.4 s      0.23 GB
scan-sim-top     7,044        5 s        11.1 s     0.65 GB
scan-sim-fault   1,858        1 s        1.4 s      0.25 GB
================ ============ ========== ========== ===========

Repeated runs of the top took 3 to 10 s of simulation as the load of the
machine changed. All three targets stand in ``make ci``, and through it in
``make signoff``.

6. Not Checked
==============

* The netlists run without cell or wire delays, so hold on the shift
  paths is not shown here. It is signed off in the shift mode.
* Capture cycles, the test-mode reset select and any test pattern beyond
  the shift are not simulated.
* The faulty input covers the slice alone. No faulty copy of the top was
  run.
* The targets were run one by one in a separate build folder on the
  build's final netlists. Neither ``make ci`` nor ``make signoff`` was run
  as a whole with them.
* The strip revision has not been built, so its chains were not run.
