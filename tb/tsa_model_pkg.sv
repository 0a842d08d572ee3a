package tsa_model_pkg;
  import tsa_band_angle_pkg::ANGLE_SINE;

  localparam int COEF_WIDTH = 10;
  localparam int LATENCY = 76;
  localparam int BLOCK_WORDS = 64;
  localparam int REQUEST_DEPTH = 8;
  localparam int REPLY_DEPTH = 8;
  localparam logic [31:0] IDENT_VALUE = 32'h5453_4100 + COEF_WIDTH;

  localparam logic [2:0] TARGET_TOP = 3'd4;

  localparam logic [9:0] TOP_STATUS = 10'h000;
  localparam logic [9:0] TOP_DROPPED_BLOCKS = 10'h001;
  localparam logic [9:0] TOP_IDENT = 10'h002;

  localparam logic [9:0] BAND_CONTROL = 10'h100;
  localparam logic [9:0] BAND_GAIN = 10'h101;
  localparam logic [9:0] BAND_SKEW_X = 10'h102;
  localparam logic [9:0] BAND_SKEW_Y = 10'h103;
  localparam logic [9:0] BAND_DETECTOR = 10'h104;
  localparam logic [9:0] BAND_LOOP_GAIN = 10'h105;
  localparam logic [9:0] BAND_POWER_THRESHOLD = 10'h106;
  localparam logic [9:0] BAND_STATUS = 10'h110;
  localparam logic [9:0] BAND_DELAY = 10'h111;
  localparam logic [9:0] BAND_INTEGRATOR = 10'h112;
  localparam logic [9:0] BAND_ERROR = 10'h113;
  localparam logic [9:0] BAND_POWER = 10'h114;
  localparam logic [9:0] BAND_DROPPED = 10'h115;

  // requests are placed between feeds, taken as cycles 67 to 130 after bin_sob,
  // and a loop result lands 139 to 190 cycles after bin_sob. a read within
  // READ_SLACK cycles of a change may return the value from before or after it.
  localparam int FEED_FIRST = 67;
  localparam int FEED_LAST = 130;
  localparam int UPDATE_FIRST = 139;
  localparam int UPDATE_LAST = 190;
  localparam int CUT_SLACK = 4;
  localparam int READ_SLACK = 4;

  // rst_n sampled low in cycle t clears the registers at the edge that ends cycle t + 2, and after it is
  // sampled high again the inputs of four cycles are ignored
  localparam int RESET_ASSERT_CYCLES = 2;
  localparam int RESET_RELEASE_CYCLES = 4;

  // arithmetic

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int sat12(longint value);
    return int'(clamp(value, -2048, 2047));
  endfunction

  function automatic int sat24(longint value);
    return int'(clamp(value, -(64'sd1 <<< 23), (64'sd1 <<< 23) - 1));
  endfunction

  function automatic int upper16(logic [31:0] word);
    logic signed [15:0] half;
    half = word[31:16];
    return int'(half);
  endfunction

  function automatic int lower16(logic [31:0] word);
    logic signed [15:0] half;
    half = word[15:0];
    return int'(half);
  endfunction

  function automatic int apply_gain(int x, int step);
    longint shifted;
    shifted = longint'(x) <<< step;
    return sat12((shifted + 8) >>> 4);
  endfunction

  function automatic int phase_of(int tau, int k);
    longint product;
    product = longint'(tau) * longint'(k - 64);
    return int'((product & 64'h1FF_FFFF) >> 15);
  endfunction

  function automatic void coefficient(logic [31:0] entry, int quadrant, output int c, output int s);
    int cosine;
    int sine;
    cosine = upper16(entry) >>> (16 - COEF_WIDTH);
    sine = lower16(entry) >>> (16 - COEF_WIDTH);
    case (quadrant)
      0: begin c = cosine; s = sine; end
      1: begin c = -sine; s = cosine; end
      2: begin c = -cosine; s = -sine; end
      default: begin c = sine; s = -cosine; end
    endcase
  endfunction

  function automatic void rotate(int i, int q, int c, int s, output int i_out, output int q_out);
    longint round;
    round = 64'sd1 <<< (COEF_WIDTH - 2);
    i_out = sat12((longint'(i) * c - longint'(q) * s + round) >>> (COEF_WIDTH - 1));
    q_out = sat12((longint'(i) * s + longint'(q) * c + round) >>> (COEF_WIDTH - 1));
  endfunction

  // pair sum e + j r turned back by the angle 2 pi n / 512 of the wrap count
  function automatic int wrap_rotate(int e, int r, int n);
    longint sine;
    longint cosine;
    longint c;
    longint s;
    sine = longint'(ANGLE_SINE[11 * (n % 128) +: 11]);
    cosine = longint'(ANGLE_SINE[11 * (128 - n % 128) +: 11]);
    case (n / 128)
      0: begin c = cosine; s = sine; end
      1: begin c = -sine; s = cosine; end
      2: begin c = -cosine; s = -sine; end
      default: begin c = sine; s = -cosine; end
    endcase
    return int'((longint'(e) * c - longint'(r) * s) >>> 10);
  endfunction

  function automatic logic [31:0] quarter_wave(int address);
    real angle;
    int cosine;
    int sine;
    angle = 2.0 * 3.14159265358979323846 * address / 1024.0;
    cosine = int'($rtoi($floor(32767.0 * $cos(angle) + 0.5)));
    sine = int'($rtoi($floor(32767.0 * $sin(angle) + 0.5)));
    return {cosine[15:0], sine[15:0]};
  endfunction

  // value of a register over time

  class tsa_history;
    logic [31:0] start_value;
    int first[$];
    int last[$];
    logic [31:0] value[$];
    bit unknown[$];
    bit ordered[$];

    function new();
      clear();
    endfunction

    function void clear();
      start_value = '0;
      first.delete();
      last.delete();
      value.delete();
      unknown.delete();
      ordered.delete();
    endfunction

    function void add(int from, int to, logic [31:0] v, bit is_unknown = 1'b0, bit is_ordered = 1'b0);
      first.push_back(from);
      last.push_back(to);
      value.push_back(v);
      unknown.push_back(is_unknown);
      ordered.push_back(is_ordered);
    endfunction

    // values that a read placed in [from, to] may return. changes made by
    // earlier requests (ordered) count when they come before order_time.
    function void possible(int from, int to, int order_time, ref logic [31:0] result[$], ref bit any);
      logic [31:0] current[$];
      bit current_any;
      current.delete();
      current.push_back(start_value);
      current_any = 1'b0;
      foreach (value[n]) begin
        if (ordered[n]) begin
          if (first[n] < order_time) begin
            current.delete();
            current.push_back(value[n]);
            current_any = unknown[n];
          end
        end else if (last[n] < from) begin
          current.delete();
          current.push_back(value[n]);
          current_any = unknown[n];
        end else if (first[n] <= to) begin
          current.push_back(value[n]);
          current_any |= unknown[n];
        end
      end
      result = current;
      any = current_any;
    endfunction
  endclass

  class tsa_block;
    logic [31:0] x[512];
    logic [31:0] y[512];

    function new();
      foreach (x[n]) begin
        x[n] = '0;
        y[n] = '0;
      end
    endfunction
  endclass

  class tsa_output;
    int slot;
    int start;
    int input_sob;
    bit delay_zero;
    bit skip;
    bit stuff;
    bit known;
    logic [47:0] x[64];
    logic [47:0] y[64];
  endclass

  class tsa_reply;
    logic [2:0] target;
    logic [9:0] address;
    logic [31:0] value;
    bit fixed;
    tsa_history source;
    int slack;
    int arrival;
    int executed;
    bit observed;
  endclass

  class tsa_request;
    int arrival;
    bit write;
    logic [2:0] target;
    logic [9:0] address;
    logic [31:0] data;
    tsa_reply reply;
  endclass

  // one band partition

  class tsa_band_model;
    int index;

    bit loop_enable;
    bit coarse_delay;
    bit error_invert;
    logic [2:0] gain;
    logic [15:0] skew_x;
    logic [15:0] skew_y;
    logic [6:0] first_bin;
    logic [6:0] spacing;
    logic [4:0] pair_count;
    logic [4:0] kp;
    logic [4:0] ki;
    logic [31:0] threshold;

    logic [31:0] table_entry[256];
    bit table_known[256];

    tsa_block half[2];
    bit unread[2];
    int slot;

    int integrator;
    int delay;
    int wrap;
    int delay_before[2];
    int wrap_before[2];
    bit skip_before[2];
    bit stuff_before[2];
    // flags waiting for a block that leaves the band, counted by kind
    int skip_pending;
    int stuff_pending;
    int dropped;
    string problem;

    tsa_history status_reg;
    tsa_history delay_reg;
    tsa_history integrator_reg;
    tsa_history error_reg;
    tsa_history power_reg;
    tsa_history dropped_reg;

    function new(int band_index);
      index = band_index;
      status_reg = new();
      delay_reg = new();
      integrator_reg = new();
      error_reg = new();
      power_reg = new();
      dropped_reg = new();
      foreach (table_entry[a]) begin
        table_entry[a] = '0;
        table_known[a] = 1'b0;
      end
      problem = "";
      reset();
    endfunction

    // tables and buffer contents survive a reset
    function void reset();
      loop_enable = 1'b0;
      coarse_delay = 1'b0;
      error_invert = 1'b0;
      gain = '0;
      skew_x = '0;
      skew_y = '0;
      first_bin = '0;
      spacing = '0;
      pair_count = '0;
      kp = '0;
      ki = '0;
      threshold = '0;
      unread[0] = 1'b0;
      unread[1] = 1'b0;
      slot = 0;
      integrator = 0;
      delay = 0;
      wrap = 0;
      delay_before[0] = 0;
      delay_before[1] = 0;
      wrap_before[0] = 0;
      wrap_before[1] = 0;
      skip_before[0] = 1'b0;
      skip_before[1] = 1'b0;
      stuff_before[0] = 1'b0;
      stuff_before[1] = 1'b0;
      skip_pending = 0;
      stuff_pending = 0;
      dropped = 0;
      status_reg.clear();
      delay_reg.clear();
      integrator_reg.clear();
      error_reg.clear();
      power_reg.clear();
      dropped_reg.clear();
    endfunction

    function int pairs();
      return pair_count > 16 ? 16 : int'(pair_count);
    endfunction

    // registers

    function logic [31:0] setting(logic [9:0] address);
      case (address)
        BAND_CONTROL: return {29'd0, error_invert, coarse_delay, loop_enable};
        BAND_GAIN: return {29'd0, gain};
        BAND_SKEW_X: return {16'd0, skew_x};
        BAND_SKEW_Y: return {16'd0, skew_y};
        BAND_DETECTOR: return {11'd0, pair_count, 1'b0, spacing, 1'b0, first_bin};
        BAND_LOOP_GAIN: return {19'd0, ki, 3'd0, kp};
        BAND_POWER_THRESHOLD: return threshold;
        default: return '0;
      endcase
    endfunction

    function tsa_history history(logic [9:0] address);
      case (address)
        BAND_STATUS: return status_reg;
        BAND_DELAY: return delay_reg;
        BAND_INTEGRATOR: return integrator_reg;
        BAND_ERROR: return error_reg;
        BAND_POWER: return power_reg;
        BAND_DROPPED: return dropped_reg;
        default: return null;
      endcase
    endfunction

    function void write(logic [9:0] address, logic [31:0] data, bit busy);
      if (address < 10'h100) begin
        if (busy && (!table_known[address] || table_entry[address] != data))
          problem = $sformatf("band %0d table entry %0d changed while blocks flow", index, address);
        table_entry[address] = data;
        table_known[address] = 1'b1;
        return;
      end
      case (address)
        BAND_CONTROL: begin
          loop_enable = data[0];
          coarse_delay = data[1];
          error_invert = data[2];
        end
        BAND_GAIN: gain = data[2:0];
        BAND_SKEW_X: skew_x = data[15:0];
        BAND_SKEW_Y: skew_y = data[15:0];
        BAND_DETECTOR: begin
          first_bin = data[6:0];
          spacing = data[14:8];
          pair_count = data[20:16];
        end
        BAND_LOOP_GAIN: begin
          kp = data[4:0];
          ki = data[12:8];
        end
        BAND_POWER_THRESHOLD: threshold = data;
        default: ;
      endcase
    endfunction

    // a table write during traffic waits for an idle table cycle, which the
    // interface does not place, so table_lost is unknown until it is cleared.
    function void table_write_in_traffic(int t);
      status_reg.add(t, t + 200, 32'd1, 1'b1, 1'b0);
    endfunction

    function void clear_status(int t);
      status_reg.add(t, t, 32'd0, 1'b0, 1'b1);
    endfunction

    // datapath of one block slot

    function void datapath(tsa_block data, int tau_delay, ref int i_out[2][128], ref int q_out[2][128], output bit known);
      int tau;
      int g;
      int raw_i;
      int raw_q;
      int phase;
      int c;
      int s;
      logic [31:0] word;
      known = 1'b1;
      for (int p = 0; p < 2; p++) begin
        tau = tau_delay + (p == 0 ? int'($signed(skew_x)) : int'($signed(skew_y)));
        for (int k = 0; k < 128; k++) begin
          word = p == 0 ? data.x[128 * index + k] : data.y[128 * index + k];
          raw_i = apply_gain(upper16(word), int'(gain));
          raw_q = apply_gain(lower16(word), int'(gain));
          phase = phase_of(tau, k);
          if (!table_known[phase % 256])
            known = 1'b0;
          coefficient(table_entry[phase % 256], phase / 256, c, s);
          rotate(raw_i, raw_q, c, s, i_out[p][k], q_out[p][k]);
        end
      end
    endfunction

    function void measure(ref int i_out[2][128], ref int q_out[2][128], output int power, output int error,
                          output int real_part);
      longint p_sum;
      longint e_sum;
      longint r_sum;
      int low;
      int high;
      p_sum = 0;
      e_sum = 0;
      r_sum = 0;
      for (int p = 0; p < 2; p++) begin
        for (int k = 0; k < 128; k++)
          p_sum += longint'(i_out[p][k]) * i_out[p][k] + longint'(q_out[p][k]) * q_out[p][k];
        for (int n = 0; n < pairs(); n++) begin
          low = int'(first_bin) + n;
          high = int'(first_bin) + int'(spacing) + n;
          if (high <= 127) begin
            e_sum += longint'(q_out[p][low]) * i_out[p][high] - longint'(i_out[p][low]) * q_out[p][high];
            r_sum += longint'(i_out[p][low]) * i_out[p][high] + longint'(q_out[p][low]) * q_out[p][high];
          end
        end
      end
      power = int'(p_sum[31:0]);
      error = int'(e_sum[31:0]);
      real_part = int'(r_sum[31:0]);
    endfunction

    // block power of the next slot, were it to carry data at delay 0
    function int next_power(tsa_block data);
      int i_out[2][128];
      int q_out[2][128];
      int power;
      int error;
      int real_part;
      bit known;
      datapath(data, delay_before[1], i_out, q_out, known);
      measure(i_out, q_out, power, error, real_part);
      return power;
    endfunction

    function tsa_output process_slot(tsa_block data, int sob);
      int m;
      int written;
      int read;
      bit empty;
      tsa_block source;
      int used_delay;
      int used_wrap;
      int i_out[2][128];
      int q_out[2][128];
      bit known;
      int power;
      int error;
      int real_part;
      longint e;
      longint v;
      bit skip;
      bit stuff;
      tsa_output out;

      m = slot;
      slot++;

      // band buffer halves
      written = m % 2;
      if (unread[written]) begin
        dropped++;
        dropped_reg.add(sob + FEED_FIRST, sob + FEED_FIRST, dropped & 32'hFFFF);
      end
      half[written] = data;
      unread[written] = 1'b1;
      read = (m + 2 - int'(coarse_delay)) % 2;
      empty = !unread[read];
      source = half[read];
      if (!empty)
        unread[read] = 1'b0;

      used_delay = delay_before[1];
      used_wrap = wrap_before[1];
      skip_pending += int'(skip_before[1]);
      stuff_pending += int'(stuff_before[1]);

      out = null;
      power = 0;
      error = 0;
      real_part = 0;
      known = 1'b1;
      if (!empty) begin
        datapath(source, used_delay, i_out, q_out, known);
        measure(i_out, q_out, power, error, real_part);
        if (error_invert) begin
          error = -error;
          real_part = -real_part;
        end
        error = wrap_rotate(error, real_part, (int'(spacing) * used_wrap) % 512);
        out = new();
        out.slot = m;
        out.start = sob + LATENCY;
        out.input_sob = sob;
        out.delay_zero = !coarse_delay;
        // a block carries one flag of each kind; the others wait for the next block
        out.skip = skip_pending > 0;
        out.stuff = stuff_pending > 0;
        out.known = known;
        for (int t = 0; t < 64; t++) begin
          out.x[t] = {i_out[0][2*t+1][11:0], q_out[0][2*t+1][11:0], i_out[0][2*t][11:0], q_out[0][2*t][11:0]};
          out.y[t] = {i_out[1][2*t+1][11:0], q_out[1][2*t+1][11:0], i_out[1][2*t][11:0], q_out[1][2*t][11:0]};
        end
        skip_pending -= int'(out.skip);
        stuff_pending -= int'(out.stuff);
      end
      power_reg.add(sob + UPDATE_FIRST, sob + UPDATE_LAST, power, !known);

      // loop update
      skip = 1'b0;
      stuff = 1'b0;
      if (!loop_enable) begin
        integrator = 0;
        delay = 0;
        wrap = 0;
      end else if (empty || (known && unsigned'(power) < unsigned'(threshold))) begin
      end else if (!known) begin
        problem = $sformatf("band %0d slot %0d updates the loop from table entries never written", index, m);
      end else begin
        e = longint'(error);
        integrator = sat24(longint'(integrator) + (e >>> ki));
        v = clamp((e >>> kp) + integrator, -65535, 65535);
        delay = delay + int'(v);
        if (delay > 65535) begin
          delay -= 65536;
          wrap = (wrap + 1) % 512;
          skip = 1'b1;
        end else if (delay < -65536) begin
          delay += 65536;
          wrap = (wrap + 511) % 512;
          stuff = 1'b1;
        end
        error_reg.add(sob + UPDATE_FIRST, sob + UPDATE_LAST, error);
      end
      delay_reg.add(sob + UPDATE_FIRST, sob + UPDATE_LAST, delay);
      integrator_reg.add(sob + UPDATE_FIRST, sob + UPDATE_LAST, integrator);

      delay_before[1] = delay_before[0];
      wrap_before[1] = wrap_before[0];
      skip_before[1] = skip_before[0];
      stuff_before[1] = stuff_before[0];
      delay_before[0] = delay;
      wrap_before[0] = wrap;
      skip_before[0] = skip;
      stuff_before[0] = stuff;
      return out;
    endfunction
  endclass

  // whole block

  class tsa_model;
    tsa_band_model band[4];
    tsa_output expected[4][$];
    tsa_reply replies[$];
    tsa_request requests[$];
    int accepted[$];

    bit request_lost;
    int dropped_blocks;
    tsa_history status_reg;
    tsa_history dropped_blocks_reg;

    bit collecting;
    int word_count;
    int block_sob;
    tsa_block building;

    bit in_reset;
    bit reset_direct;
    int ignore_until;
    int reset_at;
    int in_flight;
    int last_busy;
    int lost_words;
    int slots;
    string problem;

    function new();
      for (int b = 0; b < 4; b++)
        band[b] = new(b);
      status_reg = new();
      dropped_blocks_reg = new();
      problem = "";
      reset_direct = 1'b0;
      ignore_until = -1;
      reset_at = -1;
      reset();
    endfunction

    function void reset();
      for (int b = 0; b < 4; b++) begin
        band[b].reset();
        expected[b].delete();
      end
      replies.delete();
      requests.delete();
      accepted.delete();
      request_lost = 1'b0;
      dropped_blocks = 0;
      status_reg.clear();
      dropped_blocks_reg.clear();
      collecting = 1'b0;
      word_count = 0;
      block_sob = 0;
      building = null;
      in_flight = 0;
      lost_words = 0;
      slots = 0;
      last_busy = -1000;
    endfunction

    function bit feeding(int t);
      foreach (accepted[n])
        if (t >= accepted[n] + FEED_FIRST && t <= accepted[n] + FEED_LAST)
          return 1'b1;
      return 1'b0;
    endfunction

    function bit fed_before(int arrival, int t);
      foreach (accepted[n])
        if (accepted[n] + 63 < arrival && t <= accepted[n] + FEED_LAST)
          return 1'b0;
      return 1'b1;
    endfunction

    // blocks in the pipeline at cycle t, for table writes
    function bit traffic(int t);
      return collecting || t < last_busy + 150;
    endfunction

    // head of the request queue
    function void execute(int t);
      tsa_request head;
      if (requests.size() == 0)
        return;
      head = requests[0];
      if (head.arrival >= t || feeding(t) || !fed_before(head.arrival, t))
        return;
      if (!head.write && in_flight >= REPLY_DEPTH)
        return;
      void'(requests.pop_front());
      if (!head.write) begin
        head.reply.executed = t;
        if (!head.reply.observed)
          in_flight++;
        return;
      end
      if (head.target == TARGET_TOP && head.address == TOP_STATUS && head.data[0]) begin
        request_lost = 1'b0;
        status_reg.add(t, t, 32'd0, 1'b0, 1'b1);
      end
      if (head.target < 4 && head.address == BAND_STATUS && head.data[0])
        band[head.target].clear_status(t);
    endfunction

    function void configuration(int t, logic [63:0] word);
      tsa_request request;
      tsa_reply reply;
      logic [2:0] target;
      logic [9:0] address;
      bit write;

      if (requests.size() >= REQUEST_DEPTH) begin
        request_lost = 1'b1;
        status_reg.add(t, t + CUT_SLACK, 32'd1);
        lost_words++;
        return;
      end
      target = word[44:42];
      address = word[41:32];
      write = word[45];
      request = new();
      request.arrival = t;
      request.write = write;
      request.target = target;
      request.address = address;
      request.data = word[31:0];
      request.reply = null;

      // settings take effect in request order from the next slot, and a slot processes the block that it
      // reads out of the band buffer with them, so at coarse delay 1 the held block already uses them
      if (write) begin
        if (target < 4) begin
          band[target].write(address, word[31:0], traffic(t));
          if (address < 10'h100 && traffic(t))
            band[target].table_write_in_traffic(t);
        end
      end else begin
        reply = new();
        reply.target = target;
        reply.address = address;
        reply.arrival = t;
        reply.executed = -1;
        reply.observed = 1'b0;
        reply.fixed = 1'b1;
        reply.value = '0;
        reply.source = null;
        reply.slack = READ_SLACK;
        if (target == TARGET_TOP) begin
          case (address)
            TOP_STATUS: begin reply.fixed = 1'b0; reply.source = status_reg; end
            TOP_DROPPED_BLOCKS: begin reply.fixed = 1'b0; reply.source = dropped_blocks_reg; end
            TOP_IDENT: reply.value = IDENT_VALUE;
            default: ;
          endcase
        end else if (target < 4) begin
          reply.source = band[target].history(address);
          if (reply.source != null) begin
            reply.fixed = 1'b0;
            if (address == BAND_DROPPED)
              reply.slack = 0;
          end else begin
            reply.value = band[target].setting(address);
          end
        end
        replies.push_back(reply);
        request.reply = reply;
      end
      requests.push_back(request);
    endfunction

    function void block_done(int t);
      tsa_output out;
      accepted.push_back(block_sob);
      while (accepted.size() > 0 && accepted[0] + 400 < t)
        void'(accepted.pop_front());
      last_busy = t;
      slots++;
      for (int b = 0; b < 4; b++) begin
        out = band[b].process_slot(building, block_sob);
        if (band[b].problem != "" && problem == "")
          problem = band[b].problem;
        if (out != null)
          expected[b].push_back(out);
      end
    endfunction

    function void cut(int t);
      dropped_blocks++;
      dropped_blocks_reg.add(t, t + CUT_SLACK, dropped_blocks & 32'hFFFF);
    endfunction

    // one cycle of the top inputs, as sampled at the edge that ends cycle t
    function void step(int t, bit rst_n, bit valid, bit sob, bit cfg, logic [255:0] x, logic [255:0] y);
      // inputs are lost from the first cycle with rst_n low, while the outputs run on until the reset acts.
      // with reset_direct (test_mode) rst_n reaches the registers at the edge that samples it, and the
      // first edge that samples it high takes a word
      if (!rst_n && !in_reset)
        reset_at = t + (reset_direct ? 0 : RESET_ASSERT_CYCLES);
      if (t == reset_at)
        reset();
      if (!rst_n) begin
        in_reset = 1'b1;
        return;
      end
      if (in_reset) begin
        in_reset = 1'b0;
        ignore_until = reset_direct ? t - 1 : t + RESET_RELEASE_CYCLES - 1;
      end
      if (t <= ignore_until)
        return;

      execute(t);

      for (int b = 0; b < 4; b++)
        if (band[b].problem != "" && problem == "")
          problem = band[b].problem;

      if (valid) begin
        if (sob) begin
          if (collecting)
            cut(t);
          collecting = 1'b1;
          word_count = 0;
          block_sob = t;
          building = new();
        end
        if (collecting) begin
          for (int i = 0; i < 8; i++) begin
            building.x[8 * word_count + i] = x[32*i +: 32];
            building.y[8 * word_count + i] = y[32*i +: 32];
          end
          word_count++;
          if (word_count == BLOCK_WORDS) begin
            collecting = 1'b0;
            block_done(t);
          end
        end
      end else begin
        if (collecting) begin
          collecting = 1'b0;
          cut(t);
        end
        if (cfg)
          configuration(t, x[63:0]);
      end
    endfunction

    // compare a reply on band 0 with the oldest one expected
    function string check_reply(int t, logic [47:0] x, logic [47:0] y);
      tsa_reply reply;
      logic [31:0] allowed[$];
      bit any;
      int from;
      int to;
      int order;
      string list;
      bit match;

      if (replies.size() == 0)
        return $sformatf("reply 0x%012h with no read outstanding", x);
      reply = replies.pop_front();
      reply.observed = 1'b1;
      if (reply.executed >= 0)
        in_flight--;
      if (x[47:45] != 3'd0 || y != '0)
        return $sformatf("reply carries x[47:45] 0x%0h and y 0x%012h, both should be zero", x[47:45], y);
      if (x[44:42] != reply.target || x[41:32] != reply.address)
        return $sformatf("reply for target %0d address 0x%03h, expected target %0d address 0x%03h",
                         x[44:42], x[41:32], reply.target, reply.address);
      if (reply.fixed) begin
        if (x[31:0] != reply.value)
          return $sformatf("reply target %0d address 0x%03h data 0x%08h, expected 0x%08h",
                           reply.target, reply.address, x[31:0], reply.value);
        return "";
      end
      if (reply.executed >= 0) begin
        from = reply.executed - reply.slack;
        to = reply.executed + reply.slack;
        order = reply.executed;
      end else begin
        from = reply.arrival + 1;
        to = t;
        order = t + 1000000;
      end
      reply.source.possible(from, to, order, allowed, any);
      if (any)
        return "";
      match = 1'b0;
      list = "";
      foreach (allowed[n]) begin
        if (allowed[n] == x[31:0])
          match = 1'b1;
        list = {list, $sformatf(" 0x%08h", allowed[n])};
      end
      if (!match)
        return $sformatf("reply target %0d address 0x%03h data 0x%08h, expected one of%s",
                         reply.target, reply.address, x[31:0], list);
      return "";
    endfunction
  endclass

endpackage
