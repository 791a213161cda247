.. ==========================================================================
.. mutant_survivors.rst  Mutant survivors of the first full pass
.. ==========================================================================

========================
Mutant Survivors
========================

1. Survivors
============

The sign-off command's mutants check draws 30 mutants over all modules and
20 more in control logic, and runs every testbench run on each. The first
full pass of both levels (RTL of 8ae805d, layout of c0e9482) passed the
check at both levels but left the survivors below. Both levels are judged
by the top-level testbench, the slice through the copy at
``dut.g_slice[0].u_slice``. The following table gives each survivor with
its number in the run that left it.

======= ======= ================================================================
Level   Number  Mutant
======= ======= ================================================================
Top     21      ``pmap_issue.sv:169``, bit 28 of ``rank + 1`` stuck at 0
                (slice 5)
Top     23      ``pmap_plot_former.sv:384``, ``beat_done && held_last``
                inverted for ``token_column`` alone
Top     104     ``pmap_issue.sv:197``, ``head_bank[i] == maint_bank`` stuck at
                1 in ``bank_taken`` (slice 3)
Top     106     ``pmap_update_lane.sv:80``, the enable of ``r_from_result``
                inverted (slice 4, update lane 1)
Top     109     ``pmap_issue.sv:149``, ``leader[i] = 1'b0`` made 1 (slice 1)
Slice   0       ``pmap_slice.sv:289``, bit 0 of a lane's term of
                ``sweep_result_bank`` stuck at 0
Slice   2       ``pmap_bank_xbar.sv:64``, ``read_select[30]`` stuck at 1, so
                bank 7 reads in every cycle
Slice   21      ``pmap_bank_xbar.sv:61``, bit 48 of the write mask of bank 1
                inverted
Slice   27      ``pmap_update_lane.sv:136``, bit 48 of ``source`` stuck at 0
                in update lane 0
======= ======= ================================================================

Slice survivor 0 reaches the block only through the word field of the
sweep result beat (bits 34 to 32), which collect does not read, and a
mutant of that field at the top survives for the same reason. The slice
run also left two control mutants that were not part of this review
(section 5).

2. New Tests
============

Two survivors change what the block does. New tests were written for
both, and added to existing runs, because the bench is limited to twelve
runs.

``forward_lanes`` (run with ``fold``). Mutant 106 loads the forwarding
select of one lane in idle cycles instead of issue cycles, so an operation
that must take its word from another lane's result register two cycles
after the first operation reads zero instead. The ``lane_revisit`` test
makes such revisits only in slices 3 and 5. The new test sends, for every
update lane of every slice, a hit, an idle cycle and then the same cell
behind hits to other words on the lanes below, which puts the second
operation on that lane with a two-cycle forward from lane 0. The cell's
score then lacks the first weight and its plot differs from the model.
The test kills mutant 106.

``sweep_pace`` (run with ``bursts``). Mutant 104 lets a maintenance
operation issue only in cycles in which no detection issues, unless it has
waited 8 cycles. The Block Specification, section 7.3, withholds a
maintenance operation only for its bank, a lane or its word. The test
measures, in every slice, the cycles from a marker to the plots of the
swept column alone and beside a stream of one detection a cycle on one
lane to a word of the other bank half, and fails when the stream adds more
than 24 cycles. It does not kill mutant 104. Beside the stream the mutant
sweeps a column in about 80 cycles instead of 8, but the plot former takes
one cell a cycle and needs the first beat of slice k about 32k cycles after
that of slice 0, so the delay in slice 3 never reaches the plots (309
cycles in both cases). A stream cannot hold the sweep back for longer,
because after 8 cycles the operation takes priority, and while a marker is
handled it stands at the head of every FIFO, so no detection competes with
a clear. The test is kept as a check of the sweep's pace.

3. Equivalence Proofs
=====================

The other survivors were taken to the equivalence checker. Each proof
compares a mutated copy of the RTL, written by ``tests/mutants/mutate.py``
into the build folder, against a golden copy (``make mutant-proofs``, from
``tests/mutants/mutants.mk``). The RTL itself is never edited. The
candidate copy is synthesized and the golden copy is read at word level.
Each group has a control, a mutant that does change an output, which must
come out not equivalent, and which shows that the setup can fail.

3.1 Issue Stage
---------------

The rank of a head counts the reserved lane and the candidates ahead of it,
so it never exceeds 4 and bit 28 is always 0 (mutant 21). The first
eligible head of a word is a leader with or without the constant, and it
then blocks every later head of its bank through ``candidate``, so keeping
the later heads of the word as leaders changes nothing (mutant 109). Both
copies of ``pmap_issue`` are proved equal to the RTL. The copy of mutant
104 in the same setup is not equivalent, which is the control and also
shows that 104 is a real difference.

