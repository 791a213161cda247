.. ==========================================================================
.. README.rst  CLEAR_DONE interrupt patches of release 1.2
.. ==========================================================================

==========================
CLEAR_DONE Interrupt Patch
==========================

These patches and ``clear_done.mk`` made release 1.2, a metal-only change
of the routed release 1.1 top. They run at commit f509933, whose Makefile
includes ``clear_done.mk``. From release 1.3 the RTL, bench and model in
``rtl/``, ``tb/`` carry the change, so the patches no longer apply there
and the Makefile leaves them out of the build and CI.

1. Testbench patch
==================

``tb.patch`` and ``model.patch`` apply with ``patch -p1`` to a copy of the
repository, beside ``rtl.patch`` and in any order. The release 1.1 bench in
``tb/`` is left as it is and still passes on the release 1.1 RTL.

1.1 Model
---------

The reference model gains a model of ``IRQ_STATUS``, ``IRQ_ENABLE`` and
``irq``, stepped at every fabric edge from the transfers seen on the bus.
The bench checks ``irq`` in every fabric cycle and every read of
``IRQ_STATUS`` and ``IRQ_ENABLE`` against it. ``irq`` is expected one cycle
after the bits. If ``STATUS`` last reads CLEAR_BUSY = 1 in cycle t, the
model sets ``CLEAR_DONE`` from cycle t + 2, so a W1C write whose data phase
is in cycle t + 1 leaves the bit set.

The bench sees ``CLEAR_BUSY`` only in ``STATUS`` reads. While a clear is in
flight and ``STATUS`` is not read in every cycle, ``CLEAR_DONE`` is unknown
to the model and ``irq`` is not checked. The window closes at the fall seen
in back-to-back reads, or 30 fabric cycles after ``det_ready`` rises at the
end of the clear. One status transfer is 20 fabric cycles plus 10 core
cycles, which is 24 fabric cycles at the nominal clocks, so the window
leaves a margin of six cycles.

The resets move the window as the Interface, section 7.5, describes. A
clear that ends while the fabric is in reset is given its window from the
fabric release, and its fall is then required. A clear that had ended
before a fabric reset, with its fall still in transit, may or may not show
a fall after the release. A core reset in that transit time can give two
falls, and the window stays open after the first of them for the map
clear's own. ``PLOT_OVERFLOW`` is unknown from an overflow in the model
until ``OVERFLOW_COUNT`` reads the model count. The other tests keep their
checks, with ``IRQ_ENABLE`` now two bits wide and ``CLEAR_DONE`` left to the
model where the reset clear of each test sets it.

1.2 Test ``clear_done``
-----------------------

The test is added to the run
``test=registers,map_clear,fabric_first_write,clear_drain``, so the bench
keeps its twelve runs. It covers the Interface, sections 1, 3.2, 7.2, 7.4,
7.5 and 9, as follows.

* Five passes start both resets at the same phase of the two clocks and
  read ``IRQ_STATUS`` once the map clear of the resets is over, which must
  show ``CLEAR_DONE`` set as after power-up. Each pass then clears the bit,
  writes ``COMMAND.CLEAR`` and reads ``STATUS`` in every following cycle.
  The first pass records the fabric cycle of the fall. Because the design
  steps the same way from the same phase, the other passes put a transfer
  in exactly that cycle and replay the recorded ``CLEAR_BUSY`` to the model
  for the cycles they do not read. A read that differs from the recording
  fails. The passes check the bit with the enable clear, ``IRQ_STATUS`` in
  cycles t + 1 (0) and t + 2 (1), and W1C in cycles t (set), t + 1 (set)
  and t + 2 (clear).
* Both bits with an overflow beside a commanded clear, W1C of one bit
  leaving the other, ``IRQ_ENABLE`` reading back 3 after writing all ones,
  ``irq`` from each bit alone, and the register set unchanged afterwards.
* A core reset alone in the middle of a commanded clear gives one fall of
  ``CLEAR_BUSY`` and one setting of ``CLEAR_DONE``.
* A core reset alone with both bits set. The first fabric cycle after the
  release reads them unchanged and clears ``CLEAR_DONE``, and the end of the
  map clear sets it again.
* A fabric reset alone in the middle of a commanded clear, both resets in
  the middle of a commanded clear, and a fabric reset in the middle of the
  map clear of a core reset. Each reads ``STATUS`` and ``IRQ_STATUS`` from
  the first cycle after the release and then expects one fall and
  ``CLEAR_DONE`` set.
* A fabric reset asserted after ``det_ready`` has fallen for a commanded
  clear and held 120 fabric cycles, so that the clear ends in the reset. The
  same with both resets, the core released after 16 core cycles and the
  fabric after 200 fabric cycles, well after the map clear. ``STATUS`` is
  read from the first cycle after the release. ``CLEAR_BUSY`` may rise once
  and must fall once, and it must not read 1 from later than fabric edge 24
  after the release (one status transfer, rounded up). ``CLEAR_DONE`` is
  then set and ``irq`` rises.
* ``COMMAND.CLEAR`` written twice back to back, and written again 20 cycles
  into a running clear. ``CLEAR_BUSY`` reads 1 on both sides of the second
  write and falls once. After that fall ``CLEAR_DONE`` is cleared and must
  stay clear, so it was set once.
* A core reset 2 and 40 core cycles after ``det_ready`` rises at the end of
  a commanded clear, both within one status transfer. One or two falls are
  accepted, with a rise between two, and ``CLEAR_DONE`` ends set.
