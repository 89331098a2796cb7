// Correlator lane with the half-correlation and energy sums of one lag per pass.
module bsync_correlator_lane (
  input  logic               clk,
  input  logic               test_mode,
  input  logic               take_valid,           // window stage, lane in use
  input  logic        [47:0] take_even,            // {energy, q, i} for a pass at an even lag
  input  logic        [47:0] take_odd,
  input  logic               take_odd_pass,
  input  logic         [1:0] take_rotate,
  input  logic               take_restart,         // first symbol of a half
  input  logic               take_restart_energy,  // first symbol of the sequence
  input  logic               add_valid,            // operand stage, lane in use
  input  logic               hold_first,
  input  logic               hold_second,
  output logic signed [15:0] c1_re,
  output logic signed [15:0] c1_im,
  output logic signed [15:0] c2_re,
  output logic signed [15:0] c2_im,
  output logic        [27:0] energy
);

  // OPERAND
  // The training symbol only swaps I and Q and flips signs. The sign flip
  // is an inversion here and a carry into the accumulator.
  logic        operand_clk;
  logic [47:0] picked;
  logic [11:0] pick_re;
  logic [11:0] pick_im;
  logic [11:0] operand_re;
  logic [11:0] operand_im;
  logic [23:0] operand_energy;
  logic        carry_re;
  logic        carry_im;
  logic        restart;
  logic        restart_energy;

  assign picked = take_odd_pass ? take_odd : take_even;
  assign pick_re = take_rotate[0] ? picked[23:12] : picked[11:0];
  assign pick_im = take_rotate[0] ? picked[11:0] : picked[23:12];

  bsync_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (take_valid),
    .test_mode (test_mode),
    .gclk      (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_re <= pick_re ^ {12{take_rotate[1]}};
    operand_im <= pick_im ^ {12{take_rotate[1] ^ take_rotate[0]}};
    operand_energy <= picked[47:24];
    carry_re <= take_rotate[1];
    carry_im <= take_rotate[1] ^ take_rotate[0];
    restart <= take_restart;
    restart_energy <= take_restart_energy;
  end

  // ACCUMULATORS
  // The restart and carry flags are kept in each lane, so the shared
  // control does not fan out to every accumulator bit.
  logic        sum_clk;
  logic [15:0] sum_re;
  logic [15:0] sum_im;
  logic [27:0] sum_energy;
  logic [15:0] base_re;
  logic [15:0] base_im;
  logic [27:0] base_energy;

  assign base_re = restart ? 16'd0 : sum_re;
  assign base_im = restart ? 16'd0 : sum_im;
  assign base_energy = restart_energy ? 28'd0 : sum_energy;

  bsync_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (add_valid),
    .test_mode (test_mode),
    .gclk      (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_re <= base_re + {{4{operand_re[11]}}, operand_re} + {15'd0, carry_re};
    sum_im <= base_im + {{4{operand_im[11]}}, operand_im} + {15'd0, carry_im};
    sum_energy <= base_energy + {4'd0, operand_energy};
  end

  // HOLD
  logic first_clk;
  logic second_clk;

  bsync_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (hold_first),
    .test_mode (test_mode),
    .gclk      (first_clk)
  );

  bsync_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (hold_second),
    .test_mode (test_mode),
    .gclk      (second_clk)
  );

  always_ff @(posedge first_clk) begin
    c1_re <= sum_re;
    c1_im <= sum_im;
  end

  always_ff @(posedge second_clk) begin
    c2_re <= sum_re;
    c2_im <= sum_im;
    energy <= sum_energy;
  end

endmodule
