.. ==========================================================================
.. pmap_reset_and_chains.rst  Top reset select and scan chain balance
.. ==========================================================================

==========================================
Top Reset Select and Scan Chain Balance
==========================================

1. Reset Crossing
=================

The first whole sign-off run of the top (commit 09ad6ea) failed the
crossings check on its reset entry. The report gave 902 endpoints, the
eight slice reset pins and 894 synchronously reset top registers:

.. code-block:: text

   FAIL  crossings    5 of 6 items passed, 279 s
           fail reset/core_rst_n: core_rst_n reaches g_slice[0].u_slice.core_rst_n,
           which is no flip-flop, ... and 856 more

The routed netlist showed the cause. Synthesis had mapped the test-mode
select ``scan_mode ? core_rst_n : second_stage`` to an ``AO222`` cell with
the three terms ``scan_mode & core_rst_n``, ``!scan_mode & second_stage``
and ``core_rst_n & second_stage``. The third term is redundant logically,
but it gives the raw reset a structural path to the output that holding
``scan_mode`` at 0 does not block. Every load of the synchronized reset
was therefore reached by the raw port.

The select is now written as two AND terms and an OR, with the two terms
kept as named wires (commit 388fc73). With ``scan_mode`` at 0 the port's
AND term is constant, so the raw reset reaches only the synchronizer's
asynchronous pins. The fabric reset synchronizer has the same structure.

The following table gives the check before and after.

============ ================== ===================================
Commit       Crossings          Reset entry
============ ================== ===================================
09ad6ea      FAIL, 5 of 6       902 endpoints reached by the raw reset
6a85fd8      PASS, 7 of 7       none (``--only crossings,structure``)
============ ================== ===================================

2. Scan Chain Balance
=====================

The top's core registers formed one chain of 15,487 flops, while each of
chains 0 to 7 (a slice's four chains in series) holds about 3,460. The
longest chain sets the number of shift cycles for each pattern, so the top
chain made test time about 4.5 times longer than needed. The core
registers are now cut into five chains (8 to 12) and the fabric registers
moved to chain 13, which adds four input and four output ports on the
south edge (commit 6a85fd8).

The following table gives the chain lengths of the placed top of commit
6a85fd8.

=========== ============== ==========
Chains      Clock          Flops
=========== ============== ==========
0 to 7      slice k        3,458 each
8 to 12     core           3,097 to 3,098
13          fabric         330
=========== ============== ==========

The top flow took 5 minutes from synthesis to GDS with the slice
unchanged. The routed top met setup by +40.7 ps at the slow corner and
hold by +6.9 ps at the fast corner in the flow's own extraction, against
+27.6 ps and +7.0 ps before, and the router left no violation.
