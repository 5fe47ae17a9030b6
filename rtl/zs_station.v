module zs_station (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [31:0] in_data,
    input  wire        in_valid,
    output wire        in_ready,
    output wire [31:0] out_data,
    output wire        out_valid,
    input  wire        out_ready
);

    reg        main_valid;
    reg [31:0] main_data;
    reg        skid_valid;
    reg [31:0] skid_data;

    wire accept = in_valid & ~skid_valid;
    wire advance = ~main_valid | out_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (advance) begin
            main_valid <= skid_valid | accept;
            skid_valid <= 1'b0;
        end else if (accept) begin
            skid_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            main_data <= skid_valid ? skid_data : in_data;
        end
        if (!skid_valid) begin
            skid_data <= in_data;
        end
    end

    assign in_ready = ~skid_valid;
    assign out_data = main_data;
    assign out_valid = main_valid;

endmodule
