// ==========================================================================
// reset_x_tb.sv  Control outputs known after reset, four states
// ==========================================================================

module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pmap_pkg::*;

  // Minimum reset lengths of the specification, and the cycles watched after
  // release, which cover the slices' map clear and the first configuration
  localparam int CORE_RESET_CYCLES   = 16;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int WATCHED_CYCLES      = 400;

  localparam real CORE_PERIOD   = 0.833;
  localparam real FABRIC_PERIOD = 2.5;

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

  // ------------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------------

  // Every input is held at a known idle value, so that an unknown output can
  // only come from a register that its reset did not reach.
  logic                  core_rst_n   = 1'b0;
  logic                  fabric_rst_n = 1'b0;
  logic [DET_LANES-1:0]  det_ready;
  logic                  plot_tvalid;
  logic [PLOT_W-1:0]     plot_tdata;
  logic                  plot_tlast;
  logic                  ahb_hreadyout;
  logic [31:0]           ahb_hrdata;
  logic                  ahb_hresp;
  logic                  irq;
  logic [TOP_CHAINS-1:0] scan_out;

  pmap u_pmap (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .det_valid     ('0),
    .det_ready     (det_ready),
    .det_data      ('0),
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
  // Checks
  // ------------------------------------------------------------------------

  bit watching;
  int errors;
  int core_samples;
  int fabric_samples;

  always @(posedge core_clk) begin
    if (watching) begin
      core_samples++;
      if ($isunknown({det_ready, plot_tvalid, plot_tlast, scan_out})) begin
        errors++;
        $error("unknown core output at %0t: det_ready %b plot_tvalid %b plot_tlast %b scan_out %b",
               $realtime, det_ready, plot_tvalid, plot_tlast, scan_out);
      end
    end
  end

  always @(posedge fabric_clk) begin
    if (watching) begin
      fabric_samples++;
      if ($isunknown({ahb_hreadyout, ahb_hresp, irq})) begin
        errors++;
        $error("unknown fabric output at %0t: ahb_hreadyout %b ahb_hresp %b irq %b",
               $realtime, ahb_hreadyout, ahb_hresp, irq);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------

  // Both resets are asserted from time zero, with every register unknown,
  // and released after their minimum lengths on a falling edge.
  initial begin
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

    watching = 1'b1;
    repeat (WATCHED_CYCLES) @(posedge core_clk);
    watching = 1'b0;

    $display("RESET-X core samples %0d, fabric samples %0d, unknown %0d",
             core_samples, fabric_samples, errors);
    if (errors == 0 && core_samples > 0 && fabric_samples > 0) begin
      $display("RESET-X PASS");
    end else begin
      $display("RESET-X FAIL");
    end
    $finish;
  end

endmodule
