.. ==========================================================================
.. interface.rst  PMAP behaviour at the ports and registers
.. ==========================================================================

=================================
PMAP Persistence Map: Interface
=================================

1. Design
=========

PMAP keeps a persistence map of 256 range bins by 256 azimuth cells for
the plot extractor of a terminal air-surveillance radar. Detections enter
on four 64-bit valid/ready lanes, each updating the 16-bit record of its
polar cell. Azimuth-change markers on lane 0 start a sweep that trails the
antenna by a programmable guard, decays the records and declares the cells
that persist. Declared cells are joined into plots, and each plot leaves as
one 128-bit beat on an AXI4-Stream port. An AHB-Lite slave on the fabric
clock holds the thresholds and sweep settings, the status and the
interrupt.

This document gives everything that can be seen at the ports and
registers. The internal structure is given in the Block Specification.

Release 1.3 has the ports and registers of release 1.2, which added one
interrupt source, ``CLEAR_DONE`` (sections 7.2, 7.5 and 9), to those of
release 1.1. ``ID`` is the same in every release. Software tells release
1.1 from the later releases with ``irq`` masked at its interrupt
controller: it reads ``IRQ_ENABLE``, writes the value read with bit 1 set,
reads it back (bit 1 reads 0 in release 1.1 and 1 from release 1.2),
writes the first value again and then writes 2 to ``IRQ_STATUS``.

2. Ports
========

The following table lists the ports of ``pmap``. Each interface has a
fixed prefix.

===================== ===== ====== ========== ======================================
Port                  Dir   Width  Clock      Function
===================== ===== ====== ========== ======================================
``core_clk``          in    1                 Core clock
``fabric_clk``        in    1                 Fabric clock
``core_rst_n``        in    1      async      Core reset, active low
``fabric_rst_n``      in    1      async      Fabric reset (HRESETn), active low
``det_valid``         in    4      core       Valid of lane i at bit i
``det_ready``         out   4      core       Ready, the four bits always equal
``det_data``          in    256    core       Lane i at bits 64i+63 to 64i
``plot_tvalid``       out   1      core       TVALID
``plot_tready``       in    1      core       TREADY
``plot_tdata``        out   128    core       One plot (section 6.2)
``plot_tlast``        out   1      core       TLAST, always 1
``ahb_hsel``          in    1      fabric     HSEL
``ahb_haddr``         in    12     fabric     HADDR[11:0]
``ahb_htrans``        in    2      fabric     HTRANS
``ahb_hwrite``        in    1      fabric     HWRITE
``ahb_hsize``         in    3      fabric     HSIZE
``ahb_hwdata``        in    32     fabric     HWDATA
``ahb_hready``        in    1      fabric     HREADY of the bus
``ahb_hreadyout``     out   1      fabric     HREADYOUT
``ahb_hrdata``        out   32     fabric     HRDATA
``ahb_hresp``         out   1      fabric     HRESP
``irq``               out   1      fabric     Interrupt, active high, level
``scan_en``           in    1      either     Scan shift enable
``scan_mode``         in    1      either     Test mode
``scan_in``           in    14     either     Scan chain inputs
``scan_out``          out   14     either     Scan chain outputs
===================== ===== ====== ========== ======================================

3. Clocks, Modes and Resets
===========================

3.1 Clocks and Modes
--------------------

The two clocks are asynchronous to each other. The following table gives
their periods in each mode.

============== =================== =============== ===============================
Clock          Functional period   Shift period    Timed ports
============== =================== =============== ===============================
``core_clk``   0.833 ns (1.2 GHz)  10 ns (100 MHz) ``det_``, ``plot_``
``fabric_clk`` 2.5 ns (400 MHz)    10 ns (100 MHz) ``ahb_``, ``irq``
============== =================== =============== ===============================

Other periods are outside this specification.

In functional mode ``scan_en`` and ``scan_mode`` must be held at 0. In
shift mode both are 1, both clock ports carry the shift clock, every clock
gate is open and every register takes its reset from the reset port of its
domain in place of the reset synchronizer, so both reset ports must be
held inactive throughout shift mode, in capture cycles as well as while
shifting. A capture pulses one clock port alone, and
shifting pulses both (Integration Notes, section 3).

3.2 Resets
----------

