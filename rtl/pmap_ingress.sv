// ==========================================================================
// pmap_ingress.sv  Detection port, credit check and steering
// ==========================================================================

module pmap_ingress
  import pmap_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              core_reset_n,

  // Detection port
  input  logic [DET_LANES-1:0]              det_valid,
  output logic [DET_LANES-1:0]              det_ready,
  input  logic [LINK_W-1:0]                 det_data,

  // Steered reports, first link stage
  output logic [SLICES-1:0][DET_LANES-1:0]  link_valid,
  output logic [LINK_W-1:0]                 link_data,
  output logic                              link_clear,
  input  logic [SLICES-1:0][DET_LANES-1:0]  credit_return,

  // Map clear
  input  logic                              config_valid,
  input  logic                              clear_request,
  input  logic                              clear_pending,
  output logic                              map_clear,
  output logic                              clear_busy
);

  localparam int CREDIT_W = $clog2(FIFO_DEPTH + 1);

  typedef struct packed {
    logic [DET_LANES-1:0] valid;
    logic [LINK_W-1:0]    data;
  } beat_t;

  typedef enum logic [1:0] {
    CLEAR_IDLE,
    CLEAR_DRAIN,
    CLEAR_SEND,
    CLEAR_WAIT
  } clear_state_t;

  clear_state_t clear_state;
  logic         ready;

  // ------------------------------------------------------------------------
  // Port register, two-entry skid buffer
  // ------------------------------------------------------------------------

  beat_t      skid [2];
  logic       write_pointer;
  logic       read_pointer;
  logic [1:0] skid_count;
  logic [1:0] skid_count_next;
  logic       push;
  logic       pop;
  beat_t      head;
  logic       head_valid;

  assign push       = ready && (det_valid != '0);
  assign head       = skid[read_pointer];
  assign head_valid = skid_count != 2'd0;

  always_ff @(posedge core_clk) begin
    if (push) begin
      skid[write_pointer].valid <= det_valid;
      skid[write_pointer].data  <= det_data;
    end
  end

  always_comb begin
    skid_count_next = skid_count;
    if (push && !pop) begin
      skid_count_next = skid_count + 2'd1;
    end else if (pop && !push) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      skid_count    <= 2'd0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ pop;
      skid_count    <= skid_count_next;
    end
  end

  // ------------------------------------------------------------------------
  // Ready
  // ------------------------------------------------------------------------

  logic ready_next;

  assign ready_next = skid_count_next != 2'd2
                   && clear_state == CLEAR_IDLE
                   && !clear_request
                   && !clear_pending
                   && config_valid;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ready_next;
    end
  end

  // Low from the moment the reset is asserted
  assign det_ready = {DET_LANES{ready && core_reset_n}};

  // ------------------------------------------------------------------------
  // Credit counters
  // ------------------------------------------------------------------------

  logic [SLICES-1:0][DET_LANES-1:0]               credit_available;
  logic [SLICES-1:0][DET_LANES-1:0]               credit_take;
  logic [SLICES-1:0][DET_LANES-1:0][CREDIT_W-1:0] credit_count;

  for (genvar s = 0; s < SLICES; s++) begin : g_credit_slice
    for (genvar l = 0; l < DET_LANES; l++) begin : g_credit_lane
      assign credit_available[s][l] = credit_count[s][l] != '0;

      always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
          credit_count[s][l] <= CREDIT_W'(FIFO_DEPTH);
        end else if (credit_take[s][l] && !credit_return[s][l]) begin
          credit_count[s][l] <= credit_count[s][l] - 1'b1;
        end else if (credit_return[s][l] && !credit_take[s][l]) begin
          credit_count[s][l] <= credit_count[s][l] + 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Decode and steering
  // ------------------------------------------------------------------------

  logic                             marker_sent;
  logic                             marker_pending;
  logic                             marker_credits;
  logic [DET_LANES-1:0]             detection;
  logic [DET_LANES-1:0]             lane_credit;
  logic [DET_LANES-1:0][2:0]        destination;
  logic                             detection_credits;
  logic                             send_marker;
  logic                             send_detections;

  assign marker_pending = head_valid && head.valid[0] && head.data[KIND_BIT] && !marker_sent;
  assign marker_credits = &credit_available;

  // Markers on lanes 1 to 3 are dropped here
  for (genvar l = 0; l < DET_LANES; l++) begin : g_lane
    localparam int BASE = l * REPORT_W;

    assign detection[l]   = head_valid && head.valid[l] && !head.data[BASE + KIND_BIT];
    assign destination[l] = head.data[BASE + DET_RANGE_LSB + 5 +: 3];
    assign lane_credit[l] = !detection[l] || credit_available[destination[l]][l];
  end

  assign detection_credits = &lane_credit;
  assign send_marker       = marker_pending && marker_credits;
  assign send_detections   = head_valid && !marker_pending && detection_credits;

  // A marker beat goes alone, and its detections follow in the next cycle
  assign pop = send_detections || (send_marker && detection[DET_LANES-1:1] == '0);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      marker_sent <= 1'b0;
    end else if (pop) begin
      marker_sent <= 1'b0;
    end else if (send_marker) begin
      marker_sent <= 1'b1;
    end
  end

  // A marker takes a credit on all four lanes of every slice, because the
  // slice writes it into all four of its FIFOs.
  always_comb begin
    credit_take = {SLICES * DET_LANES{send_marker}};
    for (int l = 0; l < DET_LANES; l++) begin
      if (send_detections && detection[l]) begin
        credit_take[destination[l]][l] = 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // First link stage
  // ------------------------------------------------------------------------

  logic [SLICES-1:0][DET_LANES-1:0] link_valid_next;

  always_comb begin
    link_valid_next = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (send_marker) begin
        link_valid_next[s][0] = 1'b1;
      end
    end
    for (int l = 0; l < DET_LANES; l++) begin
      if (send_detections && detection[l]) begin
        link_valid_next[destination[l]][l] = 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      link_valid <= '0;
      link_clear <= 1'b0;
    end else begin
      link_valid <= link_valid_next;
      link_clear <= clear_state == CLEAR_SEND;
    end
  end

  always_ff @(posedge core_clk) begin
    if (head_valid) begin
      link_data <= head.data;
    end
  end

  // ------------------------------------------------------------------------
  // Map clear sequence
  // ------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      clear_state <= CLEAR_IDLE;
    end else begin
      case (clear_state)
        CLEAR_IDLE: begin
          if (clear_request) begin
            clear_state <= CLEAR_DRAIN;
          end
        end
        CLEAR_DRAIN: begin
          if (!head_valid && !push) begin
            clear_state <= CLEAR_SEND;
          end
        end
        CLEAR_SEND: begin
          clear_state <= CLEAR_WAIT;
        end
        CLEAR_WAIT: begin
          if (!clear_pending) begin
            clear_state <= CLEAR_IDLE;
          end
        end
        default: begin
          clear_state <= CLEAR_IDLE;
        end
      endcase
    end
  end

  assign map_clear  = clear_state == CLEAR_WAIT;
  assign clear_busy = clear_state != CLEAR_IDLE || clear_pending;

endmodule
