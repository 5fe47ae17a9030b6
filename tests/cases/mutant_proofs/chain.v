// Scope of the proof on the capture index: capture, pedestal and filter of a partition, connected as in
// zs_part, with every other signal of the partition free. zs_baseline is the only reader of the filter's
// index, and reads it only where it loads its history, at a valid sample of channel 0, so the index is
// compared there and masked elsewhere. Every other output of the three units, and every pin of the
// pedestal SRAMs, is compared in every cycle.
module proof_chain #(
    parameter FIR_TAPS = 4
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   scan_en,
    input  wire                   test_mode,
    input  wire [79:0]            adc_data,
    input  wire                   adc_strobe,
    input  wire                   adc_heartbeat,
    input  wire                   cfg_apply,
    input  wire [3:0]             bin_shift,
    input  wire                   ped_req,
    input  wire                   ped_write,
    input  wire [10:0]            ped_addr,
    input  wire [11:0]            ped_wdata,
    input  wire [12*FIR_TAPS-1:0] coeff,
    output wire                   ped_ack,
    output wire [11:0]            ped_rdata,
    output wire                   fir_valid,
    output wire [2:0]             fir_channel,
    output wire [11:0]            fir_value,
    output wire [11:0]            fir_index_read,
    output wire [5:0]             fir_frame,
    output wire                   fir_apply
);
    wire        capture_valid;
    wire [2:0]  capture_channel;
    wire [9:0]  capture_sample;
    wire [11:0] capture_index;
    wire [5:0]  capture_frame;
    wire        capture_apply;

    zs_capture u_capture (
        .clk           (clk),
        .rst_n         (rst_n),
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

    wire        pedestal_valid;
    wire [2:0]  pedestal_channel;
    wire [11:0] pedestal_value;
    wire [11:0] pedestal_index;
    wire [5:0]  pedestal_frame;
    wire        pedestal_apply;

    zs_pedestal u_pedestal (
        .clk         (clk),
        .rst_n       (rst_n),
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

    wire [11:0] fir_index;

    zs_fir #(
        .TAPS (FIR_TAPS)
    ) u_fir (
        .clk          (clk),
        .rst_n        (rst_n),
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

    assign fir_index_read = (fir_valid && fir_channel == 3'd0) ? fir_index : 12'd0;
endmodule
