`timescale 1ns/1ps

module zs_core_latency_tb;

  localparam real CLK_PERIOD = 8.333;
  localparam real PCLK_PERIOD = 50.0;
  localparam int APB_LIMIT = 40;
  localparam int STROBE_GAP = 12;
  localparam int CHANNELS = 32;
  localparam int PARTITIONS = 4;
  localparam int ADC_LIMIT = 4;
  localparam int STREAM_LIMIT = 8;
  localparam int SEARCH_CYCLES = 64;
  localparam int CAL_LATENCY = 3;
  localparam int CAL_SEARCH = 16;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic preset_n;
  logic [319:0] adc_data;
  logic adc_strobe = 1'b0;
  logic adc_heartbeat;
  logic [63:0] cal_in_data = 64'd0;
  logic cal_in_valid = 1'b0;
  logic [63:0] cal_out_data;
  logic cal_out_valid;
  logic [31:0] link_data;
  logic link_valid;
  logic link_ready = 1'b1;
  logic [15:0] paddr;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [27:0] scan_in = 28'd0;
  logic [27:0] scan_out;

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

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("FAIL: %s", text);
  endfunction

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(13.7);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // clk edges, counted where the registers sample
  longint edge_count = 0;

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // probes
  // static, since Icarus crashes on hierarchical names in an automatic function
  function logic [9:0] first_register(int channel);
    int lane;
    lane = channel % 8;
    case (channel / 8)
      0: return dut.u_part0.u_capture.sample_q[10 * lane +: 10];
      1: return dut.u_part1.u_capture.sample_q[10 * lane +: 10];
      2: return dut.u_part2.u_capture.sample_q[10 * lane +: 10];
      default: return dut.u_part3.u_capture.sample_q[10 * lane +: 10];
    endcase
  endfunction

  wire [3:0] stream_taken = {dut.u_part3.stream_valid & dut.u_part3.stream_ready,
                             dut.u_part2.stream_valid & dut.u_part2.stream_ready,
                             dut.u_part1.stream_valid & dut.u_part1.stream_ready,
                             dut.u_part0.stream_valid & dut.u_part0.stream_ready};
  wire [127:0] stream_word = {dut.u_part3.stream_data, dut.u_part2.stream_data,
                              dut.u_part1.stream_data, dut.u_part0.stream_data};
  wire buffer_empty = dut.u_outbuf.g_queue[0].used_q == 0 && dut.u_outbuf.g_queue[1].used_q == 0
                   && dut.u_outbuf.g_queue[2].used_q == 0 && dut.u_outbuf.g_queue[3].used_q == 0
                   && !dut.u_outbuf.g_queue[0].hold_valid_q && !dut.u_outbuf.g_queue[1].hold_valid_q
                   && !dut.u_outbuf.g_queue[2].hold_valid_q && !dut.u_outbuf.g_queue[3].hold_valid_q
                   && !dut.u_merge.active_q && !link_valid;

  // words at the partition ports and at the link pins, with the edge that took them
  bit watching = 0;
  int watched_part = 0;
  bit empty_at_entry = 0;
  longint stream_edges[$];
  logic [31:0] stream_words[$];
  longint link_edges[$];
  logic [31:0] link_words[$];

  always @(posedge clk) begin
    if (watching) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (stream_taken[p] === 1'b1) begin
          if (p != watched_part)
            fail($sformatf("u_part%0d sent a word while u_part%0d was measured", p, watched_part));
          else begin
            if (stream_edges.size() == 0)
              empty_at_entry = buffer_empty;
            stream_edges.push_back(edge_count);
            stream_words.push_back(stream_word[32 * p +: 32]);
          end
        end
      end
      if (link_valid === 1'b1 && link_ready && link_data[31:30] != 2'b00) begin
        link_edges.push_back(edge_count);
        link_words.push_back(link_data);
      end
    end
  end

  // calibration pins, sampled at the falling edge where inputs and outputs are settled
  bit cal_watching = 0;
  logic [64:0] cal_in_seen[$];
  logic [64:0] cal_out_seen[$];

  always @(negedge clk)
    if (cal_watching) begin
      cal_in_seen.push_back({cal_in_valid, cal_in_data});
      cal_out_seen.push_back({cal_out_valid, cal_out_data});
    end

  // apb master
  task automatic apb_transfer(input bit write, input int address, input logic [31:0] data, output bit error);
    int cycles;
    error = 0;
    @(posedge pclk);
    #5.0;
    paddr = address[15:0];
    pwrite = write;
    pwdata = data;
    psel = 1'b1;
    penable = 1'b0;
    @(posedge pclk);
    #5.0;
    penable = 1'b1;
    cycles = 1;
    forever begin
      @(posedge pclk);
      if (pready === 1'b1) begin
        error = pslverr;
        break;
      end
      cycles++;
      if (cycles > APB_LIMIT) begin
        fail($sformatf("APB access to 0x%04h did not end within %0d pclk cycles", address, APB_LIMIT));
        break;
      end
    end
    #5.0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic apb_write(int address, logic [31:0] data);
    bit error;
    apb_transfer(1, address, data, error);
    if (error)
      fail($sformatf("APB write of 0x%04h ended with pslverr", address));
  endtask

  // one strobe, with data valid in its cycle only
  task automatic strobe(logic [319:0] data, bit beat);
    @(posedge clk);
    #1.0;
    adc_strobe = 1'b1;
    adc_heartbeat = beat;
    adc_data = data;
    @(posedge clk);
    #1.0;
    adc_strobe = 1'b0;
    adc_heartbeat = 1'bx;
    adc_data = 320'bx;
    repeat (STROBE_GAP - 2) @(posedge clk);
  endtask

  // adc pins to the first register, on every channel
  int adc_latency[CHANNELS];
  bit adc_found[CHANNELS];

  task automatic measure_adc(int trial);
    logic [319:0] data;
    int edges;
    for (int c = 0; c < CHANNELS; c++) begin
      data[10 * c +: 10] = 10'(1 + c + 30 * trial);
      adc_found[c] = 0;
    end
    @(posedge clk);
    #1.0;
    adc_strobe = 1'b1;
    adc_heartbeat = 1'b0;
    adc_data = data;
    edges = 0;
    repeat (SEARCH_CYCLES) begin
      @(posedge clk);
      #0.5;
      edges++;
      if (edges == 1) begin
        #0.5;
        adc_strobe = 1'b0;
        adc_heartbeat = 1'bx;
        adc_data = 320'bx;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (!adc_found[c] && first_register(c) === data[10 * c +: 10]) begin
          adc_found[c] = 1;
          if (trial == 0)
            adc_latency[c] = edges;
          else if (adc_latency[c] != edges)
            fail($sformatf("channel %0d took %0d cycles in trial %0d and %0d before", c, edges, trial, adc_latency[c]));
        end
      end
    end
    for (int c = 0; c < CHANNELS; c++)
      if (!adc_found[c]) begin
        fail($sformatf("channel %0d never reached its first register in trial %0d", c, trial));
        adc_latency[c] = -1;
      end
    repeat (STROBE_GAP - 2) @(posedge clk);
  endtask

  // partition stream port to the link pins, one lone cluster per partition into an empty buffer
  task automatic measure_stream(int part);
    logic [319:0] quiet;
    logic [319:0] pulse;
    int channel = 8 * part + 3;
    int waited;
    int header_latency;
    int low;
    int high;
    logic [31:0] expected;
    quiet = '0;
    pulse = '0;
    pulse[10 * channel +: 10] = 10'd600;
    waited = 0;
    while (!buffer_empty && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    stream_edges.delete();
    stream_words.delete();
    link_edges.delete();
    link_words.delete();
    watched_part = part;
    watching = 1;
    strobe(pulse, 0);
    for (int k = 0; k < 12; k++)
      strobe(quiet, 0);
    watching = 0;
    if (stream_edges.size() == 0) begin
      fail($sformatf("u_part%0d sent no cluster", part));
      return;
    end
    if (!empty_at_entry)
      fail($sformatf("output buffer not empty when the cluster of u_part%0d arrived", part));
    if (link_edges.size() != stream_edges.size()) begin
      fail($sformatf("u_part%0d sent %0d words and the link carried %0d", part, stream_edges.size(), link_edges.size()));
      return;
    end
    low = 1 << 30;
    high = 0;
    for (int k = 0; k < stream_edges.size(); k++) begin
      expected = stream_words[k];
      if (k == 0)
        expected[29:28] = 2'(part);
      if (link_words[k] !== expected)
        fail($sformatf("u_part%0d word %0d: link carried %h, expected %h", part, k, link_words[k], expected));
      low = int'(link_edges[k] - stream_edges[k]) < low ? int'(link_edges[k] - stream_edges[k]) : low;
      high = int'(link_edges[k] - stream_edges[k]) > high ? int'(link_edges[k] - stream_edges[k]) : high;
    end
    header_latency = int'(link_edges[0] - stream_edges[0]);
    $display("latency: stream u_part%0d to link, buffer empty: %0d cycles for the cluster header (channel %0d, %0d words, %0d to %0d cycles)",
             part, header_latency, channel, stream_edges.size(), low, high);
    if (header_latency > STREAM_LIMIT)
      fail($sformatf("stream latency of u_part%0d is %0d cycles, above %0d", part, header_latency, STREAM_LIMIT));
  endtask

  // calibration pass-through, walking ones and zeros in consecutive and in isolated cycles
  task automatic cal_drive(logic [63:0] data, bit valid);
    @(posedge clk);
    #1.0;
    cal_in_data = data;
    cal_in_valid = valid;
  endtask

  task automatic measure_cal();
    int words;
    int missing;
    int found;
    int latency;
    int low;
    int high;
    int out_valids;
    logic [64:0] sent;
    logic [64:0] seen;
    cal_in_seen.delete();
    cal_out_seen.delete();
    cal_drive('0, 0);
    cal_watching = 1;
    repeat (4) cal_drive('0, 0);
    for (int b = 0; b < 64; b++)
      cal_drive(64'd1 << b, 1);
    for (int b = 0; b < 64; b++)
      cal_drive(~(64'd1 << b), 1);
    for (int b = 0; b < 128; b++) begin
      cal_drive('0, 0);
      cal_drive('0, 0);
      cal_drive(b < 64 ? 64'd1 << b : ~(64'd1 << (b - 64)), 1);
    end
    repeat (CAL_SEARCH + 2) cal_drive('0, 0);
    cal_watching = 0;

    // Repeated words are more than CAL_SEARCH cycles apart, so the search finds the copy that was sent.
    words = 0;
    missing = 0;
    low = CAL_SEARCH;
    high = -1;
    for (int c = 0; c + CAL_SEARCH < cal_in_seen.size(); c++) begin
      sent = cal_in_seen[c];
      if (sent[64] !== 1'b1)
        continue;
      words++;
      found = 0;
      for (int k = 1; k <= CAL_SEARCH && !found; k++)
        if (cal_out_seen[c + k] === sent) begin
          found = 1;
          latency = k;
        end
      if (!found) begin
        missing++;
        if (missing <= 4)
          fail($sformatf("calibration word %h of cycle %0d never reached cal_out with cal_out_valid", sent[63:0], c));
        continue;
      end
      low = latency < low ? latency : low;
      high = latency > high ? latency : high;
    end
    out_valids = 0;
    foreach (cal_out_seen[c]) begin
      seen = cal_out_seen[c];
      if (seen[64] !== 1'b0)
        out_valids++;
    end

    if (high < 0)
      $display("latency: calibration cal_in to cal_out: no word arrived of %0d sent", words);
    else
      $display("latency: calibration cal_in to cal_out: %0d to %0d cycles for %0d words (128 consecutive, 128 isolated, walking ones and zeros), %0d missing",
               low, high, words, missing);
    if (words != 256)
      fail($sformatf("calibration bench sent %0d words, 256 expected", words));
    if (missing > 0)
      fail($sformatf("calibration words missing on cal_out: %0d of %0d", missing, words));
    if (high >= 0 && (low != CAL_LATENCY || high != CAL_LATENCY))
      fail($sformatf("calibration latency is %0d to %0d cycles, exactly %0d required", low, high, CAL_LATENCY));
    if (out_valids != words)
      fail($sformatf("cal_out_valid high or unknown in %0d cycles for %0d words", out_valids, words));
  endtask

  initial begin
    int low;
    int high;
    string line;
    paddr = 16'd0;
    pwdata = 32'd0;
    adc_data = 320'bx;
    adc_heartbeat = 1'bx;

    #1.0;
    rst_n = 1'b0;
    preset_n = 1'b0;
    #(PCLK_PERIOD * 6.3);
    preset_n = 1'b1;
    repeat (30) @(posedge clk);
    #(CLK_PERIOD * 0.45);
    rst_n = 1'b1;
    repeat (4) @(posedge pclk);

    // pedestals of bin 0, and BIN_SHIFT 15 so that every sample uses bin 0
    for (int c = 0; c < CHANNELS; c++)
      apb_write('h8000 + 'h2000 * (c / 8) + ((c % 8) << 10), 0);
    apb_write('h4028, 32'h0000_000F);
    apb_write('h0004, 32'd1);
    strobe('0, 1);
    repeat (4) strobe('0, 0);

    measure_adc(0);
    measure_adc(1);
    low = SEARCH_CYCLES;
    high = -1;
    for (int p = 0; p < PARTITIONS; p++) begin
      line = "";
      for (int lane = 0; lane < 8; lane++) begin
        line = {line, $sformatf(" %0d", adc_latency[8 * p + lane])};
        low = adc_latency[8 * p + lane] < low ? adc_latency[8 * p + lane] : low;
        high = adc_latency[8 * p + lane] > high ? adc_latency[8 * p + lane] : high;
      end
      $display("latency: adc pins to the first register of u_part%0d, channels %0d to %0d:%s cycles", p, 8 * p, 8 * p + 7, line);
    end
    if (low != high)
      fail($sformatf("adc latency differs between channels, %0d to %0d cycles", low, high));
    if (high > ADC_LIMIT)
      fail($sformatf("adc latency of %0d cycles is above %0d", high, ADC_LIMIT));
    repeat (4) strobe('0, 0);

    for (int p = 0; p < PARTITIONS; p++)
      measure_stream(p);

    measure_cal();

    if (errors > 0)
      $display("LATENCY FAIL: %0d errors", errors);
    else
      $display("LATENCY PASS");
    $finish;
  end

  initial begin
    #(1_000_000.0);
    fail("watchdog: the bench did not finish in 1 ms");
    $display("LATENCY FAIL: watchdog");
    $finish;
  end

endmodule
