.. ==========================================================================
.. spec.rst  PMAP persistence map specification
.. ==========================================================================

===========================================
PMAP Persistence Map: Block Specification
===========================================

1. Design
=========

PMAP keeps the scan-to-scan persistence of radar detections for the plot
extractor of a terminal air-surveillance radar. The map covers 256 range bins
of 0.5 nmi by 256 azimuth cells of 1.4 degrees, and each polar cell has a
16-bit record. Detections arrive from the CFAR stage on four 64-bit lanes and
update their records. A sweep that trails the antenna decays the records,
declares the cells that persist, and passes them to a plot former, which joins
declared cells into plots and sends them on a 128-bit AXI4-Stream. An
AHB-Lite slave on the fabric clock holds thresholds and decay settings.

The block is built in ASAP7 at 1.2 GHz as one top level (``pmap``) and eight
copies of one hardened slice (``pmap_slice``). Slice k holds range bins
32k to 32k+31 for all 256 azimuth cells in 16 banks of ``fakeregfile_128x64``.

The following table lists the levels.

=========== ============== ==================================================
Level       Module         Contents
=========== ============== ==================================================
Top         ``pmap``       Ingress, spine link pipeline, root clock gates,
                           collect, plot former, plot output, registers, CDC
Slice       ``pmap_slice`` Link FIFOs, issue, update lanes, bank crossbar,
                           16 SRAM banks, sweep
=========== ============== ==================================================

2. Clocks, Resets and Modes
===========================

2.1 Clocks
----------

The block has two clocks. They are asynchronous to each other. In shift mode
both clock ports carry the 100 MHz shift clock and keep their names.

============== =================== ============== =========================
Clock          Functional period   Shift period   Domain
============== =================== ============== =========================
``core_clk``   0.833 ns (1.2 GHz)  10 ns          Ingress, spine, slices,
                                                  collect, plot former
``fabric_clk`` 2.5 ns (400 MHz)    10 ns          AHB-Lite slave, registers
============== =================== ============== =========================

The core clock is eight times the 150 MS/s range-sample rate.

2.2 Resets
----------

Each domain has its own active-low reset, asserted asynchronously and
released through ``pmap_reset_sync`` (two stages). ``fabric_rst_n`` is also
the AHB-Lite HRESETn, so it is released on a rising edge of ``fabric_clk``,
as AHB-Lite requires, and is timed as a fabric input at its release. Registers behind the
synchronizer use a synchronous reset, because ASAP7 has no scan flip-flop
with an asynchronous reset. Datapath registers have no reset.

The following table gives each reset's effect and minimum length.

================ ============ ===================================================
Reset            Min. length  Effect
================ ============ ===================================================
``core_rst_n``   16 core      Clears the core domain: ingress, link pipeline,
                 cycles       credit counters, collect, plot former, plot FIFO,
                              every slice's FIFOs, lanes and sweep state. The
                              root clock gates are forced open while it is
                              asserted. After release each slice clears its
                              map (section 7.7). The register values are kept
                              and transferred again to the core.
``fabric_rst_n`` 8 fabric     Returns every register to its reset value and
                 cycles       clears the fabric side of both transfers. The
                              core keeps running with its last configuration
                              until the reset values arrive by transfer.
================ ============ ===================================================

The core minimum is derived as follows, counting core clock edges while
``core_rst_n`` is low. The synchronizer's output is asserted at once, so
the root gates open within one edge (1). The top's registers take their
synchronous reset on the next edge (2). The slice registers the reset in
its port register (3) and applies it on the next edge (4). The slice's
busy output and the gate enables then settle (5 and 6). Six edges are the
least, and 16 leaves room for the insertion delay of the trees and for a
reset that starts just after an edge. The fabric minimum covers the
two-stage synchronizer (2 edges), the register file (1) and the fabric
side of each transfer handshake (1), doubled.

The following rules hold during and after a reset.

* ``det_ready`` and ``plot_tvalid`` are low from the moment ``core_rst_n``
  is asserted. Each is gated by the asynchronously asserted output of the
  core reset synchronizer.
* ``det_ready`` stays low after release until every slice has finished its
  map clear (128 cycles plus the pipeline, at most 160 core cycles) and the
  core has taken its first configuration transfer.
* The AHB-Lite port follows the bus reset rules of AHB-Lite, with
  ``fabric_rst_n`` as HRESETn. ``ahb_hreadyout`` is high while
  ``fabric_rst_n`` is low, and ``ahb_hresp`` is OKAY from its first fabric
  edge. The address-phase registers take ``fabric_rst_n`` directly as a
  synchronous reset, so a transfer in the first cycle after release is
  captured. If the internal synchronized reset is still asserted when a
  captured transfer reaches its data phase, ``ahb_hreadyout`` is held low
  until it ends. No transfer is lost or
  acknowledged while the register file is in reset.
* The whole register set is transferred to the core again when either reset
  ends (section 10.3).

2.3 Modes
---------

The modes are ``func`` and ``shift``. In shift mode ``scan_en`` opens every
clock gate through its test enable, and ``scan_mode`` selects the reset
ports in place of the synchronizer outputs. Both reset ports are held
inactive throughout shift mode, in capture cycles as well as while
shifting (Integration Notes, section 3). Each mode has its
own SDC at each level.

3. Top-Level Ports
==================

The ports are grouped by interface. Each prefix is fixed.

===================== ===== ====== ========== ==================================
Port                  Dir   Width  Clock      Function
===================== ===== ====== ========== ==================================
``core_clk``          in    1      --         Core clock
``fabric_clk``        in    1      --         Fabric clock
``core_rst_n``        in    1      async      Core reset, active low
``fabric_rst_n``      in    1      async      Fabric reset (HRESETn), active low
``det_valid``         in    4      core       Lane valid, lane i
``det_ready``         out   4      core       Lane ready (all four bits equal)
``det_data``          in    256    core       Lane i at bits 64i+63 to 64i
``plot_tvalid``       out   1      core       AXI4-Stream TVALID
``plot_tready``       in    1      core       AXI4-Stream TREADY
``plot_tdata``        out   128    core       One plot per beat (section 9.4)
``plot_tlast``        out   1      core       Always 1
``ahb_hsel``          in    1      fabric     AHB-Lite HSEL
``ahb_haddr``         in    12     fabric     HADDR[11:0]
``ahb_htrans``        in    2      fabric     HTRANS
``ahb_hwrite``        in    1      fabric     HWRITE
``ahb_hsize``         in    3      fabric     HSIZE
``ahb_hwdata``        in    32     fabric     HWDATA
``ahb_hready``        in    1      fabric     HREADY (bus)
``ahb_hreadyout``     out   1      fabric     HREADYOUT
``ahb_hrdata``        out   32     fabric     HRDATA
``ahb_hresp``         out   1      fabric     HRESP
``irq``               out   1      fabric     Interrupt, active high, level
``scan_en``           in    1      either     Scan shift enable
``scan_mode``         in    1      either     Test mode (reset bypass)
``scan_in``           in    14     either     Scan chain inputs
``scan_out``          out   14     either     Scan chain outputs
===================== ===== ====== ========== ==================================

