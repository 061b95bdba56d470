module bf_ring_seq (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        cmd_valid,
  input  logic        cmd_advance,
  output logic        restart,
  output logic        writing,
  output logic        read_first,
  output logic        read_next,
  output logic [5:0]  row,
  output logic [5:0]  row_before,
  output logic [15:0] row_ahead,
  output logic [3:0]  lead_bank,
  output logic [1:0]  lead_offset,
  output logic        beat_valid,
  output logic        beat_first,
  output logic [3:0]  beat_bank,
  output logic [1:0]  beat_offset,
  output logic        running,
  output logic [12:0] lag,
  output logic        interval_long,
  output logic        interval_short
);

  localparam logic [12:0] START_LAG = 13'd2080;
  localparam logic [12:0] LOW_LAG = 13'd192;
  localparam logic [12:0] HIGH_LAG = 13'd3968;
  localparam logic [11:0] NOMINAL_STEP = 12'd192;

  logic        active;
  logic        stopping;
  logic [6:0]  phase;
  logic [2:0]  phase_last;
  logic        wrap;
  logic        decide;
  logic        counting;
  logic        advance;
  logic        retard;
  logic [12:0] pending;
  logic [7:0]  net;
  logic [7:0]  net_total;
  logic        long_next;
  logic        short_next;
  logic [6:0]  correction;
  logic [12:0] lag_next;
  logic [11:0] step;
  logic [11:0] block_start;
  logic [9:0]  first_word;

  // edge decode
  assign restart = !active && run;
  assign writing = active || restart;
  assign read_first = active && phase == 7'd0;
  assign read_next = active && phase >= 7'd1 && phase <= 7'd4;
  assign decide = active && !stopping && phase == 7'd2;
  assign wrap = phase == {4'd0, phase_last};
  assign counting = active && !stopping;

  // command of this edge
  assign advance = cmd_valid && cmd_advance;
  assign retard = cmd_valid && !cmd_advance;

  // lag regulation on P = pending + retard - advance
  always_comb begin
    if (advance) begin
      long_next = pending < LOW_LAG + 13'd1;
      short_next = pending > HIGH_LAG + 13'd1;
    end else if (retard) begin
      long_next = pending < LOW_LAG - 13'd1;
      short_next = pending > HIGH_LAG - 13'd1;
    end else begin
      long_next = pending < LOW_LAG;
      short_next = pending > HIGH_LAG;
    end
  end

  always_comb begin
    correction = 7'd0;
    if (long_next) begin
      correction = 7'd32;
    end else if (short_next) begin
      correction = -7'd32;
    end
    if (advance) begin
      correction = correction - 7'd1;
    end else if (retard) begin
      correction = correction + 7'd1;
    end
  end

  assign lag_next = pending + {{6{correction[6]}}, correction};
  assign net_total = net + {7'd0, advance} - {7'd0, retard};

  // block schedule
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      stopping <= 1'b0;
      lag <= 13'd0;
      interval_long <= 1'b0;
      interval_short <= 1'b0;
    end else begin
      interval_long <= 1'b0;
      interval_short <= 1'b0;
      if (restart) begin
        active <= 1'b1;
        stopping <= 1'b0;
        lag <= START_LAG;
      end else if (active) begin
        if (wrap && stopping) begin
          active <= 1'b0;
        end
        if (decide) begin
          if (run) begin
            lag <= lag_next;
            interval_long <= long_next;
            interval_short <= short_next;
          end else begin
            stopping <= 1'b1;
          end
        end
      end
    end
  end

  // the phase counts the coming edge from the block's first read and starts
  // at 64, so that the first read comes 65 edges after the restart
  always_ff @(posedge core_clk) begin
    if (restart) begin
      phase <= 7'd64;
      phase_last <= 3'd5;
    end else if (active) begin
      phase <= wrap ? 7'd0 : phase + 7'd1;
      if (decide) begin
        if (!run) begin
          phase_last <= 3'd4;
        end else if (long_next) begin
          phase_last <= 3'd6;
        end else if (short_next) begin
          phase_last <= 3'd4;
        end else begin
          phase_last <= 3'd5;
        end
      end
    end
  end

  // command accumulation
  always_ff @(posedge core_clk) begin
    if (restart) begin
      pending <= START_LAG;
      net <= 8'd0;
    end else if (decide) begin
      pending <= lag_next;
      net <= 8'd0;
      step <= NOMINAL_STEP + {{4{net_total[7]}}, net_total};
    end else if (counting) begin
      pending <= pending - {12'd0, advance} + {12'd0, retard};
      net <= net_total;
    end
  end

  // next block start, one edge after the decision
  always_ff @(posedge core_clk) begin
    if (restart) begin
      block_start <= 12'd0;
    end else if (counting && phase == 7'd3) begin
      block_start <= block_start + step;
    end
  end

  // block addressing, one edge ahead of the first read
  assign first_word = block_start[11:2] + {9'd0, block_start[1:0] != 2'd0};

  always_ff @(posedge core_clk) begin
    row <= first_word[9:4];
    row_before <= first_word[9:4] - 6'd1;
    row_ahead <= (16'd1 << first_word[3:0]) - 16'd1;
    lead_bank <= block_start[5:2];
    lead_offset <= block_start[1:0];
  end

  // beat token, registered with the read addresses
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
    end else begin
      beat_valid <= read_next;
      beat_first <= active && phase == 7'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    beat_bank <= lead_bank;
    beat_offset <= lead_offset;
  end

  assign running = active;

endmodule
