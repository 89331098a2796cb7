// Estimate output: quality, detection and the 64-bit record of each search.
module bsync_estimate_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        pick_valid,
  input  logic  [2:0] pick_carrier,
  input  logic  [2:0] pick_slot,
  input  logic  [6:0] pick_window,
  input  logic        pick_overrun,
  input  logic        pick_late,
  input  logic  [5:0] pick_lag,
  input  logic        pick_edge,
  input  logic [33:0] pick_power,
  input  logic [27:0] pick_energy,
  input  logic        freq_valid,
  input  logic [11:0] freq,
  input  logic  [7:0] threshold,
  input  logic [12:0] elapsed,
  output logic        est_valid,
  output logic [63:0] est_data,
  output logic        late_record
);

  // QUALITY
  // floor(256 P / 26E) by restoring division, one quotient bit a cycle. The
  // first of the nine bits is set only when the quotient is 256 or more,
  // and the result is then 255. The picker gives power 0 and energy 1 for a
  // lag of zero energy, which yields 0.
  logic        dividing;
  logic  [3:0] division_step;
  logic        division_clk;
  logic [32:0] divisor;
  logic [33:0] remainder;
  logic  [8:0] quotient;
  logic [34:0] difference;
  logic        fits;
  logic [33:0] kept;
  logic  [7:0] quality;

  assign difference = {1'b0, remainder} - {2'b00, divisor};
  assign fits = !difference[34];
  assign kept = fits ? difference[33:0] : remainder;
  assign quality = quotient[8] ? 8'hff : quotient[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dividing <= 1'b0;
      division_step <= '0;
    end else if (pick_valid) begin
      dividing <= 1'b1;
      division_step <= '0;
    end else if (dividing) begin
      dividing <= (division_step != 4'd8);
      division_step <= division_step + 4'd1;
    end
  end

  bsync_clock_gate u_division_gate (
    .clk       (clk),
    .enable    (pick_valid || dividing),
    .test_mode (test_mode),
    .gclk      (division_clk)
  );

  always_ff @(posedge division_clk) begin
    if (pick_valid) begin
      divisor <= {1'b0, pick_energy, 4'd0} + {2'b00, pick_energy, 3'd0} + {4'd0, pick_energy, 1'b0};
      remainder <= pick_power;
      quotient <= '0;
    end else begin
      remainder <= {kept[32:0], 1'b0};
      quotient <= {quotient[7:0], fits};
    end
  end

  // RECORD
  // The record takes elapsed + 2: one cycle to this register and one to the
  // partition's pin register, so the field is the count at the pin.
  logic        record_clk;
  logic  [8:0] delay;
  logic [12:0] elapsed_at_pin;
  logic [51:0] record;

  assign delay = {1'b0, pick_window, 1'b0} + {3'd0, pick_lag};
  assign elapsed_at_pin = (elapsed >= 13'd8189) ? 13'd8191 : elapsed + 13'd2;

  bsync_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (freq_valid || !rst_n),
    .test_mode (test_mode),
    .gclk      (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      record <= '0;
    end else begin
      record <= {elapsed_at_pin, pick_late, pick_overrun, pick_edge, (quality >= threshold), quality, freq, delay, pick_slot, pick_carrier};
    end
  end

  assign est_data = {12'd0, record};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_valid <= 1'b0;
      late_record <= 1'b0;
    end else begin
      est_valid <= freq_valid;
      late_record <= freq_valid && pick_late;
    end
  end

endmodule
