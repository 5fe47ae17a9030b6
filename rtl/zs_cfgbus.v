module zs_cfgbus (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        req,
    input  wire        write,
    input  wire [11:0] addr,
    input  wire [11:0] wdata,
    input  wire [3:0]  select,
    input  wire        apply,
    output wire        ack,
    output wire [15:0] rdata,
    output wire [3:0]  part_req,
    output wire [3:0]  part_write,
    output wire [47:0] part_addr,
    output wire [47:0] part_wdata,
    output wire [3:0]  part_apply,
    input  wire [3:0]  part_ack,
    input  wire [63:0] part_rdata
);

    // the answer comes from the lowest selected partition, u_part0 for the broadcast page
    reg [3:0] answer_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            answer_q <= 4'd0;
        end else if (req) begin
            answer_q <= select & ~{select[2:0], 1'b0} & ~{select[1:0], 2'b0} & ~{select[0], 3'b0};
        end
    end

    // outbound stages 1 and 2, shared
    reg        down1_req;
    reg        down1_apply;
    reg        down1_write;
    reg [11:0] down1_addr;
    reg [11:0] down1_wdata;
    reg [3:0]  down1_select;
    reg        down2_req;
    reg        down2_apply;
    reg        down2_write;
    reg [11:0] down2_addr;
    reg [11:0] down2_wdata;
    reg [3:0]  down2_select;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            down1_req <= 1'b0;
            down1_apply <= 1'b0;
            down2_req <= 1'b0;
            down2_apply <= 1'b0;
        end else begin
            down1_req <= req;
            down1_apply <= apply;
            down2_req <= down1_req;
            down2_apply <= down1_apply;
        end
    end

    always @(posedge clk) begin
        down1_write <= write;
        down1_addr <= addr;
        down1_wdata <= wdata;
        down1_select <= select;
        down2_write <= down1_write;
        down2_addr <= down1_addr;
        down2_wdata <= down1_wdata;
        down2_select <= down1_select;
    end

    // return stage 1 beside each partition, stage 2 picks, stage 3 at the east end
    wire [3:0]  up1_ack;
    wire [63:0] up1_rdata;

    // outbound stage 3 and return stage 1, one set per partition
    // the outbound copies are identical, and keep stops synthesis from merging them into one
    genvar part;
    generate
        for (part = 0; part < 4; part = part + 1) begin : g_drop
            reg        down3_req;
            reg        down3_apply;
            reg        down3_write;
            reg [11:0] down3_addr;
            reg [11:0] down3_wdata;
            reg        up1_ack_q;
            reg [15:0] up1_rdata_q;

            (* keep *)
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    down3_req <= 1'b0;
                    down3_apply <= 1'b0;
                    up1_ack_q <= 1'b0;
                end else begin
                    down3_req <= down2_req & down2_select[part];
                    down3_apply <= down2_apply;
                    up1_ack_q <= part_ack[part];
                end
            end

            (* keep *)
            always @(posedge clk) begin
                down3_write <= down2_write;
                down3_addr <= down2_addr;
                down3_wdata <= down2_wdata;
                up1_rdata_q <= part_rdata[16*part +: 16];
            end

            assign part_req[part] = down3_req;
            assign part_apply[part] = down3_apply;
            assign part_write[part] = down3_write;
            assign part_addr[12*part +: 12] = down3_addr;
            assign part_wdata[12*part +: 12] = down3_wdata;
            assign up1_ack[part] = up1_ack_q;
            assign up1_rdata[16*part +: 16] = up1_rdata_q;
        end
    endgenerate

    reg        up2_ack;
    reg [15:0] up2_rdata;
    reg        up3_ack;
    reg [15:0] up3_rdata;

    wire [3:0]  up1_pick = up1_ack & answer_q;
    wire [15:0] up1_merged = (up1_rdata[15:0] & {16{answer_q[0]}})
                           | (up1_rdata[31:16] & {16{answer_q[1]}})
                           | (up1_rdata[47:32] & {16{answer_q[2]}})
                           | (up1_rdata[63:48] & {16{answer_q[3]}});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            up2_ack <= 1'b0;
            up3_ack <= 1'b0;
        end else begin
            up2_ack <= |up1_pick;
            up3_ack <= up2_ack;
        end
    end

    always @(posedge clk) begin
        up2_rdata <= up1_merged;
        up3_rdata <= up2_rdata;
    end

    assign ack = up3_ack;
    assign rdata = up3_rdata;

endmodule
