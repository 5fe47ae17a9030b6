module zs_part #(
    parameter FIR_TAPS = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [79:0] adc_data,
    input  wire        adc_strobe,
    input  wire        adc_heartbeat,
    output wire [31:0] stream_data,
    output wire        stream_valid,
    input  wire        stream_ready,
    input  wire        cfg_req,
    input  wire        cfg_write,
    input  wire [11:0] cfg_addr,
    input  wire [11:0] cfg_wdata,
    input  wire        cfg_apply,
    output wire        cfg_ack,
    output wire [15:0] cfg_rdata,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [5:0]  scan_in,
    output wire [5:0]  scan_out
);

    // last reset station
    reg rst_station_q;

    always @(posedge clk) begin
        rst_station_q <= rst_n;
    end

    wire rst_int_n = rst_station_q | test_mode;

    // scan chains are stitched in the flow
    assign scan_out = 6'd0;

    // scan inputs are connected when the chains are stitched
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused_inputs = ^{scan_in};
    /* verilator lint_on UNUSEDSIGNAL */

    // registers
    wire [12*FIR_TAPS-1:0] coeff;
    wire [11:0]            threshold;
    wire [7:0]             step;
    wire [3:0]             bin_shift;
    wire [7:0]             channel_mask;
    wire                   damaged_inc;
    wire                   lost_inc;
    wire [6:0]             free_blocks;
    wire                   ped_req;
    wire                   ped_write;
    wire [10:0]            ped_addr;
    wire [11:0]            ped_wdata;
    wire                   ped_ack;
    wire [11:0]            ped_rdata;

    zs_part_regs #(
        .TAPS (FIR_TAPS)
    ) u_regs (
        .clk         (clk),
        .rst_n       (rst_int_n),
        .cfg_req     (cfg_req),
        .cfg_write   (cfg_write),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_ack     (cfg_ack),
        .cfg_rdata   (cfg_rdata),
        .coeff       (coeff),
        .threshold   (threshold),
        .step        (step),
        .bin_shift   (bin_shift),
        .channel_mask (channel_mask),
        .damaged_inc (damaged_inc),
        .lost_inc    (lost_inc),
        .free_blocks (free_blocks),
        .ped_req     (ped_req),
        .ped_write   (ped_write),
        .ped_addr    (ped_addr),
        .ped_wdata   (ped_wdata),
        .ped_ack     (ped_ack),
        .ped_rdata   (ped_rdata)
    );

    // capture
    wire        capture_valid;
    wire [2:0]  capture_channel;
    wire [9:0]  capture_sample;
    wire [11:0] capture_index;
    wire [5:0]  capture_frame;
    wire        capture_apply;

    zs_capture u_capture (
        .clk           (clk),
        .rst_n         (rst_int_n),
        .scan_en       (scan_en),
        .adc_data      (adc_data),
        .adc_strobe    (adc_strobe),
        .adc_heartbeat (adc_heartbeat),
        .cfg_apply     (cfg_apply),
        .out_valid     (capture_valid),
        .out_channel   (capture_channel),
        .out_sample    (capture_sample),
        .out_index     (capture_index),
        .out_frame     (capture_frame),
        .out_apply     (capture_apply)
    );

    // pedestal
    wire        pedestal_valid;
    wire [2:0]  pedestal_channel;
    wire [11:0] pedestal_value;
    wire [11:0] pedestal_index;
    wire [5:0]  pedestal_frame;
    wire        pedestal_apply;

    zs_pedestal u_pedestal (
        .clk         (clk),
        .rst_n       (rst_int_n),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .in_valid    (capture_valid),
        .in_channel  (capture_channel),
        .in_sample   (capture_sample),
        .in_index    (capture_index),
        .in_frame    (capture_frame),
        .in_apply    (capture_apply),
        .bin_shift   (bin_shift),
        .ped_req     (ped_req),
        .ped_write   (ped_write),
        .ped_addr    (ped_addr),
        .ped_wdata   (ped_wdata),
        .ped_ack     (ped_ack),
        .ped_rdata   (ped_rdata),
        .out_valid   (pedestal_valid),
        .out_channel (pedestal_channel),
        .out_value   (pedestal_value),
        .out_index   (pedestal_index),
        .out_frame   (pedestal_frame),
        .out_apply   (pedestal_apply)
    );

    // filter
    wire        fir_valid;
    wire [2:0]  fir_channel;
    wire [11:0] fir_value;
    wire [11:0] fir_index;
    wire [5:0]  fir_frame;
    wire        fir_apply;

    zs_fir #(
        .TAPS (FIR_TAPS)
    ) u_fir (
        .clk          (clk),
        .rst_n        (rst_int_n),
        .scan_en      (scan_en),
        .in_valid     (pedestal_valid),
        .in_channel   (pedestal_channel),
        .in_value     (pedestal_value),
        .in_index     (pedestal_index),
        .in_frame     (pedestal_frame),
        .in_apply     (pedestal_apply),
        .coeff_shadow (coeff),
        .out_valid    (fir_valid),
        .out_channel  (fir_channel),
        .out_value    (fir_value),
        .out_index    (fir_index),
        .out_frame    (fir_frame),
        .out_apply    (fir_apply)
    );

    // baseline and detection
    wire        baseline_valid;
    wire [2:0]  baseline_channel;
    wire        baseline_member;
    wire [9:0]  baseline_level;
    wire [11:0] baseline_index;
    wire [5:0]  baseline_frame;

    zs_baseline u_baseline (
        .clk         (clk),
        .rst_n       (rst_int_n),
        .scan_en     (scan_en),
        .in_valid    (fir_valid),
        .in_channel  (fir_channel),
        .in_value    (fir_value),
        .in_index    (fir_index),
        .in_frame    (fir_frame),
        .in_apply    (fir_apply),
        .threshold   (threshold),
        .step        (step),
        .channel_mask (channel_mask),
        .out_valid   (baseline_valid),
        .out_channel (baseline_channel),
        .out_member  (baseline_member),
        .out_level   (baseline_level),
        .out_index   (baseline_index),
        .out_frame   (baseline_frame)
    );

    // clusters and sample pool
    wire        ring_wr_en;
    wire [8:0]  ring_wr_addr;
    wire [15:0] ring_wr_data;
    wire        ring_rd_en;
    wire        ring_rd_wait;
    wire [8:0]  ring_rd_addr;
    wire [15:0] ring_rd_data;
    wire        free_valid;
    wire [5:0]  free_block;
    wire        desc_valid;
    wire [37:0] desc_data;
    wire        desc_ready;

    zs_cluster u_cluster (
        .clk          (clk),
        .rst_n        (rst_int_n),
        .scan_en      (scan_en),
        .in_valid     (baseline_valid),
        .in_channel   (baseline_channel),
        .in_member    (baseline_member),
        .in_level     (baseline_level),
        .in_index     (baseline_index),
        .in_frame     (baseline_frame),
        .ring_wr_en   (ring_wr_en),
        .ring_wr_addr (ring_wr_addr),
        .ring_wr_data (ring_wr_data),
        .free_valid   (free_valid),
        .free_block   (free_block),
        .desc_valid   (desc_valid),
        .desc_data    (desc_data),
        .desc_ready   (desc_ready),
        .read_address (ring_rd_addr),
        .read_wait    (ring_rd_wait),
        .damaged_inc  (damaged_inc),
        .lost_inc     (lost_inc),
        .free_blocks  (free_blocks)
    );

    zs_sram_2p512x16 u_ring (
        .clk       (clk),
        .test_mode (test_mode),
        .wr_en     (ring_wr_en),
        .wr_addr   (ring_wr_addr),
        .wr_data   (ring_wr_data),
        .rd_en     (ring_rd_en),
        .rd_addr   (ring_rd_addr),
        .rd_data   (ring_rd_data)
    );

    // the pool SRAM has no conflict handling between its ports
    // the check holds from the partition's first reset on, since rst_n arrives through a station flop
    // that starts in any state, and a scan shift voids it until the next reset
`ifndef SYNTHESIS
    bit checking = 1'b0;

    always @(posedge clk)
        if (!rst_int_n)
            checking <= 1'b1;
        else if (scan_en)
            checking <= 1'b0;
        else if (checking && ring_wr_en && ring_rd_en && !test_mode)
            assert (ring_wr_addr != ring_rd_addr);
`endif

    // readout
    zs_readout u_readout (
        .clk          (clk),
        .rst_n        (rst_int_n),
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
