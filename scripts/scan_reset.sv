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
  localparam int APB_LIMIT = 40;
  localparam int APB_TIMEOUT = 200;
  localparam logic [31:0] CHIP_ID = 32'h5A53_0003;
  localparam int CHANNELS = 8;
  localparam int BINS = 256;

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
  int window_outbuf = 0;
  int release_cycle [5];
  int counter_cycles = 0;
  int counter_mismatches = 0;
  int first_mismatch = -1;
  int frames_seen = 0;
  logic [5:0] last_frame = '0;
  int valid_in_reset = 0;
  int word_cycle = -1;
  logic [31:0] first_word = '0;
  bit traffic_done = 1'b0;

  // APB transfers after the reset
  int apb_transfers = 0;
  int apb_ended = 0;
  int apb_longest = 0;
  string apb_first_late = "";
  int apb_errors = 0;
  int apb_mismatches = 0;
  string apb_first_wrong = "";
  int register_reads = 0;
  int register_writes = 0;
  int pedestal_writes = 0;
  int pedestal_reads = 0;
  logic [11:0] pedestal [4][CHANNELS][BINS];

  // the bridge's one-hot state, as its flops hold it, and the state seen while an access waits for the core.
  // Synthesis put APB_WAIT on bit 2, and the stale check compares that with the accesses after the reset.
  localparam int WAIT_BIT = 2;
  logic [STATE_BITS-1:0] waiting_state = '0;

  function automatic logic [STATE_BITS-1:0] state_now();
    for (int k = 0; k < STATE_BITS; k++) begin
      state_now[k] = stale_q[k] ^ STALE_STORED_INVERTED[k];
    end
  endfunction

  // stale flops in the order of the probes: state bits, request flag, pready, acknowledge synchronizer
  function automatic bit stale_bit(string stale, int k);
    if (k < STATE_BITS) begin
      return k == (stale == "wait" ? WAIT_BIT : 0);
    end
    return k == STATE_BITS + 1 && stale == "ready";
  endfunction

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

  // writes in this cycle on the ports whose macro name starts with prefix, any macro if it is empty
  function automatic int part_writes(int p, string prefix);
    automatic int writes = 0;
    for (int k = 0; k < PART_PORTS; k++) begin
      if (prefix == "" || PART_PORT_NAME[k].substr(0, prefix.len() - 1) == prefix) begin
        writes += part_pin[p][PART_PORT_MEN[k]] && part_pin[p][PART_PORT_WEN[k]];
      end
    end
    return writes;
  endfunction

  function automatic int core_writes();
    automatic int writes = 0;
    for (int k = 0; k < CORE_PORTS; k++) begin
      writes += core_pin[0][CORE_PORT_MEN[k]] && core_pin[0][CORE_PORT_WEN[k]];
    end
    return writes;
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

  // one APB transfer, inputs a quarter pclk period after the edge. pready is read in every cycle of
  // the access phase, the first included, and a pready seen in a cycle ends the transfer at its closing
  // edge. Cycles count from the setup cycle.
  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output bit ended, output logic [31:0] read_data, output bit error);
    automatic int cycles;

    @(posedge pclk);
    #(pclk_period * 0.25);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #(pclk_period * 0.25);
    penable = 1'b1;
    cycles = 1;
    while (!pready && cycles < APB_TIMEOUT) begin
      @(posedge pclk);
      #(pclk_period * 0.25);
      cycles++;
      if (!pready && address != 16'h0000) begin
        waiting_state = state_now();
      end
    end
    ended = pready;
    read_data = prdata;
    error = pslverr;
    if (ended) begin
      @(posedge pclk);
      #(pclk_period * 0.25);
      cycles++;
    end
    psel = 1'b0;
    penable = 1'b0;

    apb_transfers++;
    apb_longest = cycles > apb_longest ? cycles : apb_longest;
    if (ended && cycles <= APB_LIMIT) begin
      apb_ended++;
    end else if (apb_first_late == "") begin
      apb_first_late = $sformatf("read of 0x%04h, transfer %0d, ", address, apb_transfers);
      if (write) begin
        apb_first_late = $sformatf("write of 0x%04h, transfer %0d, ", address, apb_transfers);
      end
      if (ended) begin
        apb_first_late = {apb_first_late, $sformatf("ended after %0d pclk cycles", cycles)};
      end else begin
        apb_first_late = {apb_first_late, $sformatf("no pready in %0d pclk cycles", cycles)};
      end
    end
    apb_errors += ended && error;
    if (ended) begin
      if (address[15]) begin
        pedestal_writes += write;
        pedestal_reads += !write;
      end else begin
        register_writes += write;
        register_reads += !write;
      end
    end
  endtask

  task automatic apb_expect(input string name, input logic [15:0] address, input logic [31:0] expected, input bit check,
                            output bit ended);
    automatic logic [31:0] data;
    automatic bit error;

    apb_transfer(1'b0, address, 32'd0, ended, data, error);
    if (ended && check && data !== expected) begin
      apb_mismatches++;
      if (apb_first_wrong == "") begin
        apb_first_wrong = $sformatf("%s at 0x%04h read 0x%08h, expected 0x%08h", name, address, data, expected);
      end
    end
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data, output bit ended);
    automatic logic [31:0] unused;
    automatic bit error;

    apb_transfer(1'b1, address, data, ended, unused, error);
  endtask

  // every register page after the reset, then a register write of each kind and the pedestals.
  // Shadow registers read their reset values, and the counters any value. Word 11 reads 0 whether
  // mapped or not. The first transfer that does not end stops the sequence.
  task automatic apb_after_reset(input int reload_bins);
    automatic bit ended = 1'b1;
    automatic logic [15:0] base;

    apb_expect("ID", 16'h0000, CHIP_ID, 1'b1, ended);
    if (ended) apb_expect("COMMIT", 16'h0004, 32'd0, 1'b1, ended);
    if (ended) apb_expect("FRAME", 16'h0008, 32'd0, 1'b0, ended);
    for (int page = 0; page < 5 && ended; page++) begin
      base = page == 0 ? 16'h4000 : 16'h4000 + 16'(page * 'h100);
      for (int word = 0; word < 12 && ended; word++) begin
        apb_expect(word < 8 ? $sformatf("COEFF %0d", word) : word == 8 ? "THRESHOLD" : word == 9 ? "STEP" :
          word == 10 ? "BIN_SHIFT" : "word 11", base + 16'(4 * word),
          word == 0 ? 32'h400 : word == 8 ? 32'h040 : word == 9 ? 32'h01 : 32'd0, 1'b1, ended);
      end
      for (int word = 16; word < 19 && ended; word++) begin
        apb_expect(word == 16 ? "DAMAGED" : word == 17 ? "LOST" : "FREE_BLOCKS", base + 16'(4 * word), 32'd0, 1'b0, ended);
      end
    end

    // a shadow write on the broadcast page, its own reset value, and a counter clear
    if (ended) apb_write(16'h4020, 32'h040, ended);
    if (ended) apb_write(16'h4040, 32'd0, ended);
    for (int page = 1; page < 5 && ended; page++) begin
      apb_expect("THRESHOLD", 16'h4020 + 16'(page * 'h100), 32'h040, 1'b1, ended);
      if (ended) apb_expect("DAMAGED", 16'h4040 + 16'(page * 'h100), 32'd0, 1'b1, ended);
    end

    // pedestal reload, then the first and last bin of every channel read back
    for (int p = 0; p < 4 && ended; p++) begin
      for (int channel = 0; channel < CHANNELS && ended; channel++) begin
        for (int bin = 0; bin < reload_bins && ended; bin++) begin
          pedestal[p][channel][bin] = 12'(random32());
          apb_write(16'h8000 + 16'(p * 'h2000) + 16'({channel[2:0], bin[7:0], 2'b00}), {20'd0, pedestal[p][channel][bin]}, ended);
        end
      end
    end
    for (int p = 0; p < 4 && ended; p++) begin
      for (int channel = 0; channel < CHANNELS && ended; channel++) begin
        for (int end_bin = 0; end_bin < (reload_bins > 1 ? 2 : 1) && ended; end_bin++) begin
          automatic int bin = end_bin == 0 ? 0 : reload_bins - 1;
          apb_expect($sformatf("pedestal of channel %0d bin %0d in u_part%0d", channel, bin, p),
            16'h8000 + 16'(p * 'h2000) + 16'({channel[2:0], bin[7:0], 2'b00}), {20'd0, pedestal[p][channel][bin]}, 1'b1,
            ended);
        end
      end
    end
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

    // enables and writes between the fall of test_mode and the reset of each partition and the top
    if (fall_cycle >= 0 && rise_cycle < 0) begin
      for (int p = 0; p < 4; p++) begin
        if (part_station[p]) begin
          window_enables[p] += |part_pin[p];
          window_pedestal[p] += part_writes(p, "u_pedestal.");
          window_pool[p] += part_writes(p, "") - part_writes(p, "u_pedestal.");
        end
      end
      if (top_station) begin
        window_outbuf += core_writes();
      end
    end
    if (fall_cycle >= 0 && rise_cycle < 0 && cycle > fall_cycle + LINK_CLEAR_CYCLES && link_valid) begin
      valid_in_reset++;
    end

    // release, counters and the first link word
    if (rise_cycle >= 0 && !traffic_done) begin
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
    automatic int reload_bins = BINS;
    automatic string stale = "";
    automatic bit preset_high = $test$plusargs("preset_high");
    automatic string setup = "";
    automatic int stale_loaded = 0;
    automatic bit apb_pass;
    automatic bit registers_pass;
    automatic int checks = 8;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stale=%s", stale));
    if (stale != "" && stale != "ready" && stale != "wait") begin
      $fatal(1, "scan reset: stale state %s, not ready or wait", stale);
    end
    void'($value$plusargs("bins=%d", reload_bins));
    if (reload_bins < 1 || reload_bins > BINS) begin
      $fatal(1, "scan reset: %0d pedestal bins, not 1 to %0d", reload_bins, BINS);
    end
    rng ^= 64'(seed) * 64'h9e37_79b9_7f4a_7c15;
    for (int k = 0; k < 5; k++) begin
      release_cycle[k] = -1;
    end
    for (int p = 0; p < 4; p++) begin
      window_enables[p] = 0;
      window_pedestal[p] = 0;
      window_pool[p] = 0;
    end
    if (stale == "ready") begin
      setup = {setup, ", the APB side left idle with pready high"};
    end else if (stale == "wait") begin
      setup = {setup, ", the APB side left waiting for the core with its request flag low"};
    end
    if (preset_high) begin
      setup = {setup, ", preset_n high while test_mode falls"};
    end
    $display("scan reset: %0d patterns of %0d shift cycles at %0.0f ns, chains of up to %0d flops, seed %0d%s", PATTERNS,
      SHIFT_CYCLES, SHIFT_PERIOD, MAX_LATENCY, seed, setup);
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
      for (int shift = 1; shift <= SHIFT_CYCLES; shift++) begin
        next_cycle();
        random_inputs();

        // the last pattern leaves the APB side in the stale state, with no access in capture
        if (stale != "" && pattern == PATTERNS - 1) begin
          {psel, penable} = '0;
          for (int k = 0; k < STALE_FLOPS; k++) begin
            if (shift == SHIFT_CYCLES + 1 - STALE_DEPTH[k]) begin
              scan_in[STALE_CHAIN[k]] = stale_bit(stale, k) ^ STALE_STORED_INVERTED[k] ^ STALE_CHAIN_INVERTED[k];
            end
          end
        end
      end
      if (pattern == 0) begin
        for (int p = 0; p < 4; p++) begin
          loaded_index[p] = part_next_index[p];
        end
      end
      next_cycle();
      if (stale != "" && pattern == PATTERNS - 1) begin
        for (int k = 0; k < STALE_FLOPS; k++) begin
          stale_loaded += stale_q[k] == (stale_bit(stale, k) ^ STALE_STORED_INVERTED[k]);
        end
      end
      scan_en = 1'b0;
      next_cycle();
    end
    quiet_inputs();

    // both resets low while test_mode falls
    next_cycle();
    rst_n = 1'b0;
    preset_n = preset_high;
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
    preset_n = 1'b1;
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
    traffic_done = 1'b1;

    // registers and pedestals through APB
    apb_after_reset(reload_bins);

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

    apb_pass = apb_transfers > 0 && apb_ended == apb_transfers;
    failed += !apb_pass;
    if (apb_first_late != "") begin
      apb_first_late = {", first miss: ", apb_first_late};
    end
    $display("apb            %s  %0d of %0d transfers after the reset ended with pready within %0d pclk cycles, longest %0d%s",
      apb_pass ? "pass" : "FAIL", apb_ended, apb_transfers, APB_LIMIT, apb_longest, apb_first_late);

    registers_pass = apb_pass && apb_mismatches == 0 && apb_errors == 0;
    failed += !registers_pass;
    if (apb_first_wrong != "") begin
      apb_first_wrong = {", first ", apb_first_wrong};
    end
    if (!apb_pass) begin
      apb_first_wrong = {apb_first_wrong, ", stopped at the first transfer that did not end"};
    end
    $display("registers      %s  %0d register reads of the global, broadcast and four partition pages, %0d register writes, %0d pedestal writes (%0d bins a channel), %0d pedestal reads; %0d values wrong, %0d with pslverr%s",
      registers_pass ? "pass" : "FAIL", register_reads, register_writes, pedestal_writes, reload_bins, pedestal_reads,
      apb_mismatches, apb_errors, apb_first_wrong);

    $display("window         enable cycles %0d %0d %0d %0d, pedestal writes %0d %0d %0d %0d, pool writes %0d %0d %0d %0d, output buffer writes %0d, from the fall of test_mode to the reset of partitions 0 to 3 and the top",
      window_enables[0], window_enables[1], window_enables[2], window_enables[3], window_pedestal[0], window_pedestal[1],
      window_pedestal[2], window_pedestal[3], window_pool[0], window_pool[1], window_pool[2], window_pool[3], window_outbuf);
    // the stale load, and for the wait state the state that the accesses to the core showed as waiting
    if (stale != "") begin
      automatic bit stale_pass = stale_loaded == STALE_FLOPS
        && (stale != "wait" || waiting_state == STATE_BITS'(1) << WAIT_BIT);
      checks++;
      failed += !stale_pass;
      $display("stale          %s  %0d of %0d APB flops loaded as the %s state, one-hot state bit %0d, bits seen while an access waited for the core 'b%b",
        stale_pass ? "pass" : "FAIL", stale_loaded, STALE_FLOPS, stale, stale == "wait" ? WAIT_BIT : 0, waiting_state);
    end

    if (failed > 0) begin
      $fatal(1, "scan reset: FAIL, %0d of %0d checks", failed, checks);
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
