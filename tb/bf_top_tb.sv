`timescale 1ns/1fs

module bf_top_tb;

  import bf_tb_pkg::*;

  localparam int DEPTH = DESKEW_DEPTH;
  localparam int SPREAD_LIMIT = DEPTH + 1;
  localparam real APB_PERIOD = 10.0;
  localparam real APB_START = 3.217;
  localparam int RESTART_TO_FIRST_BEAT = 71;
  localparam int RESTART_LAG = 2080;
  localparam int LOSS_WINDOW = 24;
  localparam int LEVEL_SPAN = 3000;
  localparam int LEVEL_SETTLE = 2200;
  localparam int PRINT_LIMIT = 40;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // register map
  localparam int TRAIN = 'h000;
  localparam int LANES = 'h004;
  localparam int SPREAD = 'h008;
  localparam int LAG = 'h00c;
  localparam int INTERVALS = 'h010;
  localparam int DELAY_LO = 'h020;
  localparam int DELAY_HI = 'h024;
  localparam int BROADCAST = 'h300;
  localparam int PATTERN_LO = 8;
  localparam int PATTERN_HI = 9;
  localparam int STATUS = 10;
  localparam int SLIPS = 11;
  localparam int OFFSET = 12;

  localparam int EXPECT_ERROR = 0;
  localparam int EXPECT_TRAINED = 1;
  localparam int EXPECT_EITHER = 2;

  localparam int COMMANDS_NONE = 0;
  localparam int COMMANDS_RANDOM = 1;
  localparam int COMMANDS_ADVANCE = 2;
  localparam int COMMANDS_RETARD = 3;

  localparam int IDLE = 0;
  localparam int RUNNING = 1;

  // run control
  string test = "workload";
  real period = 0.8889;
  bit clocks_go = 1'b0;
  bit checking = 1'b0;
  bit verbose = 1'b0;
  int errors = 0;
  int printed = 0;
  int unsigned random_state = 32'h2545_f491;
  real watchdog_ns = 60000.0;
  string group_name = "";
  int group_errors = 0;

  // pins
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic port_clk [PORTS];
  logic port_rst_n [PORTS];
  logic [63:0] adc_data [PORTS];
  logic apb_clk = 1'b0;
  logic apb_rst_n = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic tr_valid = 1'b0;
  logic tr_advance = 1'b0;
  logic [1023:0] fft_data;
  logic fft_valid;
  logic fft_sob;
  logic scan_en = 1'b0;
  logic [15:0] scan_port_in = '0;
  logic [15:0] scan_port_out;
  logic [41:0] scan_core_in = '0;
  logic [41:0] scan_core_out;
  logic scan_apb_in = 1'b0;
  logic scan_apb_out;

  bf_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .port_clk_0    (port_clk[0]),
    .port_clk_1    (port_clk[1]),
    .port_clk_2    (port_clk[2]),
    .port_clk_3    (port_clk[3]),
    .port_clk_4    (port_clk[4]),
    .port_clk_5    (port_clk[5]),
    .port_clk_6    (port_clk[6]),
    .port_clk_7    (port_clk[7]),
    .port_rst_n_0  (port_rst_n[0]),
    .port_rst_n_1  (port_rst_n[1]),
    .port_rst_n_2  (port_rst_n[2]),
    .port_rst_n_3  (port_rst_n[3]),
    .port_rst_n_4  (port_rst_n[4]),
    .port_rst_n_5  (port_rst_n[5]),
    .port_rst_n_6  (port_rst_n[6]),
    .port_rst_n_7  (port_rst_n[7]),
    .adc_data_0    (adc_data[0]),
    .adc_data_1    (adc_data[1]),
    .adc_data_2    (adc_data[2]),
    .adc_data_3    (adc_data[3]),
    .adc_data_4    (adc_data[4]),
    .adc_data_5    (adc_data[5]),
    .adc_data_6    (adc_data[6]),
    .adc_data_7    (adc_data[7]),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .tr_valid      (tr_valid),
    .tr_advance    (tr_advance),
    .fft_data      (fft_data),
    .fft_valid     (fft_valid),
    .fft_sob       (fft_sob),
    .scan_en       (scan_en),
    .scan_port_in  (scan_port_in),
    .scan_port_out (scan_port_out),
    .scan_core_in  (scan_core_in),
    .scan_core_out (scan_core_out),
    .scan_apb_in   (scan_apb_in),
    .scan_apb_out  (scan_apb_out)
  );

  // reporting
  function automatic void fail(input string message);
    errors++;
    if (printed < PRINT_LIMIT)
      $display("ERROR %0.3f ns: %s", $realtime, message);
    else if (printed == PRINT_LIMIT)
      $display("ERROR further errors are counted without a message");
    printed++;
  endfunction

  function automatic void note(input string message);
    if (verbose)
      $display("note %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void group_begin(input string name);
    group_name = name;
    group_errors = errors;
  endfunction

  function automatic void group_end(input string detail);
    if (errors == group_errors)
      $display("CHECK %s: pass, %s", group_name, detail);
    else
      $display("CHECK %s: FAIL (%0d errors), %s", group_name, errors - group_errors, detail);
  endfunction

  function automatic string access_name(input bit write);
    string name;
    name = "read";
    if (write)
      name = "write";
    return name;
  endfunction

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_next() % limit);
  endfunction

  // stimulus settings
  int pattern_period = 2 * SPREAD_LIMIT + 11;
  logic [63:0] pattern_value = 64'h3c5a_96e1_0ff0_a580;
  logic [63:0] pattern [PORTS];
  bit biased = 1'b0;
  int bias [PORTS];
  logic [8:0] trim_gain [PORTS][8];
  logic [7:0] trim_offset [PORTS][8];

  // time index ranges in which every lane carries one sample value, or one port repeats its pattern
  longint level_from [2] = '{NEVER, NEVER};
  longint level_to [2] = '{NEVER, NEVER};
  logic [7:0] level_value [2][PORTS];
  longint echo_from = NEVER;
  longint echo_to = NEVER;
  int echo_port = 0;
  int echo_offset = 0;
  int steady_port = -1;
  longint steady_from = NEVER;
  longint steady_to = NEVER;
  logic [7:0] steady_value = '0;

  function automatic logic [63:0] lane_word(input longint index, input int p);
    for (int w = 0; w < 2; w++)
      if (index >= level_from[w] && index < level_to[w])
        return {8{level_value[w][p]}};
    if (p == steady_port && index >= steady_from && index < steady_to)
      return {8{steady_value}};
    if (p == echo_port && index >= echo_from && index < echo_to && index % pattern_period == echo_offset)
      return pattern[p];
    return port_word(index, p, pattern_period, pattern[p], biased, bias[p]);
  endfunction

  typedef int latency_set [PORTS];

  // port clocks: slot k rises at (k + 2) x period + phase, and carries time index k - latency
  real phase [PORTS];
  real phase_low [PORTS];
  real phase_high [PORTS];
  real phase_rate [PORTS];
  int wander [PORTS];
  int latency [PORTS];
  int skip_edges [PORTS];
  int extra_edges [PORTS];
  bit clock_stopped [PORTS];
  longint port_slot [PORTS];

  // a change of period restarts the slot times at the change, so that no port clock stalls or races
  real rate_time = 0.0;
  longint rate_slot [PORTS];

  // wander bound of each port clock against the core time base
  bit wander_check [PORTS];
  real wander_low [PORTS];
  real wander_high [PORTS];
  real wander_widest [PORTS];
  int wander_errors = 0;

  // peak-to-peak wander in periods, from power-up and in the sustained traffic, which a run beyond the
  // buffer's tolerance widens
  real wander_periods = 1.0;
  real wander_traffic = 1.0;
  real wander_start [PORTS];
  real wander_travel [PORTS];
  longint wander_slots [PORTS];

  function automatic void bench_defaults();
    for (int p = 0; p < PORTS; p++) begin
      port_clk[p] = 1'b0;
      port_rst_n[p] = 1'b0;
      adc_data[p] = '0;
      pattern[p] = pattern_value;
      bias[p] = 0;
      phase[p] = 0.0;
      phase_low[p] = 0.0;
      phase_high[p] = 0.0;
      phase_rate[p] = 0.0;
      wander[p] = 0;
      latency[p] = 0;
      skip_edges[p] = 0;
      extra_edges[p] = 0;
      clock_stopped[p] = 1'b0;
      port_slot[p] = 0;
      rate_slot[p] = -1;
      wander_check[p] = 1'b1;
      wander_low[p] = 0.0;
      wander_high[p] = 0.0;
      wander_widest[p] = 0.0;
      wander_start[p] = 0.0;
      wander_travel[p] = 0.0;
      wander_slots[p] = 0;
      for (int j = 0; j < 8; j++) begin
        trim_gain[p][j] = 9'h100;
        trim_offset[p][j] = 8'h00;
      end
    end
  endfunction

  function automatic real adc_delay();
    real latest;
    latest = (0.4 < 0.45 * period) ? 0.4 : 0.45 * period;
    return 0.05 + (latest - 0.05) * real'(random_below(1001)) / 1000.0;
  endfunction

  function automatic void step_phase(input int p);
    real next;
    if (wander[p] == 0)
      return;
    wander_travel[p] += (phase_rate[p] < 0.0) ? -phase_rate[p] : phase_rate[p];
    wander_slots[p]++;
    next = phase[p] + phase_rate[p];
    if (next > phase_high[p] || next < phase_low[p]) begin
      if (wander[p] == 2)
        phase_rate[p] = period * (0.0015 + 0.0035 * real'(random_below(1001)) / 1000.0) * (phase_rate[p] > 0.0 ? 1.0 : -1.0);
      phase_rate[p] = -phase_rate[p];
      next = (next > phase_high[p]) ? phase_high[p] - (next - phase_high[p]) : phase_low[p] + (phase_low[p] - next);
    end
    phase[p] = next;
  endfunction

  for (genvar p = 0; p < PORTS; p++) begin : g_port

    initial begin
      real rise;
      real hold;
      longint slot;
      wait (clocks_go);
      slot = 0;
      forever begin
        rise = rate_time + real'(slot - rate_slot[p] + 1) * period + phase[p];
        if (rise > $realtime)
          #(rise - $realtime);
        port_slot[p] = slot;
        if (clock_stopped[p] || skip_edges[p] > 0) begin
          if (skip_edges[p] > 0)
            skip_edges[p]--;
        end else begin
          hold = adc_delay();
          port_clk[p] = 1'b1;
          #(hold);
          adc_data[p] = lane_word(TIME_ORIGIN + slot - latency[p], p);
          #(period / 2.0 - hold);
          port_clk[p] = 1'b0;

          // a second edge inside the slot repeats the word
          if (extra_edges[p] > 0) begin
            extra_edges[p]--;
            #(period / 8.0);
            port_clk[p] = 1'b1;
            #(period / 8.0);
            port_clk[p] = 1'b0;
          end
        end
        slot++;
        step_phase(p);
      end
    end

    initial begin
      longint edges;
      real first;
      real offset;
      bit started;
      started = 1'b0;
      edges = 0;
      first = 0.0;
      forever begin
        @(posedge port_clk[p]);
        if (!wander_check[p]) begin
          started = 1'b0;
        end else if (!started) begin
          started = 1'b1;
          edges = 0;
          first = $realtime;
          wander_low[p] = 0.0;
          wander_high[p] = 0.0;
        end else begin
          edges++;
          offset = $realtime - first - real'(edges) * period;
          if (offset < wander_low[p])
            wander_low[p] = offset;
          if (offset > wander_high[p])
            wander_high[p] = offset;
          if (wander_high[p] - wander_low[p] > wander_widest[p])
            wander_widest[p] = wander_high[p] - wander_low[p];
          if (wander_high[p] - wander_low[p] > period * wander_limit() + 1.0e-6) begin
            fail($sformatf("port_clk_%0d phase offset spans %0.4f ns, more than %0.2f periods", p,
                           wander_high[p] - wander_low[p], wander_limit()));
            wander_errors++;
            started = 1'b0;
          end
        end
      end
    end

  end

  function automatic real wander_limit();
    return (wander_traffic > wander_periods) ? wander_traffic : wander_periods;
  endfunction

  // each port's phase runs at its own rate between its own bounds, one period apart, from its own start.
  // Even ports keep their rate, odd ports draw a new one at each turn.
  function automatic void ports_wander();
    for (int p = 0; p < PORTS; p++) begin
      wander[p] = (p % 2 == 0) ? 1 : 2;
      phase_low[p] = period * 0.03 * real'(p);
      phase_high[p] = phase_low[p] + period * wander_periods;
      phase[p] = phase_low[p] + period * wander_periods * real'(random_below(1001)) / 1000.0;
      phase_rate[p] = period * (0.0018 + 0.0004 * real'(p)) * ((random_next() & 1) != 0 ? 1.0 : -1.0);
      wander_start[p] = phase[p];
    end
    latency = skews(SPREAD_LIMIT * 2 / 3, 0);
  endfunction

  // widens every port's bounds about its present phase
  function automatic void ports_wander_widen(input real periods);
    for (int p = 0; p < PORTS; p++) begin
      phase_low[p] = phase[p] - period * periods / 2.0;
      phase_high[p] = phase[p] + period * periods / 2.0;
    end
  endfunction

  // lane skews spread over 0 to the given spread, shifted by a whole number of cycles
  function automatic latency_set skews(input int spread, input int shift);
    latency_set values;
    values = '{spread / 4, spread * 2 / 3, 0, spread, spread / 2, spread / 8, spread * 5 / 6, spread / 3};
    for (int p = 0; p < PORTS; p++)
      values[p] += shift;
    return values;
  endfunction

  // identical static phases give every lane the same buffer latency, so arrivals differ by latency alone
  function automatic void ports_static(input real fraction);
    for (int p = 0; p < PORTS; p++) begin
      wander[p] = 0;
      phase[p] = period * fraction;
      phase_low[p] = phase[p];
      phase_high[p] = phase[p];
      phase_rate[p] = 0.0;
    end
    latency = '{9, 9, 9, 9, 9, 9, 9, 9};
  endfunction

  // moves every core and port clock to a new period from the next slot on. The wander bound is measured
  // against one period, so its check stops here.
  function automatic void change_period(input real value);
    for (int p = 0; p < PORTS; p++) begin
      wander_check[p] = 1'b0;
      rate_slot[p] = port_slot[p] + 2;
    end
    rate_time = $realtime;
    period = value;
  endfunction

  // clocks
  initial begin
    wait (clocks_go);
    forever begin
      #(period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    wait (clocks_go);
    #(APB_START);
    forever begin
      apb_clk = 1'b1;
      #(APB_PERIOD / 2.0);
      apb_clk = 1'b0;
      #(APB_PERIOD / 2.0);
    end
  end

  longint core_edge = 0;

  always @(posedge core_clk)
    core_edge++;

  // scoreboard

  // the beat length is a variable, not a constant. A constant bound lets the simulator unroll the sample loops
  // and multiplies the bench's build time.
  int beat_samples = 64;
  int board_state = IDLE;
  bit lock_allowed = 1'b0;
  int lock_count = 0;
  int lock_skip = 0;
  longint ring_origin = 0;
  longint first_beat_edge = 0;
  longint block_edge [16];
  longint block_start [16];
  longint newest = 0;
  longint current = 0;
  int lag_now = RESTART_LAG;
  int net_sum = 0;
  int restart_net = 0;
  int decisions = 0;
  int long_count = 0;
  int short_count = 0;
  int decided_pending = 0;
  int decided_interval = 0;
  bit loss_on = 1'b0;
  longint loss_first = 0;
  longint loss_last = 0;
  longint mask_from = NEVER;
  bit cut_on = 1'b0;
  longint cut_edge = 0;
  bit start_seen [64];
  longint blocks_done = 0;
  longint samples_done = 0;
  longint samples_masked = 0;
  longint sample_errors = 0;
  longint last_sob_edge = -1;
  longint interval_total = 0;
  longint interval_count = 0;
  longint align_blocks = 0;
  longint align_misaligned = 0;
  bit align_block_off = 1'b0;
  bit port_off [PORTS];
  longint cache_index [2] = '{-1, -1};
  logic [63:0] cache_words [2][PORTS];
  int cache_next = 0;

  function automatic int block_slot(input longint n);
    return int'(n % 16);
  endfunction

  function automatic void cache_clear();
    cache_index[0] = -1;
    cache_index[1] = -1;
  endfunction

  function automatic logic [15:0] expected_sample(input longint index, input int position);
    int slot;
    int k;
    int j;
    slot = -1;
    for (int c = 0; c < 2; c++)
      if (cache_index[c] == index)
        slot = c;
    if (slot < 0) begin
      slot = cache_next;
      cache_next ^= 1;
      cache_index[slot] = index;
      for (int p = 0; p < PORTS; p++)
        cache_words[slot][p] = lane_word(index, p);
    end
    k = position / 8;
    j = position % 8;
    return {trim(cache_words[slot][k][8*j +: 8], trim_gain[k][j], trim_offset[k][j]),
            trim(cache_words[slot][4+k][8*j +: 8], trim_gain[4+k][j], trim_offset[4+k][j])};
  endfunction

  function automatic void decide();
    int pending;
    int interval;
    longint n;
    pending = lag_now - net_sum;
    if (pending < 192) begin
      interval = 7;
      lag_now = pending + 32;
      long_count++;
    end else if (pending > 3968) begin
      interval = 5;
      lag_now = pending - 32;
      short_count++;
    end else begin
      interval = 6;
      lag_now = pending;
    end
    decided_pending = pending;
    decided_interval = interval;
    n = newest + 1;
    block_edge[block_slot(n)] = block_edge[block_slot(newest)] + interval;
    block_start[block_slot(n)] = block_start[block_slot(newest)] + 192 + net_sum;
    newest = n;
    net_sum = 0;
    decisions++;
  endfunction

  function automatic bit lock_match(input longint index);
    for (int i = 0; i < beat_samples; i++)
      if (fft_data[16*i +: 16] !== expected_sample(index + i / 32, i % 32))
        return 1'b0;
    return 1'b1;
  endfunction

  // the first block after a restart starts at ring sample 0, so its first beat names the time index of ring cycle 0
  function automatic void lock(input longint at_edge);
    longint top;
    longint found;
    top = TIME_ORIGIN + port_slot[0] + 4;
    found = -1;
    for (longint index = top; index > top - 800 && found < 0; index--)
      if (lock_match(index))
        found = index;
    if (found < 0) begin
      fail($sformatf("first block after training matches no aligned time index (sample 0 is %h)", fft_data[15:0]));
      lock_skip = 3;
      lock_allowed = 1'b0;
      return;
    end
    ring_origin = found;
    first_beat_edge = at_edge;
    board_state = RUNNING;
    lock_allowed = 1'b0;
    lock_count++;
    loss_on = 1'b0;
    cut_on = 1'b0;
    newest = 0;
    current = 0;
    block_edge[0] = at_edge;
    block_start[0] = 0;
    lag_now = RESTART_LAG;
    net_sum = history_net(at_edge - RESTART_TO_FIRST_BEAT, at_edge - 5);
    restart_net = net_sum;
    last_sob_edge = -1;
    decide();
    net_sum = history_net(at_edge - 4, at_edge);
    note($sformatf("locked at edge %0d on time index %0d, commands at R-2 to R+2: %0d %0d %0d %0d %0d, at B0-6 to B0-4: %0d %0d %0d",
                   at_edge, found, history_net(at_edge - 73, at_edge - 73), history_net(at_edge - 72, at_edge - 72),
                   history_net(at_edge - 71, at_edge - 71), history_net(at_edge - 70, at_edge - 70),
                   history_net(at_edge - 69, at_edge - 69), history_net(at_edge - 6, at_edge - 6),
                   history_net(at_edge - 5, at_edge - 5), history_net(at_edge - 4, at_edge - 4)));
  endfunction

  function automatic void stop_board();
    board_state = IDLE;
    loss_on = 1'b0;
    cut_on = 1'b0;
    mask_from = NEVER;
  endfunction

  function automatic void compare_beat(input longint n, input int beat);
    longint first;
    longint sample;
    longint index;
    logic [15:0] expected;
    logic [15:0] actual;
    int wrong;
    wrong = 0;
    first = block_start[block_slot(n)] + 64 * beat;
    for (int p = 0; p < PORTS; p++)
      port_off[p] = 1'b0;
    for (int i = 0; i < beat_samples; i++) begin
      sample = first + i;
      index = ring_origin + sample / 32;
      if (loss_on && index >= mask_from) begin
        samples_masked++;
        continue;
      end
      expected = expected_sample(index, int'(sample % 32));
      actual = fft_data[16*i +: 16];
      samples_done++;
      if (actual[15:8] !== expected[15:8])
        port_off[(sample % 32) / 8] = 1'b1;
      if (actual[7:0] !== expected[7:0])
        port_off[4 + (sample % 32) / 8] = 1'b1;
      if (actual !== expected) begin
        wrong++;
        sample_errors++;
        if (wrong == 1)
          fail($sformatf("block %0d beat %0d sample %0d (ring sample %0d, time %0d, position %0d) is %h, expected %h",
                         n, beat, i, sample, index, sample % 32, actual, expected));
      end
    end
    if (wrong > 1)
      fail($sformatf("block %0d beat %0d has %0d wrong samples", n, beat, wrong));
    if (wrong == beat_samples && beat == 0)
      report_shift(n);
    for (int p = 0; p < PORTS; p++)
      if (port_off[p]) begin
        align_block_off = 1'b1;
        report_port_shift(n, beat, p, first);
      end
    if (beat == 3) begin
      align_blocks++;
      if (align_block_off)
        align_misaligned++;
      align_block_off = 1'b0;
    end
  endfunction

  // names the sample instant that one port's samples in a beat come from, relative to the other ports
  function automatic void report_port_shift(input longint n, input int beat, input int p, input longint first);
    longint sample;
    longint index;
    int position;
    logic [7:0] actual;
    logic [7:0] expected;
    bit match;
    for (int shift = -48; shift <= 48; shift++) begin
      match = 1'b1;
      for (int i = 0; i < beat_samples && match; i++) begin
        sample = first + i;
        position = int'(sample % 32);
        if (position / 8 != p % 4)
          continue;
        index = ring_origin + sample / 32 + shift;
        actual = (p < 4) ? fft_data[16*i + 8 +: 8] : fft_data[16*i +: 8];
        expected = trim(lane_word(index, p)[8*(position % 8) +: 8], trim_gain[p][position % 8],
                        trim_offset[p][position % 8]);
        if (actual !== expected)
          match = 1'b0;
      end
      if (match) begin
        fail($sformatf("block %0d beat %0d: partition %0d is %0d cycles off the other partitions", n, beat, p, shift));
        return;
      end
    end
    fail($sformatf("block %0d beat %0d: samples of partition %0d match no sample instant within 48 cycles", n, beat,
                   p));
  endfunction

  // names the start that the first beat of a wrong block does match, if one lies near the prediction
  function automatic void report_shift(input longint n);
    longint predicted;
    bit match;
    predicted = block_start[block_slot(n)];
    for (int shift = -96; shift <= 96; shift++) begin
      match = 1'b1;
      for (int i = 0; i < beat_samples && match; i++)
        if (fft_data[16*i +: 16] !== expected_sample(ring_origin + (predicted + shift + i) / 32,
                                                     int'((predicted + shift + i) % 32)))
          match = 1'b0;
      if (match) begin
        fail($sformatf("block %0d starts at ring sample %0d, %0d from the predicted %0d", n, predicted + shift,
                       shift, predicted));
        return;
      end
    end
  endfunction

  function automatic longint decision_edge(input longint n);
    if (n == 0)
      return -NEVER;
    return block_edge[block_slot(n - 1)] - 4;
  endfunction

  function automatic void check_output(input longint e);
    bit valid;
    bit sob;
    longint n;
    longint beat;
    valid = fft_valid;
    sob = fft_sob;
    if (fft_valid !== 1'b0 && fft_valid !== 1'b1)
      fail("fft_valid is unknown");
    if (sob && !valid)
      fail("fft_sob high without fft_valid");

    if (board_state == IDLE) begin
      if (lock_skip > 0) begin
        lock_skip--;
        return;
      end
      if (!valid)
        return;
      if (lock_allowed && sob)
        lock(e);
      else begin
        fail("fft_valid high while no block is due");
        lock_skip = 3;
        sample_errors += 64;
      end
      if (board_state == IDLE)
        return;
    end

    n = current;
    beat = e - block_edge[block_slot(n)];
    if (cut_on && e >= cut_edge + 2) begin
      if (valid)
        fail("fft_valid high two edges after the core reset pin fell");
      stop_board();
      return;
    end
    if (beat < 0) begin
      if (valid) begin
        fail($sformatf("fft_valid high %0d edges before block %0d", -beat, n));
        sample_errors += 64;
      end
      return;
    end
    if (!valid) begin
      if (cut_on && e >= cut_edge) begin
        stop_board();
        return;
      end
      if (beat == 0 && loss_on && decision_edge(n) >= loss_first) begin
        note($sformatf("output stopped before block %0d, whose decision came %0d edges after the lane loss", n,
                       decision_edge(n) - loss_first));
        stop_board();
        return;
      end
      fail($sformatf("block %0d beat %0d missing", n, beat));
      sample_errors += 64 * (4 - beat);
      stop_board();
      lock_skip = 8;
      return;
    end
    if (beat == 0) begin
      if (!sob)
        fail($sformatf("block %0d first beat without fft_sob", n));
      if (loss_on && decision_edge(n) > loss_last)
        fail($sformatf("block %0d started after the output should have stopped", n));
      if (last_sob_edge >= 0) begin
        interval_total += e - last_sob_edge;
        interval_count++;
      end
      last_sob_edge = e;
      start_seen[int'(block_start[block_slot(n)] % 64)] = 1'b1;
    end else if (sob) begin
      fail($sformatf("fft_sob high on beat %0d of block %0d", beat, n));
    end
    compare_beat(n, int'(beat));
    if (beat == 3) begin
      current++;
      blocks_done++;
    end
  endfunction

  // timing-recovery commands
  int command_mode = COMMANDS_NONE;
  int command_rate = 0;
  bit force_commands = 1'b0;
  bit idle_commands = 1'b0;
  bit history_valid [256] = '{default: 1'b0};
  bit history_advance [256] = '{default: 1'b0};
  longint schedule_edge [$];
  bit schedule_advance [$];

  function automatic void schedule_command(input longint at_edge, input bit advance);
    schedule_edge.push_back(at_edge);
    schedule_advance.push_back(advance);
  endfunction

  function automatic void drive_command(input longint at_edge);
    bit send;
    bit advance;
    send = 1'b0;
    advance = random_next() % 2 == 1;
    if (force_commands) begin
      send = random_below(2) == 1;
    end else if (idle_commands && board_state == IDLE) begin
      send = 1'b1;
      advance = 1'b1;
    end else if (board_state == RUNNING && !loss_on && !cut_on) begin
      case (command_mode)
        COMMANDS_RANDOM: send = random_below(1000) < command_rate;
        COMMANDS_ADVANCE: begin
          send = 1'b1;
          advance = 1'b1;
        end
        COMMANDS_RETARD: begin
          send = 1'b1;
          advance = 1'b0;
        end
        default: send = 1'b0;
      endcase
    end
    while (schedule_edge.size() > 0 && schedule_edge[0] < at_edge) begin
      fail($sformatf("command for edge %0d was scheduled too late", schedule_edge[0]));
      void'(schedule_edge.pop_front());
      void'(schedule_advance.pop_front());
    end
    if (schedule_edge.size() > 0 && schedule_edge[0] == at_edge) begin
      if (board_state == RUNNING && !loss_on && !cut_on) begin
        send = 1'b1;
        advance = schedule_advance[0];
      end
      void'(schedule_edge.pop_front());
      void'(schedule_advance.pop_front());
    end
    tr_valid = send;
    tr_advance = advance;
    history_valid[at_edge % 256] = send;
    history_advance[at_edge % 256] = advance;
  endfunction

  // commands sampled from the restart edge R = B0 - 71 up to B0 - 5 move block 1
  function automatic int history_net(input longint first, input longint last);
    int net;
    net = 0;
    for (longint e = first; e <= last; e++)
      if (history_valid[e % 256])
        net += history_advance[e % 256] ? 1 : -1;
    return net;
  endfunction

  // outputs are read half a period after the edge that registered them
  always @(negedge core_clk) begin
    if (checking) begin
      if (board_state == RUNNING) begin
        if (tr_valid)
          net_sum += tr_advance ? 1 : -1;
        if (core_edge == block_edge[block_slot(newest)] - 5)
          decide();
      end
      check_output(core_edge);
      drive_command(core_edge + 1);
    end
  end

  function automatic void loss_begin(input int window);
    if (board_state != RUNNING || loss_on)
      return;
    loss_on = 1'b1;
    loss_first = core_edge;
    loss_last = (window < 0) ? NEVER : core_edge + window;
    mask_from = ring_origin + (core_edge - (first_beat_edge - RESTART_TO_FIRST_BEAT)) - 8;
  endfunction

  function automatic void loss_close(input int margin);
    if (loss_on && loss_last == NEVER)
      loss_last = core_edge + margin;
  endfunction

  function automatic void core_reset_assert();
    core_rst_n = 1'b0;
    if (board_state == RUNNING && !cut_on) begin
      cut_on = 1'b1;
      cut_edge = core_edge + 1;
    end
    lock_allowed = 1'b0;
    for (int p = 0; p < PORTS; p++)
      for (int j = 0; j < 8; j++) begin
        trim_gain[p][j] = 9'h100;
        trim_offset[p][j] = 8'h00;
      end
    cache_clear();
  endfunction

  // apb master
  real apb_free_at = -1.0;
  real apb_setup_at = 0.0;
  real apb_done_at = 0.0;
  bit apb_abort = 1'b0;
  bit apb_timing = 1'b1;
  int apb_waits = 0;
  int apb_reset_edges = 0;

  always @(negedge apb_rst_n) begin
    apb_abort = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  end

  always @(posedge apb_clk) begin
    if (apb_rst_n)
      apb_reset_edges = 0;
    else begin
      apb_reset_edges++;
      if (checking && apb_reset_edges >= 4 && apb_pready === 1'b1)
        fail("apb_pready high while the APB reset is asserted");
    end
  end

  // one process runs every access, so that its sequence is built once
  bit request_write = 1'b0;
  int request_address = 0;
  logic [31:0] request_data = '0;
  logic [31:0] reply_data = '0;
  bit reply_error = 1'b0;
  bit reply_answered = 1'b0;
  int requests = 0;
  int replies = 0;

  initial begin
    int waits;
    bit follows;
    forever begin
      wait (requests != replies);
      reply_data = '0;
      reply_error = 1'b0;
      reply_answered = 1'b0;
      follows = ($realtime == apb_free_at);
      if (!follows) begin
        @(posedge apb_clk);
        #1.0;
      end
      apb_abort = 1'b0;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = request_write;
      apb_paddr = 12'(request_address);
      apb_pwdata = request_write ? request_data : random_next();
      apb_setup_at = $realtime - 1.0 + APB_PERIOD;
      #(APB_PERIOD);
      if (!apb_abort)
        apb_penable = 1'b1;
      waits = 0;
      forever begin
        #(APB_PERIOD - 2.0);
        if (apb_abort)
          break;
        if (apb_pready === 1'b1) begin
          reply_answered = 1'b1;
          reply_data = apb_prdata;
          reply_error = apb_pslverr;
          apb_done_at = $realtime + 1.0;
          if ((request_write || apb_pslverr === 1'b1) && apb_prdata !== '0)
            fail($sformatf("%s of %h ended %s with apb_prdata %h", access_name(request_write), request_address,
                           (apb_pslverr === 1'b1) ? "with PSLVERR" : "OKAY", apb_prdata));
          apb_waits = waits;
          if (apb_timing && waits != (follows ? 4 : 3))
            fail($sformatf("APB %s of %h took %0d wait states, expected %0d", access_name(request_write),
                           request_address, waits, follows ? 4 : 3));
          #2.0;
          break;
        end
        if (apb_pslverr === 1'b1)
          fail("apb_pslverr high without apb_pready");
        waits++;
        if (waits > 30) begin
          fail($sformatf("APB %s of %h not answered in 30 cycles", access_name(request_write), request_address));
          #2.0;
          break;
        end
        #2.0;
      end
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_free_at = $realtime;
      replies++;
    end
  end

  task automatic apb_access(input bit write, input int address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit answered);
    request_write = write;
    request_address = address;
    request_data = data;
    requests++;
    wait (replies == requests);
    read_data = reply_data;
    error = reply_error;
    answered = reply_answered;
  endtask

  task automatic apb_write(input int address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    bit answered;
    apb_access(1'b1, address, data, unused, error, answered);
  endtask

  task automatic apb_read(input int address, output logic [31:0] data, output bit error);
    bit answered;
    apb_access(1'b0, address, '0, data, error, answered);
  endtask

  task automatic write_ok(input int address, input logic [31:0] data);
    bit error;
    apb_write(address, data, error);
    if (error)
      fail($sformatf("write of %h to %h ended with PSLVERR", data, address));
  endtask

  task automatic read_ok(input int address, output logic [31:0] data);
    bit error;
    apb_read(address, data, error);
    if (error)
      fail($sformatf("read of %h ended with PSLVERR", address));
  endtask

  task automatic expect_read(input int address, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    read_ok(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: %h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  task automatic expect_error(input bit write, input int address, input string what);
    logic [31:0] data;
    bit error;
    bit answered;
    apb_access(write, address, random_next(), data, error, answered);
    if (answered && !error)
      fail($sformatf("%s: %s of %h ended without PSLVERR", what, access_name(write), address));
  endtask

  function automatic int part_address(input int p, input int word);
    return 'h100 + 'h40 * p + 4 * word;
  endfunction

  // waits
  task automatic cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic apb_cycles(input int count);
    repeat (count) @(posedge apb_clk);
  endtask

  task automatic wait_blocks(input int count);
    longint target;
    int guard;
    target = blocks_done + count;
    guard = 0;
    while (blocks_done < target && guard < 8 * count + 40) begin
      @(negedge core_clk);
      guard++;
    end
    if (blocks_done < target)
      fail($sformatf("only %0d of %0d blocks arrived", count - (target - blocks_done), count));
  endtask

  task automatic wait_idle(input int limit);
    int guard;
    guard = 0;
    while (board_state != IDLE && guard < limit) begin
      @(negedge core_clk);
      guard++;
    end
    if (board_state != IDLE) begin
      fail("the output did not stop");
      stop_board();
    end
  endtask

  task automatic wait_decision();
    int seen;
    int guard;
    seen = decisions;
    guard = 0;
    while (decisions == seen && guard < 200) begin
      @(decisions or negedge core_clk);
      guard++;
    end
    if (decisions == seen)
      fail("no block decision came");
  endtask

  // setup
  task automatic power_up();
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    for (int p = 0; p < PORTS; p++)
      port_rst_n[p] = 1'b0;
    clocks_go = 1'b1;
    #15.0;
    for (int p = 0; p < PORTS; p++) begin
      port_rst_n[p] = 1'b1;
      #0.37;
    end
    #40.0;
    apb_rst_n = 1'b1;
    #4.1;
    core_rst_n = 1'b1;
    cycles(8);
    checking = 1'b1;

    // the core side holds its acknowledge for 63 cycles after its reset
    cycles(80);
  endtask

  task automatic program_pattern();
    write_ok(BROADCAST + 4 * PATTERN_LO, pattern_value[31:0]);
    write_ok(BROADCAST + 4 * PATTERN_HI, pattern_value[63:32]);
    for (int p = 0; p < PORTS; p++)
      pattern[p] = pattern_value;
    cache_clear();
  endtask

  task automatic set_trim(input int p, input int j, input logic [8:0] gain, input logic [7:0] offset);
    write_ok(part_address(p, j), {8'h00, offset, 7'h00, gain});
    trim_gain[p][j] = gain;
    trim_offset[p][j] = offset;
    cache_clear();
  endtask

  task automatic program_trims();
    logic [8:0] gains [8] = '{9'h101, 9'h12c, 9'h0c8, 9'h1ff, 9'h080, 9'h100, 9'h180, 9'h0fa};
    logic [7:0] offsets [8] = '{8'h00, 8'hfb, 8'h07, 8'h00, 8'h64, 8'h9c, 8'h03, 8'h7f};
    for (int j = 0; j < 8; j++) begin
      write_ok(BROADCAST + 4 * j, {8'h00, offsets[j], 7'h00, gains[j]});
      for (int p = 0; p < PORTS; p++) begin
        trim_gain[p][j] = gains[j];
        trim_offset[p][j] = offsets[j];
      end
    end
    set_trim(5, 2, 9'h1ff, 8'h81);
    set_trim(2, 6, 9'h0c0, 8'h10);
    cache_clear();
  endtask

  longint arm_edge = 0;

  task automatic train(input int outcome, output bit trained, output int spread);
    logic [31:0] value;
    bit seen;
    int locks_before;
    bit was_running;
    was_running = (board_state == RUNNING);
    locks_before = lock_count;
    lock_allowed = (outcome != EXPECT_ERROR);
    loss_begin(-1);
    arm_edge = core_edge;
    write_ok(TRAIN, 32'h1);
    loss_close(4);
    if (was_running)
      wait_idle(200);

    trained = 1'b0;
    seen = 1'b0;
    value = '0;
    for (int i = 0; i < 30 && !seen; i++) begin
      read_ok(TRAIN, value);
      if (value[1]) begin
        trained = 1'b1;
        seen = 1'b1;
      end else if (value[2]) begin
        seen = 1'b1;
      end
    end
    if (!seen)
      fail("training neither completed nor ended with an error");
    if (value[1] && value[2])
      fail("TRAIN shows trained and error together");
    if (outcome == EXPECT_TRAINED && !trained)
      fail("training ended with an error");
    if (outcome == EXPECT_ERROR && trained)
      fail("training completed where it must end with an error");

    read_ok(SPREAD, value);
    spread = int'(value[5:0]);

    if (trained && outcome != EXPECT_ERROR) begin
      for (int i = 0; i < 400 && lock_count == locks_before; i++)
        @(negedge core_clk);
      if (lock_count == locks_before)
        fail("trained, but no block came out");
    end else begin
      lock_allowed = 1'b0;
      if (lock_count != locks_before)
        fail("blocks came out although training ended with an error");
    end
  endtask

  function automatic bit phases_static();
    for (int p = 0; p < PORTS; p++)
      if (wander[p] != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // waits for an apb edge at a chosen phase of the pattern period, so that the next arm lands there
  task automatic wait_arm_phase(input int residue, input int width);
    int guard;
    guard = 0;
    forever begin
      @(posedge apb_clk);
      guard++;
      if ((core_edge - residue) % pattern_period < width || guard > 300)
        break;
    end
  endtask

  // arms at the next apb edge whose phase of the pattern period falls in a class not yet armed
  bit phase_done [64];

  task automatic phase_sweep_begin();
    for (int c = 0; c < 64; c++)
      phase_done[c] = 1'b0;
  endtask

  // a period whose ratio to apb_clk is a small fraction reaches only some classes, and the sweep then ends early
  task automatic train_next_phase(input int classes, input int outcome, output bit armed, output bit trained,
                                  output int spread);
    int phase_class;
    int guard;
    guard = 0;
    armed = 1'b0;
    trained = 1'b0;
    spread = 0;
    forever begin
      @(posedge apb_clk);
      guard++;
      phase_class = int'((core_edge % pattern_period) * classes / pattern_period);
      if (!phase_done[phase_class] || guard > 300)
        break;
    end
    if (phase_done[phase_class])
      return;
    phase_done[phase_class] = 1'b1;
    armed = 1'b1;
    train(outcome, trained, spread);
  endtask

  // an arm that falls between the lanes' arrivals of one pattern copy pairs early lanes with the next copy.
  // Training then ends with an error and a spread of at least the period less the lane spread, so the arm is
  // repeated half a period later.
  int train_attempts = 0;

  task automatic train_ok();
    bit trained;
    int spread;
    int attempts;
    int skew;
    skew = latency_spread();
    trained = 1'b0;
    attempts = 0;
    while (!trained && attempts < 4) begin
      if (attempts > 0)
        wait_arm_phase(int'((arm_edge + pattern_period / 2) % pattern_period), 3);
      train(EXPECT_EITHER, trained, spread);
      attempts++;
      train_attempts++;
      if (!trained && spread < pattern_period - skew - 2)
        fail($sformatf("training error with SPREAD %0d, lanes are %0d cycles apart and the pattern period is %0d",
                       spread, skew, pattern_period));
    end
    if (!trained)
      fail("training failed at four arm phases");
    else if (phases_static() ? spread != skew : (spread < skew - 1 || spread > skew + 1))
      fail($sformatf("trained with SPREAD %0d, lanes are %0d cycles apart", spread, skew));
  endtask

  function automatic int latency_spread();
    int low;
    int high;
    low = latency[0];
    high = latency[0];
    for (int p = 1; p < PORTS; p++) begin
      if (latency[p] < low)
        low = latency[p];
      if (latency[p] > high)
        high = latency[p];
    end
    return high - low;
  endfunction

  task automatic expect_delays(input string what);
    logic [31:0] low;
    logic [31:0] high;
    int latest;
    latest = latency[0];
    for (int p = 1; p < PORTS; p++)
      if (latency[p] > latest)
        latest = latency[p];
    for (int p = 0; p < 4; p++) begin
      low[8*p +: 8] = 8'(latest - latency[p]);
      high[8*p +: 8] = 8'(latest - latency[4 + p]);
    end
    expect_read(DELAY_LO, 32'h1f1f_1f1f, low, {what, ", DELAY_LO"});
    expect_read(DELAY_HI, 32'h1f1f_1f1f, high, {what, ", DELAY_HI"});
  endtask

  task automatic set_latencies(input latency_set values);
    loss_begin(-1);
    for (int p = 0; p < PORTS; p++)
      latency[p] = values[p];
  endtask

  // a run without two blocks in a row reports an interval that fails every goal
  function automatic real mean_interval();
    if (interval_count == 0)
      return 999.0;
    return real'(interval_total) / real'(interval_count);
  endfunction

  // runs

  // STATUS of each partition in turn while the traffic runs, for the range of its synchronized fill
  bit fill_polling = 1'b0;
  bit fill_polled = 1'b1;
  int fill_low [PORTS];
  int fill_high [PORTS];
  int fill_reads [PORTS];
  int fill_down [PORTS];

  task automatic poll_fill();
    logic [31:0] value;
    int p;
    for (int q = 0; q < PORTS; q++) begin
      fill_low[q] = 15;
      fill_high[q] = 0;
      fill_reads[q] = 0;
      fill_down[q] = 0;
    end
    p = 0;
    fill_polled = 1'b0;
    while (fill_polling) begin
      read_ok(part_address(p, STATUS), value);
      if (value[1:0] !== 2'b11) begin
        if (fill_down[p] == 0)
          fail($sformatf("STATUS of partition %0d reads %h in the sustained run, lane down", p, value));
        fill_down[p]++;
      end else begin
        fill_reads[p]++;
        if (int'(value[7:4]) < fill_low[p])
          fill_low[p] = int'(value[7:4]);
        if (int'(value[7:4]) > fill_high[p])
          fill_high[p] = int'(value[7:4]);
      end
      p = (p + 1) % PORTS;
    end
    fill_polled = 1'b1;
  endtask

  task automatic run_workload();
    logic [31:0] value;
    int slips;
    int port_slips [PORTS];
    real from_ns;
    real to_ns;
    longint from_edge;
    longint from_samples;
    longint window_cycles;
    longint window_samples;
    longint window_blocks;
    longint window_misaligned;
    string detail;
    ports_wander();
    power_up();

    group_begin("workload setup and training");
    program_pattern();
    program_trims();
    train_ok();
    group_end($sformatf("lane skews of %0d cycles", latency_spread()));

    // a run beyond the buffer's tolerance widens the wander once the lanes are trained
    if (wander_traffic != wander_periods)
      ports_wander_widen(wander_traffic);

    group_begin("workload traffic");
    from_ns = $realtime;
    from_edge = core_edge;
    from_samples = samples_done;
    align_blocks = 0;
    align_misaligned = 0;
    fill_polling = 1'b1;
    fork
      poll_fill();
    join_none
    wait_blocks(500);
    to_ns = $realtime;
    window_cycles = core_edge - from_edge;
    window_samples = samples_done - from_samples;
    window_blocks = align_blocks;
    window_misaligned = align_misaligned;
    fill_polling = 1'b0;
    wait (fill_polled);
    group_end($sformatf("%0d blocks in %0d cycles, mean interval %0.3f cycles", window_blocks, window_cycles,
                        mean_interval()));

    group_begin("elastic buffers and alignment");
    slips = 0;
    detail = "";
    for (int p = 0; p < PORTS; p++) begin
      read_ok(part_address(p, SLIPS), value);
      port_slips[p] = int'(value[15:0]);
      slips += port_slips[p];
      if (port_slips[p] != 0)
        fail($sformatf("%0d slips of the elastic buffer of partition %0d in the sustained run", port_slips[p], p));
      if (fill_reads[p] == 0)
        fail($sformatf("no STATUS read of partition %0d in the sustained run", p));
      else if (fill_low[p] < 4 || fill_high[p] > 8)
        fail($sformatf("synchronized fill of partition %0d read %0d to %0d, outside 4 to 8", p, fill_low[p],
                       fill_high[p]));
      if (p > 0)
        detail = {detail, ", "};
      if (fill_reads[p] > 0)
        detail = {detail, $sformatf("%0d to %0d", fill_low[p], fill_high[p])};
      else
        detail = {detail, "down"};
    end
    if (window_misaligned != 0)
      fail($sformatf("%0d of %0d blocks with a partition off the others' sample instant", window_misaligned,
                     window_blocks));
    group_end($sformatf("%0d slips, %0d of %0d blocks misaligned, fill by partition %s", slips, window_misaligned,
                        window_blocks, detail));

    group_begin("workload registers");
    expect_read(TRAIN, 32'he, 32'ha, "TRAIN trained and running");
    expect_read(LANES, 32'hff, 32'hff, "LANES");
    expect_read(LAG, 32'h1fff, RESTART_LAG, "LAG");
    expect_read(INTERVALS, 32'hffff_ffff, 32'h0, "INTERVALS");
    wait_blocks(4);
    group_end("trained, every lane up, lag and intervals unchanged");

    $display("FIGURE block_interval_cycles %0.3f", mean_interval());
    $display("FIGURE eb_slips %0d", slips);
    $display("FIGURE sample_errors %0d", sample_errors);
    $display("FIGURE steady_from_ns %0.1f", from_ns);
    $display("FIGURE steady_to_ns %0.1f", to_ns);
    $display("FIGURE sustained_cycles %0d", window_cycles);
    $display("FIGURE samples_checked %0d", window_samples);
    $display("FIGURE blocks_checked %0d", window_blocks);
    $display("FIGURE misaligned_blocks %0d", window_misaligned);
    for (int p = 0; p < PORTS; p++) begin
      $display("FIGURE wander_amplitude_ps_%0d %0.1f", p, 1000.0 * (phase_high[p] - phase_low[p]));
      $display("FIGURE wander_rate_ppm_%0d %0.0f", p, 1.0e6 * wander_travel[p] / (period * real'(wander_slots[p])));
      $display("FIGURE wander_start_ps_%0d %0.1f", p, 1000.0 * wander_start[p]);
      $display("FIGURE wander_reached_ps_%0d %0.1f", p, 1000.0 * wander_widest[p]);
      $display("FIGURE eb_slips_%0d %0d", p, port_slips[p]);
    end
    for (int p = 0; p < PORTS; p++)
      if (fill_reads[p] > 0) begin
        $display("FIGURE eb_fill_low_%0d %0d", p, fill_low[p]);
        $display("FIGURE eb_fill_high_%0d %0d", p, fill_high[p]);
      end
  endtask

  // reads OFFSET four times at different distances in core cycles, so that an estimate that moves while the
  // buffer is stopped shows
  task automatic read_offset_held(input int p, input string what, output int estimate);
    logic [31:0] first;
    logic [31:0] value;
    read_ok(part_address(p, OFFSET), first);
    for (int i = 1; i <= 3; i++) begin
      cycles(i);
      read_ok(part_address(p, OFFSET), value);
      if (value[23:0] !== first[23:0])
        fail($sformatf("OFFSET of partition %0d reads %h and then %h %s", p, first[23:0], value[23:0], what));
    end
    estimate = int'($signed(first[23:0]));
  endtask

  // the buffer output is valid from 8 cycles after the core side sees the port reset end (the fifth port edge
  // and a two-flop synchronizer) until it sees the next reset (two or three port cycles and the synchronizer),
  // so a release of the given width gives width - 12 to width - 8 valid cycles, taken here with one cycle to
  // spare. The port carries one sample value over the run, so the estimate must lie on that value's
  // trajectory at one of those steps.
  task automatic offset_over_run(input int p, input int width, input logic [7:0] sample, output int steps);
    int first_estimate;
    int last_estimate;
    int estimate;
    loss_begin(LOSS_WINDOW);
    port_rst_n[p] = 1'b0;
    wait_idle(100);
    cycles(10);
    expect_read(part_address(p, STATUS), 32'hf, 32'h8, $sformatf("STATUS of partition %0d while its port is in reset", p));
    read_offset_held(p, "while its port is in reset", first_estimate);

    steady_port = p;
    steady_value = sample;
    steady_from = TIME_ORIGIN + port_slot[p];
    steady_to = NEVER;
    cache_clear();
    port_rst_n[p] = 1'b1;
    cycles(width);
    port_rst_n[p] = 1'b0;
    cycles(20);
    read_offset_held(p, "after one run of its buffer", last_estimate);

    estimate = first_estimate;
    steps = -1;
    for (int n = 0; n <= width && steps < 0; n++) begin
      if (estimate == last_estimate)
        steps = n;
      estimate = estimate + 8 * int'($signed(sample)) - (estimate >>> 8);
    end
    if (steps < 0)
      fail($sformatf("OFFSET of partition %0d went from %0d to %0d, which no number of words of %0d gives", p,
                     first_estimate, last_estimate, int'($signed(sample))));
    else if (steps < width - 13 || steps > width - 8)
      fail($sformatf("OFFSET of partition %0d took %0d steps in a run of %0d cycles, expected %0d to %0d", p, steps,
                     width, width - 13, width - 8));

    steady_to = TIME_ORIGIN + port_slot[p];
    cache_clear();
    port_rst_n[p] = 1'b1;
    cycles(40);
  endtask

  task automatic run_port_reset();
    int steps;
    logic [31:0] value;
    logic [31:0] offset_value;
    logic [31:0] train_value;
    ports_wander();
    power_up();
    program_pattern();
    train_ok();
    wait_blocks(20);

    group_begin("port reset pulse, partition 2");
    loss_begin(LOSS_WINDOW);
    port_rst_n[2] = 1'b0;
    #(period);
    port_rst_n[2] = 1'b1;
    read_ok(part_address(2, STATUS), value);
    if (value[3] !== 1'b1 || value[0] !== 1'b0)
      fail($sformatf("STATUS of partition 2 reads %h right after its reset, without the fault", value));
    wait_idle(100);
    expect_read(part_address(2, SLIPS), 32'hffff, 32'h0, "SLIPS of partition 2 after its reset");
    expect_read(LANES, 32'hff, 32'hfb, "LANES after the reset of partition 2");
    train_ok();
    wait_blocks(30);
    expect_read(LANES, 32'hff, 32'hff, "LANES after retraining");
    group_end("lane down, output stopped after the block in flight, no slip, retrained");

    group_begin("port reset of partition 6 with a new lane skew");
    loss_begin(LOSS_WINDOW);
    port_rst_n[6] = 1'b0;
    cycles(40);
    latency[6] = latency[6] + SPREAD_LIMIT / 3;
    cycles(5);
    port_rst_n[6] = 1'b1;
    read_ok(part_address(6, STATUS), value);
    if (value[3] !== 1'b1 || value[0] !== 1'b0)
      fail($sformatf("STATUS of partition 6 reads %h right after its reset, without the fault", value));
    wait_idle(100);
    expect_read(part_address(6, SLIPS), 32'hffff, 32'h0, "SLIPS of partition 6 after its reset");
    train_ok();
    wait_blocks(30);
    group_end($sformatf("retrained with lane skews of %0d cycles", latency_spread()));

    group_begin("arm while partition 0 is in reset");
    loss_begin(LOSS_WINDOW);
    port_rst_n[0] = 1'b0;
    wait_idle(100);
    cycles(10);
    read_ok(part_address(0, OFFSET), offset_value);
    if (offset_value[31:24] !== 8'h00)
      fail($sformatf("OFFSET of partition 0 reads %h, bits 31:24 set", offset_value));
    write_ok(part_address(0, OFFSET), ~offset_value);
    lock_allowed = 1'b0;
    write_ok(TRAIN, 32'h1);
    cycles(200);
    expect_read(TRAIN, 32'h6, 32'h4, "TRAIN after an arm with a lane in reset");
    expect_read(part_address(0, OFFSET), 32'hffff_ffff, offset_value,
                "OFFSET of partition 0 while its buffer is stopped, after a write to it");
    port_rst_n[0] = 1'b1;
    cycles(100);
    read_ok(TRAIN, train_value);
    if (train_value[1])
      fail("training completed with a lane whose fault was set while armed");
    expect_read(LANES, 32'h1, 32'h0, "LANES bit 0 after the port runs again");
    expect_read(part_address(0, STATUS), 32'he, 32'he, "STATUS of partition 0, running with the fault set");
    train_ok();
    wait_blocks(30);
    for (int p = 0; p < PORTS; p++)
      expect_read(part_address(p, SLIPS), 32'hffff, 32'h0, "SLIPS after port resets");
    expect_read(LANES, 32'hff, 32'hff, "LANES at the end");
    group_end("fault kept, training armed again once the port ran");

    group_begin("offset estimate over one run of the buffer, partition 5");
    offset_over_run(5, 60, 8'd100, steps);
    train_ok();
    wait_blocks(20);
    expect_read(LANES, 32'hff, 32'hff, "LANES after the run");
    group_end($sformatf("estimate held while stopped, %0d steps in a release of 60 cycles", steps));
  endtask

  // core reset against one APB access
  int core_case = 0;
  int core_okay = 0;
  int core_error = 0;

  task automatic core_reset_case(input bit write, input int length, input real offset, input bit commands);
    logic [31:0] value;
    logic [31:0] other;
    logic [31:0] data;
    bit error;
    bit answered;
    bit other_error;
    real setup;
    real fall;
    real rise;
    int target;
    int second;
    core_case++;
    target = part_address(1, PATTERN_LO);
    second = part_address(2, PATTERN_HI);
    value = {8'(8'hc0 + core_case), 24'(random_next())};
    other = {8'(8'h30 + core_case), 24'(random_next())};
    if (!write)
      write_ok(target, value);

    @(posedge apb_clk);
    #1.0;
    setup = $realtime - 1.0 + 2.0 * APB_PERIOD;
    fall = setup + offset;
    rise = fall + real'(length) * period;
    fork
      begin
        #(fall - $realtime);
        core_reset_assert();
        if (commands && length > 4) begin
          force_commands = 1'b1;
          #(real'(length - 3) * period);
          force_commands = 1'b0;
          #(3.0 * period);
        end else begin
          #(real'(length) * period);
        end
        core_rst_n = 1'b1;
      end
    join_none
    apb_access(write, target, value, data, error, answered);
    if (!answered)
      fail("access not answered around a core reset");
    if (error)
      core_error++;
    else
      core_okay++;
    note($sformatf("core reset case %0d: %s, %0d cycles at %0.1f ns, %s", core_case, access_name(write),
                   length, offset, error ? "PSLVERR" : "OKAY"));

    if (fall < setup && rise > setup && !error)
      fail($sformatf("%s started while the core was in reset ended OKAY", access_name(write)));
    if (fall >= setup && fall <= apb_done_at - 4.0 * APB_PERIOD && !error)
      fail($sformatf("%s in flight when the core reset came ended OKAY %0.1f ns later", access_name(write),
                     apb_done_at - fall));
    if (!write && !error && data !== ((rise <= setup) ? 32'h0 : value))
      fail($sformatf("read around a core reset returned %h with OKAY", data));

    // access in the first cycle after the release
    if (core_rst_n == 1'b0)
      wait (core_rst_n == 1'b1);
    apb_write(second, other, other_error);
    apb_cycles(6);
    if (write)
      expect_read(target, 32'hffff_ffff, (!error && rise <= setup) ? value : 32'h0,
                  $sformatf("write around a core reset, %0d cycles at %0.1f ns", length, offset));
    expect_read(second, 32'hffff_ffff, other_error ? 32'h0 : other, "write in the first cycle after a core reset");
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    bit error;
    bit answered;
    real setup;
    apb_timing = 1'b0;
    ports_wander();
    power_up();
    program_pattern();
    train_ok();
    wait_blocks(15);

    group_begin("core reset pulse of one cycle in mid-traffic");
    core_reset_case(1'b0, 1, 8.0, 1'b0);
    if (board_state != IDLE)
      fail("output still valid after the core reset");
    group_end("read in flight, output stopped");

    group_begin("core reset at each phase of an APB read and write");
    for (int w = 0; w < 2; w++) begin
      for (int o = 0; o < 7; o++)
        core_reset_case(w == 1, 1, -15.0 + 10.0 * real'(o), 1'b0);
      for (int o = 0; o < 3; o++)
        core_reset_case(w == 1, 25, -15.0 + 20.0 * real'(o), 1'b0);
    end
    group_end($sformatf("%0d accesses, %0d OKAY, %0d PSLVERR", core_case, core_okay, core_error));

    group_begin("training after core resets");
    apb_cycles(8);
    apb_timing = 1'b1;
    expect_read(TRAIN, 32'h2, 32'h0, "TRAIN after a core reset");
    program_pattern();
    train_ok();
    wait_blocks(15);
    group_end("retrained");

    group_begin("long core reset in mid-traffic with commands");
    apb_timing = 1'b0;
    core_reset_case(1'b1, 80, 3.0, 1'b1);
    group_end("write in flight");

    group_begin("access during a core reset");
    @(posedge apb_clk);
    #1.0;
    fork
      begin
        core_reset_assert();
        #(60.0 * period);
        core_rst_n = 1'b1;
      end
    join_none
    apb_cycles(4);
    apb_access(1'b0, part_address(3, PATTERN_LO), '0, data, error, answered);
    setup = apb_setup_at;
    if (!error)
      fail("read during a core reset ended without PSLVERR");
    if (apb_waits != 0)
      fail($sformatf("read during a core reset took %0d wait states", apb_waits));
    wait (core_rst_n == 1'b1);
    apb_write(part_address(3, PATTERN_HI), 32'h1234_5678, error);
    apb_cycles(6);
    expect_read(part_address(3, PATTERN_HI), 32'hffff_ffff, error ? 32'h0 : 32'h1234_5678,
                "write in the first cycle after a core reset");
    group_end("PSLVERR without waiting");

    group_begin("training after core reset, commands ignored");
    program_pattern();
    train_ok();
    wait_blocks(20);
    for (int p = 0; p < PORTS; p++)
      expect_read(part_address(p, SLIPS), 32'hffff, 32'h0, "SLIPS after core resets");
    expect_read(LANES, 32'hff, 32'hff, "LANES");
    group_end("every sample right");
  endtask

  task automatic run_apb_reset();
    int target;
    logic [31:0] held;
    logic [31:0] value;
    logic [31:0] data;
    bit error;
    bit answered;
    bit write;
    real setup;
    int phase_cycles;
    int length;
    ports_wander();
    power_up();
    program_pattern();
    program_trims();
    train_ok();
    wait_blocks(10);

    group_begin("APB reset during accesses, in mid-traffic");
    apb_timing = 1'b0;
    target = part_address(5, PATTERN_LO);
    held = pattern_value[31:0];
    for (int c = 0; c < 16; c++) begin
      write = c < 10;
      phase_cycles = write ? c / 2 : 1 + (c - 10) / 2;
      length = (c % 2 == 0) ? 1 : 4;
      value = random_next() | 32'h1;
      @(posedge apb_clk);
      #1.0;
      setup = $realtime - 1.0 + 2.0 * APB_PERIOD;
      fork
        begin
          #(setup + real'(phase_cycles) * APB_PERIOD - 4.0 - $realtime);
          apb_rst_n = 1'b0;
          #(real'(length) * APB_PERIOD);
          apb_rst_n = 1'b1;
        end
      join_none
      apb_access(write, target, value, data, error, answered);
      if (answered) begin
        if (error)
          fail("access ended with PSLVERR around an APB reset");
        else if (write)
          held = value;
        else if (data !== held)
          fail($sformatf("read around an APB reset returned %h, expected %h", data, held));
      end
      if (apb_rst_n == 1'b0)
        wait (apb_rst_n == 1'b1);
      apb_access(1'b0, target, '0, data, error, answered);
      if (!answered || error)
        fail("read in the first cycle after an APB reset not served");
      else if (data !== held && !(write && data === value))
        fail($sformatf("register reads %h after an APB reset in a write of %h, was %h", data, value, held));
      else
        held = data;
    end
    apb_cycles(4);
    apb_timing = 1'b1;
    group_end("each write done whole or not at all");

    group_begin("core registers kept through APB resets");
    expect_read(part_address(5, 2), 32'h00ff_01ff, {8'h00, trim_offset[5][2], 7'h00, trim_gain[5][2]}, "TRIM_2 of partition 5");
    expect_read(part_address(0, 3), 32'h00ff_01ff, {8'h00, trim_offset[0][3], 7'h00, trim_gain[0][3]}, "TRIM_3 of partition 0");
    expect_read(LANES, 32'hff, 32'hff, "LANES");
    expect_read(TRAIN, 32'he, 32'ha, "TRAIN");
    write_ok(target, pattern_value[31:0]);
    wait_blocks(20);
    group_end("data path undisturbed");
  endtask

  // steers the lag until a decision sees P at the target with the given command in its own cycle (1 advance,
  // -1 retard, 0 none). Steering moves by one command an edge and keeps P between the thresholds.
  task automatic decide_at(input int target, input int command);
    longint first;
    longint last;
    int needed;
    int moves;
    bit placed;
    int expected;
    placed = 1'b0;
    for (int tries = 0; tries < 100 && !placed && board_state == RUNNING; tries++) begin
      wait_decision();
      first = block_edge[block_slot(newest - 1)] - 3;
      last = block_edge[block_slot(newest)] - 5;
      needed = lag_now - target - command;
      if (needed >= first - last && needed <= last - first) begin
        for (int c = 0; c < (needed < 0 ? -needed : needed); c++)
          schedule_command(first + c, needed > 0);
        if (command != 0)
          schedule_command(last, command > 0);
        placed = 1'b1;
      end else begin
        moves = int'(last - first) + 1;
        if (needed > 0) begin
          moves = (moves < lag_now - 192) ? moves : lag_now - 192;
          moves = (moves < needed) ? moves : needed;
        end else begin
          moves = (moves < 3968 - lag_now) ? moves : 3968 - lag_now;
          moves = (moves < -needed) ? moves : -needed;
        end
        for (int c = 0; c < moves; c++)
          schedule_command(first + c, needed > 0);
      end
    end
    if (!placed) begin
      fail($sformatf("the lag did not reach P = %0d for a decision", target));
      return;
    end
    wait_decision();
    expected = (target < 192) ? 7 : (target > 3968) ? 5 : 6;
    if (decided_pending != target || decided_interval != expected)
      fail($sformatf("decision with P = %0d and interval %0d, steered for P = %0d and interval %0d", decided_pending,
                     decided_interval, target, expected));
  endtask

  task automatic run_commands();
    int offsets [3] = '{6, 5, 4};
    longint at_edge;
    ports_wander();
    power_up();
    program_pattern();
    program_trims();

    group_begin("advance then retard after a restart");
    train_ok();
    schedule_command(core_edge + 2, 1'b1);
    wait_decision();
    wait_decision();
    schedule_command(block_edge[block_slot(newest)] - 7, 1'b0);
    wait_blocks(6);
    expect_read(LAG, 32'h1fff, RESTART_LAG, "LAG after one advance and one retard");
    group_end("both took effect");

    group_begin("commands at B-6, B-5 and B-4");
    for (int i = 0; i < 12; i++) begin
      wait_decision();
      schedule_command(block_edge[block_slot(newest)] - offsets[i % 3], i % 2 == 0);
    end
    wait_blocks(4);
    group_end("each command moved the block its edge selects");

    group_begin("command bursts");
    wait_decision();
    at_edge = block_edge[block_slot(newest)] - 3;
    for (int i = 0; i < 9; i++)
      schedule_command(at_edge + i, 1'b1);
    wait_blocks(3);
    wait_decision();
    at_edge = block_edge[block_slot(newest)] - 4;
    for (int i = 0; i < 20; i++)
      schedule_command(at_edge + i, i % 2 == 0);
    wait_blocks(5);
    wait_decision();
    at_edge = block_edge[block_slot(newest)] - 4;
    for (int i = 0; i < 6; i++)
      schedule_command(at_edge + i, 1'b0);
    wait_blocks(3);
    command_mode = COMMANDS_RANDOM;
    command_rate = 300;
    cycles(600);
    command_mode = COMMANDS_NONE;
    wait_blocks(3);
    expect_read(LAG, 32'h1fff, lag_now, "LAG after the bursts");
    group_end($sformatf("lag %0d", lag_now));

    group_begin("advances to the lower lag threshold");
    write_ok(INTERVALS, 32'h0);
    expect_read(INTERVALS, 32'hffff_ffff, 32'h0, "INTERVALS cleared");
    long_count = 0;
    short_count = 0;
    command_mode = COMMANDS_ADVANCE;
    for (int i = 0; i < 4000 && long_count < 6; i++)
      @(negedge core_clk);
    command_mode = COMMANDS_NONE;
    if (long_count < 6)
      fail("the lower lag threshold was not reached");
    wait_blocks(3);
    expect_read(INTERVALS, 32'hffff_ffff, {16'(short_count), 16'(long_count)}, "INTERVALS after the advances");
    expect_read(LAG, 32'h1fff, lag_now, "LAG at the lower threshold");
    group_end($sformatf("%0d long intervals, lag %0d", long_count, lag_now));

    group_begin("decisions next to the lower lag threshold");
    for (int c = -1; c <= 1; c++) begin
      decide_at(191, c);
      decide_at(192, c);
    end
    wait_blocks(3);
    expect_read(INTERVALS, 32'hffff_ffff, {16'(short_count), 16'(long_count)}, "INTERVALS after the lower threshold");
    expect_read(LAG, 32'h1fff, lag_now, "LAG after the lower threshold");
    group_end("P of 191 and 192 with an advance, a retard or no command in the decision cycle");

    // a write of word 0 or 4 in a partition window must not arm training or clear INTERVALS
    group_begin("partition writes beside the top registers");
    set_trim(2, 4, trim_gain[2][4], trim_offset[2][4]);
    write_ok(BROADCAST + 4 * 4, {8'h00, trim_offset[0][4], 7'h00, trim_gain[0][4]});
    set_trim(6, 0, trim_gain[6][0], trim_offset[6][0]);
    write_ok(BROADCAST, {8'h00, trim_offset[0][0], 7'h00, trim_gain[0][0]});
    wait_blocks(6);
    expect_read(INTERVALS, 32'hffff_ffff, {16'(short_count), 16'(long_count)}, "INTERVALS after partition writes");
    expect_read(TRAIN, 32'hf, 32'ha, "TRAIN after partition writes");
    group_end($sformatf("TRIM_0 gain %h and TRIM_4 rewritten, %0d long intervals kept", trim_gain[0][0], long_count));

    group_begin("retards to the upper lag threshold");
    train_ok();
    write_ok(INTERVALS, 32'h0);
    long_count = 0;
    short_count = 0;
    command_mode = COMMANDS_RETARD;
    for (int i = 0; i < 4000 && short_count < 6; i++)
      @(negedge core_clk);
    command_mode = COMMANDS_NONE;
    if (short_count < 6)
      fail("the upper lag threshold was not reached");
    wait_blocks(3);
    expect_read(INTERVALS, 32'hffff_ffff, {16'(short_count), 16'(long_count)}, "INTERVALS after the retards");
    expect_read(LAG, 32'h1fff, lag_now, "LAG at the upper threshold");
    group_end($sformatf("%0d short intervals, lag %0d", short_count, lag_now));

    group_begin("decisions next to the upper lag threshold");
    for (int c = -1; c <= 1; c++) begin
      decide_at(3969, c);
      decide_at(3968, c);
    end
    wait_blocks(3);
    expect_read(INTERVALS, 32'hffff_ffff, {16'(short_count), 16'(long_count)}, "INTERVALS after the upper threshold");
    expect_read(LAG, 32'h1fff, lag_now, "LAG after the upper threshold");
    group_end("P of 3968 and 3969 with an advance, a retard or no command in the decision cycle");

    // an advance at every edge, so that a window that starts or ends one edge off shows in blocks 1 and 2
    group_begin("commands while training and across the restart");
    idle_commands = 1'b1;
    train_ok();
    idle_commands = 1'b0;
    wait_blocks(6);
    expect_read(LAG, 32'h1fff, lag_now, "LAG after a restart with commands");
    group_end($sformatf("block 1 moved by %0d, lag %0d", restart_net, lag_now));
  endtask

  task automatic run_training();
    bit entry_done [DEPTH + 1];
    int covered;
    int good_phase;
    int residue;
    bit trained;
    int spread;
    int trained_count;
    int error_count;
    int exact_count;
    int arms;
    bit armed;
    pattern_period = 2 * SPREAD_LIMIT + 2;
    ports_static(0.35);
    power_up();
    program_pattern();

    group_begin("training with no lane spread");
    train(EXPECT_TRAINED, trained, spread);
    if (spread != 0)
      fail($sformatf("SPREAD reads %0d, expected 0", spread));
    expect_delays("spread 0");
    wait_blocks(20);
    group_end($sformatf("DESKEW_DEPTH %0d, pattern period %0d, the shortest allowed", DEPTH, pattern_period));

    // an extra copy 40 words after each pattern in partition 3 gives either spread 0, or 24 with partition 3
    // delayed by 24. Either way partition 3 marks alone during verification.
    group_begin("a mark in one lane alone during verification");
    echo_port = 3;
    echo_offset = 40;
    echo_from = TIME_ORIGIN + port_slot[0] + 20;
    cache_clear();
    cycles(40);
    train(EXPECT_ERROR, trained, spread);
    if (spread != 0 && spread != pattern_period - echo_offset)
      fail($sformatf("SPREAD reads %0d, expected 0 or %0d", spread, pattern_period - echo_offset));
    expect_read(DELAY_LO, 32'h1f1f_1f1f, (spread == 0) ? 32'h0 : {8'(spread), 24'h0}, "DELAY_LO after verification");
    expect_read(DELAY_HI, 32'h1f1f_1f1f, 32'h0, "DELAY_HI after verification");
    echo_to = TIME_ORIGIN + port_slot[0] + 20;
    cycles(40);
    group_end($sformatf("training error with SPREAD %0d", spread));

    group_begin("spread of DESKEW_DEPTH + 1 at eight arm phases");
    set_latencies(skews(SPREAD_LIMIT, 0));
    trained_count = 0;
    error_count = 0;
    phase_sweep_begin();
    arms = 0;
    for (int i = 0; i < 8; i++) begin
      train_next_phase(8, EXPECT_EITHER, armed, trained, spread);
      if (!armed)
        break;
      arms++;
      if (trained) begin
        trained_count++;
        if (spread != SPREAD_LIMIT)
          fail($sformatf("trained with SPREAD %0d, lanes are %0d apart", spread, SPREAD_LIMIT));
        if (trained_count == 1)
          expect_delays("spread D + 1");
        wait_blocks(4);
      end else begin
        error_count++;
        if (spread < pattern_period - SPREAD_LIMIT)
          fail($sformatf("training error with SPREAD %0d, no pairing of lanes %0d apart gives it", spread, SPREAD_LIMIT));
      end
    end
    if (arms < 8)
      fail($sformatf("only %0d of 8 arm phases reached at this period", arms));
    if (trained_count == 0)
      fail("no arm phase trained a spread of D + 1");
    group_end($sformatf("%0d of 8 phases armed, %0d trained with every sample right, %0d paired with two pattern copies",
                        arms, trained_count, error_count));

    group_begin("arm written twice while training");
    loss_begin(-1);
    write_ok(TRAIN, 32'h1);
    train_ok();
    wait_blocks(10);
    group_end("trained once");

    group_begin("spread of DESKEW_DEPTH + 2 at every arm phase");
    set_latencies(skews(SPREAD_LIMIT + 1, 3));
    exact_count = 0;
    phase_sweep_begin();
    arms = 0;
    for (int i = 0; i < pattern_period / 2; i++) begin
      train_next_phase(pattern_period / 2, EXPECT_ERROR, armed, trained, spread);
      if (!armed)
        break;
      arms++;
      if (spread == SPREAD_LIMIT + 1)
        exact_count++;
      else if (spread < SPREAD_LIMIT + 1)
        fail($sformatf("training error with SPREAD %0d, lanes are %0d apart", spread, SPREAD_LIMIT + 1));
    end
    if (arms < pattern_period / 2)
      fail($sformatf("only %0d of %0d arm phases reached at this period", arms, pattern_period / 2));
    if (exact_count == 0)
      fail("no arm phase measured the spread of D + 2");
    expect_read(TRAIN, 32'he, 32'h4, "TRAIN after a training error");
    expect_read(LANES, 32'hff, 32'hff, "LANES after a training error");
    cycles(100);
    group_end($sformatf("%0d of %0d phases armed, each an error, %0d measured D + 2", arms, pattern_period / 2,
                        exact_count));

    group_begin("arming at eight phases of the pattern");
    set_latencies(skews(SPREAD_LIMIT * 3 / 4, 0));
    trained_count = 0;
    error_count = 0;
    phase_sweep_begin();
    arms = 0;
    for (int i = 0; i < 8; i++) begin
      train_next_phase(8, EXPECT_EITHER, armed, trained, spread);
      if (!armed)
        break;
      arms++;
      if (trained) begin
        trained_count++;
        if (spread != latency_spread())
          fail($sformatf("trained with SPREAD %0d, lanes are %0d apart", spread, latency_spread()));
        wait_blocks(4);
      end else begin
        error_count++;
        if (spread < pattern_period - latency_spread())
          fail($sformatf("training error with SPREAD %0d, no pairing of lanes %0d apart gives it", spread, latency_spread()));
      end
    end
    if (arms < 8)
      fail($sformatf("only %0d of 8 arm phases reached at this period", arms));
    if (trained_count == 0 || error_count == 0)
      fail("arming at eight phases did not give both outcomes");
    group_end($sformatf("lanes %0d apart, %0d of 8 phases armed, %0d trained, %0d paired with two pattern copies",
                        latency_spread(), arms, trained_count, error_count));

    // a lane with a delay takes its verifying mark from the deskew entry that the mark was written to, which
    // the core cycle of its arrival selects. Ring cycle 0 follows the verifying mark by a fixed number of
    // cycles, so training until ring cycle 0 has held every time index modulo the number of entries takes a
    // verifying mark through every entry of every lane with a delay.
    group_begin("verifying marks through every deskew entry");
    for (int e = 0; e <= DEPTH; e++)
      entry_done[e] = 1'b0;
    covered = 0;
    arms = 0;
    good_phase = -1;
    while (covered <= DEPTH && arms < 2 * (DEPTH + 1) && errors == group_errors) begin
      if (good_phase >= 0)
        wait_arm_phase(good_phase, 3);
      train_ok();
      arms++;
      if (good_phase < 0)
        good_phase = int'(arm_edge % pattern_period);
      residue = int'(ring_origin % (DEPTH + 1));
      note($sformatf("training %0d: arm at pattern phase %0d, ring cycle 0 at time index %0d, residue %0d", arms,
                     arm_edge % pattern_period, ring_origin, residue));
      if (entry_done[residue]) begin
        cycles(pattern_period);
      end else begin
        entry_done[residue] = 1'b1;
        covered++;
      end
    end
    if (covered <= DEPTH && errors == group_errors)
      fail($sformatf("verifying marks passed only %0d of %0d deskew entries in %0d trainings", covered, DEPTH + 1, arms));
    wait_blocks(4);
    group_end($sformatf("%0d of %0d entries in %0d trainings, lanes %0d apart", covered, DEPTH + 1, arms,
                        latency_spread()));
  endtask

  // waits until a port's phase is within 3% of a period of one end of its wander
  task automatic wait_phase_end(input int p, input bit high);
    int guard;
    guard = 0;
    while (guard < 3000 && (high ? phase[p] < phase_high[p] - 0.03 * period : phase[p] > phase_low[p] + 0.03 * period)) begin
      @(negedge core_clk);
      guard++;
    end
  endtask

  task automatic lane_event_end(input int p, input int slips);
    wait_idle(100);
    expect_read(part_address(p, SLIPS), 32'hffff, slips, $sformatf("SLIPS of partition %0d", p));
    expect_read(LANES, 32'h1 << p, 32'h0, $sformatf("LANES bit %0d", p));
    expect_read(part_address(p, STATUS), 32'h9, 32'h8, $sformatf("STATUS of partition %0d", p));
  endtask

  task automatic run_buffer();
    ports_wander();
    wander[3] = 1;
    phase_rate[3] = period * 0.008;
    phase_rate[6] = -period * 0.008;
    power_up();
    program_pattern();
    train_ok();
    wait_blocks(10);

    group_begin("port clock stopped for 20 cycles");
    wander_check[1] = 1'b0;
    loss_begin(LOSS_WINDOW);
    clock_stopped[1] = 1'b1;
    cycles(20);
    clock_stopped[1] = 1'b0;
    lane_event_end(1, 1);
    wander_check[1] = 1'b1;
    train_ok();
    wait_blocks(15);
    group_end("slip counted, lane down, retrained");

    group_begin("port clock stopped inside a port reset");
    wander_check[4] = 1'b0;
    loss_begin(LOSS_WINDOW);
    port_rst_n[4] = 1'b0;
    cycles(8);
    clock_stopped[4] = 1'b1;
    cycles(20);
    clock_stopped[4] = 1'b0;
    cycles(8);
    port_rst_n[4] = 1'b1;
    lane_event_end(4, 0);
    wander_check[4] = 1'b1;
    train_ok();
    wait_blocks(15);
    group_end("no slip counted, retrained");

    group_begin("four missed edges at the low end of the wander");
    wait_phase_end(6, 1'b0);
    wander_check[6] = 1'b0;
    loss_begin(LOSS_WINDOW);
    skip_edges[6] = 4;
    lane_event_end(6, 1);
    wander_check[6] = 1'b1;
    train_ok();
    wait_blocks(15);
    group_end("slip detected");

    group_begin("four missed edges at the high end of the wander");
    wait_phase_end(3, 1'b1);
    wander_check[3] = 1'b0;
    loss_begin(LOSS_WINDOW);
    skip_edges[3] = 4;
    lane_event_end(3, 1);
    wander_check[3] = 1'b1;
    train_ok();
    wait_blocks(15);
    group_end("slip detected");

    group_begin("forced slip by four extra edges");
    wander_check[5] = 1'b0;
    loss_begin(LOSS_WINDOW);
    extra_edges[5] = 4;
    lane_event_end(5, 1);
    write_ok(part_address(5, SLIPS), 32'h0);
    expect_read(part_address(5, SLIPS), 32'hffff, 32'h0, "SLIPS of partition 5 after a write");
    wander_check[5] = 1'b1;
    train_ok();
    wait_blocks(15);
    for (int p = 0; p < PORTS; p++)
      if (p == 0 || p == 2 || p == 7)
        expect_read(part_address(p, SLIPS), 32'hffff, 32'h0, "SLIPS of an undisturbed partition");
    expect_read(LANES, 32'hff, 32'hff, "LANES at the end");
    group_end("slip detected and cleared");
  endtask

  task automatic run_schedule();
    int covered;
    int phases [4];
    int count;
    longint at_edge;
    ports_wander();
    power_up();
    program_pattern();
    program_trims();
    train_ok();
    for (int s = 0; s < 64; s++)
      start_seen[s] = 1'b0;

    group_begin("one advance a block");
    for (int i = 0; i < 66; i++) begin
      wait_decision();
      schedule_command(block_edge[block_slot(newest)] - 7, 1'b1);
    end
    wait_blocks(3);
    group_end("start moves by 193");

    group_begin("one retard a block");
    for (int i = 0; i < 20; i++) begin
      wait_decision();
      schedule_command(block_edge[block_slot(newest)] - 7, 1'b0);
    end
    wait_blocks(3);
    group_end("start moves by 191");

    group_begin("several commands a block");
    for (int i = 0; i < 16; i++) begin
      wait_decision();
      count = 1 + random_below(6);
      at_edge = block_edge[block_slot(newest)] - 4;
      for (int c = 0; c < count; c++)
        schedule_command(at_edge + c, i % 3 != 0);
    end
    wait_blocks(3);
    group_end("start moves by 186 to 198");

    group_begin("read schedule coverage");
    covered = 0;
    phases = '{0, 0, 0, 0};
    for (int s = 0; s < 64; s++)
      if (start_seen[s]) begin
        covered++;
        phases[s % 4]++;
      end
    if (covered != 64)
      fail($sformatf("only %0d of 64 start offsets (S mod 64) were checked", covered));
    group_end($sformatf("%0d of 64 start offsets, S mod 4 = 0 to 3: %0d %0d %0d %0d", covered,
                        phases[0], phases[1], phases[2], phases[3]));
  endtask

  task automatic run_registers();
    logic [31:0] value;
    longint first;
    logic [31:0] hi;
    int estimate;
    real mean;
    int expected;
    int total;
    biased = 1'b1;
    bias = '{60, -70, 35, -20, 90, -90, 10, 45};
    ports_static(0.6);
    latency = skews(SPREAD_LIMIT * 3 / 5, 2);
    power_up();

    group_begin("register reset values");
    expect_read(TRAIN, 32'hf, 32'h0, "TRAIN after reset");
    expect_read(INTERVALS, 32'hffff_ffff, 32'h0, "INTERVALS after reset");
    expect_read(LAG, 32'h1fff, 32'h0, "LAG after reset");
    for (int j = 0; j < 8; j++)
      expect_read(part_address(0, j), 32'h00ff_01ff, 32'h0000_0100, $sformatf("TRIM_%0d of partition 0 after reset", j));
    expect_read(part_address(0, PATTERN_LO), 32'hffff_ffff, 32'h0, "PATTERN_LO after reset");
    expect_read(part_address(0, PATTERN_HI), 32'hffff_ffff, 32'h0, "PATTERN_HI after reset");
    expect_read(part_address(0, SLIPS), 32'hffff, 32'h0, "SLIPS after reset");
    read_ok(part_address(0, STATUS), value);
    if (value[2:1] !== 2'b11 || value[7:4] < 4 || value[7:4] > 8)
      fail($sformatf("STATUS of partition 0 reads %h", value));
    group_end("TRAIN, INTERVALS, TRIM, PATTERN, SLIPS, STATUS");

    group_begin("partition registers");
    for (int j = 0; j < 8; j++) begin
      write_ok(BROADCAST + 4 * j, {8'h5a, 8'(8'h11 * j), 7'h7f, 9'(9'h40 + 9'h31 * j)});
      for (int p = 0; p < PORTS; p++) begin
        trim_gain[p][j] = 9'(9'h40 + 9'h31 * j);
        trim_offset[p][j] = 8'(8'h11 * j);
      end
    end
    for (int j = 0; j < 8; j++)
      set_trim(3, j, 9'(9'h1f0 - 9'h23 * j), 8'(8'hf0 + 8'h05 * j));
    for (int j = 0; j < 8; j++)
      expect_read(part_address(3, j), 32'h00ff_01ff, {8'h00, trim_offset[3][j], 7'h00, trim_gain[3][j]},
                  $sformatf("TRIM_%0d of partition 3", j));
    expect_read(part_address(6, 4), 32'h00ff_01ff, {8'h00, trim_offset[6][4], 7'h00, trim_gain[6][4]}, "TRIM_4 of partition 6 by broadcast");
    write_ok(BROADCAST + 4 * PATTERN_LO, pattern_value[31:0]);
    for (int p = 0; p < PORTS; p++) begin
      hi = pattern_value[63:32] ^ (32'h0101_0000 * p);
      write_ok(part_address(p, PATTERN_HI), hi);
      pattern[p] = {hi, pattern_value[31:0]};
    end
    cache_clear();
    for (int p = 0; p < PORTS; p++)
      expect_read(part_address(p, PATTERN_LO), 32'hffff_ffff, pattern_value[31:0], $sformatf("PATTERN_LO of partition %0d by broadcast", p));
    expect_read(part_address(7, PATTERN_HI), 32'hffff_ffff, pattern[7][63:32], "PATTERN_HI of partition 7");
    expect_read(part_address(2, PATTERN_HI) + 3, 32'hffff_ffff, pattern[2][63:32], "PATTERN_HI of partition 2, address bits 1:0 set");
    write_ok(part_address(4, PATTERN_HI) + 2, pattern[4][63:32]);
    write_ok(part_address(0, STATUS), 32'hffff_ffff);
    write_ok(part_address(0, OFFSET), 32'hffff_ffff);
    write_ok(BROADCAST + 4 * STATUS, 32'hffff_ffff);
    write_ok(part_address(1, SLIPS), 32'h0);
    expect_read(part_address(0, STATUS), 32'h0006, 32'h0006, "STATUS after writes to read-only words");
    group_end("TRIM, PATTERN by partition and broadcast, read-only words");

    group_begin("unmapped addresses and the broadcast window");
    for (int w = 13; w < 16; w++)
      expect_error(1'b0, part_address(5, w), "partition word");
    expect_error(1'b1, part_address(2, 13), "partition word 13");
    expect_error(1'b1, part_address(7, 15), "partition word 15");
    expect_error(1'b0, 'h014, "top");
    expect_error(1'b1, 'h018, "top");
    expect_error(1'b0, 'h01c, "top");
    expect_error(1'b0, 'h028, "top");
    expect_error(1'b1, 'h0fc, "top");
    expect_error(1'b0, 'h0c0, "top");
    expect_error(1'b0, BROADCAST, "broadcast read");
    expect_error(1'b0, BROADCAST + 4 * STATUS, "broadcast read");
    expect_error(1'b1, BROADCAST + 4 * 13, "broadcast word 13");
    expect_error(1'b0, 'h340, "above the broadcast window");
    expect_error(1'b1, 'h7fc, "above the broadcast window");
    expect_error(1'b0, 'hffc, "top of the address space");
    read_ok(DELAY_LO, value);
    write_ok(LANES, 32'h0);
    write_ok(SPREAD, 32'h3f);
    write_ok(LAG, 32'h1fff);
    write_ok(DELAY_LO, ~value);
    write_ok(DELAY_HI, 32'h1f1f_1f1f);
    write_ok(TRAIN, 32'h0);
    expect_read(TRAIN, 32'hf, 32'h0, "TRAIN after writing 0");
    expect_read(DELAY_LO, 32'h1f1f_1f1f, value, "DELAY_LO after a write");
    group_end("PSLVERR with 0 read data, read-only top registers ignore writes");

    group_begin("training with one pattern per partition");
    train_ok();
    expect_read(SPREAD, 32'h3f, latency_spread(), "SPREAD");
    expect_delays("registers run");
    expect_read(LANES, 32'hff, 32'hff, "LANES");
    expect_read(TRAIN, 32'he, 32'ha, "TRAIN trained and running");
    expect_read(LAG, 32'h1fff, RESTART_LAG, "LAG after the restart");
    expect_read(INTERVALS, 32'hffff_ffff, 32'h0, "INTERVALS");
    for (int p = 0; p < PORTS; p += 3)
      expect_read(part_address(p, STATUS), 32'h1f0f, {19'h0, 5'(latency[3] - latency[p]), 8'h07},
                  $sformatf("STATUS of partition %0d", p));
    wait_blocks(20);
    group_end("trims and patterns of each partition used");

    group_begin("offset estimate");
    for (int p = 0; p < PORTS; p += 2) begin
      total = 0;
      for (int j = 0; j < 8; j++)
        total += int'($signed(pattern[p][8*j +: 8]));
      mean = (real'(pattern_period - 1) * (real'(bias[p]) - 0.5) + real'(total) / 8.0) / real'(pattern_period);
      expected = int'(2048.0 * mean) + 128;
      read_ok(part_address(p, OFFSET), value);
      estimate = int'($signed(value[23:0]));
      if (value[23:18] !== {6{value[18]}} || value[31:24] !== 8'h00)
        fail($sformatf("OFFSET of partition %0d reads %h, not sign-extended to bit 23 with bits 31:24 clear", p,
                       value));
      if (estimate > expected + 1500 || estimate < expected - 1500)
        fail($sformatf("OFFSET of partition %0d reads %0d, expected about %0d", p, estimate, expected));
    end
    group_end("within 1,500 of 2,048 times the mean raw sample");

    // with s = 8c on every word, A = A + s - floor(A / 256) rises to exactly 256 s from below and falls to
    // 256 s + 255 from above, and stays there
    group_begin("offset estimate of a constant sample value");
    first = TIME_ORIGIN + port_slot[0] + 40;
    for (int w = 0; w < 2; w++) begin
      level_from[w] = first + LEVEL_SPAN * w;
      level_to[w] = first + LEVEL_SPAN * (w + 1);
      for (int p = 0; p < PORTS; p++)
        level_value[w][p] = 8'(bias[p] + ((w == 0) ? 12 : -12));
    end
    cache_clear();
    for (int w = 0; w < 2; w++) begin
      while (TIME_ORIGIN + port_slot[0] - SPREAD_LIMIT < level_from[w] + LEVEL_SETTLE)
        @(negedge core_clk);
      for (int p = 0; p < PORTS; p++) begin
        expected = 2048 * int'($signed(level_value[w][p])) + ((w == 0) ? 0 : 255);
        expect_read(part_address(p, OFFSET), 32'h00ff_ffff, 32'(expected) & 32'h00ff_ffff,
                    $sformatf("OFFSET of partition %0d after %0d words of %0d", p, LEVEL_SETTLE,
                              int'($signed(level_value[w][p]))));
      end
      if (TIME_ORIGIN + port_slot[0] >= level_to[w])
        fail("the constant samples ended before every OFFSET was read");
    end
    group_end($sformatf("exact after %0d words, from below and from above", LEVEL_SETTLE));

    group_begin("counter clears");
    write_ok(INTERVALS, 32'hffff_ffff);
    expect_read(INTERVALS, 32'hffff_ffff, 32'h0, "INTERVALS after a write");
    write_ok(BROADCAST + 4 * SLIPS, 32'h1);
    for (int p = 0; p < PORTS; p += 4)
      expect_read(part_address(p, SLIPS), 32'hffff, 32'h0, "SLIPS after a broadcast write");
    wait_blocks(10);
    group_end("INTERVALS and SLIPS cleared, output running");
  endtask

  // bank hold in scan shift
  localparam real SHIFT_PERIOD = 10.0;
  localparam int SHIFT_CYCLES = 2000;
  localparam int SHIFT_PATTERN_BACK = 200;
  localparam int BANKS = 16;

  task automatic run_scan_hold();
    logic [31:0] value;
    int words;
    int changed;
    int wen_edges;
    int ren_edges;
    int late_writes;
    int full_banks;
    int banks;
    int output_beats;
    watchdog_ns = 120000.0;
    ports_static(0.25);
    power_up();
    program_pattern();
    train_ok();
    fakeregfile_activity_pkg::track_request++;

    // fill the ring
    group_begin("ring filled before the shift");
    wait_blocks(40);
    group_end("40 blocks after training");

    // A constant sample value carries no alignment pattern, so an arm stops the ring and training then waits
    // for a mark. The pattern returns in the shift, and training completes there unless the core is held.
    group_begin("ring stopped by a training arm");
    level_from[0] = TIME_ORIGIN + port_slot[0];
    level_to[0] = NEVER;
    for (int p = 0; p < PORTS; p++)
      level_value[0][p] = 8'h21 + 8'(p);
    cache_clear();
    cycles(pattern_period + 64);
    lock_allowed = 1'b0;
    loss_begin(-1);
    write_ok(TRAIN, 32'h1);
    loss_close(4);
    wait_idle(200);
    cycles(64);
    expect_read(TRAIN, 32'h6, 32'h0, "TRAIN armed without a mark");
    expect_read(LANES, 32'hff, 32'hff, "LANES before the shift");
    fakeregfile_activity_pkg::snapshot_request++;
    #0.01;
    banks = fakeregfile_activity_pkg::models;
    words = fakeregfile_activity_pkg::words_written;
    full_banks = fakeregfile_activity_pkg::full_models;
    if (banks != BANKS)
      fail($sformatf("%0d bank macros took the snapshot, expected %0d", banks, BANKS));
    if (words != 64 * BANKS)
      fail($sformatf("%0d of %0d words written after training", words, 64 * BANKS));
    cycles(32);
    group_end($sformatf("%0d banks, %0d words written since training, %0d banks full", banks, words, full_banks));

    // scan shift on every root at 100 MHz
    checking = 1'b0;
    change_period(SHIFT_PERIOD);
    cycles(4);
    scan_en = 1'b1;
    fakeregfile_activity_pkg::shift = 1'b1;
    output_beats = 0;
    for (int i = 0; i < SHIFT_CYCLES; i++) begin
      scan_port_in = 16'(random_next());
      scan_core_in = {10'(random_next()), 32'(random_next())};
      scan_apb_in = random_next() & 1;
      if (i == SHIFT_PATTERN_BACK) begin
        level_to[0] = TIME_ORIGIN + port_slot[0];
        cache_clear();
      end
      if (fft_valid === 1'b1)
        output_beats++;
      @(negedge core_clk);
    end

    // core reset before the shift ends, so the banks see no functional edge
    core_rst_n = 1'b0;
    cycles(16);
    fakeregfile_activity_pkg::shift = 1'b0;
    scan_en = 1'b0;
    scan_port_in = '0;
    scan_core_in = '0;
    scan_apb_in = 1'b0;
    cycles(8);
    fakeregfile_activity_pkg::compare_request++;
    #0.01;
    words = fakeregfile_activity_pkg::words_compared;
    changed = fakeregfile_activity_pkg::words_changed;
    wen_edges = fakeregfile_activity_pkg::wen_edges;
    ren_edges = fakeregfile_activity_pkg::ren_edges;
    late_writes = fakeregfile_activity_pkg::late_writes;
    if (fakeregfile_activity_pkg::compared_models != BANKS)
      fail($sformatf("%0d bank macros compared, expected %0d", fakeregfile_activity_pkg::compared_models, BANKS));

    group_begin("bank enables in the shift");
    if (wen_edges != 0 || ren_edges != 0)
      fail($sformatf("bank enables high in the shift: wen at %0d edges, ren at %0d edges", wen_edges, ren_edges));
    group_end($sformatf("%0d cycles, wen high at %0d and ren high at %0d macro edges, fft_valid high on %0d edges",
                        SHIFT_CYCLES, wen_edges, ren_edges, output_beats));

    group_begin("bank contents after the shift");
    if (late_writes != 0)
      fail($sformatf("%0d bank writes outside the shift after the snapshot", late_writes));
    if (words != 64 * BANKS)
      fail($sformatf("%0d words compared, expected %0d", words, 64 * BANKS));
    if (changed != 0)
      fail($sformatf("%0d of %0d words changed in the shift", changed, words));
    group_end($sformatf("%0d words compared, %0d changed, %0d writes outside the shift", words, changed, late_writes));

    // functional clocks again
    change_period(0.8889);
    cycles(8);
    core_rst_n = 1'b1;
    cycles(8);
  endtask

  function automatic void report_wander();
    real narrowest;
    real widest;
    narrowest = period;
    widest = 0.0;
    for (int p = 0; p < PORTS; p++) begin
      if (wander_widest[p] < narrowest)
        narrowest = wander_widest[p];
      if (wander_widest[p] > widest)
        widest = wander_widest[p];
    end
    if (phases_static())
      $display("CHECK port clocks: pass, static phases, period %0.4f ns", period);
    else if (wander_errors == 0)
      $display("CHECK port clock wander: pass, phase offsets span %0.3f to %0.3f ns against a period of %0.4f ns",
               narrowest, widest, period);
    else
      $display("CHECK port clock wander: FAIL, an offset left its bound of one period %0.4f ns", period);
  endfunction

  initial begin
    string name;
    bench_defaults();
    if ($value$plusargs("test=%s", name))
      test = name;
    if ($test$plusargs("verbose"))
      verbose = 1'b1;
    if ($value$plusargs("seed=%d", random_state))
      random_state = random_state | 32'h1;
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("wander_periods=%f", wander_traffic));

    case (test)
      "workload":   run_workload();      // DR-5 DR-13
      "port_reset": run_port_reset();    // DR-3 DR-6 DR-15 DR-20
      "core_reset": run_core_reset();    // DR-4 DR-20
      "apb_reset":  run_apb_reset();     // DR-20
      "commands":   run_commands();      // DR-11 DR-12 DR-15 DR-18
      "training":   run_training();      // DR-2 DR-3 DR-14 DR-15 DR-19
      "buffer":     run_buffer();        // DR-5 DR-6 DR-21
      "schedule":   run_schedule();      // DR-1
      "registers":  run_registers();     // DR-15
      "scan_hold":  run_scan_hold();     // ECO scan_bank_hold
      default:      fail($sformatf("unknown test %s", test));
    endcase

    cycles(8);
    $display("training: %0d arms by the setup sequence, %0d locks on a first block", train_attempts, lock_count);
    $display("CHECK scoreboard: %0d blocks, %0d samples checked, %0d masked after a lane loss, %0d wrong",
             blocks_done, samples_done, samples_masked, sample_errors);
    report_wander();
    $display("FIGURE cycles %0d", core_edge);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    wait (clocks_go);
    #(watchdog_ns * period / 0.8889);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test, watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
