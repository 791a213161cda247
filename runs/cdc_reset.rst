.. ==========================================================================
.. cdc_reset.rst  Handshake words under reset
.. ==========================================================================

===========================
Handshake Words Under Reset
===========================

1. Question
===========

The configuration word crosses from the fabric clock to the core clock,
and the status word (overflow count and CLEAR_BUSY) from the core clock to
the fabric clock, each by a four-phase handshake in the clock-crossing
unit (Block Specification, section 10.3; Interface, section 7.4). The sender
loads its held word in the cycle its request rises and keeps it until the
acknowledge has come back; the receiver takes the word two of its own
cycles after the request arrives. The project's SDC bounds every crossing
path to one core period on the assumption that the held word has settled
a full core cycle before the synchronized request can take it.

Design review finding CD-11 found by reasoning that a reset of the sender
breaks that assumption: the reset drops the request at once, and while the
acknowledge synchronizer still reads 0 the sender loads its held word
again in every cycle of the reset, while the receiver can still answer the
request that was in flight before the reset. Until this run the finding
was not simulated.

2. Bench
========

``tests/cdc_reset_tb.sv`` drives the clock-crossing unit alone, with the
core clock at 833 ps and the fabric clock at 2,500 ps, so that the phase
between them moves by 1 ps each fabric cycle. The senders' words change
in every cycle of their own clock (a count), and in reset they take the
value that the design's registers take in reset (count zero, CLEAR_BUSY 1,
the reset configuration). Each trial waits for a request to rise, waits 0
to 5 sender cycles, and resets the sender for 1 to 4 of its cycles.

The check: at every take by the receiver, the held word must still be the
one loaded when the request rose. A take of a word that has been loaded
again since then is counted, with the time from that load to the take.

``make cdc-reset`` runs six cases (``tools/cdc.mk``): each side without
resets (the controls, which must pass), each side with the bench itself
loading the held word again once a trial without a reset (the faults,
which must fail), the configuration word under 2,000 fabric resets and
the status word under 500 core resets.

3. Results
==========

``make cdc-reset`` at commit 70dc6a0, seed 1:

================== ====== ====== ======================= ======== ==========
Case               Trials Takes  Takes of a word loaded  Shortest Verdict
                                 again
================== ====== ====== ======================= ======== ==========
Status, control    200    645    0                       --       PASS
Status, fault      200    663    200                     18 ps    FAIL, as
                                                                  expected
Config, control    200    706    0                       --       PASS
Config, fault      200    762    30                      1,667 ps FAIL, as
                                                                  expected
Config, 2,000      2,000  8,355  0                       --       PASS
fabric resets
Status, 500 core   500    3,009  166                     1 ps     FAIL
resets
================== ====== ====== ======================= ======== ==========

The same bench with ``+seed=2`` and ``+seed=3`` (run by hand from the same
files) gave 163 of 3,023 and 163 of 2,877 takes of a reloaded status word
(shortest 4 ps and 7 ps), and 0 of 8,416 and 8,397 for the configuration
word.

The configuration fault is caught in 30 of 200 trials only because the
core takes the word within about one fabric cycle of the request, so a
reload placed one or more fabric cycles after the rise comes after the
take; that is also why 2,000 fabric resets gave no reloaded take: the
fabric's reset reloads the word at its next fabric edge, by which time
the core has normally taken it. A window remains at the phase where the
core's take falls at that same edge; the 1 ps steps of the bench did not
hit it.

4. Reading
==========

CD-11 stands, and it is now simulated: about one core reset in three
reloads the held status word while the fabric is taking it, as late as
1 ps before the fabric's edge. In silicon such a take can capture a word
whose bits come partly from the old count and partly from zero. If that
count is not zero and differs from the one before, the fabric sets
``IRQ_STATUS.PLOT_OVERFLOW`` although no plot was lost. CLEAR_BUSY is one
bit, so it reads either its old value or 1; a false fall, and so a false
CLEAR_DONE, needs a 1 followed by a 0, which the words after the reset
(CLEAR_BUSY 1 during the map clear) do not give.

The fix is a change of the handshake's RTL (for example: hold the held
word in reset, or let the receiver drop a request that arrives while the
sender is in reset), which a metal-only change of the routed release 1.1
top cannot make. No fix is made in release 1.2. The Interface gives the
effect and what software does about it (section 7.5), and the Integration
Notes list it.

5. Not Done
===========

* The bench checks the RTL of the unit alone, in zero-delay simulation: it
  shows that the held word changes inside the receiver's capture window,
  not which word a real capture flop would take. No netlist with delays
  and no metastability model was run.
* Resets were drawn 0 to 5 sender cycles after a request rose; a reset at
  other points of the handshake was not sampled.
* ``make cdc-reset`` fails on the status case and is not part of CI or of
  ``make signoff``.

6. Candidate Mend
=================

6.1 Change
----------

