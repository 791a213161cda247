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
the reset configuration). Each trial waits for a request to rise, waits a
random number of sender cycles, and resets the sender. The short draw
waits 0 to 5 cycles and resets for 1 to 4, which is below the
specification's minimum lengths. The minimum draw resets the core for 16
to 24 core cycles, 0 to 12 cycles after the rise, and the fabric for 8 to
12 fabric cycles, 0 to 6 cycles after the rise.

A take by the receiver fails in either of two ways. The held word has been
loaded again since the request rose, or it was loaded less than one core
period before the take, which breaks the assumption under which the
constraints bound every crossing path to one core period. Each count is
reported, with the shortest time from a load to a failing take.

``make cdc-reset`` runs ten cases (``tools/cdc.mk``), and ``make -k
cdc-reset`` runs all of them past a failure:

===================== =========================================== ========
Case                  Stimulus                                    Expected
===================== =========================================== ========
status_control        no resets                                   PASS
status_fault          the bench loads the held word again once a  FAIL
                      trial
status_settle_fault   the fabric's request synchronizer bypassed  FAIL
config_control        no resets                                   PASS
config_fault          as status_fault                             FAIL
config_settle_fault   the core's request synchronizer bypassed    FAIL
config_reset          2,000 fabric resets, short draw             PASS
config_reset_min      2,000 fabric resets, minimum draw           PASS
status_reset          500 core resets, short draw                 PASS
status_reset_min      500 core resets, minimum draw               PASS
===================== =========================================== ========

3. Results
==========

``make -k cdc-reset`` at commit 5153bad, seed 1, took 1.3 s for the ten
cases:

===================== ====== ====== ======== ========== ======== ==========
Case                  Trials Takes  Loaded   Within a   Shortest Verdict
                                    again    core                
                                             period              
===================== ====== ====== ======== ========== ======== ==========
status_control        200    645    0        0          --       PASS
status_fault          200    663    200      31         18 ps    FAIL, as
                                                                 expected
status_settle_fault   200    1,709  0        1,709      0 ps     FAIL, as
                                                                 expected
config_control        200    706    0        0          --       PASS
config_fault          200    762    30       0          1,667 ps FAIL, as
                                                                 expected
config_settle_fault   200    706    0        706        0 ps     FAIL, as
                                                                 expected
config_reset          2,000  8,355  0        0          --       PASS
config_reset_min      2,000  8,270  0        0          --       PASS
status_reset          500    3,009  166      2,145      0 ps     FAIL
status_reset_min      500    1,934  183      48         3 ps     FAIL
===================== ====== ====== ======== ========== ======== ==========

The same cases with ``+seed=2`` and ``+seed=3`` (run by hand from the same
files) gave the following for the reset cases. The configuration word
passed every run, with 8,271 to 8,416 takes.

=================== ====== ====== ============ ================= ========
Case                Seed   Takes  Loaded again Within a core     Shortest
                                               period
=================== ====== ====== ============ ================= ========
status_reset        2      3,023  163          2,175             0 ps
status_reset        3      2,877  163          1,964             0 ps
status_reset_min    2      1,928  200          35                5 ps
status_reset_min    3      1,937  185          42                44 ps
=================== ====== ====== ============ ================= ========

The configuration fault is caught in 30 of 200 trials only, because the
core takes the word within about one fabric cycle of the request, so a
reload placed one or more fabric cycles after the rise comes after the
take. For the same reason no fabric reset of either draw gave a failing
take: the fabric's reset reloads the word at its next fabric edge, by
which time the core has normally taken it. A window remains at the phase
where the core's take falls at that same edge, and the 1 ps steps of the
bench did not hit it.

The first form of this bench (commit 70dc6a0) had the reload check alone
and the short draw alone, and counted 166 failing takes in the status
case. A probe that recorded the time from the last load to each take
found 2,145 takes less than one core period after a load in that run.
The bench gained that check and the minimum draw at commit 5153bad.

4. Reading
==========

CD-11 stands, and it holds at the specification's minimum reset length.
In 500 core resets of 16 to 24 core cycles, 48 of 1,934 status takes came
less than one core period after the held word was loaded again, as late
as 3 ps before the fabric's edge, so about one core reset in ten gives
such a take. In silicon it can capture a word whose bits come partly from
the old count and partly from zero. If that count is not zero and
differs from the one before, the fabric sets ``IRQ_STATUS.PLOT_OVERFLOW``
although no plot was lost. A take of a reloaded word that had settled
takes the core's reset status (count zero, CLEAR_BUSY 1) in place of the
one launched, which is what the next transfer gives anyway.
CLEAR_BUSY is one bit, so it reads either its old value or 1. A false
fall, and so a false CLEAR_DONE, needs a 1 followed by a 0, which the
words after the reset (CLEAR_BUSY 1 during the map clear) do not give.

Resets shorter than the specification allows make it worse. After one of
1 to 4 core cycles the sender can close its next handshakes on the
acknowledge of the request the reset dropped, and 2,145 of 3,009 takes
came less than one core period after a load.

The fix is a change of the handshake's RTL, which a metal-only change of
the routed release 1.1 top cannot make. No fix is made in release 1.2.
The Interface gives the effect and what software does about it (section
7.5), and the Integration Notes list it. Section 6 gives a candidate mend
for a later RTL release.

5. Not Done
===========

* The bench checks the RTL of the unit alone, in zero-delay simulation:
  it shows that the held word changes inside the receiver's capture
  window, not which word a real capture flop would take. No netlist with
  delays and no metastability model was run.