3.2 Word Field of the Sweep Beat
--------------------------------

``pmap_collect`` stores the token, azimuth, cluster, declared and score
fields of a sweep beat, and takes the word from its own counter. The copy
``sweep_word_field`` clears bits 34 to 32 of every slice's beat where the
top takes it, and the top is compared with the slices as black boxes, so
the proof covers the link pipeline and collect together. It is equivalent.
Clearing azimuth bit 0 instead is the control. Slice survivor 0 changes
only bit 32 of the slice's ``sweep_data``, so it cannot reach a port of
the block, although it changes a port of the slice.

3.3 Stored Cluster Flag
-----------------------

The cluster flag (bit 0 of each record) is written by every sweep as
``declared and old declared`` and is never read back: the sweep takes the
old declared flag, not the old cluster flag, and a detection copies the
flag unchanged. Mutants 21 and 27 change only the stored flag. The proof
cuts the macro's cluster bits from its write data and mask in both copies,
so that only the other bits are compared at the macro's pins. Two claims
are needed:

* with the cut, each mutant is equal to the RTL for any read data of the
  macros, so both write the same non-cluster bits and drive the same
  ports;
* with the cut, the RTL is equal to itself with the cluster bits of the
  read data cleared, so no port and no non-cluster write depends on what
  the cluster bits hold.

The copy of mutant 21 inverts the bit ahead of lane 0's term, because
the run does not say which of the four terms the mutant took. The first
claim holds for it. It ended with no answer for mutant 27,
and the second claim ended with no answer too, because the lanes' result
registers hold a detection's copy of the old flag, which the sweep output
reads only for sweep operations. Source bit 49 in place of 48 is the
control. Both mutants therefore stay open.

3.4 Column Token of the Plot Former
-----------------------------------

Mutant 23 clears ``token_column`` in every cell cycle of a column instead
of at its last beat. The register is read only in the column-end scan,
and before the scan both versions hold the same value, because a column
of cells always has cycles before its last cell step. The proof of the
plot former ended with no answer, with and without the reset named, so
the mutant stays open.

3.5 Read Enable of Bank 7
-------------------------

Mutant 2 reads bank 7 in every cycle. A lane takes a bank's read data only
in the cycle after its operation was issued on that bank, when the
original enable is high too, so the extra reads are never used. The proof
lets the macro read in every cycle in both copies, so that its pins agree,
and needs three claims after a reset: the RTL is equal to itself with each
bank's read data passed only in the cycle after its own read enable, the
mutant likewise, and the RTL equal to the mutant once the macro reads in
every cycle. The first claim ended with no answer (591 s), because the
registers that hold the enable a cycle have no partner, so the mutant
stays open.

4. Results
==========

The following table gives each survivor before and after. Before is the
first full pass (section 1). After is the run of the sign-off command on
commit 2ffd2e3 (section 6), and the proof where there is one.

======= ======= ============== ================ ===================================
Level   Number  Before         After            Answer
======= ======= ============== ================ ===================================
Top     21      survived       survived         Proved equivalent
Top     23      survived       survived         Proof without answer; open
Top     104     survived       survived         Not equivalent; no test sees it at
                                                the ports; open
Top     106     survived       caught           ``forward_lanes``
Top     109     survived       survived         Proved equivalent
Slice   0       survived       survived         Proved unseen at the block's ports;
                                                differs at the slice's
Slice   2       survived       survived         No answer; open
Slice   21      survived       survived         Half proved; open
Slice   27      survived       survived         No answer; open
======= ======= ============== ================ ===================================

The following table gives the scores of the sign-off command's mutants
check. The bars are 85% over all modules and 70% in control logic.

============ ======================== ======================== ========================
Level        Draw                     Before                   After
============ ======================== ======================== ========================
Top          all modules              28 of 30                 28 of 30
Top          control logic            17 of 20 (3 equivalent)  18 of 20 (3 equivalent)
Slice        all modules              26 of 30                 26 of 30
Slice        control logic            18 of 20 (1 equivalent)  18 of 20 (1 equivalent)
============ ======================== ======================== ========================

The following table gives the proofs, with the time of each.

========================= ========== ================ =========
Proof                     Expected   Result           Time
========================= ========== ================ =========
``issue_rank_bit28``      equal      equivalent       1 s
``issue_leader_constant`` equal      equivalent       1 s
``issue_bank_taken``      differ     not equivalent   3 s
``former_token_column``   equal      no answer        717 s
``sweep_word_field``      equal      equivalent       115 s
``sweep_azimuth_bit``     differ     not equivalent   508 s
``read_gated``            equal      no answer        591 s
``bank7_read_gated``      equal      no answer        591 s
``bank7_read_tied``       equal      equivalent       11 s
``read_gated_early``      differ     not equivalent   359 s
``cluster_read_cleared``  equal      no answer        526 s
``cluster_mask_bit48``    equal      equivalent       16 s
``cluster_source_bit48``  equal      no answer        515 s
``cluster_source_bit49``  differ     not equivalent   92 s
========================= ========== ================ =========

