module zs_outbuf (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire [127:0] stream_data,
    input  wire [3:0]   stream_valid,
    output wire [3:0]   stream_ready,
    input  wire         read_en,
    input  wire [1:0]   read_part,
    input  wire         read_first,
    output wire [31:0]  read_data,
    output wire [3:0]   queue_filled,
    output wire [3:0]   queue_complete,
    output wire [3:0]   queue_write
);

    wire [3:0]   hold_valid;
    wire [127:0] hold_word;
    wire [31:0]  tail_all;
    wire [31:0]  head_all;
    wire [3:0]   grant;
    wire [63:0]  pair_rdata;

    // write port arbitration and one memory per pair
    genvar pair;
    generate
        for (pair = 0; pair < 2; pair = pair + 1) begin : g_pair
            localparam LOWER = 2 * pair;
            localparam UPPER = 2 * pair + 1;
            localparam [0:0] SIDE = pair;

            reg turn;

            wire both = hold_valid[LOWER] & hold_valid[UPPER];
            wire pick_upper = hold_valid[UPPER] & (~hold_valid[LOWER] | turn);

            // both partitions offer a word, so the other one goes next
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    turn <= 1'b0;
                end else if (both) begin
                    turn <= ~turn;
                end
            end

            assign grant[UPPER] = pick_upper;
            assign grant[LOWER] = hold_valid[LOWER] & ~pick_upper;

            wire        wr_en = hold_valid[LOWER] | hold_valid[UPPER];
            wire [7:0]  wr_offset = pick_upper ? tail_all[8*UPPER +: 8] : tail_all[8*LOWER +: 8];
            wire [31:0] wr_data = pick_upper ? hold_word[32*UPPER +: 32] : hold_word[32*LOWER +: 32];
            wire        rd_en = read_en & (read_part[1] == SIDE);
            wire [7:0]  rd_offset = read_part[0] ? head_all[8*UPPER +: 8] : head_all[8*LOWER +: 8];

            zs_sram_2p512x32 u_sram (
                .clk       (clk),
                .test_mode (test_mode),
                .wr_en     (wr_en),
                .wr_addr   ({pick_upper, wr_offset}),
                .wr_data   (wr_data),
                .rd_en     (rd_en),
                .rd_addr   ({read_part[0], rd_offset}),
                .rd_data   (pair_rdata[32*pair +: 32])
            );
        end
    endgenerate

    // read data follows the read by two cycles
    reg read_pair_d1;
    reg read_pair_d2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pair_d1 <= 1'b0;
            read_pair_d2 <= 1'b0;
        end else begin
            read_pair_d1 <= read_part[1];
            read_pair_d2 <= read_pair_d1;
        end
    end

    assign read_data = read_pair_d2 ? pair_rdata[63:32] : pair_rdata[31:0];

    // one queue per partition
    genvar part;
    generate
        for (part = 0; part < 4; part = part + 1) begin : g_queue
            localparam [1:0] INDEX = part;

            wire [31:0] in_data = stream_data[32*part +: 32];
            wire        read_this = read_en & (read_part == INDEX);
            wire        write_this = grant[part];

            // input buffer, two entries
            reg        hold_valid_q;
            reg [31:0] hold_data_q;
            reg        skid_valid_q;
            reg [31:0] skid_data_q;
            reg        space_ok_q;

            wire ready = ~skid_valid_q & space_ok_q;
            wire accept = stream_valid[part] & ready;
            wire advance = ~hold_valid_q | write_this;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    hold_valid_q <= 1'b0;
                    skid_valid_q <= 1'b0;
                end else if (advance) begin
                    hold_valid_q <= skid_valid_q | accept;
                    skid_valid_q <= 1'b0;
                end else if (accept) begin
                    skid_valid_q <= 1'b1;
                end
            end

            always @(posedge clk) begin
                if (advance) begin
                    hold_data_q <= skid_valid_q ? skid_data_q : in_data;
                end
                if (!skid_valid_q) begin
                    skid_data_q <= in_data;
                end
            end

            // pointers and counts, reads are taken off the counts one cycle late to keep the merger's
            // decision off the adders, and the filled flag allows for that
            reg [7:0] tail_q;
            reg [7:0] head_q;
            reg [8:0] filled_q;
            reg [8:0] used_q;
            reg       read_late_q;

            wire [8:0] filled_up = filled_q + 9'd1;
            wire [8:0] filled_down = filled_q - 9'd1;
            wire [8:0] used_up = used_q + 9'd1;
            wire [8:0] used_down = used_q - 9'd1;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    tail_q <= 8'd0;
                    head_q <= 8'd0;
                    filled_q <= 9'd0;
                    used_q <= 9'd0;
                    read_late_q <= 1'b0;
                    space_ok_q <= 1'b0;
                end else begin
                    read_late_q <= read_this;
                    if (write_this) begin
                        tail_q <= tail_q + 8'd1;
                    end
                    if (read_this) begin
                        head_q <= head_q + 8'd1;
                    end
                    if (write_this && !read_late_q) begin
                        filled_q <= filled_up;
                    end else if (read_late_q && !write_this) begin
                        filled_q <= filled_down;
                    end
                    if (accept && !read_late_q) begin
                        used_q <= used_up;
                    end else if (read_late_q && !accept) begin
                        used_q <= used_down;
                    end
                    // a word can come in during this cycle and the next, so stop at 254
                    space_ok_q <= used_q < 9'd255;
                end
            end

            // complete clusters, counted at the write port
            reg [5:0] levels_q;
            reg [7:0] complete_q;
            reg       uncounted_q;
            reg       started_q;

            // the start is taken off one cycle late to keep the merger's decision off this adder, which is
            // safe because a cluster has two words at least, so no new start is chosen in the next cycle
            wire is_header = hold_data_q[31:30] == 2'b01;
            wire levels_low = levels_q < 6'd4;
            wire closing = write_this & ~is_header & levels_low;
            wire any_complete = complete_q != 8'd0;
            wire start_this = started_q;
            wire take = start_this & any_complete;
            wire early_start = start_this & ~any_complete;
            wire count_close = closing & ~uncounted_q & ~early_start;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    levels_q <= 6'd0;
                    complete_q <= 8'd0;
                    uncounted_q <= 1'b0;
                    started_q <= 1'b0;
                end else begin
                    started_q <= read_this & read_first;
                    if (write_this) begin
                        if (is_header) begin
                            levels_q <= hold_data_q[6:1];
                        end else if (levels_low) begin
                            levels_q <= 6'd0;
                        end else begin
                            levels_q <= levels_q - 6'd3;
                        end
                    end
                    if (count_close && !take) begin
                        complete_q <= complete_q + 8'd1;
                    end else if (take && !count_close) begin
                        complete_q <= complete_q - 8'd1;
                    end
                    // a cluster that started before its last word was written is never counted
                    if (closing) begin
                        uncounted_q <= 1'b0;
                    end else if (early_start) begin
                        uncounted_q <= 1'b1;
                    end
                end
            end

            assign stream_ready[part] = ready;
            assign hold_valid[part] = hold_valid_q;
            assign hold_word[32*part +: 32] = hold_data_q;
            assign tail_all[8*part +: 8] = tail_q;
            assign head_all[8*part +: 8] = head_q;
            assign queue_filled[part] = (filled_q > 9'd1) | (filled_q[0] & ~read_late_q);
            assign queue_complete[part] = any_complete;
        end
    endgenerate

    assign queue_write = grant;

endmodule
