// Uplink gate that scales each sample by its carrier's ramp gain in four stages.
module bsync_uplink_gate (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // west port
  input  logic             ul_in_valid,
  input  logic [127:0]     ul_in_data,

  // carrier gains
  input  logic [31:0][8:0] gain,

  // east port
  output logic             ul_out_valid,
  output logic [127:0]     ul_out_data
);

  // R1 WEST PORT REGISTER
  logic         input_valid_q;
  logic [127:0] input_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
      input_data_q <= '0;
    end else begin
      input_valid_q <= ul_in_valid;
      input_data_q <= ul_in_data;
    end
  end

  // R2 MULTIPLIER INPUTS
  // Each sample's gain is chosen by its carrier field and Booth-recoded ahead of R2.
  logic             multiply_valid_q;
  logic             multiply_clock;
  logic [3:0][11:0] multiply_i_q;
  logic [3:0][11:0] multiply_q_q;
  logic [3:0][7:0]  multiply_tag_q;      // carrier and reserved bits
  logic [3:0][4:0]  multiply_negative_q;
  logic [3:0][4:0]  multiply_one_q;
  logic [3:0][4:0]  multiply_two_q;
  logic [3:0][4:0]  digit_negative;
  logic [3:0][4:0]  digit_one;
  logic [3:0][4:0]  digit_two;

  for (genvar k = 0; k < 4; k++) begin : g_select
    logic [4:0]  carrier;
    logic [8:0]  selected_gain;
    logic [10:0] padded_gain;

    assign carrier = input_data_q[32 * k + 28 : 32 * k + 24];
    assign selected_gain = gain[carrier];
    assign padded_gain = {1'b0, selected_gain, 1'b0};

    for (genvar d = 0; d < 5; d++) begin : g_recode
      logic [2:0] bits;

      assign bits = padded_gain[2 * d + 2 : 2 * d];
      assign digit_negative[k][d] = bits[2] & ~(bits[1] & bits[0]);
      assign digit_one[k][d] = bits[1] ^ bits[0];
      assign digit_two[k][d] = (bits == 3'b100) | (bits == 3'b011);
    end
  end

  bsync_clock_gate u_multiply_gate (
    .clk       (clk),
    .enable    (input_valid_q),
    .test_mode (test_mode),
    .gclk      (multiply_clock)
  );

  always_ff @(posedge multiply_clock or negedge rst_n) begin
    if (!rst_n) begin
      multiply_i_q <= '0;
      multiply_q_q <= '0;
      multiply_tag_q <= '0;
      multiply_negative_q <= '0;
      multiply_one_q <= '0;
      multiply_two_q <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        multiply_i_q[k] <= input_data_q[32 * k +: 12];
        multiply_q_q[k] <= input_data_q[32 * k + 12 +: 12];
        multiply_tag_q[k] <= input_data_q[32 * k + 24 +: 8];
      end
      multiply_negative_q <= digit_negative;
      multiply_one_q <= digit_one;
      multiply_two_q <= digit_two;
    end
  end

  // MULTIPLY
  logic [3:0][11:0] i_sum;
  logic [3:0][11:0] i_carry;
  logic [3:0]       i_low_carry;
  logic [3:0][11:0] q_sum;
  logic [3:0][11:0] q_carry;
  logic [3:0]       q_low_carry;

  for (genvar k = 0; k < 4; k++) begin : g_multiply
    bsync_gain_multiplier u_in_phase (
      .sample     (multiply_i_q[k]),
      .negative   (multiply_negative_q[k]),
      .one        (multiply_one_q[k]),
      .two        (multiply_two_q[k]),
      .sum_high   (i_sum[k]),
      .carry_high (i_carry[k]),
      .low_carry  (i_low_carry[k])
    );

    bsync_gain_multiplier u_quadrature (
      .sample     (multiply_q_q[k]),
      .negative   (multiply_negative_q[k]),
      .one        (multiply_one_q[k]),
      .two        (multiply_two_q[k]),
      .sum_high   (q_sum[k]),
      .carry_high (q_carry[k]),
      .low_carry  (q_low_carry[k])
    );
  end

  // R3 PRODUCTS IN CARRY-SAVE FORM
  // The last carry-propagate add sits after R3, where the hop to the east port leaves time for it.
  logic             product_valid_q;
  logic             product_clock;
  logic [3:0][11:0] product_i_sum_q;
  logic [3:0][11:0] product_i_carry_q;
  logic [3:0]       product_i_low_q;
  logic [3:0][11:0] product_q_sum_q;
  logic [3:0][11:0] product_q_carry_q;
  logic [3:0]       product_q_low_q;
  logic [3:0][7:0]  product_tag_q;

  bsync_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (multiply_valid_q),
    .test_mode (test_mode),
    .gclk      (product_clock)
  );

  always_ff @(posedge product_clock or negedge rst_n) begin
    if (!rst_n) begin
      product_i_sum_q <= '0;
      product_i_carry_q <= '0;
      product_i_low_q <= '0;
      product_q_sum_q <= '0;
      product_q_carry_q <= '0;
      product_q_low_q <= '0;
      product_tag_q <= '0;
    end else begin
      product_i_sum_q <= i_sum;
      product_i_carry_q <= i_carry;
      product_i_low_q <= i_low_carry;
      product_q_sum_q <= q_sum;
      product_q_carry_q <= q_carry;
      product_q_low_q <= q_low_carry;
      product_tag_q <= multiply_tag_q;
    end
  end

  // FINAL ADD
  logic [127:0] scaled_data;

  for (genvar k = 0; k < 4; k++) begin : g_final
    assign scaled_data[32 * k +: 12] = product_i_sum_q[k] + product_i_carry_q[k] + 12'(product_i_low_q[k]);
    assign scaled_data[32 * k + 12 +: 12] = product_q_sum_q[k] + product_q_carry_q[k] + 12'(product_q_low_q[k]);
    assign scaled_data[32 * k + 24 +: 8] = product_tag_q[k];
  end

  // VALIDS AND R4 EAST PORT REGISTER
  logic         output_valid_q;
  logic [127:0] output_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid_q <= 1'b0;
      product_valid_q <= 1'b0;
      output_valid_q <= 1'b0;
      output_data_q <= '0;
    end else begin
      multiply_valid_q <= input_valid_q;
      product_valid_q <= multiply_valid_q;
      output_valid_q <= product_valid_q;
      output_data_q <= scaled_data;
    end
  end

  assign ul_out_valid = output_valid_q;
  assign ul_out_data = output_data_q;

endmodule
