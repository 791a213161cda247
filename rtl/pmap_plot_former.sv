// ==========================================================================
// pmap_plot_former.sv  Joins declared cells into plots
// ==========================================================================

module pmap_plot_former
  import pmap_pkg::*;
(
  input  logic              core_clk,
  input  logic              core_reset_n,
  input  logic              map_clear,
  input  logic [6:0]        extent_limit,

  // Beats in range order from collect
  input  logic              beat_valid,
  output logic              beat_ready,
  input  logic              beat_token,
  input  logic              beat_last,
  input  logic [7:0]        beat_azimuth,
  input  logic [5:0]        beat_word,
  input  logic [3:0]        beat_declared,
  input  logic [23:0]       beat_score,

  // Closed plots to the plot FIFO
  output logic              plot_valid,
  output logic [PLOT_W-1:0] plot_data,
  input  logic [4:0]        plot_space,

  output logic [15:0]       overflow_count
);

  localparam int SLOT_W = $clog2(PLOT_SLOTS);
  localparam int CELLS  = 256;

  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_OPEN,
    SLOT_RETIRING,
    SLOT_CLOSED
  } slot_state_t;

  typedef enum logic [1:0] {
    FORM_CELLS,
    FORM_DRAIN,
    FORM_SETTLE,
    FORM_SCAN
  } form_state_t;

  // A label is a slot number when taken is set, and otherwise NONE (slot 0)
  // or LOST (slot 1).
  typedef struct packed {
    logic              taken;
    logic [SLOT_W-1:0] slot;
  } label_t;

  localparam label_t LABEL_NONE = '{taken: 1'b0, slot: SLOT_W'(0)};
  localparam label_t LABEL_LOST = '{taken: 1'b0, slot: SLOT_W'(1)};

  typedef struct packed {
    logic [PLT_COUNT_W-1:0] count;
    logic [PLT_SSUM_W-1:0]  score_sum;
    logic [PLT_RSUM_W-1:0]  range_sum;
    logic [PLT_ASUM_W-1:0]  azimuth_sum;
    logic [PLT_SSUM_W-1:0]  low_sum;
    logic [7:0]             range_first;
    logic [7:0]             range_last;
  } sums_t;

  form_state_t form_state;

  // ------------------------------------------------------------------------
  // Input beat and cell select
  // ------------------------------------------------------------------------

  logic        held;
  logic        held_token;
  logic        held_last;
  logic [7:0]  column;
  logic [7:2]  held_range;
  logic [3:0]  held_declared;
  logic [23:0] held_score;
  logic [1:0]  cell_index;
  logic        cell_step;
  logic        beat_done;
  logic        cell_declared;
  logic [5:0]  cell_score;
  logic [7:0]  cell_range;

  assign cell_step       = form_state == FORM_CELLS && held && !held_token;
  assign beat_done     = cell_step && cell_index == 2'd3;
  assign beat_ready    = form_state == FORM_CELLS && (!held || (beat_done && !held_last));
  assign cell_declared = held_declared[cell_index];
  assign cell_score    = held_score[6*cell_index +: 6];
  assign cell_range    = {held_range[7:2], cell_index};

  always_ff @(posedge core_clk) begin
    if (!core_reset_n || map_clear) begin
      held <= 1'b0;
    end else if (beat_valid && beat_ready) begin
      held <= 1'b1;
    end else if (beat_done || (form_state == FORM_CELLS && held && held_token)) begin
      held <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      cell_index <= 2'd0;
    end else if (beat_valid && beat_ready) begin
      cell_index <= 2'd0;
    end else if (cell_step) begin
      cell_index <= cell_index + 2'd1;
    end
  end

  // Products of the four cells, formed as the beat is taken so that the
  // multipliers stay off the cell select
  logic [3:0][13:0] held_range_product;
  logic [3:0][13:0] held_azimuth_product;

  always_ff @(posedge core_clk) begin
    if (beat_valid && beat_ready) begin
      for (int j = 0; j < 4; j++) begin
        held_range_product[j]   <= beat_score[6*j +: 6] * {beat_word, 2'(j)};
        held_azimuth_product[j] <= beat_score[6*j +: 6] * beat_azimuth;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (beat_valid && beat_ready) begin
      held_token    <= beat_token;
      held_last     <= beat_last;
      column        <= beat_azimuth;
      held_range    <= beat_word;
      held_declared <= beat_declared;
      held_score    <= beat_score;
    end
  end

  // ------------------------------------------------------------------------
  // Labels of the previous column
  // ------------------------------------------------------------------------

  // A shift register in range order: the head is prev[r] of the cell being
  // processed, and cur[r] enters at the tail, so after a column it holds
  // the new prev.
  label_t labels [CELLS];
  label_t current_label;
  logic   prev_valid;

  always_ff @(posedge core_clk) begin
    if (cell_step) begin
      for (int i = 0; i < CELLS - 1; i++) begin
        labels[i] <= labels[i+1];
      end
      labels[CELLS-1] <= current_label;
    end
  end

  // ------------------------------------------------------------------------
  // Slot table
  // ------------------------------------------------------------------------

  slot_state_t [PLOT_SLOTS-1:0]             slot_state;
  logic        [PLOT_SLOTS-1:0]             slot_fresh;
  logic        [PLOT_SLOTS-1:0]             slot_got_cell;
  logic        [PLOT_SLOTS-1:0]             slot_truncated;
  logic        [PLOT_SLOTS-1:0][SLOT_W-1:0] slot_redirect;
  logic        [PLOT_SLOTS-1:0][7:0]        slot_first;
  logic        [PLOT_SLOTS-1:0][7:0]        slot_last;

  // ------------------------------------------------------------------------
  // Cell step
  // ------------------------------------------------------------------------

  logic              run_active;
  logic              run_new;
  logic              run_lost;
  logic [SLOT_W-1:0] run_slot;

  label_t            prev_label;
  logic              prev_taken;
  logic              prev_lost;
  logic [SLOT_W-1:0] prev_slot;
  logic              prev_open;
  logic [PLOT_SLOTS-1:0] free_mask;
  logic              free_any;
  logic [SLOT_W-1:0] free_slot;
  logic              run_start;
  logic              join_prev;
  logic              allocate;
  logic              lose;
  logic              cell_lost;
  logic              merge;
  logic [SLOT_W-1:0] merge_from;
  logic [SLOT_W-1:0] target;
  logic              add_cell;
  logic              truncate_prev;

  assign prev_label = labels[0];
  assign prev_taken = prev_valid && prev_label.taken;
  assign prev_lost  = prev_valid && prev_label == LABEL_LOST;
  assign prev_slot  = slot_redirect[prev_label.slot];
  assign prev_open  = prev_taken && slot_state[prev_slot] == SLOT_OPEN;

  always_comb begin
    free_any  = 1'b0;
    free_slot = '0;
    for (int i = PLOT_SLOTS - 1; i >= 0; i--) begin
      free_mask[i] = slot_state[i] == SLOT_FREE;
      if (free_mask[i]) begin
        free_any  = 1'b1;
        free_slot = SLOT_W'(i);
      end
    end
  end

  // A run whose first cell meets an open plot joins it without taking a
  // slot, so that a continuing plot does not hold a retiring slot for two
  // columns in every column it spans.
  assign run_start = cell_step && cell_declared && !run_active;
  assign join_prev = run_start && prev_open;
  assign allocate  = run_start && !prev_open && free_any;
  assign lose      = run_start && !prev_open && !free_any;
  assign cell_lost = run_start ? lose : run_lost;

  always_comb begin
    merge      = 1'b0;
    merge_from = run_slot;
    target     = run_slot;
    if (join_prev) begin
      target = prev_slot;
    end else if (allocate) begin
      target = free_slot;
    end else if (cell_step && cell_declared && !run_lost && prev_open && prev_slot != run_slot) begin
      merge = 1'b1;
      if (run_new) begin
        merge_from = run_slot;
        target     = prev_slot;
      end else begin
        merge_from = prev_slot;
        target     = run_slot;
      end
    end
  end

  assign add_cell      = cell_step && cell_declared && !cell_lost;
  assign truncate_prev = cell_step && cell_declared && cell_lost && prev_open;

  always_comb begin
    current_label = LABEL_NONE;
    if (cell_declared && cell_lost) begin
      current_label = LABEL_LOST;
    end else if (cell_declared) begin
      current_label = '{taken: 1'b1, slot: target};
    end
  end

  // Run state
  always_ff @(posedge core_clk) begin
    if (!core_reset_n || map_clear || form_state != FORM_CELLS) begin
      run_active <= 1'b0;
      run_new    <= 1'b0;
      run_lost   <= 1'b0;
      run_slot   <= '0;
    end else if (cell_step) begin
      run_active <= cell_declared;
      if (run_start) begin
        run_new  <= allocate;
        run_lost <= lose;
      end else if (merge) begin
        run_new  <= 1'b0;
      end
      run_slot <= target;
    end
  end

  // Overflow count, saturating
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      overflow_count <= 16'd0;
    end else if (lose && overflow_count != 16'hFFFF) begin
      overflow_count <= overflow_count + 16'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Column end scan
  // ------------------------------------------------------------------------

  logic              token_column;
  logic [SLOT_W-1:0] scan_slot;
  logic              scan_open;
  logic              scan_extent;
  logic              scan_close;
  logic              scan_step;
  logic              close_valid;
  logic              room;
  logic [7:0]        scan_span;

  assign scan_span   = slot_last[scan_slot] - slot_first[scan_slot];
  assign scan_open   = slot_state[scan_slot] == SLOT_OPEN;
  assign scan_extent = !token_column && slot_got_cell[scan_slot] && scan_span >= {1'b0, extent_limit - 7'd1};
  assign scan_close  = scan_open && (token_column || !slot_got_cell[scan_slot] || scan_extent);
  assign room        = plot_space > {4'd0, close_valid};
  assign scan_step   = form_state == FORM_SCAN && (!scan_close || room);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n || map_clear) begin
      form_state   <= FORM_CELLS;
      token_column <= 1'b0;
      scan_slot    <= '0;
      prev_valid   <= 1'b0;
    end else begin
      case (form_state)
        FORM_CELLS: begin
          if (held && held_token) begin
            form_state   <= FORM_DRAIN;
            token_column <= 1'b1;
          end else if (beat_done && held_last) begin
            form_state   <= FORM_DRAIN;
            token_column <= 1'b0;
          end
        end
        // The last cell's sums take two more cycles to reach the table
        FORM_DRAIN: begin
          form_state <= FORM_SETTLE;
        end
        FORM_SETTLE: begin
          form_state <= FORM_SCAN;
          scan_slot  <= '0;
        end
        FORM_SCAN: begin
          if (scan_step) begin
            scan_slot <= scan_slot + 1'b1;
            if (scan_slot == SLOT_W'(PLOT_SLOTS - 1)) begin
              form_state <= FORM_CELLS;
              prev_valid <= !token_column;
            end
          end
        end
        default: begin
          form_state <= FORM_CELLS;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Slot table update
  // ------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_reset_n || map_clear) begin
      for (int i = 0; i < PLOT_SLOTS; i++) begin
        slot_state[i]     <= SLOT_FREE;
        slot_fresh[i]     <= 1'b0;
        slot_got_cell[i]  <= 1'b0;
        slot_truncated[i] <= 1'b0;
        slot_redirect[i]  <= SLOT_W'(i);
      end
    end else if (form_state == FORM_SCAN) begin
      if (scan_step) begin
        slot_got_cell[scan_slot] <= 1'b0;
        case (slot_state[scan_slot])
          SLOT_OPEN: begin
            if (token_column || !slot_got_cell[scan_slot]) begin
              slot_state[scan_slot] <= SLOT_FREE;
            end else if (scan_extent) begin
              slot_state[scan_slot] <= SLOT_CLOSED;
              slot_fresh[scan_slot] <= 1'b0;
            end
          end
          SLOT_RETIRING, SLOT_CLOSED: begin
            if (token_column || !slot_fresh[scan_slot]) begin
              slot_state[scan_slot] <= SLOT_FREE;
            end
            slot_fresh[scan_slot] <= 1'b0;
          end
          default: begin
          end
        endcase
      end
    end else begin
      // New slot
      if (allocate) begin
        slot_state[target]     <= SLOT_OPEN;
        slot_fresh[target]     <= 1'b0;
        slot_truncated[target] <= prev_lost;
        slot_redirect[target]  <= target;
      end

      // Merge, keeping every redirect to one level
      if (merge) begin
        slot_state[merge_from] <= SLOT_RETIRING;
        slot_fresh[merge_from] <= 1'b1;
        for (int i = 0; i < PLOT_SLOTS; i++) begin
          if (slot_redirect[i] == merge_from) begin
            slot_redirect[i] <= target;
          end
        end
      end

      // Cell added
      if (add_cell) begin
        slot_got_cell[target] <= 1'b1;
        if (!allocate) begin
          slot_truncated[target] <= slot_truncated[target] || prev_lost || (merge && slot_truncated[merge_from]);
        end
      end

      // Run lost across an open plot
      if (truncate_prev) begin
        slot_truncated[prev_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (add_cell) begin
      slot_last[target] <= column;
    end
  end

  // ------------------------------------------------------------------------
  // Sum table operation, one cycle behind the cell step
  // ------------------------------------------------------------------------

  logic              op_valid;
  logic              op_init;
  logic              op_merge;
  logic [SLOT_W-1:0] op_target;
  logic [SLOT_W-1:0] op_from;
  logic [5:0]        op_score;
  logic [7:0]        op_range;
  logic [13:0]       op_range_product;
  logic [13:0]       op_azimuth_product;
  logic              op_low;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n || map_clear) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= add_cell;
    end
  end

  always_ff @(posedge core_clk) begin
    if (add_cell) begin
      op_init            <= allocate;
      op_merge           <= merge;
      op_target          <= target;
      op_from            <= merge_from;
      op_score           <= cell_score;
      op_range           <= cell_range;
      op_range_product   <= held_range_product[cell_index];
      op_azimuth_product <= held_azimuth_product[cell_index];
      op_low             <= !column[7];
    end
  end

  // ------------------------------------------------------------------------
  // Table read, two cycles behind the cell step
  // ------------------------------------------------------------------------

  // Azimuth sums are kept without unwrapping, with the score of the cells in
  // columns 0 to 127 beside them. A plot spans at most 127 columns, so when
  // it wraps past 255 exactly those cells need 256 more each.
  sums_t [PLOT_SLOTS-1:0] sums;

  // The slot written by the add stage in this cycle is read here before the
  // write lands, so the add stage takes that slot from its own result.
  logic              add_valid;
  logic [SLOT_W-1:0] add_target;
  logic              add_init;
  logic              add_merge;
  logic              add_forward_base;
  logic              add_forward_from;
  sums_t             add_base;
  sums_t             add_from;
  logic [7:0]        add_base_first;
  logic [7:0]        add_from_first;
  logic [5:0]        add_score;
  logic [7:0]        add_range;
  logic [13:0]       add_range_product;
  logic [13:0]       add_azimuth_product;
  logic              add_low;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n || map_clear) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= op_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (op_valid) begin
      add_target          <= op_target;
      add_init            <= op_init;
      add_merge           <= op_merge;
      add_forward_base    <= add_valid && add_target == op_target && !op_init;
      add_forward_from    <= add_valid && add_target == op_from && op_merge;
      add_base            <= sums[op_target];
      add_from            <= sums[op_from];
      add_base_first      <= slot_first[op_target];
      add_from_first      <= slot_first[op_from];
      add_score           <= op_score;
      add_range           <= op_range;
      add_range_product   <= op_range_product;
      add_azimuth_product <= op_azimuth_product;
      add_low             <= op_low;
      if (op_init) begin
        add_base             <= '0;
        add_base.range_first <= 8'hFF;
      end
      if (!op_merge) begin
        add_from             <= '0;
        add_from.range_first <= 8'hFF;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Add and table write, three cycles behind the cell step
  // ------------------------------------------------------------------------

  sums_t      last_sums;
  logic [7:0] last_first;
  sums_t      sums_base;
  sums_t      sums_from;
  sums_t      sums_next;
  logic [7:0] base_first;
  logic [7:0] from_first;
  logic [7:0] first_next;
  logic       first_write;

  assign sums_base  = add_forward_base ? last_sums : add_base;
  assign sums_from  = add_forward_from ? last_sums : add_from;
  assign base_first = add_forward_base ? last_first : add_base_first;
  assign from_first = add_forward_from ? last_first : add_from_first;

  always_comb begin
    sums_next.count       = sums_base.count + sums_from.count + 1'b1;
    sums_next.score_sum   = sums_base.score_sum + sums_from.score_sum + PLT_SSUM_W'(add_score);
    sums_next.range_sum   = sums_base.range_sum + sums_from.range_sum + PLT_RSUM_W'(add_range_product);
    sums_next.azimuth_sum = sums_base.azimuth_sum + sums_from.azimuth_sum + PLT_ASUM_W'(add_azimuth_product);
    sums_next.low_sum     = sums_base.low_sum + sums_from.low_sum + (add_low ? PLT_SSUM_W'(add_score) : '0);
    sums_next.range_first = sums_base.range_first;
    sums_next.range_last  = sums_base.range_last;
    if (sums_from.range_first < sums_next.range_first) begin
      sums_next.range_first = sums_from.range_first;
    end
    if (add_range < sums_next.range_first) begin
      sums_next.range_first = add_range;
    end
    if (sums_from.range_last > sums_next.range_last) begin
      sums_next.range_last = sums_from.range_last;
    end
    if (add_range > sums_next.range_last) begin
      sums_next.range_last = add_range;
    end
  end

  // First column of a merge, the older of the two
  always_comb begin
    first_write = 1'b0;
    first_next  = base_first;
    if (add_init) begin
      first_write = 1'b1;
      first_next  = column;
    end else if (add_merge && 8'(column - from_first) > 8'(column - base_first)) begin
      first_write = 1'b1;
      first_next  = from_first;
    end
  end

  always_ff @(posedge core_clk) begin
    if (add_valid) begin
      sums[add_target] <= sums_next;
      last_sums        <= sums_next;
      last_first       <= first_next;
      if (first_write) begin
        slot_first[add_target] <= first_next;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Closed plot
  // ------------------------------------------------------------------------

  logic                  close_truncated;
  logic                  close_extent;
  logic [7:0]            close_first;
  logic [7:0]            close_last;
  sums_t                 close_sums;
  logic [PLT_ASUM_W-1:0] close_azimuth_sum;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      close_valid <= 1'b0;
    end else begin
      close_valid <= scan_step && scan_close;
    end
  end

  always_ff @(posedge core_clk) begin
    if (scan_step && scan_close) begin
      close_truncated <= slot_truncated[scan_slot];
      close_extent    <= scan_extent;
      close_first     <= slot_first[scan_slot];
      close_last      <= slot_last[scan_slot];
      close_sums      <= sums[scan_slot];
    end
  end

  always_comb begin
    close_azimuth_sum = close_sums.azimuth_sum;
    if (close_first > close_last) begin
      close_azimuth_sum = close_sums.azimuth_sum + PLT_ASUM_W'({close_sums.low_sum, 8'd0});
    end
  end

  assign plot_valid = close_valid;

  always_comb begin
    plot_data = '0;
    plot_data[PLT_TRUNC_BIT]                    = close_truncated;
    plot_data[PLT_EXTENT_BIT]                   = close_extent;
    plot_data[PLT_AZF_LSB +: 8]                 = close_first;
    plot_data[PLT_AZL_LSB +: 8]                 = close_last;
    plot_data[PLT_RGF_LSB +: 8]                 = close_sums.range_first;
    plot_data[PLT_RGL_LSB +: 8]                 = close_sums.range_last;
    plot_data[PLT_COUNT_LSB +: PLT_COUNT_W]     = close_sums.count;
    plot_data[PLT_SSUM_LSB +: PLT_SSUM_W]       = close_sums.score_sum;
    plot_data[PLT_RSUM_LSB +: PLT_RSUM_W]       = close_sums.range_sum;
    plot_data[PLT_ASUM_LSB +: PLT_ASUM_W]       = close_azimuth_sum;
  end

endmodule
