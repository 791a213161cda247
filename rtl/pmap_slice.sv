// ==========================================================================
// pmap_slice.sv  Map slice, 32 range bins by 256 azimuth cells
// ==========================================================================

module pmap_slice
  import pmap_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,

  input  logic [DET_LANES-1:0]  link_valid,
  input  logic [LINK_W-1:0]     link_data,
  input  logic                  link_clear,
  output logic [DET_LANES-1:0]  credit_return,

  output logic                  sweep_valid,
  output logic [SWEEP_W-1:0]    sweep_data,
  input  logic                  sweep_credit,

  input  logic [15:0]           cfg_thr1,
  input  logic [15:0]           cfg_thr2,
  input  logic [15:0]           cfg_thr3,
  input  logic [31:0]           cfg_doppler_mask,
  input  logic [15:0]           cfg_beam_mask,
  input  logic [6:0]            cfg_guard,
  input  logic [3:0]            cfg_m,
  input  logic [3:0]            cfg_n,
  input  logic [5:0]            cfg_score_thr,
  input  logic [5:0]            cfg_decay,

  output logic                  busy,

  // Chains are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  scan_en,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  scan_mode,
  output logic [SLICE_CHAINS-1:0] scan_out
);

  localparam int LANES = UPDATE_LANES;

  logic clk;

  assign clk = core_clk;
  assign scan_out = '0;

  // ------------------------------------------------------------------------
  // Reset and configuration registers
  // ------------------------------------------------------------------------

  // Held inactive in test mode so that the shift is not disturbed
  logic reset_n;
  logic reset;

  always_ff @(posedge clk) begin
    reset_n <= core_rst_n | scan_mode;
  end

  assign reset = ~reset_n;

  // Checks wait for the reset port as well, because from a random start the
  // reset register itself may read inactive before the port has reached it.
  logic check_enable;

  assign check_enable = reset_n & core_rst_n;

  slice_cfg_t cfg;

  always_ff @(posedge clk) begin
    cfg.thr1 <= cfg_thr1;
    cfg.thr2 <= cfg_thr2;
    cfg.thr3 <= cfg_thr3;
    cfg.doppler_mask <= cfg_doppler_mask;
    cfg.beam_mask <= cfg_beam_mask;
    cfg.guard <= cfg_guard;
    cfg.m <= cfg_m;
    cfg.n <= cfg_n;
    cfg.score_thr <= cfg_score_thr;
    cfg.decay <= cfg_decay;
  end

  // ------------------------------------------------------------------------
  // Link and FIFOs
  // ------------------------------------------------------------------------

  logic [DET_LANES-1:0]        head_valid;
  link_entry_t [DET_LANES-1:0] head_entry;
  logic [DET_LANES-1:0]        head_pop;
  logic                        marker_head;
  logic                        marker_pop;
  logic                        clear_request;
  logic                        link_empty;
  logic                        credit_busy;

  pmap_slice_link u_link (
    .clk           (clk),
    .reset         (reset),
    .check_enable  (check_enable),
    .link_valid    (link_valid),
    .link_data     (link_data),
    .link_clear    (link_clear),
    .credit_return (credit_return),
    .thr1          (cfg.thr1),
    .thr2          (cfg.thr2),
    .thr3          (cfg.thr3),
    .doppler_mask  (cfg.doppler_mask),
    .beam_mask     (cfg.beam_mask),
    .head_valid    (head_valid),
    .head_entry    (head_entry),
    .head_pop      (head_pop),
    .marker_pop    (marker_pop),
    .clear_request (clear_request),
    .empty         (link_empty),
    .credit_busy   (credit_busy)
  );

  // ------------------------------------------------------------------------
  // Issue
  // ------------------------------------------------------------------------

  logic                  sweep_end_valid;
  logic [7:0]            sweep_end;
  logic                  maint_valid;
  op_kind_t              maint_kind;
  logic [BANK_W-1:0]     maint_bank;
  logic [ADDRESS_W-1:0]  maint_address;
  logic                  maint_issued;
  logic [LANES-1:0]      issue_valid;
  lane_op_t [LANES-1:0]  issue_op;

  pmap_issue u_issue (
    .clk             (clk),
    .reset           (reset),
    .check_enable    (check_enable),
    .head_valid      (head_valid),
    .head_entry      (head_entry),
    .head_pop        (head_pop),
    .marker_head     (marker_head),
    .sweep_end_valid (sweep_end_valid),
    .sweep_end       (sweep_end),
    .maint_valid     (maint_valid),
    .maint_kind      (maint_kind),
    .maint_bank      (maint_bank),
    .maint_address   (maint_address),
    .maint_issued    (maint_issued),
    .issue_valid     (issue_valid),
    .issue_op        (issue_op)
  );

  // ------------------------------------------------------------------------
  // Update lanes
  // ------------------------------------------------------------------------

  logic [LANES-1:0]                 read_valid;
  logic [LANES-1:0][WORD_ID_W-1:0]  read_word;
  logic [LANES-1:0][BANK_W-1:0]     read_bank;
  logic [LANES-1:0][WORD_W-1:0]     lane_read_data;
  logic [LANES-1:0]                 result_valid;
  op_kind_t [LANES-1:0]             result_kind;
  logic [LANES-1:0][BANK_W-1:0]     result_bank;
  logic [LANES-1:0][ADDRESS_W-1:0]  result_address;
  logic [LANES-1:0][WORD_ID_W-1:0]  result_word;
  logic [LANES-1:0][WORD_W-1:0]     result_data;
  logic [LANES-1:0][WORD_W-1:0]     result_mask;
  logic [LANES-1:0][WORD_W-1:0]     write_data;
  logic [LANES-1:0]                 lane_busy;
  logic [LANES-1:0]                 lane_sweep_busy;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign result_word[l] = {result_bank[l], result_address[l]};

    pmap_update_lane u_lane (
      .clk               (clk),
      .reset             (reset),
      .decay             (cfg.decay),
      .hits_needed       (cfg.m),
      .window_length     (cfg.n),
      .score_threshold   (cfg.score_thr),
      .issue_valid       (issue_valid[l]),
      .issue_op          (issue_op[l]),
      .peer_read_valid   (read_valid),
      .peer_read_word    (read_word),
      .peer_result_valid (result_valid),
      .peer_result_word  (result_word),
      .peer_result_data  (result_data),
      .peer_write_data   (write_data),
      .read_bank         (read_bank[l]),
      .bank_read_data    (lane_read_data[l]),
      .read_valid        (read_valid[l]),
      .read_word         (read_word[l]),
      .result_valid      (result_valid[l]),
      .result_kind       (result_kind[l]),
      .result_bank       (result_bank[l]),
      .result_address    (result_address[l]),
      .result_data       (result_data[l]),
      .result_mask       (result_mask[l]),
      .write_data        (write_data[l]),
      .busy              (lane_busy[l]),
      .sweep_busy        (lane_sweep_busy[l])
    );
  end

  // ------------------------------------------------------------------------
  // Crossbar and banks
  // ------------------------------------------------------------------------

  logic                              clear_active;
  logic [ADDRESS_W-1:0]              clear_address;
  logic [LANES-1:0][BANK_W-1:0]      issue_bank;
  logic [LANES-1:0][ADDRESS_W-1:0]   issue_address;
  logic [BANKS-1:0]                  bank_read_enable;
  logic [BANKS-1:0][ADDRESS_W-1:0]   bank_read_address;
  logic [BANKS-1:0][WORD_W-1:0]      bank_read_data;
  logic [BANKS-1:0]                  bank_write_enable;
  logic [BANKS-1:0][ADDRESS_W-1:0]   bank_write_address;
  logic [BANKS-1:0][WORD_W-1:0]      bank_write_data;
  logic [BANKS-1:0][WORD_W-1:0]      bank_write_mask;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      issue_bank[l] = issue_op[l].bank;
      issue_address[l] = issue_op[l].address;
    end
  end

  pmap_bank_xbar u_xbar (
    .clk                (clk),
    .check_enable       (check_enable),
    .lane_read_valid    (issue_valid),
    .lane_read_bank     (issue_bank),
    .lane_read_address  (issue_address),
    .lane_data_bank     (read_bank),
    .lane_read_data     (lane_read_data),
    .lane_write_valid   (result_valid),
    .lane_write_bank    (result_bank),
    .lane_write_address (result_address),
    .lane_write_data    (result_data),
    .lane_write_mask    (result_mask),
    .clear_active       (clear_active),
    .clear_address      (clear_address),
    .bank_read_enable   (bank_read_enable),
    .bank_read_address  (bank_read_address),
    .bank_read_data     (bank_read_data),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .bank_write_mask    (bank_write_mask)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    pmap_bank_ram u_ram (
      .clk           (clk),
      .read_enable   (bank_read_enable[b]),
      .read_address  (bank_read_address[b]),
      .read_data     (bank_read_data[b]),
      .write_enable  (bank_write_enable[b]),
      .write_address (bank_write_address[b]),
      .write_data    (bank_write_data[b]),
      .write_mask    (bank_write_mask[b])
    );
  end

  // ------------------------------------------------------------------------
  // Sweep
  // ------------------------------------------------------------------------

  logic                  sweep_in_flight;
  logic                  sweep_result_valid;
  logic [BANK_W-1:0]     sweep_result_bank;
  logic [ADDRESS_W-1:0]  sweep_result_address;
  logic [WORD_W-1:0]     sweep_result_data;
  logic                  drained;
  logic                  sweep_busy;

  always_comb begin
    sweep_in_flight = |lane_sweep_busy;
    sweep_result_valid = 1'b0;
    sweep_result_bank = '0;
    sweep_result_address = '0;
    sweep_result_data = '0;
    for (int l = 0; l < LANES; l++) begin
      logic select;

      sweep_in_flight = sweep_in_flight | (issue_valid[l] & (issue_op[l].kind == OP_SWEEP));
      select = result_valid[l] & (result_kind[l] == OP_SWEEP);
      sweep_result_valid = sweep_result_valid | select;
      sweep_result_bank = sweep_result_bank | (select ? result_bank[l] : '0);
      sweep_result_address = sweep_result_address | (select ? result_address[l] : '0);
      sweep_result_data = sweep_result_data | (select ? result_data[l] : '0);
    end
  end

  assign drained = link_empty & ~|issue_valid & ~|lane_busy;

  pmap_sweep u_sweep (
    .clk                  (clk),
    .reset                (reset),
    .check_enable         (check_enable),
    .guard                (cfg.guard),
    .marker_head          (marker_head),
    .marker_entry_azimuth (head_entry[0].azimuth),
    .marker_entry_blank   (head_entry[0].blank),
    .marker_pop           (marker_pop),
    .sweep_end_valid      (sweep_end_valid),
    .sweep_end            (sweep_end),
    .maint_valid          (maint_valid),
    .maint_kind           (maint_kind),
    .maint_bank           (maint_bank),
    .maint_address        (maint_address),
    .maint_issued         (maint_issued),
    .sweep_in_flight      (sweep_in_flight),
    .result_valid         (sweep_result_valid),
    .result_bank          (sweep_result_bank),
    .result_address       (sweep_result_address),
    .result_data          (sweep_result_data),
    .sweep_credit         (sweep_credit),
    .sweep_valid          (sweep_valid),
    .sweep_data           (sweep_data),
    .clear_request        (clear_request),
    .drained              (drained),
    .clear_active         (clear_active),
    .clear_address        (clear_address),
    .busy                 (sweep_busy)
  );

  // ------------------------------------------------------------------------
  // Busy
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b1;
    end else begin
      busy <= ~drained | credit_busy | sweep_busy;
    end
  end

endmodule
