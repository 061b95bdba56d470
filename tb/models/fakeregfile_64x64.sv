module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [5:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [63:0] wdata_in,
  input  logic [5:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wmask_in,
  input  logic        wclk
);

  logic [63:0] memory [64];

  // read returns the old word when the same address is written at this edge
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // read and write of one address at one edge
  // the check starts once both ports have been idle for 16 edges in a row,
  // because before the design's reset has acted its enables carry whatever
  // the flops held
  int idle_edges = 0;

  always @(posedge rclk) begin
    if (ren_in || wen_in) begin
      idle_edges <= (idle_edges >= 16) ? idle_edges : 0;
    end else if (idle_edges < 16) begin
      idle_edges <= idle_edges + 1;
    end
    if (idle_edges >= 16 && ren_in && wen_in && raddr_in == waddr_in) begin
      $error("fakeregfile_64x64 %m: read and write of address %0d at one edge", raddr_in);
    end
  end

endmodule
