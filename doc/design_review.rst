.. ==========================================================================
.. design_review.rst  Design review findings and their coverage
.. ==========================================================================

==========================
PMAP Design Review Record
==========================

1. Scope
========

The plan was reviewed before design work began by readers who had no part
in it and were given only the requirements and the plan. Each finding
below was shown with a failing case. Every fix is now part of the Block
Specification, and the last column names the testbench test (by its
``+test`` name) or the run that shows it.

2. First Review
===============

Findings DR-1 to DR-10 were graded high, because each breaks a stated
rate, loses or corrupts map data, or would make the slice unbuildable.
Findings DR-11 to DR-20 were graded low. The following table gives the
first review's findings.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Four detections in one cycle to one word were issued one a cycle,
       so a burst into one slice ran at 250 per lane per 1000 cycles.
     - High
     - Issue merges the detections of one cycle that share a word into one
       operation with a saturated weight per record (Block Specification,
       section 7.3).
     - ``workload`` (one-word burst phase); ``fold``; ``beams_per_cycle``;
       ``same_cycle_word``
   * - DR-2
     - Pinning every word in flight to its lane let two heads wait on one
       lane while their banks were free, about 786 per lane per 1000
       cycles.
     - High
     - Only an operation on the word issued in the previous cycle keeps
       its lane. Older results are forwarded from any lane in the
       read-data stage (section 7.4).
     - ``workload`` (distinct-bank burst phase); ``lane_revisit``
   * - DR-3
     - The blanking flag of marker a cancelled the sweep of column a - G,
       so columns on both sides of a blanked sector were mishandled.
     - High
     - The flag is stored at its own azimuth in a blank map. A blanked
       column is skipped with an empty-column token (section 8.3).
     - ``blank_sector``
   * - DR-4
     - A sweep started a fixed time after its marker could overtake
       detections still queued behind contention.
     - High
     - The marker is a barrier in all four FIFOs of every slice and acts
       only at the head of all of them (section 8.1).
     - ``marker_barrier``
   * - DR-5
     - Declaration on the shifted window saw seven scans, so 8-of-8 never
       declared, and the declared flag was never stored.
     - High
     - m-of-n and the score threshold are evaluated before the shift, and
       all fields are written in one operation (section 7.5).
     - ``m_of_n``
   * - DR-6
     - Root clock gates stayed shut through a core reset after idle, so the
       slices never saw a clock edge and never cleared.
     - High
     - A root gate is open while the core reset is asserted, during a
       clear and while a sweep credit is returned (section 11).
     - ``reset_idle``; resets from random start states in the four-state
       simulator; gate-level simulation (not run yet)
   * - DR-7
     - ``det_ready`` and ``plot_tvalid`` stayed high for one edge after the
       reset was asserted, so transfers completed into reset.
     - High
     - Both are gated by the asynchronously asserted reset synchronizer
       output (section 2.2).
     - ``reset_in_traffic``; ``reset_core``
   * - DR-8
     - Changing G between markers skipped or repeated columns, and a
       repeated marker swept a column twice.
     - High
     - A sweep end and a sweep pointer, G of at least 2, and a repeated
       azimuth ignored (section 8.2).
     - ``guard_change``
   * - DR-9
     - A ring of clutter never met an empty column, so its plot never
       closed and its sums overflowed.
     - High
     - A plot closes, flagged, at a programmable azimuth extent limit
       (section 9.2). The limit and widths were corrected in the second
       review (SR-4).
     - ``clutter_ring``
   * - DR-10
     - Hold into the SRAM inputs at the fast corner needed about five
       buffers on each of 2,304 pins per slice.
     - High
     - The bank clock pins are planned about 60 ps early, paid for by the
       read-data stage (section 7.6).
     - Slice Clock Tree and Early Bank Clock record: no hold buffer at a
       bank input, hold +5.1 ps at the fast corner
   * - DR-11
     - One credit counter per slice could not cover four lane FIFOs.
     - Low
     - One counter for each slice and lane, 32 in all (section 6.1).
     - ``workload`` (spread phase); ``spread``
   * - DR-12
     - A clear started from a register collided with writes in flight.
     - Low
     - The ingress stops and the lanes drain before the clear (section
       7.7).
     - ``map_clear``
   * - DR-13
     - After a reset of one domain the core and the registers could
       disagree on the configuration.
     - Low
     - The whole register set is transferred again when either reset ends
       (section 10.3).
     - ``reset_core``; ``reset_fabric``; ``reset_sweep_core``;
       ``reset_sweep_fabric``
   * - DR-14
     - A plot cut by table overflow was sent as valid.
     - Low
     - Such a plot carries the truncation flag (section 9.4).
     - ``overflow``
   * - DR-15
     - The outline arithmetic gave a width of 520 um.
     - Low
     - About 510 by 320 um, with macros using at most 92% of the slice
       height so that the strip revision fits (section 15).
     - Placed-design check of the slice in ``make ci``; strip revision
       sign-off (not run yet)
   * - DR-16
     - A supply mesh above M7 broke the top's layer limit, and bump point
       sources overstated the drop.
     - Low
     - Supply stays on M1 to M7, fed at crossings with an assumed 25 um
       M8 grid (section 17).
     - Sign-off ``ir`` at the top (not run yet)
   * - DR-17
     - The top's link pipeline toggled at idle.
     - Low
     - Its data registers load only with a valid (section 6.2).
     - ``make idle-power``, which fails because the top's register tree
       runs at idle
   * - DR-18
     - Top registers that face a slice had no latency target against the
       slice's clock tree.
     - Low
     - They are clocked at the slice's port-register latency, judged by
       flat timing (section 16).
     - Flat timing script (not run yet)
   * - DR-19
     - The test port budget was given only for shift mode.
     - Low
     - 25% of the period of the clock that times the port, in every mode.
     - Sign-off ``sdc`` in both modes
   * - DR-20
     - The issue stage merges, picks banks and assigns lanes in one
       cycle.
     - Low
     - The latency table keeps a reserve cycle for a second issue stage
       (section 13).
     - Slice placement timing (runs record)

