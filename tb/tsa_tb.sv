`timescale 1ns / 1ps

module tsa_tb;
  import tsa_model_pkg::*;

  class tsa_bench;
    localparam int CYCLE_LIMIT = 9000;

    typedef struct {
      bit reset_level;
      bit test_mode;
      bit valid;
      bit sob;
      bit cfg;
      logic [255:0] x;
      logic [255:0] y;
    } cycle_input_t;

    tsa_model model;
    cycle_input_t pending[$];
    event consumed;
    logic seen_valid[4];
    logic seen_sob[4];
    logic seen_skip[4];
    logic seen_stuff[4];
    logic [47:0] seen_x[4];
    logic [47:0] seen_y[4];
    logic seen_reply;
    string test_name = "workload";
    int cycle = 0;
    bit reset_level = 1'b1;
    bit test_mode_level = 1'b0;
    int judge_from = 1 << 30;
    int last_word_cycle = -1;
    tsa_output last_word[4];
    int last_word_index[4];
    int errors = 0;
    int lost_expected = 0;
    int skips = 0;
    int stuffs = 0;
    int reset_lead_ps = 0;
    bit last_test = 1'b1;
    bit noise = 1'b1;
    logic [31:0] rng = 32'h2545_f491;

    typedef struct {
      bit idle;
      bit write;
      logic [2:0] target;
      logic [9:0] address;
      logic [31:0] data;
    } host_word_t;

    host_word_t host[$];

    int latency_worst = 0;
    int sob_seen[4][$];
    longint signature[4][int];
    longint building_signature[4];
    int building_slot[4];

    function new();
      model = new();
    endfunction

    function logic [31:0] random32();
      rng ^= rng << 13;
      rng ^= rng >> 17;
      rng ^= rng << 5;
      return rng;
    endfunction

    function int random_range(int low, int high);
      return low + int'(random32() % (high - low + 1));
    endfunction

    function logic [255:0] random256();
      logic [255:0] value;
      for (int i = 0; i < 8; i++)
        value[32*i +: 32] = random32();
      return value;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 25)
        $display("mismatch at cycle %0d: %s", cycle, message);
      if (errors == 25) begin
        $display("BENCH FAIL after %0d mismatches in run %s", errors, test_name);
        $finish;
      end
    endfunction

    // output checks, on the values of the current cycle

    function void check_outputs();
      tsa_output head;
      int word;
      bit active;
      string message;

      if (cycle < judge_from)
        return;
      for (int b = 0; b < 4; b++) begin
        while (model.expected[b].size() > 0 && model.expected[b][0].start + 63 < cycle)
          void'(model.expected[b].pop_front());
        head = model.expected[b].size() > 0 ? model.expected[b][0] : null;
        active = head != null && cycle >= head.start;
        word = active ? cycle - head.start : 0;
        if (cycle == last_word_cycle) begin
          head = last_word[b];
          active = head != null;
          word = active ? last_word_index[b] : 0;
        end

        if (seen_valid[b] && seen_sob[b]) begin
          sob_seen[b].push_back(cycle);
          if (head != null && head.delay_zero && cycle - head.input_sob > latency_worst)
            latency_worst = cycle - head.input_sob;
          if (head != null) begin
            building_slot[b] = head.slot;
            building_signature[b] = 64'h6a09_e667_f3bc_c908;
          end
        end
        if (seen_valid[b]) begin
          building_signature[b] = (building_signature[b] * 64'h0000_0100_0000_01b3) ^ {16'd0, seen_x[b]};
          building_signature[b] = (building_signature[b] * 64'h0000_0100_0000_01b3) ^ {16'd0, seen_y[b]};
          signature[b][building_slot[b]] = building_signature[b];
        end

        if (active && word == 0) begin
          skips += head.skip;
          stuffs += head.stuff;
        end
        if (seen_valid[b] !== active)
          fail($sformatf("band %0d valid %b, expected %b", b, seen_valid[b], active));
        if (seen_sob[b] !== (active && word == 0))
          fail($sformatf("band %0d sob %b, expected %b", b, seen_sob[b], active && word == 0));
        if (seen_skip[b] !== (active && word == 0 && head.skip))
          fail($sformatf("band %0d skip %b, expected %b (slot %0d)", b, seen_skip[b],
                         active && word == 0 && head.skip, active ? head.slot : -1));
        if (seen_stuff[b] !== (active && word == 0 && head.stuff))
          fail($sformatf("band %0d stuff %b, expected %b (slot %0d)", b, seen_stuff[b],
                         active && word == 0 && head.stuff, active ? head.slot : -1));

        if (active) begin
          if (b == 0 && seen_reply !== 1'b0)
            fail("band0_reply high while band 0 carries an output word");
          if (head.known && (seen_x[b] !== head.x[word] || seen_y[b] !== head.y[word]))
            fail($sformatf("band %0d slot %0d word %0d: expected x %012h y %012h, got x %012h y %012h",
                           b, head.slot, word, head.x[word], head.y[word], seen_x[b], seen_y[b]));
        end else if (b == 0 && seen_reply === 1'b1) begin
          message = model.check_reply(cycle, seen_x[0], seen_y[0]);
          if (message != "")
            fail(message);
        end else begin
          if (b == 0 && seen_reply !== 1'b0)
            fail("band0_reply unknown");
          if (seen_x[b] !== '0 || seen_y[b] !== '0)
            fail($sformatf("band %0d data x %012h y %012h while valid is low", b, seen_x[b], seen_y[b]));
        end
      end
      if (model.problem != "") begin
        $display("BENCH FAIL stimulus outside the model: %s", model.problem);
        $finish;
      end
    endfunction

    // one cycle of inputs, applied by the module at the next falling edge

    task drive(bit valid, bit sob, bit cfg, logic [255:0] x, logic [255:0] y);
      cycle_input_t next;
      next.reset_level = reset_level;
      next.test_mode = test_mode_level;
      next.valid = valid;
      next.sob = sob;
      next.cfg = cfg;
      next.x = x;
      next.y = y;
      pending.push_back(next);
      @(consumed);
    endtask

    function void apply(cycle_input_t next);
      check_outputs();
      model.step(cycle, next.reset_level, next.valid, next.sob, next.cfg, next.x, next.y);
      cycle++;
      if (cycle > CYCLE_LIMIT) begin
        $display("BENCH FAIL watchdog: run %s passed %0d cycles", test_name, CYCLE_LIMIT);
        $finish;
      end
    endfunction

    task idle(int cycles = 1);
      repeat (cycles)
        drive(1'b0, 1'b0, 1'b0, noise ? random256() : '0, noise ? random256() : '0);
    endtask

    function logic [255:0] config_word(host_word_t word);
      logic [255:0] x;
      x = noise ? random256() : '0;
      x[45:0] = {word.write, word.target, word.address, word.data};
      return x;
    endfunction

    task gap(int cycles);
      host_word_t word;
      repeat (cycles) begin
        if (host.size() > 0 && !host[0].idle) begin
          word = host.pop_front();
          drive(1'b0, 1'b0, 1'b1, config_word(word), noise ? random256() : '0);
        end else begin
          if (host.size() > 0)
            void'(host.pop_front());
          idle();
        end
      end
    endtask

    task flush_host();
      while (host.size() > 0)
        gap(1);
    endtask

    task put_write(int target, int address, logic [31:0] data);
      host_word_t word;
      word.idle = 1'b0;
      word.write = 1'b1;
      word.target = target[2:0];
      word.address = address[9:0];
      word.data = data;
      host.push_back(word);
    endtask

    // reads are spaced, so a long run of them cannot fill the request queue
    task put_reads_spaced(int target, int address);
      put_read(target, address);
      put_idle(1);
    endtask

    task put_read(int target, int address);
      host_word_t word;
      word.idle = 1'b0;
      word.write = 1'b0;
      word.target = target[2:0];
      word.address = address[9:0];
      word.data = noise ? random32() : '0;
      host.push_back(word);
    endtask

    task put_idle(int cycles = 1);
      host_word_t word;
      word.idle = 1'b1;
      word.write = 1'b0;
      word.target = '0;
      word.address = '0;
      word.data = '0;
      repeat (cycles)
        host.push_back(word);
    endtask

    // blocks

    task send_words(tsa_block data, int first = 0, int count = 64);
      logic [255:0] x;
      logic [255:0] y;
      for (int w = first; w < first + count; w++) begin
        for (int i = 0; i < 8; i++) begin
          x[32*i +: 32] = data.x[8*w + i];
          y[32*i +: 32] = data.y[8*w + i];
        end
        drive(1'b1, w == first, noise ? random32() % 4 == 0 : 1'b0, x, y);
      end
    endtask

    task send_block(tsa_block data, int spacing = 68);
      send_words(data);
      gap(spacing - 64);
    endtask

    function tsa_block random_block();
      tsa_block data = new();
      for (int n = 0; n < 512; n++) begin
        data.x[n] = random32();
        data.y[n] = random32();
      end
      return data;
    endfunction

    function void fill_band(tsa_block data, int b, logic [31:0] value);
      for (int k = 0; k < 128; k++) begin
        data.x[128*b + k] = value;
        data.y[128*b + k] = value;
      end
    endfunction

    function void copy_band(tsa_block data, tsa_block from, int b);
      for (int k = 0; k < 128; k++) begin
        data.x[128*b + k] = from.x[128*b + k];
        data.y[128*b + k] = from.y[128*b + k];
      end
    endfunction

    // small random bins and one strong pair at first and first + spacing. the
    // upper bin is a quarter turn from the lower one, so direction sets the sign
    // of the error. a rotation turns the pair product only by the phase ramp over
    // the spacing, which at spacing 1 leaves that sign.
    function void pair_band(tsa_block data, int b, int first, int direction, int spacing = 1);
      logic [15:0] small_i;
      logic [15:0] small_q;
      for (int k = 0; k < 128; k++) begin
        small_i = 16'(random_range(-256, 255));
        small_q = 16'(random_range(-256, 255));
        data.x[128*b + k] = {small_i, small_q};
        data.y[128*b + k] = {small_q, small_i};
      end
      data.x[128*b + first] = {16'h7000, 16'h0000};
      data.x[128*b + first + spacing] = direction > 0 ? {16'h0000, 16'h9000} : {16'h0000, 16'h7000};
      data.y[128*b + first] = {16'h0000, 16'h7000};
      data.y[128*b + first + spacing] = direction > 0 ? {16'h7000, 16'h0000} : {16'h9000, 16'h0000};
    endfunction

    // configuration tasks

    task load_table(int b, int first, int last);
      for (int a = first; a <= last; a++)
        put_write(b, a, quarter_wave(a));
      flush_host();
    endtask

    task load_tables_near_zero();
      for (int b = 0; b < 4; b++) begin
        put_write(b, 0, quarter_wave(0));
        put_write(b, 1, quarter_wave(1));
        put_write(b, 254, quarter_wave(254));
        put_write(b, 255, quarter_wave(255));
      end
      flush_host();
    endtask

    task read_band(int b);
      for (int address = BAND_CONTROL; address <= BAND_POWER_THRESHOLD; address++)
        put_reads_spaced(b, address);
      for (int address = BAND_STATUS; address <= BAND_DROPPED; address++)
        put_reads_spaced(b, address);
    endtask

    // requests wait until the last block is fed, so let it pass first
    task read_all();
      gap(80);
      for (int b = 0; b < 4; b++)
        read_band(b);
      put_reads_spaced(4, TOP_STATUS);
      put_reads_spaced(4, TOP_DROPPED_BLOCKS);
      put_reads_spaced(4, TOP_IDENT);
      put_reads_spaced(4, 10'h3FF);
      put_reads_spaced(1, 10'h017);
      put_reads_spaced(2, 10'h107);
      put_reads_spaced(3, 10'h2A0);
      put_reads_spaced(5, BAND_GAIN);
      put_reads_spaced(7, TOP_IDENT);
      flush_host();
    endtask

    task drain_replies();
      int waited;
      flush_host();
      waited = 0;
      while (model.replies.size() > 0 && waited < 300) begin
        idle();
        waited++;
      end
    endtask

    // reset, asserted right after this cycle's outputs are judged

    task reset_pulse(int low_cycles);
      reset_level = 1'b0;
      if (judge_from > cycle + RESET_ASSERT_CYCLES + 1)
        judge_from = cycle + RESET_ASSERT_CYCLES + 1;
      host.delete();
      idle(low_cycles);
      reset_level = 1'b1;
    endtask

    task start_run();
      idle(2);
      reset_pulse(6);
      idle(RESET_RELEASE_CYCLES);
    endtask

    // end of a run

    function bit quiet();
      for (int b = 0; b < 4; b++)
        if (model.expected[b].size() > 0)
          return 1'b0;
      return model.replies.size() == 0 && host.size() == 0;
    endfunction

    task finish_run();
      int waited;
      flush_host();
      waited = 0;
      while (!quiet() && waited < 600) begin
        idle();
        waited++;
      end
      if (!quiet())
        fail($sformatf("%0d replies and %0d band 0 blocks still expected at the end",
                       model.replies.size(), model.expected[0].size()));
      if (model.lost_words != lost_expected)
        fail($sformatf("%0d words should have been lost at the request queue, the model lost %0d",
                       lost_expected, model.lost_words));
      idle(8);
      $display("run %s: %0d cycles, %0d slots, %0d skips, %0d stuffs, %0d words lost at the request queue",
               test_name, cycle, model.slots, skips, stuffs, model.lost_words);
      for (int b = 0; b < 4; b++)
        $display("band %0d: %0d slots, %0d blocks dropped, delay %0d, integrator %0d",
                 b, model.band[b].slot, model.band[b].dropped, model.band[b].delay, model.band[b].integrator);
      // $finish lets the calling process run on, so a failed run must not reach the pass line
      if (errors != 0) begin
        $display("BENCH FAIL %0d mismatches in run %s", errors, test_name);
        $finish;
      end else if (last_test) begin
        $display("BENCH PASS");
        $finish;
      end
    endtask

    // figures taken from the outputs

    function int loop_blocks(int b, int bright);
      for (int k = bright + 1; k < bright + 6; k++) begin
        if (!signature[b].exists(k) || !signature[b].exists(k - 1))
          return -1;
        if (signature[b][k] != signature[b][k - 1])
          return k - bright;
      end
      return -1;
    endfunction

    function int block_cycles(int b, int from_cycle, int to_cycle);
      int first;
      int last;
      int count;
      first = -1;
      last = -1;
      count = 0;
      foreach (sob_seen[b][n]) begin
        if (sob_seen[b][n] >= from_cycle && sob_seen[b][n] <= to_cycle) begin
          if (first < 0)
            first = sob_seen[b][n];
          last = sob_seen[b][n];
          count++;
        end
      end
      if (count < 2)
        return -1;
      return (last - first + count - 2) / (count - 1);
    endfunction

    // register words

    function logic [31:0] junk(logic [31:0] used);
      return noise ? random32() & ~used : '0;
    endfunction

    function logic [31:0] detector_word(int first, int spacing, int count);
      return {11'd0, 5'(count), 1'b0, 7'(spacing), 1'b0, 7'(first)} | junk(32'h001F_7F7F);
    endfunction

    function logic [31:0] loop_gain_word(int kp, int ki);
      return {19'd0, 5'(ki), 3'd0, 5'(kp)} | junk(32'h0000_1F1F);
    endfunction

    task configure(int b, int control, int gain, int skew_x, int skew_y,
                   logic [31:0] detector, logic [31:0] loop_gain, logic [31:0] threshold);
      put_write(b, BAND_GAIN, 32'(gain) | junk(32'h7));
      put_write(b, BAND_SKEW_X, {16'd0, 16'(skew_x)} | junk(32'hFFFF));
      put_write(b, BAND_SKEW_Y, {16'd0, 16'(skew_y)} | junk(32'hFFFF));
      put_write(b, BAND_DETECTOR, detector);
      put_write(b, BAND_LOOP_GAIN, loop_gain);
      put_write(b, BAND_POWER_THRESHOLD, threshold);
      put_write(b, BAND_CONTROL, 32'(control) | junk(32'h7));
    endtask

    task check_loop_blocks(int b, int bright, bit print);
      int blocks;
      blocks = loop_blocks(b, bright);
      if (print)
        $display("FIGURE loop_blocks %0d", blocks);
      if (blocks != 2)
        fail($sformatf("band %0d loop delay measured as %0d blocks from slot %0d, expected 2", b, blocks, bright));
    endtask

    // sustained traffic at full rate

    task test_workload();
      tsa_block data;
      tsa_block bright;
      int first_start;
      int last_start;
      int worst;
      int measured;
      real from_ns;
      real to_ns;

      noise = 1'b0;
      start_run();
      for (int b = 0; b < 4; b++)
        load_table(b, 0, 255);
      configure(0, 0, 1, 16'h1234, -2048, detector_word(0, 0, 0), loop_gain_word(0, 0), 0);
      configure(1, 1, 0, 256, -256, detector_word(0, 116, 12), loop_gain_word(14, 20), 1000);
      configure(2, 7, 0, 0, 0, detector_word(4, 96, 8), loop_gain_word(12, 18), 1000);
      configure(3, 1, 0, 0, 0, detector_word(2, 100, 16), loop_gain_word(6, 16), 2000000);
      flush_host();

      bright = random_block();
      first_start = cycle;
      from_ns = $realtime / 1ns;
      for (int n = 0; n < 28; n++) begin
        data = random_block();
        if (n < 6)
          fill_band(data, 3, '0);
        else if (n < 10)
          copy_band(data, bright, 3);
        case (n % 4)
          0: begin
            put_write(0, BAND_SKEW_X, random32() & 32'hFFFF);
            put_read(1, BAND_DELAY);
            put_write(0, BAND_SKEW_Y, random32() & 32'hFFFF);
            put_read(2, BAND_POWER);
          end
          1: begin
            put_write(1, BAND_POWER_THRESHOLD, 1000 + n);
            put_read(1, BAND_INTEGRATOR);
            put_write(0, BAND_GAIN, random_range(0, 2));
            put_read(4, TOP_DROPPED_BLOCKS);
          end
          2: begin
            put_write(2, BAND_LOOP_GAIN, loop_gain_word(12 + n % 3, 18));
            put_read(3, BAND_ERROR);
            put_write(1, BAND_SKEW_Y, random32() & 32'hFFFF);
            put_read(0, BAND_SKEW_X);
          end
          default: begin
            put_read(4, TOP_IDENT);
            put_write(0, BAND_DETECTOR, detector_word(random_range(0, 127), random_range(0, 127), random_range(0, 31)));
            put_read(2, BAND_DROPPED);
            put_write(2, BAND_GAIN, n % 3);
          end
        endcase
        last_start = cycle;
        send_block(data, 68);
      end
      gap(LATENCY);
      to_ns = $realtime / 1ns;
      gap(74);

      worst = 0;
      for (int b = 0; b < 4; b++) begin
        measured = block_cycles(b, first_start + LATENCY, last_start + LATENCY);
        if (measured < 0 || measured > worst)
          worst = measured < 0 ? 1 << 20 : measured;
      end
      $display("FIGURE block_cycles %0d", worst);
      $display("FIGURE latency_cycles %0d", latency_worst);
      check_loop_blocks(3, 6, 1'b1);
      $display("FIGURE sustained_from_ns %0.1f", from_ns);
      $display("FIGURE sustained_to_ns %0.1f", to_ns);
      if (worst != 68)
        fail($sformatf("output blocks %0d cycles apart at full rate, expected 68", worst));
      if (latency_worst != LATENCY)
        fail($sformatf("latency %0d cycles, expected %0d", latency_worst, LATENCY));

      read_all();
      finish_run();
    endtask

    // reset in mid traffic, with requests and replies queued

    task test_reset_mid();
      tsa_block data;

      start_run();
      load_tables_near_zero();
      configure(0, 0, 2, 300, -300, detector_word(3, 50, 4), loop_gain_word(1, 2), 5);
      configure(1, 2, 1, -200, 200, detector_word(0, 0, 0), loop_gain_word(0, 0), 0);
      flush_host();

      for (int n = 0; n < 5; n++) begin
        put_read(n % 4, BAND_GAIN);
        put_read(1, BAND_DROPPED);
        put_read(4, TOP_IDENT);
        put_read(0, BAND_SKEW_Y);
        send_block(random_block(), 68);
      end

      // requests wait for the feed, block 4 leaves, block 5 comes in
      send_words(random_block(), 0, 20);
      reset_pulse(3);

      // edges E to E+3 are ignored, E+4 is the first accepted word
      put_write(0, BAND_GAIN, 7);
      put_write(0, BAND_GAIN, 6);
      put_write(0, BAND_GAIN, 5);
      gap(3);
      data = random_block();
      send_words(data, 0, 1);
      put_write(0, BAND_GAIN, 3);
      put_read(0, BAND_GAIN);
      put_read(4, TOP_DROPPED_BLOCKS);
      put_read(1, BAND_CONTROL);
      gap(4);

      for (int n = 0; n < 4; n++) begin
        put_read(0, BAND_GAIN);
        put_read(1, BAND_DROPPED);
        put_read(2, BAND_POWER);
        put_read(4, TOP_DROPPED_BLOCKS);
        send_block(random_block(), 68);
      end

      // replies on their way and a block accepted when reset comes
      send_words(random_block());
      gap(2);
      reset_pulse(2);
      idle(RESET_RELEASE_CYCLES);
      send_block(random_block(), 68);

      for (int n = 0; n < 3; n++) begin
        put_read(0, BAND_GAIN);
        put_read(1, BAND_DROPPED);
        put_read(4, TOP_DROPPED_BLOCKS);
        send_block(random_block(), 68);
      end
      read_all();
      finish_run();
    endtask

    // reset while idle, then an access in the first cycle after it

    task test_reset_idle();
      start_run();
      load_tables_near_zero();
      configure(2, 2, 3, 100, -100, detector_word(1, 2, 3), loop_gain_word(4, 5), 6);
      flush_host();
      for (int n = 0; n < 3; n++)
        send_block(random_block(), 70);
      gap(160);

      reset_pulse(1);
      idle(RESET_RELEASE_CYCLES);
      put_read(2, BAND_GAIN);
      put_read(4, TOP_IDENT);
      put_write(2, BAND_GAIN, 5);
      put_read(2, BAND_CONTROL);
      put_read(2, BAND_GAIN);
      gap(5);
      send_block(random_block(), 68);
      send_block(random_block(), 68);
      gap(160);

      reset_pulse(3);
      idle(RESET_RELEASE_CYCLES);
      send_block(random_block(), 68);
      put_read(2, BAND_GAIN);
      put_read(2, BAND_DROPPED);
      send_block(random_block(), 68);
      read_all();
      finish_run();
    endtask

    // sixteen pairs per polarization, upper bins at the end of the block

    task test_pairs_max();
      tsa_block data;
      tsa_block bright;

      noise = 1'b0;
      start_run();
      for (int b = 0; b < 4; b++)
        load_table(b, 0, 255);
      configure(0, 1, 0, 64, -64, detector_word(0, 112, 16), loop_gain_word(8, 14), 1000);
      configure(1, 1, 1, 4096, 0, detector_word(8, 104, 31), loop_gain_word(9, 15), 1000);
      configure(2, 5, 0, 0, 8192, detector_word(20, 100, 16), loop_gain_word(8, 14), 1000);
      configure(3, 1, 0, 0, 0, detector_word(0, 112, 16), loop_gain_word(4, 14), 1000000);
      flush_host();

      bright = random_block();
      for (int n = 0; n < 16; n++) begin
        data = random_block();
        if (n < 4)
          fill_band(data, 3, '0);
        else if (n < 8)
          copy_band(data, bright, 3);
        put_read(n % 4, BAND_ERROR);
        put_read(n % 4, BAND_DELAY);
        put_read((n + 1) % 4, BAND_INTEGRATOR);
        put_read((n + 2) % 4, BAND_POWER);
        send_block(data, 68);
      end
      gap(150);
      check_loop_blocks(3, 4, 1'b1);
      read_all();
      finish_run();
    endtask

    // four reads in every gap, and a burst that fills the reply queue

    task test_replies();
      int target;
      int address;

      start_run();
      load_tables_near_zero();
      load_table(2, 0, 255);
      configure(0, 0, 1, 256, -256, detector_word(0, 0, 0), loop_gain_word(0, 0), 0);
      configure(2, 1, 0, 0, 0, detector_word(10, 90, 12), loop_gain_word(10, 16), 1000);
      flush_host();

      for (int n = 0; n < 20; n++) begin
        for (int r = 0; r < 4; r++) begin
          target = (n + r) % 8;
          address = target == 4 ? (n + r) % 4 : (n % 2 == 0 ? BAND_CONTROL + (n + r) % 7 : BAND_STATUS + (n + r) % 6);
          put_read(target, address);
        end
        send_block(random_block(), 68);
      end

      send_words(random_block());
      for (int r = 0; r < 8; r++)
        put_read(r % 5, r % 5 == 4 ? TOP_IDENT : BAND_CONTROL + r);
      put_idle(62);
      for (int r = 0; r < 6; r++)
        put_read(r % 4, BAND_DELAY + r % 4);
      gap(86);

      for (int n = 0; n < 4; n++) begin
        for (int r = 0; r < 4; r++)
          put_read(r, BAND_POWER);
        send_block(random_block(), 68);
      end
      read_all();
      finish_run();
    endtask

    // settings change in every gap, skews in its first and last cycle

    task test_settings();
      tsa_block data;
      int b;

      noise = 1'b1;
      start_run();
      for (int t = 0; t < 4; t++)
        load_table(t, 0, 255);
      configure(1, 1, 0, 0, 0, detector_word(0, 116, 12), loop_gain_word(10, 16), 1000);
      configure(3, 1, 0, 0, 0, detector_word(5, 60, 10), loop_gain_word(11, 17), 1000);
      flush_host();

      for (int n = 0; n < 16; n++) begin
        b = n % 4;
        put_write(b, BAND_SKEW_X, random32());
        case (n % 3)
          0: put_write((n + 1) % 4, BAND_GAIN, random32() % 4);
          1: put_write(1, BAND_LOOP_GAIN, loop_gain_word(random_range(6, 14), random_range(12, 20)));
          default: put_write(n % 2 == 0 ? 1 : 3, BAND_CONTROL, 1 + 4 * ((n / 2) % 2));
        endcase
        put_write((n + 2) % 4, BAND_DETECTOR,
                  detector_word(random_range(0, 127), random_range(0, 127), random_range(0, 31)));
        put_write(b, BAND_SKEW_Y, random32());
        if (n % 5 == 4) begin
          put_read(b, BAND_SKEW_X);
          put_read(b, BAND_SKEW_Y);
          put_read((n + 2) % 4, BAND_DETECTOR);
          put_read(1, BAND_LOOP_GAIN);
        end
        send_block(random_block(), n % 5 == 4 ? 72 : 68);
      end
      read_all();
      finish_run();
    endtask

    // coarse delay changes under traffic, and delay 1 right after reset

    task test_delay_switch();
      int schedule[4][16];
      int written[4];
      int words;

      start_run();
      put_write(0, BAND_CONTROL, 2);
      put_write(2, BAND_CONTROL, 2);
      gap(2);
      load_tables_near_zero();
      for (int b = 0; b < 4; b++)
        put_write(b, BAND_SKEW_X, 200 * b);
      flush_host();

      for (int slot = 0; slot < 16; slot++) begin
        schedule[0][slot] = (slot < 3 || (slot >= 6 && slot < 8) || slot >= 10) ? 1 : 0;
        schedule[1][slot] = ((slot >= 2 && slot < 5) || slot == 9 || slot >= 13) ? 1 : 0;
        schedule[2][slot] = slot < 12 ? 1 : 0;
        schedule[3][slot] = slot % 2;
      end
      written[0] = 1;
      written[1] = 0;
      written[2] = 1;
      written[3] = 0;

      for (int n = 0; n < 15; n++) begin
        words = 0;
        for (int b = 0; b < 4; b++) begin
          if (schedule[b][n + 1] != written[b]) begin
            put_write(b, BAND_CONTROL, 2 * schedule[b][n + 1]);
            written[b] = schedule[b][n + 1];
            words++;
          end
        end
        for (int r = words; r < 4; r++)
          put_read((n + r) % 4, BAND_DROPPED);
        send_block(random_block(), n == 7 ? 90 : 68);
      end
      gap(100);
      for (int b = 0; b < 4; b++)
        put_read(b, BAND_DROPPED);
      flush_host();

      // a held block from before reset must not leave
      put_write(1, BAND_CONTROL, 2);
      flush_host();
      send_block(random_block(), 68);
      send_block(random_block(), 68);
      reset_pulse(2);
      idle(RESET_RELEASE_CYCLES);
      put_write(1, BAND_CONTROL, 2);
      put_write(3, BAND_CONTROL, 2);
      gap(2);
      for (int n = 0; n < 4; n++) begin
        put_read(1, BAND_DROPPED);
        put_read(3, BAND_DROPPED);
        send_block(random_block(), 68);
      end
      read_all();
      finish_run();
    endtask

    // irregular block spacing

    task test_spacing();
      int spacing[16] = '{68, 69, 75, 68, 100, 68, 130, 71, 300, 300, 300, 68, 90, 68, 200, 68};
      tsa_block data;
      tsa_block bright;

      start_run();
      load_table(0, 0, 255);
      load_table(1, 0, 255);
      load_tables_near_zero();
      configure(0, 1, 0, 1000, -1000, detector_word(3, 110, 14), loop_gain_word(9, 15), 1000);
      configure(1, 1, 0, 0, 0, detector_word(0, 112, 16), loop_gain_word(5, 14), 1000000);
      configure(2, 0, 2, 300, 0, detector_word(0, 0, 0), loop_gain_word(0, 0), 0);
      flush_host();

      bright = random_block();
      for (int n = 0; n < 16; n++) begin
        data = random_block();
        if (n < 8)
          fill_band(data, 1, '0);
        else if (n < 12)
          copy_band(data, bright, 1);
        put_read(0, BAND_DELAY);
        put_read(1, BAND_INTEGRATOR);
        if (spacing[n] > 150) begin
          put_idle(60);
          put_read(0, BAND_ERROR);
          put_read(1, BAND_POWER);
          put_idle(20);
          put_read(0, BAND_DELAY);
        end
        send_block(data, spacing[n]);
      end
      gap(150);
      check_loop_blocks(1, 8, 1'b1);
      read_all();
      finish_run();
    endtask

    // full-scale inputs at every gain step

    task test_gain_sat();
      logic [15:0] corner[10] = '{16'h7FFF, 16'h8000, 16'h7FF8, 16'h7FF7, 16'h8008,
                                  16'h8007, 16'h0008, 16'hFFF8, 16'h0007, 16'hFFF7};
      tsa_block data;

      start_run();
      for (int b = 0; b < 2; b++) begin
        load_table(b, 0, 64);
        load_table(b, 192, 255);
      end
      load_tables_near_zero();
      configure(0, 0, 0, 32767, -32768, detector_word(0, 0, 0), loop_gain_word(0, 0), 0);
      configure(1, 0, 0, -32768, 32767, detector_word(0, 0, 0), loop_gain_word(0, 0), 0);
      for (int b = 2; b < 4; b++)
        put_write(b, BAND_GAIN, b);
      flush_host();

      for (int n = 0; n < 9; n++) begin
        data = new();
        for (int k = 0; k < 512; k++) begin
          data.x[k] = {corner[(k + n) % 10], corner[(3 * k + n) % 10]};
          data.y[k] = {corner[(7 * k + 1) % 10], corner[(k / 3 + n) % 10]};
          if (k % 11 == 5)
            data.x[k] = random32();
        end
        for (int b = 0; b < 4; b++)
          put_write(b, BAND_GAIN, (n + 1 + b) % 8);
        send_block(data, 68);
      end
      read_all();
      finish_run();
    endtask

    // traffic before the tables are loaded

    task test_unloaded();
      start_run();
      for (int n = 0; n < 4; n++) begin
        put_read(n, BAND_DELAY);
        put_read(n, BAND_INTEGRATOR);
        put_read(n, BAND_ERROR);
        put_read(n, BAND_POWER);
        send_block(random_block(), 68);
      end
      gap(160);
      for (int b = 0; b < 4; b++) begin
        put_reads_spaced(b, BAND_DELAY);
        put_reads_spaced(b, BAND_INTEGRATOR);
        put_reads_spaced(b, BAND_CONTROL);
      end
      drain_replies();

      load_table(0, 0, 255);
      for (int b = 1; b < 4; b++)
        put_write(b, 0, quarter_wave(0));
      configure(0, 1, 0, 0, 0, detector_word(4, 110, 12), loop_gain_word(8, 15), 1000);
      flush_host();
      for (int n = 0; n < 6; n++) begin
        put_read(0, BAND_DELAY);
        put_read(0, BAND_INTEGRATOR);
        put_read(n % 4, BAND_POWER);
        send_block(random_block(), 68);
      end
      read_all();
      finish_run();
    endtask

    // cut blocks, stray words, queue overflow

    task test_errors();
      tsa_block data;

      start_run();
      load_tables_near_zero();
      configure(1, 0, 1, 100, -100, detector_word(0, 0, 0), loop_gain_word(0, 0), 0);
      flush_host();

      send_block(random_block(), 68);

      // cut by a gap
      send_words(random_block(), 0, 30);
      gap(38);
      send_block(random_block(), 68);

      // cut by an early sob, the new block is kept
      send_words(random_block(), 0, 40);
      send_words(random_block());

      // stray words and a sob without valid
      for (int n = 0; n < 5; n++)
        drive(1'b1, 1'b0, 1'b0, random256(), random256());
      drive(1'b0, 1'b1, 1'b0, random256(), random256());
      gap(10);
      send_block(random_block(), 80);
      put_read(4, TOP_DROPPED_BLOCKS);
      put_read(4, TOP_STATUS);
      gap(4);

      // twelve words in one gap, the last four find the queue full
      lost_expected = 4;
      send_words(random_block());
      put_read(4, TOP_IDENT);
      put_read(0, BAND_GAIN);
      put_write(6, BAND_GAIN, 7);
      put_read(1, BAND_GAIN);
      put_read(5, BAND_GAIN);
      put_write(0, BAND_DELAY, 32'h1234);
      put_read(2, BAND_SKEW_X);
      put_read(4, TOP_DROPPED_BLOCKS);
      put_read(4, TOP_IDENT);
      put_read(1, BAND_SKEW_X);
      put_write(7, BAND_CONTROL, 2);
      put_read(3, BAND_GAIN);
      gap(86);

      put_read(4, TOP_STATUS);
      put_write(4, TOP_STATUS, 32'hFFFF_FFFE);
      put_read(4, TOP_STATUS);
      put_write(4, TOP_STATUS, 1);
      put_read(4, TOP_STATUS);
      send_block(random_block(), 68);
      flush_host();

      // table writes while the tables are read; the entries keep their values
      for (int n = 0; n < 4; n++) begin
        for (int r = 0; r < 5; r++)
          put_write(1, r < 2 ? r : 254 + r % 2, quarter_wave(r < 2 ? r : 254 + r % 2));
        send_block(random_block(), 69);
      end
      for (int r = 0; r < 8; r++)
        put_write(1, r % 2 == 0 ? 0 : 255, quarter_wave(r % 2 == 0 ? 0 : 255));
      send_block(random_block(), 80);
      gap(200);
      put_read(1, BAND_STATUS);
      put_write(1, BAND_STATUS, 1);
      put_read(1, BAND_STATUS);
      flush_host();

      // read-only registers and missing targets
      put_write(4, TOP_DROPPED_BLOCKS, 0);
      put_write(4, TOP_IDENT, 0);
      put_write(2, BAND_DROPPED, 32'hFFFF);
      put_write(3, BAND_POWER, 32'h1);
      put_write(0, 10'h10A, 32'hFFFF_FFFF);
      put_read(0, 10'h10A);
      put_read(6, 10'h000);
      flush_host();
      send_block(random_block(), 68);
      read_all();
      finish_run();
    endtask

    // skip and stuff both ways, flags carried over an empty slot, dark-leaf hold

    task test_wrap();
      tsa_block data;
      tsa_block repeat_block;
      int power;

      noise = 1'b0;
      start_run();
      for (int b = 0; b < 4; b++)
        load_table(b, 0, 255);
      configure(0, 1, 0, 0, 0, detector_word(63, 1, 1), loop_gain_word(0, 31), 0);
      configure(1, 1, 0, 0, 0, detector_word(63, 1, 1), loop_gain_word(0, 31), 0);
      configure(2, 1, 0, 500, -500, detector_word(40, 1, 1), loop_gain_word(31, 0), 0);
      configure(3, 1, 0, 0, 0, detector_word(0, 112, 16), loop_gain_word(10, 16), 1000000);
      flush_host();

      repeat_block = random_block();
      for (int n = 0; n < 22; n++) begin
        data = random_block();
        pair_band(data, 0, 63, n < 16 ? 1 : -1);
        pair_band(data, 1, 63, -1);
        pair_band(data, 2, 40, n < 8 ? 1 : -1);
        if (n >= 3 && n < 6)
          fill_band(data, 3, '0);
        if (n == 8 || n == 9)
          copy_band(data, repeat_block, 3);
        send_words(data);

        // threshold of slot n + 1 set exactly at, then just above, its power
        if (n == 7 || n == 8) begin
          power = model.band[3].next_power(repeat_block);
          put_write(3, BAND_POWER_THRESHOLD, n == 7 ? power : power + 1);
        end
        case (n)
          4: put_write(2, BAND_CONTROL, 3);
          9: put_write(2, BAND_CONTROL, 1);
          12: put_write(0, BAND_CONTROL, 0);
          14: put_write(0, BAND_CONTROL, 1);
          15: put_write(3, BAND_POWER_THRESHOLD, 0);
          17: put_write(1, BAND_CONTROL, 0);
          19: put_write(1, BAND_CONTROL, 1);
          default: put_read(n % 4, BAND_INTEGRATOR);
        endcase
        put_read(3, BAND_DELAY);
        put_read(2, BAND_DROPPED);
        gap(4);
      end

      // band 0 holds in even slots and stuffs in odd ones, with each update
      // landing before the next slot starts
      put_write(0, BAND_POWER_THRESHOLD, 1000);
      gap(2);
      for (int n = 22; n < 26; n++) begin
        data = random_block();
        if (n % 2 == 0)
          fill_band(data, 0, '0);
        else
          pair_band(data, 0, 63, -1);
        pair_band(data, 1, 63, -1);
        put_read(0, BAND_DELAY);
        send_block(data, 130);
      end
      gap(150);
      read_all();
      finish_run();
    endtask


    // output blocks and replies as they leave, for checks made without the model

    tsa_output captured[4][$];
    tsa_output capturing[4];
    int capture_word[4];
    logic [47:0] replies_seen[$];

    function void capture();
      for (int b = 0; b < 4; b++) begin
        if (seen_valid[b] !== 1'b1)
          continue;
        if (seen_sob[b] === 1'b1) begin
          capturing[b] = new();
          capturing[b].skip = seen_skip[b] === 1'b1;
          capturing[b].stuff = seen_stuff[b] === 1'b1;
          capture_word[b] = 0;
        end
        if (capturing[b] != null && capture_word[b] < 64) begin
          capturing[b].x[capture_word[b]] = seen_x[b];
          capturing[b].y[capture_word[b]] = seen_y[b];
          capture_word[b]++;
          if (capture_word[b] == 64)
            captured[b].push_back(capturing[b]);
        end
      end
      if (seen_reply === 1'b1)
        replies_seen.push_back(seen_x[0]);
    endfunction

    function void clear_captured();
      for (int b = 0; b < 4; b++) begin
        captured[b].delete();
        capturing[b] = null;
      end
      replies_seen.delete();
    endfunction

    task send_captured(tsa_block data, int spacing);
      logic [255:0] x;
      logic [255:0] y;
      for (int w = 0; w < 64; w++) begin
        for (int i = 0; i < 8; i++) begin
          x[32*i +: 32] = data.x[8*w + i];
          y[32*i +: 32] = data.y[8*w + i];
        end
        drive(1'b1, w == 0, 1'b0, x, y);
        capture();
      end
      gap_captured(spacing - 64);
    endtask

    task gap_captured(int cycles);
      repeat (cycles) begin
        gap(1);
        capture();
      end
    endtask

    // read a register and wait for its reply
    task read_register(int target, logic [9:0] address, output logic [31:0] value);
      logic [47:0] reply;
      bit found;
      put_read(target, address);
      found = 1'b0;
      value = 'x;
      for (int waited = 0; waited < 400 && !found; waited++) begin
        gap_captured(1);
        while (replies_seen.size() > 0) begin
          reply = replies_seen.pop_front();
          if (reply[44:42] == 3'(target) && reply[41:32] == address) begin
            value = reply[31:0];
            found = 1'b1;
          end
        end
      end
      if (!found)
        fail($sformatf("no reply to a read of band %0d address 0x%03h", target, address));
    endtask

    // a bin turned by phase 0, the value that the band centre must keep whatever the delay
    function logic [23:0] centre_bin(logic [31:0] word, int step);
      int c;
      int s;
      int i_out;
      int q_out;
      coefficient(quarter_wave(0), 0, c, s);
      rotate(apply_gain(upper16(word), step), apply_gain(lower16(word), step), c, s, i_out, q_out);
      return {12'(i_out), 12'(q_out)};
    endfunction

    // flat spectrum with the linear phase of a delay tau, in units of 2^-16 sample, and
    // polarization Y a quarter turn ahead of X
    function void delay_band(tsa_block data, int b, int tau, int amplitude);
      real angle;
      int i;
      int q;
      for (int k = 0; k < 128; k++) begin
        angle = -6.283185307179586 * real'(k - 64) * real'(tau) / 33554432.0;
        i = $rtoi($floor(amplitude * $cos(angle) + 0.5));
        q = $rtoi($floor(amplitude * $sin(angle) + 0.5));
        data.x[128*b + k] = {16'(i), 16'(q)};
        data.y[128*b + k] = {16'(-q), 16'(i)};
      end
    endfunction

    // a delay that drifts up across one sample in band 0 and two in band 2, and down in bands 1 and 3.
    // each crossing must give exactly one flag, after which the loop settles a sample nearer zero.
    task test_wrap_track();
      int direction[4] = '{1, -1, 1, -1};
      int drift[4] = '{2000, 2000, 3300, 3300};
      int wraps[4] = '{1, 1, 2, 2};
      int tau[4];
      string flag;
      int skips_seen[4];
      int stuffs_seen[4];
      int settled;
      logic [31:0] delay;
      tsa_block data;
      tsa_output block;

      noise = 1'b0;
      start_run();
      clear_captured();
      for (int b = 0; b < 4; b++)
        load_table(b, 0, 255);
      configure(0, 1, 0, 0, 0, detector_word(0, 64, 16), loop_gain_word(11, 14), 1000);
      configure(1, 1, 0, 0, 0, detector_word(0, 64, 16), loop_gain_word(11, 14), 1000);
      configure(2, 1, 0, 0, 0, detector_word(10, 100, 16), loop_gain_word(12, 14), 1000);
      configure(3, 1, 0, 0, 0, detector_word(0, 112, 16), loop_gain_word(12, 14), 1000);
      flush_host();

      for (int n = 0; n < 70; n++) begin
        data = new();
        for (int b = 0; b < 4; b++) begin
          tau[b] = direction[b] * (20000 + drift[b] * (n < 40 ? n : 40));
          delay_band(data, b, tau[b], 24000);
        end
        send_captured(data, 68);
      end
      gap_captured(LATENCY + 80);

      for (int b = 0; b < 4; b++) begin
        skips_seen[b] = 0;
        stuffs_seen[b] = 0;
        foreach (captured[b][n]) begin
          block = captured[b][n];
          skips_seen[b] += block.skip;
          stuffs_seen[b] += block.stuff;
          if (block.x[32][23:0] !== centre_bin(32'(24000) << 16, 0) || block.y[32][23:0] !== centre_bin(32'(24000), 0))
            fail($sformatf("band %0d block %0d: centre bin x %06h y %06h, expected x %06h y %06h", b, n,
                           block.x[32][23:0], block.y[32][23:0], centre_bin(32'(24000) << 16, 0), centre_bin(32'(24000), 0)));
        end
        read_register(b, BAND_DELAY, delay);
        settled = tau[b] - direction[b] * wraps[b] * 65536;
        flag = direction[b] > 0 ? "skips" : "stuffs";
        $display("band %0d: %0d blocks, %0d skips, %0d stuffs, delay %0d, expected near %0d",
                 b, captured[b].size(), skips_seen[b], stuffs_seen[b], $signed(delay), settled);
        if (captured[b].size() != 70)
          fail($sformatf("band %0d emitted %0d blocks, expected 70", b, captured[b].size()));
        if (skips_seen[b] != (direction[b] > 0 ? wraps[b] : 0) || stuffs_seen[b] != (direction[b] < 0 ? wraps[b] : 0))
          fail($sformatf("band %0d flagged %0d skips and %0d stuffs, expected %0d %s only",
                         b, skips_seen[b], stuffs_seen[b], wraps[b], flag));
        if ($signed(delay) < settled - 300 || $signed(delay) > settled + 300)
          fail($sformatf("band %0d delay %0d, expected within 300 of %0d", b, $signed(delay), settled));
      end
      read_all();
      finish_run();
    endtask

    // the phase ramp turns about the band centre: bin 64 keeps its value through every wrap of the
    // delay and whatever the skew, while bins away from the centre turn
    task test_phase_origin();
      logic [31:0] centre_x;
      logic [31:0] centre_y;
      logic [31:0] edge_x;
      logic [23:0] edge_values[$];
      int flags[4];
      tsa_block data;
      tsa_output block;

      noise = 1'b0;
      start_run();
      clear_captured();
      for (int b = 0; b < 4; b++)
        load_table(b, 0, 255);
      configure(0, 1, 0, 30000, -30000, detector_word(20, 1, 1), loop_gain_word(8, 31), 0);
      configure(1, 1, 0, -12000, 25000, detector_word(20, 1, 1), loop_gain_word(8, 31), 0);
      configure(2, 1, 0, 20000, -20000, detector_word(0, 64, 16), loop_gain_word(11, 14), 1000);
      configure(3, 1, 0, -5000, 5000, detector_word(0, 112, 16), loop_gain_word(12, 14), 1000);
      flush_host();

      centre_x = {16'd24000, 16'd0};
      centre_y = {16'd0, 16'd24000};
      edge_x = {16'd16000, 16'd0};
      // band 0 alternates between one pair late in the block and sixteen early ones, whose upper bins are
      // stored before the slot's pairs may be taken
      for (int n = 0; n < 30; n++) begin
        put_write(0, BAND_DETECTOR, detector_word(n % 2 == 0 ? 6 : 20, 1, n % 2 == 0 ? 16 : 1));
        data = new();
        pair_band(data, 0, 20, 1);
        pair_band(data, 1, 20, -1);
        for (int b = 0; b < 2; b++) begin
          data.x[128*b] = edge_x;
          data.x[128*b + 64] = centre_x;
          data.y[128*b + 64] = centre_y;
        end
        delay_band(data, 2, 40000 + 2000 * n, 24000);
        delay_band(data, 3, -40000 - 2000 * n, 24000);
        send_captured(data, 68);
      end
      gap_captured(LATENCY + 80);

      for (int b = 0; b < 4; b++) begin
        flags[b] = 0;
        edge_values.delete();
        foreach (captured[b][n]) begin
          block = captured[b][n];
          flags[b] += block.skip + block.stuff;
          if (block.x[32][23:0] !== centre_bin(centre_x, 0) || block.y[32][23:0] !== centre_bin(centre_y, 0))
            fail($sformatf("band %0d block %0d: centre bin x %06h y %06h, expected x %06h y %06h", b, n,
                           block.x[32][23:0], block.y[32][23:0], centre_bin(centre_x, 0), centre_bin(centre_y, 0)));
          if (!(block.x[0][23:0] inside {edge_values}))
            edge_values.push_back(block.x[0][23:0]);
        end
        $display("band %0d: %0d blocks, %0d wrap flags, %0d values of bin 0", b, captured[b].size(), flags[b],
                 edge_values.size());
        if (captured[b].size() != 30)
          fail($sformatf("band %0d emitted %0d blocks, expected 30", b, captured[b].size()));
        if (flags[b] == 0)
          fail($sformatf("band %0d delay never wrapped", b));
        if (b < 2 && edge_values.size() < 10)
          fail($sformatf("band %0d bin 0 took %0d values, so the delay hardly turned it", b, edge_values.size()));
      end
      read_all();
      finish_run();
    endtask

    // settings written in the gaps after blocks 2 and 5, with band 0 at coarse delay 1, band 1 at delay 0,
    // band 2 going to delay 1 and back, and band 3 to delay 0 and back. every block takes the settings of
    // the slot in which it leaves, so at delay 1 the held block already has the new ones.
    task test_delay_one_settings();
      int gain_set[3] = '{0, 1, 2};
      int skew_set[3] = '{0, 16384, -12000};
      int first_set[3] = '{10, 20, 20};
      int spacing_set[3] = '{1, 2, 2};
      int count_set[3] = '{1, 2, 1};
      int delay_set[4][3] = '{'{1, 1, 1}, '{0, 0, 0}, '{0, 1, 0}, '{1, 0, 1}};
      int error_read[4][10];
      int expected_block[4][$];
      int expected_slot[4][$];
      int held;
      int set;
      int id;
      int other;
      int c;
      int s;
      int i_out;
      int q_out;
      logic [23:0] expected;
      logic [47:0] reply;
      tsa_block data;
      tsa_output block;

      noise = 1'b0;
      start_run();
      clear_captured();
      for (int b = 0; b < 4; b++)
        load_table(b, 0, 255);
      for (int b = 0; b < 4; b++)
        configure(b, 1 + 2 * delay_set[b][0], gain_set[0], skew_set[0], 0,
                  detector_word(first_set[0], spacing_set[0], count_set[0]), loop_gain_word(31, 31), 0);
      flush_host();

      // blocks leaving each band, slot by slot
      for (int b = 0; b < 4; b++) begin
        held = -1;
        for (int m = 0; m < 10; m++) begin
          set = m < 3 ? 0 : (m < 6 ? 1 : 2);
          if (delay_set[b][set] == 0) begin
            expected_block[b].push_back(m);
            expected_slot[b].push_back(m);
            held = -1;
          end else begin
            if (held >= 0) begin
              expected_block[b].push_back(held);
              expected_slot[b].push_back(m);
            end
            held = m;
          end
        end
      end

      // block n carries its number in bin 64 of Y, a gain mark in bin 64 of X, a skew mark in bin 127
      // and two pairs whose errors are positive, so the loop keeps the delay at zero
      for (int n = 0; n < 10; n++) begin
        data = new();
        for (int b = 0; b < 4; b++) begin
          data.x[128*b + 64] = {16'd256, 16'd0};
          data.y[128*b + 64] = {16'(256 * (n + 1)), 16'd0};
          data.x[128*b + 127] = {16'd4000, 16'd0};
          data.x[128*b + 10] = {16'd8000, 16'd0};
          data.x[128*b + 11] = {16'd0, -16'sd8000};
          data.x[128*b + 20] = {16'd8000, 16'd0};
          data.x[128*b + 21] = {16'd6000, 16'd0};
          data.x[128*b + 22] = {16'd0, -16'sd4000};
          data.x[128*b + 23] = {16'd0, -16'sd8000};
        end
        put_idle(150);
        for (int b = 0; b < 4; b++)
          put_read(b, BAND_ERROR);
        if (n == 2 || n == 5) begin
          set = n == 2 ? 1 : 2;
          for (int b = 0; b < 4; b++) begin
            put_write(b, BAND_GAIN, gain_set[set]);
            put_write(b, BAND_SKEW_X, 32'(skew_set[set]) & 32'hFFFF);
            put_write(b, BAND_DETECTOR, detector_word(first_set[set], spacing_set[set], count_set[set]));
            put_write(b, BAND_CONTROL, 1 + 2 * delay_set[b][set]);
          end
        end
        send_captured(data, 300);
        for (int b = 0; b < 4; b++)
          error_read[b][n] = 0;
        while (replies_seen.size() > 0) begin
          reply = replies_seen.pop_front();
          error_read[reply[44:42]][n] = int'(reply[31:0]);
        end
      end
      gap_captured(LATENCY + 80);

      for (int b = 0; b < 4; b++) begin
        if (captured[b].size() != expected_block[b].size())
          fail($sformatf("band %0d emitted %0d blocks, expected %0d", b, captured[b].size(), expected_block[b].size()));
        foreach (captured[b][n]) begin
          if (n >= expected_block[b].size())
            break;
          block = captured[b][n];
          id = expected_block[b][n];
          set = expected_slot[b][n] < 3 ? 0 : (expected_slot[b][n] < 6 ? 1 : 2);
          if (block.y[32][23:0] !== centre_bin({16'(256 * (id + 1)), 16'd0}, gain_set[set]))
            fail($sformatf("band %0d output block %0d: bin 64 of Y %06h, expected block %0d at gain step %0d (%06h)",
                           b, n, block.y[32][23:0], id, gain_set[set], centre_bin({16'(256 * (id + 1)), 16'd0}, gain_set[set])));
          if (block.x[32][23:0] !== centre_bin({16'd256, 16'd0}, gain_set[set]))
            fail($sformatf("band %0d block %0d: bin 64 of X %06h, expected gain step %0d (%06h)",
                           b, id, block.x[32][23:0], gain_set[set], centre_bin({16'd256, 16'd0}, gain_set[set])));
          coefficient(quarter_wave(phase_of(skew_set[set], 127) % 256), phase_of(skew_set[set], 127) / 256, c, s);
          rotate(apply_gain(4000, gain_set[set]), 0, c, s, i_out, q_out);
          expected = {12'(i_out), 12'(q_out)};
          if (block.x[63][47:24] !== expected)
            fail($sformatf("band %0d block %0d: bin 127 of X %06h, expected %06h for skew %0d",
                           b, id, block.x[63][47:24], expected, skew_set[set]));
          other = set == 0 ? 1 : set - 1;
          if (error_read[b][expected_slot[b][n]] != pair_error(block, first_set[set], spacing_set[set], count_set[set])
              || error_read[b][expected_slot[b][n]] == pair_error(block, first_set[other], spacing_set[other], count_set[other]))
            fail($sformatf("band %0d block %0d: ERROR %0d, expected %0d from the detector setting of set %0d", b, id,
                           error_read[b][expected_slot[b][n]], pair_error(block, first_set[set], spacing_set[set],
                           count_set[set]), set));
        end
      end
      read_all();
      finish_run();
    endtask

    // detector error of polarization X of an output block, all other bins being zero in Y
    function int pair_error(tsa_output block, int first, int spacing, int count);
      logic [23:0] low;
      logic [23:0] high;
      int sum;
      sum = 0;
      for (int n = 0; n < count; n++) begin
        low = block.x[(first + n) / 2][24 * ((first + n) % 2) +: 24];
        high = block.x[(first + spacing + n) / 2][24 * ((first + spacing + n) % 2) +: 24];
        sum += int'($signed(low[11:0])) * int'($signed(high[23:12])) - int'($signed(low[23:12])) * int'($signed(high[11:0]));
      end
      return sum;
    endfunction

    // a block cut short while the block before it is read out

    task test_restart();
      start_run();
      load_tables_near_zero();
      configure(2, 0, 1, 150, -150, detector_word(0, 0, 0), loop_gain_word(0, 0), 0);
      flush_host();

      // blocks A, B and C start in cycles 0, 68 and 78, so C arrives while A is read
      send_words(random_block());
      idle(4);
      send_words(random_block(), 0, 10);
      put_read(4, TOP_DROPPED_BLOCKS);
      send_block(random_block(), 72);

      // B cut by a cycle with bin_valid low
      send_words(random_block());
      idle(4);
      send_words(random_block(), 0, 10);
      gap(1);
      put_read(4, TOP_DROPPED_BLOCKS);
      send_block(random_block(), 72);

      // several restarts in a row while A is read
      send_words(random_block());
      idle(4);
      send_words(random_block(), 0, 10);
      send_words(random_block(), 0, 3);
      send_words(random_block(), 0, 1);
      send_words(random_block(), 0, 5);
      gap(1);
      send_words(random_block(), 0, 2);
      put_read(4, TOP_DROPPED_BLOCKS);
      send_block(random_block(), 72);

      // cut at the last word, by a bin_sob and by a gap
      send_words(random_block());
      idle(4);
      send_words(random_block(), 0, 63);
      send_words(random_block());
      idle(4);
      send_words(random_block(), 0, 63);
      gap(5);
      put_read(4, TOP_DROPPED_BLOCKS);
      send_block(random_block(), 68);

      for (int n = 0; n < 3; n++) begin
        put_read(4, TOP_DROPPED_BLOCKS);
        send_block(random_block(), 68);
      end
      read_all();
      finish_run();
    endtask

    // rst_n moves a few ps before a rising edge, in mid traffic

    task test_reset_edge();
      start_run();
      load_tables_near_zero();
      configure(3, 0, 2, 400, -400, detector_word(0, 0, 0), loop_gain_word(0, 0), 0);
      flush_host();
      reset_lead_ps = 5;

      // a one-cycle pulse while a block leaves, the next arrives and replies are on their way
      for (int n = 0; n < 2; n++) begin
        put_read(n, BAND_GAIN);
        put_read(4, TOP_IDENT);
        put_read(3, BAND_SKEW_X);
        send_block(random_block(), 68);
      end
      put_read(0, BAND_SKEW_Y);
      gap(1);
      send_words(random_block(), 0, 20);
      reset_pulse(1);

      // edges E to E+3 are ignored, the block sampled at E+4 is accepted
      put_write(3, BAND_GAIN, 7);
      gap(3);
      send_words(random_block(), 0, 1);
      put_read(3, BAND_GAIN);
      put_read(4, TOP_DROPPED_BLOCKS);
      send_block(random_block(), 68);
      put_read(1, BAND_DROPPED);
      send_block(random_block(), 68);

      // a block word and a write sampled with rst_n low are lost with the block before them
      reset_lead_ps = 1;
      send_words(random_block(), 0, 40);
      reset_level = 1'b0;
      drive(1'b1, 1'b0, 1'b0, random256(), random256());
      put_write(3, BAND_GAIN, 5);
      gap(1);
      reset_level = 1'b1;
      idle(RESET_RELEASE_CYCLES);
      put_read(3, BAND_GAIN);
      put_read(4, TOP_DROPPED_BLOCKS);
      put_write(3, BAND_GAIN, 1);
      gap(4);

      // a longer pulse during the output of a block
      for (int n = 0; n < 2; n++) begin
        put_read(3, BAND_GAIN);
        put_read(2, BAND_POWER);
        send_block(random_block(), 68);
      end
      gap(20);
      reset_pulse(3);
      idle(RESET_RELEASE_CYCLES);
      for (int n = 0; n < 2; n++) begin
        put_read(3, BAND_GAIN);
        put_read(4, TOP_DROPPED_BLOCKS);
        send_block(random_block(), 68);
      end
      read_all();
      finish_run();
    endtask

    // wrap flags cleared by a hold or by loop_enable low, a stuff carried over an empty slot. the pairs
    // make bands 0, 1 and 3 skip and band 2 stuff in every update from slot 1 on that is not held.
    task test_wrap_hold();
      tsa_block data;

      noise = 1'b0;
      start_run();
      for (int b = 0; b < 4; b++)
        load_table(b, 0, 255);
      for (int b = 0; b < 4; b++)
        configure(b, 1, 0, 0, 0, detector_word(63, 1, 1), loop_gain_word(0, 31), 1000);
      flush_host();

      for (int n = 0; n < 12; n++) begin
        data = random_block();
        pair_band(data, 0, 63, 1);
        pair_band(data, 1, 63, 1);
        pair_band(data, 2, 63, -1);
        pair_band(data, 3, 63, 1);

        // dark slots hold the loop: band 0 in slots 4 and 9, band 2 in slot 4
        if (n == 4 || n == 9)
          fill_band(data, 0, '0);
        if (n == 4)
          fill_band(data, 2, '0);
        send_words(data);

        // band 1 loop off in slot 4, band 2 to coarse delay 1 from slot 5, band 3 held in slot 6
        case (n)
          3: put_write(1, BAND_CONTROL, 0);
          4: begin
            put_write(1, BAND_CONTROL, 1);
            put_write(2, BAND_CONTROL, 3);
          end
          5: put_write(3, BAND_POWER_THRESHOLD, 32'hFFFF_FFFF);
          6: put_write(3, BAND_POWER_THRESHOLD, 1000);
          default: put_read(n % 4, BAND_DELAY);
        endcase
        gap(4);
      end
      gap(150);
      read_all();
      finish_run();
    endtask

    // every update wraps (bands 0 and 1 stuff, bands 2 and 3 skip) while coarse delay switches every five
    // slots, at another slot on each band. Each rise of coarse delay empties a slot, so the flag due there
    // waits and meets the next flag of its kind at the following block, which carries one of them; the
    // other leaves with the block after it, whose own update was the empty slot's and flagged nothing.
    task test_wrap_meet();
      tsa_block data;
      bit delay_one[4];

      noise = 1'b0;
      start_run();
      for (int b = 0; b < 4; b++)
        load_table(b, 0, 255);
      for (int b = 0; b < 4; b++) begin
        configure(b, 1, 0, 0, 0, detector_word(63, 1, 1), loop_gain_word(0, 31), 0);
        delay_one[b] = 1'b0;
      end
      flush_host();

      for (int n = 0; n < 32; n++) begin
        data = random_block();
        for (int b = 0; b < 4; b++)
          pair_band(data, b, 63, b < 2 ? -1 : 1);
        send_words(data);
        for (int b = 0; b < 4; b++)
          if ((((n + 1 + b) / 5) % 2 == 1) != delay_one[b]) begin
            delay_one[b] = !delay_one[b];
            put_write(b, BAND_CONTROL, delay_one[b] ? 3 : 1);
          end
        gap(4);
      end
      gap(150);
      read_all();
      finish_run();
    endtask

    // loop_enable at 0 sets the wrap count to zero with D, so the first update after the loop is enabled
    // again turns its pair sum back by no wrap. Each band has one strong pair at pair spacing s and no
    // gain shift, so the loop wraps at nearly every update and the count is not zero when the loop goes
    // off; s times that count is far from a whole turn. The loop is off for slot 5 in band 0, slots 5
    // and 6 in band 1, slot 8 in band 2 and slots 4 to 6 in band 3, and ERROR of every band is read in
    // every slot.
    task test_wrap_enable();
      int spacing[4] = '{64, 100, 48, 127};
      int first[4] = '{10, 20, 40, 0};
      int off_first[4] = '{5, 5, 8, 4};
      int off_last[4] = '{5, 6, 8, 6};
      tsa_block data;

      noise = 1'b0;
      start_run();
      for (int b = 0; b < 4; b++)
        load_table(b, 0, 255);
      for (int b = 0; b < 4; b++)
        configure(b, 1, 0, 0, 0, detector_word(first[b], spacing[b], 1), loop_gain_word(0, 31), 1000);
      flush_host();

      for (int n = 0; n < 16; n++) begin
        data = random_block();
        for (int b = 0; b < 4; b++)
          pair_band(data, b, first[b], b % 2 == 0 ? 1 : -1, spacing[b]);
        send_words(data);
        // a write after slot n's words takes effect from slot n + 1
        for (int b = 0; b < 4; b++) begin
          if (n + 1 == off_first[b])
            put_write(b, BAND_CONTROL, 0);
          if (n == off_last[b])
            put_write(b, BAND_CONTROL, 1);
        end
        for (int b = 0; b < 4; b++)
          put_read(b, BAND_ERROR);
        gap(8);
      end
      gap(150);
      read_all();
      finish_run();
    endtask

    // in test_mode a one-cycle pulse clears the output registers at once and the rest of each partition
    // one cycle later, so every band still emits the word that was due in the second cycle after the
    // pulse. the bench takes that word from the model before the pulse clears it.
    task reset_direct_pulse();
      int due;
      due = cycle + 2;
      last_word_cycle = due;
      for (int b = 0; b < 4; b++) begin
        last_word[b] = null;
        last_word_index[b] = 0;
        foreach (model.expected[b][n])
          if (due >= model.expected[b][n].start && due <= model.expected[b][n].start + 63) begin
            last_word[b] = model.expected[b][n];
            last_word_index[b] = due - model.expected[b][n].start;
          end
      end
      reset_pulse(1);
    endtask

    // one-cycle resets in test_mode while blocks are read out and fed, each followed by an access in
    // the first cycle after it
    task test_reset_test_mode();
      tsa_block data;

      test_mode_level = 1'b1;
      model.reset_direct = 1'b1;
      start_run();
      load_tables_near_zero();
      configure(1, 0, 1, 100, -100, detector_word(0, 0, 0), loop_gain_word(0, 0), 0);
      flush_host();

      // pulse in mid-block, then writes from the first cycle after it
      for (int n = 0; n < 3; n++) begin
        put_read(n, BAND_GAIN);
        put_read(4, TOP_DROPPED_BLOCKS);
        send_block(random_block(), 68);
      end
      gap(32);
      reset_direct_pulse();
      configure(1, 0, 2, -300, 300, detector_word(0, 0, 0), loop_gain_word(0, 0), 0);
      flush_host();
      for (int n = 0; n < 2; n++) begin
        put_read(1, BAND_GAIN);
        put_read(2, BAND_DROPPED);
        send_block(random_block(), 68);
      end

      // pulse as a block starts to leave, then a block from the first cycle after it
      send_words(random_block());
      gap(12);
      reset_direct_pulse();
      for (int n = 0; n < 2; n++) begin
        put_read(0, BAND_CONTROL);
        put_read(4, TOP_DROPPED_BLOCKS);
        send_block(random_block(), 68);
      end

      // pulse with the first word of a block due, with the loops running
      gap(150);
      for (int b = 0; b < 4; b++)
        load_table(b, 0, 255);
      for (int b = 0; b < 4; b++)
        configure(b, 1, 0, 0, 0, detector_word(63, 1, 1), loop_gain_word(0, 31), 1000);
      flush_host();
      for (int n = 0; n < 3; n++) begin
        data = random_block();
        for (int b = 0; b < 4; b++)
          pair_band(data, b, 63, 1);
        send_block(data, 68);
      end
      gap(6);
      data = random_block();
      for (int b = 0; b < 4; b++)
        pair_band(data, b, 63, 1);
      send_words(data);
      gap(10);
      reset_direct_pulse();
      put_read(3, BAND_DELAY);
      put_read(4, TOP_STATUS);
      gap(4);
      send_block(random_block(), 68);
      read_all();
      finish_run();
    endtask

    // tests separated by commas run one after the other, each from its own reset
    task run();
      string names;
      string tests[$];
      int first;
      int seed;
      names = test_name;
      void'($value$plusargs("test=%s", names));
      seed = 1;
      void'($value$plusargs("seed=%d", seed));
      rng = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);

      first = 0;
      for (int i = 0; i <= names.len(); i++) begin
        if (i == names.len() || names[i] == ",") begin
          tests.push_back(names.substr(first, i - 1));
          first = i + 1;
        end
      end

      foreach (tests[n]) begin
        test_name = tests[n];
        last_test = n == tests.size() - 1;
        noise = 1'b1;
        lost_expected = 0;
        latency_worst = 0;
        reset_lead_ps = 0;
        test_mode_level = 1'b0;
        model.reset_direct = 1'b0;
        for (int b = 0; b < 4; b++) begin
          building_signature[b] = 0;
          building_slot[b] = -1;
          sob_seen[b].delete();
          signature[b].delete();
        end
        run_test();
      end
    endtask

    task run_test();
      case (test_name)
        "workload": test_workload();
        "reset_mid": test_reset_mid();
        "reset_idle": test_reset_idle();
        "pairs_max": test_pairs_max();
        "replies": test_replies();
        "settings": test_settings();
        "delay_switch": test_delay_switch();
        "spacing": test_spacing();
        "gain_sat": test_gain_sat();
        "unloaded": test_unloaded();
        "errors": test_errors();
        "wrap": test_wrap();
        "restart": test_restart();
        "reset_edge": test_reset_edge();
        "wrap_track": test_wrap_track();
        "phase_origin": test_phase_origin();
        "delay_one_settings": test_delay_one_settings();
        "wrap_hold": test_wrap_hold();
        "wrap_meet": test_wrap_meet();
        "wrap_enable": test_wrap_enable();
        "reset_test_mode": test_reset_test_mode();
        default: begin
          $display("BENCH FAIL unknown run %s", test_name);
          $finish;
        end
      endcase
    endtask
  endclass

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic bin_valid = 1'b0;
  logic bin_sob = 1'b0;
  logic bin_cfg = 1'b0;
  logic [255:0] bin_x = '0;
  logic [255:0] bin_y = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  wire band_valid [4];
  wire band_sob [4];
  wire band_skip [4];
  wire band_stuff [4];
  wire [47:0] band_x [4];
  wire [47:0] band_y [4];
  wire band0_reply;

  tsa_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .bin_valid(bin_valid),
    .bin_sob(bin_sob),
    .bin_cfg(bin_cfg),
    .bin_x(bin_x),
    .bin_y(bin_y),
    .band0_valid(band_valid[0]),
    .band0_sob(band_sob[0]),
    .band0_x(band_x[0]),
    .band0_y(band_y[0]),
    .band0_skip(band_skip[0]),
    .band0_stuff(band_stuff[0]),
    .band0_reply(band0_reply),
    .band1_valid(band_valid[1]),
    .band1_sob(band_sob[1]),
    .band1_x(band_x[1]),
    .band1_y(band_y[1]),
    .band1_skip(band_skip[1]),
    .band1_stuff(band_stuff[1]),
    .band2_valid(band_valid[2]),
    .band2_sob(band_sob[2]),
    .band2_x(band_x[2]),
    .band2_y(band_y[2]),
    .band2_skip(band_skip[2]),
    .band2_stuff(band_stuff[2]),
    .band3_valid(band_valid[3]),
    .band3_sob(band_sob[3]),
    .band3_x(band_x[3]),
    .band3_y(band_y[3]),
    .band3_skip(band_skip[3]),
    .band3_stuff(band_stuff[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock

  real period_ns = 0.909;
  realtime high_time;
  realtime low_time;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_time = period_ns * 0.5 * 1ns;
    low_time = period_ns * 1ns - high_time;
    forever begin
      #(low_time) clk = 1'b1;
      #(high_time) clk = 1'b0;
    end
  end

  // a change of rst_n lands lead_ps before the coming rising edge in place of at the falling edge
  task automatic drive_reset_late(logic level, int lead_ps);
    fork
      begin
        #(low_time - lead_ps * 1ps);
        rst_n = level;
      end
    join_none
  endtask

  // The design's assertions hold from the first reset on. Gate-level runs start every register at a
  // random value or at one, so the synchronized reset can be released before any reset is applied.
  initial begin
    $assertoff;
    @(negedge rst_n);
    @(posedge rst_n);
    $asserton;
  end

  // watchdog

  initial begin
    #(2.0 * tsa_bench::CYCLE_LIMIT * 1.0ns);
    $display("BENCH FAIL watchdog: no verdict after %0d cycles of 2 ns", tsa_bench::CYCLE_LIMIT);
    $finish;
  end

  // the stimulus runs as a class task and hands over one cycle of inputs at a
  // time. a module process drives them, because Verilator did not always wake
  // the logic behind a port written through a virtual interface.
  initial begin
    tsa_bench bench;
    tsa_bench::cycle_input_t next;
    bench = new();
    fork
      bench.run();
    join_none
    forever begin
      @(negedge clk);
      for (int b = 0; b < 4; b++) begin
        bench.seen_valid[b] = band_valid[b];
        bench.seen_sob[b] = band_sob[b];
        bench.seen_skip[b] = band_skip[b];
        bench.seen_stuff[b] = band_stuff[b];
        bench.seen_x[b] = band_x[b];
        bench.seen_y[b] = band_y[b];
      end
      bench.seen_reply = band0_reply;
      if (bench.pending.size() == 0) begin
        $display("BENCH FAIL the stimulus gave no inputs for cycle %0d", bench.cycle);
        $finish;
      end
      next = bench.pending.pop_front();
      bench.apply(next);
      if (bench.reset_lead_ps > 0 && next.reset_level != rst_n)
        drive_reset_late(next.reset_level, bench.reset_lead_ps);
      else
        rst_n = next.reset_level;
      test_mode = next.test_mode;
      bin_valid = next.valid;
      bin_sob = next.sob;
      bin_cfg = next.cfg;
      bin_x = next.x;
      bin_y = next.y;
      ->bench.consumed;
    end
  end

endmodule
