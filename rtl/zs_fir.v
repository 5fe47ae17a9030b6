module zs_fir #(
    parameter TAPS = 6
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,
    input  wire               in_valid,
    input  wire [2:0]         in_channel,
    input  wire signed [11:0] in_value,
    input  wire [11:0]        in_index,
    input  wire [5:0]         in_frame,
    input  wire               in_apply,
    input  wire [12*TAPS-1:0] coeff_shadow,
    output reg                out_valid,
    output reg  [2:0]         out_channel,
    output reg  [11:0]        out_value,
    output reg  [11:0]        out_index,
    output reg  [5:0]         out_frame,
    output reg                out_apply
);

    localparam ROW = 12 * (TAPS - 1);
    localparam GROUPS = (TAPS + 2) / 3;
    localparam SUM = 27;
    localparam STAGES = 6;
    localparam PAYLOAD = 22;

    // history rows, x[n-1] in the low bits
    wire [ROW-1:0] history [0:7];

    genvar channel;
    generate
        for (channel = 0; channel < 8; channel = channel + 1) begin : g_row
            wire          row_clk;
            reg [ROW-1:0] row_q;

            zs_clock_gate u_gate (
                .clk     (clk),
                .enable  ((in_valid & (in_channel == channel)) | ~rst_n),
                .scan_en (scan_en),
                .gclk    (row_clk)
            );

            always @(posedge row_clk or negedge rst_n) begin
                if (!rst_n) begin
                    row_q <= {ROW{1'b0}};
                end else begin
                    row_q <= {row_q[ROW-13:0], in_value};
                end
            end

            assign history[channel] = row_q;
        end
    endgenerate

    // coefficients in use, taken at the first sample of an apply period
    reg [12*TAPS-1:0] coeff_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coeff_q <= {{(12*TAPS-12){1'b0}}, 12'h400};
        end else if (in_valid & in_apply & (in_channel == 3'd0)) begin
            coeff_q <= coeff_shadow;
        end
    end

    // stage 1, taps x[n] to x[n-TAPS+1]
    reg [12*TAPS-1:0] taps_q;

    always @(posedge clk) begin
        taps_q <= {history[in_channel], in_value};
    end

    // stage 2, partial products on the low and high coefficient halves
    reg signed [18:0] low_product_q [0:TAPS-1];
    reg signed [17:0] high_product_q [0:TAPS-1];

    always @(posedge clk) begin
        for (integer tap = 0; tap < TAPS; tap = tap + 1) begin
            low_product_q[tap] <= $signed(taps_q[12*tap +: 12]) * $signed({1'b0, coeff_q[12*tap +: 6]});
            high_product_q[tap] <= $signed(taps_q[12*tap +: 12]) * $signed(coeff_q[12*tap+6 +: 6]);
        end
    end

    // stage 3, products
    reg signed [23:0] product_q [0:TAPS-1];

    always @(posedge clk) begin
        for (integer tap = 0; tap < TAPS; tap = tap + 1) begin
            product_q[tap] <= {high_product_q[tap][17:0], 6'd0} + {{5{low_product_q[tap][18]}}, low_product_q[tap]};
        end
    end

    // stage 4, sums of up to three products
    reg signed [SUM-1:0] group_sum [0:GROUPS-1];
    reg signed [SUM-1:0] group_q [0:GROUPS-1];

    always @(*) begin
        for (integer group = 0; group < GROUPS; group = group + 1) begin
            group_sum[group] = {SUM{1'b0}};
            for (integer tap = 3 * group; tap < 3 * group + 3; tap = tap + 1) begin
                if (tap < TAPS) begin
                    group_sum[group] = group_sum[group] + {{(SUM-24){product_q[tap][23]}}, product_q[tap]};
                end
            end
        end
    end

    always @(posedge clk) begin
        for (integer group = 0; group < GROUPS; group = group + 1) begin
            group_q[group] <= group_sum[group];
        end
    end

    // stage 5, total shifted right by 10, rounding toward minus infinity
    reg signed [SUM-1:0]  total_sum;
    reg signed [SUM-11:0] total_q;

    always @(*) begin
        total_sum = {SUM{1'b0}};
        for (integer group = 0; group < GROUPS; group = group + 1) begin
            total_sum = total_sum + group_q[group];
        end
    end

    always @(posedge clk) begin
        total_q <= total_sum[SUM-1:10];
    end

    // stage 6, saturation of the floor-shifted total
    wire        overflow = (total_q[SUM-11:11] != {(SUM-21){total_q[SUM-11]}});
    wire [11:0] value = overflow ? {total_q[SUM-11], {11{~total_q[SUM-11]}}} : total_q[11:0];

    always @(posedge clk) begin
        out_value <= value;
    end

    // sample tags alongside the arithmetic
    reg [STAGES-2:0]  valid_line_q;
    reg [PAYLOAD-1:0] payload_line_q [0:STAGES-2];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_line_q <= {(STAGES-1){1'b0}};
            out_valid <= 1'b0;
        end else begin
            valid_line_q <= {valid_line_q[STAGES-3:0], in_valid};
            out_valid <= valid_line_q[STAGES-2];
        end
    end

    always @(posedge clk) begin
        payload_line_q[0] <= {in_channel, in_index, in_frame, in_apply};
        for (integer stage = 1; stage < STAGES - 1; stage = stage + 1) begin
            payload_line_q[stage] <= payload_line_q[stage - 1];
        end
        {out_channel, out_index, out_frame, out_apply} <= payload_line_q[STAGES-2];
    end

endmodule
