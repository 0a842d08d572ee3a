module tsa_top_block_buffer (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 word_write,
  input  logic                 word_last,
  input  logic [5:0]           word_index,
  input  logic [3:0][1:0][3:0] word_band,
  input  logic [255:0]         word_x,
  input  logic [255:0]         word_y,
  output logic                 feed_valid,
  output logic                 feed_sob,
  output logic [3:0][63:0]     feed_x,
  output logic [3:0][63:0]     feed_y,
  output logic                 feed_next,
  output logic                 block_fed
);

  logic                        write_bank;
  logic                        read_active;
  logic                        read_bank;
  logic [5:0]                  read_count;
  logic                        data_valid;
  logic                        data_sob;
  logic                        data_last;
  logic [3:0][63:0]            lane_x;
  logic [3:0][63:0]            lane_y;
  logic [1:0][1:0][3:0][63:0]  read_data;

  // bank control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
    end else if (word_write & word_last) begin
      write_bank <= ~write_bank;
    end
  end

  // only a complete block moves the write bank, so the block after a cut one writes the same bank
  // and never the one being read
  always @(posedge clk) begin
    assert (rst_n !== 1'b1 || !(word_write && read_active && write_bank == read_bank))
      else $error("block buffer bank %0d written while it is read", read_bank);
  end

  // a completed block is read from the next cycle on, so one read never overlaps the next
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_bank <= 1'b0;
      read_count <= '0;
    end else if (word_write & word_last) begin
      read_active <= 1'b1;
      read_bank <= write_bank;
      read_count <= '0;
    end else if (read_active) begin
      read_active <= (read_count != 6'd63);
      read_count <= read_count + 6'd1;
    end
  end

  // lane rotation
  for (genvar lane = 0; lane < 4; lane++) begin : g_rotate
    logic [3:0][63:0] term_x;
    logic [3:0][63:0] term_y;

    for (genvar band = 0; band < 4; band++) begin : g_band
      assign term_x[band] = {64{word_band[lane][0][band]}} & word_x[64 * ((lane - band + 4) % 4) +: 64];
      assign term_y[band] = {64{word_band[lane][1][band]}} & word_y[64 * ((lane - band + 4) % 4) +: 64];
    end

    assign lane_x[lane] = term_x[0] | term_x[1] | term_x[2] | term_x[3];
    assign lane_y[lane] = term_y[0] | term_y[1] | term_y[2] | term_y[3];
  end

  // macros
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      logic       write_here;
      logic       enable;
      logic [1:0] read_band;
      logic [6:0] address;

      assign write_here = word_write & (write_bank == bank);
      assign enable = write_here | (read_active & (read_bank == bank));
      assign read_band = 2'(lane) - read_count[1:0];
      assign address = write_here ? {1'b0, word_index} : {1'b0, read_band, read_count[5:2]};

      tsa_sram_128x64 u_sram_x (
        .clk        (clk),
        .enable     (enable),
        .write      (write_here),
        .address    (address),
        .write_data (lane_x[lane]),
        .read_data  (read_data[0][bank][lane])
      );

      tsa_sram_128x64 u_sram_y (
        .clk        (clk),
        .enable     (enable),
        .write      (write_here),
        .address    (address),
        .write_data (lane_y[lane]),
        .read_data  (read_data[1][bank][lane])
      );
    end
  end

  // read data stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_sob <= 1'b0;
      data_last <= 1'b0;
    end else begin
      data_valid <= read_active;
      data_sob <= read_active & (read_count == 6'd0);
      data_last <= read_active & (read_count == 6'd63);
    end
  end

  // feed register, control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_valid <= 1'b0;
      feed_sob <= 1'b0;
    end else begin
      feed_valid <= data_valid;
      feed_sob <= data_sob;
    end
  end

  // crossbar and feed register, data
  for (genvar band = 0; band < 4; band++) begin : g_feed
    logic [1:0][63:0] pick;
    logic             feed_clk;
    logic [63:0]      band_x;
    logic [63:0]      band_y;

    for (genvar polarization = 0; polarization < 2; polarization++) begin : g_polarization
      logic [7:0]       source;
      logic [7:0][63:0] term;

      // one-hot over bank and lane, registered with the read. each band and polarization has its own
      // copy so that no select bit drives more than 64 bits, and keep stops synthesis merging the copies
      (* keep *)
      always_ff @(posedge clk) begin
        for (int macro = 0; macro < 8; macro++) begin
          source[macro] <= (1'(macro / 4) == read_bank) & (2'(macro) == 2'(band) + read_count[1:0]);
        end
      end

      for (genvar macro = 0; macro < 8; macro++) begin : g_macro
        assign term[macro] = {64{source[macro]}} & read_data[polarization][macro / 4][macro % 4];
      end

      assign pick[polarization] = term[0] | term[1] | term[2] | term[3] | term[4] | term[5] | term[6] | term[7];
    end

    tsa_clock_gate u_feed_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (data_valid),
      .test_enable (scan_en),
      .gated_clk   (feed_clk)
    );

    always_ff @(posedge feed_clk) begin
      band_x <= pick[0];
      band_y <= pick[1];
    end

    assign feed_x[band] = band_x;
    assign feed_y[band] = band_y;
  end

  assign feed_next = data_valid;
  assign block_fed = data_last;

endmodule