3. Second Review
================

The plan with the first review's fixes was reviewed again. Its five
cases are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - Raising G between markers made the sweep run round the whole map.
     - High
     - A marker moves the sweep end only when (a - G - E) mod 256 lies in
       1 to 127, G is at most 127, and the first marker after a reset or
       clear loads E and P and sweeps nothing (section 8.2).
     - ``guard_raise``; ``first_marker``
   * - SR-2
     - The first sweep after blanking erased the detections of the new
       scan.
     - High
     - An unblanked marker that finds its column's stored blank bit set
       clears that column before any detection behind the barrier. The
       column is then swept normally (section 8.1).
     - ``blank_sector``
   * - SR-3
     - The early bank clock takes 60 ps from the address and write stages,
       not from the read-data stage.
     - Medium
     - Lane-to-bank paths are budgeted at 748 ps and bank-to-lane paths at
       868 ps, applied from the first synthesis (section 7.6).
     - Slice synthesis and placement timing (runs record)
   * - SR-4
     - The plot fields did not fit 128 bits.
     - High
     - The extent limit is at most 127 columns, and the field widths are
       derived from it (section 9.4).
     - ``plot_widths``; ``clutter_ring``
   * - SR-5
     - A register write just after a fabric reset was acknowledged but
       lost.
     - High
     - The address phase is reset directly by ``fabric_rst_n``, and
       ``ahb_hreadyout`` is held low while the internal reset is asserted
       (section 2.2).
     - ``fabric_first_write``

4. Protocol Models
==================

The update pipeline and the credit link were model-checked in Murphi at
the smallest sizes at which requests collide (the protocol models'
README gives the sizes, what they leave out and the runs). Three cases
against the plan as first written were found. The following table gives
them with their fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MC-1
     - A lane could free two FIFO entries in one cycle (a pop at its head
       and an unqualified report dropped at its write), and one
       ``credit_return`` pulse carried one credit, so the lane lost an
       entry for good.
     - High
     - Each lane keeps a count of credits owed and sends one pulse a cycle
       (section 7.2).
     - Link model; ``credit_double_free``
   * - MC-2
     - Markers moved the sweep end whatever the sweep had done. With the
       plot stream held off, the end ran more than 127 columns ahead of
       the pointer and a scan of columns was lost.
     - High
     - A marker acts only when the columns of earlier markers are swept
       (section 8.1).
     - Link model; ``marker_holdoff``
   * - MC-3
     - Priority for an aged maintenance operation that acted only in a
       cycle in which it could issue let a detection on its word in every
       cycle starve it.
     - Medium
     - The aged operation holds its bank and a lane until it issues
       (section 7.3).
     - Pipeline model; ``maint_starve``
