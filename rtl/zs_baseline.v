module zs_baseline (
  input clk,
  input rst_n,
  input scan_en,
  input in_valid,
  input [2:0] in_channel,
  input signed [11:0] in_value,
  input [11:0] in_index,
  input [5:0] in_frame,
  input in_apply,
  input [11:0] threshold,
  input [7:0] step,
  input [7:0] channel_mask,
  output out_valid,
  output [2:0] out_channel,
  output out_member,
  output [9:0] out_level,
  output [11:0] out_index,
  output [5:0] out_frame);

  // settings in use
  reg [11:0] active_threshold;
  reg [7:0] active_step;
  reg [7:0] active_mask;
  wire period_start = in_valid && in_channel == 3'd0;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      active_threshold <= 12'h040;
      active_step <= 8'h01;
      active_mask <= 8'h00;
    end else if (period_start && in_apply) begin
      active_threshold <= threshold;
      active_step <= step;
      active_mask <= channel_mask;
    end

  // index and frame history
  // the history moves at the first sample of a period, and the output copy taken in that edge then holds
  // for all eight outputs of the period
  reg [17:0] history1;
  reg [17:0] history2;
  reg [17:0] history3;
  reg [17:0] position;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      history1 <= 18'd0;
      history2 <= 18'd0;
      history3 <= 18'd0;
      position <= 18'd0;
    end else if (period_start) begin
      history1 <= {in_index, in_frame};
      history2 <= history1;
      history3 <= history2;
      position <= history3;
    end

  // channel rows
  wire [11:0] row_baseline [0:7];
  wire [8:0] row_pending1 [0:7];
  wire [8:0] row_pending2 [0:7];
  wire [8:0] row_pending3 [0:7];
  wire [4:0] row_above [0:7];
  wire [29:0] row_levels [0:7];

  reg b_valid;
  reg [2:0] b_channel;
  reg b_above;
  reg [9:0] b_level;
  wire [11:0] next_baseline;
  wire [8:0] next_pending;

  genvar c;
  generate
    for (c = 0; c < 8; c = c + 1) begin : row
      localparam [2:0] CHANNEL = c;
      wire row_clock;
      reg [11:0] baseline;
      reg [8:0] pending1;
      reg [8:0] pending2;
      reg [8:0] pending3;
      reg [4:0] above;
      reg [29:0] levels;

      // the gate is open in reset, so the row also resets when rst_n is low from the start without an edge
      zs_clock_gate u_gate (
        .clk(clk),
        .enable((b_valid && b_channel == CHANNEL) || !rst_n),
        .scan_en(scan_en),
        .gclk(row_clock));

      always @(posedge row_clock or negedge rst_n)
        if (!rst_n) begin
          baseline <= 12'd0;
          pending1 <= 9'd0;
          pending2 <= 9'd0;
          pending3 <= 9'd0;
          above <= 5'd0;
          levels <= 30'd0;
        end else begin
          baseline <= next_baseline;
          pending1 <= next_pending;
          pending2 <= pending1;
          pending3 <= pending2;
          above <= {above[3:0], b_above};
          levels <= {levels[19:0], b_level};
        end

      assign row_baseline[c] = baseline;
      assign row_pending1[c] = pending1;
      assign row_pending2[c] = pending2;
      assign row_pending3[c] = pending3;
      assign row_above[c] = above;
      assign row_levels[c] = levels;
    end
  endgenerate

  // stage a: row read and partial sums
  // pending updates are stored as computed and discarded here on read, from the above flags of the
  // samples that followed them
  wire [11:0] read_baseline = row_baseline[in_channel];
  wire [8:0] read_pending1 = row_pending1[in_channel];
  wire [8:0] read_pending2 = row_pending2[in_channel];
  wire [8:0] read_pending3 = row_pending3[in_channel];
  wire [1:0] read_recent = row_above[in_channel][1:0];
  wire [8:0] live_pending2 = read_recent[0] ? 9'd0 : read_pending2;
  wire [8:0] live_pending3 = |read_recent ? 9'd0 : read_pending3;
  wire [12:0] commit_sum = {read_baseline[11], read_baseline} + {{4{live_pending3[8]}}, live_pending3};
  wire [9:0] pending_sum = {read_pending1[8], read_pending1} + {live_pending2[8], live_pending2};

  reg a_valid;
  reg [2:0] a_channel;
  reg [11:0] a_value;
  reg [11:0] a_baseline;
  reg [12:0] a_commit_sum;
  reg [9:0] a_pending_sum;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      a_valid <= 1'b0;
    else
      a_valid <= in_valid;

  always @(posedge clk) begin
    a_channel <= in_channel;
    a_value <= in_value;
    a_baseline <= read_baseline;
    a_commit_sum <= commit_sum;
    a_pending_sum <= pending_sum;
  end

  // stage b: detection, level, residual, commit candidate
  // above is d > threshold, taken from the sign of d - threshold - 1 (~threshold is -threshold - 1)
  wire [12:0] difference = {a_value[11], a_value} - {a_baseline[11], a_baseline};
  wire [13:0] margin = {{2{a_value[11]}}, a_value} - {{2{a_baseline[11]}}, a_baseline}
                     + {{2{~active_threshold[11]}}, ~active_threshold};
  wire [13:0] residual = {{2{a_value[11]}}, a_value} - {a_commit_sum[12], a_commit_sum}
                       - {{4{a_pending_sum[9]}}, a_pending_sum};
  wire [9:0] level = difference[12] ? 10'd0 : |difference[11:10] ? 10'd1023 : difference[9:0];
  wire commit_overflow = a_commit_sum[12] != a_commit_sum[11];

  // a masked channel is never above
  wire masked = active_mask[a_channel];
  wire [11:0] committed = commit_overflow ? {a_commit_sum[12], {11{~a_commit_sum[12]}}} : a_commit_sum[11:0];

  reg [13:0] b_residual;
  reg [11:0] b_committed;
  reg [11:0] b_baseline;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      b_valid <= 1'b0;
    else
      b_valid <= a_valid;

  always @(posedge clk) begin
    b_channel <= a_channel;
    b_above <= $signed(margin) >= 14'sd0 && !masked;
    b_level <= level;
    b_residual <= residual;
    b_committed <= committed;
    b_baseline <= a_baseline;
  end

  // stage c: membership, new update, row write
  wire [4:0] recent = row_above[b_channel];
  wire member = b_above || |recent;
  wire frozen = b_above || recent[0] || recent[1];
  wire signed [13:0] signed_residual = b_residual;
  wire signed [13:0] limit = {6'd0, active_step};
  wire over = signed_residual > limit;
  wire under = signed_residual < -limit;
  wire [8:0] clamped = over ? {1'b0, active_step} : under ? -{1'b0, active_step} : b_residual[8:0];

  assign next_pending = frozen ? 9'd0 : clamped;
  assign next_baseline = member ? b_baseline : b_committed;

  // samples since reset
  reg [1:0] periods;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      periods <= 2'd0;
    else if (b_valid && b_channel == 3'd7 && periods != 2'd3)
      periods <= periods + 2'd1;

  // outputs
  reg result_valid;
  reg [2:0] result_channel;
  reg result_member;
  reg [9:0] result_level;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= b_valid;

  always @(posedge clk) begin
    result_channel <= b_channel;
    result_member <= member && periods == 2'd3;
    result_level <= row_levels[b_channel][29:20];
  end

  assign out_valid = result_valid;
  assign out_channel = result_channel;
  assign out_member = result_member;
  assign out_level = result_level;
  assign out_index = position[17:6];
  assign out_frame = position[5:0];

endmodule
