module zs_apb (
    input  wire        pclk,
    input  wire        preset_n,
    input  wire [15:0] paddr,
    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    input  wire [31:0] pwdata,
    output wire [31:0] prdata,
    output wire        pready,
    output wire        pslverr,
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_rst_n,
    input  wire        test_mode,
    input  wire        heartbeat,
    input  wire [15:0] frame_number,
    input  wire        apply_sent,
    output wire        bus_req,
    output wire        bus_write,
    output wire [11:0] bus_addr,
    output wire [11:0] bus_wdata,
    output wire [3:0]  bus_select,
    output wire        bus_apply,
    input  wire        bus_ack,
    input  wire [15:0] bus_rdata
);

    localparam [31:0] CHIP_ID = 32'h5A53_0003;

    localparam [1:0] APB_IDLE = 2'd0;
    localparam [1:0] APB_WAIT = 2'd1;
    localparam [1:0] APB_DRAIN = 2'd2;

    localparam [1:0] CORE_IDLE = 2'd0;
    localparam [1:0] CORE_DECODE = 2'd1;
    localparam [1:0] CORE_BUS = 2'd2;
    localparam [1:0] CORE_DONE = 2'd3;

    // apb clock domain
    wire apb_rst_n;
    wire core_up;
    wire ack_seen;

    zs_reset_sync u_preset_sync (
        .clk        (pclk),
        .rst_n      (preset_n),
        .test_mode  (test_mode),
        .rst_sync_n (apb_rst_n)
    );

    // the core reset seen two pclk edges late in both directions, so that every flop of the bridge
    // decides on the same value at an edge. It has no reset, so that it follows rst_n through an APB reset.
    wire rst_n_seen;

    zs_sync u_core_up_sync (
        .clk   (pclk),
        .rst_n (1'b1),
        .d     (rst_n),
        .q     (rst_n_seen)
    );

    assign core_up = rst_n_seen | test_mode;

    // request held stable while req_flag_q is high, max delay path into the core domain
    reg        req_flag_q;
    reg [13:0] req_hold_addr;
    reg        req_hold_write;
    reg [11:0] req_hold_wdata;

    // response held stable while ack_flag_q is high, max delay path into the apb domain
    reg        ack_flag_q;
    reg [15:0] resp_hold_rdata;
    reg        resp_hold_err;

    reg [1:0]  apb_state;
    reg        pready_q;
    reg        pslverr_q;
    reg [31:0] prdata_q;

    // byte lanes and upper write data are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused_apb_bits = ^{paddr[1:0], pwdata[31:12]};
    /* verilator lint_on UNUSEDSIGNAL */

    wire access = psel & penable;
    wire page_global = paddr[15:8] == 8'h00;
    wire page_id = page_global & (paddr[7:2] == 6'd0);
    wire page_core_global = page_global & ((paddr[7:2] == 6'd1) | (paddr[7:2] == 6'd2));
    wire page_part = (paddr[15:11] == 5'b01000) & (paddr[10:8] < 3'd5);
    wire page_pedestal = paddr[15];
    wire to_core = page_core_global | page_part | page_pedestal;

    zs_sync u_ack_sync (
        .clk   (pclk),
        .rst_n (apb_rst_n),
        .d     (ack_flag_q),
        .q     (ack_seen)
    );

    always @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            apb_state <= APB_IDLE;
            req_flag_q <= 1'b0;
            pready_q <= 1'b0;
            pslverr_q <= 1'b0;
            prdata_q <= 32'd0;
        end else begin
            case (apb_state)
                APB_IDLE: begin
                    req_flag_q <= 1'b0;
                    if (access) begin
                        if (!to_core) begin
                            pready_q <= 1'b1;
                            pslverr_q <= 1'b0;
                            prdata_q <= page_id ? CHIP_ID : 32'd0;
                            apb_state <= APB_DRAIN;
                        end else if (!core_up) begin
                            pready_q <= 1'b1;
                            pslverr_q <= 1'b1;
                            prdata_q <= 32'd0;
                            apb_state <= APB_DRAIN;
                        end else if (!ack_seen) begin
                            req_flag_q <= 1'b1;
                            apb_state <= APB_WAIT;
                        end
                    end
                end
                APB_WAIT: begin
                    if (!core_up) begin
                        req_flag_q <= 1'b0;
                        pready_q <= 1'b1;
                        pslverr_q <= 1'b1;
                        prdata_q <= 32'd0;
                        apb_state <= APB_DRAIN;
                    end else if (ack_seen) begin
                        req_flag_q <= 1'b0;
                        pready_q <= 1'b1;
                        pslverr_q <= resp_hold_err;
                        prdata_q <= {16'd0, resp_hold_rdata};
                        apb_state <= APB_DRAIN;
                    end
                end
                default: begin
                    req_flag_q <= 1'b0;
                    pready_q <= 1'b0;
                    pslverr_q <= 1'b0;
                    if (!ack_seen) begin
                        apb_state <= APB_IDLE;
                    end
                end
            endcase
        end
    end

    // loaded only while req_flag_q is low
    always @(posedge pclk) begin
        if (apb_state == APB_IDLE) begin
            req_hold_addr <= paddr[15:2];
            req_hold_write <= pwrite;
            req_hold_wdata <= pwdata[11:0];
        end
    end

    assign pready = pready_q;
    assign pslverr = pslverr_q;
    assign prdata = prdata_q;

    // core clock domain
    wire req_seen;

    zs_sync u_req_sync (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (req_flag_q),
        .q     (req_seen)
    );

    reg [1:0]  core_state;
    reg [13:0] command_addr;
    reg        command_write;
    reg [11:0] command_wdata;
    reg        bus_req_q;
    reg        bus_apply_q;

    // held request, sampled once the synchronized request is high
    always @(posedge clk) begin
        if (core_state == CORE_IDLE && req_seen) begin
            command_addr <= req_hold_addr;
            command_write <= req_hold_write;
            command_wdata <= req_hold_wdata;
        end
    end

    wire       is_global = command_addr[13:6] == 8'h00;
    wire       is_commit = is_global & (command_addr[5:0] == 6'd1);
    wire       is_frame = is_global & (command_addr[5:0] == 6'd2);
    wire       is_page = (command_addr[13:9] == 5'b01000) & (command_addr[8:6] < 3'd5);
    wire       is_pedestal = command_addr[13];
    wire       is_shadow = is_page & (command_addr[5:0] < 6'd12);
    wire [2:0] page_number = command_addr[8:6];
    wire [1:0] page_index = page_number[1:0] - 2'd1;

    reg [3:0] target;

    always @* begin
        if (is_pedestal) begin
            target = 4'b0001 << command_addr[12:11];
        end else if (page_number == 3'd0) begin
            target = 4'b1111;
        end else begin
            target = 4'b0001 << page_index;
        end
    end

    // commit pending, mirrored from the partitions
    reg       pending_q;
    reg       apply_seen_q;
    reg       armed_q;
    reg [3:0] settle_q;

    wire refused = command_write & pending_q & (is_shadow | is_commit);
    wire commit_go = (core_state == CORE_DECODE) & is_commit & command_write & ~pending_q;
    wire apply_hit = armed_q & heartbeat;

    // a partition takes the pulse one edge after the last stage and applies at a later heartbeat
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            pending_q <= 1'b0;
            apply_seen_q <= 1'b0;
            armed_q <= 1'b0;
            settle_q <= 4'd0;
        end else begin
            apply_seen_q <= apply_sent;
            if (apply_seen_q) begin
                armed_q <= 1'b1;
            end else if (apply_hit) begin
                armed_q <= 1'b0;
            end
            if (apply_hit) begin
                settle_q <= 4'd15;
            end else if (settle_q != 4'd0) begin
                settle_q <= settle_q - 4'd1;
            end
            if (commit_go) begin
                pending_q <= 1'b1;
            end else if (settle_q == 4'd1) begin
                pending_q <= 1'b0;
            end
        end
    end

    // request execution
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_state <= CORE_IDLE;
            ack_flag_q <= 1'b0;
            bus_req_q <= 1'b0;
            bus_apply_q <= 1'b0;
        end else begin
            bus_req_q <= 1'b0;
            bus_apply_q <= 1'b0;
            case (core_state)
                CORE_IDLE: begin
                    if (req_seen) begin
                        core_state <= CORE_DECODE;
                    end
                end
                CORE_DECODE: begin
                    if ((is_page || is_pedestal) && !refused) begin
                        bus_req_q <= 1'b1;
                        core_state <= CORE_BUS;
                    end else begin
                        bus_apply_q <= commit_go;
                        ack_flag_q <= req_seen;
                        core_state <= req_seen ? CORE_DONE : CORE_IDLE;
                    end
                end
                CORE_BUS: begin
                    if (bus_ack) begin
                        ack_flag_q <= req_seen;
                        core_state <= req_seen ? CORE_DONE : CORE_IDLE;
                    end
                end
                default: begin
                    if (!req_seen) begin
                        ack_flag_q <= 1'b0;
                        core_state <= CORE_IDLE;
                    end
                end
            endcase
        end
    end

    // response, loaded with ack_flag_q and held while it is high
    always @(posedge clk) begin
        if (core_state == CORE_DECODE) begin
            resp_hold_err <= refused;
            if (command_write) begin
                resp_hold_rdata <= 16'd0;
            end else if (is_commit) begin
                resp_hold_rdata <= {15'd0, pending_q};
            end else if (is_frame) begin
                resp_hold_rdata <= frame_number;
            end else begin
                resp_hold_rdata <= 16'd0;
            end
        end else if (core_state == CORE_BUS && bus_ack) begin
            resp_hold_rdata <= bus_rdata;
        end
    end

    assign bus_req = bus_req_q;
    assign bus_apply = bus_apply_q;
    assign bus_write = command_write;
    assign bus_addr = is_pedestal ? {1'b1, command_addr[10:0]} : {6'd0, command_addr[5:0]};
    assign bus_wdata = command_wdata;
    assign bus_select = target;

endmodule
