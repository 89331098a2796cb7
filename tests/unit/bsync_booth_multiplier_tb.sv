// Unit testbench for the Booth multiplier: corner and random operands against the plain product.
module bsync_booth_multiplier_tb;

  localparam logic signed [15:0] CORNERS [12] = '{
    -16'sd32768, -16'sd32767, -16'sd16384, -16'sd2, -16'sd1, 16'sd0,
    16'sd1, 16'sd2, 16'sd16383, 16'sd16384, 16'sd32766, 16'sd32767
  };

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // DESIGN
  logic               start = 1'b0;
  logic signed [15:0] multiplier = '0;
  logic signed [15:0] multiplicand = '0;
  logic               done;
  logic signed [31:0] product;

  bsync_booth_multiplier dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .start        (start),
    .multiplier   (multiplier),
    .multiplicand (multiplicand),
    .done         (done),
    .product      (product)
  );

  // CHECK
  int errors = 0;
  int count = 0;

  task automatic run(input logic signed [15:0] a, input logic signed [15:0] b);
    int cycles;
    logic signed [31:0] want;
    want = 32'(a) * 32'(b);
    @(negedge clk);
    multiplier = a;
    multiplicand = b;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    multiplier = 'x;
    multiplicand = 'x;
    cycles = 1;
    while (!done) begin
      @(negedge clk);
      cycles++;
    end
    count++;
    if (cycles != 9 || product !== want) begin
      errors++;
      if (errors < 10) begin
        $display("FAIL %0d * %0d: got %0d after %0d cycles, want %0d after 9", a, b, product, cycles, want);
      end
    end
  endtask

  // MAIN
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    foreach (CORNERS[i]) begin
      foreach (CORNERS[j]) begin
        run(CORNERS[i], CORNERS[j]);
      end
    end
    for (int k = 0; k < 16; k++) begin
      for (int j = 0; j < 65536; j += 37) begin
        run(16'(1 << k) ^ 16'(k), 16'(j));
      end
    end
    repeat (200000) begin
      run(16'($urandom), 16'($urandom));
    end
    $display("booth multiplier: %0d products, %0d errors", count, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
