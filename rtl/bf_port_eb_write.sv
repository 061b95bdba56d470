module bf_port_eb_write (
  input  logic          port_clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [63:0]   word,
  output logic [1023:0] entries,
  output logic [4:0]    wr_gray,
  output logic          port_up
);

  logic [3:0]  wr_index;
  logic        wr_wrap_n;
  logic [4:0]  wr_ptr_next;
  logic [5:0]  reset_age;
  logic [15:0] entry_clk;

  // reset age
  always_ff @(posedge port_clk) begin
    if (rst_n) begin
      reset_age <= '0;
    end else begin
      reset_age <= {reset_age[4:0], 1'b1};
    end
  end

  // write pointer
  assign wr_ptr_next = {!wr_wrap_n, wr_index} + 5'd1;

  // the wrap bit equals the gray msb and is kept inverted, because synthesis
  // would otherwise merge the two flops and load the gray register, whose
  // only load must be the synchronizer
  //
  // the pointer holds through the first six cycles of a reset, so the core
  // side sees the reset before the gray bus can change in more than one bit
  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      if (reset_age[5]) begin
        wr_index  <= '0;
        wr_wrap_n <= 1'b1;
        wr_gray   <= '0;
      end
    end else begin
      wr_index  <= wr_ptr_next[3:0];
      wr_wrap_n <= !wr_ptr_next[4];
      wr_gray   <= wr_ptr_next ^ (wr_ptr_next >> 1);
    end
  end

  // port state for the core side
  always_ff @(posedge port_clk) begin
    port_up <= rst_n;
  end

  // storage
  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic [63:0] data;

    bf_icg u_icg (
      .clk     (port_clk),
      .en      (rst_n && wr_index == 4'(i)),
      .test_en (scan_en),
      .gclk    (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      data <= word;
    end

    assign entries[64*i +: 64] = data;
  end

endmodule
