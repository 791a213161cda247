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

5. Review of the First Full Pass
================================

The first full pass (both levels routed, the slice signed off, the top
failing static IR drop) was reviewed. The following table gives its
findings.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-1
     - The top's static drop read 4.25% on VDD and 4.49% on VSS against
       2% once each slice counted with its own run's 77.8 mW.
     - High
     - The slice's M6 pins are cut into shapes between its M5 straps, so
       that the analysis draws a slice's current across its width, and
       the top's M7 straps are 0.544 um at a 2.688 um pitch, sized for the
       bank rows fed from one end at the edges (section 17).
     - Whole sign-off runs of both revisions; runs record Top IR Drop
   * - RV-2
     - ``scan_en`` was held by case analysis in both modes, so its tree
       to every scan flop and clock gate was never timed as it switched.
     - Medium
     - In shift mode ``scan_en`` is left free with its port budget on the
       core clock, and its paths into the fabric domain are bounded by
       one shift period (section 3). Its tree is buffered by the flow's
       repair as before.
     - Sign-off slack in shift mode at SS and FF, both levels; runs
       record Scan Enable Timing
   * - RV-3
     - Nine survivors of the sign-off command's mutants check (top 21, 23,
       104, 106, 109; slice 0, 2, 21, 27) were judged unobservable by
       reading only.
     - Medium
     - No design change. ``forward_lanes`` kills top mutant 106 with a
       two-cycle forward on every update lane of every slice. Top 21 and
       109 and the sweep beat's word field (slice 0) are proved equal at
       the block's ports on mutated copies of the RTL. Mutant 104 is a
       real difference that the 8-cycle priority and the plot former's
       pace hide at the ports. Mutants 23, 2, 21 and 27 are equivalent by
       reading, but their proofs ended with no answer. These five stay
       open as a weakness. Slice control survivors 100 (a detection from
       ingress lane 3 held a cycle behind its own word on update lane 1)
       and 102 (a map clear begun with a detection still in the issue
       register) change only timing at the ports, and ``lane_streams``
       and ``clear_drain`` catch them.
     - ``forward_lanes``; ``sweep_pace``; ``lane_streams``;
       ``clear_drain``; ``make mutant-proofs`` (outside CI, five proofs
       without an answer fail it); runs record Mutant Survivors.
       Mutants: top 28 of 30 and 18 of 20, slice 26 of 30 and 20 of 20
   * - RV-4
     - The 12 cycles from acceptance at the west edge to the record were
       stated by design (11 in the latency table) and never measured.
     - Medium
     - No design change. A testbench matches each accepted detection to
       the write of its record at the bank and fails above 12 cycles.
     - ``make latency`` (in ``make ci``), runs record Detection to Record
       Latency: 11 cycles on the RTL and the synthesized and routed
       netlists; one added spine stage gives 12, two fail at 13
   * - RV-5
     - ``make bench`` ran the testbench's runs only in Verilator, although
       the four-state simulator serves, and its Verilator build had not
       ended after 35 minutes (one 40 MB file of the bench at -Os).
     - Medium
     - ``make bench`` runs the same runs, pass rule and table in the
       four-state simulator in 15 to 18 s, and ``make ci`` runs it.
       ``make bench-verilator`` keeps the Verilator runs that the sign-off
       command repeats, built in 103 s at -O0.
     - Runs record Testbench Simulators: every run passes in both
       simulators, the workload's figures are equal in both and in the
       sign-off ``bench`` check, and four faulty inputs fail the pass rule
   * - RV-6
     - The README gave "about 310,000 placed cells" for a block that
       routes at about 254,000.
     - Medium
     - The README and the specification give the measured size, the
       requirements' estimate and why four update lanes cannot reach it
       (section 14). No logic is added.
     - README; runs table
   * - RV-7
     - The flow had no ECO stage, so a violation left after routing could
       be mended only by routing the level again.
     - Low
     - An ECO stage between route and final at each level reports
       extracted setup and hold at SS and FF, limit violations and the
       router's count, passes a clean level unchanged and otherwise
       repairs, legalizes only the changed cells and routes their nets
       again. A violation it leaves fails the routed level's targets.
     - Runs record ECO Stage After Route: a faulty slice copy at -38.9 ps
       setup and -2.7 ps hold repaired to +5.8 and +8.8 ps
   * - RV-8
     - The README's picture showed the placed top with empty slices.
     - Low
     - Pictures of the routed top with the slices' contents, the routed
       slice and the IR maps of both rails are committed with their
       generators.
     - ``doc/images``; README

