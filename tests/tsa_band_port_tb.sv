`timescale 1ns / 1ps

module tsa_band_port_tb;

  localparam int CYCLE_LIMIT = 2000;

  localparam logic [9:0] ADDR_TABLE      = 10'h020;
  localparam logic [9:0] ADDR_CONTROL    = 10'h100;
  localparam logic [9:0] ADDR_GAIN       = 10'h101;
  localparam logic [9:0] ADDR_SKEW_X     = 10'h102;
  localparam logic [9:0] ADDR_SKEW_Y     = 10'h103;
  localparam logic [9:0] ADDR_DETECTOR   = 10'h104;
  localparam logic [9:0] ADDR_LOOP_GAIN  = 10'h105;
  localparam logic [9:0] ADDR_THRESHOLD  = 10'h106;
  localparam logic [9:0] ADDR_UNLISTED   = 10'h107;
  localparam logic [9:0] ADDR_STATUS     = 10'h110;
  localparam logic [9:0] ADDR_DELAY      = 10'h111;
  localparam logic [9:0] ADDR_INTEGRATOR = 10'h112;
  localparam logic [9:0] ADDR_ERROR      = 10'h113;
  localparam logic [9:0] ADDR_POWER      = 10'h114;
  localparam logic [9:0] ADDR_DROPPED    = 10'h115;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        feed_valid = 1'b0;
  logic        feed_sob = 1'b0;
  logic [63:0] feed_x = '0;
  logic [63:0] feed_y = '0;
  logic        cfg_valid = 1'b0;
  logic        cfg_write = 1'b0;
  logic [9:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        rsp_valid;
  logic [31:0] rsp_data;
  logic        reply_valid = 1'b0;
  logic [95:0] reply_data = '0;
  logic        reply_ready;
  logic        out_valid;
  logic        out_sob;
  logic [47:0] out_x;
  logic [47:0] out_y;
  logic        out_skip;
  logic        out_stuff;
  logic        out_reply;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;

  tsa_band dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .feed_valid  (feed_valid),
    .feed_sob    (feed_sob),
    .feed_x      (feed_x),
    .feed_y      (feed_y),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .rsp_valid   (rsp_valid),
    .rsp_data    (rsp_data),
    .reply_valid (reply_valid),
    .reply_data  (reply_data),
    .reply_ready (reply_ready),
    .out_valid   (out_valid),
    .out_sob     (out_sob),
    .out_x       (out_x),
    .out_y       (out_y),
    .out_skip    (out_skip),
    .out_stuff   (out_stuff),
    .out_reply   (out_reply),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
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

  // response scoreboard

  string test_name = "config_ports";
  int cycle = 0;
  int errors = 0;
  bit judging = 1'b0;
  bit finished = 1'b0;
  logic [31:0] expected[int];
  logic [31:0] shadow[logic [9:0]];
  logic [31:0] rng = 32'h7f4a_7c15;

  function logic [31:0] random32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function void fail(string message);
    errors++;
    if (errors <= 20)
      $display("mismatch at cycle %0d: %s", cycle, message);
    if (errors == 20 && !finished) begin
      finished = 1'b1;
      $display("BENCH FAIL after %0d mismatches in run %s", errors, test_name);
      $finish;
    end
  endfunction

  function void check_response();
    if (!judging)
      return;
    if (expected.exists(cycle)) begin
      if (rsp_valid !== 1'b1)
        fail($sformatf("rsp_valid is %b, a read was requested two cycles before", rsp_valid));
      else if (rsp_data !== expected[cycle])
        fail($sformatf("rsp_data is %h, expected %h", rsp_data, expected[cycle]));
      expected.delete(cycle);
    end
    else if (rsp_valid !== 1'b0) begin
      fail($sformatf("rsp_valid is %b with no read two cycles before", rsp_valid));
    end
  endfunction

  // one cycle of inputs, given at the falling edge and taken at the next rising edge

  task automatic drive(logic valid, logic write, logic [9:0] address, logic [31:0] data);
    @(negedge clk);
    cycle++;
    check_response();
    cfg_valid = valid;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
  endtask

  task automatic idle(int cycles);
    for (int i = 0; i < cycles; i++)
      drive(1'b0, random32() % 2, random32() % 1024, random32());
  endtask

  // detector counts stay below 16, where the read back value is not in doubt
  function logic [31:0] read_mask(logic [9:0] address);
    case (address)
      ADDR_CONTROL, ADDR_GAIN:   return 32'h0000_0007;
      ADDR_SKEW_X, ADDR_SKEW_Y:  return 32'h0000_ffff;
      ADDR_DETECTOR:             return 32'h000f_7f7f;
      ADDR_LOOP_GAIN:            return 32'h0000_1f1f;
      ADDR_THRESHOLD:            return 32'hffff_ffff;
      default:                   return 32'h0000_0000;
    endcase
  endfunction

  task automatic write_register(logic [9:0] address, logic [31:0] data, logic [31:0] read_mask);
    drive(1'b1, 1'b1, address, data);
    if (shadow.exists(address))
      shadow[address] = data & read_mask;
  endtask

  task automatic read_register(logic [9:0] address);
    drive(1'b1, 1'b0, address, random32());
    expected[cycle + 2] = shadow.exists(address) ? shadow[address] : 32'd0;
  endtask

  task automatic clear_shadow();
    foreach (shadow[address])
      shadow[address] = 32'd0;
  endtask

  task automatic apply_reset(int cycles);
    judging = 1'b0;
    expected.delete();
    rst_n = 1'b0;
    idle(cycles);
    judging = 1'b1;
    idle(2);
    rst_n = 1'b1;
    clear_shadow();
    idle(8);
  endtask

  task automatic read_all();
    read_register(ADDR_CONTROL);
    read_register(ADDR_GAIN);
    read_register(ADDR_SKEW_X);
    read_register(ADDR_SKEW_Y);
    read_register(ADDR_DETECTOR);
    read_register(ADDR_LOOP_GAIN);
    read_register(ADDR_THRESHOLD);
    read_register(ADDR_STATUS);
    read_register(ADDR_DELAY);
    read_register(ADDR_INTEGRATOR);
    read_register(ADDR_ERROR);
    read_register(ADDR_POWER);
    read_register(ADDR_DROPPED);
    read_register(ADDR_UNLISTED);
    read_register(ADDR_TABLE);
  endtask

  task automatic write_settings();
    write_register(ADDR_CONTROL, 32'hffff_fffe, 32'h0000_0007);
    write_register(ADDR_GAIN, 32'h1234_5675, 32'h0000_0007);
    write_register(ADDR_SKEW_X, 32'h5a5a_c3e1, 32'h0000_ffff);
    write_register(ADDR_SKEW_Y, 32'ha5a5_3c1e, 32'h0000_ffff);
    write_register(ADDR_LOOP_GAIN, 32'hfff3_e9f6, 32'h0000_1f1f);
    write_register(ADDR_THRESHOLD, 32'hdead_beef, 32'hffff_ffff);
  endtask

  // wrap flags that meet (Santolina-TSA interface, Loop filter)
  //
  // Blocks start every 68 cycles from cycle 266. With loop gains of 0 the integrator builds up from the
  // random blocks; in this run the update of the slot at 334 wraps up, a skip with the block of slot 470.
  // The integrator then stays at -2^23, so with kp = ki = 31 from cycle 466 every update moves D by
  // -65535, and from the update of 538 on each one wraps down: a stuff. The flag of the update of slot m
  // leaves with the block of slot m+2. Coarse delay rises at 806, so the slot at 810 emits no block and
  // its update holds. The flag of the update of 674 waits and meets that of 742 at slot 878, whose block
  // carries one of them; the block of slot 946, whose own update (that of 810) flags nothing, carries
  // the other. From 1078 the loop is off, so the update of 1082 flags nothing. The band emits each
  // block 9 cycles after its slot starts.
  localparam int WRAP_BLOCKS = 15;
  localparam int WRAP_FIRST_SOB = 266;
  localparam int WRAP_CYCLES = 1400;

  task automatic run_wrap_meet();
    int stuff_cycles[$];
    int skip_cycles[$];
    int expected_stuffs[$];
    int expected_skips[$];
    int sobs;
    int offset;
    real angle;

    expected_stuffs = '{683, 751, 887, 955, 1023, 1091, 1159};
    expected_skips = '{479};
    sobs = 0;
    judging = 1'b1;
    rst_n = 1'b0;
    while (cycle < WRAP_CYCLES) begin
      drive(1'b0, 1'b0, '0, '0);
      if (out_sob === 1'b1) begin
        sobs++;
        if (out_stuff === 1'b1)
          stuff_cycles.push_back(cycle);
        if (out_skip === 1'b1)
          skip_cycles.push_back(cycle);
      end
      if (out_sob !== 1'b1 && (out_stuff === 1'b1 || out_skip === 1'b1))
        fail($sformatf("out_skip %b, out_stuff %b without out_sob", out_skip, out_stuff));

      rst_n = cycle > 4;
      if (cycle >= 7 && cycle <= 262) begin
        angle = 2.0 * 3.14159265358979 * real'(cycle - 7) / 1024.0;
        cfg_valid = 1'b1;
        cfg_write = 1'b1;
        cfg_addr = 10'(cycle - 7);
        cfg_wdata = {16'(int'(32767.0 * $cos(angle))), 16'(int'(32767.0 * $sin(angle)))};
      end
      else if (cycle == 263 || cycle == 466) begin
        cfg_valid = 1'b1;
        cfg_write = 1'b1;
        cfg_addr = ADDR_LOOP_GAIN;
        cfg_wdata = cycle == 263 ? 32'h0000_0000 : 32'h0000_1f1f;
      end
      else if (cycle == 264) begin
        cfg_valid = 1'b1;
        cfg_write = 1'b1;
        cfg_addr = ADDR_DETECTOR;
        cfg_wdata = 32'h0010_280a;
      end
      else if (cycle == 265 || cycle == 806 || cycle == 1078) begin
        cfg_valid = 1'b1;
        cfg_write = 1'b1;
        cfg_addr = ADDR_CONTROL;
        cfg_wdata = cycle == 265 ? 32'd1 : cycle == 806 ? 32'd3 : 32'd0;
      end

      offset = (cycle - WRAP_FIRST_SOB) % 68;
      if (cycle >= WRAP_FIRST_SOB && cycle < WRAP_FIRST_SOB + 68 * WRAP_BLOCKS && offset < 64) begin
        feed_valid = 1'b1;
        feed_sob = offset == 0;
        feed_x = {random32(), random32()};
        feed_y = {random32(), random32()};
      end
      else begin
        feed_valid = 1'b0;
        feed_sob = 1'b0;
      end
    end

    $display("run %s: %0d blocks out, skips with the blocks of cycles %p, stuffs with those of cycles %p",
             test_name, sobs, skip_cycles, stuff_cycles);
    if (skip_cycles != expected_skips)
      fail($sformatf("skips with the blocks of cycles %p, expected %p", skip_cycles, expected_skips));
    if (stuff_cycles != expected_stuffs)
      fail($sformatf("stuffs with the blocks of cycles %p, expected %p", stuff_cycles, expected_stuffs));
  endtask

  // runs

  task automatic run();
    void'($value$plusargs("test=%s", test_name));

    if (test_name == "wrap_meet") begin
      run_wrap_meet();
    end
    else begin
      // reset values, back-to-back reads
      apply_reset(6);
      read_all();
      idle(4);

      // writes then reads, spaced by idle cycles
      write_settings();
      idle(3);
      read_all();
      idle(5);

      // a detector count of 16 or less reads back as written
      write_register(ADDR_DETECTOR, 32'hffec_d3a5, 32'h001f_7f7f);
      read_register(ADDR_DETECTOR);
      write_register(ADDR_DETECTOR, 32'h0010_0200, 32'h001f_7f7f);
      idle(1);
      read_register(ADDR_DETECTOR);
      idle(3);

      // a read right after a write of the same register, and a write right after a read
      for (int i = 0; i < 16; i++) begin
        write_register(ADDR_THRESHOLD, random32(), 32'hffff_ffff);
        read_register(ADDR_THRESHOLD);
        write_register(ADDR_SKEW_X, random32(), 32'h0000_ffff);
        read_register(ADDR_SKEW_X);
        read_register(ADDR_SKEW_Y);
        idle(random32() % 3);
      end

      // a table write, which reads back as zero and leaves STATUS clear
      write_register(ADDR_TABLE, 32'h4000_0000, 32'h0000_0000);
      read_register(ADDR_TABLE);
      idle(2);
      read_register(ADDR_STATUS);
      idle(4);

      // writes and reads at random, never two requests in one cycle
      for (int i = 0; i < 200; i++) begin
        logic [9:0] address;
        address = 10'h100 + 10'(random32() % 8);
        case (random32() % 4)
          0: idle(1 + random32() % 3);
          1: write_register(address, random32(), read_mask(address));
          default: read_register(address);
        endcase
      end
      idle(4);

      // a second reset returns every register to its reset value
      apply_reset(4);
      read_all();
      idle(8);
    end

    // $finish does not stop this process at once, so a failed run must never fall through to the pass line
    if (expected.size() != 0)
      fail($sformatf("%0d reads were never judged", expected.size()));
    $display("run %s: %0d cycles", test_name, cycle);
    if (finished) begin
      $finish;
    end
    else if (errors != 0) begin
      finished = 1'b1;
      $display("BENCH FAIL %0d mismatches in run %s", errors, test_name);
      $finish;
    end
    else begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  endtask

  initial begin
    shadow[ADDR_CONTROL] = 32'd0;
    shadow[ADDR_GAIN] = 32'd0;
    shadow[ADDR_SKEW_X] = 32'd0;
    shadow[ADDR_SKEW_Y] = 32'd0;
    shadow[ADDR_DETECTOR] = 32'd0;
    shadow[ADDR_LOOP_GAIN] = 32'd0;
    shadow[ADDR_THRESHOLD] = 32'd0;
    run();
  end

  // watchdog

  initial begin
    #(2.0 * CYCLE_LIMIT * 1.0ns);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL watchdog: no verdict after %0d cycles of 2 ns", CYCLE_LIMIT);
      $finish;
    end
  end

endmodule
