// Unit testbench for the partition back: picker to estimate record, tap store and group registers.
module bsync_back_tb;

  parameter int LANES = 8;
  parameter int SEARCHES = 600;

  localparam real PI = 3.14159265358979323846;

  // CLOCK AND RESET
  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  longint cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // STIMULUS
  logic               res_valid = 1'b0;
  logic               res_first = 1'b0;
  logic               res_last = 1'b0;
  logic         [5:0] res_lag = '0;
  logic signed [15:0] res_c1_re = '0;
  logic signed [15:0] res_c1_im = '0;
  logic signed [15:0] res_c2_re = '0;
  logic signed [15:0] res_c2_im = '0;
  logic        [27:0] res_energy = '0;
  logic         [2:0] ctx_carrier = '0;
  logic         [2:0] ctx_slot = '0;
  logic         [6:0] ctx_window = '0;
  logic               ctx_overrun = 1'b0;
  logic               ctx_late = 1'b0;
  logic        [12:0] elapsed = '0;
  logic        [12:0] elapsed_start = '0;
  logic               overrun_pulse = 1'b0;
  logic               busy = 1'b0;
  logic         [7:0] queued = '0;

  // The search control restarts elapsed at a slot's first search. Here it
  // restarts at every search, from a value chosen by the stimulus.
  always @(posedge clk) begin
    if (res_valid && res_first) begin
      elapsed <= elapsed_start;
    end else if (elapsed != 13'h1fff) begin
      elapsed <= elapsed + 13'd1;
    end
  end

  // Configuration pins and the partition's pin registers on both sides.
  logic        pin_cfg_valid = 1'b0;
  logic        pin_cfg_write = 1'b0;
  logic  [9:0] pin_cfg_addr = '0;
  logic [31:0] pin_cfg_wdata = '0;
  logic        pin_cfg_rvalid;
  logic [31:0] pin_cfg_rdata;
  logic        cfg_valid;
  logic        cfg_write;
  logic  [9:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_rvalid;
  logic [31:0] cfg_rdata;

  always @(posedge clk) begin
    cfg_valid <= pin_cfg_valid;
    cfg_write <= pin_cfg_write;
    cfg_addr <= pin_cfg_addr;
    cfg_wdata <= pin_cfg_wdata;
    pin_cfg_rvalid <= cfg_rvalid;
    pin_cfg_rdata <= cfg_rdata;
  end

  // DESIGN
  logic               pick_valid;
  logic         [2:0] pick_carrier;
  logic         [2:0] pick_slot;
  logic         [6:0] pick_window;
  logic               pick_overrun;
  logic               pick_late;
  logic         [5:0] pick_lag;
  logic               pick_edge;
  logic        [33:0] pick_power;
  logic        [27:0] pick_energy;
  logic signed [15:0] pick_c1_re;
  logic signed [15:0] pick_c1_im;
  logic signed [15:0] pick_c2_re;
  logic signed [15:0] pick_c2_im;
  logic               tap_write;
  logic         [5:0] tap_index;
  logic        [63:0] tap_word;
  logic               freq_valid;
  logic        [11:0] freq;
  logic               est_valid;
  logic        [63:0] est_data;
  logic               late_record;
  logic               search_enable;
  logic        [23:0] tsc_flat;
  logic        [55:0] window_flat;
  logic         [7:0] threshold;
  logic               tap_read;
  logic         [5:0] tap_read_index;
  logic               tap_read_valid;
  logic        [63:0] tap_read_word;

  bsync_peak_picker #(.LANES(LANES)) u_picker (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .res_valid    (res_valid),
    .res_first    (res_first),
    .res_last     (res_last),
    .res_lag      (res_lag),
    .res_c1_re    (res_c1_re),
    .res_c1_im    (res_c1_im),
    .res_c2_re    (res_c2_re),
    .res_c2_im    (res_c2_im),
    .res_energy   (res_energy),
    .ctx_carrier  (ctx_carrier),
    .ctx_slot     (ctx_slot),
    .ctx_window   (ctx_window),
    .ctx_overrun  (ctx_overrun),
    .ctx_late     (ctx_late),
    .pick_valid   (pick_valid),
    .pick_carrier (pick_carrier),
    .pick_slot    (pick_slot),
    .pick_window  (pick_window),
    .pick_overrun (pick_overrun),
    .pick_late    (pick_late),
    .pick_lag     (pick_lag),
    .pick_edge    (pick_edge),
    .pick_power   (pick_power),
    .pick_energy  (pick_energy),
    .pick_c1_re   (pick_c1_re),
    .pick_c1_im   (pick_c1_im),
    .pick_c2_re   (pick_c2_re),
    .pick_c2_im   (pick_c2_im),
    .tap_write    (tap_write),
    .tap_index    (tap_index),
    .tap_word     (tap_word)
  );

  bsync_freq_estimator u_estimator (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .start      (pick_valid),
    .c1_re      (pick_c1_re),
    .c1_im      (pick_c1_im),
    .c2_re      (pick_c2_re),
    .c2_im      (pick_c2_im),
    .freq_valid (freq_valid),
    .freq       (freq)
  );

  bsync_estimate_output u_output (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .pick_valid   (pick_valid),
    .pick_carrier (pick_carrier),
    .pick_slot    (pick_slot),
    .pick_window  (pick_window),
    .pick_overrun (pick_overrun),
    .pick_late    (pick_late),
    .pick_lag     (pick_lag),
    .pick_edge    (pick_edge),
    .pick_power   (pick_power),
    .pick_energy  (pick_energy),
    .freq_valid   (freq_valid),
    .freq         (freq),
    .threshold    (threshold),
    .elapsed      (elapsed),
    .est_valid    (est_valid),
    .est_data     (est_data),
    .late_record  (late_record)
  );

  bsync_tap_store u_tap_store (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .write       (tap_write),
    .write_index (tap_index),
    .write_word  (tap_word),
    .read        (tap_read),
    .read_index  (tap_read_index),
    .read_valid  (tap_read_valid),
    .read_word   (tap_read_word)
  );

  bsync_group_regs #(.LANES(LANES)) u_group_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rdata      (cfg_rdata),
    .overrun_pulse  (overrun_pulse),
    .busy           (busy),
    .queued         (queued),
    .search_enable  (search_enable),
    .tsc_flat       (tsc_flat),
    .window_flat    (window_flat),
    .threshold      (threshold),
    .late_record    (late_record),
    .tap_read       (tap_read),
    .tap_read_index (tap_read_index),
    .tap_read_valid (tap_read_valid),
    .tap_read_word  (tap_read_word)
  );

  // COUNTS
  int errors = 0;
  int records = 0;
  int register_checks = 0;
  int tap_checks = 0;
  int collisions = 0;
  int edge_records = 0;
  int clamped = 0;
  int later_ties = 0;
  int edge_ties = 0;
  int late_records = 0;
  int fill_max = 0;
  int latency_min = 1000000;
  int latency_max = 0;
  int tap_latency [int];
  int best_at [64];
  int exponents [16];
  longint last_arrival = 0;

  always @(posedge clk) begin
    if (u_picker.fill > fill_max) begin
      fill_max = u_picker.fill;
    end
    if (rst_n && late_record) begin
      late_records++;
    end
  end

  // REFERENCE
  typedef struct {
    logic [63:0] record;
    logic [63:0] taps;
    logic  [5:0] index;
    int          lag;
    longint      pr;
    longint      pi;
  } expected_t;

  expected_t   records_due [$];
  expected_t   taps_due [$];
  logic [63:0] tap_memory [64];
  logic [63:0] tap_written = '0;

  logic signed [15:0] lag_c1_re [64];
  logic signed [15:0] lag_c1_im [64];
  logic signed [15:0] lag_c2_re [64];
  logic signed [15:0] lag_c2_im [64];
  logic        [27:0] lag_energy [64];

  function automatic logic [33:0] power_of(input logic signed [16:0] re, input logic signed [16:0] im);
    longint a;
    longint b;
    a = re;
    b = im;
    return 34'(a * a + b * b);
  endfunction

  // Metric of a strictly above metric of b; a metric of zero energy is 0.
  function automatic logic above(input logic [33:0] power_a, input logic [27:0] energy_a,
                                 input logic [33:0] power_b, input logic [27:0] energy_b);
    logic [127:0] left;
    logic [127:0] right;
    if (energy_a == 0) begin
      power_a = 0;
      energy_a = 1;
    end
    if (energy_b == 0) begin
      power_b = 0;
      energy_b = 1;
    end
    left = 128'(power_a) * 128'(energy_b);
    right = 128'(power_b) * 128'(energy_a);
    return left > right;
  endfunction

  function automatic int angle_of(input longint pr, input longint pi);
    real turn;
    if (pr == 0 && pi == 0) begin
      return 0;
    end
    turn = $atan2(real'(pi), real'(pr)) * 2048.0 / PI;
    return int'($floor(turn + 0.5)) & 12'hfff;
  endfunction

  function automatic expected_t reference(input logic [2:0] carrier, input logic [2:0] slot, input logic [6:0] window,
                                          input logic overrun, input logic late);
    expected_t          x;
    logic        [33:0] power [64];
    logic signed [16:0] c_re [64];
    logic signed [16:0] c_im [64];
    int                 best;
    int                 exponent;
    int                 quality;
    logic               edge_flag;
    for (int k = 0; k < 64; k++) begin
      c_re[k] = 17'(lag_c1_re[k]) + 17'(lag_c2_re[k]);
      c_im[k] = 17'(lag_c1_im[k]) + 17'(lag_c2_im[k]);
      power[k] = power_of(c_re[k], c_im[k]);
    end
    best = 2;
    for (int k = 3; k <= 61; k++) begin
      if (above(power[k], lag_energy[k], power[best], lag_energy[best])) begin
        best = k;
      end
    end
    edge_flag = 1'b0;
    for (int k = 0; k < 64; k++) begin
      logic higher;
      logic lower;
      higher = above(power[k], lag_energy[k], power[best], lag_energy[best]);
      lower = above(power[best], lag_energy[best], power[k], lag_energy[k]);
      if ((k < 2 || k > 61) && higher) begin
        edge_flag = 1'b1;
      end
      if ((k < 2 || k > 61) && !higher && !lower) begin
        edge_ties++;
      end
      if (k > best && k <= 61 && !higher && !lower) begin
        later_ties++;
      end
    end
    if (lag_energy[best] == 0) begin
      quality = 0;
    end else begin
      longint q;
      q = (longint'(power[best]) * 256) / (26 * longint'(lag_energy[best]));
      quality = (q > 255) ? 255 : int'(q);
    end
    exponent = 0;
    for (int e = 15; e >= 0; e--) begin
      logic fits;
      fits = 1'b1;
      for (int k = best - 2; k <= best + 2; k++) begin
        if ((c_re[k] >>> e) < -32 || (c_re[k] >>> e) > 31 || (c_im[k] >>> e) < -32 || (c_im[k] >>> e) > 31) begin
          fits = 1'b0;
        end
      end
      if (fits) begin
        exponent = e;
      end
    end
    x.taps = 64'(exponent) << 60;
    for (int t = 0; t < 5; t++) begin
      logic signed [16:0] re;
      logic signed [16:0] im;
      re = c_re[best - 2 + t] >>> exponent;
      im = c_im[best - 2 + t] >>> exponent;
      x.taps[12*t +: 6] = re[5:0];
      x.taps[12*t+6 +: 6] = im[5:0];
    end
    x.pr = longint'(lag_c2_re[best]) * lag_c1_re[best] + longint'(lag_c2_im[best]) * lag_c1_im[best];
    x.pi = longint'(lag_c2_im[best]) * lag_c1_re[best] - longint'(lag_c2_re[best]) * lag_c1_im[best];
    x.record = '0;
    x.record[2:0] = carrier;
    x.record[5:3] = slot;
    x.record[14:6] = 9'(2 * window + best);
    x.record[26:15] = 12'(angle_of(x.pr, x.pi));
    x.record[34:27] = 8'(quality);
    x.record[36] = edge_flag;
    x.record[37] = overrun;
    x.record[38] = late;
    x.index = {carrier, slot};
    x.lag = best;
    return x;
  endfunction

  // SEARCH GENERATION
  function automatic logic signed [15:0] random_part(input int bits);
    logic signed [31:0] value;
    value = $urandom;
    return 16'(value >>> (32 - bits));
  endfunction

  // A lag as the correlator can give it, |C|^2 <= 26 E. Slack 0 is a
  // perfect match where 26 divides |C|^2.
  task automatic consistent_lag(input int k, input int bits, input int slack_eighths);
    logic [33:0] power;
    longint      energy;
    lag_c1_re[k] = random_part(bits);
    lag_c1_im[k] = random_part(bits);
    lag_c2_re[k] = random_part(bits);
    lag_c2_im[k] = random_part(bits);
    power = power_of(17'(lag_c1_re[k]) + 17'(lag_c2_re[k]), 17'(lag_c1_im[k]) + 17'(lag_c2_im[k]));
    energy = (longint'(power) + 25) / 26;
    if (slack_eighths > 0) begin
      energy = energy + (energy * slack_eighths) / 8 + $urandom % 64;
    end
    lag_energy[k] = (energy > 28'hfffffff) ? 28'hfffffff : 28'(energy);
  endtask

  task automatic copy_lag(input int to, input int from, input int scale);
    lag_c1_re[to] = 16'(lag_c1_re[from] * scale);
    lag_c1_im[to] = 16'(lag_c1_im[from] * scale);
    lag_c2_re[to] = 16'(lag_c2_re[from] * scale);
    lag_c2_im[to] = 16'(lag_c2_im[from] * scale);
    lag_energy[to] = 28'(lag_energy[from] * scale * scale);
  endtask

  task automatic make_search(input int mode);
    int bits;
    int peak;
    int edge_peaks [6];
    edge_peaks = '{0, 1, 2, 61, 62, 63};
    case (mode)
      // any values, energies unrelated to the correlations, some zero
      0: begin
        for (int k = 0; k < 64; k++) begin
          lag_c1_re[k] = 16'($urandom);
          lag_c1_im[k] = 16'($urandom);
          lag_c2_re[k] = 16'($urandom);
          lag_c2_im[k] = 16'($urandom);
          lag_energy[k] = ($urandom % 8 == 0) ? 28'd0 : 28'($urandom >> ($urandom % 28));
        end
      end
      // one peak, often at the edges or at lags 2 and 61
      1: begin
        bits = 4 + $urandom % 10;
        for (int k = 0; k < 64; k++) begin
          consistent_lag(k, bits, 4 + $urandom % 40);
        end
        peak = ($urandom % 3 == 0) ? int'($urandom % 64) : edge_peaks[$urandom % 6];
        consistent_lag(peak, bits + 2, 0);
      end
      // exact ties: one lag copied to several others, as it is or doubled
      2: begin
        bits = 6 + $urandom % 8;
        for (int k = 0; k < 64; k++) begin
          consistent_lag(k, bits, 8 + $urandom % 40);
        end
        consistent_lag(63, bits - 1, $urandom % 4);
        repeat (1 + $urandom % 6) begin
          copy_lag($urandom % 64, 63, 1 + $urandom % 2);
        end
      end
      // all zero
      3: begin
        for (int k = 0; k < 64; k++) begin
          copy_lag(k, k, 0);
        end
      end
      // full scale parts, the largest exponent
      4: begin
        for (int k = 0; k < 64; k++) begin
          lag_c1_re[k] = ($urandom % 2) ? -16'sd32768 : 16'sd32767;
          lag_c1_im[k] = 16'($urandom);
          lag_c2_re[k] = lag_c1_re[k];
          lag_c2_im[k] = 16'($urandom);
          lag_energy[k] = 28'hfffffff - 28'($urandom % 1000);
        end
      end
      // metric rising with the lag: a new best at every lag
      5: begin
        for (int k = 0; k < 64; k++) begin
          lag_c1_re[k] = 16'(100 * k + 50);
          lag_c1_im[k] = 16'd0;
          lag_c2_re[k] = 16'd0;
          lag_c2_im[k] = 16'($urandom % 64);
          lag_energy[k] = 28'(20000 + 100 * (63 - k));
        end
      end
      // metric falling with the lag
      6: begin
        for (int k = 0; k < 64; k++) begin
          lag_c1_re[k] = 16'(7000 - 100 * k);
          lag_c1_im[k] = 16'($urandom % 16);
          lag_c2_re[k] = 16'(20 * k);
          lag_c2_im[k] = 16'd0;
          lag_energy[k] = 28'(4000000 + 1000 * k);
        end
      end
      // small values with zero energies mixed in
      default: begin
        for (int k = 0; k < 64; k++) begin
          consistent_lag(k, 1 + $urandom % 5, $urandom % 16);
          if ($urandom % 6 == 0) begin
            lag_energy[k] = 28'd0;
          end
        end
      end
    endcase
  endtask

  // LAG STREAM
  // Bursts of LANES lags one a cycle, each pass 26 cycles after the one
  // before, as the correlator sends them. With gaps, some lags come later
  // and some searches are followed by idle time.
  task automatic send_search(input int mode, input logic gaps);
    expected_t  x;
    logic [2:0] carrier;
    logic [2:0] slot;
    logic [6:0] window;
    logic       overrun;
    logic       late;
    int         passes;
    int         spread;
    make_search(mode);
    carrier = 3'($urandom);
    slot = 3'($urandom);
    window = 7'($urandom % 104);
    overrun = ($urandom % 5 == 0);
    late = ($urandom % 7 == 0);
    x = reference(carrier, slot, window, overrun, late);
    records_due.push_back(x);
    taps_due.push_back(x);
    best_at[x.lag]++;
    exponents[x.taps[63:60]]++;
    edge_records += x.record[36];
    clamped += (x.record[34:27] == 8'd255);
    passes = (64 + LANES - 1) / LANES;
    spread = (LANES - 1) / 2;
    for (int p = 0; p < passes; p++) begin
      longint pass_start;
      pass_start = cycle;
      for (int j = 0; j < LANES && p * LANES + j < 64; j++) begin
        int k;
        k = p * LANES + j;
        @(negedge clk);
        res_valid = 1'b1;
        res_first = (k == 0);
        res_last = (k == 63);
        res_lag = 6'(k);
        res_c1_re = lag_c1_re[k];
        res_c1_im = lag_c1_im[k];
        res_c2_re = lag_c2_re[k];
        res_c2_im = lag_c2_im[k];
        res_energy = lag_energy[k];
        if (k == 0) begin
          elapsed_start = ($urandom % 4 == 0) ? 13'd7900 : 13'($urandom % 4000);
          ctx_carrier = carrier;
          ctx_slot = slot;
          ctx_window = window;
          ctx_overrun = overrun;
          ctx_late = 1'b0;
        end
        if (k == 63) begin
          ctx_late = late;
          last_arrival = cycle;
        end
        if (gaps && $urandom % 4 == 0) begin
          @(negedge clk);
          res_valid = 1'b0;
          repeat ($urandom % 3) @(negedge clk);
        end
      end
      @(negedge clk);
      res_valid = 1'b0;
      res_first = 1'b0;
      res_last = 1'b0;
      res_c1_re = 'x;
      res_c1_im = 'x;
      res_c2_re = 'x;
      res_c2_im = 'x;
      res_energy = 'x;
      while (cycle < pass_start + ((p == passes - 1) ? 26 + spread : 26)) begin
        @(negedge clk);
      end
      if (gaps) begin
        repeat ($urandom % 4) @(negedge clk);
      end
    end
    if (gaps && $urandom % 3 == 0) begin
      repeat ($urandom % 400) @(negedge clk);
    end
  endtask

  // RECORD CHECK
  // elapsed in the record is the count in the cycle in which est_valid is
  // high at the partition pin, one register after this output.
  logic  [7:0] threshold_previous;
  logic [12:0] elapsed_previous;

  always @(posedge clk) begin
    threshold_previous <= threshold;
    elapsed_previous <= elapsed;
  end

  always @(posedge clk) begin
    if (rst_n && est_valid) begin
      expected_t   x;
      int          difference;
      logic [63:0] got;
      logic [63:0] want;
      if (records_due.size() == 0) begin
        errors++;
        $display("FAIL record with none due");
      end else begin
        x = records_due.pop_front();
        got = est_data;
        want = x.record;
        want[35] = (x.record[34:27] >= threshold_previous);
        want[51:39] = (elapsed_previous >= 13'd8189) ? 13'd8191 : elapsed_previous + 13'd2;
        difference = (int'(got[26:15]) - int'(x.record[26:15])) & 12'hfff;
        if (difference > 2048) begin
          difference = 4096 - difference;
        end
        if (difference > 2 || (x.pr == 0 && x.pi == 0 && got[26:15] != 0)) begin
          errors++;
          $display("FAIL freq got %0d want %0d (Pr %0d Pi %0d)", got[26:15], x.record[26:15], x.pr, x.pi);
        end
        got[26:15] = '0;
        want[26:15] = '0;
        if (got !== want) begin
          errors++;
          if (errors < 20) begin
            $display("FAIL record got %h want %h (lag %0d)", got, want, x.lag);
          end
        end
        if (late_record !== x.record[38]) begin
          errors++;
          $display("FAIL late_record");
        end
        records++;
        difference = int'(cycle - last_arrival);
        latency_min = (difference < latency_min) ? difference : latency_min;
        latency_max = (difference > latency_max) ? difference : latency_max;
      end
    end
  end

  // TAP WRITE CHECK
  always @(posedge clk) begin
    if (rst_n && tap_write) begin
      expected_t x;
      x = taps_due.pop_front();
      if (tap_word !== x.taps || tap_index !== x.index) begin
        errors++;
        if (errors < 20) begin
          $display("FAIL taps got %h at %0d want %h at %0d (lag %0d)", tap_word, tap_index, x.taps, x.index, x.lag);
        end
      end
      tap_memory[tap_index] = tap_word;
      tap_written[tap_index] = 1'b1;
    end
  end

  // CONFIGURATION BUS
  task automatic bus_write(input logic [9:0] address, input logic [31:0] data);
    @(negedge clk);
    pin_cfg_valid = 1'b1;
    pin_cfg_write = 1'b1;
    pin_cfg_addr = address;
    pin_cfg_wdata = data;
    @(negedge clk);
    pin_cfg_valid = 1'b0;
    pin_cfg_write = 1'b0;
    @(negedge clk);
  endtask

  // A read from the pins, with the latency from cfg_valid to cfg_rvalid there.
  task automatic bus_read(input logic [9:0] address, output logic [31:0] data, output int latency);
    @(negedge clk);
    pin_cfg_valid = 1'b1;
    pin_cfg_write = 1'b0;
    pin_cfg_addr = address;
    @(negedge clk);
    pin_cfg_valid = 1'b0;
    latency = 1;
    while (!pin_cfg_rvalid && latency < 20) begin
      @(negedge clk);
      latency++;
    end
    data = pin_cfg_rdata;
    @(negedge clk);
    if (pin_cfg_rvalid || latency >= 20) begin
      errors++;
      $display("FAIL read %h: one response expected", address);
    end
  endtask

  task automatic check_read(input logic [9:0] address, input logic [31:0] want);
    logic [31:0] data;
    int          latency;
    bus_read(address, data, latency);
    register_checks++;
    if (data !== want || latency != 3) begin
      errors++;
      $display("FAIL read %h got %h after %0d cycles, want %h after 3", address, data, latency, want);
    end
  endtask

  // Both halves of tap word n. A write may land between the two reads; the
  // halves must still belong to one word.
  task automatic check_taps(input int n);
    logic [31:0] low_half;
    logic [31:0] high_half;
    logic [63:0] older;
    logic [63:0] newer;
    int          latency;
    older = tap_memory[n];
    bus_read(10'h100 + 10'(2 * n), low_half, latency);
    newer = tap_memory[n];
    tap_latency[latency]++;
    if (latency < 2 || latency > 8) begin
      errors++;
      $display("FAIL tap read latency %0d", latency);
    end
    bus_read(10'h101 + 10'(2 * n), high_half, latency);
    tap_checks++;
    if ({high_half, low_half} !== older && {high_half, low_half} !== newer) begin
      errors++;
      $display("FAIL tap word %0d got %h want %h", n, {high_half, low_half}, newer);
    end
  endtask

  // A TAPS_LO read timed to reach the group registers in the cycle of a tap
  // write: the write goes first and a read of the same word returns it.
  task automatic colliding_read();
    logic [31:0] data;
    int          index;
    int          latency;
    while (!pick_valid) begin
      if (searches_done) begin
        return;
      end
      @(negedge clk);
    end
    @(negedge clk);
    index = ($urandom % 2) ? int'({pick_carrier, pick_slot}) : int'($urandom % 64);
    pin_cfg_valid = 1'b1;
    pin_cfg_write = 1'b0;
    pin_cfg_addr = 10'h100 + 10'(2 * index);
    @(negedge clk);
    pin_cfg_valid = 1'b0;
    if (!tap_write) begin
      errors++;
      $display("FAIL read not timed onto the tap write");
    end
    latency = 1;
    while (!pin_cfg_rvalid) begin
      @(negedge clk);
      latency++;
    end
    collisions++;
    if (latency != 7) begin
      errors++;
      $display("FAIL colliding read latency %0d", latency);
    end
    if (tap_written[index] && pin_cfg_rdata !== tap_memory[index][31:0]) begin
      errors++;
      $display("FAIL colliding read %0d got %h want %h", index, pin_cfg_rdata, tap_memory[index][31:0]);
    end
    @(negedge clk);
    if (tap_written[index]) begin
      check_taps(index);
    end
  endtask

  // REGISTER TESTS
  task automatic register_tests();
    logic [9:0] unmapped [7];
    unmapped = '{10'h006, 10'h00f, 10'h018, 10'h0ff, 10'h180, 10'h200, 10'h3ff};
    check_read(10'h000, 32'h1);
    check_read(10'h001, 32'h40);
    check_read(10'h002, 32'h0);
    check_read(10'h003, 32'h0);
    check_read(10'h005, 32'(LANES));
    for (int c = 0; c < 8; c++) begin
      check_read(10'h010 + 10'(c), 32'h2d00);
    end
    if (tsc_flat !== '0 || window_flat !== {8{7'd45}} || search_enable !== 1'b1 || threshold !== 8'h40) begin
      errors++;
      $display("FAIL outputs after reset");
    end
    busy = 1'b1;
    queued = 8'ha5;
    check_read(10'h004, 32'ha501);
    busy = 1'b0;
    queued = 8'h3c;
    check_read(10'h004, 32'h3c00);
    for (int c = 0; c < 8; c++) begin
      bus_write(10'h010 + 10'(c), 32'hffff_8000 | (32'(c * 13 + 5) << 8) | 32'(c));
    end
    for (int c = 0; c < 8; c++) begin
      check_read(10'h010 + 10'(c), (32'(c * 13 + 5) << 8) | 32'(c));
      if (tsc_flat[3*c +: 3] !== 3'(c) || window_flat[7*c +: 7] !== 7'(c * 13 + 5)) begin
        errors++;
        $display("FAIL carrier %0d outputs", c);
      end
    end
    bus_write(10'h000, 32'hffff_fffe);
    check_read(10'h000, 32'h0);
    if (search_enable !== 1'b0) begin
      errors++;
      $display("FAIL search_enable");
    end
    bus_write(10'h000, 32'h1);
    bus_write(10'h001, 32'h1234_5677);
    check_read(10'h001, 32'h77);
    bus_write(10'h002, 32'hffff);
    bus_write(10'h005, 32'hf);
    bus_write(10'h006, 32'hffff_ffff);
    check_read(10'h002, 32'h0);
    check_read(10'h005, 32'(LANES));
    foreach (unmapped[i]) begin
      check_read(unmapped[i], 32'h0);
    end
    // OVERRUN_COUNT counts every pulse and stops at 65535.
    @(negedge clk);
    overrun_pulse = 1'b1;
    repeat (10) @(negedge clk);
    overrun_pulse = 1'b0;
    check_read(10'h002, 32'd10);
    @(negedge clk);
    overrun_pulse = 1'b1;
    repeat (65530) @(negedge clk);
    overrun_pulse = 1'b0;
    check_read(10'h002, 32'hffff);
    bus_write(10'h001, 32'h40);
  endtask

  // MAIN
  logic searches_done = 1'b0;
  logic bus_go = 1'b0;
  logic bus_done = 1'b0;

  initial begin
    int seed;
    int gaps;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("gaps=%d", gaps)) begin
      gaps = 1;
    end
    void'($urandom(seed));
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    register_tests();
    bus_go = 1'b1;
    for (int s = 0; s < SEARCHES; s++) begin
      send_search((s < 9) ? s : int'($urandom % 9), (gaps != 0) && (s >= 50));
    end
    searches_done = 1'b1;
    while (!bus_done) begin
      @(negedge clk);
    end
    repeat (400) @(negedge clk);
    check_read(10'h003, 32'(late_records));
    if (records != SEARCHES || records_due.size() != 0) begin
      errors++;
      $display("FAIL %0d records of %0d", records, SEARCHES);
    end
    $display("LANES %0d: %0d records, %0d with edge set, %0d with quality 255, queue fill at most %0d",
             LANES, records, edge_records, clamped, fill_max);
    $display("last lag to est_valid %0d to %0d cycles; best at lag 2 %0d times, at 61 %0d times; exponent 0 %0d, 11 %0d times",
             latency_min, latency_max, best_at[2], best_at[61], exponents[0], exponents[11]);
    $display("lags after the best tied with it %0d, edge lags tied with it %0d", later_ties, edge_ties);
    $display("%0d register reads, %0d tap words read (latency 6: %0d, 7: %0d), %0d reads onto a tap write",
             register_checks, tap_checks, tap_latency.exists(6) ? tap_latency[6] : 0,
             tap_latency.exists(7) ? tap_latency[7] : 0, collisions);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Tap read-back while the searches run.
  initial begin
    while (!bus_go) begin
      @(negedge clk);
    end
    while (!searches_done) begin
      if ($urandom % 3 == 0) begin
        colliding_read();
      end else begin
        int index;
        index = $urandom % 64;
        repeat ($urandom % 50) @(negedge clk);
        if (tap_written[index]) begin
          check_taps(index);
        end
        if ($urandom % 8 == 0) begin
          bus_write(10'h001, 32'($urandom % 256));
        end
      end
    end
    bus_done = 1'b1;
  end

  initial begin
    #(64'd2_000_000_000);
    $display("TEST FAIL (no end)");
    $finish;
  end

endmodule
