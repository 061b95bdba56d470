module bf_top_bridge (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic        request_write,
  input  logic [9:0]  request_addr,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done
);

  logic       request_sync;
  logic       request_low_seen;
  logic       busy;
  logic       take;
  logic [5:0] hold_count;
  logic       hold_done;

  bf_sync u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_sync)
  );

  // the apb side sees a core reset up to three apb cycles after the pin and
  // may raise a request in that time, which it then ends with an error. the
  // acknowledge therefore stays high from reset until 63 cycles after its
  // release and the request seen low, so that such a request is never taken
  // and no new one starts meanwhile
  assign hold_done = hold_count == 6'd63;
  assign take      = request_sync && !acknowledge && !busy;

  // request capture
  always_ff @(posedge core_clk) begin
    if (take) begin
      access_write <= request_write;
      access_addr  <= request_addr;
      access_wdata <= request_wdata;
    end
  end

  // handshake
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      hold_count       <= '0;
      request_low_seen <= 1'b0;
      busy             <= 1'b0;
      access_valid     <= 1'b0;
      acknowledge      <= 1'b1;
    end else begin
      access_valid <= take;

      if (!hold_done) begin
        hold_count <= hold_count + 6'd1;
      end

      if (!request_sync) begin
        request_low_seen <= 1'b1;
      end else if (take) begin
        request_low_seen <= 1'b0;
      end

      if (take) begin
        busy <= 1'b1;
      end else if (access_done) begin
        busy <= 1'b0;
      end

      // an access whose request fell before it ended is not answered
      if (access_done) begin
        acknowledge <= request_sync && !request_low_seen;
      end else if (!request_sync && hold_done) begin
        acknowledge <= 1'b0;
      end
    end
  end

endmodule
