module tsa_top_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         bin_valid,
  input  logic         bin_sob,
  input  logic         bin_cfg,
  input  logic [255:0] bin_x,
  input  logic [255:0] bin_y,
  output logic         word_write,
  output logic         word_last,
  output logic [5:0]   word_index,
  output logic [3:0][1:0][3:0] word_band,
  output logic [255:0] word_x,
  output logic [255:0] word_y,
  output logic         block_dropped,
  output logic         config_valid,
  output logic [45:0]  config_word
);

  logic       in_block;
  logic [5:0] word_count;
  logic       block_start;
  logic       block_continue;
  logic       block_cut;
  logic       data_clk;

  // block tracking
  assign block_start = bin_valid & bin_sob;
  assign block_continue = bin_valid & ~bin_sob & in_block;
  assign block_cut = in_block & (~bin_valid | bin_sob);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_block <= 1'b0;
      word_count <= '0;
    end else if (block_start) begin
      in_block <= 1'b1;
      word_count <= 6'd1;
    end else if (block_continue) begin
      in_block <= (word_count != 6'd63);
      word_count <= word_count + 6'd1;
    end else begin
      in_block <= 1'b0;
      word_count <= '0;
    end
  end

  // input register, control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_write <= 1'b0;
      word_last <= 1'b0;
      block_dropped <= 1'b0;
      config_valid <= 1'b0;
    end else begin
      word_write <= block_start | block_continue;
      word_last <= block_continue & (word_count == 6'd63);
      block_dropped <= block_cut;
      config_valid <= bin_cfg & ~bin_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_index <= block_start ? 6'd0 : word_count;
  end

  // the band steers the lane rotation one-hot. each lane and polarization has its own copy so that
  // no bit drives more than 64 bits, and keep stops synthesis merging the copies
  for (genvar lane = 0; lane < 4; lane++) begin : g_band_copy
    for (genvar polarization = 0; polarization < 2; polarization++) begin : g_polarization
      logic [3:0] band;

      (* keep *)
      always_ff @(posedge clk) begin
        band <= block_start ? 4'b0001 : (4'b0001 << word_count[5:4]);
      end

      assign word_band[lane][polarization] = band;
    end
  end

  // input register, data
  tsa_clock_gate u_data_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (bin_valid | bin_cfg),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    word_x <= bin_x;
    word_y <= bin_y;
  end

  assign config_word = word_x[45:0];

endmodule
