.. ==========================================================================
.. latency.rst  Detection to record latency on RTL and netlists
.. ==========================================================================

===========================
Detection to Record Latency
===========================

1. Method
=========

A detection accepted at the west edge must reach its record within 12 core
cycles when nothing contends. The Block Specification states 11 cycles by
design (section 13). The testbench ``tests/latency/latency_tb.sv`` measures
it on the whole top with all eight slices.

The bench drives the detection lanes at the falling edge of the core clock.
A detection is taken as accepted at the next rising edge when
``det_valid`` and ``det_ready`` of its lane are both high. A probe on the
write port of each of the 128 ``fakeregfile_128x64`` instances samples
``wen_in``, ``waddr_in``, ``wdata_in`` and ``wmask_in`` at the falling edge,
and counts a write only if the macro's own ``wclk`` then rises, because the
slice clock may be stopped at its root gate. The probes reach the macros by
their instance names, which ``tests/latency/probes.py`` takes from the RTL
hierarchy or finds in the netlists of both levels. It fails unless it finds
exactly eight slices numbered 0 to 7 and sixteen banks numbered 0 to 15.

Each accepted detection is pending on its record, named by slice, bank
``{a[0], r[4:2]}``, address ``a[7:1]`` and record ``r[1:0]``. A write whose
mask covers that record ends it. Within a phase no record is visited twice,
so a write can only belong to the detections pending on its record. The
count follows the edge numbers of the latency table: the edge that takes
the detection into the port register is edge 1, and the latency is the
number of the edge at which the bank captures the write. The design's 11
cycles are therefore edge 11.

The run has four phases, each followed by 48 idle cycles. A detection still
pending after them counts as never written. The following table gives the
phases.

=========== ========== ========================================================
Phase       Detections Traffic
=========== ========== ========================================================
spread      8,192      2,048 cycles, each lane to a different slice every
                       cycle, scattered cells, every slice and lane used
burst       8,192      2,048 cycles, all four lanes into one slice and four
                       different banks, 256 cycles in each of the 8 slices
burst_word  8,192      2,048 cycles, all four lanes into the four records of
                       one word, which issue merges, 256 cycles in each slice
sparse      64         One detection every 40 cycles, so that its slice's
                       clock is stopped when it arrives
=========== ========== ========================================================

A run fails if any phase's worst exceeds 12 cycles, if a phase matches no
detection, if any detection is never written, or if a write enable,
address, mask, written record or ``det_ready`` is unknown once the
detections start. A written record must also hold a score above zero.

The netlist runs use the kit's cell models (RVT, with LVT and SLVT copies
made by renaming), the register file model and the clock gate model in
``models/``, without cell timing and from unknown registers. The kit's
sequential cell file also defines ``ICGx1_ASAP7_75t_R``, and the project's
model is read last and replaces it, as the simulator warns. The root gates
(``ICGx4_ASAP7_75t_R``) run on the kit's model.

2. Results
==========

The runs used the test at commit faa74ef and the netlists of the build of
commit c0e9482 (RTL frozen at 8ae805d), given through
``LATENCY_TOP_NETLIST``, ``LATENCY_SLICE_NETLIST``,
``LATENCY_SYNTH_TOP_NETLIST`` and ``LATENCY_SYNTH_SLICE_NETLIST``. The
Makefile does not include ``tools/latency.mk`` at that commit, so it was
given on the command line:

.. code-block:: text

   make -f Makefile -f tools/latency.mk latency LATENCY_TOP_NETLIST=.../pmap/final.v ...

The following table gives the worst latency and its distribution for each
view. Every detection of every phase was written, none waited for
``det_ready``, and no write went to a record without a pending detection.

