.. ==========================================================================
.. slice_placement.rst  Placed slice timing at the slow corner
.. ==========================================================================

=================================
Slice Placement: Timing and Size
=================================

1. Run
======

The slice was placed at full size (UPDATE_LANES = 4, RTL at commit
1665dd8) on the floorplan of the slice floorplan record, with
``make place-slice``. The stage puts a buffer on every port, places once
for the scan chains, stitches four chains by location, places again with
timing and routability, repairs slew, capacitance and setup, and legalizes.

The slice was placed again at commit 13f38c3, from a clean checkout, after
the bank columns were moved onto the M5 track grid (slice routing closure
record). In that build each chain output is gated by ``scan_mode`` with an
AND2 beside the chain's last flop, and the four scan outputs get their
port buffers after stitching.
Timing is read at SS (0.63 V, 100 C) with 5% derates, early and late, on
cells and nets, 10% on the register files, 25 ps of setup uncertainty and
ideal clocks. The bank clock pins carry their planned 60 ps lead as clock
latency until the tree is built.

2. Results
==========

The following table gives the figures of the placed slice in both builds.

=============================== =================== ===================
Figure                          Commit 1665dd8      Commit 13f38c3
=============================== =================== ===================
Setup WNS                       +50.4 ps            +64.0 ps
Setup TNS                       0                   0
Hold WNS (ideal clocks)         +4.7 ps             +14.0 ps
Cells without taps              23,546              23,357
Of these SLVT                   9.2%                13.5%
Utilization                     59.4%               59.4%
Global-route overflow           534 tracks          906 tracks
Scan chains                     863, 864, 863, 864  864, 865, 864, 865
=============================== =================== ===================

In the first build, placement added 379 input and 46 output buffers, 954
buffers for slew and capacitance and a net 564 buffers for setup, and
resized 11,201 cells, most of them to another threshold voltage. In the
second it added 379 input and 50 output buffers, 903 for slew and
capacitance and a net 787 for setup, and resized 12,498 cells.

The overflow is that of the estimate after placement, with a quarter of
every layer kept back. The route stage keeps back less and overflowed by
3 tracks after repair in the second build.

The following table gives the worst setup slack of each kind of path in
the first build.

=============================== ============ =================================
Path                            Slack        Worst endpoint
=============================== ============ =================================
Issue register to itself        +50.4 ps     ``u_issue.issue_op[91]``
Lane to bank (748 ps budget)    +117.8 ps    ``g_bank[2]`` ``wmask_in[63]``
Bank to lane (868 ps budget)    +252.9 ps    ``g_lane[1].u_lane.d_data[48]``
Input port to register          +149.7 ps    ``u_link.port_data[170]``
Register to output port         +188.3 ps    ``sweep_data[37]``
=============================== ============ =================================

3. Worst paths
==============

In the second build the worst path runs from the issue register
(``u_issue.issue_op[49]``) to the link's pending count
(``u_link.pending[0][1]``) with +64.0 ps. The rest of this section
describes the first build.

Every path within 60 ps of the worst starts and ends in the issue
register (``u_issue.issue_op`` and ``issue_valid``). The worst runs from
``issue_op[78]`` to ``issue_op[91]`` through 24 cells and 722.6 ps, 64 ps
of it the register's clock to output. It is the issue decision that
compares the heads with the operations issued in the previous cycle (same
lane for a word issued one cycle earlier, distinct banks, the idle cycle
around a sweep operation). Its depth comes from the RTL, not from wire: the
largest net delay on it is under 2 ps. It meets the clock with 50 ps to
spare at placement, but the tree's skew and routed wire will take part of
that, so it is the first path to watch.

    u_issue.issue_op[78]$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)   64.12   64.12
    rebuffer1741/Y (INVx3_ASAP7_75t_SL)                      32.31  116.79
    _27150_/Y (NOR2x2_ASAP7_75t_SL)                          14.66  268.16
    _27325_/Y (OR4x2_ASAP7_75t_SL)                           49.58  390.27
    _35178_/Y (NAND2x2_ASAP7_75t_SL)                         21.51  492.30
    _35958_/Y (AO221x2_ASAP7_75t_SL)                         42.11  720.88
    u_issue.issue_op[91]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)       1.71  722.58
    808.00 - 34.97 setup = 773.03 required, slack 50.45 (MET)

The crossbar paths have over 100 ps to spare in both directions, so the
60 ps lead of the bank clock can be built in full.

4. Not run
==========

The slack here rests on ideal clocks and placement estimates of the
wires, and hold at the fast corner is not measured. The clock tree record
and the slice sign-off record give the later stages. The register file has a typical
view only, so every figure that involves it is an estimate.