Each domain has its own active-low reset, which may be asserted at any
time. ``core_rst_n`` may also be released at any time. ``fabric_rst_n`` is
the bus reset and must be released on a rising edge of ``fabric_clk``. The following table
gives the minimum length of each reset and what it does on its own.

================ ============== ===================================================
Reset            Minimum length Effect of this reset alone
================ ============== ===================================================
``core_rst_n``   16 core cycles Empties the ingress, the link to the slices, the
                                sweep, the plot former and the plot FIFO, so every
                                detection, marker and plot held inside is lost.
                                The map is then cleared. Registers keep their
                                values and are transferred to the core again.
``fabric_rst_n`` 8 fabric       Returns every register to its reset value. The
                 cycles         core keeps running on its last configuration until
                                the reset values arrive by transfer (section 7.4).
================ ============== ===================================================

A core reset has the following effects at the ports.

* ``det_ready`` and ``plot_tvalid`` fall as soon as ``core_rst_n`` is
  asserted, without waiting for a clock edge, so no detection is accepted
  and no plot beat completes while the reset is asserted.
* After release ``det_ready`` stays low until the map clear is done, at
  most 160 core cycles, and the core has taken its first configuration
  transfer (section 7.4).
* The first marker after the reset sets the sweep position and stores its
  blank flag, and sweeps nothing (sections 5.2 and 5.3).

A fabric reset has the following effects at the ports.

* While ``fabric_rst_n`` is low, ``ahb_hreadyout`` is high. ``ahb_hresp``
  is OKAY and ``irq`` is low from the first fabric edge of the reset.
* A transfer whose address phase falls in the first cycle after release is
  captured. If the register file is still in its internal reset when that
  transfer reaches its data phase, ``ahb_hreadyout`` is held low until the
  internal reset ends. The transfer then completes normally, so a write in
  the first cycle after release takes effect.
* No transfer is acknowledged and then lost.

When both resets are asserted together, each domain behaves as above. The
order in which the two are released is free. After the later release the
core takes the reset values of the registers within the transfer time of
section 7.4, and the map clear of the core reset runs with them.

4. Detection Lanes
==================

4.1 Handshake
-------------

Lane i transfers a report in a cycle in which ``det_valid[i]`` and
``det_ready[i]`` are both high. ``det_ready`` is registered, does not depend
on ``det_valid`` or ``det_data`` in the same cycle, and has the same value
on all four bits. The words transferred in one cycle form a beat, and beats
are taken in order. A lane may be idle in any beat.

``det_ready`` is low during a core reset, until the map clear after it is
done, while a clear requested by ``COMMAND.CLEAR`` is pending or running,
and when the block cannot take more reports.

4.2 Report Word
---------------

Bit 63 gives the kind of a report. Reserved bits must be 0. The following
table gives the detection word (bit 63 = 0).

========== ========= ======================================================
Bits       Field     Meaning
========== ========= ======================================================
63         kind      0
62:55      range     Range bin, 0 to 255
54:47      azimuth   Azimuth cell, 0 to 255
46:43      beam      Elevation beam, 0 to 15
42:38      doppler   Doppler filter, 0 to 31
37:22      amp       Amplitude, unsigned
21:0                 Reserved
========== ========= ======================================================

The following table gives the marker word (bit 63 = 1).

========== ========= ======================================================
Bits       Field     Meaning
========== ========= ======================================================
63         kind      1
62:55      azimuth   New antenna azimuth cell a
54         blank     1 while the antenna is in a blanked sector
53:0                 Reserved
========== ========= ======================================================

4.3 Qualification and Weight
----------------------------

A detection is qualified when ``DOPPLER_MASK`` bit ``doppler`` and
``BEAM_MASK`` bit ``beam`` are 1, ``amp`` is at least ``THR1`` and its
reserved bits are 0. Its weight is 1, plus 1 if ``amp`` is at least
``THR2``, plus 1 if ``amp`` is at least ``THR3``. An unqualified detection
is dropped without effect.

4.4 Marker Rules
----------------

A marker is taken only on lane 0. A marker on lane 1, 2 or 3, and a marker
with a reserved bit set, is dropped without effect. A marker that repeats
the azimuth of the last marker acted on is ignored, its blank flag
included. After a reset or a clear no marker counts as a repeat. The sender should send one marker for each new azimuth cell, in
antenna order, because the blank flag is stored only at the azimuth that a
marker names (section 5.3).

