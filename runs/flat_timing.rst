.. ==========================================================================
.. flat_timing.rst  Flat timing of both levels and the clock reports
.. ==========================================================================

=================================
Flat Timing and Clock Reports
=================================

1. Method
=========

``make flat-timing`` times the final netlists of both levels as one
design. The top's ``final.v`` and the slice's ``final.v`` are linked from
the kit's Liberty alone, so that each slice stays an instance of the
hierarchy. The top's ``final.spef`` is read first and the slice's
``final.spef`` is then read onto each of the eight instances
(``read_spef -path g_slice[k].u_slice``). Each mode is timed at SS and at
FF, every pair in a session of its own with only that corner's Liberty
loaded, so that no corner can take another's delays.

Since section 10, each session reads the revision's hand-off SDC of its
mode and corner (``pmap_func_SS.sdc`` and the like in the hand-off
folder) once, before the SPEF files. Its port delays are plain delays
from the clock's edge at the port, as the chip is given them. Sections 2
to 9 were run on the project's SDC, read twice, whose port budgets count
from the registers' mean clock arrival. The 5% early and late derates on
cells and nets come from the SDC. The top's SDC knows no register file,
so the session gives the register files the slices' own 10% derate.
ASAP7 has one set of RC rules, so both corners read the same SPEF.

A run fails on negative setup or hold slack of a register path or a port
path, on a missing input, on an SDC that sources another file, on a SPEF
whose header names the wrong level, on any loaded driver without
parasitics, or on any warning or error in its log apart from the note
that the design is linked without LEF. A constraint that matches nothing
in the netlists is such a warning. Outputs without a load (62 spare adder
outputs and buffers left without a net, the same in every run) have no
net in the SPEF and are listed apart.

``make clock-report-slice`` and ``make clock-report-top`` read each level's
final database with its extracted SPEF, at SS and FF. Arrivals are the
mean of the early and late rising arrival of ``core_clk`` at each sink.

2. Build
========

The figures below come from the routed top of commit 5ab5d66, whose
synthesis puts clock gates on the top's register enables (51,440 cells),
and from the slice built with it, whose final netlist and SPEF are the
same files as at commit 09ad6ea. Both were read in place from the build
folder. Every run used 4 threads.

3. Results
==========

The following table gives the flat figures of each mode and corner.

========= ======= ========== ========= ========== ========= ===============
Mode      Corner  Setup WNS  Setup TNS Hold WNS   Hold TNS  Failing ends
========= ======= ========== ========= ========== ========= ===============
func      SS      +21.1 ps   0         +12.8 ps   0         0
func      FF      +205.5 ps  0         +6.2 ps    0         0
shift     SS      +521.5 ps  0         +12.8 ps   0         0
shift     FF      +692.3 ps  0         +6.2 ps    0         0
========= ======= ========== ========= ========== ========= ===============

