`timescale 1ns/1ps

module scan_reset_tb;
  localparam real SHIFT_PERIOD = 40.0;
  localparam real CLK_PERIOD = 8.333;
  localparam real PCLK_PERIOD = 50.0;
  localparam int PATTERNS = 2;
  localparam int SHIFT_CYCLES = 1100;
  localparam int RESET_CYCLES = 30;
  localparam int STROBE_GAP = 12;
  localparam int FRAME_SAMPLES = 16;
  localparam int STROBES = 64;
  localparam int LINK_CLEAR_CYCLES = 3;
  localparam logic [31:0] RESET_HEADER = 32'h2000_0000;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic preset_n = 1'b0;
  logic [319:0] adc_data = '0;
  logic adc_strobe = 1'b0;
  logic adc_heartbeat = 1'b0;
  logic [63:0] cal_in_data = '0;
  logic cal_in_valid = 1'b0;
  wire [63:0] cal_out_data;
  wire cal_out_valid;
  wire [31:0] link_data;
  wire link_valid;
  logic link_ready = 1'b1;
  logic [15:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [27:0] scan_in = '0;
  wire [27:0] scan_out;

  zs_core dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .preset_n(preset_n),
    .adc_data(adc_data),
    .adc_strobe(adc_strobe),
    .adc_heartbeat(adc_heartbeat),
    .cal_in_data(cal_in_data),
    .cal_in_valid(cal_in_valid),
    .cal_out_data(cal_out_data),
    .cal_out_valid(cal_out_valid),
    .link_data(link_data),
    .link_valid(link_valid),
    .link_ready(link_ready),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  `include "zs_part_probes.svh"
  `include "zs_core_probes.svh"

  real period = SHIFT_PERIOD;
  real pclk_period = SHIFT_PERIOD;
  int cycle = 0;
  logic [63:0] rng = 64'h2545_f491_4f6c_dd1d;

  // observations
  int test_cycles = 0;
  int active_pins = 0;
  string first_active = "";
  int fall_cycle = -1;
  int rise_cycle = -1;
  int window_enables [4];
  int window_pedestal [4];
  int window_pool [4];
  int release_cycle [5];
  int counter_cycles = 0;
  int counter_mismatches = 0;
  int first_mismatch = -1;
  int frames_seen = 0;
  logic [5:0] last_frame = '0;
  int valid_in_reset = 0;
  int word_cycle = -1;
  logic [31:0] first_word = '0;

  function automatic logic [31:0] random32();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng[31:0] ^ rng[63:32];
  endfunction

  always begin
    #(period * 0.5);
    clk = 1'b1;
    #(period * 0.5);
    clk = 1'b0;
  end

  always begin
    #(pclk_period * 0.5);
    pclk = ~pclk;
  end

  always @(posedge clk) begin
    cycle++;
  end

  function automatic int part_pin_index(string name);
    for (int k = 0; k < PART_PINS; k++) begin
      if (PART_PIN_NAME[k] == name) begin
        return k;
      end
    end
    $fatal(1, "scan reset: no probe of %s", name);
    return 0;
  endfunction

  function automatic bit part_write(int p, string macro);
    return part_pin[p][part_pin_index({macro, " A_MEN"})] && part_pin[p][part_pin_index({macro, " A_WEN"})];
  endfunction

  // inputs a quarter period after the edge
  task automatic next_cycle();
    @(posedge clk);
    #(period * 0.25);
  endtask

  // a tester's inputs during the scan test, any value on any pin
  task automatic random_inputs();
    for (int k = 0; k < 10; k++) begin
      adc_data[32*k +: 32] = random32();
    end
    adc_strobe = random32() % 2;
    adc_heartbeat = random32() % 2;
    cal_in_data = {random32(), random32()};
    cal_in_valid = random32() % 2;
    link_ready = random32() % 2;
    {psel, penable, pwrite} = 3'(random32());
    paddr = 16'(random32());
    pwdata = random32();
    scan_in = 28'(random32());
  endtask

  task automatic quiet_inputs();
    adc_strobe = 1'b0;
    adc_heartbeat = 1'b0;
    cal_in_valid = 1'b0;
    link_ready = 1'b1;
    {psel, penable, pwrite} = '0;
    scan_in = '0;
  endtask

  // just ahead of the next rising edge
  always @(negedge clk) begin
    #(period * 0.4);

    // macro enables with test_mode high
    if (test_mode) begin
      test_cycles++;
      for (int p = 0; p < 4; p++) begin
        for (int k = 0; k < PART_PINS; k++) begin
          if (part_pin[p][k]) begin
            active_pins++;
            if (first_active == "") begin
              first_active = $sformatf("u_part%0d %s at cycle %0d", p, PART_PIN_NAME[k], cycle);
            end
          end
        end
      end
      for (int k = 0; k < CORE_PINS; k++) begin
        if (core_pin[0][k]) begin
          active_pins++;
          if (first_active == "") begin
            first_active = $sformatf("%s at cycle %0d", CORE_PIN_NAME[k], cycle);
          end
        end
      end
    end

    // enables and writes between the fall of test_mode and each partition's reset
    if (fall_cycle >= 0 && rise_cycle < 0) begin
      for (int p = 0; p < 4; p++) begin
        if (part_station[p]) begin
          window_enables[p] += |part_pin[p];
          window_pedestal[p] += part_write(p, "u_pedestal.u_high_memory.u_macro") | part_write(p, "u_pedestal.u_low_memory.u_macro");
          window_pool[p] += part_write(p, "u_ring.u_macro");
        end
      end
    end
    if (fall_cycle >= 0 && rise_cycle < 0 && cycle > fall_cycle + LINK_CLEAR_CYCLES && link_valid) begin
      valid_in_reset++;
    end

    // release, counters and the first link word
    if (rise_cycle >= 0) begin
      for (int p = 0; p < 4; p++) begin
        if (release_cycle[p] < 0 && part_station[p]) begin
          release_cycle[p] = cycle - rise_cycle;
        end
      end
      if (release_cycle[4] < 0 && top_station) begin
        release_cycle[4] = cycle - rise_cycle;
      end
      counter_cycles++;
      for (int p = 1; p < 4; p++) begin
        if (part_next_index[p] != part_next_index[0] || part_index[p] != part_index[0] || part_frame[p] != part_frame[0]) begin
          counter_mismatches++;
          if (first_mismatch < 0) begin
            first_mismatch = cycle - rise_cycle;
          end
        end
      end
      if (part_frame[0] != last_frame) begin
        frames_seen++;
      end
      last_frame = part_frame[0];
      if (word_cycle < 0 && link_valid && link_ready) begin
        word_cycle = cycle - rise_cycle;
        first_word = link_data;
      end
    end
  end

  initial begin
    automatic int failed = 0;
    automatic int stations_high = 0;
    automatic bit loaded;
    automatic logic [11:0] loaded_index [4];
    automatic int release_spread;
    automatic int seed = 1;

    void'($value$plusargs("seed=%d", seed));
    rng ^= 64'(seed) * 64'h9e37_79b9_7f4a_7c15;
    for (int k = 0; k < 5; k++) begin
      release_cycle[k] = -1;
    end
    for (int p = 0; p < 4; p++) begin
      window_enables[p] = 0;
      window_pedestal[p] = 0;
      window_pool[p] = 0;
    end
    $display("scan reset: %0d patterns of %0d shift cycles at %0.0f ns, chains of up to %0d flops, seed %0d", PATTERNS,
      SHIFT_CYCLES, SHIFT_PERIOD, MAX_LATENCY, seed);
    if (SHIFT_CYCLES < MAX_LATENCY) begin
      $fatal(1, "scan reset: %0d shift cycles do not fill a chain of %0d flops", SHIFT_CYCLES, MAX_LATENCY);
    end

    // power-up reset in functional mode
    repeat (RESET_CYCLES) next_cycle();
    rst_n = 1'b1;
    preset_n = 1'b1;
    repeat (20) next_cycle();

    // scan test
    test_mode = 1'b1;
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      scan_en = 1'b1;
      repeat (SHIFT_CYCLES) begin
        next_cycle();
        random_inputs();
      end
      if (pattern == 0) begin
        for (int p = 0; p < 4; p++) begin
          loaded_index[p] = part_next_index[p];
        end
      end
      next_cycle();
      scan_en = 1'b0;
      next_cycle();
    end
    quiet_inputs();

    // core reset, low while test_mode falls
    next_cycle();
    rst_n = 1'b0;
    repeat (RESET_CYCLES) next_cycle();
    test_mode = 1'b0;
    fall_cycle = cycle;
    period = CLK_PERIOD;
    pclk_period = PCLK_PERIOD;
    repeat (RESET_CYCLES) next_cycle();
    for (int k = 0; k < STATIONS; k++) begin
      stations_high += station[k];
    end
    for (int p = 0; p < 4; p++) begin
      stations_high += part_station[p];
    end
    rst_n = 1'b1;
    rise_cycle = cycle;

    // traffic from the first cycle in which the partitions take a strobe, which opens frame 1
    repeat (7) next_cycle();
    for (int strobe = 0; strobe < STROBES; strobe++) begin
      for (int k = 0; k < 10; k++) begin
        adc_data[32*k +: 32] = random32();
      end
      adc_strobe = 1'b1;
      adc_heartbeat = strobe % FRAME_SAMPLES == 0;
      next_cycle();
      adc_strobe = 1'b0;
      adc_heartbeat = 1'b0;
      repeat (STROBE_GAP - 1) next_cycle();
    end
    repeat (100) next_cycle();

    // one line per check
    loaded = loaded_index[0] != loaded_index[1] || loaded_index[0] != loaded_index[2] || loaded_index[0] != loaded_index[3];
    failed += !loaded;
    $display("scan load      %s  sample index registers after the first load: 0x%03h 0x%03h 0x%03h 0x%03h", loaded ? "pass" : "FAIL",
      loaded_index[0], loaded_index[1], loaded_index[2], loaded_index[3]);

    failed += active_pins != 0 || test_cycles == 0;
    $display("sram enables   %s  %0d active samples on %0d macro enable pins over %0d cycles with test_mode high%s",
      active_pins == 0 && test_cycles > 0 ? "pass" : "FAIL", active_pins, 4 * PART_PINS + CORE_PINS, test_cycles,
      first_active == "" ? "" : {", first ", first_active});

    failed += stations_high != 0;
    $display("stations       %s  %0d of %0d reset stations high when rst_n rose", stations_high == 0 ? "pass" : "FAIL",
      stations_high, STATIONS + 4);

    release_spread = 0;
    for (int k = 1; k < 5; k++) begin
      if (release_cycle[k] != release_cycle[0]) begin
        release_spread = 1;
      end
    end
    failed += release_spread != 0 || release_cycle[0] < 0;
    $display("release        %s  partitions 0 to 3 and the top logic out of reset %0d %0d %0d %0d %0d cycles after rst_n rose",
      release_spread == 0 && release_cycle[0] >= 0 ? "pass" : "FAIL", release_cycle[0], release_cycle[1], release_cycle[2],
      release_cycle[3], release_cycle[4]);

    failed += counter_mismatches != 0 || frames_seen < 3;
    $display("counters       %s  sample index and frame of the 4 partitions differ in %0d of %0d cycles%s, %0d frames opened",
      counter_mismatches == 0 && frames_seen >= 3 ? "pass" : "FAIL", counter_mismatches, counter_cycles,
      first_mismatch < 0 ? "" : $sformatf(" from cycle %0d", first_mismatch), frames_seen);

    failed += word_cycle < 0 || first_word != RESET_HEADER || valid_in_reset != 0;
    $display("link           %s  link_valid high in %0d reset cycles, first word 0x%08h %0d cycles after rst_n rose",
      word_cycle >= 0 && first_word == RESET_HEADER && valid_in_reset == 0 ? "pass" : "FAIL", valid_in_reset, first_word,
      word_cycle);

    $display("note: cycles between the fall of test_mode and the reset of partitions 0 to 3 with a macro enable high %0d %0d %0d %0d, a pedestal write %0d %0d %0d %0d, a pool write %0d %0d %0d %0d",
      window_enables[0], window_enables[1], window_enables[2], window_enables[3], window_pedestal[0], window_pedestal[1],
      window_pedestal[2], window_pedestal[3], window_pool[0], window_pool[1], window_pool[2], window_pool[3]);

    if (failed > 0) begin
      $fatal(1, "scan reset: FAIL, %0d of 6 checks", failed);
    end
    $display("scan reset: PASS");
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
