--- a/tb/zs_model.sv
+++ b/tb/zs_model.sv
@@ -16,6 +16,7 @@
     logic [11:0] threshold;
     logic [7:0] step;
     logic [3:0] bin_shift;
+    logic [LANES-1:0] channel_mask;
   } zs_config_t;
 
   function automatic zs_config_t reset_config();
@@ -25,6 +26,7 @@
     value.threshold = 12'h040;
     value.step = 8'h01;
     value.bin_shift = 4'h0;
+    value.channel_mask = 8'h00;
     return value;
   endfunction
 
@@ -118,6 +120,9 @@
     zs_config_t shadow[PARTITIONS];
     zs_config_t active[PARTITIONS];
     bit commit_armed;
+    // pending lasts 16 cycles past the applying heartbeat, which a model fed by samples cannot see, so
+    // settle_commit ends it
+    bit commit_pending;
     int commits_applied;
 
     int pedestal[CHANNELS][BINS];
@@ -194,6 +199,7 @@
         active[p] = reset_config();
       end
       commit_armed = 0;
+      commit_pending = 0;
       since_reset = 0;
       frame = 0;
       index = -1;
@@ -237,8 +243,15 @@
       pedestal_known[channel][bin] = 1;
     endfunction
 
-    // register writes that were accepted
+    // shadow registers and COMMIT refuse writes while a commit is pending
+    function bit refuses(int offset);
+      return commit_pending && offset <= 'h2C;
+    endfunction
+
+    // register writes, with no effect where refused
     function void write_shadow(int partition, int offset, logic [31:0] data);
