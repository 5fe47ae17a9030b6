module zs_calpipe (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire [63:0] cal_in_data,
    input  wire        cal_in_valid,
    output wire [63:0] cal_out_data,
    output wire        cal_out_valid
);

    // stations at the channel foot, mid-strip and beside the pins
    reg [63:0] cal_foot_data;
    reg [63:0] cal_mid_data;
    reg [63:0] cal_pin_data;
    reg        cal_foot_valid;
    reg        cal_mid_valid;
    reg        cal_pin_valid;

    always @(posedge clk) begin
        cal_foot_data <= cal_in_data;
        cal_mid_data <= cal_foot_data;
        cal_pin_data <= cal_mid_data;
    end

    // clear is synchronous, so the valid falls just after a clock edge
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cal_foot_valid <= 1'b0;
            cal_mid_valid <= 1'b0;
            cal_pin_valid <= 1'b0;
        end else if (clear) begin
            cal_foot_valid <= 1'b0;
            cal_mid_valid <= 1'b0;
            cal_pin_valid <= 1'b0;
        end else begin
            cal_foot_valid <= cal_in_valid;
            cal_mid_valid <= cal_foot_valid;
            cal_pin_valid <= cal_mid_valid;
        end
    end

    assign cal_out_data = cal_pin_data;
    assign cal_out_valid = cal_pin_valid;

endmodule
