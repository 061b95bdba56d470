module bf_port_capture (
  input  logic        port_clk,
  input  logic [63:0] adc_data,
  output logic [63:0] retimed
);

  logic [63:0] captured;

  // the falling edge samples the centre of the data eye
  always_ff @(negedge port_clk) begin
    captured <= adc_data;
  end

  always_ff @(posedge port_clk) begin
    retimed <= captured;
  end

endmodule
