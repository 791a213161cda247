// ==========================================================================
// scan_shift_tb.sv  Shift through every scan chain of a netlist
// ==========================================================================

module scan_shift_tb #(
  parameter int CHAINS = 4
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam real SHIFT_PERIOD = 10.0;
  localparam int  FLUSH_BITS   = 64;
  localparam int  MARGIN_BITS  = 64;

  // ------------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------------

  // Both clock ports carry the shift clock. The resets stay deasserted,
  // because scan_mode hands the flops the reset ports.
  logic              shift_clock = 1'b0;
  logic              scan_en     = 1'b1;
  logic              scan_mode   = 1'b1;
  logic [CHAINS-1:0] scan_in     = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  pmap u_dut (
    .core_clk      (shift_clock),
    .fabric_clk    (shift_clock),
    .core_rst_n    (1'b1),
    .fabric_rst_n  (1'b1),
    .det_valid     ('0),
    .det_ready     (),
    .det_data      ('0),
    .plot_tvalid   (),
    .plot_tready   (1'b1),
    .plot_tdata    (),
    .plot_tlast    (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     (),
    .irq           (),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  pmap_slice u_dut (
    .core_clk         (shift_clock),
    .core_rst_n       (1'b1),
    .link_clear       (1'b0),
    .link_valid       ('0),
    .link_data        ('0),
    .credit_return    (),
    .sweep_valid      (),
    .sweep_data       (),
    .sweep_credit     (1'b0),
    .busy             (),
    .cfg_beam_mask    ('0),
    .cfg_decay        ('0),
    .cfg_doppler_mask ('0),
    .cfg_guard        ('0),
    .cfg_m            ('0),
    .cfg_n            ('0),
    .cfg_score_thr    ('0),
    .cfg_thr1         ('0),
    .cfg_thr2         ('0),
    .cfg_thr3         ('0),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );
`endif

  // ------------------------------------------------------------------------
  // Chain listing
  // ------------------------------------------------------------------------

  // One line a chain, "index length inverted", from the walk of the netlist
  int chain_length   [CHAINS];
  bit chain_inverted [CHAINS];
  int listing_errors;

  task automatic read_listing();
    string  path;
    int     file;
    integer index;
    integer length;
    integer inverted;
    int     count;
    int     lines;

    if (!$value$plusargs("chains=%s", path)) begin
      $error("no +chains=FILE given");
      listing_errors++;
      return;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $error("cannot open %s", path);
      listing_errors++;
      return;
    end

    lines = 0;
    while (!$feof(file)) begin
      count = $fscanf(file, "%d %d %d\n", index, length, inverted);
      if (count == -1) begin
        break;
      end
      if (count != 3 || $isunknown({index, length, inverted}) || index != lines || lines >= CHAINS
          || length < 1 || !(inverted inside {0, 1})) begin
        $error("%s line %0d not understood", path, lines + 1);
        listing_errors++;
        break;
      end
      chain_length[index]   = length;
      chain_inverted[index] = inverted[0];
      lines++;
    end
    $fclose(file);

    if (listing_errors == 0 && lines != CHAINS) begin
      $error("%s lists %0d chains, the design has %0d", path, lines, CHAINS);
      listing_errors++;
    end
  endtask

  // ------------------------------------------------------------------------
  // Patterns
  // ------------------------------------------------------------------------

  // Each chain takes 0011 repeated, then a pseudo-random sequence of its own
  // that is longer than the longest chain, so that a skipped or added flop,
  // an inversion, a stuck bit or a short to another chain all show.
  function automatic bit pattern_bit(int chain, int cycle, ref logic [31:0] state);
    bit feedback;

    if (cycle < FLUSH_BITS) begin
      return cycle[1];
    end
    feedback = state[0];
    state    = state >> 1;
    if (feedback) begin
      state ^= 32'h8020_0003;
    end
    return feedback;
  endfunction

  // ------------------------------------------------------------------------
  // Shift
  // ------------------------------------------------------------------------

  int longest;
  int cycles;
  int checked  [CHAINS];
  int wrong    [CHAINS];
  int unknown  [CHAINS];
  int first_bad[CHAINS];
  int failures;

  initial begin
    bit          history [CHAINS][$];
    logic [31:0] state   [CHAINS];
    logic        expected;
    logic        observed;

    read_listing();
    if (listing_errors != 0) begin
      $display("SCAN-SHIFT FAIL");
      $finish;
    end

    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      longest      = (chain_length[i] > longest) ? chain_length[i] : longest;
      state[i]     = 32'h9e37_79b9 * (i + 1) ^ 32'h5a5a_5a5a;
      first_bad[i] = -1;
    end
    cycles = FLUSH_BITS + longest + MARGIN_BITS + longest;
    $display("SCAN-SHIFT %0d chains, longest %0d, %0d shift cycles", CHAINS, longest, cycles);

    // Sample each output with the clock low, then drive the next input bit.
    // The bit driven in cycle t is due at the output in cycle t + length.
    for (int t = 0; t < cycles; t++) begin
      for (int i = 0; i < CHAINS; i++) begin
        observed = scan_out[i];
        if (t >= chain_length[i]) begin
          expected = history[i].pop_front() ^ chain_inverted[i];
          checked[i]++;
          if (observed !== expected) begin
            if ($isunknown(observed)) begin
              unknown[i]++;
            end else begin
              wrong[i]++;
            end
            if (first_bad[i] < 0) begin
              first_bad[i] = t;
            end
          end
        end
        scan_in[i] = pattern_bit(i, t, state[i]);
        history[i].push_back(scan_in[i]);
      end
      #(SHIFT_PERIOD / 2.0) shift_clock = 1'b1;
      #(SHIFT_PERIOD / 2.0) shift_clock = 1'b0;
    end

    // Functional mode: every output held at 0 by its scan_mode gate
    scan_en   = 1'b0;
    scan_mode = 1'b0;
    #(SHIFT_PERIOD / 2.0);
    if (scan_out !== '0) begin
      $error("scan_out %b with scan_mode low", scan_out);
      failures++;
    end

    for (int i = 0; i < CHAINS; i++) begin
      $display("SCAN-SHIFT chain %2d length %5d %s checked %5d wrong %5d unknown %5d first bad cycle %0d",
               i, chain_length[i], chain_inverted[i] ? "inverted    " : "not inverted",
               checked[i], wrong[i], unknown[i], first_bad[i]);
      if (wrong[i] != 0 || unknown[i] != 0 || checked[i] < FLUSH_BITS + longest + MARGIN_BITS) begin
        $error("chain %0d does not shift as listed", i);
        failures++;
      end
    end
    $display("SCAN-SHIFT %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
