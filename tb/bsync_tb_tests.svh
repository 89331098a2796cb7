  // BACKGROUND TRAFFIC
  bit sweeping = 1'b0;
  bit sweeper_idle = 1'b1;
  bit chatter_on = 1'b0;
  bit chatter_idle = 1'b1;
  bit chatter_paused = 1'b0;
  bit chatter_waiting = 1'b0;

  task automatic estimate_sweeper();
    int word;
    word = 0;
    sweeper_idle = 1'b0;
    while (sweeping) begin
      read_estimate(word);
      word = (word + 1) % 256;
    end
    sweeper_idle = 1'b1;
  endtask

  // Tap words go through the group windows, one group read at a time.
  bit tap_sweeper_idle = 1'b1;

  task automatic tap_sweeper();
    int word;
    word = 0;
    tap_sweeper_idle = 1'b0;
    while (sweeping) begin
      read_taps(word / 64, word % 64);
      word = (word + 1) % 256;
    end
    tap_sweeper_idle = 1'b1;
  endtask

  // Reads of constant registers: a core reset may answer them with SLVERR, nothing else may.
  task automatic chatter();
    chatter_idle = 1'b0;
    while (chatter_on) begin
      logic [31:0] data;
      int resp;
      while (chatter_paused && chatter_on) begin
        chatter_waiting = 1'b1;
        @(negedge clk);
      end
      chatter_waiting = 1'b0;
      if (!chatter_on)
        break;
      if (rng.chance(50)) begin
        sb.axi_read(REG_ID, data, resp);
        if (resp == RESP_OKAY && data !== DESIGN_ID)
          fail($sformatf("ID read %h during traffic", data));
      end else begin
        sb.axi_read(group_address(rng.below(4), GROUP_LANES), data, resp);
        if (resp == RESP_OKAY && data !== sb.lanes)
          fail($sformatf("LANES read %h during traffic", data));
      end
      if (resp == RESP_SLVERR && rst_n && cycle > quiet_until)
        fail("SLVERR outside a core reset");
      sb.wait_cycles(rng.range(0, 12));
    end
    chatter_idle = 1'b1;
  endtask

  task automatic stop_background();
    sweeping = 1'b0;
    chatter_on = 1'b0;
    loop_polling = 1'b0;
    while (!sweeper_idle || !chatter_idle || !tap_sweeper_idle)
      @(negedge clk);
  endtask

  task automatic fast_axi();
    sb.valid_wait_max = 0;
    sb.max_open = 4;
    sb.ready_percent = 100;
  endtask

  task automatic random_axi();
    sb.valid_wait_max = 2;
    sb.max_open = 2;
    sb.ready_percent = 70;
  endtask

  // Writes every schedule word, all submitted before any is waited for.
  // Slots first_slot onward, slot_count of them, each slot's words together.
  task automatic schedule_fill(int first_carrier, int last_carrier, int on_low, int on_high, int off_low, int off_high,
                               int enable_percent, int first_slot = 0, int slot_count = 8);
    int ids [$];
    int high_ids [$];
    int words [$];
    logic [63:0] values [$];
    int ramps [5] = '{0, 4, 16, 64, 255};
    for (int n = 0; n < slot_count; n++)
      for (int c = first_carrier; c <= last_carrier; c++) begin
        logic [63:0] value;
        int high_id;
        int s;
        s = (first_slot + n) % 8;
        value = schedule_entry(rng.range(on_low, on_high), rng.range(off_low, off_high), ramps[rng.below(5)],
                               rng.chance(enable_percent));
        schedule_send(8 * c + s, value, high_id);
        ids.push_back(high_id);
        high_ids.push_back(high_id);
        words.push_back(8 * c + s);
        values.push_back(value);
        if (ids.size() >= 8) begin
          sb.wait_request(ids[0]);
          void'(ids.pop_front());
        end
      end
    foreach (ids[n])
      sb.wait_request(ids[n]);
    // the low half went out just before its high half
    foreach (words[m]) begin
      int n;
      n = high_ids[m];
      sb.wait_request(n - 1);
      if (sb.request_resp[n] != RESP_OKAY || sb.request_resp[n - 1] != RESP_OKAY)
        fail($sformatf("schedule write of word %0d answered %0d %0d", words[m], sb.request_resp[n - 1], sb.request_resp[n]));
      sb.schedule_written(words[m], values[m], n);
    end
  endtask

  // WORKLOAD
  // Slot timer at 6,000 cycles, 32 carriers, eight slots of new bursts on a continuous sample clock of
  // 19.2 cycles. By default the first strobe comes 1,000 cycles before a timer slot starts and the
  // training sequences sit four samples after BURST_TIME.
  task automatic test_workload();
    int slots;
    int value;
    int timer_offset;
    int burst_shift;
    int training_sample;
    int early_window;
    int window_of [8];
    bit filled;
    longint t0;
    longint set_middle;
    longint slot_origin;
    longint gate_on;
    longint strobe_at [8];
    longint truth [4][8][8];
    int instance_of [4][8];
    int synced;
    int missed;
    bit final_flag;
    cycle_limit = 120000;
    slots = 8;
    timer_offset = -1000;
    burst_shift = 4;
    if ($value$plusargs("slots=%d", value))
      slots = value;
    if ($value$plusargs("timer_offset=%d", value))
      timer_offset = value;
    if ($value$plusargs("burst_shift=%d", value))
      burst_shift = value;
    if ($value$plusargs("kp=%d", value))
      workload_kp = value;
    if ($value$plusargs("ki=%d", value))
      workload_ki = value;
    if ($value$plusargs("loop_gain=0x%h", value) || $value$plusargs("loop_gain=%h", value)) begin
      workload_kp = value & 8'hFF;
      workload_ki = (value >> 8) & 8'hFF;
    end

    // The early window moves up only as far as a late training sequence needs, and every
    // training sequence must start at a lag the peak picker takes (2 to 61).
    training_sample = 122 + burst_shift;
    early_window = 32;
    while (training_sample > 2 * early_window + 61 && early_window < 45)
      early_window++;
    foreach (window_of[c]) begin
      window_of[c] = (c < 4) ? 45 : early_window;
      if (training_sample - 2 * window_of[c] < 2 || training_sample - 2 * window_of[c] > 61)
        fail($sformatf("bench: training sequence at sample %0d lies outside the window at word %0d", training_sample, window_of[c]));
    end
    if (timer_offset <= -3000 || timer_offset >= 3000)
      fail($sformatf("bench: timer offset %0d is not within half a slot", timer_offset));
    note($sformatf("workload: timer offset %0d, burst shift %0d (training sequence at sample %0d), windows at 45 and %0d, LOOP_GAIN %h",
                   timer_offset, burst_shift, training_sample, early_window, (workload_ki << 8) | workload_kp));
    start_run();

    fast_axi();
    for (int gc = 0; gc < 32; gc++)
      set_carrier(gc, rng.below(8), window_of[gc % 8]);
    // the words of slot 1 go in now, the others while the first slots run, each well before its fetch
    schedule_fill(0, 31, 1300, 1900, 2900, 3800, 100, 1, 1);
    write_loop_gain(workload_kp, workload_ki);
    write_control(CONTROL_TIMER | CONTROL_LOOP);
    random_axi();
    timer_set(100, 0);
    filled = 1'b0;
    fork
      begin
        schedule_fill(0, 31, 1300, 1900, 2900, 3800, 100, 2, 7);
        filled = 1'b1;
      end
    join_none

    // The first strobe comes timer_offset cycles after the start of slot 0, or of slot 1 where that
    // would leave too little time to plan the samples.
    set_middle = (sb.timer_events[sb.timer_events.size() - 1].low + sb.timer_events[sb.timer_events.size() - 1].high) / 2;
    t0 = set_middle - 100 + timer_offset;
    while (t0 < set_middle + 200)
      t0 += 6000;
    slot_origin = t0 - timer_offset;

    // bursts: slot j holds samples ceil(312.5 j) to ceil(312.5 (j + 1)) - 1 of each carrier
    for (int j = 0; j < slots; j++) begin
      longint first;
      longint next;
      first = (625 * j + 1) / 2;
      next = (625 * (j + 1) + 1) / 2;
      strobe_at[j % 8] = t0 + floor_div(first * 96, 5);
      for (int g = 0; g < 4; g++) begin
        sb.clear_content();
        for (int c = 0; c < 8; c++) begin
          sb.content_burst(c, int'(next - first), sb.mirror_code[g][c], training_sample);
          truth[g][c][j % 8] = t0 + floor_div((first + training_sample) * 96, 5) + 2 * c;
        end
        sb.plan_slot(g, t0, first, 96, 5, 2, 1'b1);
      end
    end

    // The poller starts once the schedule is written, so that no STATUS read waits behind the
    // writes across an update point.
    loop_polling = 1'b1;
    flag_counting = 1'b1;
    sweeping = 1'b1;
    fork
      begin
        wait (filled);
        loop_poller();
      end
      estimate_sweeper();
      tap_sweeper();
    join_none

    // gate on after the switching points of the first strobe's timer slot, before any correction
    sb.wait_until(slot_origin + 5008);
    write_control(CONTROL_TIMER | CONTROL_LOOP | CONTROL_GATE);
    gate_on = cycle;
    for (int j = 0; j < slots && j < 8; j++)
      for (int g = 0; g < 4; g++)
        instance_of[g][j] = -1;

    sb.wait_until(t0 + 6000 * slots + 200);
    wait_records();
    stop_background();
    fast_axi();
    read_back_expected(1'b1);
    check_counters();
    sb.wait_cycles(200);

    // CHECKS
    final_checks(1'b1, 1'b1);
    sb.check_loop();
    sb.check_gate(gate_on + 8, cycle - 400);

    foreach (sb.instances[i])
      for (int j = 0; j < slots && j < 8; j++)
        if (sb.instances[i].strobe_cycle == strobe_at[j])
          instance_of[sb.instances[i].group][j] = i;

    // A carrier is synced when its records of the last two slots are detected and match the model, and its
    // rf_gate edges in the timer slots that carry those bursts appear where the schedule puts them, with
    // the slot start within one symbol (38 cycles) of the true training sequence less BURST_TIME.
    // A missed switching point is an enabled schedule entry whose on or off edge did not appear in its slot.
    note("synced: last two slots detected and matching, gate edges exact and within 38 cycles of the true bursts; missed: an enabled on or off point without its rf_gate edge in its slot");
    synced = 0;
    for (int gc = 0; gc < 32; gc++) begin
      bit good;
      int g;
      int c;
      g = gc / 8;
      c = gc % 8;
      good = 1'b1;
      for (int j = slots - 2; j < slots; j++) begin
        int k;
        int slot;
        int stamp;
        int uncertainty;
        bit found;
        longint base;
        found = 1'b0;
        foreach (sb.expected[n])
          if (sb.expected[n].instance_index == instance_of[g][j % 8] && sb.expected[n].carrier == c) begin
            found = 1'b1;
            if (!sb.expected[n].verified || !sb.expected[n].result.detected)
              good = 1'b0;
          end
        if (!found)
          good = 1'b0;
        sb.strobe_fill(strobe_at[j % 8], slot, stamp, uncertainty);
        k = sb.tslot_at(strobe_at[j % 8] + 1);
        if (stamp < 0)
          k++;
        if (k < 0 || k >= sb.tslots.size() || !sb.gate_ok.exists(32 * k + gc) || !sb.gate_ok[32 * k + gc])
          good = 1'b0;
        else begin
          base = -1;
          foreach (sb.gate_slot_index[m])
            if (sb.gate_slot_index[m] == k)
              base = sb.gate_slot_base[m];
          if (base < 0 || base - (truth[g][c][j % 8] - sb.burst_time_mirror) > 38 ||
              (truth[g][c][j % 8] - sb.burst_time_mirror) - base > 38)
            good = 1'b0;
        end
      end
      if (good)
        synced++;
      else
        note($sformatf("carrier %0d is not synced", gc));
    end
    missed = sb.gate_missed;
    foreach (sb.loop_polls[n])
      note($sformatf("loop update %0d with LOOP_GAIN %h: %0d records, error %0d, F %0d, correction %0d",
                     sb.loop_polls[n].total, sb.loop_polls[n].gain[15:0], sb.loop_polls[n].records, sb.loop_polls[n].mean,
                     sb.loop_polls[n].integrator, sb.loop_polls[n].correction));
    if (sb.loop_polls.size() >= 3) begin
      int last;
      last = sb.loop_polls.size() - 1;
      if (sb.loop_polls[last].integrator - sb.loop_polls[last - 2].integrator > 2 ||
          sb.loop_polls[last - 2].integrator - sb.loop_polls[last].integrator > 2)
        fail($sformatf("integrator not settled: F %0d, %0d, %0d over the last updates",
                       sb.loop_polls[last - 2].integrator, sb.loop_polls[last - 1].integrator, sb.loop_polls[last].integrator));
      note($sformatf("last loop update: error %0d, F %0d, correction %0d", sb.loop_polls[last].mean,
                     sb.loop_polls[last].integrator, sb.loop_polls[last].correction));
    end else
      fail("fewer than three loop updates in the workload");

    ft_measured = best_latency(ft_latency_hits);
    ul_measured = best_latency(ul_latency_hits);

    // SKIPPED UPDATES
    // LOOP_COUNT is read ahead of STATUS, so that the model knows whether the last update point of the
    // bursts started an update. Update points then pass until one starts no update: with every record
    // read back, that is the first or second point from here, and it must set UPDATE_SKIPPED.
    flag_counting = 1'b0;
    loop_poll_once();
    count_skipped();
    begin
      int read_id;
      int clear_id;
      int last;
      bit idle;
      logic [31:0] data;
      int resp;

      // idle slot
      idle = 1'b0;
      for (int n = 0; n < 2 && !idle; n++) begin
        int updates;
        int wait_for;
        logic [31:0] timer_word;
        sb.reg_read(REG_TIMER, timer_word);
        wait_for = sb.update_point_mirror - int'(timer_word[12:0]);
        if (wait_for <= 0)
          wait_for += sb.slot_length_mirror;
        sb.wait_cycles(wait_for + LOOP_LATENCY_MAX + 40);
        updates = loop_total_seen;
        loop_poll_once();
        idle = loop_total_seen == updates;
      end

      // flag read, then cleared
      read_id = sb.submit_read(REG_STATUS);
      sb.wait_request(read_id);
      final_flag = sb.request_data[read_id][5];
      if (sb.request_resp[read_id] != RESP_OKAY)
        fail($sformatf("last STATUS read of the workload answered %0d", sb.request_resp[read_id]));
      else if (final_flag)
        skipped_seen++;
      clear_id = sb.submit_write(REG_STATUS, 32'h20);
      sb.wait_request(clear_id);
      if (sb.request_resp[clear_id] != RESP_OKAY)
        fail($sformatf("last STATUS clear of the workload answered %0d", sb.request_resp[clear_id]));
      sb.log_access(counting_windows, sb.request_accepted[read_id], sb.request_done[clear_id], 0, sb.request_resp[clear_id]);
      sb.axi_read(REG_STATUS, data, resp);
      if (resp != RESP_OKAY || data[5] !== 1'b0)
        fail($sformatf("STATUS after the last clear of the workload answered %0d with %h", resp, data));

      sb.rebuild_timer(cycle);
      sb.check_loop();
      sb.check_flag(sb.request_accepted[read_id]);
      flag_checked = 1'b1;
      foreach (sb.points[i])
        if (sb.points[i].verdict != POINT_QUIET) begin
          if (sb.points[i].cycle + sb.points[i].uncertainty >= sb.request_accepted[read_id] &&
              sb.points[i].cycle - sb.points[i].uncertainty <= sb.request_done[read_id])
            fail($sformatf("bench: update point at %0d meets the last STATUS read", sb.points[i].cycle));
          foreach (counting_windows[w])
            if (sb.points[i].cycle + sb.points[i].uncertainty >= counting_windows[w].low &&
                sb.points[i].cycle - sb.points[i].uncertainty <= counting_windows[w].high)
              fail($sformatf("bench: update point at %0d falls between a STATUS read and its clear", sb.points[i].cycle));
        end
      last = sb.points.size() - 1;
      if (!idle || last < 0 ||
          !(sb.points[last].verdict == POINT_SKIP || (sb.points[last].verdict == POINT_EITHER && sb.points[last].loop == 1 &&
            !sb.points[last].unsure && sb.points[last].started == 0)))
        fail("bench: the idle slot of the workload has no update point that must set UPDATE_SKIPPED");
    end

    $display("FIGURE synced_carriers %0d", synced);
    $display("FIGURE missed_switching_points %0d", missed);
    $display("FIGURE search_cycles %0d", sb.largest_elapsed);
    $display("FIGURE feedthrough_cycles %0d", ft_measured);
    $display("FIGURE uplink_cycles %0d", ul_measured);
    $display("FIGURE update_skipped %0d", final_flag);
    $display("FIGURE skipped_updates %0d", skipped_seen);
    $display("FIGURE model_skipped_updates %0d", sb.skips_sure);
    if (sb.skips_unsure != 0)
      fail($sformatf("bench: %0d update points of the workload leave UPDATE_SKIPPED open", sb.skips_unsure));
    if (skipped_seen != sb.skips_sure)
      fail($sformatf("%0d skipped updates seen in STATUS, the model predicts %0d", skipped_seen, sb.skips_sure));
    if (synced != 32)
      fail($sformatf("%0d of 32 carriers synced", synced));
    if (missed != 0)
      fail($sformatf("%0d switching points missed", missed));
    if (ft_measured != 3 || ul_measured != 4)
      fail($sformatf("latencies: feedthrough %0d, uplink %0d", ft_measured, ul_measured));
    if (ul_checked < 1000)
      fail($sformatf("only %0d uplink words checked", ul_checked));
  endtask

  // RESETS IN MID-TRAFFIC
  // Light slots on every stream, aligned to a running timer with strobes near count 300.
  task automatic plan_light_frame(longint first_strobe, int period, int slots, int carriers, int sample_period);
    for (int j = 0; j < slots; j++)
      for (int g = 0; g < 4; g++)
        void'(sb.plan_light_slot(g, first_strobe + longint'(period) * j, carriers, sample_period, 1'b1));
  endtask

  task automatic timer_gate_start(int length, int set_count, output longint slot_start,
                                  input int control = CONTROL_TIMER | CONTROL_GATE);
    write_slot_length(length);
    write_update_point(length - 100);
    write_control(control);
    timer_set(set_count, 0);
    slot_start = (sb.timer_events[sb.timer_events.size() - 1].low + sb.timer_events[sb.timer_events.size() - 1].high) / 2 - set_count;
  endtask

  // The chatter holds its next read, so that the requests queued after a reset are its first transfers.
  task automatic pause_chatter();
    chatter_paused = 1'b1;
    while (chatter_on && !chatter_waiting)
      @(negedge clk);
  endtask

  function automatic void check_first(int id, longint released, string what);
    if (!sb.request_accepted.exists(id))
      return;
    foreach (sb.request_accepted[other])
      if (other != id && sb.request_accepted[other] >= released && sb.request_accepted[other] <= sb.request_accepted[id])
        fail($sformatf("bench: %s was not the first transfer after the reset", what));
  endfunction

  task automatic test_resets();
    longint slot_start;
    longint gate_from;
    longint gate_to;
    longint second_from;
    int id;
    int first_id;
    int status_id;
    longint released;
    logic [31:0] data;
    int resp;
    cycle_limit = 60000;
    start_run();
    fast_axi();
    for (int gc = 0; gc < 32; gc++)
      set_carrier(gc, rng.below(8), 10);
    schedule_fill(0, 31, 200, 900, 1000, 1800, 90);
    random_axi();

    // The loop runs with no gain, so its updates leave the timer alone. Slot 0 has no records, so its
    // update point sets UPDATE_SKIPPED.
    write_loop_gain(0, 0);
    timer_gate_start(2400, 0, slot_start, CONTROL_TIMER | CONTROL_GATE | CONTROL_LOOP);
    gate_from = cycle;
    plan_light_frame(slot_start + 2400 + 300, 2400, 5, 8'h07, 8);
    chatter_on = 1'b1;
    fork
      chatter();
    join_none
    sb.wait_until(slot_start + 2400 * 5 + 1300);
    sb.axi_read(REG_STATUS, data, resp);
    if (resp != RESP_OKAY || data !== 32'h3F)
      fail($sformatf("STATUS before the core reset answered %0d with %h, expected 3f", resp, data));

    // core reset alone in mid-symbol: carrier 1 of stream 0 stops with the first sample of a pair held
    pause_chatter();
    begin
      longint planned [$];
      sample_t lone;
      longint sent_at;
      foreach (sb.stream_plan[0][at])
        if (at > cycle + 1 && sb.stream_plan[0][at][26:24] == 3'd1)
          planned.push_back(at);
      foreach (planned[n])
        sb.stream_plan[0].delete(planned[n]);
      sb.wait_cycles(12);
      if (sb.carrier_samples[0][1].size() % 2 == 0) begin
        lone.i = 300;
        lone.q = -200;
        sent_at = sb.plan_sample(0, cycle + 2, sample_word(lone, 1, 1'b0));
        sb.wait_until(sent_at + 12);
      end
    end

    // a group read caught in flight
    id = sb.submit_read(group_address(2, GROUP_THRESHOLD));
    while (!sb.request_accepted.exists(id))
      @(negedge clk);
    gate_to = cycle - 10;
    core_reset(40);
    released = cycle;
    sb.valid_wait_max = 0;
    status_id = sb.submit_read(REG_STATUS);
    first_id = sb.submit_read(group_address(1, GROUP_THRESHOLD));
    sb.valid_wait_max = 2;
    chatter_paused = 1'b0;
    sb.clear_plans_from(cycle);
    sb.wait_request(id);
    if (sb.request_resp[id] != RESP_SLVERR)
      fail($sformatf("group read accepted before the core reset answered %0d, expected SLVERR", sb.request_resp[id]));
    sb.wait_request(status_id);
    if (sb.request_resp[status_id] != RESP_OKAY || sb.request_data[status_id] !== 32'h1F)
      fail($sformatf("STATUS read first after the core reset answered %0d with %h, expected 1f",
                     sb.request_resp[status_id], sb.request_data[status_id]));
    check_first(status_id, released, "the STATUS read after the core reset");
    sb.wait_request(first_id);
    if (sb.request_resp[first_id] != RESP_OKAY || sb.request_data[first_id] !== 32'h40)
      fail($sformatf("group read right after the core reset answered %0d with %h", sb.request_resp[first_id], sb.request_data[first_id]));
    chatter_on = 1'b0;
    while (!chatter_idle)
      @(negedge clk);
    sb.reg_expect(REG_CONTROL, 0, "CONTROL after core reset");
    sb.reg_expect(REG_SLOT_LENGTH, 6000, "SLOT_LENGTH after core reset");
    sb.reg_expect(REG_TIMER, 0, "TIMER after core reset");
    sb.reg_expect(REG_LOOP_COUNT, 0, "LOOP_COUNT after core reset");
    sb.reg_expect(REG_STATUS, 32'h1F, "STATUS after core reset");
    sb.reg_expect(group_address(3, GROUP_CARRIER + 4), 32'h2D00, "CARRIER after core reset");
    sb.reg_expect(group_address(0, GROUP_CONTROL), 1, "GROUP_CONTROL after core reset");
    check_counters();

    // samples before the first strobe after the reset form slot 0 with the reset configuration
    sb.wait_until(quiet_until + 10);
    sb.clear_content();
    sb.content_burst(5, 220, 0, 90 + 24);
    sb.plan_slot(2, cycle + 20, 0, 4, 1, 2, 1'b0);
    sb.clear_content();
    sb.content_burst(1, 220, 0, 90 + 31);
    sb.plan_slot(0, cycle + 20, 0, 4, 1, 2, 1'b0);
    wait_records();
    read_estimate(8 * 21 + 0);
    read_taps(2, 8 * 5 + 0);
    read_estimate(8 * 1 + 0);
    read_taps(0, 8 * 1 + 0);

    // run again on the retained schedule, with the timer started from its reset count by CONTROL alone, so
    // that slot 1 takes the words fetched when the timer starts. Slot 0 is disabled for every carrier.
    fast_axi();
    for (int gc = 0; gc < 32; gc++)
      set_carrier(gc, sb.mirror_code[gc / 8][gc % 8], 10);
    schedule_fill(0, 31, 200, 900, 1000, 1800, 0, 0, 1);
    random_axi();

    // The update point comes before the strobes at count 300, so slot 1's point finds no record since
    // slot 0's and sets UPDATE_SKIPPED ahead of the AXI reset.
    write_loop_gain(0, 0);
    write_slot_length(2400);
    write_update_point(200);
    write_control(CONTROL_TIMER | CONTROL_GATE | CONTROL_LOOP);
    slot_start = (sb.timer_events[sb.timer_events.size() - 1].low + sb.timer_events[sb.timer_events.size() - 1].high) / 2;
    second_from = cycle;
    plan_light_frame(slot_start + 2400 + 300, 2400, 6, 8'h0B, 8);
    chatter_on = 1'b1;
    fork
      chatter();
    join_none
    sb.wait_until(slot_start + 2400 * 3 + 1100);

    // AXI reset alone, a write caught in flight and a read waiting behind it
    begin
      int write_id;
      int read_id;
      int after_id;
      int status_after_id;
      pause_chatter();
      write_id = sb.submit_write(REG_BURST_TIME, 1234);
      read_id = sb.submit_read(group_address(3, GROUP_CARRIER + 1));
      while (!sb.request_accepted.exists(write_id) || !sb.request_accepted.exists(read_id))
        @(negedge clk);
      axi_reset(4);
      released = cycle;
      sb.valid_wait_max = 0;
      status_after_id = sb.submit_read(REG_STATUS);
      after_id = sb.submit_read(REG_CONTROL);
      sb.valid_wait_max = 2;
      chatter_paused = 1'b0;
      sb.wait_request(write_id);
      sb.wait_request(read_id);
      sb.wait_request(status_after_id);
      sb.wait_request(after_id);
      check_first(status_after_id, released, "the STATUS read after the AXI reset");
      if (sb.request_resp[write_id] != RESP_KILLED)
        fail($sformatf("write in flight at the AXI reset answered %0d after it", sb.request_resp[write_id]));
      if (sb.request_resp[after_id] != RESP_OKAY || sb.request_data[after_id] !== (CONTROL_TIMER | CONTROL_GATE | CONTROL_LOOP))
        fail($sformatf("read right after the AXI reset answered %0d with %h", sb.request_resp[after_id], sb.request_data[after_id]));
      if (sb.request_resp[status_after_id] != RESP_OKAY || sb.request_data[status_after_id] !== 32'h3F)
        fail($sformatf("STATUS read first after the AXI reset answered %0d with %h, expected 3f",
                       sb.request_resp[status_after_id], sb.request_data[status_after_id]));
      sb.axi_read(REG_BURST_TIME, data, resp);
      if (data !== 1234 && data !== 2342)
        fail($sformatf("BURST_TIME %0d after a write cut by the AXI reset, expected 2342 or 1234", data));
      sb.reg_expect(REG_SLOT_LENGTH, 2400, "SLOT_LENGTH after AXI reset");
      sb.reg_expect(group_address(3, GROUP_CARRIER + 1), (10 << 8) | sb.mirror_code[3][1], "CARRIER after AXI reset");
    end
    sb.wait_until(slot_start + 2400 * 7);
    stop_background();
    fast_axi();
    read_back_expected(1'b1);
    check_counters();
    final_checks(1'b0, 1'b0);
    sb.check_gate(gate_from, gate_to);
    sb.check_gate(second_from, cycle - 400, 1'b1);

    // STATUS writes first after each reset
    // The flag is still set from the slots before the AXI reset. The loop stops before the AXI reset, so
    // that no update point sets the flag again before the read that follows the clear.
    write_control(CONTROL_TIMER | CONTROL_GATE);
    status_write_first(1'b0);
    write_control(CONTROL_TIMER | CONTROL_GATE | CONTROL_LOOP);
    sb.wait_cycles(2400 + 100);
    status_write_first(1'b1);
  endtask

  task automatic status_write_first(bit core);
    int id;
    longint released;
    string name;
    name = core ? "core" : "AXI";
    sb.reg_expect(REG_STATUS, 32'h3F, $sformatf("STATUS before the last %s reset", name));
    if (core)
      core_reset(40);
    else
      axi_reset(4);
    released = cycle;
    id = sb.submit_write(REG_STATUS, 32'h20);
    sb.wait_request(id);
    if (sb.request_resp[id] != RESP_OKAY)
      fail($sformatf("STATUS write first after the %s reset answered %0d", name, sb.request_resp[id]));
    check_first(id, released, $sformatf("the STATUS write after the %s reset", name));
    sb.reg_expect(REG_STATUS, 32'h1F, $sformatf("STATUS after a clear first after the %s reset", name));
  endtask

  // MINIMUM RESETS
  // CARRIER_7 of group 1: its carrier sends nothing here, so changing it leaves the model alone.
  int carrier_known = 32'h2D00;
  int burst_known = 2342;

  task automatic min_reset(int kind);
    if (kind == 0)
      core_reset(8);
    else if (kind == 1)
      axi_reset(4);
    else begin
      fork
        core_reset(8);
        axi_reset(4);
      join
    end
  endtask

  // SATURATED ELAPSED
  // Carrier 0 of each group completes its window and its search starts, then the search enable is cleared and
  // the stream stops one sample short of the windows of carriers 1 to 3. Their searches start about 9,000
  // cycles after the slot's first one, when its count has saturated, so their records must read exactly 8191.
  int saturated [$];

  task automatic saturate_elapsed();
    sample_t last_sample [4][4];
    longint base;
    longint first_done;
    longint resume;
    int first_entry;
    for (int g = 0; g < 4; g++)
      for (int c = 0; c < 4; c++)
        set_carrier(8 * g + c, rng.below(8), 0);
    base = cycle + 40;
    first_entry = sb.expected.size();
    for (int g = 0; g < 4; g++) begin
      sb.clear_content();
      for (int c = 0; c < 4; c++) begin
        sb.content_burst(c, 2 * WINDOW_WORDS, sb.mirror_code[g][c], rng.range(2, 61));
        last_sample[g][c] = sb.slot_content[c][2 * WINDOW_WORDS - 1];
      end
      for (int n = 0; n < 2 * WINDOW_WORDS; n++)
        for (int c = 0; c < 4; c++)
          if (c == 0 || n < 2 * WINDOW_WORDS - 1)
            void'(sb.plan_sample(g, base + 4 * n + c, sample_word(sb.slot_content[c][n], c, n == 0 && c == 0)));
    end
    first_done = base + 4 * (2 * WINDOW_WORDS - 1);

    // stop while the first searches run
    sb.wait_until(first_done + 30);
    for (int g = 0; g < 4; g++)
      set_search(g, 1'b0);
    sb.wait_until(first_done + 2 * sb.read_cycles + 400);
    check_idle_status();

    // resume and complete the three windows
    sb.wait_until(first_done + 9000);
    for (int g = 0; g < 4; g++)
      set_search(g, 1'b1);
    resume = cycle + 100;
    for (int g = 0; g < 4; g++)
      for (int c = 1; c < 4; c++)
        void'(sb.plan_sample(g, resume + 4 * c, sample_word(last_sample[g][c], c, 1'b0)));
    wait_records();

    for (int g = 0; g < 4; g++) begin
      int first;
      int later;
      first = -1;
      later = 0;
      for (int n = first_entry; n < sb.expected.size(); n++)
        if (sb.expected[n].group == g && sb.expected[n].order == 0)
          first = n;
      for (int n = first_entry; n < sb.expected.size(); n++)
        if (sb.expected[n].group == g && sb.expected[n].order > 0) begin
          if (first < 0 || sb.expected[n].earliest - sb.expected[first].deadline <= 8191)
            fail($sformatf("bench: search %0d of group %0d in the pause may start before the count saturates",
                           sb.expected[n].order, g));
          sb.expected[n].elapsed_saturated = 1'b1;
          saturated.push_back(n);
          later++;
        end
      if (first < 0 || sb.expected[first].carrier != 0 || later != 3)
        fail($sformatf("bench: group %0d gave %0d searches after the pause, expected 3", g, later));
    end
    read_back_expected(1'b0);
  endtask

  task automatic test_reset_min();
    logic [31:0] data;
    int resp;
    cycle_limit = 60000;
    sb.model_reset_mirrors();
    for (int g = 0; g < 4; g++)
      sb.model_new_instance(g, -1, 0);

    // both resets at their minimum length from the power-up state, after a
    // few released cycles that give the synchronizers a falling edge
    sb.wait_cycles(4);
    rst_n = 1'b0;
    aresetn = 1'b0;
    fork
      begin
        repeat (8)
          @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (4)
          @(posedge aclk);
        @(negedge clk);
        aresetn = 1'b1;
      end
    join
    quiet_until = cycle + 40;
    x_checks = 1'b1;
    rf_started = 1'b1;
    rf_previous = rf_gate;
    sb.timer_event(EVENT_RESET, 0, cycle, 0, 0, 0);
    wait_ready();
    read_lanes();
    sb.reg_expect(REG_ID, DESIGN_ID, "ID");
    sb.reg_expect(REG_CONTROL, 0, "CONTROL");
    sb.reg_expect(group_address(1, GROUP_THRESHOLD), 32'h40, "THRESHOLD");

    // light traffic throughout, so resets land in the middle of searches
    fast_axi();
    for (int gc = 0; gc < 32; gc++)
      set_carrier(gc, rng.below(8), 4);
    carrier_known = (sb.mirror_offset[1][7] << 8) | sb.mirror_code[1][7];
    random_axi();
    for (int kind = 0; kind < 3; kind++)
      for (int transfer = 0; transfer < 4; transfer++)
        for (int delay = 0; delay < 16; delay++) begin
          int id;
          int after_id;
          longint reset_at;
          int new_carrier;
          int new_burst;
          for (int g = 0; g < 4; g++)
            if (sb.plan_last_cycle(g) < cycle)
              void'(sb.plan_light_slot(g, cycle + 40, 8'h03, 8, 1'b1));
          new_carrier = (rng.range(0, 103) << 8) | rng.below(8);
          new_burst = rng.range(0, 8191);
          case (transfer)
            0: id = sb.submit_read(group_address(1, GROUP_CARRIER + 7));
            1: id = sb.submit_write(group_address(1, GROUP_CARRIER + 7), new_carrier);
            2: id = sb.submit_read(REG_BURST_TIME);
            default: id = sb.submit_write(REG_BURST_TIME, new_burst);
          endcase
          while (!sb.request_accepted.exists(id))
            @(negedge clk);
          sb.wait_cycles(delay);
          reset_at = cycle;
          min_reset(kind);
          after_id = sb.submit_read((transfer < 2) ? group_address(1, GROUP_CARRIER + 7) : REG_BURST_TIME);
          sb.wait_request(id);
          sb.wait_request(after_id);

          // the transfer caught by the reset
          if (kind >= 1) begin
            if (sb.request_resp[id] != RESP_KILLED && sb.request_done[id] > reset_at + 4)
              fail($sformatf("reset kind %0d transfer %0d delay %0d: response %0d after the AXI reset",
                             kind, transfer, delay, sb.request_resp[id]));
          end else if (sb.request_resp[id] != RESP_OKAY && sb.request_resp[id] != RESP_SLVERR)
            fail($sformatf("core reset, transfer %0d delay %0d: response %0d", transfer, delay, sb.request_resp[id]));
          if (sb.request_resp[id] == RESP_OKAY && (transfer == 0 || transfer == 2)) begin
            int known;
            known = (transfer == 0) ? carrier_known : burst_known;
            if (sb.request_data[id] !== known)
              fail($sformatf("reset kind %0d transfer %0d delay %0d: read %h before the reset, expected %h",
                             kind, transfer, delay, sb.request_data[id], known));
          end

          // the register state afterwards
          if (sb.request_resp[after_id] != RESP_OKAY)
            fail($sformatf("reset kind %0d transfer %0d delay %0d: first access after the reset answered %0d",
                           kind, transfer, delay, sb.request_resp[after_id]));
          else begin
            int seen;
            seen = sb.request_data[after_id];
            if (kind != 1) begin
              int reset_value;
              reset_value = (transfer < 2) ? 32'h2D00 : 2342;
              if (seen != reset_value)
                fail($sformatf("reset kind %0d transfer %0d delay %0d: %h after the core reset, expected %h",
                               kind, transfer, delay, seen, reset_value));
              carrier_known = 32'h2D00;
              burst_known = 2342;
            end else if (transfer == 1) begin
              if (seen != carrier_known && seen != new_carrier)
                fail($sformatf("AXI reset delay %0d: CARRIER_7 %h, expected %h or %h", delay, seen, carrier_known, new_carrier));
              carrier_known = seen;
            end else if (transfer == 3) begin
              if (seen != burst_known && seen != new_burst)
                fail($sformatf("AXI reset delay %0d: BURST_TIME %h, expected %h or %h", delay, seen, burst_known, new_burst));
              burst_known = seen;
            end else begin
              int known;
              known = (transfer == 0) ? carrier_known : burst_known;
              if (seen != known)
                fail($sformatf("AXI reset delay %0d: register %h changed to %h", delay, known, seen));
            end
          end
          if (kind != 1)
            sb.clear_plans_from(cycle);
          sb.wait_cycles(rng.range(0, 7));
        end

    // a group read on every aclk edge after the shortest core reset
    for (int repeat_count = 0; repeat_count < 4; repeat_count++) begin
      int ids [8];
      fast_axi();
      core_reset(8);
      for (int n = 0; n < 8; n++)
        ids[n] = sb.submit_read(group_address(n % 4, (n < 4) ? GROUP_LANES : GROUP_CARRIER + n));
      for (int n = 0; n < 8; n++) begin
        int expected_value;
        sb.wait_request(ids[n]);
        expected_value = (n < 4) ? sb.lanes : 32'h2D00;
        if (sb.request_resp[ids[n]] != RESP_OKAY || sb.request_data[ids[n]] !== expected_value)
          fail($sformatf("group read %0d after the minimum core reset answered %0d with %h, expected %h",
                         n, sb.request_resp[ids[n]], sb.request_data[ids[n]], expected_value));
      end
      random_axi();
      sb.wait_cycles(rng.range(3, 20));
    end
    sb.clear_plans_from(cycle);
    wait_records();
    read_back_expected(1'b0);

    fast_axi();
    saturate_elapsed();
    final_checks(1'b0, 1'b0);
    foreach (saturated[k])
      if (!sb.expected[saturated[k]].verified)
        fail($sformatf("record of group %0d carrier %0d after the pause was never read back exactly",
                       sb.expected[saturated[k]].group, sb.expected[saturated[k]].carrier));
  endtask

  // BRIDGE
  task automatic check_register_map();
    logic [15:0] unmapped_top [6] = '{16'h0034, 16'h0FFC, 16'h3000, 16'h3FFC, 16'h8000, 16'hFFFC};
    int unmapped_group [6] = '{12'h006, 12'h00F, 12'h018, 12'h0FF, 12'h180, 12'h3FF};
    sb.reg_expect(REG_ID, DESIGN_ID, "ID");
    sb.reg_expect(REG_CONTROL, 0, "CONTROL");
    sb.reg_expect(REG_STATUS, 32'h1F, "STATUS");
    sb.reg_expect(REG_SLOT_LENGTH, 6000, "SLOT_LENGTH");
    sb.reg_expect(REG_UPDATE_POINT, 5800, "UPDATE_POINT");
    sb.reg_expect(REG_BURST_TIME, 2342, "BURST_TIME");
    sb.reg_expect(REG_SAMPLE_PERIOD, 32'h1333, "SAMPLE_PERIOD");
    sb.reg_expect(REG_LOOP_GAIN, 32'h0210, "LOOP_GAIN");
    sb.reg_expect(REG_TIMER, 0, "TIMER");
    sb.reg_expect(REG_LOOP_ERROR, 0, "LOOP_ERROR");
    sb.reg_expect(REG_LOOP_STATE, 0, "LOOP_STATE");
    sb.reg_expect(REG_LOOP_COUNT, 0, "LOOP_COUNT");
    for (int g = 0; g < 4; g++) begin
      sb.reg_expect(group_address(g, GROUP_CONTROL), 1, "GROUP_CONTROL");
      sb.reg_expect(group_address(g, GROUP_THRESHOLD), 32'h40, "THRESHOLD");
      sb.reg_expect(group_address(g, GROUP_OVERRUN), 0, "OVERRUN_COUNT");
      sb.reg_expect(group_address(g, GROUP_LATE), 0, "LATE_COUNT");
      sb.reg_expect(group_address(g, GROUP_STATUS), 0, "GROUP_STATUS");
      for (int c = 0; c < 8; c++)
        sb.reg_expect(group_address(g, GROUP_CARRIER + c), 32'h2D00, "CARRIER");
    end

    // field widths
    sb.reg_write(REG_SLOT_LENGTH, 32'hFFFF_FFFF);
    sb.reg_expect(REG_SLOT_LENGTH, 32'h1FFF, "SLOT_LENGTH field");
    sb.reg_write(REG_UPDATE_POINT, 32'hFFFF_E000);
    sb.reg_expect(REG_UPDATE_POINT, 0, "UPDATE_POINT field");
    sb.reg_write(REG_BURST_TIME, 32'hFFFF_FFFF);
    sb.reg_expect(REG_BURST_TIME, 32'h1FFF, "BURST_TIME field");
    sb.reg_write(REG_SAMPLE_PERIOD, 32'hFFFF_FFFF);
    sb.reg_expect(REG_SAMPLE_PERIOD, 32'hFFFF, "SAMPLE_PERIOD field");
    sb.reg_write(REG_LOOP_GAIN, 32'hFFFF_FFFF);
    sb.reg_expect(REG_LOOP_GAIN, 32'hFFFF, "LOOP_GAIN field");
    sb.reg_write(REG_CONTROL, 32'hFFFF_FFF8);
    sb.reg_expect(REG_CONTROL, 0, "CONTROL field");
    sb.reg_write(group_address(2, GROUP_CARRIER + 3), 32'hFFFF_FFFF);
    sb.reg_expect(group_address(2, GROUP_CARRIER + 3), 32'h7F07, "CARRIER fields");
    sb.reg_write(group_address(2, GROUP_THRESHOLD), 32'hFFFF_FF00);
    sb.reg_expect(group_address(2, GROUP_THRESHOLD), 0, "THRESHOLD field");
    sb.reg_write(group_address(2, GROUP_CONTROL), 32'hFFFF_FFFE);
    sb.reg_expect(group_address(2, GROUP_CONTROL), 0, "GROUP_CONTROL field");

    // read-only registers ignore writes
    sb.reg_write(REG_ID, 32'h1234_5678);
    sb.reg_write(REG_STATUS, 0);
    sb.reg_write(REG_TIMER, 32'h0007_0FFF);
    sb.reg_write(REG_LOOP_ERROR, 32'h5555);
    sb.reg_write(REG_LOOP_STATE, 32'h5555_5555);
    sb.reg_write(REG_LOOP_COUNT, 32'h5555_5555);
    sb.reg_write(group_address(1, GROUP_OVERRUN), 32'h77);
    sb.reg_write(group_address(1, GROUP_LATE), 32'h77);
    sb.reg_write(group_address(1, GROUP_STATUS), 32'h77);
    sb.reg_write(group_address(1, GROUP_LANES), 32'h3);
    sb.reg_expect(REG_ID, DESIGN_ID, "ID after a write");
    sb.reg_expect(REG_STATUS, 32'h1F, "STATUS after a write");
    sb.reg_expect(REG_TIMER, 0, "TIMER after a write");
    sb.reg_expect(REG_LOOP_ERROR, 0, "LOOP_ERROR after a write");
    sb.reg_expect(REG_LOOP_STATE, 0, "LOOP_STATE after a write");
    sb.reg_expect(REG_LOOP_COUNT, 0, "LOOP_COUNT after a write");
    sb.reg_expect(group_address(1, GROUP_OVERRUN), 0, "OVERRUN_COUNT after a write");
    sb.reg_expect(group_address(1, GROUP_LATE), 0, "LATE_COUNT after a write");
    sb.reg_expect(group_address(1, GROUP_STATUS), 0, "GROUP_STATUS after a write");
    sb.reg_expect(group_address(1, GROUP_LANES), sb.lanes, "LANES after a write");

    // unmapped addresses
    foreach (unmapped_top[n]) begin
      sb.reg_write(unmapped_top[n], 32'hA5A5_A5A5);
      sb.reg_expect(unmapped_top[n], 0, "unmapped address");
    end
    foreach (unmapped_group[n]) begin
      sb.reg_write(group_address(3, unmapped_group[n]), 32'hA5A5_A5A5);
      sb.reg_expect(group_address(3, unmapped_group[n]), 0, "unmapped group word");
    end

    // byte-address bits 1:0 and the write strobes are ignored
    sb.reg_expect(16'h0001, DESIGN_ID, "ID at byte offset 1");
    sb.reg_expect(16'h0003, DESIGN_ID, "ID at byte offset 3");
    sb.reg_write(16'h000E, 4321);
    sb.reg_expect(REG_SLOT_LENGTH, 4321, "SLOT_LENGTH written at byte offset 2");
    begin
      int id;
      id = sb.submit_write(REG_BURST_TIME, 1111, 4'h0);
      sb.wait_request(id);
      sb.reg_expect(REG_BURST_TIME, 1111, "BURST_TIME written with no strobes");
      id = sb.submit_write(REG_BURST_TIME, 2222, 4'h1);
      sb.wait_request(id);
      sb.reg_expect(REG_BURST_TIME, 2222, "BURST_TIME written with one strobe");
    end

    // defaults back
    sb.reg_write(REG_SLOT_LENGTH, 6000);
    sb.reg_write(REG_UPDATE_POINT, 5800);
    sb.reg_write(REG_BURST_TIME, 2342);
    sb.reg_write(REG_SAMPLE_PERIOD, 32'h1333);
    sb.reg_write(REG_LOOP_GAIN, 32'h0210);
    sb.reg_write(group_address(2, GROUP_CARRIER + 3), 32'h2D00);
    sb.reg_write(group_address(2, GROUP_THRESHOLD), 32'h40);
    sb.reg_write(group_address(2, GROUP_CONTROL), 1);

    // schedule holding registers
    begin
      int id;
      schedule_write(7, 64'h0000_01AA_0BBB_0CCC);
      void'(sb.submit_write(schedule_address(5, 1'b0), 32'h1111_1111));
      void'(sb.submit_write(schedule_address(9, 1'b0), 32'h0222_0333));
      id = sb.submit_write(schedule_address(5, 1'b1), 32'h0000_0155);
      sb.wait_request(id);
      sb.reg_expect(schedule_address(5, 1'b0), 32'h0222_0333, "schedule word 5 low half after two low writes");
      sb.reg_expect(schedule_address(5, 1'b1), 32'h0000_0155, "schedule word 5 high half");
      sb.reg_write(schedule_address(7, 1'b0), 32'h0DDD_0EEE);
      sb.reg_expect(schedule_address(7, 1'b0), 32'h0BBB_0CCC, "schedule low half after a low write alone");
      sb.reg_expect(schedule_address(200, 1'b1), 32'h0000_01AA, "schedule high half from the read holding register");
      sb.reg_write(schedule_address(7, 1'b1), 32'h0000_0100);
      sb.reg_expect(schedule_address(7, 1'b0), 32'h0DDD_0EEE, "schedule low half written with the next high half");
    end
  endtask

  // Back-to-back group traffic: tap pairs, and writes each followed at once by a read of the same register.
  bit stress_on = 1'b0;
  bit stress_idle = 1'b1;
  int stress_slot = 0;
  int stress_transfers = 0;

  typedef struct {
    int     kind;
    int     group;
    int     word;
    int     value;
    int     prior;
    int     write_id;
    int     read_id;
  } pending_t;

  task automatic bridge_stress();
    pending_t pending [$];
    stress_idle = 1'b0;
    while (stress_on || pending.size() > 0) begin
      if (stress_on && pending.size() < 3) begin
        pending_t entry;
        entry.kind = rng.below(3);
        entry.group = rng.below(4);
        entry.write_id = -1;
        // one write-and-read pair per group at a time, so the read has one write to answer for
        foreach (pending[n])
          if (entry.kind == 1 && pending[n].kind == 1 && pending[n].group == entry.group)
            entry.kind = 2;
        if (entry.kind == 0) begin
          entry.word = 8 * rng.below(8) + stress_slot;
          entry.read_id = sb.submit_read(group_address(entry.group, GROUP_TAPS + 2 * entry.word));
          entry.write_id = sb.submit_read(group_address(entry.group, GROUP_TAPS + 2 * entry.word + 1));
        end else if (entry.kind == 1) begin
          entry.word = GROUP_CARRIER + 7;
          entry.prior = (sb.mirror_offset[entry.group][7] << 8) | sb.mirror_code[entry.group][7];
          entry.value = (4 << 8) | rng.below(8);
          entry.write_id = sb.submit_write(group_address(entry.group, entry.word), entry.value);
          entry.read_id = sb.submit_read(group_address(entry.group, entry.word));
        end else begin
          entry.word = GROUP_LANES;
          entry.read_id = sb.submit_read(group_address(entry.group, GROUP_LANES));
        end
        pending.push_back(entry);
        stress_transfers++;
      end
      @(negedge clk);
      while (pending.size() > 0 && sb.request_resp[pending[0].read_id] != RESP_PENDING &&
             (pending[0].write_id < 0 || sb.request_resp[pending[0].write_id] != RESP_PENDING)) begin
        pending_t entry;
        entry = pending.pop_front();
        if (sb.request_resp[entry.read_id] != RESP_OKAY || (entry.write_id >= 0 && sb.request_resp[entry.write_id] != RESP_OKAY))
          fail($sformatf("group transfer of kind %0d answered %0d", entry.kind, sb.request_resp[entry.read_id]));
        else if (entry.kind == 0) begin
          window_read_t read_entry;
          read_entry.group = entry.group;
          read_entry.word = entry.word;
          read_entry.low = sb.request_accepted[entry.read_id];
          read_entry.high = sb.request_done[entry.read_id];
          read_entry.value = {sb.request_data[entry.write_id], sb.request_data[entry.read_id]};
          sb.tap_reads.push_back(read_entry);
        end else if (entry.kind == 1) begin
          int seen;
          bit must_be_new;
          seen = sb.request_data[entry.read_id];
          must_be_new = sb.request_done[entry.write_id] < sb.request_accepted[entry.read_id] ||
                        sb.request_accepted[entry.write_id] <= sb.request_accepted[entry.read_id];
          if (seen != entry.value && (must_be_new || seen != entry.prior))
            fail($sformatf("CARRIER_7 of group %0d read %h after writing %h (before %h; write %0d..%0d, read accepted %0d)",
                           entry.group, seen, entry.value, entry.prior, sb.request_accepted[entry.write_id],
                           sb.request_done[entry.write_id], sb.request_accepted[entry.read_id]));
          sb.set_mirror(entry.group, 7, entry.value & 7, 4);
        end else if (sb.request_data[entry.read_id] !== sb.lanes)
          fail($sformatf("LANES of group %0d read %h in back-to-back traffic", entry.group, sb.request_data[entry.read_id]));
      end
    end
    stress_idle = 1'b1;
  endtask

  // SKIPPED-UPDATE FLAG
  // 64-cycle slots with no records, the timer stopped again before the STATUS writes
  task automatic pass_update_points(int control);
    write_control(control);
    timer_set(0, 0);
    sb.wait_cycles(260);
    write_control(control & CONTROL_LOOP);
  endtask

  task automatic check_status_flag();
    int id;
    write_slot_length(64);
    write_update_point(10);

    // The pass with the loop off also clears the records that the searches left in N.
    pass_update_points(CONTROL_TIMER);
    sb.reg_expect(REG_STATUS, 32'h1F, "STATUS after update points with the loop off");
    pass_update_points(CONTROL_TIMER | CONTROL_LOOP);
    sb.reg_expect(REG_STATUS, 32'h3F, "STATUS after update points with no record");
    sb.reg_expect(REG_STATUS, 32'h3F, "STATUS read a second time");
    sb.reg_expect(REG_LOOP_COUNT, 0, "LOOP_COUNT after skipped updates");

    // writes that must leave the flag
    sb.reg_write(REG_STATUS, 0);
    sb.reg_expect(REG_STATUS, 32'h3F, "STATUS after writing 0");
    sb.reg_write(REG_STATUS, 32'hFFFF_FFDF);
    sb.reg_expect(REG_STATUS, 32'h3F, "STATUS after writing every bit but bit 5");
    sb.reg_write(16'h0034, 32'hFFFF_FFFF);
    sb.reg_write(REG_LOOP_COUNT, 32'h20);
    sb.reg_write(REG_BURST_TIME, 32'h20);
    sb.reg_write(16'h4008, 32'h20);
    sb.reg_expect(REG_STATUS, 32'h3F, "STATUS after writing bit 5 to other addresses");

    // writes that clear it
    sb.reg_write(16'h000B, 32'h0000_0020);
    sb.reg_expect(REG_STATUS, 32'h1F, "STATUS after writing bit 5 at byte offset 3");
    pass_update_points(CONTROL_TIMER | CONTROL_LOOP);
    sb.reg_expect(REG_STATUS, 32'h3F, "STATUS set again");
    id = sb.submit_write(REG_STATUS, 32'hFFFF_FFFF, 4'h0);
    sb.wait_request(id);
    sb.reg_expect(REG_STATUS, 32'h1F, "STATUS after writing all ones with no strobes");
    sb.reg_expect(REG_LOOP_COUNT, 0, "LOOP_COUNT after the flag test");

    write_control(0);
    write_slot_length(6000);
    write_update_point(5800);
    sb.reg_write(REG_BURST_TIME, 2342);
  endtask

  task automatic test_bridge();
    int period;
    longint strobe;
    cycle_limit = 120000;
    start_run();
    random_axi();
    check_register_map();

    // searches on every group while group transfers run back to back
    fast_axi();
    for (int gc = 0; gc < 32; gc++)
      set_carrier(gc, rng.below(8), 4);
    period = 1000 + 8 * (sb.read_cycles + 40) + 400;
    for (int round = 0; round < 4; round++) begin
      stress_slot = (round < 3) ? 1 : 6;
      if (round == 3)
        timer_set(0, 6);
      else if (round == 0)
        timer_set(0, 1);
      strobe = cycle + 40;
      for (int g = 0; g < 4; g++) begin
        sb.clear_content();
        for (int c = 0; c < 8; c++)
          sb.content_burst(c, 2 * (4 + WINDOW_WORDS) + 2, sb.mirror_code[g][c], 8 + rng.range(4, 50));
        sb.plan_slot(g, strobe, 0, 8, 1, 1, 1'b1);
      end
      sb.wait_until(strobe + 1000);
      sb.ready_percent = (round % 2 == 0) ? 100 : 60;
      sb.valid_wait_max = (round % 2 == 0) ? 0 : 1;
      stress_on = 1'b1;
      fork
        bridge_stress();
      join_none
      sb.wait_until(strobe + period - 300);
      stress_on = 1'b0;
      while (!stress_idle)
        @(negedge clk);
      sb.wait_until(strobe + period);
      read_back_expected(1'b1);
      random_axi();
    end
    note($sformatf("%0d back-to-back group transfers", stress_transfers));
    fast_axi();
    read_back_expected(1'b1);
    check_counters();
    check_idle_status();
    final_checks(1'b1, 1'b1);
    check_status_flag();
  endtask

  // SEARCH
  function automatic void content_clean(int carrier, int count, int code, int delay, real amplitude, real noise);
    burst_t burst;
    burst = random_burst(rng, code, delay);
    burst.taps = 1;
    burst.tap_re[0] = 1.0;
    burst.tap_im[0] = 0.0;
    burst.step = 0.0;
    burst.phase = 0.0;
    burst.amplitude = amplitude;
    burst.noise = noise;
    make_burst(rng, burst, count, sb.slot_content[carrier]);
  endfunction

  // Whether the quality of this window depends on the lowest bit of the peak's power P: P odd, below
  // 26 E, and floor(256 P / 26 E) above floor(256 (P - 1) / 26 E).
  function automatic bit quality_needs_power_lsb(sample_t window[], int offset, int code);
    search_result_t result;
    longint sum_re;
    longint sum_im;
    longint energy;
    longint power;
    int w;
    result = search(window, offset, code, 64);
    w = (offset > MAX_OFFSET) ? MAX_OFFSET : offset;
    sum_re = 0;
    sum_im = 0;
    energy = 0;
    for (int i = 0; i < 26; i++) begin
      int re;
      int im;
      sample_t x;
      x = window[2 * w + result.best + 2 * i];
      derotate(x.i, x.q, i, re, im);
      sum_re += training_sign(code, i) * re;
      sum_im += training_sign(code, i) * im;
      energy += longint'(x.i) * x.i + longint'(x.q) * x.q;
    end
    power = sum_re * sum_re + sum_im * sum_im;
    if (energy == 0 || power % 2 == 0 || power >= 26 * energy)
      return 1'b0;
    return (256 * power) / (26 * energy) != (256 * (power - 1)) / (26 * energy);
  endfunction

  function automatic void content_zero(int carrier, int count);
    sb.slot_content[carrier] = new[count];
    for (int n = 0; n < count; n++) begin
      sb.slot_content[carrier][n].i = 0;
      sb.slot_content[carrier][n].q = 0;
    end
  endfunction

  task automatic test_search();
    longint strobe;
    int late_order [5] = '{0, 1, 2, 5, 7};
    int queued [3] = '{0, 1, 4};
    int lags [8] = '{0, 1, 62, 63, 2, 61, 30, 45};
    logic [31:0] status;
    cycle_limit = 150000;
    start_run();
    fast_axi();
    timer_set(0, 2);

    // slot A: peaks at the window edges, offsets 0, 20, 103 and 127, zero and full-scale input
    for (int c = 0; c < 8; c++) begin
      set_carrier(c, c, 20);
      set_carrier(8 + c, 7 - c, 0);
      set_carrier(16 + c, c, (c < 4) ? 103 : (c < 6) ? 127 : 50);
      set_carrier(24 + c, (3 * c) % 8, 32 + c);
    end
    set_threshold(3, 0);
    strobe = cycle + 40;
    sb.clear_content();
    for (int c = 0; c < 8; c++)
      content_clean(c, 2 * (20 + WINDOW_WORDS), c, 40 + lags[c], 900.0, (c < 4) ? 0.0 : 30.0);
    sb.plan_slot(0, strobe, 0, 8, 1, 1, 1'b1);
    sb.clear_content();
    for (int c = 0; c < 6; c++)
      sb.content_burst(c, 2 * WINDOW_WORDS + 4, 7 - c, lags[c]);
    content_zero(6, 2 * WINDOW_WORDS);
    content_clean(7, 2 * WINDOW_WORDS, 0, 17, 2048.0, 0.0);
    sb.plan_slot(1, strobe, 0, 8, 1, 1, 1'b1);
    sb.clear_content();
    for (int c = 0; c < 6; c++)
      sb.content_burst(c, SAMPLES_PER_CARRIER, c, 206 + rng.range(2, 61));
    make_noise(rng, 200.0, 2 * (50 + WINDOW_WORDS), sb.slot_content[6]);
    make_noise(rng, 200.0, 2 * (50 + WINDOW_WORDS), sb.slot_content[7]);
    sb.plan_slot(2, strobe, 0, 8, 1, 1, 1'b1);
    sb.clear_content();
    for (int c = 0; c < 7; c++)
      sb.content_burst(c, 2 * (32 + c + WINDOW_WORDS), (3 * c) % 8, 2 * (32 + c) + rng.range(0, 63));
    content_zero(7, 2 * (39 + WINDOW_WORDS));
    sb.plan_slot(3, strobe, 0, 8, 1, 1, 1'b1);

    // a window change in mid-slot waits for the next strobe
    sb.wait_until(strobe + 600);
    for (int c = 0; c < 4; c++)
      set_carrier(8 + c, 7 - c, 10);
    wait_records();
    read_back_expected(1'b1);

    // slot B: thresholds, search stopped on group 2, the new offsets on group 1
    set_threshold(0, 200);
    set_threshold(3, 255);
    set_search(2, 1'b0);
    strobe = cycle + 40;
    for (int g = 0; g < 4; g++)
      void'(sb.plan_light_slot(g, strobe, 8'hFF, 8, 1'b1));
    wait_records();
    read_back_expected(1'b1);
    for (int c = 0; c < 8; c++)
      read_estimate(8 * (16 + c) + 2);

    // slot C: eight windows complete together, then no writes: searches back to back
    set_search(2, 1'b1);
    set_threshold(0, 64);
    set_threshold(3, 64);
    for (int gc = 0; gc < 32; gc++)
      set_carrier(gc, rng.below(8), 4);
    timer_set(0, 4);
    strobe = cycle + 40;
    for (int g = 0; g < 4; g++) begin
      sb.next_back_to_back[g] = 1'b1;
      sb.clear_content();
      for (int c = 0; c < 8; c++)
        sb.content_burst(c, 2 * (4 + WINDOW_WORDS), sb.mirror_code[g][c], 8 + rng.range(2, 61));
      // faint bursts on group 2, where a quality comes down to the last bit of the division
      if (g == 2)
        for (int c = 0; c < 4; c++)
          for (int tries = 0; tries < 40; tries++) begin
            content_clean(c, 2 * (4 + WINDOW_WORDS), sb.mirror_code[g][c], 8 + rng.range(2, 61), 2.0 + c, 1.0);
            if (quality_needs_power_lsb(sb.slot_content[c], 4, sb.mirror_code[g][c]))
              break;
          end
      // and on group 0, turning fast enough that their frequency estimates come from small products
      if (g == 0)
        for (int c = 0; c < 3; c++) begin
          burst_t burst;
          burst = random_burst(rng, sb.mirror_code[g][c], 8 + rng.range(2, 61));
          burst.amplitude = 3.0 + 2.0 * c;
          burst.noise = 0.5;
          burst.step = (c == 1) ? -0.06 : 0.05 + 0.02 * c;
          make_burst(rng, burst, 2 * (4 + WINDOW_WORDS), sb.slot_content[c]);
        end
      sb.plan_slot(g, strobe, 0, 8, 1, 1, 1'b1);

      // The next slot's first search waits behind the last one, of carrier 7, which reads bank 4 only, while
      // carrier 0 fills its window in bank 0 during it; so it starts in the cycle after that search's last read.
      sb.clear_content();
      sb.content_burst(0, 2 * (4 + WINDOW_WORDS), sb.mirror_code[g][0], 8 + rng.range(2, 61));
      sb.plan_slot(g, strobe + 8 * (2 * (4 + WINDOW_WORDS) - 1) + 7 * sb.read_cycles + 40, 0, 1, 1, 1, 1'b1);
    end
    sb.wait_until(strobe + 10);
    timer_set(0, 5);
    for (int g = 0; g < 4; g++)
      sb.next_follows[g] = 1'b1;
    sb.wait_until(strobe + 8 * 2 * (4 + WINDOW_WORDS) + 2 * sb.read_cycles);
    sb.reg_read(group_address(1, GROUP_STATUS), status);
    // Windows completed in carrier order, so the carriers still waiting are the last ones.
    begin
      bit tail_waits;
      tail_waits = 1'b0;
      for (int k = 1; k < 8; k++)
        if (status[15:8] === 8'(8'hFF << k))
          tail_waits = 1'b1;
      if (status[0] !== 1'b1 || !tail_waits || status[7:1] != 0 || status[31:16] != 0)
        fail($sformatf("GROUP_STATUS %h in the middle of eight back-to-back searches", status));
    end
    wait_records();
    read_back_expected(1'b1);

    timer_set(0, 4);

    // slot D: carriers 2, 5 and 7 of groups 0 and 3 wait behind 0 and 1 while two more strobes come. The
    // slot between writes ten words of carriers 3 and 6 and none of theirs, so reading their first words then
    // is not late.
    for (int c = 0; c < 8; c++) begin
      set_carrier(c, c, 0);
      set_carrier(24 + c, c, 0);
    end
    strobe = cycle + 40;
    for (int g = 0; g < 4; g += 3) begin
      sample_t marker;
      longint at;
      sb.clear_content();
      foreach (late_order[n])
        sb.content_burst(late_order[n], 2 * WINDOW_WORDS, late_order[n], rng.range(2, 61));
      sb.plan_slot(g, strobe, 0, 8, 1, 1, 1'b1);

      // carrier 6 of group 0 overruns first, in the free cycles
      if (g == 0) begin
        sb.clear_content();
        sb.content_burst(6, SAMPLES_PER_CARRIER + 10, 6, rng.range(2, 61));
        at = strobe + 1;
        foreach (sb.slot_content[6][n])
          at = sb.plan_sample(g, at, sample_word(sb.slot_content[6][n], 6, 1'b0)) + 1;
      end

      marker.i = 100;
      marker.q = 100;
      at = strobe + 8 * (2 * WINDOW_WORDS) + 30;
      at = sb.plan_sample(g, at, sample_word(marker, 4, 1'b1)) + 1;
      for (int n = 0; n < 40; n++)
        at = sb.plan_sample(g, at, sample_word(marker, (n % 2 == 0) ? 3 : 6, 1'b0)) + 1;
      void'(sb.plan_sample(g, at + 10, sample_word(marker, 4, 1'b1)));
    end

    // meanwhile group 2 drops more than 1,024 samples
    sb.clear_content();
    sb.content_burst(0, SAMPLES_PER_CARRIER + 1030, sb.mirror_code[2][0], 8 + rng.range(2, 61));
    sb.plan_slot(2, strobe, 0, 1, 1, 1, 1'b1);
    wait_records();
    read_back_expected(1'b1);

    // slot E: searches that the next slot overtakes. Carrier 0 sends its window at once, and 1 to 8 cycles
    // after its last sample a new slot writes words 0 to 55 again with the same samples. The last pass reads
    // them well after that, so each record is late and keeps its values. Over the groups and rounds some strobe
    // meets the start of the search in the same cycle.
    for (int g = 0; g < 4; g++) begin
      set_carrier(8 * g, rng.below(8), 0);
      sb.late_expected[g][0] = 1'b1;
    end
    for (int round = 0; round < 2; round++) begin
      strobe = cycle + 40;
      for (int g = 0; g < 4; g++) begin
        longint at;
        sb.clear_content();
        sb.content_burst(0, 2 * WINDOW_WORDS, sb.mirror_code[g][0], rng.range(2, 61));
        sb.plan_slot(g, strobe, 0, 1, 1, 1, 1'b1);
        at = strobe + 2 * WINDOW_WORDS + g + 4 * round;
        for (int n = 0; n < 2 * WINDOW_WORDS - 2; n++)
          void'(sb.plan_sample(g, at + n, sample_word(sb.slot_content[0][n], 0, n == 0)));
      end
      wait_records();
      read_back_expected(1'b1);
    end
    for (int g = 0; g < 4; g++)
      sb.late_expected[g][0] = 1'b0;
    check_counters();

    // slot F: carrier 4 completes its window behind carriers 0 and 1, and again with the same samples in the
    // next slot about when its first search leaves the queue. Both windows are searched in completion order:
    // the older search reads words that the new slot has already written, so its record is late, and the
    // newer one follows it into the same store word. The older record leaves after the newer slot's first
    // search could have begun, so its elapsed is not judged. The newer window comes later in the first rounds
    // and earlier in the last, so that a queue left wrong by one round cannot hide the rounds before.
    for (int g = 0; g < 4; g++) begin
      set_carrier(8 * g + 1, rng.below(8), 0);
      set_carrier(8 * g + 4, rng.below(8), 0);
    end
    for (int round = 0; round < 3; round++) begin
      longint base;
      int first_entry;
      base = cycle + 40;
      first_entry = sb.expected.size();
      for (int g = 0; g < 4; g++) begin
        longint finish;
        sb.clear_content();
        foreach (queued[k])
          sb.content_burst(queued[k], 2 * WINDOW_WORDS, sb.mirror_code[g][queued[k]], rng.range(2, 61));
        for (int n = 0; n < 2 * WINDOW_WORDS; n++) begin
          void'(sb.plan_sample(g, base + 3 * n, sample_word(sb.slot_content[0][n], 0, n == 0)));
          void'(sb.plan_sample(g, base + 3 * n + 1, sample_word(sb.slot_content[1][n], 1, 1'b0)));
          void'(sb.plan_sample(g, base + 3 * n + 2, sample_word(sb.slot_content[4][n], 4, 1'b0)));
        end
        finish = base + 3 * (2 * WINDOW_WORDS - 1) + sb.read_cycles + 11 - g - 4 * round;
        for (int n = 0; n < 2 * WINDOW_WORDS; n++)
          void'(sb.plan_sample(g, finish - (2 * WINDOW_WORDS - 1) + n, sample_word(sb.slot_content[4][n], 4, n == 0)));
      end
      wait_records();
      for (int g = 0; g < 4; g++) begin
        int fours [$];
        int ones [$];
        for (int n = first_entry; n < sb.expected.size(); n++)
          if (sb.expected[n].group == g && sb.expected[n].carrier == 4)
            fours.push_back(n);
          else if (sb.expected[n].group == g && sb.expected[n].carrier == 1)
            ones.push_back(n);
        if (fours.size() != 2 || ones.size() != 1)
          fail($sformatf("bench: group %0d gave %0d windows of carrier 4 and %0d of carrier 1, expected 2 and 1",
                         g, fours.size(), ones.size()));
        else begin
          sb.expected[fours[0]].late = 1'b1;
          sb.expected[fours[0]].elapsed_unsure = 1'b1;
          sb.late_total[g]++;
        end
      end
      read_back_expected(1'b1);
    end
    check_counters();
    check_idle_status();
    final_checks(1'b1, 1'b1);
  endtask

  // OVERRUN AND MISSED STROBES
  // Carrier `carrier` of `group` sends `count` samples every `spacing` cycles from `start`, in free cycles.
  function automatic void plan_fast_carrier(int group, int carrier, longint start, int spacing, int count, int code);
    longint at;
    burst_t burst;
    sb.slot_content[carrier] = new[0];
    burst = random_burst(rng, code, 20);
    make_burst(rng, burst, count, sb.slot_content[carrier]);
    at = start;
    for (int n = 0; n < count; n++)
      at = sb.plan_sample(group, at, sample_word(sb.slot_content[carrier][n], carrier, 1'b0)) + spacing;
  endfunction

  function automatic bit overrun_sends(int group, int carrier);
    return group == 3 || carrier < 3 || (group == 1 && (carrier == 0 || carrier == 7)) || (group == 2 && (carrier == 3 || carrier == 4));
  endfunction

  // These two run alone in the second slot, fast enough to pass word 159.
  function automatic bit overrun_fast(int group, int carrier);
    return (group == 1 && carrier == 7) || (group == 2 && carrier == 3);
  endfunction

  localparam int FAST_SPACING = 6;

  // Cycle of a carrier's sample n from its slot's strobe. A fast sample that meets another waits a
  // cycle, so `latest` bounds it from above and otherwise from below.
  function automatic longint overrun_sample_at(int carrier, int n, int spacing, bit fast, bit latest);
    if (fast)
      return 1 + longint'(latest ? FAST_SPACING + 1 : FAST_SPACING) * n;
    return longint'(spacing) * n + 2 * carrier;
  endfunction

  // Whether one slot's searches in `group` read every word before the next slot, `length` cycles later,
  // writes it again, so that no read is late. Searches start in window order and read m + 26 ceil(64 / L)
  // words, and every read is stretched by a stall for each word written before it.
  function automatic bit overrun_slot_fits(int group, int spacing, int length, bit fast_now, bit fast_next);
    int prefix;
    int passes;
    real load_now;
    real load_next;
    real stretch;
    real free_at;
    longint complete [8];
    longint next_first;
    bit searched [8];
    prefix = (sb.lanes - 1) / 2;
    passes = (64 + sb.lanes - 1) / sb.lanes;

    // words written per cycle
    load_now = 0.0;
    load_next = 0.0;
    for (int c = 0; c < 8; c++)
      if (overrun_sends(group, c)) begin
        load_now += 0.5 / ((fast_now && overrun_fast(group, c)) ? FAST_SPACING : spacing);
        load_next += 0.5 / ((fast_next && overrun_fast(group, c)) ? FAST_SPACING : spacing);
      end
    stretch = 1.0 / (1.0 - ((load_now > load_next) ? load_now : load_next));

    // window completions
    next_first = length + (1 << 20);
    for (int c = 0; c < 8; c++) begin
      int offset;
      offset = (sb.mirror_offset[group][c] > MAX_OFFSET) ? MAX_OFFSET : sb.mirror_offset[group][c];
      searched[c] = !overrun_sends(group, c);
      complete[c] = overrun_sample_at(c, 2 * (offset + WINDOW_WORDS) - 1, spacing, fast_now && overrun_fast(group, c), 1'b1);
      if (overrun_sends(group, c) &&
          length + overrun_sample_at(c, 2 * (offset + WINDOW_WORDS) - 1, spacing, fast_next && overrun_fast(group, c), 1'b0) < next_first)
        next_first = length + overrun_sample_at(c, 2 * (offset + WINDOW_WORDS) - 1, spacing, fast_next && overrun_fast(group, c), 1'b0);
    end

    free_at = 0.0;
    for (int k = 0; k < 8; k++) begin
      int c;
      int offset;
      real start;
      c = -1;
      for (int d = 0; d < 8; d++)
        if (!searched[d] && (c < 0 || complete[d] < complete[c]))
          c = d;
      if (c < 0)
        break;
      searched[c] = 1'b1;
      offset = (sb.mirror_offset[group][c] > MAX_OFFSET) ? MAX_OFFSET : sb.mirror_offset[group][c];
      start = complete[c] + 16;
      if (free_at > start)
        start = free_at;

      // the prefill, then 26 words a pass
      for (int read = 0; read < prefix + 26 * passes; read++) begin
        int word;
        if (read < prefix)
          word = read;
        else
          word = ((read - prefix) / 26) * sb.lanes / 2 + prefix + (read - prefix) % 26;
        if (word < WINDOW_WORDS &&
            start + stretch * (read + 1) >= length + overrun_sample_at(c, 2 * (offset + word) + 1, spacing,
                                                                       fast_next && overrun_fast(group, c), 1'b0))
          return 1'b0;
      end
      free_at = start + stretch * (prefix + 26 * passes);
    end
    return free_at < next_first;
  endfunction

  // A sample every 19 cycles where the lanes allow, else the least spacing that keeps every read in time;
  // 210 samples a carrier fill a slot of 210 spacings and 10 cycles.
  function automatic int overrun_spacing();
    for (int spacing = 19; 210 * spacing + 10 < 8192; spacing++) begin
      bit fits;
      fits = 1'b1;
      for (int g = 0; g < 4; g++)
        if (!overrun_slot_fits(g, spacing, 210 * spacing + 10, 1'b0, 1'b1) ||
            !overrun_slot_fits(g, spacing, 210 * spacing + 10, 1'b1, 1'b0))
          fits = 1'b0;
      if (fits)
        return spacing;
    end
    fail("bench: no sample spacing keeps the overrun run's searches ahead of the next slot");
    return 38;
  endfunction

  task automatic test_overrun();
    longint slot_start;
    longint strobe;
    int samples;
    int spacing;
    int length;
    int leaving_after;
    cycle_limit = 100000;
    start_run();
    fast_axi();

    // known records in slot 5 of group 3, from a held timer
    for (int c = 0; c < 8; c++)
      set_carrier(24 + c, c, 20);
    timer_set(0, 5);
    strobe = cycle + 40;
    void'(sb.plan_light_slot(3, strobe, 8'hFF, 8, 1'b1));
    wait_records();
    read_back_expected(1'b1);

    // running timer: the first strobe lands in slot 3
    for (int gc = 0; gc < 32; gc++)
      set_carrier(gc, rng.below(8), (gc % 8 == 6) ? 32 : (gc % 8 == 7) ? 45 : 20);
    for (int g = 1; g < 3; g++)
      set_carrier(8 * g + ((g == 1) ? 0 : 4), rng.below(8), 0);
    spacing = overrun_spacing();
    length = 210 * spacing + 10;
    note($sformatf("overrun slots of %0d cycles, a sample every %0d cycles", length, spacing));
    write_slot_length(length);
    write_update_point(length - 100);
    write_control(CONTROL_TIMER);
    random_axi();
    timer_set(length - 1000, 2);
    slot_start = (sb.timer_events[sb.timer_events.size() - 1].low + sb.timer_events[sb.timer_events.size() - 1].high) / 2 + 1000;

    samples = 210;
    for (int j = 0; j < 5; j++) begin
      strobe = slot_start + longint'(length) * j + 200;
      for (int g = 0; g < 4; g++) begin
        sb.clear_content();
        for (int c = 0; c < 8; c++)
          if (overrun_sends(g, c) && !(j == 1 && overrun_fast(g, c)))
            sb.content_burst(c, samples, sb.mirror_code[g][c],
                          2 * (sb.mirror_offset[g][c] > 103 ? 103 : sb.mirror_offset[g][c]) + rng.range(6, 56));
        sb.plan_slot(g, strobe, 0, spacing, 1, 2, !(g == 3 && j == 2));
        for (int c = 0; c < 8; c++)
          if (j == 1 && overrun_fast(g, c))
            plan_fast_carrier(g, c, strobe + 1, FAST_SPACING, 400, sb.mirror_code[g][c]);
      end
    end
    sb.wait_until(slot_start + longint'(length) * 5 + 200);
    wait_records();
    fast_axi();
    read_back_expected(1'b1);
    for (int c = 0; c < 8; c++)
      read_estimate(8 * (24 + c) + 5);
    check_counters();
    final_checks(1'b1, 1'b1);

    // Records of group 3 that leave after the next strobe, counted from the first window completion,
    // which comes before the first search start.
    leaving_after = 0;
    foreach (sb.instances[i])
      if (sb.instances[i].group == 3 && sb.instances[i].strobe_cycle >= slot_start) begin
        int count;
        longint next_strobe;
        next_strobe = -1;
        for (int k = i + 1; k < sb.instances.size() && next_strobe < 0; k++)
          if (sb.instances[k].group == 3 && sb.instances[k].strobe_cycle >= 0)
            next_strobe = sb.instances[k].strobe_cycle;
        if (next_strobe != sb.instances[i].strobe_cycle + length)
          continue;
        count = 0;
        foreach (sb.expected[n])
          if (sb.expected[n].instance_index == i && sb.expected[n].elapsed_seen >= 0 &&
              sb.instances[i].first_complete + sb.expected[n].elapsed_seen > next_strobe + 8)
            count++;
        if (count == 0)
          fail($sformatf("no record of group 3's slot with its strobe at %0d left after the next strobe", sb.instances[i].strobe_cycle));
        leaving_after += count;
      end
    note($sformatf("%0d records of group 3 left after the next strobe", leaving_after));
  endtask

  // SCHEDULE AND LOOP CORRECTIONS
  // Versions A and B of a word differ in both halves, so a torn word matches neither.
  function automatic logic [63:0] torn_test_word(int word, bit second);
    int on_count;
    int off_count;
    on_count = 150 + 7 * (word % 64);
    off_count = 900 + 5 * (word % 64);
    if (second)
      return schedule_entry(on_count + 40, off_count + 60, 32, 1'b1);
    return schedule_entry(on_count, off_count, 0, 1'b1);
  endfunction

  bit rewriting = 1'b0;
  bit rewriter_idle = 1'b1;
  int rewrites = 0;

  task automatic schedule_rewriter();
    bit second [256];
    rewriter_idle = 1'b0;
    while (rewriting) begin
      int word;
      word = 8 * rng.below(16) + rng.below(8);
      second[word] = !second[word];
      schedule_write(word, torn_test_word(word, second[word]));
      rewrites++;
      sb.wait_cycles(rng.range(0, 60));
    end
    rewriter_idle = 1'b1;
  endtask

  // The next slot start as far as the logs tell now.
  function automatic longint predict_slot_start(longint after, output int slot);
    sb.predicting = 1'b1;
    sb.rebuild_timer(cycle + 20000);
    sb.predicting = 1'b0;
    foreach (sb.tslots[k])
      if (sb.tslots[k].running && sb.tslots[k].start > after) begin
        slot = sb.tslots[k].slot;
        return sb.tslots[k].start;
      end
    slot = 0;
    return after + sb.slot_length_mirror;
  endfunction

  // One detected record per timer slot; BURST_TIME set once its delay is known, for the wanted error.
  task automatic steer_slot(longint start, int wanted_error, int group, int carrier, int lag_low, int lag_high);
    int records_before;
    int stamp;
    int delay;
    int offset;
    offset = sb.mirror_offset[group][carrier];
    sb.clear_content();
    content_clean(carrier, 2 * (offset + WINDOW_WORDS) + 4, sb.mirror_code[group][carrier], 2 * offset + rng.range(lag_low, lag_high),
                  800.0, 10.0);
    sb.plan_slot(group, start + 300, 0, 2, 1, 1, 1'b1);
    records_before = sb.expected.size();
    while (sb.expected.size() == records_before)
      @(negedge clk);
    stamp = 300;
    delay = sb.expected[sb.expected.size() - 1].result.delay;
    write_burst_time(clamp(longint'(stamp) + floor_div(longint'(delay) * sb.sample_period_mirror, 256) - wanted_error, 0, 8191));
  endtask

  task automatic test_schedule();
    longint slot_start;
    longint gate_from;
    longint next_start;
    longint steered;
    int slot;
    int errors_wanted [8] = '{0, 600, 0, -900, 0, 400, -700, 0};
    int special_on [8] = '{1700, 1000, 1800, 2100, 1200, 100, 1600, 2500};
    int special_off [8] = '{1900, 1800, 300, 2300, 3000, 1400, 1600, 2600};
    cycle_limit = 100000;
    start_run();
    fast_axi();
    for (int c = 0; c < 8; c++)
      set_carrier(c, c, 0);

    // carriers 0 to 15 hold the torn-word test; 16 to 31 points past the update point and the slot end
    for (int word = 0; word < 128; word++)
      schedule_write(word, torn_test_word(word, 1'b0));
    for (int c = 16; c < 32; c++)
      for (int s = 0; s < 8; s++)
        schedule_write(8 * c + s, schedule_entry(special_on[(c + s) % 8], special_off[(c + s) % 8],
                                                 (c % 3 == 0) ? 16 : 0, 1'b1));
    write_sample_period(16'h4000);
    write_loop_gain(16, 0);
    write_slot_length(2000);
    write_update_point(1500);
    write_control(CONTROL_TIMER | CONTROL_GATE);
    random_axi();
    timer_set(0, 0);
    slot_start = (sb.timer_events[sb.timer_events.size() - 1].low + sb.timer_events[sb.timer_events.size() - 1].high) / 2;
    gate_from = cycle;

    // rewrites while the timer fetches
    rewriting = 1'b1;
    fork
      schedule_rewriter();
    join_none
    sb.wait_until(slot_start + 2000 * 9);
    rewriting = 1'b0;
    while (!rewriter_idle)
      @(negedge clk);
    note($sformatf("%0d schedule words rewritten while the timer ran", rewrites));

    // loop corrections past the switching points
    write_control(CONTROL_TIMER | CONTROL_GATE | CONTROL_LOOP);
    loop_poll_interval = 100;
    loop_polling = 1'b1;
    fork
      loop_poller();
    join_none
    next_start = predict_slot_start(cycle + 100, slot);
    for (int n = 0; n < 8; n++) begin
      steer_slot(next_start, errors_wanted[n], 0, 0, 20, 40);
      sb.wait_until(next_start + 1500 + 200);
      next_start = predict_slot_start(next_start + 1500, slot);
      if (next_start + 300 < cycle + 30)
        fail($sformatf("bench: slot start %0d predicted too late", next_start));
    end

    // Slots shorter than UPDATE_POINT have their points in their last cycles, so each correction
    // reaches its slot after that slot has begun. The steered slot holds the only record, and the
    // update that takes it at the end of the next slot predicts -1000, which ends the slot after at once.
    sb.wait_until(next_start + 100);
    write_update_point(1800);
    write_slot_length(1000);
    next_start = predict_slot_start(cycle + 100, slot);
    steered = next_start;
    sb.wait_until(next_start + 250);
    begin
      int k;
      int own;
      sb.predicting = 1'b1;
      sb.rebuild_timer(cycle);
      sb.predicting = 1'b0;
      k = sb.tslot_at(next_start + 1);
      own = (k >= 0) ? sb.tslots[k].correction : 0;
      steer_slot(next_start, own - 1000, 0, 0, 20, 40);
    end
    sb.wait_until(next_start + 3500);

    // a point in the last cycle of a slot after one with no record sets UPDATE_SKIPPED
    begin
      logic [31:0] status;
      next_start = predict_slot_start(cycle + 50, slot);
      sb.wait_until(next_start + 200);
      sb.reg_write(REG_STATUS, 32'h20);
      next_start = predict_slot_start(cycle + 50, slot);
      sb.wait_until(next_start + 200);
      sb.reg_read(REG_STATUS, status);
      if (!status[5])
        fail("the update point in the last cycle of a slot with no record before it left UPDATE_SKIPPED clear");
    end
    stop_background();
    fast_axi();
    read_back_expected(1'b0);
    final_checks(1'b1, 1'b0);
    sb.check_loop();
    sb.check_gate(gate_from, cycle - 400);
    note($sformatf("%0d switching points checked", sb.gate_points));
    begin
      bit ended;
      ended = 1'b0;
      foreach (sb.tslots[k])
        if (sb.tslots[k].running && sb.tslots[k].start > steered && sb.tslots[k].early && sb.tslots[k].correction == -1000) begin
          ended = 1'b1;
          note($sformatf("late correction -1000 ended the slot at %0d after %0d..%0d cycles", sb.tslots[k].start,
                         sb.tslots[k].early_low, sb.tslots[k].early_high));
        end
      if (!ended)
        fail("bench: no late correction of -1000 ended a slot that had begun");
    end
  endtask

  // LOOP
  typedef struct {
    longint      low;
    longint      high;
    logic [31:0] value;
  } timer_read_t;
  timer_read_t timer_reads_log [$];

  task automatic timer_reads(int count);
    for (int n = 0; n < count; n++) begin
      int id;
      id = sb.submit_read(REG_TIMER);
      sb.wait_request(id);
      if (sb.request_resp[id] == RESP_OKAY) begin
        timer_read_t entry;
        entry.low = sb.request_accepted[id];
        entry.high = sb.request_done[id];
        entry.value = sb.request_data[id];
        timer_reads_log.push_back(entry);
      end
      sb.wait_cycles(rng.range(50, 400));
    end
  endtask

  // The count read must be the timer's at some cycle of the read, within the timer's known uncertainty.
  function automatic void check_timer_reads();
    foreach (timer_reads_log[n]) begin
      int k;
      int margin;
      bit ok;
      ok = 1'b0;
      k = sb.tslot_at(timer_reads_log[n].low);
      margin = (k >= 0) ? sb.tslots[k].uncertainty + 4 : 8;
      for (longint at = timer_reads_log[n].low - margin; at <= timer_reads_log[n].high + margin; at++) begin
        k = sb.tslot_at(at);
        if (k >= 0 && sb.tslots[k].running && timer_reads_log[n].value[18:16] == sb.tslots[k].slot &&
            timer_reads_log[n].value[12:0] == at - sb.tslots[k].start)
          ok = 1'b1;
      end
      if (!ok || timer_reads_log[n].value[31:19] != 0 || timer_reads_log[n].value[15:13] != 0)
        fail($sformatf("TIMER read %h at cycles %0d..%0d does not fit the slot timer", timer_reads_log[n].value,
                       timer_reads_log[n].low, timer_reads_log[n].high));
    end
  endfunction

  function automatic longint next_strobe_of(int index);
    for (int k = index + 1; k < sb.instances.size(); k++)
      if (sb.instances[k].group == sb.instances[index].group && sb.instances[k].strobe_cycle >= 0)
        return sb.instances[k].strobe_cycle;
    return 1 << 40;
  endfunction

  task automatic test_loop();
    longint slot_start;
    longint strobe;
    longint next_start;
    int slot;
    int offsets [7] = '{200, -300, 100, -150, 250, -50, 150};
    int errors_wanted [8] = '{3000, -3000, 100, -40, 7, -9, 2000, -1};
    cycle_limit = 120000;
    start_run();
    fast_axi();
    for (int gc = 0; gc < 32; gc++)
      set_carrier(gc, gc % 8, (gc % 8 == 0) ? 60 : 0);

    // records that leave after the next strobe use their own slot's time stamp
    write_sample_period(16'h0100);
    write_burst_time(100);
    write_loop_gain(0, 0);
    write_slot_length(3000);
    write_update_point(2000);
    write_control(CONTROL_TIMER | CONTROL_LOOP);
    timer_set(0, 0);
    slot_start = (sb.timer_events[sb.timer_events.size() - 1].low + sb.timer_events[sb.timer_events.size() - 1].high) / 2;
    random_axi();
    loop_polling = 1'b1;
    fork
      loop_poller();
    join_none
    for (int j = 0; j < 6; j++) begin
      longint this_strobe;
      longint next_strobe;
      longint finish;
      this_strobe = slot_start + 3000 * (j + 1) + offsets[j];
      next_strobe = slot_start + 3000 * (j + 2) + offsets[j + 1];
      finish = next_strobe - 60;
      sb.clear_content();
      content_clean(0, 2 * (60 + WINDOW_WORDS), 0, 120 + rng.range(10, 50), 700.0, 20.0);
      void'(sb.plan_sample(0, this_strobe, sample_word(sb.slot_content[0][0], 0, 1'b1)));
      for (int n = 1; n < sb.slot_content[0].size(); n++)
        void'(sb.plan_sample(0, finish - 8 * (sb.slot_content[0].size() - 1 - n), sample_word(sb.slot_content[0][n], 0, 1'b0)));
    end
    fork
      timer_reads(30);
    join_none
    sb.wait_until(slot_start + 3000 * 8 + 2100);

    // gains, clamps and a slot with the loop off
    write_control(0);
    write_slot_length(3000);
    write_update_point(1800);
    write_sample_period(16'hFFFF);
    write_loop_gain(8'h18, 8'h30);
    write_control(CONTROL_TIMER | CONTROL_LOOP);
    timer_set(0, 3);
    next_start = predict_slot_start(cycle, slot);
    for (int n = 0; n < 8; n++) begin
      if (n == 5) begin
        sb.wait_until(next_start - 400);
        write_control(CONTROL_TIMER);
      end
      if (n == 6) begin
        sb.wait_until(next_start - 400);
        write_control(CONTROL_TIMER | CONTROL_LOOP);
      end
      steer_slot(next_start, errors_wanted[n], 1, 1, 14, 17);
      sb.wait_until(next_start + 1800 + 200);
      next_start = predict_slot_start(next_start + 1800, slot);
    end
    sb.wait_until(next_start + 300);
    stop_background();
    fast_axi();
    read_back_expected(1'b0);
    final_checks(1'b1, 1'b0);
    sb.check_loop();
    check_timer_reads();
    note($sformatf("%0d loop updates checked", sb.loop_polls.size()));

    // the first part's records must have left after the next strobe of their stream
    foreach (sb.instances[i])
      if (sb.instances[i].group == 0 && sb.instances[i].strobe_cycle > slot_start && sb.instances[i].strobe_cycle < slot_start + 3000 * 6 - 400)
        foreach (sb.expected[n])
          if (sb.expected[n].instance_index == i && sb.expected[n].carrier == 0 && sb.expected[n].elapsed_seen >= 0 &&
              sb.instances[i].first_complete + sb.expected[n].elapsed_seen <= next_strobe_of(i))
            fail($sformatf("bench: the record of the slot with its strobe at %0d did not leave after the next strobe",
                           sb.instances[i].strobe_cycle));

    loop_flag_checks();
  endtask

  // SKIPPED UPDATES IN THE LOOP RUN
  // A TIMER_SET `shift` cycles short of the slot's end starts a fresh slot, so the update point comes a
  // fixed number of cycles after the set's handshake. No record is in flight, so that point is skipped.
  localparam int FLAG_SLOT = 3000;
  localparam int FLAG_POINT = 100;

  typedef struct {
    int shift;
    int offset;                            // handshake of the read or clear after the set's
    bit seen;                              // UPDATE_SKIPPED as the read returned it
    bit after;                             // UPDATE_SKIPPED once the point has passed
  } flag_trial_t;

  int access_lead = 4;

  task automatic flag_trial(int shift, int target, bit clear, output flag_trial_t result);
    longint set_at;
    int id;
    logic [31:0] data;
    sb.reg_write(REG_STATUS, 32'h20);
    sb.reg_expect(REG_STATUS, 32'h1F, "STATUS after a clear between update points");
    timer_set(FLAG_SLOT - 1 - shift, 0);
    set_at = sb.timer_events[sb.timer_events.size() - 1].low;
    sb.wait_until(set_at + target - access_lead);
    id = clear ? sb.submit_write(REG_STATUS, 32'h20) : sb.submit_read(REG_STATUS);
    sb.wait_request(id);
    if (sb.request_resp[id] != RESP_OKAY)
      fail($sformatf("STATUS %s in a flag trial answered %0d", clear ? "write" : "read", sb.request_resp[id]));
    result.shift = shift;
    result.offset = int'(sb.request_accepted[id] - set_at);
    result.seen = clear ? 1'b0 : sb.request_data[id][5];
    access_lead += result.offset - target;
    sb.wait_until(set_at + FLAG_POINT + shift + 80);
    sb.reg_read(REG_STATUS, data);
    result.after = data[5];
  endtask

  // A read returns the flag as it stood at the start of its cycle, and the bench takes a read and a
  // write to be performed equally long after their handshakes. Reads then give the point's cycle, and
  // clears go 4 cycles before it, into it and 4 cycles after it.
  task automatic flag_collision();
    flag_trial_t result;
    int low;
    int high;
    int point;
    int shift;
    bit met;
    logic [31:0] count_before;
    logic [31:0] count_after;
    low = -1000;
    high = 1000;
    sb.reg_read(REG_LOOP_COUNT, count_before);

    // point from reads
    for (int target = FLAG_POINT - 8; target <= FLAG_POINT + 40 && high - low > 3; target += 4) begin
      flag_trial(0, target, 1'b0, result);
      if (!result.after)
        fail($sformatf("update point %0d cycles after a TIMER_SET left UPDATE_SKIPPED clear", FLAG_POINT + 1));
      if (result.seen && result.offset - 1 < high)
        high = result.offset - 1;
      if (!result.seen && result.offset > low)
        low = result.offset;
      if (result.seen)
        break;
    end
    for (int tries = 0; tries < 16 && low < high; tries++) begin
      int wanted;
      wanted = low + 1;
      shift = tries % 4;
      flag_trial(shift, wanted + shift, 1'b0, result);
      if (!result.after)
        fail($sformatf("update point %0d cycles after a TIMER_SET left UPDATE_SKIPPED clear", FLAG_POINT + 1 + shift));
      if (result.seen && result.offset - shift - 1 < high)
        high = result.offset - shift - 1;
      if (!result.seen && result.offset - shift > low)
        low = result.offset - shift;
    end
    if (low != high) begin
      fail($sformatf("bench: reads of STATUS put the update point %0d..%0d cycles after the TIMER_SET handshake", low, high));
      return;
    end
    point = low;
    note($sformatf("update point %0d cycles after the TIMER_SET handshake, as STATUS reads show it", point));

    // clears around the point
    met = 1'b0;
    for (int delta = -4; delta <= 4; delta += 4) begin
      bit done;
      done = 1'b0;
      for (int tries = 0; tries < 8 && !done; tries++) begin
        shift = tries % 4;
        flag_trial(shift, point + shift + delta, 1'b1, result);
        if (result.offset - shift != point + delta)
          continue;
        done = 1'b1;
        note($sformatf("STATUS clear %0d cycles after the update point (TIMER_SET %0d short of the end): UPDATE_SKIPPED %0d",
                       delta, shift, result.after));
        if (delta == 0)
          met = 1'b1;
        if (result.after != (delta <= 0))
          fail($sformatf("clear %0d cycles after the update point left UPDATE_SKIPPED %0d", delta, result.after));
      end
      if (!done)
        fail($sformatf("bench: no clear landed %0d cycles after the update point", delta));
    end
    if (!met)
      fail("bench: no clear landed in the cycle of the update point");
    sb.reg_read(REG_LOOP_COUNT, count_after);
    if (count_after !== count_before)
      fail($sformatf("LOOP_COUNT went from %h to %h over update points that found no record", count_before, count_after));
  endtask

  // Update points that meet a running update. Two records each of slots 1 and 2 are summed in a long slot 1.
  // The timer then stops, SLOT_LENGTH drops to 16 and the timer starts again, so slot 1 ends at once and the
  // point of slot 2 starts an update from slot 1's records. The point of slot 3 comes 16 cycles later, while
  // that update runs, and must start none. The second point comes from a short slot, not from a TIMER_SET,
  // because a set clears every sum.
  localparam int FLAG_END = 8191;
  localparam int BUSY_SLOT = 8000;
  localparam int BUSY_SHORT = 16;

  task automatic flag_busy_trial();
    logic [31:0] count_start;
    logic [31:0] count_after;
    logic [31:0] status;
    longint origin;
    int delivered [2];
    int first_entry;

    // records of slots 1 and 2
    for (int g = 0; g < 4; g++)
      set_carrier(8 * g, g, 0);
    write_update_point(0);
    write_slot_length(BUSY_SLOT);
    timer_set(FLAG_END, 0);
    last_set_middle(origin);
    origin++;
    sb.reg_write(REG_STATUS, 32'h20);
    sb.reg_read(REG_LOOP_COUNT, count_start);
    first_entry = sb.expected.size();
    for (int g = 0; g < 4; g++) begin
      sb.clear_content();
      content_clean(0, 2 * WINDOW_WORDS, sb.mirror_code[g][0], rng.range(10, 50), 900.0, 10.0);
      sb.plan_slot(g, origin + ((g < 2) ? 200 : BUSY_SLOT / 2 + 200), 0, 1, 1, 1, 1'b1);
    end
    wait_records();

    // short slots from a held count
    write_control(CONTROL_LOOP);
    write_slot_length(BUSY_SHORT);
    write_control(CONTROL_TIMER | CONTROL_LOOP);
    sb.wait_cycles(8 * BUSY_SHORT);
    write_control(CONTROL_LOOP);
    write_slot_length(FLAG_SLOT);
    write_control(CONTROL_TIMER | CONTROL_LOOP);
    sb.wait_cycles(LOOP_LATENCY_MAX);
    sb.reg_read(REG_LOOP_COUNT, count_after);
    sb.reg_read(REG_STATUS, status);

    delivered = '{0, 0};
    for (int n = first_entry; n < sb.expected.size(); n++)
      if (sb.expected[n].result.detected)
        delivered[sb.expected[n].group / 2]++;
    note($sformatf("busy trial: %0d and %0d records of slots 1 and 2, then %0d updates, the last with %0d records",
                   delivered[0], delivered[1], (count_after[31:16] - count_start[31:16]) & 16'hFFFF, count_after[7:0]));
    if (delivered[0] != 2 || delivered[1] != 2)
      fail($sformatf("bench: busy trial delivered %0d and %0d detected records", delivered[0], delivered[1]));
    if (((count_after[31:16] - count_start[31:16]) & 16'hFFFF) != 1 || count_after[7:0] != 2)
      fail($sformatf("LOOP_COUNT went from %h to %h over short slots; expected one update of slot 1's two records",
                     count_start, count_after));
    if (!status[5])
      fail("an update point that met a running update left UPDATE_SKIPPED clear");
  endtask

  task automatic loop_flag_checks();
    flag_trial_t result;
    access_lead = 4;
    fast_axi();
    write_loop_gain(0, 0);
    write_control(CONTROL_TIMER);
    write_slot_length(FLAG_SLOT);
    write_update_point(FLAG_POINT);
    timer_set(FLAG_END, 0);

    // loop off
    flag_trial(0, FLAG_POINT + 60, 1'b0, result);
    if (result.after)
      fail("update point with the loop off set UPDATE_SKIPPED");

    write_control(CONTROL_TIMER | CONTROL_LOOP);
    flag_collision();
    flag_busy_trial();
  endtask

  // SCHEDULE WORDS IN ONE BATCH
  // Both halves of a word go out back to back, with up to eight words in flight.
  task automatic schedule_batch(int words [$], logic [63:0] values [$]);
    int high_ids [$];
    foreach (words[m]) begin
      int high_id;
      schedule_send(words[m], values[m], high_id);
      high_ids.push_back(high_id);
      if (m >= 8)
        sb.wait_request(high_ids[m - 8]);
    end
    foreach (words[m]) begin
      sb.wait_request(high_ids[m]);
      sb.wait_request(high_ids[m] - 1);
      if (sb.request_resp[high_ids[m]] != RESP_OKAY || sb.request_resp[high_ids[m] - 1] != RESP_OKAY)
        fail($sformatf("schedule write of word %0d answered %0d %0d", words[m], sb.request_resp[high_ids[m] - 1],
                       sb.request_resp[high_ids[m]]));
      sb.schedule_written(words[m], values[m], high_ids[m]);
    end
  endtask

  // First rf_gate edge of the carrier with the given value in [from, to), or -1.
  function automatic longint gate_edge(int carrier, bit value, longint from, longint to);
    if (sb.rf_edges.exists(carrier))
      for (int n = 0; n < sb.rf_edges[carrier].size(); n++)
        if (sb.rf_edges[carrier][n].value == value && sb.rf_edges[carrier][n].cycle >= from &&
            sb.rf_edges[carrier][n].cycle < to)
          return sb.rf_edges[carrier][n].cycle;
    return -1;
  endfunction

  function automatic void last_set(output longint low, output longint high);
    low = sb.timer_events[sb.timer_events.size() - 1].low;
    high = sb.timer_events[sb.timer_events.size() - 1].high;
  endfunction

  // DISABLED SCHEDULE WORDS
  // Carriers 5 to 8 are disabled in slot 0 with an on point past the slot end, at its last count, before the
  // off point, and with both points past the end; slot 1 opens them at count 100.
  task automatic test_disabled_word();
    int disabled_on [4] = '{210, 199, 10, 250};
    int disabled_off [4] = '{10, 20, 210, 260};
    int words [$];
    logic [63:0] values [$];
    longint gate_from;
    longint base;
    int checked;
    cycle_limit = 40000;
    start_run();
    fast_axi();

    // every other word keeps its carrier closed
    for (int word = 0; word < 256; word++) begin
      int c;
      int s;
      c = word / 8;
      s = word % 8;
      words.push_back(word);
      if (c >= 5 && c <= 8 && s == 0)
        values.push_back(schedule_entry(disabled_on[c - 5], disabled_off[c - 5], 0, 1'b0));
      else if (c >= 5 && c <= 8 && s == 1)
        values.push_back(schedule_entry(100, 150, (c == 8) ? 16 : 0, 1'b1));
      else
        values.push_back(schedule_entry(40, 60, 0, 1'b0));
    end
    schedule_batch(words, values);

    ul_focus = '{5, 6, 7, 8};
    for (int c = 5; c <= 8; c++)
      sb.uplink_logged[c] = 1'b1;
    write_slot_length(200);
    write_update_point(100);
    write_control(CONTROL_TIMER | CONTROL_GATE);
    gate_from = cycle;
    timer_set(0, 6);
    sb.wait_until(cycle + 6 * 200 + 300);
    sb.rebuild_timer(cycle);
    sb.check_gate(gate_from, cycle - 250);

    // slot 1 as the gate check placed it
    base = -1;
    foreach (sb.gate_slot_index[m])
      if (base < 0 && sb.tslots[sb.gate_slot_index[m]].slot == 1)
        base = sb.gate_slot_base[m];
    if (base < 0) begin
      fail("bench: slot 1 was not checked");
      return;
    end
    for (int c = 5; c <= 8; c++) begin
      longint rise;
      rise = gate_edge(c, 1'b1, base - 200, base + 200);
      if (rise < 0)
        fail($sformatf("rf_gate[%0d] did not rise in slots 0 and 1, expected at count 100 of slot 1", c));
      else if (rise != base + 100)
        fail($sformatf("rf_gate[%0d] rose %0d cycles after the start of slot 1, expected at its on point 100", c,
                       rise - base));
    end
    checked = 0;
    foreach (sb.uplink_log[n])
      if (sb.uplink_log[n].cycle >= base - 200 + 12 && sb.uplink_log[n].cycle <= base + 100 - 12) begin
        checked++;
        if (sb.uplink_log[n].low > 0)
          fail($sformatf("uplink sample of carrier %0d at count %0d of slot 1 scaled by %0d..%0d before the on point",
                         sb.uplink_log[n].carrier, sb.uplink_log[n].cycle - base, sb.uplink_log[n].low,
                         sb.uplink_log[n].high));
      end
    if (checked < 100)
      fail($sformatf("bench: only %0d uplink samples of carriers 5 to 8 before their on point", checked));
    note($sformatf("%0d switching points and %0d uplink samples of carriers 5 to 8 checked", sb.gate_points, checked));
  endtask

  // SEARCH QUEUE
  // Stream 0 sends sample n of carrier c at base + floor((8n + c) 12 / 5), 312 samples a carrier, at the
  // workload's sample rate.
  task automatic plan_queue_slot(longint base, int offset);
    sb.clear_content();
    for (int c = 0; c < 8; c++)
      sb.content_burst(c, 312, sb.mirror_code[0][c], 2 * offset + rng.range(2, 61));
    for (int n = 0; n < 312; n++)
      for (int c = 0; c < 8; c++)
        void'(sb.plan_sample(0, base + floor_div(longint'(8 * n + c) * 12, 5),
                             sample_word(sb.slot_content[c][n], c, n == 0 && c == 0)));
  endtask

  int queue_words [$];

  task automatic queue_sweeper();
    int k;
    k = 0;
    sweeper_idle = 1'b0;
    while (sweeping) begin
      read_estimate(queue_words[k]);
      k = (k + 1) % queue_words.size();
    end
    sweeper_idle = 1'b1;
  endtask

  task automatic start_queue_sweeper(int words [$]);
    queue_words = words;
    sweeping = 1'b1;
    fork
      queue_sweeper();
    join_none
  endtask

  // Stream 0 at one sample a cycle from `base`, carriers in turn from `first`, `count` samples of each from
  // the slot content; returns the cycle after the last sample.
  function automatic longint plan_fast_slot(longint base, int carriers, int first, int count);
    for (int n = 0; n < count; n++)
      for (int k = 0; k < carriers; k++) begin
        int c;
        c = (first + k) % carriers;
        void'(sb.plan_sample(0, base + carriers * n + k, sample_word(sb.slot_content[c][n], c, n == 0 && k == 0)));
      end
    return base + carriers * count;
  endfunction

  // Records of entries first..last-1 of stream 0, each read back, in the order their windows completed.
  function automatic void check_queue_order(int first, int last, string what);
    int entries [$];
    for (int n = first; n < last; n++)
      if (sb.expected[n].group == 0)
        entries.push_back(n);
    foreach (entries[k]) begin
      int n;
      n = entries[k];
      if (!sb.expected[n].verified)
        fail($sformatf("%s: record of carrier %0d, slot %0d (window complete at %0d) never seen in the store",
                       what, sb.expected[n].carrier, sb.expected[n].slot, sb.expected[n].complete));
      else if (k > 0 && sb.expected[entries[k - 1]].instance_index == sb.expected[n].instance_index &&
               sb.expected[entries[k - 1]].verified &&
               sb.expected[n].elapsed_seen <= sb.expected[entries[k - 1]].elapsed_seen)
        fail($sformatf("%s: record of carrier %0d, slot %0d, has elapsed %0d, not after the %0d of carrier %0d before it",
                       what, sb.expected[n].carrier, sb.expected[n].slot, sb.expected[n].elapsed_seen,
                       sb.expected[entries[k - 1]].elapsed_seen, sb.expected[entries[k - 1]].carrier));
    end
  endfunction

  // QUEUE FILL
  // Carrier 0 alone, window at 0, one sample a cycle: every write lands in bank 0, where the search reads,
  // so each search takes a known time and the queue's state is known at every completion. Slots of at
  // least 114 samples complete k windows in the time of one search, so the queue fills and then takes one
  // window of every k. The samples repeat, so a late search reads the same samples, and the code steps by
  // one slot by slot. At most 7 slots lie between two searched windows, so each record in store word 5
  // differs from the one before it and from that of any window between them.
  longint fill_slot_start [$];
  int     fill_code_first;
  int     fill_first_entry;
  int     fill_last_entry;

  task automatic fill_code_writer();
    for (int j = 0; j + 1 < fill_slot_start.size(); j++) begin
      int id;
      int code;
      sb.wait_until(fill_slot_start[j] + 2);
      code = (fill_code_first + j + 1) % 8;
      id = sb.submit_write(group_address(0, GROUP_CARRIER), code);
      sb.wait_request(id);
      if (sb.request_resp[id] != RESP_OKAY || sb.request_accepted[id] <= fill_slot_start[j] + 1 ||
          sb.request_done[id] + 2 >= fill_slot_start[j + 1])
        fail($sformatf("bench: CARRIER_0 write for fill slot %0d performed in cycles %0d..%0d, outside the slot %0d..%0d",
                       j + 1, sb.request_accepted[id], sb.request_done[id], fill_slot_start[j], fill_slot_start[j + 1]));
      sb.set_mirror(0, 0, code, 0);
    end
  endtask

  task automatic queue_fill();
    int issued;
    int locked;
    int k;
    int base;
    int extra;
    int phase;
    int slots;
    int lengths [$];
    int first_entry;
    int accepted;
    longint at;
    longint fill_start;
    search_result_t results [8];
    sample_t window [];

    issued = sb.issued_reads();
    locked = sb.read_cycles + issued;
    k = locked / (2 * WINDOW_WORDS);
    base = (locked / k) / 2 * 2;
    extra = (locked - k * base) / 2;
    for (int i = 0; i < k; i++)
      lengths.push_back(base + ((i < extra) ? 2 : 0));
    phase = base / 4 * 2;
    slots = k * ((QUEUE_DEPTH + 2 + k - 2) / (k - 1) + 2);
    note($sformatf("queue fill: searches of %0d cycles, %0d slots of about %0d samples, %0d windows a search",
                   locked, slots, base, k));

    fill_code_first = rng.below(8);
    sb.clear_content();
    sb.content_burst(0, 2 * WORDS_PER_CARRIER, fill_code_first, rng.range(2, 61));
    window = new[2 * WINDOW_WORDS];
    foreach (window[n])
      window[n] = sb.slot_content[0][n];
    foreach (results[code]) begin
      results[code] = search(window, 0, code, sb.mirror_threshold[0]);
      for (int other = 0; other < code; other++)
        if (results[code].delay == results[other].delay && results[code].quality == results[other].quality)
          fail($sformatf("bench: codes %0d and %0d give the same record in the queue fill", other, code));
    end

    timer_set(0, 5);
    set_carrier(0, fill_code_first, 0);
    first_entry = sb.expected.size();
    sb.dropped[0].delete();
    fill_start = cycle + 40;

    // slot 0 alone, searched before the next strobe and with no write in the time the model allows it
    fill_slot_start.delete();
    fill_slot_start.push_back(fill_start);
    at = plan_fast_slot(fill_start, 1, 0, 2 * WINDOW_WORDS);
    at += 2 * sb.read_cycles + 40;

    // back-to-back slots, the first longer so that windows complete away from search starts
    sb.lock_from[0] = at;
    for (int j = 1; j <= slots; j++) begin
      int length;
      length = lengths[(j - 1) % k] + ((j == 1) ? phase : 0);
      fill_slot_start.push_back(at);
      at = plan_fast_slot(at, 1, 0, length);
    end
    sb.lock_to[0] = at - 1;

    start_queue_sweeper('{5});
    fork
      fill_code_writer();
    join_none
    wait_records();
    stop_background();
    sb.lock_from[0] = -1;

    accepted = 0;
    for (int n = first_entry; n < sb.expected.size(); n++)
      accepted += (sb.expected[n].group == 0);
    note($sformatf("queue fill: %0d windows completed, %0d searched, %0d turned away by the full queue",
                   slots + 1, accepted, sb.dropped[0].size()));
    if (accepted + sb.dropped[0].size() != slots + 1)
      fail($sformatf("bench: %0d windows searched and %0d dropped, expected %0d together", accepted,
                     sb.dropped[0].size(), slots + 1));
    if (sb.dropped[0].size() < k)
      fail($sformatf("bench: the queue fill dropped only %0d windows", sb.dropped[0].size()));
    fill_first_entry = first_entry;
    fill_last_entry = sb.expected.size();
  endtask

  // Store word 5 shows the searched windows one after another, each until the next is written; no other
  // record may appear between them.
  function automatic void check_fill_sequence();
    int entries [$];
    int current;
    for (int n = fill_first_entry; n < fill_last_entry; n++)
      if (sb.expected[n].group == 0)
        entries.push_back(n);
    current = -1;
    foreach (sb.estimate_reads[r]) begin
      string why;
      if (sb.estimate_reads[r].word != 5 || sb.estimate_reads[r].low < fill_slot_start[0])
        continue;
      if (current >= 0 && sb.record_matches(sb.estimate_reads[r].value, entries[current], why))
        continue;
      if (current + 1 < entries.size() && sb.record_matches(sb.estimate_reads[r].value, entries[current + 1], why)) begin
        current++;
        continue;
      end
      if (current >= 0) begin
        fail($sformatf("queue fill: store word 5 read at %0d shows %h, neither searched window %0d nor the next (%s)",
                       sb.estimate_reads[r].low, sb.estimate_reads[r].value, current, why));
        break;
      end
    end
    if (current + 1 != entries.size())
      fail($sformatf("queue fill: store word 5 showed %0d of the %0d searched windows in turn", current + 1,
                     entries.size()));
  endfunction

  // Part one: slot s has its windows at 98, complete at about t0 + 5,940, and searched back to back. The
  // offsets move to 5 in mid-slot, so the windows of slot s + 1 complete at about t0 + 8,370, while the
  // searches of carriers 6 and 7 of slot s still wait. The timer stands at slot 2, so both slots write the
  // same store words, which are read continuously to see every record between its write and the next.
  // Part two: one sample a cycle from carrier 2 on, windows at 54 and slot s + 1 straight after slot s, the
  // same samples in both. Slot s + 1 has slot number 7, so all 16 records stay in the store.
  task automatic test_search_queue();
    longint t0;
    longint at;
    int first_entry;
    int second_entry;
    int third_entry;
    int words [$];
    cycle_limit = 70000;
    sb.log_words = 1'b1;
    start_run();
    fast_axi();
    timer_set(0, 2);
    for (int c = 0; c < 8; c++)
      set_carrier(c, rng.below(8), 98);
    t0 = cycle + 40;
    first_entry = sb.expected.size();
    plan_queue_slot(t0, 98);
    plan_queue_slot(t0 + 6000, 5);
    for (int c = 0; c < 8; c++)
      words.push_back(8 * c + 2);
    start_queue_sweeper(words);
    sb.wait_until(t0 + 3000);
    for (int c = 0; c < 8; c++)
      set_carrier(c, sb.mirror_code[0][c], 5);
    wait_records();
    stop_background();

    // two slots at one sample a cycle
    timer_set(0, 6);
    for (int c = 0; c < 8; c++)
      set_carrier(c, sb.mirror_code[0][c], 54);
    second_entry = sb.expected.size();
    sb.clear_content();
    for (int c = 0; c < 8; c++)
      sb.content_burst(c, 2 * (54 + WINDOW_WORDS), sb.mirror_code[0][c], 2 * 54 + rng.range(2, 61));
    t0 = cycle + 40;
    at = plan_fast_slot(t0, 8, 2, 2 * (54 + WINDOW_WORDS));
    void'(plan_fast_slot(at, 8, 2, 2 * (54 + WINDOW_WORDS)));
    words.delete();
    for (int c = 0; c < 8; c++) begin
      words.push_back(8 * c + 6);
      words.push_back(8 * c + 7);
    end
    start_queue_sweeper(words);
    sb.wait_until(t0 + 100);
    timer_set(0, 7);
    if (cycle + 20 >= at)
      fail("bench: the timer set for the second fast slot came too late");
    wait_records();
    stop_background();

    third_entry = sb.expected.size();
    queue_fill();
    sb.apply_late(second_entry);
    note($sformatf("searches predicted late: %0d, either way: %0d", sb.late_total[0], sb.late_unsure_total[0]));

    read_back_expected(1'b1);
    check_counters();
    check_idle_status();
    final_checks(1'b1, 1'b1);

    if (second_entry - first_entry != 16)
      fail($sformatf("bench: %0d windows of stream 0 completed in the first part, expected 16",
                     second_entry - first_entry));
    check_queue_order(first_entry, second_entry, "windows at 98 then 5");
    if (third_entry - second_entry != 16)
      fail($sformatf("bench: %0d windows searched in the two slots at one sample a cycle, expected 16",
                     third_entry - second_entry));
    check_queue_order(second_entry, third_entry, "one sample a cycle");
    check_fill_sequence();
  endtask

  // LATE SCHEDULE FETCH
  // Carriers 0, 15 and 31 open for two counts at 10 + 20 s + floor(c / 5) in slot s. In slots 3 and 7 every
  // carrier opens at count 1 and closes at 200. All other words are disabled.
  function automatic int pattern_on(int carrier, int slot);
    return 10 + 20 * slot + carrier / 5;
  endfunction

  // Edges of carrier c in a pattern slot that starts at base.
  function automatic void check_pattern(int c, int slot, longint base, string what);
    longint rise;
    longint fall;
    rise = gate_edge(c, 1'b1, base, base + 300);
    fall = gate_edge(c, 1'b0, base, base + 300);
    if (rise != base + pattern_on(c, slot) || fall < rise + 2 || fall > rise + 3)
      fail($sformatf("%s: rf_gate[%0d] opened at count %0d and closed at %0d of slot %0d, expected %0d and %0d",
                     what, c, (rise < 0) ? -1 : rise - base, (fall < 0) ? -1 : fall - base, slot,
                     pattern_on(c, slot), pattern_on(c, slot) + 2));
  endfunction

  task automatic test_late_fetch();
    int words [$];
    logic [63:0] values [$];
    int pattern [3] = '{0, 15, 31};
    longint low;
    longint high;
    longint set_low [4];
    longint set_high [4];
    longint rise;
    longint base;
    int previous;
    int opened;
    cycle_limit = 40000;
    start_run();
    fast_axi();
    for (int word = 0; word < 256; word++) begin
      int c;
      int s;
      c = word / 8;
      s = word % 8;
      words.push_back(word);
      if (s == 3 || s == 7)
        values.push_back(schedule_entry(1, 200, 0, 1'b1));
      else if (c inside {0, 15, 31})
        values.push_back(schedule_entry(pattern_on(c, s), pattern_on(c, s) + 2, 0, 1'b1));
      else
        values.push_back(schedule_entry(40, 60, 0, 1'b0));
    end
    schedule_batch(words, values);
    write_slot_length(300);
    write_update_point(200);
    write_control(CONTROL_TIMER | CONTROL_GATE);
    timer_set(0, 0);
    last_set(low, high);

    // A: at count 80 or more of slot 1, a set to count 290 of slot 4. Slot 5 starts 10 cycles later and must
    // run its own words, not the words of slot 2 fetched in slot 1.
    sb.wait_until(high + 300 + 80);
    timer_set(290, 4);
    last_set(set_low[0], set_high[0]);

    // B: at count 100 of slot 1, a set that leaves 3 cycles before slot 7, so every carrier waits for its word
    sb.wait_until(set_high[0] + 10 + 1200 + 100);
    timer_set(297, 6);
    last_set(set_low[1], set_high[1]);

    // C: the same at count 100 of slot 1 before slot 3, then a set to count 100 of slot 3 while carriers wait
    sb.wait_until(set_high[1] + 3 + 600 + 100);
    timer_set(297, 2);
    last_set(set_low[2], set_high[2]);
    timer_set(100, 3);
    last_set(set_low[3], set_high[3]);
    if (set_low[3] <= set_high[2] + 3 || set_high[3] >= set_low[2] + 30)
      fail($sformatf("bench: the second set of case C was performed in %0d..%0d, after the first in %0d..%0d",
                     set_low[3], set_high[3], set_low[2], set_high[2]));
    sb.wait_until(set_high[3] + 200 + 900 + 50);
    sb.rebuild_timer(cycle);

    // A: the slots after slot 5, then slot 5 from carrier 0's edge
    sb.check_gate(set_high[0] + 20, set_low[1] - 1);
    rise = gate_edge(0, 1'b1, set_low[0], set_high[0] + 200);
    if (rise < set_low[0] + 10 + 110 - 4 || rise > set_high[0] + 10 + 110 + 24)
      fail($sformatf("case A: rf_gate[0] opened at cycle %0d, not near count 110 of slot 5 (set in %0d..%0d)", rise,
                     set_low[0], set_high[0]));
    else
      foreach (pattern[p])
        check_pattern(pattern[p], 5, rise - 110, "case A");

    // B: slot 0 places slot 7, whose carriers take their late words one by one
    sb.check_gate(set_high[1] + 10, set_low[2] - 1);
    rise = gate_edge(0, 1'b1, set_low[1] + 250, set_high[1] + 600);
    base = rise - 300 - pattern_on(0, 0);
    previous = 0;
    for (int c = 0; c < 32; c++) begin
      longint open_at;
      longint close_at;
      open_at = gate_edge(c, 1'b1, base - 4, base + 100);
      close_at = gate_edge(c, 1'b0, base - 4, base + 300);
      if (rise < 0 || open_at < 0) begin
        fail($sformatf("case B: rf_gate[%0d] never opened in slot 7", c));
        continue;
      end
      // the set was performed at count 297, so the fetch runs its cycle 1 at count 298
      note($sformatf("case B: rf_gate[%0d] opens at count %0d of slot 7, in cycle %0d of the fetch",
                     c, open_at - base, open_at - base + 3));
      if (open_at - base <= 1 || open_at - base + 3 > 6 + c || open_at - base < previous)
        fail($sformatf("case B: rf_gate[%0d] opened at count %0d of slot 7; its word is late, so it must open after its on point 1, by cycle %0d of the fetch and not before carrier %0d",
                       c, open_at - base, 6 + c, c - 1));
      if (close_at < base + 200 || close_at > base + 201)
        fail($sformatf("case B: rf_gate[%0d] closed at count %0d of slot 7, expected 200", c, close_at - base));
      previous = int'(open_at - base);
    end

    // C: slot 4 places the second set 200 cycles before it; no carrier may open after that set
    sb.check_gate(set_high[3] + 10, cycle - 20);
    rise = gate_edge(0, 1'b1, set_low[3] + 150, set_high[3] + 400);
    base = rise - pattern_on(0, 4);
    opened = 0;
    for (int c = 0; c < 32 && rise >= 0; c++) begin
      longint open_at;
      longint close_at;
      open_at = gate_edge(c, 1'b1, set_low[2], base);
      close_at = gate_edge(c, 1'b0, set_low[2], base);
      if (open_at >= base - 200 + 2)
        fail($sformatf("case C: rf_gate[%0d] opened %0d cycles after the set that found it waiting",
                       c, open_at - (base - 200)));
      else if (open_at >= 0) begin
        opened++;
        if (close_at < base - 100 || close_at > base - 99)
          fail($sformatf("case C: rf_gate[%0d] closed %0d cycles before slot 4, expected 100 (count 200 of slot 3)",
                         c, base - close_at));
      end
    end
    note($sformatf("case C: %0d carriers opened before the second set", opened));
    if (rise < 0)
      fail("case C: rf_gate[0] did not open in slot 4");
    else if (opened == 0 || opened == 32)
      fail($sformatf("bench: %0d carriers opened before the second set of case C, so none waited or none arrived", opened));
  endtask

  // LOOP SUMS
  // Every stream sends 312 samples a carrier a slot, sample n of carrier c floor((8n + c) 12 / 5) cycles after
  // the slot's strobe on carrier 0. A slot with bursts has a clean one on every carrier, the others are zeros.
  function automatic void plan_loop_slot(int group, longint strobe, bit bursts, int training [32]);
    sb.clear_content();
    for (int c = 0; c < 8; c++)
      if (bursts)
        content_clean(c, 312, sb.mirror_code[group][c], training[8 * group + c], 700.0, 20.0);
      else
        content_zero(c, 312);
    for (int n = 0; n < 312; n++)
      for (int c = 0; c < 8; c++) begin
        longint at;
        at = strobe + floor_div(longint'(8 * n + c) * 12, 5);
        if (sb.stream_plan[group].exists(at))
          fail($sformatf("bench: two samples planned in cycle %0d on stream %0d", at, group));
        sb.stream_plan[group][at] = sample_word(sb.slot_content[c][n], c, n == 0 && c == 0);
      end
  endfunction

  // Timer at count 100 of slot 0 with every gate word disabled; returns the start of slot 0.
  task automatic loop_sums_start(int burst_time, int kp, int ki, int update_point, int window, output longint origin);
    int words [$];
    logic [63:0] values [$];
    fast_axi();
    for (int word = 0; word < 256; word++) begin
      words.push_back(word);
      values.push_back(schedule_entry(40, 60, 0, 1'b0));
    end
    schedule_batch(words, values);
    for (int gc = 0; gc < 32; gc++)
      set_carrier(gc, gc % 8, window);
    write_slot_length(6000);
    write_update_point(update_point);
    write_burst_time(burst_time);
    write_loop_gain(kp, ki);
    write_control(CONTROL_TIMER | CONTROL_LOOP | CONTROL_GATE);
    timer_set(100, 0);
    last_set_middle(origin);
    origin -= 100;
  endtask

  function automatic void last_set_middle(output longint middle);
    middle = (sb.timer_events[sb.timer_events.size() - 1].low + sb.timer_events[sb.timer_events.size() - 1].high) / 2;
  endfunction

  task automatic loop_sums_background();
    random_axi();
    loop_polling = 1'b1;
    sweeping = 1'b1;
    fork
      loop_poller();
      estimate_sweeper();
    join_none
  endtask

  task automatic loop_sums_finish();
    wait_records();
    stop_background();
    fast_axi();
    read_back_expected(1'b0);
    final_checks(1'b1, 1'b0);
    sb.check_loop();
  endtask

  // Records of the last slot with slot number `slot` whose strobe came before `at`, on every stream
  function automatic void frame_records(int slot, longint at, output int members [$]);
    members.delete();
    for (int g = 0; g < 4; g++) begin
      int latest;
      latest = -1;
      foreach (sb.instances[i])
        if (sb.instances[i].group == g && sb.instances[i].strobe_cycle >= 0 && sb.instances[i].strobe_cycle < at) begin
          int strobe_slot;
          int stamp;
          int uncertainty;
          sb.strobe_fill(sb.instances[i].strobe_cycle, strobe_slot, stamp, uncertainty, 1'b1);
          if (strobe_slot == slot)
            latest = i;
        end
      foreach (sb.expected[n])
        if (latest >= 0 && sb.expected[n].instance_index == latest && sb.expected[n].result.detected)
          members.push_back(n);
    end
  endfunction

  // Cycles in which the first search of an instance may have started
  function automatic void first_search(int index, output longint low, output longint high);
    low = 1 << 40;
    high = 0;
    foreach (sb.expected[n])
      if (sb.expected[n].instance_index == index && sb.expected[n].order == 0) begin
        low = sb.expected[n].start_low;
        high = sb.expected[n].start_high;
      end
  endfunction

  // Each update must take records of its own frame only, judged from the records read back: a record reaches
  // the loop between its est_valid, which its elapsed places from its first search's start, and 40 cycles
  // later. The update's N lies between the frame's records surely and possibly summed before the point,
  // and where those agree its error is their mean, to within the time stamp's uncertainty.
  function automatic void check_frame_updates(output int point_slots [$]);
    point_slots.delete();
    foreach (sb.tslots[k])
      if (sb.tslots[k].poll >= 0 && sb.tslots[k].point >= 0) begin
        loop_poll_t entry;
        longint at;
        int margin;
        int members [$];
        int sure;
        int possible;
        int unread;
        longint sum;
        int tolerance;
        entry = sb.loop_polls[sb.tslots[k].poll];
        at = sb.tslots[k].point;
        margin = sb.tslots[k].uncertainty + 3;
        point_slots.push_back(k);
        if (entry.records == 0)
          continue;
        frame_records((sb.tslots[k].slot + 7) % 8, at, members);
        sure = 0;
        possible = 0;
        unread = 0;
        sum = 0;
        tolerance = 0;
        foreach (members[m]) begin
          int n;
          longint start_low;
          longint start_high;
          int error;
          int uncertainty;
          n = members[m];
          if (sb.expected[n].elapsed_seen < 0) begin
            unread++;
            continue;
          end
          first_search(sb.expected[n].instance_index, start_low, start_high);
          if (start_low + sb.expected[n].elapsed_seen > at + margin)
            continue;
          possible++;
          if (start_high + sb.expected[n].elapsed_seen + 40 < at - margin)
            sure++;
          error = sb.record_error(n, uncertainty);
          sum += error;
          if (uncertainty > tolerance)
            tolerance = uncertainty;
        end
        note($sformatf("update at cycle %0d of slot %0d: %0d records, error %0d; its frame has %0d records, %0d to %0d of them before the point",
                       at, sb.tslots[k].slot, entry.records, entry.mean, members.size(), sure, possible));
        if (unread > 0)
          fail($sformatf("bench: %0d records of the frame of the update at cycle %0d were never read back", unread, at));
        else if (entry.records < sure || entry.records > possible)
          fail($sformatf("update at cycle %0d of slot %0d took %0d records; %0d to %0d records of its own frame came before it",
                         at, sb.tslots[k].slot, entry.records, sure, possible));
        else if (sure == possible) begin
          int mean;
          mean = clamp(sum / possible, -2048, 2047);
          if (entry.mean < mean - tolerance - 1 || entry.mean > mean + tolerance + 1)
            fail($sformatf("update at cycle %0d: LOOP_ERROR %0d, the mean error of its %0d records is %0d", at, entry.mean,
                           possible, mean));
        end
      end
  endfunction

  // EARLY RECORDS
  // The timer runs nearly half a slot behind the bursts, so the first records of a slot reach the loop just
  // before the update point that takes the slot before. Each update must still take all 32 records of its
  // slot, one update a slot from the first slot of bursts on.
  task automatic test_loop_early();
    int slots;
    int timer_offset;
    int training [32];
    longint origin;
    longint t0;
    int updates [$];
    int first_slot;
    int stamp;
    int uncertainty;
    cycle_limit = 120000;
    slots = 8;
    start_run();
    timer_offset = (sb.lanes == 4) ? -2960 : -2880;
    if ($value$plusargs("timer_offset=%d", timer_offset))
      ;
    loop_sums_start(383, 16, 16, 5800, 0, origin);
    note($sformatf("loop_early: timer offset %0d at LANES %0d", timer_offset, sb.lanes));

    // the strobe meets count 6000 + offset of the slot before its own
    t0 = origin + 6000 + timer_offset - 1;
    while (t0 < cycle + 300)
      t0 += 6000;
    foreach (training[gc])
      training[gc] = 20;
    for (int j = 0; j < slots; j++)
      for (int g = 0; g < 4; g++)
        plan_loop_slot(g, t0 + 6000 * j, 1'b1, training);
    loop_sums_background();
    sb.wait_until(t0 + 6000 * (slots + 2) + 2000);
    loop_sums_finish();

    // one update a slot, each of 32 records, the first limited to -2048
    check_frame_updates(updates);
    sb.strobe_fill(t0, first_slot, stamp, uncertainty, 1'b1);
    foreach (sb.loop_polls[n])
      note($sformatf("loop update %0d: %0d records, error %0d, F %0d, correction %0d", sb.loop_polls[n].total,
                     sb.loop_polls[n].records, sb.loop_polls[n].mean, sb.loop_polls[n].integrator, sb.loop_polls[n].correction));
    if (sb.loop_polls.size() != slots)
      fail($sformatf("%0d loop updates for %0d slots of bursts", sb.loop_polls.size(), slots));
    foreach (sb.loop_polls[n])
      if (sb.loop_polls[n].records != 32)
        fail($sformatf("loop update %0d took %0d records, expected 32", sb.loop_polls[n].total, sb.loop_polls[n].records));
    if (sb.loop_polls.size() > 0 && sb.loop_polls[0].mean != -2048)
      fail($sformatf("first loop update: LOOP_ERROR %0d, expected -2048", sb.loop_polls[0].mean));
    if (updates.size() > 0 && sb.tslots[updates[0]].slot != (first_slot + 1) % 8)
      fail($sformatf("first update at the point of slot %0d, the first bursts have slot number %0d",
                     sb.tslots[updates[0]].slot, first_slot));
    for (int i = 1; i < updates.size(); i++)
      if (updates[i] != updates[i - 1] + 1 || sb.tslots[updates[i - 1]].cut)
        fail($sformatf("loop updates at cycles %0d and %0d are not in consecutive slots", sb.tslots[updates[i - 1]].point,
                       sb.tslots[updates[i]].point));
  endtask

  // LATE RECORDS
  // One slot of bursts a frame, whose last searches end after the next slot's update point. The records that
  // arrive after that point must count toward no update, so the next frame's update holds its own records only.
  task automatic test_loop_late();
    int update_point;
    int training [32];
    longint origin;
    longint t0;
    int updates [$];
    cycle_limit = 150000;
    start_run();
    update_point = (sb.lanes == 4) ? 1000 : 300;
    if ($value$plusargs("update_point=%d", update_point))
      ;
    loop_sums_start(2342, 16, 2, update_point, 45, origin);
    note($sformatf("loop_late: UPDATE_POINT %0d at LANES %0d", update_point, sb.lanes));

    t0 = origin + 1000 - 1;
    while (t0 < cycle + 300)
      t0 += 6000;
    foreach (training[gc])
      training[gc] = 122 + rng.below(9);
    for (int j = 0; j < 17; j++)
      for (int g = 0; g < 4; g++)
        plan_loop_slot(g, t0 + 6000 * j, j % 8 == 0, training);
    loop_sums_background();
    sb.wait_until(t0 + 6000 * 18 + 2000);
    loop_sums_finish();

    // one update a frame, each of its own frame's records only
    check_frame_updates(updates);
    foreach (sb.loop_polls[n]) begin
      note($sformatf("loop update %0d: %0d records, error %0d, F %0d, correction %0d", sb.loop_polls[n].total,
                     sb.loop_polls[n].records, sb.loop_polls[n].mean, sb.loop_polls[n].integrator, sb.loop_polls[n].correction));
      if (sb.loop_polls[n].records > 32)
        fail($sformatf("loop update %0d took %0d records, more than one frame holds", sb.loop_polls[n].total,
                       sb.loop_polls[n].records));
    end
    if (sb.loop_polls.size() != 3)
      fail($sformatf("%0d loop updates for three frames", sb.loop_polls.size()));
  endtask
