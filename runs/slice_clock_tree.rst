.. ==========================================================================
.. slice_clock_tree.rst  Slice clock tree and the early bank clock
.. ==========================================================================

=====================================
Slice Clock Tree and Early Bank Clock
=====================================

1. Run
======

The placed slice of the placement record was given its clock tree with
``make cts-slice``, with the slow and fast corners loaded. The register
tree is built with the banks' clock pins taken off the net, and clock wire
is priced as M5. The banks then get a branch of their own from the clock
root: a trunk buffer in the middle of the band and a BUFx16f for each pair
of banks, in the channel beside their clock pins. Delay buffers are put
ahead of whichever side is late until the banks lead the registers by
60 ps within 15 ps. The SDC is then read again with the tree built, so
that the port delays count from the registers' mean arrival, and setup
and hold are repaired.

2. Bank clock lead
==================

The following lines from the stage's log give the latencies at the slow
corner (mean of early and late) at each step.

    registers 230.2 ps, banks 214.6 ps, lead 15.5 ps
    registers 290.9 ps, banks 209.4 ps, lead 81.6 ps
    registers 285.0 ps, banks 242.0 ps, lead 43.0 ps
    registers 316.6 ps, banks 242.0 ps, lead 74.5 ps

The register tree on its own reached 205 ps with 3.3 ps of skew. The bank
branch is slow even without delay buffers, because each BUFx16f drives
four clock pins of 25 fF (123 ps at the slow corner), so it could not lead
a 205 ps tree. Two delay buffers ahead of the register tree and one ahead
of the bank trunk gave a lead of 74.5 ps, 14.5 ps over the plan, at a
register latency of 317 ps. A delay buffer moves a side by about 30 ps,
which is why the lead could not come nearer 60 ps.

The second build, at commit 13f38c3 with the banks moved (slice routing
closure record), logged the following lines.

    register clock latency 207.9 ps
    registers 230.4 ps, banks 218.1 ps, lead 12.3 ps
    registers 292.6 ps, banks 209.1 ps, lead 83.5 ps
    registers 286.7 ps, banks 241.8 ps, lead 45.0 ps
    registers 318.3 ps, banks 241.8 ps, lead 76.6 ps
    registers 318.5 ps, banks 273.2 ps, lead 45.3 ps

Its register tree reached 207.9 ps with 4.9 ps of skew. As in the first
build, each delay buffer moved a side by about 30 ps, so the lead swung
about 30 ps either way and ended at 45.3 ps, 14.7 ps under the plan, with
two delay buffers on each side.

3. Results
==========

The following table gives the slice before and after the clock tree in
both builds. The clock buffers are those of the register tree and of the
bank branch (a trunk, eight pair drivers and the delay buffers).

=============================== ============== ============== ==============
Figure                          Placed         With tree      Banks moved
=============================== ============== ============== ==============
Setup WNS, slow corner          +50.4 ps       +30.7 ps       +21.2 ps
Hold WNS, fast corner           (ideal clocks) +5.1 ps        +5.7 ps
Register clock latency          --             316.6 ps       318.5 ps
Bank clock latency              --             242.0 ps       273.2 ps
Clock buffers                   --             120 + 12       105 + 13
Hold buffers, all               --             791            869
Hold buffers at bank inputs     --             0              3
=============================== ============== ============== ==============

In the second build the worst setup path is again the issue register to
itself (``u_issue.issue_op[78]`` to ``issue_op[56]``), and the shorter
lead left three hold buffers at bank inputs. The rest of this section
describes the first build.

The worst setup path is still the issue register to itself
(``u_issue.issue_op[78]`` to ``issue_op[91]``). With the lead built, no
bank input needed a hold buffer, against the design review's estimate of
about five a pin without it.

Of the 791 hold buffers, about 650 sit on the input ports' paths to the
link and configuration registers (404 in front of ``u_link.port_data``,
234 in front of ``cfg``). The port budget puts the earliest input at the
registers' mean clock arrival (a minimum delay of 0), so each input path
must carry the flop's hold time and the 10 ps of uncertainty on its own.
The rest are on scan paths between neighbouring flops.

4. Not run
==========

All figures here rest on placement estimates of the wires. The fast
corner was used only for hold repair and its report, and the typical-only
view of the register file makes the bank figures estimates. The routed
figures of the second build are given in the slice sign-off record.
