// Radix-4 Booth multiplier that retires two multiplier bits per cycle.
module bsync_sequential_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [16:0] multiplicand,
  input  logic signed [13:0] multiplier,
  output logic               done,
  output logic signed [30:0] product
);

  logic signed [16:0] multiplicand_q;
  logic signed [19:0] high_q;          // running partial product, shifted right
  logic [13:0]        low_q;           // multiplier bits out, product bits in
  logic               previous_q;      // Booth overlap bit
  logic [2:0]         step_q;
  logic               busy_q;
  logic               done_q;

  // DIGIT SELECT
  // A negative digit adds the inverted magnitude plus one, so no separate negation is built.
  logic [2:0]         digit;
  logic               negative;
  logic               one;
  logic               two;
  logic signed [19:0] single;
  logic signed [19:0] magnitude;
  logic signed [19:0] sum;

  assign digit = {low_q[1:0], previous_q};
  assign negative = digit[2] & ~(digit[1] & digit[0]);
  assign one = digit[1] ^ digit[0];
  assign two = (digit == 3'b011) | (digit == 3'b100);
  assign single = 20'(multiplicand_q);
  assign magnitude = one ? single : (two ? (single <<< 1) : 20'sd0);
  assign sum = high_q + (magnitude ^ {20{negative}}) + 20'(negative);

  // STEPS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplicand_q <= '0;
      high_q <= '0;
      low_q <= '0;
      previous_q <= 1'b0;
      step_q <= '0;
      busy_q <= 1'b0;
      done_q <= 1'b0;
    end else if (start) begin
      multiplicand_q <= multiplicand;
      high_q <= '0;
      low_q <= multiplier;
      previous_q <= 1'b0;
      step_q <= '0;
      busy_q <= 1'b1;
      done_q <= 1'b0;
    end else begin
      done_q <= busy_q & (step_q == 3'd6);
      if (busy_q) begin
        high_q <= sum >>> 2;
        low_q <= {sum[1:0], low_q[13:2]};
        previous_q <= low_q[1];
        step_q <= step_q + 3'd1;
        busy_q <= step_q != 3'd6;
      end
    end
  end

  assign done = done_q;
  assign product = 31'({high_q, low_q});

endmodule