4.5 Ordering
------------

Detections to one cell have the same effect in any order, including
detections in one beat and detections to one word in one cycle, because
the score add saturates and the hit bit is only set. A marker divides the
stream. Every detection accepted in an earlier beat, and none accepted in
a later one, is applied before the marker acts. Detections on lanes 1 to 3
in the beat of a marker on lane 0 count as later than the marker.

4.6 Throughput and Latency
--------------------------

With no contention a detection is written to its record 11 core cycles
after the edge that accepts it. The following table gives the sustained
rates that the top-level testbench measures over at least 4000 cycles.

.. list-table::
   :header-rows: 1
   :widths: 45 40 15

   * - Traffic
     - Figure
     - At least
   * - Each lane a detection every cycle, the four lanes to four different
       slices
     - ``spread_detections_per_kcycle``
     - 3960
   * - All four lanes to one slice, the detections of each cycle in one
       word or in distinct banks (bank {azimuth[0], range[4:2]})
     - ``burst_detections_per_lane_kcycle`` (per update lane)
     - 990

Sixteen detections to one cell back to back on one lane are taken at one
a cycle, and the record ends at the saturated sum.

5. Map
======

5.1 Record and Update
---------------------

Each cell holds a 6-bit score, an 8-bit hit window, a declared flag and a
cluster flag, all 0 after a clear. Window bit k is the hit of the scan k
scans ago. A qualified detection with weight w sets

  score = min(63, score + w), window bit 0 = 1.

5.2 Sweep Position
------------------

The block keeps a sweep end E and a sweep pointer P, which are invalid
after a reset and after a clear. G is ``SWEEP_CFG.GUARD`` as it stands
when the marker acts, and a is the marker's azimuth.

* If E is invalid, E and P become (a - G) mod 256 and nothing is swept.
* Otherwise, if d = (a - G - E) mod 256 lies in 1 to 127, E becomes
  (a - G) mod 256. For any other d, E is unchanged.

Every column from P + 1 to E is then swept once, in order, and P follows.
A marker acts only when every column of the earlier markers has been
swept (P = E).
A change of G therefore never skips or repeats a column, and a marker that
moves backwards sweeps nothing. A detection to column c is late, and is
dropped without effect, when E is valid and (E - c) mod 256 lies in 0 to
127.

5.3 Blanking
------------

The blank flag of each marker acted on is stored at the marker's own
azimuth. When a marker with blank 0 finds the stored flag of its column at
1, that column is cleared before any detection that follows the marker is
applied, so the detections of the first scan after blanking are kept. A
column whose stored flag is 1 when it is swept is not read or changed, and
it closes every open plot (section 6.3).

5.4 Column Sweep
----------------

Sweeping a column changes each of its 256 records as follows, with DECAY,
M, N and SCORE_THR from ``SWEEP_CFG``.

* s = max(0, score - DECAY).
* hits = the number of ones among window bits 0 to N - 1, before the
  shift.
* declared = (hits >= M) and (s >= SCORE_THR).
* cluster = declared and the old declared flag.
* The window shifts by one scan, and window bit 0 becomes 0.

The declared cells of the column and their values of s go to the plot
former in range order 0 to 255.

6. Plot Stream
==============

6.1 Handshake
-------------

The plot stream follows AXI4-Stream. A beat completes in a cycle in which
``plot_tvalid`` and ``plot_tready`` are both high. ``plot_tdata`` and
``plot_tlast`` hold while ``plot_tvalid`` is high and ``plot_tready`` is
low. Every beat is one whole plot, and ``plot_tlast`` is always 1. A plot
that waits for ``plot_tready`` is never dropped. When ``plot_tready`` stays
low, the plot FIFO of 16 beats fills and the plot former stalls. The sweep
then stops, markers wait (section 5.2), and the detection FIFOs and credits
fill until ``det_ready`` falls. Nothing is lost.

6.2 Plot Beat
-------------

The following table gives the fields of ``plot_tdata``. Azimuth is
unwrapped from the plot's first column f, so a cell in column a counts as
f + ((a - f) mod 256), from 0 to 381.