* The software probe of the release with ``IRQ_ENABLE`` at 1 and at 0 and
  ``CLEAR_DONE`` set, and with ``IRQ_ENABLE`` at 1 and ``CLEAR_DONE`` clear.
  The read-back shows bit 1 set. Afterwards ``IRQ_ENABLE`` reads the first
  value, ``IRQ_STATUS`` reads 0, and ``irq`` stays low for 20 cycles. With
  ``CLEAR_DONE`` clear, ``irq`` stays low inside the sequence too.

1.3 Runs
--------

The runs below were made in the simulator with 4 threads on a copy with all
three patches, except the last, which is the release 1.1 bench on the
release 1.1 RTL. Times are wall-clock seconds of one simulator call. The
compiled model was cached for the runs on the patched copy. The fault
copies and the release 1.1 copy compiled in their own call.

================================================================== ====== ==========
Run                                                                Result Time (s)
================================================================== ====== ==========
``registers,map_clear,fabric_first_write,clear_drain,clear_done``  PASS   1.28
``reset_core,reset_fabric,reset_both,reset_idle,reset_in_traffic`` PASS   0.66
``random``, seed 1                                                 PASS   2.35
The other nine runs of the bench                                   PASS   0.70 to 3.58
The same folded run in Verilator                                   PASS   3.69
The same run without ``clear_done``, release 1.1 bench and RTL     PASS   1.35
================================================================== ====== ==========

The Verilator binary was built with the bench's own rule in 181 s on 4
jobs. In both simulators the clear that ended in a fabric reset read
``CLEAR_BUSY`` as 1 last at fabric edge 9 after the release. The core reset
2 core cycles after a clear's end gave one fall and the one 40 core cycles
after gave two.

1.4 Finding of the Interface text
---------------------------------

The first version of the test followed the Interface text of release 1.2
as first issued. Its section 7.5 said that ``CLEAR_BUSY`` reads 0 in the
first cycle after a fabric release and that ``CLEAR_DONE`` stays 0 when the
clear ended while the fabric was in reset. Section 9 said the same. The
folded run failed on that case alone. ``det_ready`` rose about 76 fabric
cycles before the release. ``STATUS`` then read ``CLEAR_BUSY`` as 1 in the
5th to 10th fabric cycles after the release and 0 from the 11th,
``IRQ_STATUS`` read 0x2 and ``irq`` rose. The bench reported it as follows.

.. code-block:: text

   MISMATCH 27024.4 ns [clear_done] STATUS.CLEAR_BUSY read 1 out of turn in fabric cycle 10809
   MISMATCH 27124.6 ns [clear_done] STATUS.CLEAR_BUSY read 1 in 6 of 40 reads after a clear ended in a fabric reset
   MISMATCH 27124.6 ns [clear_done] IRQ_STATUS after a clear ended in a fabric reset: 0x00c read 0x00000002, expected 0x00000000
   MISMATCH 27131.9 ns [clear_done] irq 1 after a clear ended in a fabric reset

``rtl.patch`` was not changed. The Interface text was corrected instead.
Section 7.5 now says that the first status word after a fabric release is
the one the core latched at the assertion, so ``CLEAR_BUSY`` can read 1 for
up to one status transfer time after the release and ``CLEAR_DONE`` is set
when it falls. Section 9 now gives ``CLEAR_DONE`` set shortly after the
release where the clear ended during the reset. The check now follows the corrected
text. The miss stands as a finding against the first text, not against the
design. The first-cycle ``STATUS`` checks after a fabric release were
dropped with the sentence that backed them.

1.5 Faults
----------

Each patch in ``faults/`` applies after ``rtl.patch`` and breaks one rule.
The following table gives the folded run on each.

======================= ================================ ====== ========== ==================================
Patch                   Fault                            Result Time (s)   First report
======================= ================================ ====== ========== ==================================
``w1c_wins.patch``      W1C wins over a fall in the same FAIL   1.94       ``irq`` low against the model,
                        cycle                                              then ``IRQ_STATUS`` 0x0 after W1C
                                                                           in cycle t + 1 (4 reports)
``irq_bit0_only.patch`` ``irq`` leaves out CLEAR_DONE    FAIL   2.05       ``irq`` low against the model from
                                                                           the registers test on (35 reports)
======================= ================================ ====== ========== ==================================

1.6 Not tested
--------------

* The four-state runs from a random start state were not run.
* The bit 1 read-back of release 1.1 in the software probe is not run,
  because the test runs only on the release 1.2 RTL.
* The scan rule of the Interface, section 8, for the three new registers is
  outside the bench.
* A fabric reset asserted between the end of a clear and the arrival of its
  fall is not tested. The model accepts a fall after the release or none.
* The bench list in ``design.json`` still names the folded run without
  ``clear_done``.

1.7 Open points of the Interface text
-------------------------------------

* After a fabric release ``STATUS`` first reads the reset value
  ``CLEAR_BUSY`` = 0 and only then the word latched at the assertion, so
  ``CLEAR_BUSY`` rises after the release. The text does not say that the
  reset value may show first. The bench accepts one rise.
* With both resets and the fabric held past the map clear, ``det_ready``
  was still low at the fabric release, because it also waits for the first
  configuration transfer. The end of the map clear can therefore not be
  seen at the ports, and the case relies on the 160 core cycle bound of
  section 3.2.
* Section 7.5 says that the map clear after power-up "normally" sets
  ``CLEAR_DONE``, without naming the exception. The bench expects it set
  after every release of both resets together.
