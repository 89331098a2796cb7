// Unit testbench for the CORDIC: angles against atan2 within 2 LSB, modulo 4096.
module bsync_cordic_tb;

  localparam real PI = 3.14159265358979323846;
  localparam logic signed [32:0] HIGH = 33'sh0_ffff_ffff;
  localparam logic signed [32:0] LOW = -33'sh1_0000_0000;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // DESIGN
  logic               start = 1'b0;
  logic signed [32:0] x = '0;
  logic signed [32:0] y = '0;
  logic               done;
  logic        [11:0] angle;

  bsync_cordic dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .start     (start),
    .x         (x),
    .y         (y),
    .done      (done),
    .angle     (angle)
  );

  // REFERENCE
  // round(atan2(y, x) 2048 / pi) modulo 4096, and 0 for the zero vector.
  function automatic int reference(input logic signed [32:0] vx, input logic signed [32:0] vy);
    real turn;
    if (vx == 0 && vy == 0) begin
      return 0;
    end
    turn = $atan2(real'(vy), real'(vx)) * 2048.0 / PI;
    return int'($floor(turn + 0.5)) & 12'hfff;
  endfunction

  function automatic logic signed [32:0] random_part(input int bits);
    logic signed [32:0] value;
    value = {$urandom, $urandom};
    return value >>> (33 - bits);
  endfunction

  // CHECK
  int errors = 0;
  int count = 0;
  int worst = 0;
  int histogram [3] = '{0, 0, 0};

  task automatic run(input logic signed [32:0] vx, input logic signed [32:0] vy);
    int want;
    int difference;
    @(negedge clk);
    x = vx;
    y = vy;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    x = 'x;
    y = 'x;
    while (!done) begin
      @(negedge clk);
    end
    want = reference(vx, vy);
    difference = (int'(angle) - want) & 12'hfff;
    if (difference > 2048) begin
      difference = 4096 - difference;
    end
    worst = (difference > worst) ? difference : worst;
    count++;
    if (difference <= 2) begin
      histogram[difference]++;
    end
    if (difference > 2 || (vx == 0 && vy == 0 && angle != 0)) begin
      errors++;
      if (errors < 10) begin
        $display("FAIL x %0d y %0d: got %0d, want %0d", vx, vy, angle, want);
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
    for (int a = -2; a <= 2; a++) begin
      for (int b = -2; b <= 2; b++) begin
        run(33'(a), 33'(b));
      end
    end
    run(HIGH, 0);
    run(LOW, 0);
    run(0, HIGH);
    run(0, LOW);
    run(LOW, LOW);
    run(HIGH, LOW);
    run(LOW, 1);
    run(LOW, -1);
    run(-33'sd1000, 0);
    run(-33'sd1000, 1);
    run(-33'sd1000, -1);
    run(1, HIGH);
    run(-1, HIGH);
    repeat (400000) begin
      run(random_part(1 + $urandom % 33), random_part(1 + $urandom % 33));
    end
    $display("cordic: %0d vectors, worst %0d LSB, errors of 0, 1, 2 LSB: %0d %0d %0d, %0d failures", count, worst, histogram[0], histogram[1], histogram[2], errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
