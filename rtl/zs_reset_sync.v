module zs_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst_sync_n
);

    reg meta_q;
    reg sync_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            meta_q <= 1'b0;
            sync_q <= 1'b0;
        end else begin
            meta_q <= 1'b1;
            sync_q <= meta_q;
        end
    end

    assign rst_sync_n = sync_q | test_mode;

endmodule
