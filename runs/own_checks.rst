.. ==========================================================================
.. own_checks.rst  Equivalence, SLVT share and reset checks
.. ==========================================================================

=================================================
Equivalence, SLVT Share and Reset Checks
=================================================

1. Equivalence
==============

The placed netlist of each level is written from its database with taps
and fillers left out, and proved equal to the RTL in functional mode. The
reference is the RTL of the level without its scan outputs, which the RTL
ties off and the layout drives from the chains. The same outputs become
internal wires in a copy of the netlist. The scan enable and scan mode are
held at 0, every clock of the level is named, and at the top the slices
are black boxes compared at their pins. Only a proof passes. The tool
commands stand in ``tools/equiv.mk``.

The following table gives the runs on the placed netlists, with four
threads.

============ ============ ============= ====== ========== =============
Target       Netlist      Verdict       Time   Boxes      Output points
============ ============ ============= ====== ========== =============
equiv-slice  pmap_slice   equivalent    7 s    16 banks   50
equiv-top    pmap         equivalent    17 s   8 slices   169
============ ============ ============= ====== ========== =============

Both checks stand in ``make ci``. The routed slice (``route.odb`` of the
first routing stage) was proved once in 7 s. Later runs of that target
compared a routing database built from an older synthesis with a newer RTL
and ended without an answer after 863 s, as such a pair must. The slice's
CI check now takes the netlist of its final stage, which was not built
here, so that check was not run.

1.1 Faulty netlists
-------------------

``make equiv-fault`` copies each placed netlist with its first ``XOR2x2``
made an ``XNOR2x2`` and expects a proved difference (exit 1). An answer
of no proof does not count as found.

========== ============================= ================ ======
Level      Change                        Verdict          Time
========== ============================= ================ ======
pmap_slice first XOR2 made XNOR2         not equivalent   20 s
pmap       first XOR2 made XNOR2         not equivalent   478 s
pmap_slice first AND2 made OR2           not equivalent   25 s
pmap       first AND2 made OR2           not equivalent   304 s
pmap       first AND2 made OR2, later    no answer        715 s
           netlist
========== ============================= ================ ======

The AND2 change differs only where its inputs differ, and at the top it
once ended without an answer after 715 s. The XOR2 change inverts in every
state, so the target now uses it. Neither fault target is in CI, because
the top's run takes about eight minutes.

2. SLVT Share
=============

``scripts/slvt_share.tcl`` counts the cells of a level's placed database,
macros, slices, taps and fillers aside, and fails above 28% SLVT. The
faulty input is a copy of the placed slice with every RVT cell made SLVT.

=========== ============================ ======= ======= ======
Target      Database                     Cells   SLVT    Result
=========== ============================ ======= ======= ======
slvt-slice  placed slice                 23,201  10.8%   pass
slvt-top    placed top                   65,086  2.2%    pass
slvt-fault  placed slice, RVT made SLVT  23,201  88.6%   fails
=========== ============================ ======= ======= ======

All three stand in ``make ci`` and take a few seconds once the database
exists.

.. code-block:: text

   PASS slvt_share: 10.8% of 23201 cells, 2516 SLVT, limit 28%
   PASS slvt_share: 2.2% of 65086 cells, 1457 SLVT, limit 28%
   FAIL slvt_share: 88.6% of 23201 cells, 20562 SLVT, limit 28%

3. Reset Check
==============

``tests/reset_x_tb.sv`` runs the top in four states from unknown registers.
Both resets are asserted at time zero for their minimum lengths (16 core
and 8 fabric cycles) with every input idle, and for 400 core cycles after
release every core edge samples ``det_ready``, ``plot_tvalid``,
``plot_tlast`` and ``scan_out``, and every fabric edge ``ahb_hreadyout``,
``ahb_hresp`` and ``irq``.

============== ============================== =========== ======== ======
Target         Design                         Unknown     Result   Time
============== ============================== =========== ======== ======
xcheck         RTL                            0 of 532    pass     0.5 s
xcheck-fault   RTL, plot FIFO count unreset   399 of 532  fails    0.8 s
xcheck-netlist placed netlists of both levels 399 of 532  fails    4 s
============== ============================== =========== ======== ======

In the faulty RTL copy the count of the plot FIFO has no reset, so
``plot_tvalid`` stays unknown, which the check finds at its first sample.

The netlist run finds ``scan_out[7:0]`` unknown in every core cycle after
reset, while the other control outputs are known. Each slice chain ends at
a flop of link FIFO storage, which has no reset, and in functional mode its
value reaches the slice's scan output and the top's. The RTL ties those
outputs to 0, so the RTL run cannot see it. The fix is to end each chain at
a flop that is reset, or to hold the scan outputs low outside shift. Until
then the miss is listed in ``signoff/pending`` as ``reset_x_netlist``, and
CI reports it and goes on.

.. code-block:: text

   RESET-X core samples 399, fabric samples 133, unknown 399
   reset check netlist: failure listed in signoff/pending

4. Not Checked
==============

* The equivalence of the slice's final netlist, which CI now checks, was
  not run, because the final stage had not been built.
* The equivalence checks hold the scan controls at 0, so shift mode is not
  compared. At the top the control rule is off because of its two clocks,
  so glitches and crossings are left to sign-off.
* The reset check runs the netlists without cell timing.
