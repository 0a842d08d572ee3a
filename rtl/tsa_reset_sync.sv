module tsa_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage1_n;
  logic stage2_n;
  logic stage3_n;
  logic stage4_n;

  // the only asynchronous reset in the block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // stage2_n falls as soon as rst_n does, so two plain stages take the assertion onto the clock too.
  // every synchronous reset and clock-gate enable uses the last stage, and no stage is scanned
  always_ff @(posedge clk) begin
    stage3_n <= stage2_n;
    stage4_n <= stage3_n;
  end

  // the tester drives reset directly in test mode
  assign rst_n_sync = test_mode ? rst_n : stage4_n;

  // outside test mode the reset net moves only just after a rising edge
  always @(rst_n_sync) begin
    assert (test_mode || clk || $time == 0)
      else $error("rst_n_sync changed while clk was low");
  end

endmodule
