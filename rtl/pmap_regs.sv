// ==========================================================================
// pmap_regs.sv  AHB-Lite register file
// ==========================================================================

module pmap_regs
  import pmap_pkg::*;
(
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         fabric_reset_n,

  // AHB-Lite
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic         irq,

  // Transfers to and from the core
  output core_cfg_t    fabric_config,
  input  logic         config_start,
  input  logic         config_done,
  input  core_status_t fabric_status,
  input  logic         status_load
);

  // ------------------------------------------------------------------------
  // Address phase
  // ------------------------------------------------------------------------

  // These registers take the reset port directly, so that a transfer in the
  // first cycle after release is captured while the synchronizer still holds
  // the register file in reset.
  logic        data_phase;
  logic        data_write;
  logic [11:0] data_address;
  logic        data_size_ok;
  logic        error_second;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      data_phase <= 1'b0;
    end else if (ahb_hready) begin
      data_phase <= ahb_hsel && ahb_htrans inside {2'b10, 2'b11};
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      data_write   <= 1'b0;
      data_address <= REG_ID;
      data_size_ok <= 1'b1;
    end else if (ahb_hready && ahb_hsel && ahb_htrans inside {2'b10, 2'b11}) begin
      data_write   <= ahb_hwrite;
      data_address <= ahb_haddr;
      data_size_ok <= ahb_hsize == 3'd2;
    end
  end

  // ------------------------------------------------------------------------
  // Address decode
  // ------------------------------------------------------------------------

  logic mapped;
  logic read_only;

  always_comb begin
    mapped    = 1'b1;
    read_only = 1'b0;
    case (data_address)
      REG_ID:             read_only = 1'b1;
      REG_COMMAND:        read_only = 1'b0;
      REG_STATUS:         read_only = 1'b1;
      REG_IRQ_STATUS:     read_only = 1'b0;
      REG_IRQ_ENABLE:     read_only = 1'b0;
      REG_OVERFLOW_COUNT: read_only = 1'b1;
      REG_AMP_THR01:      read_only = 1'b0;
      REG_AMP_THR2:       read_only = 1'b0;
      REG_DOPPLER_MASK:   read_only = 1'b0;
      REG_BEAM_MASK:      read_only = 1'b0;
      REG_SWEEP_CFG:      read_only = 1'b0;
      REG_PLOT_CFG:       read_only = 1'b0;
      default:            mapped    = 1'b0;
    endcase
  end

  // ------------------------------------------------------------------------
  // Response
  // ------------------------------------------------------------------------

  logic transfer_active;
  logic reset_wait;
  logic transfer_error;
  logic error_first;
  logic write_enable;

  assign transfer_active = data_phase && fabric_rst_n;
  assign reset_wait      = transfer_active && !fabric_reset_n;
  assign transfer_error  = !mapped || !data_size_ok || (data_write && read_only);
  assign error_first     = transfer_active && !reset_wait && transfer_error && !error_second;
  assign write_enable    = transfer_active && !reset_wait && !transfer_error && data_write;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      error_second <= 1'b0;
    end else begin
      error_second <= error_first;
    end
  end

  assign ahb_hreadyout = !(reset_wait || error_first);
  assign ahb_hresp     = error_first || error_second;

  // ------------------------------------------------------------------------
  // Clamped write values
  // ------------------------------------------------------------------------

  logic [6:0] guard_clamped;
  logic [3:0] m_clamped;
  logic [3:0] n_clamped;
  logic [6:0] extent_clamped;

  always_comb begin
    guard_clamped = ahb_hwdata[6:0];
    if (ahb_hwdata[6:0] < 7'd2) begin
      guard_clamped = 7'd2;
    end
  end

  function automatic logic [3:0] clamp_scans(logic [3:0] value);
    if (value == 4'd0) begin
      return 4'd1;
    end else if (value > 4'd8) begin
      return 4'd8;
    end
    return value;
  endfunction

  assign m_clamped = clamp_scans(ahb_hwdata[11:8]);
  assign n_clamped = clamp_scans(ahb_hwdata[15:12]);

  always_comb begin
    extent_clamped = ahb_hwdata[6:0];
    if (ahb_hwdata[6:0] == 7'd0) begin
      extent_clamped = 7'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Configuration registers
  // ------------------------------------------------------------------------

  slice_cfg_t slice_config;
  logic [6:0] extent_limit;
  logic       confirmed_only;
  logic       irq_enable;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      slice_config   <= SLICE_CFG_RESET;
      extent_limit   <= CORE_CFG_RESET.extent_limit;
      confirmed_only <= CORE_CFG_RESET.confirmed_only;
      irq_enable     <= 1'b0;
    end else if (write_enable) begin
      case (data_address)
        REG_IRQ_ENABLE: begin
          irq_enable <= ahb_hwdata[0];
        end
        REG_AMP_THR01: begin
          slice_config.thr1 <= ahb_hwdata[15:0];
          slice_config.thr2 <= ahb_hwdata[31:16];
        end
        REG_AMP_THR2: begin
          slice_config.thr3 <= ahb_hwdata[15:0];
        end
        REG_DOPPLER_MASK: begin
          slice_config.doppler_mask <= ahb_hwdata;
        end
        REG_BEAM_MASK: begin
          slice_config.beam_mask <= ahb_hwdata[15:0];
        end
        REG_SWEEP_CFG: begin
          slice_config.guard     <= guard_clamped;
          slice_config.m         <= m_clamped;
          slice_config.n         <= n_clamped;
          slice_config.score_thr <= ahb_hwdata[21:16];
          slice_config.decay     <= ahb_hwdata[29:24];
        end
        REG_PLOT_CFG: begin
          extent_limit   <= extent_clamped;
          confirmed_only <= ahb_hwdata[8];
        end
        default: begin
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Pending configuration and clear
  // ------------------------------------------------------------------------

  logic       config_write;
  logic       clear_write;
  logic       pending_write;
  logic       pending_transfer;
  logic       clear_requested;
  logic       clear_in_flight;
  logic [1:0] clear_wait;

  always_comb begin
    config_write = 1'b0;
    case (data_address)
      REG_COMMAND:      config_write = ahb_hwdata[0];
      REG_AMP_THR01:    config_write = 1'b1;
      REG_AMP_THR2:     config_write = 1'b1;
      REG_DOPPLER_MASK: config_write = 1'b1;
      REG_BEAM_MASK:    config_write = 1'b1;
      REG_SWEEP_CFG:    config_write = 1'b1;
      REG_PLOT_CFG:     config_write = 1'b1;
      default:          config_write = 1'b0;
    endcase
    config_write = config_write && write_enable;
  end

  assign clear_write = write_enable && data_address == REG_COMMAND && ahb_hwdata[0];

  // A write during a handshake waits for the next one, whose data is latched
  // after the write.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      pending_write    <= 1'b0;
      pending_transfer <= 1'b0;
    end else if (config_start) begin
      pending_write    <= config_write;
      pending_transfer <= pending_write;
    end else begin
      pending_write    <= pending_write || config_write;
      pending_transfer <= pending_transfer && !config_done;
    end
  end

  // The first status word after a handshake closes may have been latched
  // before the core took the clear, so CLEAR_BUSY waits for the second.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      clear_requested <= 1'b0;
      clear_in_flight <= 1'b0;
      clear_wait      <= 2'd0;
    end else begin
      if (config_start) begin
        clear_requested <= clear_write;
        clear_in_flight <= clear_requested;
      end else begin
        clear_requested <= clear_requested || clear_write;
      end
      if (config_done && clear_in_flight) begin
        clear_in_flight <= 1'b0;
        clear_wait      <= 2'd2;
      end else if (status_load && clear_wait != 2'd0) begin
        clear_wait <= clear_wait - 2'd1;
      end
    end
  end

  assign fabric_config.slice          = slice_config;
  assign fabric_config.extent_limit   = extent_limit;
  assign fabric_config.confirmed_only = confirmed_only;
  assign fabric_config.clear          = clear_requested;

  // ------------------------------------------------------------------------
  // Status and interrupt
  // ------------------------------------------------------------------------

  logic [15:0] overflow_count;
  logic        core_clear_busy;
  logic        status_seen;
  logic        overflow_event;
  logic        irq_status;
  logic        clear_busy;
  logic        clear_busy_last;
  logic        clear_fall;
  logic        clear_done;
  logic        clear_done_enable;

  assign overflow_event = status_load && status_seen
                       && fabric_status.overflow_count != overflow_count
                       && fabric_status.overflow_count != 16'd0;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      overflow_count  <= 16'd0;
      core_clear_busy <= 1'b0;
      status_seen     <= 1'b0;
    end else if (status_load) begin
      overflow_count  <= fabric_status.overflow_count;
      core_clear_busy <= fabric_status.clear_busy;
      status_seen     <= 1'b1;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      irq_status <= 1'b0;
    end else if (overflow_event) begin
      irq_status <= 1'b1;
    end else if (write_enable && data_address == REG_IRQ_STATUS && ahb_hwdata[0]) begin
      irq_status <= 1'b0;
    end
  end

  // End of a map clear
  assign clear_busy = clear_requested || clear_in_flight || clear_wait != 2'd0 || core_clear_busy;
  assign clear_fall = clear_busy_last && !clear_busy;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      clear_busy_last <= 1'b0;
    end else begin
      clear_busy_last <= clear_busy;
    end
  end

  // A fall wins over a W1C write in the same cycle.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      clear_done <= 1'b0;
    end else if (clear_fall) begin
      clear_done <= 1'b1;
    end else if (write_enable && data_address == REG_IRQ_STATUS && ahb_hwdata[1]) begin
      clear_done <= 1'b0;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      clear_done_enable <= 1'b0;
    end else if (write_enable && data_address == REG_IRQ_ENABLE) begin
      clear_done_enable <= ahb_hwdata[1];
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      irq <= 1'b0;
    end else begin
      irq <= (irq_status && irq_enable) || (clear_done && clear_done_enable);
    end
  end

  // ------------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------------

  logic config_pending;

  assign config_pending = pending_write || pending_transfer;

  always_comb begin
    ahb_hrdata = 32'd0;
    case (data_address)
      REG_ID:             ahb_hrdata = ID_VALUE;
      REG_STATUS:         ahb_hrdata[1:0] = {config_pending, clear_busy};
      REG_IRQ_STATUS:     ahb_hrdata[1:0] = {clear_done, irq_status};
      REG_IRQ_ENABLE:     ahb_hrdata[1:0] = {clear_done_enable, irq_enable};
      REG_OVERFLOW_COUNT: ahb_hrdata[15:0] = overflow_count;
      REG_AMP_THR01:      ahb_hrdata = {slice_config.thr2, slice_config.thr1};
      REG_AMP_THR2:       ahb_hrdata[15:0] = slice_config.thr3;
      REG_DOPPLER_MASK:   ahb_hrdata = slice_config.doppler_mask;
      REG_BEAM_MASK:      ahb_hrdata[15:0] = slice_config.beam_mask;
      REG_SWEEP_CFG: begin
        ahb_hrdata[6:0]   = slice_config.guard;
        ahb_hrdata[11:8]  = slice_config.m;
        ahb_hrdata[15:12] = slice_config.n;
        ahb_hrdata[21:16] = slice_config.score_thr;
        ahb_hrdata[29:24] = slice_config.decay;
      end
      REG_PLOT_CFG: begin
        ahb_hrdata[6:0] = extent_limit;
        ahb_hrdata[8]   = confirmed_only;
      end
      default:            ahb_hrdata = 32'd0;
    endcase
  end

endmodule
