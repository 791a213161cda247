// ==========================================================================
// pmap_slice_link.sv  Slice link port, input FIFOs and credit return
// ==========================================================================

module pmap_slice_link
  import pmap_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              check_enable,

  input  logic [DET_LANES-1:0]              link_valid,
  input  logic [LINK_W-1:0]                 link_data,
  input  logic                              link_clear,
  output logic [DET_LANES-1:0]              credit_return,

  input  logic [15:0]                       thr1,
  input  logic [15:0]                       thr2,
  input  logic [15:0]                       thr3,
  input  logic [31:0]                       doppler_mask,
  input  logic [15:0]                       beam_mask,

  output logic [DET_LANES-1:0]              head_valid,
  output link_entry_t [DET_LANES-1:0]       head_entry,
  input  logic [DET_LANES-1:0]              head_pop,
  input  logic                              marker_pop,

  output logic                              clear_request,
  output logic                              empty,
  output logic                              credit_busy
);

  localparam int COUNT_W = $clog2(FIFO_DEPTH) + 1;
  localparam int POINTER_W = $clog2(FIFO_DEPTH);
  localparam int PENDING_W = $clog2(FIFO_DEPTH) + 2;

  // ------------------------------------------------------------------------
  // Port registers
  // ------------------------------------------------------------------------

  logic [DET_LANES-1:0] port_valid;
  logic [LINK_W-1:0]    port_data;
  logic                 port_clear;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= '0;
      port_clear <= 1'b0;
    end else begin
      port_valid <= link_valid;
      port_clear <= link_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (|link_valid) begin
      port_data <= link_data;
    end
  end

  assign clear_request = port_clear;

  // ------------------------------------------------------------------------
  // Decode and qualification
  // ------------------------------------------------------------------------

  logic [DET_LANES-1:0] detection_write;
  logic [DET_LANES-1:0] dropped;
  link_entry_t [DET_LANES-1:0] detection_entry;
  link_entry_t          marker_entry;
  logic                 marker_write;
  logic                 marker_dropped;

  // Range bits 7:5 select the slice and have been used by the ingress.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [REPORT_W-1:0]  report [DET_LANES];
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    for (int i = 0; i < DET_LANES; i++) begin
      logic [4:0]  range_bin;
      logic [4:0]  doppler;
      logic [3:0]  beam;
      logic [15:0] amplitude;
      logic        reserved_clear;
      logic        qualified;
      logic [1:0]  weight;

      report[i] = port_data[i*REPORT_W +: REPORT_W];
      range_bin = report[i][DET_RANGE_LSB +: 5];
      doppler = report[i][DET_DOP_LSB +: 5];
      beam = report[i][DET_BEAM_LSB +: 4];
      amplitude = report[i][DET_AMP_LSB +: 16];
      reserved_clear = (report[i][DET_RSVD_MSB:0] == '0);

      qualified = doppler_mask[doppler] & beam_mask[beam] & (amplitude >= thr1) & reserved_clear;
      weight = 2'd1 + {1'b0, amplitude >= thr2} + {1'b0, amplitude >= thr3};

      detection_entry[i] = '0;
      detection_entry[i].azimuth = report[i][DET_AZ_LSB +: 8];
      detection_entry[i].word = range_bin[4:2];
      detection_entry[i].weight[range_bin[1:0]] = weight;

      detection_write[i] = port_valid[i] & ~report[i][KIND_BIT] & qualified;
    end

    marker_entry = '0;
    marker_entry.marker = 1'b1;
    marker_entry.blank = report[0][MRK_BLANK_BIT];
    marker_entry.azimuth = report[0][MRK_AZ_LSB +: 8];

    marker_write = port_valid[0] & report[0][KIND_BIT] & (report[0][MRK_RSVD_MSB:0] == '0);
    marker_dropped = port_valid[0] & report[0][KIND_BIT] & ~marker_write;

    // A dropped marker returns the credit that its broadcast took on every lane.
    dropped[0] = port_valid[0] & ~detection_write[0] & ~marker_write;
    for (int i = 1; i < DET_LANES; i++) begin
      dropped[i] = (port_valid[i] & ~detection_write[i]) | marker_dropped;
    end
  end

  // ------------------------------------------------------------------------
  // Input FIFOs with registered heads
  // ------------------------------------------------------------------------

  logic [DET_LANES-1:0] fifo_empty;
  logic [DET_LANES-1:0] freed;

  for (genvar lane = 0; lane < DET_LANES; lane++) begin : g_fifo
    link_entry_t          memory [FIFO_DEPTH];
    logic [POINTER_W-1:0] read_pointer;
    logic [POINTER_W-1:0] write_pointer;
    logic [COUNT_W-1:0]   count;
    logic                 write;
    logic                 pop;
    link_entry_t          write_entry;
    link_entry_t          next_entry;
    link_entry_t          head;
    logic                 head_present;

    assign write = marker_write | detection_write[lane];
    assign write_entry = marker_write ? marker_entry : detection_entry[lane];
    assign pop = head_pop[lane] | marker_pop;
    assign next_entry = memory[read_pointer + POINTER_W'(1)];

    always_ff @(posedge clk) begin
      if (write) begin
        memory[write_pointer] <= write_entry;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        read_pointer <= '0;
        write_pointer <= '0;
        count <= '0;
        head_present <= 1'b0;
      end else begin
        read_pointer <= read_pointer + POINTER_W'(pop);
        write_pointer <= write_pointer + POINTER_W'(write);
        count <= count + COUNT_W'(write) - COUNT_W'(pop);
        head_present <= (count + COUNT_W'(write) - COUNT_W'(pop)) != '0;
      end
    end

    // Head register
    always_ff @(posedge clk) begin
      if (pop) begin
        head <= (count == COUNT_W'(1)) ? write_entry : next_entry;
      end else if (count == '0) begin
        head <= write_entry;
      end
    end

    assign head_valid[lane] = head_present;
    assign head_entry[lane] = head;
    assign fifo_empty[lane] = ~head_present;
    assign freed[lane] = pop;

    // Credits bound the fill
    always_ff @(posedge clk) begin
      if (check_enable) begin
        assert (!(write && !pop && count == COUNT_W'(FIFO_DEPTH)));
        assert (!(pop && count == '0));
      end
    end
  end

  // ------------------------------------------------------------------------
  // Credit return
  // ------------------------------------------------------------------------

  logic [PENDING_W-1:0] pending [DET_LANES];
  logic [DET_LANES-1:0] credit_pending;

  for (genvar lane = 0; lane < DET_LANES; lane++) begin : g_credit
    logic [PENDING_W-1:0] total;

    assign total = pending[lane] + PENDING_W'(dropped[lane]) + PENDING_W'(freed[lane]);

    always_ff @(posedge clk) begin
      if (reset) begin
        pending[lane] <= '0;
        credit_return[lane] <= 1'b0;
      end else begin
        pending[lane] <= total - PENDING_W'(total != '0);
        credit_return[lane] <= (total != '0);
      end
    end

    assign credit_pending[lane] = (pending[lane] != '0);
  end

  assign empty = ~|port_valid & &fifo_empty;
  assign credit_busy = |credit_pending | |credit_return | |dropped | |freed;

  // A marker cycle carries no detection on another lane
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(marker_write && |port_valid[DET_LANES-1:1]));
    end
  end

endmodule
