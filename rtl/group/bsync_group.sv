// Partition serving eight carriers, from sample stream to estimate records.
module bsync_group #(
`ifdef BSYNC_LANES
  parameter int LANES = `BSYNC_LANES
`else
  parameter int LANES = 4
`endif
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        ready,
  input  logic        smp_valid,
  input  logic [31:0] smp_data,
  output logic        est_valid,
  output logic [63:0] est_data,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESET
  // One more flop on the top's synchronized reset, bypassed in test mode.
  logic reset_n;

  bsync_reset_sync #(
    .STAGES (1)
  ) u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (reset_n)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

  // SCAN
  // Chains are stitched by the layout flow, which also takes scan_en and scan_in.
  assign scan_out = '0;

  // INPUT PIN REGISTERS
  logic        pin_smp_valid;
  logic [31:0] pin_smp_data;
  logic        pin_cfg_valid;
  logic        pin_cfg_write;
  logic [9:0]  pin_cfg_addr;
  logic [31:0] pin_cfg_wdata;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pin_smp_valid <= 1'b0;
      pin_cfg_valid <= 1'b0;
    end else begin
      pin_smp_valid <= smp_valid;
      pin_cfg_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_smp_data <= smp_data;
    pin_cfg_write <= cfg_write;
    pin_cfg_addr <= cfg_addr;
    pin_cfg_wdata <= cfg_wdata;
  end

  // SAMPLE INPUT
  logic        wr_valid;
  logic [10:0] wr_addr;
  logic [47:0] wr_data;
  logic [2:0]  wr_carrier;
  logic [7:0]  wr_word;
  logic        strobe;
  logic [2:0]  strobe_slot;
  logic        drop;

  bsync_sample_input u_sample_input (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_mode   (test_mode),
    .smp_valid   (pin_smp_valid),
    .smp_data    (pin_smp_data),
    .wr_valid    (wr_valid),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .wr_carrier  (wr_carrier),
    .wr_word     (wr_word),
    .strobe      (strobe),
    .strobe_slot (strobe_slot),
    .drop        (drop)
  );

  // BURST BUFFER
  logic        rd_valid;
  logic [10:0] rd_addr;
  logic [7:0]  rd_word;
  logic        rd_grant;
  logic [47:0] rd_data;

  bsync_burst_buffer u_burst_buffer (
    .clk      (clk),
    .rst_n    (reset_n),
    .wr_valid (wr_valid),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .rd_valid (rd_valid),
    .rd_addr  (rd_addr),
    .rd_grant (rd_grant),
    .rd_data  (rd_data)
  );

  // SEARCH CONTROL
  logic        search_enable;
  logic [23:0] tsc_flat;
  logic [55:0] window_flat;
  logic        next_valid;
  logic [10:0] next_base;
  logic [6:0]  next_window;
  logic [2:0]  next_tsc;
  logic [2:0]  next_carrier;
  logic [2:0]  next_slot;
  logic        next_overrun;
  logic        next_parity;
  logic        record_parity;
  logic        take;
  logic        search_end;
  logic        late_valid;
  logic        late_value;
  logic [12:0] elapsed;
  logic        overrun_pulse;
  logic        busy;
  logic [7:0]  queued;

  bsync_search_control u_search_control (
    .clk           (clk),
    .rst_n         (reset_n),
    .test_mode     (test_mode),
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
    .next_parity   (next_parity),
    .take          (take),
    .rd_grant      (rd_grant),
    .rd_word       (rd_word),
    .search_end    (search_end),
    .late_valid    (late_valid),
    .late_value    (late_value),
    .record_parity (record_parity),
    .elapsed       (elapsed),
    .overrun_pulse (overrun_pulse),
    .busy          (busy),
    .queued        (queued)
  );

  // LAG CORRELATOR
  logic               res_valid;
  logic               res_first;
  logic               res_last;
  logic [5:0]         res_lag;
  logic signed [15:0] res_c1_re;
  logic signed [15:0] res_c1_im;
  logic signed [15:0] res_c2_re;
  logic signed [15:0] res_c2_im;
  logic [27:0]        res_energy;
  logic [2:0]         ctx_carrier;
  logic [2:0]         ctx_slot;
  logic [6:0]         ctx_window;
  logic               ctx_overrun;
  logic               ctx_late;
  logic               ctx_parity;

  bsync_lag_correlator #(
    .LANES (LANES)
  ) u_lag_correlator (
    .clk          (clk),
    .rst_n        (reset_n),
    .test_mode    (test_mode),
    .next_valid   (next_valid),
    .next_base    (next_base),
    .next_window  (next_window),
    .next_tsc     (next_tsc),
    .next_carrier (next_carrier),
    .next_slot    (next_slot),
    .next_overrun (next_overrun),
    .next_parity  (next_parity),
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
    .ctx_late     (ctx_late),
    .ctx_parity   (ctx_parity)
  );

  // PEAK PICKER
  logic               pick_valid;
  logic [2:0]         pick_carrier;
  logic [2:0]         pick_slot;
  logic [6:0]         pick_window;
  logic               pick_overrun;
  logic               pick_late;
  logic [5:0]         pick_lag;
  logic               pick_edge;
  logic [33:0]        pick_power;
  logic [27:0]        pick_energy;
  logic signed [15:0] pick_c1_re;
  logic signed [15:0] pick_c1_im;
  logic signed [15:0] pick_c2_re;
  logic signed [15:0] pick_c2_im;
  logic               tap_write;
  logic [5:0]         tap_index;
  logic [63:0]        tap_word;

  bsync_peak_picker #(
    .LANES (LANES)
  ) u_peak_picker (
    .clk          (clk),
    .rst_n        (reset_n),
    .test_mode    (test_mode),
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
    .ctx_parity   (ctx_parity),
    .pick_valid   (pick_valid),
    .pick_carrier (pick_carrier),
    .pick_slot    (pick_slot),
    .pick_window  (pick_window),
    .pick_overrun (pick_overrun),
    .pick_late    (pick_late),
    .pick_parity  (record_parity),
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

  // FREQUENCY ESTIMATOR
  logic        freq_valid;
  logic [11:0] freq;

  bsync_freq_estimator u_freq_estimator (
    .clk        (clk),
    .rst_n      (reset_n),
    .test_mode  (test_mode),
    .start      (pick_valid),
    .c1_re      (pick_c1_re),
    .c1_im      (pick_c1_im),
    .c2_re      (pick_c2_re),
    .c2_im      (pick_c2_im),
    .freq_valid (freq_valid),
    .freq       (freq)
  );

  // TAP STORE
  logic        tap_read;
  logic [5:0]  tap_read_index;
  logic        tap_read_valid;
  logic [63:0] tap_read_word;

  bsync_tap_store u_tap_store (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_mode   (test_mode),
    .write       (tap_write),
    .write_index (tap_index),
    .write_word  (tap_word),
    .read        (tap_read),
    .read_index  (tap_read_index),
    .read_valid  (tap_read_valid),
    .read_word   (tap_read_word)
  );

  // ESTIMATE OUTPUT
  logic        record_valid;
  logic [63:0] record_data;
  logic        late_record;
  logic [7:0]  threshold;

  bsync_estimate_output u_estimate_output (
    .clk          (clk),
    .rst_n        (reset_n),
    .test_mode    (test_mode),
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
    .est_valid    (record_valid),
    .est_data     (record_data),
    .late_record  (late_record)
  );

  // GROUP REGISTERS
  logic        reply_valid;
  logic [31:0] reply_data;

  bsync_group_regs #(
    .LANES (LANES)
  ) u_group_regs (
    .clk            (clk),
    .rst_n          (reset_n),
    .test_mode      (test_mode),
    .cfg_valid      (pin_cfg_valid),
    .cfg_write      (pin_cfg_write),
    .cfg_addr       (pin_cfg_addr),
    .cfg_wdata      (pin_cfg_wdata),
    .cfg_rvalid     (reply_valid),
    .cfg_rdata      (reply_data),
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

  // OUTPUT PIN REGISTERS
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      est_valid <= 1'b0;
      est_data <= '0;
      cfg_rvalid <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      est_valid <= record_valid;
      est_data <= record_data;
      cfg_rvalid <= reply_valid;
      cfg_rdata <= reply_data;
    end
  end

endmodule
