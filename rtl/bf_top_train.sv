module bf_top_train (
  input  logic            core_clk,
  input  logic            rst_n,
  input  logic            arm,
  input  logic [7:0]      lane_valid,
  input  logic [7:0]      lane_mark,
  input  logic [7:0]      lane_up,
  output logic            armed,
  output logic            trained,
  output logic            train_error,
  output logic [5:0]      spread,
  output logic            cfg_arm,
  output logic [7:0][4:0] cfg_delay,
  output logic            run
);

  localparam logic [5:0] SPREAD_LIMIT = 6'(bf_pkg::DESKEW_DEPTH + 1);

  typedef enum logic [2:0] {
    IDLE,
    GUARD,
    SEARCH,
    EVALUATE,
    SETTLE,
    VERIFY
  } state_t;

  state_t          state;
  logic [2:0]      wait_count;
  logic [7:0]      marked;
  logic [5:0]      elapsed;
  logic [7:0][5:0] arrival;
  logic [7:0]      first_mark;
  logic [7:0]      verify_mark;
  logic [7:0]      all_marked;
  logic            all_up;
  logic            lost;

  assign all_up      = &lane_up;
  assign first_mark  = lane_mark & lane_valid & lane_up & ~marked;
  assign all_marked  = marked | first_mark;
  assign verify_mark = lane_mark & lane_valid;
  assign lost        = !all_up && state != IDLE && state != GUARD;
  assign armed       = state != IDLE;
  assign run         = trained && all_up;

  // arrival of the first mark, counted from the earliest lane
  always_ff @(posedge core_clk) begin
    for (int n = 0; n < 8; n++) begin
      if (state == SEARCH && first_mark[n]) begin
        arrival[n] <= elapsed;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      trained     <= 1'b0;
      train_error <= 1'b0;
      spread      <= '0;
      cfg_arm     <= 1'b0;
      cfg_delay   <= '0;
      wait_count  <= '0;
      marked      <= '0;
      elapsed     <= '0;
    end else begin
      cfg_arm <= arm;

      if (arm) begin
        state       <= GUARD;
        trained     <= 1'b0;
        train_error <= 1'b0;
        cfg_delay   <= '0;
        wait_count  <= '0;
        marked      <= '0;
        elapsed     <= '0;
      end else if (lost) begin
        state       <= IDLE;
        train_error <= 1'b1;
      end else begin
        case (state)
          IDLE: begin
            if (!all_up) begin
              trained <= 1'b0;
            end
          end

          GUARD: begin
            wait_count <= wait_count + 3'd1;
            if (wait_count == 3'd7) begin
              state <= SEARCH;
            end
          end

          SEARCH: begin
            marked <= all_marked;
            if (|all_marked && elapsed != 6'd63) begin
              elapsed <= elapsed + 6'd1;
            end
            if (&all_marked) begin
              spread <= elapsed;
              state  <= EVALUATE;
            end
          end

          EVALUATE: begin
            if (spread > SPREAD_LIMIT) begin
              state       <= IDLE;
              train_error <= 1'b1;
            end else begin
              for (int n = 0; n < 8; n++) begin
                cfg_delay[n] <= 5'(spread - arrival[n]);
              end
              wait_count <= '0;
              state      <= SETTLE;
            end
          end

          SETTLE: begin
            wait_count <= wait_count + 3'd1;
            if (wait_count == 3'd7) begin
              state <= VERIFY;
            end
          end

          VERIFY: begin
            if (&verify_mark) begin
              state   <= IDLE;
              trained <= 1'b1;
            end else if (|verify_mark) begin
              state       <= IDLE;
              train_error <= 1'b1;
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

endmodule