The worst setup end at SS in functional mode is the slice's issue register,
the same path in all eight slices. The worst hold end at FF is a scan path
between two neighbouring top flops, in both modes, since the scan input's
hold check stands in functional mode too::

    g_slice[6].u_slice/u_issue.issue_op[49]$_DFF_P_/D (SDFHx4_ASAP7_75t_L) 1340.6 1319.5   21.1 (MET)
    u_plot_out.storage[4][123]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)  324.9  331.0    6.2 (MET)
    u_cdc.core_extent_limit[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  805.1  283.7  521.5 (MET)

The last line is the worst setup end in shift mode at SS.

4. Paths Across the Slice Edge
==============================

Paths from a top register through a slice input to a slice register, and
from a slice register through a slice output to a top register, are
reported apart. The following table gives the worst of each in
functional mode. Shift mode gives the same hold paths and over 9 ns of
setup slack.

========= ============ ========== ===========================================================================
Check     Direction    Slack      Worst path
========= ============ ========== ===========================================================================
SS setup  into         +126.3 ps  ``u_cdc.core_slice_config[80]`` to ``g_slice[1]`` ``cfg[80]``
SS setup  out of       +154.8 ps  ``g_slice[6]`` ``u_sweep.sweep_data[38]`` to ``u_link_pipe.near_sweep_data[302]``
SS hold   into         +151.1 ps  ``u_link_pipe.link_valid[7]`` to ``g_slice[1]`` ``u_link.port_data[82]``
SS hold   out of       +53.3 ps   ``g_slice[2]`` ``u_sweep.sweep_data[24]`` to ``u_link_pipe.near_sweep_data[112]``
FF setup  into         +419.6 ps  ``u_cdc.core_slice_config[12]`` to ``g_slice[7]`` ``cfg[12]``
FF setup  out of       +451.7 ps  ``g_slice[6]`` ``u_link.credit_return[1]`` to ``u_link_pipe.near_credit[25]``
FF hold   into         +59.0 ps   ``u_link_pipe.second_data[233]`` to ``g_slice[0]`` ``u_link.port_data[233]``
FF hold   out of       +16.0 ps   ``g_slice[3]`` ``u_sweep.sweep_data[25]`` to ``u_link_pipe.near_sweep_data[157]``
========= ============ ========== ===========================================================================

The slice's port budget gives the top 400 ps of each crossing and puts the
earliest input at the registers' mean arrival. The crossing paths keep
over 120 ps of setup at SS, so neither side needed its whole share. The
hold buffers that the slice put on its inputs for that budget leave
+59.0 ps of hold at FF on the way in. The sweep results on the way out
are the closest crossing for hold, at +16.0 ps.

5. Against Each Level's Own Timing
==================================

The following table sets the flat figures beside each level's own timing
of the same databases. The slice's figures are its final stage's, with
both corners loaded. The top's come from ``scripts/stage_timing.tcl`` on its
final database and SPEF with the slice views, one corner a session.

=============================== ============ ============ ============
Figure                          Own timing   Flat         Difference
=============================== ============ ============ ============
Slice setup WNS, SS             +21.1 ps     +21.1 ps     0
Slice hold WNS, FF              +6.7 ps      +8.8 ps      +2.1 ps
Top setup WNS, SS               +32.5 ps     +47.5 ps     +15.0 ps
Top hold WNS, FF                +6.2 ps      +6.2 ps      0
=============================== ============ ============ ============

Paths inside the slice time the same in both, as the issue path shows.
The slice's own worst hold end is an input port path, which its budget
starts at the registers' mean arrival with no delay. Flat, the real top
register and wire stand there and the slice's worst hold end is an
internal one.

The top's worst setup end in both is ``plot_tready`` to
``u_plot_out.read_pointer[0]``. The port budgets count from the register
whose clock arrival is nearest the mean (the sign-off command's
``at_mean_arrival``). At the top that register is one of the top's, flat
it is a slice register, and the launch of ``plot_tready`` moves from
592.1 ps to 577.1 ps with it::

    592.1  592.1   clock network delay (propagated)     top's own timing
    577.1  577.1   clock network delay (propagated)     flat

The top's registers now spread over 58.5 ps at SS behind their clock
gates, so the register nearest the mean moves further than before. The
same choice moves the output paths. Register to register paths are not
affected, and they are reported apart in each run's figures.

The per-level figures of the runs table (slice +31.9 ps and +8.4 ps, top
+34.5 ps and +7.1 ps) are the sign-off command's, on earlier builds and on
parasitics that it extracts afresh. The flat runs read the flow's own SPEF
and compare with the flow's figures above.

6. Clock Reports
================

6.1 Slice
---------

The following table gives the slice's clock arrivals from its clock pin,
in ps. The port registers are those that the functional inputs reach and
those that drive the functional outputs.

=================== ====== ======== ======== ======== ======== ========
Sinks               Count  SS mean  SS least SS most  FF mean  FF most
=================== ====== ======== ======== ======== ======== ========
Bank clock pins     32     265.3    239.4    293.4    144.8    164.6
Registers           3,458  321.0    291.8    353.1    174.1    192.6
Port registers      427    317.8    291.8    349.9    171.6    190.7
=================== ====== ======== ======== ======== ======== ========

The banks lead the registers by 55.8 ps at SS against the plan of 60 ps,
and by 29.3 ps at FF. The spread of the registers' mean arrivals is
13.6 ps at SS and 11.9 ps at FF. The least and most include the 5% derate
on each side. ``report_clock_skew`` gives 138.7 ps of setup skew at SS,
which is the lead from a lane register to a bank's ``wclk`` with its
uncertainty, a planned offset and not a fault of the register tree.

6.2 Top
-------

The following table gives the top's arrivals on its routed database and
SPEF, in ps. The slice registers are the arrival at the slice's clock pin
plus the view's ``max_clock_tree_path`` arc (318.4 ps at SS, 177.2 ps at
FF).