The following table gives the port budgets, the delays outside the block
counted from the mean clock arrival at the block's port registers. The
minimum delay of every input and output is 0. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output drives 4 fF. The budgets are the
same in both revisions.

============================= ========== ================= ==================
Ports                         Clock      Input delay (max) Output delay (max)
============================= ========== ================= ==================
``det_``                      core       330 ps            330 ps
``plot_``                     core       420 ps            420 ps
``ahb_``, ``irq``             fabric     1.1 ns            1.1 ns
``scan_in``, ``scan_out``     either     25% of period     25% of period
Every port in shift mode      shift      2.5 ns            2.5 ns
============================= ========== ================= ==================

``scan_en`` and ``scan_mode`` are held by case analysis in the functional
mode. In shift mode ``scan_mode``, ``core_rst_n`` and ``fabric_rst_n`` are
held at 1 in the top's SDC, and ``scan_en`` is timed on the core clock with
the shift budget, and its paths into the fabric domain are bounded by one
shift period.

A detection lane transfers a word in a cycle in which both ``det_valid[i]``
and ``det_ready[i]`` are high. ``det_ready`` is registered and does not
depend on ``det_valid`` or ``det_data`` in the same cycle. The plot stream
follows AXI4-Stream: ``plot_tdata`` and ``plot_tlast`` hold while
``plot_tvalid`` is high and ``plot_tready`` low.

4. Report Word
==============

Every lane word is a report of one of two kinds, selected by bit 63. All
reserved bits must be zero. A slice drops a report with a reserved bit set,
and returns its credit.

The detection word (bit 63 = 0) has the following fields.

========== ======= ========================================================
Bits       Field   Meaning
========== ======= ========================================================
63         kind    0
62:55      range   Range bin, 0 to 255; bits 62:60 select the slice
54:47      azimuth Azimuth cell, 0 to 255
46:43      beam    Elevation beam, 0 to 15
42:38      doppler Doppler filter, 0 to 31
37:22      amp     Amplitude, unsigned
21:0       --      Reserved, zero
========== ======= ========================================================

The marker word (bit 63 = 1) has the following fields.

========== ======= ========================================================
Bits       Field   Meaning
========== ======= ========================================================
63         kind    1
62:55      azimuth New antenna azimuth cell a
54         blank   1 while the antenna is in a blanked sector
53:0       --      Reserved, zero
========== ======= ========================================================

A marker is valid only on lane 0. The ingress drops a marker that arrives
on lane 1, 2 or 3. A cycle that transfers a marker on lane 0 may transfer
detections on lanes 1 to 3; these are ordered after the marker.

4.1 Qualification and Weight
----------------------------

A detection is qualified when ``DOPPLER_MASK[doppler]`` and
``BEAM_MASK[beam]`` are 1, ``amp`` is at least ``THR1`` and the reserved
bits are zero. An unqualified detection is dropped in the slice. The weight
of a qualified detection is

  weight = 1 + (amp >= THR2) + (amp >= THR3),

so it lies from 1 to 3. The comparisons are unsigned.

5. Record and Map Organization
==============================

5.1 Record
----------

A record is 16 bits.

========== ========== ===================================================
Bits       Field      Meaning
========== ========== ===================================================
15:10      score      Hit score, 0 to 63
9:2        window     Hit window; bit 2 (window bit 0) is the current scan
1          declared   Declared at the last sweep
0          cluster    Declared at the last two sweeps
========== ========== ===================================================

Window bit k is the hit of the scan k scans ago. A hit sets window bit 0.

5.2 Banks
---------

A 64-bit word holds the records of four adjacent range cells: record j at
bits 16j+15 to 16j. Within slice k, cell (r, a) with local range
r = range - 32k lies in

* word ``w = r[4:2]`` of its column, record ``j = r[1:0]``,
* bank ``b = {a[0], w}`` (0 to 15),
* address ``a[7:1]`` (0 to 127).

The eight words of one azimuth column therefore lie in eight different
banks. Each bank is one ``fakeregfile_128x64`` behind ``pmap_bank_ram``: one
read port and one write port with a bit write mask, both on the core clock.
A read and a write of one address in one cycle return the old word. The
design never depends on this, because forwarding covers every write in
flight.

6. Ingress and Spine
====================

6.1 Ingress
-----------

The ingress takes the four lanes as one beat. ``det_ready`` is one
registered signal driven to all four bits: it is high when the two-entry
skid buffer of the port register stage has space, the core is out of reset,
the map clear is done, and no clear is pending. A beat (the words of one
cycle, with their valids) moves through the ingress in order.

The decode stage steers each detection to slice ``range[7:5]`` on its own
lane and checks the credit counter of that slice and lane. A marker on lane
0 is broadcast to all slices on lane 0 and needs a credit in all 32
counters. A beat that holds a marker is split: the marker goes alone, and
the detections of lanes 1 to 3 follow in the next cycle. A beat moves only
when every report in it has its credits; otherwise the whole beat waits.

The credit counters, one for each slice and lane, start at the FIFO depth
of 16 and count down on each report sent and up on each ``credit_return``.
A broadcast marker takes one credit from each of the 32.

6.2 Link Pipeline
-----------------

Two repeater stages carry the 256-bit report bus and each slice's four
valids east along the spine. The second stage drives the slice pins. The
same pipeline carries the credit returns and sweep results back, two stages
each way. Each stage's data registers load only with a valid, so that they
hold still at idle.

7. Slice
========

7.1 Slice Ports
---------------

Every slice port is registered inside the slice. The following table lists
the ports.

====================== ===== ====== ===================================================
Port                   Dir   Width  Function
====================== ===== ====== ===================================================
``core_clk``           in    1      Gated core clock from the root gate
``core_rst_n``         in    1      Synchronous core reset from the top, active low
``link_valid``         in    4      Report valid for each lane
``link_data``          in    256    Report bus, lane i at bits 64i+63 to 64i
``link_clear``         in    1      One-cycle pulse: start a map clear
``credit_return``      out   4      One-cycle pulse per FIFO entry freed, per lane
``sweep_valid``        out   1      Sweep result beat valid
``sweep_data``         out   44     Sweep result beat (section 8.4)
``sweep_credit``       in    1      One-cycle pulse: one column of space freed at the top
``cfg_thr1``           in    16     Amplitude threshold 1
``cfg_thr2``           in    16     Amplitude threshold 2
``cfg_thr3``           in    16     Amplitude threshold 3
``cfg_doppler_mask``   in    32     Doppler mask
``cfg_beam_mask``      in    16     Beam mask
``cfg_guard``          in    7      Sweep guard G, 2 to 127
``cfg_m``              in    4      m of m-of-n, 1 to 8
``cfg_n``              in    4      n of m-of-n, 1 to 8
``cfg_score_thr``      in    6      Score threshold
``cfg_decay``          in    6      Score decay per sweep
``busy``               out   1      Slice has work (section 11)
``scan_en``            in    1      Scan shift enable
``scan_mode``          in    1      Test mode
``scan_in``            in    4      Scan chain inputs
``scan_out``           out   4      Scan chain outputs
====================== ===== ====== ===================================================

