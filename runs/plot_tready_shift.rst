.. ==========================================================================
.. plot_tready_shift.rst  plot_tready hold buffer of the shift pass
.. ==========================================================================

================================
Plot Ready Hold in Shift Mode
================================

1. Finding
==========

The base top of release 1.0 carries a hold buffer (``hold18331``,
BUFx4) between the ``plot_tready`` port and its input buffer. The
functional setup of ``plot_tready`` to ``u_plot_out.read_pointer[3]``
fell from +49.3 ps after the functional ECO pass to +8.4 ps in the final
stage, of which the buffer takes 43 ps. The buffer was put in by the
shift-mode ECO pass, but not for a hold miss of ``plot_tready``.

The one hold miss of the shift pass (-15.4 ps at FF, -13.6 ps at SS) is
``scan_en`` to ``u_link_pipe.link_valid[28]$_DFF_P_/SE``, the miss already
described in the Scan Enable Timing record. The hold repair cured it with
29 buffers and then went on padding ends that met the 5 ps margin, until
it had inserted 696. The repair pads a met end as far as the setup slack
of its session allows, and the shift constraints leave about 7 ns of setup
slack on every path, so nothing stopped it at ``plot_tready``, whose
functional setup it could not see.

2. Constraints of the Port
==========================

The hold of ``plot_tready`` is the same in both modes. The following table
compares what each mode's constraints give the port.

======================== ============================= =============================
Item                     Functional                    Shift
======================== ============================= =============================
Clock                    ``core_clk``, 833 ps          ``core_clk``, 10,000 ps
Reference of the delays  ``at_mean_arrival core_clk``  ``at_mean_arrival core_clk``
Reference pin chosen     ``u_collect.g_fifo[3]``       the same
                         ``.storage[0][0]/CLK``
Input delay, min         0                             0
Input delay, max         420 ps                        2,500 ps
Hold uncertainty         10 ps                         10 ps
Derates                  0.95 early, 1.05 late         0.95 early, 1.05 late
Hold capture edge        launch edge                   launch edge
======================== ============================= =============================

The locked port limits allow no other minimum. The entry for every port
in every mode gives ``input_pct = [0.0, 25.0]``, and the functional entry
for ``plot_*`` gives ``input_ns = [0.0, 0.420]``. Both require a minimum
input delay of at most 0 against the mean clock arrival. A larger shift
minimum would not pass sign-off, and it is not needed.

3. Paths Before the Shift Pass
==============================

The worst hold path from ``plot_tready`` on ``eco.odb`` ends at
``u_plot_out.output_valid`` at FF and at ``u_plot_out.count[1]`` at SS.
Its figures, identical in both modes, are given in the following table.

========================== =========== ===========
Figure (ps)                FF          SS
========================== =========== ===========
Reference clock arrival    300.50      508.57
Input delay                0.00        0.00
Data arrival               377.48      652.36
Capture clock arrival      351.02      589.45
Uncertainty                10.00       10.00
Library hold time          5.56        10.24
Slack                      +10.91      +42.67
========================== =========== ===========

At FF the capture flop's clock arrives 50.5 ps after the reference pin's.
The input path takes 77.0 ps, and 10.9 ps remain after the uncertainty and
the hold time, above the 5 ps margin of the repair.

4. Fix
======

The shift pass now repairs only the hold ends that miss. ``eco_shift.tcl``
reads the repair options from ``tools/shift_hold_repair.tcl``, and
``eco.tcl`` passes them to its hold repair. The functional pass is
unchanged. No constraint was changed.

The fix was tried in a scratch session that repeats the shift pass's
``repair_design`` and hold repair on a copy of ``eco.odb``, without
placement or routing. The following table gives its result.

=============================== ================ ================
Figure                          Before the fix   With the fix
=============================== ================ ================
Hold buffers inserted           696              2
Cells resized by hold repair    62               0
Buffer at ``plot_tready``       ``hold18331``    none
Ports with a hold buffer        3                0
Shift hold WNS at FF            +7.23 ps         +6.89 ps
``plot_tready`` hold, FF        +26.39 ps        +10.91 ps
``plot_tready`` hold, SS        +72.72 ps        +42.67 ps
=============================== ================ ================

The two buffers lie in series on the ``scan_en`` branch to
``u_link_pipe.link_valid[28]$_DFF_P_/SE``. The same session gave the same
table with the option given directly and read from the file.

Both databases of the scratch repair were then timed in both modes with
placement estimates, beside ``eco.odb`` timed the same way, as the
following table shows. Setup is at SS and hold at FF.

==================================== ========== ============== ==============
Figure (placement estimates)         eco.odb    Before the fix With the fix
==================================== ========== ============== ==============
Functional setup WNS                 +9.12 ps   -3.43 ps       +9.12 ps
Functional ``plot_tready`` setup     +37.77 ps  -3.43 ps       +37.77 ps
Shift hold WNS                       +4.12 ps   +6.91 ps       +6.91 ps
``scan_en`` shift hold               +4.12 ps   +45.14 ps      +32.82 ps
Port slack items worse in each mode  --         130            0
==================================== ========== ============== ==============

The last row compares the worst setup and hold slack from every input and
to every output, at both corners and in both modes, against ``eco.odb``.
Before the fix, 130 items of each mode were worse, ``det_data`` setup
among them by up to 39 ps. With the fix none was worse.

5. Runs
=======

Every run read the clean build of release 1.0 (f1437cc), whose
constraints and ECO scripts are those of 99b6523, with the slice's LEF
and Liberty views of that build. The sessions set up the libraries,
corners and wires as ``eco.tcl`` does, ran with 2 to 4 threads, and
repeated the release's figures: hold -15.41 ps at FF and -13.63 ps at SS
in shift mode, and setup +49.26 ps at SS in functional mode on
``eco.odb`` with ``eco.spef``, and +8.40 ps on ``eco_shift.odb`` and
``final.odb``. The scratch scripts are not in the repository, because
they repeat lines of ``eco.tcl`` for this one comparison.

6. Not Checked
==============

* The fix was not run through the flow. Placement, routing and
  extraction of the two buffers, and the figures of the rebuilt
  ``eco_shift`` stage, are to come from the next build of both
  revisions. The strip revision's shift pass of release 1.0 found no miss
  and repaired nothing, so its layout should not change.
* The placement estimates differ from the extracted figures (functional
  setup +9.12 against +49.26 ps on ``eco.odb``), so that table compares
  the three databases only with each other.
* With the fix, the ``scan_en`` end is repaired to the 5 ps margin and no
  further. After routing it may land closer to that margin than the
  release's +7.2 ps.
* The slice's ECO script has the same hold repair. Its shift pass found
  nothing in release 1.0 and was left unchanged.
* The functional pass still pads met ends, against the functional setup
  slack that it sees.
* No sign-off run was made.
