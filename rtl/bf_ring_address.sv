module bf_ring_address (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        read_first,
  input  logic        read_next,
  input  logic [5:0]  row,
  input  logic [5:0]  row_before,
  input  logic [15:0] row_ahead,
  input  logic [3:0]  lead_bank,
  input  logic [1:0]  lead_offset,
  output logic [15:0] bank_ren,
  output logic [95:0] bank_raddr
);

  for (genvar b = 0; b < 16; b++) begin : g_bank
    logic       enable;
    logic [5:0] address;
    logic [5:0] address_first;
    logic       single;

    // banks below the first word's bank start one row further on
    assign address_first = row_ahead[b] ? row : row_before;

    // the lead bank alone reads the single first word
    assign single = lead_offset != 2'd0 && lead_bank == 4'(b);

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        enable <= 1'b0;
      end else begin
        enable <= read_next || (read_first && single);
      end
    end

    always_ff @(posedge core_clk) begin
      if (read_first) begin
        address <= address_first;
      end else if (read_next) begin
        address <= address + 6'd1;
      end
    end

    assign bank_ren[b] = enable;
    assign bank_raddr[6*b +: 6] = address;
  end

endmodule
