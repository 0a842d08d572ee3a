// Scan netlist for the scan shift self-test: chains 0 and 1 shift, and chains 2 and 3 must fail.
module tsa_band (clk, rst_n, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input test_mode;
  input [3:0] scan_in;
  output [3:0] scan_out;

  wire chain0_0, chain0_1;
  wire chain1_0, chain1_0_n, chain1_1;
  wire chain2_0, chain2_1, gated_clk;
  wire chain3_0, chain3_1, chain3_2;

  // plain
  SDFHx1_ASAP7_75t_L \chain0[0] (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_0));
  SDFHx1_ASAP7_75t_L \chain0[1] (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain0_0), .QN(chain0_1));
  BUFx2_ASAP7_75t_L out0 (.A(chain0_1), .Y(scan_out[0]));

  // an inverter between the flops
  SDFHx1_ASAP7_75t_L \chain1[0] (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_0));
  INVx1_ASAP7_75t_L invert1 (.A(chain1_0), .Y(chain1_0_n));
  SDFHx1_ASAP7_75t_SL \chain1[1] (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain1_0_n), .QN(chain1_1));
  BUFx2_ASAP7_75t_L out1 (.A(chain1_1), .Y(scan_out[1]));

  // behind a clock gate whose test enable is tied low, so the clock stops in shift
  ICGx1_ASAP7_75t_L gate2 (.CLK(clk), .ENA(1'b0), .SE(1'b0), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_L \chain2[0] (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_0));
  SDFHx1_ASAP7_75t_L \chain2[1] (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(chain2_0), .QN(chain2_1));
  BUFx2_ASAP7_75t_L out2 (.A(chain2_1), .Y(scan_out[2]));

  // the middle flop has its scan enable tied low, so it takes D in shift
  SDFHx1_ASAP7_75t_L \chain3[0] (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_0));
  SDFHx1_ASAP7_75t_R \chain3[1] (.CLK(clk), .D(rst_n), .SE(1'b0), .SI(chain3_0), .QN(chain3_1));
  SDFHx1_ASAP7_75t_L \chain3[2] (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain3_1), .QN(chain3_2));
  BUFx2_ASAP7_75t_L out3 (.A(chain3_2), .Y(scan_out[3]));
endmodule
