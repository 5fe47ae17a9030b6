module zs_sram_2p512x16 (
    input  wire        clk,
    input  wire        test_mode,
    input  wire        wr_en,
    input  wire [8:0]  wr_addr,
    input  wire [15:0] wr_data,
    input  wire        rd_en,
    input  wire [8:0]  rd_addr,
    output reg  [15:0] rd_data
);

    wire        write_enable = wr_en & ~test_mode;
    wire        read_enable = rd_en & ~test_mode;
    wire [15:0] macro_rdata;
    wire [15:0] unused_port_a_rdata;

    // port a writes, port b reads
    RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (write_enable),
        .A_WEN       (write_enable),
        .A_REN       (1'b0),
        .A_ADDR      (wr_addr),
        .A_DIN       (wr_data),
        .A_DLY       (1'b1),
        .A_DOUT      (unused_port_a_rdata),
        .A_BM        (16'hFFFF),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (16'd0),
        .A_BIST_BM   (16'd0),
        .B_CLK       (clk),
        .B_MEN       (read_enable),
        .B_WEN       (1'b0),
        .B_REN       (read_enable),
        .B_ADDR      (rd_addr),
        .B_DIN       (16'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (macro_rdata),
        .B_BM        (16'd0),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (9'd0),
        .B_BIST_DIN  (16'd0),
        .B_BIST_BM   (16'd0)
    );

    // output register
    always @(posedge clk) begin
        rd_data <= macro_rdata;
    end

endmodule