=========== ============== ====================================================
Bits        Field          Meaning
=========== ============== ====================================================
127         truncated      The plot lost cells to table overflow
126         extent         Closed at the azimuth extent limit
125:118     az_first       First column f
117:110     az_last        Last column, mod 256
109:102     range_first    Lowest range bin
101:94      range_last     Highest range bin
93:79       count          Number of cells
78:58       score_sum      Sum of s
57:30       range_sum      Sum of s times range
29:0        az_sum         Sum of s times unwrapped azimuth
=========== ============== ====================================================

The widths follow from the largest plot, 127 columns by 256 ranges with
every s at 63, and no field can overflow.

6.3 Plot Forming
----------------

The plot former takes the declared cells of each column in range order and
has 16 plot slots. A run is a set of declared cells adjacent in range
within one column. Cells are adjacent across columns when they have the
same range in consecutive swept columns.

* A run whose first cell is adjacent to an open plot joins that plot. Any
  other run starts a new plot in the lowest free slot. When a run meets
  further open plots of the previous column, the plots that it connects
  are merged into one.
* If a run needs a new plot and no slot is free, the run is lost. Its cells are
  counted in no plot, ``OVERFLOW_COUNT`` is incremented and
  ``IRQ_STATUS.PLOT_OVERFLOW`` is set. A plot that the lost run touches, in
  this column or the previous one, is sent with ``truncated`` set.
* A slot merged into another becomes free at the end of the next column.
* At the end of a column, every open plot that got no cell in it is closed.
  A plot that got a cell in the column and whose azimuth extent (last
  column minus first column plus 1) has reached ``PLOT_CFG.EXTENT_LIMIT``
  is closed with ``extent`` set. No other close sets it.
* A blanked column closes every open plot.

A plot is confirmed when at least one of its cells has the cluster flag,
and a merged plot is confirmed when either part is. When
``PLOT_CFG.CONFIRMED_ONLY`` is 1, a plot that closes unconfirmed is not
sent and is not counted. Plots leave in the order of the column at which they closed. Among plots
closed at one column the order is free.

7. Registers
============

7.1 Access
----------

The registers are 32 bits wide. Only word transfers (HSIZE = 2) to
word-aligned addresses are accepted. Transfers with HTRANS IDLE or BUSY
get a zero-wait OKAY response. A write takes effect at the end of its data
phase, and a read in the next address phase returns the new value.
Unlisted bits read 0 and ignore writes.

7.2 Register Map
----------------

The following table gives the register map with each field's reset value.

======= ================= ====== =========================================================
Offset  Name              Access Fields (reset value)
======= ================= ====== =========================================================
0x000   ID                RO     [31:0] 0x504D4150
0x004   COMMAND           WO     [0] CLEAR, write 1 to start a map clear, reads 0
0x008   STATUS            RO     [0] CLEAR_BUSY (0), [1] CFG_PENDING (0)
0x00C   IRQ_STATUS        W1C    [0] PLOT_OVERFLOW (0), [1] CLEAR_DONE (0)
0x010   IRQ_ENABLE        RW     [0] PLOT_OVERFLOW (0), [1] CLEAR_DONE (0)
0x014   OVERFLOW_COUNT    RO     [15:0] runs lost (section 6.3), saturating at 0xFFFF (0)
0x020   AMP_THR01         RW     [15:0] THR1 (0x0100), [31:16] THR2 (0x0400)
0x024   AMP_THR2          RW     [15:0] THR3 (0x1000)
0x028   DOPPLER_MASK      RW     [31:0] (0xFFFFFFFF)
0x02C   BEAM_MASK         RW     [15:0] (0xFFFF)
0x030   SWEEP_CFG         RW     [6:0] GUARD (2), [11:8] M (3), [15:12] N (4),
                                 [21:16] SCORE_THR (8), [29:24] DECAY (1)
0x034   PLOT_CFG          RW     [6:0] EXTENT_LIMIT (32),
                                 [8] CONFIRMED_ONLY (0)
======= ================= ====== =========================================================

The CLEAR_DONE bits are from release 1.2; in release 1.1 bit 1 of both
registers reads 0 and ignores writes.

A value written outside its range is stored clamped, and the core uses
exactly the value that reads back. The following table gives the clamps.

