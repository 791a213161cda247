.. ==========================================================================
.. README.rst  CLEAR_DONE interrupt patches of release 1.2
.. ==========================================================================

==========================
CLEAR_DONE Interrupt Patch
==========================

1. Testbench patch
==================

``tb.patch`` and ``model.patch`` apply with ``patch -p1`` to a copy of the
repository, beside ``rtl.patch``. The release 1.1 bench in ``tb/`` is left
as it is and still passes on the release 1.1 RTL.

1.1 Model
---------

The reference model gains a model of ``IRQ_STATUS``, ``IRQ_ENABLE`` and
``irq``, stepped at every fabric edge from the transfers seen on the bus.
The bench checks ``irq`` in every fabric cycle and every read of
``IRQ_STATUS`` and ``IRQ_ENABLE`` against it. ``irq`` is expected one cycle
after the bits, and a fall of ``STATUS.CLEAR_BUSY`` sets ``CLEAR_DONE`` for
the cycle after the first cycle in which ``STATUS`` reads 0, so that a W1C
write whose data phase is that cycle leaves the bit set.

The bench sees ``CLEAR_BUSY`` only in ``STATUS`` reads. While a clear is in
flight and ``STATUS`` is not read in every cycle, ``CLEAR_DONE`` is unknown
to the model and ``irq`` is not checked. The window closes at the fall seen
in back-to-back reads, or 30 fabric cycles after ``det_ready`` rises at the
end of the clear, which covers one status transfer of the Interface,
section 7.4. ``PLOT_OVERFLOW`` is unknown from an overflow in the model
until ``OVERFLOW_COUNT`` reads the model count. The other tests keep their
checks, with ``IRQ_ENABLE`` now two bits wide and ``CLEAR_DONE`` left to the
model where the reset clear of each test sets it.

1.2 Test ``clear_done``
-----------------------

The test is added to the run
``test=registers,map_clear,fabric_first_write,clear_drain``, so the bench
keeps its twelve runs. It covers the Interface, sections 3.2, 7.2, 7.4, 7.5
and 9, as follows.

* Five passes start both resets at the same phase of the two clocks, clear
  the reset's ``CLEAR_DONE``, write ``COMMAND.CLEAR`` and read ``STATUS`` in
  every following cycle. The first pass records the fabric cycle of the
  fall. Because the design steps the same way from the same phase, the
  other passes put a transfer in exactly that cycle and replay the
  recorded ``CLEAR_BUSY`` to the model for the cycles they do not read. A
  read that differs from the recording fails. The passes check the bit
  with the enable clear, ``IRQ_STATUS`` in the cycle of the fall (0) and in
  the next (1), W1C in the cycle of the fall (set), one cycle earlier (set)
  and one cycle later (clear).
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
  map clear of a core reset. Each reads ``STATUS`` and ``IRQ_STATUS`` in the
  first cycle after the release and then expects one fall and ``CLEAR_DONE``
  set.
* A fabric reset held over the end of a commanded clear, after which
  ``CLEAR_BUSY`` and ``CLEAR_DONE`` must stay 0.

1.3 Runs
--------

The runs below were made in the simulator with 4 threads on a copy with all
three patches, except the last, which is the release 1.1 bench on the
release 1.1 RTL. Times are wall-clock seconds of one simulator call with the
compiled model cached.

================================================================== ====== ==========
Run                                                                Result Time (s)
================================================================== ====== ==========
``registers,map_clear,fabric_first_write,clear_drain,clear_done``  FAIL   1.55
``reset_core,reset_fabric,reset_both,reset_idle,reset_in_traffic`` PASS   0.75
``random``, seed 1                                                 PASS   2.01
The other nine runs of the bench                                   PASS   0.9 to 3.3
The same run without ``clear_done``, release 1.1 bench and RTL     PASS   0.87
================================================================== ====== ==========

The folded run fails in one case only, the fabric reset held over the end
of a commanded clear. The Interface, section 7.5, says that ``CLEAR_DONE``
stays 0 when the clear ended while the fabric was in reset. In the run,
``det_ready`` rose about 76 fabric cycles before the release. ``STATUS``
then read ``CLEAR_BUSY`` as 1 in the 5th to 10th fabric cycles after the
release and 0 from the 11th, ``IRQ_STATUS`` read 0x2 and ``irq`` rose. The
bench reports it as follows.

.. code-block:: text

   MISMATCH 27024.4 ns [clear_done] STATUS.CLEAR_BUSY read 1 out of turn in fabric cycle 10809
   MISMATCH 27124.6 ns [clear_done] STATUS.CLEAR_BUSY read 1 in 6 of 40 reads after a clear ended in a fabric reset
   MISMATCH 27124.6 ns [clear_done] IRQ_STATUS after a clear ended in a fabric reset: 0x00c read 0x00000002, expected 0x00000000
   MISMATCH 27131.9 ns [clear_done] irq 1 after a clear ended in a fabric reset

The test is kept as written, and the run stays a listed miss until the RTL
or the Interface text changes.

The bench with the patches was also built in Verilator (170 s on 4
threads). The folded run fails there with the same four lines (2.6 s), and
the reset run (1.2 s) and the random run of seed 1 (9.7 s) pass. The
recorded pass found the fall one transfer earlier than in the simulator,
because the reset phases differ, and the replayed passes agreed with it.

1.4 Faults
----------

Each patch in ``faults/`` applies after ``rtl.patch`` and breaks one rule.
The following table gives the folded run on each.

======================= ================================ ==================================
Patch                   Fault                            Result
======================= ================================ ==================================
``w1c_wins.patch``      W1C wins over a fall in the same FAIL, IRQ_STATUS reads 0x0 after
                        cycle                            W1C in the cycle of the fall
``irq_bit0_only.patch`` ``irq`` leaves out CLEAR_DONE    FAIL, ``irq`` low against the
                                                         model from the registers test on
======================= ================================ ==================================

Both runs also show the miss of section 1.3.

1.5 Not tested
--------------

* The four-state runs from a random start state were not run.
* A clear that ends within one status transfer of a fabric release is not
  tested, because the Interface does not say which side of the release
  such an end falls on.
* ``COMMAND.CLEAR`` written while a clear runs is not tested.
* The bench list in ``design.json`` still names the folded run without
  ``clear_done``.