6. Strip Revision Review
========================

The plan of the strip revision (specification, sections 15.6 and 17) was
reviewed by a reader who had no part in it and was given only the
requirements and the plan. The review ran beside the first build of the
strip revision. The following table gives its findings.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ST-1
     - The plan said the slice height stays on the 2.16 um grid because
       the slice is mirrored in the north row. The north-row slices stand
       at 179.55 and 169.83 um, off that grid in both revisions, so the
       reason given does not hold.
     - Medium
     - The reason is corrected: the pin placer puts the slice's north-edge
       pins on its M4 tracks, and a height off the grid left every pin
       36 nm inside the edge (a first trial at 116.10 um). The top does
       not route M4 over the slices, so the row's position needs no
       change.
     - Strip slice floorplan log; routed strip top with 0 router
       violations
   * - ST-2
     - The drop derivation treated only straps fed at both ends. At the
       north and south edges a strap is fed from one end over up to 25
       um, and the strip moves the north edge 24.0 um past the last VDD
       feed: 18.1 mV (2.6%) with the plan's straps.
     - Medium
     - The M7 pitch is cut to 2.688 um, derived for one-end feed over
       25 um of bank row (section 17.3): 9.0 mV (1.28%).
     - Section 17.3; whole sign-off runs of both revisions
   * - ST-3
     - The derivation spread a slice's current evenly, while the register
       files draw 94% of it in the two bank rows, so the interior margin
       was 1.3 to 1, not 2 to 1. The sign-off analysis, which draws the
       current at the pin shapes, is optimistic in the same way.
     - Low
     - The derivation is redone over a bank row and is the grid's design
       basis, and the specification says that the analysis's figure is
       lower (sections 17.3 and 17.4).
     - Section 17.3
   * - ST-4
     - The slice's own 1% share was not derived for either revision.
     - Low
     - It is judged by each revision's slice sign-off run, which the
       specification quotes.
     - Whole sign-off runs of both slices
   * - ST-5
     - The drop is derived at TT and 0.7 V, while the requirements' targets
       hold at SS and 0.63 V.
     - Low
     - The sign-off command takes power at its typical corner. The
       specification gives the worst case at 0.63 V too: 1.62%.
     - Section 17.3
   * - ST-6
     - The plan gave the M4 track pitch as 0.144 um in one place and
       counted pins at 0.048 um in another.
     - Low
     - The pitch is 0.048 um, corrected in section 15.6.
     - Section 15.6
   * - ST-7
     - The plan said the register paths between the spine and the slice
       edges get 9.7 um shorter. The spine loses only 1.08 um, and the
       west and east pins' registers can end up 8.64 um farther from the
       south slices.
     - Low
     - The sentence is corrected. Both revisions are timed and signed off
       on their own layouts.
     - Section 15.6; whole sign-off runs and flat timing of both revisions
   * - ST-8
     - The plan's rule for the bank arrangement did not match the script
       (85.2% in the base), and the 92% rule left 1.2 um for the link band
       in the strip core.
     - Low
     - Section 15.3 gives the script's rule. The link band keeps 15.0 um
       in the strip revision (section 15.6).
     - Strip slice floorplan log and placed utilization check
   * - ST-9
     - The band that is spine in both revisions was 45.1 um in section
       15.4 and 44.55 um in section 15.6.
     - Low
     - Section 15.4 now gives 44.55 um.
     - Placed checks of both tops (pin band)
   * - ST-10
     - Section 17.4 explained the 14 mA in one M6 segment by the current
       of one strap (4.8 mA), and reported one rail after the change.
     - Low
     - The explanation now says that the analysis joins the shapes'
       middle points into one node, so current also flows between the
       straps. Both rails are reported in the runs record.
     - Runs record Top IR Drop
   * - ST-11
     - The plan gave no port budgets.
     - Low
     - Section 3 gives them, as the integration notes do.
     - Sign-off slack of both revisions

7. Review of Release 1.0
========================

