module tsa_top (clk, bin_valid, band0_valid);
  input clk;
  input bin_valid;
  output band0_valid;

  wire feed_valid;

  DFFHQNx1_ASAP7_75t_L input_reg (.CLK(clk), .D(bin_valid), .QN(feed_valid));
  tsa_band u_band0 (.clk(clk), .feed_valid(feed_valid), .out_valid(band0_valid));
endmodule