``make mutant-proofs`` therefore fails on its proofs without an answer,
which stay in as listed misses.

5. Open
=======

Mutants 23, 21, 27 and 2 are equivalent by reading but not proved,
because the equivalence checker finds no relation for a register that
holds another value than the RTL's in cycles where nothing reads it.
Mutant 104 is a real difference that the ports hide. The slice run also
left control mutants 100 and 102, which section 7 takes up. Survivor 0
differs at the slice's own ports, and only the top's testbench judges the
slice.

6. Runs
=======

The sign-off runs used a copy of commit 2ffd2e3 whose bench run lists
carry the two new test names, as ``tb/bench.mk`` does. Each ran the
mutants check alone:

.. code-block:: text

   signoff run signoff/pmap_slice.toml --only mutants -j 2 --out /var/cache/pmap/mutants/so_slice
   PASS  mutants      2 of 2 items passed, 600 s
   signoff run signoff/pmap.toml --only mutants -j 4 --out /var/cache/pmap/mutants/so_top
   PASS  mutants      2 of 2 items passed, 1033 s

Every run of the bench passed on the unmutated design in both runs, with
the new tests in them. Each new test was also run on the sign-off
command's mutated top, the binary of the run above, with the mutant chosen
by ``+signoff_mutant=N``, and the survivor reproduced with the binary of
the first full pass:

.. code-block:: text

   first pass bench, mutant 106, +test=lane_revisit    BENCH PASS
   new bench,        mutant 106, +test=forward_lanes   BENCH FAIL, 20 mismatches
   new bench,        no mutant,  +test=forward_lanes   BENCH PASS
   first pass bench, mutant 104, +test=maint_starve    BENCH PASS
   new bench,        mutant 104, +test=sweep_pace      BENCH PASS
   new bench,        no mutant,  +test=sweep_pace      BENCH PASS

   MISMATCH 2951.9 ns [forward_lanes] unexpected plot: trunc 0 ext 0 az 48..48
       range 133..133 count 1 ssum 1 rsum 133 asum 48

The proofs ran one at a time with ``make -f Makefile -f
tests/mutants/mutants.mk build/mutants/proofs/NAME/proof.ok``, at 2
threads for the issue and plot former proofs and 1 thread for the others.
The plot former proof ran with a budget of 900 s, before the budget was
set to 600 s, and once more with ``core_reset_n`` named as its reset,
which also ended with no answer (500 s). The read-enable proofs ran with
``core_rst_n`` held low for four cycles, and an earlier run of
``read_gated`` without it ended with no answer in 213 s.

On commit 50b11ee with the new tests, the four-state runs (then ``make
bench-fourstate``, now ``make bench``) passed 12 of 12 in about 26 s, and
the Verilator runs (then ``make bench``, now ``make bench-verilator``)
passed 12 of 12 in 96 s. Its build at -Os and then -O1 had not ended after 50 minutes on the
bench's 41 MB file, so the objects were compiled once by hand at -O0
(``make -f Vpmap_tb.mk OPT_FAST=-O0 OPT_GLOBAL=-O0`` in the build folder)
before ``make bench`` ran. The new tests add about 1 s and 2 s to their
runs in the sign-off command's build.

7. Slice Control Survivors 100 and 102
======================================

The whole sign-off run of the base slice on the routed build of 3193200
(RTL of 8ae805d) passed the mutants check with 26 of 30 over all modules
and 18 of 20 in control logic. Its two control survivors had not been
examined. The sign-off command puts a slice mutant into all eight slices
of the top-level testbench, as the mismatch lines of its runs show. The
following table gives the two as the run's notes state them and as its
mutated netlist (``mutants/mutated.v``) applies them.

====== ============================================= =======================================
Number Run note                                      Change in the mutated netlist
====== ============================================= =======================================
100    ``pmap_issue.sv:85``, ``issue_op[l].kind !=   The mutant's select is XORed into one
       OP_DETECT`` inverted, in ``after_maint``      of the 16 kind compares of the line,
                                                     head 3 against update lane 1
102    ``pmap_slice.sv:295``, ``~|issue_valid``      The OR of ``issue_valid`` is forced
       stuck at 0, in ``drained``                    to 0, so ``drained`` is high with an
                                                     operation in the issue register
====== ============================================= =======================================

