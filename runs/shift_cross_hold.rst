.. ==========================================================================
.. shift_cross_hold.rst  Shift-mode hold between the clocks
.. ==========================================================================

======================================
Shift-Mode Hold Between the Clocks
======================================

1. Question
===========

Up to release 1.2 the shift SDC made hold false from ``fabric_clk`` to
``core_clk`` and back, because the clocks were taken as unrelated. That
reason does not hold in shift mode. Both clock ports carry the one shift
clock (Interface, section 3.1), ``scan_en`` is left free so that capture
is timed in this mode, and there is no separate capture mode (Integration
Notes, section 3). A capture pulse that reached both ports could therefore
let a core register take the value that a fabric register launched on the
same pulse, and neither the block's sign-off nor the chip's timing with
the hand-off shift SDC would report it. The same exception stood in the
hand-off shift SDC.

The fabric clock reaches its registers well before the core clock reaches
the top's core registers, because the core tree is balanced to the
slices' own insertion delay. So the fabric-to-core direction is the one at
risk, and the core-to-fabric direction has the same gap as margin.

2. Hold Between the Clocks
==========================

``make cross-hold-top`` times hold between the two clocks in shift mode,
with the shift SDC less its two clock-to-clock hold exceptions, on the
routed top ahead of the shift-mode ECO pass (stage ``eco``) and on the
final top, at SS and FF. The filter must remove exactly two lines, and the
script fails if either direction has no timed end. The following table
gives the results of the release 1.3 layouts, from the ``make signoff``
run of f1d3c2b (runs record Whole Sign-off Runs, section 11). The final
top gives the same figures as the shift pass's input in both revisions,
because that pass repairs only what the shift SDC times.

========= ====== ==================== ==================== ================
Revision  Corner Fabric to core       Core to fabric       Least gap of the
                 (134 ends)           (366 ends)           clock arrivals
========= ====== ==================== ==================== ================
Base      FF     -234.2 ps, 134 miss  +234.6 ps, 0 miss    223.5 ps
Base      SS     -389.7 ps, 134 miss  +444.8 ps, 0 miss    401.9 ps
Strip     FF     -187.5 ps, 134 miss  +199.9 ps, 0 miss    183.4 ps
Strip     SS     -313.3 ps, 134 miss  +375.9 ps, 0 miss    330.9 ps
========= ====== ==================== ==================== ================

The gap is the least core register arrival less the latest fabric
register arrival of the clock reports (Integration Notes, section 3). Up
to release 1.2 none of these ends was timed in either mode.

3. Trial: Timing the Hold
=========================

The first choice was to time this hold and meet it, with the shift ECO
pass repairing what the timer reports. Both tops were built with the two
exceptions removed from the shift SDC (working build of the release 1.3
RTL, before commit 73d0271). The following table gives the shift pass's
figures, from ``eco_shift.figures`` and ``eco_shift.modes`` of that
build.

======================================== ================ ================
Figure                                   Base             Strip
======================================== ================ ================
Shift hold at FF before the pass         -234.2 ps        -187.5 ps
Shift hold at SS before the pass         -389.7 ps        -313.3 ps
Shift-mode hold misses before the pass   134              135
Cells inserted by the pass               1,984            1,491
Shift hold at FF / SS after the pass     +5.9 / +17.4 ps  +8.0 / +22.8 ps
Functional setup at SS after the pass    -114.2 ps (21)   -162.3 ps
Shift setup at SS after the pass         -38.0 ps (5)     +110.7 ps
======================================== ================ ================

The pass met hold and failed its own mode check, which refuses any miss
left in any mode. The worst functional path after it, in the base
revision, runs from ``u_cdc.config_ack`` to ``u_cdc.core_clear_request``,
both on the core clock:

.. code-block:: text

   Endpoint                                       Required Actual  Slack
   u_cdc.core_clear_request$_DFF_P_/D               1373.8 1488.0 -114.2 (VIOLATED)
   u_cdc.core_slice_config[110]$_DFFE_PP_/D         1396.0 1470.1  -74.1 (VIOLATED)

The padding sits at the data pins of the core registers that take the
configuration word. Those pins also take same-clock paths through the
registers' load enable, which the padding slows as well. The crossing
paths themselves are bounded by one core period with
``-ignore_clock_latency``, so the later capture clock that makes the hold
requirement gives nothing back to setup. At SS the hold needs about
390 ps of delay on every fabric-to-core path, against a setup bound of
833 ps less the path itself. Meeting both would need the padding placed
ahead of the load-enable multiplexer on each of the 134 paths, about
1,500 to 2,000 delay cells, for a relation that exists only in test.

4. Decision
===========

A capture pulses one clock port alone. Each capture cycle pulses
``core_clk`` or ``fabric_clk``, and the other port is held. Shifting
pulses both ports together, which is safe because no chain crosses a
domain and every scan flop takes its scan input while ``scan_en`` is 1.
Paths between the domains are tested by a capture on the receiving clock
alone, launched by the last shift pulse. This is the usual treatment of
clock domains that are asynchronous in function, and it costs no cell.
The rule stands in the Integration Notes, section 3, and the Interface,
section 3.1, and the two exceptions of the shift SDC give it as their
reason. No other exception changed. The hand-off shift SDC carries the
same two exceptions, and the chip's pattern generation must keep the
rule.

5. Not Done
===========

The block cannot enforce the rule, and no pattern set was generated or
simulated with it. The functional SDC keeps its own hold exceptions
between the clocks, which are true there because the clocks are
asynchronous in function.
