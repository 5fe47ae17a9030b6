module zs_cluster (
  input clk,
  input rst_n,
  input scan_en,
  input in_valid,
  input [2:0] in_channel,
  input in_member,
  input [9:0] in_level,
  input [11:0] in_index,
  input [5:0] in_frame,
  output ring_wr_en,
  output [8:0] ring_wr_addr,
  output [15:0] ring_wr_data,
  input free_valid,
  input [5:0] free_block,
  output desc_valid,
  output [37:0] desc_data,
  input desc_ready,
  input [8:0] read_address,
  output read_wait,
  output damaged_inc,
  output lost_inc,
  output [6:0] free_blocks);

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] OPEN = 2'd1;
  localparam [1:0] SPLIT = 2'd2;
  localparam [1:0] DROP = 2'd3;

  // channel rows
  wire [1:0] row_state [0:7];
  wire row_owned [0:7];
  wire [8:0] row_pointer [0:7];
  wire [5:0] row_first [0:7];
  wire [5:0] row_length [0:7];
  wire [17:0] row_position [0:7];
  wire row_continued [0:7];
  wire row_held [0:7];
  wire [9:0] row_held_level [0:7];

  wire [1:0] state = row_state[in_channel];
  wire owned = row_owned[in_channel];
  wire [8:0] pointer = row_pointer[in_channel];
  wire [5:0] first = row_first[in_channel];
  wire [5:0] length = row_length[in_channel];
  wire [17:0] position = row_position[in_channel];
  wire continued = row_continued[in_channel];
  wire held = row_held[in_channel];
  wire [9:0] held_level = row_held_level[in_channel];

  reg [1:0] next_state;
  wire next_owned;
  wire [8:0] next_pointer;
  wire [5:0] next_first;
  wire [5:0] next_length;
  wire [17:0] next_position;
  wire next_continued;
  wire next_held;
  wire row_write = in_valid && (in_member || state != IDLE);

  genvar c;
  generate
    for (c = 0; c < 8; c = c + 1) begin : row
      localparam [2:0] CHANNEL = c;
      wire row_clock;
      reg [1:0] state_bits;
      reg block_owned;
      reg [8:0] write_slot;
      reg [5:0] first_block;
      reg [5:0] stored;
      reg [17:0] first_position;
      reg part;
      reg pending;
      reg [9:0] pending_level;

      // the gate is open in reset, so the row also resets when rst_n is low from the start without an edge
      zs_clock_gate u_gate (
        .clk(clk),
        .enable((row_write && in_channel == CHANNEL) || !rst_n),
        .scan_en(scan_en),
        .gclk(row_clock));

      always @(posedge row_clock or negedge rst_n)
        if (!rst_n) begin
          state_bits <= IDLE;
          block_owned <= 1'b0;
          write_slot <= 9'd0;
          first_block <= 6'd0;
          stored <= 6'd0;
          first_position <= 18'd0;
          part <= 1'b0;
          pending <= 1'b0;
          pending_level <= 10'd0;
        end else begin
          state_bits <= next_state;
          block_owned <= next_owned;
          write_slot <= next_pointer;
          first_block <= next_first;
          stored <= next_length;
          first_position <= next_position;
          part <= next_continued;
          pending <= next_held;
          pending_level <= in_level;
        end

      assign row_state[c] = state_bits;
      assign row_owned[c] = block_owned;
      assign row_pointer[c] = write_slot;
      assign row_first[c] = first_block;
      assign row_length[c] = stored;
      assign row_position[c] = first_position;
      assign row_continued[c] = part;
      assign row_held[c] = pending;
      assign row_held_level[c] = pending_level;
    end
  endgenerate

  // pool state
  reg [63:0] free_map;
  reg [6:0] free_count;
  wire block_free = free_count != 7'd0;

  // lowest free block
  wire [63:0] below1 = {free_map[62:0], 1'b0};
  wire [63:0] below2 = below1 | {below1[62:0], 1'b0};
  wire [63:0] below4 = below2 | {below2[61:0], 2'b0};
  wire [63:0] below8 = below4 | {below4[59:0], 4'b0};
  wire [63:0] below16 = below8 | {below8[55:0], 8'b0};
  wire [63:0] below32 = below16 | {below16[47:0], 16'b0};
  wire [63:0] below = below32 | {below32[31:0], 32'b0};
  wire [63:0] lowest = free_map & ~below;
  reg [5:0] new_block;
  integer i;

  always @* begin
    new_block = 6'd0;
    for (i = 0; i < 64; i = i + 1)
      if (lowest[i])
        new_block = new_block | i[5:0];
  end

  // decision for one sample
  // an open cluster always owns its write block, and a block owned outside a cluster is still at offset 0.
  // A member for the last slot with no free block is held in the row instead of written, and from then on
  // each sample of the run writes the one held before it, so the block for the next member is taken, or
  // found missing, when that member comes.
  wire member = in_valid && in_member;
  wire [5:0] write_block = owned ? pointer[8:3] : new_block;
  wire [2:0] write_offset = owned ? pointer[2:0] : 3'd0;
  wire at_end = write_offset == 3'd7;
  wire held_at_end = pointer[2:0] == 3'd7;
  wire start = member && (state == IDLE || state == SPLIT);
  wire extend = member && state == OPEN;

  // direct writes
  wire start_stored = start && !held && (owned || block_free);
  wire extend_stored = extend && !held && (!at_end || block_free);
  wire store = start_stored || extend_stored;
  wire link = store && at_end;
  wire hold = extend && !held && at_end && !block_free;

  // writes of a held member
  wire flush = held && in_valid;
  wire held_blocked = held && member && held_at_end && !block_free;
  wire held_next = held && member && !held_blocked;
  wire held_link = held_next && held_at_end;
  wire held_start = held_link && state == SPLIT;

  wire take = link || (start_stored && !owned) || held_link;
  wire lost = (start && !held && !(owned || block_free)) || (held_blocked && state == SPLIT);
  wire damaged = held_blocked && state == OPEN;
  wire accepted = extend && !damaged;
  wire complete = accepted && length == 6'd55;
  wire run_end = in_valid && !in_member && state == OPEN;
  wire close = run_end || damaged || complete;

  always @*
    if (!member)
      next_state = IDLE;
    else if (start_stored || held_start)
      next_state = OPEN;
    else if (lost || damaged)
      next_state = DROP;
    else if (complete)
      next_state = SPLIT;
    else
      next_state = state;

  // row update
  // the block taken at the last slot stays with the channel when the run ends there, for its next cluster
  wire [8:0] advanced = at_end ? {new_block, 3'd0} : {write_block, write_offset + 3'd1};
  wire [8:0] held_advanced = held_at_end ? {new_block, 3'd0} : pointer + 9'd1;

  assign next_held = hold || held_next;
  assign next_owned = held ? held_next : store || hold || (owned && !(run_end && pointer[2:0] != 3'd0));
  assign next_pointer = held_next ? held_advanced : store ? advanced : pointer;
  assign next_first = start_stored ? write_block : held_start ? new_block : first;
  assign next_length = start_stored || held_start ? 6'd1 : accepted ? length + 6'd1 : length;
  assign next_position = start_stored || held_start ? {in_index, in_frame} : position;
  assign next_continued = start_stored || held_start ? state == SPLIT : continued;

  // descriptor queue
  // a cluster holds a block of its own from its first sample until the readout has taken its descriptor,
  // so 64 entries never fill while a block is free
  reg [6:0] write_pointer;
  reg [6:0] read_pointer;
  wire [37:0] queue_entry [0:63];
  wire [5:0] close_length = complete ? 6'd56 : length;
  wire [37:0] closed = {in_channel, first, 3'd0, close_length, position, continued, damaged};
  wire pop = desc_valid && desc_ready;

  generate
    for (c = 0; c < 64; c = c + 1) begin : queue
      localparam [5:0] SLOT = c;
      wire entry_clock;
      reg [37:0] entry;

      zs_clock_gate u_gate (
        .clk(clk),
        .enable((close && write_pointer[5:0] == SLOT) || !rst_n),
        .scan_en(scan_en),
        .gclk(entry_clock));

      always @(posedge entry_clock or negedge rst_n)
        if (!rst_n)
          entry <= 38'd0;
        else
          entry <= closed;

      assign queue_entry[c] = entry;
    end
  endgenerate

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
    end else begin
      if (close)
        write_pointer <= write_pointer + 7'd1;
      if (pop)
        read_pointer <= read_pointer + 7'd1;
    end

  assign desc_valid = write_pointer != read_pointer;
  assign desc_data = queue_entry[read_pointer[5:0]];

  // free blocks
  wire [63:0] taken = take ? lowest : 64'd0;
  wire [63:0] returned = free_valid ? 64'd1 << free_block : 64'd0;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      free_map <= {64{1'b1}};
      free_count <= 7'd64;
    end else begin
      free_map <= (free_map & ~taken) | returned;
      free_count <= free_count - {6'd0, take} + {6'd0, free_valid};
    end

  // pool write and counter pulses
  reg write_enable;
  reg [8:0] write_address;
  reg [15:0] write_data;
  reg damaged_pulse;
  reg lost_pulse;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_enable <= 1'b0;
      damaged_pulse <= 1'b0;
      lost_pulse <= 1'b0;
    end else begin
      write_enable <= store || flush;
      damaged_pulse <= damaged;
      lost_pulse <= lost;
    end

  always @(posedge clk)
    if (flush) begin
      write_address <= pointer;
      write_data <= {held_link ? new_block : 6'd0, held_level};
    end else begin
      write_address <= {write_block, write_offset};
      write_data <= {link ? new_block : 6'd0, in_level};
    end

  // a read of a held member, or of a slot written at this edge, waits
  wire [7:0] held_hits;

  generate
    for (c = 0; c < 8; c = c + 1) begin : held_read
      assign held_hits[c] = row_held[c] && row_pointer[c] == read_address;
    end
  endgenerate

  assign read_wait = |held_hits || (write_enable && write_address == read_address);

  // pool checks
  // they hold from the partition's first reset on, since rst_n arrives through station flops that start
  // in any state, and a scan shift voids them until the next reset
`ifndef SYNTHESIS
  bit checking = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      checking <= 1'b1;
    else if (scan_en)
      checking <= 1'b0;
    else if (checking) begin
      if (take)
        assert (free_map[new_block]);
      if (free_valid)
        assert (!free_map[free_block]);
      if (extend)
        assert (owned);
      if (held && state == SPLIT)
        assert (pointer[2:0] == 3'd7);
      if (start && owned && !held)
        assert (pointer[2:0] == 3'd0);
      if (close)
        assert (write_pointer - read_pointer != 7'd64);
      if (write_enable)
        assert (!free_map[write_address[8:3]]);
    end
`endif

  assign ring_wr_en = write_enable;
  assign ring_wr_addr = write_address;
  assign ring_wr_data = write_data;
  assign damaged_inc = damaged_pulse;
  assign lost_inc = lost_pulse;
  assign free_blocks = free_count;

endmodule
