module zs_pedestal (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire        in_valid,
    input  wire [2:0]  in_channel,
    input  wire [9:0]  in_sample,
    input  wire [11:0] in_index,
    input  wire [5:0]  in_frame,
    input  wire        in_apply,
    input  wire [3:0]  bin_shift,
    input  wire        ped_req,
    input  wire        ped_write,
    input  wire [10:0] ped_addr,
    input  wire [11:0] ped_wdata,
    output reg         ped_ack,
    output wire [11:0] ped_rdata,
    output reg         out_valid,
    output reg  [2:0]  out_channel,
    output reg  [11:0] out_value,
    output reg  [11:0] out_index,
    output reg  [5:0]  out_frame,
    output reg         out_apply
);

    // time bin of the period
    wire        period_start = in_valid & (in_channel == 3'd0);
    reg  [3:0]  shift_q;
    wire [3:0]  shift = in_apply ? bin_shift : shift_q;
    wire [11:0] shifted_index = in_index >> shift;
    wire [7:0]  bin = (shifted_index[11:8] != 4'd0) ? 8'hFF : shifted_index[7:0];
    reg  [7:0]  bin_q;
    reg         read_due_q;
    reg         read_busy_q;
    reg         read_fresh_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shift_q <= 4'd0;
            read_due_q <= 1'b0;
            read_busy_q <= 1'b0;
            read_fresh_q <= 1'b0;
        end else begin
            if (period_start) begin
                shift_q <= shift;
            end
            read_due_q <= period_start;
            read_busy_q <= read_due_q;
            read_fresh_q <= read_busy_q;
        end
    end

    always @(posedge clk) begin
        bin_q <= bin;
    end

    // configuration access, the strobe read goes first
    reg  access_wait_q;
    reg  access_done_q;
    reg  access_read_q;
    wire access_request = ped_req | access_wait_q;
    wire access_go = access_request & ~read_due_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_wait_q <= 1'b0;
            access_done_q <= 1'b0;
            access_read_q <= 1'b0;
            ped_ack <= 1'b0;
        end else begin
            access_wait_q <= access_request & read_due_q;
            access_done_q <= access_go;
            access_read_q <= access_done_q & ~ped_write;
            ped_ack <= access_done_q;
        end
    end

    // pedestal memories, channels 0-3 and 4-7
    wire [47:0] slot_mask = {36'd0, 12'hFFF} << (12 * ped_addr[9:8]);
    wire [7:0]  memory_addr = read_due_q ? bin_q : ped_addr[7:0];
    wire [47:0] low_rdata;
    wire [47:0] high_rdata;

    zs_sram_1p256x48 u_low_memory (
        .clk       (clk),
        .test_mode (test_mode),
        .en        (read_due_q | (access_go & ~ped_addr[10])),
        .write     (access_go & ped_write),
        .addr      (memory_addr),
        .wdata     ({4{ped_wdata}}),
        .wmask     (slot_mask),
        .rdata     (low_rdata)
    );

    zs_sram_1p256x48 u_high_memory (
        .clk       (clk),
        .test_mode (test_mode),
        .en        (read_due_q | (access_go & ped_addr[10])),
        .write     (access_go & ped_write),
        .addr      (memory_addr),
        .wdata     ({4{ped_wdata}}),
        .wmask     (slot_mask),
        .rdata     (high_rdata)
    );

    wire [47:0] access_word = ped_addr[10] ? high_rdata : low_rdata;

    assign ped_rdata = access_read_q ? access_word[12 * ped_addr[9:8] +: 12] : 12'd0;

    // a configuration read can overwrite the memory output while the period's channels pass, so the
    // strobe read is held
    wire        hold_clk;
    reg  [95:0] hold_q;

    zs_clock_gate u_hold_gate (
        .clk     (clk),
        .enable  (read_fresh_q),
        .scan_en (scan_en),
        .gclk    (hold_clk)
    );

    always @(posedge hold_clk) begin
        hold_q <= {high_rdata, low_rdata};
    end

    // sample delay, matching the bin register and the two read cycles
    localparam DELAY = 3;
    localparam PAYLOAD = 32;

    reg [DELAY-1:0]   valid_line_q;
    reg [PAYLOAD-1:0] payload_line_q [0:DELAY-1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_line_q <= {DELAY{1'b0}};
        end else begin
            valid_line_q <= {valid_line_q[DELAY-2:0], in_valid};
        end
    end

    always @(posedge clk) begin
        payload_line_q[0] <= {in_channel, in_sample, in_index, in_frame, in_apply};
        for (integer stage = 1; stage < DELAY; stage = stage + 1) begin
            payload_line_q[stage] <= payload_line_q[stage - 1];
        end
    end

    wire [2:0]  late_channel = payload_line_q[DELAY-1][31:29];
    wire [9:0]  late_sample = payload_line_q[DELAY-1][28:19];

    // channel 0 meets the fresh read data, the others the held copy
    wire [95:0] pedestal_row = read_fresh_q ? {high_rdata, low_rdata} : hold_q;
    wire [11:0] pedestal = pedestal_row[12 * late_channel +: 12];

    // subtract and saturate
    wire [12:0] difference = {3'd0, late_sample} - {1'b0, pedestal};
    wire [11:0] value = (difference[12] != difference[11]) ? {difference[12], {11{~difference[12]}}} : difference[11:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= valid_line_q[DELAY-1];
        end
    end

    always @(posedge clk) begin
        out_channel <= late_channel;
        out_value <= value;
        out_index <= payload_line_q[DELAY-1][18:7];
        out_frame <= payload_line_q[DELAY-1][6:1];
        out_apply <= payload_line_q[DELAY-1][0];
    end

endmodule