* Resets were drawn up to 5 (short draw) or 12 (minimum draw, core) sender
  cycles after a request rose. Resets of the receiving side were not
  simulated, and the bench counts no take while the receiver is in reset.
* ``make cdc-reset`` fails on the two status reset cases and is not part
  of CI or of ``make signoff``.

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

``make cdc-reset-mend`` at commit 5153bad, seed 1, took 1.3 s for the ten
cases, and every case gave its expected verdict:

===================== ====== ====== ======== ========== ======== ==========
Case                  Trials Takes  Loaded   Within a   Shortest Verdict
                                    again    core
                                             period
===================== ====== ====== ======== ========== ======== ==========
status_control        200    644    0        0          --       PASS
status_fault          200    662    200      31         16 ps    FAIL, as
                                                                 expected
status_settle_fault   200    1,707  0        1,706      0 ps     FAIL, as
                                                                 expected
config_control        200    705    0        0          --       PASS
config_fault          200    761    30       0          1,669 ps FAIL, as
                                                                 expected
config_settle_fault   200    705    0        705        0 ps     FAIL, as
                                                                 expected
config_reset          2,000  6,788  0        0          --       PASS
config_reset_min      2,000  7,056  0        0          --       PASS
status_reset          500    1,706  0        0          --       PASS
status_reset_min      500    1,706  0        0          --       PASS
===================== ====== ====== ======== ========== ======== ==========

With ``+seed=2`` and ``+seed=3`` the four reset cases passed again (1,708
to 1,709 status takes and 6,753 to 7,095 configuration takes, none
failing). At commit f9b8c8e, with the reload check alone, 5,000 core
resets (16,905 takes) and 20,000 fabric resets (67,486 takes) of the short
draw also passed.

With resets, the patched unit makes fewer takes than the unpatched one
(1,706 against 3,009 in 500 short core resets), at one take per 14.8 ns,
which is the rate of the control (15.0 ns). The unpatched unit made 3,220
request rises in that run, one per 7.3 ns, because after a short reset it
closes handshakes on the acknowledge of the request the reset dropped.
During a reset and its hold-off no handshake starts, so the status takes
of both draws fall in the same intervals between trials and their counts
are equal.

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
  previous take. It showed that the bench's reload check alone missed
  most unsettled takes (section 3), and the bench has since gained the
  probe's check. After a single reset of 1 to 4 core cycles the unpatched
  status handshake can stay one phase behind until the next reset: in two
  of five seeds about 10,000 takes over 50 us each came less than one core
  period after the load, which the first form of the bench passed. With
  resets of 16 to 20 core cycles (the specification's least length and
  above), six runs of 1 to 20 resets each followed by 50 us without a
  reset did not show that state. On the patched unit the shortest time
  from a load to a take equals the control's (5,000 ps for status, 1,666
  ps for configuration) in every run but the faults.
* Copies of the patched unit with a shorter hold-off ran the current bench
  at commit 5153bad with 5,000 core resets in each of three draws: the
  short draw, the minimum draw, and 1 to 20 cycles drawn 0 to 24 cycles
  after the rise. A status hold-off of 3 failed the short draw (554 takes
  loaded again, 5,249 within a core period) and the wide one (59 and
  561). Hold-offs of 5, 7, 8 and 9 passed all three. Hold-offs of 1 and 2,
  which only keep the word through the reset and one cycle more, passed
  the minimum draw (two seeds) and 5,000 fabric resets of the minimum
  draw. So at the specification's minimum reset lengths, holding the word
  through the reset is enough in this bench, and the hold-off of 10 covers
  shorter resets as well.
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
* The bench passes with a status hold-off as short as 5 core cycles, so
  it does not reach the bound of 9.0 core cycles. The lengths chosen rest
  on the derivation, not on simulation. No metastability model was run.
* Resets of the receiving side were not simulated. The bench counts no
  take while the receiver is in reset.
* Only the specification's clocks were simulated. A slower fabric clock
  needs a longer status hold-off.

7. Release 1.3
==============

Release 1.3 takes the mend of section 6 into ``rtl/pmap_cdc.sv`` with the
same lengths (Block Specification, section 10.3), and ``make ci`` runs
``make cdc-reset``. The following table gives the four reset cases on the
RTL of release 1.2 (the frozen unit, from commit 778a2bd) and on the RTL
of release 1.3, seed 1, from the runs of this session.

===================== ========= ====== ======== ========== ======== =======
Case                  RTL       Takes  Loaded   Within a   Shortest Verdict
                                       again    core
                                                period
===================== ========= ====== ======== ========== ======== =======
status_reset_min      1.2       1,934  183      48         3 ps     FAIL
status_reset_min      1.3       1,706  0        0          --       PASS
status_reset          1.2       3,009  166      2,145      0 ps     FAIL
status_reset          1.3       1,706  0        0          --       PASS
config_reset_min      1.2       8,270  0        0          --       PASS
config_reset_min      1.3       7,056  0        0          --       PASS
config_reset          1.2       8,355  0        0          --       PASS
config_reset          1.3       6,788  0        0          --       PASS
===================== ========= ====== ======== ========== ======== =======

On the release 1.3 RTL the other six cases give their expected verdicts
as well: both controls pass, and the four faults of the bench fail. The
status cases fail before the mend and pass after it. The configuration
cases pass on both, because at the specification's clocks the faster
core takes a dropped request before the fabric sender could load its
word again, so no case of this bench fails for the configuration word
before the mend. The weaknesses of section 6.4 stand for the laid-out
design, except the first two: the RTL is now synthesized, laid out,
proved equal to its netlists and simulated by the sign-off command's
benches.
