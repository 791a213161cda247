.. ==========================================================================
.. synthesis_counts.rst  Cell counts for each value of UPDATE_LANES
.. ==========================================================================

=====================================
Synthesis Cell Counts by UPDATE_LANES
=====================================

1. Run
======

The slice was synthesized at full size for UPDATE_LANES of 2, 3 and 4,
each from a copy of the RTL in ``build/lanes/N`` with only the parameter
changed (``make synth-lanes``). The top was synthesized once with the
slices as black boxes, because its logic does not depend on the parameter.
All runs use the SS libraries in LVT, RVT and SLVT, the register file's
view last, the functional constraints of each level, registers kept under
their source names and polarity, and no ``DFFHQx4``. The RTL is that of
commit 1665dd8.

2. Results
==========

The following table gives the synthesized cells of each level and the
block total of eight slices and the top. Slice counts include the 16
register files. Registers are counted before the scan swap, which keeps
their number.

============= =========== ================ ========= ================ =============
UPDATE_LANES  Slice cells Slice registers  SLVT      Top cells        Block total
============= =========== ================ ========= ================ =============
2             15,409      2,822            6.2%      53,898           177,170
3             17,702      3,136            6.7%      53,898           195,514
4             21,619      3,454            6.6%      53,898           226,850
============= =========== ================ ========= ================ =============

The top has 14,680 registers and 4.2% SLVT cells.

3. Conclusion
=============

No value reaches the planned 310,000 cells. UPDATE_LANES = 4 comes nearest,
at 226,850 cells, 27% under the plan. Each lane adds about 3,100 cells to a
slice, so the parameter's range cannot close the gap. The slice is 38%
under its estimate of 35,000 cells, mostly because the input FIFOs hold the
decoded fields of a report (about 20 bits) rather than the 64-bit word, and
the top is 80% over its estimate of 30,000 cells.

Placement adds port buffers and repair buffers. The first placed slice at
four lanes had 23,660 cells without taps, 9% over its synthesized count,
so the placed block will come to roughly 245,000 cells before the clock
tree and hold repair.

4. Open
=======

* The counts change by a few hundred cells with each RTL commit; the table
  is rerun with ``make synth-lanes``.
* Hold buffers at the register file inputs are not yet counted. They come
  with the clock tree.
