.. ==========================================================================
.. slice_port_budgets.rst  Slice port budgets and their use
.. ==========================================================================

=======================
Slice Port Budgets
=======================

1. Budget
=========

Every slice port is registered on both sides of the slice edge: the top's
spine stage or collector register on one side and the slice's port
register on the other. A port path therefore holds one clock to output,
two port buffers, the wire on each side and the setup time, and nothing
else. Of the 833 ps period, 25 ps of setup uncertainty leaves 808 ps,
which is split evenly: 400 ps outside the slice and 408 ps inside. Both
delays count from the registers' mean clock arrival (``at_mean_arrival``),
so the skew between the two levels' port registers is paid from the
margin on each side. The minimum delays are 0 on both sides.

The following table gives the budgets in the functional SDC. In shift mode
every port has 2,500 ps, a quarter of the 10 ns period.

================================================ ========= =========
Ports                                            Input     Output
================================================ ========= =========
``link_*``, ``sweep_credit``, ``cfg_*``,         400 ps    --
``core_rst_n``
``credit_return``, ``sweep_*``, ``busy``         --        400 ps
``scan_en``, ``scan_mode``, ``scan_in``,         208 ps    208 ps
``scan_out`` (a quarter of the period)
================================================ ========= =========

2. Use inside the slice
=======================

The placed slice of the placement record used the following part of its
side, at the slow corner with ideal clocks.

=============================== ============= ============ ==========
Path                            Used inside   Of           Slack
=============================== ============= ============ ==========
``link_data[170]`` to register  215.7 ps      365.3 ps     +149.7 ps
Register to ``sweep_data[37]``  219.7 ps      408.0 ps     +188.3 ps
=============================== ============= ============ ==========

The input side includes the register's setup time (42.7 ps), so the
required time inside is 365.3 ps rather than 408 ps.

3. Room for the top
===================

The top's side holds its register's clock to output (64 to 80 ps for the
scan flops at the slow corner, derated), an output buffer of about 25 ps
and the wire from its register to the slice edge. A register placed
within 30 um of the edge needs about 150 ps of the 400, so the top keeps
about 250 ps for skew against the slice's registers and for a longer wire.
Whether it does is judged by flat timing of both levels.

4. Cost
=======

A minimum input delay of 0 puts the earliest input at the registers' mean
clock arrival, so the input paths carry the flops' hold time on their own.
After the clock tree, about 650 hold buffers stand in front of the link and
configuration registers (the clock tree record). A minimum of 20 ps, the
top register's clock to output at the fast corner less its skew, would
remove most of them, but needs the top's agreement, because the top must
then hold its outputs for that long.
