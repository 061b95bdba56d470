`timescale 1ps/1ps

module bf_top_xstate_tb;

  localparam int PORTS = 8;
  localparam int OUTPUTS = 8;
  localparam int CHECK_EDGES = 4;
  localparam int APB_TIMEOUT = 200;
  localparam time RESET_FALL = 2000;
  localparam time APB_RELEASE = 150000;
  localparam time CORE_RELEASE = 300000;
  localparam time PORT_RELEASE = 320000;
  localparam time RUN_END = 1200000;

  localparam int APB_PREADY = 0;
  localparam int APB_PSLVERR = 1;
  localparam int APB_PRDATA = 2;
  localparam int FFT_VALID = 3;
  localparam int FFT_SOB = 4;
  localparam int SCAN_CORE_OUT = 5;
  localparam int SCAN_APB_OUT = 6;
  localparam int SCAN_PORT_OUT = 7;

  // pins
  logic             core_clk = 1'b0;
  logic             core_rst_n = 1'b1;
  logic [PORTS-1:0] port_clk = '0;
  logic [PORTS-1:0] port_rst_n = '1;
  logic [63:0]      adc_data [PORTS];
  logic             apb_clk = 1'b0;
  logic             apb_rst_n = 1'b1;
  logic             apb_psel = 1'b0;
  logic             apb_penable = 1'b0;
  logic             apb_pwrite = 1'b0;
  logic [11:0]      apb_paddr = '0;
  logic [31:0]      apb_pwdata = '0;
  logic [31:0]      apb_prdata;
  logic             apb_pready;
  logic             apb_pslverr;
  logic             tr_valid = 1'b0;
  logic             tr_advance = 1'b0;
  logic [1023:0]    fft_data;
  logic             fft_valid;
  logic             fft_sob;
  logic             scan_en = 1'b0;
  logic [15:0]      scan_port_in = '0;
  logic [15:0]      scan_port_out;
  logic [41:0]      scan_core_in = '0;
  logic [41:0]      scan_core_out;
  logic             scan_apb_in = 1'b0;
  logic             scan_apb_out;

  bf_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .port_clk_0    (port_clk[0]),
    .port_clk_1    (port_clk[1]),
    .port_clk_2    (port_clk[2]),
    .port_clk_3    (port_clk[3]),
    .port_clk_4    (port_clk[4]),
    .port_clk_5    (port_clk[5]),
    .port_clk_6    (port_clk[6]),
    .port_clk_7    (port_clk[7]),
    .port_rst_n_0  (port_rst_n[0]),
    .port_rst_n_1  (port_rst_n[1]),
    .port_rst_n_2  (port_rst_n[2]),
    .port_rst_n_3  (port_rst_n[3]),
    .port_rst_n_4  (port_rst_n[4]),
    .port_rst_n_5  (port_rst_n[5]),
    .port_rst_n_6  (port_rst_n[6]),
    .port_rst_n_7  (port_rst_n[7]),
    .adc_data_0    (adc_data[0]),
    .adc_data_1    (adc_data[1]),
    .adc_data_2    (adc_data[2]),
    .adc_data_3    (adc_data[3]),
    .adc_data_4    (adc_data[4]),
    .adc_data_5    (adc_data[5]),
    .adc_data_6    (adc_data[6]),
    .adc_data_7    (adc_data[7]),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .tr_valid      (tr_valid),
    .tr_advance    (tr_advance),
    .fft_data      (fft_data),
    .fft_valid     (fft_valid),
    .fft_sob       (fft_sob),
    .scan_en       (scan_en),
    .scan_port_in  (scan_port_in),
    .scan_port_out (scan_port_out),
    .scan_core_in  (scan_core_in),
    .scan_core_out (scan_core_out),
    .scan_apb_in   (scan_apb_in),
    .scan_apb_out  (scan_apb_out)
  );

  // clocks, 889 ps for core and ports and 10 ns for apb
  always begin
    #444 core_clk = 1'b1;
    #445 core_clk = 1'b0;
  end

  for (genvar n = 0; n < PORTS; n++) begin : g_port
    initial begin
      #(97 * n + 31);
      forever begin
        #444 port_clk[n] = 1'b1;
        #445 port_clk[n] = 1'b0;
      end
    end

    // a different known word every port cycle
    initial begin
      adc_data[n] = {8{8'(n)}};
      forever begin
        @(posedge port_clk[n]);
        #150 adc_data[n] = adc_data[n] + 64'h0101_0101_0101_0101;
      end
    end
  end

  always begin
    #5000 apb_clk = 1'b1;
    #5000 apb_clk = 1'b0;
  end

  // resets
  initial begin
    #RESET_FALL;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    port_rst_n = '0;
    #(APB_RELEASE - RESET_FALL);
    apb_rst_n = 1'b1;
    #(CORE_RELEASE - APB_RELEASE);
    core_rst_n = 1'b1;
    #(PORT_RELEASE - CORE_RELEASE);
    for (int n = 0; n < PORTS; n++) begin
      port_rst_n[n] = 1'b1;
      #7000;
    end
  end

  // checking starts CHECK_EDGES edges of the domain clock after its reset
  // pin falls, one edge later than the reset synchronizer and the output
  // registers need
  logic             core_checked = 1'b0;
  logic             apb_checked = 1'b0;
  logic [PORTS-1:0] port_checked = '0;

  initial begin
    @(negedge core_rst_n);
    repeat (CHECK_EDGES) @(posedge core_clk);
    core_checked = 1'b1;
  end

  initial begin
    @(negedge apb_rst_n);
    repeat (CHECK_EDGES) @(posedge apb_clk);
    apb_checked = 1'b1;
  end

  for (genvar n = 0; n < PORTS; n++) begin : g_port_check
    initial begin
      @(negedge port_rst_n[n]);
      repeat (CHECK_EDGES) @(posedge port_clk[n]);
      port_checked[n] = 1'b1;
    end
  end

  // samples, mid-cycle in the output's own domain
  int  samples [OUTPUTS];
  int  unknown [OUTPUTS];
  time first_unknown [OUTPUTS];

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      samples[i] = 0;
      unknown[i] = 0;
      first_unknown[i] = 0;
    end
  end

  task automatic sample(input int index, input logic parity);
    samples[index]++;
    if (parity === 1'bx) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = $time;
      end
      unknown[index]++;
    end
  endtask

  always @(negedge apb_clk) begin
    if (apb_checked) begin
      sample(APB_PREADY, ^apb_pready);
      sample(APB_PSLVERR, ^apb_pslverr);
      sample(SCAN_APB_OUT, ^scan_apb_out);
      if (apb_pready === 1'b1) begin
        sample(APB_PRDATA, ^apb_prdata);
      end
    end
  end

  always @(negedge core_clk) begin
    if (core_checked) begin
      sample(FFT_VALID, ^fft_valid);
      sample(FFT_SOB, ^fft_sob);
      sample(SCAN_CORE_OUT, ^scan_core_out);
    end
  end

  for (genvar n = 0; n < PORTS; n++) begin : g_port_sample
    always @(negedge port_clk[n]) begin
      if (port_checked[n]) begin
        sample(SCAN_PORT_OUT, ^scan_port_out[2*n +: 2]);
      end
    end
  end

  // apb master
  int answered = 0;
  int timeouts = 0;

  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata);
    int waited;
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= wdata;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_TIMEOUT);
    if (apb_pready === 1'b1) begin
      answered++;
    end else begin
      timeouts++;
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // accesses with the core in reset, then in the first cycles after its
  // release and once it is up: LANES, a write and read of PATTERN_LO in
  // partition 2, STATUS of partition 1, an unmapped word, a broadcast read,
  // OFFSET of partition 7 and LAG
  initial begin
    #(APB_RELEASE + 40000);
    apb_access(1'b0, 12'h000, '0);
    apb_access(1'b1, 12'h1a0, 32'h1234_5678);
    @(posedge core_rst_n);
    apb_access(1'b0, 12'h004, '0);
    apb_access(1'b1, 12'h1a0, 32'hcafe_f00d);
    apb_access(1'b0, 12'h1a0, '0);
    apb_access(1'b0, 12'h168, '0);
    apb_access(1'b0, 12'h040, '0);
    apb_access(1'b0, 12'h3f0, '0);
    apb_access(1'b0, 12'h2f0, '0);
    apb_access(1'b0, 12'h00c, '0);
  end

  // report
  string names [OUTPUTS];
  string domains [OUTPUTS];

  initial begin
    names[APB_PREADY] = "apb_pready";
    names[APB_PSLVERR] = "apb_pslverr";
    names[APB_PRDATA] = "apb_prdata";
    names[FFT_VALID] = "fft_valid";
    names[FFT_SOB] = "fft_sob";
    names[SCAN_CORE_OUT] = "scan_core_out";
    names[SCAN_APB_OUT] = "scan_apb_out";
    names[SCAN_PORT_OUT] = "scan_port_out";
    domains[APB_PREADY] = $sformatf("from apb_clk edge %0d after apb_rst_n falls", CHECK_EDGES);
    domains[APB_PSLVERR] = domains[APB_PREADY];
    domains[APB_PRDATA] = {domains[APB_PREADY], ", with apb_pready"};
    domains[SCAN_APB_OUT] = domains[APB_PREADY];
    domains[FFT_VALID] = $sformatf("from core_clk edge %0d after core_rst_n falls", CHECK_EDGES);
    domains[FFT_SOB] = domains[FFT_VALID];
    domains[SCAN_CORE_OUT] = domains[FFT_VALID];
    domains[SCAN_PORT_OUT] = $sformatf("from port_clk_N edge %0d after port_rst_n_N falls", CHECK_EDGES);
  end

  initial begin
    bit failed;
    #RUN_END;
    failed = 1'b0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (samples[i] == 0) begin
        failed = 1'b1;
        $display("XSTATE %-14s %-58s no sample FAIL", names[i], domains[i]);
      end else if (unknown[i] != 0) begin
        failed = 1'b1;
        $display("XSTATE %-14s %-58s %5d samples, %0d unknown, first at %0d ps FAIL",
                 names[i], domains[i], samples[i], unknown[i], first_unknown[i]);
      end else begin
        $display("XSTATE %-14s %-58s %5d samples, 0 unknown PASS", names[i], domains[i], samples[i]);
      end
    end
    if (timeouts != 0) begin
      failed = 1'b1;
      $display("XSTATE apb accesses: %0d answered, %0d without apb_pready FAIL", answered, timeouts);
    end
    $display("XSTATE %s", failed ? "FAIL" : "PASS");
    $finish(0);
  end

endmodule
