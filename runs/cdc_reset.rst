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