What landed up to release 1.0 and the hand-off after it (README, runs
records, Block Specification sections 15 to 17, Integration Notes, the
hand-off rules, constraints, layout pictures and drop maps) was reviewed
for what a chip team would stop the hand-off for. The following table
gives its findings.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RL-1
     - The hand-off SDC files were the project's own, which source the
       sign-off installation's helper for ``at_mean_arrival``. A timer
       session on the block's netlist without that file stops at the
       ``source`` line, and behind the clock tree the helper names
       internal reference pins of its own choosing.
     - High
     - The timer writes one plain SDC for each mode and corner from the
       project's constraints on the routed layout. Each port delay is
       resolved to a delay from the clock's edge at its port, with the
       reference register's early or late arrival at that corner added
       (Integration Notes, section 2). The project's constraints keep the
       helper.
     - ``make handoff`` of both revisions: the read-back fails on a
       ``source``, a command that is not SDC or a reference pin, and
       refuses the project's functional SDC; the timer sessions of the
       read-back read the hand-off SDC without the helper. Runs record
       Hand-off Views and Pins Moved Between Revisions, section 7.2
   * - RL-2
     - The shift models' ``scan_en`` hold arcs left 20 to 31 ps more slack
       than the block's own shift timing of the same path, 10 to 21 ps of
       it untraced. The clock-to-output and combinational arcs of every
       model lacked the SDC's derates: late clock-to-output delays were 11
       to 34 ps short at FF and 21 to 62 ps at SS, and early ones 11 to 32
       ps and 18 to 60 ps too long.
     - Medium
     - The ``scan_en`` arcs were right. The untraced part is mostly the
       driving cell at ``core_clk``, which the sign-off reference arrival
       holds and an arc from the pin does not. The models are written from
       the plain SDC, and the SDC's derates are applied to their delay arcs
       after writing (Integration Notes, section 2.2).
     - ``make handoff`` of both revisions: every setup, hold,
       clock-to-output and combinational arc at SS and FF, in both modes,
       within 3 ps of the timer's own paths, and a shift FF model with
       its ``scan_en`` hold arcs 10 ps lower refused. Runs record Hand-off
       Views and Pins Moved Between Revisions, sections 7.3 to 7.5
   * - RL-3
     - The layouts held no spare cells, so every change after the base
       layers are fixed would be an all-layer change.
     - Medium
     - Spare groups at both levels of both revisions, placed from queries
       of the placed design (section 15.7).
     - Placement figures (``spare_cells``, ``spare_reach_um``) and the
       release 1.1 run of both revisions
   * - RL-4
     - The release 1.0 run was made without the sign-off command's
       release bars.
     - Medium
     - ``make signoff`` runs the command with ``--release`` unless
       ``SIGNOFF_BARS`` is set empty.
     - The release 1.1 run
   * - RL-5
     - Top mutant 104 lets a maintenance operation issue only in a cycle
       in which no detection issues, unless it has waited 8 cycles. It
       changes what the block does, but no test saw it, because one slow
       column stays inside the plot former's lead over slice 3.
     - Low
     - No design change. The lag cannot reach the plots: a full queue
       ahead of the marker delays slice 3 by 52 cycles, 2 short of what
       the mutant needs, and over many columns the plot former (256
       cycles a column) is slower than the mutant's sweep (at most 72).
       The held sweep holds back the next marker instead (section 8.1),
       and with it ``det_ready``. ``marker_pace`` times a stream on each
       ingress lane behind two swept columns against the same stream
       behind blanked ones, and kills 104, which holds the sweep only
       while the head of lane 1 issues (10 cycles). Top mutant 23 and
       slice mutant 2 are proved equivalent by induction. Slice mutants
       21 and 27 stay open as a weakness.
     - ``marker_pace`` (run with ``maint_starve``); ``plot_lead``
       (outside the runs); ``make mutant-bench``, ``mutant-induction``
       and ``mutant-lockstep``; runs record Mutant Survivors, section 8.
       Mutants: top 28 of 30 and 19 of 20
   * - RL-6
     - The shift-mode ECO pass timed only shift mode. On the base top it
       put a 43 ps hold buffer at ``plot_tready`` for shift mode, and the
       path's functional setup fell from +49.3 ps to +8.4 ps, seen only at
       the final stage and sign-off.
     - Medium
     - Every ECO pass is timed in both modes at SS and FF on its input and
       result, and the last pass fails on any miss in any mode. The cause
       was the hold repair padding ends that already met the margin, as
       far as shift-mode setup allowed, and ``plot_tready`` had the same
       hold in both modes. The shift pass now repairs only the ends that
       miss.
     - ECO mode tables of every level (``eco.modes``,
       ``eco_shift.modes``), their fault case with a functional miss, and
       runs record Plot Ready Hold in Shift Mode

8. Review of Release 1.1 and the CLEAR_DONE Change
==================================================

