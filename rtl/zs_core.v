module zs_core (
    input  wire         clk,
    input  wire         pclk,
    // rst_n also feeds the synchronous clear of the link and calibration valids
    /* verilator lint_off SYNCASYNCNET */
    input  wire         rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  wire         preset_n,
    input  wire [319:0] adc_data,
    input  wire         adc_strobe,
    input  wire         adc_heartbeat,
    input  wire [63:0]  cal_in_data,
    input  wire         cal_in_valid,
    output wire [63:0]  cal_out_data,
    output wire         cal_out_valid,
    output wire [31:0]  link_data,
    output wire         link_valid,
    input  wire         link_ready,
    input  wire [15:0]  paddr,
    input  wire         psel,
    input  wire         penable,
    input  wire         pwrite,
    input  wire [31:0]  pwdata,
    output wire [31:0]  prdata,
    output wire         pready,
    output wire         pslverr,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [27:0]  scan_in,
    output wire [27:0]  scan_out
);

    // core reset, synchronized at the east end
    wire reset_sync_n;

    zs_reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (reset_sync_n)
    );

    // reset stations, three shared and one per destination
    // the stations carry the reset as data and have no reset of their own, and the copies for the
    // destinations are identical, so keep stops synthesis from merging them into one
    reg       reset_trunk1_n;
    reg       reset_trunk2_n;
    reg       reset_trunk3_n;
    reg [3:0] reset_part_n;
    reg       reset_top_n;
    reg       reset_top_local_n;

    (* keep *)
    always @(posedge clk) begin
        reset_trunk1_n <= reset_sync_n;
        reset_trunk2_n <= reset_trunk1_n;
        reset_trunk3_n <= reset_trunk2_n;
        reset_top_n <= reset_trunk3_n;
        reset_top_local_n <= reset_top_n;
    end

    genvar station;
    generate
        for (station = 0; station < 4; station = station + 1) begin : g_reset_part
            (* keep *)
            always @(posedge clk)
                reset_part_n[station] <= reset_trunk3_n;
        end
    endgenerate

    // matches the station and test mode force inside each partition
    wire top_rst_n = reset_top_local_n | test_mode;

    // the link and calibration valids clear on a clock edge within three cycles of rst_n falling
    wire rst_n_seen;

    zs_sync u_clear_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (rst_n),
        .q     (rst_n_seen)
    );

    wire valid_clear = ~rst_n_seen & ~test_mode;

    // calibration pass-through
    zs_calpipe u_calpipe (
        .clk           (clk),
        .rst_n         (top_rst_n),
        .clear         (valid_clear),
        .cal_in_data   (cal_in_data),
        .cal_in_valid  (cal_in_valid),
        .cal_out_data  (cal_out_data),
        .cal_out_valid (cal_out_valid)
    );

    // partitions, west to east
    wire [127:0] part_stream_data;
    wire [3:0]   part_stream_valid;
    wire [3:0]   part_stream_ready;
    wire [3:0]   part_cfg_req;
    wire [3:0]   part_cfg_write;
    wire [47:0]  part_cfg_addr;
    wire [47:0]  part_cfg_wdata;
    wire [3:0]   part_cfg_apply;
    wire [3:0]   part_cfg_ack;
    wire [63:0]  part_cfg_rdata;

    zs_part u_part0 (
        .clk           (clk),
        .rst_n         (reset_part_n[0]),
        .adc_data      (adc_data[79:0]),
        .adc_strobe    (adc_strobe),
        .adc_heartbeat (adc_heartbeat),
        .stream_data   (part_stream_data[31:0]),
        .stream_valid  (part_stream_valid[0]),
        .stream_ready  (part_stream_ready[0]),
        .cfg_req       (part_cfg_req[0]),
        .cfg_write     (part_cfg_write[0]),
        .cfg_addr      (part_cfg_addr[11:0]),
        .cfg_wdata     (part_cfg_wdata[11:0]),
        .cfg_apply     (part_cfg_apply[0]),
        .cfg_ack       (part_cfg_ack[0]),
        .cfg_rdata     (part_cfg_rdata[15:0]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[5:0]),
        .scan_out      (scan_out[5:0])
    );

    zs_part u_part1 (
        .clk           (clk),
        .rst_n         (reset_part_n[1]),
        .adc_data      (adc_data[159:80]),
        .adc_strobe    (adc_strobe),
        .adc_heartbeat (adc_heartbeat),
        .stream_data   (part_stream_data[63:32]),
        .stream_valid  (part_stream_valid[1]),
        .stream_ready  (part_stream_ready[1]),
        .cfg_req       (part_cfg_req[1]),
        .cfg_write     (part_cfg_write[1]),
        .cfg_addr      (part_cfg_addr[23:12]),
        .cfg_wdata     (part_cfg_wdata[23:12]),
        .cfg_apply     (part_cfg_apply[1]),
        .cfg_ack       (part_cfg_ack[1]),
        .cfg_rdata     (part_cfg_rdata[31:16]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[11:6]),
        .scan_out      (scan_out[11:6])
    );

    zs_part u_part2 (
        .clk           (clk),
        .rst_n         (reset_part_n[2]),
        .adc_data      (adc_data[239:160]),
        .adc_strobe    (adc_strobe),
        .adc_heartbeat (adc_heartbeat),
        .stream_data   (part_stream_data[95:64]),
        .stream_valid  (part_stream_valid[2]),
        .stream_ready  (part_stream_ready[2]),
        .cfg_req       (part_cfg_req[2]),
        .cfg_write     (part_cfg_write[2]),
        .cfg_addr      (part_cfg_addr[35:24]),
        .cfg_wdata     (part_cfg_wdata[35:24]),
        .cfg_apply     (part_cfg_apply[2]),
        .cfg_ack       (part_cfg_ack[2]),
        .cfg_rdata     (part_cfg_rdata[47:32]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[17:12]),
        .scan_out      (scan_out[17:12])
    );

    zs_part u_part3 (
        .clk           (clk),
        .rst_n         (reset_part_n[3]),
        .adc_data      (adc_data[319:240]),
        .adc_strobe    (adc_strobe),
        .adc_heartbeat (adc_heartbeat),
        .stream_data   (part_stream_data[127:96]),
        .stream_valid  (part_stream_valid[3]),
        .stream_ready  (part_stream_ready[3]),
        .cfg_req       (part_cfg_req[3]),
        .cfg_write     (part_cfg_write[3]),
        .cfg_addr      (part_cfg_addr[47:36]),
        .cfg_wdata     (part_cfg_wdata[47:36]),
        .cfg_apply     (part_cfg_apply[3]),
        .cfg_ack       (part_cfg_ack[3]),
        .cfg_rdata     (part_cfg_rdata[63:48]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[23:18]),
        .scan_out      (scan_out[23:18])
    );

    // the top's own chains are inserted in the flow
    assign scan_out[27:24] = 4'd0;

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused_scan_in = ^scan_in[27:24];
    /* verilator lint_on UNUSEDSIGNAL */

    // stations for the outer partitions
    wire [127:0] queue_data;
    wire [3:0]   queue_valid;
    wire [3:0]   queue_ready;

    zs_station u_station0 (
        .clk       (clk),
        .rst_n     (top_rst_n),
        .in_data   (part_stream_data[31:0]),
        .in_valid  (part_stream_valid[0]),
        .in_ready  (part_stream_ready[0]),
        .out_data  (queue_data[31:0]),
        .out_valid (queue_valid[0]),
        .out_ready (queue_ready[0])
    );

    zs_station u_station3 (
        .clk       (clk),
        .rst_n     (top_rst_n),
        .in_data   (part_stream_data[127:96]),
        .in_valid  (part_stream_valid[3]),
        .in_ready  (part_stream_ready[3]),
        .out_data  (queue_data[127:96]),
        .out_valid (queue_valid[3]),
        .out_ready (queue_ready[3])
    );

    assign queue_data[95:32] = part_stream_data[95:32];
    assign queue_valid[2:1] = part_stream_valid[2:1];
    assign part_stream_ready[2:1] = queue_ready[2:1];

    // output buffer and merger
    wire        read_en;
    wire [1:0]  read_part;
    wire        read_first;
    wire [31:0] read_data;
    wire [3:0]  queue_filled;
    wire [3:0]  queue_complete;
    wire [3:0]  queue_write;
    wire        heartbeat;
    wire [15:0] frame_number;

    zs_outbuf u_outbuf (
        .clk            (clk),
        .rst_n          (top_rst_n),
        .test_mode      (test_mode),
        .stream_data    (queue_data),
        .stream_valid   (queue_valid),
        .stream_ready   (queue_ready),
        .read_en        (read_en),
        .read_part      (read_part),
        .read_first     (read_first),
        .read_data      (read_data),
        .queue_filled   (queue_filled),
        .queue_complete (queue_complete),
        .queue_write    (queue_write)
    );

    zs_merge u_merge (
        .clk            (clk),
        .rst_n          (top_rst_n),
        .clear          (valid_clear),
        .adc_strobe     (adc_strobe),
        .adc_heartbeat  (adc_heartbeat),
        .heartbeat      (heartbeat),
        .frame_number   (frame_number),
        .queue_filled   (queue_filled),
        .queue_complete (queue_complete),
        .queue_write    (queue_write),
        .read_en        (read_en),
        .read_part      (read_part),
        .read_first     (read_first),
        .read_data      (read_data),
        .link_data      (link_data),
        .link_valid     (link_valid),
        .link_ready     (link_ready)
    );

    // configuration
    wire        bus_req;
    wire        bus_write;
    wire [11:0] bus_addr;
    wire [11:0] bus_wdata;
    wire [3:0]  bus_select;
    wire        bus_apply;
    wire        bus_ack;
    wire [15:0] bus_rdata;

    zs_apb u_apb (
        .pclk         (pclk),
        .preset_n     (preset_n),
        .paddr        (paddr),
        .psel         (psel),
        .penable      (penable),
        .pwrite       (pwrite),
        .pwdata       (pwdata),
        .prdata       (prdata),
        .pready       (pready),
        .pslverr      (pslverr),
        .clk          (clk),
        .rst_n        (rst_n),
        .core_rst_n   (top_rst_n),
        .test_mode    (test_mode),
        .heartbeat    (heartbeat),
        .frame_number (frame_number),
        .apply_sent   (part_cfg_apply[0]),
        .bus_req      (bus_req),
        .bus_write    (bus_write),
        .bus_addr     (bus_addr),
        .bus_wdata    (bus_wdata),
        .bus_select   (bus_select),
        .bus_apply    (bus_apply),
        .bus_ack      (bus_ack),
        .bus_rdata    (bus_rdata)
    );

    zs_cfgbus u_cfgbus (
        .clk        (clk),
        .rst_n      (top_rst_n),
        .req        (bus_req),
        .write      (bus_write),
        .addr       (bus_addr),
        .wdata      (bus_wdata),
        .select     (bus_select),
        .apply      (bus_apply),
        .ack        (bus_ack),
        .rdata      (bus_rdata),
        .part_req   (part_cfg_req),
        .part_write (part_cfg_write),
        .part_addr  (part_cfg_addr),
        .part_wdata (part_cfg_wdata),
        .part_apply (part_cfg_apply),
        .part_ack   (part_cfg_ack),
        .part_rdata (part_cfg_rdata)
    );

endmodule
