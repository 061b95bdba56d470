module bf_ring (
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          run,
  input  logic [511:0]  ring_words,
  input  logic          cmd_valid,
  input  logic          cmd_advance,
  output logic [15:0]   bank_wen,
  output logic [95:0]   bank_waddr,
  output logic [1023:0] bank_wdata,
  output logic [15:0]   bank_ren,
  output logic [95:0]   bank_raddr,
  input  logic [1023:0] bank_rdata,
  output logic [1023:0] fft_data,
  output logic          fft_valid,
  output logic          fft_sob,
  output logic          running,
  output logic [12:0]   lag,
  output logic          interval_long,
  output logic          interval_short
);

  logic        restart;
  logic        writing;
  logic        read_first;
  logic        read_next;
  logic [5:0]  row;
  logic [5:0]  row_before;
  logic [15:0] row_ahead;
  logic [3:0]  lead_bank;
  logic [1:0]  lead_offset;
  logic        beat_valid;
  logic        beat_first;
  logic [3:0]  beat_bank;
  logic [1:0]  beat_offset;

  bf_ring_seq u_seq (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .run            (run),
    .cmd_valid      (cmd_valid),
    .cmd_advance    (cmd_advance),
    .restart        (restart),
    .writing        (writing),
    .read_first     (read_first),
    .read_next      (read_next),
    .row            (row),
    .row_before     (row_before),
    .row_ahead      (row_ahead),
    .lead_bank      (lead_bank),
    .lead_offset    (lead_offset),
    .beat_valid     (beat_valid),
    .beat_first     (beat_first),
    .beat_bank      (beat_bank),
    .beat_offset    (beat_offset),
    .running        (running),
    .lag            (lag),
    .interval_long  (interval_long),
    .interval_short (interval_short)
  );

  bf_ring_write u_write (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .restart    (restart),
    .writing    (writing),
    .ring_words (ring_words),
    .bank_wen   (bank_wen),
    .bank_waddr (bank_waddr),
    .bank_wdata (bank_wdata)
  );

  bf_ring_address u_address (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .read_first  (read_first),
    .read_next   (read_next),
    .row         (row),
    .row_before  (row_before),
    .row_ahead   (row_ahead),
    .lead_bank   (lead_bank),
    .lead_offset (lead_offset),
    .bank_ren    (bank_ren),
    .bank_raddr  (bank_raddr)
  );

  bf_ring_rotate u_rotate (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .beat_valid  (beat_valid),
    .beat_first  (beat_first),
    .beat_bank   (beat_bank),
    .beat_offset (beat_offset),
    .bank_rdata  (bank_rdata),
    .fft_data    (fft_data),
    .fft_valid   (fft_valid),
    .fft_sob     (fft_sob)
  );

endmodule
