module sync_flavour (clk, d, q_sync, q_plain);
  input clk, d;
  output q_sync, q_plain;
  wire meta, plain;
  DFFHQNx1_ASAP7_75t_L \u_gray_sync/stage_1 (.CLK(clk), .D(d), .QN(meta));
  DFFHQNx1_ASAP7_75t_L \u_gray_sync/stage_2 (.CLK(clk), .D(meta), .QN(q_sync));
  DFFHQNx1_ASAP7_75t_L \u_pipe/stage_1 (.CLK(clk), .D(d), .QN(plain));
  DFFHQNx1_ASAP7_75t_L \u_pipe/stage_2 (.CLK(clk), .D(plain), .QN(q_plain));
endmodule
