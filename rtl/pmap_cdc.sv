// ==========================================================================
// pmap_cdc.sv  Configuration and status handshakes between clocks
// ==========================================================================

module pmap_cdc
  import pmap_pkg::*;
(
  // Fabric side
  input  logic         fabric_clk,
  input  logic         fabric_reset_n,
  input  core_cfg_t    fabric_config,
  output logic         config_start,
  output logic         config_done,
  output core_status_t fabric_status,
  output logic         status_load,

  // Core side
  input  logic         core_clk,
  input  logic         core_reset_n,
  output slice_cfg_t   core_slice_config,
  output logic [6:0]   core_extent_limit,
  output logic         core_confirmed_only,
  output logic         core_config_valid,
  output logic         core_clear_request,
  input  core_status_t core_status
);

  // ------------------------------------------------------------------------
  // Configuration, fabric to core
  // ------------------------------------------------------------------------

  logic      config_request;
  logic      config_request_sync;
  logic      config_ack;
  logic      config_ack_sync;
  core_cfg_t config_held;

  pmap_sync u_config_request_sync (
    .clock    (core_clk),
    .async_in (config_request),
    .sync_out (config_request_sync)
  );

  pmap_sync u_config_ack_sync (
    .clock    (fabric_clk),
    .async_in (config_ack),
    .sync_out (config_ack_sync)
  );

  // No word is loaded until CONFIG_HOLDOFF fabric cycles after a reset. A
  // request that the reset dropped can still be taken by the core, and its
  // acknowledge can reach the sender up to 3.7 fabric cycles after the
  // reset's first edge, so an earlier start could reload the word under
  // that take or close the new handshake on the old acknowledge.
  localparam int CONFIG_HOLDOFF = 4;

  logic [2:0] config_holdoff;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      config_holdoff <= 3'(CONFIG_HOLDOFF);
    end else if (config_holdoff != 3'd0) begin
      config_holdoff <= config_holdoff - 3'd1;
    end
  end

  // Sender, restarted as soon as the previous handshake has closed
  assign config_start = !config_request && !config_ack_sync && config_holdoff == 3'd0;
  assign config_done  = config_request && config_ack_sync;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      config_request <= 1'b0;
    end else if (config_start) begin
      config_request <= 1'b1;
    end else if (config_done) begin
      config_request <= 1'b0;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (config_start) begin
      config_held <= fabric_config;
    end
  end

  // Receiver
  logic config_take;

  assign config_take = config_request_sync && !config_ack;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      config_ack <= 1'b0;
    end else if (config_take) begin
      config_ack <= 1'b1;
    end else if (!config_request_sync) begin
      config_ack <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_slice_config   <= CORE_CFG_RESET.slice;
      core_extent_limit   <= CORE_CFG_RESET.extent_limit;
      core_confirmed_only <= CORE_CFG_RESET.confirmed_only;
      core_config_valid   <= 1'b0;
    end else if (config_take) begin
      core_slice_config   <= config_held.slice;
      core_extent_limit   <= config_held.extent_limit;
      core_confirmed_only <= config_held.confirmed_only;
      core_config_valid   <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_clear_request <= 1'b0;
    end else begin
      core_clear_request <= config_take && config_held.clear;
    end
  end

  // ------------------------------------------------------------------------
  // Status, core to fabric
  // ------------------------------------------------------------------------

  logic         status_request;
  logic         status_request_sync;
  logic         status_ack;
  logic         status_ack_sync;
  logic         status_start;
  logic         status_take;
  core_status_t status_held;

  pmap_sync u_status_request_sync (
    .clock    (fabric_clk),
    .async_in (status_request),
    .sync_out (status_request_sync)
  );

  pmap_sync u_status_ack_sync (
    .clock    (core_clk),
    .async_in (status_ack),
    .sync_out (status_ack_sync)
  );

  // No word is loaded until STATUS_HOLDOFF core cycles after a reset, for
  // the same reason as the configuration's. The acknowledge of a dropped
  // request can reach the sender up to 9.0 core cycles after the reset's
  // first edge.
  localparam int STATUS_HOLDOFF = 10;

  logic [3:0] status_holdoff;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      status_holdoff <= 4'(STATUS_HOLDOFF);
    end else if (status_holdoff != 4'd0) begin
      status_holdoff <= status_holdoff - 4'd1;
    end
  end

  // Sender
  assign status_start = !status_request && !status_ack_sync && status_holdoff == 4'd0;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      status_request <= 1'b0;
    end else if (status_start) begin
      status_request <= 1'b1;
    end else if (status_ack_sync) begin
      status_request <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (status_start) begin
      status_held <= core_status;
    end
  end

  // Receiver
  assign status_take = status_request_sync && !status_ack;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      status_ack <= 1'b0;
    end else if (status_take) begin
      status_ack <= 1'b1;
    end else if (!status_request_sync) begin
      status_ack <= 1'b0;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (status_take) begin
      fabric_status <= status_held;
    end
  end

  // Load pulse follows the data by one cycle
  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      status_load <= 1'b0;
    end else begin
      status_load <= status_take;
    end
  end

endmodule
