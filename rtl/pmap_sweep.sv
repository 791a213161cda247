// ==========================================================================
// pmap_sweep.sv  Markers, column sweep, map clear and results
// ==========================================================================

module pmap_sweep
  import pmap_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  check_enable,

  input  logic [6:0]            guard,

  input  logic                  marker_head,
  input  logic [7:0]            marker_entry_azimuth,
  input  logic                  marker_entry_blank,
  output logic                  marker_pop,

  output logic                  sweep_end_valid,
  output logic [7:0]            sweep_end,

  output logic                  maint_valid,
  output op_kind_t              maint_kind,
  output logic [BANK_W-1:0]     maint_bank,
  output logic [ADDRESS_W-1:0]  maint_address,
  input  logic                  maint_issued,

  input  logic                  sweep_in_flight,
  input  logic                  result_valid,
  input  logic [BANK_W-1:0]     result_bank,
  input  logic [ADDRESS_W-1:0]  result_address,
  input  logic [WORD_W-1:0]     result_data,

  input  logic                  sweep_credit,
  output logic                  sweep_valid,
  output logic [SWEEP_W-1:0]    sweep_data,

  input  logic                  clear_request,
  input  logic                  drained,
  output logic                  clear_active,
  output logic [ADDRESS_W-1:0]  clear_address,

  output logic                  busy
);

  localparam int CREDIT_W = $clog2(SWEEP_CREDITS + 1);

  typedef enum logic [1:0] {
    MARKER_IDLE     = 2'd0,
    MARKER_HELD     = 2'd1,
    MARKER_CLEARING = 2'd2
  } marker_state_t;

  logic [255:0]         blank;
  logic [7:0]           sweep_pointer;
  logic                 last_valid;
  logic [7:0]           last_azimuth;
  logic                 credit_port;
  logic [CREDIT_W-1:0]  credits;
  op_kind_t             job_kind;
  logic [7:0]           job_column;
  logic [2:0]           job_word;

  // ------------------------------------------------------------------------
  // Marker capture
  // ------------------------------------------------------------------------

  marker_state_t marker_state;
  logic [7:0]    marker_azimuth;
  logic          marker_blank;
  logic          marker_was_blank;
  logic          marker_repeat;
  logic          marker_apply;
  logic          marker_start_clear;
  logic          job_active;
  logic          column_pending;
  logic          clear_pending;

  always_comb begin
    marker_apply = 1'b0;
    marker_pop = 1'b0;
    marker_start_clear = 1'b0;
    case (marker_state)
      MARKER_HELD: begin
        if (marker_repeat) begin
          marker_pop = 1'b1;
        end else if (marker_was_blank && !marker_blank) begin
          marker_start_clear = ~job_active;
        end else begin
          marker_apply = 1'b1;
          marker_pop = 1'b1;
        end
      end
      MARKER_CLEARING: begin
        marker_apply = ~job_active;
        marker_pop = ~job_active;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      marker_state <= MARKER_IDLE;
    end else begin
      case (marker_state)
        MARKER_IDLE: begin
          // A marker waits until the columns of earlier markers are swept,
          // so that no detection behind it can reach a column still pending.
          // A requested clear abandons those columns, so it does not wait.
          if (marker_head && !clear_active && !job_active && (!column_pending || clear_pending)) begin
            marker_state <= MARKER_HELD;
          end
        end
        MARKER_HELD: begin
          if (marker_pop) begin
            marker_state <= MARKER_IDLE;
          end else if (marker_start_clear) begin
            marker_state <= MARKER_CLEARING;
          end
        end
        default: begin
          if (marker_pop) begin
            marker_state <= MARKER_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (marker_state == MARKER_IDLE && marker_head) begin
      marker_azimuth <= marker_entry_azimuth;
      marker_blank <= marker_entry_blank;
      marker_was_blank <= blank[marker_entry_azimuth];
      marker_repeat <= last_valid & (last_azimuth == marker_entry_azimuth);
    end
  end

  // ------------------------------------------------------------------------
  // Sweep end and pointer
  // ------------------------------------------------------------------------

  logic [7:0] marker_end;
  logic [7:0] advance;
  logic       clear_start;
  logic       column_done;

  assign marker_end = marker_azimuth - {1'b0, guard};
  assign advance = marker_end - sweep_end;

  always_ff @(posedge clk) begin
    if (reset || clear_start) begin
      sweep_end_valid <= 1'b0;
      last_valid <= 1'b0;
    end else if (marker_apply) begin
      sweep_end_valid <= 1'b1;
      last_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (marker_apply) begin
      last_azimuth <= marker_azimuth;
    end
  end

  always_ff @(posedge clk) begin
    if (marker_apply && !sweep_end_valid) begin
      sweep_end <= marker_end;
    end else if (marker_apply && advance != 8'd0 && !advance[7]) begin
      sweep_end <= marker_end;
    end
  end

  logic [7:0] next_column;
  logic       token_start;
  logic       job_start;

  assign next_column = sweep_pointer + 8'd1;
  assign column_pending = sweep_end_valid & (sweep_pointer != sweep_end);

  always_ff @(posedge clk) begin
    if (marker_apply && !sweep_end_valid) begin
      sweep_pointer <= marker_end;
    end else if (token_start) begin
      sweep_pointer <= next_column;
    end else if (column_done) begin
      sweep_pointer <= job_column;
    end
  end

  // ------------------------------------------------------------------------
  // Blank map
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (clear_start) begin
      blank <= '0;
    end else if (marker_apply) begin
      blank[marker_azimuth] <= marker_blank;
    end
  end

  // ------------------------------------------------------------------------
  // Maintenance jobs
  // ------------------------------------------------------------------------

  logic       column_ready;

  // A requested clear abandons the columns not yet started. Collect drops
  // every beat from the request on and returns no credit for it.
  assign column_ready = column_pending & ~job_active & (marker_state == MARKER_IDLE) & (credits != '0)
                      & ~clear_active & ~clear_pending;
  assign token_start = column_ready & blank[next_column] & ~sweep_in_flight;
  assign job_start = column_ready & ~blank[next_column];
  assign column_done = job_active & maint_issued & (job_word == 3'd7) & (job_kind == OP_SWEEP);

  always_ff @(posedge clk) begin
    if (reset) begin
      job_active <= 1'b0;
    end else if (job_start || marker_start_clear) begin
      job_active <= 1'b1;
    end else if (maint_issued && job_word == 3'd7) begin
      job_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      job_kind <= OP_SWEEP;
      job_column <= next_column;
      job_word <= 3'd0;
    end else if (marker_start_clear) begin
      job_kind <= OP_CLEAR;
      job_column <= marker_azimuth;
      job_word <= 3'd0;
    end else if (maint_issued) begin
      job_word <= job_word + 3'd1;
    end
  end

  assign maint_valid = job_active;
  assign maint_kind = job_kind;
  assign maint_bank = {job_column[0], job_word};
  assign maint_address = job_column[7:1];

  // ------------------------------------------------------------------------
  // Sweep credits
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_port <= 1'b0;
      credits <= CREDIT_W'(SWEEP_CREDITS);
    end else begin
      credit_port <= sweep_credit;
      if (clear_start) begin
        credits <= CREDIT_W'(SWEEP_CREDITS);
      end else begin
        credits <= credits + CREDIT_W'(credit_port) - CREDIT_W'(token_start | job_start);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Result beats
  // ------------------------------------------------------------------------

  logic [SWEEP_W-1:0] result_beat;

  always_comb begin
    result_beat = '0;
    result_beat[SWP_AZ_LSB +: 8] = {result_address, result_bank[3]};
    result_beat[SWP_WORD_LSB +: 3] = result_bank[2:0];
    for (int j = 0; j < RECORDS; j++) begin
      result_beat[SWP_CLUS_LSB + j] = result_data[j*RECORD_W + REC_CLUS_BIT];
      result_beat[SWP_DECL_LSB + j] = result_data[j*RECORD_W + REC_DECL_BIT];
      result_beat[SWP_SCORE_LSB + 6*j +: 6] = result_data[j*RECORD_W + REC_SCORE_LSB +: 6];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_valid <= 1'b0;
    end else begin
      sweep_valid <= result_valid | token_start;
    end
  end

  always_ff @(posedge clk) begin
    if (token_start) begin
      sweep_data <= '0;
      sweep_data[SWP_TOKEN_BIT] <= 1'b1;
      sweep_data[SWP_AZ_LSB +: 8] <= next_column;
    end else if (result_valid) begin
      sweep_data <= result_beat;
    end
  end

  // ------------------------------------------------------------------------
  // Map clear
  // ------------------------------------------------------------------------

  assign clear_start = clear_pending & drained & ~clear_active & ~job_active
                     & ~sweep_in_flight & (marker_state == MARKER_IDLE);

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_pending <= 1'b1;
      clear_active <= 1'b0;
      clear_address <= '0;
    end else begin
      if (clear_request) begin
        clear_pending <= 1'b1;
      end else if (clear_start) begin
        clear_pending <= 1'b0;
      end

      if (clear_start) begin
        clear_active <= 1'b1;
        clear_address <= '0;
      end else if (clear_active) begin
        clear_address <= clear_address + ADDRESS_W'(1);
        if (clear_address == '1) begin
          clear_active <= 1'b0;
        end
      end
    end
  end

  assign busy = clear_pending | clear_active | job_active | column_pending | (marker_state != MARKER_IDLE)
              | marker_head | credit_port | sweep_valid | result_valid;

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (!(token_start && result_valid));
      assert (!(maint_issued && !job_active));
    end
  end

endmodule
