// Sequential radix-4 Booth multiplier in product-select form, 16 x 16 signed in 8 steps.
module bsync_booth_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               start,
  input  logic signed [15:0] multiplier,
  input  logic signed [15:0] multiplicand,
  output logic               done,
  output logic signed [31:0] product
);

  // STEP CONTROL
  logic       busy;
  logic [2:0] step;
  logic       last_step;

  assign last_step = busy && (step == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      done <= 1'b0;
    end else begin
      done <= last_step;
      if (start) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        busy <= !last_step;
        step <= step + 3'd1;
      end
    end
  end

  // CANDIDATE PARTIAL PRODUCTS
  // Each step forms the partial product plus R, 2R, -R and -2R in parallel,
  // and the recoded multiplier bits only select among them and the plain
  // partial product ("Product Select Multiplier", Conway and Swartzlander,
  // section 2). The negative multiples are the inverted R or 2R with the
  // adder's carry input tied high. The partial product needs 18 bits: it
  // stays within 2^15 after each shift, so with 2R added it stays below 2^17.
  logic               data_clk;
  logic signed [17:0] single;
  logic signed [17:0] partial;
  logic        [16:0] shifter;
  logic signed [17:0] plus_single;
  logic signed [17:0] plus_double;
  logic signed [17:0] minus_single;
  logic signed [17:0] minus_double;
  logic signed [17:0] chosen;

  assign plus_single = partial + single;
  assign plus_double = partial + {single[16:0], 1'b0};
  assign minus_single = partial + ~single + 18'sd1;
  assign minus_double = partial + ~{single[16:0], 1'b0} + 18'sd1;

  always_comb begin
    case (shifter[2:0])
      3'b001, 3'b010: chosen = plus_single;
      3'b011:         chosen = plus_double;
      3'b100:         chosen = minus_double;
      3'b101, 3'b110: chosen = minus_single;
      default:        chosen = partial;
    endcase
  end

  // PRODUCT REGISTERS
  // The shifter starts as the multiplier with a zero below it. Each step
  // moves it two places down and fills the top with the two low bits of the
  // new partial product, so after 8 steps it holds the low product half.
  bsync_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (start || busy),
    .test_mode (test_mode),
    .gclk      (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (start) begin
      single <= {{2{multiplicand[15]}}, multiplicand};
      partial <= '0;
      shifter <= {multiplier, 1'b0};
    end else begin
      partial <= chosen >>> 2;
      shifter <= {chosen[1:0], shifter[16:2]};
    end
  end

  assign product = {partial[15:0], shifter[16:1]};

endmodule
