.. ==========================================================================
.. top_ir_drop.rst  Static IR drop of the top, cause and fix
.. ==========================================================================

=============
Top IR Drop
=============

1. Failure
==========

The whole sign-off run of the top on the layout of c0e9482 (Whole Sign-off
Runs, run 5) failed the static IR drop on both rails once each slice
counted with the 77.8 mW of its own run:

.. code-block:: text

   fail drop/VDD: 4.2536 % (at most 2), 29.8 mV at g_slice[0].u_slice (56.619, 243.453)
   fail drop/VSS: 4.4943 % (at most 2), 31.5 mV at g_slice[3].u_slice (181.467, 60.993)

Both worst points are the slices' own nodes, at the middle of the slice.
A trial with the top's M7 straps at half the pitch read 2.61% and 2.86%.

2. Diagnosis
============

The run's ``ir/VDD.current.csv`` was read. On the M6 pin straps of slice 5
(x from 124.85 um) the analysis has nodes only where the M7 straps cross
and at x = 181.467 um, the middle of the slice. The currents along one
strap, from the run's file:

.. code-block:: text

   M6,160.4640,12.7770,M6,171.3440,12.7770,2.612e-05
   M6,171.3440,12.7770,M6,181.4670,12.7770,1.332e-03
   M6,181.4670,12.7770,M6,182.2240,12.7770,1.414e-02
   M6,182.2240,12.7770,M6,193.1040,12.7770,2.772e-04

So the analysis draws a hardened block's current at the middle point of
each of its supply pin shapes, and those points are joined into the block's
one node. With pins drawn as whole straps across the slice, a slice's 111
mA entered at one column and reached it through the one or two M7 straps
nearest it, which carried up to 14 mA each. A finer M7 pitch only moved a
strap nearer that column.

The slice's power was split from its own run (c0e9482 layout, TT): 77.8 mW
in all, of which 73.0 mW are the 16 register files (3.36 mW each from the
view's own power at the workload's activity, plus the 1.2 mW each that the
specification assumes and that the locked limits add) and 4.8 mW standard
cells (clock 1.4, sequential 2.7, combinational 0.7). The block drew
637.8 mW, the top's own logic 15.2 mW.

3. Fix
======

Two changes, each derived in the Block Specification, section 17.

* The slice's M6 straps are cut into pin shapes at the midpoints between
  the net's M5 straps, so that the analysis draws the slice's current across
  its width (commit 20c10d5). The metal is unchanged.
* The derivation over a bank row, where the register files draw 94% of the
  slice's current, showed that the first M7 straps (0.544 um at 10.8 um)
  would drop 35 mV at the north and south edges, where a strap is fed from
  one end. The M7 straps are now 0.544 um at a 2.688 um pitch (9.0 mV
  derived, 1.28%). A first form with straps of 1.088 um at 5.4 um, equal in
  conductance, passed the IR check (section 4) but failed the sign-off
  deck's M7.W.2, which allows no M7 wider than 0.64 um.

A first check of the cut pins alone was run by hand on the layout of
c0e9482, with the run's own script and power and a copy of the slice's
abstract whose straps were cut every 5.4 um: VDD read 0.63% (4.43 mV), the
worst point now a clock buffer in the spine at (53.8, 149.3). VSS was not
run that way.

4. Result
=========

The whole sign-off runs give the figures in the table below. The run of
the base revision in ``make signoff`` from a clean checkout of 899c8ab,
with the 1.088 um straps, failed the check only because the two pending
rows for these items were still listed (``nothing fails under the pending
row ... remove the row``), and they are removed. With straps of 0.544 um
(at 2.7 um in commit 96f1f5b, at 2.688 um in 3193200) the slices' own
nodes drop about 0.5 to 0.7 mV, against 30 mV before, and the worst
points are the top's clock buffers and cells in the spine near x = 50 um.

=============== ============ ============ ================================
Layout          VDD          VSS          Run
=============== ============ ============ ================================
c0e9482         4.25%        4.49%        Whole sign-off run 5
c0e9482, cut    0.63%        not run      Analysis by hand, cut pins only
899c8ab, base   0.52%        0.50%        ``make signoff``, base revision,
                                          1.088 um straps at 5.4 um
96f1f5b, base   0.39%        0.39%        Whole run of the base top,
                                          2.7 um pitch
96f1f5b, strip  0.41%        0.39%        Whole run of the strip top,
                                          stopped after its IR check
3193200, base   0.35%        0.33%        Whole run of the base top,
                                          2.688 um pitch
3193200, strip  0.43%        0.36%        Whole run of the strip top,
                                          2.688 um pitch
=============== ============ ============ ================================

The strip revision's figures are in the Whole Sign-off Runs record.

The pictures give each rail's drop over the top at the same scale, from 0
(dark blue) to 2% of 0.7 V (dark red), with each slice painted at its one
node's drop. ``scripts/ir_map.py`` makes them from a run's
``ir/NET.voltage.csv``.

.. image:: ../doc/images/ir_vdd_before.png
   :width: 480
   :alt: VDD drop over the top, layout of c0e9482, before the fix

.. image:: ../doc/images/ir_vss_before.png
   :width: 480
   :alt: VSS drop over the top, layout of c0e9482, before the fix

.. image:: ../doc/images/ir_vdd_base.png
   :width: 480
   :alt: VDD drop over the top, base revision of 3193200

.. image:: ../doc/images/ir_vss_base.png
   :width: 480
   :alt: VSS drop over the top, base revision of 3193200

.. image:: ../doc/images/ir_vdd_strip.png
   :width: 480
   :alt: VDD drop over the top, strip revision of 3193200

.. image:: ../doc/images/ir_vss_strip.png
   :width: 480
   :alt: VSS drop over the top, strip revision of 3193200

5. What Is Not Checked
======================

The analysis does not place a slice's current where its banks draw it, so
its figures are lower than the derivation, which is the basis of the grid.
The slice's own drop is judged by the slice's run with its M6 pins as the
feed. The chip's M8 grid is an assumption (integration notes).
