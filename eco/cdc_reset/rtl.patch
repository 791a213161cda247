--- a/rtl/pmap_cdc.sv
+++ b/rtl/pmap_cdc.sv
@@ -47,8 +47,25 @@
     .sync_out (config_ack_sync)
   );
 
+  // No word is loaded until CONFIG_HOLDOFF fabric cycles after a reset. A
+  // request that the reset dropped can still be taken by the core, and its
+  // acknowledge can reach the sender up to 3.7 fabric cycles after the
+  // reset's first edge, so an earlier start could reload the word under
+  // that take or close the new handshake on the old acknowledge.
+  localparam int CONFIG_HOLDOFF = 4;
+
+  logic [2:0] config_holdoff;
+
+  always_ff @(posedge fabric_clk) begin
+    if (!fabric_reset_n) begin
+      config_holdoff <= 3'(CONFIG_HOLDOFF);
+    end else if (config_holdoff != 3'd0) begin
+      config_holdoff <= config_holdoff - 3'd1;
+    end
+  end
+
   // Sender, restarted as soon as the previous handshake has closed
-  assign config_start = !config_request && !config_ack_sync;
+  assign config_start = !config_request && !config_ack_sync && config_holdoff == 3'd0;
   assign config_done  = config_request && config_ack_sync;
 
   always_ff @(posedge fabric_clk) begin
@@ -128,8 +145,24 @@
     .sync_out (status_ack_sync)
   );
 
+  // No word is loaded until STATUS_HOLDOFF core cycles after a reset, for
+  // the same reason as the configuration's. The acknowledge of a dropped
+  // request can reach the sender up to 9.0 core cycles after the reset's
+  // first edge.
+  localparam int STATUS_HOLDOFF = 10;
+
+  logic [3:0] status_holdoff;
+
+  always_ff @(posedge core_clk) begin
+    if (!core_reset_n) begin
+      status_holdoff <= 4'(STATUS_HOLDOFF);
+    end else if (status_holdoff != 4'd0) begin
+      status_holdoff <= status_holdoff - 4'd1;
+    end
+  end
+
   // Sender
-  assign status_start = !status_request && !status_ack_sync;
+  assign status_start = !status_request && !status_ack_sync && status_holdoff == 4'd0;
 
   always_ff @(posedge core_clk) begin
     if (!core_reset_n) begin
