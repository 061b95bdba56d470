module bf_top_regs (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             access_valid,
  input  logic             access_write,
  input  logic [9:0]       access_addr,
  input  logic [31:0]      access_wdata,
  output logic             access_done,
  output logic [31:0]      response_rdata,
  output logic             response_error,
  output logic [7:0]       cfg_valid,
  output logic             cfg_write,
  output logic [3:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [7:0][31:0] sts_rdata,
  output logic             arm,
  input  logic             armed,
  input  logic             trained,
  input  logic             train_error,
  input  logic [5:0]       spread,
  input  logic [7:0][4:0]  delay,
  input  logic [7:0]       lane_up,
  input  logic             running,
  input  logic [12:0]      lag,
  input  logic             interval_long,
  input  logic             interval_short
);

  localparam logic [3:0] WORD_TRAIN     = 4'd0;
  localparam logic [3:0] WORD_LANES     = 4'd1;
  localparam logic [3:0] WORD_SPREAD    = 4'd2;
  localparam logic [3:0] WORD_LAG       = 4'd3;
  localparam logic [3:0] WORD_INTERVALS = 4'd4;
  localparam logic [3:0] WORD_DELAY_LO  = 4'd8;
  localparam logic [3:0] WORD_DELAY_HI  = 4'd9;
  localparam logic [3:0] WORD_LAST      = 4'd12;

  logic [5:0]       block;
  logic [3:0]       word;
  logic [2:0]       partition;
  logic             top_window;
  logic             partition_window;
  logic             broadcast_window;
  logic             top_word;
  logic             partition_word;
  logic             mapped;
  logic             top_write;
  logic             intervals_clear;
  logic [31:0]      top_value;
  logic [7:0]       cfg_hit;
  logic [2:0]       pending;
  logic             read_error;
  logic             read_top;
  logic [7:0]       read_partition;
  logic [31:0]      top_rdata;
  logic [31:0]      read_value;
  logic [15:0]      long_count;
  logic [15:0]      short_count;

  // address decode, in 64-byte blocks of 16 words
  assign block            = access_addr[9:4];
  assign word             = access_addr[3:0];
  assign partition        = 3'(block - 6'd4);
  assign top_window       = block == 6'd0;
  assign partition_window = block >= 6'd4 && block <= 6'd11;
  assign broadcast_window = block == 6'd12;
  assign partition_word   = word <= WORD_LAST;

  always_comb begin
    case (word)
      WORD_TRAIN,
      WORD_LANES,
      WORD_SPREAD,
      WORD_LAG,
      WORD_INTERVALS,
      WORD_DELAY_LO,
      WORD_DELAY_HI: top_word = 1'b1;
      default:       top_word = 1'b0;
    endcase
  end

  assign mapped = (top_window && top_word) ||
                  (partition_window && partition_word) ||
                  (broadcast_window && partition_word && access_write);

  assign top_write       = access_valid && access_write && top_window;
  assign intervals_clear = top_write && word == WORD_INTERVALS;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      cfg_hit[n] = partition_word && ((partition_window && partition == 3'(n)) ||
                                      (broadcast_window && access_write));
    end
  end

  // top read values
  always_comb begin
    case (word)
      WORD_TRAIN:     top_value = {28'd0, running, train_error, trained, armed};
      WORD_LANES:     top_value = {24'd0, lane_up};
      WORD_SPREAD:    top_value = {26'd0, spread};
      WORD_LAG:       top_value = {19'd0, lag};
      WORD_INTERVALS: top_value = {short_count, long_count};
      WORD_DELAY_LO:  top_value = {3'd0, delay[3], 3'd0, delay[2], 3'd0, delay[1], 3'd0, delay[0]};
      WORD_DELAY_HI:  top_value = {3'd0, delay[7], 3'd0, delay[6], 3'd0, delay[5], 3'd0, delay[4]};
      default:        top_value = '0;
    endcase
  end

  // configuration bus
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cfg_valid <= '0;
      arm       <= 1'b0;
    end else begin
      cfg_valid <= access_valid ? cfg_hit : 8'd0;
      arm       <= top_write && word == WORD_TRAIN && access_wdata[0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (access_valid) begin
      cfg_write <= access_write;
      cfg_addr  <= word;
      cfg_wdata <= access_wdata;
    end
  end

  // response pipeline
  // the partition registers the request one edge after cfg_valid is set and
  // answers on sts_rdata one edge later, so every access, whatever its
  // target, ends four edges after it is taken
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pending     <= '0;
      access_done <= 1'b0;
    end else begin
      pending     <= {pending[1:0], access_valid};
      access_done <= pending[2];
    end
  end

  always_ff @(posedge core_clk) begin
    if (access_valid) begin
      read_error     <= !mapped;
      read_top       <= mapped && !access_write && top_window;
      read_partition <= (mapped && !access_write) ? cfg_hit : 8'd0;
      top_rdata      <= top_value;
    end
  end

  always_comb begin
    read_value = read_top ? top_rdata : 32'd0;
    for (int n = 0; n < 8; n++) begin
      read_value = read_value | (read_partition[n] ? sts_rdata[n] : 32'd0);
    end
  end

  // held for the apb side while the acknowledge is high, so no reset
  always_ff @(posedge core_clk) begin
    if (pending[2]) begin
      response_rdata <= read_value;
      response_error <= read_error;
    end
  end

  // interval counters
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      long_count  <= '0;
      short_count <= '0;
    end else begin
      if (intervals_clear) begin
        long_count <= {15'd0, interval_long};
      end else if (interval_long && long_count != 16'hffff) begin
        long_count <= long_count + 16'd1;
      end

      if (intervals_clear) begin
        short_count <= {15'd0, interval_short};
      end else if (interval_short && short_count != 16'hffff) begin
        short_count <= short_count + 16'd1;
      end
    end
  end

endmodule
