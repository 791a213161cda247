.. ==========================================================================
.. eco_stage.rst  ECO stage on the routed databases
.. ==========================================================================

=====================
ECO Stage After Route
=====================

1. Stage
========

Each level has an ECO stage between route and final (``eco.tcl`` of the
level). It reads ``route.odb``, extracts the routed wires with the final
stage's rules and SPEF round trip, and takes the figures below. Setup is
read at SS and FF, hold at FF and SS, each from its own corner of the
session, on the functional constraints as in the route and final stages.

* Worst setup and hold slack at both corners, setup TNS, and the
  endpoints that miss setup or hold.
* Slew, capacitance and fanout violations.
* The router's violation count from its own check, and the signal nets
  that have no wire.

A figure in ps fails below zero, a count fails above zero. A clean level
is passed through unchanged: ``route.odb`` and ``route.def`` are copied
to ``eco.odb`` and ``eco.def``, whose dates are then set to the time of
the copy so that make sees them newer than the stage's stamp.

Otherwise the stage repairs what the figures call for, with the margins
of the route stage of its level. ``repair_design`` runs on a limit
violation (the top with a 10% slew margin), ``repair_timing -setup
-skip_pin_swap`` on a setup miss, and ``repair_timing -hold -hold_margin
5`` on a hold miss. Every cell that was neither inserted nor resized is
locked around ``detailed_placement``, so only the changed cells can move.
The wires are then destroyed on every net of an inserted, resized or
moved cell and on every net whose pins changed, the global route is
updated incrementally, and the router makes up to three calls. Should a
call stop on a pin without access (DRT-1231), the wire of the net named
in the message is destroyed too and the call repeated. The figures are
then taken again.

The stage writes ``eco.figures`` with the figures before and after, the
cells inserted, resized and removed, the nets routed again and the run
time. It ends with ``PASS eco`` or with a ``FAIL eco`` line for each
figure that is still out of its limit. The stage does not stop on a FAIL.
The final stage then reports the same slack, and the routed-level checks
fail on negative slack, router violations and unrouted nets.

2. Runs
=======

Every run used the scripts of commit 69f9af0 with ``THREADS=4``. The
inputs were ``route.odb`` and ``route.def`` of both levels from the
reference build of c0e9482 (RTL frozen at 8ae805d), copied into the build
folder. The top read that build's slice abstract and views. The following
table gives the commands.

==================== ===========================================================
Run                  Command
==================== ===========================================================
Clean slice          ``make THREADS=4 -o build/pmap_slice/route.def
                     build/pmap_slice/eco.odb``, then the same for
                     ``final.odb``, then once more
Clean top            ``make THREADS=4 PMAP_SLICE_LEF=VIEWS/pmap_slice.lef
                     PMAP_SLICE_LIB=VIEWS/pmap_slice_SS.lib -o
                     build/pmap/route.def build/pmap/eco.odb``, then
                     ``final.odb``, then once more
Faulty copy          ``scripts/eco_fault.tcl`` in a layout session with the
                     environment of the level's route stage,
                     ``ECO_FAULT_DB=build/LEVEL/route.odb`` and
                     ``ECO_FAULT_OUT=build/fault/LEVEL/route.odb``
Faulty slice and top as the clean runs, with ``BUILD=build/fault``
==================== ===========================================================

``VIEWS`` stands for the slice's views folder of the reference build. The
make calls give ``-o`` for the copied ``route.def``, so that make takes it
as it stands and does not rebuild the stages before it.

3. Clean Levels
===============

Both routed levels met every figure, so the stage changed nothing, and
``eco.odb`` and ``eco.def`` are byte for byte equal to ``route.odb`` and
``route.def``. The following table gives the figures of ``eco.figures``
and the stage's wall time in the make call.

========================== ============ ============
Figure                     Slice        Top
========================== ============ ============
Setup WNS, SS              +21.1 ps     +37.5 ps
Setup WNS, FF              +213.7 ps    +188.8 ps
Hold WNS, FF               +6.7 ps      +5.0 ps
Hold WNS, SS               +26.5 ps     +18.5 ps
Setup and hold endpoints   0, 0         0, 0
Slew, cap, fanout          0, 0, 0      0, 0, 0
Router violations          0            0
Unrouted nets              0            0
ECO stage wall time        5.7 s        10.5 s
Final stage wall time      6.6 s        13.5 s
========================== ============ ============

