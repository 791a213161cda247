// ==========================================================================
// cdc_reset_tb.sv  Held words of the clock-crossing handshakes under reset
// ==========================================================================
//
// The configuration and status words cross between the fabric and core
// clocks by a request/acknowledge handshake: the sender loads its held word
// with the request, and the receiver takes the word two of its own cycles
// after the request arrives. The word is safe to take only while it stays as
// it was when the request rose. This bench drives the handshake unit alone
// and checks, at every take, that the held word has not been loaded again
// since the request that the receiver is answering rose.
//
// Plusargs:
//   +side=status   the status word, core to fabric, under core resets
//   +side=config   the configuration word, fabric to core, under fabric
//                  resets
//   +resets=N      sender's resets, one a trial, at a random number of
//                  sender cycles after a request rises (0: no resets, the
//                  control)
//   +min_cycles=N  shortest and longest reset in sender cycles (1 and 4)
//   +max_cycles=N
//   +max_delay=N   latest reset start in sender cycles after the request
//                  rises (5)
//   +fault=1       no resets; the bench itself loads the held word again
//                  inside the window once a trial, a bad input that the
//                  check must catch
//   +fault=2       no resets; the receiver's request synchronizer is
//                  bypassed, so the receiver takes the word it expects but
//                  too soon after its load, a bad input for the settling
//                  check
//   +seed=N        seed of the trial draw
//
// The core clock is 833 ps and the fabric clock 2500 ps, so the phase
// between them moves by 1 ps each fabric cycle and the trials meet every
// phase. A take also fails when the held word last changed less than one
// core period before it, since the constraints bound every crossing path
// to one core period. The last line is CDC-RESET PASS or CDC-RESET FAIL,
// with the count of takes, of takes of a reloaded word, of takes less than
// one core period after a load, and the shortest time from the held word's
// last load to a failing take.

