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
@@ -155,6 +159,12 @@
                        - {{4{a_pending_sum[9]}}, a_pending_sum};
   wire [9:0] level = difference[12] ? 10'd0 : |difference[11:10] ? 10'd1023 : difference[9:0];
   wire commit_overflow = a_commit_sum[12] != a_commit_sum[11];
+
+  // a masked channel is never above
+  // The comparison is kept as a net of its own so that an ECO on the layout of release 1.1 can take it
+  // as it stands.
+  (* keep *) wire over_threshold = $signed(margin) >= 14'sd0;
+  wire masked = active_mask[a_channel];
   wire [11:0] committed = commit_overflow ? {a_commit_sum[12], {11{~a_commit_sum[12]}}} : a_commit_sum[11:0];
 
   reg [13:0] b_residual;
@@ -169,7 +179,7 @@
 
   always @(posedge clk) begin
     b_channel <= a_channel;
-    b_above <= $signed(margin) >= 14'sd0;
+    b_above <= over_threshold && !masked;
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
 
@@ -138,8 +144,13 @@
     end
 
     // acknowledge, read data is zero outside the acknowledge cycle
+    // The mask is read beside the other registers, whose select is kept as a net of its own so that
+    // an ECO on the layout of release 1.1 can take that select as it stands.
     reg        ack_q;
     reg [15:0] rdata_q;
+    wire       read_access = register_access & ~write_q;
+    (* keep *) wire [15:0] register_data = read_access ? read_value : 16'd0;
+    wire [15:0] mask_data = (read_access && address_q == ADDR_CHANNEL_MASK) ? {8'd0, channel_mask} : 16'd0;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -147,7 +158,7 @@
             rdata_q <= 16'd0;
         end else begin
             ack_q <= register_access;
-            rdata_q <= (register_access & ~write_q) ? read_value : 16'd0;
+            rdata_q <= register_data | mask_data;
         end
     end
 
