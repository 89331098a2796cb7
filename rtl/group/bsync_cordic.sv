// Iterative vectoring CORDIC: angle of a 33-bit vector with 2048 standing for pi.
module bsync_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               start,
  input  logic signed [32:0] x,
  input  logic signed [32:0] y,
  output logic               done,
  output logic        [11:0] angle
);

  // The vector is first shifted left until its larger part fills the top of
  // the 33 bits, and the rotations then run on its top 20 bits in registers
  // of their own. That keeps the angle error well inside 1 LSB for vectors
  // of any size.
  localparam int ROTATIONS = 13;
  localparam int FRACTION = 6;  // angle bits below the LSB
  localparam int NORMALIZE_STEPS = 10;

  typedef enum logic [2:0] {
    IDLE,
    NORMALIZE,
    FOLD,
    ROTATE,
    ROUND
  } phase_t;

  // ARCTANGENT TABLE
  // atan(2^-i) in units of pi/2048, with FRACTION more bits.
  function automatic logic [17:0] arctangent(input logic [3:0] index);
    case (index)
      4'd0:    arctangent = 18'd32768;
      4'd1:    arctangent = 18'd19344;
      4'd2:    arctangent = 18'd10221;
      4'd3:    arctangent = 18'd5188;
      4'd4:    arctangent = 18'd2604;
      4'd5:    arctangent = 18'd1303;
      4'd6:    arctangent = 18'd652;
      4'd7:    arctangent = 18'd326;
      4'd8:    arctangent = 18'd163;
      4'd9:    arctangent = 18'd81;
      4'd10:   arctangent = 18'd41;
      4'd11:   arctangent = 18'd20;
      default: arctangent = 18'd10;
    endcase
  endfunction

  // SEQUENCE
  phase_t     phase;
  logic [3:0] count;
  logic       phase_end;

  always_comb begin
    case (phase)
      NORMALIZE: phase_end = (count == 4'(NORMALIZE_STEPS - 1));
      ROTATE:    phase_end = (count == 4'(ROTATIONS - 1));
      default:   phase_end = 1'b1;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      count <= '0;
      done <= 1'b0;
    end else begin
      done <= (phase == ROUND);
      if (start) begin
        phase <= NORMALIZE;
        count <= '0;
      end else if (phase != IDLE) begin
        count <= phase_end ? 4'd0 : count + 4'd1;
        if (phase_end) begin
          case (phase)
            NORMALIZE: phase <= FOLD;
            FOLD:      phase <= ROTATE;
            ROTATE:    phase <= ROUND;
            default:   phase <= IDLE;
          endcase
        end
      end
    end
  end

  // NORMALIZE
  // Shift by 4 while the top five bits of both parts are sign copies, else
  // by 1 while the top two are. Ten steps cover the 32 possible places.
  logic signed [32:0] vector_x;
  logic signed [32:0] vector_y;
  logic               vector_zero;
  logic               room_four;
  logic               room_one;
  logic signed [32:0] shifted_x;
  logic signed [32:0] shifted_y;

  assign room_four = (vector_x[32:28] == {5{vector_x[32]}}) && (vector_y[32:28] == {5{vector_y[32]}});
  assign room_one = (vector_x[32] == vector_x[31]) && (vector_y[32] == vector_y[31]);

  always_comb begin
    if (room_four) begin
      shifted_x = vector_x <<< 4;
      shifted_y = vector_y <<< 4;
    end else if (room_one) begin
      shifted_x = vector_x <<< 1;
      shifted_y = vector_y <<< 1;
    end else begin
      shifted_x = vector_x;
      shifted_y = vector_y;
    end
  end

  // FOLD AND ROTATE
  // A vector in the left half plane is turned by pi first.
  logic signed [19:0] top_x;
  logic signed [19:0] top_y;
  logic signed [21:0] rotate_x;
  logic signed [21:0] rotate_y;
  logic signed [21:0] step_x;
  logic signed [21:0] step_y;
  logic        [17:0] rotation;
  logic        [17:0] step_rotation;
  logic        [17:0] turn;

  assign top_x = vector_x[32:13];
  assign top_y = vector_y[32:13];
  assign turn = arctangent(count);

  always_comb begin
    if (!rotate_y[21]) begin
      step_x = rotate_x + (rotate_y >>> count);
      step_y = rotate_y - (rotate_x >>> count);
      step_rotation = rotation + turn;
    end else begin
      step_x = rotate_x - (rotate_y >>> count);
      step_y = rotate_y + (rotate_x >>> count);
      step_rotation = rotation - turn;
    end
  end

  // VECTOR REGISTERS
  logic vector_clk;
  logic rotate_clk;

  bsync_clock_gate u_vector_gate (
    .clk       (clk),
    .enable    (start || (phase == NORMALIZE)),
    .test_mode (test_mode),
    .gclk      (vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    if (start) begin
      vector_x <= x;
      vector_y <= y;
      vector_zero <= (x == '0) && (y == '0);
    end else begin
      vector_x <= shifted_x;
      vector_y <= shifted_y;
    end
  end

  bsync_clock_gate u_rotate_gate (
    .clk       (clk),
    .enable    ((phase == FOLD) || (phase == ROTATE)),
    .test_mode (test_mode),
    .gclk      (rotate_clk)
  );

  always_ff @(posedge rotate_clk) begin
    if (phase == FOLD) begin
      rotate_x <= top_x[19] ? -22'(top_x) : 22'(top_x);
      rotate_y <= top_x[19] ? -22'(top_y) : 22'(top_y);
      rotation <= top_x[19] ? 18'(2048 << FRACTION) : 18'd0;
    end else begin
      rotate_x <= step_x;
      rotate_y <= step_y;
      rotation <= step_rotation;
    end
  end

  // ROUNDED ANGLE
  logic [17:0] rounded;

  assign rounded = rotation + 18'(1 << (FRACTION - 1));

  always_ff @(posedge clk) begin
    if (phase == ROUND) begin
      angle <= vector_zero ? 12'd0 : rounded[17:FRACTION];
    end
  end

endmodule
