// ==========================================================================
// pmap_link_pipe.sv  Spine repeater stages to and from the slices
// ==========================================================================

module pmap_link_pipe
  import pmap_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 core_reset_n,

  // Outbound, from the ingress and collect
  input  logic [SLICES-1:0][DET_LANES-1:0]     send_valid,
  input  logic [LINK_W-1:0]                    send_data,
  input  logic                                 send_clear,
  input  logic [SLICES-1:0]                    send_sweep_credit,

  // Slice pins
  output logic [SLICES-1:0][DET_LANES-1:0]     link_valid,
  output logic [SLICES-1:0][LINK_W-1:0]        link_data,
  output logic                                 link_clear,
  output logic [SLICES-1:0]                    sweep_credit,
  input  logic [SLICES-1:0][DET_LANES-1:0]     credit_return,
  input  logic [SLICES-1:0]                    sweep_valid,
  input  logic [SLICES-1:0][SWEEP_W-1:0]       sweep_data,

  // Inbound, to the ingress and collect
  output logic [SLICES-1:0][DET_LANES-1:0]     return_credit,
  output logic [SLICES-1:0]                    return_sweep_valid,
  output logic [SLICES-1:0][SWEEP_W-1:0]       return_sweep_data
);

  // The second outbound stage has one copy of the report bus for each
  // column of two slices, so a report toggles only the copy that serves it.
  localparam int COLUMNS = SLICES / 2;

  // ------------------------------------------------------------------------
  // Outbound, first stage
  // ------------------------------------------------------------------------

  logic [SLICES-1:0][DET_LANES-1:0] first_valid;
  logic [LINK_W-1:0]                first_data;
  logic                             first_clear;
  logic [SLICES-1:0]                first_sweep_credit;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      first_valid        <= '0;
      first_clear        <= 1'b0;
      first_sweep_credit <= '0;
    end else begin
      first_valid        <= send_valid;
      first_clear        <= send_clear;
      first_sweep_credit <= send_sweep_credit;
    end
  end

  always_ff @(posedge core_clk) begin
    if (send_valid != '0) begin
      first_data <= send_data;
    end
  end

  // ------------------------------------------------------------------------
  // Outbound, second stage
  // ------------------------------------------------------------------------

  logic [COLUMNS-1:0][LINK_W-1:0] second_data;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      link_valid   <= '0;
      link_clear   <= 1'b0;
      sweep_credit <= '0;
    end else begin
      link_valid   <= first_valid;
      link_clear   <= first_clear;
      sweep_credit <= first_sweep_credit;
    end
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    always_ff @(posedge core_clk) begin
      if (first_valid[2*c] != '0 || first_valid[2*c+1] != '0) begin
        second_data[c] <= first_data;
      end
    end
  end

  for (genvar k = 0; k < SLICES; k++) begin : g_slice_data
    assign link_data[k] = second_data[k/2];
  end

  // ------------------------------------------------------------------------
  // Inbound, two stages
  // ------------------------------------------------------------------------

  logic [SLICES-1:0][DET_LANES-1:0] near_credit;
  logic [SLICES-1:0]                near_sweep_valid;
  logic [SLICES-1:0][SWEEP_W-1:0]   near_sweep_data;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      near_credit        <= '0;
      near_sweep_valid   <= '0;
      return_credit      <= '0;
      return_sweep_valid <= '0;
    end else begin
      near_credit        <= credit_return;
      near_sweep_valid   <= sweep_valid;
      return_credit      <= near_credit;
      return_sweep_valid <= near_sweep_valid;
    end
  end

  for (genvar k = 0; k < SLICES; k++) begin : g_slice_return
    always_ff @(posedge core_clk) begin
      if (sweep_valid[k]) begin
        near_sweep_data[k] <= sweep_data[k];
      end
    end

    always_ff @(posedge core_clk) begin
      if (near_sweep_valid[k]) begin
        return_sweep_data[k] <= near_sweep_data[k];
      end
    end
  end

endmodule