================================= ====== ======== ========= ======== =========
Sinks                             Count  SS mean  SS spread FF mean  FF spread
================================= ====== ======== ========= ======== =========
Root gate clock pins              8      187.6    1.1       117.4    0.5
Slice clock pins                  8      235.4    1.5       140.8    0.7
Top core registers                15,489 547.7    58.5      306.5    44.6
Top registers facing a slice      1,566  548.2    35.8      307.7    22.5
Enable registers                  8      544.5    25.7      308.5    17.3
Fabric registers                  332    255.5    11.5      139.1    11.7
Slice registers, pin plus view    8      553.8    1.5       318.0    0.7
================================= ====== ======== ========= ======== =========

6.3 Facing registers, flat
--------------------------

By the view, the facing top registers stand 5.6 ps ahead of the slice
registers at SS and 10.3 ps ahead at FF. Flat timing measures the slices'
own port registers and gives the opposite sign, as the following table
shows.

=================================== ============ ============
Figure                              SS           FF
=================================== ============ ============
Top facing registers (1,530)        548.2 ps     307.7 ps
Slice port registers (3,385)        530.4 ps     302.6 ps
Balance, top less slice, flat       +17.8 ps     +5.1 ps
Balance by the view                 -5.6 ps      -10.3 ps
=================================== ============ ============

The view's ``max_clock_tree_path`` arc is the slice's latest register, not
the mean of its port registers, which lie 295.0 ps behind the slice pin at
SS against the arc's 318.4 ps. The top's tree therefore aims its facing
registers some 23 ps late. The crossing paths of section 4 carry this
offset and meet with the margins given there, so the tree was left as it
is.

7. Faulty Inputs
================

``make flat-timing-fault`` and ``make clock-report-fault`` run each script
on inputs that it must refuse, and pass only if it exits non-zero with the
expected line. The following table gives the lines seen.

=================================== ===================================================================
Input                               Line
=================================== ===================================================================
Core period cut to 700 ps           ``FAIL flat_func_SS: setup -111.9 ps``
Top SPEF given for the slices       ``... final.spef holds the SPEF of pmap instead of pmap_slice``
Slice SPEF cut after its first net  ``FAIL flat_func_SS: setup -60.6 ps, hold -86.5 ps, 207208 loaded drivers
                                    without parasitics``
Slice report, same cut SPEF         ``25901 loaded drivers without parasitics, first _22442_/Y``
Top report, slice SPEF              ``... final.spef holds the SPEF of pmap_slice instead of pmap``
=================================== ===================================================================

A first try of the cut SPEF removed every net, which the reader refused
as a syntax error, so the fault keeps the first net. A run on the build of
commit 09ad6ea, which has ten scan chains, with the present SDC failed as
well. The SDC names four scan ports that this build lacks, which the log
check reports, and it times that build's fabric chain input
(``scan_in[9]``) on the core clock, which gave -151.3 ps at
``u_cdc.config_held[61]``.

8. Run Times
============

The following table gives the run times on 4 threads, taken on the
routed top of 6a85fd8, which has 68,613 cells. All targets together took
43 s on the build of section 2.

=================================== ============ ============
Run                                 Time         Memory
=================================== ============ ============
One flat session, alone             16 s         1.9 GB
Four flat sessions at once (-j4)    29 s         1.9 GB each
Slice clock report, one corner      2 s          0.5 GB
Top clock report, one corner        5 s          1.0 GB
Three faulty flat runs (-j4)        20 s         --
Two faulty clock reports            4 s          --
All of the above from an empty      39 s         --
folder (-j4)
=================================== ============ ============

9. Gated Top and the Verdict
============================