+      if (refuses(offset))
+        return;
       if (offset < 'h20) begin
         if (offset / 4 < FIR_TAPS)
           shadow[partition].coeff[offset / 4] = data[11:0];
@@ -248,6 +261,8 @@
         shadow[partition].step = data[7:0];
       else if (offset == 'h28)
         shadow[partition].bin_shift = data[3:0];
+      else if (offset == 'h2C)
+        shadow[partition].channel_mask = data[7:0];
     endfunction
 
     function logic [31:0] read_shadow(int partition, int offset);
@@ -259,12 +274,25 @@
         return {24'd0, shadow[partition].step};
       if (offset == 'h28)
         return {28'd0, shadow[partition].bin_shift};
+      if (offset == 'h2C)
+        return {24'd0, shadow[partition].channel_mask};
       return 32'd0;
     endfunction
 
     // the next heartbeat takes the shadows into use
     function void arm_commit();
       commit_armed = 1;
+      commit_pending = 1;
+    endfunction
+
+    function void settle_commit();
+      if (commit_armed)
+        fail("a commit settles before its heartbeat");
+      commit_pending = 0;
+    endfunction
+
+    function bit masked(int channel);
+      return active[channel / LANES].channel_mask[channel % LANES];
     endfunction
 
     function int bin_of(int partition);
@@ -384,7 +412,7 @@
 
       // detection
       d = f - baseline[c];
-      above = d > signed12(active[p].threshold);
+      above = d > signed12(active[p].threshold) && !masked(c);
       level = clamp(d, 0, LEVEL_MAX);
       if (window_unknown && above)
         fail($sformatf("ch %0d is above with unknown pedestals in its filter window", c));
--- a/tb/zs_core_tb.sv
+++ b/tb/zs_core_tb.sv
@@ -16,6 +16,7 @@
   localparam int REG_THRESHOLD = 'h20;
   localparam int REG_STEP = 'h24;
   localparam int REG_BIN_SHIFT = 'h28;
+  localparam int REG_CHANNEL_MASK = 'h2C;
   localparam int REG_DAMAGED = 'h40;
   localparam int REG_LOST = 'h44;
   localparam int REG_FREE_BLOCKS = 'h48;
@@ -88,6 +89,7 @@
   );
 
   // run options
+  string test_list;
   string test_name;
   int seed;
   real period;
@@ -284,8 +286,8 @@
 
   task automatic read_options();
     rng = 64'h9E37_79B9_7F4A_7C15;
-    if (!$value$plusargs("test=%s", test_name))
-      test_name = "workload";
+    if (!$value$plusargs("test=%s", test_list))
+      test_list = "workload";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     if (!$value$plusargs("period_ns=%f", period))
@@ -942,7 +944,7 @@
   endtask
 
   task automatic write_config(int partition, int offset, logic [31:0] value);
-    write_reg(page_address(partition, offset), value);
+    write_reg(page_address(partition, offset), value, model.refuses(offset));
     for (int p = 0; p < PARTITIONS; p++)
       if (partition < 0 || partition == p)
         model.write_shadow(p, offset, value);
@@ -966,6 +968,8 @@
               $sformatf("STEP of page %0d", partition));
     check_reg(page_address(partition, REG_BIN_SHIFT), model.read_shadow(partition < 0 ? 0 : partition, REG_BIN_SHIFT),
               $sformatf("BIN_SHIFT of page %0d", partition));
+    check_reg(page_address(partition, REG_CHANNEL_MASK), model.read_shadow(partition < 0 ? 0 : partition, REG_CHANNEL_MASK),
+              $sformatf("CHANNEL_MASK of page %0d", partition));
   endtask
 
   task automatic write_pedestal(int channel, int bin, int value);
@@ -992,9 +996,12 @@
   // heartbeats are held back while the COMMIT write is in flight and for a few cycles
   // after it ends, so the model knows which heartbeat applies it
   task automatic commit();
+    bit refused;
     heartbeat_hold = 1;
-    write_reg(REG_COMMIT, 1);
-    model.arm_commit();
+    refused = model.commit_pending;
+    write_reg(REG_COMMIT, 1, refused);
+    if (!refused)
+      model.arm_commit();
     heartbeat_not_before = cycle + 6;
     heartbeat_hold = 0;
   endtask
@@ -1015,6 +1022,7 @@
       if (reads > 4 || data != 1)
         fail($sformatf("COMMIT reads 0x%08h %0d cycles after its heartbeat", data, cycle - last_heartbeat_cycle));
     end
+    model.settle_commit();
   endtask
 
   // FRAME read well inside a frame
@@ -1922,7 +1930,7 @@
   // field widths and unmapped addresses
   task automatic check_register_map();
     int unmapped[10];
-    unmapped = '{'h000C, 'h00FC, 'h0100, 'h3FFC, 'h402C, 'h4030, 'h404C, 'h40FC, 'h4500, 'h7FFC};
+    unmapped = '{'h000C, 'h00FC, 'h0100, 'h3FFC, 'h4030, 'h403C, 'h404C, 'h40FC, 'h4500, 'h7FFC};
     for (int k = 0; k < 8; k++) begin
       write_reg(page_address(0, 4 * k), 32'hFFFF_FFFF);
       if (k < FIR_TAPS)
@@ -1931,6 +1939,7 @@
     write_config(0, REG_THRESHOLD, 32'hFFFF_FFFF);
     write_config(0, REG_STEP, 32'hFFFF_FFFF);
     write_config(0, REG_BIN_SHIFT, 32'hFFFF_FFFF);
+    write_config(0, REG_CHANNEL_MASK, 32'hFFFF_FFFF);
     check_shadows(0);
     check_shadows(PAGE_ALL);
     foreach (unmapped[k]) begin
@@ -2181,26 +2190,17 @@
     endcase
   endtask
 
-
-  initial begin
-    failed = 0;
-    clk = 0;
-    pclk = 0;
-    read_options();
-    cycle = 0;
-    rise_time = -1.0;
-    pclk_rise_time = 0.0;
+  // stimulus and scoreboard settings that every test starts from
+  function automatic void test_defaults();
     strobe_on = 0;
     strobe_blocked = 1;
     model_live = 0;
     next_strobe = 0;
     strobe_jitter = 0;
-    strobes_fed = 0;
     frame_length = 64;
     next_heartbeat = 1;
     heartbeat_hold = 0;
     heartbeat_not_before = 0;
-    last_heartbeat_cycle = 0;
     quiet = 0;
     for (int c = 0; c < CHANNELS; c++) begin
       kind[c] = SILENT;
@@ -2224,8 +2224,6 @@
     upcoming_index = 0;
     frame_position = 0;
     upcoming_position = 0;
-    for (int k = 0; k < RING; k++)
-      strobe_cycle_of[k] = 0;
     analog_gap_low = 10;
     analog_gap_high = 40;
     analog_amp_low = 80;
@@ -2249,24 +2247,6 @@
     measure_cycles = 0;
     ready_mode = 0;
     ready_percent = 100;
-    judge_outputs = 0;
-    word_waiting = 0;
-    presented_since = 0;
-    presented_ready = 0;
-    ready_cycles = 0;
-    in_cluster = 0;
-    cluster_channel = 0;
-    cluster_frame = 0;
-    cluster_index = 0;
-    cluster_length = 0;
-    cluster_continued = 0;
-    words_left = 0;
-    cluster_damaged = 0;
-    expect_reset_header = 1;
-    header_frame = -1;
-    words_seen = 0;
-    last_word_cycle = 0;
-    clusters_seen = 0;
     allow_loss = 0;
     for (int p = 0; p < PARTITIONS; p++) begin
       order_time[p] = -1;
@@ -2285,6 +2265,64 @@
     measure_span = 0;
     header_cycle = 0;
     spans_checked = 0;
+  endfunction
+
+  // A run may name several tests, separated by commas. Each one after the first starts from both
+  // resets and the default settings, with the pedestals that the tests before it loaded.
+  task automatic run_tests();
+    string name;
+    int first;
+    first = 0;
+    for (int k = 0; k <= test_list.len(); k++)
+      if (k == test_list.len() || test_list[k] == ",") begin
+        name = test_list.substr(first, k - 1);
+        first = k + 1;
+        if (name.len() == 0)
+          fail($sformatf("empty test name in %s", test_list));
+        if (test_name.len() > 0) begin
+          test_defaults();
+          repeat (20) @(posedge clk);
+          both_resets(reset_length());
+          wait_pclk(3);
+          check_reg(REG_ID, ID_VALUE, "ID");
+        end
+        test_name = name;
+        run_entry();
+      end
+  endtask
+
+  initial begin
+    failed = 0;
+    clk = 0;
+    pclk = 0;
+    read_options();
+    test_name = "";
+    cycle = 0;
+    rise_time = -1.0;
+    pclk_rise_time = 0.0;
+    strobes_fed = 0;
+    last_heartbeat_cycle = 0;
+    for (int k = 0; k < RING; k++)
+      strobe_cycle_of[k] = 0;
+    test_defaults();
+    judge_outputs = 0;
+    word_waiting = 0;
+    presented_since = 0;
+    presented_ready = 0;
+    ready_cycles = 0;
+    in_cluster = 0;
+    cluster_channel = 0;
+    cluster_frame = 0;
+    cluster_index = 0;
+    cluster_length = 0;
+    cluster_continued = 0;
+    words_left = 0;
+    cluster_damaged = 0;
+    expect_reset_header = 1;
+    header_frame = -1;
+    words_seen = 0;
+    last_word_cycle = 0;
+    clusters_seen = 0;
     reset_edges = 0;
     epoch_due = 1;
     rise_cycle = 0;
@@ -2317,7 +2355,7 @@
       end
     join_none
     start_up();
-    run_entry();
+    run_tests();
     finish_run();
   end
 
