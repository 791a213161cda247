// ==========================================================================
// latency_probe.sv  Write port probe of one register file macro
// ==========================================================================

module latency_probe #(
  parameter int SLICE = 0,
  parameter int BANK  = 0
) (
  input logic        sample_clock,
  input int          edge_index,
  input logic        write_clock,
  input logic        enable,
  input logic [6:0]  address,
  input logic [63:0] data,
  input logic [63:0] mask
);

  logic        held_enable = 1'b0;
  logic [6:0]  held_address;
  logic [63:0] held_data;
  logic [63:0] held_mask;
  int          held_edge;
  int          held_clock_edges;
  int          clock_edges = 0;

  always @(posedge write_clock) begin
    clock_edges++;
    if (BANK == 0) begin
      latency_tb.slice_clock(SLICE);
    end
  end

  // The port is sampled while the clock is low, and a sampled write counts
  // only if the macro's own clock then rises, since its root gate may be shut.
  always @(negedge sample_clock) begin
    if (held_enable === 1'b1 && clock_edges != held_clock_edges) begin
      latency_tb.bank_write(SLICE, BANK, held_address, held_data, held_mask, held_edge);
    end
    if ($isunknown(enable)) begin
      latency_tb.unknown_enable(SLICE, BANK, edge_index + 1);
    end
    held_enable      = enable;
    held_address     = address;
    held_data        = data;
    held_mask        = mask;
    held_edge        = edge_index + 1;
    held_clock_edges = clock_edges;
  end

endmodule
