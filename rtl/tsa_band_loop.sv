module tsa_band_loop
  import tsa_band_angle_pkg::ANGLE_SINE;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        loop_enable,
  input  logic        error_invert,
  input  logic [4:0]  loop_kp,
  input  logic [4:0]  loop_ki,
  input  logic [31:0] power_threshold,
  input  logic [6:0]  detector_spacing,

  input  logic        slot_half,
  input  logic        sum_first,
  input  logic        sum_valid,
  input  logic        rotated_last,
  input  logic        power_done,
  input  logic [31:0] power_sum,
  input  logic        sum_done,
  input  logic [29:0] error_sum,
  input  logic [29:0] real_sum,

  output logic [1:0][16:0] result_delay,
  output logic [1:0]  result_skip,
  output logic [1:0]  result_stuff,

  output logic [16:0] delay,
  output logic [23:0] integrator,
  output logic [31:0] error,
  output logic [31:0] power
);

  // loop settings are taken when the slot reaches the detector and passed on at its last word,
  // because the next slot can reach the detector before this slot's update
  logic        begin_enable;
  logic        begin_invert;
  logic [4:0]  begin_kp;
  logic [4:0]  begin_ki;
  logic [31:0] begin_threshold;
  logic [6:0]  begin_spacing;
  logic        begin_half;
  logic        begin_empty;
  logic        update_enable;
  logic        update_invert;
  logic [4:0]  update_kp;
  logic [4:0]  update_ki;
  logic [31:0] update_threshold;
  logic [6:0]  update_spacing;
  logic        update_half;
  logic        update_empty;
  logic        begin_clock;
  logic        update_clock;

  tsa_clock_gate u_begin_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (sum_first),
    .test_enable (scan_en),
    .gated_clk   (begin_clock)
  );

  tsa_clock_gate u_update_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (rotated_last),
    .test_enable (scan_en),
    .gated_clk   (update_clock)
  );

  always_ff @(posedge begin_clock) begin
    if (!rst_n) begin
      begin_enable <= 1'b0;
    end
    else begin
      begin_enable <= loop_enable;
    end
  end

  always_ff @(posedge begin_clock) begin
    begin_invert <= error_invert;
    begin_kp <= loop_kp;
    begin_ki <= loop_ki;
    begin_threshold <= power_threshold;
    begin_spacing <= detector_spacing;
    begin_half <= slot_half;
    begin_empty <= ~sum_valid;
  end

  always_ff @(posedge update_clock) begin
    if (!rst_n) begin
      update_enable <= 1'b0;
    end
    else begin
      update_enable <= begin_enable;
    end
  end

  always_ff @(posedge update_clock) begin
    update_invert <= begin_invert;
    update_kp <= begin_kp;
    update_ki <= begin_ki;
    update_threshold <= begin_threshold;
    update_spacing <= begin_spacing;
    update_half <= begin_half;
    update_empty <= begin_empty;
  end

  // hold decision, taken when the power sum is done, because the next slot soon starts to overwrite it,
  // and the angle of the wrap rotation, which is ready by then
  logic            hold;
  logic [31:0]     power_slot;
  logic [1:0][8:0] result_wrap;
  logic [8:0]      angle;
  logic            power_clock;

  tsa_clock_gate u_power_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (power_done),
    .test_enable (scan_en),
    .gated_clk   (power_clock)
  );

  always_ff @(posedge power_clock) begin
    hold <= update_empty | (power_sum < update_threshold);
    power_slot <= update_empty ? '0 : power_sum;
    angle <= 9'(update_spacing * result_wrap[update_half]);
  end

  // wrap rotation: e_w = (e C - r S) >>> 10, with C and S the cosine and sine of the angle
  // 2 pi s w / 512 of the wrap count w that rotated the slot. error_invert negates e and r first.
  // turn 0 reads the sine, turn 1 the cosine, and turns 2 to 12 add one coefficient bit each from the top.
  logic               cosine_negative;
  logic               sine_negative;
  logic [3:0]         turn;
  logic               turning;
  logic               rotated_done;

  assign cosine_negative = (angle[8] ^ angle[7]) ^ update_invert;
  assign sine_negative = ~angle[8] ^ update_invert;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
      turning <= 1'b0;
      rotated_done <= 1'b0;
    end
    else begin
      rotated_done <= turning & (turn == 4'd12);
      if (sum_done) begin
        turning <= 1'b1;
        turn <= '0;
      end
      else if (turning) begin
        turning <= turn != 4'd12;
        turn <= turn + 4'd1;
      end
    end
  end

  logic [7:0]         table_index;
  logic [10:0]        table_value;
  logic [10:0]        sine_part;
  logic [10:0]        cosine_bits;
  logic [10:0]        sine_bits;
  logic signed [29:0] cosine_operand;
  logic signed [29:0] sine_operand;
  logic signed [40:0] rotation_sum;
  logic signed [30:0] error_rotated;
  logic               capture_clock;
  logic               turn_clock;

  assign table_index = (turn == 4'd0) ? {1'b0, angle[6:0]} : 8'd128 - {1'b0, angle[6:0]};
  assign table_value = ANGLE_SINE[11*table_index +: 11];
  assign error_rotated = rotation_sum[40:10];

  tsa_clock_gate u_capture_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (sum_done),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  tsa_clock_gate u_turn_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (turning),
    .test_enable (scan_en),
    .gated_clk   (turn_clock)
  );

  // operands, with the signs of the quadrant and of error_invert
  always_ff @(posedge capture_clock) begin
    cosine_operand <= cosine_negative ? -error_sum : error_sum;
    sine_operand <= sine_negative ? -real_sum : real_sum;
  end

  // odd quadrants swap the two table values
  always_ff @(posedge turn_clock) begin
    case (turn)
      4'd0: begin
        sine_part <= table_value;
      end
      4'd1: begin
        cosine_bits <= angle[7] ? sine_part : table_value;
        sine_bits <= angle[7] ? table_value : sine_part;
        rotation_sum <= '0;
      end
      default: begin
        cosine_bits <= cosine_bits << 1;
        sine_bits <= sine_bits << 1;
        rotation_sum <= (rotation_sum <<< 1) + (cosine_bits[10] ? 41'(cosine_operand) : '0)
                      + (sine_bits[10] ? 41'(sine_operand) : '0);
      end
    endcase
  end

  // update sequence, one step per cycle with one adder or one limit in each
  logic [5:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end
    else begin
      step <= {step[4:0], rotated_done};
    end
  end

  logic [5:0]         step_enable;
  logic [5:0]         step_clock;
  logic signed [30:0] error_integral;
  logic signed [30:0] error_proportional;
  logic signed [33:0] integral_sum;
  logic signed [23:0] integrator_next;
  logic signed [33:0] proportional_sum;
  logic signed [16:0] increment;
  logic signed [17:0] delay_sum;

  assign step_enable = {step[4:0], rotated_done};

  for (genvar i = 0; i < 6; i++) begin : g_step_gate
    tsa_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (step_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (step_clock[i])
    );
  end

  // shifts
  always_ff @(posedge step_clock[0]) begin
    error_integral <= error_rotated >>> update_ki;
    error_proportional <= error_rotated >>> update_kp;
  end

  // integrator
  always_ff @(posedge step_clock[1]) begin
    integral_sum <= 34'(error_integral) + 34'($signed(integrator));
  end

  always_ff @(posedge step_clock[2]) begin
    if (integral_sum > 34'sd8388607) begin
      integrator_next <= 24'sh7fffff;
    end
    else if (integral_sum < -34'sd8388608) begin
      integrator_next <= -24'sh800000;
    end
    else begin
      integrator_next <= 24'(integral_sum);
    end
  end

  // proportional path
  always_ff @(posedge step_clock[3]) begin
    proportional_sum <= 34'(error_proportional) + 34'(integrator_next);
  end

  always_ff @(posedge step_clock[4]) begin
    if (proportional_sum > 34'sd65535) begin
      increment <= 17'sd65535;
    end
    else if (proportional_sum < -34'sd65535) begin
      increment <= -17'sd65535;
    end
    else begin
      increment <= 17'(proportional_sum);
    end
  end

  // delay
  always_ff @(posedge step_clock[5]) begin
    delay_sum <= 18'($signed(delay)) + 18'(increment);
  end

  // wrap and state write
  logic               wrap_skip;
  logic               wrap_stuff;
  logic signed [16:0] delay_next;
  logic [8:0]         wrap_count;
  logic [8:0]         wrap_next;

  assign wrap_skip = delay_sum > 18'sd65535;
  assign wrap_stuff = delay_sum < -18'sd65536;

  always_comb begin
    if (wrap_skip) begin
      delay_next = 17'(delay_sum - 18'sd65536);
    end
    else if (wrap_stuff) begin
      delay_next = 17'(delay_sum + 18'sd65536);
    end
    else begin
      delay_next = 17'(delay_sum);
    end
  end

  assign wrap_next = wrap_count + {{8{wrap_stuff}}, wrap_skip | wrap_stuff};

  logic state_clock;

  tsa_clock_gate u_state_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (step[5]),
    .test_enable (scan_en),
    .gated_clk   (state_clock)
  );

  always_ff @(posedge state_clock) begin
    if (!rst_n) begin
      delay <= '0;
      integrator <= '0;
      wrap_count <= '0;
      error <= '0;
      power <= '0;
      result_delay[0] <= '0;
      result_delay[1] <= '0;
      result_wrap[0] <= '0;
      result_wrap[1] <= '0;
      result_skip <= '0;
      result_stuff <= '0;
    end
    else begin
      power <= power_slot;
      if (!update_enable) begin
        delay <= '0;
        integrator <= '0;
        wrap_count <= '0;
        result_delay[update_half] <= '0;
        result_wrap[update_half] <= '0;
        result_skip[update_half] <= 1'b0;
        result_stuff[update_half] <= 1'b0;
      end
      else if (hold) begin
        result_delay[update_half] <= delay;
        result_wrap[update_half] <= wrap_count;
        result_skip[update_half] <= 1'b0;
        result_stuff[update_half] <= 1'b0;
      end
      else begin
        delay <= delay_next;
        integrator <= integrator_next;
        wrap_count <= wrap_next;
        error <= 32'(error_rotated);
        result_delay[update_half] <= delay_next;
        result_wrap[update_half] <= wrap_next;
        result_skip[update_half] <= wrap_skip;
        result_stuff[update_half] <= wrap_stuff;
      end
    end
  end

endmodule
