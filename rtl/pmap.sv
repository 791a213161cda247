// ==========================================================================
// pmap.sv  PMAP persistence map top level
// ==========================================================================

module pmap
  import pmap_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  fabric_clk,
  input  logic                  core_rst_n,
  // Also a synchronous reset of the AHB address phase
  /* verilator lint_off SYNCASYNCNET */
  input  logic                  fabric_rst_n,
  /* verilator lint_on SYNCASYNCNET */

  // Detections
  input  logic [DET_LANES-1:0]  det_valid,
  output logic [DET_LANES-1:0]  det_ready,
  input  logic [LINK_W-1:0]     det_data,

  // Plots
  output logic                  plot_tvalid,
  input  logic                  plot_tready,
  output logic [PLOT_W-1:0]     plot_tdata,
  output logic                  plot_tlast,

  // Registers
  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic [31:0]           ahb_hrdata,
  output logic                  ahb_hresp,
  output logic                  irq,

  // Test
  input  logic                  scan_en,
  input  logic                  scan_mode,
  // Chains 8 and 9 are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_CHAINS-1:0] scan_out
);

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------

  logic core_reset_n;
  logic fabric_reset_n;

  pmap_reset_sync u_core_reset_sync (
    .clock       (core_clk),
    .reset_in_n  (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_reset_n)
  );

  pmap_reset_sync u_fabric_reset_sync (
    .clock       (fabric_clk),
    .reset_in_n  (fabric_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (fabric_reset_n)
  );

  // ------------------------------------------------------------------------
  // Registers and transfers between the clocks
  // ------------------------------------------------------------------------

  core_cfg_t    fabric_config;
  core_status_t fabric_status;
  logic         config_start;
  logic         config_done;
  logic         status_load;
  slice_cfg_t   core_config;
  logic [6:0]   extent_limit;
  logic         confirmed_only;
  core_status_t core_status;
  logic         config_valid;
  logic         clear_request;

  pmap_regs u_regs (
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .fabric_reset_n (fabric_reset_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .irq            (irq),
    .fabric_config  (fabric_config),
    .config_start   (config_start),
    .config_done    (config_done),
    .fabric_status  (fabric_status),
    .status_load    (status_load)
  );

  pmap_cdc u_cdc (
    .fabric_clk          (fabric_clk),
    .fabric_reset_n      (fabric_reset_n),
    .fabric_config       (fabric_config),
    .config_start        (config_start),
    .config_done         (config_done),
    .fabric_status       (fabric_status),
    .status_load         (status_load),
    .core_clk            (core_clk),
    .core_reset_n        (core_reset_n),
    .core_slice_config   (core_config),
    .core_extent_limit   (extent_limit),
    .core_confirmed_only (confirmed_only),
    .core_config_valid   (config_valid),
    .core_clear_request  (clear_request),
    .core_status         (core_status)
  );

  // ------------------------------------------------------------------------
  // Ingress
  // ------------------------------------------------------------------------

  logic [SLICES-1:0][DET_LANES-1:0] send_valid;
  logic [LINK_W-1:0]                send_data;
  logic                             send_clear;
  logic [SLICES-1:0][DET_LANES-1:0] return_credit;
  logic                             clear_pending;
  logic                             map_clear;

  pmap_ingress u_ingress (
    .core_clk      (core_clk),
    .core_reset_n  (core_reset_n),
    .det_valid     (det_valid),
    .det_ready     (det_ready),
    .det_data      (det_data),
    .link_valid    (send_valid),
    .link_data     (send_data),
    .link_clear    (send_clear),
    .credit_return (return_credit),
    .config_valid  (config_valid),
    .clear_request (clear_request),
    .clear_pending (clear_pending),
    .map_clear     (map_clear),
    .clear_busy    (core_status.clear_busy)
  );

  // ------------------------------------------------------------------------
  // Spine link pipeline
  // ------------------------------------------------------------------------

  logic [SLICES-1:0]                send_sweep_credit;
  logic [SLICES-1:0][DET_LANES-1:0] link_valid;
  logic [SLICES-1:0][LINK_W-1:0]    link_data;
  logic                             link_clear;
  logic [SLICES-1:0]                sweep_credit;
  logic [SLICES-1:0][DET_LANES-1:0] credit_return;
  logic [SLICES-1:0]                sweep_valid;
  logic [SLICES-1:0][SWEEP_W-1:0]   sweep_data;
  logic [SLICES-1:0]                return_sweep_valid;
  logic [SLICES-1:0][SWEEP_W-1:0]   return_sweep_data;

  pmap_link_pipe u_link_pipe (
    .core_clk           (core_clk),
    .core_reset_n       (core_reset_n),
    .send_valid         (send_valid),
    .send_data          (send_data),
    .send_clear         (send_clear),
    .send_sweep_credit  (send_sweep_credit),
    .link_valid         (link_valid),
    .link_data          (link_data),
    .link_clear         (link_clear),
    .sweep_credit       (sweep_credit),
    .credit_return      (credit_return),
    .sweep_valid        (sweep_valid),
    .sweep_data         (sweep_data),
    .return_credit      (return_credit),
    .return_sweep_valid (return_sweep_valid),
    .return_sweep_data  (return_sweep_data)
  );

  // ------------------------------------------------------------------------
  // Root clock gates
  // ------------------------------------------------------------------------

  logic [SLICES-1:0] slice_send;
  logic [SLICES-1:0] slice_busy;
  logic [SLICES-1:0] slice_clock;

  for (genvar k = 0; k < SLICES; k++) begin : g_send
    assign slice_send[k] = send_valid[k] != '0;
  end

  pmap_clock_ctrl u_clock_ctrl (
    .core_clk      (core_clk),
    .core_reset_n  (core_reset_n),
    .scan_en       (scan_en),
    .slice_send    (slice_send),
    .sweep_credit  (send_sweep_credit),
    .link_clear    (send_clear),
    .slice_busy    (slice_busy),
    .slice_clock   (slice_clock),
    .clear_pending (clear_pending)
  );

  // ------------------------------------------------------------------------
  // Slices
  // ------------------------------------------------------------------------

  // Slice k's chains run in series from scan_in[k] to scan_out[k]. The
  // outputs of the top's own chains are tied low until layout stitches them.
  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    logic [SLICE_CHAINS-1:0] chain_in;
    logic [SLICE_CHAINS-1:0] chain_out;

    assign chain_in    = {chain_out[SLICE_CHAINS-2:0], scan_in[k]};
    assign scan_out[k] = chain_out[SLICE_CHAINS-1];

    pmap_slice u_slice (
      .core_clk         (slice_clock[k]),
      .core_rst_n       (core_reset_n),
      .link_valid       (link_valid[k]),
      .link_data        (link_data[k]),
      .link_clear       (link_clear),
      .credit_return    (credit_return[k]),
      .sweep_valid      (sweep_valid[k]),
      .sweep_data       (sweep_data[k]),
      .sweep_credit     (sweep_credit[k]),
      .cfg_thr1         (core_config.thr1),
      .cfg_thr2         (core_config.thr2),
      .cfg_thr3         (core_config.thr3),
      .cfg_doppler_mask (core_config.doppler_mask),
      .cfg_beam_mask    (core_config.beam_mask),
      .cfg_guard        (core_config.guard),
      .cfg_m            (core_config.m),
      .cfg_n            (core_config.n),
      .cfg_score_thr    (core_config.score_thr),
      .cfg_decay        (core_config.decay),
      .busy             (slice_busy[k]),
      .scan_en          (scan_en),
      .scan_mode        (scan_mode),
      .scan_in          (chain_in),
      .scan_out         (chain_out)
    );
  end

  assign scan_out[TOP_CHAINS-1:SLICES] = '0;

  // ------------------------------------------------------------------------
  // Collect, plot former and plot output
  // ------------------------------------------------------------------------

  logic        beat_valid;
  logic        beat_ready;
  logic        beat_token;
  logic        beat_last;
  logic [7:0]  beat_azimuth;
  logic [5:0]  beat_word;
  logic [3:0]  beat_cluster;
  logic [3:0]  beat_declared;
  logic [23:0] beat_score;

  pmap_collect u_collect (
    .core_clk      (core_clk),
    .core_reset_n  (core_reset_n),
    .map_clear     (map_clear),
    .sweep_valid   (return_sweep_valid),
    .sweep_data    (return_sweep_data),
    .sweep_credit  (send_sweep_credit),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_token    (beat_token),
    .beat_last     (beat_last),
    .beat_azimuth  (beat_azimuth),
    .beat_word     (beat_word),
    .beat_cluster  (beat_cluster),
    .beat_declared (beat_declared),
    .beat_score    (beat_score)
  );

  logic              plot_valid;
  logic [PLOT_W-1:0] plot_data;
  logic [4:0]        plot_space;

  pmap_plot_former u_plot_former (
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .map_clear      (map_clear),
    .extent_limit   (extent_limit),
    .confirmed_only (confirmed_only),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_token     (beat_token),
    .beat_last      (beat_last),
    .beat_azimuth   (beat_azimuth),
    .beat_word      (beat_word),
    .beat_cluster   (beat_cluster),
    .beat_declared  (beat_declared),
    .beat_score     (beat_score),
    .plot_valid     (plot_valid),
    .plot_data      (plot_data),
    .plot_space     (plot_space),
    .overflow_count (core_status.overflow_count)
  );

  pmap_plot_out u_plot_out (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .plot_valid   (plot_valid),
    .plot_data    (plot_data),
    .plot_space   (plot_space),
    .plot_tvalid  (plot_tvalid),
    .plot_tready  (plot_tready),
    .plot_tdata   (plot_tdata),
    .plot_tlast   (plot_tlast)
  );

endmodule
