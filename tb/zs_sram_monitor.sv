`timescale 1ns/1ps

// Bound to the macro modules, so the same monitor sits on the macro pins of the RTL and of every netlist.
// test_mode is taken from the bench, since the macros have no such pin.
module zs_sram_monitor #(
  parameter int WIDTH = 1
) (
  input logic clock,
  input logic [WIDTH-1:0] enables,
  input logic test_mode
);

  always @(posedge clock)
    if (test_mode === 1'b1 && enables !== '0) begin
      $display("BENCH FAIL SRAM enable active with test_mode high: %m, enables %b, time %0.3f ns", enables, $realtime);
      $error("SRAM enable active with test_mode high");
      $finish;
    end

endmodule

bind RM_IHPSG13_1P_256x48_c2_bm_bist zs_sram_monitor #(.WIDTH(7)) u_enable_monitor (
  .clock(A_CLK),
  .enables({A_MEN, A_WEN, A_REN, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN}),
  .test_mode(zs_core_tb.test_mode)
);

bind RM_IHPSG13_2P_512x16_c2_bm_bist zs_sram_monitor #(.WIDTH(7)) u_port_a_monitor (
  .clock(A_CLK),
  .enables({A_MEN, A_WEN, A_REN, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN}),
  .test_mode(zs_core_tb.test_mode)
);

bind RM_IHPSG13_2P_512x16_c2_bm_bist zs_sram_monitor #(.WIDTH(7)) u_port_b_monitor (
  .clock(B_CLK),
  .enables({B_MEN, B_WEN, B_REN, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN}),
  .test_mode(zs_core_tb.test_mode)
);

bind RM_IHPSG13_2P_512x32_c2_bm_bist zs_sram_monitor #(.WIDTH(7)) u_port_a_monitor (
  .clock(A_CLK),
  .enables({A_MEN, A_WEN, A_REN, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN}),
  .test_mode(zs_core_tb.test_mode)
);

bind RM_IHPSG13_2P_512x32_c2_bm_bist zs_sram_monitor #(.WIDTH(7)) u_port_b_monitor (
  .clock(B_CLK),
  .enables({B_MEN, B_WEN, B_REN, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN}),
  .test_mode(zs_core_tb.test_mode)
);