Mutant 102 therefore does not hold ``drained`` low. It lets the slice
find its lanes drained one cycle too early, while an operation still
stands in the issue register.

7.1 Mutant 100
--------------

``after_maint`` keeps a head out of issue for a cycle when its word stood
in the issue register as a maintenance operation in the previous cycle
(the Block Specification, section 7.3). Under the mutant, head 3 is kept
out when its word stood on update lane 1 as a detection, and no longer
when it stood there as a maintenance operation.

The second half changes nothing, by reading. A column that is swept lies
at or behind the sweep end, so every detection to it is dropped as late.
The clear operations of an unblanked column are issued while their marker
stands at the head of every FIFO, and the marker is popped only in the
cycle after the last of them, so the first detection behind it is issued
two cycles after that clear and takes its word through forwarding. This is
not proved.

The first half costs a cycle, and nothing else. The held detection issues
one cycle later on the same lane or another, and the score add and window
set give the same record in any order, so no plot or register differs. The
loss shows only while a stream from ingress lane 3 holds update lane 1,
which happens when exactly one lower ingress lane starts a stream with it.
No test did that: single-lane streams take update lane 0 and four-lane
beats take lanes 0 to 3 in order. The loss is also bounded, because once
the lower lane's FIFO runs empty the word moves to update lane 0 and stays
there.

``lane_streams`` (run with ``bursts``) sends 64 beats from each of the 15
sets of ingress lanes into each slice, every lane to its own word and bank
at one beat a cycle. A word takes the first free update lane in ingress
lane order and keeps it, so the sets hold every ingress lane on every
update lane up to its own number. Each set must be taken in at most 66
cycles (one beat a cycle, one cycle to load the first beat and one of
margin). The unmutated design takes 65 cycles for every set. The copy
``issue_after_maint_lane1`` takes 70 cycles for the three sets of lane 3
with one lower lane, in every slice.

7.2 Mutant 102
--------------

``drained`` starts a map clear and sets the slice's ``busy``. For ``busy``
the mutant changes nothing: a detection in the issue register was popped
in the cycle before, so its credit return holds ``busy`` high, and a
maintenance operation holds it through ``job_active``. A clear, however,
may now start with a detection in the issue register. The clear owns
every bank write port for its 128 cycles, so the detection's write three
cycles later is lost, and the map ends cleared as before. Only the clear
ends earlier, and no test measured its length. The crossbar's
own check (no lane write during a clear) fires on the mutated copy, but
the sign-off command reads the RTL without its assertions.

No run reached that case. The top sends ``link_clear`` two cycles after
its last report, so a detection that reaches the head of its FIFO at once
is in the lanes by the time the clear is pending. A detection must wait
behind something that the clear releases, and the case that does this is
a marker that waits at the FIFO heads for pending columns, which the clear
abandons.

``clear_drain`` (run with ``registers``) sets every blank bit with one lap
of markers, schedules 127 blanked columns with one more marker, so that
the sweep sends tokens alone and no lane works, and sends a marker behind
them. A map clear then finds that marker waiting. The test times the
cycles of ``det_ready`` low for this clear, once without and once with a
detection to slice 0 behind the marker. The slices pop the marker once the
clear is pending and may start their clears in the next cycle, in which
slice 0 issues its detection. The detection then stands a cycle in the
issue register and three in the lane, so slice 0 may start its clear 5
cycles after the others, and the test requires at least 4. The following
table gives the cycles of ``det_ready`` low.

=========================================== ========== ================================
Clear                                       Unmutated  ``drained_issue_ignored``
=========================================== ========== ================================
Idle                                        139        139
Behind a waiting marker                     141        141
Behind a waiting marker and a detection     146        142, fails
=========================================== ========== ================================

A first version of the test sent the marker and the detection at a range
of offsets from the write of COMMAND.CLEAR, to bring the detection to the
ingress in the last cycle before ``det_ready`` fell. It passed in the
simulator, but in the sign-off command's build no offset reached that
cycle, and the test failed on the unmutated RTL. The clear request crosses
in the next free handshake of the configuration transfer, so its delay
varies by up to a handshake and no fixed offset finds the cycle. The
waiting marker removes the dependence on the crossing.

7.3 Results
-----------

The following table gives each survivor before and after. Before is the
whole sign-off run of section 7. After is the bench on the mutated copy,
which changes all eight slices like the sign-off command, and the sign-off
command's mutants check with the new tests (section 7.4).

====== ========== ================================= ===========================
Number Before     Mutated copy                      Sign-off run
====== ========== ================================= ===========================
100    survived   ``lane_streams`` fails, 24        caught by ``lane_streams``,
                  mismatches (3 a slice)            24 mismatches
