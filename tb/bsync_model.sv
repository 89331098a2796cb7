package bsync_model_pkg;

  // TRAINING SEQUENCES
  // Bit 25 holds b(0), the first transmitted bit.
  localparam logic [25:0] TSC_BITS [8] = '{
    26'h0970897, 26'h0B778B7, 26'h10EE90E, 26'h11ED11E,
    26'h06B906B, 26'h13AC13A, 26'h29F629F, 26'h3BC4BBC
  };

  localparam int WORDS_PER_CARRIER = 160;
  localparam int SAMPLES_PER_CARRIER = 2 * WORDS_PER_CARRIER;
  localparam int WINDOW_WORDS = 57;
  localparam int MAX_OFFSET = 103;
  localparam int QUEUE_DEPTH = 14;
  localparam real PI = 3.14159265358979323846;

  typedef struct {
    int  i;
    int  q;
  } sample_t;

  typedef struct {
    int           best;
    int           delay;
    int           quality;
    bit           detected;
    bit           edge_flag;
    int           freq;
    longint       pr;
    longint       pi;
    logic [63:0]  taps;
  } search_result_t;

  // RANDOM NUMBERS
  // A fixed generator keeps a seed's stimulus identical in every simulator.
  class bsync_rng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
      repeat (4) void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int n);
      longint unsigned value;
      if (n <= 1)
        return 0;
      value = next() >> 16;
      return int'(value % longint'(n));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function real uniform();
      longint unsigned value;
      value = next() >> 11;
      return real'(value) / 9007199254740992.0;
    endfunction

    function real gauss();
      real u1;
      real u2;
      u1 = uniform();
      u2 = uniform();
      if (u1 < 1.0e-12)
        u1 = 1.0e-12;
      return $sqrt(-2.0 * $ln(u1)) * $cos(2.0 * PI * u2);
    endfunction
  endclass

  // ARITHMETIC HELPERS
  function automatic longint floor_div(longint a, longint b);
    longint q;
    q = a / b;
    if ((a % b != 0) && ((a < 0) != (b < 0)))
      q = q - 1;
    return q;
  endfunction

  function automatic int clamp(longint value, longint low, longint high);
    if (value < low)
      return int'(low);
    if (value > high)
      return int'(high);
    return int'(value);
  endfunction

  function automatic int training_sign(int code, int index);
    return TSC_BITS[code][25 - index] ? -1 : 1;
  endfunction

  // x conj(j^i) as (re, im)
  function automatic void derotate(int i_value, int q_value, int index, output int re, output int im);
    case (index % 4)
      0: begin re = i_value;  im = q_value;  end
      1: begin re = q_value;  im = -i_value; end
      2: begin re = -i_value; im = -q_value; end
      default: begin re = -q_value; im = i_value; end
    endcase
  endfunction

  // SEARCH ARITHMETIC
  // M(a) > M(b) by exact cross products, with M = 0 where E = 0.
  function automatic bit metric_greater(longint cr_a, longint ci_a, longint e_a,
                                        longint cr_b, longint ci_b, longint e_b);
    longint power_a;
    longint power_b;
    power_a = cr_a * cr_a + ci_a * ci_a;
    power_b = cr_b * cr_b + ci_b * ci_b;
    if (e_a == 0)
      return 1'b0;
    if (e_b == 0)
      return power_a > 0;
    return power_a * e_b > power_b * e_a;
  endfunction

  // The search functions stay out of line (no_inline_task), which keeps the compiled bench small.
  function automatic int frequency_reference(longint pr, longint pi);
    // verilator no_inline_task
    real angle;
    int value;
    if (pr == 0 && pi == 0)
      return 0;
    angle = $atan2(real'(pi), real'(pr)) * 2048.0 / PI;
    value = int'($floor(angle + 0.5));
    value = ((value + 2048) % 4096 + 4096) % 4096 - 2048;
    return value;
  endfunction

  // Circular distance of two 12-bit angles.
  function automatic int angle_distance(int a, int b);
    int d;
    d = ((a - b) % 4096 + 4096) % 4096;
    if (d > 2048)
      d = 4096 - d;
    return d;
  endfunction

  function automatic logic [63:0] pack_taps(longint cr[5], longint ci[5]);
    // verilator no_inline_task
    logic [63:0] word;
    int exponent;
    bit fits;
    exponent = 15;
    for (int e = 0; e <= 15; e++) begin
      fits = 1'b1;
      for (int k = 0; k < 5; k++) begin
        if ((cr[k] >>> e) < -32 || (cr[k] >>> e) > 31)
          fits = 1'b0;
        if ((ci[k] >>> e) < -32 || (ci[k] >>> e) > 31)
          fits = 1'b0;
      end
      if (fits) begin
        exponent = e;
        break;
      end
    end
    word = '0;
    for (int k = 0; k < 5; k++) begin
      longint re_part;
      longint im_part;
      re_part = cr[k] >>> exponent;
      im_part = ci[k] >>> exponent;
      word[12 * k +: 6] = re_part[5:0];
      word[12 * k + 6 +: 6] = im_part[5:0];
    end
    word[63:60] = exponent[3:0];
    return word;
  endfunction

  // Window samples start at slot sample 2w; the caller passes the whole slot.
  // The lag count is an argument so that the lag loop stays a loop in compiled models.
  function automatic search_result_t search(sample_t slot_samples[], int offset, int code, int threshold,
                                            int lag_count = 64);
    // verilator no_inline_task
    search_result_t result;
    longint c1r [64];
    longint c1i [64];
    longint c2r [64];
    longint c2i [64];
    longint energy [64];
    longint tap_r [5];
    longint tap_i [5];
    longint power;
    int w;
    int best;

    w = (offset > MAX_OFFSET) ? MAX_OFFSET : offset;
    for (int k = 0; k < lag_count; k++) begin
      c1r[k] = 0;
      c1i[k] = 0;
      c2r[k] = 0;
      c2i[k] = 0;
      energy[k] = 0;
      for (int i = 0; i < 26; i++) begin
        int index;
        int re;
        int im;
        int sign;
        sample_t x;
        index = 2 * w + k + 2 * i;
        x = slot_samples[index];
        derotate(x.i, x.q, i, re, im);
        sign = training_sign(code, i);
        if (i < 13) begin
          c1r[k] += sign * re;
          c1i[k] += sign * im;
        end else begin
          c2r[k] += sign * re;
          c2i[k] += sign * im;
        end
        energy[k] += longint'(x.i) * x.i + longint'(x.q) * x.q;
      end
    end

    // peak among lags 2 to 61, first of equals
    best = 2;
    for (int k = 3; k <= 61; k++)
      if (metric_greater(c1r[k] + c2r[k], c1i[k] + c2i[k], energy[k],
                         c1r[best] + c2r[best], c1i[best] + c2i[best], energy[best]))
        best = k;

    result.edge_flag = 1'b0;
    for (int n = 0; n < 4; n++) begin
      int k;
      k = (n < 2) ? n : 60 + n;
      if (metric_greater(c1r[k] + c2r[k], c1i[k] + c2i[k], energy[k],
                         c1r[best] + c2r[best], c1i[best] + c2i[best], energy[best]))
        result.edge_flag = 1'b1;
    end

    result.best = best;
    result.delay = 2 * w + best;
    power = (c1r[best] + c2r[best]) * (c1r[best] + c2r[best]) + (c1i[best] + c2i[best]) * (c1i[best] + c2i[best]);
    if (energy[best] == 0)
      result.quality = 0;
    else
      result.quality = clamp((256 * power) / (26 * energy[best]), 0, 255);
    result.detected = result.quality >= threshold;

    for (int n = 0; n < 5; n++) begin
      tap_r[n] = c1r[best - 2 + n] + c2r[best - 2 + n];
      tap_i[n] = c1i[best - 2 + n] + c2i[best - 2 + n];
    end
    result.taps = pack_taps(tap_r, tap_i);

    result.pr = c2r[best] * c1r[best] + c2i[best] * c1i[best];
    result.pi = c2i[best] * c1r[best] - c2r[best] * c1i[best];
    result.freq = frequency_reference(result.pr, result.pi);
    return result;
  endfunction

  // ESTIMATE RECORD
  function automatic logic [63:0] pack_record(int carrier, int slot, int delay, int freq, int quality,
                                              bit detected, bit edge_flag, bit overrun, bit late, int elapsed,
                                              int global_carrier);
    logic [63:0] word;
    word = '0;
    word[2:0] = carrier[2:0];
    word[5:3] = slot[2:0];
    word[14:6] = delay[8:0];
    word[26:15] = freq[11:0];
    word[34:27] = quality[7:0];
    word[35] = detected;
    word[36] = edge_flag;
    word[37] = overrun;
    word[38] = late;
    word[51:39] = elapsed[12:0];
    word[56:52] = global_carrier[4:0];
    return word;
  endfunction

  function automatic int record_freq(logic [63:0] word);
    return int'($signed(word[26:15]));
  endfunction

  function automatic int record_elapsed(logic [63:0] word);
    return int'(word[51:39]);
  endfunction

  // Every field but freq and elapsed, which have their own checks.
  localparam logic [63:0] RECORD_EXACT_MASK = ~(64'h000F_FF80_0000_0000 | 64'h0000_0000_07FF_8000);

  // FRAME-TIMING LOOP
  // corrections: those of the records' slot and the one after, which the records have not seen
  function automatic void loop_update(longint sum, int count, int corrections, int integrator, int kp, int ki,
                                      output int mean, output int integrator_next, output int correction);
    longint quotient;
    int predicted;
    quotient = sum / count;
    mean = clamp(quotient, -2048, 2047);
    predicted = clamp(longint'(mean) - corrections, -2048, 2047);
    integrator_next = clamp(longint'(integrator) + ((ki * predicted) >>> 4), -2048, 2047);
    correction = clamp(longint'((kp * predicted) >>> 4) + integrator_next, -1024, 1023);
  endfunction

  function automatic int loop_error(int stamp, int delay, int sample_period, int burst_time);
    return stamp + int'(floor_div(longint'(delay) * sample_period, 256)) - burst_time;
  endfunction

  // UPLINK GATE
  // Gains g in 0..256 with floor(x g / 256) = y, as [low, high]; empty when low > high.
  function automatic void gain_range(int x, int y, output int low, output int high);
    longint a;
    if (x == 0) begin
      low = (y == 0) ? 0 : 1;
      high = (y == 0) ? 256 : 0;
      return;
    end
    if (x > 0) begin
      low = int'(floor_div(256 * longint'(y) + x - 1, x));
      high = int'(floor_div(256 * (longint'(y) + 1) - 1, x));
    end else begin
      a = -x;
      low = int'(floor_div(256 * (-longint'(y) - 1), a)) + 1;
      high = int'(floor_div(-256 * longint'(y), a));
    end
    if (low < 0)
      low = 0;
    if (high > 256)
      high = 256;
  endfunction

  function automatic int scale_sample(int x, int gain);
    return int'(floor_div(longint'(x) * gain, 256));
  endfunction

  // BURST SYNTHESIS
  // Linear GMSK: symbol m is a(m) j^m, with a half-symbol sample between symbols.
  typedef struct {
    int   code;
    int   delay;                 // slot sample of the training sequence's first symbol
    int   taps;
    real  tap_re [4];
    real  tap_im [4];
    real  step;                  // phase step per sample (frequency offset)
    real  phase;
    real  amplitude;
    real  noise;
  } burst_t;

  function automatic int saturate12(real value);
    longint rounded;
    rounded = longint'($floor(value + 0.5));
    return clamp(rounded, -2048, 2047);
  endfunction

  function automatic void make_burst(bsync_rng rng, burst_t burst, int count, output sample_t samples[]);
    real symbol_re [];
    real symbol_im [];
    real wave_re [];
    real wave_im [];
    int first_symbol;
    int last_symbol;
    int first;
    first = -8;
    first_symbol = int'(floor_div(first - burst.delay, 2)) - 1;
    last_symbol = int'(floor_div(count - burst.delay, 2)) + 1;
    symbol_re = new[last_symbol - first_symbol + 1];
    symbol_im = new[last_symbol - first_symbol + 1];
    for (int m = first_symbol; m <= last_symbol; m++) begin
      int a;
      a = (m >= 0 && m < 26) ? training_sign(burst.code, m) : (rng.chance(50) ? 1 : -1);
      case (((m % 4) + 4) % 4)
        0: begin symbol_re[m - first_symbol] = a;  symbol_im[m - first_symbol] = 0;  end
        1: begin symbol_re[m - first_symbol] = 0;  symbol_im[m - first_symbol] = a;  end
        2: begin symbol_re[m - first_symbol] = -a; symbol_im[m - first_symbol] = 0;  end
        default: begin symbol_re[m - first_symbol] = 0; symbol_im[m - first_symbol] = -a; end
      endcase
    end
    wave_re = new[count - first];
    wave_im = new[count - first];
    for (int p = first; p < count; p++) begin
      int m;
      m = int'(floor_div(p - burst.delay, 2)) - first_symbol;
      if ((p - burst.delay) % 2 == 0) begin
        wave_re[p - first] = symbol_re[m];
        wave_im[p - first] = symbol_im[m];
      end else begin
        wave_re[p - first] = 0.7 * (symbol_re[m] + symbol_re[m + 1]);
        wave_im[p - first] = 0.7 * (symbol_im[m] + symbol_im[m + 1]);
      end
    end
    samples = new[count];
    for (int p = 0; p < count; p++) begin
      real re;
      real im;
      real angle;
      re = 0.0;
      im = 0.0;
      for (int t = 0; t < burst.taps; t++) begin
        re += burst.tap_re[t] * wave_re[p - t - first] - burst.tap_im[t] * wave_im[p - t - first];
        im += burst.tap_re[t] * wave_im[p - t - first] + burst.tap_im[t] * wave_re[p - t - first];
      end
      angle = burst.phase + burst.step * p;
      samples[p].i = saturate12(burst.amplitude * (re * $cos(angle) - im * $sin(angle)) + burst.noise * rng.gauss());
      samples[p].q = saturate12(burst.amplitude * (re * $sin(angle) + im * $cos(angle)) + burst.noise * rng.gauss());
    end
  endfunction

  // A typical burst: a short channel, a small frequency offset and noise.
  function automatic burst_t random_burst(bsync_rng rng, int code, int delay);
    burst_t burst;
    real angle;
    burst.code = code;
    burst.delay = delay;
    burst.taps = rng.range(1, 3);
    for (int t = 0; t < 4; t++) begin
      real size;
      size = (t == 0) ? 1.0 : 0.45 * rng.uniform();
      angle = 2.0 * PI * rng.uniform();
      burst.tap_re[t] = size * $cos(angle);
      burst.tap_im[t] = size * $sin(angle);
    end
    burst.step = 0.012 * (2.0 * rng.uniform() - 1.0);
    burst.phase = 2.0 * PI * rng.uniform();
    burst.amplitude = 500.0 + 300.0 * rng.uniform();
    burst.noise = 10.0 + 40.0 * rng.uniform();
    return burst;
  endfunction

  function automatic void make_noise(bsync_rng rng, real sigma, int count, output sample_t samples[]);
    samples = new[count];
    for (int p = 0; p < count; p++) begin
      samples[p].i = saturate12(sigma * rng.gauss());
      samples[p].q = saturate12(sigma * rng.gauss());
    end
  endfunction

  // SAMPLE WORDS
  function automatic logic [31:0] sample_word(sample_t x, int carrier, bit strobe);
    logic [31:0] word;
    word = '0;
    word[11:0] = x.i[11:0];
    word[23:12] = x.q[11:0];
    word[26:24] = carrier[2:0];
    word[27] = strobe;
    return word;
  endfunction

  // SLOT TIMER EVENTS
  localparam int EVENT_RESET = 0;
  localparam int EVENT_SET = 1;
  localparam int EVENT_CONTROL = 2;
  localparam int EVENT_LENGTH = 3;
  localparam int EVENT_UPDATE_POINT = 4;
  localparam int CONTROL_TIMER = 1;
  localparam int CONTROL_LOOP = 2;
  localparam int CONTROL_GATE = 4;
  // Loop latency from the update point to the new slot length, bounded here, not by the specification.
  localparam int LOOP_LATENCY_MAX = 64;

  // GATE SCHEDULE WORD
  function automatic logic [63:0] schedule_entry(int on_count, int off_count, int ramp, bit enable);
    logic [63:0] value;
    value = '0;
    value[12:0] = on_count[12:0];
    value[28:16] = off_count[12:0];
    value[39:32] = ramp[7:0];
    value[40] = enable;
    return value;
  endfunction

  // AXI RESPONSES
  localparam int RESP_PENDING = -1;
  localparam int RESP_OKAY = 0;
  localparam int RESP_SLVERR = 2;
  localparam int RESP_KILLED = 9;

  // SCOREBOARD TYPES
  typedef struct {
    int           id;
    logic [15:0]  address;
    logic [31:0]  data;
    logic [3:0]   strobe;
    int           address_wait;
    int           data_wait;
    bit           address_shown;
    bit           data_shown;
    bit           address_done;
    bit           data_done;
    longint       accepted;
  } axi_request_t;

  typedef struct {
    int      group;
    longint  strobe_cycle;                 // -1: the stream's reset state
    int      fixed_slot;                   // -1: taken from the slot timer
    int      searches;
    longint  first_complete;
    bit      back_to_back;
    bit      follows;                      // its first search runs right behind the slot before
  } instance_t;

  typedef struct {
    int             group;
    int             carrier;
    int             instance_index;
    int             order;
    longint         complete;
    longint         earliest;
    longint         deadline;
    search_result_t result;
    bit             overrun;
    bit             overrun_unsure;
    bit             late;
    bit             late_unsure;
    int             offset;
    longint         start_low;
    longint         start_high;
    bit             elapsed_unsure;
    bit             elapsed_saturated;             // starts more than 8,191 cycles after the slot's first search
    bit             maybe;
    int             slot;
    int             elapsed_seen;
    bit             verified;
    bit             taps_verified;
  } expected_t;

  typedef struct {
    longint cycle;
    int     carrier;
    int     low;
    int     high;
  } gain_check_t;

  typedef struct {
    longint cycle;
    bit     value;
    bit     used;
  } rf_edge_t;

  typedef struct {
    int      kind;
    longint  low;
    longint  high;
    int      count;
    int      slot;
    int      value;
  } timer_event_t;

  typedef struct {
    longint  cycle;                        // response of the read that first showed the update
    longint  previous_poll;                // start of the last poll that did not show it
    int      total;
    int      records;
    int      mean;
    int      integrator;
    int      correction;
    int      gain;
  } loop_poll_t;

  typedef struct {
    longint  start;                        // cycle of count 0 (running) or of the span start (held)
    longint  stop;
    int      slot;
    int      length;                       // programmed slot length
    int      actual;                       // length including the loop correction
    int      update_point;
    bit      running;
    int      count;                        // held count
    bit      early;                        // a late correction ended the slot at once
    int      early_low;                    // length range of an early slot
    int      early_high;
    longint  late_at;                      // first cycle of the late correction, -1 where it came at the start
    bit      cut;
    int      uncertainty;
    int      poll;
    bit      applied;                      // the update at this slot's point gave the next slot its correction
    int      correction;                   // this slot's own correction
    longint  point;                        // update point in this piece, -1 for none
    int      corrections;                  // corrections of this slot and the one before, at the point
    int      cut_kind;                     // event that cut the slot, -1 at the end of the log
  } tslot_t;

  typedef struct {
    longint at;
    int     value;
  } value_change_t;

  // One AXI transfer of a top register, performed in some cycle of [low, high].
  typedef struct {
    longint      low;
    longint      high;
    logic [31:0] value;
    int          resp;
  } access_t;

  typedef struct {
    longint  cycle;                        // as the bench's timer puts it
    int      uncertainty;
    int      slot;                         // slot number of the timer at the point
    bit      unsure;                       // the point may come anywhere in its slot, or not at all
    int      loop;                         // loop enable at the point: 0, 1, or 2 while a write lands
    int      sure;                         // records of the slot before, surely counted
    int      possible;
    bit      busy;                         // the update of an earlier point may still run
    int      verdict;
    int      started;                      // updates that LOOP_COUNT shows for it, -1 where no reads tell
  } update_point_t;

  localparam int POINT_QUIET = 0;          // loop off
  localparam int POINT_UPDATE = 1;
  localparam int POINT_SKIP = 2;
  localparam int POINT_EITHER = 3;

  typedef struct {
    bit      raise;                        // 1 sets the flag, 0 clears it
    bit      sure;
    longint  low;
    longint  high;
  } flag_event_t;

  typedef struct {
    logic [63:0] value;
    longint      low;
    longint      high;
  } schedule_version_t;

  typedef struct {
    int          group;
    int          word;
    longint      low;
    longint      high;
    logic [63:0] value;
  } window_read_t;

  typedef struct {
    bit      open;
    int      gain;
    longint  time_now;
    int      ramp;
  } gate_state_t;

  typedef struct {
    int      carrier;
    longint  cycle;
    bit      value;
    int      tolerance;
  } gate_edge_t;

  // SCOREBOARD
  // Model state of the streams, the slot timer, the gate and the read-back, with the checks against them.
  class bsync_scoreboard;
    bsync_rng    rng;
    longint      now;
    int          errors;
    bit          verbose;
    logic [31:0] stream_plan [4][longint];

    function new(bsync_rng generator);
      rng = generator;
      now = 0;
      errors = 0;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 80)
        $display("ERROR cycle %0d: %s", now, message);
    endfunction

    function void note(string message);
      $display("NOTE  cycle %0d: %s", now, message);
    endfunction

    // BLOCKING ACCESS
    // The bench raises tick on every clk negedge.
    event        tick;

    task wait_cycles(longint count);
      repeat (count) @(tick);
    endtask

    task wait_until(longint target);
      while (now < target)
        @(tick);
    endtask

    task wait_request(int id);
      while (request_resp[id] == RESP_PENDING)
        @(tick);
    endtask

    task axi_write(input logic [15:0] address, input logic [31:0] data, output int resp);
      int id;
      id = submit_write(address, data);
      wait_request(id);
      resp = request_resp[id];
    endtask

    task axi_read(input logic [15:0] address, output logic [31:0] data, output int resp);
      int id;
      id = submit_read(address);
      wait_request(id);
      resp = request_resp[id];
      data = request_data.exists(id) ? request_data[id] : 'x;
    endtask

    task reg_write(input logic [15:0] address, input logic [31:0] data);
      int resp;
      axi_write(address, data, resp);
      if (resp != RESP_OKAY)
        fail($sformatf("write of %h to %h answered %0d", data, address, resp));
    endtask

    task reg_read(input logic [15:0] address, output logic [31:0] data);
      int resp;
      axi_read(address, data, resp);
      if (resp != RESP_OKAY)
        fail($sformatf("read of %h answered %0d", address, resp));
    endtask

    task reg_expect(input logic [15:0] address, input logic [31:0] expected_value, input string name);
      logic [31:0] data;
      reg_read(address, data);
      if (data !== expected_value)
        fail($sformatf("%s (%h) read %h, expected %h", name, address, data, expected_value));
    endtask

    // AXI REQUESTS
    axi_request_t write_queue [$];
    axi_request_t read_queue [$];
    axi_request_t write_open [$];
    axi_request_t read_open [$];
    int           next_request = 0;
    int           request_resp [int];
    logic [31:0]  request_data [int];
    longint       request_accepted [int];
    longint       request_done [int];
    int           ready_percent = 70;
    int           valid_wait_max = 2;
    int           max_open = 2;

    function int submit_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
      axi_request_t request;
      request = '{default: 0};
      request.id = next_request++;
      request.address = address;
      request.data = data;
      request.strobe = strobe;
      request.address_wait = rng.range(0, valid_wait_max);
      request.data_wait = rng.range(0, valid_wait_max);
      request_resp[request.id] = RESP_PENDING;
      write_queue.push_back(request);
      return request.id;
    endfunction

    function int submit_read(logic [15:0] address);
      axi_request_t request;
      request = '{default: 0};
      request.id = next_request++;
      request.address = address;
      request.address_wait = rng.range(0, valid_wait_max);
      request_resp[request.id] = RESP_PENDING;
      read_queue.push_back(request);
      return request.id;
    endfunction

    instance_t  instances [$];
    expected_t  expected [$];
    int         stream_instance [4];
    sample_t    carrier_samples [4][8][$];
    int         active_offset [4][8];
    int         active_code [4][8];
    bit         window_done [4][8];
    bit         overrun_pending [4][8];
    bit         late_expected [4][8];
    int         late_total [4];
    bit         overrun_unsure_next [4][8];
    int         overrun_total [4];
    int         mirror_offset [4][8];
    int         mirror_code [4][8];
    int         mirror_threshold [4];
    bit         mirror_search [4];
    longint     search_free [4];
    bit         next_back_to_back [4];
    bit         next_follows [4];
    int         lanes = 8;
    int         read_cycles = 211;
    longint     start_low [4][$];                  // earliest and latest start of each queued search
    longint     start_high [4][$];
    longint     free_low [4];                      // earliest cycle the search engine can take the next search
    longint     lock_from [4] = '{-1, -1, -1, -1}; // every write meets the read bank, one every second cycle
    longint     lock_to [4];
    int         late_unsure_total [4];
    longint     dropped [4][$];                    // completion cycles of windows the full queue turned away
    bit         log_words = 1'b0;
    longint     word_cycle [longint];              // by instance, carrier and word: cycle of its second sample

    // Reads of a search in order: word offset from w, or -1 where the read is not issued.
    function int read_word(int index);
      int spread;
      int pass;
      int word;
      spread = (lanes - 1) / 2;
      if (index < spread)
        return index;
      pass = (index - spread) / 26;
      word = (pass * lanes) / 2 + spread + (index - spread) % 26;
      return (word < WINDOW_WORDS) ? word : -1;
    endfunction

    function int issued_reads();
      int count;
      count = 0;
      for (int index = 0; index < read_cycles; index++)
        if (read_word(index) >= 0)
          count++;
      return count;
    endfunction

    function longint word_key(int index, int carrier, int word);
      return (longint'(index) * 8 + carrier) * WORDS_PER_CARRIER + word;
    endfunction

    // Searches of the group that have not started by cycle `at`: surely, and possibly.
    function void waiting_searches(int group, longint at, output int sure, output int possible);
      sure = 0;
      possible = 0;
      for (int n = 0; n < start_low[group].size(); n++) begin
        if (start_low[group][n] > at)
          sure++;
        if (start_high[group][n] >= at)
          possible++;
      end
    endfunction

    function void model_new_instance(int group, longint strobe_cycle, int fixed_slot);
      instance_t entry;
      entry.group = group;
      entry.strobe_cycle = strobe_cycle;
      entry.fixed_slot = fixed_slot;
      entry.searches = 0;
      entry.first_complete = -1;
      entry.back_to_back = next_back_to_back[group];
      entry.follows = next_follows[group];
      next_back_to_back[group] = 1'b0;
      next_follows[group] = 1'b0;
      instances.push_back(entry);
      stream_instance[group] = instances.size() - 1;
      if (verbose && strobe_cycle >= 0)
        note($sformatf("strobe on stream %0d", group));
      for (int c = 0; c < 8; c++) begin
        carrier_samples[group][c].delete();
        window_done[group][c] = 1'b0;
        active_offset[group][c] = mirror_offset[group][c];
        active_code[group][c] = mirror_code[group][c];
      end
    endfunction

    // Samples the stream sends in [from, to]; cycles beyond its plan count as a sample each.
    function int samples_between(int group, longint from, longint to);
      longint last;
      int count;
      last = plan_last_cycle(group);
      count = 0;
      for (longint at = from; at <= to && at <= last; at++)
        if (stream_plan[group].exists(at))
          count++;
      if (to > last)
        count += int'(to - ((last > from) ? last : from));
      return count;
    endfunction

    function void model_search(int group, int carrier);
      expected_t entry;
      sample_t window [];
      int index;
      int sure;
      int possible;
      longint start;
      longint start_earliest;
      index = stream_instance[group];

      // The queue's entries wait beside the staged and the running search, so QUEUE_DEPTH + 1 searches
      // that have not started fill it, and a window that completes then is dropped.
      waiting_searches(group, now, sure, possible);
      if (sure >= QUEUE_DEPTH + 1) begin
        if (verbose)
          note($sformatf("window complete: group %0d carrier %0d dropped, the search queue is full", group, carrier));
        dropped[group].push_back(now);
        return;
      end
      if (possible >= QUEUE_DEPTH + 1)
        fail($sformatf("bench: the search queue of group %0d may be full or not when carrier %0d completes at %0d",
                       group, carrier, now));

      window = new[carrier_samples[group][carrier].size()];
      foreach (window[n])
        window[n] = carrier_samples[group][carrier][n];
      entry = '{default: 0};
      entry.group = group;
      entry.carrier = carrier;
      entry.instance_index = index;
      entry.order = instances[index].searches;
      instances[index].searches++;
      if (instances[index].first_complete < 0)
        instances[index].first_complete = now;
      entry.complete = now;
      entry.result = search(window, active_offset[group][carrier], active_code[group][carrier], mirror_threshold[group]);
      entry.overrun = overrun_pending[group][carrier];
      entry.overrun_unsure = overrun_unsure_next[group][carrier];
      entry.late = late_expected[group][carrier];
      if (entry.late && late_total[group] < 65535)
        late_total[group]++;
      overrun_pending[group][carrier] = 1'b0;
      overrun_unsure_next[group][carrier] = 1'b0;
      // Bound on the record time: a read yields at most once for each word written while the search runs,
      // so at most half the samples of the stream arrive as stalls; 300 cycles of pipeline follow.
      start = (now + 12 > search_free[group]) ? now + 12 : search_free[group];
      if (lock_from[group] >= 0 && now >= lock_from[group] && now <= lock_to[group]) begin
        int locked;
        bit follows;
        // Every read that meets a write yields, so reads fall between the writes and a search takes
        // read_cycles + issued reads. One started from idle may begin between two writes and take a cycle less.
        locked = read_cycles + issued_reads();
        follows = now + 12 <= free_low[group];
        start_earliest = (now > free_low[group]) ? now : free_low[group];
        if (start + locked <= lock_to[group]) begin
          free_low[group] = start_earliest + locked - (follows ? 0 : 1);
          search_free[group] = start + locked;
        end else begin
          // the reads up to the last write still yield to every write
          free_low[group] = (start_earliest + locked - 1 < lock_to[group]) ? start_earliest + locked - 1 : lock_to[group];
          if (free_low[group] < start_earliest + read_cycles - 2)
            free_low[group] = start_earliest + read_cycles - 2;
          search_free[group] = start + locked + 2;
        end
        entry.earliest = free_low[group];
      end else begin
        search_free[group] = start + read_cycles + (samples_between(group, start, start + 2 * read_cycles) + 1) / 2 + 24;
        start_earliest = now;
        if (start_low[group].size() > 0 && start_low[group][start_low[group].size() - 1] + read_cycles - 4 > now)
          start_earliest = start_low[group][start_low[group].size() - 1] + read_cycles - 4;
        free_low[group] = start_earliest + read_cycles - 4;
        entry.earliest = now + read_cycles - 4;
      end
      entry.offset = active_offset[group][carrier] > MAX_OFFSET ? MAX_OFFSET : active_offset[group][carrier];
      entry.start_low = start_earliest;
      entry.start_high = start;
      start_low[group].push_back(start_earliest);
      start_high[group].push_back(start);
      while (start_high[group].size() > 0 && start_high[group][0] + 20 * read_cycles < now) begin
        void'(start_low[group].pop_front());
        void'(start_high[group].pop_front());
      end
      entry.deadline = search_free[group] + 300;
      entry.slot = -1;
      entry.elapsed_seen = -1;
      expected.push_back(entry);
      if (verbose)
        note($sformatf("window complete: group %0d carrier %0d, search %0d of its slot, quality %0d delay %0d, start %0d..%0d",
                       group, carrier, entry.order, entry.result.quality, entry.result.delay, start_earliest, start));
    endfunction

    function void model_sample(int group, logic [31:0] word);
      int carrier;
      int offset;
      sample_t x;
      carrier = word[26:24];
      if (word[27])
        model_new_instance(group, now, -1);
      offset = active_offset[group][carrier] > MAX_OFFSET ? MAX_OFFSET : active_offset[group][carrier];
      if (carrier_samples[group][carrier].size() < SAMPLES_PER_CARRIER) begin
        x.i = int'($signed(word[11:0]));
        x.q = int'($signed(word[23:12]));
        carrier_samples[group][carrier].push_back(x);
        if (log_words && carrier_samples[group][carrier].size() % 2 == 0)
          word_cycle[word_key(stream_instance[group], carrier, carrier_samples[group][carrier].size() / 2 - 1)] = now;
        if (!window_done[group][carrier] && carrier_samples[group][carrier].size() == 2 * (offset + WINDOW_WORDS)) begin
          window_done[group][carrier] = 1'b1;
          if (mirror_search[group])
            model_search(group, carrier);
        end
      end else begin
        if (overrun_total[group] < 65535)
          overrun_total[group]++;
        if (!overrun_pending[group][carrier])
          for (int n = expected.size() - 1; n >= 0 && n >= expected.size() - 64; n--)
            if (expected[n].group == group && expected[n].carrier == carrier && expected[n].deadline >= now) begin
              expected[n].overrun_unsure = 1'b1;
              overrun_unsure_next[group][carrier] = 1'b1;
            end
        overrun_pending[group][carrier] = 1'b1;
      end
    endfunction

    function void model_reset_mirrors();
      for (int g = 0; g < 4; g++) begin
        for (int c = 0; c < 8; c++) begin
          mirror_offset[g][c] = 45;
          mirror_code[g][c] = 0;
          overrun_pending[g][c] = 1'b0;
          overrun_unsure_next[g][c] = 1'b0;
          late_expected[g][c] = 1'b0;
        end
        mirror_threshold[g] = 8'h40;
        mirror_search[g] = 1'b1;
        overrun_total[g] = 0;
        late_total[g] = 0;
        late_unsure_total[g] = 0;
      end
    endfunction

    // Records still in flight when the core reset falls may or may not reach the store.
    function void model_core_reset(longint release_cycle);
      foreach (expected[n])
        if (expected[n].deadline >= now - 2)
          expected[n].maybe = 1'b1;
      model_reset_mirrors();
      for (int g = 0; g < 4; g++) begin
        search_free[g] = release_cycle;
        free_low[g] = release_cycle;
        start_low[g].delete();
        start_high[g].delete();
        model_new_instance(g, -1, 0);
      end
    endfunction

    // Carrier c's sample n is sent at base + floor((first + n) numerator / denominator) + spacing c.
    sample_t slot_content [8][];

    function void plan_slot(int group, longint base, longint first, int numerator, int denominator,
                                      int spacing, bit strobe);
      int longest;
      int strobe_carrier;
      longint strobe_at;
      longest = 0;
      strobe_carrier = -1;
      strobe_at = 0;
      for (int c = 0; c < 8; c++) begin
        longint at;
        if (slot_content[c].size() > longest)
          longest = slot_content[c].size();
        if (slot_content[c].size() > 0) begin
          at = base + floor_div(first * numerator, denominator) + spacing * c;
          if (strobe_carrier < 0 || at < strobe_at) begin
            strobe_carrier = c;
            strobe_at = at;
          end
        end
      end
      for (int n = 0; n < longest; n++)
        for (int c = 0; c < 8; c++)
          if (n < slot_content[c].size()) begin
            longint at;
            at = base + floor_div((first + n) * numerator, denominator) + spacing * c;
            if (stream_plan[group].exists(at))
              fail($sformatf("bench: two samples planned in cycle %0d on stream %0d", at, group));
            stream_plan[group][at] = sample_word(slot_content[c][n], c, strobe && n == 0 && c == strobe_carrier);
          end
    endfunction

    // A schedule word as written by the high half at request `high_id`.
    function void schedule_written(int word, logic [63:0] value, int high_id);
      schedule_version_t version;
      version.value = value;
      version.low = request_accepted[high_id];
      version.high = request_done[high_id];
      schedule_versions[word].push_back(version);
    endfunction

    function void set_mirror(int group, int carrier, int code, int offset);
      mirror_offset[group][carrier] = offset;
      mirror_code[group][carrier] = code;
    endfunction

    function bit take_planned(int group, longint at, output logic [31:0] word);
      if (!stream_plan[group].exists(at))
        return 1'b0;
      word = stream_plan[group][at];
      stream_plan[group].delete(at);
      return 1'b1;
    endfunction

    // The sample goes into the first free cycle at or after `at`; returns that cycle.
    function longint plan_sample(int group, longint at, logic [31:0] word);
      while (stream_plan[group].exists(at))
        at++;
      stream_plan[group][at] = word;
      return at;
    endfunction

    function void clear_plans_from(longint from);
      for (int g = 0; g < 4; g++) begin
        longint at;
        while (stream_plan[g].last(at) && at >= from)
          stream_plan[g].delete(at);
      end
    endfunction

    function void clear_content();
      for (int c = 0; c < 8; c++)
        slot_content[c] = new[0];
    endfunction

    function void content_burst(int carrier, int count, int code, int delay);
      burst_t burst;
      burst = random_burst(rng, code, delay);
      make_burst(rng, burst, count, slot_content[carrier]);
    endfunction

    function longint plan_last_cycle(int group);
      longint last;
      if (!stream_plan[group].last(last))
        last = -1;
      return last;
    endfunction

    gain_check_t gain_checks [$];
    gain_check_t uplink_log [$];                  // every uplink sample of the carriers in uplink_logged
    bit          uplink_logged [32];

    // Keyed arrays: an unpacked array of more than 32 queues loses entries on push_back in some simulators.
    rf_edge_t    rf_edges [int][$];

    function void add_edge(int carrier, longint at, bit value);
      rf_edge_t edge_entry;
      edge_entry.cycle = at;
      edge_entry.value = value;
      edge_entry.used = 1'b0;
      rf_edges[carrier].push_back(edge_entry);
    endfunction

    function bit rf_value_at(int carrier, longint at);
      if (!rf_edges.exists(carrier))
        return 1'b0;
      for (int n = rf_edges[carrier].size() - 1; n >= 0; n--)
        if (rf_edges[carrier][n].cycle <= at)
          return rf_edges[carrier][n].value;
      return 1'b0;
    endfunction

    function bit rf_steady(int carrier, longint from, longint to);
      if (!rf_edges.exists(carrier))
        return 1'b1;
      for (int n = rf_edges[carrier].size() - 1; n >= 0; n--) begin
        if (rf_edges[carrier][n].cycle <= from)
          return 1'b1;
        if (rf_edges[carrier][n].cycle <= to)
          return 1'b0;
      end
      return 1'b1;
    endfunction

    // A gain is pinned only where rf_gate shows a long steady state around the word.
    function void gain_check_due();
      while (gain_checks.size() > 0 && gain_checks[0].cycle + 300 < now) begin
        gain_check_t check;
        check = gain_checks.pop_front();
        if (rf_steady(check.carrier, check.cycle - 12, check.cycle + 12) && !rf_value_at(check.carrier, check.cycle)) begin
          if (check.low != 0)
            fail($sformatf("uplink sample of carrier %0d at cycle %0d scaled by %0d..%0d while its gate is closed",
                           check.carrier, check.cycle, check.low, check.high));
        end else if (rf_steady(check.carrier, check.cycle - 280, check.cycle + 280) && rf_value_at(check.carrier, check.cycle)) begin
          if (check.high != 256)
            fail($sformatf("uplink sample of carrier %0d at cycle %0d scaled by %0d..%0d with its gate fully open",
                           check.carrier, check.cycle, check.low, check.high));
        end
      end
    endfunction

    function void check_uplink_word(logic [127:0] in_word, logic [127:0] out_word);
      int low [32];
      int high [32];
      bit seen [32];
      for (int k = 0; k < 4; k++) begin
        logic [31:0] in_sample;
        logic [31:0] out_sample;
        int carrier;
        int i_low;
        int i_high;
        int q_low;
        int q_high;
        in_sample = in_word[32 * k +: 32];
        out_sample = out_word[32 * k +: 32];
        carrier = in_sample[28:24];
        if (out_sample[31:24] !== in_sample[31:24])
          fail($sformatf("uplink sample %0d carrier and reserved bits %h, sent %h", k, out_sample[31:24], in_sample[31:24]));
        gain_range(int'($signed(in_sample[11:0])), int'($signed(out_sample[11:0])), i_low, i_high);
        gain_range(int'($signed(in_sample[23:12])), int'($signed(out_sample[23:12])), q_low, q_high);
        if (q_low > i_low)
          i_low = q_low;
        if (q_high < i_high)
          i_high = q_high;
        if (seen[carrier]) begin
          if (low[carrier] > i_low)
            i_low = low[carrier];
          if (high[carrier] < i_high)
            i_high = high[carrier];
        end
        seen[carrier] = 1'b1;
        low[carrier] = i_low;
        high[carrier] = i_high;
        if (i_low > i_high)
          fail($sformatf("uplink sample %0d (carrier %0d) in %h out %h: no gain 0..256 gives it, or two samples of one carrier disagree",
                         k, carrier, in_sample, out_sample));
      end
      for (int c = 0; c < 32; c++)
        if (seen[c] && low[c] <= high[c]) begin
          gain_check_t check;
          check.cycle = now;
          check.carrier = c;
          check.low = low[c];
          check.high = high[c];
          gain_checks.push_back(check);
          if (uplink_logged[c])
            uplink_log.push_back(check);
        end
    endfunction

    timer_event_t timer_events [$];
    loop_poll_t   loop_polls [$];
    tslot_t       tslots [$];
    int           control_mirror = 0;
    int           slot_length_mirror = 6000;
    int           update_point_mirror = 5800;
    int           burst_time_mirror = 2342;
    int           sample_period_mirror = 16'h1333;
    int           loop_gain_mirror = 16'h0210;

    value_change_t burst_history [$];
    value_change_t period_history [$];

    function void value_change(inout value_change_t history[$], input int value);
      value_change_t entry;
      entry.at = now;
      entry.value = value;
      history.push_back(entry);
    endfunction

    function int value_at(input value_change_t history[$], input longint at, input int fallback);
      int value;
      value = fallback;
      foreach (history[n])
        if (history[n].at <= at)
          value = history[n].value;
      return value;
    endfunction

    function void timer_event(int kind, longint low, longint high, int count, int slot, int value);
      timer_event_t entry;
      entry.kind = kind;
      entry.low = low;
      entry.high = high;
      entry.count = count;
      entry.slot = slot;
      entry.value = value;
      timer_events.push_back(entry);
    endfunction

    function void push_tslot(longint start, longint stop, int slot, int length, int actual, int update_point,
                             bit running, int count, bit cut, int uncertainty, int cut_kind = -1);
      tslot_t entry;
      entry = '{default: 0};
      entry.start = start;
      entry.stop = stop;
      entry.slot = slot;
      entry.length = length;
      entry.actual = actual;
      entry.update_point = update_point;
      entry.running = running;
      entry.count = count;
      entry.cut = cut;
      entry.uncertainty = uncertainty;
      entry.poll = -1;
      entry.late_at = -1;
      entry.point = -1;
      entry.cut_kind = cut_kind;
      tslots.push_back(entry);
    endfunction

    bit predicting = 1'b0;                 // a rebuild ahead of time reports nothing

    // Corrected length, limited as the timer limits it
    function int corrected_length(int length, int correction);
      return (length + correction > 8192) ? 8192 : length + correction;
    endfunction

    // The update at the point of slot s sets the correction of slot s + 1. One that is ready before
    // s + 1 starts waits for it; a later one takes effect at once and may end s + 1 in the next cycle.
    function void rebuild_timer(longint limit);
      bit running;
      int count;
      int slot;
      int length;
      int update_point;
      longint origin;
      longint span_from;
      int uncertainty;
      int poll;
      bit loop_on;
      bit point_done;
      longint point_at;
      int point_poll;
      bit point_applied;
      int point_corrections;
      int correction;                      // the current slot's
      int previous_correction;
      int next_correction;
      bit late;                            // next_correction reaches the next slot after its start
      longint late_low;
      longint late_high;
      bit slot_late;
      longint slot_late_low;
      longint slot_late_high;
      bit slot_early;
      int early_low;
      int early_high;
      int actual;
      loop_on = 1'b0;
      running = 1'b0;
      count = 0;
      slot = 0;
      length = 6000;
      update_point = 5800;
      origin = 0;
      span_from = 0;
      uncertainty = 0;
      poll = 0;
      point_done = 1'b0;
      point_at = -1;
      point_poll = -1;
      point_applied = 1'b0;
      point_corrections = 0;
      correction = 0;
      previous_correction = 0;
      next_correction = 0;
      late = 1'b0;
      late_low = 0;
      late_high = 0;
      slot_late = 1'b0;
      slot_late_low = 0;
      slot_late_high = 0;
      tslots.delete();
      for (int n = 0; n <= timer_events.size(); n++) begin
        timer_event_t event_entry;
        longint at;
        bit cuts;
        int cut_kind;
        cut_kind = -1;
        if (n < timer_events.size()) begin
          event_entry = timer_events[n];
          cut_kind = event_entry.kind;
          at = (event_entry.low + event_entry.high) / 2;
          if (at > limit)
            at = limit;
          cuts = event_entry.kind == EVENT_RESET || event_entry.kind == EVENT_SET ||
                 (event_entry.kind == EVENT_CONTROL && running != ((event_entry.value & CONTROL_TIMER) != 0));
        end else begin
          at = limit;
          cuts = 1'b1;
        end

        // slots up to this event
        if (running) begin
          forever begin
            actual = corrected_length(length, correction);
            slot_early = 1'b0;
            early_low = actual;
            early_high = actual;
            if (slot_late) begin
              int low_end;
              int high_end;
              low_end = int'(slot_late_low - origin) + 2;
              high_end = int'(slot_late_high - origin) + 2;
              if (low_end < 1)
                low_end = 1;
              if (actual < high_end) begin
                slot_early = 1'b1;
                early_low = (actual > low_end) ? actual : low_end;
                early_high = high_end;
                actual = (early_low + early_high) / 2;
              end
            end

            // the point: count at UPDATE_POINT, or the slot's last cycle
            if (!point_done) begin
              point_at = origin + ((update_point < actual) ? update_point : actual - 1);
              if (point_at < span_from)
                point_at = span_from;
            end
            if (!point_done && point_at < at) begin
              point_done = 1'b1;
              point_poll = -1;
              point_applied = 1'b0;
              point_corrections = previous_correction + correction;
              next_correction = 0;
              late = 1'b0;
              while (poll < loop_polls.size() && loop_polls[poll].cycle <= point_at) begin
                if (!predicting)
                  fail($sformatf("loop update seen at cycle %0d with no update point before it", loop_polls[poll].cycle));
                poll++;
              end
              // An update shows in the first LOOP_COUNT poll after it, so the poll belongs to this point
              // when the read before it may have come ahead of the update.
              if (poll < loop_polls.size() && loop_polls[poll].previous_poll <= point_at + LOOP_LATENCY_MAX) begin
                point_poll = poll;
                poll++;
              end
              if (point_poll >= 0 && loop_polls[point_poll].records > 0 && loop_on) begin
                longint ready;
                point_applied = 1'b1;
                next_correction = loop_polls[point_poll].correction;
                ready = point_at + LOOP_LATENCY_MAX;
                if (loop_polls[point_poll].cycle < ready)
                  ready = loop_polls[point_poll].cycle;
                if (ready >= origin + actual) begin
                  late = 1'b1;
                  late_low = point_at + 4;
                  late_high = ready;
                end
              end
            end

            if (origin + actual > at) begin
              if (cuts)
                record_piece(origin, at, slot, length, actual, update_point, 1'b1, cut_kind, uncertainty, point_done, point_at,
                             point_poll, point_applied, point_corrections, correction, slot_early, early_low, early_high,
                             slot_late, slot_late_low);
              break;
            end
            record_piece(origin, origin + actual, slot, length, actual, update_point, 1'b0, -1, uncertainty, point_done, point_at,
                         point_poll, point_applied, point_corrections, correction, slot_early, early_low, early_high,
                         slot_late, slot_late_low);
            if (slot_early)
              uncertainty += (early_high - early_low) / 2 + 1;
            origin += actual;
            span_from = origin;
            slot = (slot + 1) % 8;
            previous_correction = correction;
            correction = next_correction;
            slot_late = late;
            slot_late_low = late_low;
            slot_late_high = late_high;
            next_correction = 0;
            late = 1'b0;
            point_done = 1'b0;
            point_poll = -1;
            point_applied = 1'b0;
          end
          if (cuts)
            count = int'(at - origin);
        end else if (cuts && at > origin)
          push_tslot(origin, at, slot, length, length, update_point, 1'b0, count, 1'b1, uncertainty, cut_kind);

        if (n == timer_events.size())
          break;
        case (event_entry.kind)
          EVENT_RESET: begin
            running = 1'b0;
            loop_on = 1'b0;
            count = 0;
            slot = 0;
            length = 6000;
            update_point = 5800;
            origin = at;
            span_from = at;
            uncertainty = 0;
            correction = 0;
            previous_correction = 0;
            next_correction = 0;
            late = 1'b0;
            slot_late = 1'b0;
            point_done = 1'b0;
            point_poll = -1;
            point_applied = 1'b0;
            while (poll < loop_polls.size() && loop_polls[poll].cycle <= at)
              poll++;
          end
          // A count at or past the slot's last one ends the slot in the next cycle.
          EVENT_SET: begin
            int last;
            last = corrected_length(length, correction) - 1;
            count = (event_entry.count < last) ? event_entry.count : last;
            slot = event_entry.slot;
            uncertainty = int'(event_entry.high - event_entry.low) / 2 + 3;
            origin = running ? at - count : at;
            span_from = at;
          end
          EVENT_CONTROL: begin
            bit enable;
            enable = (event_entry.value & CONTROL_TIMER) != 0;
            loop_on = (event_entry.value & CONTROL_LOOP) != 0;
            // a held count at or past the slot's last one ends the slot in the next cycle
            if (enable && !running) begin
              int last;
              last = corrected_length(length, correction) - 1;
              if (count > last)
                count = last;
              running = 1'b1;
              origin = at - count;
              span_from = at;
              uncertainty = int'(event_entry.high - event_entry.low) / 2 + 3;
            end else if (!enable && running) begin
              running = 1'b0;
              origin = at;
            end
          end
          EVENT_LENGTH:
            length = event_entry.value;
          EVENT_UPDATE_POINT:
            update_point = event_entry.value;
          default: ;
        endcase
      end
    endfunction

    function void record_piece(longint start, longint stop, int slot, int length, int actual, int update_point, bit cut,
                               int cut_kind, int uncertainty, bit point_done, longint point_at, int point_poll,
                               bit point_applied, int point_corrections, int correction, bit early, int early_low,
                               int early_high, bit late, longint late_low);
      push_tslot(start, stop, slot, length, actual, update_point, 1'b1, 0, cut, uncertainty, cut_kind);
      tslots[tslots.size() - 1].correction = correction;
      tslots[tslots.size() - 1].early = early;
      tslots[tslots.size() - 1].early_low = early_low;
      tslots[tslots.size() - 1].early_high = early_high;
      tslots[tslots.size() - 1].late_at = late ? late_low : -1;
      if (point_done && point_at >= start && point_at < stop) begin
        tslots[tslots.size() - 1].point = point_at;
        tslots[tslots.size() - 1].poll = point_poll;
        tslots[tslots.size() - 1].applied = point_applied;
        tslots[tslots.size() - 1].corrections = point_corrections;
      end
    endfunction

    function void dump_timer();
      foreach (loop_polls[n])
        note($sformatf("loop poll %0d at %0d: total %0d records %0d error %0d F %0d correction %0d", n, loop_polls[n].cycle,
                       loop_polls[n].total, loop_polls[n].records, loop_polls[n].mean, loop_polls[n].integrator, loop_polls[n].correction));
      foreach (tslots[k])
        note($sformatf("timer slot %0d: %0d..%0d slot %0d length %0d actual %0d running %0d early %0d (%0d..%0d) late %0d cut %0d point %0d poll %0d applied %0d correction %0d",
                       k, tslots[k].start, tslots[k].stop, tslots[k].slot, tslots[k].length, tslots[k].actual,
                       tslots[k].running, tslots[k].early, tslots[k].early_low, tslots[k].early_high, tslots[k].late_at,
                       tslots[k].cut, tslots[k].point, tslots[k].poll, tslots[k].applied, tslots[k].correction));
    endfunction

    // A piece that follows a set or a start covers the cycles from the cut before it, not from its count 0.
    function int tslot_at(longint at);
      for (int k = tslots.size() - 1; k >= 0; k--) begin
        longint from;
        from = (k > 0 && tslots[k - 1].cut && tslots[k - 1].stop > tslots[k].start) ? tslots[k - 1].stop : tslots[k].start;
        if (from <= at && (at < tslots[k].stop || k == tslots.size() - 1))
          return k;
      end
      return -1;
    endfunction

    // The slot number filled into a strobe and its time stamp.
    function void strobe_fill(longint strobe_cycle, output int slot, output int stamp, output int uncertainty,
                              input bit quiet = 1'b0);
      int k;
      int count;
      int length;
      k = tslot_at(strobe_cycle + 1);
      if (k < 0) begin
        slot = 0;
        stamp = 0;
        uncertainty = 0;
        return;
      end
      if (tslots[k].running) begin
        count = int'(strobe_cycle + 1 - tslots[k].start);
        length = (tslots[k].late_at >= 0 && strobe_cycle + 1 < tslots[k].late_at) ? tslots[k].length : tslots[k].actual;
      end else begin
        count = tslots[k].count;
        length = tslots[k].length;
      end
      uncertainty = tslots[k].uncertainty + 2;
      if (!quiet && tslots[k].running && (count - length / 2 < uncertainty + 2) && (length / 2 - count < uncertainty + 2))
        fail($sformatf("bench: strobe at cycle %0d falls too near the half slot (count %0d of %0d)", strobe_cycle, count, length));
      if (count < length / 2) begin
        slot = tslots[k].slot;
        stamp = count;
      end else begin
        slot = (tslots[k].slot + 1) % 8;
        stamp = count - length;
      end
    endfunction

    schedule_version_t schedule_versions [int][$];

    // Versions that may be in force for a slot whose words were fetched in [from, to].
    function void schedule_candidates(int word, longint from, longint to, output logic [63:0] values[$]);
      int floor_index;
      values.delete();
      if (!schedule_versions.exists(word))
        return;
      floor_index = -1;
      for (int n = 0; n < schedule_versions[word].size(); n++)
        if (schedule_versions[word][n].high < from)
          floor_index = n;
      if (floor_index >= 0)
        values.push_back(schedule_versions[word][floor_index].value);
      for (int n = floor_index + 1; n < schedule_versions[word].size(); n++)
        if (schedule_versions[word][n].low <= to)
          values.push_back(schedule_versions[word][n].value);
    endfunction

    window_read_t estimate_reads [$];
    window_read_t tap_reads [$];

    function longint records_deadline();
      longint last;
      last = 0;
      foreach (expected[n])
        if (expected[n].deadline > last)
          last = expected[n].deadline;
      return last;
    endfunction

    // RECORD CHECKS
    int  records_checked = 0;
    int  taps_checked = 0;
    int  largest_elapsed = 0;

    function void resolve_slots();
      for (int n = 0; n < expected.size(); n++) begin
        instance_t entry;
        entry = instances[expected[n].instance_index];
        if (entry.fixed_slot >= 0)
          expected[n].slot = entry.fixed_slot;
        else begin
          int slot;
          int stamp;
          int uncertainty;
          strobe_fill(entry.strobe_cycle, slot, stamp, uncertainty);
          expected[n].slot = slot;
        end
      end
    endfunction

    function int store_word_of(int n);
      return 8 * (8 * expected[n].group + expected[n].carrier) + expected[n].slot;
    endfunction

    function bit record_matches(logic [63:0] actual, int n, output string why);
      logic [63:0] model;
      logic [63:0] mask;
      expected_t entry;
      int lowest;
      longint highest;
      entry = expected[n];
      model = pack_record(entry.carrier, entry.slot, entry.result.delay, entry.result.freq, entry.result.quality,
                          entry.result.detected, entry.result.edge_flag, entry.overrun, entry.late, 0,
                          8 * entry.group + entry.carrier);
      mask = RECORD_EXACT_MASK;
      if (entry.overrun_unsure)
        mask[37] = 1'b0;
      if (entry.late_unsure)
        mask[38] = 1'b0;
      why = "";
      if ((actual & mask) !== (model & mask)) begin
        why = $sformatf("fields %h, model %h (carrier/slot/delay/quality/detected/edge/overrun/late/global)", actual & mask, model & mask);
        return 1'b0;
      end
      if (angle_distance(record_freq(actual), entry.result.freq) > 2) begin
        why = $sformatf("freq %0d, model %0d (Pr %0d Pi %0d)", record_freq(actual), entry.result.freq, entry.result.pr, entry.result.pi);
        return 1'b0;
      end
      lowest = (entry.order + 1) * (read_cycles - 2);
      highest = entry.deadline - instances[entry.instance_index].first_complete;
      if (entry.elapsed_saturated)
        lowest = 8191;
      if (highest > 8191)
        highest = 8191;
      if (lowest > 8191)
        lowest = 8191;
      if (!entry.elapsed_unsure && (record_elapsed(actual) < lowest || record_elapsed(actual) > highest)) begin
        why = $sformatf("elapsed %0d outside %0d..%0d for search %0d of its slot", record_elapsed(actual), lowest, highest, entry.order);
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // Each read must show the newest record surely written before it or one that may have been written since.
    // Reads that met a word while a newer search could be writing it; either version then passes whole.
    int records_in_rewrite = 0;
    int taps_in_rewrite = 0;

    function void check_window_reads(bit taps);
      int versions [int][$];
      int unchecked;
      unchecked = 0;
      foreach (expected[n]) begin
        int key;
        key = store_word_of(n);
        if (taps)
          key = 64 * expected[n].group + 8 * expected[n].carrier + expected[n].slot;
        versions[key].push_back(n);
      end
      for (int r = 0; r < (taps ? tap_reads.size() : estimate_reads.size()); r++) begin
        window_read_t read_entry;
        int key;
        int floor_index;
        bit matched;
        string why;
        string first_why;
        read_entry = taps ? tap_reads[r] : estimate_reads[r];
        key = taps ? 64 * read_entry.group + read_entry.word : read_entry.word;
        if (!versions.exists(key)) begin
          unchecked++;
          continue;
        end
        floor_index = -1;
        for (int v = 0; v < versions[key].size(); v++) begin
          int n;
          n = versions[key][v];
          if (!expected[n].maybe && expected[n].deadline < read_entry.low)
            floor_index = v;
        end
        matched = 1'b0;
        first_why = "";
        for (int v = 0; v < versions[key].size(); v++) begin
          int n;
          bit same;
          n = versions[key][v];
          if (matched || (floor_index >= 0 && v < floor_index) || expected[n].earliest > read_entry.high)
            continue;
          if (taps) begin
            same = read_entry.value === expected[n].result.taps;
            why = $sformatf("taps %h, model %h", read_entry.value, expected[n].result.taps);
          end else
            same = record_matches(read_entry.value, n, why);
          if (same) begin
            matched = 1'b1;
            if (v >= floor_index && floor_index >= 0) begin
              if (taps)
                expected[n].taps_verified = 1'b1;
              else begin
                expected[n].verified = 1'b1;
                expected[n].elapsed_seen = record_elapsed(read_entry.value);
                if (expected[n].elapsed_seen > largest_elapsed)
                  largest_elapsed = expected[n].elapsed_seen;
              end
            end
          end else if (first_why == "")
            first_why = why;
        end
        if (floor_index < 0 && !matched)
          unchecked++;
        else if (!matched) begin
          expected_t entry;
          entry = expected[versions[key][floor_index]];
          fail($sformatf("%s read of group %0d carrier %0d slot %0d (word %0d) at cycles %0d..%0d: %s",
                         taps ? "tap" : "estimate", entry.group, entry.carrier, entry.slot, read_entry.word,
                         read_entry.low, read_entry.high, first_why));
        end else begin
          bit rewriting;
          rewriting = 1'b0;
          for (int v = floor_index + 1; v < versions[key].size(); v++)
            if (floor_index >= 0 && expected[versions[key][v]].earliest <= read_entry.high)
              rewriting = 1'b1;
          if (taps) begin
            taps_checked++;
            taps_in_rewrite += rewriting;
          end else begin
            records_checked++;
            records_in_rewrite += rewriting;
          end
        end
      end
    endfunction

    function void check_spacing();
      foreach (instances[i])
        if (instances[i].back_to_back) begin
          int previous;
          previous = -1;
          foreach (expected[n])
            if (expected[n].instance_index == i) begin
              if (expected[n].elapsed_seen < 0)
                fail($sformatf("back-to-back search %0d of group %0d carrier %0d was never read back",
                               expected[n].order, expected[n].group, expected[n].carrier));
              else if (expected[n].elapsed_unsure)
                continue;
              else if (previous >= 0) begin
                int gap;
                gap = expected[n].elapsed_seen - previous;
                if (gap < read_cycles - 2 || gap > read_cycles + 2)
                  fail($sformatf("records of back-to-back searches %0d cycles apart, expected %0d within 2 (group %0d carrier %0d)",
                                 gap, read_cycles, expected[n].group, expected[n].carrier));
              end
              previous = expected[n].elapsed_seen;
            end
        end

      // A slot whose first search starts in the cycle after the last read of the slot before, with no write to a
      // bank that it reads, runs on the same spacing: its elapsed, counted from its own start, matches the time
      // from start to record of a back-to-back search before it, within 2 cycles for each record between.
      foreach (instances[i])
        if (instances[i].follows) begin
          int earlier;
          int last;
          int first;
          int searches;
          earlier = -1;
          for (int j = 0; j < i; j++)
            if (instances[j].group == instances[i].group)
              earlier = j;
          last = -1;
          first = -1;
          searches = 0;
          foreach (expected[n]) begin
            if (earlier >= 0 && expected[n].instance_index == earlier) begin
              searches++;
              if (!expected[n].elapsed_unsure && (last < 0 || expected[n].order > expected[last].order))
                last = n;
            end
            if (expected[n].instance_index == i && expected[n].order == 0)
              first = n;
          end
          if (earlier < 0 || !instances[earlier].back_to_back || last < 0 || first < 0)
            fail($sformatf("bench: the slot of group %0d at cycle %0d has no back-to-back slot before it",
                           instances[i].group, instances[i].strobe_cycle));
          else if (expected[last].elapsed_seen < 0 || expected[first].elapsed_seen < 0)
            fail($sformatf("search of group %0d carrier %0d that follows the slot before was never read back",
                           expected[first].group, expected[first].carrier));
          else begin
            int latency;
            int margin;
            latency = expected[last].elapsed_seen - expected[last].order * read_cycles;
            margin = 2 * (searches - expected[last].order);
            if (expected[first].elapsed_seen < latency - margin || expected[first].elapsed_seen > latency + margin)
              fail($sformatf("first search of a slot that follows the slot before: elapsed %0d, expected %0d within %0d (group %0d carrier %0d)",
                             expected[first].elapsed_seen, latency, margin, expected[first].group, expected[first].carrier));
          end
        end
    endfunction

    // A record or tap word that a later search of the same carrier and slot
    // number has overwritten can no longer be read, so only the newest counts.
    function bit superseded(int n);
      foreach (expected[m])
        if (m != n && !expected[m].maybe && store_word_of(m) == store_word_of(n) && expected[m].complete > expected[n].complete)
          return 1'b1;
      return 1'b0;
    endfunction

    // LATE FLAGS
    // A read of word a is late once a newer slot of the stream has written word a of that carrier. Read i
    // comes at least i and at most 2i + 2 cycles after the search starts, and a word reaches its bank within
    // 16 cycles of its second sample. Where the bounds leave both outcomes open, the flag is not compared.
    function void predict_late(int n, output bit late, output bit unsure);
      expected_t entry;
      bit maybe;
      entry = expected[n];
      late = 1'b0;
      maybe = 1'b0;
      for (int index = 0; index < read_cycles; index++) begin
        int word;
        longint rewrite;
        word = read_word(index);
        if (word < 0)
          continue;
        word += entry.offset;
        rewrite = -1;
        for (int j = entry.instance_index + 1; j < instances.size() && rewrite < 0; j++)
          if (instances[j].group == entry.group && word_cycle.exists(word_key(j, entry.carrier, word)))
            rewrite = word_cycle[word_key(j, entry.carrier, word)];
        if (rewrite < 0)
          continue;
        if (entry.start_low + index > rewrite + 16)
          late = 1'b1;
        if (entry.start_high + 2 * index + 2 >= rewrite)
          maybe = 1'b1;
      end
      unsure = maybe && !late;
    endfunction

    function void apply_late(int first);
      for (int n = first; n < expected.size(); n++) begin
        bit late;
        bit unsure;
        predict_late(n, late, unsure);
        if (late && !expected[n].late) begin
          expected[n].late = 1'b1;
          if (late_total[expected[n].group] < 65535)
            late_total[expected[n].group]++;
        end
        if (unsure && !expected[n].late_unsure) begin
          expected[n].late_unsure = 1'b1;
          late_unsure_total[expected[n].group]++;
        end
      end
    endfunction

    function void check_records_complete(bit records, bit taps);
      int missing;
      missing = 0;
      foreach (expected[n])
        if (!expected[n].maybe && !superseded(n)) begin
          if (records && !expected[n].verified) begin
            missing++;
            if (missing <= 8)
              fail($sformatf("record of group %0d carrier %0d slot %0d (completed at %0d) never read back after its deadline %0d",
                             expected[n].group, expected[n].carrier, expected[n].slot, expected[n].complete, expected[n].deadline));
          end
          if (taps && !expected[n].taps_verified) begin
            missing++;
            if (missing <= 8)
              fail($sformatf("taps of group %0d carrier %0d slot %0d never read back after the deadline",
                             expected[n].group, expected[n].carrier, expected[n].slot));
          end
        end
    endfunction

    // LOOP CHECKS
    // BURST_TIME and SAMPLE_PERIOD as they stood when the record could first leave.
    function int record_error(int n, output int uncertainty);
      int slot;
      int stamp;
      strobe_fill(instances[expected[n].instance_index].strobe_cycle, slot, stamp, uncertainty);
      return loop_error(stamp, expected[n].result.delay, value_at(period_history, expected[n].earliest, 16'h1333),
                        value_at(burst_history, expected[n].earliest, 2342));
    endfunction

    // Timer slots that follow one another with no set, stop, reset or early end share one phase
    // against the bench's timer, so their time stamps are off by one and the same number of cycles.
    function void timer_phase_groups(output int phase_group[]);
      phase_group = new[tslots.size()];
      for (int k = 0; k < tslots.size(); k++)
        if (k > 0 && tslots[k - 1].running && tslots[k].running && !tslots[k - 1].cut && !tslots[k - 1].early &&
            tslots[k].start == tslots[k - 1].start + tslots[k - 1].actual && tslots[k].uncertainty == tslots[k - 1].uncertainty)
          phase_group[k] = phase_group[k - 1];
        else
          phase_group[k] = (k > 0) ? phase_group[k - 1] + 1 : 0;
    endfunction

    // Slot number of a record as its strobe filled it in
    function int record_slot(int n);
      int slot;
      int stamp;
      int uncertainty;
      if (instances[expected[n].instance_index].fixed_slot >= 0)
        return instances[expected[n].instance_index].fixed_slot;
      strobe_fill(instances[expected[n].instance_index].strobe_cycle, slot, stamp, uncertainty, 1'b1);
      return slot;
    endfunction

    // OPEN SLOT NUMBERS
    // The update point of slot p opens p to p + 2, a core reset opens 7 to 1 and a set to slot k opens
    // k - 1 to k + 1. A set or reset also clears every sum, so `from` is the last event that opened or
    // cleared slot `slot - 1`. Returns 0 where that slot number is closed at the point.
    function bit open_window(int slot, longint at, bit from_points, output longint from, output int uncertainty);
      int wanted;
      int event_index;
      bit open;
      longint point_cycle [$];
      int point_margin [$];
      int point_slot [$];
      wanted = (slot + 7) % 8;
      if (from_points) begin
        foreach (points[i])
          if (points[i].cycle < at) begin
            point_cycle.push_back(points[i].cycle);
            point_margin.push_back(points[i].uncertainty);
            point_slot.push_back(points[i].slot);
          end
      end else
        foreach (tslots[k])
          if (tslots[k].point >= 0 && tslots[k].point < at) begin
            point_cycle.push_back(tslots[k].point);
            point_margin.push_back(tslots[k].uncertainty + 3);
            point_slot.push_back(tslots[k].slot);
          end
      open = slot_open(7, wanted);
      from = 0;
      uncertainty = 0;
      event_index = 0;
      for (int i = 0; i <= point_cycle.size(); i++) begin
        longint next;
        next = (i < point_cycle.size()) ? point_cycle[i] : at;

        // sets and resets before this point
        for (; event_index < timer_events.size(); event_index++) begin
          timer_event_t entry;
          entry = timer_events[event_index];
          if ((entry.low + entry.high) / 2 >= next)
            break;
          if (entry.kind == EVENT_RESET) begin
            open = slot_open(7, wanted);
            from = entry.high;
            uncertainty = 0;
          end else if (entry.kind == EVENT_SET) begin
            open = slot_open((entry.slot + 7) % 8, wanted);
            from = (entry.low + entry.high) / 2;
            uncertainty = int'(entry.high - entry.low) / 2 + 1;
          end
        end
        if (i == point_cycle.size())
          break;

        if (slot_open(point_slot[i], wanted) && !open) begin
          from = point_cycle[i];
          uncertainty = point_margin[i];
        end
        open = slot_open(point_slot[i], wanted);
      end
      return open;
    endfunction

    function bit slot_open(int base, int slot);
      return (slot - base + 8) % 8 <= 2;
    endfunction

    // Records that the point of slot number `slot` at `at` takes: those of the slot before, summed
    // while that slot number was open and before the point.
    function void point_records(int slot, longint at, int margin, bit from_points,
                                output int sure, output int possible, output int members[$]);
      int wanted;
      longint from;
      int from_uncertainty;
      wanted = (slot + 7) % 8;
      sure = 0;
      possible = 0;
      members.delete();
      if (!open_window(slot, at, from_points, from, from_uncertainty))
        return;
      foreach (expected[n])
        if (expected[n].result.detected && record_slot(n) == wanted && expected[n].earliest <= at + margin + 4 &&
            expected[n].deadline + 20 >= from - from_uncertainty) begin
          possible++;
          members.push_back(n);
          if (!expected[n].maybe && expected[n].earliest >= from + from_uncertainty + 4 &&
              expected[n].deadline + 20 <= at - margin)
            sure++;
        end
    endfunction

    function void check_loop();
      int integrator;
      int phase_group [];
      int phase_seen [int];
      longint phase_point [int];
      integrator = 0;
      timer_phase_groups(phase_group);
      for (int k = 0; k < tslots.size(); k++) begin
        loop_poll_t entry;
        longint point;
        int margin;
        int members [$];
        int low;
        int high;
        int sure;
        int possible;
        int counted;
        int mean;
        int integrator_next;
        int correction;
        int tolerance;
        int single;
        int single_error;
        if (tslots[k].poll < 0 || tslots[k].point < 0)
          continue;
        entry = loop_polls[tslots[k].poll];
        if (entry.records == 0 || !tslots[k].applied)
          continue;
        point = tslots[k].point;
        margin = tslots[k].uncertainty + 3;
        point_records(tslots[k].slot, point, margin, 1'b0, sure, possible, members);
        if (entry.records < sure || entry.records > possible)
          fail($sformatf("loop update at cycle %0d of slot %0d took %0d records, expected %0d..%0d of slot %0d",
                         point, tslots[k].slot, entry.records, sure, possible, (tslots[k].slot + 7) % 8));
        low = 1 << 30;
        high = -(1 << 30);
        tolerance = 0;
        counted = 0;
        single = -1;
        single_error = 0;
        foreach (members[i])
          if (instances[expected[members[i]].instance_index].fixed_slot < 0) begin
            int error;
            int uncertainty;
            error = record_error(members[i], uncertainty);
            single = (counted == 0) ? members[i] : -1;
            single_error = error;
            counted++;
            if (uncertainty > tolerance)
              tolerance = uncertainty;
            if (error < low)
              low = error;
            if (error > high)
              high = error;
          end
        if (counted > 0 && counted == possible) begin
          low = clamp(low - tolerance - 1, -2048, 2047);
          high = clamp(high + tolerance + 1, -2048, 2047);
          if (entry.mean < low || entry.mean > high)
            fail($sformatf("LOOP_ERROR %0d of the update at cycle %0d outside the errors %0d..%0d of the records of slot %0d",
                           entry.mean, point, low, high, (tslots[k].slot + 7) % 8));
        end

        // one record: its error less the model's is the timer phase, the same for every stamp of the phase group
        if (possible == 1 && counted == 1 && entry.records == 1 && single >= 0 && single_error > -2000 && single_error < 2000) begin
          int strobe_slot;
          strobe_slot = tslot_at(instances[expected[single].instance_index].strobe_cycle + 1);
          if (strobe_slot >= 0 && tslots[strobe_slot].running) begin
            int key;
            key = phase_group[strobe_slot];
            if (!phase_seen.exists(key)) begin
              phase_seen[key] = entry.mean - single_error;
              phase_point[key] = point;
            end else if (entry.mean - single_error != phase_seen[key])
              fail($sformatf("LOOP_ERROR %0d of the update at cycle %0d puts the time stamp %0d cycles off the timer, the update at cycle %0d %0d",
                             entry.mean, point, entry.mean - single_error, phase_point[key], phase_seen[key]));
          end
        end
        loop_update(entry.mean, 1, tslots[k].corrections, integrator, entry.gain & 8'hFF, (entry.gain >> 8) & 8'hFF,
                    mean, integrator_next, correction);
        if (entry.integrator != integrator_next || entry.correction != correction)
          fail($sformatf("loop update at cycle %0d: F %0d corr %0d, expected F %0d corr %0d from error %0d, corrections %0d, F %0d, gains %h",
                         point, entry.integrator, entry.correction, integrator_next, correction, entry.mean,
                         tslots[k].corrections, integrator, entry.gain));
        integrator = entry.integrator;
      end
    endfunction

    // SKIPPED-UPDATE FLAG
    // The update points come from the rebuilt timer, so rebuild_timer must run first.
    access_t       status_reads [$];
    access_t       status_writes [$];
    access_t       count_reads [$];
    update_point_t points [$];
    flag_event_t   flag_events [$];
    int            skips_sure;
    int            skips_unsure;

    function void log_access(inout access_t log[$], input longint low, input longint high, input logic [31:0] value,
                             input int resp);
      access_t entry;
      entry.low = low;
      entry.high = high;
      entry.value = value;
      entry.resp = resp;
      log.push_back(entry);
    endfunction

    // Loop enable over a window: 0, 1, or 2 where a CONTROL write may land
    function int loop_state(longint from, longint to);
      int value;
      bit changing;
      value = 0;
      changing = 1'b0;
      foreach (timer_events[n]) begin
        int next;
        if (timer_events[n].kind == EVENT_RESET)
          next = 0;
        else if (timer_events[n].kind == EVENT_CONTROL)
          next = (timer_events[n].value & CONTROL_LOOP) != 0;
        else
          continue;
        if (timer_events[n].high + 2 < from)
          value = next;
        else if (timer_events[n].low - 2 <= to) begin
          if (next != value)
            changing = 1'b1;
          value = next;
        end
      end
      return changing ? 2 : value;
    endfunction

    function bit changes_within(int kind, longint from, longint to);
      foreach (timer_events[n])
        if (timer_events[n].kind == kind && timer_events[n].high + 2 >= from && timer_events[n].low - 2 <= to)
          return 1'b1;
      return 1'b0;
    endfunction

    function void add_point(longint at, int uncertainty, int slot, bit unsure);
      update_point_t entry;
      entry = '{default: 0};
      entry.cycle = at;
      entry.uncertainty = uncertainty;
      entry.slot = slot;
      entry.unsure = unsure;
      entry.started = -1;
      points.push_back(entry);
    endfunction

    // A TIMER_SET or a stop does not start a new slot, so a slot that has had its update point gets no
    // second one after a set below UPDATE_POINT.
    function void find_points();
      bit pointed;
      points.delete();
      pointed = 1'b0;
      for (int k = 0; k < tslots.size(); k++) begin
        tslot_t entry;
        longint span_start;
        int uncertainty;
        bit unsure;
        entry = tslots[k];
        span_start = (k > 0 && tslots[k - 1].cut) ? tslots[k - 1].stop : entry.start;
        uncertainty = entry.uncertainty + 3;
        unsure = changes_within(EVENT_UPDATE_POINT, span_start, entry.stop) || changes_within(EVENT_LENGTH, span_start, entry.stop);
        if (!pointed) begin
          if (entry.running) begin
            if (span_start - entry.start >= entry.update_point) begin
              add_point(span_start, uncertainty, entry.slot, unsure);
              pointed = 1'b1;
            end else if (entry.start + entry.update_point < entry.stop) begin
              add_point(entry.start + entry.update_point, uncertainty, entry.slot, unsure);
              pointed = 1'b1;
            end else if (!entry.cut && entry.stop > span_start) begin
              // the slot ends before its count reaches UPDATE_POINT
              add_point(entry.stop - 1, uncertainty + (entry.early ? (entry.early_high - entry.early_low) / 2 + 1 : 0),
                        entry.slot, unsure);
              pointed = 1'b1;
            end
          end else if (entry.count >= entry.update_point && entry.stop > span_start) begin
            add_point(span_start, uncertainty, entry.slot, unsure);
            pointed = 1'b1;
          end
        end
        if (!entry.cut || entry.cut_kind == EVENT_RESET)
          pointed = 1'b0;
      end
    endfunction

    // An update point may come within `window` cycles of `at`, as far as the logs tell now
    function bit point_near(longint at, int window);
      predicting = 1'b1;
      rebuild_timer(at + 2 * window);
      predicting = 1'b0;
      find_points();
      foreach (points[i])
        if (points[i].cycle + points[i].uncertainty + 4 >= at && points[i].cycle - points[i].uncertainty - 4 <= at + window)
          return 1'b1;
      return 1'b0;
    endfunction

    // Updates started at a point, from LOOP_COUNT reads on either side with no other point between
    function int started_at(int index, longint from, int from_uncertainty);
      longint at;
      int margin;
      longint next_point;
      int earlier;
      int later;
      at = points[index].cycle;
      margin = points[index].uncertainty;
      next_point = (index + 1 < points.size()) ? points[index + 1].cycle - points[index + 1].uncertainty : 1 << 40;
      earlier = -1;
      later = -1;
      foreach (count_reads[r]) begin
        if (count_reads[r].high < at - margin - 1 && count_reads[r].low > from + from_uncertainty + LOOP_LATENCY_MAX)
          earlier = r;
        if (later < 0 && count_reads[r].low > at + margin + LOOP_LATENCY_MAX && count_reads[r].high < next_point)
          later = r;
      end
      if (earlier < 0 || later < 0)
        return -1;
      foreach (timer_events[n])
        if (timer_events[n].kind == EVENT_RESET && timer_events[n].high >= count_reads[earlier].low &&
            timer_events[n].low <= count_reads[later].high)
          return -1;
      return int'((count_reads[later].value[31:16] - count_reads[earlier].value[31:16]) & 16'hFFFF);
    endfunction

    // An update point with the loop enabled either starts an update or sets the flag. Where the records
    // and the loop's state decide which, LOOP_COUNT must agree; elsewhere LOOP_COUNT decides it.
    function void judge_points();
      for (int i = 0; i < points.size(); i++) begin
        longint at;
        int margin;
        longint previous;
        int previous_uncertainty;
        int members [$];
        at = points[i].cycle;
        margin = points[i].uncertainty;
        points[i].loop = loop_state(at - margin, at + margin);
        point_records(points[i].slot, at, margin, 1'b1, points[i].sure, points[i].possible, members);
        points[i].busy = 1'b0;
        for (int j = 0; j < i; j++)
          if (points[j].verdict == POINT_UPDATE || (points[j].verdict == POINT_EITHER && points[j].started != 0))
            if (at - margin <= points[j].cycle + points[j].uncertainty + LOOP_LATENCY_MAX)
              points[i].busy = 1'b1;
        previous = 0;
        previous_uncertainty = 0;
        if (i > 0) begin
          previous = points[i - 1].cycle;
          previous_uncertainty = points[i - 1].uncertainty;
        end
        foreach (timer_events[n])
          if (timer_events[n].kind == EVENT_RESET && timer_events[n].low >= previous - previous_uncertainty && timer_events[n].low < at) begin
            previous = timer_events[n].high;
            previous_uncertainty = 0;
          end
        points[i].started = started_at(i, previous, previous_uncertainty);
        if (points[i].started > 1)
          fail($sformatf("LOOP_COUNT shows %0d updates for the update point at cycle %0d", points[i].started, at));
        if (points[i].loop == 0)
          points[i].verdict = POINT_QUIET;
        else if (points[i].loop == 2 || points[i].unsure)
          points[i].verdict = POINT_EITHER;
        else if (points[i].possible == 0)
          points[i].verdict = POINT_SKIP;
        else if (points[i].sure > 0 && !points[i].busy)
          points[i].verdict = POINT_UPDATE;
        else
          points[i].verdict = POINT_EITHER;
        if (points[i].verdict == POINT_SKIP && points[i].started == 1)
          fail($sformatf("an update started at the update point at cycle %0d, where no record was counted", at));
        if (points[i].verdict == POINT_UPDATE && points[i].started == 0)
          fail($sformatf("no update started at the update point at cycle %0d, with %0d records counted and the loop idle",
                         at, points[i].sure));
        if (verbose)
          note($sformatf("update point %0d at %0d (+-%0d): loop %0d, records %0d..%0d, busy %0d, verdict %0d, started %0d",
                         i, at, margin, points[i].loop, points[i].sure, points[i].possible, points[i].busy,
                         points[i].verdict, points[i].started));
      end
    endfunction

    function void add_flag_event(bit raise, bit sure, longint low, longint high);
      flag_event_t entry;
      entry.raise = raise;
      entry.sure = sure;
      entry.low = low;
      entry.high = high;
      flag_events.push_back(entry);
    endfunction

    // Flag values a read can show in one cycle of its window; a set wins over a clear in the same cycle
    function bit flag_may_read(longint at, bit value);
      if (value) begin
        foreach (flag_events[e])
          if (flag_events[e].raise && flag_events[e].low <= at) begin
            longint set_at;
            bit cleared;
            set_at = (flag_events[e].high < at) ? flag_events[e].high : at;
            cleared = 1'b0;
            foreach (flag_events[c])
              if (!flag_events[c].raise && flag_events[c].sure && flag_events[c].low > set_at && flag_events[c].high < at)
                cleared = 1'b1;
            if (!cleared)
              return 1'b1;
          end
        return 1'b0;
      end else begin
        longint latest;
        latest = -1;
        foreach (flag_events[e])
          if (flag_events[e].raise && flag_events[e].sure && flag_events[e].high < at && flag_events[e].low > latest)
            latest = flag_events[e].low;
        if (latest < 0)
          return 1'b1;
        foreach (flag_events[c])
          if (!flag_events[c].raise && flag_events[c].high > latest && flag_events[c].low < at)
            return 1'b1;
        return 1'b0;
      end
    endfunction

    // Flag prediction and STATUS read checks; skips before count_until are counted
    function void check_flag(longint count_until = 1 << 40);
      find_points();
      judge_points();
      flag_events.delete();
      skips_sure = 0;
      skips_unsure = 0;
      foreach (points[i]) begin
        bit raise;
        bit sure;
        raise = 1'b0;
        sure = 1'b1;
        case (points[i].verdict)
          POINT_SKIP:
            raise = 1'b1;
          POINT_EITHER:
            if (points[i].loop == 2 || points[i].unsure) begin
              raise = points[i].started != 1 || points[i].unsure;
              sure = 1'b0;
            end else begin
              raise = points[i].started != 1;
              sure = points[i].started == 0;
            end
          default: ;
        endcase
        if (raise) begin
          add_flag_event(1'b1, sure, points[i].cycle - points[i].uncertainty - 1, points[i].cycle + points[i].uncertainty + 1);
          if (points[i].cycle + points[i].uncertainty < count_until) begin
            if (sure)
              skips_sure++;
            else
              skips_unsure++;
          end
        end
      end
      foreach (status_writes[w])
        if (status_writes[w].value[5] && (status_writes[w].resp == RESP_OKAY || status_writes[w].resp == RESP_KILLED))
          add_flag_event(1'b0, status_writes[w].resp == RESP_OKAY, status_writes[w].low, status_writes[w].high);
      foreach (timer_events[n])
        if (timer_events[n].kind == EVENT_RESET)
          add_flag_event(1'b0, 1'b1, timer_events[n].low, timer_events[n].low + 4);

      foreach (status_reads[r]) begin
        bit value;
        bit fits;
        value = status_reads[r].value[5];
        fits = 1'b0;
        for (longint at = status_reads[r].low; at <= status_reads[r].high && !fits; at++)
          fits = flag_may_read(at, value);
        if (!fits)
          fail($sformatf("STATUS read %h at cycles %0d..%0d: UPDATE_SKIPPED %0d does not fit the update points and writes before it",
                         status_reads[r].value, status_reads[r].low, status_reads[r].high, value));
        if (status_reads[r].value[31:6] != 0)
          fail($sformatf("STATUS read %h has bits above its fields", status_reads[r].value));
      end
    endfunction

    // GATE CHECKS

    function void gate_advance(inout gate_state_t state, input longint to, input int carrier, inout gate_edge_t edges[$]);
      longint steps;
      steps = to - state.time_now;
      if (steps <= 0)
        return;
      if (state.open)
        state.gain = (state.ramp == 0 || state.gain + state.ramp * steps >= 256) ? 256 : state.gain + state.ramp * int'(steps);
      else if (state.gain > 0) begin
        longint needed;
        needed = (state.ramp == 0) ? 1 : (state.gain + state.ramp - 1) / state.ramp;
        if (needed <= steps) begin
          gate_edge_t edge_entry;
          edge_entry.carrier = carrier;
          edge_entry.cycle = state.time_now + needed;
          edge_entry.value = 1'b0;
          edge_entry.tolerance = 1;
          edges.push_back(edge_entry);
          state.gain = 0;
        end else
          state.gain -= state.ramp * int'(steps);
      end
      state.time_now = to;
    endfunction

    function void gate_fire(inout gate_state_t state, input longint at, input bit on_point, input bit off_point,
                                      input int carrier, inout gate_edge_t edges[$]);
      bit prior;
      bit after;
      gate_edge_t edge_entry;
      gate_advance(state, at - 1, carrier, edges);
      prior = state.open || state.gain > 0;
      if (on_point)
        state.open = 1'b1;
      if (off_point)
        state.open = 1'b0;
      if (state.open)
        state.gain = (state.ramp == 0 || state.gain + state.ramp >= 256) ? 256 : state.gain + state.ramp;
      else
        state.gain = (state.ramp == 0 || state.gain <= state.ramp) ? 0 : state.gain - state.ramp;
      after = state.open || state.gain > 0;
      state.time_now = at;
      edge_entry.carrier = carrier;
      edge_entry.cycle = at;
      edge_entry.value = after;
      // A fall may come a cycle later where the gain register follows the open state.
      edge_entry.tolerance = after ? 0 : 1;
      if (prior != after)
        edges.push_back(edge_entry);
    endfunction

    // A point in the slot's last cycle moves the gain in the next slot, with that slot's ramp_step.
    function void gate_slot(inout gate_state_t state, input logic [63:0] entry, input longint base, input int length,
                                      input int carrier, inout gate_edge_t edges[$], input int next_ramp = -1);
      longint on_at;
      longint off_at;
      int on_count;
      int off_count;
      gate_advance(state, base - 1, carrier, edges);
      state.ramp = entry[39:32];
      if (!entry[40]) begin
        if (state.open)
          gate_fire(state, base, 1'b0, 1'b1, carrier, edges);
        return;
      end
      on_count = entry[12:0];
      off_count = entry[28:16];
      on_at = base + ((on_count < length - 1) ? on_count : length - 1);
      off_at = base + ((off_count < length - 1) ? off_count : length - 1);
      if (on_at == off_at) begin
        if (on_at == base + length - 1 && next_ramp >= 0) begin
          gate_advance(state, on_at - 1, carrier, edges);
          state.ramp = next_ramp;
        end
        gate_fire(state, on_at, 1'b1, 1'b1, carrier, edges);
      end else if (on_at < off_at) begin
        gate_fire(state, on_at, 1'b1, 1'b0, carrier, edges);
        if (off_at == base + length - 1 && next_ramp >= 0) begin
          gate_advance(state, off_at - 1, carrier, edges);
          state.ramp = next_ramp;
        end
        gate_fire(state, off_at, 1'b0, 1'b1, carrier, edges);
      end else begin
        gate_fire(state, off_at, 1'b0, 1'b1, carrier, edges);
        if (on_at == base + length - 1 && next_ramp >= 0) begin
          gate_advance(state, on_at - 1, carrier, edges);
          state.ramp = next_ramp;
        end
        gate_fire(state, on_at, 1'b1, 1'b0, carrier, edges);
      end
    endfunction

    function int find_edge(int carrier, longint at, bit value, int tolerance);
      int low;
      int high;
      if (!rf_edges.exists(carrier))
        return -1;
      low = 0;
      high = rf_edges[carrier].size();
      while (low < high) begin
        int middle;
        middle = (low + high) / 2;
        if (rf_edges[carrier][middle].cycle < at - tolerance)
          low = middle + 1;
        else
          high = middle;
      end
      for (int n = low; n < rf_edges[carrier].size() && rf_edges[carrier][n].cycle <= at + tolerance; n++)
        if (!rf_edges[carrier][n].used && rf_edges[carrier][n].value == value)
          return n;
      return -1;
    endfunction

    function int count_matches(input gate_edge_t edges[$]);
      int hits;
      hits = 0;
      foreach (edges[n])
        if (find_edge(edges[n].carrier, edges[n].cycle, edges[n].value, edges[n].tolerance) >= 0)
          hits++;
      return hits;
    endfunction

    gate_state_t gate_states [32];
    int          next_ramps [32];              // ramp_step of the next slot's word, -1 where it is not settled
    longint      gate_slot_base [$];
    int          gate_slot_index [$];
    bit          gate_ok [int];
    int          gate_missed = 0;
    int          gate_points = 0;

    // Expected edges of one slot for every carrier with its first candidate word, after an optional slot
    // that only sets up the carriers' state. Edges before the slot are dropped.
    function void gate_hypothesis(longint base, int length, input logic [63:0] words [32][$],
                                            input bit warm, input longint warm_base, input int warm_length,
                                            input logic [63:0] warm_words [32][$], output gate_edge_t edges[$]);
      gate_edge_t all [$];
      edges.delete();
      for (int c = 0; c < 32; c++)
        if (words[c].size() > 0) begin
          gate_state_t state;
          state = gate_states[c];
          if (warm && warm_words[c].size() > 0) begin
            state.time_now = warm_base - 1;
            gate_slot(state, warm_words[c][0], warm_base, warm_length, c, all, int'(words[c][0][39:32]));
          end
          gate_slot(state, words[c][0], base, length, c, all, next_ramps[c]);
        end
      foreach (all[n])
        if (all[n].cycle >= base)
          edges.push_back(all[n]);
    endfunction

    // Words in force at cycle `at`, written well before it.
    function void fetch_settled(int slot, longint at, output logic [63:0] words [32][$]);
      for (int c = 0; c < 32; c++) begin
        words[c].delete();
        if (schedule_versions.exists(8 * c + slot))
          foreach (schedule_versions[8 * c + slot][n])
            if (schedule_versions[8 * c + slot][n].high < at - 8) begin
              words[c].delete();
              words[c].push_back(schedule_versions[8 * c + slot][n].value);
            end
      end
    endfunction

    function void fetch_candidates(int k, output logic [63:0] words [32][$]);
      for (int c = 0; c < 32; c++) begin
        longint fetch_from;
        fetch_from = (k > 0) ? tslots[k - 1].start : tslots[k].start - tslots[k].length;
        schedule_candidates(8 * c + tslots[k].slot, fetch_from - 8, tslots[k].start + 8, words[c]);
      end
    endfunction

    // Edges of carrier c in one slot from the first candidate word whose edges all appear, or else from the
    // first candidate. Edges that may fall at or after first_base are checked; the carrier's state moves on.
    function bit gate_check_carrier(int c, input logic [63:0] candidates[$], input longint base, input int length,
                                    input longint first_base, input int slot, input int next_ramp = -1);
      gate_state_t chosen_state;
      gate_edge_t chosen [$];
      bit found;
      found = 1'b0;
      foreach (candidates[v]) begin
        gate_state_t state;
        gate_edge_t trial [$];
        if (found)
          continue;
        state = gate_states[c];
        gate_slot(state, candidates[v], base, length, c, trial, next_ramp);
        trial = trial.find(edge_entry) with (edge_entry.cycle + edge_entry.tolerance >= first_base);
        if (count_matches(trial) == trial.size()) begin
          found = 1'b1;
          chosen_state = state;
          chosen = trial;
        end
      end
      if (!found) begin
        chosen_state = gate_states[c];
        gate_slot(chosen_state, candidates[0], base, length, c, chosen, next_ramp);
        chosen = chosen.find(edge_entry) with (edge_entry.cycle + edge_entry.tolerance >= first_base);
      end
      foreach (chosen[n]) begin
        int hit;
        gate_points++;
        hit = find_edge(c, chosen[n].cycle, chosen[n].value, chosen[n].tolerance);
        if (hit >= 0)
          rf_edges[c][hit].used = 1'b1;
        else begin
          gate_missed++;
          fail($sformatf("rf_gate[%0d] %s edge expected at cycle %0d (slot %0d, count %0d, word %h) did not appear",
                         c, chosen[n].value ? "rising" : "falling", chosen[n].cycle, slot, chosen[n].cycle - base,
                         candidates[0]));
        end
      end
      gate_states[c] = chosen_state;
      return found;
    endfunction

    // Switching points of every full slot in [from, to] against rf_gate. The offset between the timer and
    // rf_gate is found on the first slot and must then hold, except across a slot that a correction ended.
    // With first_closed, the first slot after the timer starts is known to keep every carrier closed (its
    // words, written before the start, are all disabled), so the slot after it is checked too.
    function void check_gate(longint from, longint to, bit first_closed = 1'b0);
      int delta;
      bit delta_known;
      bit delta_ranged;
      int delta_low;
      int delta_high;
      int worst_score;
      longint first_base;
      longint last_stop;
      int first_k;
      first_k = -1;
      delta = 0;
      delta_known = 1'b0;
      delta_ranged = 1'b0;
      delta_low = 0;
      delta_high = 0;
      worst_score = 0;
      first_base = 0;
      last_stop = 0;
      for (int c = 0; c < 32; c++)
        gate_states[c] = '{open: 1'b0, gain: 0, time_now: from, ramp: 0};
      for (int k = 0; k < tslots.size(); k++) begin
        logic [63:0] words [32][$];
        logic [63:0] warm_words [32][$];
        gate_edge_t edges [$];
        int length;
        longint base;
        int best_score;
        int best_delta;
        int best_length;
        bit warm;
        if (!tslots[k].running || tslots[k].cut || tslots[k].start < from || tslots[k].stop > to)
          continue;
        fetch_candidates(k, words);
        for (int c = 0; c < 32; c++)
          next_ramps[c] = -1;
        if (k + 1 < tslots.size() && tslots[k + 1].running && tslots[k + 1].start == tslots[k].stop) begin
          logic [63:0] following [32][$];
          fetch_candidates(k + 1, following);
          for (int c = 0; c < 32; c++)
            if (following[c].size() > 0) begin
              next_ramps[c] = following[c][0][39:32];
              for (int v = 1; v < following[c].size(); v++)
                if (following[c][v][39:32] != following[c][0][39:32])
                  next_ramps[c] = -1;
            end
        end
        // The first slot checked follows a slot that sets up the carriers, itself fetched in a full slot.
        warm = 1'b0;
        if (first_k < 0) begin
          if (k < 1 || !tslots[k - 1].running || tslots[k - 1].cut || tslots[k - 1].stop != tslots[k].start)
            continue;
          if (k >= 2 && tslots[k - 2].running && !tslots[k - 2].cut && tslots[k - 2].stop == tslots[k - 1].start)
            fetch_candidates(k - 1, warm_words);
          else if (first_closed && (k < 2 || !tslots[k - 2].running)) begin
            fetch_settled(tslots[k - 1].slot, tslots[k - 1].start, warm_words);
            for (int c = 0; c < 32; c++)
              if (warm_words[c].size() != 1 || warm_words[c][0][40])
                fail($sformatf("bench: carrier %0d is not held closed in the first slot of the timer", c));
          end else
            continue;
          warm = 1'b1;
        end
        length = tslots[k].actual;
        best_score = -1;
        best_delta = delta;
        best_length = length;
        if (!delta_known || tslots[k].early) begin
          int low_delta;
          int high_delta;
          int low_length;
          int high_length;
          low_delta = delta_known ? delta : (delta_ranged ? delta_low : -tslots[k].uncertainty - 4);
          high_delta = delta_known ? delta : (delta_ranged ? delta_high : tslots[k].uncertainty + 24);
          worst_score = 1 << 30;
          low_length = tslots[k].early ? tslots[k].early_low : length;
          high_length = tslots[k].early ? tslots[k].early_high : length;
          for (int d = low_delta; d <= high_delta; d++)
            for (int l = low_length; l <= high_length; l++) begin
              int score;
              gate_hypothesis(tslots[k].start + d, l, words, warm, tslots[k - (warm ? 1 : 0)].start + d,
                              tslots[k - (warm ? 1 : 0)].actual, warm_words, edges);
              score = count_matches(edges);
              if (score < worst_score)
                worst_score = score;
              if (score > best_score) begin
                best_score = score;
                best_delta = d;
                best_length = l;
              end
            end
          gate_hypothesis(tslots[k].start + best_delta, best_length, words, warm, tslots[k - (warm ? 1 : 0)].start + best_delta,
                          tslots[k - (warm ? 1 : 0)].actual, warm_words, edges);
          if (edges.size() == 0 && !delta_known)
            continue;
          if (!delta_known)
            note($sformatf("rf_gate lines up with the slot timer %0d cycles after its nominal start", best_delta));
          delta = best_delta;
          delta_known = 1'b1;
          delta_ranged = 1'b0;
          length = best_length;
        end
        base = tslots[k].start + delta;
        if (first_k < 0) begin
          first_k = k;
          first_base = base;
          // A fall of the set-up slot's last cycle may reach the first checked cycle, so it is checked there.
          if (warm)
            for (int c = 0; c < 32; c++)
              if (warm_words[c].size() > 0) begin
                gate_states[c].time_now = tslots[k - 1].start + delta - 1;
                void'(gate_check_carrier(c, warm_words[c], tslots[k - 1].start + delta, tslots[k - 1].actual, first_base,
                                         tslots[k - 1].slot, (words[c].size() > 0) ? int'(words[c][0][39:32]) : -1));
              end
        end
        last_stop = base + length;
        gate_slot_base.push_back(base);
        gate_slot_index.push_back(k);

        for (int c = 0; c < 32; c++)
          gate_ok[32 * k + c] = (words[c].size() > 0) && gate_check_carrier(c, words[c], base, length, first_base, tslots[k].slot,
                                                                             next_ramps[c]);
        // an early end that no edge of its own slot shows is found from the next slot's edges
        if (tslots[k].early && worst_score == best_score) begin
          delta_known = 1'b0;
          delta_ranged = 1'b1;
          delta_low = delta + tslots[k].early_low - tslots[k].actual;
          delta_high = delta + tslots[k].early_high - tslots[k].actual;
        end else if (tslots[k].early)
          delta += best_length - tslots[k].actual;
      end
      if (first_k < 0) begin
        fail($sformatf("no slot with switching points to check between cycles %0d and %0d", from, to));
        return;
      end

      // falls still pending at the end of the range
      for (int c = 0; c < 32; c++) begin
        gate_edge_t tail [$];
        gate_advance(gate_states[c], last_stop + 300, c, tail);
        foreach (tail[n]) begin
          int hit;
          gate_points++;
          hit = find_edge(c, tail[n].cycle, tail[n].value, tail[n].tolerance);
          if (hit >= 0)
            rf_edges[c][hit].used = 1'b1;
          else begin
            gate_missed++;
            fail($sformatf("rf_gate[%0d] falling edge expected at cycle %0d after a ramp did not appear", c, tail[n].cycle));
          end
        end
      end
      for (int c = 0; c < 32; c++)
        if (rf_edges.exists(c))
          for (int n = 0; n < rf_edges[c].size(); n++)
            if (!rf_edges[c][n].used && rf_edges[c][n].cycle >= first_base && rf_edges[c][n].cycle < last_stop)
              fail($sformatf("rf_gate[%0d] %s edge at cycle %0d that no switching point explains",
                             c, rf_edges[c][n].value ? "rising" : "falling", rf_edges[c][n].cycle));
    endfunction

    // Light traffic: the listed carriers send their windows only, each a sample every `period` cycles (8 or more).
    function longint plan_light_slot(int group, longint base, int carriers, int period, bit strobe,
                                               int extra = 8);
      int count;
      longint last;
      clear_content();
      last = base;
      for (int c = 0; c < 8; c++)
        if ((carriers >> c) & 1) begin
          int offset;
          int lag;
          offset = mirror_offset[group][c] > MAX_OFFSET ? MAX_OFFSET : mirror_offset[group][c];
          count = 2 * (offset + WINDOW_WORDS) + extra;
          if (count > SAMPLES_PER_CARRIER)
            count = SAMPLES_PER_CARRIER;
          lag = rng.range(6, 56);
          content_burst(c, count, mirror_code[group][c], 2 * offset + lag);
        end
      plan_slot(group, base, 0, period, 1, 1, strobe);
      return plan_last_cycle(group);
    endfunction

  endclass

endpackage
