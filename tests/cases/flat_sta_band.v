module tsa_band (clk, feed_valid, out_valid);
  input clk;
  input feed_valid;
  output out_valid;

  wire feed_buffered;

  BUFx2_ASAP7_75t_L input_buffer (.A(feed_valid), .Y(feed_buffered));
  DFFHQNx1_ASAP7_75t_L valid_reg (.CLK(clk), .D(feed_buffered), .QN(out_valid));
endmodule
