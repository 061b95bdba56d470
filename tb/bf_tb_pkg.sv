package bf_tb_pkg;

  localparam int PORTS = 8;
  localparam longint TIME_ORIGIN = 1000;

  // a copy of bf_pkg::DESKEW_DEPTH, so that the bench also builds against a netlist without the RTL package
  localparam int DESKEW_DEPTH = 30;

  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9e37_79b9_7f4a_7c15;
    x = (x ^ (x >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    x = (x ^ (x >> 27)) * 64'h94d0_49bb_1331_11eb;
    return x ^ (x >> 31);
  endfunction

  // only the alignment pattern carries -128 in lane 0, so data never matches it
  function automatic logic [63:0] port_word(input longint index, input int port, input int pattern_period,
                                            input logic [63:0] pattern, input bit biased, input int bias);
    logic [63:0] word;
    if (index % pattern_period == 0)
      return pattern;
    word = mix64({index[55:0], 8'(port)});
    if (biased)
      for (int j = 0; j < 8; j++)
        word[8*j +: 8] = 8'(bias + int'(word[8*j +: 5]) - 16);
    if (word[7:0] == 8'h80)
      word[7:0] = 8'h81;
    return word;
  endfunction

  function automatic logic [7:0] trim(input logic [7:0] sample, input logic [8:0] gain, input logic [7:0] offset);
    int value;
    value = ((int'($signed(sample)) * int'(gain) + 128) >>> 8) + int'($signed(offset));
    if (value > 127)
      value = 127;
    if (value < -128)
      value = -128;
    return 8'(value);
  endfunction

endpackage