The ``cfg_`` inputs are static: the top changes them only through the
configuration transfer, and a slice samples them into its own registers.

7.2 Link and FIFOs
------------------

The link port register captures ``link_valid``, ``link_data`` and
``link_clear``. In the next cycle each valid lane's report is decoded,
qualified and written into that lane's input FIFO, 16 entries deep. A
marker with ``link_valid[0]`` is written into all four FIFOs as a barrier
entry. A report that is dropped (unqualified, or reserved bits set) is not
written, and its credit is returned at once. Each FIFO entry freed returns
one credit on ``credit_return[lane]``. A lane can free two entries in one
cycle (a pop at its head and a drop at its write), so each lane keeps a
count of credits owed and sends at most one pulse a cycle.

7.3 Issue
---------

Each cycle the issue stage looks at the heads of the four FIFOs and at the
sweep's next maintenance operation, and issues up to ``UPDATE_LANES``
operations on distinct banks. An operation works on one word.

* Detection heads whose cell lies in one word are merged into one
  operation. Its per-record weight is the sum of the merged weights (at most
  12) and its per-record mask marks each record that was hit.
* Two operations on different words of one bank never issue in one cycle.
* An operation on a word that was issued in the previous cycle goes to the
  same lane. Any other operation takes any free lane.
* A detection whose column is at or behind the sweep end (section 8.2) is
  late: it is dropped at the head and its credit returned.
* A maintenance operation (sweep or clear) is issued only if its word was not
  issued in the previous cycle, and no operation on its word is issued in the
  next cycle.
* A maintenance operation that has waited 8 cycles holds its bank and a
  lane from then on: no detection issues on that bank until it has issued.
  Priority that acted only in a cycle in which the operation could issue
  would let a detection on its word in every cycle starve it.
* Among heads that compete for a bank or for lanes, a round-robin pointer
  that advances each cycle chooses.

Detections to one cell from different lanes may be issued in any order. The
result is the same, because the score add saturates and the window bit is
set.

7.4 Update Lane
---------------

Each lane is a pipeline of five stages. I is the cycle in which the
operation stands in the issue register.

===== ================================================================
Stage Action
===== ================================================================
I     Issue register: bank, address, kind, per-record weight and mask
R     Read address through the crossbar, captured by the bank
D     Read data through the crossbar, corrected by forwarding, into
      the lane's read-data register
U     Update loop: the new word into the result register
W     Result register drives write data and mask through the crossbar,
      captured by the bank; the word then moves to the write register
===== ================================================================

Forwarding, for an operation X on word A issued at cycle I, against an
earlier operation Y on A issued at I - k:

When several sources match, the youngest wins: k = 1 over k = 2 over k = 3
over the bank. A write register forwards only in the cycle after W.

===== ===========================================================================
k     Source of Y's result
===== ===========================================================================
1     Same lane. U selects the lane's own result register in place of the
      read-data register. This is the update loop.
2     Any lane. D takes Y's word from that lane's result register.
3     Any lane. D takes Y's word from that lane's write register, because
      Y's write and X's read fall on one edge.
4+    The bank.
===== ===========================================================================

The update loop holds the forwarding select, the saturating score add and
the window set, and nothing else. A detection operation computes, for each
record j whose mask bit is set,

  score = min(63, score + weight_j), window bit 0 = 1,

and leaves the other records unchanged. It writes only the hit records.

7.5 Sweep Operation
-------------------

A sweep operation on a word computes, for each of its four records,

* ``s = max(0, score - DECAY)``,
* ``hits`` = number of ones among window bits 0 to N-1,
* ``declared = (hits >= M) and (s >= SCORE_THR)``,
* ``cluster = declared and old declared``,
* ``window = window << 1`` (window bit 0 becomes 0),

and writes ``{s, window, declared, cluster}`` for all four records. The
declared flags and the four values of ``s`` go to the sweep unit. A clear
operation writes zero to all four records.

7.6 Crossbar and Bank Clock
---------------------------

``pmap_bank_xbar`` selects, for each bank, the lane whose R stage names it
(read address and enable) and the lane whose W stage names it (write data,
mask and enable), and for each lane the read data of the bank its D stage
names.

The macro's ``ren_in``, ``wen_in`` and ``wmask_in`` are active high (a mask
bit of 1 writes its data bit), and both ``rclk`` and ``wclk`` take the
slice's core clock.

The bank clock pins are planned 60 ps ahead of the lane registers. Lane to
bank (address and write) paths are budgeted at 0.833 - 0.060 - 0.025 =
0.748 ns, and bank to lane (read data) at 0.833 + 0.060 - 0.025 = 0.868 ns
less the macro's clock-to-output. Synthesis and placement apply this
latency from the first run.

7.7 Map Clear
-------------

A map clear writes zero to every word of all 16 banks in parallel, one
address per cycle, in 128 cycles, through the banks' write ports. It starts
after a core reset and on ``link_clear``. On ``link_clear`` the slice starts
no further column: the columns scheduled but not started are abandoned. It
then waits until its FIFOs are empty, its lanes are drained, no marker is
being acted on and the column in progress (if any) has issued its last
operation. A clear empties the blank map, makes the sweep end and pointer
invalid and sets the sweep credits back to 2. ``busy`` is high from the
cycle after ``link_clear`` reaches the port register until the clear ends.

The top sends ``link_clear`` only after the ingress has stopped and
drained, and from then until every slice reports the clear done, collect
drops every sweep beat and returns no column credit (section 9.2).

8. Sweep
========

8.1 Markers
-----------

The CFAR stage sends one marker for each azimuth cell, in order, each time
the antenna enters the cell. The blank flag is stored only at the azimuth
that a marker names, so a cell without its marker keeps the blank bit of
the scan before.

A marker acts when it stands at the head of all four FIFOs and the sweep
has finished every column that earlier markers scheduled (P = E). Every
detection accepted before the marker has then been issued, and no detection
behind it can reach a column that is still waiting to be swept. A slow plot
stream therefore holds markers back, and through the FIFOs and credits
holds back ``det_ready``. The slice then:

1. ignores the marker, apart from popping it, if its azimuth a equals the
   azimuth of the last marker acted on;
2. if the stored blank bit of column a is 1 and the marker's blank flag is
   0, issues a clear operation on each of the 8 words of column a, before
   any detection behind the marker;
3. stores the blank flag at ``blank[a]``;
4. sets the sweep end (section 8.2);
5. pops the marker from all four FIFOs.

8.2 Sweep Range
---------------

The slice keeps the sweep end E (the last column scheduled) and the sweep
pointer P (the last column swept). Both are invalid after a reset or clear,
and the azimuth of the last marker is then forgotten.
With guard G (2 to 127) and marker azimuth a:

* If E is invalid, E and P are set to (a - G) mod 256 and nothing is swept.
* Otherwise, with d = (a - G - E) mod 256, E is set to (a - G) mod 256 if
  d lies in 1 to 127, and is unchanged otherwise.