With the clock gates of the top (commit c0e9482) the flat runs gave the
following figures. The verdict now rests on register-to-register paths,
within and across both levels. A port's budget counts from the register
nearest the mean clock arrival of all registers loaded. In the flat design
that is a slice register, while the top's own timing, its views and its
sign-off take a top register, so the detection inputs' hold paths are
timed against another reference here. They are reported, not judged, and
the top's sign-off judges them.

===== ====== ============== ============= ============= ==================
Mode  Corner Register setup Register hold Port paths    Crossing hold, out
===== ====== ============== ============= ============= ==================
func  SS     +21.1 ps       +18.5 ps      +21.1, +18.5  +67.9 ps
func  FF     +364.2 ps      +5.0 ps       +185.8, -4.1  +12.5 ps
shift SS     +492.2 ps      +18.5 ps      +492.2, +18.5 +67.9 ps
shift FF     +676.9 ps      +5.0 ps       +676.9, -4.1  +12.5 ps
===== ====== ============== ============= ============= ==================

The port column gives setup and hold with the port paths included. The
-4.1 ps is on ``det_data`` into the ingress skid registers, which sit
behind clock gates and arrive about 70 ps after the flat reference
register at FF.

10. Port Paths Against the Hand-off SDC
=======================================

10.1 Cause
----------

The runs of section 9 judged register paths alone. On the release 1.1
databases of e71513a the base revision passed flat timing while its port
paths read -9.6 ps of hold at FF in functional mode and -11.8 ps in shift
mode, with 13 and 14 ends failing::

    u_plot_out.count[2]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)  377.7  368.1   -9.6 (VIOLATED)
    u_link_pipe.link_valid[28]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)  377.4  365.6  -11.8 (VIOLATED)

The first is ``plot_tready`` in both modes and the second is ``scan_en``
in shift mode. The other ends were ``plot_tready``, bits of lanes 2 and 3
of ``det_data`` and one ``scan_in`` path. Each budget counted from the
register nearest the mean clock arrival of all registers loaded. Flat,
that is a slice register whose early arrival at FF is 292.8 ps, while the
top's own timing and its hand-off take ``u_ingress.skid[1][120]`` at
318.7 ps. A port path that missed hold in the assembled block against the
chip's numbers would never have failed the run.

10.2 Fix
--------

Flat timing now reads the hand-off SDC of the revision, which the
Integration Notes, sections 2.1 to 2.3, give to the chip. Port paths are
judged as register paths are. A session fails on negative setup or hold
slack of any path from an input or to an output, and the line names the
port, for example ``output setup -999.7 ps at plot_tvalid``. Any other
negative slack fails it as well. The hand-off SDC of each mode and corner
is a prerequisite of its session, so make writes it first when
``FLAT_HANDOFF`` is the hand-off rules' own folder. ``FLAT_BUILD`` sets
the folder of the results, and ``FINAL_TOP`` and ``FINAL_SLICE`` still
name the final files, so another top can be timed with its own hand-off
into its own folder. Each session also writes the worst port paths with
both clock networks expanded (``*_ports.rpt``).

The reference register times the same in both designs. In the base
functional FF session ``u_ingress.skid[1][120]$_DFFE_PP_/CLK`` arrives at
318.68 ps early and 365.71 ps late, the figures in the hand-off SDC's
header.

10.3 Results
------------

Both revisions were timed by the scripts of 0e2f9a3 on the release 1.1
databases, read in place, with the hand-off SDC of that build. The following table gives the worst
slack in ps of each kind of path.

======== ===== ====== ======== ======== ======== ======== ======== ========
Revision Mode  Corner Register Register Input    Input    Output   Output
                      setup    hold     setup    hold     setup    hold
======== ===== ====== ======== ======== ======== ======== ======== ========
Base     func  SS     +21.6    +20.8    +20.6    +44.9    +17.4    +37.3
Base     func  FF     +357.7   +6.4     +190.5   +16.3    +180.1   +10.5
Base     shift SS     +531.7   +20.8    +4363.7  +43.5    +4363.7  +37.3
Base     shift FF     +693.3   +6.4     +4650.2  +14.1    +4650.2  +10.5
Strip    func  SS     +28.4    +23.7    +57.6    +46.1    +35.1    +37.4
Strip    func  FF     +366.1   +7.3     +203.0   +14.3    +191.3   +5.7
Strip    shift SS     +497.5   +23.7    +4277.4  +46.1    +4277.4  +37.4
Strip    shift FF     +676.3   +7.3     +4610.7  +14.3    +4610.7  +5.7
======== ===== ====== ======== ======== ======== ======== ======== ========

