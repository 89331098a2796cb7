// Peak picker: best lag by exact metric comparison, its taps and the edge flag.
module bsync_peak_picker #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               res_valid,
  input  logic               res_first,
  input  logic               res_last,
  input  logic         [5:0] res_lag,
  input  logic signed [15:0] res_c1_re,
  input  logic signed [15:0] res_c1_im,
  input  logic signed [15:0] res_c2_re,
  input  logic signed [15:0] res_c2_im,
  input  logic        [27:0] res_energy,
  input  logic         [2:0] ctx_carrier,
  input  logic         [2:0] ctx_slot,
  input  logic         [6:0] ctx_window,
  input  logic               ctx_overrun,
  input  logic               ctx_late,
  input  logic               ctx_parity,
  output logic               pick_valid,
  output logic         [2:0] pick_carrier,
  output logic         [2:0] pick_slot,
  output logic         [6:0] pick_window,
  output logic               pick_overrun,
  output logic               pick_late,
  output logic               pick_parity,
  output logic         [5:0] pick_lag,
  output logic               pick_edge,
  output logic        [33:0] pick_power,
  output logic        [27:0] pick_energy,
  output logic signed [15:0] pick_c1_re,
  output logic signed [15:0] pick_c1_im,
  output logic signed [15:0] pick_c2_re,
  output logic signed [15:0] pick_c2_im,
  output logic               tap_write,
  output logic         [5:0] tap_index,
  output logic        [63:0] tap_word
);

  // QUEUE DEPTH
  // Lags wait in a queue and are compared one at a time. A comparison takes
  // three cycles: one cross product in each of the first two, the sign in
  // the third. The queue holds the waiting part of one pass, which comes in
  // a burst, plus a spare entry. Up to 8 lanes a pass is worked off before
  // the next one arrives 26 cycles later; at 8 lanes at most 6 lags wait. At
  // 9 lanes a pass takes 27 cycles of work and the backlog grows over a
  // search to 9 lags.
  function automatic int queue_depth(input int lanes);
    if (lanes < 8) begin
      queue_depth = lanes + 1;
    end else if (lanes == 8) begin
      queue_depth = 7;
    end else begin
      queue_depth = 10;
    end
  endfunction

  localparam int DEPTH = queue_depth(LANES);
  localparam int POINTER_BITS = (DEPTH > 8) ? 4 : 3;
  localparam int CROSS_DIGITS = 15;
  localparam int CROSS_ROWS = CROSS_DIGITS + 3;
  localparam int SQUARE_ROWS = 19;

  typedef struct packed {
    logic signed [16:0] c_re;
    logic signed [16:0] c_im;
    logic signed [15:0] c1_re;
    logic signed [15:0] c1_im;
    logic        [27:0] energy;
  } lag_entry_t;

  typedef struct packed {
    logic negative;
    logic doubled;
    logic single;
  } booth_digit_t;

  typedef enum logic [1:0] {
    POWER_IDLE,
    POWER_REAL,
    POWER_IMAG,
    POWER_READY
  } power_state_t;

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_LOAD,
    ENGINE_FIRST,
    ENGINE_SECOND,
    ENGINE_SIGN
  } engine_state_t;

  typedef enum logic [2:0] {
    OP_EDGE_LOAD,
    OP_EDGE,
    OP_BEST_LOAD,
    OP_BEST,
    OP_FINAL
  } operation_t;

  // ARITHMETIC HELPERS
  // Radix-4 Booth digit from bits 2i+1, 2i and 2i-1 of the multiplier.
  function automatic booth_digit_t booth_digit(input logic [2:0] bits);
    booth_digit.negative = bits[2];
    booth_digit.single = bits[1] ^ bits[0];
    booth_digit.doubled = (bits == 3'b011) || (bits == 3'b100);
  endfunction

  // Each Booth row has its sign bit inverted, which adds 2^sign_bit to the
  // row. The sum of those offsets is taken off again by one constant row.
  function automatic logic [63:0] sign_constant(input int sign_bit, input int rows);
    logic [63:0] total;
    total = '0;
    for (int i = 0; i < rows; i++) begin
      total = total + (64'd1 << (sign_bit + 2 * i));
    end
    sign_constant = -total;
  endfunction

  function automatic operation_t lag_operation(input logic [5:0] lag);
    case (lag)
      6'd0:                lag_operation = OP_EDGE_LOAD;
      6'd1, 6'd62, 6'd63:  lag_operation = OP_EDGE;
      6'd2:                lag_operation = OP_BEST_LOAD;
      default:             lag_operation = OP_BEST;
    endcase
  endfunction

  localparam logic [33:0] SQUARE_CONSTANT = 34'h2_0002_0000;
  localparam logic [63:0] CROSS_CONSTANT = sign_constant(35, CROSS_DIGITS);

  // LAG QUEUE
  lag_entry_t              incoming;
  lag_entry_t              queue [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic              [3:0] fill;
  logic                    pop;

  assign incoming.c_re = 17'(res_c1_re) + 17'(res_c2_re);
  assign incoming.c_im = 17'(res_c1_im) + 17'(res_c2_im);
  assign incoming.c1_re = res_c1_re;
  assign incoming.c1_im = res_c1_im;
  assign incoming.energy = res_energy;

  for (genvar n = 0; n < DEPTH; n++) begin : g_queue
    logic       entry_clk;
    lag_entry_t stored;

    bsync_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (res_valid && (write_pointer == POINTER_BITS'(n))),
      .test_mode (test_mode),
      .gclk      (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= incoming;
    end

    assign queue[n] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (res_valid) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      fill <= fill + 4'(res_valid) - 4'(pop);
    end
  end

  // SEARCH CONTEXT
  // Taken with the last lag, since the picker may still be working on this
  // search when the next one's first lag arrives.
  logic       context_clk;
  logic [2:0] search_carrier;
  logic [2:0] search_slot;
  logic [6:0] search_window;
  logic       search_overrun;
  logic       search_late;
  logic       search_parity;

  bsync_clock_gate u_context_gate (
    .clk       (clk),
    .enable    (res_valid && res_last),
    .test_mode (test_mode),
    .gclk      (context_clk)
  );

  always_ff @(posedge context_clk) begin
    search_carrier <= ctx_carrier;
    search_slot <= ctx_slot;
    search_window <= ctx_window;
    search_overrun <= ctx_overrun;
    search_late <= ctx_late;
    search_parity <= ctx_parity;
  end

  // POWER
  // |C|^2 of the lag at the head of the queue by one squarer, the real part
  // in one cycle and the imaginary part on top in the next, kept in
  // carry-save form until the comparison engine takes the lag off the queue.
  power_state_t       power_state;
  logic         [3:0] unprepared;
  logic               power_start;
  logic               issue;
  lag_entry_t         power_entry;
  logic signed [16:0] square_input;
  logic        [33:0] square_rows [SQUARE_ROWS];
  wire         [33:0] square_queue [3 * SQUARE_ROWS - 4];
  logic               power_clk;
  logic        [33:0] power_sum;
  logic        [33:0] power_carry;
  logic        [33:0] power_total;

  assign power_entry = queue[read_pointer];
  assign power_start = (unprepared != 4'd0) && ((power_state == POWER_IDLE) || ((power_state == POWER_READY) && issue));
  assign square_input = (power_state == POWER_IMAG) ? power_entry.c_im : power_entry.c_re;
  assign power_total = power_sum + power_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_state <= POWER_IDLE;
      unprepared <= '0;
    end else begin
      unprepared <= unprepared + 4'(res_valid) - 4'(power_start);
      case (power_state)
        POWER_IDLE:  power_state <= power_start ? POWER_REAL : POWER_IDLE;
        POWER_REAL:  power_state <= POWER_IMAG;
        POWER_IMAG:  power_state <= POWER_READY;
        default:     power_state <= power_start ? POWER_REAL : (issue ? POWER_IDLE : POWER_READY);
      endcase
    end
  end

  // Folded square of a signed 17-bit part: each product of two bits appears
  // once at double weight. The products with the sign bit are negative, so
  // they enter inverted, and the constant row takes off the inversions.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      square_rows[i] = '0;
      square_rows[i][2*i] = square_input[i];
      for (int j = i + 1; j < 16; j++) begin
        square_rows[i][i+j+1] = square_input[i] & square_input[j];
      end
      square_rows[i][i+17] = !(square_input[16] & square_input[i]);
    end
    square_rows[16] = SQUARE_CONSTANT;
    square_rows[16][32] = square_input[16];
    square_rows[SQUARE_ROWS - 2] = (power_state == POWER_IMAG) ? power_sum : 34'd0;
    square_rows[SQUARE_ROWS - 1] = (power_state == POWER_IMAG) ? power_carry : 34'd0;
  end

  // Carry-save adders in queue order: each takes the three oldest rows and
  // appends its sum and carry, which gives a balanced tree.
  for (genvar r = 0; r < SQUARE_ROWS; r++) begin : g_square_input
    assign square_queue[r] = square_rows[r];
  end

  for (genvar s = 0; s < SQUARE_ROWS - 2; s++) begin : g_square_adder
    wire [33:0] first_row = square_queue[3*s];
    wire [33:0] second_row = square_queue[3*s+1];
    wire [33:0] third_row = square_queue[3*s+2];

    assign square_queue[SQUARE_ROWS + 2*s] = first_row ^ second_row ^ third_row;
    assign square_queue[SQUARE_ROWS + 2*s + 1] = ((first_row & second_row) | (first_row & third_row) | (second_row & third_row)) << 1;
  end

  bsync_clock_gate u_power_gate (
    .clk       (clk),
    .enable    ((power_state == POWER_REAL) || (power_state == POWER_IMAG)),
    .test_mode (test_mode),
    .gclk      (power_clk)
  );

  always_ff @(posedge power_clk) begin
    power_sum <= square_queue[3 * SQUARE_ROWS - 6];
    power_carry <= square_queue[3 * SQUARE_ROWS - 5];
  end

  // ENGINE CONTROL
  // A metric of zero energy counts as 0, so such a lag enters with power 0
  // and energy 1.
  engine_state_t engine_state;
  operation_t    operation;
  logic    [5:0] engine_lag;
  logic    [5:0] issue_lag;
  logic          finishing;
  logic          final_next;
  logic          engine_free;
  operation_t    issue_operation;
  logic          issue_load;
  logic          candidate_clk;
  logic   [33:0] candidate_power;
  logic   [27:0] candidate_energy;
  logic   [33:0] candidate_c;
  logic   [31:0] candidate_c1;
  logic          zero_energy;

  assign finishing = (engine_state == ENGINE_LOAD) || (engine_state == ENGINE_SIGN);
  assign final_next = finishing && (operation != OP_FINAL) && (engine_lag == 6'd63);
  assign engine_free = (engine_state == ENGINE_IDLE) || (finishing && !final_next);
  assign issue = engine_free && (power_state == POWER_READY);
  assign issue_operation = lag_operation(issue_lag);
  assign issue_load = (issue_operation == OP_EDGE_LOAD) || (issue_operation == OP_BEST_LOAD);
  assign zero_energy = (power_entry.energy == 28'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
      operation <= OP_EDGE_LOAD;
      engine_lag <= '0;
      issue_lag <= '0;
    end else if (final_next) begin
      engine_state <= ENGINE_FIRST;
      operation <= OP_FINAL;
    end else if (issue) begin
      engine_state <= issue_load ? ENGINE_LOAD : ENGINE_FIRST;
      operation <= issue_operation;
      engine_lag <= issue_lag;
      issue_lag <= issue_lag + 6'd1;
    end else begin
      case (engine_state)
        ENGINE_FIRST:  engine_state <= ENGINE_SECOND;
        ENGINE_SECOND: engine_state <= ENGINE_SIGN;
        default:       engine_state <= ENGINE_IDLE;
      endcase
    end
  end

  bsync_clock_gate u_candidate_gate (
    .clk       (clk),
    .enable    (issue),
    .test_mode (test_mode),
    .gclk      (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidate_power <= zero_energy ? 34'd0 : power_total;
    candidate_energy <= zero_energy ? 28'd1 : power_entry.energy;
    candidate_c <= {power_entry.c_re, power_entry.c_im};
    candidate_c1 <= {power_entry.c1_re, power_entry.c1_im};
  end

  // CROSS PRODUCTS
  // The candidate beats the reference when P(cand) E(ref) - P(ref) E(cand)
  // is above 0. The first cycle adds -1 - P(ref) E(cand), the second adds
  // P(cand) E(ref), and the sign of the 64-bit total then tells "strictly
  // greater" directly. Both products are at most 62 bits.
  logic        [33:0] best_power;
  logic        [27:0] best_energy;
  logic        [33:0] edge_power;
  logic        [27:0] edge_energy;
  logic               reference_edge;
  logic               candidate_edge;
  logic               first_product;
  logic        [33:0] cross_multiplicand;
  logic        [27:0] cross_multiplier;
  logic        [30:0] cross_window;
  logic        [63:0] cross_rows [CROSS_ROWS];
  wire         [63:0] cross_queue [3 * CROSS_ROWS - 4];
  logic               cross_clk;
  logic        [63:0] cross_sum;
  logic        [63:0] cross_carry;
  logic        [63:0] cross_total;
  logic               greater;
  logic               take_best;
  logic               take_edge;

  assign reference_edge = (operation == OP_EDGE);
  assign candidate_edge = (operation == OP_FINAL);

  // OPERAND REGISTERS
  // Each product's operands are set up in the cycle before it, so that the
  // Booth selectors start from flops. A bank that takes the deciding lag at
  // the edge where the next comparison starts is bypassed.
  logic        operand_clk;
  logic        setup_first;
  logic        setup_second;
  logic        next_reference_edge;
  logic [33:0] next_best_power;
  logic [33:0] next_edge_power;
  logic [27:0] next_edge_energy;

  assign setup_first = final_next || (issue && !issue_load);
  assign setup_second = (engine_state == ENGINE_FIRST);
  assign next_reference_edge = !final_next && (issue_operation == OP_EDGE);
  assign next_best_power = take_best ? candidate_power : best_power;
  assign next_edge_power = take_edge ? candidate_power : edge_power;
  assign next_edge_energy = take_edge ? candidate_energy : edge_energy;

  bsync_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (setup_first || setup_second),
    .test_mode (test_mode),
    .gclk      (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    first_product <= setup_first;
    if (setup_first) begin
      cross_multiplicand <= next_reference_edge ? next_edge_power : next_best_power;
      cross_multiplier <= final_next ? next_edge_energy : (zero_energy ? 28'd1 : power_entry.energy);
    end else begin
      cross_multiplicand <= candidate_edge ? edge_power : candidate_power;
      cross_multiplier <= reference_edge ? edge_energy : best_energy;
    end
  end

  assign cross_window = {2'b00, cross_multiplier, 1'b0};

  always_comb begin
    cross_rows[CROSS_DIGITS] = CROSS_CONSTANT;
    for (int i = 0; i < CROSS_DIGITS; i++) begin
      booth_digit_t digit;
      logic         negative;
      logic  [34:0] magnitude;
      digit = booth_digit(cross_window[2*i +: 3]);
      negative = digit.negative ^ first_product;
      magnitude = digit.doubled ? {cross_multiplicand, 1'b0} : (digit.single ? {1'b0, cross_multiplicand} : 35'd0);
      cross_rows[i] = 64'({~negative, magnitude ^ {35{negative}}}) << (2 * i);
      cross_rows[CROSS_DIGITS][2*i] = negative;
    end
    cross_rows[CROSS_DIGITS + 1] = first_product ? {64{1'b1}} : cross_sum;
    cross_rows[CROSS_DIGITS + 2] = first_product ? 64'd0 : cross_carry;
  end

  for (genvar r = 0; r < CROSS_ROWS; r++) begin : g_cross_input
    assign cross_queue[r] = cross_rows[r];
  end

  for (genvar s = 0; s < CROSS_ROWS - 2; s++) begin : g_cross_adder
    wire [63:0] first_row = cross_queue[3*s];
    wire [63:0] second_row = cross_queue[3*s+1];
    wire [63:0] third_row = cross_queue[3*s+2];

    assign cross_queue[CROSS_ROWS + 2*s] = first_row ^ second_row ^ third_row;
    assign cross_queue[CROSS_ROWS + 2*s + 1] = ((first_row & second_row) | (first_row & third_row) | (second_row & third_row)) << 1;
  end

  bsync_clock_gate u_cross_gate (
    .clk       (clk),
    .enable    ((engine_state == ENGINE_FIRST) || (engine_state == ENGINE_SECOND)),
    .test_mode (test_mode),
    .gclk      (cross_clk)
  );

  always_ff @(posedge cross_clk) begin
    cross_sum <= cross_queue[3 * CROSS_ROWS - 6];
    cross_carry <= cross_queue[3 * CROSS_ROWS - 5];
  end

  assign cross_total = cross_sum + cross_carry;
  assign greater = !cross_total[63];

  // DECISION
  logic        deciding;
  logic        capture_first;
  logic        capture_second;
  logic        pick_now;
  logic  [1:0] pending;

  assign deciding = finishing && (operation != OP_FINAL);
  assign pop = issue;
  assign take_best = deciding && ((operation == OP_BEST_LOAD) || ((operation == OP_BEST) && greater));
  assign take_edge = deciding && ((operation == OP_EDGE_LOAD) || ((operation == OP_EDGE) && greater));
  assign capture_first = deciding && !take_best && (pending == 2'd2);
  assign capture_second = deciding && !take_best && (pending == 2'd1);
  assign pick_now = finishing && (operation == OP_FINAL);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (take_best) begin
      pending <= 2'd2;
    end else if (capture_first || capture_second) begin
      pending <= pending - 2'd1;
    end
  end

  // BEST LAG AND TAPS
  // The last two decided lags stay in a window, so a new best finds its two
  // taps before it there. The two after it are caught as they are decided.
  logic        window_clk;
  logic [33:0] window_near;
  logic [33:0] window_far;
  logic        best_clk;
  logic  [5:0] best_lag;
  logic [31:0] best_c1;
  logic [33:0] best_c;
  logic [33:0] tap_before_far;
  logic [33:0] tap_before_near;
  logic        after_near_clk;
  logic        after_far_clk;
  logic [33:0] tap_after_near;
  logic [33:0] tap_after_far;
  logic        edge_clk;

  bsync_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (deciding),
    .test_mode (test_mode),
    .gclk      (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_far <= window_near;
    window_near <= candidate_c;
  end

  bsync_clock_gate u_best_gate (
    .clk       (clk),
    .enable    (take_best),
    .test_mode (test_mode),
    .gclk      (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_lag <= engine_lag;
    best_power <= candidate_power;
    best_energy <= candidate_energy;
    best_c1 <= candidate_c1;
    best_c <= candidate_c;
    tap_before_far <= window_far;
    tap_before_near <= window_near;
  end

  bsync_clock_gate u_after_near_gate (
    .clk       (clk),
    .enable    (capture_first),
    .test_mode (test_mode),
    .gclk      (after_near_clk)
  );

  always_ff @(posedge after_near_clk) begin
    tap_after_near <= candidate_c;
  end

  bsync_clock_gate u_after_far_gate (
    .clk       (clk),
    .enable    (capture_second),
    .test_mode (test_mode),
    .gclk      (after_far_clk)
  );

  always_ff @(posedge after_far_clk) begin
    tap_after_far <= candidate_c;
  end

  bsync_clock_gate u_edge_gate (
    .clk       (clk),
    .enable    (take_edge),
    .test_mode (test_mode),
    .gclk      (edge_clk)
  );

  always_ff @(posedge edge_clk) begin
    edge_power <= candidate_power;
    edge_energy <= candidate_energy;
  end

  // PICK OUTPUT
  // Power and energy are only needed with pick_valid, when the divider takes
  // them, and come straight from the best bank.
  logic               pick_clk;
  logic signed [16:0] best_c2_re;
  logic signed [16:0] best_c2_im;

  assign pick_power = best_power;
  assign pick_energy = best_energy;

  assign best_c2_re = signed'(best_c[33:17]) - signed'(best_c1[31:16]);
  assign best_c2_im = signed'(best_c[16:0]) - signed'(best_c1[15:0]);

  bsync_clock_gate u_pick_gate (
    .clk       (clk),
    .enable    (pick_now),
    .test_mode (test_mode),
    .gclk      (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    pick_carrier <= search_carrier;
    pick_slot <= search_slot;
    pick_window <= search_window;
    pick_overrun <= search_overrun;
    pick_late <= search_late;
    pick_parity <= search_parity;
    pick_lag <= best_lag;
    pick_edge <= greater;
    pick_c1_re <= best_c1[31:16];
    pick_c1_im <= best_c1[15:0];
    pick_c2_re <= best_c2_re[15:0];
    pick_c2_im <= best_c2_im[15:0];
  end

  // TAP WORD
  // The five taps share the smallest exponent that brings every part into
  // -32 to 31. The parts are 17 bits, so the exponent is at most 11. The
  // exponent is found in the cycle after the pick and the parts are shifted
  // in the next; the next search cannot replace the best lag that soon.
  logic [33:0] taps [5];
  logic [15:0] spread;
  logic  [3:0] needed_exponent;
  logic        shift_taps;
  logic        exponent_clk;
  logic  [3:0] exponent;
  logic [63:0] packed_word;
  logic        word_clk;

  assign taps[0] = tap_before_far;
  assign taps[1] = tap_before_near;
  assign taps[2] = best_c;
  assign taps[3] = tap_after_near;
  assign taps[4] = tap_after_far;

  // Bits below the sign that differ from it, over all ten parts.
  always_comb begin
    spread = '0;
    for (int k = 0; k < 5; k++) begin
      spread = spread | (taps[k][32:17] ^ {16{taps[k][33]}}) | (taps[k][15:0] ^ {16{taps[k][16]}});
    end
    needed_exponent = '0;
    for (int b = 5; b < 16; b++) begin
      if (spread[b]) begin
        needed_exponent = 4'(b - 4);
      end
    end
  end

  always_comb begin
    packed_word = {exponent, 60'd0};
    for (int k = 0; k < 5; k++) begin
      logic signed [16:0] part_re;
      logic signed [16:0] part_im;
      part_re = taps[k][33:17];
      part_im = taps[k][16:0];
      packed_word[12*k +: 6] = 6'(part_re >>> exponent);
      packed_word[12*k+6 +: 6] = 6'(part_im >>> exponent);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      shift_taps <= 1'b0;
      tap_write <= 1'b0;
    end else begin
      pick_valid <= pick_now;
      shift_taps <= pick_valid;
      tap_write <= shift_taps;
    end
  end

  bsync_clock_gate u_exponent_gate (
    .clk       (clk),
    .enable    (pick_valid),
    .test_mode (test_mode),
    .gclk      (exponent_clk)
  );

  always_ff @(posedge exponent_clk) begin
    exponent <= needed_exponent;
  end

  bsync_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (shift_taps),
    .test_mode (test_mode),
    .gclk      (word_clk)
  );

  always_ff @(posedge word_clk) begin
    tap_word <= packed_word;
    tap_index <= {pick_carrier, pick_slot};
  end

  // CHECKS
  logic [5:0] arrival_lag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_lag <= '0;
    end else if (res_valid) begin
      arrival_lag <= arrival_lag + 6'd1;
    end
  end

endmodule
