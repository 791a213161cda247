diff --git a/tb/bench.mk b/tb/bench.mk
index fc753b6..9b5439e 100644
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -16,7 +16,7 @@ BENCH_FILES  := tb/pmap_model.sv tb/pmap_tb.sv
 # One word a run: plusargs without their plus signs, joined by colons
 BENCH_RUNS := \
   test=workload \
-  test=registers,map_clear,fabric_first_write,clear_drain \
+  test=registers,map_clear,fabric_first_write,clear_drain,clear_done \
   test=fold,beams_per_cycle,lane_revisit,same_cycle_word,sweep_lanes,credit_double_free,forward_lanes \
   test=bursts,spread,marker_barrier,thresholds,write_lanes,marker_holdoff,sweep_pace,lane_streams \
   test=guard_change,guard_raise,first_marker,config_idle,late_lanes \
diff --git a/tb/pmap_tb.sv b/tb/pmap_tb.sv
index e3cbf8f..94d3685 100644
--- a/tb/pmap_tb.sv
+++ b/tb/pmap_tb.sv
@@ -334,6 +334,151 @@ module pmap_tb;
     end
   endtask
 
+
+  // ========================================================================
+  // Interrupt monitor
+  // ========================================================================
+
+  localparam bit [31:0] CLEAR_DONE_MASK = 32'h2;
+
+  // A clear seen ended at det_ready reaches STATUS within one status
+  // transfer (20 fabric cycles and 10 core cycles), rounded up.
+  localparam int CLEAR_TRANSFER_CYCLES = 30;
+
+  pmap_irq_model irq_model = new();
+  bit            watch_pending = 1'b0;
+  bit            watch_write = 1'b0;
+  bit [11:0]     watch_address = '0;
+  int unsigned   watch_overflow_count = 0;
+  int            ready_low_run = 0;
+  int            irq_differs = 0;
+  longint        irq_high_cycles = 0;
+
+  // CLEAR_BUSY of a recorded pass by fabric cycle, and its replay
+  longint        trace_start = 0;
+  bit            trace_active = 1'b0;
+  bit            replay_active = 1'b0;
+  int            busy_trace [longint];
+  int            replay_trace [longint];
+
+  // The bus is watched at each fabric edge. irq and every read of
+  // IRQ_STATUS and IRQ_ENABLE are checked against the model, and every
+  // STATUS read tells the model where CLEAR_BUSY stands.
+  always @(posedge fabric_clk) begin
+    bit [1:0]  clear_mask;
+    bit        enable_write;
+    bit [31:0] enable_data;
+    bit        clear_write;
+    bit        observed;
+    bit        busy;
+    bit        fell;
+    longint    offset;
+
+    clear_mask   = '0;
+    enable_write = 1'b0;
+    enable_data  = '0;
+    clear_write  = 1'b0;
+    observed     = 1'b0;
+    busy         = 1'b0;
+    fell         = 1'b0;
+
+    if (irq === 1'b1)
+      irq_high_cycles++;
+
+    // One report for each stretch of cycles in which irq differs
+    if (armed && !irq_model.irq_unknown && irq !== irq_model.irq) begin
+      if (irq_differs == 0)
+        fail($sformatf("irq %b, model %b from fabric cycle %0d", irq, irq_model.irq, irq_model.cycle));
+      irq_differs++;
+    end else if (irq_differs != 0) begin
+      $display("  irq differed for %0d fabric cycles", irq_differs);
+      irq_differs = 0;
+    end
+
+    if (model.overflow_count != watch_overflow_count) begin
+      if (model.overflow_count != 0)
+        irq_model.overflow_moved();
+      watch_overflow_count = model.overflow_count;
+    end
+
+    // Data phase that ends here, then the next address phase
+    if (fabric_rst_n !== 1'b1) begin
+      watch_pending = 1'b0;
+    end else if (ahb_hreadyout === 1'b1) begin
+      if (watch_pending && ahb_hresp === 1'b0) begin
+        if (watch_write) begin
+          case (watch_address)
+            REG_IRQ_STATUS: clear_mask = ahb_hwdata[1:0];
+            REG_COMMAND:    clear_write = ahb_hwdata[0];
+            REG_IRQ_ENABLE: begin
+              enable_write = 1'b1;
+              enable_data  = ahb_hwdata;
+            end
+            default: ;
+          endcase
+        end else begin
+          case (watch_address)
+            REG_STATUS: begin
+              observed = 1'b1;
+              busy     = ahb_hrdata[0];
+            end
+            REG_IRQ_STATUS: begin
+              if (armed && (ahb_hrdata[31:2] != '0 || irq_model.read_status(ahb_hrdata[1:0])))
+                fail($sformatf("IRQ_STATUS read 0x%08h, model %b (known %b) in fabric cycle %0d", ahb_hrdata,
+                               irq_model.status, irq_model.known_mask(), irq_model.cycle));
+            end
+            REG_IRQ_ENABLE: begin
+              if (armed && ahb_hrdata !== {30'h0, irq_model.enable})
+                fail($sformatf("IRQ_ENABLE read 0x%08h, model %b", ahb_hrdata, irq_model.enable));
+            end
+            REG_OVERFLOW_COUNT: begin
+              if (ahb_hrdata == model.overflow_count)
+                irq_model.overflow_settled();
+            end
+            default: ;
+          endcase
+        end
+      end
+      watch_pending = ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'b00;
+      watch_write   = ahb_hwrite;
+      watch_address = ahb_haddr;
+    end
+
+    // Recording and replay of CLEAR_BUSY
+    offset = irq_model.cycle - trace_start;
+    if (observed && trace_active)
+      busy_trace[offset] = busy;
+    if (replay_active && replay_trace.exists(offset)) begin
+      if (observed && busy != replay_trace[offset])
+        fail($sformatf("replayed clear differs: CLEAR_BUSY %0d at cycle %0d of the pass, %0d recorded", busy,
+                       offset, replay_trace[offset]));
+      if (!observed) begin
+        observed = 1'b1;
+        busy     = replay_trace[offset];
+      end
+    end
+
+    if (observed && irq_model.busy_seen(busy, fell) && armed)
+      fail($sformatf("STATUS.CLEAR_BUSY read %0d out of turn in fabric cycle %0d", busy, irq_model.cycle));
+    irq_model.step(fabric_rst_n !== 1'b1, clear_mask, enable_write, enable_data, clear_write, fell);
+    if (irq_model.window_error) begin
+      irq_model.window_error = 1'b0;
+      if (armed)
+        fail("STATUS.CLEAR_BUSY never read 1 in a clear");
+    end
+  end
+
+  // A low det_ready of at least a clear's length ends the core's part of it.
+  always @(posedge core_clk) begin
+    if (det_ready === 4'b1111) begin
+      if (ready_low_run >= 128)
+        irq_model.core_clear_ended(CLEAR_TRANSFER_CYCLES);
+      ready_low_run = 0;
+    end else begin
+      ready_low_run++;
+    end
+  end
+
   // ========================================================================
   // Registers
   // ========================================================================
@@ -375,7 +520,7 @@ module pmap_tb;
     bit [31:0] value;
     value = '0;
     case (address)
-      REG_IRQ_ENABLE:   value = data & 32'h1;
+      REG_IRQ_ENABLE:   value = data & 32'h3;
       REG_AMP_THR01:    value = data;
       REG_AMP_THR2:     value = data & 32'hFFFF;
       REG_DOPPLER_MASK: value = data;
@@ -634,12 +779,14 @@ module pmap_tb;
     end
   endtask
 
-  // Asserts the core reset at a random point of the cycle for a number of cycles.
-  task automatic core_reset(int cycles = 16, bit wait_clear = 1'b1);
+  // Asserts the core reset at a random point of the cycle, or at a given one,
+  // for a number of cycles.
+  task automatic core_reset(int cycles = 16, bit wait_clear = 1'b1, int phase_percent = -1);
     int low_cycles;
-    #(core_period * $urandom_range(90) / 100.0);
+    #(core_period * (phase_percent < 0 ? $urandom_range(90) : phase_percent) / 100.0);
     core_rst_n    = 1'b0;
     core_in_reset = 1'b1;
+    irq_model.core_reset_asserted();
     model.reset_core();
     plan_reset();
     beat_queue.delete();
@@ -664,8 +811,8 @@ module pmap_tb;
       fail($sformatf("det_ready rose %0d cycles after core reset", low_cycles));
   endtask
 
-  task automatic fabric_reset(int cycles = 8);
-    #(fabric_period * $urandom_range(90) / 100.0);
+  task automatic fabric_reset(int cycles = 8, int phase_percent = -1);
+    #(fabric_period * (phase_percent < 0 ? $urandom_range(90) : phase_percent) / 100.0);
     fabric_rst_n = 1'b0;
     shadow_reset();
     repeat (cycles) @(posedge fabric_clk);
@@ -1516,7 +1663,7 @@ module pmap_tb;
     wait_fabric(40);
 
     register_expect(REG_OVERFLOW_COUNT, model.overflow_count);
-    register_expect(REG_IRQ_STATUS, 32'h1);
+    register_expect(REG_IRQ_STATUS, 32'h1, ~CLEAR_DONE_MASK);
     if (irq !== 1'b0)
       fail("irq high while disabled");
     register_write(REG_IRQ_ENABLE, 32'h1);
@@ -1524,9 +1671,9 @@ module pmap_tb;
     if (irq !== 1'b1)
       fail("irq low with status and enable set");
     register_write(REG_IRQ_STATUS, 32'h0);
-    register_expect(REG_IRQ_STATUS, 32'h1);
+    register_expect(REG_IRQ_STATUS, 32'h1, ~CLEAR_DONE_MASK);
     register_write(REG_IRQ_STATUS, 32'h1);
-    register_expect(REG_IRQ_STATUS, 32'h0);
+    register_expect(REG_IRQ_STATUS, 32'h0, ~CLEAR_DONE_MASK);
     wait_fabric(3);
     if (irq !== 1'b0)
       fail("irq high after its status was cleared");
@@ -1539,7 +1686,7 @@ module pmap_tb;
     drain();
     wait_fabric(40);
     register_expect(REG_OVERFLOW_COUNT, model.overflow_count);
-    register_expect(REG_IRQ_STATUS, 32'h1);
+    register_expect(REG_IRQ_STATUS, 32'h1, ~CLEAR_DONE_MASK);
     wait_fabric(3);
     if (irq !== 1'b1)
       fail("irq low after a second overflow");
@@ -1996,7 +2143,7 @@ module pmap_tb;
       if (shadow.exists(addresses[i]))
         register_expect(addresses[i], shadow[addresses[i]]);
     register_expect(REG_STATUS, 32'h0);
-    register_expect(REG_IRQ_STATUS, 32'h0);
+    register_expect(REG_IRQ_STATUS, 32'h0, ~CLEAR_DONE_MASK);
     register_expect(REG_OVERFLOW_COUNT, 32'h0);
 
     // Read and write, with the unlisted bits and clamps
@@ -2220,6 +2367,590 @@ module pmap_tb;
     end_test();
   endtask
 
+
+  // ========================================================================
+  // Clear done interrupt
+  // ========================================================================
+
+  localparam int CLEAR_POLL = 140;
+
+  longint phase_origin = -1;
+  longint phase_period = 0;
+
+  function automatic longint now_ps();
+    return longint'($realtime * 1000.0);
+  endfunction
+
+  function automatic longint common_multiple(longint a, longint b);
+    longint x;
+    longint y;
+    longint r;
+    x = a;
+    y = b;
+    while (y != 0) begin
+      r = x % y;
+      x = y;
+      y = r;
+    end
+    return a / x * b;
+  endfunction
+
+  // Returns at a fabric edge with both clocks in the phase of the first
+  // call, so that a pass repeats the design's steps cycle for cycle.
+  task automatic align_clocks();
+    real    first;
+    real    second;
+    real    third;
+    longint core_ps;
+    if (phase_origin < 0) begin
+      @(posedge core_clk);
+      first = $realtime;
+      @(posedge core_clk);
+      second = $realtime;
+      @(posedge core_clk);
+      third = $realtime;
+      core_ps = longint'((second - first) * 1000.0);
+      if (longint'((third - second) * 1000.0) != core_ps)
+        fail("core clock period not constant, so a pass cannot be repeated");
+      phase_period = common_multiple(core_ps, longint'(fabric_period * 1000.0));
+      @(posedge fabric_clk);
+      phase_origin = now_ps();
+      $display("  clock phase repeats every %0d ps", phase_period);
+      return;
+    end
+    do
+      @(posedge fabric_clk);
+    while ((now_ps() - phase_origin) % phase_period != 0);
+  endtask
+
+  function automatic void queue_reads(bit [11:0] address, int count);
+    for (int i = 0; i < count; i++)
+      ahb_ops.push_back(ahb_op(1'b0, address));
+  endfunction
+
+  // Falls of CLEAR_BUSY between consecutive STATUS reads of the queue, and
+  // the index of the first read that found it fallen
+  function automatic int busy_falls(output int first_index);
+    int falls;
+    falls       = 0;
+    first_index = -1;
+    for (int i = 1; i < ahb_ops.size(); i++) begin
+      if (ahb_ops[i].write || ahb_ops[i - 1].write || ahb_ops[i].address != REG_STATUS
+          || ahb_ops[i - 1].address != REG_STATUS)
+        continue;
+      if (ahb_ops[i - 1].rdata[0] && !ahb_ops[i].rdata[0]) begin
+        falls++;
+        if (first_index < 0)
+          first_index = i;
+      end
+    end
+    return falls;
+  endfunction
+
+  function automatic int busy_rises();
+    int rises;
+    rises = 0;
+    for (int i = 1; i < ahb_ops.size(); i++)
+      if (!ahb_ops[i].write && !ahb_ops[i - 1].write && ahb_ops[i].address == REG_STATUS
+          && ahb_ops[i - 1].address == REG_STATUS && !ahb_ops[i - 1].rdata[0] && ahb_ops[i].rdata[0])
+        rises++;
+    return rises;
+  endfunction
+
+  function automatic void expect_op(int index, bit [31:0] expected, bit [31:0] mask, string what);
+    if ((ahb_ops[index].rdata & mask) !== (expected & mask))
+      fail($sformatf("%s: 0x%03h read 0x%08h, expected 0x%08h", what, ahb_ops[index].address,
+                     ahb_ops[index].rdata, expected & mask));
+  endfunction
+
+  task automatic expect_irq(bit expected, string what);
+    wait_fabric(3);
+    if (irq !== expected)
+      fail($sformatf("irq %b %s", irq, what));
+  endtask
+
+  // After a fabric release CLEAR_BUSY may show the word that the core
+  // latched at the assertion for one status transfer, 20 fabric cycles plus
+  // 10 core cycles. The core part is rounded up to whole fabric cycles,
+  // which gives 24 fabric edges at the nominal clocks.
+  function automatic int release_busy_edges();
+    return 20 + int'($ceil(10.0 * core_period / fabric_period));
+  endfunction
+
+  // Last fabric edge after the release, counted from 1, whose register value
+  // a STATUS read of the queue returned with CLEAR_BUSY = 1, or 0 if none.
+  // The queue must have started in the first cycle after the release.
+  function automatic int last_busy_edge();
+    int edge_number;
+    int last;
+    edge_number = 0;
+    last        = 0;
+    foreach (ahb_ops[i]) begin
+      edge_number += 1 + ahb_ops[i].waits;
+      if (!ahb_ops[i].write && ahb_ops[i].address == REG_STATUS && ahb_ops[i].rdata[0])
+        last = edge_number;
+    end
+    return last;
+  endfunction
+
+  task automatic wait_clear_started(string what);
+    int cycles;
+    cycles = 0;
+    while (det_ready === 4'b1111 && cycles < 200) begin
+      @(posedge core_clk);
+      cycles++;
+    end
+    if (det_ready === 4'b1111)
+      fail($sformatf("%s: det_ready never fell after COMMAND.CLEAR", what));
+  endtask
+
+  // One pass: both resets from a fixed clock phase, then COMMAND.CLEAR with
+  // STATUS read in every fabric cycle until well after the fall. A pass
+  // may put other transfers in place of reads, from index replace_at on.
+  task automatic clear_pass(bit [31:0] enable_value, int replace_at, ahb_op_t replacements[$]);
+    align_clocks();
+    #(fabric_period * 0.3);
+    trace_start = irq_model.cycle;
+    fork
+      core_reset(16, 1'b0, 0);
+      fabric_reset(8, 0);
+    join
+    wait_ready();
+    model.cfg = reset_config();
+    wait_fabric(60);
+    ahb_ops.delete();
+    ahb_ops.push_back(ahb_op(1'b0, REG_IRQ_STATUS));
+    ahb_ops.push_back(ahb_op(1'b1, REG_IRQ_STATUS, CLEAR_DONE_MASK));
+    ahb_ops.push_back(ahb_op(1'b1, REG_IRQ_ENABLE, enable_value));
+    ahb_ops.push_back(ahb_op(1'b1, REG_COMMAND, 32'h1));
+    queue_reads(REG_STATUS, CLEAR_POLL);
+    ahb_ops.push_back(ahb_op(1'b0, REG_IRQ_STATUS));
+    foreach (replacements[i])
+      ahb_ops[replace_at + i] = replacements[i];
+    ahb_execute();
+    shadow[REG_IRQ_ENABLE] = stored_value(REG_IRQ_ENABLE, enable_value);
+    foreach (ahb_ops[i])
+      if (ahb_ops[i].error || ahb_ops[i].waits != 0)
+        fail($sformatf("pass transfer %0d: error %0d, %0d waits", i, ahb_ops[i].error, ahb_ops[i].waits));
+    expect_op(0, CLEAR_DONE_MASK, '1, "IRQ_STATUS after the map clear of both resets");
+    wait_ready();
+    model.clear_map();
+    plan_reset();
+  endtask
+
+  // A commanded clear with STATUS read in every cycle until it is done
+  task automatic polled_clear(int reads = CLEAR_POLL);
+    int first_index;
+    ahb_ops.delete();
+    ahb_ops.push_back(ahb_op(1'b1, REG_COMMAND, 32'h1));
+    queue_reads(REG_STATUS, reads);
+    ahb_execute();
+    if (busy_falls(first_index) != 1 || busy_rises() != 0)
+      fail($sformatf("commanded clear: %0d falls and %0d rises of CLEAR_BUSY, one fall expected",
+                     busy_falls(first_index), busy_rises()));
+    wait_ready();
+    model.clear_map();
+    plan_reset();
+  endtask
+
+  // A clear after a reset, seen from the first fabric cycle after the
+  // release: STATUS and IRQ_STATUS there, then IRQ_ENABLE written and STATUS
+  // read until the clear's one fall.
+  task automatic clear_after_release(bit [31:0] status_before, string what);
+    int first_index;
+    ahb_ops.delete();
+    ahb_ops.push_back(ahb_op(1'b0, REG_STATUS));
+    ahb_ops.push_back(ahb_op(1'b0, REG_IRQ_STATUS));
+    ahb_ops.push_back(ahb_op(1'b1, REG_IRQ_ENABLE, CLEAR_DONE_MASK));
+    queue_reads(REG_STATUS, CLEAR_POLL);
+    ahb_ops.push_back(ahb_op(1'b0, REG_IRQ_STATUS));
+    ahb_execute(1'b1);
+    shadow[REG_IRQ_ENABLE] = CLEAR_DONE_MASK;
+    foreach (ahb_ops[i])
+      if (ahb_ops[i].error)
+        fail($sformatf("%s: transfer %0d got ERROR", what, i));
+    expect_op(1, status_before, '1, {what, ", IRQ_STATUS in the first cycle"});
+    if (busy_falls(first_index) != 1)
+      fail($sformatf("%s: %0d falls of CLEAR_BUSY, one expected", what, busy_falls(first_index)));
+    expect_op(ahb_ops.size() - 1, status_before | CLEAR_DONE_MASK, '1, {what, ", IRQ_STATUS after the clear"});
+    expect_irq(1'b1, {"low after ", what});
+  endtask
+
+  // A clear that ended while the fabric was in reset, seen from the first
+  // fabric cycle after the release. CLEAR_BUSY can read the reset value,
+  // then the word latched at the assertion, then the present state, so it
+  // may rise once and must fall once, and CLEAR_DONE is set by that fall.
+  task automatic clear_over_release(string what);
+    int first_index;
+    int falls;
+    int last_edge;
+    ahb_ops.delete();
+    queue_reads(REG_STATUS, 40);
+    ahb_ops.push_back(ahb_op(1'b1, REG_IRQ_ENABLE, CLEAR_DONE_MASK));
+    ahb_ops.push_back(ahb_op(1'b0, REG_IRQ_STATUS));
+    ahb_execute(1'b1);
+    shadow[REG_IRQ_ENABLE] = CLEAR_DONE_MASK;
+    foreach (ahb_ops[i])
+      if (ahb_ops[i].error)
+        fail($sformatf("%s: transfer %0d got ERROR", what, i));
+    falls     = busy_falls(first_index);
+    last_edge = last_busy_edge();
+    $display("  %s: CLEAR_BUSY last read 1 from fabric edge %0d after the release", what, last_edge);
+    if (falls != 1 || busy_rises() > 1)
+      fail($sformatf("%s: %0d falls and %0d rises of CLEAR_BUSY, one fall expected", what, falls,
+                     busy_rises()));
+    if (last_edge > release_busy_edges())
+      fail($sformatf("%s: CLEAR_BUSY read 1 from fabric edge %0d after the release, limit %0d", what,
+                     last_edge, release_busy_edges()));
+    expect_op(ahb_ops.size() - 1, CLEAR_DONE_MASK, '1, {what, ", IRQ_STATUS"});
+    expect_irq(1'b1, {"low after ", what});
+  endtask
+
+  // A second COMMAND.CLEAR while the first clear runs, gap_reads STATUS
+  // reads after the first: one fall, and CLEAR_DONE set once.
+  task automatic double_clear(int gap_reads, string what);
+    int first_index;
+    int falls;
+    register_write(REG_IRQ_STATUS, CLEAR_DONE_MASK);
+    ahb_ops.delete();
+    ahb_ops.push_back(ahb_op(1'b1, REG_COMMAND, 32'h1));
+    queue_reads(REG_STATUS, gap_reads);
+    ahb_ops.push_back(ahb_op(1'b1, REG_COMMAND, 32'h1));
+    queue_reads(REG_STATUS, 2 * CLEAR_POLL);
+    ahb_execute();
+    falls = busy_falls(first_index);
+    if (falls != 1 || busy_rises() != 0)
+      fail($sformatf("%s: %0d falls and %0d rises of CLEAR_BUSY, one fall expected", what, falls,
+                     busy_rises()));
+    if (gap_reads > 0 && !ahb_ops[gap_reads].rdata[0])
+      fail($sformatf("%s: CLEAR_BUSY 0 before the second COMMAND.CLEAR", what));
+    if (!ahb_ops[gap_reads + 2].rdata[0])
+      fail($sformatf("%s: CLEAR_BUSY 0 after the second COMMAND.CLEAR", what));
+    wait_ready();
+    register_expect(REG_IRQ_STATUS, CLEAR_DONE_MASK);
+    expect_irq(1'b1, {"low after ", what});
+    register_write(REG_IRQ_STATUS, CLEAR_DONE_MASK);
+    wait_fabric(2 * release_busy_edges());
+    register_expect(REG_IRQ_STATUS, 32'h0);
+    expect_irq(1'b0, {"high after CLEAR_DONE cleared, ", what});
+    model.clear_map();
+    plan_reset();
+  endtask
+
+  // A core reset delay_cycles core cycles after det_ready rises at the end
+  // of a commanded clear, well within one status transfer of that end
+  task automatic reset_after_clear(int delay_cycles);
+    string what;
+    int    first_index;
+    int    falls;
+    int    cycles;
+    what = $sformatf("core reset %0d core cycles after a clear", delay_cycles);
+    register_write(REG_IRQ_STATUS, CLEAR_DONE_MASK);
+    ahb_ops.delete();
+    ahb_ops.push_back(ahb_op(1'b1, REG_COMMAND, 32'h1));
+    queue_reads(REG_STATUS, 2 * CLEAR_POLL);
+    fork
+      ahb_execute();
+      begin
+        wait_clear_started(what);
+        cycles = 0;
+        while (det_ready !== 4'b1111 && cycles < 400) begin
+          @(posedge core_clk);
+          cycles++;
+        end
+        wait_core(delay_cycles);
+        core_reset(16);
+      end
+    join
+    falls = busy_falls(first_index);
+    $display("  %s: %0d falls of CLEAR_BUSY", what, falls);
+    if (falls < 1 || falls > 2 || busy_rises() != falls - 1)
+      fail($sformatf("%s: %0d falls and %0d rises of CLEAR_BUSY, one or two falls expected", what, falls,
+                     busy_rises()));
+    if (ahb_ops[ahb_ops.size() - 1].rdata[0])
+      fail($sformatf("%s: CLEAR_BUSY still 1 at the end", what));
+    register_expect(REG_IRQ_STATUS, CLEAR_DONE_MASK);
+    expect_irq(1'b1, {"low after ", what});
+  endtask
+
+  // The software probe of the release with irq masked at the interrupt
+  // controller: IRQ_ENABLE read, written with bit 1 set, read back, written
+  // back, then CLEAR_DONE cleared. irq may pulse inside the sequence.
+  task automatic release_probe(bit [31:0] enable_value, bit done_before);
+    string  what;
+    longint high_before;
+    what = $sformatf("probe with IRQ_ENABLE %0d and CLEAR_DONE %0d", enable_value, done_before);
+    register_write(REG_IRQ_STATUS, '1);
+    register_write(REG_IRQ_ENABLE, enable_value);
+    if (done_before)
+      polled_clear();
+    register_expect(REG_IRQ_STATUS, done_before ? CLEAR_DONE_MASK : 32'h0);
+    expect_irq(1'b0, {"high before the ", what});
+    high_before = irq_high_cycles;
+    ahb_ops.delete();
+    ahb_ops.push_back(ahb_op(1'b0, REG_IRQ_ENABLE));
+    ahb_ops.push_back(ahb_op(1'b1, REG_IRQ_ENABLE, enable_value | CLEAR_DONE_MASK));
+    ahb_ops.push_back(ahb_op(1'b0, REG_IRQ_ENABLE));
+    ahb_ops.push_back(ahb_op(1'b1, REG_IRQ_ENABLE, enable_value));
+    ahb_ops.push_back(ahb_op(1'b1, REG_IRQ_STATUS, CLEAR_DONE_MASK));
+    ahb_execute();
+    shadow[REG_IRQ_ENABLE] = enable_value;
+    expect_op(0, enable_value, '1, {what, ", first read"});
+    expect_op(2, enable_value | CLEAR_DONE_MASK, '1, {what, ", read back"});
+    if (!done_before && irq_high_cycles != high_before)
+      fail($sformatf("%s: irq high for %0d cycles", what, irq_high_cycles - high_before));
+    wait_fabric(3);
+    high_before = irq_high_cycles;
+    register_expect(REG_IRQ_ENABLE, enable_value);
+    register_expect(REG_IRQ_STATUS, 32'h0);
+    wait_fabric(20);
+    if (irq_high_cycles != high_before)
+      fail($sformatf("%s: irq high for %0d cycles after the sequence", what, irq_high_cycles - high_before));
+  endtask
+
+  task automatic test_clear_done();
+    ahb_op_t   ops [$];
+    int        fall;
+    int        falls;
+    int        column;
+    bit [31:0] value;
+
+    begin_test("clear_done");
+
+    // Recorded pass. The design steps the same way for the same stimulus
+    // from the same clock phase, so the fall found here, at read index
+    // fall, stands in the same fabric cycle in the passes below. Those put
+    // a transfer in that cycle, replay the recorded CLEAR_BUSY to the model
+    // for the cycles that they do not read, and fail where a read differs
+    // from the recording.
+    trace_active = 1'b1;
+    busy_trace.delete();
+    ops.delete();
+    clear_pass(32'h0, 0, ops);
+    trace_active = 1'b0;
+    replay_trace = busy_trace;
+    falls = busy_falls(fall);
+    $display("  commanded clear: CLEAR_BUSY first read 0 at transfer %0d of the pass", fall);
+    if (falls != 1 || busy_rises() != 0 || fall < 5)
+      fail($sformatf("recorded pass: %0d falls, %0d rises of CLEAR_BUSY", falls, busy_rises()));
+    if (!ahb_ops[4].rdata[0])
+      fail("STATUS.CLEAR_BUSY clear in the cycle after COMMAND.CLEAR");
+    expect_op(ahb_ops.size() - 1, CLEAR_DONE_MASK, '1, "recorded pass, disabled");
+    expect_irq(1'b0, "with CLEAR_DONE disabled");
+    register_write(REG_IRQ_ENABLE, CLEAR_DONE_MASK);
+    expect_irq(1'b1, "after CLEAR_DONE enabled");
+    register_write(REG_IRQ_STATUS, CLEAR_DONE_MASK);
+    expect_irq(1'b0, "after CLEAR_DONE cleared");
+
+    if (falls == 1 && fall >= 5) begin
+      replay_active = 1'b1;
+
+      // IRQ_STATUS read in cycles t + 1 and t + 2, where STATUS last reads
+      // CLEAR_BUSY = 1 in cycle t
+      ops.delete();
+      ops.push_back(ahb_op(1'b0, REG_IRQ_STATUS));
+      ops.push_back(ahb_op(1'b0, REG_IRQ_STATUS));
+      clear_pass(CLEAR_DONE_MASK, fall, ops);
+      expect_op(fall, 32'h0, CLEAR_DONE_MASK, "IRQ_STATUS in cycle t + 1");
+      expect_op(fall + 1, CLEAR_DONE_MASK, CLEAR_DONE_MASK, "IRQ_STATUS in cycle t + 2");
+      expect_op(ahb_ops.size() - 1, CLEAR_DONE_MASK, '1, "IRQ_STATUS after the clear");
+
+      // W1C in cycle t + 1 leaves the bit set
+      ops.delete();
+      ops.push_back(ahb_op(1'b1, REG_IRQ_STATUS, CLEAR_DONE_MASK));
+      clear_pass(CLEAR_DONE_MASK, fall, ops);
+      expect_op(ahb_ops.size() - 1, CLEAR_DONE_MASK, '1, "W1C in cycle t + 1");
+      expect_irq(1'b1, "after W1C in cycle t + 1");
+
+      // W1C in cycle t, while CLEAR_BUSY is still 1
+      clear_pass(CLEAR_DONE_MASK, fall - 1, ops);
+      expect_op(ahb_ops.size() - 1, CLEAR_DONE_MASK, '1, "W1C in cycle t");
+
+      // W1C in cycle t + 2 clears it
+      clear_pass(CLEAR_DONE_MASK, fall + 1, ops);
+      expect_op(ahb_ops.size() - 1, 32'h0, '1, "W1C in cycle t + 2");
+      expect_irq(1'b0, "after W1C in cycle t + 2");
+
+      replay_active = 1'b0;
+    end
+    register_write(REG_IRQ_STATUS, '1);
+    register_write(REG_IRQ_ENABLE, 32'h0);
+
+    // Both bits: an overflow beside a clear
+    configure_single();
+    sink_mode = SINK_PATTERN;
+    column = 180;
+    start_before(column);
+    for (int range = 0; range < 40; range += 2)
+      push_detection(detection(range, column, 0, 0, amplitude_for(1)), range % 4 / 2);
+    close_with_token(column);
+    drain();
+    sink_mode = SINK_READY;
+    wait_fabric(40);
+    register_expect(REG_OVERFLOW_COUNT, model.overflow_count);
+    register_expect(REG_IRQ_STATUS, 32'h1);
+    polled_clear();
+    register_expect(REG_IRQ_STATUS, 32'h3);
+    register_write(REG_IRQ_STATUS, 32'h0);
+    register_expect(REG_IRQ_STATUS, 32'h3);
+    register_write(REG_IRQ_ENABLE, '1);
+    register_expect(REG_IRQ_ENABLE, 32'h3);
+    expect_irq(1'b1, "with both bits set and enabled");
+    register_write(REG_IRQ_ENABLE, 32'h1);
+    register_write(REG_IRQ_STATUS, CLEAR_DONE_MASK);
+    register_expect(REG_IRQ_STATUS, 32'h1);
+    expect_irq(1'b1, "from PLOT_OVERFLOW alone");
+    register_write(REG_IRQ_ENABLE, CLEAR_DONE_MASK);
+    register_expect(REG_IRQ_ENABLE, CLEAR_DONE_MASK);
+    expect_irq(1'b0, "with only CLEAR_DONE enabled and clear");
+    polled_clear();
+    register_expect(REG_IRQ_STATUS, 32'h3);
+    expect_irq(1'b1, "from CLEAR_DONE alone");
+    register_write(REG_IRQ_STATUS, 32'h1);
+    register_expect(REG_IRQ_STATUS, CLEAR_DONE_MASK);
+    expect_irq(1'b1, "after PLOT_OVERFLOW cleared");
+    register_write(REG_IRQ_ENABLE, 32'h1);
+    expect_irq(1'b0, "with only PLOT_OVERFLOW enabled and clear");
+    foreach (shadow[address])
+      register_expect(address, shadow[address]);
+
+    // Core reset alone in the middle of a commanded clear: one fall
+    register_write(REG_IRQ_STATUS, CLEAR_DONE_MASK);
+    register_write(REG_IRQ_ENABLE, CLEAR_DONE_MASK);
+    ahb_ops.delete();
+    ahb_ops.push_back(ahb_op(1'b1, REG_COMMAND, 32'h1));
+    queue_reads(REG_STATUS, 2 * CLEAR_POLL);
+    fork
+      ahb_execute();
+      begin
+        wait_fabric(15);
+        core_reset(16);
+      end
+    join
+    if (busy_falls(fall) != 1 || busy_rises() != 0)
+      fail($sformatf("core reset in a commanded clear: %0d falls and %0d rises of CLEAR_BUSY, one fall expected",
+                     busy_falls(fall), busy_rises()));
+    register_expect(REG_IRQ_STATUS, CLEAR_DONE_MASK);
+    expect_irq(1'b1, "after a core reset in a commanded clear");
+
+    // Core reset alone, with both bits set: the first fabric cycle after
+    // the release reads them unchanged and clears CLEAR_DONE, and the end
+    // of the map clear sets it again.
+    column = 20;
+    configure_single();
+    sink_mode = SINK_PATTERN;
+    start_before(column);
+    for (int range = 0; range < 40; range += 2)
+      push_detection(detection(range, column, 0, 0, amplitude_for(1)), range % 4 / 2);
+    close_with_token(column);
+    drain();
+    sink_mode = SINK_READY;
+    wait_fabric(40);
+    register_expect(REG_OVERFLOW_COUNT, model.overflow_count);
+    register_expect(REG_IRQ_STATUS, 32'h3);
+    core_reset(16, 1'b0);
+    ahb_ops.delete();
+    ahb_ops.push_back(ahb_op(1'b0, REG_IRQ_STATUS));
+    ahb_ops.push_back(ahb_op(1'b1, REG_IRQ_STATUS, CLEAR_DONE_MASK));
+    ahb_ops.push_back(ahb_op(1'b0, REG_IRQ_STATUS));
+    queue_reads(REG_STATUS, CLEAR_POLL);
+    ahb_ops.push_back(ahb_op(1'b0, REG_IRQ_STATUS));
+    ahb_execute(1'b1);
+    expect_op(0, 32'h3, '1, "IRQ_STATUS in the first cycle after a core reset");
+    expect_op(2, 32'h1, '1, "IRQ_STATUS after W1C in the first cycle after a core reset");
+    if (busy_falls(fall) != 1)
+      fail($sformatf("map clear after a core reset: %0d falls of CLEAR_BUSY, one expected", busy_falls(fall)));
+    expect_op(ahb_ops.size() - 1, 32'h3, '1, "IRQ_STATUS after the map clear");
+    expect_irq(1'b1, "after the map clear of a core reset");
+    wait_ready();
+    register_write(REG_IRQ_STATUS, '1);
+
+    // Fabric reset alone in the middle of a commanded clear
+    ahb_ops.delete();
+    ahb_ops.push_back(ahb_op(1'b1, REG_COMMAND, 32'h1));
+    queue_reads(REG_STATUS, 4);
+    ahb_execute();
+    fabric_reset(8);
+    clear_after_release(32'h0, "fabric reset in a commanded clear");
+    wait_ready();
+    model.clear_map();
+    plan_reset();
+
+    // Fabric reset held across the end of a commanded clear. The clear has
+    // reached the core before the assertion and has ended at the release.
+    ahb_ops.delete();
+    ahb_ops.push_back(ahb_op(1'b1, REG_COMMAND, 32'h1));
+    queue_reads(REG_STATUS, 4);
+    ahb_execute();
+    wait_clear_started("fabric reset across the end of a clear");
+    fabric_reset(120);
+    if (det_ready !== 4'b1111)
+      fail("commanded clear still running at the fabric release");
+    clear_over_release("clear ended in a fabric reset");
+    wait_ready();
+    model.clear_map();
+    plan_reset();
+
+    // Both resets, the core released first and the fabric well after the
+    // end of the map clear
+    register_write(REG_IRQ_STATUS, '1);
+    fork
+      core_reset(16, 1'b0);
+      fabric_reset(200);
+    join
+    $display("  both resets, fabric released after the map clear: det_ready %b at the release", det_ready);
+    clear_over_release("map clear ended in a fabric reset");
+    wait_ready();
+    model.cfg = reset_config();
+
+    // Both resets in the middle of a commanded clear
+    ahb_ops.delete();
+    ahb_ops.push_back(ahb_op(1'b1, REG_COMMAND, 32'h1));
+    queue_reads(REG_STATUS, 4);
+    ahb_execute();
+    fork
+      core_reset(16, 1'b0);
+      fabric_reset(8);
+    join
+    clear_after_release(32'h0, "both resets in a commanded clear");
+    wait_ready();
+    model.cfg = reset_config();
+
+    // Fabric reset alone in the middle of the map clear of a core reset
+    register_write(REG_IRQ_STATUS, '1);
+    core_reset(16, 1'b0);
+    wait_core(30);
+    fabric_reset(8);
+    clear_after_release(32'h0, "fabric reset in the map clear of a core reset");
+    wait_ready();
+
+    // Two clear requests
+    register_write(REG_IRQ_ENABLE, CLEAR_DONE_MASK);
+    double_clear(0, "COMMAND.CLEAR twice back to back");
+    double_clear(20, "COMMAND.CLEAR again in a running clear");
+
+    // Core reset just after the end of a commanded clear: one or two falls
+    reset_after_clear(2);
+    reset_after_clear(40);
+
+    // Software probe of the release
+    release_probe(32'h1, 1'b1);
+    release_probe(32'h0, 1'b1);
+    release_probe(32'h1, 1'b0);
+    polled_clear();
+
+    // W1C of a bit that is clear, and of unlisted bits
+    register_write(REG_IRQ_STATUS, 32'hFFFF_FFFC);
+    register_expect(REG_IRQ_STATUS, CLEAR_DONE_MASK);
+    register_write(REG_IRQ_STATUS, '1);
+    register_expect(REG_IRQ_STATUS, 32'h0);
+    register_write(REG_IRQ_ENABLE, 32'h0);
+    value = irq;
+    if (value !== 1'b0)
+      fail("irq high at the end");
+    end_test();
+  endtask
+
   // ========================================================================
   // Resets
   // ========================================================================
@@ -2626,6 +3357,7 @@ module pmap_tb;
       "sweep_pace":         test_sweep_pace();
       "lane_streams":       test_lane_streams();
       "clear_drain":        test_clear_drain();
+      "clear_done":         test_clear_done();
       "marker_pace":        test_marker_pace();
       "plot_lead":          test_plot_lead();
       default:              fail($sformatf("unknown test %s", name));
@@ -2664,6 +3396,7 @@ module pmap_tb;
     core_rst_n   = 1'b0;
     fabric_rst_n = 1'b0;
     core_in_reset = 1'b1;
+    irq_model.core_reset_asserted();
     wait_core(40);
     core_rst_n   = 1'b1;
     fabric_rst_n = 1'b1;
