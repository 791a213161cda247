.. ==========================================================================
.. signoff_top_first.rst  First whole sign-off run of the top
.. ==========================================================================

==================================
First Whole Sign-off Run, Top
==================================

1. Run
======

``make signoff THREADS=4`` ran from a fresh clone at commit 09ad6ea with an
empty build folder. It rebuilt both levels to GDS with the project's own
checks, ran the sign-off command on the slice and then started it on the
top.

2. Slice
========

The slice's whole run ended in ``SIGNOFF PASS pmap_slice: 28 passed``, with
frozen, antenna, rebuilt, levels, goals and faults not applicable. Its
gate simulation, coverage and mutants checks passed with the bench of that
commit.

3. Top
======

The top's run had not ended when the session closed, so its verdict is
not known. The following table gives the checks that had reported.

============ ======== ==========================================================
Check        Verdict  Items
============ ======== ==========================================================
lock         PASS     2 of 2
size         PASS     2 of 2
structure    FAIL     4 of 6: ``plot_tlast`` constant, ``ahb_htrans[0]`` unread
design       PASS     14 of 14
placement    PASS     4 of 4
crossings    FAIL     5 of 6: reset/core_rst_n reaches 902 endpoints
grid         PASS     7 of 7
equiv        PASS     6 of 6
rtl          PASS     6 of 6
macros       PASS     7 of 7
lvs          PASS     7 of 7
coverage     PASS     3 of 3
============ ======== ==========================================================

Both structure items are true of the design: every plot is one beat, so
TLAST is 1, and an AHB-Lite slave needs only HTRANS[1]. They are listed
under the structure check's allowances since commit a797507, which has not
been run in full. The crossings item stands in ``signoff/pending``. Timing,
power, IR drop, DRC, gate simulation and mutants of the top were not reached.