================ ===================== ===========
Field            Written               Stored
================ ===================== ===========
GUARD            0 or 1                2
M, N             0                     1
M, N             9 to 15               8
EXTENT_LIMIT     0                     1
================ ===================== ===========

7.3 Errors
----------

A transfer to an unmapped offset, of any size other than a word, to an
unaligned address, or a write to a read-only register gets the two-cycle
ERROR response and changes nothing. A write to COMMAND is accepted.
A read of COMMAND returns 0.

7.4 Transfer to the Core
------------------------

The configuration crosses to the core continuously, so the core takes any
written value within 20 fabric cycles plus 10 core cycles.
``STATUS.CFG_PENDING`` is 1 from a write to AMP_THR01 to PLOT_CFG, or of 1
to ``COMMAND.CLEAR``, until the core has taken it.
``STATUS.CLEAR_BUSY`` is 1 from a write of ``COMMAND.CLEAR`` until the end of
the clear has been transferred back, and during the map clear after a core
reset. ``OVERFLOW_COUNT`` is a copy of the core's count and lags it by up to
the same time. The whole register set is transferred again after
either reset ends.

7.5 Interrupt
-------------

``irq`` is the OR over both bits of ``IRQ_STATUS & IRQ_ENABLE``, driven
from a register: it follows the bits one fabric cycle later.
``IRQ_STATUS.PLOT_OVERFLOW`` is set when a transferred overflow count
differs from the one before and is not zero, in the cycle in which
``OVERFLOW_COUNT`` takes that count. The first count after a fabric
reset only loads ``OVERFLOW_COUNT``, and the count of zero after a core
reset sets nothing. A core reset leaves the status word in flight as it
is while the fabric side can still take it, so after a core reset alone
``OVERFLOW_COUNT`` goes from the old count to zero and only a lost run
sets the bit. The bit is cleared by writing 1 to it, and a new overflow
in the same cycle leaves it set.

From release 1.2, ``IRQ_STATUS.CLEAR_DONE`` is set when
``STATUS.CLEAR_BUSY`` falls from 1 to 0, so that software need not poll
``STATUS`` after ``COMMAND.CLEAR``. If a read of ``STATUS`` in fabric
cycle t would return CLEAR_BUSY = 1 and one in cycle t + 1 would return 0,
a read of ``IRQ_STATUS`` returns CLEAR_DONE = 1 from cycle t + 2, and
``irq`` rises in cycle t + 3 if ``IRQ_ENABLE.CLEAR_DONE`` is 1. A read in
cycle t is one whose data phase is in cycle t. Every fall sets it,
whatever made CLEAR_BUSY 1: a clear commanded by ``COMMAND.CLEAR``, the
map clear after a core reset (section 3.2), or both at once. The bit is cleared by writing 1 to it. A W1C write whose data
phase is in cycle t + 1 leaves it set, and one in cycle t + 2 or later
clears it. Writing 1 while CLEAR_BUSY is still 1 clears the bit, and the
coming fall sets it again. ``IRQ_ENABLE.CLEAR_DONE`` is read and written
like ``IRQ_ENABLE.PLOT_OVERFLOW``.

CLEAR_BUSY follows the status words transferred from the core
(section 7.4), so it falls up to one status transfer time after the core's
clear has ended. The map clear after power-up sets CLEAR_DONE, so
software writes 2 to ``IRQ_STATUS`` before it sets
``IRQ_ENABLE.CLEAR_DONE``.

The resets act on the CLEAR_DONE bits as follows. A status transfer time
is the time of section 7.4 for a status word to cross.

* A fabric reset sets both CLEAR_DONE bits to 0 from its first fabric edge,
  like every register, and a fall of CLEAR_BUSY while the register file is
  in reset sets nothing. CLEAR_BUSY reads 0 after the release until the
  first status word arrives, and that word is the one that the core
  latched when the reset was asserted. CLEAR_BUSY therefore reads the
  core's state at the assertion until up to one status transfer time
  after the release, and then its present state, and CLEAR_DONE is set
  when it falls. So a fabric reset during a clear, or a
  clear that ends during a fabric reset, gives CLEAR_DONE = 1 at the end of
  the clear or shortly after the release. CLEAR_DONE stays 0 only where the
  core was not clearing at the assertion and is not clearing after the
  release.
