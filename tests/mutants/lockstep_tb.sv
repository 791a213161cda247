// ==========================================================================
// lockstep_tb.sv  Mutated copy against the RTL, port by port
// ==========================================================================

module lockstep_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pmap_pkg::*;

  // ========================================================================
  // Clocks and resets
  // ========================================================================

  localparam real CORE_PERIOD   = 0.833;
  localparam real FABRIC_PERIOD = 2.5;

  logic core_clk     = 1'b0;
  logic fabric_clk   = 1'b0;
  logic core_rst_n   = 1'b0;
  logic fabric_rst_n = 1'b0;

  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(FABRIC_PERIOD / 4.0);
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  // ========================================================================
  // Both designs on the same inputs
  // ========================================================================

  logic [3:0]   det_valid   = '0;
  logic [255:0] det_data    = '0;
  logic         plot_tready = 1'b0;
  logic         ahb_hsel    = 1'b0;
  logic [11:0]  ahb_haddr   = '0;
  logic [1:0]   ahb_htrans  = 2'b00;
  logic         ahb_hwrite  = 1'b0;
  logic [31:0]  ahb_hwdata  = '0;

  typedef struct packed {
    logic [3:0]   det_ready;
    logic         plot_tvalid;
    logic [127:0] plot_tdata;
    logic         plot_tlast;
    logic         ahb_hreadyout;
    logic [31:0]  ahb_hrdata;
    logic         ahb_hresp;
    logic         irq;
  } ports_t;

  ports_t gold_ports;
  ports_t mutant_ports;

  pmap gold (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .det_valid     (det_valid),
    .det_ready     (gold_ports.det_ready),
    .det_data      (det_data),
    .plot_tvalid   (gold_ports.plot_tvalid),
    .plot_tready   (plot_tready),
    .plot_tdata    (gold_ports.plot_tdata),
    .plot_tlast    (gold_ports.plot_tlast),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (gold_ports.ahb_hreadyout),
    .ahb_hreadyout (gold_ports.ahb_hreadyout),
    .ahb_hrdata    (gold_ports.ahb_hrdata),
    .ahb_hresp     (gold_ports.ahb_hresp),
    .irq           (gold_ports.irq),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (14'd0),
    .scan_out      ()
  );

  // The copy's modules carry the prefix m_, its package is shared
  m_pmap mutant (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .det_valid     (det_valid),
    .det_ready     (mutant_ports.det_ready),
    .det_data      (det_data),
    .plot_tvalid   (mutant_ports.plot_tvalid),
    .plot_tready   (plot_tready),
    .plot_tdata    (mutant_ports.plot_tdata),
    .plot_tlast    (mutant_ports.plot_tlast),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (gold_ports.ahb_hreadyout),
    .ahb_hreadyout (mutant_ports.ahb_hreadyout),
    .ahb_hrdata    (mutant_ports.ahb_hrdata),
    .ahb_hresp     (mutant_ports.ahb_hresp),
    .irq           (mutant_ports.irq),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (14'd0),
    .scan_out      ()
  );

  // ========================================================================
  // Comparison
  // ========================================================================

  bit          armed = 1'b0;
  int unsigned differences = 0;
  longint      cycles = 0;

  function automatic void differ(string what);
    differences++;
    if (differences <= 10)
      $display("MISMATCH %0.1f ns %s", $realtime, what);
  endfunction

  always @(negedge core_clk) begin
    if (armed && gold_ports !== mutant_ports)
      differ($sformatf("top ports: gold %h, copy %h", gold_ports, mutant_ports));
  end

  // Every slice's own outputs, which the top hides in part
  for (genvar k = 0; k < SLICES; k++) begin : g_compare
    always @(negedge core_clk) begin
      if (armed) begin
        if (gold.g_slice[k].u_slice.sweep_valid !== mutant.g_slice[k].u_slice.sweep_valid
            || gold.g_slice[k].u_slice.sweep_data !== mutant.g_slice[k].u_slice.sweep_data)
          differ($sformatf("slice %0d sweep beat", k));
        if (gold.g_slice[k].u_slice.credit_return !== mutant.g_slice[k].u_slice.credit_return)
          differ($sformatf("slice %0d credit_return", k));
        if (gold.g_slice[k].u_slice.busy !== mutant.g_slice[k].u_slice.busy)
          differ($sformatf("slice %0d busy", k));
      end
    end
  end

  // ========================================================================
  // Register writes
  // ========================================================================

  task automatic ahb_write(bit [11:0] address, bit [31:0] data);
    @(posedge fabric_clk);
    #(FABRIC_PERIOD * 0.1);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr  = address;
    do @(posedge fabric_clk); while (gold_ports.ahb_hreadyout !== 1'b1);
    #(FABRIC_PERIOD * 0.1);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    do @(posedge fabric_clk); while (gold_ports.ahb_hreadyout !== 1'b1);
  endtask

  // Settings that declare often, so that the cluster flags change
  task automatic random_settings();
    int m;
    int n;
    n = $urandom_range(4, 1);
    m = $urandom_range(n, 1);
    ahb_write(12'h030, {2'b00, 6'($urandom_range(1)), 2'b00, 6'($urandom_range(4, 1)), 4'(n), 4'(m), 1'b0,
                        7'($urandom_range(5, 2))});
    ahb_write(12'h034, {23'd0, 1'($urandom_range(1)), 1'b0, 7'($urandom_range(32, 6))});
  endtask

  // ========================================================================
  // Traffic
  // ========================================================================

  localparam int TARGETS = 24;

  int          target_range [TARGETS];
  int          target_azimuth [TARGETS];
  int          azimuth = 0;
  longint      detections = 0;
  longint      markers = 0;
  longint      plots = 0;

  function automatic logic [63:0] detection_word(int range, int column);
    logic [63:0] word;
    word = '0;
    word[DET_RANGE_LSB +: 8] = 8'(range);
    word[DET_AZ_LSB +: 8]    = 8'(column);
    word[DET_BEAM_LSB +: 4]  = 4'($urandom_range(15));
    word[DET_DOP_LSB +: 5]   = 5'($urandom_range(31));
    word[DET_AMP_LSB +: 16]  = 16'($urandom_range(16'hFFFF, 16'h0100));
    return word;
  endfunction

  // Hits near the antenna, half of them on a few persistent targets
  function automatic logic [63:0] random_detection();
    int pick;
    int range;
    int column;
    pick = $urandom_range(TARGETS * 2 - 1);
    if (pick < TARGETS) begin
      range  = target_range[pick] + $urandom_range(2);
      column = target_azimuth[pick] + $urandom_range(3);
      if (((azimuth - column) & 255) > 8)
        column = azimuth - $urandom_range(1);
    end else begin
      range  = $urandom_range(255);
      column = azimuth - $urandom_range(2);
    end
    return detection_word(range & 255, column & 255);
  endfunction

  task automatic send(logic [3:0] valid, logic [255:0] data);
    det_valid <= valid;
    det_data  <= data;
    do @(posedge core_clk); while (gold_ports.det_ready !== 4'b1111 && valid != '0);
    det_valid <= '0;
  endtask

  // One column: a marker for the next azimuth, then beats for a while
  task automatic column_traffic();
    int          beats;
    int          load;
    logic [255:0] data;
    logic [3:0]  valid;
    azimuth = (azimuth + 1) & 255;
    data = '0;
    data[63]                   = 1'b1;
    data[MRK_AZ_LSB +: 8]      = 8'(azimuth);
    data[MRK_BLANK_BIT]        = (azimuth >= 200 && azimuth < 212);
    send(4'b0001, data);
    markers++;
    beats = $urandom_range(120, 10);
    load  = $urandom_range(100, 5);
    for (int k = 0; k < beats; k++) begin
      valid = '0;
      for (int lane = 0; lane < 4; lane++) begin
        if ($urandom_range(99) < load) begin
          valid[lane] = 1'b1;
          data[64 * lane +: 64] = random_detection();
          detections++;
        end
      end
      send(valid, data);
    end
  endtask

  always @(posedge core_clk) begin
    cycles++;
    plot_tready <= $urandom_range(99) < 85;
    if (armed && gold_ports.plot_tvalid === 1'b1 && plot_tready)
      plots++;
  end

  // ========================================================================
  // Run
  // ========================================================================

  initial begin
    longint limit;
    int     seed;

    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("cycles=%d", limit))
      limit = 200000;
    foreach (target_range[i]) begin
      target_range[i]   = $urandom_range(253);
      target_azimuth[i] = $urandom_range(255);
    end

    repeat (40) @(posedge core_clk);
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    while (gold_ports.det_ready !== 4'b1111)
      @(posedge core_clk);
    armed = 1'b1;

    while (cycles < limit && differences == 0) begin
      if ($urandom_range(199) == 0)
        random_settings();
      if ($urandom_range(999) == 0)
        ahb_write(12'h004, 32'h1);
      column_traffic();
    end

    $display("LOCKSTEP %0d cycles, %0d detections, %0d markers, %0d plots, %0d differences",
             cycles, detections, markers, plots, differences);
    if (differences != 0) begin
      $display("BENCH FAIL");
      $error("%0d differences", differences);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
