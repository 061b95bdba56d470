module bf_top_join (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic [7:0][63:0] lane_data,
  input  logic [7:0]       lane_valid,
  input  logic [7:0]       lane_mark,
  input  logic [7:0]       lane_up,
  output logic [7:0]       lane_valid_q,
  output logic [7:0]       lane_mark_q,
  output logic [7:0]       lane_up_q,
  output logic [511:0]     ring_words
);

  logic [7:0][63:0] lane_data_q;

  // lane registers
  always_ff @(posedge core_clk) begin
    lane_data_q <= lane_data;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lane_valid_q <= '0;
      lane_mark_q  <= '0;
      lane_up_q    <= '0;
    end else begin
      lane_valid_q <= lane_valid;
      lane_mark_q  <= lane_mark;
      lane_up_q    <= lane_up;
    end
  end

  // ring words
  // word 2k+h takes lanes 4h to 4h+3 of I partition k and Q partition 4+k,
  // one complex sample per 16 bits with I in the upper byte
  for (genvar k = 0; k < 4; k++) begin : g_pair
    for (genvar h = 0; h < 2; h++) begin : g_half
      for (genvar p = 0; p < 4; p++) begin : g_sample
        assign ring_words[64*(2*k+h) + 16*p + 8 +: 8] = lane_data_q[k][8*(4*h+p) +: 8];
        assign ring_words[64*(2*k+h) + 16*p +: 8]     = lane_data_q[4+k][8*(4*h+p) +: 8];
      end
    end
  end

endmodule
