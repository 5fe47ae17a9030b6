`timescale 1ns/1ps

module zs_core_xprop_tb;

  localparam real CLK_PERIOD = 8.333;
  localparam real PCLK_PERIOD = 50.0;
  localparam int APB_LIMIT = 40;
  localparam int STROBE_GAP = 12;
  localparam int CHANNELS = 32;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic preset_n;
  logic [319:0] adc_data;
  logic adc_strobe = 1'b0;
  logic adc_heartbeat;
  logic [63:0] cal_in_data;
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

  int seed;
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("FAIL: %0.3f ns: %s", $realtime, text);
  endfunction

  // clocks, pclk at a phase of its own
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    int phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed))
      phase_seed = 1;
    #(1.0 + (phase_seed * 13.7) - 47.0 * $floor(phase_seed * 13.7 / 47.0));
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // control outputs, judged from the first release of their own reset on
  // The link and calibration valids are acted on by the link block and the ADC array in every cycle, and
  // pready and pslverr end an APB transfer. Data outputs are judged only while their qualifier is high.
  bit core_armed = 0;
  bit apb_armed = 0;
  int core_releases = 0;
  int apb_releases = 0;
  longint clk_edges_judged = 0;
  longint pclk_edges_judged = 0;
  longint link_words = 0;
  longint cluster_headers = 0;
  longint cal_words = 0;
  longint apb_answers = 0;
  longint apb_errors_seen = 0;

  task automatic judge_core(string when);
    if ($isunknown(link_valid))
      fail($sformatf("link_valid is %b %s", link_valid, when));
    if ($isunknown(cal_out_valid))
      fail($sformatf("cal_out_valid is %b %s", cal_out_valid, when));
  endtask

  task automatic judge_apb(string when);
    if ($isunknown(pready))
      fail($sformatf("pready is %b %s", pready, when));
    if ($isunknown(pslverr))
      fail($sformatf("pslverr is %b %s", pslverr, when));
  endtask

  always @(posedge rst_n) begin
    core_releases++;
    core_armed = 1;
    $display("xprop: rst_n released at %0.3f ns (release %0d)", $realtime, core_releases);
    judge_core("as rst_n is released");
  end

  always @(posedge preset_n) begin
    apb_releases++;
    apb_armed = 1;
    $display("xprop: preset_n released at %0.3f ns (release %0d)", $realtime, apb_releases);
    judge_apb("as preset_n is released");
  end

  always @(link_valid or cal_out_valid)
    if (core_armed)
      judge_core("after a change");

  always @(pready or pslverr)
    if (apb_armed)
      judge_apb("after a change");

  // qualified data, judged only while its qualifier is high
  always @(posedge clk) begin
    #0.5;
    if (core_armed) begin
      clk_edges_judged++;
      judge_core("after a clk edge");
      if (link_valid === 1'b1) begin
        if ($isunknown(link_data))
          fail($sformatf("link_data is %h with link_valid high", link_data));
        if (link_ready) begin
          link_words++;
          if (link_data[31:30] == 2'b01)
            cluster_headers++;
        end
      end
      if (cal_out_valid === 1'b1) begin
        if ($isunknown(cal_out_data))
          fail($sformatf("cal_out_data is %h with cal_out_valid high", cal_out_data));
        cal_words++;
      end
    end
  end

  always @(posedge pclk) begin
    #0.5;
    if (apb_armed) begin
      pclk_edges_judged++;
      judge_apb("after a pclk edge");
      if (pready === 1'b1 && $isunknown(prdata))
        fail($sformatf("prdata is %h with pready high", prdata));
    end
  end

  // adc and calibration stimulus, unknown wherever the interface leaves the value open
  bit strobes_on = 0;
  int pulse_channel = 0;
  longint stimulus_cycle = 0;

  always @(posedge clk) begin
    int phase;
    bit cal_valid;
    #1.0;
    cal_valid = ($urandom % 3) == 0;
    cal_in_valid <= cal_valid;
    cal_in_data <= cal_valid ? {$urandom, $urandom} : 64'bx;
    adc_strobe <= 1'b0;
    adc_data <= 320'bx;
    adc_heartbeat <= 1'bx;
    if (strobes_on) begin
      phase = stimulus_cycle % STROBE_GAP;
      if (phase == 0) begin
        adc_strobe <= 1'b1;
        adc_heartbeat <= 1'b1;
        for (int c = 0; c < CHANNELS; c++)
          adc_data[10 * c +: 10] <= (c == pulse_channel && ($urandom % 4) == 0) ? 10'd700 : 10'($urandom % 20);
        if (($urandom % 16) == 0)
          pulse_channel = $urandom % CHANNELS;
      end
      stimulus_cycle++;
    end
  end

  always @(posedge clk) begin
    #1.0;
    link_ready <= ($urandom % 4) != 0;
  end

  // apb master
  task automatic apb_transfer(input bit write, input int address, input logic [31:0] data,
                              output bit error, output bit cut);
    int cycles;
    error = 0;
    cut = 0;
    @(posedge pclk);
    #5.0;
    if (!preset_n) begin
      cut = 1;
      return;
    end
    paddr = address[15:0];
    pwrite = write;
    pwdata = write ? data : 32'bx;
    psel = 1'b1;
    penable = 1'b0;
    @(posedge pclk);
    #5.0;
    penable = 1'b1;
    cycles = 1;
    forever begin
      @(posedge pclk);
      if (!preset_n) begin
        cut = 1;
        break;
      end
      if (pready === 1'b1) begin
        error = pslverr;
        apb_answers++;
        if (pslverr === 1'b1)
          apb_errors_seen++;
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
    paddr = 16'bx;
    pwdata = 32'bx;
  endtask

  task automatic apb_write(int address, logic [31:0] data);
    bit error;
    bit cut;
    apb_transfer(1, address, data, error, cut);
  endtask

  task automatic apb_read(int address);
    bit error;
    bit cut;
    apb_transfer(0, address, 32'd0, error, cut);
  endtask

  task automatic apb_traffic(int count);
    int address;
    for (int k = 0; k < count; k++) begin
      case ($urandom % 6)
        0: address = 'h0000;
        1: address = 'h0004;
        2: address = 'h0008;
        3: address = 'h4100 + 'h100 * ($urandom % 4) + 'h48;
        4: address = 'h4000 + 'h40 + 4 * ($urandom % 2);
        default: address = 'h8000 + 'h2000 * ($urandom % 4) + (($urandom % 8) << 10);
      endcase
      apb_read(address);
    end
  endtask

  // pedestals of bin 0 only, since every strobe carries a heartbeat and so has index 0
  task automatic load_pedestals();
    for (int c = 0; c < CHANNELS; c++)
      apb_write('h8000 + 'h2000 * (c / 8) + ((c % 8) << 10), $urandom % 16);
  endtask

  task automatic core_reset(int cycles);
    @(posedge clk);
    #(CLK_PERIOD * 0.3);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(CLK_PERIOD * 0.6);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(int cycles);
    @(posedge pclk);
    #(PCLK_PERIOD * 0.3);
    preset_n = 1'b0;
    repeat (cycles) @(posedge pclk);
    #(PCLK_PERIOD * 0.7);
    preset_n = 1'b1;
  endtask

  task automatic settle();
    repeat (400) @(posedge clk);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    paddr = 16'bx;
    pwdata = 32'bx;
    adc_data = 320'bx;
    adc_heartbeat = 1'bx;
    cal_in_data = 64'bx;

    // both resets fall from unknown before the first clock edge, so that an asynchronous clear acts
    #1.0;
    rst_n = 1'b0;
    preset_n = 1'b0;
    // power-up, the APB side first, and an access while the core is still in reset
    #(PCLK_PERIOD * 6.3);
    preset_n = 1'b1;
    apb_read('h0004);
    apb_read('h0000);
    repeat (30) @(posedge clk);
    #(CLK_PERIOD * 0.45);
    rst_n = 1'b1;
    repeat (4) @(posedge pclk);

    // configuration and traffic
    load_pedestals();
    apb_write('h4028, 32'h0000_000F);
    apb_write('h0004, 32'd1);
    apb_write('h4020, 32'h0000_0030);
    strobes_on = 1;
    apb_traffic(12);
    settle();

    // core reset alone, in traffic and during an access
    fork
      apb_traffic(6);
      begin
        repeat (150) @(posedge clk);
        core_reset(30);
      end
    join
    settle();

    // apb reset alone, during an access to the core
    fork
      apb_read('h4148);
      begin
        repeat (3) @(posedge pclk);
        apb_reset(5);
      end
    join
    apb_traffic(6);
    settle();

    // both together, the core side first
    fork
      core_reset(40);
      apb_reset(8);
    join
    apb_traffic(4);
    load_pedestals();
    apb_traffic(4);
    settle();
    strobes_on = 0;
    settle();

    $display("xprop: judged %0d clk edges and %0d pclk edges after reset, %0d resets of rst_n and %0d of preset_n",
             clk_edges_judged, pclk_edges_judged, core_releases, apb_releases);
    $display("xprop: %0d link words with %0d cluster headers, %0d calibration words, %0d APB answers of which %0d with pslverr",
             link_words, cluster_headers, cal_words, apb_answers, apb_errors_seen);
    if (cluster_headers == 0 || cal_words == 0 || apb_answers == 0 || apb_errors_seen == 0)
      fail("the bench did not exercise every control output");
    if (core_releases != 3 || apb_releases != 3)
      fail("the bench did not release each reset three times");
    if (errors > 0)
      $display("XPROP FAIL: %0d unknown values", errors);
    else
      $display("XPROP PASS");
    $finish;
  end

  initial begin
    #(2_000_000.0);
    fail("watchdog: the bench did not finish in 2 ms");
    $display("XPROP FAIL: watchdog");
    $finish;
  end

endmodule