What landed up to release 1.1 was reviewed once more (RL-7), and the
plan of the release 1.2 change (the CLEAR_DONE logic, the nets and spare
cells it uses, its clock connection, timing and tests) was given, with
the requirements, to a reviewer who had no part in it. The reviewer
worked cases through it on the patched register block, its transfer
block and a stand-in for the core side. The change's record is the runs
record CLEAR_DONE Change. Release 1.3 makes CLEAR_DONE in the RTL and lays
out both revisions from it. The scripts and patches of the release 1.2
change, with the make targets named below, stay in ``eco/clear_done/``
outside the build and run at commit f509933 (release 1.2). The following
table gives the findings.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RL-7
     - Flat timing did not judge its port paths. It passed while the base
       revision's flat hold at FF read -9.6 ps at ``plot_tready``
       (functional) and -11.8 ps at ``scan_en`` (shift), because its port
       budgets counted from a reference register that differs in the flat
       design. A port path that misses in the assembled block while each
       level passes its own sign-off was never reported.
     - Medium
     - Flat timing reads the revision's hand-off SDC of each mode and
       corner, the numbers the chip gets, and fails on negative slack of
       port paths as of register paths. With it the worst port hold is
       +16.3 ps at ``plot_tready`` (base, func FF) and +14.1 ps at
       ``scan_en`` (shift FF). No layout change was needed.
     - ``make flat-timing`` and ``flat-timing-fault`` (five faulty inputs,
       among them the project's SDC in place of the hand-off SDC and an
       output delay above the period); runs record Flat Timing, section 10
   * - CD-1
     - The plan named the base revision's spare groups. In the strip
       revision the groups lie elsewhere and are numbered differently
       (``spare_g22`` is on the north edge in one and the south edge in
       the other), so a change carried over by name would reach across
       the block.
     - High
     - The layout script picks the groups, nets and clock leaf by query
       in each revision's own database, and both revisions are changed,
       timed and signed off with their own figures.
     - ``make clear-done`` of both revisions; runs record CLEAR_DONE
       Change, section 3
   * - CD-2
     - After a fabric reset the first status word is the one that the
       core latched when the reset was asserted. A fabric reset across the
       end of a clear, or both resets with the fabric released after the
       map clear, gave CLEAR_BUSY = 1 for one transfer after the release
       and set CLEAR_DONE, where the first Interface text said it stays 0.
       The first testbench, written from that text, failed on the same
       case.
     - Medium
     - The Interface text states the behaviour (sections 7.5 and 9). A
       fourth spare flop that ignores the first word after a fabric
       release was not taken, to keep the metal-only change small.
     - ``clear_done`` test (fabric reset across a clear's end, both
       resets with a late fabric release); testbench patch record
   * - CD-3
     - CLEAR_DONE reads 1 after every power-up, since the map clear after
       the core reset sets it. The first software probe (write 1 to
       ``IRQ_ENABLE[1]`` and read it back) then raised ``irq`` on a
       release 1.2 part, and a plain write of 2 cleared the PLOT_OVERFLOW
       enable.
     - Medium
     - Interface section 1 gives the probe as a sequence with ``irq``
       masked, the old enable restored and CLEAR_DONE cleared. Section 7.5
       says that the first map clear sets the bit.
     - ``clear_done`` test (the probe three ways, ``irq`` stays low)
   * - CD-4
     - The plan's test list named no directed cases. A mutant that lets
       the W1C write win over the fall would survive a random bench, since
       the fall comes from the core's clock.
     - Medium
     - The test finds the fall cycle from a first pass and repeats the
       same stimulus with the W1C write one cycle before, in and after it,
       and adds the reset, back-to-back clear and probe cases.
     - ``clear_done`` test; fault patches ``w1c_wins`` and
       ``irq_bit0_only`` fail the register run
   * - CD-5
     - A core reset within one status transfer after the end of a
       commanded clear gives two falls, where the first text said one.
     - Low
     - Interface sections 7.5 and 9 say that two falls can come.
     - ``clear_done`` test (core reset 2 and 40 core cycles after a
       clear's end: one and two falls)
   * - CD-6
     - Four sentences of the first text could not be verified: the first
       status word after a core reset, the cycle of the W1C write, which
       release a reset bullet meant, and "the map is empty when
       CLEAR_BUSY falls", which is early by up to one status transfer.
     - Low
     - The text was rewritten at each of the four.
     - ``clear_done`` test
   * - CD-7
     - The plan gave the change no sign-off configuration of its own, no
       electrical, DRC or LVS check of the new nets, no frozen comparison
       and no new hand-off views.
     - Medium
     - Sign-off configuration of the changed top with the same limits, a
       frozen comparison against the rebuilt release 1.1 top and goals of
       no cell added, removed, moved or resized; hand-off views of both
       changed revisions compared with release 1.1's.
     - Sign-off of the changed tops; ``make clear-done-checks``
   * - CD-8
     - The plan took each spare flop to the nearest fabric leaf and
       checked neither the leaf's slew nor the layers of its new branch.
     - Low
     - All three flops join the irq register's leaf, which runs on M1 to
       M3, so the new registers and ``irq`` are clocked alike. The
       sign-off clocks and electrical checks read that leaf.
     - Sign-off of the changed tops; runs record CLEAR_DONE Change,
       section 4
   * - CD-9
     - Nets picked by simulation over random states are a sample. A net
       equal to the wanted one on the samples but not everywhere would
       pass it. This happened: the first query, with addresses biased to
       the interrupt registers, took a load-enable net of another
       register, (write and that register's decode) or reset, for the
       register file's reset, since no sample hit that offset. The
       sign-off command's equivalence and gate simulation of the changed
       netlist then failed (CLEAR_DONE never set).
     - Medium
     - The query now takes every address value in half of its samples and
       the interrupt offsets in the other half, and takes the reset and
       HWDATA[1] only from the buffer and inverter chains of their source
       nets. The equivalence checks prove the choice afterwards.
     - Sign-off equivalence and gate simulation of the changed tops;
       ``make clear-done-equiv``; runs record CLEAR_DONE Change, section 2
   * - CD-10
     - The documents said full scan and gave the release 1.1 registers
       only, and the project's chain walk counts scan flops alone, so it
       would not report flops off the chains.
     - Low
     - Interface sections 7.2, 7.5 and 8, the Block Specification's
       register, interrupt and scan sections and the Integration Notes
       give the change; the scan coverage cost is stated. Release 1.3
       makes CLEAR_DONE in the RTL, which puts its three registers on the
       scan chains.
     - Scan shift simulation of the changed netlists
   * - CD-11
     - Found while working the change, present since release 1.0: a core
       reset clears the status request at the first core edge, and the
       core side then loads a new status word one or two core cycles
       later. If the fabric side captures the word in that window, it can
       take a mixed overflow count and set PLOT_OVERFLOW falsely.
     - Low
     - Release 1.3 mends it in the RTL. Each sender holds off its next
       handshake after a reset of its own domain, the status sender for 10
       core cycles and the configuration sender for 4 fabric cycles, so
       the held word stays as loaded while the receiver can still take it
       (Block Specification, section 10.3). CLEAR_BUSY is one bit and 1
       during the map clear after the reset, so CLEAR_DONE was never
       affected.
     - ``make cdc-reset``, part of ``make ci`` (runs record Handshake Words
       Under Reset): ten cases, of which the two controls and the four
       reset cases must pass and the bench's own four faults must fail. On
       the release 1.2 RTL the status word under 500 core resets of 16 to
       24 core cycles failed, with 48 of 1,934 fabric takes less than one
       core period after the held word was loaded again, as little as 3 ps
       after (2,145 of 3,009 takes with resets of 1 to 4 cycles). On the
       release 1.3 RTL all ten cases give their expected verdicts, and the
       same resets give 0 of
       1,706 takes within one core period of a load and no word loaded
       again. The configuration word passes on both (8,270 and 8,355 takes
       in two runs of 2,000 fabric resets on release 1.2, 7,056 and 6,788
       on release 1.3), because the faster core takes it before the sender could load
       it again.
   * - CD-12
     - Found after release 1.2: the shift SDC made hold false between
       ``fabric_clk`` and ``core_clk`` because the clocks were taken as
       unrelated, which is not true in shift mode, where both ports carry
       the one shift clock and capture is timed. The fabric clock reaches
       its registers 183 to 402 ps before the core clock reaches the top's
       core registers, so a capture pulse on both ports could let a core
       register take the value launched on the same pulse. The hand-off
       shift SDC carried the same exception.
     - Medium
     - A capture pulses one clock port alone (Integration Notes, section
       3; Interface, section 3.1), and the two exceptions give this rule
       as their reason. Timing the hold instead was tried: the shift pass
       met it with 1,984 and 1,491 delay cells and left functional setup
       at SS at -114.2 and -162.3 ps, because the padding at the core
       registers' data pins also slows their same-clock load-enable
       paths.
     - ``make cross-hold-top`` (runs record Shift-Mode Hold Between the
       Clocks) times this hold without the two exceptions, before the
       shift pass and on the final top: all 134 fabric-to-core ends miss
       it, by up to 234.2 ps at FF and 389.7 ps at SS in the base
       revision, and the 366 core-to-fabric ends meet it. No pattern set
       was generated with the rule.