102    survived   ``clear_drain`` fails (142        caught by ``clear_drain``,
                  against 141 + 4)                  142 against 141 + 4
====== ========== ================================= ===========================

The following table gives the scores of the slice's mutants check. The
draw is the same in both runs.

============ ======================== ========================
Draw         Before                   After
============ ======================== ========================
All modules  26 of 30                 26 of 30
Control      18 of 20 (1 equivalent)  20 of 20 (1 equivalent)
============ ======================== ========================

The check now reports control mutants 103 and 107 as hung in the reset
run, where it reported them caught by the run with ``map_clear`` before.
That run still fails on mutant 103 (three mismatches in ``map_clear``,
4.2 s, repeated by hand with the check's binary), and both mutants still
count as caught.

7.4 Runs
--------

The copies are written by ``tests/mutants/mutate.py`` and run with
``make -f Makefile -f tests/mutants/mutants.mk mutant-bench MUTANT=NAME
BENCH_RUNS=RUNS``, which fails where a run catches the mutant:

.. code-block:: text

   MUTANT=issue_after_maint_lane1, runs with registers and bursts
   +test=bursts,...,sweep_pace,lane_streams                      FAIL
   MISMATCH 74938.7 ns [lane_streams] stream of lanes 1001 into slice 0 took 70 cycles for 64 beats

   MUTANT=drained_issue_ignored, run with clear_drain alone
   +test=clear_drain                                             FAIL
   MISMATCH 11249.0 ns [clear_drain] clear started before the lanes drained: 142 cycles behind
       a detection, 141 without

In the second run the crossbar's check at ``pmap_bank_xbar.sv`` line 103
failed once as well.

On the unmutated design, ``make bench`` passed 12 of 12 runs in 16.7 s and
``make bench-verilator`` 12 of 12 in 69.2 s. In the Verilator build
``lane_streams`` takes 0.4 s and ``clear_drain`` 1.9 s. The mutants check
ran alone on commit 1d72604, whose bench run lists carry the new tests:

.. code-block:: text

   signoff run signoff/pmap_slice.toml -D revision=base --only mutants -j 4 --out /var/cache/pmap/mutants2/so_slice
   PASS  mutants      2 of 2 items passed, 336 s
   control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)

   mutant 100: MISMATCH 74938.7 ns [lane_streams] stream of lanes 1001 into slice 0 took 70 cycles
       for 64 beats
   mutant 102: MISMATCH 16221.3 ns [clear_drain] clear started before the lanes drained: 142 cycles
       behind a detection, 141 without

The survivors over all modules are 0, 2, 21 and 27, as before. The same
check had first run on commit 54be53b with the first version of
``clear_drain``, and failed on the unmutated RTL:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 177 s
           error run: with no mutant on, run test=registers,map_clear,fabric_first_write,clear_drain
           of pmap_tb does not pass on the RTL as Yosys reads it: BENCH FAIL
   MISMATCH 7413.4 ns [clear_drain] no offset put the detection in the last cycle before det_ready fell

The top's mutants check ran once on the same commit, to see that its draw
still passes with the longer runs:

.. code-block:: text

   signoff run signoff/pmap.toml -D revision=base --only mutants -j 4 --out /var/cache/pmap/mutants2/so_top
   PASS  mutants      2 of 2 items passed, 910 s
   all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control: 90 % (at least 70), 18 of 20 caught (3 others proved equivalent)

Its survivors are 21, 23, 104 and 109, as in the whole run of the base
top. Mutants 15 and 28 are now reported as hung where they were caught by
a failing run before, and still count as caught.

7.5 Open
--------

The maintenance half of mutant 100 is unreachable by reading only, and no
proof was run for it. Both tests judge timing, not content: neither mutant
changes a plot or a register value, and ``clear_drain`` rests on the
slices' cycle counts between a pending clear and its start, so a change
of that pipeline that the specification allows can move its figures.

8. Release 1.0 Review: Survivors 104, 23, 2, 21 and 27
======================================================

A review of release 1.0 (finding RL-5) asked for a test in which the lag
of top mutant 104 adds up until an output differs, and for a method other
than the equivalence checker for top mutant 23 and slice mutants 2, 21
and 27. The mutant copies, tests and make targets of this section are
those of commit ac4c066, whose testbench is that of 7c182b6. The runs
were made before these commits were rebased onto the hand-off and spare
cell work, which changes no RTL, testbench or mutant file.

8.1 Mutant 104 at the Plots
---------------------------