The sweep then sweeps each column from P + 1 to E, once and in order, and
advances P. A change of G therefore never skips or repeats a column. A
detection to column c is late when E is valid and (E - c) mod 256 lies in
0 to 127.

8.3 Column Sweep
----------------

A column sweep starts only with a sweep credit; the slice holds 2 credits
after reset and gets one back on each ``sweep_credit``. A column whose blank
bit is 1 is not read: an empty-column token is sent in its place. Otherwise
the 8 words of the column are swept (section 7.5) and their results are
sent in word order 0 to 7.

8.4 Sweep Result Beat
---------------------

``sweep_data`` has the following fields.

========== ========= =====================================================
Bits       Field     Meaning
========== ========= =====================================================
43         token     1: empty-column token (other fields but azimuth zero)
42:35      azimuth   Column
34:32      word      Word within the column, 0 to 7
31:28      cluster   Cluster flag of records 3 to 0, as written
27:24      declared  Declared flag of records 3 to 0
23:0       score     Swept score s of records 3 to 0, 6 bits each,
                     record j at bits 6j+5 to 6j
========== ========= =====================================================

9. Collect and Plot Former
==========================

9.1 Collect
-----------

``pmap_collect`` keeps a FIFO of 2 columns (16 beats) for each slice. For
each column it takes slice 0 to 7 in turn, and each slice's 8 beats in word
order, so cells reach the plot former in range order 0 to 255. If the slice
0 beat is a token, every slice's beat is a token and one token is passed
on. A column's space is returned to its slice by ``sweep_credit`` once it
has been read.

9.2 Plot Former Algorithm
-------------------------

The plot former takes one cell a cycle in range order. It keeps a table of
16 plot slots, a label for each range cell of the previous column
(``prev``) and of the current column (``cur``), and a run state. A label is
a slot number, NONE or LOST. A slot is free, open or retiring. Labels are
resolved through a redirect table: each slot points to itself or to the slot
it was merged into, and every redirect is kept to one level.

