// Booth partial products of sample times gain, reduced to carry-save form.
module bsync_gain_multiplier (
  input  logic signed [11:0] sample,
  input  logic [4:0]         negative,     // Booth digit signs
  input  logic [4:0]         one,          // digit magnitude 1
  input  logic [4:0]         two,          // digit magnitude 2
  output logic [11:0]        sum_high,     // product bits 19:8 as sum and carry
  output logic [11:0]        carry_high,
  output logic               low_carry     // carry from product bits 7:0 into bit 8
);

  // PARTIAL PRODUCTS
  // Rows are taken modulo 2^20, which holds every product of a 12-bit sample and a gain
  // up to 256. A negative digit adds the inverted row plus one at the row's weight.
  logic signed [19:0] single;
  logic signed [19:0] double;
  logic [19:0]        row [6];

  assign single = 20'(sample);
  assign double = single <<< 1;

  for (genvar d = 0; d < 5; d++) begin : g_digit
    logic [19:0] magnitude;

    assign magnitude = one[d] ? single : (two[d] ? double : 20'd0);
    assign row[d] = (magnitude ^ {20{negative[d]}}) << (2 * d);
  end

  assign row[5] = {11'd0, negative[4], 1'b0, negative[3], 1'b0, negative[2], 1'b0, negative[1], 1'b0, negative[0]};

  // CARRY-SAVE TREE
  logic [19:0] sum_first;
  logic [19:0] carry_first;
  logic [19:0] sum_second;
  logic [19:0] carry_second;
  logic [19:0] sum_third;
  logic [19:0] carry_third;
  logic [19:0] sum_final;
  logic [19:0] carry_final;

  assign sum_first = row[0] ^ row[1] ^ row[2];
  assign carry_first = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
  assign sum_second = row[3] ^ row[4] ^ row[5];
  assign carry_second = ((row[3] & row[4]) | (row[3] & row[5]) | (row[4] & row[5])) << 1;
  assign sum_third = sum_first ^ carry_first ^ sum_second;
  assign carry_third = ((sum_first & carry_first) | (sum_first & sum_second) | (carry_first & sum_second)) << 1;
  assign sum_final = sum_third ^ carry_third ^ carry_second;
  assign carry_final = ((sum_third & carry_third) | (sum_third & carry_second) | (carry_third & carry_second)) << 1;

  // OUTPUT SPLIT
  logic [8:0] low_sum;

  assign low_sum = {1'b0, sum_final[7:0]} + {1'b0, carry_final[7:0]};
  assign sum_high = sum_final[19:8];
  assign carry_high = carry_final[19:8];
  assign low_carry = low_sum[8];

endmodule
