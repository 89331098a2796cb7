// Frequency estimate: the angle of C2 conj(C1) at the chosen lag.
module bsync_freq_estimator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               start,
  input  logic signed [15:0] c1_re,
  input  logic signed [15:0] c1_im,
  input  logic signed [15:0] c2_re,
  input  logic signed [15:0] c2_im,
  output logic               freq_valid,
  output logic        [11:0] freq
);

  // PRODUCT SCHEDULE
  // One multiplier takes the four products in turn:
  // Pr = C2r C1r + C2i C1i, then Pi = C2i C1r - C2r C1i.
  logic               running;
  logic         [1:0] round;
  logic               product_done;
  logic               next_round;
  logic               round_start;
  logic         [1:0] operand_round;
  logic signed [15:0] factor;
  logic signed [15:0] operand;
  logic signed [31:0] product;

  assign next_round = product_done && (round != 2'd3);
  assign round_start = start || next_round;
  assign operand_round = start ? 2'd0 : round + 2'd1;
  assign factor = operand_round[0] ? c1_im : c1_re;

  always_comb begin
    case (operand_round)
      2'd0:    operand = c2_re;
      2'd1:    operand = c2_im;
      2'd2:    operand = c2_im;
      default: operand = c2_re;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      round <= '0;
    end else if (start) begin
      running <= 1'b1;
      round <= '0;
    end else if (product_done) begin
      running <= (round != 2'd3);
      round <= round + 2'd1;
    end
  end

  bsync_booth_multiplier u_multiplier (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .start        (round_start),
    .multiplier   (factor),
    .multiplicand (operand),
    .done         (product_done),
    .product      (product)
  );

  // PRODUCT SUMS
  logic               sum_clk;
  logic signed [32:0] real_sum;
  logic signed [32:0] imag_sum;
  logic               angle_start;

  bsync_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (product_done),
    .test_mode (test_mode),
    .gclk      (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    case (round)
      2'd0:    real_sum <= 33'(product);
      2'd1:    real_sum <= real_sum + 33'(product);
      2'd2:    imag_sum <= 33'(product);
      default: imag_sum <= imag_sum - 33'(product);
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle_start <= 1'b0;
    end else begin
      angle_start <= product_done && running && (round == 2'd3);
    end
  end

  // ANGLE
  bsync_cordic u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .start     (angle_start),
    .x         (real_sum),
    .y         (imag_sum),
    .done      (freq_valid),
    .angle     (freq)
  );

endmodule
