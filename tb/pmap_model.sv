// ==========================================================================
// pmap_model.sv  PMAP reference model of map, sweep and plots
// ==========================================================================

package pmap_model_pkg;

  import pmap_pkg::*;

  // ------------------------------------------------------------------------
  // Types
  // ------------------------------------------------------------------------

  typedef struct {
    int unsigned thr1;
    int unsigned thr2;
    int unsigned thr3;
    bit [31:0]   doppler_mask;
    bit [15:0]   beam_mask;
    int          guard;
    int          m;
    int          n;
    int          score_thr;
    int          decay;
    int          extent_limit;
    bit          confirmed_only;
  } model_config_t;

  typedef enum int {SLOT_FREE, SLOT_OPEN, SLOT_RETIRING} slot_state_t;

  typedef struct {
    int column;
    int range;
    int score;
  } plot_cell_t;

  typedef struct {
    slot_state_t state;
    int          redirect;
    bit          got_cell;
    bit          truncated;
    bit          confirmed;
    int          retired_at;
    int          first_sequence;
    int          first_column;
    int          last_sequence;
    int          last_column;
    plot_cell_t  cells[$];
  } plot_slot_t;

  typedef struct {
    bit [127:0] beat;
    int         closed_at;
  } expected_plot_t;

  localparam int LABEL_NONE = -1;
  localparam int LABEL_LOST = -2;

  function automatic model_config_t reset_config();
    model_config_t config_value;
    config_value.thr1         = 16'h0100;
    config_value.thr2         = 16'h0400;
    config_value.thr3         = 16'h1000;
    config_value.doppler_mask = 32'hFFFF_FFFF;
    config_value.beam_mask    = 16'hFFFF;
    config_value.guard        = 2;
    config_value.m            = 3;
    config_value.n            = 4;
    config_value.score_thr    = 8;
    config_value.decay        = 1;
    config_value.extent_limit = 32;
    config_value.confirmed_only = 1'b0;
    return config_value;
  endfunction

  // ------------------------------------------------------------------------
  // Model
  // ------------------------------------------------------------------------

  class pmap_model;

    model_config_t  cfg;

    // Map and sweep state
    bit [15:0]      records [256][256];
    bit             blank [256];
    bit             end_valid;
    int             sweep_end;
    int             sweep_pointer;
    bit             last_marker_valid;
    int             last_marker;

    // Plot former state
    plot_slot_t     slots [PLOT_SLOTS];
    int             prev_label [256];
    int             cur_label [256];
    int             column_sequence;
    int unsigned    overflow_count;

    // Results
    expected_plot_t expected[$];
    int unsigned    plots_expected;
    int unsigned    plots_filtered;
    int unsigned    columns_swept;
    int unsigned    tokens_swept;
    int unsigned    detections_applied;
    int unsigned    detections_late;
    int unsigned    detections_dropped;

    function new();
      cfg                = reset_config();
      plots_expected     = 0;
      plots_filtered     = 0;
      columns_swept      = 0;
      tokens_swept       = 0;
      detections_applied = 0;
      detections_late    = 0;
      detections_dropped = 0;
      reset_core();
    endfunction

    // ----------------------------------------------------------------------
    // Resets and clear
    // ----------------------------------------------------------------------

    function void clear_map();
      foreach (records[r, a]) records[r][a] = '0;
      foreach (blank[a]) blank[a] = 1'b0;
      end_valid         = 1'b0;
      sweep_end         = 0;
      sweep_pointer     = 0;
      last_marker_valid = 1'b0;
      last_marker       = 0;
      reset_former();
    endfunction

    function void reset_former();
      foreach (slots[i]) begin
        slots[i].state     = SLOT_FREE;
        slots[i].redirect  = i;
        slots[i].got_cell  = 1'b0;
        slots[i].truncated = 1'b0;
        slots[i].confirmed = 1'b0;
        slots[i].cells.delete();
      end
      foreach (prev_label[r]) prev_label[r] = LABEL_NONE;
      foreach (cur_label[r]) cur_label[r] = LABEL_NONE;
      column_sequence = 0;
    endfunction

    function void reset_core();
      clear_map();
      overflow_count = 0;
      expected.delete();
    endfunction

    // ----------------------------------------------------------------------
    // Reports
    // ----------------------------------------------------------------------

    function void accept(int lane, bit [63:0] word);
      if (word[KIND_BIT]) begin
        if (lane != 0)
          return;
        if (word[MRK_RSVD_MSB:0] != '0)
          return;
        marker(int'(word[MRK_AZ_LSB +: 8]), word[MRK_BLANK_BIT]);
      end else begin
        detection(word);
      end
    endfunction

    function void detection(bit [63:0] word);
      int          range;
      int          column;
      int          beam;
      int          doppler;
      int unsigned amplitude;
      int          weight;
      int          score;

      range     = int'(word[DET_RANGE_LSB +: 8]);
      column    = int'(word[DET_AZ_LSB +: 8]);
      beam      = int'(word[DET_BEAM_LSB +: 4]);
      doppler   = int'(word[DET_DOP_LSB +: 5]);
      amplitude = int'(word[DET_AMP_LSB +: 16]);

      // Qualification
      if (word[DET_RSVD_MSB:0] != '0 || !cfg.doppler_mask[doppler] || !cfg.beam_mask[beam]
          || amplitude < cfg.thr1) begin
        detections_dropped++;
        return;
      end

      // Late against the sweep end
      if (end_valid && ((sweep_end - column) & 255) <= 127) begin
        detections_late++;
        return;
      end

      // Saturating add and window set
      weight = 1 + int'(amplitude >= cfg.thr2) + int'(amplitude >= cfg.thr3);
      score  = int'(records[range][column][15:10]) + weight;
      if (score > 63)
        score = 63;
      records[range][column][15:10] = 6'(score);
      records[range][column][2]     = 1'b1;
      detections_applied++;
    endfunction

    function void marker(int azimuth, bit blank_flag);
      int target;
      int distance;

      if (last_marker_valid && azimuth == last_marker)
        return;
      last_marker_valid = 1'b1;
      last_marker       = azimuth;

      // Clear on unblank
      if (blank[azimuth] && !blank_flag)
        for (int r = 0; r < 256; r++)
          records[r][azimuth] = '0;
      blank[azimuth] = blank_flag;

      // Sweep end
      target = (azimuth - cfg.guard) & 255;
      if (!end_valid) begin
        end_valid     = 1'b1;
        sweep_end     = target;
        sweep_pointer = target;
        return;
      end
      distance = (target - sweep_end) & 255;
      if (distance >= 1 && distance <= 127)
        sweep_end = target;

      while (sweep_pointer != sweep_end) begin
        sweep_pointer = (sweep_pointer + 1) & 255;
        sweep_column(sweep_pointer);
      end
    endfunction

    // ----------------------------------------------------------------------
    // Column sweep
    // ----------------------------------------------------------------------

    function void sweep_column(int column);
      bit declared [256];
      bit cluster [256];
      int swept_score [256];
      int hits;
      int score;
      bit [7:0] window;

      if (blank[column]) begin
        tokens_swept++;
        former_token();
        return;
      end

      for (int r = 0; r < 256; r++) begin
        score  = int'(records[r][column][15:10]) - cfg.decay;
        if (score < 0)
          score = 0;
        window = records[r][column][9:2];
        hits   = 0;
        for (int k = 0; k < cfg.n; k++)
          hits += int'(window[k]);
        declared[r]    = (hits >= cfg.m) && (score >= cfg.score_thr);
        cluster[r]     = declared[r] & records[r][column][1];
        swept_score[r] = score;
        records[r][column] = {6'(score), window << 1, declared[r], cluster[r]};
      end
      columns_swept++;
      former_column(column, declared, cluster, swept_score);
    endfunction

    // ----------------------------------------------------------------------
    // Plot former
    // ----------------------------------------------------------------------

    function int lowest_free_slot();
      foreach (slots[i])
        if (slots[i].state == SLOT_FREE)
          return i;
      return LABEL_LOST;
    endfunction

    function void open_slot(int slot, int column);
      slots[slot].state          = SLOT_OPEN;
      slots[slot].redirect       = slot;
      slots[slot].got_cell       = 1'b0;
      slots[slot].truncated      = 1'b0;
      slots[slot].confirmed      = 1'b0;
      slots[slot].first_sequence = column_sequence;
      slots[slot].first_column   = column;
      slots[slot].last_sequence  = column_sequence;
      slots[slot].last_column    = column;
      slots[slot].cells.delete();
    endfunction

    function void merge(int source, int target);
      foreach (slots[source].cells[i])
        slots[target].cells.push_back(slots[source].cells[i]);
      slots[source].cells.delete();
      if (slots[source].first_sequence < slots[target].first_sequence) begin
        slots[target].first_sequence = slots[source].first_sequence;
        slots[target].first_column   = slots[source].first_column;
      end
      if (slots[source].last_sequence > slots[target].last_sequence) begin
        slots[target].last_sequence = slots[source].last_sequence;
        slots[target].last_column   = slots[source].last_column;
      end
      slots[target].truncated |= slots[source].truncated;
      slots[target].confirmed |= slots[source].confirmed;
      slots[target].got_cell  |= slots[source].got_cell;
      foreach (slots[i])
        if (slots[i].redirect == source)
          slots[i].redirect = target;
      slots[source].redirect   = target;
      slots[source].state      = SLOT_RETIRING;
      slots[source].retired_at = column_sequence;
    endfunction

    // A label names an open plot, or counts as NONE.
    function int resolve(int label);
      if (label < 0)
        return LABEL_NONE;
      if (slots[slots[label].redirect].state != SLOT_OPEN)
        return LABEL_NONE;
      return slots[label].redirect;
    endfunction

    function void close_slot(int slot, bit extent_flag);
      expected_plot_t plot;
      int             count;
      longint         score_sum;
      longint         range_sum;
      longint         azimuth_sum;
      int             range_first;
      int             range_last;
      int             azimuth;

      count       = slots[slot].cells.size();
      score_sum   = 0;
      range_sum   = 0;
      azimuth_sum = 0;
      range_first = 255;
      range_last  = 0;
      foreach (slots[slot].cells[i]) begin
        azimuth = slots[slot].first_column
                + ((slots[slot].cells[i].column - slots[slot].first_column) & 255);
        score_sum   += slots[slot].cells[i].score;
        range_sum   += longint'(slots[slot].cells[i].score) * slots[slot].cells[i].range;
        azimuth_sum += longint'(slots[slot].cells[i].score) * azimuth;
        if (slots[slot].cells[i].range < range_first)
          range_first = slots[slot].cells[i].range;
        if (slots[slot].cells[i].range > range_last)
          range_last = slots[slot].cells[i].range;
      end

      plot.beat = '0;
      plot.beat[PLT_TRUNC_BIT]                = slots[slot].truncated;
      plot.beat[PLT_EXTENT_BIT]               = extent_flag;
      plot.beat[PLT_AZF_LSB +: 8]             = 8'(slots[slot].first_column);
      plot.beat[PLT_AZL_LSB +: 8]             = 8'(slots[slot].last_column);
      plot.beat[PLT_RGF_LSB +: 8]             = 8'(range_first);
      plot.beat[PLT_RGL_LSB +: 8]             = 8'(range_last);
      plot.beat[PLT_COUNT_LSB +: PLT_COUNT_W] = PLT_COUNT_W'(count);
      plot.beat[PLT_SSUM_LSB +: PLT_SSUM_W]   = PLT_SSUM_W'(score_sum);
      plot.beat[PLT_RSUM_LSB +: PLT_RSUM_W]   = PLT_RSUM_W'(range_sum);
      plot.beat[PLT_ASUM_LSB +: PLT_ASUM_W]   = PLT_ASUM_W'(azimuth_sum);
      plot.closed_at = column_sequence;
      if (slots[slot].confirmed || !cfg.confirmed_only) begin
        expected.push_back(plot);
        plots_expected++;
      end else begin
        plots_filtered++;
      end

      slots[slot].cells.delete();
      if (extent_flag) begin
        slots[slot].state      = SLOT_RETIRING;
        slots[slot].retired_at = column_sequence;
      end else begin
        slots[slot].state = SLOT_FREE;
      end
    endfunction

    function void former_token();
      column_sequence++;
      foreach (slots[i])
        if (slots[i].state == SLOT_OPEN)
          close_slot(i, 1'b0);
      foreach (slots[i]) begin
        slots[i].state    = SLOT_FREE;
        slots[i].redirect = i;
        slots[i].got_cell = 1'b0;
      end
      foreach (prev_label[r]) prev_label[r] = LABEL_NONE;
      foreach (cur_label[r]) cur_label[r] = LABEL_NONE;
    endfunction

    function void former_column(int column, bit declared [256], bit cluster [256], int swept_score [256]);
      bit         in_run;
      int         run_plot;
      bit         run_new;
      int         label;
      int         target;
      int         extent;
      plot_cell_t new_cell;

      column_sequence++;
      in_run = 1'b0;
      run_plot = LABEL_NONE;
      run_new = 1'b0;

      for (int r = 0; r < 256; r++) begin
        if (!declared[r]) begin
          in_run = 1'b0;
          continue;
        end

        // Run start: join the plot beside it, or take a new slot
        label  = prev_label[r];
        target = resolve(label);
        if (!in_run) begin
          in_run  = 1'b1;
          run_new = 1'b0;
          if (target >= 0) begin
            run_plot = target;
          end else begin
            run_plot = lowest_free_slot();
            run_new  = 1'b1;
            if (run_plot == LABEL_LOST) begin
              if (overflow_count < 16'hFFFF)
                overflow_count++;
            end else begin
              open_slot(run_plot, column);
            end
          end
        end

        // Join with the previous column
        if (target >= 0) begin
          if (run_plot == LABEL_LOST) begin
            slots[target].truncated = 1'b1;
          end else if (target != run_plot) begin
            if (run_new) begin
              merge(run_plot, target);
              run_plot = target;
            end else begin
              merge(target, run_plot);
            end
            run_new = 1'b0;
          end
        end else if (label == LABEL_LOST && run_plot != LABEL_LOST) begin
          slots[run_plot].truncated = 1'b1;
        end

        // Cell
        if (run_plot == LABEL_LOST) begin
          cur_label[r] = LABEL_LOST;
        end else begin
          new_cell.column = column;
          new_cell.range  = r;
          new_cell.score  = swept_score[r];
          slots[run_plot].cells.push_back(new_cell);
          slots[run_plot].got_cell      = 1'b1;
          slots[run_plot].confirmed    |= cluster[r];
          slots[run_plot].last_sequence = column_sequence;
          slots[run_plot].last_column   = column;
          cur_label[r] = run_plot;
        end
      end

      // Column end
      foreach (slots[i])
        if (slots[i].state == SLOT_OPEN && !slots[i].got_cell)
          close_slot(i, 1'b0);
      foreach (slots[i]) begin
        if (slots[i].state == SLOT_OPEN) begin
          extent = ((slots[i].last_column - slots[i].first_column) & 255) + 1;
          if (extent >= cfg.extent_limit)
            close_slot(i, 1'b1);
        end
      end
      foreach (slots[i]) begin
        if (slots[i].state == SLOT_RETIRING && slots[i].retired_at < column_sequence)
          slots[i].state = SLOT_FREE;
        if (slots[i].state == SLOT_FREE)
          slots[i].redirect = i;
        slots[i].got_cell = 1'b0;
      end
      foreach (prev_label[r]) begin
        prev_label[r] = cur_label[r];
        cur_label[r]  = LABEL_NONE;
      end
    endfunction

    // ----------------------------------------------------------------------
    // Plot checking
    // ----------------------------------------------------------------------

    // Returns 0 for a match, 1 for a plot out of closing order, 2 for none.
    function int check_plot(bit [127:0] beat);
      int first_closed;

      if (expected.size() == 0)
        return 2;
      first_closed = expected[0].closed_at;
      foreach (expected[i]) begin
        if (expected[i].closed_at != first_closed)
          break;
        if (expected[i].beat == beat) begin
          expected.delete(i);
          return 0;
        end
      end
      foreach (expected[i]) begin
        if (expected[i].beat == beat) begin
          expected.delete(i);
          return 1;
        end
      end
      return 2;
    endfunction

  endclass

  // ------------------------------------------------------------------------
  // Interrupt registers
  // ------------------------------------------------------------------------

  // IRQ_STATUS, IRQ_ENABLE and irq, one step a fabric cycle. The bench sees
  // CLEAR_BUSY only in STATUS reads, so a bit can be unknown while a fall
  // may come unseen, and irq is then not checked. Back-to-back STATUS reads
  // make every cycle known.
  class pmap_irq_model;

    longint   cycle;
    bit [1:0] status;
    bit [1:0] status_unknown;
    bit [1:0] enable;
    bit       irq;
    bit       irq_unknown;
    bit       in_reset;

    // Clear window: from a clear request to its fall of CLEAR_BUSY
    bit       fall_due;
    bit       busy_rose;
    longint   ruled_out;
    longint   deadline;
    bit       deadline_at_release;
    bit       fall_optional;
    bit       refall_allowed;
    int       transfer_cycles;
    bit       cleared_in_window;
    bit       nofall_value;
    bit       nofall_unknown;
    bit       last_busy_valid;
    longint   last_busy_cycle;
    bit       last_busy;
    longint   fall_cycle;
    int       falls;
    bit       window_error;

    // Overflow count still moving towards the fabric
    bit       overflow_due;

    function new();
      cycle          = 0;
      status         = '0;
      status_unknown = '0;
      enable         = '0;
      irq            = 1'b0;
      irq_unknown    = 1'b0;
      in_reset       = 1'b0;
      fall_due       = 1'b0;
      busy_rose      = 1'b0;
      ruled_out      = 0;
      deadline       = -1;
      deadline_at_release = 1'b0;
      fall_optional  = 1'b0;
      refall_allowed = 1'b0;
      transfer_cycles = 30;
      cleared_in_window = 1'b0;
      nofall_value   = 1'b0;
      nofall_unknown = 1'b0;
      last_busy_valid = 1'b0;
      last_busy_cycle = 0;
      last_busy       = 1'b0;
      fall_cycle     = -1;
      falls          = 0;
      window_error   = 1'b0;
      overflow_due   = 1'b0;
    endfunction

    // Window starts
    function void open_window(longint first_safe);
      if (!fall_due) begin
        fall_due          = 1'b1;
        busy_rose         = 1'b0;
        ruled_out         = first_safe;
        cleared_in_window = 1'b0;
        nofall_value      = status[1];
        nofall_unknown    = status_unknown[1];
        fall_optional     = 1'b0;
        refall_allowed    = 1'b0;
      end else if (first_safe > ruled_out && ruled_out >= cycle - 1) begin
        ruled_out = first_safe;
      end
      deadline            = -1;
      deadline_at_release = 1'b0;
    endfunction

    // A core reset after the end of a clear whose fall is still on its way
    // can give that fall and then the map clear's own.
    function void core_reset_asserted();
      if (fall_due && deadline >= 0 && !in_reset)
        refall_allowed = 1'b1;
      open_window(cycle);
    endfunction

    // The core clear has ended, seen at the ports. Its fall reaches the
    // fabric within one status transfer, or within one status transfer of
    // the release where the fabric is in reset.
    function void core_clear_ended(int cycles);
      transfer_cycles = cycles;
      if (!fall_due)
        return;
      if (in_reset)
        deadline_at_release = 1'b1;
      else if (deadline < 0)
        deadline = cycle + cycles;
    endfunction

    function void overflow_moved();
      overflow_due = 1'b1;
    endfunction

    function void overflow_settled();
      overflow_due = 1'b0;
    endfunction

    function bit [1:0] known_mask();
      return ~status_unknown;
    endfunction

    // A read of IRQ_STATUS in this cycle. Returns 1 on a mismatch of a known
    // bit. An unknown bit takes the value read, and a CLEAR_DONE read as 1
    // ends its window.
    function bit read_status(bit [1:0] value);
      bit mismatch;
      mismatch = ((value ^ status) & ~status_unknown) != '0;
      if (status_unknown[1] && value[1] && fall_due) begin
        fall_due = 1'b0;
        falls++;
      end
      status         = (status & ~status_unknown) | (value & status_unknown);
      status_unknown = '0;
      return mismatch;
    endfunction

    // CLEAR_BUSY as read in this cycle. Returns 1 when the value breaks the
    // window rules.
    function bit busy_seen(bit busy, output bit fell);
      bit broken;
      broken = 1'b0;
      fell   = 1'b0;
      if (busy) begin
        // Out of turn: reported, then followed so that one fault gives one report
        if (!fall_due) begin
          broken = 1'b1;
          open_window(cycle);
        end
        if (ruled_out < cycle) begin
          status[1]         = nofall_value;
          status_unknown[1] = nofall_unknown;
        end
        busy_rose = 1'b1;
        ruled_out = cycle;
      end else if (fall_due) begin
        if (last_busy_valid && last_busy_cycle == cycle - 1 && last_busy) begin
          fell = 1'b1;
        end else if (busy_rose && ruled_out >= cycle) begin
          broken = 1'b1;
        end else if (busy_rose) begin
          deadline = cycle;
        end else if (last_busy_valid && last_busy_cycle == cycle - 1 && ruled_out >= cycle - 1) begin
          ruled_out = cycle;
        end
      end
      last_busy_valid = 1'b1;
      last_busy_cycle = cycle;
      last_busy       = busy;
      return broken;
    endfunction

    // One fabric edge at the end of the current cycle. fell is an exact fall
    // of CLEAR_BUSY in this cycle, seen or replayed.
    function void step(bit reset_low, bit [1:0] clear_mask, bit enable_write, bit [31:0] enable_data,
                       bit clear_write, bit fell);
      bit [1:0] set_value;
      bit [1:0] set_unknown;
      bit [1:0] next_value;
      bit [1:0] next_unknown;
      bit [1:0] term_value;
      bit [1:0] term_unknown;
      bit       close_window;

      if (reset_low) begin
        // A clear that had ended before the assertion may or may not show
        // its fall after the release, depending on the word the core latched.
        if (!in_reset && fall_due && deadline >= 0) begin
          fall_optional       = 1'b1;
          deadline            = -1;
          deadline_at_release = 1'b1;
        end
        refall_allowed = 1'b0;
        if (fall_due && busy_rose)
          busy_rose = 1'b0;
        status            = '0;
        status_unknown    = '0;
        enable            = '0;
        irq               = 1'b0;
        irq_unknown       = 1'b0;
        overflow_due      = 1'b0;
        in_reset          = 1'b1;
        nofall_value      = 1'b0;
        nofall_unknown    = 1'b0;
        cleared_in_window = 1'b0;
        ruled_out         = cycle + 1;
        last_busy_valid   = 1'b0;
        cycle++;
        return;
      end
      if (in_reset) begin
        in_reset = 1'b0;
        if (deadline_at_release && fall_due)
          deadline = cycle + transfer_cycles;
        deadline_at_release = 1'b0;
      end

      // CLEAR_DONE set
      set_value    = '0;
      set_unknown  = '0;
      close_window = 1'b0;
      if (fall_due) begin
        if (fell) begin
          set_value[1] = 1'b1;
          close_window = !refall_allowed;
        end else if (deadline >= 0 && cycle >= deadline && fall_optional && !busy_rose) begin
          close_window = 1'b1;
          if (ruled_out < cycle)
            set_unknown[1] = 1'b1;
        end else if (deadline >= 0 && cycle >= deadline && ruled_out < cycle) begin
          close_window = 1'b1;
          if (cleared_in_window)
            set_unknown[1] = 1'b1;
          else
            set_value[1] = 1'b1;
        end else if (deadline >= 0 && cycle >= deadline && !busy_rose) begin
          close_window = 1'b1;
          window_error = 1'b1;
        end else if (ruled_out < cycle) begin
          set_unknown[1] = 1'b1;
        end
      end
      if (overflow_due)
        set_unknown[0] = 1'b1;

      // Interrupt line from this cycle's bits
      term_value   = status & enable & ~status_unknown;
      term_unknown = status_unknown & enable;
      irq          = term_value != '0;
      irq_unknown  = !irq && term_unknown != '0;

      // Bits of the next cycle: the write clears, a set in the same cycle wins
      next_value   = (status & ~clear_mask & ~status_unknown) | (set_value & ~set_unknown);
      next_unknown = ((status_unknown & ~clear_mask) | set_unknown) & ~next_value;
      if (fall_due) begin
        if (clear_mask[1] && ruled_out < cycle - 1)
          cleared_in_window = 1'b1;
        nofall_value   = nofall_value & ~clear_mask[1] & ~nofall_unknown;
        nofall_unknown = nofall_unknown & ~clear_mask[1];
      end
      status         = next_value;
      status_unknown = next_unknown;
      if (close_window) begin
        fall_due       = 1'b0;
        fall_cycle     = cycle;
        refall_allowed = 1'b0;
        fall_optional  = 1'b0;
        falls++;
      end else if (fell && fall_due) begin
        // First of two possible falls: the window stays open for the second
        busy_rose         = 1'b0;
        ruled_out         = cycle;
        refall_allowed    = 1'b0;
        fall_optional     = 1'b1;
        cleared_in_window = 1'b0;
        nofall_value      = 1'b1;
        nofall_unknown    = 1'b0;
        fall_cycle        = cycle;
        falls++;
      end

      if (enable_write)
        enable = enable_data[1:0];

      // A request starts or extends a window. CLEAR_BUSY reads 1 from the
      // next cycle.
      if (clear_write) begin
        open_window(cycle + 1);
        busy_rose = 1'b1;
      end

      cycle++;
    endfunction

  endclass

endpackage
