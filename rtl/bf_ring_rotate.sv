module bf_ring_rotate (
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          beat_valid,
  input  logic          beat_first,
  input  logic [3:0]    beat_bank,
  input  logic [1:0]    beat_offset,
  input  logic [1023:0] bank_rdata,
  output logic [1023:0] fft_data,
  output logic          fft_valid,
  output logic          fft_sob
);

  logic          sram_valid;
  logic          sram_first;
  logic [3:0]    sram_bank;
  logic [1:0]    sram_offset;
  logic          bank_valid;
  logic          bank_first;
  logic [3:0]    word_lead [16];
  logic [1:0]    bank_offset;
  logic [1023:0] bank_word;
  logic          word_valid;
  logic          word_first;
  logic [1:0]    word_offset [16];
  logic          word_kept;
  logic [1023:0] word;
  logic [63:0]   kept;
  logic [63:0]   rotation [5][16];
  logic [15:0]   extended [67];
  logic [15:0]   shifted [66];
  logic [1023:0] sample_next;
  logic          sample_valid;
  logic          sample_first;
  logic [1023:0] sample;

  // token through the sram read
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sram_valid <= 1'b0;
      sram_first <= 1'b0;
      bank_valid <= 1'b0;
      bank_first <= 1'b0;
    end else begin
      sram_valid <= beat_valid;
      sram_first <= beat_first;
      bank_valid <= sram_valid;
      bank_first <= sram_first;
    end
  end

  always_ff @(posedge core_clk) begin
    sram_bank <= beat_bank;
    sram_offset <= beat_offset;
    bank_offset <= sram_offset;
  end

  // bank registers
  always_ff @(posedge core_clk) begin
    bank_word <= bank_rdata;
  end

  // one copy of the rotation amount for each word, marked keep so that
  // synthesis does not merge the copies and no select drives more than one
  // word of multiplexers
  for (genvar i = 0; i < 16; i++) begin : g_word
    logic [3:0] lead;

    (* keep *)
    always_ff @(posedge core_clk) begin
      lead <= sram_bank;
    end

    assign word_lead[i] = lead;
  end

  // word rotation, word i of the beat from bank lead + i
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      rotation[0][i] = bank_word[64*i +: 64];
    end
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 16; i++) begin
        rotation[s+1][i] = word_lead[i][s] ? rotation[s][(i + (1 << s)) % 16] : rotation[s][i];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 16; i++) begin
      word[64*i +: 64] <= rotation[4][i];
    end
  end

  // the lead bank's word of the last read starts the next beat when the
  // block start is not a whole word, so it waits one more cycle here
  always_ff @(posedge core_clk) begin
    kept <= word[63:0];
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
    end else begin
      word_valid <= bank_valid;
      word_first <= bank_first;
    end
  end

  always_ff @(posedge core_clk) begin
    word_kept <= bank_offset != 2'd0;
  end

  // one copy of the sample offset for each output word, kept like the
  // rotation amount
  for (genvar g = 0; g < 16; g++) begin : g_sample
    logic [1:0] offset;

    (* keep *)
    always_ff @(posedge core_clk) begin
      offset <= bank_offset;
    end

    assign word_offset[g] = offset;
  end

  // sample rotation
  // a beat that does not start on a whole word spans the kept word, words 1
  // to 15 and the lead word, in that order
  always_comb begin
    for (int j = 0; j < 67; j++) begin
      if (j < 4) begin
        extended[j] = word_kept ? kept[16*j +: 16] : word[16*j +: 16];
      end else if (j < 64) begin
        extended[j] = word[16*j +: 16];
      end else begin
        extended[j] = word[16*(j-64) +: 16];
      end
    end
    for (int j = 0; j < 66; j++) begin
      shifted[j] = word_offset[j < 64 ? j / 4 : 15][0] ? extended[j+1] : extended[j];
    end
    for (int i = 0; i < 64; i++) begin
      sample_next[16*i +: 16] = word_offset[i / 4][1] ? shifted[i+2] : shifted[i];
    end
  end

  always_ff @(posedge core_clk) begin
    sample <= sample_next;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
    end else begin
      sample_valid <= word_valid;
      sample_first <= word_first;
    end
  end

  // output register
  always_ff @(posedge core_clk) begin
    fft_data <= sample;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fft_valid <= 1'b0;
      fft_sob <= 1'b0;
    end else begin
      fft_valid <= sample_valid;
      fft_sob <= sample_first;
    end
  end

endmodule