* A core reset alone leaves both bits as they are. The map clear after it
  makes CLEAR_BUSY 1 from the first status word that the core latches
  after the reset is asserted, and CLEAR_DONE is set when it falls at the
  end of the map clear. A core reset during a commanded clear gives one
  fall, at the end of the map clear after the reset. A core reset within
  one status transfer time after the end of a commanded clear can give two
  falls, one for each clear, so CLEAR_DONE may be set twice.
* With both resets, the fabric reset acts as above. CLEAR_DONE is set at
  the end of the core's map clear, or, where that clear ended before the
  fabric's release, shortly after the release.
* A transfer in the first cycle after either release reads and writes the
  CLEAR_DONE bits like the other bits (section 3.2).

8. Scan
=======

Full scan covers both domains, with no chain crossing a domain. Chain k
for k = 0 to 7 runs from ``scan_in[k]`` through the four chains of slice k
to ``scan_out[k]``. Chains 8 to 12 hold the top's core-domain registers in
five parts that differ by at most one register, and chain 13 holds its
fabric-domain registers. The scan cells have an inverting output, so
a chain may invert. The length and polarity of each chain are given with
the netlist of each revision (the chain listing of the scan shift
simulation). In functional mode ``scan_out`` carries no
function.

9. Requests That Meet
=====================

The following table gives the outcome wherever two requests can meet on
one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Detections to one word, or to one cell, in one cycle
     - They are merged into one update. Each record gets the saturated sum
       of its weights and its hit bit. The order is free.
   * - Detections to one cell in consecutive cycles
     - Each sees the result of the one before, with no stall. The order
       is free.
   * - A marker and detections in the same beat
     - The detections on lanes 1 to 3 are applied after the marker acts.
   * - Sweep of a column and detections to it
     - A detection accepted before the marker that schedules the sweep is
       applied first. A detection accepted after it is late and dropped
       when its column lies at or behind the sweep end (section 5.2).
   * - Unblanking and detections of the new scan
     - The column is cleared before any detection behind the unblanking
       marker, and those detections are kept.
   * - ``COMMAND.CLEAR`` and detection traffic
     - ``det_ready`` falls when the request reaches the core. Every report
       accepted before that is applied and then cleared, so the map is
       empty when the core's clear ends. ``det_ready`` rises then, up to one
       status transfer time before ``STATUS.CLEAR_BUSY`` falls, so reports
       accepted in that time may already be applied when it falls. Open plots and columns not yet formed are
       discarded, and plots already waiting at the plot port are sent.
   * - A write to ``SWEEP_CFG`` and a column in progress
     - GUARD is taken when each marker acts. DECAY, M, N and SCORE_THR are
       taken for each 64-bit word of the column, so a write that reaches
       the core during a column can apply to part of it.
   * - A write to the thresholds or masks and detection traffic
     - Each detection is qualified with the values the core holds when it
       enters its slice, so reports near the write may see either value.
   * - A write to ``PLOT_CFG`` and open plots
     - EXTENT_LIMIT is applied at the end of each column to every open
       plot.
   * - A W1C write to ``IRQ_STATUS`` and a new overflow
     - The new overflow wins and the bit stays set.
   * - A W1C write to ``IRQ_STATUS.CLEAR_DONE`` and a fall of
       ``STATUS.CLEAR_BUSY`` (from release 1.2)
     - A write whose data phase is in the first cycle in which ``STATUS``
       reads CLEAR_BUSY = 0 leaves the bit set. A later write clears it.
   * - ``COMMAND.CLEAR`` while a clear is running (from release 1.2)
     - CLEAR_BUSY stays 1 until both clears have ended, and CLEAR_DONE is
       set once, at that end.
   * - A core reset and a commanded clear (from release 1.2)
     - A core reset during the clear gives one fall, at the end of the map
       clear after the reset. A core reset within one status transfer time
       after the end of the clear can give two falls.
   * - A fabric reset and a clear (from release 1.2)
     - Both CLEAR_DONE bits are 0 after the reset. CLEAR_DONE is set at the
       end of the clear, or shortly after the release if the clear ended
       during the reset (section 7.5).
   * - Reset of both domains at once
     - Each domain resets as in section 3.2, and the release order is
       free.
