// Unit testbench for the partition front: sample input to correlator results.
module bsync_front_tb;

  parameter int LANES = 8;

  localparam int SPREAD = (LANES - 1) / 2;
  localparam int PASSES = (64 + LANES - 1) / LANES;
  localparam int BURST = SPREAD + 26 * PASSES;

  localparam logic [25:0] TRAINING [8] = '{
    26'h0970897, 26'h0B778B7, 26'h10EE90E, 26'h11ED11E,
    26'h06B906B, 26'h13AC13A, 26'h29F629F, 26'h3BC4BBC
  };

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  longint cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DESIGN
  logic        smp_valid = 1'b0;
  logic [31:0] smp_data = '0;
  logic        search_enable = 1'b1;
  logic [23:0] tsc_flat = '0;
  logic [55:0] window_flat = '0;

  logic        wr_valid;
  logic [10:0] wr_addr;
  logic [47:0] wr_data;
  logic [2:0]  wr_carrier;
  logic [7:0]  wr_word;
  logic        strobe;
  logic [2:0]  strobe_slot;
  logic        drop;
  logic        rd_valid;
  logic [10:0] rd_addr;
  logic [7:0]  rd_word;
  logic        rd_grant;
  logic [47:0] rd_data;
  logic        next_valid;
  logic [10:0] next_base;
  logic [6:0]  next_window;
  logic [2:0]  next_tsc;
  logic [2:0]  next_carrier;
  logic [2:0]  next_slot;
  logic        next_overrun;
  logic        take;
  logic        search_end;
  logic        late_valid;
  logic        late_value;
  logic [12:0] elapsed;
  logic        overrun_pulse;
  logic        busy;
  logic [7:0]  queued;
  logic        res_valid;
  logic        res_first;
  logic        res_last;
  logic [5:0]  res_lag;
  logic signed [15:0] res_c1_re;
  logic signed [15:0] res_c1_im;
  logic signed [15:0] res_c2_re;
  logic signed [15:0] res_c2_im;
  logic [27:0] res_energy;
  logic [2:0]  ctx_carrier;
  logic [2:0]  ctx_slot;
  logic [6:0]  ctx_window;
  logic        ctx_overrun;
  logic        ctx_late;

  bsync_sample_input u_input (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .smp_valid   (smp_valid),
    .smp_data    (smp_data),
    .wr_valid    (wr_valid),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .wr_carrier  (wr_carrier),
    .wr_word     (wr_word),
    .strobe      (strobe),
    .strobe_slot (strobe_slot),
    .drop        (drop)
  );

  bsync_burst_buffer u_buffer (
    .clk      (clk),
    .rst_n    (rst_n),
    .wr_valid (wr_valid),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .rd_valid (rd_valid),
    .rd_addr  (rd_addr),
    .rd_grant (rd_grant),
    .rd_data  (rd_data)
  );

  bsync_search_control u_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .wr_valid      (wr_valid),
    .wr_carrier    (wr_carrier),
    .wr_word       (wr_word),
    .strobe        (strobe),
    .strobe_slot   (strobe_slot),
    .drop          (drop),
    .search_enable (search_enable),
    .tsc_flat      (tsc_flat),
    .window_flat   (window_flat),
    .next_valid    (next_valid),
    .next_base     (next_base),
    .next_window   (next_window),
    .next_tsc      (next_tsc),
    .next_carrier  (next_carrier),
    .next_slot     (next_slot),
    .next_overrun  (next_overrun),
    .take          (take),
    .rd_grant      (rd_grant),
    .rd_word       (rd_word),
    .search_end    (search_end),
    .late_valid    (late_valid),
    .late_value    (late_value),
    .elapsed       (elapsed),
    .overrun_pulse (overrun_pulse),
    .busy          (busy),
    .queued        (queued)
  );

  bsync_lag_correlator #(
    .LANES (LANES)
  ) u_correlator (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .next_valid   (next_valid),
    .next_base    (next_base),
    .next_window  (next_window),
    .next_tsc     (next_tsc),
    .next_carrier (next_carrier),
    .next_slot    (next_slot),
    .next_overrun (next_overrun),
    .take         (take),
    .rd_valid     (rd_valid),
    .rd_addr      (rd_addr),
    .rd_word      (rd_word),
    .rd_grant     (rd_grant),
    .rd_data      (rd_data),
    .search_end   (search_end),
    .late_valid   (late_valid),
    .late_value   (late_value),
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
    .ctx_late     (ctx_late)
  );

  // REFERENCE STATE
  int errors = 0;
  int sample_i [8][8][320];      // slot number, carrier, sample
  int sample_q [8][8][320];
  int sent [8];
  int slot_window [8][8];
  int slot_tsc [8][8];
  int current_slot = 0;
  int carrier_window [8];
  int carrier_tsc [8];
  bit check_values [8][8];

  task automatic fail(input string text);
    errors++;
    $display("FAIL %0d: %s", cycle, text);
  endtask

  task automatic configure(input int carrier, input int window, input int tsc);
    carrier_window[carrier] = window;
    carrier_tsc[carrier] = tsc;
    window_flat[7*carrier +: 7] = 7'(window);
    tsc_flat[3*carrier +: 3] = 3'(tsc);
  endtask

  // STREAM DRIVER
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      smp_valid = 1'b0;
    end
  endtask

  task automatic send(input int carrier, input int i, input int q, input bit start, input int slot);
    @(negedge clk);
    smp_valid = 1'b1;
    smp_data = {1'b0, 3'(slot), start, 3'(carrier), 12'(q), 12'(i)};
    if (start) begin
      current_slot = slot;
      for (int c = 0; c < 8; c++) begin
        sent[c] = 0;
        slot_window[slot][c] = (carrier_window[c] > 103) ? 103 : carrier_window[c];
        slot_tsc[slot][c] = carrier_tsc[c];
        check_values[slot][c] = 1'b1;
      end
    end
    if (sent[carrier] < 320) begin
      sample_i[current_slot][carrier][sent[carrier]] = i;
      sample_q[current_slot][carrier][sent[carrier]] = q;
    end
    sent[carrier]++;
  endtask

  task automatic send_random(input int carrier);
    send(carrier, $urandom_range(0, 4095) - 2048, $urandom_range(0, 4095) - 2048, 1'b0, current_slot);
  endtask

  task automatic start_slot(input int slot);
    send(0, $urandom_range(0, 4095) - 2048, $urandom_range(0, 4095) - 2048, 1'b1, slot);
  endtask

  // Fill every carrier in turn up to a sample count, skipping full ones.
  task automatic fill_to(input int target [8]);
    bit more;
    more = 1'b1;
    while (more) begin
      more = 1'b0;
      for (int c = 0; c < 8; c++) begin
        if (sent[c] < target[c]) begin
          send_random(c);
          more = 1'b1;
        end
      end
    end
  endtask

  // DIRECT CORRELATION
  task automatic direct(input int slot, input int carrier, input int window, input int tsc, input int lag,
                        output int c1_re, output int c1_im, output int c2_re, output int c2_im, output longint energy);
    c1_re = 0;
    c1_im = 0;
    c2_re = 0;
    c2_im = 0;
    energy = 0;
    for (int i = 0; i < 26; i++) begin
      int n;
      int x_i;
      int x_q;
      int a;
      int t_re;
      int t_im;
      n = 2 * window + lag + 2 * i;
      x_i = sample_i[slot][carrier][n];
      x_q = sample_q[slot][carrier][n];
      a = TRAINING[tsc][25-i] ? -1 : 1;
      case (i % 4)
        0: begin
          t_re = x_i;
          t_im = x_q;
        end
        1: begin
          t_re = x_q;
          t_im = -x_i;
        end
        2: begin
          t_re = -x_i;
          t_im = -x_q;
        end
        default: begin
          t_re = -x_q;
          t_im = x_i;
        end
      endcase
      if (i < 13) begin
        c1_re += a * t_re;
        c1_im += a * t_im;
      end else begin
        c2_re += a * t_re;
        c2_im += a * t_im;
      end
      energy += longint'(x_i * x_i + x_q * x_q);
    end
  endtask

  // RESULT MONITOR
  int     records = 0;
  int     compared = 0;
  int     expect_lag = 0;
  int     record_carrier [$];
  int     record_slot [$];
  bit     record_late [$];
  bit     record_overrun [$];
  longint first_cycle [$];

  always @(posedge clk) begin
    if (rst_n && res_valid) begin
      int c1_re;
      int c1_im;
      int c2_re;
      int c2_im;
      longint energy;
      if (res_first) begin
        if (expect_lag != 0) begin
          fail($sformatf("search started at lag %0d of the previous one", expect_lag));
        end
        expect_lag = 0;
        first_cycle.push_back(cycle);
        if (ctx_window != 7'(slot_window[ctx_slot][ctx_carrier])) begin
          fail($sformatf("carrier %0d window %0d, expected %0d", ctx_carrier, ctx_window, slot_window[ctx_slot][ctx_carrier]));
        end
      end
      if (res_lag != 6'(expect_lag)) begin
        fail($sformatf("lag %0d, expected %0d", res_lag, expect_lag));
      end
      if (res_first != (expect_lag == 0) || res_last != (expect_lag == 63)) begin
        fail($sformatf("first/last marks wrong at lag %0d", res_lag));
      end
      if (check_values[ctx_slot][ctx_carrier]) begin
        direct(ctx_slot, ctx_carrier, ctx_window, slot_tsc[ctx_slot][ctx_carrier], expect_lag, c1_re, c1_im, c2_re, c2_im, energy);
        compared++;
        if (res_c1_re != c1_re || res_c1_im != c1_im || res_c2_re != c2_re || res_c2_im != c2_im || res_energy != 28'(energy)) begin
          fail($sformatf("slot %0d carrier %0d lag %0d: got (%0d,%0d) (%0d,%0d) %0d, expected (%0d,%0d) (%0d,%0d) %0d",
            ctx_slot, ctx_carrier, expect_lag, res_c1_re, res_c1_im, res_c2_re, res_c2_im, res_energy,
            c1_re, c1_im, c2_re, c2_im, energy));
        end
      end
      if (res_last) begin
        records++;
        record_carrier.push_back(ctx_carrier);
        record_slot.push_back(ctx_slot);
        record_late.push_back(ctx_late);
        record_overrun.push_back(ctx_overrun);
      end
      expect_lag = (expect_lag + 1) % 64;
    end
  end

  // READ TIMING MONITOR
  longint take_cycle = 0;
  int     stalls = 0;
  int     writes_during = 0;
  int     burst_cycles [$];
  int     burst_stalls [$];
  int     burst_writes [$];
  bit     searching = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (searching && rd_valid && !rd_grant) begin
        stalls++;
      end
      if (searching && wr_valid) begin
        writes_during++;
      end
      if (search_end) begin
        burst_cycles.push_back(int'(cycle - take_cycle));
        burst_stalls.push_back(stalls);
        burst_writes.push_back(writes_during);
        searching = 1'b0;
      end
      if (take) begin
        take_cycle = cycle;
        stalls = 0;
        writes_during = 0;
        searching = 1'b1;
      end
    end
  end

  // WRITE MONITOR
  int overruns = 0;
  int carrier_writes [8];
  bit count_writes = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (overrun_pulse) begin
        overruns++;
      end
      if (wr_valid) begin
        if (wr_addr < 11'(160 * wr_carrier) || wr_addr > 11'(160 * wr_carrier + 159)) begin
          fail($sformatf("carrier %0d wrote word %0d outside its region", wr_carrier, wr_addr));
        end
        if (count_writes) begin
          carrier_writes[wr_carrier]++;
        end
      end
    end
  end

  // HELPERS
  task automatic reset_design();
    rst_n = 1'b0;
    smp_valid = 1'b0;
    search_enable = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    records = 0;
    expect_lag = 0;
    record_carrier.delete();
    record_slot.delete();
    record_late.delete();
    record_overrun.delete();
    first_cycle.delete();
    burst_cycles.delete();
    burst_stalls.delete();
    burst_writes.delete();
    overruns = 0;
  endtask

  task automatic wait_records(input int count);
    int guard;
    guard = 0;
    while (records < count && guard < 40000) begin
      @(negedge clk);
      guard++;
    end
    if (records < count) begin
      fail($sformatf("only %0d of %0d records", records, count));
    end
    idle(40);
  endtask

  task automatic random_settings(input int low, input int high);
    for (int c = 0; c < 8; c++) begin
      configure(c, $urandom_range(low, high), $urandom_range(0, 7));
    end
  endtask

  // TEST: IDLE WRITES
  // Every window but its last word first, then the last words back to back,
  // so searches two to eight run with no writes.
  task automatic test_idle();
    int target [8];
    $display("test idle writes, LANES %0d, %0d read cycles a burst expected", LANES, BURST);
    reset_design();
    random_settings(0, 103);
    configure(3, 103, 5);
    configure(5, 0, 2);
    start_slot(1);
    for (int c = 0; c < 8; c++) begin
      target[c] = 2 * (carrier_window[c] + 57) - 2;
    end
    fill_to(target);
    for (int c = 0; c < 8; c++) begin
      send_random(c);
      send_random(c);
    end
    idle(1);
    wait_records(8);
    for (int s = 0; s < burst_cycles.size(); s++) begin
      $display("  burst %0d: %0d read cycles, %0d stalls", s, burst_cycles[s], burst_stalls[s]);
      if (burst_cycles[s] != BURST + burst_stalls[s]) begin
        fail($sformatf("burst %0d took %0d cycles with %0d stalls", s, burst_cycles[s], burst_stalls[s]));
      end
      if (s > 0 && burst_stalls[s] != 0) begin
        fail("stall with writes idle");
      end
    end
    for (int s = 1; s + 1 < first_cycle.size(); s++) begin
      if (first_cycle[s+1] - first_cycle[s] != BURST) begin
        fail($sformatf("records %0d and %0d are %0d cycles apart", s, s + 1, first_cycle[s+1] - first_cycle[s]));
      end
    end
    if (first_cycle.size() == 8) begin
      int total;
      total = 0;
      for (int s = 0; s < burst_cycles.size(); s++) begin
        total += burst_cycles[s];
      end
      $display("  FIGURE burst_cycles %0d", int'(first_cycle[7] - first_cycle[6]));
      $display("  FIGURE eight_bursts %0d", total);
    end
    for (int r = 0; r < record_late.size(); r++) begin
      if (record_late[r] || record_overrun[r]) begin
        fail("late or overrun flag in a clean slot");
      end
    end
  endtask

  // TEST: BANK CONFLICTS
  // Early windows are searched while every carrier keeps streaming.
  task automatic test_conflicts();
    int target [8];
    int total;
    $display("test bank conflicts");
    reset_design();
    for (int c = 0; c < 8; c++) begin
      configure(c, (c < 4) ? 4 * c : 100 + c % 4, $urandom_range(0, 7));
    end
    start_slot(2);
    for (int c = 0; c < 8; c++) begin
      target[c] = 320;
    end
    fill_to(target);
    idle(1);
    wait_records(8);
    total = 0;
    for (int s = 0; s < burst_cycles.size(); s++) begin
      total += burst_stalls[s];
      if (burst_cycles[s] != BURST + burst_stalls[s]) begin
        fail($sformatf("burst %0d took %0d cycles with %0d stalls", s, burst_cycles[s], burst_stalls[s]));
      end
      if (burst_stalls[s] > burst_writes[s]) begin
        fail($sformatf("burst %0d has %0d stalls for %0d writes", s, burst_stalls[s], burst_writes[s]));
      end
    end
    $display("  FIGURE conflict_stalls %0d", total);
    if (total == 0) begin
      fail("no bank conflict met");
    end
  endtask

  // TEST: LATE READS
  // Eight windows complete together and carrier 7 waits behind seven
  // searches while the next slot writes its region.
  task automatic test_late(input int new_words, input bit second_strobe, input bit expect_late);
    int target [8];
    int window;
    $display("test late: %0d words rewritten, second strobe %0d, late expected %0d", new_words, second_strobe, expect_late);
    reset_design();
    window = 40;
    for (int c = 0; c < 8; c++) begin
      configure(c, window, $urandom_range(0, 7));
    end
    start_slot(3);
    for (int c = 0; c < 8; c++) begin
      target[c] = 2 * (window + 57);
    end
    fill_to(target);
    if (expect_late) begin
      $assertoff(0, bsync_front_tb.u_control);
    end
    start_slot(4);
    repeat (2 * new_words) begin
      send_random(7);
    end
    if (second_strobe) begin
      start_slot(5);
      send_random(7);
      send_random(7);
    end
    check_values[3][7] = !expect_late;
    idle(1);
    wait_records(8);
    $asserton(0, bsync_front_tb.u_control);
    for (int r = 0; r < record_late.size(); r++) begin
      if (record_late[r] != (expect_late && record_carrier[r] == 7)) begin
        fail($sformatf("carrier %0d late flag %0d", record_carrier[r], record_late[r]));
      end
    end
  endtask

  // TEST: WORD 159
  // No strobe ends the slot, so carrier 7 runs into the end of its region.
  task automatic test_overrun();
    int target [8];
    $display("test word 159 stop");
    reset_design();
    for (int c = 0; c < 8; c++) begin
      configure(c, 103, $urandom_range(0, 7));
    end
    count_writes = 1'b1;
    for (int c = 0; c < 8; c++) begin
      carrier_writes[c] = 0;
    end
    start_slot(6);
    for (int c = 0; c < 8; c++) begin
      target[c] = 320;
    end
    fill_to(target);
    repeat (10) begin
      send_random(7);
    end
    idle(4);
    count_writes = 1'b0;
    if (carrier_writes[7] != 160 || overruns != 10) begin
      fail($sformatf("carrier 7 wrote %0d words and dropped %0d samples", carrier_writes[7], overruns));
    end
    wait_records(8);
    start_slot(7);
    fill_to(target);
    idle(1);
    wait_records(16);
    for (int r = 0; r < record_overrun.size(); r++) begin
      if (record_overrun[r] != (record_carrier[r] == 7 && record_slot[r] == 6)) begin
        fail($sformatf("slot %0d carrier %0d overrun flag %0d", record_slot[r], record_carrier[r], record_overrun[r]));
      end
    end
  endtask

  // TEST: SEARCH ENABLE
  task automatic test_disable();
    int target [8];
    $display("test search enable");
    reset_design();
    random_settings(0, 103);
    search_enable = 1'b0;
    start_slot(1);
    for (int c = 0; c < 8; c++) begin
      target[c] = 320;
    end
    fill_to(target);
    idle(300);
    search_enable = 1'b1;
    idle(300);
    if (records != 0 || busy || queued != 0) begin
      fail("a search ran while searches were disabled");
    end
    start_slot(2);
    fill_to(target);
    idle(1);
    wait_records(8);
    for (int c = 0; c < 8; c++) begin
      configure(c, 60, c);
      target[c] = 2 * (60 + 57);
    end
    start_slot(3);
    fill_to(target);
    idle(20);
    search_enable = 1'b0;
    idle(1000);
    if (records != 9 || busy || queued != 0) begin
      fail($sformatf("%0d records after the enable was cleared mid-queue, expected 9", records));
    end
    search_enable = 1'b1;
  endtask

  // TEST: NO STROBE AFTER RESET
  // Samples before the first strobe form slot 0 with the reset settings.
  task automatic test_reset_settings();
    int target [8];
    $display("test reset settings");
    reset_design();
    random_settings(0, 103);
    current_slot = 0;
    for (int c = 0; c < 8; c++) begin
      sent[c] = 0;
      slot_window[0][c] = 45;
      slot_tsc[0][c] = 0;
      check_values[0][c] = 1'b1;
      target[c] = 2 * (45 + 57);
    end
    fill_to(target);
    idle(1);
    wait_records(8);
    for (int r = 0; r < record_slot.size(); r++) begin
      if (record_slot[r] != 0) begin
        fail("record of a slot other than 0 before the first strobe");
      end
    end
  endtask

  // SEQUENCE
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    test_reset_settings();
    test_idle();
    test_conflicts();
    test_late(40, 1'b0, 1'b0);
    test_late(41, 1'b0, 1'b1);
    test_late(41, 1'b1, 1'b1);
    test_overrun();
    test_disable();
    $display("results compared %0d", compared);
    if (compared == 0) begin
      fail("no result was compared");
    end
    if (errors == 0) begin
      $display("TEST PASS LANES %0d", LANES);
    end else begin
      $display("TEST FAIL LANES %0d, %0d errors", LANES, errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #20ms;
    $display("TEST FAIL watchdog");
    $finish;
  end

endmodule
