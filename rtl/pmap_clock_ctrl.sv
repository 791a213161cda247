// ==========================================================================
// pmap_clock_ctrl.sv  Root clock gates and clear tracking per slice
// ==========================================================================

module pmap_clock_ctrl
  import pmap_pkg::*;
(
  input  logic              core_clk,
  input  logic              core_reset_n,
  input  logic              scan_en,

  input  logic [SLICES-1:0] slice_send,
  input  logic [SLICES-1:0] sweep_credit,
  input  logic              link_clear,
  input  logic [SLICES-1:0] slice_busy,

  output logic [SLICES-1:0] slice_clock,
  output logic              clear_pending
);

  // Covers the link stages, the slice port register and the slice's own
  // busy register, after which busy keeps the gate open. A clear is taken as
  // done only once busy has had this long to rise.
  localparam int          HOLD_W = 4;
  localparam [HOLD_W-1:0] HOLD   = '1;

  logic [SLICES-1:0] slice_pending;

  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    logic [HOLD_W-1:0] hold;
    logic              start;
    logic              enable_next;
    logic              enable;

    assign start = slice_send[k] || sweep_credit[k] || link_clear;

    // Look-ahead hold
    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        hold <= HOLD;
      end else if (start) begin
        hold <= HOLD;
      end else if (hold != '0) begin
        hold <= hold - 1'b1;
      end
    end

    // Clear in progress, also after every reset
    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        slice_pending[k] <= 1'b1;
      end else if (link_clear) begin
        slice_pending[k] <= 1'b1;
      end else if (hold == '0 && !slice_busy[k]) begin
        slice_pending[k] <= 1'b0;
      end
    end

    // Enable register beside the gate
    assign enable_next = start || hold != '0 || slice_busy[k] || slice_pending[k];

    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        enable <= 1'b1;
      end else begin
        enable <= enable_next;
      end
    end

    pmap_icg u_gate (
      .clock       (core_clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clock (slice_clock[k])
    );
  end

  assign clear_pending = slice_pending != '0 || link_clear;

endmodule
