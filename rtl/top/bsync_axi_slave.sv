// AXI4-Lite slave on aclk with its one-request bridge to the clk side.
module bsync_axi_slave (
  input  logic        aclk,
  input  logic        aresetn_sync,
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        core_ready,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  // The map is word addressed and every write writes the whole word, so the
  // byte lanes of the address and the write strobes are never read.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        req_valid,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_rdata
);

  // aclk side
  logic        aw_ready_q;
  logic        w_ready_q;
  logic        ar_ready_q;
  logic        aw_done_q;        // AW handshake at the last edge
  logic        w_done_q;
  logic        ar_done_q;
  logic [15:2] aw_addr_q;
  logic [31:0] w_data_q;
  logic [15:2] ar_addr_q;
  logic        aw_held_q;
  logic        w_held_q;
  logic        ar_held_q;
  logic        write_error_q;    // held write saw the core in reset
  logic        read_error_q;
  logic        busy_q;           // request sent, not yet answered
  logic        busy_write_q;
  logic        send_q;           // request presented to the clk side
  logic        phase_q;
  logic        b_valid_q;
  logic        b_error_q;
  logic        r_valid_q;
  logic        r_error_q;
  logic [31:0] r_data_q;

  // clk side
  logic        phase_seen_q;
  logic        core_up_q;
  logic        bridge_busy_q;
  logic        hold_q;
  logic [31:0] hold_data_q;
  logic        req_valid_q;
  logic        req_write_q;
  logic [15:2] req_addr_q;
  logic [31:0] req_wdata_q;

  logic        aw_full;
  logic        w_full;
  logic        ar_full;
  logic        aw_keep;
  logic        w_keep;
  logic        ar_keep;
  logic        write_error;
  logic        read_error;
  logic        write_due;
  logic        read_due;
  logic        write_go;
  logic        read_go;
  logic        write_send;
  logic        read_send;
  logic        answered;
  logic        lost;
  logic        b_load;
  logic        b_load_error;
  logic        r_load;
  logic        r_load_error;
  logic        first_half;
  logic        accept;

  // AXI INPUT REGISTERS
  // READY is high for one cycle at a time, so the registered VALID of the next
  // cycle tells whether that READY made a handshake.
  always_ff @(posedge aclk or negedge aresetn_sync) begin
    if (!aresetn_sync) begin
      aw_done_q <= 1'b0;
      w_done_q <= 1'b0;
      ar_done_q <= 1'b0;
    end else begin
      aw_done_q <= s_axi_awvalid & aw_ready_q;
      w_done_q <= s_axi_wvalid & w_ready_q;
      ar_done_q <= s_axi_arvalid & ar_ready_q;
    end
  end

  always_ff @(posedge aclk or negedge aresetn_sync) begin
    if (!aresetn_sync) begin
      aw_addr_q <= '0;
    end else if (aw_ready_q) begin
      aw_addr_q <= s_axi_awaddr[15:2];
    end
  end

  always_ff @(posedge aclk or negedge aresetn_sync) begin
    if (!aresetn_sync) begin
      w_data_q <= '0;
    end else if (w_ready_q) begin
      w_data_q <= s_axi_wdata;
    end
  end

  always_ff @(posedge aclk or negedge aresetn_sync) begin
    if (!aresetn_sync) begin
      ar_addr_q <= '0;
    end else if (ar_ready_q) begin
      ar_addr_q <= s_axi_araddr[15:2];
    end
  end

  // HELD TRANSFERS
  assign aw_full = aw_held_q | aw_done_q;
  assign w_full = w_held_q | w_done_q;
  assign ar_full = ar_held_q | ar_done_q;

  // DISPATCH
  // A read waits while a write address is held, so it sees a write accepted
  // with it. A transfer that saw the core in reset is answered here with
  // SLVERR and never reaches the clk side. A request is sent only while the
  // clk side is idle, so a response still due from before an AXI reset is
  // ignored and never answers a later transfer.
  assign write_error = write_error_q | ~core_up_q;
  assign read_error = read_error_q | ~core_up_q;
  assign write_due = aw_full & w_full & ~b_valid_q & ~busy_q;
  assign read_due = ar_full & ~aw_full & ~r_valid_q & ~busy_q;
  assign write_go = write_due & (write_error | ~bridge_busy_q);
  assign read_go = read_due & (read_error | ~bridge_busy_q);
  assign write_send = write_go & ~write_error;
  assign read_send = read_go & ~read_error;
  assign aw_keep = aw_full & ~write_go;
  assign w_keep = w_full & ~write_go;
  assign ar_keep = ar_full & ~read_go;

  always_ff @(posedge aclk or negedge aresetn_sync) begin
    if (!aresetn_sync) begin
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
      ar_held_q <= 1'b0;
      write_error_q <= 1'b0;
      read_error_q <= 1'b0;
      aw_ready_q <= 1'b0;
      w_ready_q <= 1'b0;
      ar_ready_q <= 1'b0;
    end else begin
      aw_held_q <= aw_keep;
      w_held_q <= w_keep;
      ar_held_q <= ar_keep;
      write_error_q <= (write_error_q | (aw_full & ~core_up_q)) & ~write_go;
      read_error_q <= (read_error_q | (ar_full & ~core_up_q)) & ~read_go;
      aw_ready_q <= ~aw_ready_q & ~aw_keep & core_up_q;
      w_ready_q <= ~w_ready_q & ~w_keep;
      ar_ready_q <= ~ar_ready_q & ~ar_keep & core_up_q;
    end
  end

  // REQUEST IN FLIGHT
  // A request whose response has not come back while the core is seen in
  // reset was lost there, and is answered with SLVERR.
  assign answered = busy_q & hold_q;
  assign lost = busy_q & ~hold_q & ~core_up_q;

  always_ff @(posedge aclk or negedge aresetn_sync) begin
    if (!aresetn_sync) begin
      busy_q <= 1'b0;
      send_q <= 1'b0;
      phase_q <= 1'b0;
    end else begin
      busy_q <= (busy_q & ~answered & ~lost) | write_send | read_send;
      send_q <= write_send | read_send;
      phase_q <= ~phase_q;
    end
  end

  always_ff @(posedge aclk or negedge aresetn_sync) begin
    if (!aresetn_sync) begin
      busy_write_q <= 1'b0;
    end else if (write_send | read_send) begin
      busy_write_q <= write_send;
    end
  end

  // WRITE RESPONSE
  // The pin BREADY drops BVALID directly, since a registered BREADY would
  // show the handshake one cycle late and BVALID may not fall before it.
  assign b_load = (busy_write_q & (answered | lost)) | (write_go & write_error);
  assign b_load_error = (busy_write_q & lost) | (write_go & write_error);

  always_ff @(posedge aclk or negedge aresetn_sync) begin
    if (!aresetn_sync) begin
      b_valid_q <= 1'b0;
      b_error_q <= 1'b0;
    end else begin
      b_valid_q <= b_load | (b_valid_q & ~s_axi_bready);
      if (b_load) begin
        b_error_q <= b_load_error;
      end
    end
  end

  // READ RESPONSE
  assign r_load = (~busy_write_q & (answered | lost)) | (read_go & read_error);
  assign r_load_error = (~busy_write_q & lost) | (read_go & read_error);

  always_ff @(posedge aclk or negedge aresetn_sync) begin
    if (!aresetn_sync) begin
      r_valid_q <= 1'b0;
      r_error_q <= 1'b0;
      r_data_q <= '0;
    end else begin
      r_valid_q <= r_load | (r_valid_q & ~s_axi_rready);
      if (r_load) begin
        r_error_q <= r_load_error;
        r_data_q <= hold_data_q & {32{answered}};
      end
    end
  end

  // AXI OUTPUTS
  assign s_axi_awready = aw_ready_q;
  assign s_axi_wready = w_ready_q;
  assign s_axi_arready = ar_ready_q;
  assign s_axi_bvalid = b_valid_q;
  assign s_axi_bresp = {b_error_q, 1'b0};
  assign s_axi_rvalid = r_valid_q;
  assign s_axi_rresp = {r_error_q, 1'b0};
  assign s_axi_rdata = r_data_q;

  // CLK SIDE PHASE
  // The aclk toggle differs from its clk sample only in the first clk cycle
  // after an aclk edge. The next clk edge is then a mid edge, else an aclk edge.
  assign first_half = phase_q ^ phase_seen_q;

  // CLK SIDE REQUEST
  // Nothing is sent while the core is down, and a core reset clears this side,
  // so a request is taken without looking at core_ready again.
  assign accept = send_q & first_half;

  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      phase_seen_q <= 1'b0;
      core_up_q <= 1'b0;
      req_valid_q <= 1'b0;
      bridge_busy_q <= 1'b0;
    end else begin
      phase_seen_q <= phase_q;
      core_up_q <= core_ready;
      req_valid_q <= accept;
      bridge_busy_q <= (bridge_busy_q & ~rsp_valid) | accept;
    end
  end

  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      req_write_q <= 1'b0;
      req_addr_q <= '0;
      req_wdata_q <= '0;
    end else if (accept) begin
      req_write_q <= busy_write_q;
      req_addr_q <= busy_write_q ? aw_addr_q : ar_addr_q;
      req_wdata_q <= w_data_q;
    end
  end

  // CLK SIDE RESPONSE
  // The response is held until an aclk edge has sampled it. The aclk toggle
  // stops while the AXI side is in reset, so a response is then dropped after
  // one cycle.
  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      hold_q <= 1'b0;
    end else begin
      hold_q <= rsp_valid | (hold_q & first_half);
    end
  end

  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      hold_data_q <= '0;
    end else if (rsp_valid) begin
      hold_data_q <= rsp_rdata;
    end
  end

  assign req_valid = req_valid_q;
  assign req_write = req_write_q;
  assign req_addr = {req_addr_q, 2'b00};
  assign req_wdata = req_wdata_q;

endmodule
