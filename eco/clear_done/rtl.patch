--- a/rtl/pmap_regs.sv
+++ b/rtl/pmap_regs.sv
@@ -283,6 +283,11 @@
   logic        status_seen;
   logic        overflow_event;
   logic        irq_status;
+  logic        clear_busy;
+  logic        clear_busy_last;
+  logic        clear_fall;
+  logic        clear_done;
+  logic        clear_done_enable;
 
   assign overflow_event = status_load && status_seen
                        && fabric_status.overflow_count != overflow_count
@@ -310,11 +315,45 @@
     end
   end
 
+  // Release 1.2: CLEAR_DONE, made on spare cells in the metal layers. The
+  // three registers below are spare flops without reset or scan, so their
+  // reset is synchronous like the rest of the register file, and they are
+  // on no scan chain.
+  assign clear_busy = clear_requested || clear_in_flight || clear_wait != 2'd0 || core_clear_busy;
+  assign clear_fall = clear_busy_last && !clear_busy;
+
+  always_ff @(posedge fabric_clk) begin
+    if (!fabric_reset_n) begin
+      clear_busy_last <= 1'b0;
+    end else begin
+      clear_busy_last <= clear_busy;
+    end
+  end
+
+  // A fall wins over a W1C write in the same cycle.
+  always_ff @(posedge fabric_clk) begin
+    if (!fabric_reset_n) begin
+      clear_done <= 1'b0;
+    end else if (clear_fall) begin
+      clear_done <= 1'b1;
+    end else if (write_enable && data_address == REG_IRQ_STATUS && ahb_hwdata[1]) begin
+      clear_done <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge fabric_clk) begin
+    if (!fabric_reset_n) begin
+      clear_done_enable <= 1'b0;
+    end else if (write_enable && data_address == REG_IRQ_ENABLE) begin
+      clear_done_enable <= ahb_hwdata[1];
+    end
+  end
+
   always_ff @(posedge fabric_clk) begin
     if (!fabric_reset_n) begin
       irq <= 1'b0;
     end else begin
-      irq <= irq_status && irq_enable;
+      irq <= (irq_status && irq_enable) || (clear_done && clear_done_enable);
     end
   end
 
@@ -322,10 +361,8 @@
   // Read data
   // ------------------------------------------------------------------------
 
-  logic clear_busy;
   logic config_pending;
 
-  assign clear_busy     = clear_requested || clear_in_flight || clear_wait != 2'd0 || core_clear_busy;
   assign config_pending = pending_write || pending_transfer;
 
   always_comb begin
@@ -333,8 +370,8 @@
     case (data_address)
       REG_ID:             ahb_hrdata = ID_VALUE;
       REG_STATUS:         ahb_hrdata[1:0] = {config_pending, clear_busy};
-      REG_IRQ_STATUS:     ahb_hrdata[0] = irq_status;
-      REG_IRQ_ENABLE:     ahb_hrdata[0] = irq_enable;
+      REG_IRQ_STATUS:     ahb_hrdata[1:0] = {clear_done, irq_status};
+      REG_IRQ_ENABLE:     ahb_hrdata[1:0] = {clear_done_enable, irq_enable};
       REG_OVERFLOW_COUNT: ahb_hrdata[15:0] = overflow_count;
       REG_AMP_THR01:      ahb_hrdata = {slice_config.thr2, slice_config.thr1};
       REG_AMP_THR2:       ahb_hrdata[15:0] = slice_config.thr3;
