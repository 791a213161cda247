.. ==========================================================================
.. strip_revision.rst  First build of the strip revision
.. ==========================================================================

================
Strip Revision
================

1. Build
========

The strip revision is built from the frozen RTL by the same scripts as the
base, with ``make REVISION=strip``, into ``build/strip``. Each slice gives
up 32 rows (8.64 um) and the spine 4 rows (1.08 um), so the block is 18.36
um lower (6.02%). The plan is in the Block Specification, section 15.6, and
its review in the Design Review Record, section 6.

A first trial took 34 rows from each slice (9.18 um, a die of 116.10 um).
The pin placer moved every slice pin on the north edge 36 nm inside it,
onto the M4 track grid:

.. code-block:: text

   [INFO PPL-0070] Pin core_clk placed at (63.85um, 116.06um) instead of (63.85um, 116.10um).

That trial was stopped after its slice floorplan. The slice height was
kept on the 2.16 um grid, and the spine gave up the rest of the strip.

2. Figures
==========

The following table gives the strip revision's build at commit 068941e
(``make REVISION=strip ci``) beside the base revision's build of the same
commit. WNS is setup at SS, hold at FF, on the flow's own extraction.

==================== ======================= =======================
Figure               Base                    Strip
==================== ======================= =======================
Slice die (um)       113.238 x 125.280       113.238 x 116.640
Slice utilization    59.4% placed            63.8% placed
Slice placement      +64.0 ps, hold +14.0 ps +43.6 ps, hold +9.3 ps
Slice route          +21.1 ps, hold +6.7 ps  +14.9 ps, hold +9.5 ps
Slice overflow       3 tracks after repair   8 tracks after repair
Slice cells          24,696                  24,760
Top die (um)         487.782 x 304.830       487.782 x 286.470
Top placement        +30.6 ps                +73.4 ps
Top route            +49.7 ps, hold +8.2 ps  +52.6 ps, hold +6.3 ps
Top cells            56,211                  54,611
Router violations    0 and 0                 0 and 0
Flat, register paths +21.1 ps, hold +8.2 ps  +14.9 ps, hold +6.3 ps
==================== ======================= =======================

The own checks of the placed levels pass in both revisions: slice
utilization 63.8% (at most 67% in the strip revision), banks at 86.0% of
the strip core, channels 11.610 um, west and east pins within y 125.28 to
169.83 um, outline 1.703 to 1 (at most 1.75 in the strip revision), scan
chains, SLVT share 4.4% at the top and 11.1% in the slice. The scan shift
simulation, the four-state reset check, flat timing in both modes at SS
and FF, the clock reports and the detection to record latency (11 cycles)
pass on the strip's netlists too. The ECO stage found nothing to repair at
either level.

3. What Is Not Checked Here
===========================

The sign-off runs, the idle power and the pins moved against the base are
in the Whole Sign-off Runs record and the README. The slice's crossbar
band is 6.5 um lower in the strip revision, and its global route needed
more repair (8 tracks of overflow left against 3), but the router closed
it with no violation.
