// Abstract models for the project's equivalence proofs of mutants (scripts/prove_mutant.sh).
// Written for the proofs from the cells' and macros' documented functions; none is a kit file.

// Integrated clock gate: the enable is latched while CLK is low, and the gated clock is CLK and the latch.
module sg13g2_slgcp_1 (
    input  wire GATE,
    input  wire SCE,
    input  wire CLK,
    output wire GCLK
);
    reg enable_q;
    always @*
        if (!CLK)
            enable_q = GATE | SCE;
    assign GCLK = CLK & enable_q;
endmodule

// Single-port SRAM: a black box, which the proof turns into ports. Its pins are compared between the two
// designs, and its read data is one input that both designs share.
(* blackbox *)
module RM_IHPSG13_1P_256x48_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [7:0]  A_ADDR,
    input  wire [47:0] A_DIN,
    input  wire        A_DLY,
    output wire [47:0] A_DOUT,
    input  wire [47:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [7:0]  A_BIST_ADDR,
    input  wire [47:0] A_BIST_DIN,
    input  wire [47:0] A_BIST_BM
);
endmodule

// The value that a read returns: a black box, whose output becomes an input that both designs share and
// whose input becomes a compared output.
(* blackbox *)
module proof_read_value (
    input  wire [8:0]  addr,
    output wire [15:0] value
);
endmodule

// Pins compared between the two designs: a black box whose input becomes a compared output.
(* blackbox *)
module proof_pins (
    input  wire [172:0] pins
);
endmodule

// Two-port SRAM, port A writes and port B reads. The read port holds its data until the next read, and a
// read never changes the memory, as in the kit's behavioural model. What a read returns is a shared free
// value, so the proof holds for any memory contents. Every pin but the read port's enables is compared, so a
// mutant that adds reads passes only if no output uses what they return.
module RM_IHPSG13_2P_512x16_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [8:0]  A_ADDR,
    input  wire [15:0] A_DIN,
    input  wire        A_DLY,
    output wire [15:0] A_DOUT,
    input  wire [15:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [8:0]  A_BIST_ADDR,
    input  wire [15:0] A_BIST_DIN,
    input  wire [15:0] A_BIST_BM,
    input  wire        B_CLK,
    input  wire        B_MEN,
    input  wire        B_WEN,
    input  wire        B_REN,
    input  wire [8:0]  B_ADDR,
    input  wire [15:0] B_DIN,
    input  wire        B_DLY,
    output reg  [15:0] B_DOUT,
    input  wire [15:0] B_BM,
    input  wire        B_BIST_CLK,
    input  wire        B_BIST_EN,
    input  wire        B_BIST_MEN,
    input  wire        B_BIST_WEN,
    input  wire        B_BIST_REN,
    input  wire [8:0]  B_BIST_ADDR,
    input  wire [15:0] B_BIST_DIN,
    input  wire [15:0] B_BIST_BM
);
    wire [15:0] value;

    proof_read_value u_value (
        .addr  (B_ADDR),
        .value (value)
    );

    always @(posedge B_CLK)
        if (B_MEN & B_REN)
            B_DOUT <= value;

    // every other pin
    proof_pins u_pins (
        .pins ({A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_BM, A_BIST_CLK, A_BIST_EN, A_BIST_MEN,
                A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM, B_CLK, B_WEN, B_DIN, B_DLY, B_BM,
                B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN, B_BIST_ADDR, B_BIST_DIN, B_BIST_BM})
    );

    assign A_DOUT = 16'd0;
endmodule
