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
@@ -137,6 +139,9 @@
   bit inverted[CHANNELS];
   int window_from[CHANNELS][4];
   int window_to[CHANNELS][4];
+  // a scripted run starts at the sample with this number since the core reset
+  longint script_at[CHANNELS];
+  int script_length[CHANNELS];
   int upcoming_index;
   longint frame_position;
   longint upcoming_position;
@@ -195,6 +200,7 @@
   int order_channel[PARTITIONS];
   int damaged_seen[PARTITIONS];
   int clusters_of[PARTITIONS];
+  int clusters_of_channel[CHANNELS];
   int count_base_run;
   bit intact_from_set;
   longint intact_from_sample;
@@ -284,8 +290,8 @@
 
   task automatic read_options();
     rng = 64'h9E37_79B9_7F4A_7C15;
-    if (!$value$plusargs("test=%s", test_name))
-      test_name = "workload";
+    if (!$value$plusargs("test=%s", test_list))
+      test_list = "workload";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     if (!$value$plusargs("period_ns=%f", period))
@@ -353,6 +359,8 @@
         end
       end
       PATTERN: begin
+        if (model.since_reset == script_at[c])
+          run_left[c] = script_length[c];
         if (run_left[c] > 0) begin
           x = uniform(high_low, high_high);
           run_left[c]--;
@@ -783,6 +791,7 @@
     expected.seen = 1;
     expected.seen_damaged = cluster_damaged;
     clusters_of[p]++;
+    clusters_of_channel[cluster_channel]++;
     if (cluster_damaged)
       damaged_seen[p]++;
     while (model.closed_queue[p].size() > 0 && (model.closed_queue[p][0].seen || model.closed_queue[p][0].lost))
@@ -942,7 +951,7 @@
   endtask
 
   task automatic write_config(int partition, int offset, logic [31:0] value);
-    write_reg(page_address(partition, offset), value);
+    write_reg(page_address(partition, offset), value, model.refuses(offset));
     for (int p = 0; p < PARTITIONS; p++)
       if (partition < 0 || partition == p)
         model.write_shadow(p, offset, value);
@@ -966,6 +975,8 @@
               $sformatf("STEP of page %0d", partition));
     check_reg(page_address(partition, REG_BIN_SHIFT), model.read_shadow(partition < 0 ? 0 : partition, REG_BIN_SHIFT),
               $sformatf("BIN_SHIFT of page %0d", partition));
+    check_reg(page_address(partition, REG_CHANNEL_MASK), model.read_shadow(partition < 0 ? 0 : partition, REG_CHANNEL_MASK),
+              $sformatf("CHANNEL_MASK of page %0d", partition));
   endtask
 
   task automatic write_pedestal(int channel, int bin, int value);
@@ -992,9 +1003,12 @@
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
@@ -1015,6 +1029,7 @@
       if (reads > 4 || data != 1)
         fail($sformatf("COMMIT reads 0x%08h %0d cycles after its heartbeat", data, cycle - last_heartbeat_cycle));
     end
+    model.settle_commit();
   endtask
 
   // FRAME read well inside a frame
@@ -1087,6 +1102,7 @@
     for (int c = 0; c < CHANNELS; c++) begin
       run_left[c] = 0;
       gap_left[c] = 0;
+      script_at[c] = -1;
     end
     wait_strobes(quiet_samples);
     start = cycle;
@@ -1101,7 +1117,8 @@
       if (!allow_loss && pending_clusters() == 0 && header_frame + 1 == heartbeat_sample.size() && !in_cluster
           && cycle > last_word_cycle + 40)
         break;
