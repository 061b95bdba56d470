module bf_top_apb (
  input  logic        apb_clk,
  input  logic        rst_n,
  input  logic        core_up,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_addr,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_RELEASE,
    WAIT_ACKNOWLEDGE,
    RESPOND
  } state_t;

  state_t state;
  state_t state_next;
  logic   acknowledge_sync;
  logic   setup;
  logic   start;
  logic   fail;
  logic   finish;

  bf_sync u_acknowledge_sync (
    .clk (apb_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // an access whose setup phase fell in the reset is taken up in its access phase,
  // because the master holds it until it is answered
  assign setup = apb_psel;

  // handshake steps
  // a core reset wins over an acknowledge seen in the same cycle, because the
  // core drives the acknowledge high through its reset
  always_comb begin
    start      = 1'b0;
    fail       = 1'b0;
    finish     = 1'b0;
    state_next = state;
    case (state)
      IDLE: begin
        fail  = setup && !core_up;
        start = setup && core_up && !acknowledge_sync;
        if (setup) begin
          state_next = WAIT_RELEASE;
        end
      end
      WAIT_RELEASE: begin
        fail  = !core_up;
        start = core_up && !acknowledge_sync;
      end
      WAIT_ACKNOWLEDGE: begin
        fail   = !core_up;
        finish = core_up && acknowledge_sync;
      end
      default: begin
        state_next = IDLE;
      end
    endcase

    if (start) begin
      state_next = WAIT_ACKNOWLEDGE;
    end
    if (fail || finish) begin
      state_next = RESPOND;
    end
  end

  // request hold
  always_ff @(posedge apb_clk) begin
    if (state == IDLE && setup) begin
      request_write <= apb_pwrite;
      request_addr  <= apb_paddr;
      request_wdata <= apb_pwdata;
    end
  end

  // state and response
  always_ff @(posedge apb_clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      state       <= state_next;
      apb_pready  <= fail || finish;
      apb_pslverr <= fail || (finish && response_error);

      if (start) begin
        request <= 1'b1;
      end else if (fail || finish) begin
        request <= 1'b0;
      end

      if (fail) begin
        apb_prdata <= '0;
      end else if (finish) begin
        apb_prdata <= response_rdata;
      end
    end
  end

endmodule
