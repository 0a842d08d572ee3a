`timescale 1ns / 1ps

module tsa_reset_x_tb;

  // edges from the fall of rst_n to the first one that clears the outputs, and from its release to
  // the first one that takes a word
  localparam int ASSERT_EDGES = 3;
  localparam int RELEASE_EDGES = 4;
  localparam real HALF_PERIOD = 0.4545;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         bin_valid = 1'b0;
  logic         bin_sob = 1'b0;
  logic         bin_cfg = 1'b0;
  logic [255:0] bin_x = '0;
  logic [255:0] bin_y = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [3:0]   valid;
  logic [3:0]   sob;
  logic [3:0]   skip;
  logic [3:0]   stuff;
  logic         band0_reply;
  logic [7:0]   scan_out;
  logic [3:0][47:0] band_x;
  logic [3:0][47:0] band_y;

  tsa_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .bin_valid   (bin_valid),
    .bin_sob     (bin_sob),
    .bin_cfg     (bin_cfg),
    .bin_x       (bin_x),
    .bin_y       (bin_y),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .band0_valid (valid[0]),
    .band0_sob   (sob[0]),
    .band0_x     (band_x[0]),
    .band0_y     (band_y[0]),
    .band0_skip  (skip[0]),
    .band0_stuff (stuff[0]),
    .band0_reply (band0_reply),
    .band1_valid (valid[1]),
    .band1_sob   (sob[1]),
    .band1_x     (band_x[1]),
    .band1_y     (band_y[1]),
    .band1_skip  (skip[1]),
    .band1_stuff (stuff[1]),
    .band2_valid (valid[2]),
    .band2_sob   (sob[2]),
    .band2_x     (band_x[2]),
    .band2_y     (band_y[2]),
    .band2_skip  (skip[2]),
    .band2_stuff (stuff[2]),
    .band3_valid (valid[3]),
    .band3_sob   (sob[3]),
    .band3_x     (band_x[3]),
    .band3_y     (band_y[3]),
    .band3_skip  (skip[3]),
    .band3_stuff (stuff[3]),
    .scan_out    (scan_out)
  );

  always #(HALF_PERIOD) clk = ~clk;

  // checks, in the middle of every cycle once the first edge of reset has passed
  int errors = 0;
  int cycles = 0;
  int blocks_out[4];
  int replies = 0;
  int skips = 0;
  int stuffs = 0;
  int unknown_words = 0;
  bit judging = 1'b0;
  bit in_reset = 1'b0;

  function automatic void error(string message);
    errors++;
    if (errors <= 20)
      $display("reset_x: at %0t: %0s", $realtime, message);
  endfunction

  always @(negedge clk) begin
    if (judging) begin
      cycles++;
      if ((^{valid, sob, skip, stuff, band0_reply, scan_out}) === 1'bx)
        error($sformatf("unknown control output: valid %b sob %b skip %b stuff %b reply %b scan_out %b",
                        valid, sob, skip, stuff, band0_reply, scan_out));
      else if (in_reset && |{valid, sob, skip, stuff, band0_reply})
        error($sformatf("control output high in reset: valid %b sob %b skip %b stuff %b reply %b",
                        valid, sob, skip, stuff, band0_reply));
      for (int band = 0; band < 4; band++) begin
        blocks_out[band] += sob[band] === 1'b1;
        skips += skip[band] === 1'b1;
        stuffs += stuff[band] === 1'b1;
      end
      replies += band0_reply === 1'b1;
      unknown_words += valid[0] === 1'b1 && (^band_x[0]) === 1'bx;
    end
  end

  // stimulus, changed just after each edge
  task automatic next_cycle();
    @(posedge clk);
    #0.1;
  endtask

  task automatic idle(int count);
    bin_valid = 1'b0;
    bin_sob = 1'b0;
    bin_cfg = 1'b0;
    bin_x = '0;
    bin_y = '0;
    repeat (count) next_cycle();
  endtask

  task automatic config_word(bit write, int target, int address, logic [31:0] data);
    bin_valid = 1'b0;
    bin_sob = 1'b0;
    bin_cfg = 1'b1;
    bin_x = '0;
    bin_x[45:0] = {write, 3'(target), 10'(address), data};
    next_cycle();
    idle(1);
  endtask

  task automatic send_block(int words = 64);
    for (int word = 0; word < words; word++) begin
      bin_valid = 1'b1;
      bin_sob = word == 0;
      bin_cfg = 1'b0;
      for (int i = 0; i < 8; i++) begin
        bin_x[32*i +: 32] = $urandom;
        bin_y[32*i +: 32] = $urandom;
      end
      next_cycle();
    end
  endtask

  // blocks 68 cycles apart, with a read of band status in each gap
  task automatic traffic(int blocks);
    for (int block = 0; block < blocks; block++) begin
      send_block();
      config_word(1'b0, block % 4, 'h111, 0);
      idle(2);
    end
  endtask

  // rst_n moves between edges
  task automatic apply_reset(int length);
    #0.2 rst_n = 1'b0;
    repeat (ASSERT_EDGES) @(posedge clk);
    #0.1 in_reset = 1'b1;
    judging = 1'b1;
    repeat (length) next_cycle();
    #0.1 rst_n = 1'b1;
    repeat (RELEASE_EDGES) next_cycle();
    in_reset = 1'b0;
  endtask

  initial begin
    int fewest;

    $timeformat(-9, 2, " ns", 0);

    // power-up reset, then traffic and reads with the tables unloaded and the loops off
    idle(1);
    apply_reset(4);
    traffic(4);
    idle(100);

    // tables and loops
    for (int band = 0; band < 4; band++)
      for (int address = 0; address < 256; address++)
        config_word(1'b1, band, address, {16'(32767 - address * 64), 16'(address * 100)});
    for (int band = 0; band < 4; band++) begin
      config_word(1'b1, band, 'h104, {11'd0, 5'd16, 1'b0, 7'd64, 1'b0, 7'd0});
      config_word(1'b1, band, 'h100, 1);
    end
    traffic(6);

    // reset in the middle of an input block, with earlier blocks still in the bands
    send_block(30);
    apply_reset(3);
    traffic(3);

    // reset while idle, then the loops on again over the kept tables
    idle(150);
    apply_reset(5);
    traffic(2);
    for (int band = 0; band < 4; band++)
      config_word(1'b1, band, 'h100, 1);
    traffic(4);
    idle(100);

    fewest = blocks_out[0];
    for (int band = 1; band < 4; band++)
      if (blocks_out[band] < fewest)
        fewest = blocks_out[band];
    if (fewest == 0 || replies == 0)
      error($sformatf("too little traffic left the block: %0d blocks on the quietest band, %0d replies",
                      fewest, replies));
    if (errors == 0)
      $display("reset_x: %0d cycles checked, %0d or more blocks out of each band", cycles, fewest,
               " (%0d words of band 0 unknown), %0d replies, %0d skips, %0d stuffs", unknown_words, replies, skips, stuffs);
    else
      $display("reset_x: FAIL %0d errors", errors);
    $finish;
  end

endmodule
