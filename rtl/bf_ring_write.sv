module bf_ring_write (
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          restart,
  input  logic          writing,
  input  logic [511:0]  ring_words,
  output logic [15:0]   bank_wen,
  output logic [95:0]   bank_waddr,
  output logic [1023:0] bank_wdata
);

  logic [6:0] count;
  logic [6:0] cycle;

  // ring cycle of this edge
  assign cycle = restart ? 7'd0 : count;

  always_ff @(posedge core_clk) begin
    if (writing) begin
      count <= cycle + 7'd1;
    end
  end

  // each bank has its own write registers, placed at the bank and marked
  // keep, because synthesis would merge the equal copies
  for (genvar b = 0; b < 16; b++) begin : g_bank
    localparam int WORD = b % 8;
    localparam bit ODD = b >= 8;

    logic        enable;
    logic [5:0]  address;
    logic [63:0] data;

    // banks 0 to 7 take even ring cycles, 8 to 15 odd ones
    (* keep *)
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        enable <= 1'b0;
      end else begin
        enable <= writing && cycle[0] == ODD;
      end
    end

    (* keep *)
    always_ff @(posedge core_clk) begin
      address <= cycle[6:1];
    end

    (* keep *)
    always_ff @(posedge core_clk) begin
      data <= ring_words[64*WORD +: 64];
    end

    assign bank_wen[b] = enable;
    assign bank_waddr[6*b +: 6] = address;
    assign bank_wdata[64*b +: 64] = data;
  end

endmodule
