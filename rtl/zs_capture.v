module zs_capture (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [79:0] adc_data,
    input  wire        adc_strobe,
    input  wire        adc_heartbeat,
    input  wire        cfg_apply,
    output reg         out_valid,
    output reg  [2:0]  out_channel,
    output reg  [9:0]  out_sample,
    output reg  [11:0] out_index,
    output reg  [5:0]  out_frame,
    output reg         out_apply
);

    // first register, one cycle from the pins
    wire       sample_clk;
    reg [79:0] sample_q;

    zs_clock_gate u_sample_gate (
        .clk     (clk),
        .enable  (adc_strobe),
        .scan_en (scan_en),
        .gclk    (sample_clk)
    );

    always @(posedge sample_clk) begin
        sample_q <= adc_data;
    end

    wire heartbeat_strobe = adc_strobe & adc_heartbeat;
    reg  strobe_q;
    reg  heartbeat_q;
    reg  apply_q;
    reg  apply_pending_q;

    // an apply pulse in the same cycle as the heartbeat strobe waits for the next heartbeat
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            strobe_q <= 1'b0;
            heartbeat_q <= 1'b0;
            apply_q <= 1'b0;
            apply_pending_q <= 1'b0;
        end else begin
            strobe_q <= adc_strobe;
            heartbeat_q <= heartbeat_strobe;
            apply_q <= heartbeat_strobe & apply_pending_q;
            apply_pending_q <= cfg_apply | (apply_pending_q & ~heartbeat_strobe);
        end
    end

    // sample index and frame
    reg  [11:0] next_index_q;
    wire [11:0] index = heartbeat_q ? 12'd0 : next_index_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_index_q <= 12'd0;
            out_index <= 12'd0;
            out_frame <= 6'd0;
            out_apply <= 1'b0;
        end else if (strobe_q) begin
            if (index != 12'hFFF) begin
                next_index_q <= index + 12'd1;
            end
            out_index <= index;
            out_frame <= out_frame + {5'd0, heartbeat_q};
            out_apply <= apply_q;
        end
    end

    // channel issue
    wire       issue = strobe_q | (out_valid & (out_channel != 3'd7));
    wire [2:0] issue_channel = strobe_q ? 3'd0 : out_channel + 3'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_channel <= 3'd0;
        end else begin
            out_valid <= issue;
            if (issue) begin
                out_channel <= issue_channel;
            end
        end
    end

    always @(posedge clk) begin
        out_sample <= sample_q[10 * issue_channel +: 10];
    end

endmodule