module cdc_reset_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import pmap_pkg::*;

  localparam int CORE_HALF   = 416;  // 832 ps a core cycle, 833 with the odd one
  localparam int FABRIC_HALF = 1250;
  localparam int CORE_PERIOD = 833;

  // ------------------------------------------------------------------------
  // Plusargs
  // ------------------------------------------------------------------------

  string side;
  int    resets;
  int    min_cycles;
  int    max_cycles;
  int    max_delay;
  int    fault;
  int    seed;

  initial begin
    if (!$value$plusargs("side=%s", side))    side   = "status";
    if (!$value$plusargs("resets=%d", resets)) resets = 0;
    if (!$value$plusargs("min_cycles=%d", min_cycles)) min_cycles = 1;
    if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = 4;
    if (!$value$plusargs("max_delay=%d", max_delay))   max_delay  = 5;
    if (!$value$plusargs("fault=%d", fault))   fault  = 0;
    if (!$value$plusargs("seed=%d", seed))     seed   = 1;
    if (side != "status" && side != "config") begin
      $display("ERROR: unknown side %s", side);
      $display("CDC-RESET FAIL");
      $finish;
    end
  end

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------

  logic core_clk   = 1'b0;
  logic fabric_clk = 1'b0;

  // 833 ps: one half of 417 ps in each cycle
  initial forever begin
    #(CORE_HALF) core_clk = 1'b1;
    #(CORE_HALF + 1) core_clk = 1'b0;
  end

  initial begin
    #(FABRIC_HALF / 2);
    forever #(FABRIC_HALF) fabric_clk = ~fabric_clk;
  end

  // ------------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------------

  logic         core_reset_n   = 1'b0;
  logic         fabric_reset_n = 1'b0;
  core_cfg_t    fabric_config;
  core_status_t core_status;
  logic         config_start;
  logic         config_done;
  core_status_t fabric_status;
  logic         status_load;
  slice_cfg_t   core_slice_config;
  logic [6:0]   core_extent_limit;
  logic         core_confirmed_only;
  logic         core_config_valid;
  logic         core_clear_request;

  pmap_cdc u_dut (
    .fabric_clk          (fabric_clk),
    .fabric_reset_n      (fabric_reset_n),
    .fabric_config       (fabric_config),
    .config_start        (config_start),
    .config_done         (config_done),
    .fabric_status       (fabric_status),
    .status_load         (status_load),
    .core_clk            (core_clk),
    .core_reset_n        (core_reset_n),
    .core_slice_config   (core_slice_config),
    .core_extent_limit   (core_extent_limit),
    .core_confirmed_only (core_confirmed_only),
    .core_config_valid   (core_config_valid),
    .core_clear_request  (core_clear_request),
    .core_status         (core_status)
  );

  // The senders' words change every cycle of their own clock, so that any
  // load of a held word gives a new value; in reset they take the value
  // that the design's registers take in reset (zero count, reset
  // configuration).
  logic [15:0] core_count   = 16'd1;
  logic [31:0] fabric_count = 32'd1;

  always_ff @(posedge core_clk) begin
    core_count <= (core_count == 16'hFFFF) ? 16'd1 : core_count + 16'd1;
  end

  always_ff @(posedge fabric_clk) begin
    fabric_count <= fabric_count + 32'd1;
  end

  always_comb begin
    core_status.overflow_count = core_reset_n ? core_count : 16'd0;
    core_status.clear_busy     = core_reset_n ? core_count[0] : 1'b1;
    fabric_config              = CORE_CFG_RESET;
    if (fabric_reset_n) begin
      fabric_config.slice.doppler_mask = fabric_count;
      fabric_config.clear              = 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Sender and receiver of the side under test
  // ------------------------------------------------------------------------

  // The side's sender clock, its request and held word, the receiver's
  // clock, its take and its copy of the word, by reference into the unit
  logic send_clk;
  logic recv_clk;
  logic request;
  logic take;
  logic [$bits(core_cfg_t)-1:0] held;

  assign send_clk = (side == "status") ? core_clk : fabric_clk;
  assign recv_clk = (side == "status") ? fabric_clk : core_clk;
  assign request  = (side == "status") ? u_dut.status_request : u_dut.config_request;
  assign take     = (side == "status") ? u_dut.status_take : u_dut.config_take;
  assign held     = (side == "status") ? $bits(core_cfg_t)'(u_dut.status_held)
                                       : $bits(core_cfg_t)'(u_dut.config_held);

  // At every sender edge: the held word when the request rose, and whether
  // the held word has been loaded again since then
  logic                         request_before = 1'b0;
  logic [$bits(core_cfg_t)-1:0] launched;
  logic [$bits(core_cfg_t)-1:0] held_before;
  bit                           launched_valid = 0;
  bit                           reloaded       = 0;
  time                          last_load      = 0;

  always @(posedge send_clk) begin
    #1;
    if (held !== held_before) begin
      last_load   = $time;
      held_before = held;
      if (launched_valid) reloaded = 1;
    end
    if (request && !request_before) begin
      launched       = held;
      launched_valid = 1;
      reloaded       = 0;
    end
    request_before = request;
  end

  // At every receiver edge with a take
  int  takes          = 0;
  int  bad_takes      = 0;
  int  early_takes    = 0;
  time shortest       = 0;
  bit  shortest_valid = 0;
  bit  bad;
  bit  early;

  always @(posedge recv_clk) begin
    if (take === 1'b1 && ((side == "status") ? fabric_reset_n : core_reset_n)) begin
      takes++;
      bad   = !launched_valid || reloaded || held !== launched;
      early = $time - last_load < CORE_PERIOD;
      if (bad) bad_takes++;
      if (early) early_takes++;
      if (bad || early) begin
        if (!shortest_valid || $time - last_load < shortest) begin
          shortest       = $time - last_load;
          shortest_valid = 1;
        end
        if (bad_takes + early_takes <= 5) begin
          $display("take at %0t ps of a held word %0sloaded %0t ps before the take",
                   $time, bad ? "loaded again, " : "", $time - last_load);
        end
      end
      launched_valid = 0;
    end
  end

  // ------------------------------------------------------------------------
  // Trials
  // ------------------------------------------------------------------------

  task automatic sender_reset(input int cycles);
    if (side == "status") begin
      @(negedge core_clk) core_reset_n = 1'b0;
      repeat (cycles) @(negedge core_clk);
      core_reset_n = 1'b1;
    end else begin
      @(negedge fabric_clk) fabric_reset_n = 1'b0;
      repeat (cycles) @(negedge fabric_clk);
      fabric_reset_n = 1'b1;
    end
  endtask

  // A bad input: the held word loaded again inside the window, as a reset
  // would load it, with no reset
  core_status_t status_bad;
  core_cfg_t    config_bad;

  task automatic reload_held();
    @(negedge send_clk);
    if (side == "status") begin
      status_bad = ~u_dut.status_held;
      force u_dut.status_held = status_bad;
      @(negedge send_clk);
      release u_dut.status_held;
    end else begin
      config_bad = ~u_dut.config_held;
      force u_dut.config_held = config_bad;
      @(negedge send_clk);
      release u_dut.config_held;
    end
  endtask

  int trials;
  int delay;
  int length;

  initial begin
    int unused;
    #1;
    unused = $urandom(seed);
    trials = (resets > 0) ? resets : 200;
    repeat (8) @(negedge fabric_clk);
    core_reset_n   = 1'b1;
    fabric_reset_n = 1'b1;
    if (fault == 2) begin
      if (side == "status") force u_dut.status_request_sync = u_dut.status_request;
      else                  force u_dut.config_request_sync = u_dut.config_request;
    end
    repeat (20) @(negedge fabric_clk);
    for (int trial = 0; trial < trials; trial++) begin
      // Wait for a request to rise at the sender, then a random number of
      // sender cycles (0 to 5)
      @(posedge request);
      delay  = $urandom_range(0, max_delay);
      length = $urandom_range(min_cycles, max_cycles);
      repeat (delay) @(posedge send_clk);
      if (resets > 0) begin
        sender_reset(length);
      end else if (fault == 1) begin
        reload_held();
      end
      repeat (12 + $urandom_range(0, 7)) @(negedge fabric_clk);
    end
    repeat (20) @(negedge fabric_clk);
    $display("CDC-RESET side %s resets %0d of %0d to %0d cycles fault %0d seed %0d: %0d trials in %0d ns, %0d takes, %0d of a word loaded again, %0d within a core period of a load, shortest %0s",
             side, resets, min_cycles, max_cycles, fault, seed, trials, $time / 1000, takes, bad_takes,
             early_takes, shortest_valid ? $sformatf("%0d ps", shortest) : "--");
    if (takes == 0) begin
      $display("ERROR: no take seen");
      $display("CDC-RESET FAIL");
    end else if (bad_takes != 0 || early_takes != 0) begin
      $display("CDC-RESET FAIL");
    end else begin
      $display("CDC-RESET PASS");
    end
    $finish;
  end

endmodule
