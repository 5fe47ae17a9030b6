module zs_sram_1p256x48 (
    input  wire        clk,
    input  wire        test_mode,
    input  wire        en,
    input  wire        write,
    input  wire [7:0]  addr,
    input  wire [47:0] wdata,
    input  wire [47:0] wmask,
    output reg  [47:0] rdata
);

    wire        memory_enable = en & ~test_mode;
    wire        write_enable = memory_enable & write;
    wire        read_enable = memory_enable & ~write;
    wire [47:0] macro_rdata;

    RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (memory_enable),
        .A_WEN       (write_enable),
        .A_REN       (read_enable),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_rdata),
        .A_BM        (wmask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (48'd0),
        .A_BIST_BM   (48'd0)
    );

    // output register
    always @(posedge clk) begin
        rdata <= macro_rdata;
    end

endmodule
