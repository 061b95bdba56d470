module bf_port #(
  parameter int DESKEW_DEPTH = bf_pkg::DESKEW_DEPTH
) (
  input  logic        port_clk,
  input  logic        port_rst_n,
  input  logic [63:0] adc_data,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [3:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        cfg_arm,
  input  logic [4:0]  cfg_delay,
  output logic [31:0] sts_rdata,
  output logic [63:0] lane_data,
  output logic        lane_valid,
  output logic        lane_mark,
  output logic        lane_up,
  input  logic        scan_en,
  input  logic [1:0]  scan_port_in,
  input  logic [3:0]  scan_core_in,
  output logic [1:0]  scan_port_out,
  output logic [3:0]  scan_core_out
);

  logic                port_rst_sync_n;
  logic [63:0]         retimed;
  logic [1023:0]       entries;
  logic [4:0]          wr_gray;
  logic                port_up;
  logic                rst_n;
  logic                arm;
  logic [4:0]          delay;
  logic [71:0]         gain;
  logic [63:0]         offset;
  logic [63:0]         pattern;
  logic [63:0]         eb_data;
  logic                eb_valid;
  logic                flush;
  logic                slip_counted;
  logic                running;
  logic                port_up_sync;
  logic                fault;
  logic [3:0]          fill;
  logic [63:0]         aligned_data;
  logic                aligned_valid;
  logic                aligned_mark;
  logic signed [18:0]  estimate;

  // port domain
  bf_rst_sync u_port_rst_sync (
    .clk        (port_clk),
    .rst_n      (port_rst_n),
    .rst_n_sync (port_rst_sync_n)
  );

  bf_port_capture u_capture (
    .port_clk (port_clk),
    .adc_data (adc_data),
    .retimed  (retimed)
  );

  bf_port_eb_write u_eb_write (
    .port_clk (port_clk),
    .rst_n    (port_rst_sync_n),
    .scan_en  (scan_en),
    .word     (retimed),
    .entries  (entries),
    .wr_gray  (wr_gray),
    .port_up  (port_up)
  );

  // core domain
  bf_port_regs u_regs (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_arm      (cfg_arm),
    .cfg_delay    (cfg_delay),
    .lane_up      (lane_up),
    .running      (running),
    .port_up      (port_up_sync),
    .fault        (fault),
    .fill         (fill),
    .slip_counted (slip_counted),
    .estimate     (estimate),
    .rst_n        (rst_n),
    .arm          (arm),
    .delay        (delay),
    .gain         (gain),
    .offset       (offset),
    .pattern      (pattern),
    .sts_rdata    (sts_rdata)
  );

  bf_port_eb_read u_eb_read (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .entries      (entries),
    .wr_gray      (wr_gray),
    .port_up      (port_up),
    .arm          (arm),
    .eb_data      (eb_data),
    .eb_valid     (eb_valid),
    .flush        (flush),
    .slip_counted (slip_counted),
    .running      (running),
    .port_up_sync (port_up_sync),
    .fault        (fault),
    .lane_up      (lane_up),
    .fill         (fill)
  );

  bf_port_offset u_offset (
    .core_clk (core_clk),
    .rst_n    (rst_n),
    .in_data  (eb_data),
    .in_valid (eb_valid),
    .estimate (estimate)
  );

  bf_port_deskew #(
    .DESKEW_DEPTH (DESKEW_DEPTH)
  ) u_deskew (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .flush     (flush),
    .delay     (delay),
    .pattern   (pattern),
    .in_data   (eb_data),
    .in_valid  (eb_valid),
    .out_data  (aligned_data),
    .out_valid (aligned_valid),
    .out_mark  (aligned_mark)
  );

  bf_port_trim u_trim (
    .core_clk   (core_clk),
    .flush      (flush),
    .in_data    (aligned_data),
    .in_valid   (aligned_valid),
    .in_mark    (aligned_mark),
    .gain       (gain),
    .offset     (offset),
    .lane_data  (lane_data),
    .lane_valid (lane_valid),
    .lane_mark  (lane_mark)
  );

  // chains are stitched after synthesis
  assign scan_port_out = '0;
  assign scan_core_out = '0;

endmodule
