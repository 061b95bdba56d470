module bf_sram_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  logic write_enable;
  logic read_enable;

  // shift would write and read the bank with whatever the chains hold, and
  // at the first edge after a shift the enable registers still hold the last
  // load, since scan flops take the reset only at that edge: the domain's
  // synchronized reset, held across it, keeps them from the macro
  assign write_enable = wen & ~scan_en & rst_n;
  assign read_enable = ren & ~scan_en & rst_n;

  fakeregfile_64x64 u_macro (
    .rdata_out (rdata),
    .raddr_in  (raddr),
    .ren_in    (read_enable),
    .rclk      (clk),
    .wdata_in  (wdata),
    .waddr_in  (waddr),
    .wen_in    (write_enable),
    .wmask_in  ({64{1'b1}}),
    .wclk      (clk)
  );

endmodule
