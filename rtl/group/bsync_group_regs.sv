// Group registers on the configuration bus, with tap store read-back.
module bsync_group_regs #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic  [9:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,
  input  logic        overrun_pulse,
  input  logic        busy,
  input  logic  [7:0] queued,
  output logic        search_enable,
  output logic [23:0] tsc_flat,
  output logic [55:0] window_flat,
  output logic  [7:0] threshold,
  input  logic        late_record,
  output logic        tap_read,
  output logic  [5:0] tap_read_index,
  input  logic        tap_read_valid,
  input  logic [63:0] tap_read_word
);

  // DECODE
  logic is_control;
  logic is_threshold;
  logic is_overrun;
  logic is_late;
  logic is_status;
  logic is_lanes;
  logic is_carrier;
  logic is_taps;
  logic setting_write;
  logic read_request;

  assign is_control = (cfg_addr == 10'h000);
  assign is_threshold = (cfg_addr == 10'h001);
  assign is_overrun = (cfg_addr == 10'h002);
  assign is_late = (cfg_addr == 10'h003);
  assign is_status = (cfg_addr == 10'h004);
  assign is_lanes = (cfg_addr == 10'h005);
  assign is_carrier = (cfg_addr[9:3] == 7'b0000010);
  assign is_taps = (cfg_addr[9:7] == 3'b010);
  assign setting_write = cfg_valid && cfg_write && (is_control || is_threshold || is_carrier);
  assign read_request = cfg_valid && !cfg_write;

  // SETTINGS
  // The gates also open during reset, so that the reset values are taken
  // in simulation where the reset never falls.
  logic       setting_clk;
  logic [2:0] tsc [8];
  logic [6:0] window [8];

  bsync_clock_gate u_setting_gate (
    .clk       (clk),
    .enable    (setting_write || !rst_n),
    .test_mode (test_mode),
    .gclk      (setting_clk)
  );

  always_ff @(posedge setting_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_enable <= 1'b1;
      threshold <= 8'h40;
      for (int c = 0; c < 8; c++) begin
        tsc[c] <= 3'd0;
        window[c] <= 7'd45;
      end
    end else if (is_control) begin
      search_enable <= cfg_wdata[0];
    end else if (is_threshold) begin
      threshold <= cfg_wdata[7:0];
    end else begin
      tsc[cfg_addr[2:0]] <= cfg_wdata[2:0];
      window[cfg_addr[2:0]] <= cfg_wdata[14:8];
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_flat
    assign tsc_flat[3*c +: 3] = tsc[c];
    assign window_flat[7*c +: 7] = window[c];
  end

  // COUNTERS
  logic [15:0] overrun_count;
  logic [15:0] late_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_count <= '0;
      late_count <= '0;
    end else begin
      if (overrun_pulse && (overrun_count != 16'hffff)) begin
        overrun_count <= overrun_count + 16'd1;
      end
      if (late_record && (late_count != 16'hffff)) begin
        late_count <= late_count + 16'd1;
      end
    end
  end

  // TAP READ-BACK
  // TAPS_LO goes to the tap store and takes the high half into the holding
  // register with it. TAPS_HI answers from the holding register alone.
  logic        holding_clk;
  logic [31:0] holding;

  assign tap_read = read_request && is_taps && !cfg_addr[0];
  assign tap_read_index = cfg_addr[6:1];

  bsync_clock_gate u_holding_gate (
    .clk       (clk),
    .enable    (tap_read_valid),
    .test_mode (test_mode),
    .gclk      (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    holding <= tap_read_word[63:32];
  end

  // READ RESPONSE
  logic [31:0] read_value;
  logic        answer_now;
  logic        response_clk;

  always_comb begin
    read_value = '0;
    if (is_control) begin
      read_value[0] = search_enable;
    end
    if (is_threshold) begin
      read_value[7:0] = threshold;
    end
    if (is_overrun) begin
      read_value[15:0] = overrun_count;
    end
    if (is_late) begin
      read_value[15:0] = late_count;
    end
    if (is_status) begin
      read_value[0] = busy;
      read_value[15:8] = queued;
    end
    if (is_lanes) begin
      read_value[3:0] = 4'(LANES);
    end
    if (is_carrier) begin
      read_value[2:0] = tsc[cfg_addr[2:0]];
      read_value[14:8] = window[cfg_addr[2:0]];
    end
    if (is_taps) begin
      read_value = holding;
    end
  end

  assign answer_now = read_request && !tap_read;

  bsync_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (answer_now || tap_read_valid || !rst_n),
    .test_mode (test_mode),
    .gclk      (response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= tap_read_valid ? tap_read_word[31:0] : read_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
    end else begin
      cfg_rvalid <= answer_now || tap_read_valid;
    end
  end

endmodule
