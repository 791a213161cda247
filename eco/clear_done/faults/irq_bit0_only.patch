--- a/rtl/pmap_regs.sv
+++ b/rtl/pmap_regs.sv
@@ -353,7 +353,7 @@
     if (!fabric_reset_n) begin
       irq <= 1'b0;
     end else begin
-      irq <= (irq_status && irq_enable) || (clear_done && clear_done_enable);
+      irq <= irq_status && irq_enable;
     end
   end
 
