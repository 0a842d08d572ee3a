module tsa_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // keep the clock running during reset so synchronous resets behind the gate take effect. rst_n must be
  // the synchronized reset, which moves just after a rising edge and never while the latch closes
  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable | ~rst_n),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
