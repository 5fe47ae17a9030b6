--- a/rtl/zs_apb.v
+++ b/rtl/zs_apb.v
@@ -190,7 +190,7 @@
     wire       is_frame = is_global & (command_addr[5:0] == 6'd2);
     wire       is_page = (command_addr[13:9] == 5'b01000) & (command_addr[8:6] < 3'd5);
     wire       is_pedestal = command_addr[13];
-    wire       is_shadow = is_page & (command_addr[5:0] < 6'd11);
+    wire       is_shadow = is_page & (command_addr[5:0] < 6'd12);
     wire [2:0] page_number = command_addr[8:6];
     wire [1:0] page_index = page_number[1:0] - 2'd1;
 
--- a/rtl/zs_baseline.v
+++ b/rtl/zs_baseline.v
@@ -10,6 +10,7 @@
   input in_apply,
   input [11:0] threshold,
   input [7:0] step,
+  input [7:0] channel_mask,
   output out_valid,
   output [2:0] out_channel,
   output out_member,
@@ -20,15 +21,18 @@
   // settings in use
   reg [11:0] active_threshold;
   reg [7:0] active_step;
+  reg [7:0] active_mask;
   wire period_start = in_valid && in_channel == 3'd0;
 
   always @(posedge clk or negedge rst_n)
     if (!rst_n) begin
       active_threshold <= 12'h040;
       active_step <= 8'h01;
+      active_mask <= 8'h00;
     end else if (period_start && in_apply) begin
       active_threshold <= threshold;
       active_step <= step;
+      active_mask <= channel_mask;
     end
 
   // index and frame history
@@ -147,7 +151,8 @@
   end
 
   // stage b: detection, level, residual, commit candidate
-  // above is d > threshold, taken from the sign of d - threshold - 1 (~threshold is -threshold - 1)
+  // above is d > threshold, taken from the sign of d - threshold - 1 (~threshold is -threshold - 1),
+  // and never for a channel that the mask in use masks
   wire [12:0] difference = {a_value[11], a_value} - {a_baseline[11], a_baseline};
   wire [13:0] margin = {{2{a_value[11]}}, a_value} - {{2{a_baseline[11]}}, a_baseline}
                      + {{2{~active_threshold[11]}}, ~active_threshold};
@@ -169,7 +174,7 @@
 
   always @(posedge clk) begin
     b_channel <= a_channel;
-    b_above <= $signed(margin) >= 14'sd0;
+    b_above <= $signed(margin) >= 14'sd0 && !active_mask[a_channel];
     b_level <= level;
     b_residual <= residual;
     b_committed <= committed;
--- a/rtl/zs_part.v
+++ b/rtl/zs_part.v
@@ -44,6 +44,7 @@
     wire [11:0]            threshold;
     wire [7:0]             step;
     wire [3:0]             bin_shift;
+    wire [7:0]             channel_mask;
     wire                   damaged_inc;
     wire                   lost_inc;
     wire [6:0]             free_blocks;
@@ -69,6 +70,7 @@
         .threshold   (threshold),
         .step        (step),
         .bin_shift   (bin_shift),
+        .channel_mask (channel_mask),
         .damaged_inc (damaged_inc),
         .lost_inc    (lost_inc),
         .free_blocks (free_blocks),
@@ -187,6 +189,7 @@
         .in_apply    (fir_apply),
         .threshold   (threshold),
         .step        (step),
+        .channel_mask (channel_mask),
         .out_valid   (baseline_valid),
         .out_channel (baseline_channel),
         .out_member  (baseline_member),
--- a/rtl/zs_part_regs.v
+++ b/rtl/zs_part_regs.v
@@ -13,6 +13,7 @@
     output reg  [11:0]        threshold,
     output reg  [7:0]         step,
     output reg  [3:0]         bin_shift,
+    output reg  [7:0]         channel_mask,
     input  wire               damaged_inc,
     input  wire               lost_inc,
     input  wire [6:0]         free_blocks,
@@ -27,6 +28,7 @@
     localparam ADDR_THRESHOLD = 12'h008;
     localparam ADDR_STEP = 12'h009;
     localparam ADDR_BIN_SHIFT = 12'h00A;
+    localparam ADDR_CHANNEL_MASK = 12'h00B;
     localparam ADDR_DAMAGED = 12'h010;
     localparam ADDR_LOST = 12'h011;
     localparam ADDR_FREE_BLOCKS = 12'h012;
@@ -67,6 +69,7 @@
             threshold <= 12'h040;
             step <= 8'h01;
             bin_shift <= 4'h0;
+            channel_mask <= 8'h00;
         end else if (register_write) begin
             for (integer tap = 0; tap < TAPS; tap = tap + 1) begin
                 if (address_q == tap[11:0]) begin
@@ -82,6 +85,9 @@
             if (address_q == ADDR_BIN_SHIFT) begin
                 bin_shift <= wdata_q[3:0];
             end
+            if (address_q == ADDR_CHANNEL_MASK) begin
+                channel_mask <= wdata_q[7:0];
+            end
         end
     end
 
@@ -130,6 +136,7 @@
             ADDR_THRESHOLD:   read_value = {4'd0, threshold};
             ADDR_STEP:        read_value = {8'd0, step};
             ADDR_BIN_SHIFT:   read_value = {12'd0, bin_shift};
+            ADDR_CHANNEL_MASK: read_value = {8'd0, channel_mask};
             ADDR_DAMAGED:     read_value = damaged_q;
             ADDR_LOST:        read_value = lost_q;
             ADDR_FREE_BLOCKS: read_value = {9'd0, free_blocks};
