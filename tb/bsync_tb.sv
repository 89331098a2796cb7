`timescale 1ns/1ps

module bsync_tb;
  import bsync_model_pkg::*;

  // SETTINGS
  string    test_name = "workload";
  int       seed = 1;
  int       aclk_phase = 0;
  real      period_ns = 6.666;
  longint   cycle_limit = 300000;
  int       error_limit = 400;
  bsync_rng rng;
  bsync_scoreboard sb;
  bit       run_done = 1'b0;

  // CLOCKS
  logic     clk = 1'b0;
  logic     aclk = 1'b0;
  longint   cycle = 0;
  longint   clk_edges = 0;

  initial begin
    string text;
    if ($value$plusargs("test=%s", text))
      test_name = text;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("aphase=%d", aclk_phase))
      ;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    if ($value$plusargs("error_limit=%d", error_limit))
      ;
    rng = new(longint'(seed) * 1000003 + aclk_phase);
    sb = new(rng);
    sb.verbose = $test$plusargs("verbose");
    forever begin
      #(period_ns / 2.0);
      clk_edges++;
      clk = 1'b1;
      aclk = ((clk_edges + aclk_phase) % 2) == 1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    sb.now = cycle + 1;
  end

  always @(negedge clk)
    -> sb.tick;

  // DESIGN
  logic          rst_n = 1'b1;
  logic          aresetn = 1'b1;
  logic          dl_valid [4];
  logic [31:0]   dl_data [4];
  logic          ul_in_valid = 1'b0;
  logic [127:0]  ul_in_data = '0;
  logic          ul_out_valid;
  logic [127:0]  ul_out_data;
  logic [32:0]   rf_gate;
  logic [159:0]  ft_in = '0;
  logic [159:0]  ft_out;
  logic          s_axi_awvalid = 1'b0;
  logic          s_axi_awready;
  logic [15:0]   s_axi_awaddr = '0;
  logic          s_axi_wvalid = 1'b0;
  logic          s_axi_wready;
  logic [31:0]   s_axi_wdata = '0;
  logic [3:0]    s_axi_wstrb = 4'hF;
  logic          s_axi_bvalid;
  logic          s_axi_bready = 1'b0;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_arvalid = 1'b0;
  logic          s_axi_arready;
  logic [15:0]   s_axi_araddr = '0;
  logic          s_axi_rvalid;
  logic          s_axi_rready = 1'b0;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  logic [7:0]    scan_out;

  initial
    for (int g = 0; g < 4; g++) begin
      dl_valid[g] = 1'b0;
      dl_data[g] = '0;
    end

  bsync_top dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .dl0_valid     (dl_valid[0]),
    .dl0_data      (dl_data[0]),
    .dl1_valid     (dl_valid[1]),
    .dl1_data      (dl_data[1]),
    .dl2_valid     (dl_valid[2]),
    .dl2_data      (dl_data[2]),
    .dl3_valid     (dl_valid[3]),
    .dl3_data      (dl_data[3]),
    .ul_in_valid   (ul_in_valid),
    .ul_in_data    (ul_in_data),
    .ul_out_valid  (ul_out_valid),
    .ul_out_data   (ul_out_data),
    .rf_gate       (rf_gate),
    .ft_in         (ft_in),
    .ft_out        (ft_out),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // REPORTING
  function automatic void fail(string message);
    sb.fail(message);
  endfunction

  function automatic void note(string message);
    sb.note(message);
  endfunction

  bit flag_checked = 1'b0;

  task automatic finish_run();
    run_done = 1'b1;
    if (!flag_checked) begin
      sb.rebuild_timer(cycle);
      if (sb.verbose)
        sb.dump_timer();
      sb.check_flag();
    end
    $display("SUMMARY test=%s seed=%0d aphase=%0d cycles=%0d errors=%0d", test_name, seed, aclk_phase, cycle, sb.errors);
    if (sb.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  always @(negedge clk)
    if (!run_done && (cycle > cycle_limit || sb.errors > error_limit)) begin
      if (cycle > cycle_limit)
        fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
      finish_run();
    end

  // Post-edge negedge: the last clk edge was also an aclk edge.
  task automatic wait_aclk_edge();
    @(negedge clk);
    while (!aclk)
      @(negedge clk);
  endtask

  // ADDRESS MAP
  localparam logic [31:0] DESIGN_ID         = 32'h4253_0004;
  localparam logic [15:0] REG_ID            = 16'h0000;
  localparam logic [15:0] REG_CONTROL       = 16'h0004;
  localparam logic [15:0] REG_STATUS        = 16'h0008;
  localparam logic [15:0] REG_SLOT_LENGTH   = 16'h000C;
  localparam logic [15:0] REG_UPDATE_POINT  = 16'h0010;
  localparam logic [15:0] REG_BURST_TIME    = 16'h0014;
  localparam logic [15:0] REG_SAMPLE_PERIOD = 16'h0018;
  localparam logic [15:0] REG_LOOP_GAIN     = 16'h001C;
  localparam logic [15:0] REG_TIMER_SET     = 16'h0020;
  localparam logic [15:0] REG_TIMER         = 16'h0024;
  localparam logic [15:0] REG_LOOP_ERROR    = 16'h0028;
  localparam logic [15:0] REG_LOOP_STATE    = 16'h002C;
  localparam logic [15:0] REG_LOOP_COUNT    = 16'h0030;

  localparam int GROUP_CONTROL = 16'h000;
  localparam int GROUP_THRESHOLD = 16'h001;
  localparam int GROUP_OVERRUN = 16'h002;
  localparam int GROUP_LATE = 16'h003;
  localparam int GROUP_STATUS = 16'h004;
  localparam int GROUP_LANES = 16'h005;
  localparam int GROUP_CARRIER = 16'h010;
  localparam int GROUP_TAPS = 16'h100;

  function automatic logic [15:0] estimate_address(int word, bit high);
    return 16'h1000 + 16'(8 * word) + (high ? 16'h4 : 16'h0);
  endfunction

  function automatic logic [15:0] schedule_address(int word, bit high);
    return 16'h2000 + 16'(8 * word) + (high ? 16'h4 : 16'h0);
  endfunction

  function automatic logic [15:0] group_address(int group, int word);
    return 16'h4000 + 16'(16'h1000 * group) + 16'(4 * word);
  endfunction

  // AXI MASTER
  // Channels are sampled on the negedge before an aclk edge and driven on the negedge after it.

  bit           edge_sampled = 1'b0;
  bit           fire_aw;
  bit           fire_w;
  bit           fire_ar;
  bit           fire_b;
  bit           fire_r;
  logic [1:0]   seen_bresp;
  logic [1:0]   seen_rresp;
  logic [31:0]  seen_rdata;
  bit           b_stalled = 1'b0;
  bit           r_stalled = 1'b0;
  logic [1:0]   b_stalled_resp;
  logic [1:0]   r_stalled_resp;
  logic [31:0]  r_stalled_data;
  int           axi_reset_edges = 0;
  bit           axi_reset_applied = 1'b0;
  bit           expect_ready_low = 1'b0;

  // A gate-level run may fill the bench's variables too, so the monitor's
  // state is set again at time 0.
  initial begin
    b_stalled = 1'b0;
    r_stalled = 1'b0;
    axi_reset_edges = 0;
    axi_reset_applied = 1'b0;
    expect_ready_low = 1'b0;
  end

  function automatic void axi_sample();
    fire_aw = s_axi_awvalid && (s_axi_awready === 1'b1);
    fire_w = s_axi_wvalid && (s_axi_wready === 1'b1);
    fire_ar = s_axi_arvalid && (s_axi_arready === 1'b1);
    fire_b = s_axi_bready && (s_axi_bvalid === 1'b1);
    fire_r = s_axi_rready && (s_axi_rvalid === 1'b1);
    seen_bresp = s_axi_bresp;
    seen_rresp = s_axi_rresp;
    seen_rdata = s_axi_rdata;
    // Nothing is judged before the first AXI reset, because the slave starts from any state.
    if (!aresetn)
      axi_reset_applied = 1'b1;
    if (!aresetn || !axi_reset_applied) begin
      fire_aw = 1'b0;
      fire_w = 1'b0;
      fire_ar = 1'b0;
      fire_b = 1'b0;
      fire_r = 1'b0;
      b_stalled = 1'b0;
      r_stalled = 1'b0;
      if (!aresetn) begin
        axi_reset_edges++;
        if (axi_reset_edges >= 3 && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
          fail("BVALID or RVALID not low while the AXI slave is in reset");
      end
    end else begin
      axi_reset_edges = 0;
      if (b_stalled && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_stalled_resp))
        fail("write response changed or dropped before BREADY");
      if (r_stalled && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== r_stalled_resp || s_axi_rdata !== r_stalled_data))
        fail("read response changed or dropped before RREADY");
      b_stalled = (s_axi_bvalid === 1'b1) && !s_axi_bready;
      r_stalled = (s_axi_rvalid === 1'b1) && !s_axi_rready;
      b_stalled_resp = s_axi_bresp;
      r_stalled_resp = s_axi_rresp;
      r_stalled_data = s_axi_rdata;
    end
    if (expect_ready_low && (s_axi_awready !== 1'b0 || s_axi_arready !== 1'b0))
      fail("AWREADY or ARREADY high while the core is in reset");
    edge_sampled = 1'b1;
  endfunction

  function automatic void axi_kill_open();
    foreach (sb.write_open[i]) begin
      sb.request_resp[sb.write_open[i].id] = RESP_KILLED;
      sb.request_done[sb.write_open[i].id] = cycle;
      if ((sb.write_open[i].address & 16'hFFFC) == REG_STATUS)
        sb.log_access(sb.status_writes, sb.write_open[i].accepted, cycle, sb.write_open[i].data, RESP_KILLED);
    end
    foreach (sb.read_open[i]) begin
      sb.request_resp[sb.read_open[i].id] = RESP_KILLED;
      sb.request_done[sb.read_open[i].id] = cycle;
    end
    sb.write_open.delete();
    sb.read_open.delete();
    if (sb.write_queue.size() > 0 && (sb.write_queue[0].address_done || sb.write_queue[0].data_done)) begin
      sb.request_resp[sb.write_queue[0].id] = RESP_KILLED;
      sb.request_done[sb.write_queue[0].id] = cycle;
      sb.request_accepted[sb.write_queue[0].id] = cycle;
      void'(sb.write_queue.pop_front());
    end
    if (sb.write_queue.size() > 0) begin
      sb.write_queue[0].address_shown = 1'b0;
      sb.write_queue[0].data_shown = 1'b0;
    end
    if (sb.read_queue.size() > 0)
      sb.read_queue[0].address_shown = 1'b0;
  endfunction

  function automatic void axi_advance();
    edge_sampled = 1'b0;
    if (!aresetn) begin
      axi_kill_open();
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
      return;
    end

    // handshakes of the edge just passed
    if (fire_aw) begin
      if (sb.write_queue.size() == 0 || !sb.write_queue[0].address_shown)
        fail("bench: AW handshake with no write shown");
      else
        sb.write_queue[0].address_done = 1'b1;
    end
    if (fire_w) begin
      if (sb.write_queue.size() == 0 || !sb.write_queue[0].data_shown)
        fail("bench: W handshake with no write shown");
      else
        sb.write_queue[0].data_done = 1'b1;
    end
    if (sb.write_queue.size() > 0 && sb.write_queue[0].address_done && sb.write_queue[0].data_done) begin
      sb.write_queue[0].accepted = cycle;
      sb.request_accepted[sb.write_queue[0].id] = cycle;
      sb.write_open.push_back(sb.write_queue.pop_front());
    end
    if (fire_ar) begin
      if (sb.read_queue.size() == 0 || !sb.read_queue[0].address_shown)
        fail("bench: AR handshake with no read shown");
      else begin
        sb.read_queue[0].accepted = cycle;
        sb.request_accepted[sb.read_queue[0].id] = cycle;
        sb.read_open.push_back(sb.read_queue.pop_front());
      end
    end
    if (fire_b) begin
      if (sb.write_open.size() == 0)
        fail("write response with no write transfer open");
      else begin
        axi_request_t request;
        request = sb.write_open.pop_front();
        sb.request_resp[request.id] = int'(seen_bresp);
        sb.request_done[request.id] = cycle;
        if (seen_bresp != 2'b00 && seen_bresp != 2'b10)
          fail($sformatf("write response %0d for %h", seen_bresp, request.address));
        if ((request.address & 16'hFFFC) == REG_STATUS)
          sb.log_access(sb.status_writes, request.accepted, cycle, request.data, int'(seen_bresp));
      end
    end
    if (fire_r) begin
      if (sb.read_open.size() == 0)
        fail("read response with no read transfer open");
      else begin
        axi_request_t request;
        request = sb.read_open.pop_front();
        sb.request_resp[request.id] = int'(seen_rresp);
        sb.request_data[request.id] = seen_rdata;
        sb.request_done[request.id] = cycle;
        if (seen_rresp != 2'b00 && seen_rresp != 2'b10)
          fail($sformatf("read response %0d for %h", seen_rresp, request.address));
        if (seen_rresp == 2'b00 && (request.address & 16'hFFFC) == REG_STATUS)
          sb.log_access(sb.status_reads, request.accepted, cycle, seen_rdata, RESP_OKAY);
        if (seen_rresp == 2'b00 && (request.address & 16'hFFFC) == REG_LOOP_COUNT)
          sb.log_access(sb.count_reads, request.accepted, cycle, seen_rdata, RESP_OKAY);
      end
    end

    // present the next requests
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_awaddr = 16'(rng.next());
    s_axi_wdata = 32'(rng.next());
    s_axi_araddr = 16'(rng.next());
    if (sb.write_queue.size() > 0) begin
      bit room;
      room = sb.write_open.size() < sb.max_open;
      if (!sb.write_queue[0].address_done) begin
        if (!sb.write_queue[0].address_shown && room && sb.write_queue[0].address_wait > 0)
          sb.write_queue[0].address_wait--;
        else if (sb.write_queue[0].address_shown || room)
          sb.write_queue[0].address_shown = 1'b1;
        if (sb.write_queue[0].address_shown) begin
          s_axi_awvalid = 1'b1;
          s_axi_awaddr = sb.write_queue[0].address;
        end
      end
      if (!sb.write_queue[0].data_done) begin
        if (!sb.write_queue[0].data_shown && room && sb.write_queue[0].data_wait > 0)
          sb.write_queue[0].data_wait--;
        else if (sb.write_queue[0].data_shown || room)
          sb.write_queue[0].data_shown = 1'b1;
        if (sb.write_queue[0].data_shown) begin
          s_axi_wvalid = 1'b1;
          s_axi_wdata = sb.write_queue[0].data;
          s_axi_wstrb = sb.write_queue[0].strobe;
        end
      end
    end
    if (sb.read_queue.size() > 0) begin
      bit room;
      room = sb.read_open.size() < sb.max_open;
      if (!sb.read_queue[0].address_shown && room && sb.read_queue[0].address_wait > 0)
        sb.read_queue[0].address_wait--;
      else if (sb.read_queue[0].address_shown || room)
        sb.read_queue[0].address_shown = 1'b1;
      if (sb.read_queue[0].address_shown) begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr = sb.read_queue[0].address;
      end
    end
    s_axi_bready = rng.chance(sb.ready_percent);
    s_axi_rready = rng.chance(sb.ready_percent);
  endfunction

  always @(negedge clk) begin
    if (!aclk)
      axi_sample();
    else if (edge_sampled)
      axi_advance();
  end

  // STREAMS
  bit          stream_hold = 1'b0;

  always @(negedge clk)
    for (int g = 0; g < 4; g++) begin
      logic [31:0] word;
      bit present;
      present = sb.take_planned(g, cycle, word);
      if (present && !stream_hold) begin
        dl_valid[g] = 1'b1;
        dl_data[g] = word;
        sb.model_sample(g, word);
      end else begin
        dl_valid[g] = 1'b0;
        dl_data[g] = 32'(rng.next());
      end
    end

  // UPLINK AND FEEDTHROUGH
  logic [159:0] ft_history [8];
  bit           ul_valid_history [8];
  logic [127:0] ul_data_history [8];
  longint       quiet_until = 64;
  int           ft_latency_hits [8];
  int           ul_latency_hits [8];
  int           ft_measured = -1;
  int           ul_measured = -1;
  int           ul_checked = 0;
  int           ul_percent = 70;
  int           ul_focus [$];                       // carriers put into every uplink word while set

  logic [32:0] rf_previous = '0;
  bit          rf_started = 1'b0;
  bit          x_checks = 1'b0;

  initial begin
    rf_started = 1'b0;
    x_checks = 1'b0;
  end

  always @(negedge clk) begin
    logic [159:0] ft_word;
    logic [127:0] ul_word;
    bit checking;
    checking = cycle > quiet_until;

    // latency measurement before the fixed checks
    if (checking && cycle > 16)
      for (int d = 1; d < 8; d++) begin
        if (ft_out === ft_history[(cycle - d) % 8])
          ft_latency_hits[d]++;
        if (ul_out_valid === ul_valid_history[(cycle - d) % 8] &&
            (!ul_out_valid || ul_out_data[31:24] === ul_data_history[(cycle - d) % 8][31:24]))
          ul_latency_hits[d]++;
      end

    if (checking) begin
      if (ft_out !== ft_history[(cycle - 3) % 8])
        fail($sformatf("feedthrough output %h, expected %h from 3 cycles before", ft_out, ft_history[(cycle - 3) % 8]));
      if (ul_out_valid !== ul_valid_history[(cycle - 4) % 8])
        fail($sformatf("ul_out_valid %b, expected %b from 4 cycles before", ul_out_valid, ul_valid_history[(cycle - 4) % 8]));
      else if (ul_out_valid) begin
        sb.check_uplink_word(ul_data_history[(cycle - 4) % 8], ul_out_data);
        ul_checked++;
      end
    end
    sb.gain_check_due();

    ft_word = {rng.next(), rng.next(), rng.next()};
    ul_word = {rng.next(), rng.next()};
    if (ul_focus.size() > 0)
      for (int k = 0; k < 4; k++)
        ul_word[32 * k + 24 +: 5] = 5'(ul_focus[(cycle + k) % ul_focus.size()]);
    ft_in = ft_word;
    ul_in_valid = rng.chance(ul_percent);
    ul_in_data = ul_word;
    ft_history[cycle % 8] = ft_word;
    ul_valid_history[cycle % 8] = ul_in_valid;
    ul_data_history[cycle % 8] = ul_word;
  end

  function automatic int best_latency(int hits [8]);
    int best;
    best = -1;
    for (int d = 1; d < 8; d++)
      if (best < 0 || hits[d] > hits[best])
        best = d;
    return best;
  endfunction

  // RF GATE MONITOR
  always @(negedge clk) begin
    if (x_checks) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, ul_out_valid, rf_gate}))
        fail($sformatf("control output unknown: awready %b wready %b arready %b bvalid %b rvalid %b ul_out_valid %b rf_gate %h",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, ul_out_valid, rf_gate));
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp))
        fail("BRESP unknown");
      if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp))
        fail("RRESP unknown");
      if (ul_out_valid === 1'b1 && $isunknown(ul_out_data))
        fail("ul_out_data unknown");
    end
    if (rf_started) begin
      if (rf_gate[32] !== (|rf_gate[31:0]))
        fail($sformatf("rf_gate[32] %b is not the OR of rf_gate[31:0] %h", rf_gate[32], rf_gate[31:0]));
      for (int c = 0; c < 33; c++)
        if (rf_gate[c] !== rf_previous[c])
          sb.add_edge(c, cycle, rf_gate[c]);
      rf_previous = rf_gate;
    end
  end

  // GATE SCHEDULE WRITES
  // Both halves go out back to back, so no other low half can come between them.
  task automatic schedule_write(int word, logic [63:0] value);
    int low_id;
    int high_id;
    low_id = sb.submit_write(schedule_address(word, 1'b0), value[31:0]);
    high_id = sb.submit_write(schedule_address(word, 1'b1), value[63:32]);
    sb.wait_request(high_id);
    sb.wait_request(low_id);
    if (sb.request_resp[low_id] != RESP_OKAY || sb.request_resp[high_id] != RESP_OKAY)
      fail($sformatf("schedule write %0d answered %0d %0d", word, sb.request_resp[low_id], sb.request_resp[high_id]));
    sb.schedule_written(word, value, high_id);
  endtask

  function automatic void schedule_send(int word, logic [63:0] value, output int high_id);
    void'(sb.submit_write(schedule_address(word, 1'b0), value[31:0]));
    high_id = sb.submit_write(schedule_address(word, 1'b1), value[63:32]);
  endfunction

  // CONFIGURATION HELPERS
  task automatic write_control(int value);
    int id;
    id = sb.submit_write(REG_CONTROL, value);
    sb.wait_request(id);
    if (sb.request_resp[id] != RESP_OKAY)
      fail($sformatf("CONTROL write answered %0d", sb.request_resp[id]));
    sb.timer_event(EVENT_CONTROL, sb.request_accepted[id], sb.request_done[id], 0, 0, value);
    sb.control_mirror = value;
    if (sb.verbose)
      note($sformatf("CONTROL %0d written in cycles %0d..%0d", value, sb.request_accepted[id], sb.request_done[id]));
  endtask

  task automatic timer_set(int count, int slot);
    int id;
    id = sb.submit_write(REG_TIMER_SET, (slot << 16) | count);
    sb.wait_request(id);
    if (sb.request_resp[id] != RESP_OKAY)
      fail($sformatf("TIMER_SET write answered %0d", sb.request_resp[id]));
    sb.timer_event(EVENT_SET, sb.request_accepted[id], sb.request_done[id], count, slot, 0);
  endtask

  task automatic write_slot_length(int value);
    int id;
    id = sb.submit_write(REG_SLOT_LENGTH, value);
    sb.wait_request(id);
    sb.timer_event(EVENT_LENGTH, sb.request_accepted[id], sb.request_done[id], 0, 0, value);
    sb.slot_length_mirror = value;
  endtask

  task automatic write_update_point(int value);
    int id;
    id = sb.submit_write(REG_UPDATE_POINT, value);
    sb.wait_request(id);
    sb.timer_event(EVENT_UPDATE_POINT, sb.request_accepted[id], sb.request_done[id], 0, 0, value);
    sb.update_point_mirror = value;
  endtask

  task automatic write_burst_time(int value);
    sb.reg_write(REG_BURST_TIME, value);
    sb.burst_time_mirror = value;
    sb.value_change(sb.burst_history, value);
  endtask

  task automatic write_sample_period(int value);
    sb.reg_write(REG_SAMPLE_PERIOD, value);
    sb.sample_period_mirror = value;
    sb.value_change(sb.period_history, value);
  endtask

  task automatic write_loop_gain(int kp, int ki);
    sb.reg_write(REG_LOOP_GAIN, (ki << 8) | kp);
    sb.loop_gain_mirror = (ki << 8) | kp;
  endtask

  task automatic set_carrier(int global_carrier, int code, int offset);
    int group;
    int carrier;
    group = global_carrier / 8;
    carrier = global_carrier % 8;
    sb.reg_write(group_address(group, GROUP_CARRIER + carrier), (offset << 8) | code);
    sb.set_mirror(group, carrier, code, offset);
  endtask

  task automatic set_threshold(int group, int value);
    sb.reg_write(group_address(group, GROUP_THRESHOLD), value);
    sb.mirror_threshold[group] = value;
  endtask

  task automatic set_search(int group, bit enable);
    sb.reg_write(group_address(group, GROUP_CONTROL), enable);
    sb.mirror_search[group] = enable;
  endtask

  // RESETS
  bit       loop_polling = 1'b0;
  int       loop_total_seen = 0;
  int       loop_poll_interval = 200;
  longint   quiet_poll = 0;               // start of the last LOOP_COUNT poll that showed no new update

  task automatic core_reset(int low_cycles);
    longint start;
    rst_n = 1'b0;
    stream_hold = 1'b1;
    start = cycle;
    quiet_until = cycle + low_cycles + 40;
    sb.timer_event(EVENT_RESET, cycle, cycle + low_cycles + 4, 0, 0, 0);
    sb.model_core_reset(cycle + low_cycles + 40);
    sb.control_mirror = 0;
    sb.slot_length_mirror = 6000;
    sb.update_point_mirror = 5800;
    sb.burst_time_mirror = 2342;
    sb.sample_period_mirror = 16'h1333;
    sb.loop_gain_mirror = 16'h0210;
    loop_total_seen = 0;
    quiet_poll = cycle;
    sb.value_change(sb.burst_history, 2342);
    sb.value_change(sb.period_history, 16'h1333);
    fork
      begin
        sb.wait_cycles(4);
        expect_ready_low = 1'b1;
      end
    join_none
    sb.wait_cycles(low_cycles);
    rst_n = 1'b1;
    expect_ready_low = 1'b0;
    fork
      begin
        sb.wait_cycles(30);
        stream_hold = 1'b0;
      end
    join_none
  endtask

  // Asserted right after an aclk edge, so it is low for exactly the given number of aclk edges.
  task automatic axi_reset(int low_edges);
    if (!aclk)
      @(negedge clk);
    aresetn = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    repeat (low_edges)
      wait_aclk_edge();
    aresetn = 1'b1;
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    int tries;
    tries = 0;
    forever begin
      int resp;
      sb.axi_read(REG_STATUS, status, resp);
      if (resp == RESP_OKAY && status[4:0] == 5'h1F)
        break;
      tries++;
      if (tries > 200) begin
        fail($sformatf("STATUS never showed the core and groups ready (%h)", status));
        break;
      end
      sb.wait_cycles(8);
    end
  endtask

  task automatic read_lanes();
    logic [31:0] value;
    int first;
    first = -1;
    for (int g = 0; g < 4; g++) begin
      sb.reg_read(group_address(g, GROUP_LANES), value);
      if (value[31:4] != 0 || value[3:0] < 4 || value[3:0] > 9)
        fail($sformatf("group %0d LANES reads %h", g, value));
      if (first < 0)
        first = value[3:0];
      else if (value[3:0] != first)
        fail($sformatf("group %0d LANES %0d differs from group 0 (%0d)", g, value[3:0], first));
    end
    if (first >= 4 && first <= 9)
      sb.lanes = first;
    sb.read_cycles = (sb.lanes - 1) / 2 + 26 * ((64 + sb.lanes - 1) / sb.lanes);
    note($sformatf("LANES %0d, %0d read cycles per burst", sb.lanes, sb.read_cycles));
  endtask

  task automatic start_run();
    sb.value_change(sb.burst_history, 2342);
    sb.value_change(sb.period_history, 16'h1333);
    sb.model_reset_mirrors();
    for (int g = 0; g < 4; g++) begin
      sb.model_new_instance(g, -1, 0);
      sb.search_free[g] = 0;
    end
    // Both resets start released, so that the synchronizers give a falling
    // edge from any start state and registers behind idle clock gates reset.
    sb.wait_cycles(4);
    rst_n = 1'b0;
    aresetn = 1'b0;
    sb.wait_cycles(24);
    rst_n = 1'b1;
    axi_reset(1);
    x_checks = 1'b1;
    rf_started = 1'b1;
    rf_previous = rf_gate;
    sb.timer_event(EVENT_RESET, 0, 28, 0, 0, 0);
    wait_ready();
    read_lanes();
  endtask

  // LOOP POLLING
  bit       flag_counting = 1'b0;
  int       skipped_seen = 0;
  access_t  counting_windows [$];

  initial begin
    flag_checked = 1'b0;
    flag_counting = 1'b0;
    skipped_seen = 0;
  end

  // skipped updates seen and cleared
  task automatic count_skipped();
    int read_id;
    int clear_id;
    read_id = sb.submit_read(REG_STATUS);
    sb.wait_request(read_id);
    if (sb.request_resp[read_id] != RESP_OKAY || !sb.request_data[read_id][5])
      return;
    skipped_seen++;
    clear_id = sb.submit_write(REG_STATUS, 32'h20);
    sb.wait_request(clear_id);
    sb.log_access(counting_windows, sb.request_accepted[read_id], sb.request_done[clear_id], 0, sb.request_resp[clear_id]);
  endtask

  task automatic loop_poll_once();
    logic [31:0] count_word;
    logic [31:0] error_word;
    logic [31:0] state_word;
    logic [31:0] again;
    longint previous;
    int resp;
    int total;
    // A point between the STATUS read and its clear would be lost, so the flag waits for the next poll.
    if (flag_counting && !sb.point_near(cycle, 120))
      count_skipped();
    previous = cycle;
    sb.axi_read(REG_LOOP_COUNT, count_word, resp);
    if (resp != RESP_OKAY)
      return;
    total = count_word[31:16];
    if (total == loop_total_seen)
      quiet_poll = previous;
    if (total != loop_total_seen) begin
      loop_poll_t entry;
      sb.axi_read(REG_LOOP_ERROR, error_word, resp);
      sb.axi_read(REG_LOOP_STATE, state_word, resp);
      sb.axi_read(REG_LOOP_COUNT, again, resp);
      if (again[31:16] != count_word[31:16]) begin
        note("loop updated during its read-back; read again");
        return;
      end
      if (((total - loop_total_seen) & 16'hFFFF) != 1)
        fail($sformatf("loop update count went from %0d to %0d between polls", loop_total_seen, total));
      entry.cycle = cycle;
      entry.previous_poll = quiet_poll;
      entry.total = total;
      entry.records = count_word[7:0];
      entry.mean = int'($signed(error_word[15:0]));
      entry.integrator = int'($signed(state_word[15:0]));
      entry.correction = int'($signed(state_word[31:16]));
      entry.gain = sb.loop_gain_mirror;
      sb.loop_polls.push_back(entry);
      loop_total_seen = total;
      if (error_word[31:16] != 0 || count_word[15:8] != 0)
        fail($sformatf("loop registers have bits outside their fields: error %h count %h", error_word, count_word));
    end
  endtask

  task automatic loop_poller();
    while (loop_polling) begin
      loop_poll_once();
      sb.wait_cycles(loop_poll_interval);
    end
  endtask

  // READ-BACK LOGS

  task automatic read_estimate(int word);
    int low_id;
    int high_id;
    window_read_t entry;
    low_id = sb.submit_read(estimate_address(word, 1'b0));
    high_id = sb.submit_read(estimate_address(word, 1'b1));
    sb.wait_request(low_id);
    sb.wait_request(high_id);
    if (sb.request_resp[low_id] == RESP_OKAY && sb.request_resp[high_id] == RESP_OKAY) begin
      entry.group = word / 64;
      entry.word = word;
      entry.low = sb.request_accepted[low_id];
      entry.high = sb.request_done[low_id];
      entry.value = {sb.request_data[high_id], sb.request_data[low_id]};
      sb.estimate_reads.push_back(entry);
    end
  endtask

  task automatic read_taps(int group, int word);
    int low_id;
    int high_id;
    window_read_t entry;
    low_id = sb.submit_read(group_address(group, GROUP_TAPS + 2 * word));
    high_id = sb.submit_read(group_address(group, GROUP_TAPS + 2 * word + 1));
    sb.wait_request(low_id);
    sb.wait_request(high_id);
    if (sb.request_resp[low_id] == RESP_OKAY && sb.request_resp[high_id] == RESP_OKAY) begin
      entry.group = group;
      entry.word = word;
      entry.low = sb.request_accepted[low_id];
      entry.high = sb.request_done[low_id];
      entry.value = {sb.request_data[high_id], sb.request_data[low_id]};
      sb.tap_reads.push_back(entry);
    end
  endtask

  // SCENARIO HELPERS

  task automatic sweep_estimates(int first_word, int words);
    for (int n = 0; n < words; n++)
      read_estimate((first_word + n) % 256);
  endtask

  task automatic sweep_taps(int first_word, int words);
    for (int n = 0; n < words; n++)
      read_taps(((first_word + n) % 256) / 64, ((first_word + n) % 256) % 64);
  endtask

  // Until every planned sample has gone out and every record it causes is surely in the store.
  task automatic wait_records();
    longint last;
    last = 0;
    for (int g = 0; g < 4; g++)
      if (sb.plan_last_cycle(g) > last)
        last = sb.plan_last_cycle(g);
    sb.wait_until(last + 2);
    sb.wait_until(sb.records_deadline() + 50);
  endtask

  // Reads of every word that has an expected record, at a time its record must be in place.
  task automatic read_back_expected(bit with_taps);
    longint estimate_seen [int];
    longint taps_seen [int];
    wait_records();
    sb.rebuild_timer(cycle);
    sb.resolve_slots();
    foreach (sb.estimate_reads[r])
      if (!estimate_seen.exists(sb.estimate_reads[r].word) || sb.estimate_reads[r].low > estimate_seen[sb.estimate_reads[r].word])
        estimate_seen[sb.estimate_reads[r].word] = sb.estimate_reads[r].low;
    foreach (sb.tap_reads[r]) begin
      int key;
      key = 64 * sb.tap_reads[r].group + sb.tap_reads[r].word;
      if (!taps_seen.exists(key) || sb.tap_reads[r].low > taps_seen[key])
        taps_seen[key] = sb.tap_reads[r].low;
    end
    foreach (sb.expected[n]) begin
      int word;
      int key;
      word = sb.store_word_of(n);
      key = 64 * sb.expected[n].group + 8 * sb.expected[n].carrier + sb.expected[n].slot;
      if (!estimate_seen.exists(word) || estimate_seen[word] <= sb.expected[n].deadline) begin
        read_estimate(word);
        estimate_seen[word] = cycle;
      end
      if (with_taps && (!taps_seen.exists(key) || taps_seen[key] <= sb.expected[n].deadline)) begin
        read_taps(sb.expected[n].group, 8 * sb.expected[n].carrier + sb.expected[n].slot);
        taps_seen[key] = cycle;
      end
    end
  endtask

  task automatic final_checks(bit records, bit taps);
    sb.rebuild_timer(cycle);
    if (sb.verbose)
      sb.dump_timer();
    sb.resolve_slots();
    sb.check_window_reads(1'b0);
    sb.check_window_reads(1'b1);
    sb.check_records_complete(records, taps);
    sb.check_spacing();
    note($sformatf("%0d estimate reads and %0d tap reads checked against the model, %0d and %0d of them while a new search could write the word",
                   sb.records_checked, sb.taps_checked, sb.records_in_rewrite, sb.taps_in_rewrite));
  endtask

  task automatic check_counters();
    for (int g = 0; g < 4; g++) begin
      if (sb.late_unsure_total[g] == 0)
        sb.reg_expect(group_address(g, GROUP_LATE), sb.late_total[g], $sformatf("group %0d LATE_COUNT", g));
      else begin
        logic [31:0] late_count;
        sb.reg_read(group_address(g, GROUP_LATE), late_count);
        if (late_count < sb.late_total[g] || late_count > sb.late_total[g] + sb.late_unsure_total[g])
          fail($sformatf("group %0d LATE_COUNT reads %0d, expected %0d to %0d", g, late_count, sb.late_total[g],
                         sb.late_total[g] + sb.late_unsure_total[g]));
      end
      sb.reg_expect(group_address(g, GROUP_OVERRUN), sb.overrun_total[g], $sformatf("group %0d OVERRUN_COUNT", g));
    end
  endtask

  task automatic check_idle_status();
    for (int g = 0; g < 4; g++)
      sb.reg_expect(group_address(g, GROUP_STATUS), 0, $sformatf("group %0d GROUP_STATUS when idle", g));
  endtask

  // Workload gains: KP and KI both 16/16, second order.
  int workload_kp = 16;
  int workload_ki = 16;

  `include "tb/bsync_tb_tests.svh"

  // RUNS
  initial begin
    @(negedge clk);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    @(negedge clk);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    @(negedge clk);
    if (test_name == "reset_min") begin
      test_reset_min();
      finish_run();
    end
  end

  initial begin
    @(negedge clk);
    if (test_name == "bridge") begin
      test_bridge();
      finish_run();
    end
  end

  initial begin
    @(negedge clk);
    if (test_name == "search") begin
      test_search();
      finish_run();
    end
  end

  initial begin
    @(negedge clk);
    if (test_name == "overrun") begin
      test_overrun();
      finish_run();
    end
  end

  initial begin
    @(negedge clk);
    if (test_name == "schedule") begin
      test_schedule();
      finish_run();
    end
  end

  initial begin
    @(negedge clk);
    if (test_name == "loop") begin
      test_loop();
      finish_run();
    end
  end

  initial begin
    @(negedge clk);
    if (test_name == "disabled_word") begin
      test_disabled_word();
      finish_run();
    end
  end

  initial begin
    @(negedge clk);
    if (test_name == "search_queue") begin
      test_search_queue();
      finish_run();
    end
  end

  initial begin
    @(negedge clk);
    if (test_name == "late_fetch") begin
      test_late_fetch();
      finish_run();
    end
  end

  initial begin
    @(negedge clk);
    if (test_name == "loop_early") begin
      test_loop_early();
      finish_run();
    end
  end

  initial begin
    @(negedge clk);
    if (test_name == "loop_late") begin
      test_loop_late();
      finish_run();
    end
  end

  initial begin
    @(negedge clk);
    if (!(test_name inside {"workload", "resets", "reset_min", "bridge", "search", "overrun", "schedule", "loop",
                            "disabled_word", "search_queue", "late_fetch", "loop_early", "loop_late"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

endmodule