Every session passed, and no end fails in any of them. The worst input
setup is ``plot_tready`` in functional mode and ``fabric_rst_n`` to
``ahb_hreadyout`` in shift mode. The worst output setup is
``plot_tvalid`` in functional mode. The worst base input hold is
``plot_tready`` in functional mode and ``scan_en`` in shift mode, and the
strip's is ``ahb_haddr[1]`` at FF. The thinnest port margin is the
strip's output hold at FF, +5.7 ps at ``plot_tdata[54]``, whose flop
takes its clock at 272.7 ps behind a clock gate against the reference's
late 320.6 ps.

The following table gives the base revision's worst ``plot_tready``
hold path at FF in functional mode before and after the change, in ps.
The end is ``u_plot_out.count[2]`` in both.

=================================== ============= =============
Figure                              Project SDC   Hand-off SDC
=================================== ============= =============
Input delay (reference, early)      292.8         318.7
Data arrival                        368.1         394.0
Capture clock arrival (late)        362.9         362.9
Uncertainty and hold time           14.8          14.8
Data required                       377.7         377.7
Slack                               -9.6          +16.3
=================================== ============= =============

Only the input delay moves, by 25.9 ps, and ``scan_en`` to
``u_link_pipe.link_valid[28]`` moves from -11.8 ps to +14.1 ps with it.
The ``slice_end_setup_wns_ps`` figure at FF falls from +319.7 to
+290.1 ps for the same reason, since its worst path starts at a
``scan_in`` port whose setup budget now counts from the later reference.
Register paths are unchanged to 0.1 ps.

10.4 Faulty Inputs
------------------

``make flat-timing-fault`` ran five faulty inputs in each revision, and
every one failed with its expected line. The following table gives the
lines seen in the base revision. The strip revision failed on the same
items with its own figures, for example ``output setup -912.0 ps at
plot_tvalid``.

=================================== ===================================================================
Input                               Line
=================================== ===================================================================
Core period cut to 700 ps           ``FAIL flat_func_SS: register setup -111.4 ps, input setup -112.4 ps
                                    at plot_tready, output setup -115.6 ps at plot_tvalid``
Top SPEF given for the slices       ``... final.spef holds the SPEF of pmap instead of pmap_slice``
Slice SPEF cut after its first net  ``FAIL flat_func_SS: register setup -19.9 ps, register hold -102.2 ps,
                                    204456 loaded drivers without parasitics``
Project SDC given for the hand-off  ``constraints/pmap_func.sdc sources another file, and flat timing
                                    takes the plain hand-off SDC``
``plot_tvalid`` output at 900 ps    ``FAIL flat_func_SS: output setup -999.7 ps at plot_tvalid``
=================================== ===================================================================

10.5 Runs
---------

Every session ran with 2 threads, three at a time, and took 16 to 21 s.
The four base sessions took 36 s together, and the strip's sessions with
its faults 58 s. The hand-off SDC files were read from the release build
and not written again, so the prerequisite that writes them was seen to
resolve in a dry run of make only. In a build without a hand-off, flat
timing now waits for four hand-off SDC sessions and the slice's two
shift-mode views, whose time was not measured here.

11. Not Checked
===============

* TT was not timed. Flat timing covers SS and FF.
* The hand-off SDC was read from the release build, so its writing ahead
  of flat timing was checked only by a dry run of make.
* The strip revision's output hold at FF (+5.7 ps at ``plot_tdata[54]``)
  passes, but with the least margin of any port path.
* The sign-off command's own extraction was not used. Flat timing reads
  the flow's SPEF of each level.
* Crosstalk is not modelled.
* The clock reports give no verdict on skew or latency, because the
  specification sets no limit on them. They fail only on missing or wrong
  inputs.