The final stage on ``eco.odb`` gave the same figures as the reference
build's own final stage at both levels (24,696 and 56,324 cells). A
third make call rebuilt nothing and took 0.3 s and 0.4 s.

4. Faulty Slice
===============

The fault script moves four cells of the worst setup path at SS to RVT
and every logic cell of the three worst hold paths at FF to SLVT. The
flavours of an ASAP7 cell share one footprint and pin layout, so every
wire stays legal and only timing breaks. On the slice it gave::

    _35374_: AO221x1_ASAP7_75t_L -> AO221x1_ASAP7_75t_R
    ...
    hold3407: BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_SL
    setup at SS 21.1 ps -> -38.9 ps, 4 cells to RVT
    hold at FF  6.7 ps -> -2.7 ps, 9 cells to SLVT

The ECO found five setup ends (worst ``u_issue.issue_op[49]``) and three
hold ends (``u_link.port_data[232]`` to ``[234]``). Setup repair changed
five cells, four of them back to a faster flavour. Hold repair inserted
69 buffers and resized 46 cells, because the 5 ps margin also pads the
ends that meet hold by less than that. The new cells were placed legally
by the repair, and legalization moved no cell (a displacement of 0.0 um).
The stage's log gives::

    ECO cells: 69 inserted, 51 resized, 0 removed
    ECO nets: 248 to route again
    detailed route call 1: 0 violations

The following table gives the slice before and after the ECO. The last
column is the final stage on the ECO's database.

========================== ============ ============ ============
Figure                     Faulty copy  After ECO    Final stage
========================== ============ ============ ============
Setup WNS, SS              -38.9 ps     +5.8 ps      +5.8 ps
Setup TNS                  -73.7 ps     0            0
Setup WNS, FF              +213.7 ps    +202.5 ps    +202.5 ps
Hold WNS, FF               -2.7 ps      +8.8 ps      +8.8 ps
Hold WNS, SS               -4.1 ps      +26.6 ps     +26.6 ps
Setup and hold endpoints   5, 3         0, 0         --
Router violations          0            0            0
Unrouted nets              0            0            0
Cells                      24,696       24,765       24,765
Wall time                  --           12.8 s       6.8 s
========================== ============ ============ ============

On the top the four cells that the script moved to SLVT lay on other
hold paths, and the worst hold end stayed at +5.0 ps, so only setup broke
(+37.5 to -12.1 ps). The ECO changed one
cell back to a faster flavour, routed five nets again and ended at
+6.7 ps of setup and +5.0 ps of hold, with no router violation or
unrouted net, in 18.6 s.

5. Failures Seen
================

The slice's clean routed copy was given to the ECO with a copy of its
functional SDC in which the period was cut from 833 to 700 ps. The
repair resized 614 cells and inserted 3, 1,518 nets were routed again
without a violation, and the stage ended in 53 s with::

    setup_wns_ps                -111.9     -65.2
    setup_tns_ps              -78020.3  -56640.0
    setup_violations              2238      2142
    FAIL eco: setup_wns_ps -65.2 after the ECO
    FAIL eco: setup_tns_ps -56640.0 after the ECO
    FAIL eco: setup_violations 2142 after the ECO

The fault script stops when its copy still meets both setup and hold.
Given the top with a copy of its SDC at a 2,000 ps core period, it
stopped with the error "the faulty copy still meets setup and hold"
(setup +268.1 ps and hold +5.0 ps after its swaps) and wrote no database.

6. Not Run
==========

* No input of these runs had a slew, capacitance or fanout violation.
  The shift pass added later (section 7) ran ``repair_design`` and hold
  repair at the top. No run removed a cell.
* No router call stopped on DRT-1231, so that branch is untried. The
  pattern by which it reads the net's name from the message is assumed.
* One extraction with one set of RC rules serves both corners.
* A ``FAIL`` line of either pass now fails the routed level's targets
  (``route.ok``) in ``make ci``.
