module bf_port_eb_read (
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic [1023:0] entries,
  input  logic [4:0]    wr_gray,
  input  logic          port_up,
  input  logic          arm,
  output logic [63:0]   eb_data,
  output logic          eb_valid,
  output logic          flush,
  output logic          slip_counted,
  output logic          running,
  output logic          port_up_sync,
  output logic          fault,
  output logic          lane_up,
  output logic [3:0]    fill
);

  logic [4:0]  sync_gray;
  logic [4:0]  sync_ptr;
  logic [4:0]  rd_ptr;
  logic [2:0]  settle;
  logic [4:0]  sync_fill;
  logic        slip;
  logic        start;
  logic        fault_set;
  logic        running_next;
  logic        fault_next;
  logic [63:0] words [16];

  // crossings
  bf_sync #(.WIDTH(5)) u_gray_sync (
    .clk (core_clk),
    .d   (wr_gray),
    .q   (sync_gray)
  );

  bf_sync #(.WIDTH(1)) u_port_up_sync (
    .clk (core_clk),
    .d   (port_up),
    .q   (port_up_sync)
  );

  // synchronized fill
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      sync_ptr[i] = ^(sync_gray >> i);
    end
  end

  assign sync_fill = sync_ptr - rd_ptr;
  assign fill      = sync_fill[3:0];

  // slip and lane fault
  assign slip      = running && port_up_sync && (sync_fill < 5'd4 || sync_fill > 5'd8);
  assign fault_set = !port_up_sync || slip;
  assign flush     = !rst_n || fault_set;

  assign slip_counted = rst_n && slip && !fault;

  assign start        = port_up_sync && !running && settle == 3'd7;
  assign running_next = rst_n && port_up_sync && (start || (running && !slip));
  assign fault_next   = !rst_n || fault_set || (fault && !arm);

  // reader state
  always_ff @(posedge core_clk) begin
    if (!rst_n || !port_up_sync) begin
      settle <= '0;
    end else if (!running) begin
      settle <= settle + 3'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    running <= running_next;
    fault   <= fault_next;
    lane_up <= running_next && !fault_next;
  end

  // the synchronized pointer moves on at the start edge as well, so the
  // read pointer is loaded 5 behind it to give a fill of 6 after that edge
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rd_ptr <= '0;
    end else if (start) begin
      rd_ptr <= sync_ptr - 5'd5;
    end else if (running_next) begin
      rd_ptr <= rd_ptr + 5'd1;
    end
  end

  // buffer read
  for (genvar i = 0; i < 16; i++) begin : g_word
    assign words[i] = entries[64*i +: 64];
  end

  always_ff @(posedge core_clk) begin
    eb_data <= words[rd_ptr[3:0]];
  end

  always_ff @(posedge core_clk) begin
    eb_valid <= rst_n && running && !fault_set;
  end

endmodule
