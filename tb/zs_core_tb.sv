`timescale 1ns/1ps

module zs_core_tb;
  import zs_model_pkg::*;

  localparam real PCLK_PERIOD = 50.0;
  localparam real APB_DRIVE = 5.0;
  localparam real APB_SAMPLE = 45.0;
  localparam int STROBE_GAP = 12;
  localparam int APB_LIMIT = 40;
  localparam logic [31:0] ID_VALUE = 32'h5A53_0003;
  localparam int REG_ID = 'h0000;
  localparam int REG_COMMIT = 'h0004;
  localparam int REG_FRAME = 'h0008;
  localparam int PAGE_ALL = -1;
  localparam int REG_THRESHOLD = 'h20;
  localparam int REG_STEP = 'h24;
  localparam int REG_BIN_SHIFT = 'h28;
  localparam int REG_CHANNEL_MASK = 'h2C;
  localparam int REG_DAMAGED = 'h40;
  localparam int REG_LOST = 'h44;
  localparam int REG_FREE_BLOCKS = 'h48;
  localparam int POOL_BLOCKS = 64;
  localparam int RESET_CLK_CYCLES = 24;
  localparam int RESET_PCLK_CYCLES = 4;
  localparam int PASS_LATENCY = 3;
  localparam int RELEASE_CYCLES = 7;
  localparam int RING = 4096;
  localparam int HEADER_LAG = 60;
  localparam int SCAN_CYCLES = 1200;

  typedef enum int {SILENT, ANALOG, PATTERN, SHAPED} signal_kind_t;

  // ports
  logic clk;
  logic pclk;
  logic rst_n;
  logic preset_n;
  logic [319:0] adc_data;
  logic adc_strobe;
  logic adc_heartbeat;
  logic [63:0] cal_in_data;
  logic cal_in_valid;
  logic [63:0] cal_out_data;
  logic cal_out_valid;
  logic [31:0] link_data;
  logic link_valid;
  logic link_ready;
  logic [15:0] paddr;
  logic psel;
  logic penable;
  logic pwrite;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_en;
  logic test_mode;
  logic [27:0] scan_in;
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

  // run options
  string test_list;
  string test_name;
  int seed;
  real period;
  real clk_high;
  real clk_low;
  real watchdog_us;
  bit failed = 0;
  // what a wait without a bound of its own is for, named by the watchdog
  string awaited = "";

  zs_model model;

  // time
  longint cycle = 0;
  real rise_time = -1.0;
  real pclk_rise_time = 0.0;
  longint unsigned rng;

  // strobes and stimulus
  bit strobe_on;
  bit strobe_blocked;
  // inputs other than the strobe hold still between strobes, for long runs
  bit steady;
  bit model_live;
  longint next_strobe;
  int strobe_jitter;
  longint strobes_fed;
  longint strobe_cycle_of[RING];
  int frame_length;
  longint next_heartbeat;
  bit heartbeat_hold;
  longint heartbeat_not_before;
  longint heartbeat_sample[$];
  longint heartbeat_cycle[$];
  longint last_heartbeat_cycle;
  bit quiet;
  // strobes that the model does not see, in a core reset, carry every channel at full scale
  bit loud_reset;
  signal_kind_t kind[CHANNELS];
  // A channel whose run ends on the last slot of a block keeps the block that it took there, unless a last
  // slot of that run found the pool empty. The run then takes each later block at the member after a last
  // slot, and keeps none at its end. A run is unsure where the pool may have been empty at one of its last
  // slots, and starved where the test knows that it was. A partition that lost or damaged no cluster is
  // taken to have had a block free at every last slot.
  zs_cluster tracked_piece[CHANNELS];
  int tracked_length[CHANNELS];
  zs_run last_run[CHANNELS];
  bit run_unsure[CHANNELS];
  bit run_starved[CHANNELS];
  bit pool_pressed[PARTITIONS];
  int base_level[CHANNELS];
  real pulse[CHANNELS];
  real decay[CHANNELS];
  int countdown[CHANNELS];
  int run_left[CHANNELS];
  int gap_left[CHANNELS];
  int run_min[CHANNELS];
  int run_max[CHANNELS];
  int gap_min[CHANNELS];
  int gap_max[CHANNELS];
  bit gated[CHANNELS];
  bit inverted[CHANNELS];
  int window_from[CHANNELS][4];
  int window_to[CHANNELS][4];
  // a scripted run starts at the sample with this number since the core reset
  longint script_at[CHANNELS];
  int script_length[CHANNELS];
  // a run of a channel with a level of 0 or more gives that value in every sample
  int run_level[CHANNELS];
  // a shaped channel repeats its above and below samples from shape_at until shape_until
  bit shape[CHANNELS][$];
  longint shape_at[CHANNELS];
  longint shape_until[CHANNELS];
  int upcoming_index;
  longint frame_position;
  longint upcoming_position;
  int analog_gap_low;
  int analog_gap_high;
  int analog_amp_low;
  int analog_amp_high;
  real decay_low;
  real decay_high;
  int noise;
  int run_low;
  int run_high;
  int gap_low;
  int gap_high;
  int high_low;
  int high_high;
  int low_low;
  int low_high;

  // throughput window
  bit measuring;
  longint measured_strobes;
  real measure_first;
  real measure_last;
  longint measure_words;
  longint measure_cycles;

  // link
  int ready_mode;
  int ready_percent;
  bit judge_outputs = 0;
  bit word_waiting;
  longint presented_since;
  // cycles with link_ready high, so that a frame header's lag is not charged with link stalls
  longint ready_cycles;
  longint presented_ready;
  longint heartbeat_ready[$];
  bit in_cluster;
  int cluster_channel;
  int cluster_frame;
  int cluster_index;
  int cluster_length;
  bit cluster_continued;
  int cluster_levels[$];
  int words_left;
  bit cluster_damaged;
  bit expect_reset_header;
  int header_frame;
  longint words_seen;
  longint last_word_cycle;
  longint clusters_seen;
  // every cluster received, by channel, with the number of its first sample in the model
  int got_length[CHANNELS][$];
  bit got_damaged[CHANNELS][$];
  bit got_continued[CHANNELS][$];
  longint got_first[CHANNELS][$];

  // scoreboard
  bit allow_loss;
  longint order_time[PARTITIONS];
  int order_channel[PARTITIONS];
  int damaged_seen[PARTITIONS];
  int clusters_of[PARTITIONS];
  int clusters_of_channel[CHANNELS];
  int count_base_run;
  bit intact_from_set;
  longint intact_from_sample;
  bit measure_latency;
  int lone_latency[PARTITIONS][LANES];
  int lone_count[PARTITIONS][LANES];
  bit measure_span;
  longint header_cycle;
  int spans_checked;

  // resets
  int reset_edges = 0;
  bit epoch_due = 1;
  longint rise_cycle;
  int preset_edges = 0;
  bit apb_cut = 0;
  // outputs are not judged while test_mode is high
  bit scan_test = 0;

  // calibration pass-through
  logic [63:0] cal_data_ring[16];
  bit cal_valid_ring[16];
  longint cal_checked;

  // apb
  bit apb_busy;
  int apb_cycles;
  int apb_longest;
  longint apb_count;
  // rising pclk edges, with rst_n as each one found it
  longint pclk_edges = 0;
  bit rst_n_at_edge[64];

  // utilities

  function automatic int unsigned random32();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng[31:0] ^ rng[63:32];
  endfunction

  function automatic int uniform(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic real uniform_real(real low, real high);
    return low + (high - low) * real'(random32() % 1000000) / 1000000.0;
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic logic [319:0] random_data();
    logic [319:0] value;
    for (int k = 0; k < 10; k++)
      value[32*k +: 32] = random32();
    return value;
  endfunction

  // the time step still completes after $finish, so later reports are suppressed here
  function automatic void fail(string text);
    if (!failed)
      $display("BENCH FAIL %s (test %s, seed %0d, time %0.3f ns, cycle %0d)", text, test_name, seed, $realtime, cycle);
    failed = 1;
    $finish;
  endfunction

  function automatic void figure(string name, string value);
    if (!failed)
      $display("FIGURE %s %s", name, value);
  endfunction

  function automatic string pick(bit condition, string yes, string no);
    return condition ? yes : no;
  endfunction

  function automatic int page_address(int partition, int offset);
    return (partition < 0 ? 'h4000 : 'h4100 + 'h100 * partition) + offset;
  endfunction

  function automatic int pedestal_address(int channel, int bin);
    return 'h8000 + 'h2000 * (channel / LANES) + ((channel % LANES) << 10) + (bin << 2);
  endfunction

  // clocks

  task automatic read_options();
    rng = 64'h9E37_79B9_7F4A_7C15;
    if (!$value$plusargs("test=%s", test_list))
      test_list = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period))
      period = 8.333;
    watchdog_us = 4000.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    rng = rng ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    if (rng == 0)
      rng = 1;
    for (int k = 0; k < 8; k++)
      void'(random32());
    // one period in whole picoseconds, split so the average is exact
    clk_high = real'($rtoi(period * 500.0)) / 1000.0;
    clk_low = real'($rtoi(period * 1000.0 + 0.5)) / 1000.0 - clk_high;
  endtask

  task automatic core_clock();
    forever begin
      #(clk_low);
      rise_time = $realtime;
      clk = 1;
      #(clk_high);
      clk = 0;
    end
  endtask

  // pclk starts at a random phase to clk
  task automatic apb_clock();
    #(1.0 + real'(random32() % 49000) / 1000.0);
    forever begin
      #(PCLK_PERIOD / 2.0);
      if (!pclk)
        pclk_rise_time = $realtime;
      pclk = ~pclk;
    end
  endtask

  // stimulus

  // windows of frame position where a gated channel has known pedestals, with room for a whole cluster
  function automatic bit in_window(int c, int margin);
    longint last;
    for (int w = 0; w < 4; w++) begin
      last = frame_length > 0 && frame_length - 1 < window_to[c][w] ? frame_length - 1 : window_to[c][w];
      if (upcoming_position >= window_from[c][w] + margin && upcoming_position <= last - (margin > 0 ? 40 : 0))
        return 1;
    end
    return 0;
  endfunction

  function automatic int signal(int c);
    int x;
    int place;
    case (kind[c])
      ANALOG: begin
        if (chance(2))
          base_level[c] = clamp(base_level[c] + uniform(-1, 1), -12, 24);
        x = base_level[c] + $rtoi(pulse[c]) + uniform(-noise, noise);
        pulse[c] = pulse[c] * decay[c];
        if (countdown[c] > 0)
          countdown[c]--;
        if (countdown[c] == 0 && !quiet) begin
          pulse[c] = pulse[c] + real'(uniform(analog_amp_low, analog_amp_high));
          decay[c] = uniform_real(decay_low, decay_high);
          countdown[c] = uniform(analog_gap_low, analog_gap_high);
        end
      end
      SHAPED: begin
        x = 0;
        if (model.since_reset >= shape_at[c] && model.since_reset < shape_until[c]) begin
          place = int'((model.since_reset - shape_at[c]) % longint'(shape[c].size()));
          if (shape[c][place])
            x = uniform(high_low, high_high);
        end
      end
      PATTERN: begin
        if (model.since_reset == script_at[c])
          run_left[c] = script_length[c];
        if (run_left[c] > 0) begin
          x = run_level[c] >= 0 ? run_level[c] : uniform(high_low, high_high);
          run_left[c]--;
        end else if (gated[c] && !in_window(c, 0)) begin
          x = 0;
        end else begin
          x = uniform(low_low, low_high);
          if (gap_left[c] > 0)
            gap_left[c]--;
          if (gap_left[c] == 0 && !quiet && (!gated[c] || in_window(c, 12))) begin
            run_left[c] = uniform(run_min[c], run_max[c]);
            gap_left[c] = uniform(gap_min[c], gap_max[c]);
          end
        end
      end
      default:
        x = 0;
    endcase
    return x;
  endfunction

  function automatic void make_sample(output logic [319:0] data, output bit beat);
    int bin;
    int x;
    int value;
    beat = 0;
    if (!heartbeat_hold && model.since_reset >= next_heartbeat && cycle >= heartbeat_not_before) begin
      beat = 1;
      next_heartbeat = frame_length > 0 ? model.since_reset + frame_length : 64'h7fff_ffff_ffff;
    end
    upcoming_index = beat ? 0 : (model.index < 0 ? 0 : (model.index < INDEX_MAX ? model.index + 1 : INDEX_MAX));
    upcoming_position = beat || model.since_reset == 0 ? 0 : frame_position + 1;
    for (int c = 0; c < CHANNELS; c++) begin
      bin = model.next_bin(c / LANES, beat);
      x = signal(c);
      if (!model.pedestal_known[c][bin])
        value = 0;
      else if (inverted[c])
        value = clamp(1023 - x, 0, 1023);
      else
        value = clamp(model.pedestal[c][bin] + x, 0, 1023);
      data[10*c +: 10] = 10'(value);
    end
  endfunction

  function automatic void feed_model(logic [319:0] data, bit beat);
    longint number;
    number = model.sample_number;
    strobe_cycle_of[number % RING] = cycle;
    frame_position = beat || model.since_reset == 0 ? 0 : frame_position + 1;
    if (model.process(data, beat)) begin
      heartbeat_sample.push_back(number);
      heartbeat_cycle.push_back(cycle);
      heartbeat_ready.push_back(ready_cycles);
      last_heartbeat_cycle = cycle;
    end
    for (int c = 0; c < CHANNELS; c++)
      track_last_slot(c);
    strobes_fed++;
  endfunction

  // The most blocks that partition p can have in use once the store has handled the samples fed so far:
  // the stored pieces of open runs, with the block taken at a last slot just written, every closed piece
  // not yet whole on the link, and a kept block for each channel whose last run ended on a last slot.
  // A piece whose last word has left the link has been read, so its blocks are free.
  function automatic int blocks_in_use_bound(int p);
    int blocks;
    zs_run run;
    blocks = 0;
    for (int c = p * LANES; c < (p + 1) * LANES; c++) begin
      run = last_run[c];
      if (model.open_piece[c] != null)
        blocks += model.open_piece[c].length / 8 + 1;
      else if (run != null && run.pieces[run.pieces.size() - 1].length % 8 == 0)
        blocks++;
    end
    foreach (model.closed_queue[p][i])
      if (!model.closed_queue[p][i].seen && !model.closed_queue[p][i].lost)
        blocks += (model.closed_queue[p][i].length + 7) / 8;
    return blocks;
  endfunction

  // The bound is taken as the strobe that decides the member is fed and counts every take of that sample
  // period, so frees before the store's slot only leave more blocks free there. Tests without loss run
  // inside the loss-free bounds, where a block is always free.
  function automatic void track_last_slot(int c);
    zs_cluster piece;
    piece = model.open_piece[c];
    if (piece != tracked_piece[c]) begin
      tracked_piece[c] = piece;
      tracked_length[c] = 0;
      if (piece != null && piece.piece == 0) begin
        last_run[c] = model.runs[piece.run];
        run_unsure[c] = 0;
        run_starved[c] = 0;
      end
    end
    if (piece == null || piece.length == tracked_length[c])
      return;
    tracked_length[c] = piece.length;
    if (allow_loss && piece.length % 8 == 0 && blocks_in_use_bound(c / LANES) > POOL_BLOCKS)
      run_unsure[c] = 1;
  endfunction

  // 1 when the channel keeps a block, 0 when it keeps none, -1 when either is allowed. A run that was not
  // sent whole was damaged or lost a part, which leaves the channel without a block.
  function automatic int kept_block(int c);
    zs_run run;
    run = last_run[c];
    if (run == null || run_starved[c])
      return 0;
    foreach (run.pieces[k])
      if (!run.pieces[k].seen || run.pieces[k].seen_damaged)
        return 0;
    if (run.pieces[run.pieces.size() - 1].length % 8 != 0)
      return 0;
    return run_unsure[c] && pool_pressed[c / LANES] ? -1 : 1;
  endfunction

  // core clock domain, with inputs a quarter period after the edge and outputs judged before the next

  task automatic drive_inputs();
    logic [319:0] data;
    bit beat;
    if (!steady) begin
      cal_in_data = {random32(), random32()};
      cal_in_valid = chance(70);
    end
    cal_data_ring[cycle % 16] = cal_in_data;
    cal_valid_ring[cycle % 16] = cal_in_valid;

    if (strobe_on && !strobe_blocked && cycle >= next_strobe) begin
      next_strobe = cycle + STROBE_GAP + uniform(0, strobe_jitter);
      if (model_live) begin
        make_sample(data, beat);
        feed_model(data, beat);
      end else begin
        data = loud_reset ? {CHANNELS{10'd1023}} : random_data();
        beat = random32() % 2;
      end
      adc_data = data;
      adc_heartbeat = beat;
      adc_strobe = 1;
      if (measuring) begin
        if (measured_strobes == 0)
          measure_first = $realtime;
        measure_last = $realtime;
        measured_strobes++;
      end
    end else begin
      adc_strobe = 0;
      if (!steady) begin
        adc_data = random_data();
        adc_heartbeat = random32() % 2;
      end
    end

    if (scan_test)
      scan_in = 28'(random32());

    case (ready_mode)
      0: link_ready = 1;
      1: link_ready = 0;
      default: link_ready = chance(ready_percent);
    endcase
  endtask

  task automatic check_calibration();
    int found;
    bit expected;
    if (cycle < 8)
      return;
    if (cal_out_data !== cal_data_ring[(cycle - PASS_LATENCY) % 16]) begin
      found = -1;
      for (int d = 0; d < 16; d++)
        if (cal_out_data === cal_data_ring[(cycle - d) % 16])
          found = d;
      fail($sformatf("calibration data: expected 0x%016h, got 0x%016h (matches the input %0d cycles earlier, expected %0d)",
                     cal_data_ring[(cycle - PASS_LATENCY) % 16], cal_out_data, found, PASS_LATENCY));
    end

    // the top logic leaves reset RELEASE_CYCLES edges after rst_n rises (synchronizer, stations, first
    // stage), and the valid of an input taken before that is dropped
    expected = cal_valid_ring[(cycle - PASS_LATENCY) % 16];
    if (rst_n ? cycle - PASS_LATENCY < rise_cycle + RELEASE_CYCLES : reset_edges >= 3)
      expected = 0;
    if (cal_out_valid && !expected)
      fail($sformatf("cal_out_valid high where it must be low (cal_in_valid %0b three cycles earlier, %0d cycles after rst_n rose)",
                     cal_valid_ring[(cycle - PASS_LATENCY) % 16], cycle - rise_cycle));
    if (!cal_out_valid && expected && rst_n)
      fail($sformatf("cal_out_valid low where cal_in_valid was high three cycles earlier (%0d cycles after rst_n rose)",
                     cycle - rise_cycle));
    cal_checked++;
  endtask

  task automatic clock_domain();
    forever begin
      @(posedge clk);
      cycle++;
      if (!rst_n)
        reset_edges++;
      // with steady inputs both steps are taken at the falling edge, so that a long run has two time
      // steps in a cycle instead of four. The high phase is waited out rather than @(negedge clk),
      // because a process on the falling edge costs the core a second evaluation pass at every fall.
      if (steady)
        #(clk_high);
      else
        #(period * 0.25);
      drive_inputs();
      if (!steady)
        #(period * 0.5);
      if (!scan_test)
        check_calibration();
      if (!rst_n && reset_edges >= 3 && !scan_test) begin
        if (link_valid)
          fail($sformatf("link_valid high %0d cycles into the core reset", reset_edges));
        if (cal_out_valid)
          fail($sformatf("cal_out_valid high %0d cycles into the core reset", reset_edges));
      end
      if (epoch_due && reset_edges >= 4 && !scan_test)
        new_epoch();
      if (measuring)
        measure_cycles++;
      if (cycle == 2)
        judge_outputs = 1;
      if (link_valid && !word_waiting) begin
        presented_since = cycle;
        presented_ready = ready_cycles;
      end
      if (link_ready)
        ready_cycles++;
      word_waiting = link_valid && !link_ready;
      if (judge_outputs && !epoch_due && link_valid && link_ready)
        take_word(link_data);
    end
  endtask

  always @(cal_out_valid)
    if (judge_outputs && $realtime != rise_time)
      fail("cal_out_valid changed away from a rising clk edge");

  always @(link_valid)
    if (judge_outputs && !rst_n && $realtime != rise_time)
      fail("link_valid changed away from a rising clk edge during the core reset");

  always @(negedge rst_n) begin
    reset_edges = 0;
    epoch_due = 1;
    model_live = 0;
  end

  always @(negedge preset_n) begin
    preset_edges = 0;
    apb_cut = 1;
    psel = 0;
    penable = 0;
  end

  // the APB reset asserts asynchronously, so the outputs are low before the next pclk edge
  always @(negedge preset_n) begin
    #(1.0);
    if (judge_outputs && !preset_n && (pready || pslverr || prdata != 0))
      fail($sformatf("APB outputs not low 1 ns into the APB reset: pready %0b pslverr %0b prdata 0x%08h", pready, pslverr, prdata));
  end

  always @(posedge pclk) begin
    pclk_edges++;
    rst_n_at_edge[pclk_edges % 64] = rst_n;
  end

  // Only an edge inside the APB reset is sampled, which saves a time step in every pclk cycle. A fall
  // after an edge clears preset_edges, so the sample of that edge could never fail.
  always @(posedge pclk)
    if (!preset_n) begin
      preset_edges++;
      #(APB_SAMPLE);
      if (!preset_n && preset_edges >= 2 && (pready || pslverr || prdata != 0))
        fail($sformatf("APB outputs not low in the APB reset: pready %0b pslverr %0b prdata 0x%08h", pready, pslverr, prdata));
    end

  // the old traffic ends once a core reset has reached the outputs
  function automatic void new_epoch();
    epoch_due = 0;
    model.reset();
    foreach (last_run[c]) begin
      tracked_piece[c] = null;
      tracked_length[c] = 0;
      last_run[c] = null;
      run_unsure[c] = 0;
      run_starved[c] = 0;
    end
    foreach (pool_pressed[p])
      pool_pressed[p] = 0;
    heartbeat_sample.delete();
    heartbeat_sample.push_back(-1);
    heartbeat_cycle.delete();
    heartbeat_cycle.push_back(-1);
    heartbeat_ready.delete();
    heartbeat_ready.push_back(-1);
    next_heartbeat = 1;
    in_cluster = 0;
    cluster_levels.delete();
    expect_reset_header = 1;
    header_frame = -1;
    for (int p = 0; p < PARTITIONS; p++) begin
      order_time[p] = -1;
      order_channel[p] = -1;
    end
    count_base_run = model.run_count;
    intact_from_set = 0;
  endfunction

  // link words

  task automatic take_word(logic [31:0] word);
    int fill;
    words_seen++;
    last_word_cycle = cycle;
    if (measuring)
      measure_words++;
    if (expect_reset_header) begin
      if (word[31:30] != 2'b00 || !word[29] || word[28:16] != 0 || word[15:0] != 0)
        fail($sformatf("first word after a core reset: expected 0x20000000, got 0x%08h", word));
      expect_reset_header = 0;
      header_frame = 0;
      return;
    end
    if (!in_cluster) begin
      case (word[31:30])
        2'b00: begin
          if (word[29])
            fail($sformatf("frame header 0x%08h has the reset flag outside a reset", word));
          if (word[28:16] != 0)
            fail($sformatf("frame header 0x%08h: bits 28 to 16 not zero", word));
          if (int'(word[15:0]) != (header_frame + 1) % 65536)
            fail($sformatf("frame header: expected frame %0d, got %0d", (header_frame + 1) % 65536, word[15:0]));
          if (header_frame + 1 >= heartbeat_sample.size())
            fail($sformatf("frame header %0d before its heartbeat", word[15:0]));
          header_frame++;
        end
        2'b01: begin
          cluster_channel = int'(word[29:25]);
          cluster_frame = int'(word[24:19]);
          cluster_index = int'(word[18:7]);
          cluster_length = int'(word[6:1]);
          cluster_continued = word[0];
          if (cluster_length < 1 || cluster_length > MAX_LENGTH)
            fail($sformatf("cluster header 0x%08h: length %0d out of range (partition %0d, channel %0d)",
                           word, cluster_length, cluster_channel / LANES, cluster_channel));
          if (header_frame + 1 < heartbeat_ready.size() && heartbeat_ready[header_frame + 1] + HEADER_LAG < presented_ready)
            fail($sformatf("cluster of channel %0d offered %0d cycles after heartbeat %0d, whose frame header has not been sent",
                           cluster_channel, presented_since - heartbeat_cycle[header_frame + 1], header_frame + 1));
          cluster_levels.delete();
          header_cycle = cycle;
          words_left = (cluster_length + 2) / 3;
          cluster_damaged = 0;
          in_cluster = 1;
        end
        default:
          fail($sformatf("data word 0x%08h outside a cluster", word));
      endcase
      return;
    end
    if (word[31:30] == 2'b00 || word[31:30] == 2'b01)
      fail($sformatf("word 0x%08h inside the cluster of channel %0d (partition %0d) with %0d data words to come",
                     word, cluster_channel, cluster_channel / LANES, words_left));
    if (word[31:30] == 2'b11 && words_left != 1)
      fail($sformatf("type 11 word 0x%08h before the last data word of channel %0d", word, cluster_channel));
    fill = words_left == 1 ? cluster_length - 3 * ((cluster_length + 2) / 3 - 1) : 3;
    for (int k = 0; k < 3; k++)
      if (k < fill)
        cluster_levels.push_back(int'(word[10*k +: 10]));
      else if (word[10*k +: 10] != 0)
        fail($sformatf("data word 0x%08h of channel %0d: unused field %0d not zero", word, cluster_channel, k));
    words_left--;
    if (words_left == 0 && measure_span && cluster_length == MAX_LENGTH)
      check_span();
    if (words_left == 0) begin
      cluster_damaged = word[31:30] == 2'b11;
      in_cluster = 0;
      clusters_seen++;
      score_cluster();
    end
  endtask

  // The readout reads at least 8 samples in every 9 cycles, and with every queue empty the merger
  // forwards the words as they arrive, so a lone cluster spans at most 9L/8 cycles on the link.
  // One more cycle is allowed for the header, which is issued ahead of the first read.
  function automatic void check_span();
    longint limit;
    limit = (9 * cluster_length + 7) / 8 + 1;
    if (cycle - header_cycle > limit)
      fail($sformatf("lone cluster of channel %0d with %0d samples took %0d cycles from its header to its last word, at most %0d allowed",
                     cluster_channel, cluster_length, cycle - header_cycle, limit));
    $display("lone cluster of channel %0d with %0d samples: %0d cycles from header to last word", cluster_channel,
             cluster_length, cycle - header_cycle);
    spans_checked++;
  endfunction

  // scoreboard

  function automatic string levels_text(int levels[$], int count);
    string text;
    text = "";
    for (int k = 0; k < count && k < levels.size(); k++)
      text = {text, pick(k == 0, "", " "), $sformatf("%0d", levels[k])};
    return text;
  endfunction

  function automatic string seen_text();
    string text;
    text = $sformatf("ch %0d frame %0d index %0d length %0d", cluster_channel, cluster_frame, cluster_index, cluster_length);
    if (cluster_continued)
      text = {text, " continued"};
    if (cluster_damaged)
      text = {text, " damaged"};
    return text;
  endfunction

  function automatic bit key_after(longint time_a, int channel_a, longint time_b, int channel_b);
    return time_a > time_b || (time_a == time_b && channel_a > channel_b);
  endfunction

  task automatic score_cluster();
    int p;
    zs_cluster expected;
    zs_cluster candidate;
    zs_run run;
    longint early;
    longint late;
    int last_frame;
    p = cluster_channel / LANES;
    expected = null;

    // the first unresolved piece of the channel, and the ones before it lost
    foreach (model.closed_queue[p][i]) begin
      candidate = model.closed_queue[p][i];
      if (candidate.seen || candidate.lost || candidate.channel != cluster_channel)
        continue;
      if (candidate.frame % 64 == cluster_frame && candidate.index == cluster_index && candidate.continued == cluster_continued) begin
        expected = candidate;
        break;
      end
      if (!allow_loss || (intact_from_set && candidate.first_sample >= intact_from_sample))
        fail($sformatf("partition %0d channel %0d: expected cluster %s, got %s", p, cluster_channel, candidate.describe(), seen_text()));
      candidate.lost = 1;
      pool_pressed[p] = 1;
    end
    if (expected == null) begin
      candidate = model.open_piece[cluster_channel];
      if (candidate != null && allow_loss && cluster_damaged && candidate.frame % 64 == cluster_frame
          && candidate.index == cluster_index && candidate.continued == cluster_continued)
        expected = candidate;
      else
        fail($sformatf("partition %0d channel %0d: unexpected cluster %s%s", p, cluster_channel, seen_text(),
                       candidate != null ? {" while the model has open ", candidate.describe()} : ""));
    end

    // contents
    if (cluster_damaged) begin
      if (!allow_loss || (intact_from_set && expected.first_sample >= intact_from_sample))
        fail($sformatf("partition %0d channel %0d: damaged cluster %s where no loss is allowed", p, cluster_channel, seen_text()));
      if (cluster_length > expected.length)
        fail($sformatf("partition %0d channel %0d: damaged cluster longer than the model's: expected at most %0d, got %0d",
                       p, cluster_channel, expected.length, cluster_length));
    end else begin
      if (!expected.closed)
        fail($sformatf("partition %0d channel %0d: cluster %s sent before the model closed it", p, cluster_channel, seen_text()));
      if (cluster_length != expected.length)
        fail($sformatf("partition %0d channel %0d frame %0d index %0d: expected length %0d, got %0d", p, cluster_channel,
                       expected.frame, expected.index, expected.length, cluster_length));
    end
    for (int k = 0; k < cluster_length; k++)
      if (cluster_levels[k] != expected.levels[k])
        fail($sformatf("partition %0d channel %0d frame %0d index %0d: sample %0d expected level %0d, got %0d (expected %s, got %s)",
                       p, cluster_channel, expected.frame, expected.index, k, expected.levels[k], cluster_levels[k],
                       levels_text(expected.levels, cluster_length), levels_text(cluster_levels, cluster_length)));

    // the pieces before it of the same run arrived whole
    run = model.runs[expected.run];
    for (int k = 0; k < expected.piece; k++)
      if (!run.pieces[k].seen || run.pieces[k].seen_damaged)
        fail($sformatf("partition %0d channel %0d: continued piece %s after a lost or damaged piece of its run", p,
                       cluster_channel, seen_text()));

    // close order within the partition
    early = cluster_damaged ? -1 : expected.close_early;
    late = expected.closed ? expected.close_late : 64'h7fff_ffff_ffff;
    if (key_after(order_time[p], order_channel[p], late, cluster_channel))
      fail($sformatf("partition %0d: cluster %s closed at sample %0d but follows one that closed at sample %0d on channel %0d at the earliest",
                     p, seen_text(), late, order_time[p], order_channel[p]));
    if (key_after(early, cluster_channel, order_time[p], order_channel[p])) begin
      order_time[p] = early;
      order_channel[p] = cluster_channel;
    end

    // frame headers around it
    if (expected.frame > header_frame)
      fail($sformatf("partition %0d channel %0d: cluster of frame %0d ahead of its frame header (last header %0d)", p,
                     cluster_channel, expected.frame, header_frame));
    if (!cluster_damaged) begin
      last_frame = 0;
      for (int f = heartbeat_sample.size() - 1; f > 0; f--)
        if (heartbeat_sample[f] + 2 <= expected.close_early) begin
          last_frame = f;
          break;
        end
      if (last_frame > header_frame)
        fail($sformatf("partition %0d channel %0d: cluster closed at sample %0d is sent ahead of frame header %0d", p,
                       cluster_channel, expected.close_early, last_frame));
    end

    expected.seen = 1;
    expected.seen_damaged = cluster_damaged;
    got_length[cluster_channel].push_back(cluster_length);
    got_damaged[cluster_channel].push_back(cluster_damaged);
    got_continued[cluster_channel].push_back(cluster_continued);
    got_first[cluster_channel].push_back(expected.first_sample);
    clusters_of[p]++;
    clusters_of_channel[cluster_channel]++;
    if (cluster_damaged) begin
      damaged_seen[p]++;
      pool_pressed[p] = 1;
    end
    while (model.closed_queue[p].size() > 0 && (model.closed_queue[p][0].seen || model.closed_queue[p][0].lost))
      void'(model.closed_queue[p].pop_front());

    if (measure_latency && !cluster_damaged) begin
      longint last_member;
      int latency;
      last_member = expected.first_sample + expected.length - 1;
      latency = int'(cycle - strobe_cycle_of[last_member % RING]);
      if (lone_count[p][cluster_channel % LANES] > 0 && lone_latency[p][cluster_channel % LANES] != latency)
        fail($sformatf("partition %0d channel %0d: lone cluster latency changed from %0d to %0d cycles", p, cluster_channel,
                       lone_latency[p][cluster_channel % LANES], latency));
      lone_latency[p][cluster_channel % LANES] = latency;
      lone_count[p][cluster_channel % LANES]++;
    end
  endtask

  function automatic int pending_clusters();
    int count;
    count = 0;
    for (int p = 0; p < PARTITIONS; p++)
      foreach (model.closed_queue[p][i])
        if (!model.closed_queue[p][i].seen && !model.closed_queue[p][i].lost)
          count++;
    return count;
  endfunction

  function automatic string first_pending();
    for (int p = 0; p < PARTITIONS; p++)
      foreach (model.closed_queue[p][i])
        if (!model.closed_queue[p][i].seen && !model.closed_queue[p][i].lost)
          return $sformatf("partition %0d %s", p, model.closed_queue[p][i].describe());
    return "none";
  endfunction

  function automatic void count_runs(output int damaged[PARTITIONS], output int lost[PARTITIONS]);
    zs_run run;
    int whole;
    bit broken;
    for (int p = 0; p < PARTITIONS; p++) begin
      damaged[p] = 0;
      lost[p] = 0;
    end
    foreach (model.runs[i]) begin
      run = model.runs[i];
      if (run.epoch != model.epoch || run.id < count_base_run || !run.closed)
        continue;
      whole = 0;
      broken = 0;
      foreach (run.pieces[k])
        if (run.pieces[k].seen) begin
          whole++;
          if (run.pieces[k].seen_damaged)
            broken = 1;
        end
      if (broken)
        damaged[run.channel / LANES]++;
      else if (whole < run.pieces.size())
        lost[run.channel / LANES]++;
    end
  endfunction

  // apb

  // with now set the setup phase is driven at once, for the next pclk edge to sample
  task automatic apb_transfer(input bit write, input int address, input logic [31:0] data_in,
                              output logic [31:0] data_out, output bit error, output bit cut, input bit now = 0);
    int cycles;
    data_out = 0;
    error = 0;
    cut = 0;
    if (!now) begin
      @(posedge pclk);
      #(APB_DRIVE);
    end
    apb_cut = 0;
    if (!preset_n) begin
      cut = 1;
      return;
    end
    paddr = address[15:0];
    pwrite = write;
    pwdata = write ? data_in : random32();
    psel = 1;
    penable = 0;
    apb_busy = 1;
    cycles = 1;
    @(posedge pclk);
    #(APB_DRIVE);
    if (apb_cut)
      cut = 1;
    else begin
      penable = 1;
      forever begin
        #(APB_SAMPLE - APB_DRIVE);
        if (apb_cut) begin
          cut = 1;
          break;
        end
        cycles++;
        if (pready) begin
          data_out = prdata;
          error = pslverr;
          @(posedge pclk);
          #(APB_DRIVE);
          break;
        end
        if (cycles >= APB_LIMIT)
          fail($sformatf("APB %0s of 0x%04h did not end within %0d pclk cycles", pick(write, "write", "read"), address, APB_LIMIT));
        @(posedge pclk);
        #(APB_DRIVE);
        if (apb_cut) begin
          cut = 1;
          break;
        end
      end
    end
    psel = 0;
    penable = 0;
    pwrite = 0;
    apb_busy = 0;
    apb_cycles = cycles;
    if (!cut) begin
      apb_count++;
      if (cycles > apb_longest)
        apb_longest = cycles;
    end
  endtask

  task automatic write_reg(int address, logic [31:0] data, bit want_error = 0);
    logic [31:0] unused;
    bit error;
    bit cut;
    apb_transfer(1, address, data, unused, error, cut);
    if (cut)
      fail($sformatf("APB write of 0x%04h cut by an APB reset", address));
    if (error != want_error)
      fail($sformatf("APB write 0x%04h = 0x%08h: expected pslverr %0d, got %0d", address, data, want_error, error));
  endtask

  task automatic read_reg(int address, output logic [31:0] data, input bit want_error = 0);
    bit error;
    bit cut;
    apb_transfer(0, address, 0, data, error, cut);
    if (cut)
      fail($sformatf("APB read of 0x%04h cut by an APB reset", address));
    if (error != want_error)
      fail($sformatf("APB read 0x%04h: expected pslverr %0d, got %0d", address, want_error, error));
  endtask

  task automatic check_reg(int address, logic [31:0] want, string what);
    logic [31:0] data;
    read_reg(address, data);
    if (data !== want)
      fail($sformatf("%s (0x%04h): expected 0x%08h, got 0x%08h", what, address, want, data));
  endtask

  task automatic write_config(int partition, int offset, logic [31:0] value);
    write_reg(page_address(partition, offset), value, model.refuses(offset));
    for (int p = 0; p < PARTITIONS; p++)
      if (partition < 0 || partition == p)
        model.write_shadow(p, offset, value);
  endtask

  task automatic set_config(int partition, int coeff[FIR_TAPS], int threshold, int step, int bin_shift);
    for (int k = 0; k < FIR_TAPS; k++)
      write_config(partition, 4 * k, 32'(coeff[k]) & 32'hfff);
    write_config(partition, REG_THRESHOLD, 32'(threshold) & 32'hfff);
    write_config(partition, REG_STEP, 32'(step));
    write_config(partition, REG_BIN_SHIFT, 32'(bin_shift));
  endtask

  task automatic check_shadows(int partition);
    for (int k = 0; k < 8; k++)
      check_reg(page_address(partition, 4 * k), k < FIR_TAPS ? model.read_shadow(partition < 0 ? 0 : partition, 4 * k) : 0,
                $sformatf("COEFF %0d of page %0d", k, partition));
    check_reg(page_address(partition, REG_THRESHOLD), model.read_shadow(partition < 0 ? 0 : partition, REG_THRESHOLD),
              $sformatf("THRESHOLD of page %0d", partition));
    check_reg(page_address(partition, REG_STEP), model.read_shadow(partition < 0 ? 0 : partition, REG_STEP),
              $sformatf("STEP of page %0d", partition));
    check_reg(page_address(partition, REG_BIN_SHIFT), model.read_shadow(partition < 0 ? 0 : partition, REG_BIN_SHIFT),
              $sformatf("BIN_SHIFT of page %0d", partition));
    check_reg(page_address(partition, REG_CHANNEL_MASK), model.read_shadow(partition < 0 ? 0 : partition, REG_CHANNEL_MASK),
              $sformatf("CHANNEL_MASK of page %0d", partition));
  endtask

  task automatic write_pedestal(int channel, int bin, int value);
    write_reg(pedestal_address(channel, bin), 32'(value));
    model.set_pedestal(channel, bin, value);
  endtask

  // in random order, so a write that also lands in another lane is not hidden by a later one
  task automatic load_pedestals(int first_bin, int last_bin, int low, int high);
    int order[$];
    int pick_at;
    int entry;
    for (int c = 0; c < CHANNELS; c++)
      for (int b = first_bin; b <= last_bin; b++)
        order.push_back(c * BINS + b);
    while (order.size() > 0) begin
      pick_at = uniform(0, order.size() - 1);
      entry = order[pick_at];
      order.delete(pick_at);
      write_pedestal(entry / BINS, entry % BINS, uniform(low, high));
    end
  endtask

  // heartbeats are held back while the COMMIT write is in flight and for a few cycles
  // after it ends, so the model knows which heartbeat applies it
  task automatic commit();
    bit refused;
    heartbeat_hold = 1;
    refused = model.commit_pending;
    write_reg(REG_COMMIT, 1, refused);
    if (!refused)
      model.arm_commit();
    heartbeat_not_before = cycle + 6;
    heartbeat_hold = 0;
  endtask

  task automatic wait_commit_applied();
    int reads;
    logic [31:0] data;
    while (model.commit_armed)
      @(posedge clk);
    while (cycle < last_heartbeat_cycle + 16 + 24)
      @(posedge clk);
    reads = 0;
    forever begin
      read_reg(REG_COMMIT, data);
      if (data == 0)
        break;
      reads++;
      if (reads > 4 || data != 1)
        fail($sformatf("COMMIT reads 0x%08h %0d cycles after its heartbeat", data, cycle - last_heartbeat_cycle));
    end
    model.settle_commit();
  endtask

  // FRAME read well inside a frame
  task automatic check_frame_register();
    longint seen_heartbeat;
    seen_heartbeat = last_heartbeat_cycle;
    while (last_heartbeat_cycle == seen_heartbeat)
      @(posedge clk);
    wait_strobes(2);
    if (frame_length * STROBE_GAP < 400)
      fail("frames too short for a FRAME read");
    check_reg(REG_FRAME, model.frame, "FRAME");
  endtask

  task automatic clear_counters();
    write_reg(page_address(PAGE_ALL, REG_DAMAGED), 0);
    write_reg(page_address(PAGE_ALL, REG_LOST), 0);
    count_base_run = model.run_count;
  endtask

  task automatic check_free_blocks(int p, string what);
    logic [31:0] data;
    int most;
    int unsure;
    int kept;
    most = POOL_BLOCKS;
    unsure = 0;
    for (int c = p * LANES; c < (p + 1) * LANES; c++) begin
      kept = kept_block(c);
      most -= kept == 1;
      unsure += kept < 0;
    end
    read_reg(page_address(p, REG_FREE_BLOCKS), data);
    if (unsure == 0 && data != most)
      fail($sformatf("%s (0x%04h): expected 0x%08h, got 0x%08h", what, page_address(p, REG_FREE_BLOCKS), most, data));
    if (unsure > 0 && (data > most || data < most - unsure))
      fail($sformatf("%s (0x%04h): expected %0d to %0d, got %0d", what, page_address(p, REG_FREE_BLOCKS), most - unsure, most, data));
    if (unsure > 0)
      $display("partition %0d: FREE_BLOCKS %0d, with %0d channels that may hold a block", p, data, unsure);
  endtask

  task automatic check_counters(bit want_loss = 0);
    int damaged[PARTITIONS];
    int lost[PARTITIONS];
    int total;
    bit was_quiet;
    // the counters and the free blocks are read with the inputs still quiet, so that no cluster opens
    // between the drain and the reads
    was_quiet = quiet;
    quiet = 1;
    count_runs(damaged, lost);
    total = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      check_reg(page_address(p, REG_DAMAGED), damaged[p], $sformatf("DAMAGED of partition %0d", p));
      check_reg(page_address(p, REG_LOST), lost[p], $sformatf("LOST of partition %0d", p));
      check_free_blocks(p, $sformatf("FREE_BLOCKS of partition %0d", p));
      total += damaged[p] + lost[p];
      if (damaged[p] + lost[p] > 0)
        $display("partition %0d: %0d damaged, %0d lost", p, damaged[p], lost[p]);
    end
    if (want_loss && total == 0)
      fail("the overload lost no cluster");
    quiet = was_quiet;
  endtask

  // sequencing helpers

  task automatic wait_strobes(longint count);
    longint target;
    target = strobes_fed + count;
    while (strobes_fed < target)
      @(posedge clk);
  endtask

  task automatic wait_pclk(int count);
    repeat (count) @(posedge pclk);
  endtask

  // quiet inputs until every cluster has closed and left the link
  task automatic drain(int quiet_samples = 16, longint limit = 6000);
    longint start;
    quiet = 1;
    for (int c = 0; c < CHANNELS; c++) begin
      run_left[c] = 0;
      gap_left[c] = 0;
      script_at[c] = -1;
    end
    wait_strobes(quiet_samples);
    start = cycle;
    while (model.open_pieces() > 0) begin
      wait_strobes(1);
      if (cycle > start + limit)
        fail($sformatf("%0d clusters of the model stay open in quiet inputs", model.open_pieces()));
    end
    start = cycle;
    forever begin
      @(posedge clk);
      if (!allow_loss && pending_clusters() == 0 && header_frame + 1 == heartbeat_sample.size() && !in_cluster
          && cycle > last_word_cycle + 40)
        break;
      // a heartbeat in the last cycles may still have its frame header on the way
      if (allow_loss && cycle > last_word_cycle + 400 && !in_cluster && header_frame + 1 == heartbeat_sample.size())
        break;
      if (cycle > start + limit)
        fail($sformatf("%0d clusters never arrived, the first %s; frame headers up to %0d of %0d", pending_clusters(),
                       first_pending(), header_frame, heartbeat_sample.size() - 1));
    end
    if (allow_loss)
      for (int p = 0; p < PARTITIONS; p++)
        foreach (model.closed_queue[p][i])
          if (!model.closed_queue[p][i].seen) begin
            if (intact_from_set && model.closed_queue[p][i].first_sample >= intact_from_sample)
              fail($sformatf("partition %0d: cluster %s lost after the traffic recovered", p, model.closed_queue[p][i].describe()));
            model.closed_queue[p][i].lost = 1;
            pool_pressed[p] = 1;
          end
    if (header_frame + 1 != heartbeat_sample.size())
      fail($sformatf("frame headers up to %0d arrived, %0d heartbeats were sent", header_frame, heartbeat_sample.size() - 1));
    quiet = 0;
  endtask

  task automatic resume_strobes();
    next_strobe = cycle + 1;
    strobe_blocked = 0;
    model_live = 1;
  endtask

  task automatic core_reset(real low_ns);
    real early;
    early = low_ns - 2.0 * period;
    rst_n = 0;
    #(early);
    strobe_blocked = 1;
    #(low_ns - early);
    rst_n = 1;
    rise_cycle = cycle;
  endtask

  task automatic apb_reset(real low_ns);
    preset_n = 0;
    #(low_ns);
    preset_n = 1;
  endtask

  function automatic real reset_length();
    return period * RESET_CLK_CYCLES > PCLK_PERIOD * RESET_PCLK_CYCLES ? period * RESET_CLK_CYCLES : PCLK_PERIOD * RESET_PCLK_CYCLES;
  endfunction

  task automatic set_analog();
    for (int c = 0; c < CHANNELS; c++) begin
      kind[c] = ANALOG;
      base_level[c] = uniform(-4, 8);
      pulse[c] = 0.0;
      decay[c] = 0.5;
      countdown[c] = uniform(1, 40);
    end
  endtask

  task automatic set_pattern();
    for (int c = 0; c < CHANNELS; c++) begin
      kind[c] = PATTERN;
      run_min[c] = run_low;
      run_max[c] = run_high;
      gap_min[c] = gap_low;
      gap_max[c] = gap_high;
      run_left[c] = 0;
      gap_left[c] = uniform(1, gap_high > 0 ? gap_high : 1);
    end
  endtask

  // reset, release and the first access
  task automatic start_up();
    rst_n = 0;
    preset_n = 0;
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = 0;
    pwdata = 0;
    link_ready = 1;
    adc_strobe = 0;
    adc_heartbeat = 0;
    adc_data = 0;
    cal_in_data = 0;
    cal_in_valid = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    #(300.0 + real'(random32() % 10000) / 1000.0);
    preset_n = 1;
    #(50.0 + real'(random32() % 10000) / 1000.0);
    rst_n = 1;
    rise_cycle = cycle;
    wait_pclk(3);
    check_reg(REG_ID, ID_VALUE, "ID");
  endtask

  task automatic start_traffic(int length);
    frame_length = length;
    next_heartbeat = 1;
    resume_strobes();
    strobe_on = 1;
  endtask

  task automatic finish_run();
    if (cal_checked < 100)
      fail("the calibration pass-through was hardly checked");
    figure("cal_latency_cycles", $sformatf("%0d", PASS_LATENCY));
    if (failed)
      return;
    $display("%0d clusters (%0d %0d %0d %0d by partition), %0d words, %0d APB transfers (longest %0d pclk cycles), %0d cycles",
             clusters_seen, clusters_of[0], clusters_of[1], clusters_of[2], clusters_of[3], words_seen, apb_count, apb_longest, cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // runs

  task automatic standard_config(int threshold, int step, int bin_shift);
    int passthrough[FIR_TAPS];
    for (int k = 0; k < FIR_TAPS; k++)
      passthrough[k] = k == 0 ? 'h400 : 0;
    set_config(PAGE_ALL, passthrough, threshold, step, bin_shift);
  endtask

  // shaping filters of gain near 1, every tap used by some partition
  function automatic void shaping_filters(output int filters[PARTITIONS][FIR_TAPS]);
    int values[PARTITIONS][8];
    values[0] = '{600, 300, 124, 0, 0, 0, 0, 0};
    values[1] = '{700, 250, 150, -80, 4, 0, 0, 0};
    values[2] = '{400, 300, 200, 100, 24, 0, 0, 0};
    values[3] = '{900, 200, -100, 50, -30, 4, 0, 0};
    for (int p = 0; p < PARTITIONS; p++)
      for (int k = 0; k < FIR_TAPS; k++)
        filters[p][k] = k < 8 ? values[p][k] : 0;
  endfunction

  task automatic test_workload();
    int filters[PARTITIONS][FIR_TAPS];
    int thresholds[PARTITIONS];
    int steps[PARTITIONS];
    real throughput;
    shaping_filters(filters);
    thresholds = '{40, 48, 36, 56};
    steps = '{2, 4, 1, 8};
    load_pedestals(0, 3, 60, 320);
    for (int p = 0; p < PARTITIONS; p++)
      set_config(p, filters[p], thresholds[p], steps[p], 4);
    commit();
    noise = 2;
    analog_gap_low = 14;
    analog_gap_high = 60;
    analog_amp_low = 80;
    analog_amp_high = 700;
    decay_low = 0.55;
    decay_high = 0.9;
    set_analog();
    start_traffic(64);
    wait_strobes(80);
    model.clear_statistics();
    measuring = 1;
    wait_strobes(500);
    check_frame_register();
    wait_strobes(500);
    measuring = 0;
    drain();
    check_counters();
    if (model.occupancy() < 0.25 || model.occupancy() > 0.5 || model.window_peak > 0.65)
      fail($sformatf("workload occupancy %0.3f (peak %0.3f over 64 samples) is outside its plan", model.occupancy(), model.window_peak));
    throughput = real'(CHANNELS) * real'(measured_strobes - 1) / ((measure_last - measure_first) / 1000.0);
    figure("throughput_msps", $sformatf("%0.2f", throughput));
    figure("occupancy_pct", $sformatf("%0.1f", 100.0 * model.occupancy()));
    figure("link_use_words_per_cycle", $sformatf("%0.3f", real'(measure_words) / real'(measure_cycles)));
    figure("cycles", $sformatf("%0d", cycle));
  endtask

  function automatic void workload_signals();
    noise = 2;
    analog_gap_low = 14;
    analog_gap_high = 60;
    analog_amp_low = 80;
    analog_amp_high = 700;
    decay_low = 0.55;
    decay_high = 0.9;
  endfunction

  // shaping filters with the threshold and step of each partition
  task automatic workload_config(int bin_shift);
    int filters[PARTITIONS][FIR_TAPS];
    int thresholds[PARTITIONS];
    int steps[PARTITIONS];
    shaping_filters(filters);
    thresholds = '{40, 48, 36, 56};
    steps = '{2, 4, 1, 8};
    for (int p = 0; p < PARTITIONS; p++)
      set_config(p, filters[p], thresholds[p], steps[p], bin_shift);
  endtask

  task automatic check_occupancy(real low, real high, string phase);
    $display("%s: occupancy %0.1f%%, peak %0.1f%% over %0d samples", phase, 100.0 * model.occupancy(), 100.0 * model.window_peak,
             OCCUPANCY_WINDOW);
    if (model.occupancy() < low || model.occupancy() > high)
      fail($sformatf("%s: occupancy %0.3f outside the plan %0.2f to %0.2f", phase, model.occupancy(), low, high));
  endtask

  task automatic check_loss_free_load(string phase);
    if (model.window_peak > 0.65)
      fail($sformatf("%s: stimulus peak occupancy %0.3f is above the loss-free bound", phase, model.window_peak));
  endtask

  // short clusters at the full input rate, below and above the loss-free bound
  task automatic test_short();
    load_pedestals(0, 0, 60, 320);
    standard_config(60, 2, 12);
    commit();
    run_low = 1;
    run_high = 3;
    gap_low = 6;
    gap_high = 14;
    set_pattern();
    start_traffic(64);
    model.clear_statistics();
    wait_strobes(400);
    check_loss_free_load("below the bound");
    check_occupancy(0.5, 0.65, "below the bound");
    drain();
    check_counters();

    allow_loss = 1;
    run_low = 2;
    run_high = 2;
    gap_low = 6;
    gap_high = 6;
    set_pattern();
    model.clear_statistics();
    wait_strobes(500);
    check_occupancy(0.8, 0.9, "above the bound");
    drain();
    check_counters(1);

    clear_counters();
    intact_from_set = 1;
    intact_from_sample = model.sample_number;
    run_low = 1;
    run_high = 3;
    gap_low = 6;
    gap_high = 14;
    set_pattern();
    wait_strobes(150);
    drain();
    check_counters();
  endtask

  // lone clusters for the latency, then the loss-free bound for the link use
  task automatic test_link();
    int spread;
    int low;
    int high;
    load_pedestals(0, 0, 60, 320);
    standard_config(60, 2, 12);
    commit();
    set_pattern();
    quiet = 1;
    start_traffic(0);
    wait_strobes(20);
    measure_latency = 1;
    for (int round = 0; round < 2; round++)
      for (int c = 0; c < CHANNELS; c++) begin
        run_left[(c * 13 + round * 7) % CHANNELS] = 2;
        wait_strobes(9);
      end
    drain();
    measure_latency = 0;
    spread = 0;
    for (int l = 0; l < LANES; l++) begin
      low = 1 << 30;
      high = 0;
      for (int p = 0; p < PARTITIONS; p++) begin
        if (lone_count[p][l] != 2)
          fail($sformatf("partition %0d lane %0d: %0d lone clusters measured, expected 2", p, l, lone_count[p][l]));
        low = lone_latency[p][l] < low ? lone_latency[p][l] : low;
        high = lone_latency[p][l] > high ? lone_latency[p][l] : high;
      end
      if (high - low > 1)
        fail($sformatf("lane %0d: lone cluster latency differs by %0d cycles between partitions (%0d to %0d)", l, high - low,
                       low, high));
      spread = high - low > spread ? high - low : spread;
    end
    for (int p = 0; p < PARTITIONS; p++)
      $display("partition %0d: strobe of the last sample to the last word, lanes 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d cycles", p,
               lone_latency[p][0], lone_latency[p][1], lone_latency[p][2], lone_latency[p][3], lone_latency[p][4],
               lone_latency[p][5], lone_latency[p][6], lone_latency[p][7]);
    figure("lone_latency_cycles", $sformatf("%0d", lone_latency[0][0]));
    figure("lone_latency_spread_cycles", $sformatf("%0d", spread));

    // one lone run of 60 above samples in each partition, whose first 56 members form a full cluster
    quiet = 1;
    measure_span = 1;
    for (int p = 0; p < PARTITIONS; p++) begin
      run_left[p * LANES + (3 * p + 1) % LANES] = 60;
      wait_strobes(90);
    end
    drain();
    measure_span = 0;
    if (spans_checked != PARTITIONS)
      fail($sformatf("%0d lone full clusters were timed, expected %0d", spans_checked, PARTITIONS));

    quiet = 0;
    frame_length = 64;
    next_heartbeat = model.since_reset + 1;
    run_low = 2;
    run_high = 2;
    gap_low = 6;
    gap_high = 13;
    set_pattern();
    wait_strobes(64);
    model.clear_statistics();
    measure_words = 0;
    measure_cycles = 0;
    measuring = 1;
    wait_strobes(400);
    measuring = 0;
    check_loss_free_load("loss-free bound");
    check_occupancy(0.58, 0.65, "loss-free bound");
    drain();
    check_counters();
    figure("bound_link_use_words_per_cycle", $sformatf("%0.3f", real'(measure_words) / real'(measure_cycles)));
  endtask

  // every lane of a partition, then of all four, above together
  task automatic test_burst();
    load_pedestals(0, 0, 60, 320);
    standard_config(60, 1, 12);
    commit();
    set_pattern();
    quiet = 1;
    start_traffic(400);
    wait_strobes(10);
    for (int l = 0; l < LANES; l++)
      run_left[l] = 100;
    wait_strobes(130);
    for (int c = 0; c < CHANNELS; c++)
      run_left[c] = 100;
    wait_strobes(130);
    for (int l = 0; l < LANES; l++)
      run_left[2 * LANES + l] = 200;
    wait_strobes(220);
    drain();
    check_counters();
  endtask

  // the link held long enough to fill the pool of partition 0
  task automatic test_stall();
    load_pedestals(0, 0, 60, 320);
    standard_config(60, 2, 12);
    commit();
    allow_loss = 1;
    run_low = 1;
    run_high = 3;
    gap_low = 10;
    gap_high = 30;
    set_pattern();
    // six long runs in partition 0 keep its descriptors below 16, so its pool runs out first
    for (int l = 0; l < 6; l++) begin
      run_min[l] = 100;
      run_max[l] = 180;
      gap_min[l] = 6;
      gap_max[l] = 10;
    end
    kind[6] = SILENT;
    kind[7] = SILENT;
    start_traffic(64);
    ready_mode = 2;
    ready_percent = 60;
    wait_strobes(100);
    ready_mode = 0;
    wait_strobes(50);
    // the stall starts inside a short cluster, so the heartbeats during it must be sent right after that cluster
    while (!(in_cluster && cluster_channel >= LANES && words_left >= 2))
      @(posedge clk);
    ready_mode = 1;
    wait_strobes(330);
    ready_mode = 0;
    wait_strobes(100);
    drain();
    check_counters(1);
    if (damaged_seen[0] == 0)
      fail("the stall damaged no cluster of partition 0");
    $display("damaged clusters seen: %0d %0d %0d %0d", damaged_seen[0], damaged_seen[1], damaged_seen[2], damaged_seen[3]);

    clear_counters();
    intact_from_set = 1;
    intact_from_sample = model.sample_number;
    set_pattern();
    wait_strobes(150);
    drain();
    check_counters();
  endtask

  // a slow link keeps the pool of partition 0 full until its DAMAGED count passes 128
  task automatic test_damage();
    int strobes;
    load_pedestals(0, 0, 60, 320);
    standard_config(60, 2, 12);
    commit();
    allow_loss = 1;
    run_low = 35;
    run_high = 50;
    gap_low = 6;
    gap_high = 8;
    set_pattern();
    for (int c = LANES; c < CHANNELS; c++)
      kind[c] = SILENT;
    start_traffic(64);
    ready_mode = 2;
    ready_percent = 12;
    strobes = 0;
    while (damaged_seen[0] <= 128) begin
      wait_strobes(10);
      strobes += 10;
      if (strobes > 4000)
        fail($sformatf("the slow link damaged only %0d clusters of partition 0 in %0d samples", damaged_seen[0], strobes));
    end
    ready_mode = 0;
    drain();
    check_counters(1);
    $display("damaged clusters seen: %0d %0d %0d %0d after %0d samples", damaged_seen[0], damaged_seen[1], damaged_seen[2],
             damaged_seen[3], strobes);
  endtask

  // pulses on every channel around the heartbeat that applies a commit
  task automatic pulses_at_heartbeat();
    longint ahead;
    ahead = next_heartbeat - model.since_reset;
    for (int c = 0; c < CHANNELS; c++)
      countdown[c] = int'(ahead) + uniform(-3, 2) > 1 ? int'(ahead) + uniform(-3, 2) : 1;
  endtask

  task automatic new_shadows(int variant);
    int filters[PARTITIONS][FIR_TAPS];
    shaping_filters(filters);
    for (int p = 0; p < PARTITIONS; p++)
      set_config(p, filters[(p + variant) % PARTITIONS], 36 + 8 * ((p + variant) % 4), 1 + 3 * ((p + 2 * variant) % 4), 12);
  endtask

  task automatic test_commit();
    logic [31:0] data;
    longint seen_heartbeat;
    load_pedestals(0, 0, 60, 320);
    workload_config(12);
    commit();
    workload_signals();
    set_analog();
    start_traffic(48);
    wait_strobes(60);
    wait_commit_applied();
    check_frame_register();

    // shadows change while the old values stay in use
    new_shadows(1);
    for (int p = 0; p < PARTITIONS; p++)
      check_shadows(p);
    check_shadows(PAGE_ALL);
    wait_strobes(30);

    // COMMIT shortly before a heartbeat
    while (next_heartbeat - model.since_reset != 4)
      @(posedge clk);
    pulses_at_heartbeat();
    commit();
    wait_commit_applied();
    wait_strobes(20);

    // COMMIT right after a heartbeat applies at the next one
    new_shadows(2);
    seen_heartbeat = last_heartbeat_cycle;
    while (last_heartbeat_cycle == seen_heartbeat)
      @(posedge clk);
    commit();
    heartbeat_hold = 1;
    read_reg(REG_COMMIT, data);
    if (data != 1)
      fail($sformatf("COMMIT reads 0x%08h while a commit is pending", data));
    write_reg(page_address(2, REG_THRESHOLD), 12'h123, 1);
    write_reg(page_address(PAGE_ALL, 4), 12'h456, 1);
    write_reg(page_address(1, REG_STEP), 8'h77, 1);
    write_reg(page_address(3, REG_BIN_SHIFT), 4'h3, 1);
    write_reg(REG_COMMIT, 1, 1);
    write_reg(page_address(1, REG_DAMAGED), 0);
    write_reg(page_address(2, REG_LOST), 0);
    write_pedestal(9, 77, 12'h9ab);
    check_reg(pedestal_address(9, 77), 12'h9ab, "pedestal written while a commit is pending");
    check_shadows(2);
    check_shadows(PAGE_ALL);
    check_shadows(1);
    check_shadows(3);
    check_reg(REG_COMMIT, 1, "COMMIT while pending");
    next_heartbeat = model.since_reset + 6;
    pulses_at_heartbeat();
    heartbeat_hold = 0;
    wait_commit_applied();
    write_reg(page_address(2, REG_THRESHOLD), 12'h050);
    model.write_shadow(2, REG_THRESHOLD, 12'h050);
    check_shadows(2);

    // an ordinary commit in the middle of a frame
    new_shadows(3);
    wait_strobes(7);
    commit();
    pulses_at_heartbeat();
    wait_commit_applied();
    wait_strobes(40);
    drain();
    check_counters();
    if (model.commits_applied != 4)
      fail($sformatf("%0d commits applied, expected 4", model.commits_applied));
  endtask

  // frames longer than 256 samples, where channels without all their bins loaded send zero data
  task automatic test_longframe();
    int coeff[FIR_TAPS];
    int shift[PARTITIONS];
    int tested[6];
    int c;
    int first;
    int last;
    shift = '{4, 2, 0, 3};
    tested = '{1, 6, 8, 15, 19, 28};
    for (int k = 0; k < FIR_TAPS; k++)
      coeff[k] = k == 0 ? 700 : (k == 1 ? 200 : (k == 2 ? 124 : 0));
    load_pedestals(0, 0, 60, 320);
    for (int t = 0; t < 6; t++) begin
      c = tested[t];
      window_from[c] = '{250, 990, 2000, 4040};
      window_to[c] = '{400, 1400, 2300, 4299};
      for (int w = 0; w < 4; w++) begin
        first = clamp(window_from[c][w] >> shift[c / LANES], 0, BINS - 1);
        last = clamp((window_to[c][w] < INDEX_MAX ? window_to[c][w] : INDEX_MAX) >> shift[c / LANES], 0, BINS - 1);
        for (int b = first; b <= last; b++)
          if (!model.pedestal_known[c][b])
            write_pedestal(c, b, uniform(60, 320));
      end
    end
    for (int p = 0; p < PARTITIONS; p++)
      set_config(p, coeff, 50, 0, shift[p]);
    commit();
    run_low = 2;
    run_high = 16;
    gap_low = 6;
    gap_high = 20;
    set_pattern();
    for (int k = 0; k < CHANNELS; k++) begin
      kind[k] = SILENT;
      gated[k] = 1;
    end
    for (int t = 0; t < 6; t++)
      kind[tested[t]] = PATTERN;
    start_traffic(4300);
    wait_strobes(4301);
    frame_length = 420;
    wait_strobes(440);
    drain();
    check_counters();
  endtask

  // pedestals over the whole 12-bit range, seen through negative gains and inverted data
  task automatic test_pedestal();
    int coeff[FIR_TAPS];
    int low;
    int high;
    int thresholds[PARTITIONS];
    int gains[PARTITIONS];
    int order[$];
    int pick_at;
    int entry;
    int lane;
    int spots[48];
    thresholds = '{600, 600, 800, 600};
    gains = '{-1024, -1024, -512, -1024};
    for (int c = 0; c < CHANNELS; c++)
      for (int b = 0; b < 4; b++)
        order.push_back(c * BINS + b);
    // x = sample - P never saturates in bins 0 to 3, so every pedestal bit reaches the filter
    while (order.size() > 0) begin
      pick_at = uniform(0, order.size() - 1);
      entry = order[pick_at];
      order.delete(pick_at);
      lane = (entry / BINS) % LANES;
      case (entry / BINS / LANES)
        0: low = lane < 4 ? 700 : 1100;
        1: low = lane < 4 ? 1100 : 700;
        2: low = 2100;
        default: low = lane % 2 == 0 ? 700 : 1100;
      endcase
      high = low == 700 ? 1000 : (low == 1100 ? 1550 : 2300);
      write_pedestal(entry / BINS, entry % BINS, uniform(low, high));
    end
    // bin 4 is reached only in frames longer than 16 samples. On lane 7 it saturates x at -2048, which
    // a gain of -1 drives past the filter's full scale and a gain of -0.5 to 1024, above the threshold.
    for (int c = 0; c < CHANNELS; c++)
      write_pedestal(c, 4, c % LANES == 7 ? uniform(3800, 4095) : uniform(700, 1000));
    check_pedestals(24, 4);
    for (int q = 0; q < PARTITIONS; q++) begin
      for (int k = 0; k < FIR_TAPS; k++)
        coeff[k] = k == 0 ? gains[q] : 0;
      set_config(q, coeff, thresholds[q], 0, 2);
    end
    commit();
    run_low = 1;
    run_high = 6;
    gap_low = 8;
    gap_high = 30;
    high_low = 623;
    high_high = 723;
    set_pattern();
    for (int c = 0; c < CHANNELS; c++)
      inverted[c] = 1;
    start_traffic(16);
    wait_strobes(320);

    // frames of 20 samples, so indices 16 to 19 use bin 4
    frame_length = 20;
    wait_strobes(100);
    frame_length = 16;
    wait_strobes(40);

    // accesses to unused bins while the strobes run, with strobe jitter so that some meet a strobe read
    strobe_jitter = 3;
    foreach (spots[k]) begin
      spots[k] = uniform(0, CHANNELS - 1) * BINS + uniform(8, BINS - 1);
      write_pedestal(spots[k] / BINS, spots[k] % BINS, uniform(0, 4095));
    end
    foreach (spots[k])
      check_reg(pedestal_address(spots[k] / BINS, spots[k] % BINS), model.pedestal[spots[k] / BINS][spots[k] % BINS],
                $sformatf("pedestal of ch %0d bin %0d written during traffic", spots[k] / BINS, spots[k] % BINS));
    strobe_jitter = 0;
    drain();
    check_counters();
  endtask

  // registers after a core reset
  task automatic check_reset_registers();
    check_reg(REG_ID, ID_VALUE, "ID after reset");
    check_reg(REG_COMMIT, 0, "COMMIT after reset");
    check_reg(REG_FRAME, 0, "FRAME after reset");
    for (int p = PAGE_ALL; p < PARTITIONS; p++) begin
      check_shadows(p);
      check_reg(page_address(p, REG_DAMAGED), 0, $sformatf("DAMAGED of page %0d after reset", p));
      check_reg(page_address(p, REG_LOST), 0, $sformatf("LOST of page %0d after reset", p));
      check_reg(page_address(p, REG_FREE_BLOCKS), POOL_BLOCKS, $sformatf("FREE_BLOCKS of page %0d after reset", p));
    end
  endtask

  task automatic check_pedestals(int count, int last_bin);
    int c;
    int b;
    for (int k = 0; k < count; k++) begin
      c = uniform(0, CHANNELS - 1);
      b = uniform(0, last_bin);
      if (model.pedestal_known[c][b])
        check_reg(pedestal_address(c, b), model.pedestal[c][b], $sformatf("pedestal of ch %0d bin %0d", c, b));
    end
  endtask

  // core reset at its minimum length, with an access during it or one right after it
  task automatic reset_core_with_access(bit during, bit write);
    logic [31:0] data;
    bit error;
    bit cut;
    real phase;
    if (during)
      fork
        core_reset(reset_length());
        begin
          wait_pclk(2);
          apb_transfer(write, page_address(1, REG_THRESHOLD), 12'h0aa, data, error, cut);
          if (!error)
            fail($sformatf("an APB %0s during the core reset ended without pslverr", pick(write, "write", "read")));
        end
      join
    else begin
      // the release falls 10 to 40 ns after a pclk edge, and the setup phase follows it at once
      phase = $realtime - pclk_rise_time + reset_length();
      phase = phase - PCLK_PERIOD * $floor(phase / PCLK_PERIOD);
      #(PCLK_PERIOD - phase + uniform_real(10.0, 40.0));
      core_reset(reset_length());
      #(1.0);
      apb_transfer(write, page_address(2, REG_THRESHOLD), 12'h0bb, data, error, cut, 1);
      if (!error)
        fail($sformatf("an APB %0s in the first pclk cycle after the core reset ended without pslverr", pick(write, "write", "read")));
    end
    wait_pclk(3);
  endtask

  task automatic test_corereset();
    load_pedestals(0, 0, 60, 320);
    workload_config(12);
    commit();
    workload_signals();
    set_analog();
    start_traffic(64);
    wait_strobes(150);
    for (int round = 0; round < 3; round++) begin
      while (!(in_cluster && words_left >= 2))
        @(posedge clk);
      #(uniform_real(0.0, period));
      reset_core_with_access(round != 1, round != 2);
      check_reset_registers();
      check_pedestals(6, 0);
      workload_config(12);
      commit();
      set_analog();
      start_traffic(64);
      wait_strobes(120 + uniform(0, 60));
    end
    drain();
    check_counters();
  endtask

  // A core reset falls at each of the 12 phases of the strobe period in turn, with strobes exactly 12
  // cycles apart, and the strobes in the reset carry every channel at full scale. So in one of the phases
  // the last strobe that the partitions sample before their reset takes hold is at full scale, for any
  // number of edges from 1 to 12 that the reset takes to reach them. Nothing of a strobe from before the
  // reset may come out after it (Clocks and resets: the first strobe taken has sample index 0 in frame 0;
  // Processing of one channel: samples taken before the core reset are never above). A sample left behind
  // by the reset is above the threshold in every channel, so it shows as a cluster that the model does not
  // give, and it moves the index of every later sample of the frame by one. The configuration is the reset
  // one but for BIN_SHIFT, so that every sample has the pedestals of bin 0.
  task automatic test_resetphase();
    load_pedestals(0, 0, 60, 320);
    for (int phase = 0; phase < STROBE_GAP; phase++) begin
      write_config(PAGE_ALL, REG_BIN_SHIFT, 12);
      commit();
      set_analog();
      start_traffic(64);
      wait_strobes(30 + uniform(0, 20));
      // the cycle in which a strobe is driven, then the given number of cycles on, half a period after the edge
      loud_reset = 1;
      do begin
        @(posedge clk);
        #(period * 0.5);
      end while (adc_strobe !== 1'b1);
      repeat (phase) @(posedge clk);
      if (phase > 0)
        #(period * 0.5);
      core_reset(reset_length());
      loud_reset = 0;
      wait_pclk(3);
      for (int p = 0; p < PARTITIONS; p++)
        check_reg(page_address(p, REG_FREE_BLOCKS), POOL_BLOCKS, $sformatf("FREE_BLOCKS of partition %0d after reset", p));
    end
    write_config(PAGE_ALL, REG_BIN_SHIFT, 12);
    commit();
    set_analog();
    start_traffic(64);
    wait_strobes(120);
    drain();
    check_counters();
  endtask

  // APB resets while the core streams on, with strobes up to three cycles late
  task automatic test_apbreset();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit error;
    bit cut;
    bit write;
    int p;
    load_pedestals(0, 0, 60, 320);
    workload_config(12);
    commit();
    workload_signals();
    set_analog();
    strobe_jitter = 3;
    start_traffic(64);
    wait_strobes(60);
    wait_commit_applied();
    for (int round = 0; round < 8; round++) begin
      wait_strobes(uniform(5, 30));
      p = uniform(0, PARTITIONS - 1);
      old_value = model.read_shadow(p, REG_THRESHOLD);
      new_value = 32'(uniform(0, 4095));
      write = round % 2 == 0;
      if (round < 2) begin
        #(uniform_real(0.0, 50.0));
        apb_reset(PCLK_PERIOD * RESET_PCLK_CYCLES);
      end else
        fork
          apb_transfer(write, page_address(p, REG_THRESHOLD), new_value, data, error, cut);
          begin
            wait (apb_busy);
            #(uniform_real(0.0, PCLK_PERIOD * 5.0));
            apb_reset(PCLK_PERIOD * RESET_PCLK_CYCLES);
          end
        join
      read_reg(page_address(p, REG_THRESHOLD), data);
      if (round >= 2 && write && data != old_value && data != new_value)
        fail($sformatf("THRESHOLD of partition %0d after a write cut by the APB reset: expected 0x%03h or 0x%03h, got 0x%08h", p,
                       old_value, new_value, data));
      if ((round < 2 || !write) && data != old_value)
        fail($sformatf("THRESHOLD of partition %0d after an APB reset: expected 0x%03h, got 0x%08h", p, old_value, data));
      model.write_shadow(p, REG_THRESHOLD, data);
      check_reg(page_address(p, REG_THRESHOLD), data, "THRESHOLD read again after the APB reset");
      write_config(p, REG_STEP, 32'(uniform(0, 255)));
      check_shadows(p);
    end

    // a new set whose COMMIT write is cut in the core's decode cycle
    new_shadows(2);
    commit_cut_by_reset();
    wait_strobes(40);
    drain();
    check_counters();
    check_reg(REG_FRAME, model.frame, "FRAME when idle");
  endtask

  // The APB reset falls between the first two clk edges that sample the request, so the core decodes
  // the COMMIT write after the request has gone. Either outcome is allowed, and COMMIT bit 0 tells which.
  task automatic commit_cut_by_reset();
    logic [31:0] data;
    bit error;
    bit cut;
    heartbeat_hold = 1;
    fork
      apb_transfer(1, REG_COMMIT, 1, data, error, cut);
      begin
        wait (apb_busy);
        @(posedge pclk);
        @(posedge pclk);
        @(posedge clk);
        #(period * 0.5);
        apb_reset(PCLK_PERIOD * RESET_PCLK_CYCLES);
      end
    join
    if (!cut)
      fail("a COMMIT write ended although an APB reset fell during it");
    wait_pclk(3);
    read_reg(REG_COMMIT, data);
    if (data == 1)
      model.arm_commit();
    else if (data != 0)
      fail($sformatf("COMMIT reads 0x%08h after a COMMIT write cut by an APB reset", data));
    $display("COMMIT write cut by an APB reset: %0s", pick(data == 1, "applied", "dropped"));
    heartbeat_not_before = cycle + 6;
    heartbeat_hold = 0;
    if (data == 1)
      wait_commit_applied();
  endtask

  task automatic random_config();
    int coeff[FIR_TAPS];
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int k = 0; k < FIR_TAPS; k++)
        coeff[k] = k == 0 ? uniform(700, 1300) : uniform(-200, 300);
      set_config(p, coeff, uniform(30, 150), uniform(1, 12), uniform(2, 15));
    end
    write_reg(page_address(PAGE_ALL, REG_DAMAGED), random32());
    write_reg(page_address(PAGE_ALL, REG_LOST), random32());
  endtask

  // field widths and unmapped addresses
  task automatic check_register_map();
    int unmapped[10];
    unmapped = '{'h000C, 'h00FC, 'h0100, 'h3FFC, 'h4030, 'h403C, 'h404C, 'h40FC, 'h4500, 'h7FFC};
    for (int k = 0; k < 8; k++) begin
      write_reg(page_address(0, 4 * k), 32'hFFFF_FFFF);
      if (k < FIR_TAPS)
        model.write_shadow(0, 4 * k, 32'hFFFF_FFFF);
    end
    write_config(0, REG_THRESHOLD, 32'hFFFF_FFFF);
    write_config(0, REG_STEP, 32'hFFFF_FFFF);
    write_config(0, REG_BIN_SHIFT, 32'hFFFF_FFFF);
    write_config(0, REG_CHANNEL_MASK, 32'hFFFF_FFFF);
    check_shadows(0);
    check_shadows(PAGE_ALL);
    foreach (unmapped[k]) begin
      write_reg(unmapped[k], 32'hFFFF_FFFF);
      check_reg(unmapped[k], 0, "unmapped address");
    end
    check_reg(REG_ID, ID_VALUE, "ID");
    check_reg(REG_FRAME, 0, "FRAME before any heartbeat");
  endtask

  task automatic both_resets(real low_ns);
    fork
      apb_reset(low_ns);
      core_reset(low_ns);
    join
  endtask

  task automatic restart_random();
    random_config();
    commit();
    set_analog();
    start_traffic(16);
  endtask

  // one reset of the given kind at a fixed offset into an APB write
  task automatic reset_into_transfer(int kind_of_reset, int offset, bit pedestal);
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int address;
    bit error;
    bit cut;
    bit ended;
    if (pedestal) begin
      address = pedestal_address(5, 200);
      old_value = model.pedestal_known[5][200] ? model.pedestal[5][200] : 0;
    end else begin
      address = page_address(1, REG_THRESHOLD);
      old_value = model.read_shadow(1, REG_THRESHOLD);
    end
    new_value = 32'(uniform(0, 4095));
    ended = 0;
    fork
      begin
        apb_transfer(1, address, new_value, data, error, cut);
        ended = !cut;
      end
      begin
        wait (apb_busy);
        #(real'(offset) * period + uniform_real(0.0, period));
        case (kind_of_reset)
          0: core_reset(reset_length());
          1: apb_reset(reset_length());
          default: both_resets(reset_length());
        endcase
      end
    join
    if (kind_of_reset == 1 && !ended && !cut)
      fail("an APB write neither ended nor was cut");
    wait_pclk(3);
    read_reg(address, data);
    if (pedestal || kind_of_reset == 1) begin
      if (data != old_value && data != new_value)
        fail($sformatf("0x%04h after a %0s reset %0d cycles into its write: expected 0x%03h or 0x%03h, got 0x%08h", address,
                       pick(kind_of_reset == 0, "core", pick(kind_of_reset == 1, "APB", "double")), offset, old_value, new_value, data));
      if (pedestal)
        model.set_pedestal(5, 200, data);
      else
        model.write_shadow(1, REG_THRESHOLD, data);
    end else if (data != 12'h040)
      fail($sformatf("THRESHOLD of partition 1 after a core reset %0d cycles into its write: expected 0x040, got 0x%08h", offset, data));
    write_config(3, REG_STEP, 32'(uniform(0, 255)));
    check_reg(page_address(3, REG_STEP), model.read_shadow(3, REG_STEP), "STEP after the reset");
  endtask

  // APB traffic of a tester during the scan test, whose responses are not judged. Pedestal writes go to
  // bins in use with new values and are returned in written, since none may take effect.
  task automatic scan_test_accesses(longint end_cycle, ref int written[$]);
    logic [31:0] data;
    bit error;
    bit cut;
    int offsets[6];
    int c;
    int b;
    int value;
    offsets = '{0, 4 * (FIR_TAPS - 1), REG_THRESHOLD, REG_STEP, REG_BIN_SHIFT, REG_LOST};
    while (cycle < end_cycle) begin
      case (uniform(0, 9))
        0, 1, 2, 3, 4: begin
          c = uniform(0, CHANNELS - 1);
          b = uniform(0, 3);
          value = (model.pedestal[c][b] + uniform(1, 4095)) % 4096;
          apb_transfer(1, pedestal_address(c, b), 32'(value), data, error, cut);
          written.push_back(c * BINS + b);
        end
        5, 6: apb_transfer(1, page_address(uniform(PAGE_ALL, PARTITIONS - 1), offsets[uniform(0, 5)]), random32(), data, error, cut);
        7: apb_transfer(1, REG_COMMIT, 1, data, error, cut);
        default: apb_transfer(0, pedestal_address(uniform(0, CHANNELS - 1), uniform(0, 3)), 0, data, error, cut);
      endcase
    end
  endtask

  // Scan test with random inputs, then a core reset that is low while test_mode falls (row R10 of the
  // design review). The reset takes effect only when test_mode falls, so its checks count from there.
  // The first strobe comes in the first cycle that the partitions take and opens frame 1, so a partition
  // that left reset later would lag by one frame in every cluster header.
  task automatic scan_test_then_reset();
    int written[$];
    int clusters_before[PARTITIONS];
    longint start;

    // clusters flow into the output buffer with the link held low, so the buffer is being written when
    // test_mode rises
    workload_signals();
    set_analog();
    start_traffic(4);
    ready_mode = 1;
    wait_strobes(40);

    scan_test = 1;
    epoch_due = 1;
    model_live = 0;
    strobe_on = 1;
    strobe_blocked = 0;
    strobe_jitter = 20;
    ready_mode = 2;
    ready_percent = 50;
    @(posedge clk);
    #(period * 0.25);
    test_mode = 1;
    scan_en = 1;
    start = cycle;
    fork
      scan_test_accesses(start + SCAN_CYCLES - 100, written);
      while (cycle < start + SCAN_CYCLES)
        @(posedge clk);
    join
    @(posedge clk);
    #(period * 0.25);
    scan_en = 0;
    @(posedge clk);
    #(period * 0.25);
    rst_n = 0;
    #(reset_length());
    @(posedge clk);
    #(period * 0.25);
    test_mode = 0;
    scan_test = 0;
    reset_edges = 0;
    #(uniform_real(1.0, period - 1.0));
    core_reset(reset_length());

    strobe_jitter = 0;
    ready_mode = 0;
    frame_length = 4;
    next_heartbeat = 0;
    next_strobe = rise_cycle + RELEASE_CYCLES;
    strobe_blocked = 0;
    model_live = 1;
    workload_signals();
    set_analog();
    model.clear_statistics();
    for (int p = 0; p < PARTITIONS; p++)
      clusters_before[p] = clusters_of[p];
    wait_strobes(200);
    drain();
    check_counters();
    for (int p = 0; p < PARTITIONS; p++)
      if (clusters_of[p] - clusters_before[p] < 10)
        fail($sformatf("partition %0d sent %0d clusters after the scan test, expected 10 or more", p,
                       clusters_of[p] - clusters_before[p]));
    $display("after the scan test: occupancy %0.1f%%, clusters %0d %0d %0d %0d, %0d pedestal writes in test mode",
             100.0 * model.occupancy(), clusters_of[0] - clusters_before[0], clusters_of[1] - clusters_before[1],
             clusters_of[2] - clusters_before[2], clusters_of[3] - clusters_before[3], written.size());

    // registers written in test mode are back at their reset values, and no pedestal write took effect
    strobe_on = 0;
    check_reg(REG_COMMIT, 0, "COMMIT after the scan test");
    check_reg(REG_FRAME, model.frame, "FRAME after the scan test");
    for (int p = PAGE_ALL; p < PARTITIONS; p++)
      check_shadows(p);
    if (written.size() == 0)
      fail("no pedestal write in test mode");
    for (int c = 0; c < CHANNELS; c++)
      for (int b = 0; b < 4; b++)
        check_reg(pedestal_address(c, b), model.pedestal[c][b], $sformatf("pedestal of ch %0d bin %0d after the scan test", c, b));
  endtask

  task automatic test_resets();
    int span;
    check_register_map();
    load_pedestals(0, 3, 60, 320);
    scan_test_then_reset();
    restart_random();
    workload_signals();
    set_analog();
    allow_loss = 1;
    ready_mode = 2;
    ready_percent = 70;
    wait_strobes(120);

    // each reset alone and both together, from traffic with stalls
    #(uniform_real(0.0, period));
    core_reset(reset_length());
    wait_pclk(3);
    check_reset_registers();
    check_pedestals(6, 3);
    restart_random();
    wait_strobes(100);
    #(uniform_real(0.0, period));
    apb_reset(reset_length());
    for (int p = 0; p < PARTITIONS; p++)
      check_shadows(p);
    wait_strobes(60);
    #(uniform_real(0.0, period));
    both_resets(reset_length());
    wait_pclk(3);
    check_reset_registers();
    check_pedestals(6, 3);

    // a reset in each cycle of a write, one kind after another
    ready_mode = 0;
    strobe_on = 0;
    write_pedestal(5, 200, uniform(0, 4095));
    write_config(1, REG_THRESHOLD, 12'h0c3);
    span = (apb_cycles + 2) * 6;
    for (int offset = 0; offset < span; offset++)
      reset_into_transfer(offset % 3, offset, offset % 4 == 3);

    // normal operation afterwards
    allow_loss = 0;
    load_pedestals(0, 0, 60, 320);
    workload_config(12);
    commit();
    set_analog();
    start_traffic(64);
    wait_strobes(200);
    drain();
    check_counters();
  endtask

  // channel mask

  task automatic check_masks();
    for (int p = PAGE_ALL; p < PARTITIONS; p++)
      check_reg(page_address(p, REG_CHANNEL_MASK), model.read_shadow(p < 0 ? 0 : p, REG_CHANNEL_MASK),
                $sformatf("CHANNEL_MASK of page %0d", p));
  endtask

  task automatic check_all_shadows();
    for (int p = PAGE_ALL; p < PARTITIONS; p++)
      check_shadows(p);
  endtask

  function automatic void script_run(int c, longint at, int length);
    if (at < model.since_reset)
      fail($sformatf("run of ch %0d scripted at sample %0d, which has passed (now %0d)", c, at, model.since_reset));
    script_at[c] = at;
    script_length[c] = length;
  endfunction

  // channels that start runs only when scripted
  function automatic void scripted_only(int channels[$]);
    foreach (channels[k]) begin
      kind[channels[k]] = PATTERN;
      run_left[channels[k]] = 0;
      gap_min[channels[k]] = 1 << 30;
      gap_max[channels[k]] = 1 << 30;
      gap_left[channels[k]] = 1 << 30;
    end
  endfunction

  task automatic wait_sample(longint number);
    if (model.since_reset > number)
      fail($sformatf("sample %0d has already passed (now %0d)", number, model.since_reset));
    while (model.since_reset < number)
      @(posedge clk);
  endtask

  // every cluster that the model closed has arrived, with no cluster open in the model
  task automatic wait_delivered(longint limit = 3000);
    longint start;
    start = cycle;
    while (model.open_pieces() > 0 || pending_clusters() > 0 || in_cluster || cycle < last_word_cycle + 40) begin
      @(posedge clk);
      if (cycle > start + limit)
        fail($sformatf("%0d clusters never arrived, the first %s", pending_clusters(), first_pending()));
    end
  endtask

  // Two channels of each partition, all eight lanes among them, are masked at heartbeat H1 while their
  // runs are at chosen points, stay masked for three frames with long runs above the threshold, and are
  // unmasked at H2 with runs around it. The masks are then set again, kept through an APB reset, and
  // cleared by a core reset.
  task automatic test_mask();
    int scripted[$];
    int masks[PARTITIONS];
    int offsets[8];
    int lengths[8];
    int counts[8];
    int applied;
    int broadcast;
    int value;
    longint h1;
    longint h2;
    longint h3;
    for (int p = 0; p < PARTITIONS; p++) begin
      scripted.push_back(p * LANES + (2 * p + 1) % LANES);
      scripted.push_back(p * LANES + (2 * p + 4) % LANES);
    end
    load_pedestals(0, 3, 60, 320);

    // broadcast then per partition, read back through every page
    check_masks();
    broadcast = uniform(1, 255);
    write_config(PAGE_ALL, REG_CHANNEL_MASK, 32'(broadcast));
    check_masks();
    for (int p = 1; p < PARTITIONS; p++) begin
      value = (broadcast + 37 * p) % 255 + 1;
      write_config(p, REG_CHANNEL_MASK, 32'(value));
      check_masks();
    end
    write_config(0, REG_CHANNEL_MASK, 32'hFFFF_FF00 | 32'(255 - broadcast));
    check_all_shadows();

    // traffic with no mask, then the masks that H1 takes into use
    write_config(PAGE_ALL, REG_CHANNEL_MASK, 0);
    standard_config(60, 2, 12);
    commit();
    run_low = 1;
    run_high = 4;
    gap_low = 10;
    gap_high = 30;
    set_pattern();
    scripted_only(scripted);
    start_traffic(64);
    wait_strobes(20);
    wait_commit_applied();
    for (int p = 0; p < PARTITIONS; p++)
      masks[p] = 0;
    foreach (scripted[k])
      masks[scripted[k] / LANES] |= 1 << (scripted[k] % LANES);
    for (int p = 0; p < PARTITIONS; p++)
      write_config(p, REG_CHANNEL_MASK, 32'(masks[p]));

    // mask writes while the commit is pending are refused and change nothing
    applied = model.commits_applied;
    commit();
    heartbeat_hold = 1;
    if (!model.commit_pending)
      fail("no commit pending for the refused mask writes");
    write_config(PAGE_ALL, REG_CHANNEL_MASK, 32'(~masks[0] & 'hff));
    for (int p = 0; p < PARTITIONS; p++)
      write_config(p, REG_CHANNEL_MASK, 32'(~masks[p] & 'hff));
    check_all_shadows();
    check_reg(REG_COMMIT, 1, "COMMIT with the mask writes refused");

    // runs at chosen points around H1: open short clusters, continued parts of runs longer than 56,
    // a run of exactly 56 members, a continued part of one sample, and runs that end at or start at H1
    h1 = model.since_reset + 130;
    next_heartbeat = h1;
    offsets = '{-10, -100, -57, -51, -52, -20, -1, 0};
    lengths = '{50, 150, 80, 80, 80, 21, 30, 30};
    foreach (scripted[k])
      script_run(scripted[k], h1 + offsets[k], lengths[k]);
    foreach (scripted[k])
      counts[k] = clusters_of_channel[scripted[k]];
    heartbeat_hold = 0;
    wait_sample(h1 + 1);
    if (model.commits_applied != applied + 1 || !model.masked(scripted[0]))
      fail("the mask commit did not apply at H1");

    // masked channels above the threshold hold no block and count no loss
    foreach (scripted[k])
      script_run(scripted[k], h1 + 8, 120);
    wait_commit_applied();
    wait_sample(h1 + 10);
    quiet = 1;
    wait_delivered();
    if (model.since_reset >= h1 + 128)
      fail("the masked runs ended before the pool was read");
    for (int p = 0; p < PARTITIONS; p++) begin
      check_free_blocks(p, $sformatf("FREE_BLOCKS of partition %0d with masked runs", p));
      check_reg(page_address(p, REG_LOST), 0, $sformatf("LOST of partition %0d with masked runs", p));
      check_reg(page_address(p, REG_DAMAGED), 0, $sformatf("DAMAGED of partition %0d with masked runs", p));
    end
    quiet = 0;
    foreach (scripted[k])
      if (clusters_of_channel[scripted[k]] != counts[k] + (offsets[k] < 0 ? (5 - offsets[k] + MAX_LENGTH - 1) / MAX_LENGTH : 0))
        fail($sformatf("ch %0d sent %0d clusters around H1", scripted[k], clusters_of_channel[scripted[k]] - counts[k]));

    // unmask at H2, three frames after H1, with the baseline of each masked channel moved by its runs
    wait_sample(h1 + 130);
    write_config(PAGE_ALL, REG_CHANNEL_MASK, 0);
    applied = model.commits_applied;
    commit();
    h2 = next_heartbeat;
    if (h2 != h1 + 192)
      fail($sformatf("H2 at sample %0d, expected %0d", h2, h1 + 192));
    offsets = '{-40, -30, -2, 0, 3, -5, -5, 1};
    lengths = '{80, 30, 10, 5, 4, 5, 6, 1};
    foreach (scripted[k])
      script_run(scripted[k], h2 + offsets[k], lengths[k]);
    foreach (scripted[k])
      counts[k] = clusters_of_channel[scripted[k]];
    wait_sample(h2 + 1);
    if (model.commits_applied != applied + 1 || model.masked(scripted[0]))
      fail("the unmask commit did not apply at H2");
    wait_commit_applied();
    wait_sample(h2 + 70);
    foreach (scripted[k])
      if (clusters_of_channel[scripted[k]] != counts[k] + (offsets[k] + lengths[k] > 0 ? 1 : 0))
        fail($sformatf("ch %0d sent %0d clusters after H2", scripted[k], clusters_of_channel[scripted[k]] - counts[k]));
    foreach (scripted[k]) begin
      gap_min[scripted[k]] = gap_low;
      gap_max[scripted[k]] = gap_high;
      gap_left[scripted[k]] = uniform(1, gap_high);
    end
    wait_strobes(100);
    drain();
    check_counters();

    // random masks at H3 over runs at random points
    for (int p = 0; p < PARTITIONS; p++)
      write_config(p, REG_CHANNEL_MASK, 32'(masks[p] | uniform(0, 255) & uniform(0, 255)));
    wait_sample(next_heartbeat + 10);
    commit();
    h3 = next_heartbeat;
    foreach (scripted[k])
      script_run(scripted[k], h3 + uniform(-40, 2), uniform(1, 120));
    wait_sample(h3 + 1);
    wait_commit_applied();
    wait_strobes(uniform(5, 40));

    // an APB reset keeps the masks in use and the shadows
    #(uniform_real(0.0, PCLK_PERIOD));
    apb_reset(reset_length());
    wait_pclk(3);
    check_masks();
    wait_strobes(100);

    // a core reset clears them, so the channels masked before it send clusters under the reset values
    #(uniform_real(0.0, period));
    core_reset(reset_length());
    wait_pclk(3);
    check_reset_registers();
    foreach (scripted[k])
      counts[k] = clusters_of_channel[scripted[k]];
    start_traffic(4);
    foreach (scripted[k])
      script_run(scripted[k], uniform(5, 30), uniform(1, 20));
    wait_strobes(120);
    drain();
    check_counters();
    foreach (scripted[k])
      if (clusters_of_channel[scripted[k]] == counts[k])
        fail($sformatf("ch %0d sent no cluster after the core reset", scripted[k]));
  endtask

  // A hot channel of partition 0, above the threshold for whole frames, over a slow link: unmasked it
  // fills the pool and the descriptor queue, so the other channels of its partition lose clusters.
  // Masked, with the same traffic, every cluster arrives.
  task automatic test_hotmask();
    localparam int HOT = 5;
    localparam int HOT_FRAMES = 24;
    localparam int HOT_READY_PERCENT = 4;
    int scripted[$];
    int others_lost;
    int delivered;
    zs_run run;
    load_pedestals(0, 0, 60, 320);
    standard_config(60, 2, 12);
    commit();
    run_low = 1;
    run_high = 2;
    gap_low = 40;
    gap_high = 80;
    set_pattern();
    for (int c = LANES; c < CHANNELS; c++)
      kind[c] = SILENT;
    scripted.push_back(HOT);
    scripted_only(scripted);
    start_traffic(64);
    wait_strobes(20);
    wait_commit_applied();

    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        clear_counters();
        allow_loss = 0;
        write_config(0, REG_CHANNEL_MASK, 1 << HOT);
        commit();
        wait_sample(next_heartbeat + 1);
        wait_commit_applied();
      end else
        allow_loss = 1;
      delivered = clusters_of[0] - clusters_of_channel[HOT];
      wait_sample(next_heartbeat - 2);
      script_run(HOT, next_heartbeat, HOT_FRAMES * frame_length);
      ready_mode = 2;
      ready_percent = HOT_READY_PERCENT;
      wait_strobes(HOT_FRAMES * frame_length + 10);
      ready_mode = 0;
      drain();
      check_counters(round == 0);
      delivered = clusters_of[0] - clusters_of_channel[HOT] - delivered;

      // losses of the other channels of partition 0, which the counters already matched
      others_lost = 0;
      foreach (model.runs[i]) begin
        run = model.runs[i];
        if (run.epoch != model.epoch || run.id < count_base_run || run.channel >= LANES || run.channel == HOT)
          continue;
        foreach (run.pieces[k])
          if (!run.pieces[k].seen || run.pieces[k].seen_damaged) begin
            others_lost++;
            break;
          end
      end
      $display("hot channel %0s: %0d clusters of the other channels of partition 0 arrived, %0d runs lost or damaged",
               pick(round == 1, "masked", "unmasked"), delivered, others_lost);
      if (round == 0 && others_lost == 0)
        fail("the unmasked hot channel cost the other channels of its partition no cluster");
      if (delivered < 100)
        fail($sformatf("only %0d clusters of the other channels of partition 0", delivered));
    end
  endtask

  // commit window at the pins

  // The APB side raises a request at pclk edge P. The first flop of the core's two-flop synchronizer
  // takes it at the first clk edge after P, and the decode reads COMMIT bit 0 as it stands after the
  // second edge from there. In silicon the first flop can miss that edge and take the request one edge
  // later, which moves the boundary one cycle closer to the heartbeat. The zero-delay simulations of RTL
  // and netlists have no such spread, so the boundary is checked exactly.
  localparam int REQUEST_EDGES = 2;
  localparam int SETTLE_EDGES = 16;
  // P is kept this far from every clk edge, so that no edge meets it
  localparam real EDGE_GUARD = 0.5;

  function automatic real edge_time(longint number);
    return rise_time + real'(number - cycle) * (clk_high + clk_low);
  endfunction

  function automatic bit pending_seen(int edges);
    return edges + REQUEST_EDGES < SETTLE_EDGES;
  endfunction

  // An access whose request reaches the first synchronizer flop at the given edge after the heartbeat
  // edge (the clk edge that samples adc_strobe and adc_heartbeat high). The heartbeat strobe is placed
  // to suit the access, so a commit must be armed, with heartbeats held.
  task automatic heartbeat_access(bit write, int address, logic [31:0] data_in, int edges,
                                  output logic [31:0] data_out, output bit error);
    real access_edge;
    longint first_edge;
    longint beat_edge;
    int waits;
    bit cut;
    if (!model.commit_armed || !heartbeat_hold)
      fail("a timed access needs an armed commit and held heartbeats");
    @(posedge pclk);
    #(1.0);
    waits = 0;
    forever begin
      access_edge = pclk_rise_time + PCLK_PERIOD * real'(3 + waits);
      first_edge = cycle + 1;
      while (edge_time(first_edge) <= access_edge + EDGE_GUARD)
        first_edge++;
      beat_edge = first_edge - edges;
      if (edge_time(first_edge - 1) < access_edge - EDGE_GUARD && beat_edge - 1 >= next_strobe && beat_edge - 1 > cycle + 2)
        break;
      waits++;
    end
    next_strobe = beat_edge - 1;
    next_heartbeat = model.since_reset;
    heartbeat_not_before = 0;
    heartbeat_hold = 0;
    repeat (waits) begin
      @(posedge pclk);
      #(1.0);
    end
    apb_transfer(write, address, data_in, data_out, error, cut);
    if (cut)
      fail("a timed access was cut");
    if (last_heartbeat_cycle != beat_edge - 1)
      fail($sformatf("the heartbeat of a timed access was sampled at edge %0d, planned %0d", last_heartbeat_cycle + 1, beat_edge));
  endtask

  // a COMMIT read or a shadow write, each after a commit of its own and timed against its heartbeat
  task automatic window_access(bit write, int partition, int offset, logic [31:0] value, int edges);
    logic [31:0] data;
    bit error;
    commit();
    heartbeat_hold = 1;
    heartbeat_access(write, write ? page_address(partition, offset) : REG_COMMIT, value, edges, data, error);
    if (write) begin
      $display("shadow write with its request taken %0d edges after the heartbeat edge: %0s", edges, pick(error, "refused", "accepted"));
      if (error != pending_seen(edges))
        fail($sformatf("write of 0x%04h with its request taken %0d edges after the heartbeat edge: expected pslverr %0d, got %0d",
                       page_address(partition, offset), edges, pending_seen(edges), error));
    end else begin
      $display("COMMIT read with its request taken %0d edges after the heartbeat edge: %0d", edges, data);
      if (error || data != 32'(pending_seen(edges)))
        fail($sformatf("COMMIT read with its request taken %0d edges after the heartbeat edge: expected %0d, got 0x%08h%0s",
                       edges, pending_seen(edges), data, pick(error, " with pslverr", "")));
    end
    wait_commit_applied();
    if (write && !error)
      for (int p = 0; p < PARTITIONS; p++)
        if (partition < 0 || partition == p)
          model.write_shadow(p, offset, value);
    if (write)
      check_all_shadows();
  endtask

  // the run of a channel that holds the given sample, and the check that the model gives it as planned,
  // with samples counted since the core reset
  function automatic void expect_run(int c, longint sample, longint first, int length, string what);
    zs_run run;
    zs_cluster piece;
    longint offset;
    offset = model.sample_number - model.since_reset;
    sample += offset;
    first += offset;
    foreach (model.runs[i]) begin
      run = model.runs[i];
      if (run.epoch != model.epoch || run.channel != c || run.pieces.size() == 0)
        continue;
      piece = run.pieces[0];
      if (piece.first_sample <= sample && piece.first_sample + piece.length > sample) begin
        if (run.pieces.size() != 1 || piece.first_sample != first || piece.length != length)
          fail($sformatf("%s: ch %0d has a run from sample %0d of %0d members, planned from %0d of %0d", what, c,
                         piece.first_sample - offset, piece.length, first - offset, length));
        return;
      end
    end
    if (length > 0)
      fail($sformatf("%s: ch %0d has no run at sample %0d", what, c, sample));
  endfunction

  // Commits against the mask: one commit that masks a channel and lowers THRESHOLD, the unmapped words of
  // a partition page and the coefficients at or above FIR_TAPS with and without a pending commit, and
  // accesses timed against the heartbeat, with a mask write accepted at the first edge after the flag falls.
  task automatic test_maskcommit();
    localparam int MASKED = 2;
    localparam int RISING = 10;
    localparam int BELOW = 21;
    localparam int LATE = 11;
    int scripted[$];
    longint switch_sample;
    int count;
    int applied;
    bit probe_write[8];
    int probe_partition[8];
    int probe_offset[8];
    int probe_value[8];
    int probe_edges[8];
    scripted = '{MASKED, RISING, BELOW, LATE};
    load_pedestals(0, 0, 60, 320);
    standard_config(60, 2, 12);
    commit();
    low_low = 0;
    low_high = 0;
    scripted_only(scripted);
    start_traffic(64);
    wait_strobes(20);
    wait_commit_applied();

    // one commit masks MASKED and lowers THRESHOLD from 60 to 30, both from the heartbeat sample S on.
    // MASKED is at 200 from S-1, RISING at 45 from S-2 to S+1, and BELOW at 45 in S-1 alone.
    write_config(PAGE_ALL, REG_THRESHOLD, 30);
    write_config(0, REG_CHANNEL_MASK, 1 << MASKED);
    applied = model.commits_applied;
    commit();
    switch_sample = model.since_reset + 24;
    next_heartbeat = switch_sample;
    run_level[MASKED] = 200;
    run_level[RISING] = 45;
    run_level[BELOW] = 45;
    script_run(MASKED, switch_sample - 1, 10);
    script_run(RISING, switch_sample - 2, 4);
    script_run(BELOW, switch_sample - 1, 1);
    wait_sample(switch_sample + 1);
    if (model.commits_applied != applied + 1 || !model.masked(MASKED))
      fail("the commit of the mask and THRESHOLD did not apply at its heartbeat");
    wait_commit_applied();
    wait_sample(switch_sample + 16);
    wait_delivered();
    expect_run(MASKED, switch_sample - 1, switch_sample - 4, 6, "masked at S with d above THRESHOLD from S-1");
    expect_run(RISING, switch_sample, switch_sample - 3, 7, "above from S with the new THRESHOLD");
    expect_run(BELOW, switch_sample - 1, 0, 0, "not above in S-1 with the old THRESHOLD");

    // unmapped words 12 to 15 and bits above 7, first with no commit pending, then with one pending,
    // where words 12 to 15 end without pslverr and the coefficients above FIR_TAPS are refused like
    // every shadow write
    write_config(PAGE_ALL, REG_CHANNEL_MASK, 'hFFF);
    check_masks();
    write_config(PAGE_ALL, REG_CHANNEL_MASK, 0);
    for (int phase = 0; phase < 2; phase++) begin
      if (phase == 1) begin
        commit();
        heartbeat_hold = 1;
      end
      for (int p = PAGE_ALL; p < PARTITIONS; p++)
        for (int word = 12; word < 16; word++) begin
          write_config(p, 4 * word, random32());
          check_reg(page_address(p, 4 * word), 0, $sformatf("word %0d of page %0d, commit pending %0d", word, p, phase));
        end
      for (int k = FIR_TAPS; k < 8; k++)
        for (int copy = 0; copy < 2; copy++)
          write_config(copy == 0 ? PAGE_ALL : k % PARTITIONS, 4 * k, random32());
      check_all_shadows();
      check_reg(REG_COMMIT, phase, "COMMIT after the accesses to unmapped words");
    end
    heartbeat_hold = 0;
    wait_commit_applied();

    // COMMIT bit 0 and shadow writes around the 16th edge after the heartbeat edge. The last probe writes
    // the mask of LATE at the first edge after the flag falls, so only the commit after it may use it.
    probe_write = '{0, 0, 0, 0, 1, 1, 1, 1};
    probe_partition = '{0, 0, 0, 0, 2, PAGE_ALL, 3, LATE / LANES};
    probe_offset = '{0, 0, 0, 0, REG_THRESHOLD, REG_STEP, REG_STEP, REG_CHANNEL_MASK};
    probe_value = '{0, 0, 0, 0, 40, 3, 5, 1 << (LATE % LANES)};
    probe_edges = '{12, 13, 14, 15, 12, 13, 15, 14};
    foreach (probe_edges[k])
      window_access(probe_write[k], probe_partition[k], probe_offset[k], probe_value[k], probe_edges[k]);
    if (model.masked(LATE))
      fail("the model takes the late mask write into use without a commit");

    run_level[LATE] = 200;
    count = clusters_of_channel[LATE];
    script_run(LATE, model.since_reset + 4, 4);
    wait_strobes(16);
    wait_delivered();
    if (clusters_of_channel[LATE] != count + 1)
      fail($sformatf("ch %0d sent %0d clusters with its mask written after the flag fell and not yet committed", LATE,
                     clusters_of_channel[LATE] - count));
    commit();
    wait_sample(next_heartbeat + 1);
    wait_commit_applied();
    if (!model.masked(LATE))
      fail("the commit after the late mask write did not mask its channel");
    count = clusters_of_channel[LATE];
    script_run(LATE, model.since_reset + 4, 4);
    wait_strobes(16);
    drain();
    check_counters();
    if (clusters_of_channel[LATE] != count)
      fail($sformatf("ch %0d sent a cluster after the commit that masks it", LATE));
  endtask

  // hot spot in one partition

  // runs of a shaped channel, each of three samples below, the above samples and three below
  function automatic void add_runs(int c, int count, int above);
    repeat (count) begin
      repeat (3)
        shape[c].push_back(0);
      repeat (above)
        shape[c].push_back(1);
      repeat (3)
        shape[c].push_back(0);
    end
  endfunction

  // the clusters of the runs since the counters were cleared, then the counters themselves
  task automatic hotspot_result(string name, int partition, longint start, output bit broken);
    int damaged[PARTITIONS];
    int lost[PARTITIONS];
    int missing;
    int total;
    longint offset;
    longint first_loss;
    int first_channel;
    zs_run run;
    check_loss_free_load({"hot spot case ", name});
    drain();
    offset = model.sample_number - model.since_reset;
    missing = 0;
    total = 0;
    first_loss = -1;
    first_channel = -1;
    foreach (model.runs[i]) begin
      run = model.runs[i];
      if (run.epoch != model.epoch || run.id < count_base_run)
        continue;
      foreach (run.pieces[k]) begin
        total++;
        if (run.pieces[k].seen && !run.pieces[k].seen_damaged)
          continue;
        missing++;
        if (first_loss < 0 || run.pieces[k].first_sample < first_loss) begin
          first_loss = run.pieces[k].first_sample;
          first_channel = run.channel;
        end
      end
    end
    count_runs(damaged, lost);
    $display("hot spot case %s, partition %0d: occupancy %0.1f%%, peak %0.1f%% over %0d samples, %0d of %0d clusters missing or damaged, %0d runs lost, %0d damaged",
             name, partition, 100.0 * model.occupancy(), 100.0 * model.window_peak, OCCUPANCY_WINDOW, missing, total,
             lost[partition], damaged[partition]);
    if (first_loss >= 0)
      $display("hot spot case %s: first loss on ch %0d (local %0d), a cluster from sample %0d, %0.1f us after the start", name,
               first_channel, first_channel % LANES, first_loss - offset - start,
               real'(first_loss - offset - start) * real'(STROBE_GAP) * period / 1000.0);
    check_counters();
    total = 0;
    for (int p = 0; p < PARTITIONS; p++)
      total += damaged[p] + lost[p];
    broken = missing > 0 || total > 0;
  endtask

  // Case A: local channels 0 to 3 of partition 1 in runs of 56 members and 4 to 7 in runs of 6, each
  // with one non-member between runs. Case B: all eight channels of partition 2 with a run of 56 members
  // and then 40 runs of 6, six times. Both stay far below the loss-free bound with the link free.
  task automatic test_hotspot();
    localparam int SPAN_A = 1500;
    localparam int PERIOD_B = 57 + 40 * 7;
    bit broken_a;
    bit broken_b;
    longint start;
    int c;
    load_pedestals(0, 0, 60, 320);
    standard_config(60, 2, 12);
    commit();
    start_traffic(64);
    wait_strobes(20);
    wait_commit_applied();
    allow_loss = 1;

    start = model.since_reset + 4;
    for (int l = 0; l < LANES; l++) begin
      c = LANES + l;
      kind[c] = SHAPED;
      add_runs(c, 1, l < 4 ? 51 : 1);
      shape_at[c] = start;
      shape_until[c] = start + SPAN_A;
    end
    model.clear_statistics();
    wait_sample(start + SPAN_A);
    hotspot_result("A", 1, start, broken_a);

    clear_counters();
    start = model.since_reset + 4;
    for (int l = 0; l < LANES; l++) begin
      c = 2 * LANES + l;
      kind[c] = SHAPED;
      add_runs(c, 1, 51);
      add_runs(c, 40, 1);
      shape_at[c] = start;
      shape_until[c] = start + 6 * PERIOD_B;
    end
    model.clear_statistics();
    wait_sample(start + 6 * PERIOD_B);
    hotspot_result("B", 2, start, broken_b);

    if (broken_a || broken_b)
      fail($sformatf("clusters lost or damaged at a hot spot below the loss-free bound (case A %0s, case B %0s)",
                     pick(broken_a, "lost", "whole"), pick(broken_b, "lost", "whole")));
  endtask

  // last slot of a block with the pool empty

  // a run of the given number of members from the given sample on, with samples counted since the reset
  function automatic void run_members(int c, longint first, int members);
    script_run(c, first + 3, members - 5);
  endfunction

  task automatic read_free_blocks(int partition, output int free);
    logic [31:0] data;
    read_reg(page_address(partition, REG_FREE_BLOCKS), data);
    free = int'(data);
  endtask

  // no bound of its own, since the store's latency is not given, so a count that never comes ends at the watchdog
  task automatic wait_lost(int partition, int count, string what);
    logic [31:0] data;
    awaited = what;
    do
      read_reg(page_address(partition, REG_LOST), data);
    while (data < count);
    awaited = "";
    if (data != count)
      fail($sformatf("LOST of partition %0d reads %0d after %s, planned %0d", partition, data, what, count));
  endtask

  // With the link held, partition 0 fills its queue in the top until its stream stops, and fillers then
  // take all blocks but 18. Five runs use the last ones (local channel and first member, from sample a):
  //   5 at a+1, 60 members: blocks at members 1, 8, ... 48, member 56 finds none and member 57 neither
  //   4 at a+2, 60 members: as channel 5, and the strobes pause after member 56 while the link frees blocks
  //   3 at a+42, 20 members: two blocks, member 16 finds none, then the pause
  //   1 at a+44, 8 members: the run ends on the last slot with no block free
  //   2 at a+44, 12 members: member 9 finds no block
  // A sixth run then takes exactly the last seven blocks, with a filler on channel 7 using any others:
  //   6 at s, 60 members: member 56 finds none, and the strobes pause with the link released until the
  //   readout has read up to the held sample, which it must wait for
  //   7 at s+55, 6 members: the first member finds no block
  // Each pause lasts until LOST has counted the run of channel 5 or 7 lost in the paused period. The store
  // handles the channels of a period in channel order, so the held members of that period are decided with
  // the pool empty, however long the store takes.
  task automatic test_blockend();
    localparam int P = 0;
    localparam int SPARE = 18;
    int scripted[$];
    string expected[LANES];
    int fillers[3];
    int trim;
    int blocks;
    int free;
    int again;
    int longest;
    int errors;
    int damaged[PARTITIONS];
    int lost[PARTITIONS];
    longint first;
    longint a;
    longint s;
    longint paused;
    string text;
    for (int l = 0; l < LANES; l++)
      scripted.push_back(P * LANES + l);
    load_pedestals(0, 0, 60, 320);
    standard_config(60, 2, 12);
    commit();
    low_low = 0;
    low_high = 0;
    scripted_only(scripted);
    start_traffic(64);
    wait_strobes(20);
    wait_commit_applied();
    allow_loss = 1;

    // queue fill, 240 words at once and then one cluster of 6 members at a time
    ready_mode = 1;
    for (int round = 0; round < 10; round++) begin
      first = model.since_reset + 2;
      for (int l = 0; l < LANES; l++)
        run_members(P * LANES + l, first, 6);
      wait_sample(first + 8);
    end
    free = POOL_BLOCKS;
    for (int k = 0; free == POOL_BLOCKS; k++) begin
      if (k == 40)
        fail("the held link never stopped the stream of partition 0");
      run_members(P * LANES + k % LANES, model.since_reset + 1, 6);
      wait_strobes(14);
      read_free_blocks(P, free);
    end
    wait_strobes(10);
    read_free_blocks(P, again);
    if (again != free)
      fail($sformatf("FREE_BLOCKS of partition %0d moved from %0d to %0d with its stream stopped", P, free, again));
    $display("block end: stream of partition %0d stopped with %0d blocks free", P, free);

    // fillers on local channels 0, 6 and 7, none ending on a last slot
    blocks = free - SPARE;
    if (blocks < 6)
      fail($sformatf("%0d free blocks leave too few for the fillers", free));
    first = model.since_reset + 2;
    longest = 0;
    foreach (fillers[k]) begin
      fillers[k] = 8 * (blocks / 3 + (k < blocks % 3 ? 1 : 0) - 1) + 3;
      longest = fillers[k] > longest ? fillers[k] : longest;
      run_members(P * LANES + (k == 0 ? 0 : 5 + k), first, fillers[k]);
    end
    wait_sample(first + longest + 8);
    wait_strobes(4);
    read_free_blocks(P, free);
    if (free != SPARE)
      fail($sformatf("the fillers left %0d free blocks in partition %0d, planned %0d", free, P, SPARE));

    a = model.since_reset + 2;
    run_members(P * LANES + 5, a + 1, 60);
    run_members(P * LANES + 4, a + 2, 60);
    run_members(P * LANES + 3, a + 42, 20);
    run_members(P * LANES + 1, a + 44, 8);
    run_members(P * LANES + 2, a + 44, 12);

    // the members of channels 3, 4 and 5 at a+57 are decided with sample a+60, and the strobes pause after it
    wait_sample(a + 61);
    strobe_blocked = 1;
    wait_lost(P, 1, "the lost continued part of local channel 5");
    read_free_blocks(P, free);
    if (free != 0)
      fail($sformatf("%0d blocks free at the last-slot members of local channels 3 and 4, planned none", free));
    for (int k = 0; free < 2; k++) begin
      if (k == 50)
        fail("the link freed fewer than two blocks of partition 0");
      ready_mode = 0;
      repeat (8)
        @(posedge clk);
      ready_mode = 1;
      repeat (40)
        @(posedge clk);
      read_free_blocks(P, free);
    end
    $display("block end: %0d blocks freed before the members after the last slots of local channels 3 and 4", free);
    resume_strobes();
    wait_sample(a + 72);

    // seven free blocks for channel 6, freed by the link and trimmed by a filler
    read_free_blocks(P, free);
    for (int k = 0; free < 7; k++) begin
      if (k == 100)
        fail("the link freed fewer than seven blocks of partition 0");
      ready_mode = 0;
      repeat (8)
        @(posedge clk);
      ready_mode = 1;
      repeat (40)
        @(posedge clk);
      read_free_blocks(P, free);
    end
    trim = free - 7;
    if (trim > 0) begin
      first = model.since_reset + 2;
      run_members(P * LANES + 7, first, 8 * (trim - 1) + 3);
      wait_sample(first + 8 * trim + 8);
    end
    wait_strobes(4);
    read_free_blocks(P, free);
    if (free != 7)
      fail($sformatf("%0d blocks free in partition %0d for the run of local channel 6, planned 7", free, P));

    // The 56th member gets a level that no earlier run used, so a read of the slot before the held write
    // lands gives a wrong word.
    s = model.since_reset + 2;
    run_level[P * LANES + 6] = 100;
    run_members(P * LANES + 6, s, 60);
    run_members(P * LANES + 7, s + 55, 6);
    wait_sample(s + 59);
    strobe_blocked = 1;
    paused = cycle;
    wait_lost(P, 2, "the lost run of local channel 7");
    read_free_blocks(P, free);
    if (free != 0)
      fail($sformatf("%0d blocks free at the last-slot member of local channel 6, planned none", free));
    ready_mode = 0;
    while (free < POOL_BLOCKS - 1 || cycle < paused + 300) begin
      if (cycle > paused + 5000)
        fail($sformatf("the readout of partition %0d left %0d blocks in use with the strobes paused", P, POOL_BLOCKS - free));
      repeat (50)
        @(posedge clk);
      read_free_blocks(P, free);
    end
    repeat (100)
      @(posedge clk);
    $display("block end: readout at the held sample of local channel 6 after %0d cycles of pause, %0d blocks free",
             cycle - paused, free);
    resume_strobes();
    wait_sample(s + 72);
    drain();

    // the clusters of the six runs
    expected = '{"", " L=8 whole", " L=8 damaged", " L=20 whole", " L=56 whole L=4 continued whole", " L=56 whole",
                 " L=56 whole L=4 continued whole", ""};
    errors = 0;
    a += model.sample_number - model.since_reset;
    for (int l = 1; l <= 6; l++) begin
      text = "";
      foreach (got_length[P * LANES + l][k])
        if (got_first[P * LANES + l][k] >= a)
          text = {text, $sformatf(" L=%0d%0s%0s", got_length[P * LANES + l][k], pick(got_continued[P * LANES + l][k], " continued", ""),
                                  pick(got_damaged[P * LANES + l][k], " damaged", " whole"))};
      $display("block end: local channel %0d sent%0s, expected%0s", l, text == "" ? " nothing" : text, expected[l]);
      if (text != expected[l])
        errors++;
    end
    count_runs(damaged, lost);
    $display("block end: partition %0d has %0d damaged and %0d lost runs, expected 1 and 2", P, damaged[P], lost[P]);
    if (errors > 0 || damaged[P] != 1 || lost[P] != 2)
      fail($sformatf("members on the last slot of a block with no block free: %0d of 6 runs sent other clusters than expected, %0d damaged and %0d lost runs",
                     errors, damaged[P], lost[P]));

    // channel 1 wrote its last slot with no block free, so it took no block for a next cluster
    run_starved[P * LANES + 1] = 1;
    check_counters(1);
  endtask

  // frame headers held back by the link

  // frames of one sample, with the link held from the 10th strobe until 66,009 heartbeats are in
  task automatic test_headerwait();
    localparam int HELD_FROM = 10;
    localparam int BEATS = 66009;
    longint idle_since;
    int headers;
    load_pedestals(0, 0, 60, 320);
    watchdog_us += real'(BEATS) * 1.2 * real'(STROBE_GAP) * period / 1000.0;
    steady = 1;
    frame_length = 1;
    next_heartbeat = 0;
    resume_strobes();
    strobe_on = 1;
    wait_strobes(HELD_FROM - 1);
    ready_mode = 1;
    wait_strobes(BEATS - HELD_FROM + 1);
    strobe_on = 0;
    ready_mode = 0;
    idle_since = cycle;
    while (cycle < idle_since + 2000) begin
      @(posedge clk);
      if (link_valid)
        idle_since = cycle;
    end
    headers = header_frame + 1;
    $display("frame headers after the core reset: %0d, the last numbered %0d, for %0d heartbeats", headers,
             header_frame % 65536, heartbeat_sample.size() - 1);
    if (heartbeat_sample.size() - 1 != BEATS || headers != BEATS + 1)
      fail($sformatf("%0d frame headers after a core reset and %0d heartbeats, expected %0d", headers,
                     heartbeat_sample.size() - 1, BEATS + 1));
    check_counters();
  endtask

  // APB accesses against a core reset

  function automatic real pclk_edge_time(longint number);
    return pclk_rise_time + PCLK_PERIOD * real'(number - pclk_edges);
  endfunction

  // the bridge decides at an edge with rst_n as the second edge before it found it
  function automatic bit reset_seen(longint number);
    return !rst_n_at_edge[(number - 2) % 64];
  endfunction

  // An access whose access phase the bridge takes at the given edge. It ends at the edge that
  // registers pready, and the master completes it at the edge after.
  task automatic edge_access(bit write, int address, logic [31:0] data_in, longint access_edge,
                             output longint end_edge, output bit error, output logic [31:0] data_out);
    // delays from the planned edges, since a process woken by a pclk edge can run before the edge count
    if (pclk_edge_time(access_edge - 2) + APB_DRIVE <= $realtime)
      fail($sformatf("an access planned for pclk edge %0d at edge %0d", access_edge, pclk_edges));
    #(pclk_edge_time(access_edge - 2) + APB_DRIVE - $realtime);
    paddr = address[15:0];
    pwrite = write;
    pwdata = write ? data_in : random32();
    psel = 1;
    penable = 0;
    apb_busy = 1;
    #(PCLK_PERIOD);
    penable = 1;
    forever begin
      #(PCLK_PERIOD);
      end_edge = pclk_edges;
      if (pready)
        break;
      if (end_edge - access_edge + 2 >= APB_LIMIT)
        fail($sformatf("APB %0s of 0x%04h near a core reset did not end within %0d pclk cycles", pick(write, "write", "read"),
                       address, APB_LIMIT));
    end
    error = pslverr;
    data_out = prdata;
    #(PCLK_PERIOD);
    psel = 0;
    penable = 0;
    apb_busy = 0;
    apb_count++;
  endtask

  function automatic string edge_name(longint number, longint fall_edge, longint rise_edge);
    if (number >= rise_edge)
      return $sformatf("R%0d", number - rise_edge + 1);
    return $sformatf("E%0d", number - fall_edge + 1);
  endfunction

  // One core reset of at least the minimum length, falling the given time before a pclk edge (E1), with a
  // THRESHOLD access whose access phase is taken one edge before E1 (slot 0), at E1 to E3 (slots 1 to 3) or
  // at the first to third edge after rst_n rises, R1 to R3 (slots 4 to 6). After it, a pedestal write
  // stays on the bus lines with psel low. Returns the number of rules broken.
  task automatic reset_against_access(int slot, real before_edge, real longer, output int broken);
    longint fall_edge;
    longint rise_edge;
    longint access_edge;
    longint end_edge;
    real fall;
    real low;
    real rise;
    bit write;
    bit error;
    logic [31:0] value;
    logic [31:0] data;
    int spot_channel;
    int spot_bin;
    string text;
    broken = 0;
    @(posedge pclk);
    #(1.0);
    fall_edge = pclk_edges + 4;
    fall = pclk_edge_time(fall_edge) - before_edge;
    low = reset_length() + longer;
    rise = fall + low;
    rise_edge = fall_edge;
    while (pclk_edge_time(rise_edge) <= rise)
      rise_edge++;
    // a rise within 50 ps of an edge is moved off it, since a zero-delay simulation gives either order
    if (pclk_edge_time(rise_edge) - rise < 0.05 || rise - pclk_edge_time(rise_edge - 1) < 0.05) begin
      low += 0.5;
      rise += 0.5;
      while (pclk_edge_time(rise_edge) <= rise)
        rise_edge++;
    end
    access_edge = slot == 0 ? fall_edge - 1 : (slot <= 3 ? fall_edge + slot - 1 : rise_edge + slot - 4);
    write = slot != 2 && slot != 5;
    value = 32'((uniform(1, 4095) + 'h040) % 4096);
    spot_channel = uniform(0, CHANNELS - 1);
    spot_bin = uniform(0, 3);
    fork
      begin
        #(fall - $realtime);
        rst_n = 0;
        #(low);
        rst_n = 1;
        rise_cycle = cycle;
      end
      begin
        edge_access(write, page_address(PAGE_ALL, REG_THRESHOLD), value, access_edge, end_edge, error, data);
        paddr = 16'(pedestal_address(spot_channel, spot_bin));
        pwrite = 1;
        pwdata = 32'((model.pedestal[spot_channel][spot_bin] + uniform(1, 4095)) % 4096);
      end
    join

    text = $sformatf("rst_n falls %0.1f ns before E1 for %0.1f ns: %0s taken at %0s ended %0sat %0s", before_edge, low,
                     pick(write, "write", "read"), edge_name(access_edge, fall_edge, rise_edge),
                     pick(error, "with pslverr ", ""), edge_name(end_edge, fall_edge, rise_edge));
    $display("core reset against an access: %s", text);
    if (reset_seen(access_edge) && !error) begin
      $display("BROKEN: an access taken with the core reset in view ended without pslverr (%s)", text);
      broken++;
    end
    // the bridge passes an access taken at E1 or E2 to the core side, whose reset then cuts it short
    if ((slot == 1 || slot == 2) && !error) begin
      $display("BROKEN: an access taken at the first or second edge after the fall ended without pslverr (%s)", text);
      broken++;
    end
    if (error && !reset_seen(end_edge)) begin
      $display("BROKEN: pslverr at an edge where the bridge still sees rst_n high (%s)", text);
      broken++;
    end
    if (slot == 6 && error) begin
      $display("BROKEN: an access taken after the reset window ended with pslverr (%s)", text);
      broken++;
    end

    // no access that a master did not issue, and every later access ends
    wait_pclk(20);
    if (slot == 6 && write && !error)
      for (int p = 0; p < PARTITIONS; p++)
        model.write_shadow(p, REG_THRESHOLD, value);
    if (slot == 6 && !write && !error && data != model.read_shadow(0, REG_THRESHOLD))
      fail($sformatf("THRESHOLD read at R3 after a core reset: expected 0x%03h, got 0x%08h", model.read_shadow(0, REG_THRESHOLD), data));
    check_reg(pedestal_address(spot_channel, spot_bin), model.pedestal[spot_channel][spot_bin],
              $sformatf("pedestal of ch %0d bin %0d after a core reset with its write left on the bus", spot_channel, spot_bin));
    check_reg(page_address(spot_channel / LANES, REG_THRESHOLD), model.read_shadow(spot_channel / LANES, REG_THRESHOLD),
              $sformatf("THRESHOLD of partition %0d after a core reset against an access", spot_channel / LANES));
    check_reg(REG_ID, ID_VALUE, "ID after a core reset against an access");
    check_reg(REG_ID, ID_VALUE, "ID read again");
    check_reg(REG_COMMIT, 0, "COMMIT after a core reset against an access");
  endtask

  // every slot at eight phases of the fall, with reset lengths that move the rise against pclk as well
  task automatic test_apbcut();
    real phases[8];
    real longer[8];
    int broken;
    int total;
    phases = '{0.1, 3.3, 9.9, 16.6, 24.9, 33.3, 41.7, 49.9};
    longer = '{0.0, 5.2, 12.5, 19.9, 27.3, 34.6, 41.3, 48.8};
    load_pedestals(0, 3, 60, 320);
    total = 0;
    for (int k = 0; k < 8; k++)
      for (int slot = 0; slot < 7; slot++) begin
        reset_against_access(slot, phases[k], longer[(k + 3 * slot) % 8], broken);
        total += broken;
      end
    if (total > 0)
      fail($sformatf("%0d accesses against a core reset broke the rule of the bridge's two-edge view of rst_n", total));
  endtask

  // Every task that a process calls is inlined into it, and the C++ compile time of the main sequence
  // grows faster than its size, so this test and the ones after it run in processes of their own.
  event maskcommit_start;
  bit maskcommit_done;

  initial
    forever begin
      @(maskcommit_start);
      test_maskcommit();
      maskcommit_done = 1;
    end

  event hotspot_start;
  event blockend_start;
  event headerwait_start;
  event apbcut_start;
  bit own_done;

  initial
    forever begin
      @(hotspot_start);
      test_hotspot();
      own_done = 1;
    end

  initial
    forever begin
      @(blockend_start);
      test_blockend();
      own_done = 1;
    end

  initial
    forever begin
      @(headerwait_start);
      test_headerwait();
      own_done = 1;
    end

  initial
    forever begin
      @(apbcut_start);
      test_apbcut();
      own_done = 1;
    end

  task automatic run_entry();
    case (test_name)
      "workload": test_workload();
      "short": test_short();
      "link": test_link();
      "burst": test_burst();
      "stall": test_stall();
      "commit": test_commit();
      "longframe": test_longframe();
      "corereset": test_corereset();
      "resetphase": test_resetphase();
      "apbreset": test_apbreset();
      "resets": test_resets();
      "pedestal": test_pedestal();
      "damage": test_damage();
      "mask": test_mask();
      "hotmask": test_hotmask();
      // A process in wait() is resumed by Verilator at every evaluation pass. The end flags are
      // awaited as changes instead.
      "maskcommit": begin
        maskcommit_done = 0;
        -> maskcommit_start;
        while (!maskcommit_done)
          @(maskcommit_done);
      end
      "hotspot": begin
        own_done = 0;
        -> hotspot_start;
        while (!own_done)
          @(own_done);
      end
      "blockend": begin
        own_done = 0;
        -> blockend_start;
        while (!own_done)
          @(own_done);
      end
      "headerwait": begin
        own_done = 0;
        -> headerwait_start;
        while (!own_done)
          @(own_done);
      end
      "apbcut": begin
        own_done = 0;
        -> apbcut_start;
        while (!own_done)
          @(own_done);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // stimulus and scoreboard settings that every test starts from
  function automatic void test_defaults();
    strobe_on = 0;
    strobe_blocked = 1;
    model_live = 0;
    next_strobe = 0;
    strobe_jitter = 0;
    frame_length = 64;
    next_heartbeat = 1;
    heartbeat_hold = 0;
    heartbeat_not_before = 0;
    quiet = 0;
    loud_reset = 0;
    steady = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      kind[c] = SILENT;
      base_level[c] = 0;
      pulse[c] = 0.0;
      decay[c] = 0.5;
      countdown[c] = 0;
      run_left[c] = 0;
      gap_left[c] = 0;
      run_min[c] = 1;
      run_max[c] = 3;
      gap_min[c] = 6;
      gap_max[c] = 12;
      gated[c] = 0;
      inverted[c] = 0;
      script_at[c] = -1;
      script_length[c] = 0;
      run_level[c] = -1;
      shape[c].delete();
      shape_at[c] = -1;
      shape_until[c] = -1;
      clusters_of_channel[c] = 0;
      got_length[c].delete();
      got_damaged[c].delete();
      got_continued[c].delete();
      got_first[c].delete();
      for (int w = 0; w < 4; w++) begin
        window_from[c][w] = 0;
        window_to[c][w] = -1;
      end
    end
    upcoming_index = 0;
    frame_position = 0;
    upcoming_position = 0;
    analog_gap_low = 10;
    analog_gap_high = 40;
    analog_amp_low = 80;
    analog_amp_high = 600;
    decay_low = 0.5;
    decay_high = 0.9;
    noise = 2;
    run_low = 1;
    run_high = 3;
    gap_low = 6;
    gap_high = 12;
    high_low = 200;
    high_high = 900;
    low_low = 0;
    low_high = 20;
    measuring = 0;
    measured_strobes = 0;
    measure_first = 0.0;
    measure_last = 0.0;
    measure_words = 0;
    measure_cycles = 0;
    ready_mode = 0;
    ready_percent = 100;
    allow_loss = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      order_time[p] = -1;
      order_channel[p] = -1;
      damaged_seen[p] = 0;
      clusters_of[p] = 0;
      for (int l = 0; l < LANES; l++) begin
        lone_latency[p][l] = 0;
        lone_count[p][l] = 0;
      end
    end
    count_base_run = 0;
    intact_from_set = 0;
    intact_from_sample = 0;
    measure_latency = 0;
    measure_span = 0;
    header_cycle = 0;
    spans_checked = 0;
  endfunction

  // A run may name several tests, separated by commas. Each one after the first starts from both
  // resets and the default settings, with the pedestals that the tests before it loaded.
  task automatic run_tests();
    string name;
    int first;
    first = 0;
    for (int k = 0; k <= test_list.len(); k++)
      if (k == test_list.len() || test_list[k] == ",") begin
        name = test_list.substr(first, k - 1);
        first = k + 1;
        if (name.len() == 0)
          fail($sformatf("empty test name in %s", test_list));
        if (test_name.len() > 0) begin
          test_defaults();
          repeat (20) @(posedge clk);
          both_resets(reset_length());
          wait_pclk(3);
          check_reg(REG_ID, ID_VALUE, "ID");
        end
        test_name = name;
        run_entry();
      end
  endtask

  initial begin
    failed = 0;
    clk = 0;
    pclk = 0;
    read_options();
    test_name = "";
    cycle = 0;
    rise_time = -1.0;
    pclk_rise_time = 0.0;
    strobes_fed = 0;
    last_heartbeat_cycle = 0;
    for (int k = 0; k < RING; k++)
      strobe_cycle_of[k] = 0;
    test_defaults();
    judge_outputs = 0;
    word_waiting = 0;
    presented_since = 0;
    presented_ready = 0;
    ready_cycles = 0;
    in_cluster = 0;
    cluster_channel = 0;
    cluster_frame = 0;
    cluster_index = 0;
    cluster_length = 0;
    cluster_continued = 0;
    words_left = 0;
    cluster_damaged = 0;
    expect_reset_header = 1;
    header_frame = -1;
    words_seen = 0;
    last_word_cycle = 0;
    clusters_seen = 0;
    reset_edges = 0;
    epoch_due = 1;
    rise_cycle = 0;
    preset_edges = 0;
    apb_cut = 0;
    scan_test = 0;
    for (int k = 0; k < 16; k++) begin
      cal_data_ring[k] = 0;
      cal_valid_ring[k] = 0;
    end
    cal_checked = 0;
    apb_busy = 0;
    apb_cycles = 0;
    apb_longest = 0;
    apb_count = 0;
    heartbeat_sample.delete();
    heartbeat_sample.push_back(-1);
    heartbeat_cycle.delete();
    heartbeat_cycle.push_back(-1);
    heartbeat_ready.delete();
    heartbeat_ready.push_back(-1);
    model = new();
    fork
      core_clock();
      apb_clock();
      clock_domain();
      begin
        while ($realtime < watchdog_us * 1000.0)
          #(watchdog_us * 1000.0 - $realtime);
        fail($sformatf("watchdog: the run did not finish%0s", awaited == "" ? "" : {", waiting for ", awaited}));
      end
    join_none
    start_up();
    run_tests();
    finish_run();
  end

endmodule