* No sign-off run, flat timing or equivalence check was made on the ECO's
  outputs, and ``make signoff`` was not run.
* One run of the fault script on the top ended on a termination signal
  from outside (exit 143) before it wrote anything. Run again unchanged,
  it passed. A broad stop of the machine's layout jobs, issued by hand at
  that time for another run, is the likely cause.

7. Shift Pass
=============

``scan_en`` is now timed as it switches in shift mode (Scan Enable Timing
record), which the functional pass cannot see. A second pass,
``eco_shift.tcl``, runs the same script on the first pass's result with
the shift constraints, and the final stage reads its database. On the base
top of 068941e it repaired one hold miss (-18.4 ps at SS) and 29 slew
misses on the ``scan_en`` tree (685 cells inserted, 1,468 nets routed
again, 0 router violations). The slice's shift pass found nothing.
The top's shift pass now repairs only the hold ends that miss, because its
padding of met ends had spent functional setup margin at ``plot_tready``
(Plot Ready Hold in Shift Mode record).

8. Every Mode at Each Pass
==========================

Each pass repaired and judged only its own mode, so a shift-mode repair
that took a functional path below zero would pass the ECO stage and fail
only at the final stage or sign-off. Each pass is now followed by timing
of its input and its result in both modes at SS and FF, one session a
mode and corner (``scripts/stage_timing.tcl``), judged by
``scripts/eco_modes.py`` into ``eco.modes`` and ``eco_shift.modes``. The
functional pass fails on a functional miss, and lists shift-mode misses
for the shift pass. The shift pass, the last, fails on any miss in any
mode. The routed-level check of each level requires both tables to pass.
The judgement refuses a copy of the slice's figures whose functional
setup at SS after the shift pass is -5.0 ps (``make eco-modes-fault``, in
``make ci``).

On the base top of release 1.0 the tables show the finding at once. The
following table gives its figures in ps.

====== ====== ============ =========== =========== ==========
Mode   Corner Setup before Setup after Hold before Hold after
====== ====== ============ =========== =========== ==========
func   SS     51.0         8.2         17.0        17.0
func   FF     202.3        184.5       6.9         7.2
shift  SS     523.8        522.0       -12.6       17.0
shift  FF     689.8        689.1       -14.0       7.2
====== ====== ============ =========== =========== ==========

The shift pass took functional setup from +51.0 to +8.2 ps. Its hold
repair also padded ends that already met the margin, as far as shift-mode
setup allowed, and ``plot_tready`` was one of them (Plot Ready Hold in
Shift Mode record). The shift pass of both levels now repairs only the
ends that miss.

The slice's first tables read -240.4 ps of functional setup where the
pass itself read +21.6 ps. The timing session read the slice SDC once
before setting the tree flag, so the planned 60 ps bank clock lead stayed
on the macro pins. The session now sets the flag before its first read.

The tables also showed that a pass judged port budgets on other clock
arrivals than a session of its own. The pass read its constraints before
extraction, so ``at_mean_arrival`` took the registers' mean arrival
without the clock wires, and the strip top's worst port hold read +4.5 ps
in the pass against +0.8 ps in the tables. The pass now reads its
constraints again after extraction, as sign-off does, and repairs hold
below the 5 ps repair margin, not only below zero. On the strip top the
functional pass then read +0.6 ps, inserted 1,071 hold buffers and left
+8.8 ps. Sign-off reads +8.9 ps (README, section 1). The following table
gives each level's shift pass in the release 1.1 run, in ps.

=========== ============ ========== =========== =========
Level       Setup SS     Hold FF    Setup SS    Hold FF
            (func)       (func)     (shift)     (shift)
=========== ============ ========== =========== =========
Base slice  +21.6        +6.6       +7,050.0    +6.6
Base top    +20.6        +6.4       +531.7      +6.4
Strip slice +23.6        +7.3       +7,015.6    +7.3
Strip top   +28.4        +8.8       +497.5      +8.8
=========== ============ ========== =========== =========

The base top's shift pass repaired the ``scan_en`` hold miss (-21.8 ps at
FF) and 32 slew misses with 44 inserted and 23 resized cells and 107 nets
routed again, against 685 inserted cells in the first shift pass (section
7).
