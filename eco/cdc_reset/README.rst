.. ==========================================================================
.. README.rst  Candidate mend of the handshake words under reset
.. ==========================================================================

=====================================
Candidate Mend of the Handshake Words
=====================================

``rtl.patch`` applies with ``patch -p1`` to a copy of the repository and
changes ``rtl/pmap_cdc.sv`` alone. It is a candidate for a later RTL
release. It is not in release 1.2, whose RTL is frozen, and it has not been
synthesized or laid out.

1. Change
=========

Each sender of the clock-crossing unit gains a hold-off counter with a
synchronous reset. A reset of the sender's own domain loads the counter,
which counts down to zero once the reset has ended, and the sender starts
no handshake, and so loads no held word, while the counter is not zero. In
normal operation the counter stays at zero and the handshake is as before.
The ports are unchanged.

Holding the word through the reset alone is not enough. The reset drops
the request at once, but the receiver may already hold the request in its
synchronizer and still take it, and its acknowledge then reaches the
sender after the reset has ended. A sender that starts again at once
reloads the word under that take. Or it takes the late acknowledge for its
new request and closes the new handshake early, after which it runs one
phase behind the receiver.

2. Hold-off Length
==================

The receiver takes a dropped request at most two of its own periods after
the sender's first reset edge, because of its two-stage synchronizer. The
acknowledge then shows at the output of the sender's synchronizer within
three sender periods, one of which covers a first stage that settles to 0.
Every sender edge up to 2 Tr + 3 Ts after the first reset edge must
therefore stay free of a start. With a one-cycle reset, the first start
comes at the (N + 1)th sender edge after the first reset edge, where N is
the hold-off length.

The following table gives the bound at the specification's clocks and the
length chosen, which includes one sender cycle of margin.

============= ============ =================== ======= ======
Sender        Period       2 Tr + 3 Ts         Least N Chosen
============= ============ =================== ======= ======
Configuration 2.5 ns       9.17 ns (3.7 Ts)    3       4
Status        0.833 ns     7.50 ns (9.0 Ts)    9       10
============= ============ =================== ======= ======

A slower fabric clock would need a longer status hold-off, by two core
cycles for each core period added to the fabric period.

Once the hold-off has ended, the sender starts only when its request is low
and its acknowledge synchronizer reads 0. A dropped request that was taken
has raised its acknowledge by then, so the sender waits for the
acknowledge to fall, which the receiver allows only after it has seen the
request low. A dropped request that was not taken has left the receiver's
synchronizer by then. In both cases no take of the old request remains, and
the next take answers the new request.

3. Reset States
===============

The following table gives what a reset of the sender meets in each state
of the handshake, and why the held word stays as it was loaded.

=============================== ==============================================
State at the first reset edge   With the mend
=============================== ==============================================
Request up, not yet seen        The receiver may still take it within two of
                                its periods. The word is not loaded during
                                that time, and an acknowledge of that take
                                arrives before the hold-off ends.
Request seen, not yet taken     As above.
Acknowledged                    The request falls and the receiver drops its
                                acknowledge. The sender waits for the
                                acknowledge to fall before it starts.
Acknowledge falling             The receiver has seen the request low, and no
                                take is pending. The hold-off only delays the
                                next start.
=============================== ==============================================

A word in flight when the sender's reset is asserted can still be taken
after the assertion, as it could before when the take came first. For the
configuration this includes a clear request written before the reset. For
the status it is the count from before the core reset, and the count of
zero follows.

4. Cost
=======

The mend adds 7 registers (3 for the configuration, 4 for the status), two
decrementers and two zero comparisons, all on the scan chains of their
domains. The first configuration request after a fabric reset rises 4
fabric cycles (10 ns) later than before, and the first status request after
a core reset 10 core cycles (8.3 ns) later. Normal operation and the
handshake latency are unchanged.

No timing exception is added. The counters stay within one domain. The SDC
bounds every crossing path to one core period on the assumption that the
held word has settled a full core cycle before the synchronized request can
take it. With the mend that assumption also holds across a reset of the
sender.

5. Status
=========

``make cdc-reset-mend`` runs the ten cases of ``make cdc-reset`` on a copy
with the patch (runs record Handshake Words Under Reset, section 6). If the
mend is taken into an RTL release, the Block Specification, section 10.3,
and the Interface, section 7.5, no longer need their text on the status
word reloaded in a core reset.
