diff --git a/tb/pmap_model.sv b/tb/pmap_model.sv
index 40f775c..80bbe42 100644
--- a/tb/pmap_model.sv
+++ b/tb/pmap_model.sv
@@ -528,4 +528,297 @@ package pmap_model_pkg;
 
   endclass
 
+  // ------------------------------------------------------------------------
+  // Interrupt registers
+  // ------------------------------------------------------------------------
+
+  // IRQ_STATUS, IRQ_ENABLE and irq, one step a fabric cycle. The bench sees
+  // CLEAR_BUSY only in STATUS reads, so a bit can be unknown while a fall
+  // may come unseen, and irq is then not checked. Back-to-back STATUS reads
+  // make every cycle known.
+  class pmap_irq_model;
+
+    longint   cycle;
+    bit [1:0] status;
+    bit [1:0] status_unknown;
+    bit [1:0] enable;
+    bit       irq;
+    bit       irq_unknown;
+    bit       in_reset;
+
+    // Clear window: from a clear request to its fall of CLEAR_BUSY
+    bit       fall_due;
+    bit       busy_rose;
+    longint   ruled_out;
+    longint   deadline;
+    bit       deadline_at_release;
+    bit       fall_optional;
+    bit       refall_allowed;
+    int       transfer_cycles;
+    bit       cleared_in_window;
+    bit       nofall_value;
+    bit       nofall_unknown;
+    bit       last_busy_valid;
+    longint   last_busy_cycle;
+    bit       last_busy;
+    longint   fall_cycle;
+    int       falls;
+    bit       window_error;
+
+    // Overflow count still moving towards the fabric
+    bit       overflow_due;
+
+    function new();
+      cycle          = 0;
+      status         = '0;
+      status_unknown = '0;
+      enable         = '0;
+      irq            = 1'b0;
+      irq_unknown    = 1'b0;
+      in_reset       = 1'b0;
+      fall_due       = 1'b0;
+      busy_rose      = 1'b0;
+      ruled_out      = 0;
+      deadline       = -1;
+      deadline_at_release = 1'b0;
+      fall_optional  = 1'b0;
+      refall_allowed = 1'b0;
+      transfer_cycles = 30;
+      cleared_in_window = 1'b0;
+      nofall_value   = 1'b0;
+      nofall_unknown = 1'b0;
+      last_busy_valid = 1'b0;
+      last_busy_cycle = 0;
+      last_busy       = 1'b0;
+      fall_cycle     = -1;
+      falls          = 0;
+      window_error   = 1'b0;
+      overflow_due   = 1'b0;
+    endfunction
+
+    // Window starts
+    function void open_window(longint first_safe);
+      if (!fall_due) begin
+        fall_due          = 1'b1;
+        busy_rose         = 1'b0;
+        ruled_out         = first_safe;
+        cleared_in_window = 1'b0;
+        nofall_value      = status[1];
+        nofall_unknown    = status_unknown[1];
+        fall_optional     = 1'b0;
+        refall_allowed    = 1'b0;
+      end else if (first_safe > ruled_out && ruled_out >= cycle - 1) begin
+        ruled_out = first_safe;
+      end
+      deadline            = -1;
+      deadline_at_release = 1'b0;
+    endfunction
+
+    // A core reset after the end of a clear whose fall is still on its way
+    // can give that fall and then the map clear's own.
+    function void core_reset_asserted();
+      if (fall_due && deadline >= 0 && !in_reset)
+        refall_allowed = 1'b1;
+      open_window(cycle);
+    endfunction
+
+    // The core clear has ended, seen at the ports. Its fall reaches the
+    // fabric within one status transfer, or within one status transfer of
+    // the release where the fabric is in reset.
+    function void core_clear_ended(int cycles);
+      transfer_cycles = cycles;
+      if (!fall_due)
+        return;
+      if (in_reset)
+        deadline_at_release = 1'b1;
+      else if (deadline < 0)
+        deadline = cycle + cycles;
+    endfunction
+
+    function void overflow_moved();
+      overflow_due = 1'b1;
+    endfunction
+
+    function void overflow_settled();
+      overflow_due = 1'b0;
+    endfunction
+
+    function bit [1:0] known_mask();
+      return ~status_unknown;
+    endfunction
+
+    // A read of IRQ_STATUS in this cycle. Returns 1 on a mismatch of a known
+    // bit. An unknown bit takes the value read, and a CLEAR_DONE read as 1
+    // ends its window.
+    function bit read_status(bit [1:0] value);
+      bit mismatch;
+      mismatch = ((value ^ status) & ~status_unknown) != '0;
+      if (status_unknown[1] && value[1] && fall_due) begin
+        fall_due = 1'b0;
+        falls++;
+      end
+      status         = (status & ~status_unknown) | (value & status_unknown);
+      status_unknown = '0;
+      return mismatch;
+    endfunction
+
+    // CLEAR_BUSY as read in this cycle. Returns 1 when the value breaks the
+    // window rules.
+    function bit busy_seen(bit busy, output bit fell);
+      bit broken;
+      broken = 1'b0;
+      fell   = 1'b0;
+      if (busy) begin
+        // Out of turn: reported, then followed so that one fault gives one report
+        if (!fall_due) begin
+          broken = 1'b1;
+          open_window(cycle);
+        end
+        if (ruled_out < cycle) begin
+          status[1]         = nofall_value;
+          status_unknown[1] = nofall_unknown;
+        end
+        busy_rose = 1'b1;
+        ruled_out = cycle;
+      end else if (fall_due) begin
+        if (last_busy_valid && last_busy_cycle == cycle - 1 && last_busy) begin
+          fell = 1'b1;
+        end else if (busy_rose && ruled_out >= cycle) begin
+          broken = 1'b1;
+        end else if (busy_rose) begin
+          deadline = cycle;
+        end else if (last_busy_valid && last_busy_cycle == cycle - 1 && ruled_out >= cycle - 1) begin
+          ruled_out = cycle;
+        end
+      end
+      last_busy_valid = 1'b1;
+      last_busy_cycle = cycle;
+      last_busy       = busy;
+      return broken;
+    endfunction
+
+    // One fabric edge at the end of the current cycle. fell is an exact fall
+    // of CLEAR_BUSY in this cycle, seen or replayed.
+    function void step(bit reset_low, bit [1:0] clear_mask, bit enable_write, bit [31:0] enable_data,
+                       bit clear_write, bit fell);
+      bit [1:0] set_value;
+      bit [1:0] set_unknown;
+      bit [1:0] next_value;
+      bit [1:0] next_unknown;
+      bit [1:0] term_value;
+      bit [1:0] term_unknown;
+      bit       close_window;
+
+      if (reset_low) begin
+        // A clear that had ended before the assertion may or may not show
+        // its fall after the release, depending on the word the core latched.
+        if (!in_reset && fall_due && deadline >= 0) begin
+          fall_optional       = 1'b1;
+          deadline            = -1;
+          deadline_at_release = 1'b1;
+        end
+        refall_allowed = 1'b0;
+        if (fall_due && busy_rose)
+          busy_rose = 1'b0;
+        status            = '0;
+        status_unknown    = '0;
+        enable            = '0;
+        irq               = 1'b0;
+        irq_unknown       = 1'b0;
+        overflow_due      = 1'b0;
+        in_reset          = 1'b1;
+        nofall_value      = 1'b0;
+        nofall_unknown    = 1'b0;
+        cleared_in_window = 1'b0;
+        ruled_out         = cycle + 1;
+        last_busy_valid   = 1'b0;
+        cycle++;
+        return;
+      end
+      if (in_reset) begin
+        in_reset = 1'b0;
+        if (deadline_at_release && fall_due)
+          deadline = cycle + transfer_cycles;
+        deadline_at_release = 1'b0;
+      end
+
+      // CLEAR_DONE set
+      set_value    = '0;
+      set_unknown  = '0;
+      close_window = 1'b0;
+      if (fall_due) begin
+        if (fell) begin
+          set_value[1] = 1'b1;
+          close_window = !refall_allowed;
+        end else if (deadline >= 0 && cycle >= deadline && fall_optional && !busy_rose) begin
+          close_window = 1'b1;
+          if (ruled_out < cycle)
+            set_unknown[1] = 1'b1;
+        end else if (deadline >= 0 && cycle >= deadline && ruled_out < cycle) begin
+          close_window = 1'b1;
+          if (cleared_in_window)
+            set_unknown[1] = 1'b1;
+          else
+            set_value[1] = 1'b1;
+        end else if (deadline >= 0 && cycle >= deadline && !busy_rose) begin
+          close_window = 1'b1;
+          window_error = 1'b1;
+        end else if (ruled_out < cycle) begin
+          set_unknown[1] = 1'b1;
+        end
+      end
+      if (overflow_due)
+        set_unknown[0] = 1'b1;
+
+      // Interrupt line from this cycle's bits
+      term_value   = status & enable & ~status_unknown;
+      term_unknown = status_unknown & enable;
+      irq          = term_value != '0;
+      irq_unknown  = !irq && term_unknown != '0;
+
+      // Bits of the next cycle: the write clears, a set in the same cycle wins
+      next_value   = (status & ~clear_mask & ~status_unknown) | (set_value & ~set_unknown);
+      next_unknown = ((status_unknown & ~clear_mask) | set_unknown) & ~next_value;
+      if (fall_due) begin
+        if (clear_mask[1] && ruled_out < cycle - 1)
+          cleared_in_window = 1'b1;
+        nofall_value   = nofall_value & ~clear_mask[1] & ~nofall_unknown;
+        nofall_unknown = nofall_unknown & ~clear_mask[1];
+      end
+      status         = next_value;
+      status_unknown = next_unknown;
+      if (close_window) begin
+        fall_due       = 1'b0;
+        fall_cycle     = cycle;
+        refall_allowed = 1'b0;
+        fall_optional  = 1'b0;
+        falls++;
+      end else if (fell && fall_due) begin
+        // First of two possible falls: the window stays open for the second
+        busy_rose         = 1'b0;
+        ruled_out         = cycle;
+        refall_allowed    = 1'b0;
+        fall_optional     = 1'b1;
+        cleared_in_window = 1'b0;
+        nofall_value      = 1'b1;
+        nofall_unknown    = 1'b0;
+        fall_cycle        = cycle;
+        falls++;
+      end
+
+      if (enable_write)
+        enable = enable_data[1:0];
+
+      // A request starts or extends a window. CLEAR_BUSY reads 1 from the
+      // next cycle.
+      if (clear_write) begin
+        open_window(cycle + 1);
+        busy_rose = 1'b1;
+      end
+
+      cycle++;
+    endfunction
+
+  endclass
+
 endpackage
