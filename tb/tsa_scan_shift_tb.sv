`timescale 1ns / 1ps

module tsa_scan_shift_tb;

  parameter int CHAINS = 4;
  localparam int PATTERN = 512;
  localparam real HALF_PERIOD = 2.5;

  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  `DUT dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int flops[CHAINS];
  bit invert[CHAINS];
  bit sent[CHAINS][$];
  bit seen[CHAINS][$];
  logic [31:0] state[CHAINS];

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  // a chain of n flops holds the bit shifted in at edge t on scan_out after edge t + n - 1
  function automatic bit follows(int chain, int length, bit inverted);
    if (length < 1 || length > sent[chain].size() - PATTERN)
      return 1'b0;
    for (int t = length - 1; t < seen[chain].size(); t++)
      if (seen[chain][t] != (sent[chain][t - length + 1] ^ inverted))
        return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    int longest = 0;
    int failed = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("flops%0d=%%d", chain), flops[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $display("scan_shift: FAIL no expected length or polarity for chain %0d", chain);
        $finish;
      end
      if (flops[chain] > longest)
        longest = flops[chain];
      state[chain] = 32'h9e37_79b9 + 32'h0101_0101 * chain;
    end

    // shift
    for (int t = 0; t < longest + PATTERN; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = next_bit(chain);
        sent[chain].push_back(scan_in[chain]);
      end
      #(HALF_PERIOD) clk = 1'b1;
      #(HALF_PERIOD) clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain].push_back(scan_out[chain]);
    end

    // compare, and on a miss find the length and polarity that the chain has
    for (int chain = 0; chain < CHAINS; chain++) begin
      string found = "no length or polarity";
      if (follows(chain, flops[chain], invert[chain])) begin
        $display("scan_shift: chain %0d shifts through %0d flops, %0s", chain, flops[chain],
                 invert[chain] ? "inverted" : "not inverted");
        continue;
      end
      failed++;
      for (int length = 1; length <= longest; length++)
        for (int inverted = 0; inverted < 2; inverted++)
          if (follows(chain, length, inverted[0]))
            found = $sformatf("%0d flops %0s", length, inverted ? "inverted" : "not inverted");
      $display("scan_shift: chain %0d matches %0s, expected %0d flops %0s", chain, found, flops[chain],
               invert[chain] ? "inverted" : "not inverted");
    end

    if (failed == 0)
      $display("scan_shift: shifted %0d cycles, all %0d chains match", longest + PATTERN, CHAINS);
    else
      $display("scan_shift: FAIL %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
