// The kit's flip-flop models are primitives whose outputs change at once, so in a zero-delay netlist a
// flop behind a clock buffer takes the value that the flop before it has just stored. These models
// update with nonblocking assignments. They carry the RVT names, and the scripts rename them for the
// other flavours as they do the kit's combinational models.

`define scan_flop(name) \
  module name (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK); \
    always_ff @(posedge CLK) QN <= ~(SE ? SI : D); \
  endmodule

`define plain_flop(name) \
  module name (output logic QN, input logic D, input logic CLK); \
    always_ff @(posedge CLK) QN <= ~D; \
  endmodule

`define clock_gate(name) \
  module name (output logic GCLK, input logic ENA, input logic SE, input logic CLK); \
    logic enabled; \
    always_latch if (!CLK) enabled = ENA | SE; \
    assign GCLK = CLK & enabled; \
  endmodule

`scan_flop(SDFHx1_ASAP7_75t_R)
`scan_flop(SDFHx2_ASAP7_75t_R)
`scan_flop(SDFHx3_ASAP7_75t_R)
`scan_flop(SDFHx4_ASAP7_75t_R)

`plain_flop(DFFHQNx1_ASAP7_75t_R)
`plain_flop(DFFHQNx2_ASAP7_75t_R)
`plain_flop(DFFHQNx3_ASAP7_75t_R)

`clock_gate(ICGx1_ASAP7_75t_R)
`clock_gate(ICGx2_ASAP7_75t_R)
`clock_gate(ICGx3_ASAP7_75t_R)
`clock_gate(ICGx4_ASAP7_75t_R)
`clock_gate(ICGx5_ASAP7_75t_R)

// SETN wins when both are low, as in the Liberty view
module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end else if (!RESETN) begin
      QN <= 1'b1;
    end else begin
      QN <= ~D;
    end
  end

endmodule
