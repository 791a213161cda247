--- a/rtl/pmap_regs.sv
+++ b/rtl/pmap_regs.sv
@@ -334,10 +334,10 @@
   always_ff @(posedge fabric_clk) begin
     if (!fabric_reset_n) begin
       clear_done <= 1'b0;
-    end else if (clear_fall) begin
-      clear_done <= 1'b1;
     end else if (write_enable && data_address == REG_IRQ_STATUS && ahb_hwdata[1]) begin
       clear_done <= 1'b0;
+    end else if (clear_fall) begin
+      clear_done <= 1'b1;
     end
   end
 
