// Core-side register file, address decoder and request router.
module bsync_register_unit (
  input  logic               clk,
  input  logic               rst_n,

  // requests from the AXI slave
  input  logic               req_valid,
  input  logic               req_write,
  input  logic [15:0]        req_addr,
  input  logic [31:0]        req_wdata,
  output logic               rsp_valid,
  output logic [31:0]        rsp_rdata,
  output logic               core_ready,

  // partition status
  input  logic [3:0]         group_ready,

  // control registers
  output logic               timer_enable,
  output logic               loop_enable,
  output logic               gate_enable,
  output logic [12:0]        slot_length,
  output logic [12:0]        update_point,
  output logic [12:0]        burst_time,
  output logic [15:0]        sample_period,
  output logic [7:0]         gain_proportional,
  output logic [7:0]         gain_integral,
  output logic               timer_set,
  output logic [12:0]        timer_set_count,
  output logic [2:0]         timer_set_slot,

  // status
  input  logic [12:0]        timer_count,
  input  logic [2:0]         timer_slot,
  input  logic signed [11:0] loop_error,
  input  logic signed [11:0] loop_integral,
  input  logic signed [10:0] loop_correction,
  input  logic [7:0]         loop_records,
  input  logic [15:0]        loop_updates,
  input  logic               update_skipped,

  // estimate window
  output logic               estimate_request,
  output logic               estimate_high,
  output logic [7:0]         estimate_index,
  input  logic               estimate_done,
  input  logic [31:0]        estimate_rdata,

  // schedule window
  output logic               schedule_request,
  output logic               schedule_write,
  output logic               schedule_high,
  output logic [7:0]         schedule_index,
  output logic [31:0]        schedule_wdata,
  input  logic               schedule_done,
  input  logic [31:0]        schedule_rdata,

  // partition registers
  output logic               config_request,
  output logic               config_write,
  output logic [1:0]         config_group,
  output logic [9:0]         config_address,
  output logic [31:0]        config_wdata,
  input  logic               config_done,
  input  logic [31:0]        config_rdata
);

  localparam logic [31:0] IDENTIFIER = 32'h4253_0004;

  localparam logic [9:0] WORD_ID            = 10'd0;
  localparam logic [9:0] WORD_CONTROL       = 10'd1;
  localparam logic [9:0] WORD_STATUS        = 10'd2;
  localparam logic [9:0] WORD_SLOT_LENGTH   = 10'd3;
  localparam logic [9:0] WORD_UPDATE_POINT  = 10'd4;
  localparam logic [9:0] WORD_BURST_TIME    = 10'd5;
  localparam logic [9:0] WORD_SAMPLE_PERIOD = 10'd6;
  localparam logic [9:0] WORD_LOOP_GAIN     = 10'd7;
  localparam logic [9:0] WORD_TIMER_SET     = 10'd8;
  localparam logic [9:0] WORD_TIMER         = 10'd9;
  localparam logic [9:0] WORD_LOOP_ERROR    = 10'd10;
  localparam logic [9:0] WORD_LOOP_STATE    = 10'd11;
  localparam logic [9:0] WORD_LOOP_COUNT    = 10'd12;

  logic        request_q;
  logic        write_q;
  logic [15:2] address_q;   // word address
  logic [31:0] wdata_q;
  logic        waiting_q;
  logic        rsp_valid_q;
  logic [31:0] rsp_rdata_q;
  logic        estimate_request_q;
  logic        schedule_request_q;
  logic        config_request_q;
  logic        timer_set_q;
  logic [3:0]  group_ready_q;
  logic        core_alive_q;
  logic        core_ready_q;
  logic        update_skipped_q;
  logic [2:0]  control_q;
  logic [12:0] slot_length_q;
  logic [12:0] update_point_q;
  logic [12:0] burst_time_q;
  logic [15:0] sample_period_q;
  logic [15:0] loop_gain_q;

  // REQUEST CAPTURE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      write_q <= 1'b0;
      address_q <= '0;
      wdata_q <= '0;
    end else begin
      request_q <= req_valid;
      if (req_valid) begin
        write_q <= req_write;
        address_q <= req_addr[15:2];
        wdata_q <= req_wdata;
      end
    end
  end

  // DECODE
  logic       top_space;
  logic       estimate_space;
  logic       schedule_space;
  logic       group_space;
  logic [9:0] word;
  logic       local_request;
  logic       top_write;

  assign top_space = address_q[15:12] == 4'h0;
  assign estimate_space = address_q[15:11] == 5'b00010;
  assign schedule_space = address_q[15:11] == 5'b00100;
  assign group_space = address_q[15:14] == 2'b01;
  assign word = address_q[11:2];
  assign local_request = request_q & ~(estimate_space & ~write_q) & ~schedule_space & ~group_space;
  assign top_write = request_q & write_q & top_space;

  // CONTROL REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_q <= '0;
      slot_length_q <= 13'd6000;
      update_point_q <= 13'd5800;
      burst_time_q <= 13'd2342;
      sample_period_q <= 16'h1333;
      loop_gain_q <= 16'h0210;
    end else if (top_write) begin
      case (word)
        WORD_CONTROL:       control_q <= wdata_q[2:0];
        WORD_SLOT_LENGTH:   slot_length_q <= wdata_q[12:0];
        WORD_UPDATE_POINT:  update_point_q <= wdata_q[12:0];
        WORD_BURST_TIME:    burst_time_q <= wdata_q[12:0];
        WORD_SAMPLE_PERIOD: sample_period_q <= wdata_q[15:0];
        WORD_LOOP_GAIN:     loop_gain_q <= wdata_q[15:0];
        default: begin
        end
      endcase
    end
  end

  // READ MULTIPLEXER
  logic [31:0] local_rdata;

  always_comb begin
    local_rdata = 32'd0;
    if (top_space) begin
      case (word)
        WORD_ID:            local_rdata = IDENTIFIER;
        WORD_CONTROL:       local_rdata = {29'd0, control_q};
        WORD_STATUS:        local_rdata = {26'd0, update_skipped_q, core_alive_q, group_ready_q};
        WORD_SLOT_LENGTH:   local_rdata = {19'd0, slot_length_q};
        WORD_UPDATE_POINT:  local_rdata = {19'd0, update_point_q};
        WORD_BURST_TIME:    local_rdata = {19'd0, burst_time_q};
        WORD_SAMPLE_PERIOD: local_rdata = {16'd0, sample_period_q};
        WORD_LOOP_GAIN:     local_rdata = {16'd0, loop_gain_q};
        WORD_TIMER:         local_rdata = {13'd0, timer_slot, 3'd0, timer_count};
        WORD_LOOP_ERROR:    local_rdata = {16'd0, 16'(loop_error)};
        WORD_LOOP_STATE:    local_rdata = {16'(loop_correction), 16'(loop_integral)};
        WORD_LOOP_COUNT:    local_rdata = {loop_updates, 8'd0, loop_records};
        default:            local_rdata = 32'd0;
      endcase
    end
  end

  // ROUTING AND RESPONSE
  logic        unit_done;
  logic [31:0] unit_rdata;

  assign unit_done = estimate_done | schedule_done | config_done;
  assign unit_rdata = estimate_done ? estimate_rdata : (schedule_done ? schedule_rdata : config_rdata);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_request_q <= 1'b0;
      schedule_request_q <= 1'b0;
      config_request_q <= 1'b0;
      timer_set_q <= 1'b0;
      waiting_q <= 1'b0;
      rsp_valid_q <= 1'b0;
      rsp_rdata_q <= '0;
    end else begin
      estimate_request_q <= request_q & estimate_space & ~write_q;
      schedule_request_q <= request_q & schedule_space;
      config_request_q <= request_q & group_space;
      timer_set_q <= top_write & (word == WORD_TIMER_SET);
      waiting_q <= (request_q & ~local_request) | (waiting_q & ~unit_done);
      rsp_valid_q <= local_request | (waiting_q & unit_done);
      if (local_request) begin
        rsp_rdata_q <= write_q ? 32'd0 : local_rdata;
      end else if (waiting_q & unit_done) begin
        rsp_rdata_q <= unit_rdata;
      end
    end
  end

  // SKIPPED UPDATE
  // Set by an update point that starts no update, cleared by writing STATUS with bit 5 at
  // 1; a set in the cycle of a clear wins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_skipped_q <= 1'b0;
    end else begin
      update_skipped_q <= update_skipped
        | (update_skipped_q & ~(top_write & (word == WORD_STATUS) & wdata_q[5]));
    end
  end

  // READINESS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_ready_q <= '0;
      core_alive_q <= 1'b0;
      core_ready_q <= 1'b0;
    end else begin
      group_ready_q <= group_ready;
      core_alive_q <= 1'b1;
      core_ready_q <= core_alive_q & (&group_ready_q);
    end
  end

  assign rsp_valid = rsp_valid_q;
  assign rsp_rdata = rsp_rdata_q;
  assign core_ready = core_ready_q;

  assign timer_enable = control_q[0];
  assign loop_enable = control_q[1];
  assign gate_enable = control_q[2];
  assign slot_length = slot_length_q;
  assign update_point = update_point_q;
  assign burst_time = burst_time_q;
  assign sample_period = sample_period_q;
  assign gain_proportional = loop_gain_q[7:0];
  assign gain_integral = loop_gain_q[15:8];
  assign timer_set = timer_set_q;
  assign timer_set_count = wdata_q[12:0];
  assign timer_set_slot = wdata_q[18:16];

  assign estimate_request = estimate_request_q;
  assign estimate_high = address_q[2];
  assign estimate_index = address_q[10:3];
  assign schedule_request = schedule_request_q;
  assign schedule_write = write_q;
  assign schedule_high = address_q[2];
  assign schedule_index = address_q[10:3];
  assign schedule_wdata = wdata_q;
  assign config_request = config_request_q;
  assign config_write = write_q;
  assign config_group = address_q[13:12];
  assign config_address = address_q[11:2];
  assign config_wdata = wdata_q;

endmodule
