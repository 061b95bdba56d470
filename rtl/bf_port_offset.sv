module bf_port_offset (
  input  logic               core_clk,
  input  logic               rst_n,
  input  logic [63:0]        in_data,
  input  logic               in_valid,
  output logic signed [18:0] estimate
);

  logic signed [10:0] word_sum;
  logic signed [10:0] sum;
  logic               sum_valid;

  // sum of the eight samples
  always_comb begin
    word_sum = '0;
    for (int j = 0; j < 8; j++) begin
      word_sum = word_sum + 11'(signed'(in_data[8*j +: 8]));
    end
  end

  always_ff @(posedge core_clk) begin
    sum       <= word_sum;
    sum_valid <= rst_n && in_valid;
  end

  // leaky mean, 2048 times the mean sample, which stays within 19 bits
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      estimate <= '0;
    end else if (sum_valid) begin
      estimate <= estimate + 19'(sum) - (estimate >>> 8);
    end
  end

endmodule
