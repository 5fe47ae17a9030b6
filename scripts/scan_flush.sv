`timescale 1ns/1ps

module scan_flush_tb;
  localparam real PERIOD = 40.0;
  localparam real DRIVE = 10.0;
  localparam real SAMPLE = 39.0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic preset_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;

  `include "flush.svh"

  // every chain is filled once and then read out over at least its own length again
  localparam int CYCLES = 2 * MAX_LATENCY + 100;

  bit in_stream [CHAINS][CYCLES];
  bit out_stream [CHAINS][CYCLES];
  logic [31:0] prbs [CHAINS];
  int flop_errors [CHAINS];
  int first_error [CHAINS];
  bit [FLOPS-1:0] rose;
  bit [FLOPS-1:0] fell;
  bit [FLOPS-1:0] previous;

  function automatic logic [31:0] xorshift(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // smallest delay at which scan_out repeats scan_in to the end of the run, over 16 cycles at least, or -1
  function automatic int measured_latency(int chain);
    for (int delay = 0; delay < CYCLES - 16; delay++) begin
      bit same = 1'b1;
      for (int cycle = delay; cycle < CYCLES && same; cycle++) begin
        same = out_stream[chain][cycle] == (in_stream[chain][cycle - delay] ^ CHAIN_INVERTED[chain]);
      end
      if (same) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    automatic int failed = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      prbs[chain] = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));
      flop_errors[chain] = 0;
      first_error[chain] = -1;
    end
    scan_in = '0;
    $display("scan flush: %0d chains, %0d flops, %0d shift cycles of %0.0f ns", CHAINS, FLOPS, CYCLES, PERIOD);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      clk = 1'b1;
      pclk = 1'b1;
      #(DRIVE);
      for (int chain = 0; chain < CHAINS; chain++) begin
        prbs[chain] = xorshift(prbs[chain]);
        in_stream[chain][cycle] = prbs[chain][0];
        scan_in[CHAIN_IN[chain]] = prbs[chain][0];
      end
      #(PERIOD / 2 - DRIVE);
      clk = 1'b0;
      pclk = 1'b0;
      #(SAMPLE - PERIOD / 2);

      // strobe just ahead of the next rising edge
      for (int chain = 0; chain < CHAINS; chain++) begin
        out_stream[chain][cycle] = scan_out[CHAIN_OUT[chain]];
      end
      for (int flop = 0; flop < FLOPS; flop++) begin
        automatic int chain = FLOP_CHAIN[flop];
        automatic int depth = FLOP_DEPTH[flop];
        if (cycle >= depth) begin
          if (flop_q[flop] !== (in_stream[chain][cycle - depth] ^ FLOP_INVERTED[flop])) begin
            flop_errors[chain]++;
            if (first_error[chain] < 0 || FLOP_POSITION[flop] < first_error[chain]) begin
              first_error[chain] = FLOP_POSITION[flop];
            end
          end
          if (cycle > depth) begin
            rose[flop] |= flop_q[flop] & ~previous[flop];
            fell[flop] |= ~flop_q[flop] & previous[flop];
          end
        end
        previous[flop] = flop_q[flop];
      end
      #(PERIOD - SAMPLE);
    end

    // per chain
    $display("chain  scan_out  clock  flops  latency  measured  compared  mismatches  flop errors  untoggled  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int latency = CHAIN_LATENCY[chain];
      automatic int compared = 0;
      automatic int mismatches = 0;
      automatic int untoggled = 0;
      automatic int measured = measured_latency(chain);
      automatic bit ok;
      for (int cycle = latency; cycle < CYCLES; cycle++) begin
        compared++;
        if (out_stream[chain][cycle] != (in_stream[chain][cycle - latency] ^ CHAIN_INVERTED[chain])) begin
          mismatches++;
        end
      end
      for (int flop = 0; flop < FLOPS; flop++) begin
        if (FLOP_CHAIN[flop] == chain && !(rose[flop] && fell[flop])) begin
          untoggled++;
        end
      end
      ok = mismatches == 0 && measured == latency && flop_errors[chain] == 0 && untoggled == 0;
      if (!ok) begin
        failed++;
      end
      $display("%5d  %8d  %-5s  %5d  %7d  %8d  %8d  %10d  %11d  %9d  %s", CHAIN_IN[chain], CHAIN_OUT[chain],
        CHAIN_CLOCK[chain], CHAIN_FLOPS[chain], latency, measured, compared, mismatches, flop_errors[chain],
        untoggled, ok ? "pass" : "FAIL");
      if (first_error[chain] >= 0) begin
        $display("       chain %0d: first flop in error at position %0d", CHAIN_IN[chain], first_error[chain]);
      end
    end

    if (failed > 0) begin
      $fatal(1, "scan flush: FAIL, %0d of %0d chains", failed, CHAINS);
    end
    $display("scan flush: PASS, %0d chains, %0d flops, %0d cycles", CHAINS, FLOPS, CYCLES);
    $finish;
  end
endmodule

// The Liberty view of the clock gate has only a state table, so read_liberty leaves it out.
module sg13g2_slgcp_1 (
  input  wire GATE,
  input  wire SCE,
  input  wire CLK,
  output wire GCLK
);
  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;
endmodule
