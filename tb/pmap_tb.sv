// ==========================================================================
// pmap_tb.sv  PMAP self-checking top-level testbench
// ==========================================================================

module pmap_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pmap_pkg::*;
  import pmap_model_pkg::*;

  // ========================================================================
  // Clocks and resets
  // ========================================================================

  real  core_period   = 0.833;
  real  fabric_period = 2.5;
  logic core_clk      = 1'b0;
  logic fabric_clk    = 1'b0;
  logic core_rst_n    = 1'b1;
  logic fabric_rst_n  = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(fabric_period / 4.0);
    forever #(fabric_period / 2.0) fabric_clk = ~fabric_clk;
  end

  // ========================================================================
  // Design
  // ========================================================================

  logic [3:0]   det_valid = '0;
  logic [3:0]   det_ready;
  logic [255:0] det_data = '0;
  logic         plot_tvalid;
  logic         plot_tready = 1'b0;
  logic [127:0] plot_tdata;
  logic         plot_tlast;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         irq;
  logic [13:0]  scan_out;

  assign ahb_hready = ahb_hreadyout;

  pmap dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .det_valid     (det_valid),
    .det_ready     (det_ready),
    .det_data      (det_data),
    .plot_tvalid   (plot_tvalid),
    .plot_tready   (plot_tready),
    .plot_tdata    (plot_tdata),
    .plot_tlast    (plot_tlast),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (14'd0),
    .scan_out      (scan_out)
  );

  // ========================================================================
  // Bookkeeping
  // ========================================================================

  pmap_model   model = new();
  int unsigned errors = 0;
  string       test_name = "none";
  bit          armed = 1'b0;
  bit          core_in_reset = 1'b0;

  function automatic void fail(string message);
    errors++;
    $display("MISMATCH %0.1f ns [%s] %s", $realtime, test_name, message);
  endfunction

  // ========================================================================
  // Detection lanes
  // ========================================================================

  typedef struct {
    logic [3:0]   valid;
    logic [255:0] data;
  } beat_t;

  beat_t       beat_queue[$];
  longint      core_cycle = 0;
  longint      detections_accepted = 0;
  longint      markers_accepted = 0;
  longint      ready_low_cycles = 0;

  always @(posedge core_clk) begin
    logic [3:0] taken;
    logic [3:0] remaining;
    beat_t      beat;

    core_cycle++;
    taken = '0;
    if (armed && core_rst_n && !core_in_reset) begin
      if (det_ready !== 4'b0000 && det_ready !== 4'b1111)
        fail($sformatf("det_ready bits differ: %b", det_ready));
      taken = det_valid & det_ready;
      if (det_ready !== 4'b1111)
        ready_low_cycles++;
    end

    for (int lane = 0; lane < 4; lane++) begin
      if (taken[lane]) begin
        if (det_data[64 * lane + 63])
          markers_accepted++;
        else
          detections_accepted++;
        model.accept(lane, det_data[64 * lane +: 64]);
      end
    end

    remaining = det_valid & ~taken;
    if (remaining == '0) begin
      if (beat_queue.size() > 0) begin
        beat = beat_queue.pop_front();
        det_valid <= beat.valid;
        det_data  <= beat.data;
      end else begin
        det_valid <= '0;
      end
    end else begin
      det_valid <= remaining;
    end
  end

  // ========================================================================
  // Plot stream sink
  // ========================================================================

  typedef enum int {SINK_READY, SINK_RANDOM, SINK_PATTERN, SINK_STOP} sink_mode_t;

  sink_mode_t  sink_mode = SINK_READY;
  int unsigned sink_ready_percent = 70;
  longint      plots_received = 0;
  bit          plot_held = 1'b0;
  logic [127:0] plot_held_data = '0;

  always @(posedge core_clk) begin
    if (armed && core_rst_n && !core_in_reset) begin
      if (plot_held && (plot_tvalid !== 1'b1 || plot_tdata !== plot_held_data))
        fail("plot beat changed while stalled");
      if (plot_tvalid === 1'b1 && plot_tlast !== 1'b1)
        fail("plot_tlast low on a valid beat");
      if (plot_tvalid === 1'b1 && plot_tready) begin
        plots_received++;
        case (model.check_plot(plot_tdata))
          0: ;
          1: fail($sformatf("plot out of closing order: %s, first due: %s", plot_text(plot_tdata),
                            plot_text(model.expected[0].beat)));
          default: fail($sformatf("unexpected plot: %s", plot_text(plot_tdata)));
        endcase
      end
      plot_held      = plot_tvalid === 1'b1 && !plot_tready;
      plot_held_data = plot_tdata;
    end else begin
      plot_held = 1'b0;
    end

    case (sink_mode)
      SINK_READY:   plot_tready <= 1'b1;
      SINK_RANDOM:  plot_tready <= ($urandom_range(99) < sink_ready_percent);
      SINK_PATTERN: plot_tready <= (core_cycle % 3 == 0);
      default:      plot_tready <= 1'b0;
    endcase
  end

  function automatic string plot_text(logic [127:0] beat);
    return $sformatf("trunc %0d ext %0d az %0d..%0d range %0d..%0d count %0d ssum %0d rsum %0d asum %0d",
                     beat[PLT_TRUNC_BIT], beat[PLT_EXTENT_BIT], beat[PLT_AZF_LSB +: 8],
                     beat[PLT_AZL_LSB +: 8], beat[PLT_RGF_LSB +: 8], beat[PLT_RGL_LSB +: 8],
                     beat[PLT_COUNT_LSB +: PLT_COUNT_W], beat[PLT_SSUM_LSB +: PLT_SSUM_W],
                     beat[PLT_RSUM_LSB +: PLT_RSUM_W], beat[PLT_ASUM_LSB +: PLT_ASUM_W]);
  endfunction

  // ========================================================================
  // Reset rules
  // ========================================================================

  // Sample just after each assertion edge, because the outputs must fall at once.
  always @(negedge core_rst_n) begin
    if (armed) begin
      #0.005;
      if (det_ready !== 4'b0000 || plot_tvalid !== 1'b0)
        fail("det_ready or plot_tvalid high at core reset assertion");
    end
  end

  always @(posedge core_clk) begin
    if (armed && !core_rst_n && (det_ready !== 4'b0000 || plot_tvalid !== 1'b0))
      fail("det_ready or plot_tvalid high during core reset");
  end

  always @(posedge fabric_clk) begin
    if (armed && !fabric_rst_n && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail("AHB response not OKAY during fabric reset");
  end

  // ========================================================================
  // AHB-Lite master
  // ========================================================================

  typedef struct {
    bit        select;
    bit [1:0]  trans;
    bit        write;
    bit [11:0] address;
    bit [2:0]  size;
    bit [31:0] wdata;
    bit [31:0] rdata;
    bit        error;
    bit        error_first;
    int        waits;
  } ahb_op_t;

  localparam bit [1:0] HTRANS_IDLE   = 2'b00;
  localparam bit [1:0] HTRANS_BUSY   = 2'b01;
  localparam bit [1:0] HTRANS_NONSEQ = 2'b10;

  ahb_op_t ahb_ops[$];

  function automatic ahb_op_t ahb_op(bit write, bit [11:0] address, bit [31:0] wdata = '0,
                                     bit [2:0] size = 3'd2, bit [1:0] trans = HTRANS_NONSEQ,
                                     bit select = 1'b1);
    ahb_op_t op;
    op.select  = select;
    op.trans   = trans;
    op.write   = write;
    op.address = address;
    op.size    = size;
    op.wdata   = wdata;
    op.rdata   = '0;
    op.error   = 1'b0;
    op.error_first = 1'b0;
    op.waits   = 0;
    return op;
  endfunction

  // Bus inputs change a tenth of a period after the edge, away from the
  // edge at which the outputs are sampled.
  task automatic ahb_address(int index);
    if (index < ahb_ops.size()) begin
      ahb_hsel   = ahb_ops[index].select;
      ahb_htrans = ahb_ops[index].trans;
      ahb_hwrite = ahb_ops[index].write;
      ahb_haddr  = ahb_ops[index].address;
      ahb_hsize  = ahb_ops[index].size;
    end else begin
      ahb_hsel   = 1'b0;
      ahb_htrans = HTRANS_IDLE;
      ahb_hwrite = 1'b0;
    end
  endtask

  // Runs the queued transfers back to back, each address phase in the data
  // phase of the one before.
  task automatic ahb_execute(bit immediate = 1'b0);
    int address_index;
    int data_index;
    int stall;

    address_index = 0;
    data_index    = -1;
    stall         = 0;
    if (!immediate) begin
      @(posedge fabric_clk);
      #(fabric_period * 0.1);
    end
    ahb_address(0);
    forever begin
      @(posedge fabric_clk);
      if (ahb_hreadyout === 1'b1) begin
        stall = 0;
        if (data_index >= 0) begin
          ahb_ops[data_index].rdata = ahb_hrdata;
          ahb_ops[data_index].error = ahb_hresp === 1'b1;
        end
        if (address_index < ahb_ops.size()) begin
          data_index = address_index;
          address_index++;
        end else begin
          data_index = -1;
        end
        #(fabric_period * 0.1);
        ahb_address(address_index);
        if (data_index < 0)
          break;
        ahb_hwdata = ahb_ops[data_index].wdata;
      end else begin
        if (data_index >= 0) begin
          ahb_ops[data_index].waits++;
          if (ahb_hresp === 1'b1 && ahb_ops[data_index].waits == 1)
            ahb_ops[data_index].error_first = 1'b1;
        end
        stall++;
        if (stall > 200) begin
          fail("AHB transfer stalled");
          #(fabric_period * 0.1);
          ahb_address(ahb_ops.size());
          break;
        end
      end
    end
  endtask


  // ========================================================================
  // Interrupt monitor
  // ========================================================================

  localparam bit [31:0] CLEAR_DONE_MASK = 32'h2;

  // A clear seen ended at det_ready reaches STATUS within one status
  // transfer (20 fabric cycles and 10 core cycles), rounded up.
  localparam int CLEAR_TRANSFER_CYCLES = 30;

  pmap_irq_model irq_model = new();
  bit            watch_pending = 1'b0;
  bit            watch_write = 1'b0;
  bit [11:0]     watch_address = '0;
  int unsigned   watch_overflow_count = 0;
  int            ready_low_run = 0;
  int            irq_differs = 0;
  longint        irq_high_cycles = 0;

  // CLEAR_BUSY of a recorded pass by fabric cycle, and its replay
  longint        trace_start = 0;
  bit            trace_active = 1'b0;
  bit            replay_active = 1'b0;
  int            busy_trace [longint];
  int            replay_trace [longint];

  // The bus is watched at each fabric edge. irq and every read of
  // IRQ_STATUS and IRQ_ENABLE are checked against the model, and every
  // STATUS read tells the model where CLEAR_BUSY stands.
  always @(posedge fabric_clk) begin
    bit [1:0]  clear_mask;
    bit        enable_write;
    bit [31:0] enable_data;
    bit        clear_write;
    bit        observed;
    bit        busy;
    bit        fell;
    longint    offset;

    clear_mask   = '0;
    enable_write = 1'b0;
    enable_data  = '0;
    clear_write  = 1'b0;
    observed     = 1'b0;
    busy         = 1'b0;
    fell         = 1'b0;

    if (irq === 1'b1)
      irq_high_cycles++;

    // One report for each stretch of cycles in which irq differs
    if (armed && !irq_model.irq_unknown && irq !== irq_model.irq) begin
      if (irq_differs == 0)
        fail($sformatf("irq %b, model %b from fabric cycle %0d", irq, irq_model.irq, irq_model.cycle));
      irq_differs++;
    end else if (irq_differs != 0) begin
      $display("  irq differed for %0d fabric cycles", irq_differs);
      irq_differs = 0;
    end

    if (model.overflow_count != watch_overflow_count) begin
      if (model.overflow_count != 0)
        irq_model.overflow_moved();
      watch_overflow_count = model.overflow_count;
    end

    // Data phase that ends here, then the next address phase
    if (fabric_rst_n !== 1'b1) begin
      watch_pending = 1'b0;
    end else if (ahb_hreadyout === 1'b1) begin
      if (watch_pending && ahb_hresp === 1'b0) begin
        if (watch_write) begin
          case (watch_address)
            REG_IRQ_STATUS: clear_mask = ahb_hwdata[1:0];
            REG_COMMAND:    clear_write = ahb_hwdata[0];
            REG_IRQ_ENABLE: begin
              enable_write = 1'b1;
              enable_data  = ahb_hwdata;
            end
            default: ;
          endcase
        end else begin
          case (watch_address)
            REG_STATUS: begin
              observed = 1'b1;
              busy     = ahb_hrdata[0];
            end
            REG_IRQ_STATUS: begin
              if (armed && (ahb_hrdata[31:2] != '0 || irq_model.read_status(ahb_hrdata[1:0])))
                fail($sformatf("IRQ_STATUS read 0x%08h, model %b (known %b) in fabric cycle %0d", ahb_hrdata,
                               irq_model.status, irq_model.known_mask(), irq_model.cycle));
            end
            REG_IRQ_ENABLE: begin
              if (armed && ahb_hrdata !== {30'h0, irq_model.enable})
                fail($sformatf("IRQ_ENABLE read 0x%08h, model %b", ahb_hrdata, irq_model.enable));
            end
            REG_OVERFLOW_COUNT: begin
              if (ahb_hrdata == model.overflow_count)
                irq_model.overflow_settled();
            end
            default: ;
          endcase
        end
      end
      watch_pending = ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'b00;
      watch_write   = ahb_hwrite;
      watch_address = ahb_haddr;
    end

    // Recording and replay of CLEAR_BUSY
    offset = irq_model.cycle - trace_start;
    if (observed && trace_active)
      busy_trace[offset] = busy;
    if (replay_active && replay_trace.exists(offset)) begin
      if (observed && busy != replay_trace[offset])
        fail($sformatf("replayed clear differs: CLEAR_BUSY %0d at cycle %0d of the pass, %0d recorded", busy,
                       offset, replay_trace[offset]));
      if (!observed) begin
        observed = 1'b1;
        busy     = replay_trace[offset];
      end
    end

    if (observed && irq_model.busy_seen(busy, fell) && armed)
      fail($sformatf("STATUS.CLEAR_BUSY read %0d out of turn in fabric cycle %0d", busy, irq_model.cycle));
    irq_model.step(fabric_rst_n !== 1'b1, clear_mask, enable_write, enable_data, clear_write, fell);
    if (irq_model.window_error) begin
      irq_model.window_error = 1'b0;
      if (armed)
        fail("STATUS.CLEAR_BUSY never read 1 in a clear");
    end
  end

  // A low det_ready of at least a clear's length ends the core's part of it.
  always @(posedge core_clk) begin
    if (det_ready === 4'b1111) begin
      if (ready_low_run >= 128)
        irq_model.core_clear_ended(CLEAR_TRANSFER_CYCLES);
      ready_low_run = 0;
    end else begin
      ready_low_run++;
    end
  end

  // ========================================================================
  // Registers
  // ========================================================================

  bit [31:0] shadow [bit [11:0]];

  function automatic void shadow_reset();
    shadow.delete();
    shadow[REG_ID]             = ID_VALUE;
    shadow[REG_COMMAND]        = 32'h0;
    shadow[REG_IRQ_ENABLE]     = 32'h0;
    shadow[REG_AMP_THR01]      = 32'h0400_0100;
    shadow[REG_AMP_THR2]       = 32'h0000_1000;
    shadow[REG_DOPPLER_MASK]   = 32'hFFFF_FFFF;
    shadow[REG_BEAM_MASK]      = 32'h0000_FFFF;
    shadow[REG_SWEEP_CFG]      = 32'h0108_4302;
    shadow[REG_PLOT_CFG]       = 32'h0000_0020;
  endfunction

  function automatic bit register_mapped(bit [11:0] address);
    return address inside {REG_ID, REG_COMMAND, REG_STATUS, REG_IRQ_STATUS, REG_IRQ_ENABLE,
                           REG_OVERFLOW_COUNT, REG_AMP_THR01, REG_AMP_THR2, REG_DOPPLER_MASK,
                           REG_BEAM_MASK, REG_SWEEP_CFG, REG_PLOT_CFG};
  endfunction

  function automatic bit register_read_only(bit [11:0] address);
    return address inside {REG_ID, REG_STATUS, REG_OVERFLOW_COUNT};
  endfunction

  function automatic bit [3:0] clamp_count(bit [3:0] value);
    if (value == 0)
      return 4'd1;
    if (value > 8)
      return 4'd8;
    return value;
  endfunction

  function automatic bit [31:0] stored_value(bit [11:0] address, bit [31:0] data);
    bit [31:0] value;
    value = '0;
    case (address)
      REG_IRQ_ENABLE:   value = data & 32'h3;
      REG_AMP_THR01:    value = data;
      REG_AMP_THR2:     value = data & 32'hFFFF;
      REG_DOPPLER_MASK: value = data;
      REG_BEAM_MASK:    value = data & 32'hFFFF;
      REG_SWEEP_CFG: begin
        value[6:0]   = (data[6:0] < 2) ? 7'd2 : data[6:0];
        value[11:8]  = clamp_count(data[11:8]);
        value[15:12] = clamp_count(data[15:12]);
        value[21:16] = data[21:16];
        value[29:24] = data[29:24];
      end
      REG_PLOT_CFG: begin
        value[6:0] = (data[6:0] == 0) ? 7'd1 : data[6:0];
        value[8]   = data[8];
      end
      default:          value = '0;
    endcase
    return value;
  endfunction

  function automatic model_config_t shadow_config();
    model_config_t value;
    value.thr1         = shadow[REG_AMP_THR01][15:0];
    value.thr2         = shadow[REG_AMP_THR01][31:16];
    value.thr3         = shadow[REG_AMP_THR2][15:0];
    value.doppler_mask = shadow[REG_DOPPLER_MASK];
    value.beam_mask    = shadow[REG_BEAM_MASK][15:0];
    value.guard        = shadow[REG_SWEEP_CFG][6:0];
    value.m            = shadow[REG_SWEEP_CFG][11:8];
    value.n            = shadow[REG_SWEEP_CFG][15:12];
    value.score_thr    = shadow[REG_SWEEP_CFG][21:16];
    value.decay        = shadow[REG_SWEEP_CFG][29:24];
    value.extent_limit = shadow[REG_PLOT_CFG][6:0];
    value.confirmed_only = shadow[REG_PLOT_CFG][8];
    return value;
  endfunction

  task automatic register_write(bit [11:0] address, bit [31:0] data);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b1, address, data));
    ahb_execute();
    if (ahb_ops[0].error)
      fail($sformatf("write to 0x%03h got ERROR", address));
    if (shadow.exists(address) && address != REG_COMMAND)
      shadow[address] = stored_value(address, data);
  endtask

  task automatic register_read(bit [11:0] address, output bit [31:0] data);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b0, address));
    ahb_execute();
    if (ahb_ops[0].error)
      fail($sformatf("read of 0x%03h got ERROR", address));
    data = ahb_ops[0].rdata;
  endtask

  task automatic register_expect(bit [11:0] address, bit [31:0] expected, bit [31:0] mask = '1);
    bit [31:0] data;
    register_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register 0x%03h read 0x%08h, expected 0x%08h", address, data, expected));
  endtask

  task automatic wait_config_taken();
    bit [31:0] status;
    for (int i = 0; i < 100; i++) begin
      register_read(REG_STATUS, status);
      if (!status[1]) begin
        model.cfg = shadow_config();
        return;
      end
    end
    fail("STATUS.CFG_PENDING stayed set");
  endtask

  task automatic configure(bit [11:0] address, bit [31:0] data);
    register_write(address, data);
    wait_config_taken();
  endtask

  function automatic bit [31:0] sweep_word(int guard, int m, int n, int score_thr, int decay);
    return {2'b00, 6'(decay), 2'b00, 6'(score_thr), 4'(n), 4'(m), 1'b0, 7'(guard)};
  endfunction

  // ========================================================================
  // Report words and traffic
  // ========================================================================

  function automatic logic [63:0] detection(int range, int azimuth, int beam = 0, int doppler = 0,
                                            int amplitude = 16'h0200);
    logic [63:0] word;
    word = '0;
    word[DET_RANGE_LSB +: 8] = 8'(range);
    word[DET_AZ_LSB +: 8]    = 8'(azimuth);
    word[DET_BEAM_LSB +: 4]  = 4'(beam);
    word[DET_DOP_LSB +: 5]   = 5'(doppler);
    word[DET_AMP_LSB +: 16]  = 16'(amplitude);
    return word;
  endfunction

  function automatic logic [63:0] marker(int azimuth, bit blank_flag = 1'b0);
    logic [63:0] word;
    word = '0;
    word[KIND_BIT]           = 1'b1;
    word[MRK_AZ_LSB +: 8]    = 8'(azimuth);
    word[MRK_BLANK_BIT]      = blank_flag;
    return word;
  endfunction

  // Amplitude for a weight of 1, 2 or 3 under the reset thresholds
  function automatic int amplitude_for(int weight);
    case (weight)
      1:       return 16'h0100 + $urandom_range(16'h02FF);
      2:       return 16'h0400 + $urandom_range(16'h0BFF);
      default: return 16'h1000 + $urandom_range(16'hEFFF);
    endcase
  endfunction

  function automatic void push_beat(logic [3:0] valid, logic [63:0] lane0 = '0, logic [63:0] lane1 = '0,
                                    logic [63:0] lane2 = '0, logic [63:0] lane3 = '0);
    beat_t beat;
    beat.valid = valid;
    beat.data  = {lane3, lane2, lane1, lane0};
    beat_queue.push_back(beat);
  endfunction

  function automatic void push_detection(logic [63:0] word, int lane = 0);
    beat_t beat;
    beat.valid = 4'b0001 << lane;
    beat.data  = '0;
    beat.data[64 * lane +: 64] = word;
    beat_queue.push_back(beat);
  endfunction

  // Bench-side copy of the sweep end, for planning markers
  bit          plan_valid = 1'b0;
  int          plan_end = 0;
  int          plan_last = -1;
  bit [255:0]  blank_plan = '0;
  logic [63:0] column_detections [256][$];

  function automatic void plan_reset();
    plan_valid = 1'b0;
    plan_end   = 0;
    plan_last  = -1;
  endfunction

  function automatic void push_marker(int azimuth, int lane = 0);
    int target;
    int distance;
    azimuth = azimuth & 255;
    push_detection(marker(azimuth, blank_plan[azimuth]), lane);
    if (lane != 0 || azimuth == plan_last)
      return;
    plan_last = azimuth;
    target = (azimuth - int'(shadow[REG_SWEEP_CFG][6:0])) & 255;
    if (!plan_valid) begin
      plan_valid = 1'b1;
      plan_end   = target;
    end else begin
      distance = (target - plan_end) & 255;
      if (distance >= 1 && distance <= 127)
        plan_end = target;
    end
  endfunction

  // Moves the sweep end to a column in steps of at most 127 columns.
  function automatic void sweep_to(int column);
    int guard;
    int step;
    guard = shadow[REG_SWEEP_CFG][6:0];
    while (((column - plan_end) & 255) != 0) begin
      step = (column - plan_end) & 255;
      if (step > 127)
        step = 127;
      push_marker(plan_end + step + guard);
    end
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_fabric(int cycles);
    repeat (cycles) @(posedge fabric_clk);
  endtask

  task automatic wait_inputs();
    int guard_cycles;
    guard_cycles = 0;
    while (beat_queue.size() > 0 || det_valid != '0) begin
      @(posedge core_clk);
      guard_cycles++;
      if (guard_cycles > 200000) begin
        fail("detection lanes stalled");
        beat_queue.delete();
        return;
      end
    end
  endtask

  // The sweep trails the markers at its own pace, and a detection to a column
  // whose last sweep is still pending would join that sweep. Wait out the
  // columns scheduled since the last call, at a generous cost per column.
  int unsigned settled_columns = 0;
  int unsigned settled_tokens = 0;

  task automatic settle();
    wait_inputs();
    wait_core(400 * (model.columns_swept - settled_columns) + 40 * (model.tokens_swept - settled_tokens) + 100);
    settled_columns = model.columns_swept;
    settled_tokens  = model.tokens_swept;
  endtask

  // Waits for every expected plot, then for a quiet period.
  task automatic drain(int quiet_cycles = 600);
    longint last_count;
    int     idle;
    wait_inputs();
    idle = 0;
    last_count = plots_received;
    while (model.expected.size() > 0) begin
      @(posedge core_clk);
      if (plots_received != last_count) begin
        last_count = plots_received;
        idle = 0;
      end else begin
        idle++;
      end
      if (idle > 20000) begin
        fail($sformatf("%0d expected plots never arrived", model.expected.size()));
        foreach (model.expected[i])
          $display("  missing: %s", plot_text(model.expected[i].beat));
        model.expected.delete();
      end
    end
    wait_core(quiet_cycles);
    settled_columns = model.columns_swept;
    settled_tokens  = model.tokens_swept;
  endtask

  // ========================================================================
  // Reset sequences
  // ========================================================================

  task automatic wait_ready(int limit = 400);
    int cycles;
    cycles = 0;
    while (det_ready !== 4'b1111) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > limit) begin
        fail("det_ready did not rise after reset");
        return;
      end
    end
  endtask

  // Asserts the core reset at a random point of the cycle, or at a given one,
  // for a number of cycles.
  task automatic core_reset(int cycles = 16, bit wait_clear = 1'b1, int phase_percent = -1);
    int low_cycles;
    #(core_period * (phase_percent < 0 ? $urandom_range(90) : phase_percent) / 100.0);
    core_rst_n    = 1'b0;
    core_in_reset = 1'b1;
    irq_model.core_reset_asserted();
    model.reset_core();
    plan_reset();
    beat_queue.delete();
    repeat (cycles) @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
    if (!wait_clear) begin
      core_in_reset = 1'b0;
      return;
    end
    low_cycles = 0;
    while (det_ready !== 4'b1111 && low_cycles <= 400) begin
      @(posedge core_clk);
      low_cycles++;
      if (low_cycles == 1)
        core_in_reset = 1'b0;
    end
    core_in_reset = 1'b0;
    if (low_cycles < 128)
      fail($sformatf("det_ready rose %0d cycles after core reset, before the map clear", low_cycles));
    if (low_cycles > 170)
      fail($sformatf("det_ready rose %0d cycles after core reset", low_cycles));
  endtask

  task automatic fabric_reset(int cycles = 8, int phase_percent = -1);
    #(fabric_period * (phase_percent < 0 ? $urandom_range(90) : phase_percent) / 100.0);
    fabric_rst_n = 1'b0;
    shadow_reset();
    repeat (cycles) @(posedge fabric_clk);
    #(fabric_period * 0.2);
    fabric_rst_n = 1'b1;
  endtask

  // Both resets asserted together, then released, registers settled.
  task automatic reset_all();
    fork
      core_reset(16, 1'b0);
      fabric_reset(8);
    join
    wait_ready();
    wait_fabric(60);
    model.cfg = reset_config();
  endtask

  // ========================================================================
  // Test frame
  // ========================================================================

  task automatic begin_test(string name);
    test_name = name;
    $display("TEST %s start at %0.1f ns", name, $realtime);
    sink_mode = SINK_READY;
    beat_queue.delete();
    foreach (column_detections[i])
      column_detections[i].delete();
    blank_plan = '0;
    reset_all();
    settled_columns = model.columns_swept;
    settled_tokens  = model.tokens_swept;
  endtask

  task automatic end_test();
    drain();
    $display("TEST %s done at %0.1f ns, errors %0d", test_name, $realtime, errors);
    $display("  totals: %0d detections (%0d applied, %0d late, %0d dropped), %0d markers, %0d plots",
             detections_accepted, model.detections_applied, model.detections_late, model.detections_dropped,
             markers_accepted, plots_received);
    $display("  totals: %0d columns and %0d tokens swept, %0d plots held back, %0d cycles with det_ready low",
             model.columns_swept, model.tokens_swept, model.plots_filtered, ready_low_cycles);
  endtask

  // Configuration for single-scan declaration: any hit with a score of 1.
  task automatic configure_single(int guard = 2, int extent = 32);
    configure(REG_SWEEP_CFG, sweep_word(guard, 1, 1, 1, 0));
    configure(REG_PLOT_CFG, extent);
  endtask

  // ========================================================================
  // Scenario helpers
  // ========================================================================

  // Sweeps through a column and then a blanked column, whose token closes
  // every open plot.
  function automatic void close_with_token(int last);
    blank_plan[(last + 1) & 255] = 1'b1;
    push_marker(last + 1);
    sweep_to(last + 1);
  endfunction

  // Starts the sweep with its end just before a column.
  function automatic void start_before(int column);
    push_marker(column - 1 + int'(shadow[REG_SWEEP_CFG][6:0]));
  endfunction

  function automatic int random_weight();
    int pick;
    pick = $urandom_range(9);
    return (pick < 6) ? 1 : (pick < 9) ? 2 : 3;
  endfunction

  // Detections to the cells of a few columns, probing qualification and weight.
  task automatic probe(int column = 150);
    if (!plan_valid)
      start_before(column);
    else
      sweep_to(column - 1);
    push_detection(detection(70, column, 0, 0, 16'h00FF));
    push_detection(detection(72, column, 0, 0, 16'h0100));
    push_detection(detection(74, column, 0, 0, 16'h03FF));
    push_detection(detection(76, column, 0, 0, 16'h0400), 1);
    push_detection(detection(78, column, 15, 31, 16'h1000), 2);
    push_detection(detection(80, column, 7, 3, 16'hFFFF), 3);
    push_detection(detection(82, column, 0, 0, 16'h0800), 1);
    close_with_token(column);
    drain(200);
  endtask

  // A full lap of markers, one for each azimuth, with detections behind
  // the marker of their column as an antenna would send them. The markers
  // are paced so that the sweep never falls far behind.
  task automatic antenna_lap(int first_azimuth, int count);
    int azimuth;
    for (int i = 0; i < count; i++) begin
      azimuth = (first_azimuth + i) & 255;
      push_marker(azimuth);
      for (int k = 0; k < column_detections[azimuth].size(); k++)
        push_detection(column_detections[azimuth][k], k % 4);
      column_detections[azimuth].delete();
      if (i % 16 == 15)
        settle();
    end
    settle();
  endtask

  // ========================================================================
  // Update path
  // ========================================================================

  // Sixteen beams of one cell back to back on one lane
  task automatic test_fold();
    int column;
    begin_test("fold");
    configure_single();
    column = 100;
    start_before(column);
    for (int beam = 0; beam < 16; beam++)
      push_detection(detection(37, column, beam, 0, amplitude_for(3)));
    for (int beam = 0; beam < 16; beam++)
      push_detection(detection(44, column, beam, 5, amplitude_for(beam % 3 + 1)), 2);
    for (int i = 0; i < 24; i++)
      push_detection(detection(201, column, i % 16, 0, amplitude_for(3)), 3);
    close_with_token(column);
    end_test();
  endtask

  // One word a cycle: four adjacent cells, then four beams of one cell
  task automatic test_beams_per_cycle();
    int column;
    begin_test("beams_per_cycle");
    configure_single();
    column = 7;
    start_before(column);
    for (int cycle = 0; cycle < 8; cycle++)
      push_beat(4'b1111, detection(40, column, cycle, 0, amplitude_for(random_weight())),
                detection(41, column, cycle, 0, amplitude_for(random_weight())),
                detection(42, column, cycle, 0, amplitude_for(random_weight())),
                detection(43, column, cycle, 0, amplitude_for(random_weight())));
    for (int cycle = 0; cycle < 4; cycle++)
      push_beat(4'b1111, detection(150, column, 4 * cycle, 0, amplitude_for(3)),
                detection(150, column, 4 * cycle + 1, 0, amplitude_for(3)),
                detection(150, column, 4 * cycle + 2, 0, amplitude_for(3)),
                detection(150, column, 4 * cycle + 3, 0, amplitude_for(3)));
    for (int cycle = 0; cycle < 6; cycle++)
      push_beat(4'b1111, detection(160, column, cycle, 0, amplitude_for(3)),
                detection(160, column, cycle + 1, 0, amplitude_for(3)),
                detection(160, column, cycle + 2, 0, amplitude_for(3)),
                detection(160, column, cycle + 3, 0, amplitude_for(3)));
    close_with_token(column);
    end_test();
  endtask

  // Random traffic to a few words of one slice, with gaps, so that a word
  // comes back one to four cycles later on any lane.
  task automatic revisit_traffic(int slice, int column, int cycles, int gap_percent);
    logic [63:0] words [4];
    logic [3:0]  valid;
    int          range;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      valid = '0;
      for (int lane = 0; lane < 4; lane++) begin
        range = 32 * slice + 4 * $urandom_range(2) + $urandom_range(3);
        words[lane] = detection(range, column + $urandom_range(1), $urandom_range(15),
                                $urandom_range(31), amplitude_for(1));
        valid[lane] = $urandom_range(99) >= gap_percent;
      end
      push_beat(valid, words[0], words[1], words[2], words[3]);
    end
  endtask

  task automatic test_lane_revisit();
    begin_test("lane_revisit");
    configure_single();
    start_before(30);
    revisit_traffic(3, 30, 120, 40);
    revisit_traffic(5, 30, 60, 75);
    close_with_token(31);
    end_test();
  endtask

  // One word again three and four cycles later, so that its read meets the
  // write of the operation before it on one edge.
  task automatic test_same_cycle_word();
    int column;
    logic [63:0] word_a;
    begin_test("same_cycle_word");
    configure_single();
    column = 211;
    start_before(column);
    for (int round = 0; round < 6; round++) begin
      word_a = detection(66 + round % 2, column, round, 0, amplitude_for(1));
      push_detection(word_a);
      for (int gap = 0; gap < 2 + round % 3; gap++)
        push_beat(4'b0000);
      push_detection(detection(67, column, 0, 0, amplitude_for(1)), 1);
      push_beat(4'b0011, detection(64, column, 0, 0, amplitude_for(1)),
                detection(98, column + 1, 0, 0, amplitude_for(1)));
      push_beat(4'b0000);
    end
    close_with_token(column + 1);
    end_test();
  endtask

  // Bursts into one slice: one word a cycle, then distinct banks
  task automatic test_bursts();
    int column;
    int words [4];
    begin_test("bursts");
    configure_single();
    column = 120;
    start_before(column);
    for (int cycle = 0; cycle < 40; cycle++) begin
      if (cycle % 2 == 0)
        push_beat(4'b1111, detection(200, column, 0, 0, amplitude_for(1)),
                  detection(201, column, 1, 0, amplitude_for(1)),
                  detection(202, column, 2, 0, amplitude_for(1)),
                  detection(203, column, 3, 0, amplitude_for(1)));
      else
        push_beat(4'b1111, detection(209, column + 1, 0, 0, amplitude_for(1)),
                  detection(209, column + 1, 1, 0, amplitude_for(1)),
                  detection(209, column + 1, 2, 0, amplitude_for(1)),
                  detection(209, column + 1, 3, 0, amplitude_for(1)));
    end
    for (int cycle = 0; cycle < 60; cycle++) begin
      words[0] = $urandom_range(7);
      for (int lane = 1; lane < 4; lane++)
        words[lane] = (words[lane - 1] + 1 + $urandom_range(1)) % 8;
      push_beat(4'b1111,
                detection(224 + 4 * words[0] + $urandom_range(3), column + (cycle % 2), 0, 0, amplitude_for(1)),
                detection(224 + 4 * words[1] + $urandom_range(3), column + (cycle % 2), 0, 0, amplitude_for(1)),
                detection(224 + 4 * words[2] + $urandom_range(3), column + (cycle % 2), 0, 0, amplitude_for(1)),
                detection(224 + 4 * words[3] + $urandom_range(3), column + (cycle % 2), 0, 0, amplitude_for(1)));
    end
    close_with_token(column + 1);
    end_test();
  endtask

  // Four lanes to four slices, with masks and thresholds away from reset
  task automatic test_spread();
    int column;
    int slices [4];
    logic [63:0] words [4];
    begin_test("spread");
    configure_single();
    configure(REG_DOPPLER_MASK, 32'hFFFF_0FF7);
    configure(REG_BEAM_MASK, 32'h0000_7FFE);
    configure(REG_AMP_THR01, 32'h0300_0180);
    configure(REG_AMP_THR2, 32'h0000_0900);
    column = 3;
    start_before(column);
    for (int cycle = 0; cycle < 200; cycle++) begin
      slices[0] = $urandom_range(7);
      for (int lane = 1; lane < 4; lane++)
        slices[lane] = (slices[0] + 2 * lane) % 8;
      for (int lane = 0; lane < 4; lane++)
        words[lane] = detection(32 * slices[lane] + $urandom_range(31), column + $urandom_range(1),
                                $urandom_range(15), $urandom_range(31), $urandom_range(16'h0FFF));
      push_beat(4'b1111, words[0], words[1], words[2], words[3]);
    end
    for (int i = 0; i < 16; i++) begin
      words[0] = detection($urandom_range(255), column + $urandom_range(1), 0, 0, amplitude_for(3));
      words[0][$urandom_range(DET_RSVD_MSB)] = 1'b1;
      push_detection(words[0], i % 4);
    end
    close_with_token(column + 1);
    end_test();
  endtask

  // Amplitudes one below and at each threshold, into every slice on every
  // lane. Across the four settings each threshold bit is set once and clear
  // once.
  task automatic test_thresholds();
    bit [15:0] levels [4][3];
    int        amplitudes [6];
    int        column;
    begin_test("thresholds");
    configure_single();
    levels = '{'{16'h0155, 16'h0AAA, 16'h5555}, '{16'h00AA, 16'h0555, 16'hAAAA},
               '{16'h5555, 16'hAAAA, 16'hD555}, '{16'hAAAA, 16'hD555, 16'hEAAA}};
    column = 70;
    start_before(column);
    foreach (levels[set]) begin
      configure(REG_AMP_THR01, {levels[set][1], levels[set][0]});
      configure(REG_AMP_THR2, levels[set][2]);
      for (int level = 0; level < 3; level++) begin
        amplitudes[2 * level]     = levels[set][level] - 1;
        amplitudes[2 * level + 1] = levels[set][level];
      end
      for (int lane = 0; lane < 4; lane++)
        for (int slice = 0; slice < 8; slice++)
          for (int k = 0; k < 6; k++)
            push_detection(detection(32 * slice + 8 + k, column + 2 * lane, 0, 0, amplitudes[k]), lane);
      wait_inputs();
      wait_core(40);
      column += 8;
    end
    close_with_token(column);
    end_test();
  endtask

  // Detection writes on every update lane to every bank of every slice, one
  // record each. The weight follows the parity of the bank number, so a
  // write that reaches a bank one bit away shows in the score sum.
  task automatic test_write_lanes();
    int          column;
    int          word;
    int          weight;
    logic [63:0] words [4];
    begin_test("write_lanes");
    configure_single();
    column = 44;
    start_before(column);
    for (int parity = 0; parity < 2; parity++)
      for (int rotation = 0; rotation < 8; rotation++)
        for (int slice = 0; slice < 8; slice++) begin
          foreach (words[lane]) begin
            word   = (rotation + lane) % 8;
            weight = 1 + $countones(4'({parity[0], 3'(word)})) % 2;
            words[lane] = detection(32 * slice + 4 * word + lane, column + parity, 0, 0, amplitude_for(weight));
          end
          push_beat(4'b1111, words[0], words[1], words[2], words[3]);
        end
    close_with_token(column + 1);
    end_test();
  endtask

  // Column sweeps beside one, two or three detections a cycle into the
  // same slice, so that sweep operations that declare cells run on every
  // update lane of every slice
  int traffic_count [8] = '{default: 0};

  function automatic logic [63:0] traffic_detection(int slice, int column);
    int position;
    position = 4 * (traffic_count[slice] % 8) + (traffic_count[slice] / 8) % 4;
    traffic_count[slice]++;
    return detection(32 * slice + position, column, 0, 0, amplitude_for(2));
  endfunction

  task automatic test_sweep_lanes();
    int          first;
    int          traffic;
    int          column;
    int          targets [4];
    logic [63:0] words [4];
    begin_test("sweep_lanes");
    configure_single();
    foreach (traffic_count[slice])
      traffic_count[slice] = 0;
    first   = 16;
    traffic = first + 40;
    start_before(first);

    // Every cell of the swept columns
    for (int i = 0; i < 14; i++)
      for (int range = 0; range < 256; range += 4)
        push_beat(4'b1111, detection(range, first + i, 0, 0, amplitude_for(1)),
                  detection(range + 1, first + i, 0, 0, amplitude_for(1)),
                  detection(range + 2, first + i, 0, 0, amplitude_for(1)),
                  detection(range + 3, first + i, 0, 0, amplitude_for(1)));
    settle();

    // Target slice of each detection lane, one column at a time
    for (int i = 0; i < 14; i++) begin
      if (i < 2) begin
        foreach (targets[lane])
          targets[lane] = 4 * i + lane;
      end else if (i < 6) begin
        foreach (targets[lane])
          targets[lane] = 2 * (i - 2) + lane / 2;
      end else begin
        targets = '{i - 6, i - 6, i - 6, (i - 2) % 8};
      end

      // Traffic lies in the other bank half, so the sweep never waits for a bank.
      column = traffic + ((first + i + traffic + 1) % 2);
      sweep_to(first + i);
      for (int cycle = 0; cycle < 60; cycle++) begin
        foreach (words[lane])
          words[lane] = traffic_detection(targets[lane], column);
        push_beat(4'b1111, words[0], words[1], words[2], words[3]);
      end
      settle();
    end
    close_with_token(traffic + 1);
    end_test();
  endtask

  // A hit to a word on update lane k, behind hits to other words of the
  // slice on the lanes below, then all four records of the word three cycles
  // later, which take the first operation's word from lane k's write register
  function automatic void revisit_word(int slice, int column, int word, int lane);
    logic [63:0] words [4];
    logic [3:0]  valid;
    valid = '0;
    foreach (words[k])
      words[k] = '0;
    for (int k = 0; k < lane; k++) begin
      words[k] = detection(32 * slice + 4 * ((word + 1 + k) % 8) + k, column, 0, 0, amplitude_for(1));
      valid[k] = 1'b1;
    end
    words[lane] = detection(32 * slice + 4 * word + lane, column, 0, 0, amplitude_for(1));
    valid[lane] = 1'b1;
    push_beat(valid, words[0], words[1], words[2], words[3]);
    push_beat(4'b0000);
    push_beat(4'b0000);
    push_beat(4'b1111, detection(32 * slice + 4 * word, column, 1, 0, amplitude_for(1)),
              detection(32 * slice + 4 * word + 1, column, 1, 0, amplitude_for(1)),
              detection(32 * slice + 4 * word + 2, column, 1, 0, amplitude_for(1)),
              detection(32 * slice + 4 * word + 3, column, 1, 0, amplitude_for(1)));
    push_beat(4'b0000);
  endfunction

  // Two of two scans: a cell is declared only if the older window bit
  // survives every forwarded write of the second scan.
  task automatic test_forward_window();
    int column;
    int cells [$];
    begin_test("forward_window");
    configure(REG_SWEEP_CFG, sweep_word(2, 2, 2, 1, 0));
    column = 200;
    blank_plan = '1;
    blank_plan[column] = 1'b0;
    antenna_lap(column + 4, 256);

    add_cells(cells, 0, 0, 255);
    scan_sector(column, 1, cells);

    sweep_to(column + 128);
    for (int slice = 0; slice < 8; slice++)
      for (int word = 0; word < 8; word++)
        revisit_word(slice, column, word, word % 4);
    sweep_to(column + 1);
    settle();
    end_test();
  endtask

  // A hit, an idle cycle, then the same cell on update lane k behind hits to
  // other words on the lanes below. The second operation must take the first
  // one's word from the result register of the lane that ran it, on every
  // lane of every slice.
  function automatic void forward_case(int slice, int column, int lane);
    logic [63:0] words [4];
    logic [3:0]  valid;
    int          range;
    range = 32 * slice + 4 * lane + lane;
    push_detection(detection(range, column, 0, 0, amplitude_for(2)));
    push_beat(4'b0000);
    valid = '0;
    foreach (words[k])
      words[k] = '0;
    for (int k = 0; k < lane; k++) begin
      words[k] = detection(32 * slice + 4 * (4 + k) + k, column, 1, 0, amplitude_for(1));
      valid[k] = 1'b1;
    end
    words[lane] = detection(range, column, 1, 0, amplitude_for(1));
    valid[lane] = 1'b1;
    push_beat(valid, words[0], words[1], words[2], words[3]);
    repeat (3)
      push_beat(4'b0000);
  endfunction

  task automatic test_forward_lanes();
    int first;
    begin_test("forward_lanes");
    configure_single();
    first = 40;
    start_before(first);
    for (int slice = 0; slice < 8; slice++)
      for (int lane = 0; lane < 4; lane++)
        forward_case(slice, first + 2 * slice, lane);
    close_with_token(first + 14);
    end_test();
  endtask

  // Streams of one detection a cycle from every set of ingress lanes into
  // one slice, each lane to its own word and bank. A word takes the first
  // free update lane in ingress lane order and then stays on it, so across
  // the sets every ingress lane is held on every update lane up to its own
  // number. Each set must be taken at one beat a cycle, with one cycle more
  // to load the first beat and one of margin. A word that loses its lane
  // once in a set costs that set a few cycles.
  task automatic test_lane_streams();
    int          column;
    int          beats;
    int          cycles;
    int          limit;
    logic [63:0] words [4];
    begin_test("lane_streams");
    configure_single();
    column = 60;
    beats  = 64;
    limit  = beats + 2;
    start_before(column);
    for (int slice = 0; slice < 8; slice++) begin
      for (int lanes = 1; lanes < 16; lanes++) begin
        wait_inputs();
        wait_core(24);
        for (int k = 0; k < beats; k++) begin
          foreach (words[lane])
            words[lane] = detection(32 * slice + 4 * lane + k % 4, column, k % 16, 0, amplitude_for(1));
          push_beat(4'(lanes), words[0], words[1], words[2], words[3]);
        end
        cycles = 0;
        while (beat_queue.size() > 0 || det_valid != '0) begin
          @(posedge core_clk);
          cycles++;
        end
        if (slice == 0 && lanes == 15)
          $display("  slice 0, all four lanes: %0d beats in %0d cycles", beats, cycles);
        if (cycles > limit)
          fail($sformatf("stream of lanes %b into slice %0d took %0d cycles for %0d beats",
                         4'(lanes), slice, cycles, beats));
      end
    end
    close_with_token(column);
    end_test();
  endtask

  // ========================================================================
  // Sweep
  // ========================================================================

  // One scan of a sector of the blanked map: the sweep end moves ahead of
  // the sector, the hits go in, and the sweep passes the sector once and
  // ends on the blanked column after it.
  task automatic scan_sector(int first, int count, int cells [$]);
    sweep_to(first + count - 1 + 128);
    for (int i = 0; i + 1 < cells.size(); i += 2)
      push_detection(detection(cells[i + 1], first + cells[i], 0, 0, amplitude_for(1)), i / 2 % 4);
    sweep_to(first + count);
    settle();
  endtask

  // Column offset and range of each cell, in pairs
  function automatic void add_cells(ref int cells [$], input int offset, int range_first, int range_last);
    for (int range = range_first; range <= range_last; range++) begin
      cells.push_back(offset);
      cells.push_back(range);
    end
  endfunction

  // A single-word burst held back by bank conflicts, then a marker at once
  task automatic test_marker_barrier();
    int column;
    begin_test("marker_barrier");
    configure_single();
    column = 60;
    start_before(column);
    for (int cycle = 0; cycle < 24; cycle++)
      push_beat(4'b1111, detection(64 + cycle % 4, column, 0, 0, amplitude_for(1)),
                detection(65, column, 1, 0, amplitude_for(1)),
                detection(64 + cycle % 4, column + 2, 2, 0, amplitude_for(1)),
                detection(67, column + 2, 3, 0, amplitude_for(1)));
    push_beat(4'b1111, marker(column + 2), detection(66, column, 0, 0, amplitude_for(3)),
              detection(66, column + 2, 0, 0, amplitude_for(3)), detection(67, column, 0, 0, amplitude_for(3)));
    plan_last = column + 2;
    plan_end  = column;
    for (int cycle = 0; cycle < 8; cycle++)
      push_beat(4'b1111, detection(64, column, 0, 0, amplitude_for(2)),
                detection(64, column + 1, 0, 0, amplitude_for(2)),
                detection(65, column + 2, 0, 0, amplitude_for(2)),
                detection(66, column + 2, 0, 0, amplitude_for(2)));
    close_with_token(column + 2);
    end_test();
  endtask

  // Guard changed both ways, repeated, backward and misplaced markers
  task automatic test_guard_change();
    logic [63:0] reserved_marker;
    begin_test("guard_change");
    configure(REG_SWEEP_CFG, sweep_word(4, 1, 2, 1, 0));
    configure(REG_PLOT_CFG, 32);
    for (int column = 40; column < 70; column++)
      column_detections[column].push_back(detection((column * 37) % 256, column, 0, 0, amplitude_for(2)));

    antenna_lap(42, 8);
    push_marker(49);
    push_marker(49);
    wait_inputs();
    wait_core(60);
    configure(REG_SWEEP_CFG, sweep_word(2, 1, 2, 1, 0));
    antenna_lap(50, 3);
    push_marker(47);
    push_marker(52);
    push_marker(200, 1);
    push_marker(201, 2);
    reserved_marker = marker(150);
    reserved_marker[3] = 1'b1;
    push_detection(reserved_marker);
    wait_inputs();
    wait_core(60);
    configure(REG_SWEEP_CFG, sweep_word(5, 1, 2, 1, 0));
    antenna_lap(53, 8);
    antenna_lap(61, 1);
    push_marker(61);
    close_with_token(58);
    end_test();
  endtask

  // Raising the guard from 2 to 10 in mid-scan must not sweep round the map.
  task automatic test_guard_raise();
    begin_test("guard_raise");
    configure(REG_SWEEP_CFG, sweep_word(2, 1, 2, 1, 0));
    for (int column = 78; column < 96; column++)
      column_detections[column].push_back(detection((column * 11) % 256, column, 0, 0, amplitude_for(1)));
    antenna_lap(78, 8);
    wait_inputs();
    wait_core(60);
    configure(REG_SWEEP_CFG, sweep_word(10, 1, 2, 1, 0));
    antenna_lap(86, 12);
    close_with_token(88);
    end_test();
  endtask

  // The first marker after reset loads the sweep end and sweeps nothing. It
  // repeats the last marker before the reset, and detections ahead of it
  // lie behind the sweep end of before the reset.
  task automatic test_first_marker();
    begin_test("first_marker");
    configure_single();
    start_before(110);
    push_marker(102);
    wait_inputs();
    wait_core(100);
    core_reset(16);

    for (int column = 0; column < 4; column++)
      push_detection(detection(10 + 3 * column, column, 0, 0, amplitude_for(2)), column);
    push_detection(detection(90, 101, 0, 0, amplitude_for(2)));
    push_marker(102);
    push_detection(detection(95, 101, 0, 0, amplitude_for(3)));
    close_with_token(101);
    end_test();
  endtask

  // Blanked sector with detections on both sides, then the first unblanked
  // scan, whose detections stand behind the clears.
  task automatic test_blank_sector();
    begin_test("blank_sector");
    configure_single();
    blank_plan = '1;
    for (int column = 30; column < 38; column++)
      blank_plan[column] = !(column < 32 || column > 35);

    push_marker(40);
    antenna_lap(41, 159);
    for (int column = 30; column < 38; column++)
      for (int k = 0; k < 3; k++)
        column_detections[column].push_back(detection(100 + 2 * k + (column % 2), column, 0, 0, amplitude_for(k + 1)));
    antenna_lap(200, 96);
    for (int column = 30; column < 38; column++)
      blank_plan[column] = 1'b0;
    antenna_lap(40, 160);
    for (int column = 30; column < 38; column++)
      if (column != 34)
        column_detections[column].push_back(detection(140 + (column % 3), column, 0, 0, amplitude_for(2)));
    antenna_lap(200, 96);
    antenna_lap(40, 1);
    end_test();
  endtask

  // Eight-of-eight and six-of-eight histories over nine scans of one column
  task automatic m_of_n_scan(int column, bit [3:0] hits);
    sweep_to(column + 128);
    for (int target = 0; target < 4; target++)
      if (hits[target])
        push_detection(detection(10 + 40 * target, column, 0, 0, amplitude_for(1)), target);
    sweep_to(column - 1);
    sweep_to(column);
    sweep_to(column + 1);
    settle();
  endtask

  task automatic test_m_of_n();
    int column;
    bit [3:0] pattern [10];
    begin_test("m_of_n");
    configure(REG_SWEEP_CFG, sweep_word(2, 8, 8, 1, 0));
    column = 20;
    blank_plan = '1;
    blank_plan[column] = 1'b0;

    antenna_lap(column + 4, 256);
    pattern = '{4'b0000, 4'b0011, 4'b0111, 4'b0101, 4'b1111, 4'b1111, 4'b0111, 4'b1111, 4'b0101, 4'b0111};
    for (int scan = 1; scan <= 8; scan++)
      m_of_n_scan(column, pattern[scan]);
    drain(100);
    configure(REG_SWEEP_CFG, sweep_word(2, 6, 8, 1, 0));
    m_of_n_scan(column, pattern[9]);
    end_test();
  endtask

  // Settings written while every slice clock is stopped, then used by the
  // first operations after the clocks start again
  task automatic test_config_idle();
    begin_test("config_idle");
    configure(REG_SWEEP_CFG, sweep_word(2, 2, 2, 1, 0));
    start_before(40);
    push_detection(detection(50, 40, 0, 0, amplitude_for(2)));
    push_detection(detection(60, 41, 0, 0, amplitude_for(1)));
    wait_inputs();
    wait_core(400);
    configure(REG_AMP_THR01, 32'h0400_0080);
    push_detection(detection(70, 41, 0, 0, 16'h0090));
    configure(REG_SWEEP_CFG, sweep_word(2, 1, 2, 1, 0));
    close_with_token(41);
    end_test();
  endtask

  // Detections right behind a marker, on every lane and into every slice:
  // those to the columns it has just scheduled, and to the rest of the
  // 128 columns behind the new sweep end, are late. The columns just past
  // both ends of that window are not.
  task automatic test_late_lanes();
    int first;
    int sweep_end;
    int columns [6];
    begin_test("late_lanes");
    configure_single();
    first = 140;
    start_before(first);
    sweep_end = first + 15;
    push_marker(sweep_end + int'(shadow[REG_SWEEP_CFG][6:0]));
    columns = '{sweep_end, sweep_end - 1, sweep_end - 8, sweep_end - 127, sweep_end + 1, sweep_end + 128};
    foreach (columns[i])
      for (int slice = 0; slice < 8; slice++)
        for (int lane = 0; lane < 4; lane++)
          push_detection(detection(32 * slice + 16 + lane, columns[i] & 255, 0, 0, amplitude_for(2)), lane);

    // The far column is swept 128 columns later, so settle in between to
    // keep the wait for its plots short.
    sweep_to(sweep_end + 1);
    settle();
    sweep_to(sweep_end + 128);
    settle();
    close_with_token(sweep_end + 128);
    end_test();
  endtask

  // ========================================================================
  // Plot former
  // ========================================================================

  // A ring of clutter across the wrap, held to the extent limit, with a
  // target crossing it and one beside it
  task automatic test_clutter_ring();
    int column;
    begin_test("clutter_ring");
    configure_single();
    configure(REG_PLOT_CFG, 6);
    start_before(250);
    for (int i = 0; i < 16; i++) begin
      column = (250 + i) & 255;
      push_beat(4'b0011, detection(140, column, 0, 0, amplitude_for(1)),
                detection(141, column, 1, 0, amplitude_for(2)));
    end
    for (int range = 136; range <= 144; range++) begin
      push_detection(detection(range, 252, 0, 0, amplitude_for(3)), 2);
      push_detection(detection(range, 253, 0, 0, amplitude_for(3)), 3);
    end
    push_detection(detection(200, 251, 0, 0, amplitude_for(2)));
    push_detection(detection(200, 252, 0, 0, amplitude_for(2)));
    close_with_token(9);
    drain(100);

    // An extent limit of 0 is stored as 1, so every column closes its plots.
    configure(REG_PLOT_CFG, 0);
    for (int column = 12; column < 15; column++)
      push_beat(4'b0011, detection(30, column, 0, 0, amplitude_for(1)), detection(31, column, 0, 0, amplitude_for(2)));
    close_with_token(14);
    end_test();
  endtask

  // Plots across slice boundaries and across the wrap, merged both ways
  task automatic test_wrap_slices();
    begin_test("wrap_slices");
    configure_single();
    start_before(253);
    for (int column = 253; column < 256 + 4; column++) begin
      push_beat(4'b1111, detection(30, column & 255, 0, 0, amplitude_for(1)),
                detection(31, column & 255, 0, 0, amplitude_for(2)),
                detection(32, column & 255, 0, 0, amplitude_for(3)),
                detection(33, column & 255, 0, 0, amplitude_for(1)));
      push_beat(4'b0011, detection(127, column & 255, 0, 0, amplitude_for(1)),
                detection(128, column & 255, 0, 0, amplitude_for(1)));
    end
    for (int column = 254; column < 256 + 2; column++)
      push_beat(4'b0011, detection(100, column & 255, 0, 0, amplitude_for(1)),
                detection(101, column & 255, 0, 0, amplitude_for(2)));
    for (int column = 1; column < 3; column++)
      push_beat(4'b0011, detection(104, column, 0, 0, amplitude_for(3)),
                detection(105, column, 0, 0, amplitude_for(1)));
    for (int range = 100; range <= 105; range++)
      push_detection(detection(range, 2, 0, 0, amplitude_for(1)), range % 4);
    for (int column = 254; column < 256 + 2; column++)
      push_detection(detection(180, column & 255, 0, 0, amplitude_for(2)), 1);
    for (int column = 1; column < 3; column++)
      push_detection(detection(176, column, 0, 0, amplitude_for(3)), 2);
    for (int range = 176; range <= 180; range++)
      push_detection(detection(range, 2, 0, 0, amplitude_for(1)), range % 4);
    close_with_token(3);
    end_test();
  endtask

  // Saturated scores over a full slice of range across the wrap
  task automatic test_plot_widths();
    int column;
    begin_test("plot_widths");
    configure(REG_SWEEP_CFG, sweep_word(2, 1, 1, 63, 0));
    configure(REG_PLOT_CFG, 8);
    start_before(252);
    for (int i = 0; i < 8; i++) begin
      column = (252 + i) & 255;
      for (int word = 0; word < 8; word++)
        for (int k = 0; k < 21; k++)
          push_beat(4'b1111, detection(224 + 4 * word, column, k % 16, 0, amplitude_for(3)),
                    detection(225 + 4 * word, column, k % 16, 0, amplitude_for(3)),
                    detection(226 + 4 * word, column, k % 16, 0, amplitude_for(3)),
                    detection(227 + 4 * word, column, k % 16, 0, amplitude_for(3)));
    end
    close_with_token(4);
    end_test();
  endtask

  // More runs than plot slots: lost runs, truncation, count and interrupt
  task automatic test_overflow();
    int column;
    begin_test("overflow");
    configure_single();
    sink_mode = SINK_PATTERN;
    column = 180;
    start_before(column);
    for (int range = 0; range < 40; range += 2)
      push_detection(detection(range, column, 0, 0, amplitude_for(1)), range % 4 / 2);
    for (int range = 0; range < 28; range += 2)
      push_detection(detection(range, column + 1, 0, 0, amplitude_for(2)), 2);
    for (int range = 28; range <= 34; range++)
      push_detection(detection(range, column + 1, 0, 0, amplitude_for(1)), 3);
    for (int range = 36; range < 44; range += 2)
      push_detection(detection(range, column + 1, 0, 0, amplitude_for(1)), 1);
    for (int range = 0; range < 60; range += 3)
      push_detection(detection(range, column + 2, 0, 0, amplitude_for(1)), 0);
    close_with_token(column + 2);
    drain();
    wait_fabric(40);

    register_expect(REG_OVERFLOW_COUNT, model.overflow_count);
    register_expect(REG_IRQ_STATUS, 32'h1, ~CLEAR_DONE_MASK);
    if (irq !== 1'b0)
      fail("irq high while disabled");
    register_write(REG_IRQ_ENABLE, 32'h1);
    wait_fabric(3);
    if (irq !== 1'b1)
      fail("irq low with status and enable set");
    register_write(REG_IRQ_STATUS, 32'h0);
    register_expect(REG_IRQ_STATUS, 32'h1, ~CLEAR_DONE_MASK);
    register_write(REG_IRQ_STATUS, 32'h1);
    register_expect(REG_IRQ_STATUS, 32'h0, ~CLEAR_DONE_MASK);
    wait_fabric(3);
    if (irq !== 1'b0)
      fail("irq high after its status was cleared");

    // A second overflow raises it again
    sink_mode = SINK_RANDOM;
    for (int range = 100; range < 140; range += 2)
      push_detection(detection(range, column + 4, 0, 0, amplitude_for(1)), 1);
    close_with_token(column + 4);
    drain();
    wait_fabric(40);
    register_expect(REG_OVERFLOW_COUNT, model.overflow_count);
    register_expect(REG_IRQ_STATUS, 32'h1, ~CLEAR_DONE_MASK);
    wait_fabric(3);
    if (irq !== 1'b1)
      fail("irq low after a second overflow");
    register_write(REG_IRQ_STATUS, 32'h1);
    register_write(REG_IRQ_ENABLE, 32'h0);

    // Runs lost in one column start new, truncated plots two columns later.
    for (int range = 0; range < 40; range += 2)
      push_detection(detection(range, column + 6, 0, 0, amplitude_for(1)), 2);
    for (int step = 7; step <= 8; step++)
      for (int range = 32; range < 40; range += 2)
        push_detection(detection(range, column + step, 0, 0, amplitude_for(2)), 3);
    close_with_token(column + 8);
    end_test();
  endtask

  // Targets declared on one scan, on two scans running and on two scans
  // apart, with plots merged from confirmed and unconfirmed parts, sent
  // with CONFIRMED_ONLY clear and set
  task automatic test_confirmed_only();
    int first;
    int always_seen [$];
    int scan_one [$];
    int scan_two [$];
    int scan_three [$];
    int scan_four [$];
    begin_test("confirmed_only");
    configure_single();
    first = 90;
    blank_plan = '1;
    for (int i = 0; i < 4; i++)
      blank_plan[first + i] = 1'b0;
    antenna_lap(first + 4, 256);

    // Cells of each scan
    add_cells(always_seen, 0, 20, 22);
    scan_one = always_seen;
    add_cells(scan_one, 0, 60, 61);
    add_cells(scan_one, 1, 100, 101);
    add_cells(scan_one, 3, 200, 202);
    scan_two = always_seen;
    add_cells(scan_two, 1, 100, 101);
    add_cells(scan_two, 1, 104, 105);
    add_cells(scan_two, 2, 100, 105);
    add_cells(scan_two, 1, 150, 151);
    add_cells(scan_two, 1, 154, 155);
    add_cells(scan_two, 2, 150, 155);
    scan_three = always_seen;
    add_cells(scan_three, 3, 200, 202);
    add_cells(scan_three, 1, 150, 151);
    add_cells(scan_three, 1, 154, 155);
    add_cells(scan_three, 2, 150, 155);
    scan_four = always_seen;
    add_cells(scan_four, 0, 60, 61);

    // Read-back, clamp and unlisted bits
    register_expect(REG_PLOT_CFG, 32'h0000_0020);
    register_write(REG_PLOT_CFG, 32'h0000_0100);
    register_expect(REG_PLOT_CFG, shadow[REG_PLOT_CFG]);
    register_write(REG_PLOT_CFG, 32'hFFFF_FEA0);
    register_expect(REG_PLOT_CFG, shadow[REG_PLOT_CFG]);
    register_write(REG_PLOT_CFG, 32'hFFFF_FFFF);
    register_expect(REG_PLOT_CFG, shadow[REG_PLOT_CFG]);
    configure(REG_PLOT_CFG, 32);

    scan_sector(first, 4, scan_one);
    configure(REG_PLOT_CFG, 32'h0000_0120);
    scan_sector(first, 4, scan_two);
    scan_sector(first, 4, scan_three);
    configure(REG_PLOT_CFG, 32);
    scan_sector(first, 4, scan_four);
    if (model.plots_filtered == 0)
      fail("no plot was held back");
    end_test();
  endtask

  // ========================================================================
  // Credits, hold-off and maintenance
  // ========================================================================

  // Cycles taken to accept a burst of beats, one detection a lane into one
  // slice, each lane on a word of its own
  task automatic burst_cycles(int slice, int column, int beats, output int cycles);
    wait_inputs();
    wait_core(40);
    for (int k = 0; k < beats; k++)
      push_beat(4'b1111, detection(32 * slice + 2 + k % 2, column, k % 16, 0, amplitude_for(1)),
                detection(32 * slice + 10 + k % 2, column, k % 16, 0, amplitude_for(1)),
                detection(32 * slice + 18 + k % 2, column, k % 16, 0, amplitude_for(1)),
                detection(32 * slice + 26 + k % 2, column, k % 16, 0, amplitude_for(1)));
    cycles = 0;
    while (beat_queue.size() > 0 || det_valid != '0) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > 20 * beats) begin
        fail($sformatf("burst into slice %0d not accepted in %0d cycles", slice, cycles));
        return;
      end
    end
  endtask

  // A Doppler-masked detection one to three cycles behind a qualified one on
  // the same lane and slice, then behind a marker, hundreds of times on
  // every lane of every slice. A credit lost on each double free would
  // starve the lane long before the end.
  task automatic test_credit_double_free();
    int          column;
    int          home;
    int          fresh [8];
    int          cycles;
    logic [63:0] qualified [4];
    logic [63:0] masked [4];
    begin_test("credit_double_free");
    configure_single();
    configure(REG_DOPPLER_MASK, 32'h7FFF_FFFF);
    column = 170;
    start_before(column);
    home = plan_last;
    for (int slice = 0; slice < 8; slice++)
      burst_cycles(slice, column, 32, fresh[slice]);

    for (int slice = 0; slice < 8; slice++) begin
      for (int round = 0; round < 300; round++) begin
        foreach (masked[lane]) begin
          qualified[lane] = detection(32 * slice + 8 * lane + 4 * (round % 2) + (round / 2) % 4, column,
                                      lane, 0, amplitude_for(1));
          masked[lane]    = detection(32 * slice + 8 * lane + $urandom_range(7), column, lane, 31,
                                      amplitude_for(3));
        end

        // Qualified beat, then the masked beat
        if (round < 200) begin
          push_beat(4'b1111, qualified[0], qualified[1], qualified[2], qualified[3]);
          repeat (round % 3)
            push_beat(4'b0000);
          push_beat(4'b1111, masked[0], masked[1], masked[2], masked[3]);
          continue;
        end

        // Marker with masked detections on lanes 1 to 3, which the ingress
        // sends one cycle after it. The marker alternates between two
        // azimuths one apart, so that every one acts and the sweep end stays.
        push_marker(round % 2 ? home - 1 : home);
        beat_queue[$].valid = 4'b1111;
        for (int lane = 1; lane < 4; lane++)
          beat_queue[$].data[64 * lane +: 64] = masked[lane];
        repeat (round % 3)
          push_beat(4'b0000);
        push_detection(masked[0]);
      end
    end

    // Full rate again
    for (int slice = 0; slice < 8; slice++) begin
      burst_cycles(slice, column, 32, cycles);
      $display("  burst of 32 beats into slice %0d: %0d cycles at first, %0d after", slice, fresh[slice], cycles);
      if (cycles > fresh[slice] + 2)
        fail($sformatf("slice %0d took %0d cycles for a burst, against %0d before the double frees",
                       slice, cycles, fresh[slice]));
    end
    close_with_token(column);
    end_test();
  endtask

  // Markers back to back with the plot stream held off, far more than the
  // plot FIFO, collect FIFOs and sweep credits take. Markers must wait for
  // the sweep and hold back det_ready, and after the release every column
  // is swept once. With n = 2 a column swept twice declares its cells again.
  task automatic test_marker_holdoff();
    int first;
    int stalled;
    begin_test("marker_holdoff");
    configure(REG_SWEEP_CFG, sweep_word(2, 1, 2, 1, 0));
    configure(REG_PLOT_CFG, 32);
    first = 20;
    start_before(first);

    // Four lone cells a column
    for (int i = 0; i < 32; i++)
      for (int k = 0; k < 4; k++)
        push_detection(detection(64 * k + 2 * i, first + i, 0, 0, amplitude_for(2)), k);
    wait_inputs();
    wait_core(100);

    // Markers and detections with the plot side stopped
    sink_mode = SINK_STOP;
    for (int i = 0; i < 32; i++)
      sweep_to(first + i);
    for (int k = 0; k < 48; k++)
      push_beat(4'b1111, detection(100, first + 40, k % 16, 0, amplitude_for(1)),
                detection(104, first + 40, k % 16, 0, amplitude_for(1)),
                detection(108, first + 40, k % 16, 0, amplitude_for(1)),
                detection(112, first + 40, k % 16, 0, amplitude_for(1)));
    stalled = 0;
    for (int cycle = 0; cycle < 20000 && stalled < 400; cycle++) begin
      @(posedge core_clk);
      stalled = (det_ready === 4'b0000) ? stalled + 1 : 0;
    end
    if (stalled < 400)
      fail("det_ready stayed up with the plot stream held off");
    if (beat_queue.size() == 0)
      fail("every beat was accepted with the plot stream held off");
    $display("  held off with %0d beats waiting and %0d plots due", beat_queue.size(), model.expected.size());

    sink_mode = SINK_READY;
    close_with_token(first + 40);
    end_test();
  endtask

  // A column sweep whose word shares its bank with a detection stream on
  // one lane, one detection a cycle to the same word two columns on. The
  // column is closed by a token, and its plots must arrive while the stream
  // still runs.
  task automatic starve_round(int column, int slice, int word, int lane);
    longint markers_before;
    int     cycles;
    blank_plan[column + 1] = 1'b1;
    start_before(column);
    for (int w = 0; w < 8; w++)
      push_detection(detection(32 * slice + 4 * w + w % 4, column, 0, 0, amplitude_for(2)), w % 4);
    push_detection(detection((32 * slice + 77) & 255, column, 0, 0, amplitude_for(3)), 2);
    settle();

    markers_before = markers_accepted;
    push_marker(column + 3);
    for (int k = 0; k < 1200; k++)
      push_detection(detection(32 * slice + 4 * word + k % 4, column + 2, k % 16, 0, amplitude_for(1)), lane);
    while (markers_accepted == markers_before)
      @(posedge core_clk);
    cycles = 0;
    while (model.expected.size() > 0 && cycles < 5000) begin
      @(posedge core_clk);
      cycles++;
    end
    $display("  sweep of column %0d closed %0d cycles after its marker, %0d stream beats to go",
             column, cycles, beat_queue.size());
    if (beat_queue.size() == 0)
      fail($sformatf("sweep of column %0d waited for the end of a detection stream on its bank", column));
    settle();
  endtask

  // A clear on unblank of a column with hits, then a detection stream on
  // one lane to a word of the column, or to the word two columns on in the
  // same bank. Only the stream's hits may be left when the column is swept.
  task automatic clear_round(int column, int slice, int word, int lane, int offset);
    blank_plan[column] = 1'b1;
    push_marker(column);
    for (int w = 0; w < 8; w++)
      push_detection(detection(32 * slice + 4 * w + (w + 1) % 4, column, 0, 0, amplitude_for(3)), w % 4);
    settle();

    blank_plan[column] = 1'b0;
    push_marker(column + 1);
    push_marker(column);
    for (int k = 0; k < 600; k++)
      push_detection(detection(32 * slice + 4 * word + k % 4, column + offset, k % 16, 0, amplitude_for(1)), lane);
    close_with_token(column + offset);
    settle();
  endtask

  // Cycles from a marker to the plots of the column it sweeps. With a stream
  // of one detection a cycle on one lane to a word of the other bank half,
  // a lane and every bank of the column stay free, so the sweep must keep
  // its pace. The plot former takes one cell a cycle and needs slice k's
  // first beat about 32k cycles after slice 0's, so a sweep delay shorter
  // than that does not reach the plots.
  task automatic pace_round(int column, int slice, bit stream, output int cycles);
    longint markers_before;
    blank_plan[column + 1] = 1'b1;
    start_before(column);
    for (int w = 0; w < 8; w++)
      push_detection(detection(32 * slice + 4 * w + w % 4, column, 0, 0, amplitude_for(2)), w % 4);
    settle();

    markers_before = markers_accepted;
    push_marker(column + 3);
    if (stream)
      for (int k = 0; k < 800; k++)
        push_detection(detection(32 * slice + 12 + k % 4, column + 3, k % 16, 0, amplitude_for(1)), 1);
    while (markers_accepted == markers_before)
      @(posedge core_clk);
    cycles = 0;
    while (model.expected.size() > 0 && cycles < 5000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (stream && beat_queue.size() == 0)
      fail($sformatf("stream into slice %0d ended before the sweep of column %0d", slice, column));
    settle();
  endtask

  task automatic test_sweep_pace();
    int quiet;
    int loaded;
    begin_test("sweep_pace");
    configure_single();
    for (int slice = 0; slice < 8; slice++) begin
      pace_round(20 + 16 * slice, slice, 1'b0, quiet);
      pace_round(28 + 16 * slice, slice, 1'b1, loaded);
      $display("  slice %0d: plots %0d cycles after the marker alone, %0d beside a stream", slice, quiet, loaded);
      if (loaded > quiet + 24)
        fail($sformatf("sweep of slice %0d slowed by %0d cycles beside a stream on the other bank half",
                       slice, loaded - quiet));
    end
    close_with_token(160);
    end_test();
  endtask

  // Cycles from a marker to the plots of the column it sweeps, as in
  // pace_round, with the marker behind a full queue of detections to one
  // bank of slice k, which delays slice k's sweep against slice 0's. The
  // stream beside the sweep must still leave the plots on time. Each queued
  // detection has a word of its own, and the map clear removes them.
  task automatic lead_round(int column, int slice, bit stream, output int cycles);
    longint      markers_before;
    int          clear_cycles;
    logic [63:0] words [4];
    blank_plan[column + 1] = 1'b1;
    start_before(column);
    for (int w = 0; w < 8; w++)
      push_detection(detection(32 * slice + 4 * w + w % 4, column, 0, 0, amplitude_for(2)), w % 4);
    settle();

    for (int k = 0; k < 24; k++) begin
      foreach (words[lane])
        words[lane] = detection(32 * slice + 12 + lane, column + 3 + 2 * ((4 * k + lane) % 60), 0, 0,
                                amplitude_for(1));
      push_beat(4'b1111, words[0], words[1], words[2], words[3]);
    end
    markers_before = markers_accepted;
    push_marker(column + 3);
    if (stream)
      for (int k = 0; k < 400; k++)
        push_detection(detection(32 * slice + 8 + k % 4, column + 3, k % 16, 0, amplitude_for(1)), 1);
    while (markers_accepted == markers_before)
      @(posedge core_clk);
    cycles = 0;
    while (model.expected.size() > 0 && cycles < 5000) begin
      @(posedge core_clk);
      cycles++;
    end
    wait_inputs();
    wait_core(100);
    clear_window(clear_cycles);
    blank_plan = '0;
    plan_reset();
  endtask

  task automatic test_plot_lead();
    int quiet;
    int loaded;
    begin_test("plot_lead");
    configure_single();
    for (int slice = 0; slice < 8; slice++) begin
      lead_round(20 + 16 * slice, slice, 1'b0, quiet);
      lead_round(28 + 16 * slice, slice, 1'b1, loaded);
      $display("  slice %0d: plots %0d cycles after a queued marker alone, %0d beside a stream",
               slice, quiet, loaded);
      if (loaded > quiet + 2)
        fail($sformatf("plots of slice %0d late by %0d cycles beside a stream on the other bank half",
                       slice, loaded - quiet));
    end
    end_test();
  endtask

  // Cycles to take a stream on one ingress lane into one slice, one
  // detection a cycle, with a marker ahead of every 16 detections that
  // schedules the next column. Each part of the stream lies in the other
  // bank half from the column swept beside it and takes one update lane, so
  // the column's 8 sweep operations issue in the first cycles behind their
  // marker, and the next marker finds the column done when it reaches the
  // FIFO heads. A sweep that the stream holds back holds back that marker,
  // and the detections that wait behind it use up the lane's credits, so
  // det_ready falls. Two columns use both sweep credits, so the third
  // marker ends the round.
  task automatic marker_round(int column, int slice, int lane, bit blanked, output int cycles);
    int clear_cycles;
    int count;
    blank_plan[column]     = blanked;
    blank_plan[column + 1] = blanked;
    push_marker(column);
    push_marker(column + 1);
    settle();

    for (int m = 0; m < 3; m++) begin
      push_marker(column + 2 + m);
      count = (m < 2) ? 16 : 30;
      for (int k = 0; k < count; k++)
        push_detection(detection(32 * slice + 12 + k % 4, column + m + 5 + 2 * k, 0, 0, amplitude_for(1)), lane);
    end
    cycles = 0;
    while (beat_queue.size() > 0 || det_valid != '0) begin
      @(posedge core_clk);
      cycles++;
    end

    // The stream's hits lie in unswept columns; the clear removes them
    wait_core(200);
    clear_window(clear_cycles);
    blank_plan = '0;
    plan_reset();
  endtask

  // Blanked columns have no sweep operations, so the same stream behind
  // them is the reference. Every ingress lane takes a turn, because issue
  // weighs each FIFO head on its own. The limit allows one cycle a marker.
  task automatic test_marker_pace();
    int blanked;
    int swept;
    begin_test("marker_pace");
    configure_single();
    for (int slice = 0; slice < 8; slice++) begin
      for (int lane = 0; lane < 4; lane++) begin
        marker_round(40, slice, lane, 1'b1, blanked);
        marker_round(40, slice, lane, 1'b0, swept);
        if (lane == 0 || swept != blanked)
          $display("  slice %0d, lane %0d: stream taken in %0d cycles behind blanked columns, %0d behind swept columns",
                   slice, lane, blanked, swept);
        if (swept > blanked + 2)
          fail($sformatf("sweep of slice %0d held back its markers by %0d cycles beside a stream on lane %0d",
                         slice, swept - blanked, lane));
      end
    end
    end_test();
  endtask

  task automatic test_maint_starve();
    begin_test("maint_starve");
    configure_single();
    starve_round(100, 1, 0, 1);
    starve_round(104, 4, 5, 3);
    starve_round(108, 7, 7, 0);
    clear_round(120, 2, 3, 2, 0);
    clear_round(130, 6, 1, 1, 2);
    close_with_token(136);
    end_test();
  endtask

  // ========================================================================
  // Registers
  // ========================================================================

  task automatic test_registers();
    bit [11:0] addresses [12];
    bit [11:0] unmapped [6];
    bit [31:0] value;
    begin_test("registers");
    addresses = '{REG_ID, REG_COMMAND, REG_STATUS, REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_OVERFLOW_COUNT,
                  REG_AMP_THR01, REG_AMP_THR2, REG_DOPPLER_MASK, REG_BEAM_MASK, REG_SWEEP_CFG, REG_PLOT_CFG};
    unmapped  = '{12'h018, 12'h01C, 12'h038, 12'h040, 12'h800, 12'hFFC};

    // Reset values
    foreach (addresses[i])
      if (shadow.exists(addresses[i]))
        register_expect(addresses[i], shadow[addresses[i]]);
    register_expect(REG_STATUS, 32'h0);
    register_expect(REG_IRQ_STATUS, 32'h0, ~CLEAR_DONE_MASK);
    register_expect(REG_OVERFLOW_COUNT, 32'h0);

    // Read and write, with the unlisted bits and clamps
    for (int round = 0; round < 6; round++) begin
      foreach (addresses[i]) begin
        if (register_read_only(addresses[i]) || addresses[i] inside {REG_COMMAND, REG_IRQ_STATUS})
          continue;
        value = $urandom();
        if (round == 1)
          value = '0;
        if (round == 2)
          value = '1;
        if (round == 3 && addresses[i] == REG_SWEEP_CFG)
          value = 32'hFFFF_9F01;
        register_write(addresses[i], value);
        register_expect(addresses[i], shadow[addresses[i]]);
      end
      wait_config_taken();
    end
    for (int guard = 0; guard < 4; guard++) begin
      register_write(REG_SWEEP_CFG, {16'h0000, 4'(guard * 3), 4'(9 - guard), 1'b0, 7'(guard)});
      register_expect(REG_SWEEP_CFG, shadow[REG_SWEEP_CFG]);
    end

    // Write, then read in the address phase after its data phase
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b1, REG_AMP_THR2, 32'h0000_1234));
    ahb_ops.push_back(ahb_op(1'b0, REG_AMP_THR2, 32'h0, 3'd2, HTRANS_IDLE));
    ahb_ops.push_back(ahb_op(1'b0, REG_AMP_THR2));
    ahb_ops.push_back(ahb_op(1'b1, REG_BEAM_MASK, 32'h0000_00A5));
    ahb_ops.push_back(ahb_op(1'b0, REG_BEAM_MASK, 32'h0, 3'd2, HTRANS_IDLE));
    ahb_ops.push_back(ahb_op(1'b0, REG_BEAM_MASK));
    ahb_ops.push_back(ahb_op(1'b0, REG_STATUS));
    ahb_execute();
    shadow[REG_AMP_THR2]  = 32'h1234;
    shadow[REG_BEAM_MASK] = 32'h00A5;
    if (ahb_ops[2].rdata !== 32'h1234 || ahb_ops[5].rdata !== 32'h00A5)
      fail($sformatf("read after write returned 0x%08h and 0x%08h", ahb_ops[2].rdata, ahb_ops[5].rdata));
    if (ahb_ops[6].rdata[1] !== 1'b1)
      fail("STATUS.CFG_PENDING clear just after a write");
    foreach (ahb_ops[i])
      if (ahb_ops[i].error || ahb_ops[i].waits != 0)
        fail($sformatf("transfer %0d of a back-to-back sequence: error %0d, %0d waits", i,
                       ahb_ops[i].error, ahb_ops[i].waits));
    wait_config_taken();

    // Errors: unmapped, size, alignment, read-only
    ahb_ops.delete();
    foreach (unmapped[i]) begin
      ahb_ops.push_back(ahb_op(1'b0, unmapped[i]));
      ahb_ops.push_back(ahb_op(1'b1, unmapped[i], 32'hDEAD_BEEF));
    end
    ahb_ops.push_back(ahb_op(1'b1, REG_IRQ_ENABLE, 32'h1, 3'd0));
    ahb_ops.push_back(ahb_op(1'b1, REG_AMP_THR2, 32'h77, 3'd1));
    ahb_ops.push_back(ahb_op(1'b0, REG_AMP_THR2, 32'h0, 3'd3));
    ahb_ops.push_back(ahb_op(1'b1, REG_BEAM_MASK + 12'h2, 32'h5, 3'd2));
    ahb_ops.push_back(ahb_op(1'b0, REG_ID + 12'h1, 32'h0, 3'd2));
    ahb_ops.push_back(ahb_op(1'b1, REG_ID, 32'h0));
    ahb_ops.push_back(ahb_op(1'b1, REG_STATUS, 32'h3));
    ahb_ops.push_back(ahb_op(1'b1, REG_OVERFLOW_COUNT, 32'h55));
    ahb_execute();
    foreach (ahb_ops[i])
      if (!ahb_ops[i].error || !ahb_ops[i].error_first || ahb_ops[i].waits != 1)
        fail($sformatf("transfer to 0x%03h size %0d write %0d: error %0d, first cycle %0d, %0d waits",
                       ahb_ops[i].address, ahb_ops[i].size, ahb_ops[i].write, ahb_ops[i].error,
                       ahb_ops[i].error_first, ahb_ops[i].waits));
    foreach (addresses[i])
      if (shadow.exists(addresses[i]))
        register_expect(addresses[i], shadow[addresses[i]]);
    register_expect(REG_OVERFLOW_COUNT, 32'h0);
    foreach (addresses[i]) begin
      if (!register_read_only(addresses[i]))
        continue;
      ahb_ops.delete();
      ahb_ops.push_back(ahb_op(1'b1, addresses[i], 32'h0000_FFFF));
      ahb_execute();
      if (!ahb_ops[0].error)
        fail($sformatf("single write to read-only 0x%03h got OKAY", addresses[i]));
    end

    // IDLE and BUSY, and a transfer not selected
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b1, REG_IRQ_ENABLE, 32'h1, 3'd2, HTRANS_IDLE));
    ahb_ops.push_back(ahb_op(1'b1, REG_AMP_THR2, 32'h99, 3'd2, HTRANS_BUSY));
    ahb_ops.push_back(ahb_op(1'b1, REG_AMP_THR2, 32'h98, 3'd2, HTRANS_NONSEQ, 1'b0));
    ahb_ops.push_back(ahb_op(1'b0, 12'h018, 32'h0, 3'd2, HTRANS_IDLE));
    ahb_ops.push_back(ahb_op(1'b0, 12'h018, 32'h0, 3'd2, HTRANS_NONSEQ, 1'b0));
    ahb_ops.push_back(ahb_op(1'b0, REG_AMP_THR2));
    ahb_execute();
    foreach (ahb_ops[i])
      if (ahb_ops[i].error || ahb_ops[i].waits != 0)
        fail($sformatf("idle transfer %0d: error %0d, %0d waits", i, ahb_ops[i].error, ahb_ops[i].waits));
    if (ahb_ops[5].rdata !== shadow[REG_AMP_THR2])
      fail("an idle, busy or unselected write changed AMP_THR2");
    register_expect(REG_IRQ_ENABLE, shadow[REG_IRQ_ENABLE]);

    // COMMAND reads zero, interrupt status stays clear
    register_expect(REG_COMMAND, 32'h0);
    register_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    register_expect(REG_IRQ_STATUS, 32'h0);
    register_expect(REG_ID, ID_VALUE);
    if (irq !== 1'b0)
      fail("irq high with no overflow");
    end_test();
  endtask

  // Map clear from COMMAND: records, blank map and sweep state
  task automatic test_map_clear();
    bit [31:0] status;
    bit        seen_busy;
    bit        seen_low;
    begin_test("map_clear");
    configure_single();
    blank_plan[81] = 1'b1;
    start_before(80);
    push_detection(detection(100, 81, 0, 0, amplitude_for(2)));
    for (int range = 0; range < 256; range += 37)
      push_detection(detection(range, 85, 0, 0, amplitude_for(2)), range % 4);
    wait_inputs();
    wait_core(100);

    register_write(REG_COMMAND, 32'h1);
    seen_busy = 1'b0;
    seen_low  = 1'b0;
    for (int i = 0; i < 200; i++) begin
      register_read(REG_STATUS, status);
      if (det_ready !== 4'b1111)
        seen_low = 1'b1;
      if (status[0])
        seen_busy = 1'b1;
      if (seen_busy && !status[0])
        break;
    end
    if (!seen_busy)
      fail("STATUS.CLEAR_BUSY never set after COMMAND.CLEAR");
    if (!seen_low)
      fail("det_ready stayed high through a map clear");
    if (status[0])
      fail("STATUS.CLEAR_BUSY stayed set");
    wait_ready();
    model.clear_map();
    plan_reset();

    // The old sweep end and blank bits are gone, and the old detections too.
    blank_plan[81] = 1'b0;
    start_before(78);
    push_detection(detection(60, 81, 0, 0, amplitude_for(1)));
    close_with_token(81);
    end_test();
  endtask

  // A map clear from the register, timed from det_ready falling to rising.
  // The model clears in the first cycle of det_ready low, when no report can
  // be taken.
  task automatic clear_window(output int window);
    int fall;
    window = -1;
    fall   = -1;
    fork
      register_write(REG_COMMAND, 32'h1);
      for (int cycle = 0; cycle < 2000; cycle++) begin
        @(negedge core_clk);
        if (fall < 0 && det_ready !== 4'b1111) begin
          fall = cycle;
          model.clear_map();
        end else if (fall >= 0 && det_ready === 4'b1111) begin
          window = cycle - fall;
          break;
        end
      end
    join
    if (window < 0)
      fail($sformatf("map clear: det_ready %s", fall < 0 ? "never fell" : "never rose"));
  endtask

  // A map clear that finds a marker waiting at the FIFO heads behind a run
  // of blanked columns, with or without a detection to slice 0 behind the
  // marker. The columns are swept as tokens alone, so no lane works when
  // the clear becomes pending. Every blank bit is set again first, because
  // a clear empties the blank map.
  task automatic held_clear(int first, bit with_detection, output int window);
    int waiting;
    blank_plan = '1;
    for (int i = 0; i < 256; i++)
      push_marker(first + i);
    wait_inputs();
    wait_core(1000);

    waiting = (first + 255 + 128) & 255;
    push_marker(first + 255 + 127);
    push_marker(waiting);
    if (with_detection)
      push_detection(detection(5, waiting, 0, 0, amplitude_for(1)));
    wait_inputs();
    wait_core(40);
    clear_window(window);
    blank_plan = '0;
    plan_reset();
  endtask

  // The slices act on the waiting marker and pop it once the clear is
  // pending, and may start their clears in the next cycle. In that cycle
  // slice 0 issues its detection, which then stands a cycle in the issue
  // register and three in the lane, the last one its write. Slice 0 must
  // start its clear after the write, 5 cycles after the others, so its
  // clear must end at least 4 cycles later than behind the marker alone.
  task automatic test_clear_drain();
    int idle;
    int marker_only;
    int behind;
    begin_test("clear_drain");
    configure_single();
    clear_window(idle);
    held_clear(20, 1'b0, marker_only);
    held_clear(60, 1'b1, behind);
    $display("  det_ready low for %0d cycles for an idle clear, %0d behind a waiting marker, %0d with a detection",
             idle, marker_only, behind);
    if (behind < marker_only + 4)
      fail($sformatf("clear started before the lanes drained: %0d cycles behind a detection, %0d without",
                     behind, marker_only));
    end_test();
  endtask


  // ========================================================================
  // Clear done interrupt
  // ========================================================================

  localparam int CLEAR_POLL = 140;

  longint phase_origin = -1;
  longint phase_period = 0;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic longint common_multiple(longint a, longint b);
    longint x;
    longint y;
    longint r;
    x = a;
    y = b;
    while (y != 0) begin
      r = x % y;
      x = y;
      y = r;
    end
    return a / x * b;
  endfunction

  // Returns at a fabric edge with both clocks in the phase of the first
  // call, so that a pass repeats the design's steps cycle for cycle.
  task automatic align_clocks();
    real    first;
    real    second;
    real    third;
    longint core_ps;
    if (phase_origin < 0) begin
      @(posedge core_clk);
      first = $realtime;
      @(posedge core_clk);
      second = $realtime;
      @(posedge core_clk);
      third = $realtime;
      core_ps = longint'((second - first) * 1000.0);
      if (longint'((third - second) * 1000.0) != core_ps)
        fail("core clock period not constant, so a pass cannot be repeated");
      phase_period = common_multiple(core_ps, longint'(fabric_period * 1000.0));
      @(posedge fabric_clk);
      phase_origin = now_ps();
      $display("  clock phase repeats every %0d ps", phase_period);
      return;
    end
    do
      @(posedge fabric_clk);
    while ((now_ps() - phase_origin) % phase_period != 0);
  endtask

  function automatic void queue_reads(bit [11:0] address, int count);
    for (int i = 0; i < count; i++)
      ahb_ops.push_back(ahb_op(1'b0, address));
  endfunction

  // Falls of CLEAR_BUSY between consecutive STATUS reads of the queue, and
  // the index of the first read that found it fallen
  function automatic int busy_falls(output int first_index);
    int falls;
    falls       = 0;
    first_index = -1;
    for (int i = 1; i < ahb_ops.size(); i++) begin
      if (ahb_ops[i].write || ahb_ops[i - 1].write || ahb_ops[i].address != REG_STATUS
          || ahb_ops[i - 1].address != REG_STATUS)
        continue;
      if (ahb_ops[i - 1].rdata[0] && !ahb_ops[i].rdata[0]) begin
        falls++;
        if (first_index < 0)
          first_index = i;
      end
    end
    return falls;
  endfunction

  function automatic int busy_rises();
    int rises;
    rises = 0;
    for (int i = 1; i < ahb_ops.size(); i++)
      if (!ahb_ops[i].write && !ahb_ops[i - 1].write && ahb_ops[i].address == REG_STATUS
          && ahb_ops[i - 1].address == REG_STATUS && !ahb_ops[i - 1].rdata[0] && ahb_ops[i].rdata[0])
        rises++;
    return rises;
  endfunction

  function automatic void expect_op(int index, bit [31:0] expected, bit [31:0] mask, string what);
    if ((ahb_ops[index].rdata & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%03h read 0x%08h, expected 0x%08h", what, ahb_ops[index].address,
                     ahb_ops[index].rdata, expected & mask));
  endfunction

  task automatic expect_irq(bit expected, string what);
    wait_fabric(3);
    if (irq !== expected)
      fail($sformatf("irq %b %s", irq, what));
  endtask

  // After a fabric release CLEAR_BUSY may show the word that the core
  // latched at the assertion for one status transfer, 20 fabric cycles plus
  // 10 core cycles. The core part is rounded up to whole fabric cycles,
  // which gives 24 fabric edges at the nominal clocks.
  function automatic int release_busy_edges();
    return 20 + int'($ceil(10.0 * core_period / fabric_period));
  endfunction

  // Last fabric edge after the release, counted from 1, whose register value
  // a STATUS read of the queue returned with CLEAR_BUSY = 1, or 0 if none.
  // The queue must have started in the first cycle after the release.
  function automatic int last_busy_edge();
    int edge_number;
    int last;
    edge_number = 0;
    last        = 0;
    foreach (ahb_ops[i]) begin
      edge_number += 1 + ahb_ops[i].waits;
      if (!ahb_ops[i].write && ahb_ops[i].address == REG_STATUS && ahb_ops[i].rdata[0])
        last = edge_number;
    end
    return last;
  endfunction

  task automatic wait_clear_started(string what);
    int cycles;
    cycles = 0;
    while (det_ready === 4'b1111 && cycles < 200) begin
      @(posedge core_clk);
      cycles++;
    end
    if (det_ready === 4'b1111)
      fail($sformatf("%s: det_ready never fell after COMMAND.CLEAR", what));
  endtask

  // One pass: both resets from a fixed clock phase, then COMMAND.CLEAR with
  // STATUS read in every fabric cycle until well after the fall. A pass
  // may put other transfers in place of reads, from index replace_at on.
  task automatic clear_pass(bit [31:0] enable_value, int replace_at, ahb_op_t replacements[$]);
    align_clocks();
    #(fabric_period * 0.3);
    trace_start = irq_model.cycle;
    fork
      core_reset(16, 1'b0, 0);
      fabric_reset(8, 0);
    join
    wait_ready();
    model.cfg = reset_config();
    wait_fabric(60);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b0, REG_IRQ_STATUS));
    ahb_ops.push_back(ahb_op(1'b1, REG_IRQ_STATUS, CLEAR_DONE_MASK));
    ahb_ops.push_back(ahb_op(1'b1, REG_IRQ_ENABLE, enable_value));
    ahb_ops.push_back(ahb_op(1'b1, REG_COMMAND, 32'h1));
    queue_reads(REG_STATUS, CLEAR_POLL);
    ahb_ops.push_back(ahb_op(1'b0, REG_IRQ_STATUS));
    foreach (replacements[i])
      ahb_ops[replace_at + i] = replacements[i];
    ahb_execute();
    shadow[REG_IRQ_ENABLE] = stored_value(REG_IRQ_ENABLE, enable_value);
    foreach (ahb_ops[i])
      if (ahb_ops[i].error || ahb_ops[i].waits != 0)
        fail($sformatf("pass transfer %0d: error %0d, %0d waits", i, ahb_ops[i].error, ahb_ops[i].waits));
    expect_op(0, CLEAR_DONE_MASK, '1, "IRQ_STATUS after the map clear of both resets");
    wait_ready();
    model.clear_map();
    plan_reset();
  endtask

  // A commanded clear with STATUS read in every cycle until it is done
  task automatic polled_clear(int reads = CLEAR_POLL);
    int first_index;
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b1, REG_COMMAND, 32'h1));
    queue_reads(REG_STATUS, reads);
    ahb_execute();
    if (busy_falls(first_index) != 1 || busy_rises() != 0)
      fail($sformatf("commanded clear: %0d falls and %0d rises of CLEAR_BUSY, one fall expected",
                     busy_falls(first_index), busy_rises()));
    wait_ready();
    model.clear_map();
    plan_reset();
  endtask

  // A clear after a reset, seen from the first fabric cycle after the
  // release: STATUS and IRQ_STATUS there, then IRQ_ENABLE written and STATUS
  // read until the clear's one fall.
  task automatic clear_after_release(bit [31:0] status_before, string what);
    int first_index;
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b0, REG_STATUS));
    ahb_ops.push_back(ahb_op(1'b0, REG_IRQ_STATUS));
    ahb_ops.push_back(ahb_op(1'b1, REG_IRQ_ENABLE, CLEAR_DONE_MASK));
    queue_reads(REG_STATUS, CLEAR_POLL);
    ahb_ops.push_back(ahb_op(1'b0, REG_IRQ_STATUS));
    ahb_execute(1'b1);
    shadow[REG_IRQ_ENABLE] = CLEAR_DONE_MASK;
    foreach (ahb_ops[i])
      if (ahb_ops[i].error)
        fail($sformatf("%s: transfer %0d got ERROR", what, i));
    expect_op(1, status_before, '1, {what, ", IRQ_STATUS in the first cycle"});
    if (busy_falls(first_index) != 1)
      fail($sformatf("%s: %0d falls of CLEAR_BUSY, one expected", what, busy_falls(first_index)));
    expect_op(ahb_ops.size() - 1, status_before | CLEAR_DONE_MASK, '1, {what, ", IRQ_STATUS after the clear"});
    expect_irq(1'b1, {"low after ", what});
  endtask

  // A clear that ended while the fabric was in reset, seen from the first
  // fabric cycle after the release. CLEAR_BUSY can read the reset value,
  // then the word latched at the assertion, then the present state, so it
  // may rise once and must fall once, and CLEAR_DONE is set by that fall.
  task automatic clear_over_release(string what);
    int first_index;
    int falls;
    int last_edge;
    ahb_ops.delete();
    queue_reads(REG_STATUS, 40);
    ahb_ops.push_back(ahb_op(1'b1, REG_IRQ_ENABLE, CLEAR_DONE_MASK));
    ahb_ops.push_back(ahb_op(1'b0, REG_IRQ_STATUS));
    ahb_execute(1'b1);
    shadow[REG_IRQ_ENABLE] = CLEAR_DONE_MASK;
    foreach (ahb_ops[i])
      if (ahb_ops[i].error)
        fail($sformatf("%s: transfer %0d got ERROR", what, i));
    falls     = busy_falls(first_index);
    last_edge = last_busy_edge();
    $display("  %s: CLEAR_BUSY last read 1 from fabric edge %0d after the release", what, last_edge);
    if (falls != 1 || busy_rises() > 1)
      fail($sformatf("%s: %0d falls and %0d rises of CLEAR_BUSY, one fall expected", what, falls,
                     busy_rises()));
    if (last_edge > release_busy_edges())
      fail($sformatf("%s: CLEAR_BUSY read 1 from fabric edge %0d after the release, limit %0d", what,
                     last_edge, release_busy_edges()));
    expect_op(ahb_ops.size() - 1, CLEAR_DONE_MASK, '1, {what, ", IRQ_STATUS"});
    expect_irq(1'b1, {"low after ", what});
  endtask

  // A second COMMAND.CLEAR while the first clear runs, gap_reads STATUS
  // reads after the first: one fall, and CLEAR_DONE set once.
  task automatic double_clear(int gap_reads, string what);
    int first_index;
    int falls;
    register_write(REG_IRQ_STATUS, CLEAR_DONE_MASK);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b1, REG_COMMAND, 32'h1));
    queue_reads(REG_STATUS, gap_reads);
    ahb_ops.push_back(ahb_op(1'b1, REG_COMMAND, 32'h1));
    queue_reads(REG_STATUS, 2 * CLEAR_POLL);
    ahb_execute();
    falls = busy_falls(first_index);
    if (falls != 1 || busy_rises() != 0)
      fail($sformatf("%s: %0d falls and %0d rises of CLEAR_BUSY, one fall expected", what, falls,
                     busy_rises()));
    if (gap_reads > 0 && !ahb_ops[gap_reads].rdata[0])
      fail($sformatf("%s: CLEAR_BUSY 0 before the second COMMAND.CLEAR", what));
    if (!ahb_ops[gap_reads + 2].rdata[0])
      fail($sformatf("%s: CLEAR_BUSY 0 after the second COMMAND.CLEAR", what));
    wait_ready();
    register_expect(REG_IRQ_STATUS, CLEAR_DONE_MASK);
    expect_irq(1'b1, {"low after ", what});
    register_write(REG_IRQ_STATUS, CLEAR_DONE_MASK);
    wait_fabric(2 * release_busy_edges());
    register_expect(REG_IRQ_STATUS, 32'h0);
    expect_irq(1'b0, {"high after CLEAR_DONE cleared, ", what});
    model.clear_map();
    plan_reset();
  endtask

  // A core reset delay_cycles core cycles after det_ready rises at the end
  // of a commanded clear, well within one status transfer of that end
  task automatic reset_after_clear(int delay_cycles);
    string what;
    int    first_index;
    int    falls;
    int    cycles;
    what = $sformatf("core reset %0d core cycles after a clear", delay_cycles);
    register_write(REG_IRQ_STATUS, CLEAR_DONE_MASK);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b1, REG_COMMAND, 32'h1));
    queue_reads(REG_STATUS, 2 * CLEAR_POLL);
    fork
      ahb_execute();
      begin
        wait_clear_started(what);
        cycles = 0;
        while (det_ready !== 4'b1111 && cycles < 400) begin
          @(posedge core_clk);
          cycles++;
        end
        wait_core(delay_cycles);
        core_reset(16);
      end
    join
    falls = busy_falls(first_index);
    $display("  %s: %0d falls of CLEAR_BUSY", what, falls);
    if (falls < 1 || falls > 2 || busy_rises() != falls - 1)
      fail($sformatf("%s: %0d falls and %0d rises of CLEAR_BUSY, one or two falls expected", what, falls,
                     busy_rises()));
    if (ahb_ops[ahb_ops.size() - 1].rdata[0])
      fail($sformatf("%s: CLEAR_BUSY still 1 at the end", what));
    register_expect(REG_IRQ_STATUS, CLEAR_DONE_MASK);
    expect_irq(1'b1, {"low after ", what});
  endtask

  // The software probe of the release with irq masked at the interrupt
  // controller: IRQ_ENABLE read, written with bit 1 set, read back, written
  // back, then CLEAR_DONE cleared. irq may pulse inside the sequence.
  task automatic release_probe(bit [31:0] enable_value, bit done_before);
    string  what;
    longint high_before;
    what = $sformatf("probe with IRQ_ENABLE %0d and CLEAR_DONE %0d", enable_value, done_before);
    register_write(REG_IRQ_STATUS, '1);
    register_write(REG_IRQ_ENABLE, enable_value);
    if (done_before)
      polled_clear();
    register_expect(REG_IRQ_STATUS, done_before ? CLEAR_DONE_MASK : 32'h0);
    expect_irq(1'b0, {"high before the ", what});
    high_before = irq_high_cycles;
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b0, REG_IRQ_ENABLE));
    ahb_ops.push_back(ahb_op(1'b1, REG_IRQ_ENABLE, enable_value | CLEAR_DONE_MASK));
    ahb_ops.push_back(ahb_op(1'b0, REG_IRQ_ENABLE));
    ahb_ops.push_back(ahb_op(1'b1, REG_IRQ_ENABLE, enable_value));
    ahb_ops.push_back(ahb_op(1'b1, REG_IRQ_STATUS, CLEAR_DONE_MASK));
    ahb_execute();
    shadow[REG_IRQ_ENABLE] = enable_value;
    expect_op(0, enable_value, '1, {what, ", first read"});
    expect_op(2, enable_value | CLEAR_DONE_MASK, '1, {what, ", read back"});
    if (!done_before && irq_high_cycles != high_before)
      fail($sformatf("%s: irq high for %0d cycles", what, irq_high_cycles - high_before));
    wait_fabric(3);
    high_before = irq_high_cycles;
    register_expect(REG_IRQ_ENABLE, enable_value);
    register_expect(REG_IRQ_STATUS, 32'h0);
    wait_fabric(20);
    if (irq_high_cycles != high_before)
      fail($sformatf("%s: irq high for %0d cycles after the sequence", what, irq_high_cycles - high_before));
  endtask

  task automatic test_clear_done();
    ahb_op_t   ops [$];
    int        fall;
    int        falls;
    int        column;
    bit [31:0] value;

    begin_test("clear_done");

    // Recorded pass. The design steps the same way for the same stimulus
    // from the same clock phase, so the fall found here, at read index
    // fall, stands in the same fabric cycle in the passes below. Those put
    // a transfer in that cycle, replay the recorded CLEAR_BUSY to the model
    // for the cycles that they do not read, and fail where a read differs
    // from the recording.
    trace_active = 1'b1;
    busy_trace.delete();
    ops.delete();
    clear_pass(32'h0, 0, ops);
    trace_active = 1'b0;
    replay_trace = busy_trace;
    falls = busy_falls(fall);
    $display("  commanded clear: CLEAR_BUSY first read 0 at transfer %0d of the pass", fall);
    if (falls != 1 || busy_rises() != 0 || fall < 5)
      fail($sformatf("recorded pass: %0d falls, %0d rises of CLEAR_BUSY", falls, busy_rises()));
    if (!ahb_ops[4].rdata[0])
      fail("STATUS.CLEAR_BUSY clear in the cycle after COMMAND.CLEAR");
    expect_op(ahb_ops.size() - 1, CLEAR_DONE_MASK, '1, "recorded pass, disabled");
    expect_irq(1'b0, "with CLEAR_DONE disabled");
    register_write(REG_IRQ_ENABLE, CLEAR_DONE_MASK);
    expect_irq(1'b1, "after CLEAR_DONE enabled");
    register_write(REG_IRQ_STATUS, CLEAR_DONE_MASK);
    expect_irq(1'b0, "after CLEAR_DONE cleared");

    if (falls == 1 && fall >= 5) begin
      replay_active = 1'b1;

      // IRQ_STATUS read in cycles t + 1 and t + 2, where STATUS last reads
      // CLEAR_BUSY = 1 in cycle t
      ops.delete();
      ops.push_back(ahb_op(1'b0, REG_IRQ_STATUS));
      ops.push_back(ahb_op(1'b0, REG_IRQ_STATUS));
      clear_pass(CLEAR_DONE_MASK, fall, ops);
      expect_op(fall, 32'h0, CLEAR_DONE_MASK, "IRQ_STATUS in cycle t + 1");
      expect_op(fall + 1, CLEAR_DONE_MASK, CLEAR_DONE_MASK, "IRQ_STATUS in cycle t + 2");
      expect_op(ahb_ops.size() - 1, CLEAR_DONE_MASK, '1, "IRQ_STATUS after the clear");

      // W1C in cycle t + 1 leaves the bit set
      ops.delete();
      ops.push_back(ahb_op(1'b1, REG_IRQ_STATUS, CLEAR_DONE_MASK));
      clear_pass(CLEAR_DONE_MASK, fall, ops);
      expect_op(ahb_ops.size() - 1, CLEAR_DONE_MASK, '1, "W1C in cycle t + 1");
      expect_irq(1'b1, "after W1C in cycle t + 1");

      // W1C in cycle t, while CLEAR_BUSY is still 1
      clear_pass(CLEAR_DONE_MASK, fall - 1, ops);
      expect_op(ahb_ops.size() - 1, CLEAR_DONE_MASK, '1, "W1C in cycle t");

      // W1C in cycle t + 2 clears it
      clear_pass(CLEAR_DONE_MASK, fall + 1, ops);
      expect_op(ahb_ops.size() - 1, 32'h0, '1, "W1C in cycle t + 2");
      expect_irq(1'b0, "after W1C in cycle t + 2");

      replay_active = 1'b0;
    end
    register_write(REG_IRQ_STATUS, '1);
    register_write(REG_IRQ_ENABLE, 32'h0);

    // Both bits: an overflow beside a clear
    configure_single();
    sink_mode = SINK_PATTERN;
    column = 180;
    start_before(column);
    for (int range = 0; range < 40; range += 2)
      push_detection(detection(range, column, 0, 0, amplitude_for(1)), range % 4 / 2);
    close_with_token(column);
    drain();
    sink_mode = SINK_READY;
    wait_fabric(40);
    register_expect(REG_OVERFLOW_COUNT, model.overflow_count);
    register_expect(REG_IRQ_STATUS, 32'h1);
    polled_clear();
    register_expect(REG_IRQ_STATUS, 32'h3);
    register_write(REG_IRQ_STATUS, 32'h0);
    register_expect(REG_IRQ_STATUS, 32'h3);
    register_write(REG_IRQ_ENABLE, '1);
    register_expect(REG_IRQ_ENABLE, 32'h3);
    expect_irq(1'b1, "with both bits set and enabled");
    register_write(REG_IRQ_ENABLE, 32'h1);
    register_write(REG_IRQ_STATUS, CLEAR_DONE_MASK);
    register_expect(REG_IRQ_STATUS, 32'h1);
    expect_irq(1'b1, "from PLOT_OVERFLOW alone");
    register_write(REG_IRQ_ENABLE, CLEAR_DONE_MASK);
    register_expect(REG_IRQ_ENABLE, CLEAR_DONE_MASK);
    expect_irq(1'b0, "with only CLEAR_DONE enabled and clear");
    polled_clear();
    register_expect(REG_IRQ_STATUS, 32'h3);
    expect_irq(1'b1, "from CLEAR_DONE alone");
    register_write(REG_IRQ_STATUS, 32'h1);
    register_expect(REG_IRQ_STATUS, CLEAR_DONE_MASK);
    expect_irq(1'b1, "after PLOT_OVERFLOW cleared");
    register_write(REG_IRQ_ENABLE, 32'h1);
    expect_irq(1'b0, "with only PLOT_OVERFLOW enabled and clear");
    foreach (shadow[address])
      register_expect(address, shadow[address]);

    // Core reset alone in the middle of a commanded clear: one fall
    register_write(REG_IRQ_STATUS, CLEAR_DONE_MASK);
    register_write(REG_IRQ_ENABLE, CLEAR_DONE_MASK);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b1, REG_COMMAND, 32'h1));
    queue_reads(REG_STATUS, 2 * CLEAR_POLL);
    fork
      ahb_execute();
      begin
        wait_fabric(15);
        core_reset(16);
      end
    join
    if (busy_falls(fall) != 1 || busy_rises() != 0)
      fail($sformatf("core reset in a commanded clear: %0d falls and %0d rises of CLEAR_BUSY, one fall expected",
                     busy_falls(fall), busy_rises()));
    register_expect(REG_IRQ_STATUS, CLEAR_DONE_MASK);
    expect_irq(1'b1, "after a core reset in a commanded clear");

    // Core reset alone, with both bits set: the first fabric cycle after
    // the release reads them unchanged and clears CLEAR_DONE, and the end
    // of the map clear sets it again.
    column = 20;
    configure_single();
    sink_mode = SINK_PATTERN;
    start_before(column);
    for (int range = 0; range < 40; range += 2)
      push_detection(detection(range, column, 0, 0, amplitude_for(1)), range % 4 / 2);
    close_with_token(column);
    drain();
    sink_mode = SINK_READY;
    wait_fabric(40);
    register_expect(REG_OVERFLOW_COUNT, model.overflow_count);
    register_expect(REG_IRQ_STATUS, 32'h3);
    core_reset(16, 1'b0);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b0, REG_IRQ_STATUS));
    ahb_ops.push_back(ahb_op(1'b1, REG_IRQ_STATUS, CLEAR_DONE_MASK));
    ahb_ops.push_back(ahb_op(1'b0, REG_IRQ_STATUS));
    queue_reads(REG_STATUS, CLEAR_POLL);
    ahb_ops.push_back(ahb_op(1'b0, REG_IRQ_STATUS));
    ahb_execute(1'b1);
    expect_op(0, 32'h3, '1, "IRQ_STATUS in the first cycle after a core reset");
    expect_op(2, 32'h1, '1, "IRQ_STATUS after W1C in the first cycle after a core reset");
    if (busy_falls(fall) != 1)
      fail($sformatf("map clear after a core reset: %0d falls of CLEAR_BUSY, one expected", busy_falls(fall)));
    expect_op(ahb_ops.size() - 1, 32'h3, '1, "IRQ_STATUS after the map clear");
    expect_irq(1'b1, "after the map clear of a core reset");
    wait_ready();
    register_write(REG_IRQ_STATUS, '1);

    // Fabric reset alone in the middle of a commanded clear
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b1, REG_COMMAND, 32'h1));
    queue_reads(REG_STATUS, 4);
    ahb_execute();
    fabric_reset(8);
    clear_after_release(32'h0, "fabric reset in a commanded clear");
    wait_ready();
    model.clear_map();
    plan_reset();

    // Fabric reset held across the end of a commanded clear. The clear has
    // reached the core before the assertion and has ended at the release.
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b1, REG_COMMAND, 32'h1));
    queue_reads(REG_STATUS, 4);
    ahb_execute();
    wait_clear_started("fabric reset across the end of a clear");
    fabric_reset(120);
    if (det_ready !== 4'b1111)
      fail("commanded clear still running at the fabric release");
    clear_over_release("clear ended in a fabric reset");
    wait_ready();
    model.clear_map();
    plan_reset();

    // Both resets, the core released first and the fabric well after the
    // end of the map clear
    register_write(REG_IRQ_STATUS, '1);
    fork
      core_reset(16, 1'b0);
      fabric_reset(200);
    join
    $display("  both resets, fabric released after the map clear: det_ready %b at the release", det_ready);
    clear_over_release("map clear ended in a fabric reset");
    wait_ready();
    model.cfg = reset_config();

    // Both resets in the middle of a commanded clear
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b1, REG_COMMAND, 32'h1));
    queue_reads(REG_STATUS, 4);
    ahb_execute();
    fork
      core_reset(16, 1'b0);
      fabric_reset(8);
    join
    clear_after_release(32'h0, "both resets in a commanded clear");
    wait_ready();
    model.cfg = reset_config();

    // Fabric reset alone in the middle of the map clear of a core reset
    register_write(REG_IRQ_STATUS, '1);
    core_reset(16, 1'b0);
    wait_core(30);
    fabric_reset(8);
    clear_after_release(32'h0, "fabric reset in the map clear of a core reset");
    wait_ready();

    // Two clear requests
    register_write(REG_IRQ_ENABLE, CLEAR_DONE_MASK);
    double_clear(0, "COMMAND.CLEAR twice back to back");
    double_clear(20, "COMMAND.CLEAR again in a running clear");

    // Core reset just after the end of a commanded clear: one or two falls
    reset_after_clear(2);
    reset_after_clear(40);

    // Software probe of the release
    release_probe(32'h1, 1'b1);
    release_probe(32'h0, 1'b1);
    release_probe(32'h1, 1'b0);
    polled_clear();

    // W1C of a bit that is clear, and of unlisted bits
    register_write(REG_IRQ_STATUS, 32'hFFFF_FFFC);
    register_expect(REG_IRQ_STATUS, CLEAR_DONE_MASK);
    register_write(REG_IRQ_STATUS, '1);
    register_expect(REG_IRQ_STATUS, 32'h0);
    register_write(REG_IRQ_ENABLE, 32'h0);
    value = irq;
    if (value !== 1'b0)
      fail("irq high at the end");
    end_test();
  endtask

  // ========================================================================
  // Resets
  // ========================================================================

  function automatic void random_traffic(int cycles, int first_column, int columns);
    logic [63:0] words [4];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int lane = 0; lane < 4; lane++)
        words[lane] = detection($urandom_range(255), first_column + $urandom_range(columns - 1),
                                $urandom_range(15), $urandom_range(31), amplitude_for(random_weight()));
      push_beat(4'($urandom_range(15)), words[0], words[1], words[2], words[3]);
    end
  endfunction

  task automatic configure_probe_thresholds();
    configure(REG_AMP_THR01, 32'h0300_0080);
    configure(REG_AMP_THR2, 32'h0000_0400);
    configure(REG_DOPPLER_MASK, 32'h7FFF_FFFF);
    configure(REG_BEAM_MASK, 32'h0000_7FFF);
  endtask

  // Core reset alone, in traffic, with the register values kept
  task automatic test_reset_core();
    begin_test("reset_core");
    configure_single();
    configure_probe_thresholds();
    start_before(20);
    random_traffic(300, 20, 4);
    sweep_to(22);
    wait_core(200 + $urandom_range(300));
    core_reset(16);
    register_expect(REG_AMP_THR01, 32'h0300_0080);
    register_expect(REG_SWEEP_CFG, shadow[REG_SWEEP_CFG]);
    probe(150);
    end_test();
  endtask

  // Fabric reset alone: the core runs on, then takes the reset values.
  task automatic test_reset_fabric();
    longint accepted_before;
    begin_test("reset_fabric");
    configure_single();
    configure_probe_thresholds();
    random_traffic(400, 100, 20);
    wait_core(100);
    accepted_before = detections_accepted;
    fabric_reset(8);
    register_expect(REG_AMP_THR01, 32'h0400_0100);
    register_expect(REG_SWEEP_CFG, 32'h0108_4302);
    wait_core(60);
    if (detections_accepted == accepted_before)
      fail("no detection accepted during and after a fabric reset");
    wait_inputs();
    wait_fabric(60);
    model.cfg = reset_config();
    configure_single();
    probe(230);
    end_test();
  endtask

  // Both resets together at their minimum lengths, in traffic and with
  // plots stalled at the port
  task automatic test_reset_both();
    begin_test("reset_both");
    configure_single();
    sink_mode = SINK_STOP;
    start_before(10);
    for (int column = 10; column < 14; column++)
      for (int range = 0; range < 200; range += 9)
        push_detection(detection(range, column, 0, 0, amplitude_for(1)), range % 4);
    close_with_token(13);
    random_traffic(100, 200, 20);
    wait_inputs();
    wait_core(1500);
    if (plot_tvalid !== 1'b1)
      fail("no plot waiting at a stopped port");
    fork
      core_reset(16, 1'b0);
      fabric_reset(8);
    join
    sink_mode = SINK_READY;
    wait_ready();
    wait_fabric(60);
    model.cfg = reset_config();
    register_expect(REG_SWEEP_CFG, 32'h0108_4302);
    configure_single();
    probe(40);
    end_test();
  endtask

  // Core reset after a long idle, with every slice clock stopped
  task automatic test_reset_idle();
    begin_test("reset_idle");
    configure_single();
    wait_core(3000);
    core_reset(16);
    probe(60);
    wait_core(2000);
    fabric_reset(8);
    wait_fabric(60);
    model.cfg = reset_config();
    configure_single();
    probe(61);
    end_test();
  endtask

  // Core reset in full traffic: nothing transfers while it is asserted.
  task automatic test_reset_in_traffic();
    begin_test("reset_in_traffic");
    configure_single();
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 30;
    start_before(200);
    for (int column = 200; column < 204; column++)
      for (int range = 0; range < 256; range += 5)
        push_detection(detection(range, column, 0, 0, amplitude_for(1)), range % 4);
    close_with_token(203);
    random_traffic(400, 120, 40);
    wait_core(600 + $urandom_range(200));
    core_reset(16);
    beat_queue.delete();
    sink_mode = SINK_READY;
    probe(90);
    end_test();
  endtask

  // A write in the first fabric cycle after reset is captured and kept.
  task automatic test_fabric_first_write();
    begin_test("fabric_first_write");
    for (int round = 0; round < 4; round++) begin
      wait_fabric($urandom_range(5));
      @(posedge fabric_clk);
      #(fabric_period * 0.1);
      fabric_rst_n = 1'b0;
      shadow_reset();
      repeat (8) @(posedge fabric_clk);
      #(fabric_period * 0.2);
      fabric_rst_n = 1'b1;
      ahb_ops.delete();
      ahb_ops.push_back(ahb_op(1'b1, (round % 2) ? REG_AMP_THR2 : REG_IRQ_ENABLE, 32'h0000_0A0B | round));
      ahb_ops.push_back(ahb_op(1'b0, REG_ID));
      ahb_execute(1'b1);
      if (ahb_ops[0].error || ahb_ops[1].error)
        fail("transfer in the first cycle after fabric reset got ERROR");
      $display("  first write after fabric reset: %0d wait cycles", ahb_ops[0].waits);
      if (ahb_ops[1].rdata !== ID_VALUE)
        fail($sformatf("ID read 0x%08h after fabric reset", ahb_ops[1].rdata));
      shadow[ahb_ops[0].address] = stored_value(ahb_ops[0].address, ahb_ops[0].wdata);
      register_expect(ahb_ops[0].address, shadow[ahb_ops[0].address]);
    end
    wait_config_taken();
    end_test();
  endtask

  // Reset started in each cycle of a configuration transfer
  task automatic test_reset_sweep_core();
    int steps;
    steps = 36;
    void'($value$plusargs("reset_steps=%d", steps));
    begin_test("reset_sweep_core");
    configure_single();
    for (int offset = 0; offset < steps; offset++) begin
      register_write(REG_AMP_THR01, (offset % 2) ? 32'h0300_0080 : 32'h0400_0100);
      register_write(REG_DOPPLER_MASK, (offset % 2) ? 32'h7FFF_FFFF : 32'hFFFF_FFFF);
      wait_core(offset);
      core_reset(16);
      wait_config_taken();
      probe(100 + 2 * offset);
    end
    end_test();
  endtask

  task automatic test_reset_sweep_fabric();
    int steps;
    steps = 16;
    void'($value$plusargs("reset_steps=%d", steps));
    begin_test("reset_sweep_fabric");
    for (int offset = 0; offset < steps; offset++) begin
      configure_single();
      register_write(REG_AMP_THR01, 32'h0300_0080);
      wait_fabric(offset);
      wait_core($urandom_range(2));
      fabric_reset(8);
      wait_fabric(60);
      model.cfg = reset_config();
      configure_single();
      probe(30 + 2 * offset);
    end
    end_test();
  endtask

  // ========================================================================
  // Workload
  // ========================================================================

  task automatic test_workload();
    longint start_cycle;
    longint start_count;
    longint spread_cycles;
    longint spread_count;
    longint burst_cycles;
    longint burst_count;
    int     slices [4];
    int     words [4];
    int     column;
    logic [63:0] lanes [4];
    real    full_start;
    real    full_end;
    real    idle_start;

    begin_test("workload");

    // Spread: four lanes to four slices every cycle
    for (int cycle = 0; cycle < 4000; cycle++) begin
      slices[0] = $urandom_range(7);
      slices[1] = (slices[0] + 1 + $urandom_range(1)) % 8;
      slices[2] = (slices[1] + 1 + $urandom_range(1)) % 8;
      slices[3] = (slices[2] + 1 + $urandom_range(1)) % 8;
      for (int lane = 0; lane < 4; lane++)
        lanes[lane] = detection(32 * slices[lane] + $urandom_range(31), $urandom_range(255),
                                $urandom_range(15), $urandom_range(31), amplitude_for(random_weight()));
      push_beat(4'b1111, lanes[0], lanes[1], lanes[2], lanes[3]);
    end
    while (det_valid == '0)
      @(posedge core_clk);
    full_start  = $realtime;
    start_cycle = core_cycle;
    start_count = detections_accepted;
    wait_inputs();
    spread_cycles = core_cycle - start_cycle;
    spread_count  = detections_accepted - start_count;

    // Burst into one slice: one word a cycle, then distinct banks
    for (int cycle = 0; cycle < 4000; cycle++) begin
      column = (cycle / 8) & 255;
      if (cycle < 2000) begin
        words[0] = (cycle / 3) % 8;
        if (cycle % 2 == 0)
          for (int lane = 0; lane < 4; lane++)
            lanes[lane] = detection(96 + 4 * words[0] + lane, column, cycle % 16, 0, amplitude_for(1));
        else
          for (int lane = 0; lane < 4; lane++)
            lanes[lane] = detection(96 + 4 * words[0] + 1, column, lane * 4 + cycle % 4, 0, amplitude_for(1));
      end else begin
        words[0] = $urandom_range(7);
        for (int lane = 1; lane < 4; lane++)
          words[lane] = (words[0] + 2 * lane + (cycle % 2)) % 8;
        for (int lane = 0; lane < 4; lane++)
          lanes[lane] = detection(96 + 4 * words[lane] + $urandom_range(3),
                                  (column + lane % 2) & 255, 0, 0, amplitude_for(1));
      end
      push_beat(4'b1111, lanes[0], lanes[1], lanes[2], lanes[3]);
    end
    start_cycle = core_cycle;
    start_count = detections_accepted;
    wait_inputs();
    burst_cycles = core_cycle - start_cycle;
    burst_count  = detections_accepted - start_count;
    full_end = $realtime;

    // Idle: no detections and no markers
    wait_core(200);
    idle_start = $realtime;
    wait_core(2000);

    $display("FIGURE spread_detections_per_kcycle %0d", spread_count * 1000 / spread_cycles);
    $display("FIGURE burst_detections_per_lane_kcycle %0d", burst_count * 1000 / (burst_cycles * UPDATE_LANES));
    $display("FIGURE full_start_ns %0.1f", full_start);
    $display("FIGURE full_end_ns %0.1f", full_end);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    $display("FIGURE cycles %0d", core_cycle);
    if (spread_count * 1000 < 3960 * spread_cycles)
      fail($sformatf("spread traffic: %0d detections in %0d cycles", spread_count, spread_cycles));
    if (burst_count * 1000 < 990 * burst_cycles * UPDATE_LANES)
      fail($sformatf("burst traffic: %0d detections in %0d cycles", burst_count, burst_cycles));
    end_test();
  endtask

  // ========================================================================
  // Random scans
  // ========================================================================

  // Blobs of detections in a sector of the map, scanned several times with
  // random settings, a blanked part and a stalling plot port
  int blob_range [8];
  int blob_column [8];
  int blob_range_span [8];
  int blob_column_span [8];

  function automatic void place_blobs(int first_column, int columns);
    foreach (blob_range[blob]) begin
      blob_range[blob]       = $urandom_range(255);
      blob_column[blob]      = first_column + $urandom_range(columns - 1);
      blob_range_span[blob]  = $urandom_range(6);
      blob_column_span[blob] = $urandom_range(4);
    end
  endfunction

  function automatic void random_blobs(int first_column, int columns);
    int column;
    int range;
    foreach (blob_range[blob]) begin
      for (int dc = 0; dc <= blob_column_span[blob]; dc++) begin
        column = blob_column[blob] + dc;
        if (column >= first_column + columns)
          break;
        for (int dr = 0; dr <= blob_range_span[blob]; dr++) begin
          range = blob_range[blob] + dr + $urandom_range(1);
          if (range < 256 && $urandom_range(99) < 85)
            column_detections[column & 255].push_back(
                detection(range, column & 255, $urandom_range(15), $urandom_range(31),
                          amplitude_for(random_weight())));
        end
      end
    end
    for (int noise = 0; noise < 30; noise++) begin
      column = first_column + $urandom_range(columns - 1);
      column_detections[column & 255].push_back(detection($urandom_range(255), column & 255, 0, 0,
                                                          amplitude_for(random_weight())));
    end
  endfunction

  task automatic test_random();
    int first_column;
    int columns;
    begin_test("random");
    sink_mode          = SINK_RANDOM;
    sink_ready_percent = 40 + $urandom_range(50);
    first_column       = $urandom_range(255);
    columns            = 24 + $urandom_range(24);
    configure(REG_SWEEP_CFG, sweep_word(2 + $urandom_range(4), 1 + $urandom_range(1), 1 + $urandom_range(2),
                                        1 + $urandom_range(2), $urandom_range(1)));
    configure(REG_PLOT_CFG, 3 + $urandom_range(30));
    $display("  sector %0d to %0d, SWEEP_CFG 0x%08h, PLOT_CFG %0d", first_column, first_column + columns - 1,
             shadow[REG_SWEEP_CFG], shadow[REG_PLOT_CFG]);
    blank_plan = '1;
    for (int i = 0; i < columns; i++)
      blank_plan[(first_column + i) & 255] = 1'b0;
    for (int i = 0; i < 3; i++)
      blank_plan[(first_column + columns / 2 + i) & 255] = 1'b1;

    antenna_lap(first_column + columns, 256);
    place_blobs(first_column, columns);
    for (int lap = 0; lap < 3; lap++) begin
      random_blobs(first_column, columns);
      if (lap == 1)
        for (int i = 0; i < 3; i++)
          blank_plan[(first_column + columns / 2 + i) & 255] = 1'b0;
      antenna_lap(first_column + columns, 256);
      drain(100);
      configure(REG_SWEEP_CFG, sweep_word(2 + $urandom_range(4), 1 + $urandom_range(1), 1 + $urandom_range(2),
                                          1 + $urandom_range(2), $urandom_range(1)));
      $display("  lap %0d done, SWEEP_CFG 0x%08h", lap, shadow[REG_SWEEP_CFG]);
    end
    end_test();
  endtask

  // ========================================================================
  // Dispatch
  // ========================================================================

  task automatic run_test(string name);
    case (name)
      "fold":               test_fold();
      "beams_per_cycle":    test_beams_per_cycle();
      "lane_revisit":       test_lane_revisit();
      "same_cycle_word":    test_same_cycle_word();
      "bursts":             test_bursts();
      "spread":             test_spread();
      "thresholds":         test_thresholds();
      "write_lanes":        test_write_lanes();
      "sweep_lanes":        test_sweep_lanes();
      "forward_window":     test_forward_window();
      "late_lanes":         test_late_lanes();
      "confirmed_only":     test_confirmed_only();
      "marker_barrier":     test_marker_barrier();
      "guard_change":       test_guard_change();
      "guard_raise":        test_guard_raise();
      "config_idle":        test_config_idle();
      "first_marker":       test_first_marker();
      "blank_sector":       test_blank_sector();
      "m_of_n":             test_m_of_n();
      "clutter_ring":       test_clutter_ring();
      "wrap_slices":        test_wrap_slices();
      "plot_widths":        test_plot_widths();
      "overflow":           test_overflow();
      "registers":          test_registers();
      "map_clear":          test_map_clear();
      "reset_core":         test_reset_core();
      "reset_fabric":       test_reset_fabric();
      "reset_both":         test_reset_both();
      "reset_idle":         test_reset_idle();
      "reset_in_traffic":   test_reset_in_traffic();
      "fabric_first_write": test_fabric_first_write();
      "reset_sweep_core":   test_reset_sweep_core();
      "reset_sweep_fabric": test_reset_sweep_fabric();
      "workload":           test_workload();
      "random":             test_random();
      "credit_double_free": test_credit_double_free();
      "marker_holdoff":     test_marker_holdoff();
      "maint_starve":       test_maint_starve();
      "forward_lanes":      test_forward_lanes();
      "sweep_pace":         test_sweep_pace();
      "lane_streams":       test_lane_streams();
      "clear_drain":        test_clear_drain();
      "clear_done":         test_clear_done();
      "marker_pace":        test_marker_pace();
      "plot_lead":          test_plot_lead();
      default:              fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // ========================================================================
  // Run
  // ========================================================================

  initial begin
    string tests;
    string names[$];
    int    seed;
    int    start;

    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("test=%s", tests))
      tests = "registers";
    start = 0;
    for (int i = 0; i <= tests.len(); i++) begin
      if (i == tests.len() || tests[i] == ",") begin
        names.push_back(tests.substr(start, i - 1));
        start = i + 1;
      end
    end

    // First reset of both domains, from an unknown state. It falls ahead of
    // the first clock edge, so that the asynchronous assertion reaches the
    // reset synchronizers before any register or assertion samples a state
    // that a gate-level start has filled with ones.
    shadow_reset();
    plan_reset();
    #0.1;
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    core_in_reset = 1'b1;
    irq_model.core_reset_asserted();
    wait_core(40);
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    wait_ready();
    core_in_reset = 1'b0;
    armed = 1'b1;

    foreach (names[i])
      run_test(names[i]);

    if (errors != 0) begin
      $display("BENCH FAIL");
      $error("%0d mismatches", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    real limit_us;
    limit_us = 1000.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("MISMATCH watchdog expired in test %s", test_name);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
