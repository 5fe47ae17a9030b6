module zs_merge (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        adc_strobe,
    input  wire        adc_heartbeat,
    output wire        heartbeat,
    output wire [15:0] frame_number,
    input  wire [3:0]  queue_filled,
    input  wire [3:0]  queue_complete,
    input  wire [3:0]  queue_write,
    output wire        read_en,
    output wire [1:0]  read_part,
    output wire        read_first,
    input  wire [31:0] read_data,
    output wire [31:0] link_data,
    output wire        link_valid,
    input  wire        link_ready
);

    // first candidate after the last one served
    function [2:0] round_robin;
        input [3:0] request;
        input [1:0] last;
        integer     step;
        reg   [1:0] candidate;
        begin
            round_robin = {1'b0, last};
            for (step = 4; step > 0; step = step - 1) begin
                candidate = last + step[1:0];
                if (request[candidate]) begin
                    round_robin = {1'b1, candidate};
                end
            end
        end
    endfunction

    // frames
    reg        heartbeat_q;
    reg [15:0] frame_q;
    reg [15:0] header_frame_q;
    reg [63:0] headers_owed_q;
    reg        header_due_q;
    reg        first_header_q;

    // cluster being sent
    reg       active_q;
    reg [1:0] current_q;
    reg       length_known_q;
    reg       early_data_q;
    reg [5:0] levels_left_q;
    reg [1:0] last_served_q;
    reg       cut_valid_q;
    reg [1:0] cut_part_q;

    // words on the link, in the skid or still in the memory read
    reg [2:0] credit_q;

    // tags that travel with each read
    reg        tag1_valid_q;
    reg        tag1_frame_q;
    reg        tag1_header_q;
    reg [1:0]  tag1_part_q;
    reg [16:0] tag1_word_q;
    reg        tag2_valid_q;
    reg        tag2_frame_q;
    reg        tag2_header_q;
    reg [1:0]  tag2_part_q;
    reg [16:0] tag2_word_q;

    // link register and skid entries
    reg        link_valid_q;
    reg [31:0] link_data_q;
    reg [31:0] skid_data_q [0:3];
    reg [1:0]  skid_head_q;
    reg [1:0]  skid_tail_q;
    reg [2:0]  skid_count_q;

    // length of the current cluster, seen when its header returns from the memory
    wire       header_arrives = tag2_valid_q & tag2_header_q;
    wire [5:0] arrival_length = read_data[6:1];
    wire       length_upto3 = arrival_length < 6'd4;
    wire       length_upto6 = arrival_length < 6'd7;

    reg data_allowed;
    reg data_last;

    // one data word may go before the length is known, because every cluster has one
    always @* begin
        if (length_known_q) begin
            data_allowed = levels_left_q != 6'd0;
            data_last = levels_left_q < 6'd4;
        end else if (header_arrives) begin
            data_allowed = ~early_data_q | ~length_upto3;
            data_last = early_data_q ? length_upto6 : length_upto3;
        end else begin
            data_allowed = ~early_data_q;
            data_last = 1'b0;
        end
    end

    // issue
    wire       credit_ok = ~credit_q[2];
    wire       finished_early = header_arrives & early_data_q & length_upto3;
    wire       idle = ~active_q | finished_early;
    wire       header_due = header_due_q;
    wire [2:0] complete_pick = round_robin(queue_complete, last_served_q);
    wire [2:0] write_pick = round_robin(queue_write, last_served_q);

    wire       data_go = active_q & data_allowed & queue_filled[current_q] & credit_ok;
    wire       frame_go = idle & header_due & credit_ok;
    wire       cut_go = idle & ~header_due & cut_valid_q & credit_ok;
    wire       start_go = idle & ~header_due & ~cut_valid_q & complete_pick[2] & credit_ok;
    wire       cluster_go = cut_go | start_go;
    wire [1:0] start_part = cut_valid_q ? cut_part_q : complete_pick[1:0];
    wire       issue = data_go | cluster_go | frame_go;

    // with every queue empty and no cluster open, the next header is sent as it arrives
    wire cut_arm = ~active_q & ~cut_valid_q & ~|queue_filled & write_pick[2];

    assign read_en = data_go | cluster_go;
    assign read_part = data_go ? current_q : start_part;
    assign read_first = cluster_go;

    // levels not yet covered once the header is back
    wire [5:0] length_fresh = (arrival_length == 6'd0) ? 6'd1 : arrival_length;
    wire [5:0] length_less3 = arrival_length - 6'd3;
    wire [5:0] length_less6 = arrival_length - 6'd6;

    reg [5:0] levels_after;

    always @* begin
        case ({early_data_q, data_go})
            2'b00:   levels_after = length_fresh;
            2'b11:   levels_after = length_less6;
            default: levels_after = length_less3;
        endcase
    end

    // frame headers
    // the count of waiting headers is wide enough that no stall of the link can wrap it
    wire owed_up = heartbeat_q & ~frame_go;
    wire owed_down = frame_go & ~heartbeat_q;
    wire owed_last = headers_owed_q == 64'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            heartbeat_q <= 1'b0;
            frame_q <= 16'd0;
            header_frame_q <= 16'd0;
            headers_owed_q <= 64'd1;
            header_due_q <= 1'b1;
            first_header_q <= 1'b1;
        end else begin
            heartbeat_q <= adc_strobe & adc_heartbeat;
            if (heartbeat_q) begin
                frame_q <= frame_q + 16'd1;
            end
            if (owed_up) begin
                headers_owed_q <= headers_owed_q + 64'd1;
            end else if (owed_down) begin
                headers_owed_q <= headers_owed_q - 64'd1;
            end
            header_due_q <= owed_up | (header_due_q & ~(owed_down & owed_last));
            if (frame_go) begin
                header_frame_q <= header_frame_q + 16'd1;
                first_header_q <= 1'b0;
            end
        end
    end

    // cluster state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_q <= 1'b0;
            current_q <= 2'd0;
            length_known_q <= 1'b0;
            early_data_q <= 1'b0;
            levels_left_q <= 6'd0;
            last_served_q <= 2'd3;
            cut_valid_q <= 1'b0;
            cut_part_q <= 2'd0;
        end else begin
            if (cluster_go) begin
                active_q <= 1'b1;
                current_q <= start_part;
                last_served_q <= start_part;
                length_known_q <= 1'b0;
                early_data_q <= 1'b0;
            end else if (active_q) begin
                if (finished_early || (data_go && data_last)) begin
                    active_q <= 1'b0;
                end
                if (header_arrives) begin
                    length_known_q <= 1'b1;
                    levels_left_q <= levels_after;
                end else if (data_go && length_known_q) begin
                    levels_left_q <= levels_left_q - 6'd3;
                end
                if (data_go && !length_known_q && !header_arrives) begin
                    early_data_q <= 1'b1;
                end
            end
            if (cut_go) begin
                cut_valid_q <= 1'b0;
            end else if (cut_arm) begin
                cut_valid_q <= 1'b1;
                cut_part_q <= write_pick[1:0];
            end
        end
    end

    // read tags
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag1_valid_q <= 1'b0;
            tag1_frame_q <= 1'b0;
            tag1_header_q <= 1'b0;
            tag2_valid_q <= 1'b0;
            tag2_frame_q <= 1'b0;
            tag2_header_q <= 1'b0;
        end else begin
            tag1_valid_q <= issue;
            tag1_frame_q <= frame_go;
            tag1_header_q <= cluster_go;
            tag2_valid_q <= tag1_valid_q;
            tag2_frame_q <= tag1_frame_q;
            tag2_header_q <= tag1_header_q;
        end
    end

    always @(posedge clk) begin
        tag1_part_q <= read_part;
        tag1_word_q <= {first_header_q, header_frame_q};
        tag2_part_q <= tag1_part_q;
        tag2_word_q <= tag1_word_q;
    end

    // arriving word, with the partition number in cluster headers
    wire [31:0] frame_word = {2'b00, tag2_word_q[16], 13'd0, tag2_word_q[15:0]};
    wire [31:0] cluster_word = tag2_header_q ? {read_data[31:30], tag2_part_q, read_data[27:0]} : read_data;
    wire [31:0] arrival_word = tag2_frame_q ? frame_word : cluster_word;
    wire        arrival = tag2_valid_q;

    // output register and skid
    wire skid_empty = skid_count_q == 3'd0;
    wire load = (~link_valid_q | link_ready) & ~clear;
    wire take_skid = load & ~skid_empty;
    wire take_arrival = load & skid_empty & arrival;
    wire push = arrival & ~take_arrival;
    wire pop = link_valid_q & link_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_valid_q <= 1'b0;
            skid_head_q <= 2'd0;
            skid_tail_q <= 2'd0;
            skid_count_q <= 3'd0;
            credit_q <= 3'd0;
        end else begin
            if (clear) begin
                link_valid_q <= 1'b0;
            end else if (load) begin
                link_valid_q <= ~skid_empty | arrival;
            end
            if (take_skid) begin
                skid_head_q <= skid_head_q + 2'd1;
            end
            if (push) begin
                skid_tail_q <= skid_tail_q + 2'd1;
            end
            if (push && !take_skid) begin
                skid_count_q <= skid_count_q + 3'd1;
            end else if (take_skid && !push) begin
                skid_count_q <= skid_count_q - 3'd1;
            end
            if (issue && !pop) begin
                credit_q <= credit_q + 3'd1;
            end else if (pop && !issue) begin
                credit_q <= credit_q - 3'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (take_skid) begin
            link_data_q <= skid_data_q[skid_head_q];
        end else if (take_arrival) begin
            link_data_q <= arrival_word;
        end
        if (push) begin
            skid_data_q[skid_tail_q] <= arrival_word;
        end
    end

    assign heartbeat = heartbeat_q;
    assign frame_number = frame_q;
    assign link_data = link_data_q;
    assign link_valid = link_valid_q;

endmodule
