// ==========================================================================
// pmap_update_lane.sv  Read, forward, update and write of one word
// ==========================================================================

module pmap_update_lane
  import pmap_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,

  input  logic [5:0]                            decay,
  input  logic [3:0]                            hits_needed,
  input  logic [3:0]                            window_length,
  input  logic [5:0]                            score_threshold,

  input  logic                                  issue_valid,
  input  lane_op_t                              issue_op,

  input  logic [UPDATE_LANES-1:0]               peer_read_valid,
  input  logic [UPDATE_LANES-1:0][WORD_ID_W-1:0] peer_read_word,
  input  logic [UPDATE_LANES-1:0]               peer_result_valid,
  input  logic [UPDATE_LANES-1:0][WORD_ID_W-1:0] peer_result_word,
  input  logic [UPDATE_LANES-1:0][WORD_W-1:0]   peer_result_data,
  input  logic [UPDATE_LANES-1:0][WORD_W-1:0]   peer_write_data,

  output logic [BANK_W-1:0]                     read_bank,
  input  logic [WORD_W-1:0]                     bank_read_data,

  output logic                                  read_valid,
  output logic [WORD_ID_W-1:0]                  read_word,

  output logic                                  result_valid,
  output op_kind_t                              result_kind,
  output logic [BANK_W-1:0]                     result_bank,
  output logic [ADDRESS_W-1:0]                  result_address,
  output logic [WORD_W-1:0]                     result_data,
  output logic [WORD_W-1:0]                     result_mask,
  output logic [WORD_W-1:0]                     write_data,

  output logic                                  busy,
  output logic                                  sweep_busy
);

  localparam int LANES = UPDATE_LANES;

  // ------------------------------------------------------------------------
  // R stage
  // ------------------------------------------------------------------------

  logic                 r_valid;
  lane_op_t             r_op;
  logic [LANES-1:0]     r_from_result;
  logic [LANES-1:0]     r_from_write;
  logic                 r_from_bank;
  logic [WORD_ID_W-1:0] issue_word;
  logic [LANES-1:0]     match_result;
  logic [LANES-1:0]     match_write;

  assign issue_word = {issue_op.bank, issue_op.address};

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      match_result[l] = peer_read_valid[l] & (peer_read_word[l] == issue_word);
      match_write[l] = peer_result_valid[l] & (peer_result_word[l] == issue_word);
    end
  end

  // The operations now in the read-data and result registers stand in the
  // result and write registers when this one reaches D, so the selects are
  // decided here, newest first.
  always_ff @(posedge clk) begin
    if (reset) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      r_op <= issue_op;
      r_from_result <= match_result;
      r_from_write <= |match_result ? '0 : match_write;
      r_from_bank <= ~|match_result & ~|match_write;
    end
  end

  assign read_bank = r_op.bank;

  // ------------------------------------------------------------------------
  // D stage
  // ------------------------------------------------------------------------

  logic              d_valid;
  lane_op_t          d_op;
  logic [WORD_W-1:0] d_data;
  logic [WORD_W-1:0] forwarded;

  always_comb begin
    forwarded = r_from_bank ? bank_read_data : '0;
    for (int l = 0; l < LANES; l++) begin
      forwarded = forwarded | (r_from_result[l] ? peer_result_data[l] : '0);
      forwarded = forwarded | (r_from_write[l] ? peer_write_data[l] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= r_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (r_valid) begin
      d_op <= r_op;
      d_data <= forwarded;
    end
  end

  assign read_valid = d_valid;
  assign read_word = {d_op.bank, d_op.address};

  // ------------------------------------------------------------------------
  // U stage
  // ------------------------------------------------------------------------

  // The loop from the result register back through the select and the add
  // is the one-cycle update loop. The sweep path reads only the D register.
  logic [WORD_W-1:0]  source;
  logic [WORD_W-1:0]  detect_word;
  logic [WORD_W-1:0]  sweep_word;
  logic [RECORDS-1:0] hit;

  assign source = d_op.loop ? result_data : d_data;

  always_comb begin
    detect_word = source;
    for (int j = 0; j < RECORDS; j++) begin
      logic [5:0] score;
      logic [6:0] sum;

      hit[j] = (d_op.weight[j] != '0);
      score = source[j*RECORD_W + REC_SCORE_LSB +: 6];
      sum = {1'b0, score} + {3'b0, d_op.weight[j]};
      if (hit[j]) begin
        detect_word[j*RECORD_W + REC_SCORE_LSB +: 6] = sum[6] ? 6'd63 : sum[5:0];
        detect_word[j*RECORD_W + REC_WIN_LSB] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int j = 0; j < RECORDS; j++) begin
      logic [5:0] score;
      logic [7:0] window;
      logic       was_declared;
      logic [5:0] swept_score;
      logic [3:0] hits;
      logic       declared;

      score = d_data[j*RECORD_W + REC_SCORE_LSB +: 6];
      window = d_data[j*RECORD_W + REC_WIN_LSB +: 8];
      was_declared = d_data[j*RECORD_W + REC_DECL_BIT];

      swept_score = (score > decay) ? (score - decay) : 6'd0;
      hits = '0;
      for (int k = 0; k < 8; k++) begin
        hits = hits + 4'(window[k] & (4'(k) < window_length));
      end
      declared = (hits >= hits_needed) & (swept_score >= score_threshold);

      sweep_word[j*RECORD_W +: RECORD_W] = {swept_score, window[6:0], 1'b0, declared, declared & was_declared};
    end
  end

  // ------------------------------------------------------------------------
  // Result register
  // ------------------------------------------------------------------------

  logic [RECORDS-1:0] record_mask;

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= d_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (d_valid) begin
      result_kind <= d_op.kind;
      result_bank <= d_op.bank;
      result_address <= d_op.address;
      case (d_op.kind)
        OP_DETECT: begin
          result_data <= detect_word;
          record_mask <= hit;
        end
        OP_SWEEP: begin
          result_data <= sweep_word;
          record_mask <= '1;
        end
        default: begin
          result_data <= '0;
          record_mask <= '1;
        end
      endcase
    end
  end

  always_comb begin
    for (int j = 0; j < RECORDS; j++) begin
      result_mask[j*RECORD_W +: RECORD_W] = {RECORD_W{record_mask[j]}};
    end
  end

  // ------------------------------------------------------------------------
  // Write register
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (result_valid) begin
      write_data <= result_data;
    end
  end

  assign busy = r_valid | d_valid | result_valid;
  assign sweep_busy = (r_valid & (r_op.kind == OP_SWEEP)) | (d_valid & (d_op.kind == OP_SWEEP))
                    | (result_valid & (result_kind == OP_SWEEP));

endmodule
