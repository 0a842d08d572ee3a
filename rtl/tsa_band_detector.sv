module tsa_band_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        product_first,
  input  logic        sum_valid,
  input  logic        sum_first,
  input  logic        rotated_valid,
  input  logic        rotated_first,
  input  logic        rotated_last,
  input  logic [47:0] rotated_x,
  input  logic [47:0] rotated_y,

  input  logic [6:0]  detector_first,
  input  logic [6:0]  detector_spacing,
  input  logic [4:0]  detector_count,

  output logic        power_done,
  output logic [31:0] power_sum,
  output logic        sum_done,
  output logic [29:0] error_sum,
  output logic [29:0] real_sum
);

  // settings shadow, loaded two cycles ahead of the first bins
  logic [6:0] first_bin;
  logic [7:0] upper_bin;
  logic [4:0] pair_count;
  logic       shadow_clock;

  tsa_clock_gate u_shadow_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (product_first),
    .test_enable (scan_en),
    .gated_clk   (shadow_clock)
  );

  always_ff @(posedge shadow_clock) begin
    first_bin <= detector_first;
    upper_bin <= {1'b0, detector_first} + {1'b0, detector_spacing};
    pair_count <= (detector_count > 5'd16) ? 5'd16 : detector_count;
  end

  // roles of the two bins of the word entering the rotated stage, registered with it,
  // with the entry writes already decoded so that the entry gates see flop outputs
  logic [5:0]  word_count;
  logic [5:0]  next_word;
  logic [1:0]  lower_next;
  logic [1:0]  upper_next;
  logic [1:0][3:0] lower_index;
  logic [1:0][3:0] upper_index;
  logic [15:0] lower_write;
  logic [15:0] upper_write;

  assign next_word = sum_first ? 6'd0 : word_count;

  for (genvar j = 0; j < 2; j++) begin : g_role
    assign lower_next[j] = sum_valid & role_hit({next_word, 1'(j)}, first_bin, pair_count);
    assign upper_next[j] = sum_valid & role_hit({next_word, 1'(j)}, upper_bin[6:0], pair_count) & ~upper_bin[7];
    assign lower_index[j] = 4'({next_word, 1'(j)} - first_bin);
    assign upper_index[j] = 4'({next_word, 1'(j)} - upper_bin[6:0]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count <= '0;
      lower_write <= '0;
      upper_write <= '0;
    end
    else begin
      if (sum_valid) begin
        word_count <= next_word + 6'd1;
      end
      for (int n = 0; n < 16; n++) begin
        lower_write[n] <= (lower_next[0] & (lower_index[0] == 4'(n))) | (lower_next[1] & (lower_index[1] == 4'(n)));
        upper_write[n] <= (upper_next[0] & (upper_index[0] == 4'(n))) | (upper_next[1] & (upper_index[1] == 4'(n)));
      end
    end
  end

  function automatic logic role_hit(input logic [6:0] bin, input logic [6:0] start, input logic [4:0] count);
    logic signed [7:0] offset;
    offset = $signed({1'b0, bin}) - $signed({1'b0, start});
    return (offset >= 0) && (offset < $signed({3'b0, count}));
  endfunction

  // lower and upper bins of each pair, both polarizations (X in [47:24], Y in [23:0]), entry n for pair n.
  // the pairs of a word have consecutive indices, so the entries of one parity all take the same bin of the word.
  logic [1:0][47:0]  word_bin;
  logic [1:0][47:0]  lower_source;
  logic [1:0][47:0]  upper_source;
  logic [15:0][47:0] lower_store;
  logic [15:0][47:0] upper_store;

  assign word_bin[0] = {rotated_x[23:0], rotated_y[23:0]};
  assign word_bin[1] = {rotated_x[47:24], rotated_y[47:24]};

  for (genvar b = 0; b < 2; b++) begin : g_source
    assign lower_source[b] = word_bin[1'(b) ^ first_bin[0]];
    assign upper_source[b] = word_bin[1'(b) ^ upper_bin[0]];
  end

  for (genvar n = 0; n < 16; n++) begin : g_entry
    logic        lower_clock;
    logic        upper_clock;
    logic [47:0] lower_entry;
    logic [47:0] upper_entry;

    tsa_clock_gate u_lower_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (lower_write[n]),
      .test_enable (scan_en),
      .gated_clk   (lower_clock)
    );

    tsa_clock_gate u_upper_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (upper_write[n]),
      .test_enable (scan_en),
      .gated_clk   (upper_clock)
    );

    always_ff @(posedge lower_clock) begin
      lower_entry <= lower_source[n % 2];
    end

    always_ff @(posedge upper_clock) begin
      upper_entry <= upper_source[n % 2];
    end

    assign lower_store[n] = lower_entry;
    assign upper_store[n] = upper_entry;
  end

  // power pipeline markers
  logic [3:0] stage_valid;
  logic [3:0] stage_first;
  logic [4:0] stage_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last <= '0;
      power_done <= 1'b0;
    end
    else begin
      stage_valid <= {stage_valid[2:0], rotated_valid};
      stage_first <= {stage_first[2:0], rotated_first};
      stage_last <= {stage_last[3:0], rotated_last};
      power_done <= stage_last[4];
    end
  end

  // pair sequencer, one pair per cycle in index order
  // a slot's pairs are taken from ten cycles after its first word, when the slot before has finished and its
  // sums have been taken, until its last word has passed with no pair waiting. the last pair of a slot whose
  // upper bins end at bin 127 is taken nine cycles after the last word, so the sums are taken 14 cycles after
  // it. a pair is taken at least a cycle after its upper bin is stored, when its lower bin is stored as well.
  logic [3:0]  slot_age;
  logic [3:0]  done_count;
  logic        done_counting;
  logic        pairs_active;
  logic        last_seen;
  logic [15:0] pair_select;
  logic [15:0] pair_ready;
  logic        pair_take;

  // the pair to take is held one-hot, since it selects 96 bits out of each store
  assign pair_take = pairs_active & ((pair_ready & pair_select) != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_age <= 4'd15;
      done_count <= '0;
      done_counting <= 1'b0;
      sum_done <= 1'b0;
      pairs_active <= 1'b0;
      last_seen <= 1'b0;
      pair_select <= '0;
      pair_ready <= '0;
    end
    else begin
      if (rotated_first) begin
        slot_age <= '0;
      end
      else if (slot_age != 4'd15) begin
        slot_age <= slot_age + 4'd1;
      end

      if (rotated_last) begin
        done_counting <= 1'b1;
        done_count <= '0;
      end
      else if (done_counting) begin
        done_counting <= done_count != 4'd13;
        done_count <= done_count + 4'd1;
      end
      sum_done <= done_counting & (done_count == 4'd13);

      if (slot_age == 4'd9) begin
        pairs_active <= 1'b1;
        last_seen <= 1'b0;
        pair_select <= 16'd1;
      end
      else begin
        if (rotated_last) begin
          last_seen <= 1'b1;
        end
        if (pair_take) begin
          pair_select <= pair_select << 1;
        end
        else if (last_seen | (pair_select == '0)) begin
          pairs_active <= 1'b0;
        end
      end

      pair_ready <= (pair_ready | upper_write) & ~(pair_select & {16{pair_take}});
    end
  end

  // pair operands, with the sums and difference of the three-product form
  // k1 = I_U (I_L + Q_L), k2 = Q_L (I_U - Q_U), k3 = I_L (I_U + Q_U), so that e = k1 - k3 and r = k1 - k2
  logic [47:0] pair_lower;
  logic [47:0] pair_upper;
  logic        operand_hit;
  logic        product_hit;
  logic        term_hit;
  logic        sum_hit;
  logic        operand_clock;
  logic        product_clock;
  logic        term_clock;
  logic        sum_clock;

  always_comb begin
    pair_lower = '0;
    pair_upper = '0;
    for (int n = 0; n < 16; n++) begin
      pair_lower |= lower_store[n] & {48{pair_select[n]}};
      pair_upper |= upper_store[n] & {48{pair_select[n]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_hit <= 1'b0;
      product_hit <= 1'b0;
      term_hit <= 1'b0;
      sum_hit <= 1'b0;
    end
    else begin
      operand_hit <= pair_take;
      product_hit <= operand_hit;
      term_hit <= product_hit;
      sum_hit <= term_hit;
    end
  end

  tsa_clock_gate u_operand_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (pair_take),
    .test_enable (scan_en),
    .gated_clk   (operand_clock)
  );

  tsa_clock_gate u_product_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (operand_hit),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  tsa_clock_gate u_term_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (product_hit),
    .test_enable (scan_en),
    .gated_clk   (term_clock)
  );

  tsa_clock_gate u_sum_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (term_hit),
    .test_enable (scan_en),
    .gated_clk   (sum_clock)
  );

  // each product is taken as two partial products on the high and low bits of its 13-bit factor
  logic [1:0][24:0] lane_error;
  logic [1:0][24:0] lane_real;

  for (genvar p = 0; p < 2; p++) begin : g_lane
    localparam int BASE = 24 * (1 - p);
    logic signed [11:0] lower_i;
    logic signed [11:0] lower_q;
    logic signed [11:0] upper_i;
    logic signed [11:0] lower_q_operand;
    logic signed [11:0] lower_i_operand;
    logic signed [11:0] upper_i_operand;
    logic signed [12:0] lower_sum;
    logic signed [12:0] upper_difference;
    logic signed [12:0] upper_sum;
    logic signed [18:0] first_high;
    logic signed [18:0] first_low;
    logic signed [18:0] second_high;
    logic signed [18:0] second_low;
    logic signed [18:0] third_high;
    logic signed [18:0] third_low;

    assign lower_i = pair_lower[BASE+23:BASE+12];
    assign lower_q = pair_lower[BASE+11:BASE];
    assign upper_i = pair_upper[BASE+23:BASE+12];

    always_ff @(posedge operand_clock) begin
      lower_i_operand <= lower_i;
      lower_q_operand <= lower_q;
      upper_i_operand <= upper_i;
      lower_sum <= 13'(lower_i) + 13'(lower_q);
      upper_difference <= 13'(upper_i) - 13'($signed(pair_upper[BASE+11:BASE]));
      upper_sum <= 13'(upper_i) + 13'($signed(pair_upper[BASE+11:BASE]));
    end

    always_ff @(posedge product_clock) begin
      first_high <= upper_i_operand * $signed(lower_sum[12:6]);
      first_low <= upper_i_operand * $signed({1'b0, lower_sum[5:0]});
      second_high <= lower_q_operand * $signed(upper_difference[12:6]);
      second_low <= lower_q_operand * $signed({1'b0, upper_difference[5:0]});
      third_high <= lower_i_operand * $signed(upper_sum[12:6]);
      third_low <= lower_i_operand * $signed({1'b0, upper_sum[5:0]});
    end

    always_ff @(posedge term_clock) begin
      lane_error[p] <= (25'(first_high - third_high) <<< 6) + 25'(first_low - third_low);
      lane_real[p] <= (25'(first_high - second_high) <<< 6) + 25'(first_low - second_low);
    end
  end

  // both polarizations of the pair, then the slot's accumulators, cleared before its first pair arrives;
  // the sums stay within 2^28 in magnitude, so 30 bits hold them exactly
  logic signed [25:0] pair_error;
  logic signed [25:0] pair_real;
  logic               accumulate_clock;

  always_ff @(posedge sum_clock) begin
    pair_error <= 26'($signed(lane_error[0])) + 26'($signed(lane_error[1]));
    pair_real <= 26'($signed(lane_real[0])) + 26'($signed(lane_real[1]));
  end

  tsa_clock_gate u_accumulate_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (sum_hit | (slot_age == 4'd12)),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clock)
  );

  always_ff @(posedge accumulate_clock) begin
    if (slot_age == 4'd12) begin
      error_sum <= '0;
      real_sum <= '0;
    end
    else begin
      error_sum <= error_sum + 30'(pair_error);
      real_sum <= real_sum + 30'(pair_real);
    end
  end

  // an upper bin never replaces one whose pair is still waiting, and a slot's last pair has reached the
  // accumulators before its sums are taken
  always @(posedge clk) begin
    if (rst_n) begin
      assert ((upper_write & pair_ready) == '0)
        else $error("upper bin written over a pair that was not taken");
      assert (!sum_done || !(operand_hit | product_hit | term_hit | sum_hit))
        else $error("pair still in flight when the slot's sums are taken");
    end
  end

  // block power, with v = 64 h + l squared as 4096 h^2 + 128 h l + l^2
  logic [95:0]      rotated_values;
  logic [3:0]       power_enable;
  logic [3:0]       power_clock;
  logic [7:0][11:0] square_high;
  logic [7:0][12:0] square_cross;
  logic [7:0][11:0] square_low;
  logic [3:0][23:0] bin_power;
  logic [1:0][24:0] half_power;
  logic [25:0]      word_power;
  logic             total_clock;

  assign rotated_values = {rotated_y, rotated_x};
  assign power_enable = {stage_valid[2:0], rotated_valid};

  for (genvar n = 0; n < 4; n++) begin : g_power_gate
    tsa_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (power_enable[n]),
      .test_enable (scan_en),
      .gated_clk   (power_clock[n])
    );
  end

  for (genvar n = 0; n < 8; n++) begin : g_square
    logic signed [5:0]  value_high;
    logic [5:0]         value_low;
    logic signed [11:0] product_high;
    logic signed [12:0] product_cross;
    logic [11:0]        product_low;

    assign value_high = rotated_values[12*n+11:12*n+6];
    assign value_low = rotated_values[12*n+5:12*n];

    always_ff @(posedge power_clock[0]) begin
      product_high <= value_high * value_high;
      product_cross <= value_high * $signed({1'b0, value_low});
      product_low <= value_low * value_low;
    end

    assign square_high[n] = product_high;
    assign square_cross[n] = product_cross;
    assign square_low[n] = product_low;
  end

  always_ff @(posedge power_clock[1]) begin
    for (int n = 0; n < 4; n++) begin
      bin_power[n] <= (24'($signed(square_high[2*n])) <<< 12) + (24'($signed(square_cross[2*n])) <<< 7) + 24'(square_low[2*n])
                    + (24'($signed(square_high[2*n+1])) <<< 12) + (24'($signed(square_cross[2*n+1])) <<< 7) + 24'(square_low[2*n+1]);
    end
  end

  always_ff @(posedge power_clock[2]) begin
    half_power[0] <= 25'(bin_power[0]) + 25'(bin_power[1]);
    half_power[1] <= 25'(bin_power[2]) + 25'(bin_power[3]);
  end

  always_ff @(posedge power_clock[3]) begin
    word_power <= 26'(half_power[0]) + 26'(half_power[1]);
  end

  tsa_clock_gate u_total_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (stage_valid[3] | stage_first[3]),
    .test_enable (scan_en),
    .gated_clk   (total_clock)
  );

  always_ff @(posedge total_clock) begin
    if (stage_first[3]) begin
      power_sum <= stage_valid[3] ? 32'(word_power) : '0;
    end
    else begin
      power_sum <= power_sum + 32'(word_power);
    end
  end

endmodule
