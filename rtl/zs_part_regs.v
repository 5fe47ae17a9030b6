module zs_part_regs #(
    parameter TAPS = 6
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               cfg_req,
    input  wire               cfg_write,
    input  wire [11:0]        cfg_addr,
    input  wire [11:0]        cfg_wdata,
    output wire               cfg_ack,
    output wire [15:0]        cfg_rdata,
    output wire [12*TAPS-1:0] coeff,
    output reg  [11:0]        threshold,
    output reg  [7:0]         step,
    output reg  [3:0]         bin_shift,
    output reg  [7:0]         channel_mask,
    input  wire               damaged_inc,
    input  wire               lost_inc,
    input  wire [6:0]         free_blocks,
    output wire               ped_req,
    output wire               ped_write,
    output wire [10:0]        ped_addr,
    output wire [11:0]        ped_wdata,
    input  wire               ped_ack,
    input  wire [11:0]        ped_rdata
);

    localparam ADDR_THRESHOLD = 12'h008;
    localparam ADDR_STEP = 12'h009;
    localparam ADDR_BIN_SHIFT = 12'h00A;
    localparam ADDR_CHANNEL_MASK = 12'h00B;
    localparam ADDR_DAMAGED = 12'h010;
    localparam ADDR_LOST = 12'h011;
    localparam ADDR_FREE_BLOCKS = 12'h012;

    // request
    reg        request_q;
    reg        write_q;
    reg [11:0] address_q;
    reg [11:0] wdata_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_q <= 1'b0;
            write_q <= 1'b0;
            address_q <= 12'd0;
            wdata_q <= 12'd0;
        end else begin
            request_q <= cfg_req;
            if (cfg_req) begin
                write_q <= cfg_write;
                address_q <= cfg_addr;
                wdata_q <= cfg_wdata;
            end
        end
    end

    wire register_access = request_q & ~address_q[11];
    wire register_write = register_access & write_q;

    // shadow registers
    reg [11:0] coeff_q [0:TAPS-1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (integer tap = 0; tap < TAPS; tap = tap + 1) begin
                coeff_q[tap] <= (tap == 0) ? 12'h400 : 12'd0;
            end
            threshold <= 12'h040;
            step <= 8'h01;
            bin_shift <= 4'h0;
            channel_mask <= 8'h00;
        end else if (register_write) begin
            for (integer tap = 0; tap < TAPS; tap = tap + 1) begin
                if (address_q == tap[11:0]) begin
                    coeff_q[tap] <= wdata_q[11:0];
                end
            end
            if (address_q == ADDR_THRESHOLD) begin
                threshold <= wdata_q[11:0];
            end
            if (address_q == ADDR_STEP) begin
                step <= wdata_q[7:0];
            end
            if (address_q == ADDR_BIN_SHIFT) begin
                bin_shift <= wdata_q[3:0];
            end
            if (address_q == ADDR_CHANNEL_MASK) begin
                channel_mask <= wdata_q[7:0];
            end
        end
    end

    genvar k;
    generate
        for (k = 0; k < TAPS; k = k + 1) begin : g_coeff
            assign coeff[12*k +: 12] = coeff_q[k];
        end
    endgenerate

    // cluster counters, a clear in the cycle of an increment leaves 1
    reg  [15:0] damaged_q;
    reg  [15:0] lost_q;
    wire        damaged_clear = register_write & (address_q == ADDR_DAMAGED);
    wire        lost_clear = register_write & (address_q == ADDR_LOST);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            damaged_q <= 16'd0;
            lost_q <= 16'd0;
        end else begin
            if (damaged_clear) begin
                damaged_q <= {15'd0, damaged_inc};
            end else if (damaged_inc && damaged_q != 16'hFFFF) begin
                damaged_q <= damaged_q + 16'd1;
            end
            if (lost_clear) begin
                lost_q <= {15'd0, lost_inc};
            end else if (lost_inc && lost_q != 16'hFFFF) begin
                lost_q <= lost_q + 16'd1;
            end
        end
    end

    // read data
    reg [15:0] read_value;

    always @(*) begin
        read_value = 16'd0;
        for (integer tap = 0; tap < TAPS; tap = tap + 1) begin
            if (address_q == tap[11:0]) begin
                read_value = {4'd0, coeff_q[tap]};
            end
        end
        case (address_q)
            ADDR_THRESHOLD:   read_value = {4'd0, threshold};
            ADDR_STEP:        read_value = {8'd0, step};
            ADDR_BIN_SHIFT:   read_value = {12'd0, bin_shift};
            ADDR_CHANNEL_MASK: read_value = {8'd0, channel_mask};
            ADDR_DAMAGED:     read_value = damaged_q;
            ADDR_LOST:        read_value = lost_q;
            ADDR_FREE_BLOCKS: read_value = {9'd0, free_blocks};
            default:          ;
        endcase
    end

    // acknowledge, read data is zero outside the acknowledge cycle
    reg        ack_q;
    reg [15:0] rdata_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_q <= 1'b0;
            rdata_q <= 16'd0;
        end else begin
            ack_q <= register_access;
            rdata_q <= (register_access & ~write_q) ? read_value : 16'd0;
        end
    end

    // response register
    // The answer is registered once more at the port, since the pedestal select behind it would
    // otherwise use most of the partition's 2.48 ns share of the path to the bus station.
    reg        ack_out_q;
    reg [15:0] rdata_out_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_out_q <= 1'b0;
            rdata_out_q <= 16'd0;
        end else begin
            ack_out_q <= ack_q | ped_ack;
            rdata_out_q <= rdata_q | {4'd0, ped_rdata};
        end
    end

    assign cfg_ack = ack_out_q;
    assign cfg_rdata = rdata_out_q;

    // pedestal memory access
    assign ped_req = request_q & address_q[11];
    assign ped_write = write_q;
    assign ped_addr = address_q[10:0];
    assign ped_wdata = wdata_q;

endmodule
