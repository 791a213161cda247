// ==========================================================================
// pmap_plot_out.sv  Plot FIFO and AXI4-Stream output register
// ==========================================================================

module pmap_plot_out
  import pmap_pkg::*;
(
  input  logic              core_clk,
  input  logic              core_reset_n,

  input  logic              plot_valid,
  input  logic [PLOT_W-1:0] plot_data,
  output logic [4:0]        plot_space,

  output logic              plot_tvalid,
  input  logic              plot_tready,
  output logic [PLOT_W-1:0] plot_tdata,
  output logic              plot_tlast
);

  localparam int POINTER_W = $clog2(PLOT_FIFO_DEPTH);

  // ------------------------------------------------------------------------
  // Plot FIFO
  // ------------------------------------------------------------------------

  logic [PLOT_W-1:0]    storage [PLOT_FIFO_DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0]   count;
  logic                 pop;
  logic                 output_valid;

  assign pop        = count != '0 && (!output_valid || plot_tready);
  assign plot_space = 5'(PLOT_FIFO_DEPTH) - 5'(count);

  always_ff @(posedge core_clk) begin
    if (plot_valid) begin
      storage[write_pointer] <= plot_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_W'(plot_valid);
      read_pointer  <= read_pointer + POINTER_W'(pop);
      count         <= count + (POINTER_W + 1)'(plot_valid) - (POINTER_W + 1)'(pop);
    end
  end

  no_overflow: assert property (@(posedge core_clk) disable iff (!core_reset_n)
    plot_valid |-> count < (POINTER_W + 1)'(PLOT_FIFO_DEPTH) || pop);

  // ------------------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      output_valid <= 1'b0;
    end else if (!output_valid || plot_tready) begin
      output_valid <= count != '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (pop) begin
      plot_tdata <= storage[read_pointer];
    end
  end

  // Low from the moment the reset is asserted
  assign plot_tvalid = output_valid && core_reset_n;
  assign plot_tlast  = 1'b1;

endmodule
