// Four-state run from reset in which no control output may be unknown.
`timescale 1ns/1ps

module bsync_xcheck_tb;

  // SETTINGS
  localparam real PERIOD_NS = 6.666;
  localparam int  RESET_CYCLES = 16;       // twice the longer of the two minimum reset lengths
  localparam int  RUN_CYCLES = 800;
  localparam int  WAIT_LIMIT = 200;        // aclk cycles for one AXI handshake
  localparam int  REPORT_LIMIT = 20;

  // CLOCKS
  // Every second rising clk edge is a rising aclk edge, set in the same step.
  logic   clk = 1'b0;
  logic   aclk = 1'b0;
  longint clk_edges = 0;

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk_edges++;
      clk = 1'b1;
      aclk = (clk_edges % 2) == 1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  // DESIGN
  logic         rst_n = 1'b0;
  logic         aresetn = 1'b0;
  logic [3:0]   dl_valid = '0;
  logic [31:0]  dl_data [4] = '{default: '0};
  logic         ul_in_valid = 1'b0;
  logic [127:0] ul_in_data = '0;
  logic         ul_out_valid;
  logic [127:0] ul_out_data;
  logic [32:0]  rf_gate;
  logic [159:0] ft_in = '0;
  logic [159:0] ft_out;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [15:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '1;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [15:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic [7:0]   scan_out;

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

  // CONTROL OUTPUTS
  // The partitions' status, estimate and configuration strobes are read at
  // their instance pins, which the RTL and the netlists share.
  logic [3:0] group_ready;
  logic [3:0] group_est_valid;
  logic [3:0] group_cfg_rvalid;

  assign group_ready = {dut.u_group3.ready, dut.u_group2.ready, dut.u_group1.ready, dut.u_group0.ready};
  assign group_est_valid = {dut.u_group3.est_valid, dut.u_group2.est_valid,
                            dut.u_group1.est_valid, dut.u_group0.est_valid};
  assign group_cfg_rvalid = {dut.u_group3.cfg_rvalid, dut.u_group2.cfg_rvalid,
                             dut.u_group1.cfg_rvalid, dut.u_group0.cfg_rvalid};

  bit     checking = 1'b0;
  longint checked_cycles = 0;
  int     unknown_count = 0;
  int     error_count = 0;

  task automatic report_unknown(string name, logic [63:0] value);
    unknown_count++;
    if (unknown_count <= REPORT_LIMIT)
      $error("XCHECK unknown %s = %h at clk cycle %0d", name, value, clk_edges);
  endtask

  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown(rf_gate))          report_unknown("rf_gate", 64'(rf_gate));
      if ($isunknown(ul_out_valid))     report_unknown("ul_out_valid", 64'(ul_out_valid));
      if ($isunknown(s_axi_awready))    report_unknown("s_axi_awready", 64'(s_axi_awready));
      if ($isunknown(s_axi_wready))     report_unknown("s_axi_wready", 64'(s_axi_wready));
      if ($isunknown(s_axi_bvalid))     report_unknown("s_axi_bvalid", 64'(s_axi_bvalid));
      if ($isunknown(s_axi_arready))    report_unknown("s_axi_arready", 64'(s_axi_arready));
      if ($isunknown(s_axi_rvalid))     report_unknown("s_axi_rvalid", 64'(s_axi_rvalid));
      if ($isunknown(group_ready))      report_unknown("u_group*.ready", 64'(group_ready));
      if ($isunknown(group_est_valid))  report_unknown("u_group*.est_valid", 64'(group_est_valid));
      if ($isunknown(group_cfg_rvalid)) report_unknown("u_group*.cfg_rvalid", 64'(group_cfg_rvalid));
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp))
        report_unknown("s_axi_bresp", 64'(s_axi_bresp));
      if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp))
        report_unknown("s_axi_rresp", 64'(s_axi_rresp));
    end
  end

  // AXI MASTER
  task automatic fail(string text);
    error_count++;
    $error("XCHECK %s", text);
  endtask

  // Inputs change and outputs are read at the falling clk edge inside the high
  // half of aclk, a quarter aclk period after the edge that set them.
  task automatic aclk_step();
    @(posedge aclk);
    @(negedge clk);
  endtask

  task automatic axi_write(logic [15:0] address, logic [31:0] data);
    bit address_open = 1'b1;
    bit data_open = 1'b1;
    bit response_open = 1'b1;
    bit address_taken;
    bit data_taken;
    int waited = 0;
    aclk_step();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_bready = 1'b1;
    while ((address_open || data_open) && waited < WAIT_LIMIT) begin
      address_taken = address_open && s_axi_awready === 1'b1;
      data_taken = data_open && s_axi_wready === 1'b1;
      aclk_step();
      waited++;
      if (address_taken) begin
        address_open = 1'b0;
        s_axi_awvalid = 1'b0;
      end
      if (data_taken) begin
        data_open = 1'b0;
        s_axi_wvalid = 1'b0;
      end
    end
    while (response_open && waited < WAIT_LIMIT) begin
      response_open = s_axi_bvalid !== 1'b1;
      aclk_step();
      waited++;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    if (response_open || address_open || data_open)
      fail($sformatf("write of %h got no response", address));
  endtask

  task automatic axi_read(logic [15:0] address, output logic [31:0] data);
    bit address_open = 1'b1;
    bit response_open = 1'b1;
    bit address_taken;
    int waited = 0;
    data = 'x;
    aclk_step();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = 1'b1;
    while (address_open && waited < WAIT_LIMIT) begin
      address_taken = s_axi_arready === 1'b1;
      aclk_step();
      waited++;
      if (address_taken) begin
        address_open = 1'b0;
        s_axi_arvalid = 1'b0;
      end
    end
    while (response_open && waited < WAIT_LIMIT) begin
      if (s_axi_rvalid === 1'b1) begin
        response_open = 1'b0;
        data = s_axi_rdata;
      end
      aclk_step();
      waited++;
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    if (response_open || address_open)
      fail($sformatf("read of %h got no response", address));
    else if ($isunknown(data))
      fail($sformatf("read of %h returned %h", address, data));
  endtask

  // DATA PORTS
  // Known samples with a strobe, uplink words and feedthrough words keep
  // every data path moving while the registers are accessed.
  initial begin
    @(posedge rst_n);
    forever begin
      @(posedge clk);
      for (int g = 0; g < 4; g++) begin
        dl_valid[g] <= clk_edges[0];
        dl_data[g] <= {1'b0, 3'd0, (clk_edges % 64) == 1, 3'(clk_edges >> 1), 24'(clk_edges * 37 + g)};
      end
      ul_in_valid <= clk_edges[1];
      ul_in_data <= {4{32'(clk_edges * 101)}};
      ft_in <= {5{32'(clk_edges)}};
    end
  end

  // SEQUENCE
  initial begin
    logic [31:0] data;

    repeat (RESET_CYCLES) @(posedge clk);
    checking = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;

    axi_read(16'h0000, data);
    if (data !== 32'h42530004)
      fail($sformatf("ID reads %h", data));
    for (int poll = 0; poll < 16; poll++) begin
      axi_read(16'h0008, data);
      if (data[4:0] === 5'h1f)
        break;
    end
    if (data[4:0] !== 5'h1f)
      fail($sformatf("STATUS reads %h, core and groups not ready", data));
    if (data[31:5] !== '0)
      fail($sformatf("STATUS reads %h, UPDATE_SKIPPED set with the timer stopped", data));
    axi_read(16'h000C, data);
    axi_write(16'h000C, 32'd6000);
    for (int g = 0; g < 4; g++) begin
      axi_read(16'(16'h4000 + 16'h1000 * g + 4 * 5), data);
      axi_write(16'(16'h4000 + 16'h1000 * g + 4 * 1), 32'h50);
      axi_read(16'(16'h4000 + 16'h1000 * g + 4 * 1), data);
    end
    axi_read(16'h0024, data);

    while (clk_edges < RESET_CYCLES + RUN_CYCLES)
      @(posedge clk);
    checking = 1'b0;
    if (unknown_count == 0 && error_count == 0)
      $display("XCHECK PASS %0d cycles checked, no unknown control output", checked_cycles);
    else
      $display("XCHECK FAIL %0d unknown samples, %0d bus errors in %0d cycles", unknown_count, error_count,
               checked_cycles);
    $finish;
  end

endmodule
