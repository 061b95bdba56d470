module bf_port_deskew #(
  parameter int DESKEW_DEPTH = bf_pkg::DESKEW_DEPTH
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic [4:0]  delay,
  input  logic [63:0] pattern,
  input  logic [63:0] in_data,
  input  logic        in_valid,
  output logic [63:0] out_data,
  output logic        out_valid,
  output logic        out_mark
);

  localparam int ENTRIES = DESKEW_DEPTH + 1;

  logic               in_mark;
  logic [ENTRIES-1:0] wr_select;
  logic [4:0]         delay_used;
  logic [ENTRIES-1:0] rotated [6];
  logic [ENTRIES-1:0] rd_select;
  logic               bypass;
  logic [ENTRIES-1:0] entry_clk;
  logic [63:0]        entry_data [ENTRIES];
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_mark;
  logic [63:0]        read_data;
  logic               read_valid;
  logic               read_mark;

  // pattern compare
  assign in_mark = in_valid && in_data == pattern;

  // write position, one-hot
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      wr_select <= ENTRIES'(1);
    end else begin
      wr_select <= {wr_select[ENTRIES-2:0], wr_select[ENTRIES-1]};
    end
  end

  // entries, written in turn and all cleared on a flush
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [63:0] data;
    logic        valid;
    logic        mark;

    bf_icg u_icg (
      .clk     (core_clk),
      .en      (flush || wr_select[e]),
      .test_en (scan_en),
      .gclk    (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      data  <= in_data;
      valid <= in_valid && !flush;
      mark  <= in_mark && !flush;
    end

    assign entry_data[e]  = data;
    assign entry_valid[e] = valid;
    assign entry_mark[e]  = mark;
  end

  // the entry written d cycles ago is found by rotating the write position
  // back by d, which keeps adders and decoders out of the read path, and a
  // delay beyond the line reads the oldest entry
  assign delay_used = 6'(delay) > 6'(ENTRIES) ? 5'(ENTRIES) : delay;
  assign bypass     = delay_used == 5'd0;

  assign rotated[0] = wr_select;

  for (genvar k = 0; k < 5; k++) begin : g_rotate
    localparam int STEP = (1 << k) % ENTRIES;

    for (genvar e = 0; e < ENTRIES; e++) begin : g_bit
      assign rotated[k+1][e] = delay_used[k] ? rotated[k][(e + STEP) % ENTRIES] : rotated[k][e];
    end
  end

  assign rd_select = bypass ? '0 : rotated[5];

  // one-hot read, the bypass included, so every delay takes one register
  always_comb begin
    read_data  = bypass ? in_data : '0;
    read_valid = bypass && in_valid;
    read_mark  = bypass && in_mark;
    for (int e = 0; e < ENTRIES; e++) begin
      read_data  = read_data | (rd_select[e] ? entry_data[e] : '0);
      read_valid = read_valid | (rd_select[e] && entry_valid[e]);
      read_mark  = read_mark | (rd_select[e] && entry_mark[e]);
    end
  end

  always_ff @(posedge core_clk) begin
    out_data  <= read_data;
    out_valid <= read_valid && !flush;
    out_mark  <= read_mark && !flush;
  end

endmodule