-      if (allow_loss && cycle > last_word_cycle + 400 && !in_cluster)
+      // a heartbeat in the last cycles may still have its frame header on the way
+      if (allow_loss && cycle > last_word_cycle + 400 && !in_cluster && header_frame + 1 == heartbeat_sample.size())
         break;
       if (cycle > start + limit)
         fail($sformatf("%0d clusters never arrived, the first %s; frame headers up to %0d of %0d", pending_clusters(),
@@ -1922,7 +1939,7 @@
   // field widths and unmapped addresses
   task automatic check_register_map();
     int unmapped[10];
-    unmapped = '{'h000C, 'h00FC, 'h0100, 'h3FFC, 'h402C, 'h4030, 'h404C, 'h40FC, 'h4500, 'h7FFC};
+    unmapped = '{'h000C, 'h00FC, 'h0100, 'h3FFC, 'h4030, 'h403C, 'h404C, 'h40FC, 'h4500, 'h7FFC};
     for (int k = 0; k < 8; k++) begin
       write_reg(page_address(0, 4 * k), 32'hFFFF_FFFF);
       if (k < FIR_TAPS)
@@ -1931,6 +1948,7 @@
     write_config(0, REG_THRESHOLD, 32'hFFFF_FFFF);
     write_config(0, REG_STEP, 32'hFFFF_FFFF);
     write_config(0, REG_BIN_SHIFT, 32'hFFFF_FFFF);
+    write_config(0, REG_CHANNEL_MASK, 32'hFFFF_FFFF);
     check_shadows(0);
     check_shadows(PAGE_ALL);
     foreach (unmapped[k]) begin
@@ -2163,6 +2181,293 @@
     check_counters();
   endtask
 
+  // channel mask
+
+  task automatic check_masks();
+    for (int p = PAGE_ALL; p < PARTITIONS; p++)
+      check_reg(page_address(p, REG_CHANNEL_MASK), model.read_shadow(p < 0 ? 0 : p, REG_CHANNEL_MASK),
+                $sformatf("CHANNEL_MASK of page %0d", p));
+  endtask
+
+  task automatic check_all_shadows();
+    for (int p = PAGE_ALL; p < PARTITIONS; p++)
+      check_shadows(p);
+  endtask
+
+  function automatic void script_run(int c, longint at, int length);
+    if (at < model.since_reset)
+      fail($sformatf("run of ch %0d scripted at sample %0d, which has passed (now %0d)", c, at, model.since_reset));
+    script_at[c] = at;
+    script_length[c] = length;
+  endfunction
+
+  // channels that start runs only when scripted
+  function automatic void scripted_only(int channels[$]);
+    foreach (channels[k]) begin
+      kind[channels[k]] = PATTERN;
+      run_left[channels[k]] = 0;
+      gap_min[channels[k]] = 1 << 30;
+      gap_max[channels[k]] = 1 << 30;
+      gap_left[channels[k]] = 1 << 30;
+    end
+  endfunction
+
+  task automatic wait_sample(longint number);
+    if (model.since_reset > number)
+      fail($sformatf("sample %0d has already passed (now %0d)", number, model.since_reset));
+    while (model.since_reset < number)
+      @(posedge clk);
+  endtask
+
+  // every cluster that the model closed has arrived, with no cluster open in the model
+  task automatic wait_delivered(longint limit = 3000);
+    longint start;
+    start = cycle;
+    while (model.open_pieces() > 0 || pending_clusters() > 0 || in_cluster || cycle < last_word_cycle + 40) begin
+      @(posedge clk);
+      if (cycle > start + limit)
+        fail($sformatf("%0d clusters never arrived, the first %s", pending_clusters(), first_pending()));
+    end
+  endtask
+
+  // Two channels of each partition, all eight lanes among them, are masked at heartbeat H1 while their
+  // runs are at chosen points, stay masked for three frames with long runs above the threshold, and are
+  // unmasked at H2 with runs around it. The masks are then set again, kept through an APB reset, and
+  // cleared by a core reset.
+  task automatic test_mask();
+    int scripted[$];
+    int masks[PARTITIONS];
+    int offsets[8];
+    int lengths[8];
+    int counts[8];
+    int applied;
+    int broadcast;
+    int value;
+    longint h1;
+    longint h2;
+    longint h3;
+    for (int p = 0; p < PARTITIONS; p++) begin
+      scripted.push_back(p * LANES + (2 * p + 1) % LANES);
+      scripted.push_back(p * LANES + (2 * p + 4) % LANES);
+    end
+    load_pedestals(0, 3, 60, 320);
+
+    // broadcast then per partition, read back through every page
+    check_masks();
+    broadcast = uniform(1, 255);
+    write_config(PAGE_ALL, REG_CHANNEL_MASK, 32'(broadcast));
+    check_masks();
+    for (int p = 1; p < PARTITIONS; p++) begin
+      value = (broadcast + 37 * p) % 255 + 1;
+      write_config(p, REG_CHANNEL_MASK, 32'(value));
+      check_masks();
+    end
+    write_config(0, REG_CHANNEL_MASK, 32'hFFFF_FF00 | 32'(255 - broadcast));
+    check_all_shadows();
+
+    // traffic with no mask, then the masks that H1 takes into use
+    write_config(PAGE_ALL, REG_CHANNEL_MASK, 0);
+    standard_config(60, 2, 12);
+    commit();
+    run_low = 1;
+    run_high = 4;
+    gap_low = 10;
+    gap_high = 30;
+    set_pattern();
+    scripted_only(scripted);
+    start_traffic(64);
+    wait_strobes(20);
+    wait_commit_applied();
+    for (int p = 0; p < PARTITIONS; p++)
+      masks[p] = 0;
+    foreach (scripted[k])
+      masks[scripted[k] / LANES] |= 1 << (scripted[k] % LANES);
+    for (int p = 0; p < PARTITIONS; p++)
+      write_config(p, REG_CHANNEL_MASK, 32'(masks[p]));
+
+    // mask writes while the commit is pending are refused and change nothing
+    applied = model.commits_applied;
+    commit();
+    heartbeat_hold = 1;
+    if (!model.commit_pending)
+      fail("no commit pending for the refused mask writes");
+    write_config(PAGE_ALL, REG_CHANNEL_MASK, 32'(~masks[0] & 'hff));
+    for (int p = 0; p < PARTITIONS; p++)
+      write_config(p, REG_CHANNEL_MASK, 32'(~masks[p] & 'hff));
+    check_all_shadows();
+    check_reg(REG_COMMIT, 1, "COMMIT with the mask writes refused");
+
+    // runs at chosen points around H1: open short clusters, continued parts of runs longer than 56,
+    // a run of exactly 56 members, a continued part of one sample, and runs that end at or start at H1
+    h1 = model.since_reset + 130;
+    next_heartbeat = h1;
+    offsets = '{-10, -100, -57, -51, -52, -20, -1, 0};
+    lengths = '{50, 150, 80, 80, 80, 21, 30, 30};
+    foreach (scripted[k])
+      script_run(scripted[k], h1 + offsets[k], lengths[k]);
+    foreach (scripted[k])
+      counts[k] = clusters_of_channel[scripted[k]];
+    heartbeat_hold = 0;
+    wait_sample(h1 + 1);
+    if (model.commits_applied != applied + 1 || !model.masked(scripted[0]))
+      fail("the mask commit did not apply at H1");
+
+    // masked channels above the threshold hold no block and count no loss
+    foreach (scripted[k])
+      script_run(scripted[k], h1 + 8, 120);
+    wait_commit_applied();
+    wait_sample(h1 + 10);
+    quiet = 1;
+    wait_delivered();
+    if (model.since_reset >= h1 + 128)
+      fail("the masked runs ended before the pool was read");
+    for (int p = 0; p < PARTITIONS; p++) begin
+      check_reg(page_address(p, REG_FREE_BLOCKS), free_blocks_expected(p), $sformatf("FREE_BLOCKS of partition %0d with masked runs", p));
+      check_reg(page_address(p, REG_LOST), 0, $sformatf("LOST of partition %0d with masked runs", p));
+      check_reg(page_address(p, REG_DAMAGED), 0, $sformatf("DAMAGED of partition %0d with masked runs", p));
+    end
+    quiet = 0;
+    foreach (scripted[k])
+      if (clusters_of_channel[scripted[k]] != counts[k] + (offsets[k] < 0 ? (5 - offsets[k] + MAX_LENGTH - 1) / MAX_LENGTH : 0))
+        fail($sformatf("ch %0d sent %0d clusters around H1", scripted[k], clusters_of_channel[scripted[k]] - counts[k]));
+
+    // unmask at H2, three frames after H1, with the baseline of each masked channel moved by its runs
+    wait_sample(h1 + 130);
+    write_config(PAGE_ALL, REG_CHANNEL_MASK, 0);
+    applied = model.commits_applied;
+    commit();
+    h2 = next_heartbeat;
+    if (h2 != h1 + 192)
+      fail($sformatf("H2 at sample %0d, expected %0d", h2, h1 + 192));
+    offsets = '{-40, -30, -2, 0, 3, -5, -5, 1};
+    lengths = '{80, 30, 10, 5, 4, 5, 6, 1};
+    foreach (scripted[k])
+      script_run(scripted[k], h2 + offsets[k], lengths[k]);
+    foreach (scripted[k])
+      counts[k] = clusters_of_channel[scripted[k]];
+    wait_sample(h2 + 1);
+    if (model.commits_applied != applied + 1 || model.masked(scripted[0]))
+      fail("the unmask commit did not apply at H2");
+    wait_commit_applied();
+    wait_sample(h2 + 70);
+    foreach (scripted[k])
+      if (clusters_of_channel[scripted[k]] != counts[k] + (offsets[k] + lengths[k] > 0 ? 1 : 0))
+        fail($sformatf("ch %0d sent %0d clusters after H2", scripted[k], clusters_of_channel[scripted[k]] - counts[k]));
+    foreach (scripted[k]) begin
+      gap_min[scripted[k]] = gap_low;
+      gap_max[scripted[k]] = gap_high;
+      gap_left[scripted[k]] = uniform(1, gap_high);
+    end
+    wait_strobes(100);
+    drain();
+    check_counters();
+
+    // random masks at H3 over runs at random points
+    for (int p = 0; p < PARTITIONS; p++)
+      write_config(p, REG_CHANNEL_MASK, 32'(masks[p] | uniform(0, 255) & uniform(0, 255)));
+    wait_sample(next_heartbeat + 10);
+    commit();
+    h3 = next_heartbeat;
+    foreach (scripted[k])
+      script_run(scripted[k], h3 + uniform(-40, 2), uniform(1, 120));
+    wait_sample(h3 + 1);
+    wait_commit_applied();
+    wait_strobes(uniform(5, 40));
+
+    // an APB reset keeps the masks in use and the shadows
+    #(uniform_real(0.0, PCLK_PERIOD));
+    apb_reset(reset_length());
+    wait_pclk(3);
+    check_masks();
+    wait_strobes(100);
+
+    // a core reset clears them, so the channels masked before it send clusters under the reset values
+    #(uniform_real(0.0, period));
+    core_reset(reset_length());
+    wait_pclk(3);
+    check_reset_registers();
+    foreach (scripted[k])
+      counts[k] = clusters_of_channel[scripted[k]];
+    start_traffic(4);
+    foreach (scripted[k])
+      script_run(scripted[k], uniform(5, 30), uniform(1, 20));
+    wait_strobes(120);
+    drain();
+    check_counters();
+    foreach (scripted[k])
+      if (clusters_of_channel[scripted[k]] == counts[k])
+        fail($sformatf("ch %0d sent no cluster after the core reset", scripted[k]));
+  endtask
+
+  // A hot channel of partition 0, above the threshold for whole frames, over a slow link: unmasked it
+  // fills the pool and the descriptor queue, so the other channels of its partition lose clusters.
+  // Masked, with the same traffic, every cluster arrives.
+  task automatic test_hotmask();
+    localparam int HOT = 5;
+    localparam int HOT_FRAMES = 24;
+    localparam int HOT_READY_PERCENT = 4;
+    int scripted[$];
+    int others_lost;
+    int delivered;
+    zs_run run;
+    load_pedestals(0, 0, 60, 320);
+    standard_config(60, 2, 12);
+    commit();
+    run_low = 1;
+    run_high = 2;
+    gap_low = 40;
+    gap_high = 80;
+    set_pattern();
+    for (int c = LANES; c < CHANNELS; c++)
+      kind[c] = SILENT;
+    scripted.push_back(HOT);
+    scripted_only(scripted);
+    start_traffic(64);
+    wait_strobes(20);
+    wait_commit_applied();
+
+    for (int round = 0; round < 2; round++) begin
+      if (round == 1) begin
+        clear_counters();
+        allow_loss = 0;
+        write_config(0, REG_CHANNEL_MASK, 1 << HOT);
+        commit();
+        wait_sample(next_heartbeat + 1);
+        wait_commit_applied();
+      end else
+        allow_loss = 1;
+      delivered = clusters_of[0] - clusters_of_channel[HOT];
+      wait_sample(next_heartbeat - 2);
+      script_run(HOT, next_heartbeat, HOT_FRAMES * frame_length);
+      ready_mode = 2;
+      ready_percent = HOT_READY_PERCENT;
+      wait_strobes(HOT_FRAMES * frame_length + 10);
+      ready_mode = 0;
+      drain();
+      check_counters(round == 0);
+      delivered = clusters_of[0] - clusters_of_channel[HOT] - delivered;
+
+      // losses of the other channels of partition 0, which the counters already matched
+      others_lost = 0;
+      foreach (model.runs[i]) begin
+        run = model.runs[i];
+        if (run.epoch != model.epoch || run.id < count_base_run || run.channel >= LANES || run.channel == HOT)
+          continue;
+        foreach (run.pieces[k])
+          if (!run.pieces[k].seen || run.pieces[k].seen_damaged) begin
+            others_lost++;
+            break;
+          end
+      end
+      $display("hot channel %0s: %0d clusters of the other channels of partition 0 arrived, %0d runs lost or damaged",
+               pick(round == 1, "masked", "unmasked"), delivered, others_lost);
+      if (round == 0 && others_lost == 0)
+        fail("the unmasked hot channel cost the other channels of its partition no cluster");
+      if (delivered < 100)
+        fail($sformatf("only %0d clusters of the other channels of partition 0", delivered));
+    end
+  endtask
+
   task automatic run_entry();
     case (test_name)
       "workload": test_workload();
@@ -2177,30 +2482,23 @@
       "resets": test_resets();
       "pedestal": test_pedestal();
       "damage": test_damage();
+      "mask": test_mask();
+      "hotmask": test_hotmask();
       default: fail($sformatf("unknown test %s", test_name));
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
@@ -2216,6 +2514,9 @@
       gap_max[c] = 12;
       gated[c] = 0;
       inverted[c] = 0;
+      script_at[c] = -1;
+      script_length[c] = 0;
+      clusters_of_channel[c] = 0;
       for (int w = 0; w < 4; w++) begin
         window_from[c][w] = 0;
         window_to[c][w] = -1;
@@ -2224,8 +2525,6 @@
     upcoming_index = 0;
     frame_position = 0;
     upcoming_position = 0;
-    for (int k = 0; k < RING; k++)
-      strobe_cycle_of[k] = 0;
     analog_gap_low = 10;
     analog_gap_high = 40;
     analog_amp_low = 80;
@@ -2249,24 +2548,6 @@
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
@@ -2285,6 +2566,64 @@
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
@@ -2317,7 +2656,7 @@
       end
     join_none
     start_up();
-    run_entry();
+    run_tests();
     finish_run();
   end
 
