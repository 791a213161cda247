.. ==========================================================================
.. slice_route_trial.rst  First routing of the slice
.. ==========================================================================

=========================
Slice First Routing Trial
=========================

1. Run
======

The slice with its clock tree (clock tree record) was routed with
``make route-slice``: a global route with a quarter of each layer kept
back, setup and hold repair on the global routes, an incremental global
route, detailed routing on M2 to M6 and filler cells. Slack is read on
the global routes, at the slow corner for setup and the fast one for hold.

2. Results
==========

The following table gives the figures of the run.

=============================== ======================
Figure                          Value
=============================== ======================
Global-route overflow           534, then 653 tracks
Setup WNS (global routes)       +9.4 ps
Hold WNS (global routes)        +8.9 ps
Repair on global routes         476 buffers, 86 hold
Router violations left          5,762
=============================== ======================

The router's closing line gives their kinds:

    Violations left: 2964 Metal Spacing on M4, 804 Lef58SpacingEndOfLine
    on M4, 798 Lef58EolKeepOut on M4, 622 Short on M4, 397 Corner Spacing
    on M4, 42 Lef58EolKeepOut on M5, 42 Short on M5, 24 Short on M6.

3. Cause
========

Nearly every violation stands on one of the eight pin edges of the banks
(x of about 5, 20, 35, 45, 60, 75, 90 and 100 um), in both rows, and
pairs a signal net with VDD or VSS on M4. The register file's M4 signal
pins are 24 nm deep at its edge, every 0.144 um, and its horizontal M4
supply pins end 48 nm inside the same edge, between them. The wire and
via that reach a signal pin on M4 break spacing and end-of-line rules
against the ends of the supply pins. The count stayed between 2,400 and
2,700 over the later rounds and the router stopped at 5,762, so more
rounds will not close it.

4. Next
=======

The pins must be reached without M4 wire along the edge, for example from
M3 or M5 straight over the pin, or with the channel's rows kept further
from the pin edge so that each pin gets its access straight across. This
is open, and the flow does not route in CI until it is closed.
