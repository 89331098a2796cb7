// Top level of the burst synchronizer with its four partitions.
module bsync_top (
  input  logic         clk,
  input  logic         aclk,
  input  logic         rst_n,
  input  logic         aresetn,

  // downlink streams
  input  logic         dl0_valid,
  input  logic [31:0]  dl0_data,
  input  logic         dl1_valid,
  input  logic [31:0]  dl1_data,
  input  logic         dl2_valid,
  input  logic [31:0]  dl2_data,
  input  logic         dl3_valid,
  input  logic [31:0]  dl3_data,

  // uplink
  input  logic         ul_in_valid,
  input  logic [127:0] ul_in_data,
  output logic         ul_out_valid,
  output logic [127:0] ul_out_data,

  // RF control
  output logic [32:0]  rf_gate,

  // feedthrough
  input  logic [159:0] ft_in,
  output logic [159:0] ft_out,

  // AXI4-Lite
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [15:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESETS
  logic core_rst_n;
  logic axi_rst_n;

  bsync_reset_sync #(
    .STAGES (2)
  ) u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  bsync_reset_sync #(
    .STAGES (2)
  ) u_axi_reset (
    .clk       (aclk),
    .rst_n_in  (aresetn),
    .test_mode (test_mode),
    .rst_n_out (axi_rst_n)
  );

  // FEEDTHROUGH
  bsync_feedthrough u_feedthrough (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .ft_in  (ft_in),
    .ft_out (ft_out)
  );

  // REGISTER UNIT AND AXI SLAVE
  logic               req_valid;
  logic               req_write;
  logic [15:0]        req_addr;
  logic [31:0]        req_wdata;
  logic               rsp_valid;
  logic [31:0]        rsp_rdata;
  logic               core_ready;
  logic [3:0]         group_ready;
  logic               timer_enable;
  logic               loop_enable;
  logic               gate_enable;
  logic [12:0]        slot_length;
  logic [12:0]        update_point;
  logic [12:0]        burst_time;
  logic [15:0]        sample_period;
  logic [7:0]         gain_proportional;
  logic [7:0]         gain_integral;
  logic               timer_set;
  logic [12:0]        timer_set_count;
  logic [2:0]         timer_set_slot;
  logic [12:0]        timer_count;
  logic [2:0]         timer_slot;
  logic signed [11:0] loop_error;
  logic signed [11:0] loop_integral;
  logic signed [10:0] loop_correction;
  logic [7:0]         loop_records;
  logic [15:0]        loop_updates;
  logic               update_skipped;
  logic               estimate_request;
  logic               estimate_high;
  logic [7:0]         estimate_index;
  logic               estimate_done;
  logic [31:0]        estimate_rdata;
  logic               schedule_request;
  logic               schedule_write;
  logic               schedule_high;
  logic [7:0]         schedule_index;
  logic [31:0]        schedule_wdata;
  logic               schedule_done;
  logic [31:0]        schedule_rdata;
  logic               config_request;
  logic               config_write;
  logic [1:0]         config_group;
  logic [9:0]         config_address;
  logic [31:0]        config_wdata;
  logic               config_done;
  logic [31:0]        config_rdata;

  bsync_axi_slave u_axi_slave (
    .aclk          (aclk),
    .aresetn_sync  (axi_rst_n),
    .clk           (clk),
    .rst_n_sync    (core_rst_n),
    .core_ready    (core_ready),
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
    .req_valid     (req_valid),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .rsp_valid     (rsp_valid),
    .rsp_rdata     (rsp_rdata)
  );

  bsync_register_unit u_registers (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .req_valid         (req_valid),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .rsp_valid         (rsp_valid),
    .rsp_rdata         (rsp_rdata),
    .core_ready        (core_ready),
    .group_ready       (group_ready),
    .timer_enable      (timer_enable),
    .loop_enable       (loop_enable),
    .gate_enable       (gate_enable),
    .slot_length       (slot_length),
    .update_point      (update_point),
    .burst_time        (burst_time),
    .sample_period     (sample_period),
    .gain_proportional (gain_proportional),
    .gain_integral     (gain_integral),
    .timer_set         (timer_set),
    .timer_set_count   (timer_set_count),
    .timer_set_slot    (timer_set_slot),
    .timer_count       (timer_count),
    .timer_slot        (timer_slot),
    .loop_error        (loop_error),
    .loop_integral     (loop_integral),
    .loop_correction   (loop_correction),
    .loop_records      (loop_records),
    .loop_updates      (loop_updates),
    .update_skipped    (update_skipped),
    .estimate_request  (estimate_request),
    .estimate_high     (estimate_high),
    .estimate_index    (estimate_index),
    .estimate_done     (estimate_done),
    .estimate_rdata    (estimate_rdata),
    .schedule_request  (schedule_request),
    .schedule_write    (schedule_write),
    .schedule_high     (schedule_high),
    .schedule_index    (schedule_index),
    .schedule_wdata    (schedule_wdata),
    .schedule_done     (schedule_done),
    .schedule_rdata    (schedule_rdata),
    .config_request    (config_request),
    .config_write      (config_write),
    .config_group      (config_group),
    .config_address    (config_address),
    .config_wdata      (config_wdata),
    .config_done       (config_done),
    .config_rdata      (config_rdata)
  );

  // SLOT TIMER
  logic               correction_apply;
  logic               update_trigger;
  logic [2:0]         update_slot;
  logic signed [11:0] update_corrections;
  logic [2:0]         correction_slot;
  logic               prefetch_start;
  logic               prefetch_restart;
  logic [12:0]        view_count;
  logic [2:0]         view_slot;
  logic               view_below_half;
  logic signed [14:0] view_last;
  logic [3:0][12:0]   point_count;
  logic [3:0]         point_last_cycle;

  bsync_slot_timer u_slot_timer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .timer_enable       (timer_enable),
    .slot_length        (slot_length),
    .update_point       (update_point),
    .timer_set          (timer_set),
    .timer_set_count    (timer_set_count),
    .timer_set_slot     (timer_set_slot),
    .correction_apply   (correction_apply),
    .correction         (loop_correction),
    .correction_slot    (correction_slot),
    .count              (timer_count),
    .slot               (timer_slot),
    .update_trigger     (update_trigger),
    .update_slot        (update_slot),
    .update_corrections (update_corrections),
    .prefetch_start     (prefetch_start),
    .prefetch_restart   (prefetch_restart),
    .view_count         (view_count),
    .view_slot          (view_slot),
    .view_below_half    (view_below_half),
    .view_last          (view_last),
    .point_count        (point_count),
    .point_last_cycle   (point_last_cycle)
  );

  // DOWNLINK STREAMS
  logic [3:0]        dl_valid;
  logic [3:0][31:0]  dl_data;
  logic [3:0]        smp_valid;
  logic [3:0][31:0]  smp_data;
  logic [3:0]        stamp_valid;
  logic [3:0][2:0]   stamp_slot;
  logic [3:0][13:0]  stamp_value;

  assign dl_valid = {dl3_valid, dl2_valid, dl1_valid, dl0_valid};
  assign dl_data = {dl3_data, dl2_data, dl1_data, dl0_data};

  for (genvar g = 0; g < 4; g++) begin : g_downlink
    bsync_downlink_port u_port (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .test_mode       (test_mode),
      .dl_valid        (dl_valid[g]),
      .dl_data         (dl_data[g]),
      .view_count      (view_count),
      .view_slot       (view_slot),
      .view_below_half (view_below_half),
      .view_last       (view_last),
      .smp_valid       (smp_valid[g]),
      .smp_data        (smp_data[g]),
      .stamp_valid     (stamp_valid[g]),
      .stamp_slot      (stamp_slot[g]),
      .stamp_value     (stamp_value[g])
    );
  end

  // TIME STAMPS
  logic [1:0]         stamp_read_stream;
  logic [2:0]         stamp_read_slot;
  logic signed [13:0] stamp_read_value;

  bsync_time_stamps u_time_stamps (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .stamp_valid (stamp_valid),
    .stamp_slot  (stamp_slot),
    .stamp_value (stamp_value),
    .read_stream (stamp_read_stream),
    .read_slot   (stamp_read_slot),
    .read_value  (stamp_read_value)
  );

  // ESTIMATE QUEUES
  logic [3:0]       est_valid;
  logic [3:0][63:0] est_data;
  logic [3:0]       head_valid;
  logic [3:0][51:0] head_data;
  logic [3:0]       head_pop;

  for (genvar g = 0; g < 4; g++) begin : g_queue
    bsync_estimate_queue u_queue (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .test_mode  (test_mode),
      .est_valid  (est_valid[g]),
      .est_data   (est_data[g][51:0]),
      .head_valid (head_valid[g]),
      .head_data  (head_data[g]),
      .pop        (head_pop[g])
    );
  end

  logic        loop_ready;
  logic        record_valid;
  logic [1:0]  record_stream;
  logic [51:0] record_data;

  bsync_record_arbiter u_arbiter (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .pop           (head_pop),
    .loop_ready    (loop_ready),
    .record_valid  (record_valid),
    .record_stream (record_stream),
    .record_data   (record_data)
  );

  // FRAME-TIMING LOOP
  bsync_timing_loop u_timing_loop (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .loop_enable        (loop_enable),
    .sample_period      (sample_period),
    .burst_time         (burst_time),
    .gain_proportional  (gain_proportional),
    .gain_integral      (gain_integral),
    .record_valid       (record_valid),
    .record_stream      (record_stream),
    .record_data        (record_data),
    .loop_ready         (loop_ready),
    .stamp_stream       (stamp_read_stream),
    .stamp_slot         (stamp_read_slot),
    .stamp_value        (stamp_read_value),
    .timer_set          (timer_set),
    .timer_set_slot     (timer_set_slot),
    .update_trigger     (update_trigger),
    .update_slot        (update_slot),
    .update_corrections (update_corrections),
    .correction_apply   (correction_apply),
    .correction         (loop_correction),
    .correction_slot    (correction_slot),
    .status_error       (loop_error),
    .status_integral    (loop_integral),
    .status_records     (loop_records),
    .status_updates     (loop_updates),
    .update_skipped     (update_skipped)
  );

  // ESTIMATE STORE
  // Word 8 * carrier + slot, with the global carrier number in bits 56:52.
  logic [4:0]  record_carrier;
  logic [7:0]  record_index;
  logic [63:0] record_word;

  assign record_carrier = {record_stream, record_data[2:0]};
  assign record_index = {record_carrier, record_data[5:3]};
  assign record_word = {7'd0, record_carrier, record_data};

  bsync_estimate_store u_estimate_store (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .record_write (record_valid),
    .record_index (record_index),
    .record_word  (record_word),
    .read_request (estimate_request),
    .read_high    (estimate_high),
    .read_index   (estimate_index),
    .read_done    (estimate_done),
    .read_data    (estimate_rdata)
  );

  // GATE SCHEDULE
  logic [31:0][12:0] next_on;
  logic [31:0][12:0] next_off;
  logic [31:0][7:0]  next_step;
  logic [31:0]       next_enable;
  logic [31:0]       next_valid;
  logic [31:0]       late_word;

  bsync_gate_schedule u_gate_schedule (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .prefetch_start   (prefetch_start),
    .prefetch_restart (prefetch_restart),
    .timer_slot       (timer_slot),
    .request          (schedule_request),
    .request_write    (schedule_write),
    .request_high     (schedule_high),
    .request_index    (schedule_index),
    .request_wdata    (schedule_wdata),
    .done             (schedule_done),
    .rdata            (schedule_rdata),
    .next_on          (next_on),
    .next_off         (next_off),
    .next_step        (next_step),
    .next_enable      (next_enable),
    .next_valid       (next_valid),
    .late_word        (late_word)
  );

  // SWITCHING POINTS AND RF CONTROL
  logic [31:0]      carrier_open;
  logic [31:0][8:0] carrier_gain;

  bsync_switch_points u_switch_points (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .gate_enable     (gate_enable),
    .view_count      (point_count),
    .view_last_cycle (point_last_cycle),
    .next_on         (next_on),
    .next_off        (next_off),
    .next_step       (next_step),
    .next_enable     (next_enable),
    .next_valid      (next_valid),
    .late_word       (late_word),
    .open            (carrier_open),
    .gain            (carrier_gain)
  );

  bsync_rf_control u_rf_control (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .open    (carrier_open),
    .gain    (carrier_gain),
    .rf_gate (rf_gate)
  );

  // UPLINK GATE
  bsync_uplink_gate u_uplink_gate (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .ul_in_valid  (ul_in_valid),
    .ul_in_data   (ul_in_data),
    .gain         (carrier_gain),
    .ul_out_valid (ul_out_valid),
    .ul_out_data  (ul_out_data)
  );

  // CONFIGURATION BUS
  logic [3:0]       cfg_valid;
  logic [3:0]       cfg_write;
  logic [3:0][9:0]  cfg_addr;
  logic [3:0][31:0] cfg_wdata;
  logic [3:0]       cfg_rvalid;
  logic [3:0][31:0] cfg_rdata;

  bsync_config_bus u_config_bus (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .request         (config_request),
    .request_write   (config_write),
    .request_group   (config_group),
    .request_address (config_address),
    .request_wdata   (config_wdata),
    .done            (config_done),
    .rdata           (config_rdata),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata)
  );

  // PARTITIONS
  // Scan chain i runs through segment i of groups 0 to 3 in order. Each
  // partition has a clock tree of its own, so every link that leaves one
  // passes a lockup latch. The layout flow stitches the top's own segment
  // between the last latch and scan_out.
  logic [3:0][7:0] group_scan_out;
  logic [4:0][7:0] scan_link;

  assign scan_link[0] = scan_in;

  bsync_group u_group0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .ready      (group_ready[0]),
    .smp_valid  (smp_valid[0]),
    .smp_data   (smp_data[0]),
    .est_valid  (est_valid[0]),
    .est_data   (est_data[0]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_write  (cfg_write[0]),
    .cfg_addr   (cfg_addr[0]),
    .cfg_wdata  (cfg_wdata[0]),
    .cfg_rvalid (cfg_rvalid[0]),
    .cfg_rdata  (cfg_rdata[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_link[0]),
    .scan_out   (group_scan_out[0])
  );

  bsync_lockup_latch #(.WIDTH(8)) u_group0_scan (
    .clk (clk),
    .d   (group_scan_out[0]),
    .q   (scan_link[1])
  );

  bsync_group u_group1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .ready      (group_ready[1]),
    .smp_valid  (smp_valid[1]),
    .smp_data   (smp_data[1]),
    .est_valid  (est_valid[1]),
    .est_data   (est_data[1]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_write  (cfg_write[1]),
    .cfg_addr   (cfg_addr[1]),
    .cfg_wdata  (cfg_wdata[1]),
    .cfg_rvalid (cfg_rvalid[1]),
    .cfg_rdata  (cfg_rdata[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_link[1]),
    .scan_out   (group_scan_out[1])
  );

  bsync_lockup_latch #(.WIDTH(8)) u_group1_scan (
    .clk (clk),
    .d   (group_scan_out[1]),
    .q   (scan_link[2])
  );

  bsync_group u_group2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .ready      (group_ready[2]),
    .smp_valid  (smp_valid[2]),
    .smp_data   (smp_data[2]),
    .est_valid  (est_valid[2]),
    .est_data   (est_data[2]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_write  (cfg_write[2]),
    .cfg_addr   (cfg_addr[2]),
    .cfg_wdata  (cfg_wdata[2]),
    .cfg_rvalid (cfg_rvalid[2]),
    .cfg_rdata  (cfg_rdata[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_link[2]),
    .scan_out   (group_scan_out[2])
  );

  bsync_lockup_latch #(.WIDTH(8)) u_group2_scan (
    .clk (clk),
    .d   (group_scan_out[2]),
    .q   (scan_link[3])
  );

  bsync_group u_group3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .ready      (group_ready[3]),
    .smp_valid  (smp_valid[3]),
    .smp_data   (smp_data[3]),
    .est_valid  (est_valid[3]),
    .est_data   (est_data[3]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_write  (cfg_write[3]),
    .cfg_addr   (cfg_addr[3]),
    .cfg_wdata  (cfg_wdata[3]),
    .cfg_rvalid (cfg_rvalid[3]),
    .cfg_rdata  (cfg_rdata[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_link[3]),
    .scan_out   (group_scan_out[3])
  );

  bsync_lockup_latch #(.WIDTH(8)) u_group3_scan (
    .clk (clk),
    .d   (group_scan_out[3]),
    .q   (scan_link[4])
  );

  assign scan_out = scan_link[4];

endmodule
