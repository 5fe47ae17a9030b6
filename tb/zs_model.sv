package zs_model_pkg;

  localparam int FIR_TAPS = 4;
  localparam int PARTITIONS = 4;
  localparam int LANES = 8;
  localparam int CHANNELS = PARTITIONS * LANES;
  localparam int BINS = 256;
  localparam int MAX_LENGTH = 56;
  localparam int INDEX_MAX = 4095;
  localparam int LEVEL_MAX = 1023;
  localparam int OCCUPANCY_WINDOW = 64;

  // register values as they are written
  typedef struct packed {
    logic [FIR_TAPS-1:0][11:0] coeff;
    logic [11:0] threshold;
    logic [7:0] step;
    logic [3:0] bin_shift;
    logic [LANES-1:0] channel_mask;
  } zs_config_t;

  function automatic zs_config_t reset_config();
    zs_config_t value;
    value = '0;
    value.coeff[0] = 12'h400;
    value.threshold = 12'h040;
    value.step = 8'h01;
    value.bin_shift = 4'h0;
    value.channel_mask = 8'h00;
    return value;
  endfunction

  function automatic int sat12(longint value);
    if (value > 2047)
      return 2047;
    if (value < -2048)
      return -2048;
    return int'(value);
  endfunction

  function automatic int signed12(logic [11:0] raw);
    return raw[11] ? int'(raw) - 4096 : int'(raw);
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  // one cluster as sent on the link. A piece that reached 56 samples may close when its
  // last sample is written or at the next membership decision, so it carries both sample numbers.
  class zs_cluster;
    int channel;
    int frame;
    int index;
    int length;
    bit continued;
    int levels[$];
    longint first_sample;
    longint close_early;
    longint close_late;
    bit closed;
    int run;
    int piece;
    int epoch;
    bit seen;
    bit seen_damaged;
    bit lost;

    function new(int channel, int frame, int index, bit continued, longint first_sample, int run, int piece, int epoch);
      this.channel = channel;
      this.frame = frame;
      this.index = index;
      this.continued = continued;
      this.first_sample = first_sample;
      this.run = run;
      this.piece = piece;
      this.epoch = epoch;
      length = 0;
      close_early = 0;
      close_late = 0;
      closed = 0;
      seen = 0;
      seen_damaged = 0;
      lost = 0;
    endfunction

    function int partition();
      return channel / LANES;
    endfunction

    function string describe();
      string text;
      text = $sformatf("ch %0d frame %0d index %0d length %0d", channel, frame, index, length);
      if (continued)
        text = {text, " continued"};
      return text;
    endfunction
  endclass

  class zs_run;
    int id;
    int channel;
    int epoch;
    bit closed;
    zs_cluster pieces[$];

    function new(int id, int channel, int epoch);
      this.id = id;
      this.channel = channel;
      this.epoch = epoch;
      closed = 0;
    endfunction
  endclass

  class zs_model;
    zs_config_t shadow[PARTITIONS];
    zs_config_t active[PARTITIONS];
    bit commit_armed;
    // pending lasts 16 cycles past the applying heartbeat, which a model fed by samples cannot see, so
    // settle_commit ends it
    bit commit_pending;
    int commits_applied;

    int pedestal[CHANNELS][BINS];
    bit pedestal_known[CHANNELS][BINS];

    // sample counters
    longint sample_number;
    longint since_reset;
    int frame;
    int index;
    int epoch;

    // per channel pipeline state
    int history[CHANNELS][FIR_TAPS];
    bit history_unknown[CHANNELS][FIR_TAPS];
    int baseline[CHANNELS];
    int update1[CHANNELS];
    int update2[CHANNELS];
    int update3[CHANNELS];
    bit above_ring[CHANNELS][8];
    bit unknown_ring[CHANNELS][8];
    int level_ring[CHANNELS][8];
    int frame_ring[8];
    int index_ring[8];
    int last_f[CHANNELS];

    // clusters
    zs_cluster open_piece[CHANNELS];
    zs_run open_run[CHANNELS];
    zs_cluster closed_queue[PARTITIONS][$];
    zs_run runs[$];
    int run_count;

    // occupancy
    int member_ring[OCCUPANCY_WINDOW];
    int window_members;
    longint members_total;
    longint decided_total;
    real window_peak;

    // the last error, for self-tests
    bit stop_on_error;
    string error;

    function new();
      stop_on_error = 1;
      error = "";
      epoch = 0;
      sample_number = 0;
      run_count = 0;
      commits_applied = 0;
      for (int c = 0; c < CHANNELS; c++)
        for (int b = 0; b < BINS; b++) begin
          pedestal[c][b] = 0;
          pedestal_known[c][b] = 0;
        end
      reset();
      epoch = 0;
    endfunction

    function void fail(string text);
      error = text;
      if (stop_on_error) begin
        $display("BENCH FAIL model: %s", text);
        $finish;
      end
    endfunction

    // core reset, which keeps the pedestals
    function void reset();
      epoch++;
      for (int p = 0; p < PARTITIONS; p++) begin
        shadow[p] = reset_config();
        active[p] = reset_config();
      end
      commit_armed = 0;
      commit_pending = 0;
      since_reset = 0;
      frame = 0;
      index = -1;
      for (int c = 0; c < CHANNELS; c++) begin
        for (int k = 0; k < FIR_TAPS; k++) begin
          history[c][k] = 0;
          history_unknown[c][k] = 0;
        end
        baseline[c] = 0;
        update1[c] = 0;
        update2[c] = 0;
        update3[c] = 0;
        for (int k = 0; k < 8; k++) begin
          above_ring[c][k] = 0;
          unknown_ring[c][k] = 0;
          level_ring[c][k] = 0;
        end
        last_f[c] = 0;
        open_piece[c] = null;
        open_run[c] = null;
      end
      for (int k = 0; k < 8; k++) begin
        frame_ring[k] = 0;
        index_ring[k] = 0;
      end
      for (int p = 0; p < PARTITIONS; p++)
        closed_queue[p].delete();
      for (int k = 0; k < OCCUPANCY_WINDOW; k++)
        member_ring[k] = 0;
      window_members = 0;
    endfunction

    function void clear_statistics();
      members_total = 0;
      decided_total = 0;
      window_peak = 0.0;
    endfunction

    function void set_pedestal(int channel, int bin, int value);
      pedestal[channel][bin] = value & 'hfff;
      pedestal_known[channel][bin] = 1;
    endfunction

    // shadow registers and COMMIT refuse writes while a commit is pending
    function bit refuses(int offset);
      return commit_pending && offset <= 'h2C;
    endfunction

    // register writes, with no effect where refused
    function void write_shadow(int partition, int offset, logic [31:0] data);
      if (refuses(offset))
        return;
      if (offset < 'h20) begin
        if (offset / 4 < FIR_TAPS)
          shadow[partition].coeff[offset / 4] = data[11:0];
      end else if (offset == 'h20)
        shadow[partition].threshold = data[11:0];
      else if (offset == 'h24)
        shadow[partition].step = data[7:0];
      else if (offset == 'h28)
        shadow[partition].bin_shift = data[3:0];
      else if (offset == 'h2C)
        shadow[partition].channel_mask = data[7:0];
    endfunction

    function logic [31:0] read_shadow(int partition, int offset);
      if (offset < 'h20)
        return offset / 4 < FIR_TAPS ? {20'd0, shadow[partition].coeff[offset / 4]} : 32'd0;
      if (offset == 'h20)
        return {20'd0, shadow[partition].threshold};
      if (offset == 'h24)
        return {24'd0, shadow[partition].step};
      if (offset == 'h28)
        return {28'd0, shadow[partition].bin_shift};
      if (offset == 'h2C)
        return {24'd0, shadow[partition].channel_mask};
      return 32'd0;
    endfunction

    // the next heartbeat takes the shadows into use
    function void arm_commit();
      commit_armed = 1;
      commit_pending = 1;
    endfunction

    function void settle_commit();
      if (commit_armed)
        fail("a commit settles before its heartbeat");
      commit_pending = 0;
    endfunction

    function bit masked(int channel);
      return active[channel / LANES].channel_mask[channel % LANES];
    endfunction

    function int bin_of(int partition);
      int shift;
      shift = int'(active[partition].bin_shift);
      return clamp(index >> shift, 0, BINS - 1);
    endfunction

    // the bin that the next strobe will use
    function int next_bin(int partition, bit heartbeat);
      int next_index;
      zs_config_t value;
      next_index = heartbeat ? 0 : (index < 0 ? 0 : (index < INDEX_MAX ? index + 1 : INDEX_MAX));
      value = heartbeat && commit_armed ? shadow[partition] : active[partition];
      return clamp(next_index >> int'(value.bin_shift), 0, BINS - 1);
    endfunction

    function int ring_slot(longint number);
      return int'(number % 8);
    endfunction

    // one strobe, returning 1 when it opened a frame
    function bit process(logic [10*CHANNELS-1:0] data, bit heartbeat);
      bit opened;
      int decided;
      longint now;
      opened = 0;
      if (heartbeat) begin
        if (commit_armed) begin
          for (int p = 0; p < PARTITIONS; p++)
            active[p] = shadow[p];
          commit_armed = 0;
          commits_applied++;
        end
        frame = (frame + 1) % 65536;
        index = 0;
        opened = 1;
      end else
        index = index < 0 ? 0 : (index < INDEX_MAX ? index + 1 : INDEX_MAX);
      now = sample_number;
      frame_ring[ring_slot(now)] = frame;
      index_ring[ring_slot(now)] = index;
      decided = 0;
      for (int c = 0; c < CHANNELS; c++)
        decided += channel_step(c, int'(data[10*c +: 10]), now);
      if (since_reset >= 3) begin
        window_members -= member_ring[int'((now - 3) % OCCUPANCY_WINDOW)];
        member_ring[int'((now - 3) % OCCUPANCY_WINDOW)] = decided;
        window_members += decided;
        members_total += decided;
        decided_total += CHANNELS;
        if (since_reset >= OCCUPANCY_WINDOW + 3 && real'(window_members) / real'(OCCUPANCY_WINDOW * CHANNELS) > window_peak)
          window_peak = real'(window_members) / real'(OCCUPANCY_WINDOW * CHANNELS);
      end
      sample_number++;
      since_reset++;
      return opened;
    endfunction

    // returns 1 when sample now-3 of the channel was decided a member
    function int channel_step(int c, int sample, longint now);
      int p;
      int bin;
      int x;
      bit unknown;
      bit window_unknown;
      longint sum;
      int f;
      int d;
      bit above;
      int level;
      bit member;
      int expected;
      int fresh;
      int step;
      bit recent_above;

      p = c / LANES;
      bin = bin_of(p);

      // pedestal
      if (pedestal_known[c][bin]) begin
        x = sat12(longint'(sample) - longint'(pedestal[c][bin]));
        unknown = 0;
      end else begin
        if (sample != 0)
          fail($sformatf("ch %0d bin %0d is used with data %0d and no pedestal", c, bin, sample));
        x = 0;
        unknown = 1;
      end

      // fir
      for (int k = FIR_TAPS - 1; k > 0; k--) begin
        history[c][k] = history[c][k-1];
        history_unknown[c][k] = history_unknown[c][k-1];
      end
      history[c][0] = x;
      history_unknown[c][0] = unknown;
      sum = 0;
      window_unknown = 0;
      for (int k = 0; k < FIR_TAPS; k++) begin
        sum += longint'(signed12(active[p].coeff[k])) * longint'(history[c][k]);
        if (history_unknown[c][k] && active[p].coeff[k] != 0)
          window_unknown = 1;
      end
      f = sat12(sum >>> 10);

      // an unknown pedestal with zero data gives x <= 0, so with non-negative taps,
      // no baseline step and a threshold of 0 or more the sample can never be above
      if (window_unknown) begin
        if (active[p].step != 0 || signed12(active[p].threshold) < 0)
          fail($sformatf("ch %0d has unknown pedestals in its filter window with a moving baseline", c));
        for (int k = 0; k < FIR_TAPS; k++)
          if (signed12(active[p].coeff[k]) < 0)
            fail($sformatf("ch %0d has unknown pedestals in its filter window with a negative tap", c));
      end

      // detection
      d = f - baseline[c];
      above = d > signed12(active[p].threshold) && !masked(c);
      level = clamp(d, 0, LEVEL_MAX);
      if (window_unknown && above)
        fail($sformatf("ch %0d is above with unknown pedestals in its filter window", c));
      above_ring[c][ring_slot(now)] = above;
      level_ring[c][ring_slot(now)] = level;
      unknown_ring[c][ring_slot(now)] = window_unknown;
      last_f[c] = f;

      // membership of sample now-3
      member = 0;
      if (since_reset >= 3) begin
        for (int k = 0; k <= 5; k++)
          if (since_reset - k >= 0 && above_ring[c][ring_slot(now - k)])
            member = 1;
        decide(c, member, now);
      end

      // baseline
      step = int'(active[p].step);
      expected = baseline[c] + update1[c] + update2[c] + update3[c];
      if (!member)
        baseline[c] = sat12(longint'(baseline[c]) + longint'(update3[c]));
      if (above) begin
        update1[c] = 0;
        update2[c] = 0;
      end
      recent_above = above;
      if (since_reset >= 1 && above_ring[c][ring_slot(now - 1)])
        recent_above = 1;
      if (since_reset >= 2 && above_ring[c][ring_slot(now - 2)])
        recent_above = 1;
      fresh = recent_above ? 0 : clamp(f - expected, -step, step);
      update3[c] = update2[c];
      update2[c] = update1[c];
      update1[c] = fresh;
      return member ? 1 : 0;
    endfunction

    function void decide(int c, bit member, longint now);
      longint m;
      int slot;
      zs_cluster piece;
      m = now - 3;
      slot = ring_slot(m);
      if (member) begin
        if (unknown_ring[c][slot])
          fail($sformatf("ch %0d member at sample %0d depends on an unknown pedestal", c, m));
        if (open_piece[c] != null && open_piece[c].length == MAX_LENGTH)
          close_piece(c, now);
        if (open_piece[c] == null) begin
          if (open_run[c] == null) begin
            open_run[c] = new(run_count, c, epoch);
            run_count++;
            runs.push_back(open_run[c]);
          end
          piece = new(c, frame_ring[slot], index_ring[slot], open_run[c].pieces.size() > 0, m, open_run[c].id,
                      open_run[c].pieces.size(), epoch);
          open_run[c].pieces.push_back(piece);
          open_piece[c] = piece;
        end
        open_piece[c].levels.push_back(level_ring[c][slot]);
        open_piece[c].length++;
      end else if (open_piece[c] != null) begin
        close_piece(c, now);
        open_run[c].closed = 1;
        open_run[c] = null;
      end
    endfunction

    function void close_piece(int c, longint now);
      zs_cluster piece;
      piece = open_piece[c];
      piece.closed = 1;
      piece.close_late = now;
      piece.close_early = piece.length == MAX_LENGTH ? now - 1 : now;
      closed_queue[c / LANES].push_back(piece);
      open_piece[c] = null;
    endfunction

    function int open_pieces();
      int count;
      count = 0;
      for (int c = 0; c < CHANNELS; c++)
        if (open_piece[c] != null)
          count++;
      return count;
    endfunction

    function real occupancy();
      return decided_total > 0 ? real'(members_total) / real'(decided_total) : 0.0;
    endfunction
  endclass

endpackage