For each declared cell at range r of column a (azimuth unwrapped from the
plot's first column):

1. If the cell starts a run (r = 0, or cell r - 1 of this column is not
   declared) and the resolved ``prev[r]`` is an open slot, the run joins
   that plot. If it starts a run and meets no open plot, it takes the lowest
   free slot as its new plot. If none is free, the run is LOST: the
   overflow count is incremented and the interrupt status set.
2. Let p be the resolved ``prev[r]``. If p is an open slot and differs from
   the run's plot q: if q is new (it has met no earlier plot), q is merged
   into p and p becomes the run's plot; otherwise p is merged into q. If
   the run is LOST and p is open, p is marked truncated. If ``prev[r]`` is
   LOST and the run has a plot, that plot is marked truncated.
3. Unless the run is LOST, the cell is added to the run's plot: count + 1,
   score sum + s, score-range sum + s * range, score-azimuth sum +
   s * azimuth, and its range and azimuth extents widened. ``cur[r]`` is set
   to the run's slot, or LOST.

Merging slot x into slot y adds x's sums and count to y, takes the union of
the extents and flags, redirects x and every slot pointing to x to y, and
marks x retiring. A retiring slot becomes free at the end of the next
column, and a label that resolves to it counts as NONE.

At the end of each column:

1. every open plot that got no cell in this column is closed and its slot
   becomes free;
2. every open plot whose azimuth extent (last minus first column plus 1)
   has reached ``EXTENT_LIMIT`` is closed with the extent flag, and its slot
   is retiring, so that cells of this column do not join a later plot that
   reuses it;
3. ``prev`` takes ``cur``, and ``cur`` is cleared to NONE.

A plot is confirmed when at least one of its cells has the cluster flag
(declared in this sweep and the previous one); merging takes the OR. When
``PLOT_CFG.CONFIRMED_ONLY`` is 1, a plot that closes unconfirmed is not
sent: its slot is freed as for a sent plot, and nothing is counted. The
cluster flag serves only this filter, which lets the tracker take plots of
targets seen on two scans running.

An empty-column token closes every open plot and clears ``prev`` to NONE.
It counts as a column, so every retiring slot is free after it.
Closed plots are queued in the plot FIFO (16 beats). Plots leave in the
order of the column at which they closed; among plots closed at one column
the order is free. The plot former takes one cell a cycle and then scans
its slots at each column end, about 20 cycles. It stalls when the FIFO is
full.

A map clear discards the open plots without sending them. Collect drops
the sweep beats that arrive until every slice has finished its clear, and
returns no column credits for them. The plot FIFO keeps what it holds.

9.3 Azimuth Unwrapping
----------------------

A plot's azimuth is unwrapped from its first column f: a cell in column a
has azimuth f + ((a - f) mod 256), from 0 to 381. The first column of a
merged plot is that of the two whose distance back from the current column,
(a - f) mod 256, is the larger, and every cell of the merged plot counts
from it. The plot former keeps the sum of s times a (mod 256) and the
score sum of the cells in columns 0 to 127, and at close adds 256 times
that score sum when the first column is greater than the last; this gives
exactly the unwrapped sum. A plot covers at most
``EXTENT_LIMIT`` columns, and ``EXTENT_LIMIT`` is at most 127.

9.4 Plot Beat
-------------

The widths follow from the largest plot, 127 columns by 256 ranges with
every score at 63: 32,512 cells (15 bits), a score sum of 2,048,256 (21
bits), a score-range sum of 63 x 127 x 32,640 = 261,152,640 (28 bits) and
a score-azimuth sum of 63 x 256 x (255 + ... + 381) = 651,345,408 (30
bits). ``plot_tdata`` has the following fields.

=========== ============== ======================================================
Bits        Field          Meaning
=========== ============== ======================================================
127         truncated      Plot lost cells to table overflow
126         extent         Closed at the azimuth-extent limit
125:118     az_first       First column (mod 256)
117:110     az_last        Last column (mod 256)
109:102     range_first    Lowest range bin
101:94      range_last     Highest range bin
93:79       count          Number of cells
78:58       score_sum      Sum of s
57:30       range_sum      Sum of s x range
29:0        az_sum         Sum of s x unwrapped azimuth
=========== ============== ======================================================

10. Registers
=============

10.1 Access
-----------

The registers are 32 bits wide at word addresses in ``ahb_haddr[11:0]``.
Only word transfers (HSIZE = 2) to aligned addresses are accepted. A
transfer to an unmapped address, of another size, or a write to a
read-only register gets the two-cycle ERROR response and changes nothing.
Transfers with HTRANS IDLE or BUSY get a zero-wait OKAY. A write takes
effect at the end of its data phase, and a read in the next address phase
returns the new value.

10.2 Register Map
-----------------

The following table gives the register map.

======= ================= ====== =========================================================
Offset  Name              Access Fields (reset value)
======= ================= ====== =========================================================
0x000   ID                RO     [31:0] 0x504D4150
0x004   COMMAND           WO     [0] CLEAR: writing 1 starts a map clear; reads 0
0x008   STATUS            RO     [0] CLEAR_BUSY (0), [1] CFG_PENDING (0)
0x00C   IRQ_STATUS        W1C    [0] PLOT_OVERFLOW (0), [1] CLEAR_DONE (0)
0x010   IRQ_ENABLE        RW     [0] PLOT_OVERFLOW (0), [1] CLEAR_DONE (0)
0x014   OVERFLOW_COUNT    RO     [15:0] runs lost (section 9.2), saturating at 0xFFFF (0)
0x020   AMP_THR01         RW     [15:0] THR1 (0x0100), [31:16] THR2 (0x0400)
0x024   AMP_THR2          RW     [15:0] THR3 (0x1000)
0x028   DOPPLER_MASK      RW     [31:0] (0xFFFFFFFF)
0x02C   BEAM_MASK         RW     [15:0] (0xFFFF)
0x030   SWEEP_CFG         RW     [6:0] GUARD (2), [11:8] M (3), [15:12] N (4),
                                 [21:16] SCORE_THR (8), [29:24] DECAY (1)
0x034   PLOT_CFG          RW     [6:0] EXTENT_LIMIT (32),
                                 [8] CONFIRMED_ONLY (0)
======= ================= ====== =========================================================

Unlisted bits read 0 and ignore writes. A value written outside its range
is stored clamped: GUARD below 2 as 2, M and N of 0 as 1 and above 8 as 8,
EXTENT_LIMIT of 0 as 1. The core uses exactly the values that read back.
``irq`` is ``IRQ_STATUS & IRQ_ENABLE``, OR-reduced, from a register. The
CLEAR_DONE bits are from release 1.2 (section 19); in release 1.1 bit 1
of both registers reads 0.

10.3 Transfer Between Clocks
----------------------------

The configuration (thresholds, masks, sweep and plot settings, and a clear
request) crosses to the core as a four-phase handshake with held data,
repeated continuously, so the core takes any change within two handshakes
(at most 20 fabric plus 10 core cycles) and takes the whole set again
after either reset. The core's copy starts at the register reset values
after a core reset. The clear request is a bit that is set in exactly one
transfer after a write of COMMAND.CLEAR, so no reset of either domain
starts a clear of its own.

Status (CLEAR_BUSY and the overflow count) crosses back the same way.
STATUS.CFG_PENDING is 1 from a write to AMP_THR01 to PLOT_CFG, or of 1 to
COMMAND.CLEAR, until the core has taken it.
CLEAR_BUSY is 1 from the write of COMMAND.CLEAR until a status word taken
after the clear has ended. IRQ_STATUS.PLOT_OVERFLOW is set when a
transferred overflow count differs from the previous one and is not zero.
The first status word after a fabric reset only loads the count. When a
new overflow and a write of 1 to IRQ_STATUS.PLOT_OVERFLOW fall in one
cycle, the bit stays set.

From release 1.2, IRQ_STATUS.CLEAR_DONE is set in the cycle after
CLEAR_BUSY falls, and a write of 1 in the cycle of the fall leaves it
set. CLEAR_BUSY is the OR of the fabric side's clear request, the clear in
flight, the wait for the second status word and the transferred core
flag, and a register holds its last value. The status word that the core
latched when a fabric reset was asserted is the first after the release,
so CLEAR_BUSY can read 1 for one transfer after a fabric reset and then
fall, which sets CLEAR_DONE (Interface, section 7.5).

Each sender holds off its next handshake after a reset of its own domain,
because the receiver can still take the request that the reset dropped.
The synchronous reset loads a hold-off counter, which counts down to zero
after the reset ends, and the sender starts no handshake, and loads no
held word, until the counter is zero. In normal operation the counter
stays at zero, and the handshake and its latency are as above.

The lengths are derived from the sender's period Ts and the receiver's
period Tr. The receiver can take the dropped request up to 2 Tr after the
sender's first reset edge, through its two-stage synchronizer, and the
acknowledge of that take reaches the sender's synchronizer output within
3 Ts. Every sender edge up to 2 Tr + 3 Ts after the first reset edge must
therefore be free of a start. A hold-off of L cycles allows the first
start at the sender's edge L + 1, so the least length is the number of
whole sender periods in that time. The following table gives both lengths
in sender cycles for the clocks of section 2.1. Each has one cycle of
margin.

============== ======= ============================= ====== ======
Handshake      Sender  2 Tr + 3 Ts                   Least  Length
============== ======= ============================= ====== ======
Configuration  fabric  2 x 0.833 + 3 x 2.5 = 9.17 ns 3      4
                       (3.7 fabric periods)
Status         core    2 x 2.5 + 3 x 0.833 = 7.50 ns 9      10
                       (9.0 core periods)
============== ======= ============================= ====== ======

After the hold-off the sender starts only when its request is low and its
acknowledge synchronizer reads 0. No take of the old request then remains,
and the next take answers the new request. Every word that the receiver
takes is the word loaded with the request it answers, and it has been
stable for at least one core period before the take, which is the bound
that the constraints set on every path between the clocks. After a core reset
alone, OVERFLOW_COUNT goes from the old count to zero, and
IRQ_STATUS.PLOT_OVERFLOW is set only by a real overflow (runs record
Handshake Words Under Reset). The configuration hold-off ends long before
a transfer after a fabric reset can be needed.

A register write and a column in progress meet as follows: the slices take
G at each marker, and the other sweep settings at each sweep operation, so a
write that arrives during a column can affect part of it.

11. Clock Gating and Idle
=========================

``pmap_clock_ctrl`` holds eight root clock gates, one ahead of each slice's
tree. The gate of slice k is open while any of these holds:

* the decode stage sends slice k a report or marker (at least two cycles
  ahead of the slice's port register),
* slice k's ``busy`` is high,
* a sweep credit is being returned to slice k,
* the core reset is asserted,
* a clear has been requested and slice k has not yet reported it done.

A slice's ``busy`` is high while a FIFO holds an entry, an operation is in
flight, a credit return or sweep beat is pending, the sweep has columns to
do, or a clear runs. The enable registers sit beside the gates and are
clocked from the top's register tree. Idle means no detections and the
sweep paused during sector blanking. A marker arrives once for each azimuth
cell, about every 22 million core cycles at a 4.8 s scan, so an idle window
holds no marker, and only the core clock root, the enable logic and the
fabric domain toggle. The idle standard-cell power limit is
15% of the full-load power.

Inside the top, synthesis turns register enables into clock gates
(``ICGx1``, at least 16 registers that share an enable, each gate driving
its registers directly). The collect FIFOs, the plot FIFO, the plot
former's slot table and the spine's data stages then stand still when
their enables are low. Without these gates the top's register tree
clocked all of its 15,500 registers in every idle cycle, and the idle
power was 41% of full load (runs record Idle Power). The gates' test
enables are joined to ``scan_en`` when the scan flops are swapped in.

12. Scan
========

Full scan covers both domains, with no chain crossing a domain. Each
slice has 4 chains on its own scan ports. The top's ``scan_in[k]`` for
k = 0 to 7 feeds slice k's chains in series (chain 0 to 3) to
``scan_out[k]``, about 3,460 registers. The top's core registers, about
15,500, would make one chain four and a half times as long, and the
longest chain sets the test time. They are therefore cut into five
chains (8 to 12) of about 3,100 registers, each a compact region of the
placed top, and chain 13 holds the fabric registers. No chain ends on a synchronizer's first stage.

Every chain lies in one clock tree. A slice's chains are clocked by its own
root gate, the top's core chains by the top's register tree and chain 13
by the fabric tree, and no chain runs from one of these trees into
another. No clock gate sits inside a slice. In the top a chain passes
between registers on the register tree and registers behind the inserted
clock gates, which hang on the same tree one gate delay later (about 40 ps
at SS). This skew is far below the half period that a lockup latch would
add at the 10 ns shift clock, so no lockup latch is used. Hold on the
shift paths is repaired in the flow and signed off in the shift mode.

13. Latency and Throughput
==========================

A detection accepted at the west edge is written to its record 11 cycles
later when nothing contends.

===== ========================================================= =====
Edge  Register                                                  Level
===== ========================================================= =====
1     Detection port register                                   Top
2     Decode, credit check and steering                         Top
3, 4  Spine repeater stages, the second driving the slice pins   Top
5     Link port register                                        Slice
6     Qualification, FIFO write                                 Slice
7     Issue register                                            Slice
8     Read address captured by the bank                         Slice
9     Read data into the lane                                   Slice
10    Update loop, result register                              Slice
11    Write data captured by the bank                           Slice
12    Reserve                                                   --
===== ========================================================= =====

The block sustains four detections a cycle when the four lanes carry
detections to four different slices. A burst into one slice is sustained at
one detection per update lane per cycle, both when the detections of a cycle
lie in one word and when they lie in different banks. Sixteen detections to
one cell back to back on one lane are taken at one a cycle. The credit round
trip is 11 cycles (edges 2 to 12), so a FIFO of 16 entries never limits
these rates.

14. Sizing Parameter
====================

``UPDATE_LANES`` in ``pmap_pkg`` sets the number of update lanes in each
slice, from 2 to 4. It is set from the first synthesis to the value whose
total cell count comes nearest 310,000 cells. The first synthesis gave the
following counts (the record of that run is kept with the runs).

============= =========== ============ =============
UPDATE_LANES  Slice cells Top cells    Block total
============= =========== ============ =============
2             15,409      53,898       177,170
3             17,702      53,898       195,514
4             21,619      53,898       226,850
============= =========== ============ =============

``UPDATE_LANES`` is therefore 4. No value in the range reaches 310,000
cells, and no logic is added to reach a size. The slice is smaller than its
estimate because its FIFOs hold the decoded fields of a report, and the top
is larger because of the collect FIFOs and the plot slot table.

The planned size is therefore the measured one. The requirements estimate
about 310,000 placed cells (35,000 a slice and 30,000 at the top). The
routed base revision has 253,278 cells (8 x 24,696 in the slices and 55,710
at the top, commit 3193200) and the strip revision 253,129 (8 x 24,760 and
55,049). Four lanes is
the top of the range, the slice's logic is what its function needs, and
the top's register clock gates took out about 17,000 cells of enable
logic (68,613 routed top cells before them, 51,440 after).

15. Floorplan
=============

15.1 Outline
------------

The outline is a rectangle of about 1.6 by 1. The slices sit in two rows of
four on either side of a horizontal spine that carries the top logic.
Column c, counted from the west, holds slice 2c in the north row and slice
2c+1 in the south row. Every slice has its pins on its own north edge.
South-row slices are placed unturned and north-row slices are mirrored about
the x axis, so every slice's pins face the spine. Channels between slices in
a row are at most 12 um wide.

The first estimate is derived as follows. A slice holds 16 macros of 8.36 by
33.6 um (4,494 um2) and about 35,000 cells of about 0.15 um2 (5,300 um2). At
60% utilization a slice core is about 16,300 um2, for example 118 by 138
um. Four slices and three 12 um channels give a width of about 510 um, and
1.6 to 1 gives a height of about 320 um and a spine of about 42 um. The
figures of the first synthesis replace these (section 15.4).

15.2 Pins
---------

The following table gives the pin edges.

====== ===========================================================
Edge   Pins
====== ===========================================================
West   Detection lanes (``det_``)
East   Plot stream (``plot_``)
North  AHB-Lite (``ahb_``) and ``irq``, above a channel between slices
South  ``core_clk``, ``fabric_clk``, ``core_rst_n``, ``fabric_rst_n``,
       ``scan_``
====== ===========================================================

West and east pins stand within the band that the spine holds in both
revisions. North pins move with the north edge in the strip revision and
keep their order.

15.3 Slice
----------

Inside a slice the link and issue logic lies along the north edge. The
banks stand in two rows of eight in mirrored pairs whose pin edges face a
shared vertical channel, and the lanes and crossbar lie in the band between
the rows and in those channels. Macros are never turned by 90 degrees,
because their pins are on M4. The floorplan script sets the band between
the bank rows to the largest multiple of 2.16 um that keeps the bank
arrangement within 86% of the core height, and stops if an arrangement
would need more than 92% of it, so that the link band keeps room along the
north edge in both revisions (section 15.6).

15.4 Sizes From Synthesis
-------------------------

The first synthesis at four update lanes replaces the estimate. The slice
core is sized for 60% utilization from 3,024 um2 of cells, 252 um2 for the
scan swap, 7% for placement buffers, 4,494 um2 of macros and 0.86% of taps,
which gives 13,527 um2. The width follows from eight banks abreast with four
10.8 um channels, and the height is rounded to the 2.16 um grid where rows
and M4 pin tracks meet. The banks span 85.2% of the core height. The
records of the slice floorplan and the top floorplan give the trials that
set the channel width and the band height.

The following table gives the outline.

========================== ====================== ================
Figure                     Plan estimate          First synthesis
========================== ====================== ================
Slice die (um)             118 x 138              113.238 x 125.280
Slice core (um)            --                     110.6 x 123.1
Channel between slices     at most 12 um          11.610 um
Outline (um)               510 x 320              487.782 x 304.830
Spine height               42 um                  54.27 um
Spine band in both         32 um                  44.55 um (section 15.6)
revisions
========================== ====================== ================

The strip revision is derived in section 15.6.

15.5 Outline at RTL Freeze
--------------------------

The outline of section 15.4 holds at RTL freeze (section 18). The routed
slice has 3,609 um2 of standard cells and 4,494 um2 of macros in a core of
13,623 um2, which is 59.5% utilization, so the slice die stays at 113.238
by 125.280 um (14,187 um2). Four slices and three 11.610 um channels give
a width of 487.782 um, and two slice rows and the 54.27 um spine give a
height of 304.830 um. The die area of the base revision is therefore
148,691 um2, and it is a goal of the sign-off configuration of each level
(at most 14,187 um2 for the slice and 148,691 um2 for the top).

15.6 Strip Revision
-------------------

The strip revision cedes a strip of at least 6% of the base height (18.29
um of 304.830 um) along the north edge to the neighbouring block. It is
built from the same RTL and the same scripts as the base revision, with
the make variable ``REVISION`` set to ``strip``, into a build folder of its
own.

Both slice rows use the one slice, so the slice loses height. The slice die
height must stay a multiple of 2.16 um, where the 0.27 um rows and the
0.048 um M4 tracks meet, because the pin placer puts the slice's pins on
its north edge on an M4 track. A trial with a die height of 116.10 um left
every pin 36 nm inside the edge. The slice therefore gives up 32 rows
(8.64 um), and the spine gives up 4 rows (1.08 um) to make up the rest. The strip is 2 x 8.64 + 1.08 = 18.36 um, which is
6.02% of the base height.

The following table gives the outline of both revisions.

============================= ================== ==================
Figure                        Base               Strip
============================= ================== ==================
Slice die (um)                113.238 x 125.280  113.238 x 116.640
Slice core (um)               110.646 x 123.120  110.646 x 114.480
Slice die area (um2)          14,187             13,209
Slice utilization at freeze   59.5%              64.0%
Band between bank rows (um)   37.68              31.20
Link band above banks (um)    17.16              15.00
Bank arrangement / core       85.2%              86.0%
Spine (um)                    54.27              53.19
Spine y (um)                  125.28 to 179.55   116.64 to 169.83
Outline (um)                  487.782 x 304.830  487.782 x 286.470
Die area (um2)                148,691            139,735
============================= ================== ==================

The slice's utilization follows from the 8,106 um2 of cells, taps and
macros of the routed base slice in the shorter core (8,106 / 12,667). The
band between the bank rows is set as in section 15.3, so it loses three
steps of 2.16 um (6.48 um) and the link band along the north edge one step
(2.16 um). The channels between slices stay 11.610 um and get shorter with
the slices.

West and east pins stand in the band that is spine in both revisions, from
y = 125.28 to 169.83 um (44.55 um). The 264 detection pins need 25.3 um at
two M4 tracks a pin, and are centred in that band in both revisions, so
they do not move. South pins do not move. North pins stand at the die's
north edge, so they move south by 18.36 um and keep their order. A script
of the project compares the pin placement of the two revisions.

The top's logic is the same in both revisions and takes 29% of the spine
and channels in the strip revision, against 28% in the base. The clock
trunk runs up the middle channel to the spine's centre line and the H-tree
runs along it, so both follow the spine, and the trunk is 9.2 um shorter.
The distance between the spine's two slice edges shrinks by 1.08 um. The
west and east pins stay where they are while the south slice edge moves
8.64 um south, so their registers can end up to 8.64 um farther from the
south slices' pins. The AHB pins come 18.36 um nearer the spine. These
changes are a few picoseconds, and both revisions are timed and signed off
on their own layouts. The current of each slice is the same in less area,
and section 17 derives the drop of both revisions.

The strip revision has its own die-area goals in the sign-off
configuration (at most 13,209 um2 for the slice and 139,735 um2 for the
top), and the base revision's goals of section 15.5 hold in both.

15.7 Spare Cells
----------------

Both levels of both revisions carry spare cells for a later change in the
metal layers alone. A spare group holds the cells of the following table,
all regular threshold voltage, so the SLVT share does not grow.

=================== ======= ===================================================
Cell                Number  Use
=================== ======= ===================================================
INVx2               2       Inversion, and the select of the multiplexer
BUFx4               1       Repeater or a driver for a longer net
NAND2x1             2       Two-input logic
NOR2x1              2       Two-input logic
AOI22x1             1       Complex gate
OAI22x1             1       Complex gate
AO22x1              1       Two-input multiplexer with one of the inverters,
                            because the library has no multiplexer cell
DFFHQNx1            2       Register without scan
TIELOx1             4       Input tie, at most eight input pins each
=================== ======= ===================================================

Every input is tied low through the group's tie cells, and every output is
left open. The flops are not on a scan chain and take no clock, so a change
can wire them into any clock branch. The combinational spares and the tie
cells are kept from repair (don't touch), and the flops are left free,
because a don't-touch flop stops the clock tree builder. Instance names
begin with ``spare_g`` and the group number, so that a query finds them. A
group covers 6.48 um of one row pair, which is 1.75 um2.

The slice has 16 groups (256 cells) and the top 32 groups (512 cells),
about 1% of each level's cells and 0.8% and 0.6% of their cell area. A
metal-only change usually mends one or two logic errors of a few gates
each, so a group near every unit is worth more than a larger total. The
eight slices give 128 groups in the slice rows.

The groups are placed by the placement stage of each level, after global
placement and before legalization, from queries of the placed design:

- around the registers of each unit, split by register count and position
  (slice: each update lane, issue, sweep, link and the configuration
  registers; top: ingress, link pipeline, collect, plot former, plot
  output, clock-domain crossings, the AHB-Lite registers at the north edge
  and the clock control),
- at the port buffers of each die edge that has ports,
- and the rest, one at a time, on the cell farthest from every group so far.

The placement figures give the greatest distance from any cell to the
nearest group (``spare_reach_um``), which is about 30 um in the slice and
36 um at the top. Every cell figure of the flow and the README gives the
spare cells apart, and the size against the requirements' estimate leaves
them out. Utilization, idle power (their leakage), the cell ceiling of the
sign-off configuration and the equivalence proofs count them as they stand.
The Integration Notes list the groups of each level with their places.

Release 1.3 uses no spare cell, because CLEAR_DONE, which release 1.2
made on 16 top-level spare cells, is part of its RTL (section 19). Every
group of both levels is free.

16. Clock Structure
===================

The core clock enters at the south edge, runs up the middle channel to the
centre of the spine and then as an H-tree in the spine to the eight root
clock gates of ``pmap_clock_ctrl``. Each root gate and its enable register
sit beside the clock pin of its slice. Top registers that face a slice are
clocked at the latency of the slice's port registers, which the slice's
timing view gives, and flat timing across both levels is the judge. Inside
the slice the bank clock pins arrive about 60 ps ahead of the lane
registers (section 7.6). The routed slice gives 55.8 ps at SS with
extracted wires (runs record Flat Timing and Clock Reports).

17. Power Grid
==============

17.1 Structure
--------------

Slices route and take their supply on M1 to M6, with supply pins on M6. The
top uses M1 to M7 for signals and supply and crosses the slices only on M7.
M8 and above belong to the chip. The block's supply pins are its M7 straps,
and the chip's grid reaches them through M8 straps at a 25 um pitch for
each net, counted from the block's south edge (VDD at 12.5 um plus
multiples of 25 um, VSS at multiples of 25 um). Each crossing of an M7
strap with such an M8 strap is a power source. The static IR-drop limit of
3% per rail is shared as 2% to the top and 1% to the slice, with 1.2 mW per
SRAM macro.

The following table gives the straps of both levels. VDD and VSS alternate,
so each net has one strap of a layer per pitch.

===== ======== ========= ========== =======================================
Level Layer    Width     Pitch      Use
===== ======== ========= ========== =======================================
Slice M1, M2   0.018 um  0.54 um    Rails
Slice M5       0.120 um  5.4 um     Vertical straps, 2.7 um over the banks
Slice M6       0.288 um  5.4 um     Horizontal straps, the supply pins
Top   M1, M2   0.018 um  0.54 um    Rails in the spine and channels
Top   M5, M6   as slice  5.4 um     Spine and channels only
Top   M7       0.544 um  2.688 um   Vertical straps, the block's supply pins
===== ======== ========= ========== =======================================

An M7 strap meets each slice M6 pin strap of its net with a via array of 4
by 7 cuts at a 0.078 um pitch, 0.29 ohm at 8.2 ohm a cut. The width table
of M7 allows straps of at most 0.544 um.

17.2 Current
------------

The figures below come from the whole sign-off runs of the layout of
c0e9482 (workload at TT, 0.7 V). A slice draws 77.8 mW, of which the 16
register files take 73.0 mW and the standard cells 4.8 mW (clock 1.4 mW,
sequential 2.7 mW, combinational 0.7 mW, leakage included). A register
file counts with its timing view's own power at the workload's activity,
3.36 mW, and the 1.2 mW that the specification assumes is added to it, so
each counts 4.56 mW. The drop figures are therefore conservative against
the specification's 1.2 mW a macro. The top's own logic draws 15.2 mW of
the block's 637.8 mW.

At 0.7 V a slice draws 111 mA and the spine 22 mA. The register files draw
94% of a slice's current, in two bank rows of 33.6 um that stand 2.16 um
from the slice's outer edge and 33.6 um apart. A bank row draws 52 mA over
the slice's width.

17.3 Drop
---------

The drop from the feed points to a slice's M6 pins is derived over a bank
row, where the current is densest. Sheet resistances are 0.401 ohm a square
on M7 and 0.380 on M6.

* M7. A strap of 0.544 um has 0.737 ohm/um. Over a slice each net has 42
  straps, so a strap carries 1.24 mA over a bank row, 38.2 uA/um with the
  standard cells. Between two feed points 25 um apart the drop is
  w r L^2 / 8 = 2.2 mV. At the north and south edges a strap is fed from
  one end, over up to 25 um of bank row, and the drop is w r L^2 / 2 = 8.8
  mV (1.26%).
* Vias. A crossing over a bank row carries about 0.2 mA, 0.06 mV in
  0.29 ohm.
* M6. A pin strap over a bank row carries 8.4 mA across the slice, 74
  uA/um. Between two M7 straps of its net, 2.688 um apart, the drop is
  0.1 mV.

The worst case is 9.0 mV (1.28%) at the edges and 2.4 mV (0.34%) inside,
against the top's share of 14 mV (2%). The spine adds 4.5 uA/um to an M7
strap, which is small against the bank rows. The strip revision keeps the
bank rows and the feed pitch, so the same figures hold. Its north edge
lies 24.0 um beyond the last VDD feed and 11.5 um beyond the last VSS
feed, within the 25 um of the derivation. At the slow corner's 0.63 V the
same power draws 11% more current, and the worst case is 1.59% of that
supply.

The first grid had M7 straps of 0.544 um at a 10.8 um pitch. Derived the
same way, it dropped 35 mV (5.0%) at the edges and 8.8 mV inside, so the
M7 pitch is about a quarter of that, 2.688 um (42 M7 tracks). Straps of
1.088 um at 5.4 um give the same figures, but the sign-off deck's rule
M7.W.2 allows no M7 wider than 0.64 um, and a run with them failed it. A
pitch of 2.7 um, off the track grid, left the last straps near the east
edge 0.93 um wide after snapping, which failed the same rule. The straps take 40% of M7,
which the top's signals use for 33 mm of wire (5.6% of its wire).

The slice's own share is judged by the slice's sign-off run, which feeds
the slice at its M6 pins: 0.31% on VDD for the base slice of c0e9482
against its 1%.

17.4 Slice Abstract
-------------------

The sign-off command's static analysis of the top takes each slice as its
abstract and joins the middle points of the slice's supply pin shapes into
one node that draws the slice's current. Drawn as whole straps across the
slice, the pins put that node on one column at the slice's middle, which
only the one or two M7 straps nearest the column can feed. The first whole
run of the top read 4.25% on VDD and 4.49% on VSS that way, with 14 mA in
a single M6 segment next to the column. The slice's M6 straps are
therefore cut into pin shapes at the midpoints between the net's M5
straps, so that the node reaches the slice's M6 pins across its whole
width, where the slice's own straps take the current down. The metal does
not change. On the layout of c0e9482 the same analysis then read 0.63% on
VDD (runs record Top IR Drop).

The analysis does not place the current where the banks draw it, so its
figure is lower than the derivation of section 17.3, which is the basis of
the grid's size.

18. RTL Freeze
==============

The RTL is frozen at the commit named in the README. The last changes
before the freeze were the reset synchronizer's test-mode select, rebuilt
so that a held ``scan_mode`` blocks the raw reset structurally, the top's
five core scan chains, and a check enable on the slice's issue and sweep
assertions, which fired on random state in the top's gate simulation. The
runs records give the reason for each. The top's register clock gates are
put in by synthesis and need no RTL change.
After the freeze an RTL change needs a reason from a sign-off report, a
review finding or a failing test, and the reason is recorded with the run
that shows it. Release 1.3 changes two units in this way. The register
file holds CLEAR_DONE (section 19), and the clock-crossing unit holds off
each sender after its own reset (section 10.3, review finding CD-11).

19. Release 1.2: CLEAR_DONE
===========================

Release 1.2 added the end-of-clear interrupt of the Interface document
(sections 7.2, 7.5 and 9) as a change in the metal layers of the routed
release 1.1 top, on its spare cells (section 15.7). In release 1.3 the
same logic is part of the RTL (``pmap_regs``), and both revisions are laid
out from that RTL. Its three registers are on the scan chains like every
other register, and no spare cell is used. The scripts and patches of the
release 1.2 change stay in ``eco/clear_done/``, outside the build, and
run at commit f509933 (release 1.2). The runs record CLEAR_DONE Change
gives the spare cells, nets, layers and timing of that change.

19.1 Logic
----------

The register block holds three registers for CLEAR_DONE and changes two
paths. Each register takes the register file's synchronous reset, like
the other registers of the block. The following table gives them.

=================== ======================================================
Register or path    Function
=================== ======================================================
clear_busy_last     CLEAR_BUSY of the cycle before, 0 in reset
clear_done          Set when clear_busy_last is 1 and CLEAR_BUSY is 0,
                    else cleared by a write of 1 to IRQ_STATUS[1], 0 in
                    reset
clear_done_enable   Loaded from HWDATA[1] by a write to IRQ_ENABLE, 0 in
                    reset
``irq``             (PLOT_OVERFLOW and its enable) or (CLEAR_DONE and its
                    enable), 0 in reset, from its own register
Read data bit 1     CLEAR_DONE at IRQ_STATUS and its enable at IRQ_ENABLE
=================== ======================================================
