module tsa_band (clk, din, dout);
  input clk;
  input din;
  output dout;

  wire din_buffered;
  wire state_n;

  BUFx2_ASAP7_75t_R input1 (.A(din), .Y(din_buffered));
  DFFHQNx1_ASAP7_75t_R state_reg (.CLK(clk), .D(din_buffered), .QN(state_n));
  BUFx2_ASAP7_75t_R output1 (.A(state_n), .Y(dout));
endmodule
