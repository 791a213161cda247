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
  input  logic              confirmed_only,

  // Beats in range order from collect
  input  logic              beat_valid,
  output logic              beat_ready,
  input  logic              beat_token,
  input  logic              beat_last,
  input  logic [7:0]        beat_azimuth,
  input  logic [5:0]        beat_word,
  input  logic [3:0]        beat_cluster,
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

  typedef enum logic [2:0] {
    FORM_CELLS,
    FORM_DRAIN,
    FORM_SETTLE,
    FORM_LOAD,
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
    logic                   confirmed;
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
  logic [3:0]  held_cluster;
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
  assign cell_declared = held_declared[0];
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
      held_score    <= beat_score;
    end
  end

  // Declared bits shift down a cell at a time, so that the cell step reads
  // its bit from a flop
  always_ff @(posedge core_clk) begin
    if (beat_valid && beat_ready) begin
      held_declared <= beat_declared;
    end else if (cell_step) begin
      held_declared <= held_declared >> 1;
    end
  end

  // Cluster flags, shifted a cell at a time
  always_ff @(posedge core_clk) begin
    if (beat_valid && beat_ready) begin
      held_cluster <= beat_cluster;
    end else if (cell_step) begin
      held_cluster <= held_cluster >> 1;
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

  // Set where the slot's redirect names an open slot, so that a label needs
  // one table read in the cell step instead of two in series
  logic        [PLOT_SLOTS-1:0]             slot_resolves_open;
  logic        [PLOT_SLOTS-1:0]             redirect_hit;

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
  logic              prev_resolves_open;
  logic              prev_open;
  logic              free_any;
  logic [SLOT_W-1:0] free_slot;
  logic              run_start;
  logic              run_continues;
  logic              join_prev;
  logic              allocate;
  logic              lose;
  logic              cell_lost;
  logic              merge;
  logic [SLOT_W-1:0] merge_from;
  logic [SLOT_W-1:0] merge_to;
  logic [SLOT_W-1:0] continue_slot;
  logic [SLOT_W-1:0] target;
  logic              add_cell;
  logic              truncate_prev;

  assign prev_label = labels[0];
  assign prev_taken = prev_valid && prev_label.taken;
  assign prev_lost  = prev_valid && prev_label == LABEL_LOST;
  assign prev_open  = prev_taken && prev_resolves_open;

  // A run whose first cell meets an open plot joins it without taking a
  // slot, so that a continuing plot does not hold a retiring slot for two
  // columns in every column it spans.
  assign run_start = cell_step && cell_declared && !run_active;
  assign join_prev = run_start && prev_open;
  assign allocate  = run_start && !prev_open && free_any;
  assign lose      = run_start && !prev_open && !free_any;
  assign cell_lost = run_start ? lose : run_lost;

  // A new run is merged into the plot it meets, and otherwise that plot is
  // merged into the run
  assign run_continues = cell_step && cell_declared && run_active && !run_lost;
  assign merge         = run_continues && prev_open && prev_slot != run_slot;
  assign merge_from    = run_new ? run_slot : prev_slot;
  assign merge_to      = run_new ? prev_slot : run_slot;

  always_comb begin
    for (int i = 0; i < PLOT_SLOTS; i++) begin
      redirect_hit[i] = slot_redirect[i] == merge_from;
    end
  end

  // Slot of a continuing run. Where the plot it meets is its own, merge_to
  // is that slot as well, so the two need not be compared here.
  assign continue_slot = prev_open ? merge_to : run_slot;

  always_comb begin
    target = run_slot;
    if (join_prev) begin
      target = prev_slot;
    end else if (allocate) begin
      target = free_slot;
    end else if (run_continues) begin
      target = continue_slot;
    end
  end

  assign add_cell      = cell_step && cell_declared && !cell_lost;
  assign truncate_prev = cell_step && cell_declared && run_active && run_lost && prev_open;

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
  logic              load;
  logic [SLOT_W-1:0] load_slot;
  logic [SLOT_W-1:0] ahead_slot;
  logic [7:0]        ahead_first;
  logic [7:0]        ahead_last;
  slot_state_t       scan_state;
  logic              scan_fresh;
  logic              scan_got_cell;
  logic [7:0]        scan_span;

  // The slot under scan is read a cycle ahead, into registers, so that the
  // close decision starts from flops. Only the scan writes the table in
  // this state, and only to the slot under scan. Its extents are read two
  // slots ahead, so that the span is not subtracted behind the read.
  assign load = form_state == FORM_LOAD || scan_step;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n || map_clear || form_state == FORM_SETTLE) begin
      load_slot  <= SLOT_W'(0);
      ahead_slot <= SLOT_W'(1);
    end else if (load) begin
      load_slot  <= load_slot + 1'b1;
      ahead_slot <= ahead_slot + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      scan_state    <= slot_state[load_slot];
      scan_fresh    <= slot_fresh[load_slot];
      scan_got_cell <= slot_got_cell[load_slot];
      ahead_first   <= slot_first[ahead_slot];
      ahead_last    <= slot_last[ahead_slot];
      if (form_state == FORM_LOAD) begin
        scan_span <= slot_last[0] - slot_first[0];
      end else begin
        scan_span <= ahead_last - ahead_first;
      end
    end
  end

  assign scan_open   = scan_state == SLOT_OPEN;
  assign scan_extent = !token_column && scan_got_cell && scan_span >= {1'b0, extent_limit - 7'd1};
  assign scan_close  = scan_open && (token_column || !scan_got_cell || scan_extent);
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
        // The last cell's first column takes two more cycles to reach the
        // table, and a third to be read ahead of the scan
        FORM_DRAIN: begin
          form_state <= FORM_SETTLE;
        end
        FORM_SETTLE: begin
          form_state <= FORM_LOAD;
        end
        FORM_LOAD: begin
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
        case (scan_state)
          SLOT_OPEN: begin
            if (token_column || !scan_got_cell) begin
              slot_state[scan_slot] <= SLOT_FREE;
            end else if (scan_extent) begin
              slot_state[scan_slot] <= SLOT_CLOSED;
              slot_fresh[scan_slot] <= 1'b0;
            end
          end
          SLOT_RETIRING, SLOT_CLOSED: begin
            if (token_column || !scan_fresh) begin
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
        slot_state[free_slot]     <= SLOT_OPEN;
        slot_fresh[free_slot]     <= 1'b0;
        slot_truncated[free_slot] <= prev_lost;
        slot_redirect[free_slot]  <= free_slot;
      end

      // Merge, keeping every redirect to one level
      if (merge) begin
        slot_state[merge_from] <= SLOT_RETIRING;
        slot_fresh[merge_from] <= 1'b1;
        for (int i = 0; i < PLOT_SLOTS; i++) begin
          if (redirect_hit[i]) begin
            slot_redirect[i] <= merge_to;
          end
        end
      end

      // Cell added
      if (add_cell) begin
        slot_got_cell[target] <= 1'b1;
      end

      // Truncation. A run that joins an open plot leaves the flags as they
      // are, because its previous label cannot then be LOST. A run that
      // meets its own plot ORs that flag into itself, so no compare is needed.
      for (int i = 0; i < PLOT_SLOTS; i++) begin
        if (run_continues && continue_slot == SLOT_W'(i)) begin
          slot_truncated[i] <= slot_truncated[i] || prev_lost || (prev_open && slot_truncated[merge_from]);
        end
        if (truncate_prev && prev_slot == SLOT_W'(i)) begin
          slot_truncated[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (add_cell) begin
      slot_last[target] <= column;
    end
  end

  // Open slot behind each redirect. A merge leaves it unchanged, because
  // both of its slots are open and the redirects that move go to the one
  // that stays open.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n || map_clear) begin
      slot_resolves_open <= '0;
    end else if (form_state == FORM_SCAN) begin
      for (int i = 0; i < PLOT_SLOTS; i++) begin
        if (scan_step && scan_close && slot_redirect[i] == scan_slot) begin
          slot_resolves_open[i] <= 1'b0;
        end
      end
    end else if (allocate) begin
      for (int i = 0; i < PLOT_SLOTS; i++) begin
        if (free_slot == SLOT_W'(i) || slot_redirect[i] == free_slot) begin
          slot_resolves_open[i] <= 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Lowest free slot, found a cycle ahead
  // ------------------------------------------------------------------------

  // A merge only retires open slots, so in the cell steps a slot leaves the
  // free set only when it is taken, and in the scan a slot only joins it.
  logic                  scan_frees;
  logic [PLOT_SLOTS-1:0] free_mask;

  assign scan_frees = scan_step && (token_column || (scan_open ? !scan_got_cell : !scan_fresh));

  always_comb begin
    for (int i = 0; i < PLOT_SLOTS; i++) begin
      free_mask[i] = slot_state[i] == SLOT_FREE;
      if (form_state == FORM_SCAN) begin
        if (scan_frees && scan_slot == SLOT_W'(i)) begin
          free_mask[i] = 1'b1;
        end
      end else if (allocate && free_slot == SLOT_W'(i)) begin
        free_mask[i] = 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n || map_clear) begin
      free_any  <= 1'b1;
      free_slot <= '0;
    end else begin
      free_any  <= |free_mask;
      free_slot <= '0;
      for (int i = PLOT_SLOTS - 1; i >= 0; i--) begin
        if (free_mask[i]) begin
          free_slot <= SLOT_W'(i);
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Previous label, resolved a cycle ahead
  // ------------------------------------------------------------------------

  // A cell step looks up the label that heads the shift register next, and
  // corrects the lookup for the table writes of the same step, so that the
  // next step starts from flops. Between steps only the scan writes the
  // table. The slot is read only while its label resolves to an open slot,
  // and so it has no reset.
  logic [SLOT_W-1:0] next_label_slot;
  logic [SLOT_W-1:0] next_redirect;
  logic              next_redirect_hit;
  logic              next_resolves_open;

  assign next_label_slot    = labels[1].slot;
  assign next_redirect      = slot_redirect[next_label_slot];
  assign next_redirect_hit  = redirect_hit[next_label_slot];
  assign next_resolves_open = slot_resolves_open[next_label_slot];

  always_ff @(posedge core_clk) begin
    if (cell_step) begin
      if (allocate && next_label_slot == free_slot) begin
        prev_slot <= free_slot;
      end else if (merge && next_redirect_hit) begin
        prev_slot <= merge_to;
      end else begin
        prev_slot <= next_redirect;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n || map_clear) begin
      prev_resolves_open <= 1'b0;
    end else if (cell_step) begin
      prev_resolves_open <= next_resolves_open || (allocate && (next_label_slot == free_slot || next_redirect == free_slot));
    end else if (scan_step && scan_close && prev_slot == scan_slot) begin
      prev_resolves_open <= 1'b0;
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
  logic              op_cluster;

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
      op_cluster         <= held_cluster[0];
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
  logic              add_cluster;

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
      add_cluster         <= op_cluster;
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

    // The confirmed flag is kept with the sums rather than with the slot
    // flags, so that a merge ORs it here and the cell step never reads it.
    sums_next.confirmed = sums_base.confirmed | sums_from.confirmed | add_cluster;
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

  // An unconfirmed plot is dropped at the FIFO write, so that the scan and
  // the slot table treat it exactly as a sent plot.
  assign plot_valid = close_valid && (close_sums.confirmed || !confirmed_only);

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