The lag of mutant 104 never reaches the plots, within the specification's
own limits. The plot former takes one cell a cycle (Block Specification,
section 9.2), so it takes a slice's 8 beats of a column in 32 cycles and
needs slice 3's first beat 96 cycles after slice 0's. Beside a stream,
every operation of the mutant's sweep waits the 8 cycles of its section 7.3
and issues in the ninth, so the column's last beat comes about 64 cycles
late, of which the plot former's own 28 cycles over the slice's beats
take back part. On the copy mutated in every slice the plots of slice 0
move by 42 cycles. The plots of slice 3 can therefore move only if slice
3 starts its sweep more than 96 - 42 = 54 cycles after slice 0.

A slice starts the sweep when the marker stands at the head of its four
FIFOs (its section 8.1), and only detections to that slice can stand ahead of
the marker there. At most 15 fit in each FIFO of 16, because the marker
needs a credit, and 60 that share a bank issue at one a cycle. The
marker enters once the slice has returned a credit on each of its lanes,
and over the credit round trip of 11 cycles (its section 13) the FIFOs drain
further. ``plot_lead`` (outside the bench runs) puts 24 beats of four
detections to one bank of the slice ahead of the marker. The marker then
waits 52 cycles (the plots of slice 0 come 367 cycles after it instead of
315), and the mutant's slice 3 stays 2 cycles inside the lead.

The lag does not add up over columns either. A column costs the plot
former 256 cycles and its scan of about 20, and the mutant sweeps a
column in at most 8 x 9 = 72 cycles. With markers at the shortest
spacing the slices run ahead of the plot former until their two sweep
credits (its section 8.3) are used, and from then on each column waits for
its credit. A column that waits for its credit starts while the next
marker stands at the FIFO heads, because that marker waits for the
column, so no detection competes with its operations.

8.2 Mutant 104 at det_ready
---------------------------

A marker acts only when the columns of earlier markers are swept (P = E, Block
Specification, section 8.1), so a sweep that a stream holds back holds back the next
marker too. The detections behind that marker then use up their lane's
credits, and ``det_ready`` falls.

