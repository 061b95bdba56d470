module bf_port_regs (
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               cfg_valid,
  input  logic               cfg_write,
  input  logic [3:0]         cfg_addr,
  input  logic [31:0]        cfg_wdata,
  input  logic               cfg_arm,
  input  logic [4:0]         cfg_delay,
  input  logic               lane_up,
  input  logic               running,
  input  logic               port_up,
  input  logic               fault,
  input  logic [3:0]         fill,
  input  logic               slip_counted,
  input  logic signed [18:0] estimate,
  output logic               rst_n,
  output logic               arm,
  output logic [4:0]         delay,
  output logic [71:0]        gain,
  output logic [63:0]        offset,
  output logic [63:0]        pattern,
  output logic [31:0]        sts_rdata
);

  logic        request;
  logic        write;
  logic [3:0]  addr;
  logic [31:0] wdata;
  logic [15:0] slips;
  logic [31:0] read_word;

  // partition inputs
  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      arm     <= 1'b0;
      delay   <= '0;
    end else begin
      request <= cfg_valid;
      arm     <= cfg_arm;
      delay   <= cfg_delay;
    end
  end

  always_ff @(posedge core_clk) begin
    write <= cfg_write;
    addr  <= cfg_addr;
    wdata <= cfg_wdata;
  end

  // trim words
  for (genvar j = 0; j < 8; j++) begin : g_trim
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        gain[9*j +: 9]   <= 9'h100;
        offset[8*j +: 8] <= '0;
      end else if (request && write && addr == 4'(j)) begin
        gain[9*j +: 9]   <= wdata[8:0];
        offset[8*j +: 8] <= wdata[23:16];
      end
    end
  end

  // pattern
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pattern <= '0;
    end else if (request && write && addr == 4'd8) begin
      pattern[31:0] <= wdata;
    end else if (request && write && addr == 4'd9) begin
      pattern[63:32] <= wdata;
    end
  end

  // a write clears the slip counter, and a slip in the same cycle still counts
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slips <= '0;
    end else if (request && write && addr == 4'd11) begin
      slips <= 16'(slip_counted);
    end else if (slip_counted && slips != '1) begin
      slips <= slips + 16'd1;
    end
  end

  // read data
  always_comb begin
    read_word = '0;
    if (addr < 4'd8) begin
      read_word[8:0]   = gain[9*addr[2:0] +: 9];
      read_word[23:16] = offset[8*addr[2:0] +: 8];
    end else begin
      case (addr)
        4'd8:    read_word = pattern[31:0];
        4'd9:    read_word = pattern[63:32];
        4'd10:   read_word[12:0] = {delay, fill, fault, port_up, running, lane_up};
        4'd11:   read_word[15:0] = slips;
        4'd12:   read_word[23:0] = 24'(estimate);
        default: read_word = '0;
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sts_rdata <= '0;
    end else if (request && !write) begin
      sts_rdata <= read_word;
    end
  end

endmodule
