module zs_readout (
  input clk,
  input rst_n,
  input scan_en,
  input desc_valid,
  input [37:0] desc_data,
  output desc_ready,
  output ring_rd_en,
  output [8:0] ring_rd_addr,
  input [15:0] ring_rd_data,
  input ring_rd_wait,
  output free_valid,
  output [5:0] free_block,
  output [31:0] stream_data,
  output stream_valid,
  input stream_ready);

  // descriptor fields
  wire [2:0] desc_channel = desc_data[37:35];
  wire [5:0] desc_block = desc_data[34:29];
  wire [2:0] desc_offset = desc_data[28:26];
  wire [5:0] desc_length = desc_data[25:20];
  wire [17:0] desc_position = desc_data[19:2];
  wire desc_continued = desc_data[1];
  wire desc_damaged = desc_data[0];

  // read sequencer state
  reg busy;
  reg link_wait;
  reg link_load;
  reg [5:0] read_block;
  reg [2:0] read_offset;
  reg [5:0] remaining;
  reg [1:0] slot;
  reg damaged;

  // operations in flight and words held
  reg p1_valid;
  reg p1_header;
  reg p1_last;
  reg p1_damaged;
  reg [1:0] p1_slot;
  reg p2_valid;
  reg p2_header;
  reg p2_last;
  reg p2_damaged;
  reg [1:0] p2_slot;
  reg valid0;
  reg valid1;
  reg valid2;

  // output space
  // an operation that completes a word is issued only with a free place in the three-word buffer counted
  // for it, so a stall of the stream never finds a returning read without room
  wire p1_completes = p1_valid && (p1_header || p1_last || p1_slot == 2'd2);
  wire p2_completes = p2_valid && (p2_header || p2_last || p2_slot == 2'd2);
  wire [2:0] reserved = {2'd0, valid0} + {2'd0, valid1} + {2'd0, valid2}
                      + {2'd0, p1_completes} + {2'd0, p2_completes};
  wire space = reserved < 3'd3;

  // issue
  wire last_read = remaining == 6'd1;
  wire read_completes = last_read || slot == 2'd2;
  wire issue_read = busy && !link_wait && !ring_rd_wait && (space || !read_completes);
  wire issue_header = !busy && desc_valid && space;
  wire [5:0] address_block = link_load ? ring_rd_data[15:10] : read_block;
  wire block_end = read_offset == 3'd7;

  assign desc_ready = issue_header;
  assign ring_rd_en = issue_read;
  assign ring_rd_addr = {address_block, read_offset};

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      busy <= 1'b0;
      link_wait <= 1'b0;
      link_load <= 1'b0;
      read_block <= 6'd0;
      read_offset <= 3'd0;
      remaining <= 6'd0;
      slot <= 2'd0;
      damaged <= 1'b0;
    end else begin
      if (issue_header)
        busy <= 1'b1;
      else if (issue_read && last_read)
        busy <= 1'b0;
      link_wait <= issue_read && block_end && !last_read;
      link_load <= link_wait;
      if (issue_header) begin
        read_block <= desc_block;
        read_offset <= desc_offset;
        remaining <= desc_length;
        slot <= 2'd0;
        damaged <= desc_damaged;
      end else begin
        if (link_load)
          read_block <= ring_rd_data[15:10];
        if (issue_read) begin
          read_offset <= read_offset + 3'd1;
          remaining <= remaining - 6'd1;
          slot <= slot == 2'd2 ? 2'd0 : slot + 2'd1;
        end
      end
    end

  // header fields
  reg [2:0] header_channel;
  reg [17:0] header_position;
  reg [5:0] header_length;
  reg header_continued;

  always @(posedge clk)
    if (issue_header) begin
      header_channel <= desc_channel;
      header_position <= desc_position;
      header_length <= desc_length;
      header_continued <= desc_continued;
    end

  // block release
  // a block is released after its last read, at offset 7 or at the last sample of the cluster, and its next
  // owner writes there a period later at the earliest
  reg release_valid;
  reg [5:0] release_block;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_block <= 6'd0;
    end else begin
      release_valid <= issue_read && (block_end || last_read);
      release_block <= address_block;
    end

  assign free_valid = release_valid;
  assign free_block = release_block;

  // read pipeline, matched to the pool latency
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
    end else begin
      p1_valid <= issue_read || issue_header;
      p2_valid <= p1_valid;
    end

  always @(posedge clk) begin
    p1_header <= issue_header;
    p1_last <= last_read;
    p1_slot <= slot;
    p1_damaged <= damaged;
    p2_header <= p1_header;
    p2_last <= p1_last;
    p2_slot <= p1_slot;
    p2_damaged <= p1_damaged;
  end

  // word packing
  wire [9:0] level = ring_rd_data[9:0];
  reg [9:0] packed0;
  reg [9:0] packed1;

  always @(posedge clk)
    if (p2_valid && !p2_header) begin
      if (p2_slot == 2'd0)
        packed0 <= level;
      if (p2_slot == 2'd1)
        packed1 <= level;
    end

  wire [31:0] header_word = {4'b0100, header_channel, header_position[5:0], header_position[17:6],
                             header_length, header_continued};
  wire [1:0] data_type = p2_last && p2_damaged ? 2'b11 : 2'b10;
  wire [9:0] field0 = p2_slot == 2'd0 ? level : packed0;
  wire [9:0] field1 = p2_slot == 2'd1 ? level : p2_slot == 2'd2 ? packed1 : 10'd0;
  wire [9:0] field2 = p2_slot == 2'd2 ? level : 10'd0;
  wire [31:0] data_word = {data_type, field2, field1, field0};
  wire [31:0] new_word = p2_header ? header_word : data_word;

  // output buffer, word0 drives the stream port
  reg [31:0] word0;
  reg [31:0] word1;
  reg [31:0] word2;
  wire taken = valid0 && stream_ready;
  wire kept0 = taken ? valid1 : valid0;
  wire kept1 = taken ? valid2 : valid1;
  wire kept2 = !taken && valid2;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      valid0 <= 1'b0;
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      word0 <= 32'd0;
    end else begin
      valid0 <= kept0 || p2_completes;
      valid1 <= kept1 || (kept0 && p2_completes);
      valid2 <= kept2 || (kept1 && p2_completes);
      if (kept0)
        word0 <= taken ? word1 : word0;
      else if (p2_completes)
        word0 <= new_word;
    end

  always @(posedge clk) begin
    if (kept1)
      word1 <= taken ? word2 : word1;
    else if (kept0 && p2_completes)
      word1 <= new_word;
    if (kept1 && p2_completes)
      word2 <= new_word;
  end

  // buffer check
  // it holds from the partition's first reset on, since rst_n arrives through station flops that start
  // in any state, and a scan shift voids it until the next reset
`ifndef SYNTHESIS
  bit checking = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      checking <= 1'b1;
    else if (scan_en)
      checking <= 1'b0;
    else if (checking && valid2)
      assert (!(kept2 && p2_completes));
`endif

  assign stream_data = word0;
  assign stream_valid = valid0;

endmodule
