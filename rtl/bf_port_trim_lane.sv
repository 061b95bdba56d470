module bf_port_trim_lane (
  input  logic       core_clk,
  input  logic [7:0] sample,
  input  logic [8:0] gain,
  input  logic [7:0] offset,
  output logic [7:0] result
);

  logic signed [11:0] product_low;
  logic signed [12:0] product_high;
  logic signed [16:0] rounded;
  logic signed [8:0]  scaled;
  logic signed [9:0]  shifted;

  // gain split in two partial products
  always_ff @(posedge core_clk) begin
    product_low  <= 12'(signed'(sample)) * signed'(12'(gain[3:0]));
    product_high <= 13'(signed'(sample)) * signed'(13'(gain[8:4]));
  end

  // round
  assign rounded = (17'(product_high) <<< 4) + 17'(product_low) + 17'sd128;

  always_ff @(posedge core_clk) begin
    scaled <= 9'(rounded >>> 8);
  end

  // offset and saturate
  assign shifted = 10'(scaled) + 10'(signed'(offset));

  always_ff @(posedge core_clk) begin
    if (shifted > 10'sd127) begin
      result <= 8'h7f;
    end else if (shifted < -10'sd128) begin
      result <= 8'h80;
    end else begin
      result <= shifted[7:0];
    end
  end

endmodule
