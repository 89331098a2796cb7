// Unit testbench of the AXI4-Lite slave and its clk-side bridge.
`timescale 1ns/1ps
module bsync_axi_slave_tb;

  localparam real HALF_NS = 3.333;

  // CLOCKS
  // One process drives both clocks so that coinciding edges fall in one step.
  logic    clk = 1'b0;
  logic    aclk = 1'b0;
  int      phase = 0;
  longint  cycle = 0;

  initial begin
    void'($value$plusargs("phase=%d", phase));
    forever begin
      #(HALF_NS);
      cycle = cycle + 1;
      clk = 1'b1;
      aclk = ((cycle % 2) == longint'(phase));
      #(HALF_NS);
      clk = 1'b0;
    end
  end

  // RESETS
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  logic rst_n_sync;
  logic aresetn_sync;
  logic [2:0] group_ready_q;
  logic core_ready;

  bsync_reset_sync #(.STAGES(2)) u_core_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(1'b0),
    .rst_n_out(rst_n_sync)
  );

  bsync_reset_sync #(.STAGES(2)) u_axi_sync (
    .clk(aclk),
    .rst_n_in(aresetn),
    .test_mode(1'b0),
    .rst_n_out(aresetn_sync)
  );

  // Group pin flop and ready, as the partitions answer a core reset
  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      group_ready_q <= '0;
    end else begin
      group_ready_q <= {group_ready_q[1:0], 1'b1};
    end
  end

  assign core_ready = group_ready_q[2];

  // DUT
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        req_valid;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        rsp_valid = 1'b0;
  logic [31:0] rsp_rdata = '0;

  bsync_axi_slave dut (
    .aclk(aclk),
    .aresetn_sync(aresetn_sync),
    .clk(clk),
    .rst_n_sync(rst_n_sync),
    .core_ready(core_ready),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .rsp_valid(rsp_valid),
    .rsp_rdata(rsp_rdata)
  );

  // CHECK BOOKKEEPING
  int errors = 0;

  task automatic fail(input string what);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, what);
    end
  endtask

  longint perform_count = 0;
  longint written_seq [logic [31:0]];     // order performed, by write data tag
  longint read_seq [logic [11:0]];        // order performed, by read address tag
  logic [31:0] read_value [logic [11:0]];
  longint write_accept [logic [31:0]];    // AW handshake cycle
  longint read_accept [logic [11:0]];
  logic [1:0] write_result [logic [31:0]];
  logic [1:0] read_result [logic [11:0]];
  longint last_core_reset = -1000;        // cycle rst_n_sync last fell
  logic   core_reset_seen = 1'b0;         // outputs are judged once reset has acted
  logic   axi_reset_seen = 1'b0;

  always @(negedge rst_n_sync) begin
    last_core_reset = cycle;
  end

  always @(posedge clk) begin
    if (rst_n_sync === 1'b0) begin
      core_reset_seen = 1'b1;
    end
    if (aresetn_sync === 1'b0) begin
      axi_reset_seen = 1'b1;
    end
  end

  // REGISTER UNIT MODEL
  // One request at a time, answered 1 to latency_max cycles after req_valid.
  // A core reset drops the request in service, as the real registers would.
  int          latency_min = 1;
  int          latency_max = 4;
  logic [31:0] memory [4];
  logic        pending = 1'b0;
  int          countdown = 0;
  logic        pending_write = 1'b0;
  logic [15:0] pending_addr = '0;
  logic [31:0] pending_wdata = '0;

  initial begin
    for (int i = 0; i < 4; i++) begin
      memory[i] = 32'h0;
    end
  end

  task automatic perform();
    logic [11:0] tag;
    perform_count = perform_count + 1;
    tag = pending_addr[15:4];
    if (pending_write) begin
      if (written_seq.exists(pending_wdata)) begin
        fail($sformatf("write %h performed twice", pending_wdata));
      end
      if (!write_accept.exists(pending_wdata)) begin
        fail($sformatf("write %h performed but never accepted", pending_wdata));
      end
      written_seq[pending_wdata] = perform_count;
      memory[pending_addr[3:2]] = pending_wdata;
      rsp_rdata <= $urandom();
    end else begin
      if (read_seq.exists(tag)) begin
        fail($sformatf("read %h performed twice", pending_addr));
      end
      if (!read_accept.exists(tag)) begin
        fail($sformatf("read %h performed but never accepted", pending_addr));
      end
      read_seq[tag] = perform_count;
      read_value[tag] = memory[pending_addr[3:2]] ^ {pending_addr, 16'h0};
      rsp_rdata <= read_value[tag];
    end
  endtask

  always @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      pending = 1'b0;
      rsp_valid <= 1'b0;
    end else if (core_reset_seen) begin
      rsp_valid <= 1'b0;
      if (req_valid) begin
        if (pending) begin
          fail("second request before the response");
        end
        if (!core_ready) begin
          fail("request reached the core while a group is in reset");
        end
        if (req_addr[1:0] != 2'b00) begin
          fail("byte address bits reached the registers");
        end
        pending = 1'b1;
        pending_write = req_write;
        pending_addr = req_addr;
        pending_wdata = req_wdata;
        countdown = $urandom_range(latency_max, latency_min) - 1;
      end else if (pending && countdown > 0) begin
        countdown = countdown - 1;
      end
      if (pending && countdown == 0) begin
        pending = 1'b0;
        rsp_valid <= 1'b1;
        perform();
      end
    end
  end

  // AXI MASTER
  // Writes are tagged by their data and reads by address bits 15:4, so each
  // performed access and each response names its own transfer. The master
  // drops everything it has queued or open when aresetn falls.
  logic [15:0] aw_queue [$];
  logic [31:0] w_queue [$];
  logic [15:0] ar_queue [$];
  logic [31:0] write_tag_queue [$];        // AW order of queued writes
  logic [31:0] write_open [$];             // AW accepted, no B yet
  logic [11:0] read_open [$];
  int          w_accepted = 0;             // W handshakes since the AXI reset
  int          b_seen = 0;
  int          max_gap = 3;
  int          ready_percent = 70;
  int          aw_wait = 0;
  int          w_wait = 0;
  int          ar_wait = 0;
  logic        aw_on = 1'b0;
  logic        w_on = 1'b0;
  logic        ar_on = 1'b0;
  int          write_count = 0;
  int          read_count = 0;
  logic        b_hold = 1'b0;
  logic [1:0]  b_hold_resp = '0;
  logic        r_hold = 1'b0;
  logic [1:0]  r_hold_resp = '0;
  logic [31:0] r_hold_data = '0;
  longint      responses = 0;
  longint      w_cycles [$];               // W handshake cycle of each write
  longint      slverr_count = 0;
  longint      abandoned = 0;              // accepted, then dropped by an AXI reset
  int          measure = 0;                // register latency under measurement
  longint      latency_low [2][5];         // [read][register latency], in clk cycles
  longint      latency_high [2][5];
  logic        b_was = 1'b0;
  logic        r_was = 1'b0;
  longint      b_rise = 0;                 // edge at which BVALID rose
  int          r_stall = 0;                // aclk cycles with RREADY forced low
  longint      r_rise = 0;

  task automatic queue_write(input logic [15:0] addr);
    logic [31:0] tag;
    write_count = write_count + 1;
    tag = {12'($urandom()), write_count[19:0]};
    aw_queue.push_back(addr);
    w_queue.push_back(tag);
    write_tag_queue.push_back(tag);
  endtask

  task automatic queue_read(input logic [3:0] low);
    read_count = read_count + 1;
    ar_queue.push_back({read_count[11:0], low});
  endtask

  task automatic queue_random(input int count);
    for (int i = 0; i < count; i++) begin
      if ($urandom_range(1, 0) == 1) begin
        queue_write(16'($urandom()));
      end else begin
        queue_read(4'($urandom()));
      end
    end
  endtask

  // Write address channel
  always @(posedge aclk) begin
    if (aw_on && s_axi_awready) begin
      write_accept[write_tag_queue[0]] = cycle;
      if (aresetn) begin
        write_open.push_back(write_tag_queue[0]);
      end
      void'(write_tag_queue.pop_front());
      void'(aw_queue.pop_front());
      aw_on = 1'b0;
    end
    if (!aresetn) begin
      aw_queue.delete();
      write_tag_queue.delete();
      aw_on = 1'b0;
      aw_wait = 0;
    end else if (!aw_on) begin
      if (aw_wait > 0) begin
        aw_wait = aw_wait - 1;
      end else if (aw_queue.size() > 0) begin
        aw_on = 1'b1;
        s_axi_awaddr <= aw_queue[0];
        aw_wait = $urandom_range(max_gap, 0);
      end
    end
    s_axi_awvalid <= aw_on;
  end

  // Write data channel
  always @(posedge aclk) begin
    if (w_on && s_axi_wready) begin
      void'(w_queue.pop_front());
      w_accepted = w_accepted + 1;
      w_cycles.push_back(cycle);
      w_on = 1'b0;
    end
    if (!aresetn) begin
      w_queue.delete();
      w_cycles.delete();
      w_accepted = 0;
      w_on = 1'b0;
      w_wait = 0;
    end else if (!w_on) begin
      if (w_wait > 0) begin
        w_wait = w_wait - 1;
      end else if (w_queue.size() > 0) begin
        w_on = 1'b1;
        s_axi_wdata <= w_queue[0];
        s_axi_wstrb <= 4'($urandom());
        w_wait = $urandom_range(max_gap, 0);
      end
    end
    s_axi_wvalid <= w_on;
  end

  // Read address channel
  always @(posedge aclk) begin
    if (ar_on && s_axi_arready) begin
      read_accept[ar_queue[0][15:4]] = cycle;
      if (aresetn) begin
        read_open.push_back(ar_queue[0][15:4]);
      end
      void'(ar_queue.pop_front());
      ar_on = 1'b0;
    end
    if (!aresetn) begin
      ar_queue.delete();
      ar_on = 1'b0;
      ar_wait = 0;
    end else if (!ar_on) begin
      if (ar_wait > 0) begin
        ar_wait = ar_wait - 1;
      end else if (ar_queue.size() > 0) begin
        ar_on = 1'b1;
        s_axi_araddr <= ar_queue[0];
        ar_wait = $urandom_range(max_gap, 0);
      end
    end
    s_axi_arvalid <= ar_on;
  end

  // Write response channel
  always @(posedge aclk) begin
    if (!aresetn) begin
      s_axi_bready <= 1'b0;
      b_hold = 1'b0;
      abandoned = abandoned + longint'(write_open.size());
      write_open.delete();
      b_seen = 0;
    end else begin
      if (b_hold && (!s_axi_bvalid || s_axi_bresp != b_hold_resp)) begin
        fail("BVALID or BRESP changed before the handshake");
      end
      if (s_axi_bvalid && !b_was) begin
        b_rise = cycle - 2;
      end
      if (s_axi_bvalid && !b_was && measure > 0 && write_open.size() > 0 && w_cycles.size() > 0) begin
        note_latency(0, cycle - 2 - ((write_accept[write_open[0]] > w_cycles[0]) ? write_accept[write_open[0]] : w_cycles[0]));
      end
      b_was = s_axi_bvalid;
      if (s_axi_bvalid && s_axi_bready) begin
        b_was = 1'b0;
        void'(w_cycles.pop_front());
        responses = responses + 1;
        if (write_open.size() == 0) begin
          fail("B response with no write outstanding");
        end else if (b_seen >= w_accepted) begin
          fail("B response before the write data was accepted");
        end else begin
          check_write(write_open.pop_front(), s_axi_bresp, b_rise);
          b_seen = b_seen + 1;
        end
      end
      b_hold = s_axi_bvalid && !s_axi_bready;
      b_hold_resp = s_axi_bresp;
      s_axi_bready <= ($urandom_range(99, 0) < ready_percent);
    end
  end

  // Read data channel
  always @(posedge aclk) begin
    if (!aresetn) begin
      s_axi_rready <= 1'b0;
      r_hold = 1'b0;
      abandoned = abandoned + longint'(read_open.size());
      read_open.delete();
    end else begin
      if (r_hold && (!s_axi_rvalid || s_axi_rresp != r_hold_resp || s_axi_rdata != r_hold_data)) begin
        fail("RVALID, RRESP or RDATA changed before the handshake");
      end
      if (s_axi_rvalid && !r_was) begin
        r_rise = cycle - 2;
      end
      if (s_axi_rvalid && !r_was && measure > 0 && read_open.size() > 0) begin
        note_latency(1, cycle - 2 - read_accept[read_open[0]]);
      end
      r_was = s_axi_rvalid;
      if (s_axi_rvalid && s_axi_rready) begin
        r_was = 1'b0;
        responses = responses + 1;
        if (read_open.size() == 0) begin
          fail("R response with no read outstanding");
        end else begin
          check_read(read_open.pop_front(), s_axi_rresp, s_axi_rdata, r_rise);
        end
      end
      r_hold = s_axi_rvalid && !s_axi_rready;
      r_hold_resp = s_axi_rresp;
      r_hold_data = s_axi_rdata;
      s_axi_rready <= ($urandom_range(99, 0) < ready_percent) && r_stall == 0;
      if (r_stall > 0) begin
        r_stall = r_stall - 1;
      end
    end
  end

  task automatic note_latency(input int read, input longint clocks);
    if (clocks < latency_low[read][measure]) begin
      latency_low[read][measure] = clocks;
    end
    if (clocks > latency_high[read][measure]) begin
      latency_high[read][measure] = clocks;
    end
  endtask

  // RESPONSE CHECKS
  // SLVERR is right only for a transfer that a core reset met after it was
  // accepted, and OKAY only for one answered before that reset.
  function automatic logic error_allowed(input longint accepted);
    return last_core_reset >= accepted - 4;
  endfunction

  function automatic logic okay_allowed(input longint accepted, input longint answered);
    return !(last_core_reset > accepted && answered > last_core_reset + 2);
  endfunction

  task automatic check_write(input logic [31:0] tag, input logic [1:0] resp, input longint answered);
    write_result[tag] = resp;
    if (resp == 2'b00) begin
      if (!written_seq.exists(tag)) begin
        fail($sformatf("write %h answered OKAY but not performed", tag));
      end
      if (!okay_allowed(write_accept[tag], answered)) begin
        fail($sformatf("write %h answered OKAY after a core reset met it", tag));
      end
    end else if (resp == 2'b10) begin
      slverr_count = slverr_count + 1;
      if (!error_allowed(write_accept[tag])) begin
        fail($sformatf("write %h answered SLVERR without a core reset", tag));
      end
    end else begin
      fail("BRESP is neither OKAY nor SLVERR");
    end
  endtask

  task automatic check_read(input logic [11:0] tag, input logic [1:0] resp, input logic [31:0] data, input longint answered);
    read_result[tag] = resp;
    if (resp == 2'b00) begin
      if (!okay_allowed(read_accept[tag], answered)) begin
        fail($sformatf("read %h answered OKAY after a core reset met it", tag));
      end
      if (!read_seq.exists(tag)) begin
        fail($sformatf("read %h answered OKAY but not performed", tag));
      end else if (data != read_value[tag]) begin
        fail($sformatf("read %h returned %h, registers gave %h", tag, data, read_value[tag]));
      end
    end else if (resp == 2'b10) begin
      slverr_count = slverr_count + 1;
      if (!error_allowed(read_accept[tag])) begin
        fail($sformatf("read %h answered SLVERR without a core reset", tag));
      end
      if (data != 32'h0) begin
        fail("RDATA not zero with SLVERR");
      end
    end else begin
      fail("RRESP is neither OKAY nor SLVERR");
    end
  endtask

  // A read sees every write whose address was accepted at or before its own.
  task automatic check_order();
    foreach (read_result[r]) begin
      if (read_result[r] == 2'b00) begin
        foreach (write_result[w]) begin
          if (write_result[w] == 2'b00 && write_accept[w] <= read_accept[r] && written_seq[w] > read_seq[r]) begin
            fail($sformatf("read %h performed before write %h accepted earlier", r, w));
          end
        end
      end
    end
  endtask

  // NO UNKNOWN OUTPUT AFTER RESET
  always @(posedge aclk) begin
    if (aresetn_sync === 1'b1 && $isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp, s_axi_rdata})) begin
      fail("unknown AXI output");
    end
  end

  always @(posedge clk) begin
    if (rst_n_sync === 1'b1 && $isunknown({req_valid, req_write, req_addr, req_wdata})) begin
      fail("unknown register request output");
    end
  end

  // READY WHILE THE CORE IS IN RESET
  int core_down_cycles = 0;

  always @(posedge clk) begin
    if (!core_ready) begin
      core_down_cycles = core_down_cycles + 1;
    end else begin
      core_down_cycles = 0;
    end
    if ((s_axi_awready || s_axi_arready) && core_down_cycles > 2 && axi_reset_seen) begin
      fail("AWREADY or ARREADY high while the core is in reset");
    end
  end

  // SCENARIO HELPERS
  // The scenarios act on falling clk edges, clear of the edges the design uses.
  task automatic wait_quiet(input string name);
    int limit;
    longint seen;
    limit = 1000;
    seen = responses;
    while ((aw_queue.size() + w_queue.size() + ar_queue.size() + write_open.size() + read_open.size() != 0 || pending) && limit > 0) begin
      @(negedge clk);
      limit = limit - 1;
      if (responses != seen) begin
        limit = 1000;
        seen = responses;
      end
    end
    if (limit == 0) begin
      fail($sformatf("%s: transfers left unanswered", name));
    end
    repeat (8) begin
      @(negedge clk);
    end
  endtask

  task automatic core_reset(input int length);
    rst_n = 1'b0;
    repeat (length) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
  endtask

  task automatic axi_reset(input int length);
    aresetn = 1'b0;
    repeat (length) begin
      @(negedge clk);
    end
    aresetn = 1'b1;
  endtask

  int passed = 0;
  int failed = 0;
  int errors_before = 0;

  task automatic finish_scenario(input string name);
    if (errors == errors_before) begin
      passed = passed + 1;
      $display("PASS %s", name);
    end else begin
      failed = failed + 1;
      $display("FAIL %s", name);
    end
    errors_before = errors;
  endtask

  // WATCHDOG
  initial begin
    #(20ms);
    $display("ERROR watchdog expired");
    $fatal(1, "watchdog");
  end

  // SCENARIOS
  initial begin
    $display("aclk phase %0d", phase);
    repeat (10) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    aresetn = 1'b1;

    // Access in the first cycle after both resets end
    queue_write(16'h0004);
    queue_read(4'h4);
    wait_quiet("first access");
    finish_scenario("first access after power-up reset");

    // Handshake to response latency, one transfer at a time
    max_gap = 0;
    ready_percent = 100;
    for (int latency = 1; latency <= 4; latency++) begin
      latency_min = latency;
      latency_max = latency;
      measure = latency;
      latency_low[0][latency] = 1000;
      latency_low[1][latency] = 1000;
      latency_high[0][latency] = 0;
      latency_high[1][latency] = 0;
      for (int i = 0; i < 8; i++) begin
        @(negedge clk);
        queue_write(16'($urandom()));
        wait_quiet("latency");
        repeat (i % 2) begin
          @(negedge clk);
        end
        queue_read(4'($urandom()));
        wait_quiet("latency");
      end
      $display("register latency %0d: write %0d to %0d, read %0d to %0d clk cycles from handshake to VALID",
               latency, latency_low[0][latency], latency_high[0][latency], latency_low[1][latency], latency_high[1][latency]);
      for (int read = 0; read < 2; read++) begin
        if (latency_low[read][latency] != longint'(6 + 2 * int'(latency / 2)) || latency_high[read][latency] != latency_low[read][latency]) begin
          fail($sformatf("handshake to VALID is not %0d clk cycles", 6 + 2 * (latency / 2)));
        end
      end
    end
    measure = 0;
    finish_scenario("handshake to response latency");

    // Back-to-back, ready always high, no gaps, each register latency
    for (int latency = 1; latency <= 4; latency++) begin
      latency_min = latency;
      latency_max = latency;
      queue_random(40);
      wait_quiet("back-to-back");
    end
    finish_scenario("back-to-back reads and writes");

    // Write data late: a read accepted with the write address waits for the write
    for (int delay = 1; delay <= 6; delay++) begin
      latency_min = 1 + delay % 3;
      latency_max = latency_min;
      @(posedge aclk);
      @(negedge clk);
      w_wait = delay;
      queue_write({12'($urandom()), 4'h8});
      queue_read(4'h8);
      wait_quiet("write data late");
    end
    finish_scenario("read waits for the write accepted with it");

    // Transfers held through a core reset are answered with SLVERR after it
    for (int round = 0; round < 4; round++) begin
      latency_min = 2;
      latency_max = 2;
      @(negedge clk);
      w_wait = 30;
      queue_write(16'($urandom()));
      r_stall = 40;
      queue_read(4'($urandom()));
      queue_read(4'($urandom()));
      repeat (16 + 4 * round) begin
        @(negedge clk);
      end
      core_reset(8);
      repeat (20) begin
        @(negedge clk);
      end
      queue_write(16'($urandom()));
      wait_quiet("held through a core reset");
    end
    finish_scenario("transfers held through a core reset");

    // Random traffic
    max_gap = 3;
    ready_percent = 60;
    latency_min = 1;
    latency_max = 12;
    queue_random(300);
    wait_quiet("random traffic");
    finish_scenario("random traffic");

    // Core reset in each cycle of a transfer
    for (int step = 0; step < 72; step++) begin
      int offset;
      offset = step % 24;
      latency_min = (step < 24) ? 1 : ((step < 48) ? 3 : 6);
      latency_max = latency_min;
      @(posedge aclk);
      @(negedge clk);
      queue_write(16'($urandom()));
      queue_read(4'($urandom()));
      repeat (offset) begin
        @(negedge clk);
      end
      core_reset(8);
      queue_write(16'($urandom()));
      queue_read(4'($urandom()));
      wait_quiet("core reset sweep");
    end
    finish_scenario("core reset alone in each cycle of a transfer");

    // AXI reset in each cycle of a transfer, with short and long register latency
    for (int step = 0; step < 72; step++) begin
      int offset;
      offset = step % 24;
      latency_min = (step < 24) ? 1 : ((step < 48) ? 2 : 24);
      latency_max = latency_min;
      @(posedge aclk);
      @(negedge clk);
      queue_write(16'($urandom()));
      queue_read(4'($urandom()));
      repeat (offset) begin
        @(negedge clk);
      end
      axi_reset(8);
      queue_write(16'($urandom()));
      queue_read(4'($urandom()));
      wait_quiet("AXI reset sweep");
    end
    finish_scenario("AXI reset alone in each cycle of a transfer");

    // Both resets together, then resets at random points of random traffic
    latency_min = 1;
    latency_max = 24;
    for (int round = 0; round < 30; round++) begin
      queue_random(6);
      repeat ($urandom_range(40, 0)) begin
        @(negedge clk);
      end
      case (round % 3)
        0: begin
          fork
            core_reset(8 + $urandom_range(6, 0));
            axi_reset(8 + $urandom_range(6, 0));
          join
        end
        1: core_reset(8 + $urandom_range(6, 0));
        default: axi_reset(8 + $urandom_range(6, 0));
      endcase
      queue_random(4);
      wait_quiet("random resets");
    end
    finish_scenario("both resets together and random resets in traffic");

    check_order();
    finish_scenario("reads see the writes accepted before them");

    $display("%0d transfers answered (%0d SLVERR), %0d accesses performed, %0d transfers dropped by AXI resets",
             responses, slverr_count, perform_count, abandoned);
    $display("unit: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "bsync_axi_slave unit test failed");
    end
    $finish;
  end

endmodule
