// ==========================================================================
// pmap_collect.sv  Sweep result FIFOs and range-order merge
// ==========================================================================

module pmap_collect
  import pmap_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           core_reset_n,
  input  logic                           map_clear,

  // Sweep results from the link pipeline
  input  logic [SLICES-1:0]              sweep_valid,
  input  logic [SLICES-1:0][SWEEP_W-1:0] sweep_data,
  output logic [SLICES-1:0]              sweep_credit,

  // Beats in range order to the plot former
  output logic                           beat_valid,
  input  logic                           beat_ready,
  output logic                           beat_token,
  output logic                           beat_last,
  output logic [7:0]                     beat_azimuth,
  output logic [5:0]                     beat_word,
  output logic [3:0]                     beat_cluster,
  output logic [3:0]                     beat_declared,
  output logic [23:0]                    beat_score
);

  localparam int COLUMN_WORDS = 8;
  localparam int ENTRIES      = SWEEP_CREDITS * COLUMN_WORDS;
  localparam int POINTER_W    = $clog2(ENTRIES);

  typedef struct packed {
    logic        token;
    logic [7:0]  azimuth;
    logic [3:0]  cluster;
    logic [3:0]  declared;
    logic [23:0] score;
  } entry_t;

  // ------------------------------------------------------------------------
  // Column FIFOs, one per slice
  // ------------------------------------------------------------------------

  entry_t [SLICES-1:0]                 head;
  logic   [SLICES-1:0]                 not_empty;
  logic   [SLICES-1:0]                 pop;

  for (genvar k = 0; k < SLICES; k++) begin : g_fifo
    entry_t               storage [ENTRIES];
    logic [POINTER_W-1:0] write_pointer;
    logic [POINTER_W-1:0] read_pointer;
    logic [POINTER_W:0]   count;
    logic                 push;

    assign push         = sweep_valid[k] && !map_clear;
    assign head[k]      = storage[read_pointer];
    assign not_empty[k] = count != '0;

    always_ff @(posedge core_clk) begin
      if (push) begin
        storage[write_pointer].token    <= sweep_data[k][SWP_TOKEN_BIT];
        storage[write_pointer].azimuth  <= sweep_data[k][SWP_AZ_LSB +: 8];
        storage[write_pointer].cluster  <= sweep_data[k][SWP_CLUS_LSB +: 4];
        storage[write_pointer].declared <= sweep_data[k][SWP_DECL_LSB +: 4];
        storage[write_pointer].score    <= sweep_data[k][SWP_SCORE_LSB +: 24];
      end
    end

    always_ff @(posedge core_clk) begin
      if (!core_reset_n || map_clear) begin
        write_pointer <= '0;
        read_pointer  <= '0;
        count         <= '0;
      end else begin
        write_pointer <= write_pointer + POINTER_W'(push);
        read_pointer  <= read_pointer + POINTER_W'(pop[k]);
        count         <= count + (POINTER_W + 1)'(push) - (POINTER_W + 1)'(pop[k]);
      end
    end

    // Sweep credits bound each slice to two columns
    no_overflow: assert property (@(posedge core_clk) disable iff (!core_reset_n)
      push |-> count < (POINTER_W + 1)'(ENTRIES) || pop[k]);
  end

  // ------------------------------------------------------------------------
  // Range-order read
  // ------------------------------------------------------------------------

  logic       column_active;
  logic [2:0] slice_index;
  logic [2:0] word_index;
  logic       output_free;
  logic       token_ready;
  logic       take_token;
  logic       take_beat;
  logic       column_end;
  entry_t     current;

  assign output_free = !beat_valid || beat_ready;
  assign current     = head[slice_index];
  assign token_ready = not_empty == '1 && head[0].token;
  assign take_token  = !column_active && token_ready && output_free;
  assign take_beat   = column_active && not_empty[slice_index] && output_free;
  assign column_end  = take_beat && slice_index == 3'd7 && word_index == 3'd7;

  always_comb begin
    pop = '0;
    if (take_token) begin
      pop = '1;
    end else if (take_beat) begin
      pop[slice_index] = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n || map_clear) begin
      column_active <= 1'b0;
      slice_index   <= 3'd0;
      word_index    <= 3'd0;
    end else if (!column_active) begin
      column_active <= not_empty[0] && !head[0].token;
      slice_index   <= 3'd0;
      word_index    <= 3'd0;
    end else if (take_beat) begin
      column_active <= !column_end;
      word_index    <= word_index + 3'd1;
      if (word_index == 3'd7) begin
        slice_index <= slice_index + 3'd1;
      end
    end
  end

  // Slice 0 decides whether a column is a token
  token_agrees: assert property (@(posedge core_clk) disable iff (!core_reset_n)
    take_beat |-> !current.token);

  // ------------------------------------------------------------------------
  // Column credits
  // ------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_reset_n || map_clear) begin
      sweep_credit <= '0;
    end else begin
      sweep_credit <= '0;
      if (take_token) begin
        sweep_credit <= '1;
      end else if (take_beat && word_index == 3'd7) begin
        sweep_credit[slice_index] <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_reset_n || map_clear) begin
      beat_valid <= 1'b0;
    end else if (output_free) begin
      beat_valid <= take_token || take_beat;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take_token) begin
      beat_token    <= 1'b1;
      beat_last     <= 1'b1;
      beat_azimuth  <= head[0].azimuth;
      beat_word     <= 6'd0;
      beat_cluster  <= 4'd0;
      beat_declared <= 4'd0;
      beat_score    <= 24'd0;
    end else if (take_beat) begin
      beat_token    <= 1'b0;
      beat_last     <= slice_index == 3'd7 && word_index == 3'd7;
      beat_azimuth  <= current.azimuth;
      beat_word     <= {slice_index, word_index};
      beat_cluster  <= current.cluster;
      beat_declared <= current.declared;
      beat_score    <= current.score;
    end
  end

endmodule