=========== ========== ============ ============ ============
Phase       Detections RTL          Synthesized  Routed
=========== ========== ============ ============ ============
spread      8,192      11 (all 11)  11 (all 11)  11 (all 11)
burst       8,192      11 (all 11)  11 (all 11)  11 (all 11)
burst_word  8,192      11 (all 11)  11 (all 11)  11 (all 11)
sparse      64         11 (all 11)  11 (all 11)  11 (all 11)
=========== ========== ============ ============ ============

The measured latency equals the specification's 11 cycles in every view,
one cycle inside the requirement. In the sparse phase all 64 detections
found their slice's clock stopped when they were accepted, so the
look-ahead of the root gates costs no cycle. The routed run printed:

.. code-block:: text

   LATENCY spread     accepted  8192 matched  8192 unmatched     0 best  11 worst  11 stall cycles 0 clock stopped 16
   LATENCY spread     cycles:count 11:8192
   LATENCY burst      accepted  8192 matched  8192 unmatched     0 best  11 worst  11 stall cycles 0 clock stopped 128
   LATENCY burst_word accepted  8192 matched  8192 unmatched     0 best  11 worst  11 stall cycles 0 clock stopped 128
   LATENCY sparse     accepted    64 matched    64 unmatched     0 best  11 worst  11 stall cycles 0 clock stopped 64
   LATENCY stray writes 0, unknown samples 0, zero scores 0
   latency build/latency/netlist: PASS, exit 0 (expected PASS), 8 s

3. Faulty Inputs
================

``tests/latency/add_stage.py`` copies the RTL into the build folder and
adds spine stages to the report path, registers of the slice valids and
the report bus between the first and second outbound stages of
``pmap_link_pipe``. It fails unless each edit applies exactly once. The
following table gives the runs on these copies.

=============== ========================== ===== ================= =======
Target          Copy                       Worst Distribution      Verdict
=============== ========================== ===== ================= =======
latency-stage   One extra stage            12    all 24,640 at 12  PASS
latency-fault   Two extra stages           13    all 24,640 at 13  FAIL
=============== ========================== ===== ================= =======

One added stage takes the reserve cycle and still meets the requirement,
so the faulty copy has two. Its run failed on all four phases, as the
target requires:

.. code-block:: text

   ERROR: tests/latency/latency_tb.sv:469: spread    : worst 13 cycles exceeds 12
   ERROR: tests/latency/latency_tb.sv:469: burst     : worst 13 cycles exceeds 12
   ERROR: tests/latency/latency_tb.sv:469: burst_word: worst 13 cycles exceeds 12
   ERROR: tests/latency/latency_tb.sv:469: sparse    : worst 13 cycles exceeds 12
   LATENCY FAIL

Two more faulty inputs were run by hand. In a copy of the RTL probe file
with every probe's slice number turned by one, the burst, burst_word and
sparse phases matched no detection, the spread phase matched some to
writes of a neighbouring slice at 284 to 286 cycles, 18,431 detections
were never written and the run failed. The probe script stopped with an
error when given the slice netlist as the top, the top netlist as the
slice, or a missing file.

4. Run Times
============

The following table gives the time of each run with four threads,
including the compile.

=============== ============ ========== ===========
Target          Core cycles  Wall time  Peak memory
=============== ============ ========== ===========
latency-rtl     about 9,000  0.9 s      0.43 GB
latency-synth   about 9,000  8.1 s      0.87 GB
latency-netlist about 9,000  7.9 s      0.86 GB
=============== ============ ========== ===========

5. Not Checked
==============

* The netlists run without cell or wire delays. The cycle count is a
  property of the registers on the path, and the timing of each path is
  signed off separately.
* Latency under contention is not measured. Credit stalls, bank conflicts
  between detections, sweeps and map clears can delay a detection beyond
  12 cycles, and the requirement does not bound them. No marker was sent,
  so no sweep ran.
* Only the reset configuration was used, with all Doppler and beam masks
  set.
* The faulty copies change the spine alone. No copy with an extra stage
  inside the slice or a netlist fault was run.
* The test runs in the four-state simulator only, not in Verilator.
* The strip revision was not run.