The sign-off command's mutant 104 forces one of the four compares of
``bank_taken``, that of the head of ingress lane 1, in slice 3 (the run's
netlist ORs the mutant's select into the second term of the chain). The
maintenance operation is then held back in every cycle in which that
head issues, on any bank, and only then.

``marker_pace`` (run with ``maint_starve``) sends into each slice, on
each ingress lane in turn, a stream of one detection a cycle with a
marker ahead of every 16 detections that schedules the next column. Each
part of the stream lies in the other bank half from the column swept
beside it and takes one update lane, so the specification (section 7.3) lets the column's 8
operations issue in the first cycles behind their marker, and the next
marker finds the column done. The test times the stream behind two such
columns against the same stream behind blanked columns, which have no
sweep operations, and allows 2 cycles (one a marker). Under the mutant
only the first operation issues while the 16 detections pass, at its
priority in the ninth cycle, and the other 7 follow them, so each marker
waits 7 cycles. The third marker's column waits for a sweep credit in
both cases, which ends the round. The following table gives the cycles
taken for the stream.

=============================== ======== ======================== ==================
Copy                            Blanked  Swept                    Result
=============================== ======== ======================== ==================
RTL                             66       66, every slice and lane Pass
``issue_bank_taken_head1``      66       76 in slice 3 on lane 1, Fails, slice 3,
                                         66 elsewhere             lane 1, 10 cycles
``issue_bank_taken``            66       76, every slice and lane Fails everywhere
=============================== ======== ======================== ==================

The copy ``issue_bank_taken_head1`` changes the compare of lane 1's head
in slice 3 alone, as the sign-off run has it, and ``issue_bank_taken``
every compare in every slice. ``plot_lead`` passes on the first with
every plot on time, and fails on the second in slices 0 to 2 (42, 43 and
30 cycles late).

The first version of ``marker_pace`` (commit f9b537d) sent the stream on
all four lanes to one bank. It failed on ``issue_bank_taken`` by 14
cycles, but the round-robin pointer let lane 1's head issue in only one
cycle of four, so the sign-off command's mutant lost nothing, and its
top run on commit 8a617a7 reported mutant 104 as a survivor again
(section 8.6).

8.3 Top Mutant 23 by Induction
------------------------------

The mutant is modelled as a shadow register beside the plot former's own
``token_column``, with the mutant's next-state logic and the same inputs
(copy ``former_token_shadow``). ``token_column`` is read only in
``FORM_SCAN``: by the close and extent decisions of the scan, the slot
updates and ``prev_valid``, each gated by ``scan_step`` or the state. The
mutant therefore changes no output if the shadow equals ``token_column``
whenever the former is in ``FORM_SCAN``. Three further claims make this
inductive:

* outside ``FORM_CELLS`` the shadow equals ``token_column``;
* outside ``FORM_CELLS`` no beat is held;
* in ``FORM_CELLS`` with a beat held, the shadow is 0.

All four claims hold from the first reset on. SymbiYosys proved them by
k-induction at depth 8 (yices) in 3 s, and in a first run at depth 4 a
second engine, ``abc pdr``, proved them as well in 236 s. The control
``former_token_shadow_lost``, whose shadow a token does not set, fails in
the base case at step 3. Mutant 23 is therefore equivalent.

8.4 Slice Survivors 2, 21 and 27 in Lockstep
--------------------------------------------

``tests/mutants/lockstep_tb.sv`` runs a mutated copy, its modules renamed,
beside the RTL on the same inputs, and compares every top port and each
slice's sweep beat, credit returns and ``busy`` in every cycle. The
traffic has a marker for each azimuth in turn with a blanked sector of 12
columns, 10 to 120 beats between markers at a random load, half the hits
on 24 persistent targets near the antenna and some late ones, new sweep
and plot settings now and then (M and N up to 4, score threshold 1 to 4,
decay 0 or 1, guard 2 to 5), a map clear about every thousandth column,
and ``plot_tready`` high 85% of the time. The copies are those of the
sign-off run in every slice: ``bank7_read_always`` (mutant 2),
``write_mask_bit48`` (mutant 21, inverted ahead of lane 0's term) and
``source_bit48`` (mutant 27). Each ran with ``make mutant-lockstep
MUTANT=NAME``, seeds 1 to 4 of 1,000,000 core cycles each, with about
3,800 markers (15 laps), 520,000 detections and 6,700 to 9,500 plots a
seed, in 10 to 16 s a seed. The controls ran one seed of 300,000 cycles.
The following table gives the runs.

========================== ======= ======================== ========================
Copy                       Seeds   Differences              Answer
========================== ======= ======================== ========================
``bank7_read_always``      1 to 4  none                     Proved, section 8.5
``write_mask_bit48``       1 to 4  none                     Undecided
``source_bit48``           1 to 4  none                     Undecided
``former_token_column``    1 to 4  none                     Proved, section 8.3
``issue_bank_taken``       1       slice 7 sweep beat,      Differs (control)
                                   220 ns
``sweep_azimuth_bit``      1       top ports, 69,250 ns     Differs (control)
``source_bit49``           1       slice 5 sweep beat,      Differs (control)
                                   124,995 ns
``read_gated_early``       1       slice 0 sweep beat,      Differs (control)
                                   220 ns
``write_mask_bit49``       1       none in 300,000 cycles   Equivalent by reading
========================== ======= ======================== ========================

A run without a difference decides nothing. ``write_mask_bit49`` was
meant as a control and found none. By reading it changes nothing even in
the macro: the inverted bit makes bank 1 write record 3's bit on every
write, and an update writes back the word it read (forwarded where a
write is in flight) with only its hit records changed, so the extra bit
written is the one stored. Mutant 21 is the same case for bit 48, so by
reading it does not even change what bank 1 holds, which is more than
section 3.3 claimed.

8.5 Slice Mutant 2 by Induction
-------------------------------

Mutant 2 changes only the read enable of bank 7, which is then high in
every cycle. The read address and every write pin are the same as the
RTL's, so both copies of the bank hold the same words, and in the cycle
after one in which the RTL reads bank 7 both macros return the same
word. A lane takes read data from the crossbar only into its read-data
register, in a cycle in which its R stage is valid and takes the word
from the bank (``r_valid`` and ``r_from_bank``). The copy
``read_taken_shadow`` claims for every lane that the bank its R stage
names had its read enable high in the cycle before, with the macros cut
out so that their read data is free, and with the design's own checks
removed, since they assume inputs that keep the protocol. SymbiYosys
proved the four claims by k-induction at depth 8 in 4 s. The control
``read_taken_shadow_early``, which claims the same against the enables
of the same cycle, fails in the base case at step 5. With the claims, no
lane ever takes a word that the extra reads changed, so mutant 2 is
equivalent, which the sign-off command's rule for reads that no output
uses also covers.

8.6 Results
-----------

The following table gives each survivor before and after. Before gives
the top and slice runs of section 7.4, and after the top run on commit
b68cac9 (section 8.7) and the methods of this section.

======= ======= ============ ============ ==========================================
Level   Number  Before       After        Answer
======= ======= ============ ============ ==========================================
Top     104     survived     caught       ``marker_pace``, 10 cycles on lane 1 in
                                          slice 3
Top     23      survived     survived     Proved equivalent, section 8.3
Slice   2       survived     not rerun    Proved equivalent, section 8.5
Slice   21      survived     not rerun    No difference in 4,000,000 cycles;
                                          undecided
Slice   27      survived     not rerun    No difference in 4,000,000 cycles;
                                          undecided
======= ======= ============ ============ ==========================================

The following table gives the scores of the top's mutants check. The
draw is the same in all three runs, because the RTL did not change.

============ ======================== ======================== ========================
Draw         Commit 1d72604           Commit 8a617a7           Commit b68cac9
============ ======================== ======================== ========================
All modules  28 of 30                 28 of 30                 28 of 30
Control      18 of 20 (3 equivalent)  18 of 20 (3 equivalent)  19 of 20 (3 equivalent)
============ ======================== ======================== ========================

The following table gives the induction proofs (``make
mutant-induction``, 16 s in all).

============================ ======== ================================== =====
Proof                        Expected Result                             Time
============================ ======== ================================== =====
``former_token_shadow``      pass     proved by k-induction              3 s
``former_token_shadow_lost`` fail     fails in the base case, step 3     2 s
``read_taken_shadow``        pass     proved by k-induction              4 s
``read_taken_shadow_early``  fail     fails in the base case, step 5     4 s
============================ ======== ================================== =====

8.7 Runs
--------

The figures of this section come from the following commands on commit
ac4c066 (the testbench of 7c182b6), the bench runs in the four-state
simulator:

.. code-block:: text

   make bench
   make mutant-bench MUTANT=issue_bank_taken_head1 BENCH_RUNS=test=marker_pace
   make mutant-bench MUTANT=issue_bank_taken BENCH_RUNS=test=marker_pace
   make bench BENCH_RUNS=test=plot_lead
   make mutant-bench MUTANT=issue_bank_taken_head1 BENCH_RUNS=test=plot_lead
   make mutant-bench MUTANT=issue_bank_taken BENCH_RUNS=test=plot_lead
   make mutant-bench MUTANT=issue_bank_taken BENCH_RUNS=test=sweep_pace
   make mutant-induction
   make mutant-lockstep MUTANT=NAME

``make bench`` passed 12 of 12 runs in 19.4 s. The run with
``marker_pace`` took 3.5 s against 2.3 s without it, and in the sign-off
command's build 2.6 s against 1.7 s. The mutated copy with lane 1's
compare fails as follows:

.. code-block:: text

   +test=marker_pace                                                      FAIL   2.70 s
     slice 3, lane 1: stream taken in 66 cycles behind blanked columns, 76 behind swept columns
   MISMATCH 40675.8 ns [marker_pace] sweep of slice 3 held back its markers by 10 cycles beside a stream on lane 1

The sign-off command's bench check passed at both levels on the same
tree, and its mutants check of the top now catches mutant 104:

.. code-block:: text

   signoff run signoff/pmap.toml --only bench -j 2 --out /var/cache/pmap/mutants3/bench_top
   PASS  bench        16 of 16 items passed, 145 s
   signoff run signoff/pmap_slice.toml --only bench -j 2 --out /var/cache/pmap/mutants3/bench_slice
   PASS  bench        15 of 15 items passed, 148 s
   signoff run signoff/pmap.toml --only mutants -j 4 --out /var/cache/pmap/mutants3/so_top2
   PASS  mutants      2 of 2 items passed, 943 s
   all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control: 95 % (at least 70), 19 of 20 caught (3 others proved equivalent)
   104,control,caught,"test=blank_sector,m_of_n,forward_window,maint_starve,marker_pace"
   MISMATCH 203523.5 ns [marker_pace] sweep of slice 3 held back its markers by 10 cycles beside a stream on lane 1

Its survivors are top 21, 23 and 109. The same check on commit 8a617a7,
with the first version of ``marker_pace``, had passed with mutant 104 a
survivor (``--out /var/cache/pmap/mutants3/so_top``, 1010 s, control 18
of 20). ``marker_pace`` takes 94 us of simulated time (23 us in its
first version), and in the sign-off command's bench check all runs
together took 11.2 s of simulation at the top and 12.3 s at the slice.
The slice's mutants check was not rerun.

8.8 Open
--------

Slice mutants 21 and 27 stay open. By reading, the cluster flag (bit 0
of a record) flows only into the cluster flags of later words: a
detection copies it, and the sweep and its beat compute it from the
declared flags. Mutant 21 makes bank 1 write record 3's flag on every
write, with the value it already holds (section 8.4), and mutant 27
clears the flag that lane 0 copies. Neither the earlier proofs nor the
lockstep runs decided them, and the lockstep bench can only show a
difference. ``marker_pace`` judges timing, not content: mutant 104
changes no plot or register, and the test rests on the cycles that the
issue stage and the marker take, so a change of that pipeline that the
specification allows can move its figures. ``plot_lead`` is kept outside
the runs, because it catches nothing that the runs do not.
