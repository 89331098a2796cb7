// Switching points and ramp gains of the 32 carriers.
module bsync_switch_points (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              gate_enable,

  // timer view, one copy for every eight carriers
  input  logic [3:0][12:0]  view_count,
  input  logic [3:0]        view_last_cycle,

  // words of the next slot
  input  logic [31:0][12:0] next_on,
  input  logic [31:0][12:0] next_off,
  input  logic [31:0][7:0]  next_step,
  input  logic [31:0]       next_enable,
  input  logic [31:0]       next_valid,
  input  logic [31:0]       late_word,

  // carrier state
  output logic [31:0]       open,
  output logic [31:0][8:0]  gain
);

  for (genvar c = 0; c < 32; c++) begin : g_carrier
    logic [12:0] on_q;
    logic [12:0] off_q;
    logic [7:0]  step_q;
    logic        enable_q;
    logic        on_pending_q;
    logic        off_pending_q;
    logic        open_q;
    logic [8:0]  gain_q;

    logic [12:0] count;
    logic        last_cycle;

    assign count = view_count[c / 8];
    assign last_cycle = view_last_cycle[c / 8];

    // CURRENT WORD
    // A carrier whose word is not there at the slot start stays closed until
    // it arrives, and its points wait for it.
    logic word_clock;
    logic enable_next;

    assign enable_next = next_enable[c] & next_valid[c];

    bsync_clock_gate u_word_gate (
      .clk       (clk),
      .enable    (last_cycle | late_word[c]),
      .test_mode (test_mode),
      .gclk      (word_clock)
    );

    always_ff @(posedge word_clock or negedge rst_n) begin
      if (!rst_n) begin
        on_q <= '0;
        off_q <= '0;
        step_q <= '0;
        enable_q <= 1'b0;
      end else begin
        on_q <= next_on[c];
        off_q <= next_off[c];
        step_q <= next_step[c];
        enable_q <= last_cycle ? enable_next : next_enable[c];
      end
    end

    // POINTS
    // Points still pending in the last cycle of a slot fire there, and off wins over on.
    // A disabled word fires none.
    logic fire_on;
    logic fire_off;
    logic open_after_points;
    logic enable_following;

    assign fire_on = enable_q & on_pending_q & ((count >= on_q) | last_cycle);
    assign fire_off = enable_q & off_pending_q & ((count >= off_q) | last_cycle);
    assign open_after_points = ~fire_off & (fire_on | open_q);
    assign enable_following = last_cycle ? enable_next : enable_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        on_pending_q <= 1'b0;
        off_pending_q <= 1'b0;
        open_q <= 1'b0;
      end else begin
        on_pending_q <= last_cycle | (on_pending_q & ~fire_on);
        off_pending_q <= last_cycle | (off_pending_q & ~fire_off);
        open_q <= gate_enable & enable_following & open_after_points;
      end
    end

    // GAIN RAMP
    // One adder serves both directions: the step is added while open and subtracted while closed.
    logic [9:0] step_extended;
    logic [9:0] moved;
    logic       jump;

    assign step_extended = {2'b00, step_q} ^ {10{~open_q}};
    assign moved = {1'b0, gain_q} + step_extended + {9'd0, ~open_q};
    assign jump = step_q == 8'd0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        gain_q <= '0;
      end else if (!gate_enable) begin
        gain_q <= '0;
      end else if (open_q) begin
        gain_q <= (jump | (moved > 10'd256)) ? 9'd256 : moved[8:0];
      end else begin
        gain_q <= (jump | moved[9]) ? 9'd0 : moved[8:0];
      end
    end

    assign open[c] = open_q;
    assign gain[c] = gain_q;
  end

endmodule