``eco/cdc_reset/rtl.patch`` gives each sender of the clock-crossing unit a
hold-off counter. A reset of the sender's domain loads it, and no handshake
starts, so no held word is loaded, until it has counted down after the
release: 4 fabric cycles for the configuration and 10 core cycles for the
status. That covers the time in which the receiver can still take a
request dropped by the reset and its acknowledge can come back (3.7 fabric
cycles and 9.0 core cycles at the specification's clocks, derived in
Candidate Mend of the Handshake Words, section 2). The mend costs 7
registers and delays only the first handshake after a sender reset. It
adds no timing exception. The RTL in ``rtl/`` is unchanged, and
``make cdc-reset-mend`` applies the patch to a copy in the build folder.

6.2 Results
-----------

``make cdc-reset-mend`` at commit f9b8c8e gave the following, with the
bench's seeds 2 and 3 and two heavier runs added by hand with the same file
list. Times are wall-clock seconds of one simulator call in one thread.

========================= ====== ====== ============== ======== ========
Case                      Trials Takes  Takes of a     Verdict  Time (s)
                                        word loaded
                                        again
                                        (shortest)
========================= ====== ====== ============== ======== ========
Status, control           200    644    0              PASS     0.05
Status, fault             200    662    200 (16 ps)    FAIL, as 0.05
                                                       expected
Config, control           200    705    0              PASS     0.05
Config, fault             200    761    30 (1,669 ps)  FAIL, as 0.05
                                                       expected
Config, 2,000 fabric      2,000  6,788  0              PASS     0.14
resets
Status, 500 core resets   500    1,706  0              PASS     0.06
Config, 2,000, seed 2     2,000  6,784  0              PASS     0.09
Status, 500, seed 2       500    1,709  0              PASS     0.05
Config, 2,000, seed 3     2,000  6,753  0              PASS     0.11
Status, 500, seed 3       500    1,709  0              PASS     0.07
Status, 5,000 core resets 5,000  16,905 0              PASS     0.29
Config, 20,000 fabric     20,000 67,486 0              PASS     0.50
resets
========================= ====== ====== ============== ======== ========

At the same commit ``make cdc-reset`` on the unpatched unit still fails
the status case with 166 of 3,009 takes (shortest 1 ps), and by hand 5,000
core resets gave 1,628 of 28,584 (shortest 0 ps).

.. code-block:: text

   CDC-RESET side status resets 500 fault 0 seed 1: 500 trials, 1706 takes, 0 of a word loaded again, shortest --
   handshake under reset status_reset: PASS (expected PASS)

With resets, the patched unit makes fewer takes than the unpatched one
(1,706 against 3,009 in 500 core resets), at one take per 14.8 ns, which
is the rate of the control (15.0 ns). The unpatched unit made 3,220
request rises in that run, one per 7.3 ns, because after a short reset it
closes handshakes on the acknowledge of the request the reset dropped.

6.3 Further Checks by Hand
--------------------------

The following were run by hand with copies in the build folder, and none is
part of a make target.

* A variant that only stops loading the word while the sender is in
  reset, without the hold-off, still failed the status case with 88 of
  3,009 takes (each at least 5.0 ns after the load), and the probe below
  found 2,024 takes less than one core period after a load. Holding the
  word through the reset is therefore not enough.
* A copy of the bench that draws the reset 0 to 24 sender cycles after the
  request's rise (instead of 0 to 5) and 1 to 20 cycles long (instead of 1
  to 4) passed on the patched unit with 5,000 resets on each side (18,326
  and 24,955 takes, 0 loaded again). The unpatched unit failed the status
  side (1,812 of 21,615) and passed the configuration side.
* A probe module beside the bench recorded, at every take, the time since
  the held word last changed, and whether a request had risen since the
  previous take. On the patched unit, in every run of the table above
  apart from the faults, and in the wider copy, the shortest such time equals the control's (5,000 ps for
  status, 1,666 ps for configuration), and every take follows its own rise.
  On the unpatched unit, 2,145 of the 3,009 status takes in 500 core resets
  came less than one core period after a load. The bench's check misses
  most of these, because it compares the word with the one loaded at the
  latest rise. After a single reset of 1 to 4 core cycles the unpatched
  status handshake can stay one phase behind until the next reset: in two
  of five seeds about 10,000 takes over 50 us each came less than one core
  period after the load, and the bench passed both runs. With resets of 16
  to 20 core cycles (the specification's least length and above), six runs
  of 1 to 20 resets each followed by 50 us without a reset did not show
  that state.
* The twelve runs of the top-level testbench passed on a copy of the RTL
  with the patch, in 16.9 s with two threads. The twelve runs of the
  release 1.2 testbench, with the CLEAR_DONE patches and this patch on one
  copy and the ``clear_done`` test in the register run, also passed, in
  17.8 s. The four-state reset check passed on the patched RTL (no unknown
  control output in 399 core and 133 fabric samples).

6.4 Not Done
------------

* The patched RTL was not synthesized or laid out. No netlist was
  simulated and no equivalence was proved.
* The testbench was not run in Verilator, and sign-off was not run.
* The bench passed with a status hold-off as short as 5 core cycles, so it
  does not reach the bound of 9.0 core cycles. The lengths chosen rest on
  the derivation, not on simulation. No metastability model was run.
* Resets of the receiving side were not simulated. The bench counts no
  take while the receiver is in reset.
* Only the specification's clocks were simulated. A slower fabric clock
  needs a longer status hold-off.
