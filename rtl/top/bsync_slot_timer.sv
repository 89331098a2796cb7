// Slot and frame counter with loop-corrected slot length.
module bsync_slot_timer (
  input  logic               clk,
  input  logic               rst_n,

  // registers
  input  logic               timer_enable,
  input  logic [12:0]        slot_length,
  input  logic [12:0]        update_point,
  input  logic               timer_set,
  input  logic [12:0]        timer_set_count,
  input  logic [2:0]         timer_set_slot,

  // loop correction
  input  logic               correction_apply,
  input  logic signed [10:0] correction,
  input  logic [2:0]         correction_slot,

  // timer state
  output logic [12:0]        count,
  output logic [2:0]         slot,
  output logic               update_trigger,
  output logic [2:0]         update_slot,
  output logic signed [11:0] update_corrections,
  output logic               prefetch_start,
  output logic               prefetch_restart,

  // view one cycle behind the count
  output logic [12:0]        view_count,
  output logic [2:0]         view_slot,
  output logic               view_below_half,
  output logic signed [14:0] view_last,

  // copies of the view for the switching points, one for every eight carriers
  output logic [3:0][12:0]   point_count,
  output logic [3:0]         point_last_cycle
);

  localparam logic signed [15:0] LONGEST_SLOT = 16'sd8192;

  logic [12:0]        count_q;
  logic [2:0]         slot_q;
  logic signed [10:0] slot_correction_q;      // in the current slot's length
  logic signed [10:0] previous_correction_q;
  logic signed [10:0] next_correction_q;
  logic               next_valid_q;
  logic signed [14:0] last_q;
  logic               update_done_q;
  logic               update_trigger_q;
  logic [2:0]         update_slot_q;
  logic signed [11:0] update_corrections_q;
  logic               enable_q;
  logic               prefetch_start_q;
  logic               prefetch_restart_q;
  logic [12:0]        view_count_q;
  logic [2:0]         view_slot_q;
  logic               view_below_half_q;
  logic signed [14:0] view_last_q;
  (* keep *) logic [3:0][12:0] point_count_q;
  (* keep *) logic [3:0]       point_last_cycle_q;

  // LENGTH OPTIONS
  // The last count is registered, so both lengths the next cycle can need are formed
  // ahead of the slot end: the current slot's, and the next slot's if this cycle ends it.
  // Lengths are limited to 8192 cycles so that the count stays within 13 bits.
  logic signed [10:0] stay_correction;
  logic signed [10:0] roll_correction;
  logic signed [15:0] stay_length;
  logic signed [15:0] roll_length;
  logic signed [14:0] stay_last;
  logic signed [14:0] roll_last;

  logic               correction_waits;

  assign correction_waits = correction_apply & (correction_slot == slot_q);
  assign stay_correction = (correction_apply & ~correction_waits) ? correction : slot_correction_q;
  assign roll_correction = correction_apply ? correction : (next_valid_q ? next_correction_q : 11'sd0);
  assign stay_length = signed'({3'b000, slot_length}) + 16'(stay_correction);
  assign roll_length = signed'({3'b000, slot_length}) + 16'(roll_correction);
  assign stay_last = 15'(((stay_length > LONGEST_SLOT) ? LONGEST_SLOT : stay_length) - 16'sd1);
  assign roll_last = 15'(((roll_length > LONGEST_SLOT) ? LONGEST_SLOT : roll_length) - 16'sd1);

  // SLOT END
  logic signed [14:0] last_count;
  logic signed [14:0] count_signed;
  logic signed [15:0] count_doubled;
  logic               slot_end;

  assign last_count = last_q;
  assign count_signed = signed'({2'b00, count_q});
  assign count_doubled = signed'({2'b00, count_q, 1'b0});
  assign slot_end = timer_enable & ~timer_set & (count_signed >= last_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_q <= '0;
    end else begin
      last_q <= slot_end ? roll_last : stay_last;
    end
  end

  // COUNTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      slot_q <= '0;
    end else if (timer_set) begin
      count_q <= timer_set_count;
      slot_q <= timer_set_slot;
    end else if (slot_end) begin
      count_q <= '0;
      slot_q <= slot_q + 3'd1;
    end else if (timer_enable) begin
      count_q <= count_q + 13'd1;
    end
  end

  // CORRECTIONS
  // An update's correction belongs to the slot after its update point. It waits while the
  // point's own slot runs, and otherwise takes effect at once. One that arrives in the last
  // cycle of a slot belongs to the next slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_correction_q <= '0;
      previous_correction_q <= '0;
      next_correction_q <= '0;
      next_valid_q <= 1'b0;
    end else if (slot_end) begin
      slot_correction_q <= roll_correction;
      previous_correction_q <= slot_correction_q;
      next_valid_q <= 1'b0;
    end else if (correction_waits) begin
      next_correction_q <= correction;
      next_valid_q <= 1'b1;
    end else begin
      slot_correction_q <= stay_correction;
    end
  end

  // UPDATE POINT
  // A slot that ends before its count reaches the update point has its point in its last
  // cycle. The point passes on its slot number and the corrections of that slot and the one
  // before, which the loop's records have not yet seen.
  logic update_reached;

  assign update_reached = ((count_q >= update_point) | slot_end) & ~update_done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_done_q <= 1'b0;
      update_trigger_q <= 1'b0;
      update_slot_q <= '0;
      update_corrections_q <= '0;
    end else begin
      update_done_q <= ~slot_end & (update_done_q | update_reached);
      update_trigger_q <= update_reached;
      if (update_reached) begin
        update_slot_q <= slot_q;
        update_corrections_q <= 12'(previous_correction_q) + 12'(slot_correction_q);
      end
    end
  end

  // SCHEDULE PREFETCH
  // A slot start fetches the next slot's words, a TIMER_SET or a timer start
  // fetches them again from scratch.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      prefetch_start_q <= 1'b0;
      prefetch_restart_q <= 1'b0;
    end else begin
      enable_q <= timer_enable;
      prefetch_start_q <= slot_end | timer_set | (timer_enable & ~enable_q);
      prefetch_restart_q <= timer_set | (timer_enable & ~enable_q);
    end
  end

  // DELAYED VIEW
  // The count is below half the length exactly when twice the count is at most length - 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      view_count_q <= '0;
      view_slot_q <= '0;
      view_below_half_q <= 1'b0;
      view_last_q <= '0;
    end else begin
      view_count_q <= count_q;
      view_slot_q <= slot_q;
      view_below_half_q <= count_doubled <= 16'(last_count);
      view_last_q <= last_count;
    end
  end

  // POINT VIEW COPIES
  // The switching points compare the view in 64 places along the strip, and a
  // single register with that fan-out missed setup by 0.5 ns after routing.
  // Each eight carriers take a copy of their own, which synthesis must keep.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_count_q <= '0;
      point_last_cycle_q <= '0;
    end else begin
      point_count_q <= {4{count_q}};
      point_last_cycle_q <= {4{slot_end}};
    end
  end

  assign count = count_q;
  assign slot = slot_q;
  assign update_trigger = update_trigger_q;
  assign update_slot = update_slot_q;
  assign update_corrections = update_corrections_q;
  assign prefetch_start = prefetch_start_q;
  assign prefetch_restart = prefetch_restart_q;
  assign view_count = view_count_q;
  assign view_slot = view_slot_q;
  assign view_below_half = view_below_half_q;
  assign view_last = view_last_q;
  assign point_count = point_count_q;
  assign point_last_cycle = point_last_cycle_q;

endmodule
