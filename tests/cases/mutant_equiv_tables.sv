module tsa_band_tables_used (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              table_push,
  input  logic [7:0]        table_address,
  input  logic [31:0]       table_data,
  output logic              table_full,

  input  logic              read_valid,
  input  logic [3:0][7:0]   lane_address,
  input  logic [3:0][1:0]   lane_quadrant,

  input  logic              gain_valid,

  output logic [3:0][10:0]  used_cos,
  output logic [3:0][11:0]  used_plus,
  output logic [3:0][11:0]  used_minus
);

  logic [3:0][10:0] coef_cos;
  logic [3:0][11:0] coef_plus;
  logic [3:0][11:0] coef_minus;

  tsa_band_tables #(
    .COEF_WIDTH (10)
  ) u_tables (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .table_push    (table_push),
    .table_address (table_address),
    .table_data    (table_data),
    .table_full    (table_full),
    .read_valid    (read_valid),
    .lane_address  (lane_address),
    .lane_quadrant (lane_quadrant),
    .coef_cos      (coef_cos),
    .coef_plus     (coef_plus),
    .coef_minus    (coef_minus)
  );

  // the rotator's product stage is the only reader of the coefficients, and it loads only while its gate is open
  assign used_cos = (gain_valid | ~rst_n) ? coef_cos : '0;
  assign used_plus = (gain_valid | ~rst_n) ? coef_plus : '0;
  assign used_minus = (gain_valid | ~rst_n) ? coef_minus : '0;

endmodule
