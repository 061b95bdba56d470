module bf_top (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          port_clk_0,
  input  logic          port_clk_1,
  input  logic          port_clk_2,
  input  logic          port_clk_3,
  input  logic          port_clk_4,
  input  logic          port_clk_5,
  input  logic          port_clk_6,
  input  logic          port_clk_7,
  input  logic          port_rst_n_0,
  input  logic          port_rst_n_1,
  input  logic          port_rst_n_2,
  input  logic          port_rst_n_3,
  input  logic          port_rst_n_4,
  input  logic          port_rst_n_5,
  input  logic          port_rst_n_6,
  input  logic          port_rst_n_7,
  input  logic [63:0]   adc_data_0,
  input  logic [63:0]   adc_data_1,
  input  logic [63:0]   adc_data_2,
  input  logic [63:0]   adc_data_3,
  input  logic [63:0]   adc_data_4,
  input  logic [63:0]   adc_data_5,
  input  logic [63:0]   adc_data_6,
  input  logic [63:0]   adc_data_7,
  input  logic          apb_clk,
  input  logic          apb_rst_n,
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,
  input  logic          tr_valid,
  input  logic          tr_advance,
  output logic [1023:0] fft_data,
  output logic          fft_valid,
  output logic          fft_sob,
  input  logic          scan_en,
  input  logic [15:0]   scan_port_in,
  output logic [15:0]   scan_port_out,
  input  logic [41:0]   scan_core_in,
  output logic [41:0]   scan_core_out,
  input  logic          scan_apb_in,
  output logic          scan_apb_out
);

  logic             core_rst_sync_n;
  logic             apb_rst_sync_n;
  logic             core_up_apb;
  logic             partition_rst_n;
  logic             cmd_valid;
  logic             cmd_advance;

  logic             request;
  logic             request_write;
  logic [9:0]       request_addr;
  logic [31:0]      request_wdata;
  logic             acknowledge;
  logic [31:0]      response_rdata;
  logic             response_error;
  logic             access_valid;
  logic             access_write;
  logic [9:0]       access_addr;
  logic [31:0]      access_wdata;
  logic             access_done;

  logic [7:0]       cfg_valid;
  logic             cfg_write;
  logic [3:0]       cfg_addr;
  logic [31:0]      cfg_wdata;
  logic             cfg_arm;
  logic [7:0][4:0]  cfg_delay;
  logic [7:0][31:0] sts_rdata;
  logic [7:0][63:0] lane_data;
  logic [7:0]       lane_valid;
  logic [7:0]       lane_mark;
  logic [7:0]       lane_up;
  logic [7:0]       lane_valid_q;
  logic [7:0]       lane_mark_q;
  logic [7:0]       lane_up_q;
  logic [511:0]     ring_words;

  logic             arm;
  logic             armed;
  logic             trained;
  logic             train_error;
  logic [5:0]       spread;
  logic             run;
  logic             running;
  logic [12:0]      lag;
  logic             interval_long;
  logic             interval_short;

  logic [15:0]      bank_wen;
  logic [95:0]      bank_waddr;
  logic [1023:0]    bank_wdata;
  logic [15:0]      bank_ren;
  logic [95:0]      bank_raddr;
  logic [1023:0]    bank_rdata;

  logic             unused_inputs;

  // resets
  bf_rst_sync u_core_rst_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .rst_n_sync (core_rst_sync_n)
  );

  bf_rst_sync u_apb_rst_sync (
    .clk        (apb_clk),
    .rst_n      (apb_rst_n),
    .rst_n_sync (apb_rst_sync_n)
  );

  // the pin, not the core-domain reset, feeds this one, so that a core reset
  // shorter than an apb cycle still clears its first stages
  bf_rst_sync u_core_rst_apb_sync (
    .clk        (apb_clk),
    .rst_n      (core_rst_n),
    .rst_n_sync (core_up_apb)
  );

  // partition reset, placed by the partition row
  always_ff @(posedge core_clk) begin
    partition_rst_n <= core_rst_sync_n;
  end

  // timing-recovery pins
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      cmd_valid   <= 1'b0;
      cmd_advance <= 1'b0;
    end else begin
      cmd_valid   <= tr_valid;
      cmd_advance <= tr_advance;
    end
  end

  // register access
  bf_top_apb u_apb (
    .apb_clk        (apb_clk),
    .rst_n          (apb_rst_sync_n),
    .core_up        (core_up_apb),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr[11:2]),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error)
  );

  bf_top_bridge u_bridge (
    .core_clk      (core_clk),
    .rst_n         (core_rst_sync_n),
    .request       (request),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .acknowledge   (acknowledge),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_done   (access_done)
  );

  bf_top_regs u_regs (
    .core_clk       (core_clk),
    .rst_n          (core_rst_sync_n),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .sts_rdata      (sts_rdata),
    .arm            (arm),
    .armed          (armed),
    .trained        (trained),
    .train_error    (train_error),
    .spread         (spread),
    .delay          (cfg_delay),
    .lane_up        (lane_up_q),
    .running        (running),
    .lag            (lag),
    .interval_long  (interval_long),
    .interval_short (interval_short)
  );

  // training
  bf_top_train u_train (
    .core_clk    (core_clk),
    .rst_n       (core_rst_sync_n),
    .arm         (arm),
    .lane_valid  (lane_valid_q),
    .lane_mark   (lane_mark_q),
    .lane_up     (lane_up_q),
    .armed       (armed),
    .trained     (trained),
    .train_error (train_error),
    .spread      (spread),
    .cfg_arm     (cfg_arm),
    .cfg_delay   (cfg_delay),
    .run         (run)
  );

  // lane join
  bf_top_join u_join (
    .core_clk     (core_clk),
    .rst_n        (core_rst_sync_n),
    .lane_data    (lane_data),
    .lane_valid   (lane_valid),
    .lane_mark    (lane_mark),
    .lane_up      (lane_up),
    .lane_valid_q (lane_valid_q),
    .lane_mark_q  (lane_mark_q),
    .lane_up_q    (lane_up_q),
    .ring_words   (ring_words)
  );

  // ring
  bf_ring u_ring (
    .core_clk       (core_clk),
    .rst_n          (core_rst_sync_n),
    .run            (run),
    .ring_words     (ring_words),
    .cmd_valid      (cmd_valid),
    .cmd_advance    (cmd_advance),
    .bank_wen       (bank_wen),
    .bank_waddr     (bank_waddr),
    .bank_wdata     (bank_wdata),
    .bank_ren       (bank_ren),
    .bank_raddr     (bank_raddr),
    .bank_rdata     (bank_rdata),
    .fft_data       (fft_data),
    .fft_valid      (fft_valid),
    .fft_sob        (fft_sob),
    .running        (running),
    .lag            (lag),
    .interval_long  (interval_long),
    .interval_short (interval_short)
  );

  // banks
  bf_sram_64x64 u_bank_0 (
    .clk   (core_clk),
    .scan_en (scan_en),
    .rst_n   (core_rst_sync_n),
    .wen   (bank_wen[0]),
    .waddr (bank_waddr[5:0]),
    .wdata (bank_wdata[63:0]),
    .ren   (bank_ren[0]),
    .raddr (bank_raddr[5:0]),
    .rdata (bank_rdata[63:0])
  );

  bf_sram_64x64 u_bank_1 (
    .clk   (core_clk),
    .scan_en (scan_en),
    .rst_n   (core_rst_sync_n),
    .wen   (bank_wen[1]),
    .waddr (bank_waddr[11:6]),
    .wdata (bank_wdata[127:64]),
    .ren   (bank_ren[1]),
    .raddr (bank_raddr[11:6]),
    .rdata (bank_rdata[127:64])
  );

  bf_sram_64x64 u_bank_2 (
    .clk   (core_clk),
    .scan_en (scan_en),
    .rst_n   (core_rst_sync_n),
    .wen   (bank_wen[2]),
    .waddr (bank_waddr[17:12]),
    .wdata (bank_wdata[191:128]),
    .ren   (bank_ren[2]),
    .raddr (bank_raddr[17:12]),
    .rdata (bank_rdata[191:128])
  );

  bf_sram_64x64 u_bank_3 (
    .clk   (core_clk),
    .scan_en (scan_en),
    .rst_n   (core_rst_sync_n),
    .wen   (bank_wen[3]),
    .waddr (bank_waddr[23:18]),
    .wdata (bank_wdata[255:192]),
    .ren   (bank_ren[3]),
    .raddr (bank_raddr[23:18]),
    .rdata (bank_rdata[255:192])
  );

  bf_sram_64x64 u_bank_4 (
    .clk   (core_clk),
    .scan_en (scan_en),
    .rst_n   (core_rst_sync_n),
    .wen   (bank_wen[4]),
    .waddr (bank_waddr[29:24]),
    .wdata (bank_wdata[319:256]),
    .ren   (bank_ren[4]),
    .raddr (bank_raddr[29:24]),
    .rdata (bank_rdata[319:256])
  );

  bf_sram_64x64 u_bank_5 (
    .clk   (core_clk),
    .scan_en (scan_en),
    .rst_n   (core_rst_sync_n),
    .wen   (bank_wen[5]),
    .waddr (bank_waddr[35:30]),
    .wdata (bank_wdata[383:320]),
    .ren   (bank_ren[5]),
    .raddr (bank_raddr[35:30]),
    .rdata (bank_rdata[383:320])
  );

  bf_sram_64x64 u_bank_6 (
    .clk   (core_clk),
    .scan_en (scan_en),
    .rst_n   (core_rst_sync_n),
    .wen   (bank_wen[6]),
    .waddr (bank_waddr[41:36]),
    .wdata (bank_wdata[447:384]),
    .ren   (bank_ren[6]),
    .raddr (bank_raddr[41:36]),
    .rdata (bank_rdata[447:384])
  );

  bf_sram_64x64 u_bank_7 (
    .clk   (core_clk),
    .scan_en (scan_en),
    .rst_n   (core_rst_sync_n),
    .wen   (bank_wen[7]),
    .waddr (bank_waddr[47:42]),
    .wdata (bank_wdata[511:448]),
    .ren   (bank_ren[7]),
    .raddr (bank_raddr[47:42]),
    .rdata (bank_rdata[511:448])
  );

  bf_sram_64x64 u_bank_8 (
    .clk   (core_clk),
    .scan_en (scan_en),
    .rst_n   (core_rst_sync_n),
    .wen   (bank_wen[8]),
    .waddr (bank_waddr[53:48]),
    .wdata (bank_wdata[575:512]),
    .ren   (bank_ren[8]),
    .raddr (bank_raddr[53:48]),
    .rdata (bank_rdata[575:512])
  );

  bf_sram_64x64 u_bank_9 (
    .clk   (core_clk),
    .scan_en (scan_en),
    .rst_n   (core_rst_sync_n),
    .wen   (bank_wen[9]),
    .waddr (bank_waddr[59:54]),
    .wdata (bank_wdata[639:576]),
    .ren   (bank_ren[9]),
    .raddr (bank_raddr[59:54]),
    .rdata (bank_rdata[639:576])
  );

  bf_sram_64x64 u_bank_10 (
    .clk   (core_clk),
    .scan_en (scan_en),
    .rst_n   (core_rst_sync_n),
    .wen   (bank_wen[10]),
    .waddr (bank_waddr[65:60]),
    .wdata (bank_wdata[703:640]),
    .ren   (bank_ren[10]),
    .raddr (bank_raddr[65:60]),
    .rdata (bank_rdata[703:640])
  );

  bf_sram_64x64 u_bank_11 (
    .clk   (core_clk),
    .scan_en (scan_en),
    .rst_n   (core_rst_sync_n),
    .wen   (bank_wen[11]),
    .waddr (bank_waddr[71:66]),
    .wdata (bank_wdata[767:704]),
    .ren   (bank_ren[11]),
    .raddr (bank_raddr[71:66]),
    .rdata (bank_rdata[767:704])
  );

  bf_sram_64x64 u_bank_12 (
    .clk   (core_clk),
    .scan_en (scan_en),
    .rst_n   (core_rst_sync_n),
    .wen   (bank_wen[12]),
    .waddr (bank_waddr[77:72]),
    .wdata (bank_wdata[831:768]),
    .ren   (bank_ren[12]),
    .raddr (bank_raddr[77:72]),
    .rdata (bank_rdata[831:768])
  );

  bf_sram_64x64 u_bank_13 (
    .clk   (core_clk),
    .scan_en (scan_en),
    .rst_n   (core_rst_sync_n),
    .wen   (bank_wen[13]),
    .waddr (bank_waddr[83:78]),
    .wdata (bank_wdata[895:832]),
    .ren   (bank_ren[13]),
    .raddr (bank_raddr[83:78]),
    .rdata (bank_rdata[895:832])
  );

  bf_sram_64x64 u_bank_14 (
    .clk   (core_clk),
    .scan_en (scan_en),
    .rst_n   (core_rst_sync_n),
    .wen   (bank_wen[14]),
    .waddr (bank_waddr[89:84]),
    .wdata (bank_wdata[959:896]),
    .ren   (bank_ren[14]),
    .raddr (bank_raddr[89:84]),
    .rdata (bank_rdata[959:896])
  );

  bf_sram_64x64 u_bank_15 (
    .clk   (core_clk),
    .scan_en (scan_en),
    .rst_n   (core_rst_sync_n),
    .wen   (bank_wen[15]),
    .waddr (bank_waddr[95:90]),
    .wdata (bank_wdata[1023:960]),
    .ren   (bank_ren[15]),
    .raddr (bank_raddr[95:90]),
    .rdata (bank_rdata[1023:960])
  );

  // partitions, I on 0 to 3 and Q on 4 to 7
  bf_port u_port_0 (
    .port_clk      (port_clk_0),
    .port_rst_n    (port_rst_n_0),
    .adc_data      (adc_data_0),
    .core_clk      (core_clk),
    .core_rst_n    (partition_rst_n),
    .cfg_valid     (cfg_valid[0]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_arm       (cfg_arm),
    .cfg_delay     (cfg_delay[0]),
    .sts_rdata     (sts_rdata[0]),
    .lane_data     (lane_data[0]),
    .lane_valid    (lane_valid[0]),
    .lane_mark     (lane_mark[0]),
    .lane_up       (lane_up[0]),
    .scan_en       (scan_en),
    .scan_port_in  (scan_port_in[1:0]),
    .scan_core_in  (scan_core_in[3:0]),
    .scan_port_out (scan_port_out[1:0]),
    .scan_core_out (scan_core_out[3:0])
  );

  bf_port u_port_1 (
    .port_clk      (port_clk_1),
    .port_rst_n    (port_rst_n_1),
    .adc_data      (adc_data_1),
    .core_clk      (core_clk),
    .core_rst_n    (partition_rst_n),
    .cfg_valid     (cfg_valid[1]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_arm       (cfg_arm),
    .cfg_delay     (cfg_delay[1]),
    .sts_rdata     (sts_rdata[1]),
    .lane_data     (lane_data[1]),
    .lane_valid    (lane_valid[1]),
    .lane_mark     (lane_mark[1]),
    .lane_up       (lane_up[1]),
    .scan_en       (scan_en),
    .scan_port_in  (scan_port_in[3:2]),
    .scan_core_in  (scan_core_in[7:4]),
    .scan_port_out (scan_port_out[3:2]),
    .scan_core_out (scan_core_out[7:4])
  );

  bf_port u_port_2 (
    .port_clk      (port_clk_2),
    .port_rst_n    (port_rst_n_2),
    .adc_data      (adc_data_2),
    .core_clk      (core_clk),
    .core_rst_n    (partition_rst_n),
    .cfg_valid     (cfg_valid[2]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_arm       (cfg_arm),
    .cfg_delay     (cfg_delay[2]),
    .sts_rdata     (sts_rdata[2]),
    .lane_data     (lane_data[2]),
    .lane_valid    (lane_valid[2]),
    .lane_mark     (lane_mark[2]),
    .lane_up       (lane_up[2]),
    .scan_en       (scan_en),
    .scan_port_in  (scan_port_in[5:4]),
    .scan_core_in  (scan_core_in[11:8]),
    .scan_port_out (scan_port_out[5:4]),
    .scan_core_out (scan_core_out[11:8])
  );

  bf_port u_port_3 (
    .port_clk      (port_clk_3),
    .port_rst_n    (port_rst_n_3),
    .adc_data      (adc_data_3),
    .core_clk      (core_clk),
    .core_rst_n    (partition_rst_n),
    .cfg_valid     (cfg_valid[3]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_arm       (cfg_arm),
    .cfg_delay     (cfg_delay[3]),
    .sts_rdata     (sts_rdata[3]),
    .lane_data     (lane_data[3]),
    .lane_valid    (lane_valid[3]),
    .lane_mark     (lane_mark[3]),
    .lane_up       (lane_up[3]),
    .scan_en       (scan_en),
    .scan_port_in  (scan_port_in[7:6]),
    .scan_core_in  (scan_core_in[15:12]),
    .scan_port_out (scan_port_out[7:6]),
    .scan_core_out (scan_core_out[15:12])
  );

  bf_port u_port_4 (
    .port_clk      (port_clk_4),
    .port_rst_n    (port_rst_n_4),
    .adc_data      (adc_data_4),
    .core_clk      (core_clk),
    .core_rst_n    (partition_rst_n),
    .cfg_valid     (cfg_valid[4]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_arm       (cfg_arm),
    .cfg_delay     (cfg_delay[4]),
    .sts_rdata     (sts_rdata[4]),
    .lane_data     (lane_data[4]),
    .lane_valid    (lane_valid[4]),
    .lane_mark     (lane_mark[4]),
    .lane_up       (lane_up[4]),
    .scan_en       (scan_en),
    .scan_port_in  (scan_port_in[9:8]),
    .scan_core_in  (scan_core_in[19:16]),
    .scan_port_out (scan_port_out[9:8]),
    .scan_core_out (scan_core_out[19:16])
  );

  bf_port u_port_5 (
    .port_clk      (port_clk_5),
    .port_rst_n    (port_rst_n_5),
    .adc_data      (adc_data_5),
    .core_clk      (core_clk),
    .core_rst_n    (partition_rst_n),
    .cfg_valid     (cfg_valid[5]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_arm       (cfg_arm),
    .cfg_delay     (cfg_delay[5]),
    .sts_rdata     (sts_rdata[5]),
    .lane_data     (lane_data[5]),
    .lane_valid    (lane_valid[5]),
    .lane_mark     (lane_mark[5]),
    .lane_up       (lane_up[5]),
    .scan_en       (scan_en),
    .scan_port_in  (scan_port_in[11:10]),
    .scan_core_in  (scan_core_in[23:20]),
    .scan_port_out (scan_port_out[11:10]),
    .scan_core_out (scan_core_out[23:20])
  );

  bf_port u_port_6 (
    .port_clk      (port_clk_6),
    .port_rst_n    (port_rst_n_6),
    .adc_data      (adc_data_6),
    .core_clk      (core_clk),
    .core_rst_n    (partition_rst_n),
    .cfg_valid     (cfg_valid[6]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_arm       (cfg_arm),
    .cfg_delay     (cfg_delay[6]),
    .sts_rdata     (sts_rdata[6]),
    .lane_data     (lane_data[6]),
    .lane_valid    (lane_valid[6]),
    .lane_mark     (lane_mark[6]),
    .lane_up       (lane_up[6]),
    .scan_en       (scan_en),
    .scan_port_in  (scan_port_in[13:12]),
    .scan_core_in  (scan_core_in[27:24]),
    .scan_port_out (scan_port_out[13:12]),
    .scan_core_out (scan_core_out[27:24])
  );

  bf_port u_port_7 (
    .port_clk      (port_clk_7),
    .port_rst_n    (port_rst_n_7),
    .adc_data      (adc_data_7),
    .core_clk      (core_clk),
    .core_rst_n    (partition_rst_n),
    .cfg_valid     (cfg_valid[7]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_arm       (cfg_arm),
    .cfg_delay     (cfg_delay[7]),
    .sts_rdata     (sts_rdata[7]),
    .lane_data     (lane_data[7]),
    .lane_valid    (lane_valid[7]),
    .lane_mark     (lane_mark[7]),
    .lane_up       (lane_up[7]),
    .scan_en       (scan_en),
    .scan_port_in  (scan_port_in[15:14]),
    .scan_core_in  (scan_core_in[31:28]),
    .scan_port_out (scan_port_out[15:14]),
    .scan_core_out (scan_core_out[31:28])
  );

  // top chains, held low until insertion
  assign scan_core_out[41:32] = 10'd0;
  assign scan_apb_out         = 1'b0;

  assign unused_inputs = ^{apb_paddr[1:0], scan_core_in[41:32], scan_apb_in};

endmodule
