module tsa_band_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        feed_valid,
  input  logic        feed_sob,
  input  logic [63:0] feed_x,
  input  logic [63:0] feed_y,

  input  logic        coarse_delay,
  input  logic [2:0]  gain_step,

  // loop results by slot parity
  input  logic [1:0]  result_skip,
  input  logic [1:0]  result_stuff,

  output logic        slot_start,
  output logic        slot_emit,
  output logic        slot_half,
  output logic        next_half,
  output logic        block_skip,
  output logic        block_stuff,
  output logic [15:0] dropped,

  output logic        read_valid,

  output logic        gain_valid,
  output logic        gain_first,
  output logic        gain_last,
  output logic [47:0] gain_x,
  output logic [47:0] gain_y,
  output logic [3:0][12:0] gain_sum
);

  // partition input register
  logic       feed_active;
  logic       feed_accept;
  logic [5:0] feed_word;
  logic       in_valid;
  logic       in_first;
  logic [5:0] in_word;
  logic [63:0] in_x;
  logic [63:0] in_y;

  assign feed_accept = feed_valid & (feed_sob | feed_active);
  assign feed_word = feed_sob ? 6'd0 : in_word + 6'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_active <= 1'b0;
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_word <= '0;
      slot_half <= 1'b0;
      next_half <= 1'b0;
    end
    else begin
      feed_active <= feed_accept & (feed_word != 6'd63);
      in_valid <= feed_accept;
      in_first <= feed_valid & feed_sob;
      if (feed_accept) begin
        in_word <= feed_word;
      end
      if (feed_valid && feed_sob) begin
        slot_half <= next_half;
        next_half <= ~next_half;
      end
    end
  end

  logic input_clock;

  tsa_clock_gate u_input_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (feed_accept),
    .test_enable (scan_en),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    in_x <= feed_x;
    in_y <= feed_y;
  end

  // slot start
  logic [1:0] unread;
  logic       read_half;
  logic       drop;
  logic       pending_skip;
  logic       pending_stuff;
  logic       flag_skip;
  logic       flag_stuff;

  assign slot_start = in_first;
  assign read_half = slot_half ^ coarse_delay;
  assign slot_emit = coarse_delay ? unread[read_half] : 1'b1;
  assign drop = unread[slot_half];
  assign flag_skip = pending_skip | result_skip[slot_half];
  assign flag_stuff = pending_stuff | result_stuff[slot_half];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unread <= '0;
      dropped <= '0;
      pending_skip <= 1'b0;
      pending_stuff <= 1'b0;
      block_skip <= 1'b0;
      block_stuff <= 1'b0;
    end
    else if (slot_start) begin
      // with delay 0 the half read is the half written, so its bit ends clear
      unread[read_half] <= 1'b0;
      unread[slot_half] <= coarse_delay;
      if (drop) begin
        dropped <= dropped + 16'd1;
      end
      // a block carries one flag of each kind; a second flag of the same kind waits for the next block
      if (slot_emit) begin
        block_skip <= flag_skip;
        block_stuff <= flag_stuff;
        pending_skip <= pending_skip & result_skip[slot_half];
        pending_stuff <= pending_stuff & result_stuff[slot_half];
      end
      else begin
        pending_skip <= flag_skip;
        pending_stuff <= flag_stuff;
      end
    end
  end

  // A slot emits nothing only when coarse_delay has just risen, so an empty slot follows one that emitted.
  // A flag still waits after an emitting slot only if it met another of its kind there, which needs the
  // slot before that one to have been empty; the update of that empty slot, which arrives in the next
  // slot, holds and flags nothing. A waiting flag therefore never meets a new one in an empty slot.
  always @(posedge clk) begin
    if (rst_n && slot_start && !slot_emit) begin
      assert (!(pending_skip && result_skip[slot_half]) && !(pending_stuff && result_stuff[slot_half]))
        else $error("a waiting skip or stuff flag met a new one in a slot that emits no block");
    end
  end

  // read side, one word behind the writes
  logic       read_emit;
  logic       read_first;
  logic       read_last;
  logic [5:0] read_word;
  logic       read_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_emit <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
      read_word <= '0;
      read_bank <= 1'b0;
    end
    else begin
      read_first <= in_first;
      read_last <= in_valid & (in_word == 6'd63);
      read_word <= in_word;
      if (slot_start) begin
        read_emit <= slot_emit;
        read_bank <= read_half;
        read_valid <= slot_emit;
      end
      else begin
        read_valid <= in_valid & read_emit;
      end
    end
  end

  // macros: 0 X even, 1 X odd, 2 Y even, 3 Y odd
  logic [6:0]  write_address;
  logic [6:0]  read_address;
  logic [3:0][63:0] macro_read_data;

  assign write_address = {1'b0, slot_half, in_word[5:1]};
  assign read_address = {1'b0, read_bank, read_word[5:1]};

  for (genvar i = 0; i < 4; i++) begin : g_macro
    localparam logic ODD = (i % 2) == 1;
    logic        parity_write;
    logic        parity_read;
    logic [63:0] write_data;
    logic [63:0] read_data;

    assign parity_write = in_valid & (in_word[0] == ODD);
    assign parity_read = read_valid & (read_word[0] == ODD);
    assign write_data = (i < 2) ? in_x : in_y;

    tsa_sram_128x64 u_sram (
      .clk        (clk),
      .enable     (parity_write | parity_read),
      .write      (parity_write),
      .address    (parity_write ? write_address : read_address),
      .write_data (write_data),
      .read_data  (read_data)
    );

    assign macro_read_data[i] = read_data;
  end

  // access stage
  logic sram_valid;
  logic sram_first;
  logic sram_last;
  logic sram_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_valid <= 1'b0;
      sram_first <= 1'b0;
      sram_last <= 1'b0;
      sram_odd <= 1'b0;
    end
    else begin
      sram_valid <= read_valid;
      sram_first <= read_first;
      sram_last <= read_last;
      sram_odd <= read_word[0];
    end
  end

  // gain shadow, loaded one cycle ahead of the shift, with the input limits beyond which the result saturates
  logic [2:0]         gain_shadow;
  logic signed [15:0] high_limit;
  logic signed [15:0] low_limit;
  logic               shadow_clock;

  tsa_clock_gate u_shadow_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (read_first),
    .test_enable (scan_en),
    .gated_clk   (shadow_clock)
  );

  always_ff @(posedge shadow_clock) begin
    gain_shadow <= gain_step;
    case (gain_step)
      3'd0: high_limit <= 16'sd32760;
      3'd1: high_limit <= 16'sd16380;
      3'd2: high_limit <= 16'sd8190;
      3'd3: high_limit <= 16'sd4095;
      3'd4: high_limit <= 16'sd2048;
      3'd5: high_limit <= 16'sd1024;
      3'd6: high_limit <= 16'sd512;
      default: high_limit <= 16'sd256;
    endcase
    low_limit <= -(16'sd1 <<< (15 - gain_step));
  end

  // read data register, holding (x << G) >>> 3 and the saturation decided on x against the limits
  logic             buffer_valid;
  logic             buffer_first;
  logic             buffer_last;
  logic [7:0][12:0] shifted;
  logic [7:0]       high;
  logic [7:0]       low;
  logic [127:0]     read_values;
  logic             buffer_clock;

  assign read_values = sram_odd ? {macro_read_data[3], macro_read_data[1]} : {macro_read_data[2], macro_read_data[0]};

  tsa_clock_gate u_buffer_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (sram_valid),
    .test_enable (scan_en),
    .gated_clk   (buffer_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
      buffer_first <= 1'b0;
      buffer_last <= 1'b0;
    end
    else begin
      buffer_valid <= sram_valid;
      buffer_first <= sram_first;
      buffer_last <= sram_last;
    end
  end

  for (genvar j = 0; j < 8; j++) begin : g_limit
    logic signed [15:0] value;

    assign value = read_values[16*j +: 16];

    always_ff @(posedge buffer_clock) begin
      shifted[j] <= 13'(($signed({{7{value[15]}}, value}) <<< gain_shadow) >>> 3);
      high[j] <= value >= high_limit;
      low[j] <= value < low_limit;
    end
  end

  // gain, round and saturate, with ((x << G) + 8) >>> 4 taken as (v >>> 1) + v[0] for v = (x << G) >>> 3,
  // and I + Q of each lane summed from the same parts for the three-product rotation
  logic [7:0][11:0] base;
  logic [7:0]       round_bit;
  logic [7:0][11:0] gain_value;
  logic [3:0][12:0] lane_sum;
  logic             gain_clock;

  for (genvar j = 0; j < 8; j++) begin : g_round
    assign base[j] = high[j] ? 12'h7ff : (low[j] ? 12'h800 : shifted[j][12:1]);
    assign round_bit[j] = ~high[j] & ~low[j] & shifted[j][0];
    assign gain_value[j] = base[j] + {11'd0, round_bit[j]};
  end

  for (genvar i = 0; i < 4; i++) begin : g_lane_sum
    assign lane_sum[i] = {base[2*i+1][11], base[2*i+1]} + {base[2*i][11], base[2*i]}
                       + {12'd0, round_bit[2*i+1]} + {12'd0, round_bit[2*i]};
  end

  tsa_clock_gate u_gain_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (buffer_valid),
    .test_enable (scan_en),
    .gated_clk   (gain_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gain_valid <= 1'b0;
      gain_first <= 1'b0;
      gain_last <= 1'b0;
    end
    else begin
      gain_valid <= buffer_valid;
      gain_first <= buffer_first;
      gain_last <= buffer_last;
    end
  end

  always_ff @(posedge gain_clock) begin
    gain_x <= {gain_value[3], gain_value[2], gain_value[1], gain_value[0]};
    gain_y <= {gain_value[7], gain_value[6], gain_value[5], gain_value[4]};
    gain_sum <= lane_sum;
  end

endmodule
