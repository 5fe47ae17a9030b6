// Scope of the proof on the pool's read enable: the readout and the pool SRAM of a partition, connected as
// in zs_part, with the cluster unit's signals free. Every output of the readout is compared in every cycle,
// and the SRAM model compares its write pins and read address. With HOLD_TEST_MODE (the default) test_mode
// is 0, as the interface holds it in functional mode ("Interface of the zero-suppression core", Scan
// chains); with HOLD_TEST_MODE = 0 it is free.
module proof_pool #(
    parameter HOLD_TEST_MODE = 1
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire        desc_valid,
    input  wire [37:0] desc_data,
    input  wire        ring_rd_wait,
    input  wire        stream_ready,
    input  wire        ring_wr_en,
    input  wire [8:0]  ring_wr_addr,
    input  wire [15:0] ring_wr_data,
    output wire        desc_ready,
    output wire        ring_rd_en,
    output wire [8:0]  ring_rd_addr,
    output wire        free_valid,
    output wire [5:0]  free_block,
    output wire [31:0] stream_data,
    output wire        stream_valid
);
    wire [15:0] ring_rd_data;
    wire        mode = HOLD_TEST_MODE ? 1'b0 : test_mode;

    zs_sram_2p512x16 u_ring (
        .clk       (clk),
        .test_mode (mode),
        .wr_en     (ring_wr_en),
        .wr_addr   (ring_wr_addr),
        .wr_data   (ring_wr_data),
        .rd_en     (ring_rd_en),
        .rd_addr   (ring_rd_addr),
        .rd_data   (ring_rd_data)
    );

    zs_readout u_readout (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .desc_valid   (desc_valid),
        .desc_data    (desc_data),
        .desc_ready   (desc_ready),
        .ring_rd_en   (ring_rd_en),
        .ring_rd_addr (ring_rd_addr),
        .ring_rd_data (ring_rd_data),
        .ring_rd_wait (ring_rd_wait),
        .free_valid   (free_valid),
        .free_block   (free_block),
        .stream_data  (stream_data),
        .stream_valid (stream_valid),
        .stream_ready (stream_ready)
    );
endmodule
