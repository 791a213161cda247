// ==========================================================================
// latency_tb.sv  Detection to record latency without contention
// ==========================================================================

module latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pmap_pkg::*;

  localparam real CORE_PERIOD   = 0.833;
  localparam real FABRIC_PERIOD = 2.5;

  localparam int CORE_RESET_CYCLES   = 16;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int READY_TIMEOUT       = 2000;

  // Requirement limit, and the cycles left after each phase for its writes
  localparam int LIMIT_CYCLES = 12;
  localparam int DRAIN_CYCLES = 48;

  localparam int PHASE_CYCLES      = 2048;
  localparam int BURST_CYCLES      = 256;
  localparam int SPARSE_DETECTIONS = 64;
  localparam int SPARSE_GAP        = 40;

  // Amplitude above all three default thresholds, so every detection
  // qualifies with weight 3
  localparam logic [15:0] AMPLITUDE = 16'h2000;

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------

  logic core_clk   = 1'b0;
  logic fabric_clk = 1'b0;

  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(FABRIC_PERIOD / 4.0);
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  // Number of the last rising edge of the core clock. It advances at each
  // falling edge, so a sample taken there belongs to edge edge_index + 1 and
  // the bank probes and the port agree on every edge's number.
  int edge_index = 0;

  always @(negedge core_clk) begin
    edge_index <= edge_index + 1;
  end

  // ------------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------------

  logic                  core_rst_n   = 1'b0;
  logic                  fabric_rst_n = 1'b0;
  logic [DET_LANES-1:0]  det_valid    = '0;
  logic [DET_LANES-1:0]  det_ready;
  logic [LINK_W-1:0]     det_data     = '0;
  logic                  plot_tvalid;
  logic [PLOT_W-1:0]     plot_tdata;
  logic                  plot_tlast;
  logic                  ahb_hreadyout;
  logic [31:0]           ahb_hrdata;
  logic                  ahb_hresp;
  logic                  irq;
  logic [TOP_CHAINS-1:0] scan_out;

  pmap dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .det_valid     (det_valid),
    .det_ready     (det_ready),
    .det_data      (det_data),
    .plot_tvalid   (plot_tvalid),
    .plot_tready   (1'b1),
    .plot_tdata    (plot_tdata),
    .plot_tlast    (plot_tlast),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // ------------------------------------------------------------------------
  // Bank probes
  // ------------------------------------------------------------------------

  // One probe on the write port of every register file macro, by the
  // instance names of the view under test
  `include "latency_probes.svh"

  // ------------------------------------------------------------------------
  // Detections in flight
  // ------------------------------------------------------------------------

  typedef enum int {
    PHASE_SPREAD,
    PHASE_BURST,
    PHASE_BURST_WORD,
    PHASE_SPARSE,
    PHASES
  } phase_t;

  // Padded to one width for the report
  localparam string PHASE_NAME [PHASES] = '{"spread    ", "burst     ", "burst_word", "sparse    "};

  typedef struct {
    int     accepted;
    phase_t phase;
  } pending_t;

  // A record is named by slice, bank, address and record in the word. Every
  // detection of one phase goes to a record of its own, so a write of that
  // record can only belong to the detections pending on it.
  pending_t pending [int][$];

  int accepted_count [PHASES];
  int matched_count  [PHASES];
  int worst          [PHASES];
  int best           [PHASES];
  int histogram      [PHASES][int];
  int stall_cycles   [PHASES];
  int clock_stopped  [PHASES];
  int unmatched      [PHASES];
  int stray_writes;
  int unknown_samples;
  int zero_scores;
  bit measuring;

  function automatic int record_key(int slice, int bank, int address, int record);
    return ((slice * BANKS + bank) * BANK_WORDS + address) * RECORDS + record;
  endfunction

  // Unknown write enables count from the first detection on, since the
  // banks start unknown before their clear
  function automatic void unknown_enable(int slice, int bank, int sample_edge);
    if (measuring) begin
      unknown_samples++;
      $error("unknown write enable at slice %0d bank %0d, edge %0d", slice, bank, sample_edge);
    end
  endfunction

  // Last edge on which each slice's clock rose, from the probe of bank 0
  int slice_clock_edge [SLICES];

  function automatic void slice_clock(int slice);
    slice_clock_edge[slice] = edge_index;
  endfunction

  // Called by the probes for every write that a bank captured
  function automatic void bank_write(int slice, int bank, logic [ADDRESS_W-1:0] address,
                                     logic [WORD_W-1:0] data, logic [WORD_W-1:0] mask,
                                     int write_edge);
    bit claimed;

    if (!measuring) begin
      return;
    end
    if ($isunknown({address, mask})) begin
      unknown_samples++;
      $error("unknown write address or mask at slice %0d bank %0d, edge %0d", slice, bank, write_edge);
      return;
    end

    claimed = 1'b0;
    for (int record = 0; record < RECORDS; record++) begin
      int key;

      if (mask[record*RECORD_W +: RECORD_W] == '0) begin
        continue;
      end
      key = record_key(slice, bank, address, record);
      if (!pending.exists(key)) begin
        continue;
      end
      claimed = 1'b1;
      if ($isunknown(data[record*RECORD_W +: RECORD_W])) begin
        unknown_samples++;
        $error("unknown record written at slice %0d bank %0d address %0d", slice, bank, address);
      end else if (data[record*RECORD_W + REC_SCORE_LSB +: 6] == '0) begin
        zero_scores++;
        $error("record written with a zero score at slice %0d bank %0d address %0d", slice, bank, address);
      end
      for (int i = 0; i < pending[key].size(); i++) begin
        int     cycles;
        phase_t phase;

        phase = pending[key][i].phase;
        cycles = write_edge - pending[key][i].accepted + 1;
        matched_count[phase]++;
        histogram[phase][cycles] = histogram[phase].exists(cycles) ? histogram[phase][cycles] + 1 : 1;
        worst[phase] = (cycles > worst[phase]) ? cycles : worst[phase];
        best[phase] = (best[phase] == 0 || cycles < best[phase]) ? cycles : best[phase];
      end
      pending.delete(key);
    end

    if (!claimed) begin
      stray_writes++;
    end
  endfunction

  // ------------------------------------------------------------------------
  // Offered detections
  // ------------------------------------------------------------------------

  // An idle entry holds its lane's valid low for one cycle.
  typedef struct {
    bit idle;
    int slice;
    int range_bin;
    int azimuth;
  } detection_t;

  localparam detection_t IDLE = '{idle: 1'b1, slice: 0, range_bin: 0, azimuth: 0};

  detection_t lane_queue [DET_LANES][$];
  phase_t     phase;
  bit         offering;

  function automatic logic [REPORT_W-1:0] report_word(detection_t detection);
    logic [REPORT_W-1:0] word;

    word = '0;
    word[KIND_BIT] = 1'b0;
    word[DET_RANGE_LSB +: 8] = 8'(detection.slice * 32 + detection.range_bin);
    word[DET_AZ_LSB +: 8] = 8'(detection.azimuth);
    word[DET_BEAM_LSB +: 4] = 4'(detection.azimuth % 16);
    word[DET_DOP_LSB +: 5] = 5'(detection.range_bin);
    word[DET_AMP_LSB +: 16] = AMPLITUDE;
    return word;
  endfunction

  // Each falling edge offers the head of every lane for the edge to come.
  // Ready changes only after a rising edge, so the ready seen here decides
  // whether that edge accepts the head.
  always @(negedge core_clk) begin
    int next_edge;
    bit waiting;

    next_edge = edge_index + 1;
    waiting = 1'b0;
    for (int lane = 0; lane < DET_LANES; lane++) begin
      if (offering && lane_queue[lane].size() != 0 && lane_queue[lane][0].idle) begin
        void'(lane_queue[lane].pop_front());
        det_valid[lane] = 1'b0;
        det_data[lane*REPORT_W +: REPORT_W] = '0;
        continue;
      end
      if (!offering || lane_queue[lane].size() == 0) begin
        det_valid[lane] = 1'b0;
        det_data[lane*REPORT_W +: REPORT_W] = '0;
        continue;
      end

      det_valid[lane] = 1'b1;
      det_data[lane*REPORT_W +: REPORT_W] = report_word(lane_queue[lane][0]);
      if ($isunknown(det_ready[lane])) begin
        unknown_samples++;
        $error("unknown det_ready[%0d] at edge %0d", lane, next_edge);
      end else if (det_ready[lane]) begin
        detection_t detection;
        int         bank;
        int         key;

        detection = lane_queue[lane].pop_front();
        bank = (detection.azimuth % 2) * 8 + detection.range_bin / 4;
        key = record_key(detection.slice, bank, detection.azimuth / 2, detection.range_bin % 4);
        pending[key].push_back('{accepted: next_edge, phase: phase});
        accepted_count[phase]++;
        if (slice_clock_edge[detection.slice] != edge_index) begin
          clock_stopped[phase]++;
        end
      end else begin
        waiting = 1'b1;
      end
    end
    if (waiting) begin
      stall_cycles[phase]++;
    end
  end

  // ------------------------------------------------------------------------
  // Phases
  // ------------------------------------------------------------------------

  // Four lanes to four different slices each cycle. Each slice walks its
  // 8192 cells in a scattered order, so that no cell repeats in the phase.
  task automatic load_spread();
    int next_cell [SLICES];

    for (int cycle = 0; cycle < PHASE_CYCLES; cycle++) begin
      for (int lane = 0; lane < DET_LANES; lane++) begin
        int slice;
        int position;

        slice = (cycle + 2 * lane) % SLICES;
        position = (next_cell[slice] * 1021 + 613 * slice + 77) % 8192;
        next_cell[slice]++;
        lane_queue[lane].push_back('{idle: 1'b0, slice: slice, range_bin: position % 32, azimuth: position / 32});
      end
    end
  endtask

  // Four lanes into one slice each cycle, in four different banks, a
  // slice for each block of cycles. The record and address advance with
  // each visit to a bank.
  task automatic load_burst();
    int visits [BANKS];

    for (int cycle = 0; cycle < PHASE_CYCLES; cycle++) begin
      int slice;

      slice = (cycle / BURST_CYCLES * 5) % SLICES;
      for (int lane = 0; lane < DET_LANES; lane++) begin
        int bank;
        int record;
        int address;

        bank = (DET_LANES * cycle + lane + cycle / 4) % BANKS;
        record = visits[bank] % RECORDS;
        address = (visits[bank] / RECORDS * 37) % BANK_WORDS;
        visits[bank]++;
        lane_queue[lane].push_back('{idle: 1'b0, slice: slice, range_bin: (bank % 8) * 4 + record,
                                     azimuth: address * 2 + bank / 8});
      end
    end
  endtask

  // Four lanes into one word of one slice each cycle, one record a lane, so
  // issue merges them into one operation
  task automatic load_burst_word();
    for (int cycle = 0; cycle < PHASE_CYCLES; cycle++) begin
      int slice;
      int bank;
      int address;

      slice = (cycle / BURST_CYCLES * 3 + 1) % SLICES;
      bank = cycle % BANKS;
      address = (cycle / BANKS * 53 + 11) % BANK_WORDS;
      for (int lane = 0; lane < DET_LANES; lane++) begin
        lane_queue[lane].push_back('{idle: 1'b0, slice: slice, range_bin: (bank % 8) * 4 + lane,
                                     azimuth: address * 2 + bank / 8});
      end
    end
  endtask

  // One detection at a time, far enough apart for every slice clock to stop
  // in between
  task automatic load_sparse();
    for (int index = 0; index < SPARSE_DETECTIONS; index++) begin
      int position;

      position = (index * 1021 + 5) % 8192;
      for (int lane = 0; lane < DET_LANES; lane++) begin
        if (lane == index % DET_LANES) begin
          lane_queue[lane].push_back('{idle: 1'b0, slice: (index * 3) % SLICES,
                                       range_bin: position % 32, azimuth: position / 32});
        end else begin
          lane_queue[lane].push_back(IDLE);
        end
        repeat (SPARSE_GAP - 1) lane_queue[lane].push_back(IDLE);
      end
    end
  endtask

  task automatic run_phase(phase_t which);
    phase = which;
    case (which)
      PHASE_SPREAD:     load_spread();
      PHASE_BURST:      load_burst();
      PHASE_BURST_WORD: load_burst_word();
      PHASE_SPARSE:     load_sparse();
      default:          ;
    endcase
    offering = 1'b1;
    while (lane_queue[0].size() != 0 || lane_queue[1].size() != 0
           || lane_queue[2].size() != 0 || lane_queue[3].size() != 0) begin
      @(posedge core_clk);
    end
    offering = 1'b0;
    repeat (DRAIN_CYCLES) @(posedge core_clk);

    // Whatever is still pending has had no write, and is dropped so that a
    // later phase cannot claim it.
    foreach (pending[key]) begin
      unmatched[which] += pending[key].size();
    end
    pending.delete();
  endtask

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------

  initial begin
    int failures;
    int wait_cycles;
    int total_matched;

    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge fabric_clk);
        @(negedge fabric_clk);
        fabric_rst_n = 1'b1;
      end
    join

    // The ingress opens once the configuration has crossed and every slice
    // has cleared its banks.
    wait_cycles = 0;
    while (det_ready !== '1 && wait_cycles < READY_TIMEOUT) begin
      @(posedge core_clk);
      wait_cycles++;
    end
    failures = 0;
    if (det_ready !== '1) begin
      $error("det_ready not high %0d cycles after reset", READY_TIMEOUT);
      failures++;
    end else begin
      $display("LATENCY det_ready high %0d cycles after the core reset", wait_cycles);
      repeat (8) @(posedge core_clk);
      measuring = 1'b1;
      for (int p = 0; p < PHASES; p++) begin
        run_phase(phase_t'(p));
      end
    end

    // Distribution of each phase
    total_matched = 0;
    for (int p = 0; p < PHASES; p++) begin
      string line;

      line = "";
      for (int cycles = best[p]; cycles <= worst[p]; cycles++) begin
        if (histogram[p].exists(cycles)) begin
          line = {line, $sformatf(" %0d:%0d", cycles, histogram[p][cycles])};
        end
      end
      $display("LATENCY %s accepted %5d matched %5d unmatched %5d best %3d worst %3d stall cycles %0d clock stopped %0d",
               PHASE_NAME[p], accepted_count[p], matched_count[p], unmatched[p], best[p], worst[p],
               stall_cycles[p], clock_stopped[p]);
      $display("LATENCY %s cycles:count%s", PHASE_NAME[p], line);
      total_matched += matched_count[p];
      if (worst[p] > LIMIT_CYCLES) begin
        $error("%s: worst %0d cycles exceeds %0d", PHASE_NAME[p], worst[p], LIMIT_CYCLES);
        failures++;
      end
      if (matched_count[p] == 0) begin
        $error("%s: no detection matched to a write", PHASE_NAME[p]);
        failures++;
      end
      if (unmatched[p] != 0) begin
        $error("%s: %0d detections never written", PHASE_NAME[p], unmatched[p]);
        failures++;
      end
    end
    $display("LATENCY stray writes %0d, unknown samples %0d, zero scores %0d",
             stray_writes, unknown_samples, zero_scores);
    if (unknown_samples != 0 || zero_scores != 0 || total_matched == 0) begin
      failures++;
    end
    $display("LATENCY %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
