// ==========================================================================
// pmap_reset_sync.sv  Reset synchronizer with scan bypass
// ==========================================================================

module pmap_reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic first_stage;
  logic second_stage;

  // Asynchronous assertion, synchronous release
  always_ff @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Reset port in test mode. The select is kept as two AND terms and an OR,
  // so that scan_mode = 0 blocks the port's path structurally. A mapped
  // multiplexer may add a term of both data inputs, through which the raw
  // reset would reach every reset load.
  (* keep *) logic port_reset_n;
  (* keep *) logic synchronized_reset_n;

  assign port_reset_n         = scan_mode & reset_in_n;
  assign synchronized_reset_n = !scan_mode & second_stage;
  assign reset_out_n          = port_reset_n | synchronized_reset_n;

endmodule
