module bf_port_trim (
  input  logic        core_clk,
  input  logic        flush,
  input  logic [63:0] in_data,
  input  logic        in_valid,
  input  logic        in_mark,
  input  logic [71:0] gain,
  input  logic [63:0] offset,
  output logic [63:0] lane_data,
  output logic        lane_valid,
  output logic        lane_mark
);

  logic [1:0] valid_stage;
  logic [1:0] mark_stage;

  for (genvar j = 0; j < 8; j++) begin : g_lane
    bf_port_trim_lane u_lane (
      .core_clk (core_clk),
      .sample   (in_data[8*j +: 8]),
      .gain     (gain[9*j +: 9]),
      .offset   (offset[8*j +: 8]),
      .result   (lane_data[8*j +: 8])
    );
  end

  // flags follow the three trim stages
  always_ff @(posedge core_clk) begin
    valid_stage <= {valid_stage[0], in_valid} & ~{2{flush}};
    mark_stage  <= {mark_stage[0], in_mark} & ~{2{flush}};
    lane_valid  <= valid_stage[1] && !flush;
    lane_mark   <= mark_stage[1] && !flush;
  end

endmodule
