`timescale 1ns/1fs

module bf_port_tb;

  import bf_tb_pkg::*;

  localparam int HISTORY = 512;
  localparam int SEARCH = 200;
  localparam int PRINT_LIMIT = 40;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // partition words
  localparam int PATTERN_LO = 8;
  localparam int PATTERN_HI = 9;
  localparam int STATUS = 10;
  localparam int SLIPS = 11;
  localparam int OFFSET = 12;

  // edges from a buffer start to its first word on lane_data, and from the release of the core reset or the
  // fall of lane_valid on a slip to that word, both less the deskew delay
  localparam int START_TO_LANE = 5;
  localparam int RESTART_TO_LANE = 13;

  // run control
  string test = "lanes";
  real period = 0.8889;
  bit clocks_go = 1'b0;
  bit checking = 1'b0;
  bit verbose = 1'b0;
  int errors = 0;
  int printed = 0;
  int unsigned random_state = 32'h6a09_e667;
  real watchdog_ns = 30000.0;
  string group_name = "";
  int group_errors = 0;

  // pins
  logic port_clk = 1'b0;
  logic port_rst_n = 1'b0;
  logic [63:0] adc_data = '0;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_valid = 1'b0;
  logic cfg_write = 1'b0;
  logic [3:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_arm = 1'b0;
  logic [4:0] cfg_delay = '0;
  logic [31:0] sts_rdata;
  logic [63:0] lane_data;
  logic lane_valid;
  logic lane_mark;
  logic lane_up;
  logic scan_en = 1'b0;
  logic [1:0] scan_port_in = '0;
  logic [3:0] scan_core_in = '0;
  logic [1:0] scan_port_out;
  logic [3:0] scan_core_out;

  bf_port dut (
    .port_clk      (port_clk),
    .port_rst_n    (port_rst_n),
    .adc_data      (adc_data),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_arm       (cfg_arm),
    .cfg_delay     (cfg_delay),
    .sts_rdata     (sts_rdata),
    .lane_data     (lane_data),
    .lane_valid    (lane_valid),
    .lane_mark     (lane_mark),
    .lane_up       (lane_up),
    .scan_en       (scan_en),
    .scan_port_in  (scan_port_in),
    .scan_core_in  (scan_core_in),
    .scan_port_out (scan_port_out),
    .scan_core_out (scan_core_out)
  );

  // reporting
  function automatic void fail(input string message);
    errors++;
    if (printed < PRINT_LIMIT)
      $display("ERROR %0.3f ns edge %0d: %s", $realtime, edge_count, message);
    else if (printed == PRINT_LIMIT)
      $display("ERROR further errors are counted without a message");
    printed++;
  endfunction

  function automatic void note(input string message);
    if (verbose)
      $display("note %0.3f ns edge %0d: %s", $realtime, edge_count, message);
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

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_next() % limit);
  endfunction

  // slot k of the port clock rises at (k + 2) x period + phase, and the phase wanders over one period
  int pattern_period = 71;
  logic [63:0] pattern_value = 64'h3c5a_96e1_0ff0_a580;
  real phase = 0.0;
  real phase_low = 0.0;
  real phase_high = 0.0;
  real phase_rate = 0.0;
  bit clock_stopped = 1'b0;
  int extra_edges = 0;

  // every rising edge and every captured word, in order
  real rise_time [HISTORY];
  longint rises = 0;
  logic [63:0] captured [HISTORY];
  longint captures = 0;

  function automatic real adc_delay();
    real latest;
    latest = (0.4 < 0.45 * period) ? 0.4 : 0.45 * period;
    return 0.05 + (latest - 0.05) * real'(random_below(1001)) / 1000.0;
  endfunction

  function automatic void step_phase();
    real next;
    next = phase + phase_rate;
    if (next > phase_high || next < phase_low) begin
      phase_rate = -phase_rate;
      next = (next > phase_high) ? phase_high - (next - phase_high) : phase_low + (phase_low - next);
    end
    phase = next;
  endfunction

  function automatic void port_rise();
    rise_time[rises % HISTORY] = $realtime;
    rises++;
  endfunction

  function automatic void port_fall();
    captured[captures % HISTORY] = adc_data;
    captures++;
  endfunction

  initial begin
    real rise;
    real hold;
    longint slot;
    wait (clocks_go);
    slot = 0;
    forever begin
      rise = real'(slot + 2) * period + phase;
      if (rise > $realtime)
        #(rise - $realtime);
      if (!clock_stopped) begin
        hold = adc_delay();
        port_clk = 1'b1;
        port_rise();
        #(hold);
        adc_data = port_word(slot, 0, pattern_period, pattern_value, 1'b0, 0);
        #(period / 2.0 - hold);
        port_clk = 1'b0;
        port_fall();

        // a second edge inside the slot takes the same word again
        if (extra_edges > 0) begin
          extra_edges--;
          #(period / 8.0);
          port_clk = 1'b1;
          port_rise();
          #(period / 8.0);
          port_clk = 1'b0;
          port_fall();
        end
      end
      slot++;
      step_phase();
    end
  end

  // core clock
  initial begin
    wait (clocks_go);
    forever begin
      #(period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // pins sampled at each edge, and the partition registers that follow from them. Edge numbers start above the
  // deepest look-back, so that the first edges find reset values behind them.
  longint edge_count = 16;
  real edge_time [HISTORY];
  bit rst_reg [HISTORY];
  bit request_reg [HISTORY];
  bit write_reg [HISTORY];
  logic [3:0] addr_reg [HISTORY];
  logic [31:0] wdata_reg [HISTORY];
  bit arm_reg [HISTORY];
  logic [4:0] delay_reg [HISTORY];
  logic [71:0] gain_reg [HISTORY];
  logic [63:0] offset_reg [HISTORY];
  logic [63:0] pattern_reg [HISTORY];
  bit valid_seen [HISTORY];
  bit up_seen [HISTORY];
  logic [31:0] rdata_seen [HISTORY];

  // expected read data of the request performed at the last edge
  bit read_fresh = 1'b0;
  logic [31:0] read_value = '0;
  logic [31:0] read_mask = '0;
  int read_word = 0;
  int slips_expected = 0;

  function automatic int at(input longint e);
    return int'(e % HISTORY);
  endfunction

  initial begin
    for (int i = 0; i < HISTORY; i++) begin
      edge_time[i] = 0.0;
      rst_reg[i] = 1'b0;
      request_reg[i] = 1'b0;
      write_reg[i] = 1'b0;
      addr_reg[i] = '0;
      wdata_reg[i] = '0;
      arm_reg[i] = 1'b0;
      delay_reg[i] = '0;
      gain_reg[i] = {8{9'h100}};
      offset_reg[i] = '0;
      pattern_reg[i] = '0;
      valid_seen[i] = 1'b0;
      up_seen[i] = 1'b0;
      rdata_seen[i] = '0;
    end
  end

  function automatic logic [31:0] register_value(input int word, input longint e);
    logic [31:0] value;
    value = '0;
    if (word < 8) begin
      value[8:0] = gain_reg[at(e)][9*word +: 9];
      value[23:16] = offset_reg[at(e)][8*word +: 8];
    end else if (word == PATTERN_LO) begin
      value = pattern_reg[at(e)][31:0];
    end else if (word == PATTERN_HI) begin
      value = pattern_reg[at(e)][63:32];
    end
    return value;
  endfunction

  always @(posedge core_clk) begin
    longint e;
    longint p;
    edge_count++;
    e = edge_count;
    p = e - 1;
    edge_time[at(e)] = $realtime;
    rst_reg[at(e)] = core_rst_n;
    request_reg[at(e)] = rst_reg[at(p)] && cfg_valid;
    arm_reg[at(e)] = rst_reg[at(p)] && cfg_arm;
    delay_reg[at(e)] = rst_reg[at(p)] ? cfg_delay : 5'd0;
    write_reg[at(e)] = cfg_write;
    addr_reg[at(e)] = cfg_addr;
    wdata_reg[at(e)] = cfg_wdata;

    // a request registered at the last edge is performed at this one
    gain_reg[at(e)] = gain_reg[at(p)];
    offset_reg[at(e)] = offset_reg[at(p)];
    pattern_reg[at(e)] = pattern_reg[at(p)];
    if (!rst_reg[at(p)]) begin
      gain_reg[at(e)] = {8{9'h100}};
      offset_reg[at(e)] = '0;
      pattern_reg[at(e)] = '0;
    end else if (request_reg[at(p)] && write_reg[at(p)]) begin
      if (addr_reg[at(p)] < 4'd8) begin
        gain_reg[at(e)][9*addr_reg[at(p)][2:0] +: 9] = wdata_reg[at(p)][8:0];
        offset_reg[at(e)][8*addr_reg[at(p)][2:0] +: 8] = wdata_reg[at(p)][23:16];
      end else if (addr_reg[at(p)] == 4'(PATTERN_LO)) begin
        pattern_reg[at(e)][31:0] = wdata_reg[at(p)];
      end else if (addr_reg[at(p)] == 4'(PATTERN_HI)) begin
        pattern_reg[at(e)][63:32] = wdata_reg[at(p)];
      end else if (addr_reg[at(p)] == 4'(SLIPS)) begin
        slips_expected = 0;
      end
    end

    // every bit of the read data that the pins determine is expected, and the others are checked for form
    read_fresh = 1'b0;
    if (!rst_reg[at(p)]) begin
      read_fresh = 1'b1;
      read_word = -1;
      read_value = '0;
      read_mask = '1;
    end else if (request_reg[at(p)] && !write_reg[at(p)]) begin
      read_fresh = 1'b1;
      read_word = int'(addr_reg[at(p)]);
      read_value = register_value(read_word, p);
      read_mask = '1;
      if (read_word == STATUS) begin
        read_value[12:8] = delay_reg[at(p)];
        read_value[0] = up_seen[at(p)];
        read_mask = 32'hffff_ff01;
      end else if (read_word == SLIPS) begin
        read_value[15:0] = 16'(slips_expected);
      end else if (read_word == OFFSET) begin
        read_mask = 32'hff00_0000;
      end
    end
  end

  // lane model. A run is a stretch of edges with lane_valid high, whose words are consecutive captured words.
  // Its first word is found by search, and a run that starts on a copy of the pattern is found on its next word.
  bit run_on = 1'b0;
  bit run_found = 1'b0;
  longint run_word = 0;
  longint run_length = 0;
  longint runs_checked = 0;
  longint words_checked = 0;
  longint marks_checked = 0;

  // an edge window in which lane_valid may, and by its end must, fall, or may rise. NEVER closes a window.
  longint fall_low = NEVER;
  longint fall_high = NEVER;
  longint rise_low = NEVER;
  longint rise_high = NEVER;
  bit rise_after_fall = 1'b0;
  int delay_value = 0;

  // port reset and stopped clock, placed in edges once the port edges that decide them have happened
  bit reset_fall_pending = 1'b0;
  longint reset_fall_rises = 0;
  bit reset_rise_pending = 1'b0;
  longint reset_rise_rises = 0;

  // lane fault as the pins show it
  bit fault = 1'b1;
  longint fault_hold = NEVER;
  longint up_rise_edge = NEVER;
  longint valid_due = NEVER;
  bit valid_due_exact = 1'b0;

  function automatic longint first_edge_after(input real t);
    longint e;
    e = edge_count;
    if (t >= edge_time[at(e)])
      return e + longint'((t - edge_time[at(e)]) / period) + 1;
    while (e > 1 && edge_time[at(e - 1)] > t)
      e--;
    return e;
  endfunction

  function automatic logic [63:0] trim_word(input logic [63:0] word, input longint e);
    logic [63:0] result;
    for (int j = 0; j < 8; j++)
      result[8*j +: 8] = trim(word[8*j +: 8], gain_reg[at(e - 3)][9*j +: 9], offset_reg[at(e - 1)][8*j +: 8]);
    return result;
  endfunction

  function automatic void fall_window(input longint low, input longint high);
    fall_low = low;
    fall_high = high;
  endfunction

  function automatic void rise_window(input longint low, input longint high);
    rise_low = low;
    rise_high = high;
  endfunction

  // the word on the lane at edge e left the buffer at edge e - 4 - delay, with the delay of edge e - 4
  function automatic int lane_delay(input longint e);
    return int'(delay_reg[at(e - 4)]);
  endfunction

  function automatic void lane_word(input longint e);
    longint expected;
    longint found;
    logic [63:0] raw;
    bit mark;
    int shift;
    shift = int'(delay_reg[at(e - 5)]) - lane_delay(e);
    if (run_on && run_found) begin
      expected = run_word + 1 + shift;
      if (expected < captures - HISTORY + 8 || expected >= captures) begin
        fail($sformatf("run word %0d lies outside the captured words", expected));
        run_found = 1'b0;
        return;
      end
      raw = captured[expected % HISTORY];
      if (lane_data !== trim_word(raw, e))
        fail($sformatf("lane_data %h, expected %h (word %0d, untrimmed %h)", lane_data, trim_word(raw, e), expected,
                       raw));
      run_word = expected;
    end else begin
      found = -1;
      for (longint w = captures - 1; w >= captures - SEARCH && w >= 0 && found < 0; w--)
        if (lane_data === trim_word(captured[w % HISTORY], e))
          found = w;
      if (found < 0) begin
        fail($sformatf("lane_data %h with lane_valid matches none of the last %0d words", lane_data, SEARCH));
        run_found = 1'b0;
        return;
      end
      raw = captured[found % HISTORY];
      run_word = found;
      run_found = raw != pattern_value;
    end
    mark = raw == pattern_reg[at(e - 4 - lane_delay(e))];
    if (lane_mark !== mark)
      fail($sformatf("lane_mark %b on word %h, pattern %h", lane_mark, raw, pattern_reg[at(e - 4 - lane_delay(e))]));
    words_checked++;
    if (mark)
      marks_checked++;
  endfunction

  function automatic void check_lanes(input longint e);
    bit valid;
    bit up;
    bit was_up;
    longint high;
    valid = lane_valid;
    up = lane_up;
    was_up = up_seen[at(e - 1)];
    valid_seen[at(e)] = valid;
    up_seen[at(e)] = up;
    rdata_seen[at(e)] = sts_rdata;

    if (lane_valid !== 1'b0 && lane_valid !== 1'b1)
      fail("lane_valid is unknown");
    if (lane_up !== 1'b0 && lane_up !== 1'b1)
      fail("lane_up is unknown");
    if (lane_mark !== 1'b0 && lane_mark !== 1'b1)
      fail("lane_mark is unknown");
    if (lane_mark && !valid)
      fail("lane_mark high without lane_valid");

    // a port reset takes the lane down through the synchronizer after the third port edge of the reset
    if (reset_fall_pending && rises >= reset_fall_rises + 3) begin
      fall_window(first_edge_after(rise_time[(reset_fall_rises + 2) % HISTORY]) + 2,
                  first_edge_after(rise_time[(reset_fall_rises + 2) % HISTORY]) + 3);
      reset_fall_pending = 1'b0;
      note($sformatf("port reset: lane_valid falls at edges %0d to %0d", fall_low, fall_high));
    end

    // after a release the port side runs from its fifth edge, and the core side starts 8 cycles after it sees that
    if (reset_rise_pending && rises >= reset_rise_rises + 5) begin
      high = first_edge_after(rise_time[(reset_rise_rises + 4) % HISTORY]) + 1;
      rise_window(high + RESTART_TO_LANE + delay_value, high + 1 + RESTART_TO_LANE + delay_value);
      fault_hold = high + 1;
      reset_rise_pending = 1'b0;
      note($sformatf("port release: lane_valid rises at edges %0d to %0d", rise_low, rise_high));
    end

    // every lane output is low at the edge after the partition samples core_rst_n low
    if (!rst_reg[at(e - 1)]) begin
      if (valid || up)
        fail($sformatf("lane_valid %b and lane_up %b at the edge after core_rst_n was sampled low", valid, up));
      fault = 1'b1;
      fault_hold = NEVER;
      rise_window(NEVER, NEVER);
      fall_window(NEVER, NEVER);
      run_on = 1'b0;
      run_found = 1'b0;
      valid_due = NEVER;
      return;
    end
    if (!rst_reg[at(e - 2)]) begin
      fault_hold = e;
      if (!reset_rise_pending && !clock_stopped && port_rst_n)
        rise_window(e - 1 + RESTART_TO_LANE + delay_value, e - 1 + RESTART_TO_LANE + delay_value);
    end

    // falls
    if (run_on && !valid) begin
      if (e < fall_low || e > fall_high)
        fail($sformatf("lane_valid fell after a run of %0d words, with no reset or slip to explain it", run_length));
      if (up)
        fail("lane_up stays high as lane_valid falls on a lane fault");
      fault = 1'b1;
      note($sformatf("lane_valid fell after %0d words", run_length));
      if (rise_after_fall) begin
        rise_window(e + RESTART_TO_LANE + delay_value, e + RESTART_TO_LANE + delay_value);
        rise_after_fall = 1'b0;
      end
      fall_window(NEVER, NEVER);
      run_on = 1'b0;
      run_found = 1'b0;
    end else if (fall_high != NEVER && e >= fall_high) begin
      if (valid || up)
        fail($sformatf("lane_valid %b and lane_up %b after the lane fault", valid, up));
      fault = 1'b1;
      fall_window(NEVER, NEVER);
    end

    // rises
    if (!run_on && valid) begin
      if (rise_low == NEVER)
        fail($sformatf("lane_valid rose at edge %0d with no start of the buffer due", e));
      else if (e < rise_low || e > rise_high)
        fail($sformatf("lane_valid rose at edge %0d, outside edges %0d to %0d", e, rise_low, rise_high));
      if (valid_due != NEVER && (valid_due_exact ? e != valid_due : e > valid_due))
        fail($sformatf("lane_valid rose at edge %0d, lane_up says edge %0d", e, valid_due));
      note($sformatf("lane_valid rose, window %0d to %0d", rise_low, rise_high));
      rise_window(NEVER, NEVER);
      valid_due = NEVER;
      run_on = 1'b1;
      run_found = 1'b0;
      run_length = 0;
      runs_checked++;
    end else if (!valid && rise_high != NEVER && e >= rise_high) begin
      fail($sformatf("lane_valid still low at edge %0d", e));
      rise_window(NEVER, NEVER);
    end
    if (!valid && valid_due != NEVER && e >= valid_due) begin
      fail($sformatf("lane_up rose at edge %0d but lane_valid is still low %0d edges later", up_rise_edge,
                     e - up_rise_edge));
      valid_due = NEVER;
    end

    if (valid) begin
      lane_word(e);
      run_length++;
    end

    // an arm clears the fault once its source is gone, and lane_up then follows the running buffer
    if (arm_reg[at(e - 1)] && e - 1 >= fault_hold)
      fault = 1'b0;
    if (!was_up && up) begin
      if (fault)
        fail("lane_up rose with no arm since the lane fault");
      up_rise_edge = e;
      if (!valid) begin
        valid_due = e + START_TO_LANE + delay_value;
        valid_due_exact = !arm_reg[at(e - 1)];
      end
    end else if (was_up && !up && valid) begin
      fail("lane_up fell while lane_valid stays high");
    end
    if (!fault && !up && valid && run_length > START_TO_LANE + delay_value + 1)
      fail("lane_up low after an arm while the buffer runs");
  endfunction

  function automatic void check_read(input longint e);
    logic [31:0] value;
    value = sts_rdata;
    if (!read_fresh) begin
      if (value !== rdata_seen[at(e - 1)])
        fail($sformatf("sts_rdata changed from %h to %h with no read", rdata_seen[at(e - 1)], value));
      return;
    end
    if ((value & read_mask) !== (read_value & read_mask))
      fail($sformatf("read of word %0d gives %h, expected %h under mask %h", read_word, value, read_value, read_mask));
    if (read_word == STATUS && value[0] && value[3:1] !== 3'b011)
      fail($sformatf("STATUS %h: lane_up with the buffer stopped, the port in reset or the fault set", value));
    if (read_word == OFFSET && value[23:18] !== {6{value[18]}})
      fail($sformatf("OFFSET %h is not sign-extended from bit 18", value));
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      check_lanes(edge_count);
      check_read(edge_count);
    end else begin
      valid_seen[at(edge_count)] = lane_valid;
      up_seen[at(edge_count)] = lane_up;
      rdata_seen[at(edge_count)] = sts_rdata;
    end
  end

  // stimulus, driven half a period before the edge that samples it
  task automatic cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic request(input bit write, input int word, input logic [31:0] data);
    @(negedge core_clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = 4'(word);
    cfg_wdata = write ? data : random_next();
    @(negedge core_clk);
    cfg_valid = 1'b0;
    cfg_write = random_next() % 2 == 1;
    cfg_addr = 4'(random_next());
    cfg_wdata = random_next();
  endtask

  // the request is sampled at the next edge and its data is on sts_rdata from the edge after
  task automatic read(input int word, output logic [31:0] data);
    request(1'b0, word, '0);
    @(negedge core_clk);
    data = sts_rdata;
  endtask

  task automatic write(input int word, input logic [31:0] data);
    request(1'b1, word, data);
  endtask

  task automatic expect_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    read(STATUS, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: STATUS reads %h, expected %h under mask %h", what, data, value, mask));
  endtask

  task automatic arm();
    @(negedge core_clk);
    cfg_arm = 1'b1;
    @(negedge core_clk);
    cfg_arm = 1'b0;
  endtask

  task automatic set_delay(input int delay);
    @(negedge core_clk);
    cfg_delay = 5'(delay);
    delay_value = delay;
  endtask

  task automatic core_reset(input int length, input int delay);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    slips_expected = 0;
    cycles(length);
    cfg_delay = 5'(delay);
    delay_value = delay;
    core_rst_n = 1'b1;
  endtask

  task automatic port_reset_assert();
    #(period * real'(random_below(1000)) / 1000.0);
    port_rst_n = 1'b0;
    reset_fall_rises = rises;
    reset_fall_pending = 1'b1;
    rise_window(NEVER, NEVER);
    fault_hold = NEVER;
  endtask

  task automatic port_reset_release();
    #(period * real'(random_below(1000)) / 1000.0);
    port_rst_n = 1'b1;
    reset_rise_rises = rises;
    reset_rise_pending = 1'b1;
  endtask

  // a burst of extra edges fills the buffer past its window, and the lane restarts 8 cycles after it stops
  task automatic slip_by_burst(input int count);
    @(negedge core_clk);
    fall_window(edge_count + 2, edge_count + 3 * count + 6);
    rise_after_fall = 1'b1;
    extra_edges = count;
    if (!fault)
      slips_expected++;
    cycles(3 * count + 6);
  endtask

  // a stopped clock drains the buffer, which slips again after each restart until the clock runs
  task automatic stop_clock(input int length);
    longint resumed;
    @(negedge core_clk);
    clock_stopped = 1'b1;
    fall_window(edge_count + 2, edge_count + 14);
    if (!fault)
      slips_expected++;
    cycles(length);
    clock_stopped = 1'b0;
    resumed = edge_count + 1;
    @(negedge core_clk);
    rise_window(resumed, resumed + 2 * (RESTART_TO_LANE + 3) + delay_value);
  endtask

  // waits for a run of lane_valid that starts after the call
  task automatic wait_valid(input int limit);
    longint seen;
    int guard;
    seen = runs_checked;
    guard = 0;
    while (!(runs_checked > seen && run_on && run_length > 2) && guard < limit) begin
      @(negedge core_clk);
      guard++;
    end
    if (runs_checked == seen)
      fail($sformatf("lane_valid did not rise again within %0d cycles", limit));
  endtask

  // setup
  task automatic power_up();
    phase_low = period * 0.1;
    phase_high = phase_low + period;
    phase = phase_low + period * real'(random_below(1001)) / 1000.0;
    phase_rate = period * 0.003;
    core_rst_n = 1'b0;
    port_rst_n = 1'b0;
    clocks_go = 1'b1;
    #15.0;
    port_rst_n = 1'b1;
    #40.0;
    cycles(2);
    checking = 1'b1;
    core_rst_n = 1'b1;
  endtask

  logic [8:0] gains [8] = '{9'h101, 9'h12c, 9'h0c8, 9'h1ff, 9'h080, 9'h100, 9'h180, 9'h0fa};
  logic [7:0] offsets [8] = '{8'h00, 8'hfb, 8'h07, 8'h00, 8'h64, 8'h9c, 8'h03, 8'h7f};

  task automatic program_registers();
    for (int j = 0; j < 8; j++)
      write(j, {8'h5a, offsets[j], 7'h7f, gains[j]});
    write(PATTERN_LO, pattern_value[31:0]);
    write(PATTERN_HI, pattern_value[63:32]);
  endtask

  // runs

  task automatic run_lanes();
    logic [31:0] data;
    logic [31:0] first;
    power_up();

    group_begin("first start after reset");
    wait_valid(60);
    cycles(20);
    expect_status(32'h1f0f, 32'h0006 | 32'h8, "after reset, before an arm");
    group_end("lane_valid at 13 edges after the release, lane_up low");

    group_begin("configuration bus");
    for (int w = 0; w < 16; w++)
      read(w, data);
    program_registers();
    for (int w = 0; w < 16; w++)
      read(w, data);
    for (int w = 13; w < 16; w++)
      write(w, 32'hffff_ffff);
    write(STATUS, 32'hffff_ffff);
    write(OFFSET, 32'hffff_ffff);
    for (int w = 0; w < 16; w++)
      read(w, data);

    // a write and a read of one word in consecutive cycles
    @(negedge core_clk);
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = 4'd3;
    cfg_wdata = {8'h00, 8'h11, 7'h00, 9'h0f0};
    @(negedge core_clk);
    cfg_write = 1'b0;
    cfg_wdata = random_next();
    @(negedge core_clk);
    cfg_valid = 1'b0;
    cycles(4);
    write(3, {8'h00, offsets[3], 7'h00, gains[3]});
    read(OFFSET, first);
    if (first[31:24] !== 8'h00)
      fail($sformatf("OFFSET bits 31:24 read %h", first[31:24]));
    group_end("TRIM, PATTERN, STATUS, SLIPS, OFFSET and words 13 to 15");

    group_begin("arm with the buffer running");
    arm();
    cycles(200);
    expect_status(32'h1f0f, 32'h0007, "after an arm");
    group_end($sformatf("%0d words, %0d marks", words_checked, marks_checked));

    group_begin("deskew delay in a running lane");
    foreach (gains[i]) begin
      set_delay(int'(gains[i][4:0]));
      cycles(70);
    end
    set_delay(31);
    cycles(70);
    expect_status(32'h1f0f, 32'h1f07, "at delay 31");
    set_delay(0);
    cycles(40);
    group_end("each change moves the word stream by the change, one edge after cfg_delay is sampled");

    group_begin("core reset in mid-traffic");
    set_delay(9);
    cycles(50);
    core_reset(1, 30);
    wait_valid(80);
    cycles(30);
    expect_status(32'h1f0f, 32'h1e0e, "after a core reset, before an arm");
    read(SLIPS, data);
    program_registers();
    arm();
    cycles(60);
    core_reset(3, 31);
    wait_valid(80);
    arm();
    cycles(40);
    core_reset(6, 19);
    wait_valid(80);
    cycles(20);
    program_registers();
    arm();
    cycles(60);
    group_end("lane outputs low at the edge after the reset, first word 13 edges plus the delay after the release");
  endtask

  task automatic run_faults();
    logic [31:0] data;
    logic [31:0] held;
    power_up();
    wait_valid(60);
    program_registers();
    arm();
    cycles(100);

    group_begin("port reset in mid-traffic");
    set_delay(31);
    cycles(60);
    port_reset_assert();
    cycles(16);
    expect_status(32'h0f, 32'h08, "port in reset");
    read(OFFSET, held);
    write(OFFSET, ~held);
    read(OFFSET, data);
    if (data !== held)
      fail($sformatf("OFFSET moved from %h to %h with the buffer stopped and a write to it", held, data));
    arm();
    cycles(10);
    port_reset_release();
    wait_valid(90);
    cycles(40);
    expect_status(32'h0f, 32'h0e, "after the port reset, with an arm during it");
    arm();
    cycles(40);
    expect_status(32'h0f, 32'h07, "after an arm");
    group_end("lane down through the reset and after it until an arm");

    group_begin("short port reset with a delay of 20");
    set_delay(20);
    cycles(40);
    port_reset_assert();
    cycles(1);
    port_reset_release();
    wait_valid(90);
    arm();
    cycles(60);
    group_end("windows of the synchronizer kept");

    group_begin("slip by four extra port edges");
    set_delay(25);
    cycles(60);
    slip_by_burst(4);
    wait_valid(80);
    cycles(30);
    expect_status(32'h0f, 32'h0e, "after a slip");
    read(SLIPS, data);
    arm();
    cycles(40);
    group_end($sformatf("SLIPS %0d, restart 13 edges plus the delay after the fall", slips_expected));

    group_begin("slips at every deskew entry");
    for (int i = 0; i < 8; i++) begin
      set_delay(19 + i);
      cycles(40 + i);
      slip_by_burst(4);
      wait_valid(80);
      cycles(10);
      if (i % 2 == 0)
        arm();
    end
    read(SLIPS, data);
    write(SLIPS, 32'h0);
    read(SLIPS, data);
    arm();
    cycles(40);
    group_end("no stale word between the slip and the restart");

    group_begin("port clock stopped for 20 cycles");
    set_delay(12);
    cycles(40);
    stop_clock(20);
    wait_valid(100);
    cycles(30);
    read(SLIPS, data);
    expect_status(32'h0f, 32'h0e, "after the clock ran again");
    arm();
    cycles(60);
    group_end("lane down while stopped, one slip counted");

    group_begin("core reset with the port in reset");
    port_reset_assert();
    cycles(10);
    core_reset(4, 5);
    cycles(10);
    port_reset_release();
    wait_valid(90);
    program_registers();
    arm();
    cycles(60);
    expect_status(32'h1f0f, 32'h0507, "after both resets and an arm");
    group_end("restart from the later release");
  endtask

  initial begin
    string name;
    if ($value$plusargs("test=%s", name))
      test = name;
    if ($test$plusargs("verbose"))
      verbose = 1'b1;
    if ($value$plusargs("seed=%d", random_state))
      random_state = random_state | 32'h1;
    void'($value$plusargs("period_ns=%f", period));

    case (test)
      "lanes":  run_lanes();
      "faults": run_faults();
      default:  fail($sformatf("unknown test %s", test));
    endcase

    cycles(4);
    $display("lanes: %0d runs, %0d words, %0d marks checked", runs_checked, words_checked, marks_checked);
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
