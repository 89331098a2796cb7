// Second-order frame-timing loop fed by the partitions' delay estimates.
module bsync_timing_loop (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  // registers
  input  logic               loop_enable,
  input  logic [15:0]        sample_period,
  input  logic [12:0]        burst_time,
  input  logic [7:0]         gain_proportional,
  input  logic [7:0]         gain_integral,

  // records
  input  logic               record_valid,
  input  logic [1:0]         record_stream,
  input  logic [51:0]        record_data,
  output logic               loop_ready,

  // strobe time stamp of the record's stream and slot
  output logic [1:0]         stamp_stream,
  output logic [2:0]         stamp_slot,
  input  logic signed [13:0] stamp_value,

  // slot timer
  input  logic               timer_set,
  input  logic [2:0]         timer_set_slot,
  input  logic               update_trigger,
  input  logic [2:0]         update_slot,
  input  logic signed [11:0] update_corrections,
  output logic               correction_apply,
  output logic signed [10:0] correction,
  output logic [2:0]         correction_slot,

  // status
  output logic signed [11:0] status_error,
  output logic signed [11:0] status_integral,
  output logic [7:0]         status_records,
  output logic [15:0]        status_updates,
  output logic               update_skipped
);

  typedef enum logic [3:0] {
    IDLE,
    RECORD_PRODUCT,
    RECORD_SUM,
    UPDATE_MAGNITUDE,
    UPDATE_RANGE,
    UPDATE_DIVIDE,
    UPDATE_MEAN,
    UPDATE_PREDICT,
    UPDATE_INTEGRAL_START,
    UPDATE_INTEGRAL,
    UPDATE_PROPORTIONAL_START,
    UPDATE_PROPORTIONAL,
    UPDATE_APPLY
  } state_t;

  state_t             state_q;
  logic               update_pending_q;
  logic signed [13:0] stamp_q;
  logic signed [18:0] error_q;
  logic [2:0]         record_slot_q;
  logic [2:0]         window_base_q;   // slot number of the last update point
  logic [3:0][2:0]    tag;             // slot number summed, by its two low bits
  logic [3:0][26:0]   sum;
  logic [3:0][7:0]    count;
  logic signed [26:0] sum_snapshot_q;
  logic [7:0]         count_snapshot_q;
  logic [2:0]         slot_snapshot_q;
  logic signed [11:0] corrections_snapshot_q;
  logic [26:0]        magnitude_q;
  logic               negative_q;
  logic               saturated_q;
  logic [7:0]         remainder_q;
  logic [11:0]        dividend_q;      // dividend bits out, quotient bits in
  logic [3:0]         step_q;
  logic signed [11:0] mean_q;
  logic signed [11:0] predicted_q;
  logic signed [11:0] integral_next_q;
  logic signed [11:0] integral_q;
  logic signed [10:0] correction_q;
  logic signed [11:0] status_error_q;
  logic [7:0]         status_records_q;
  logic [15:0]        status_updates_q;

  // RECORD FIELDS
  logic [2:0] record_slot;
  logic [8:0] record_delay;
  logic       record_detected;

  assign record_slot = record_data[5:3];
  assign record_delay = record_data[14:6];
  assign record_detected = record_data[35];

  assign stamp_stream = record_stream;
  assign stamp_slot = record_slot;

  // SHARED MULTIPLIER
  logic               record_start;
  logic               multiplier_start;
  logic signed [16:0] multiplicand;
  logic signed [13:0] multiplier;
  logic               product_done;
  logic signed [30:0] product;

  assign record_start = (state_q == IDLE) & record_valid & record_detected;
  assign multiplier_start = record_start | (state_q == UPDATE_INTEGRAL_START) | (state_q == UPDATE_PROPORTIONAL_START);
  assign multiplicand = (state_q == IDLE) ? signed'({1'b0, sample_period}) : 17'(predicted_q);

  always_comb begin
    if (state_q == IDLE) begin
      multiplier = signed'({5'b00000, record_delay});
    end else if (state_q == UPDATE_INTEGRAL_START) begin
      multiplier = signed'({6'b000000, gain_integral});
    end else begin
      multiplier = signed'({6'b000000, gain_proportional});
    end
  end

  bsync_sequential_multiplier u_multiplier (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (multiplier_start),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .done         (product_done),
    .product      (product)
  );

  // STATE MACHINE
  // Records go ahead of a pending update, because the arbiter hands over a record only
  // when the loop was ready in the cycle before.
  logic       update_busy;
  logic       snapshot;
  logic [2:0] update_records_slot;
  logic [1:0] taken;
  logic [7:0] taken_count;

  assign update_records_slot = update_slot - 3'd1;
  assign taken = update_records_slot[1:0];
  assign taken_count = (tag[taken] == update_records_slot) ? count[taken] : 8'd0;
  assign update_busy = update_pending_q | (state_q >= UPDATE_MAGNITUDE);
  assign snapshot = update_trigger & loop_enable & (taken_count != 8'd0) & ~update_busy;
  assign loop_ready = (state_q == IDLE) & ~update_pending_q;

  // An update point with the loop enabled that starts no update: no record of the slot
  // before was counted, or the last update is still running.
  assign update_skipped = update_trigger & loop_enable & ~snapshot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      update_pending_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (record_start) begin
            state_q <= RECORD_PRODUCT;
          end else if (update_pending_q) begin
            state_q <= UPDATE_MAGNITUDE;
          end
        end
        RECORD_PRODUCT: begin
          if (product_done) begin
            state_q <= RECORD_SUM;
          end
        end
        RECORD_SUM: begin
          state_q <= IDLE;
        end
        UPDATE_MAGNITUDE: begin
          state_q <= UPDATE_RANGE;
        end
        UPDATE_RANGE: begin
          state_q <= UPDATE_DIVIDE;
        end
        UPDATE_DIVIDE: begin
          if (step_q == 4'd11) begin
            state_q <= UPDATE_MEAN;
          end
        end
        UPDATE_MEAN: begin
          state_q <= UPDATE_PREDICT;
        end
        UPDATE_PREDICT: begin
          state_q <= UPDATE_INTEGRAL_START;
        end
        UPDATE_INTEGRAL_START: begin
          state_q <= UPDATE_INTEGRAL;
        end
        UPDATE_INTEGRAL: begin
          if (product_done) begin
            state_q <= UPDATE_PROPORTIONAL_START;
          end
        end
        UPDATE_PROPORTIONAL_START: begin
          state_q <= UPDATE_PROPORTIONAL;
        end
        UPDATE_PROPORTIONAL: begin
          if (product_done) begin
            state_q <= UPDATE_APPLY;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
      if (snapshot) begin
        update_pending_q <= 1'b1;
      end else if ((state_q == IDLE) & ~record_start) begin
        update_pending_q <= 1'b0;
      end
    end
  end

  // RECORD ERROR
  // The stamp lookup has a registered address, so the stamp is taken while the product is
  // being formed.
  logic stamp_clock;
  logic error_clock;
  logic signed [18:0] error;

  assign error = 19'(stamp_q) + signed'({2'b00, product[24:8]}) - signed'({6'b000000, burst_time});

  bsync_clock_gate u_stamp_gate (
    .clk       (clk),
    .enable    (state_q == RECORD_PRODUCT),
    .test_mode (test_mode),
    .gclk      (stamp_clock)
  );

  always_ff @(posedge stamp_clock or negedge rst_n) begin
    if (!rst_n) begin
      stamp_q <= '0;
    end else begin
      stamp_q <= stamp_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_slot_q <= '0;
    end else if (record_start) begin
      record_slot_q <= record_slot;
    end
  end

  bsync_clock_gate u_error_gate (
    .clk       (clk),
    .enable    ((state_q == RECORD_PRODUCT) & product_done),
    .test_mode (test_mode),
    .gclk      (error_clock)
  );

  always_ff @(posedge error_clock or negedge rst_n) begin
    if (!rst_n) begin
      error_q <= '0;
    end else begin
      error_q <= error;
    end
  end

  // SUMMING WINDOW
  // Only the slot of the last update point and the two after it are summed. A record of the
  // slot before arrives after its sum was taken, and one of an older slot is stale, so
  // neither joins a sum. A TIMER_SET opens the window at the slot before the new one.
  logic [2:0] record_offset;
  logic       record_open;
  logic [1:0] record_index;

  assign record_offset = record_slot_q - window_base_q;
  assign record_open = record_offset <= 3'd2;
  assign record_index = record_slot_q[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_base_q <= 3'd7;
    end else if (timer_set) begin
      window_base_q <= timer_set_slot - 3'd1;
    end else if (update_trigger) begin
      window_base_q <= update_slot;
    end
  end

  // ERROR SUMS
  // One sum for each value of the slot number's two low bits, so the three open slots never
  // share one. The update point clears the sum of the slot before its own, and a record
  // of that slot summed in the same cycle counts toward no update.
  logic               record_same;
  logic signed [26:0] record_sum;
  logic signed [26:0] record_sum_next;
  logic [7:0]         record_count;
  logic               record_full;

  assign record_same = tag[record_index] == record_slot_q;
  assign record_sum = record_same ? sum[record_index] : '0;
  assign record_count = record_same ? count[record_index] : 8'd0;
  assign record_full = record_count == 8'd255;
  assign record_sum_next = record_sum + 27'(error_q);

  for (genvar a = 0; a < 4; a++) begin : g_sum
    logic               sum_clock;
    logic               summing;
    logic               clear;
    logic [2:0]         tag_q;
    logic signed [26:0] sum_q;
    logic [7:0]         count_q;

    assign summing = (state_q == RECORD_SUM) & record_open & (record_index == 2'(a));
    assign clear = timer_set | (update_trigger & (taken == 2'(a)));

    bsync_clock_gate u_sum_gate (
      .clk       (clk),
      .enable    (summing | clear),
      .test_mode (test_mode),
      .gclk      (sum_clock)
    );

    always_ff @(posedge sum_clock or negedge rst_n) begin
      if (!rst_n) begin
        tag_q <= '0;
        sum_q <= '0;
        count_q <= '0;
      end else if (clear) begin
        sum_q <= '0;
        count_q <= '0;
      end else if (~record_full) begin
        tag_q <= record_slot_q;
        sum_q <= record_sum_next;
        count_q <= record_count + 8'd1;
      end
    end

    assign tag[a] = tag_q;
    assign sum[a] = sum_q;
    assign count[a] = count_q;
  end

  // SNAPSHOT AT THE UPDATE POINT
  logic snapshot_clock;

  bsync_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (snapshot),
    .test_mode (test_mode),
    .gclk      (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock or negedge rst_n) begin
    if (!rst_n) begin
      sum_snapshot_q <= '0;
      count_snapshot_q <= '0;
      slot_snapshot_q <= '0;
      corrections_snapshot_q <= '0;
    end else begin
      sum_snapshot_q <= signed'(sum[taken]);
      count_snapshot_q <= taken_count;
      slot_snapshot_q <= update_slot;
      corrections_snapshot_q <= update_corrections;
    end
  end

  // MEAN BY LONG DIVISION
  // Quotients of 4096 and above saturate, so the division only needs 12 quotient bits.
  // The clock runs only in the division states. The mean then loses the corrections that its
  // records have not yet seen.
  logic        divide_clock;
  logic        divide_active;
  logic [8:0]  trial;
  logic        trial_fits;
  logic [11:0] quotient;
  logic        quotient_high;
  logic        quotient_low;
  logic signed [11:0] mean;
  logic signed [12:0] predicted;
  logic signed [11:0] predicted_limited;

  assign divide_active = (state_q == UPDATE_MAGNITUDE) | (state_q == UPDATE_RANGE) | (state_q == UPDATE_DIVIDE) | (state_q == UPDATE_MEAN)
    | (state_q == UPDATE_PREDICT);
  assign trial = {remainder_q, dividend_q[11]};
  assign trial_fits = trial >= {1'b0, count_snapshot_q};
  assign quotient = dividend_q;
  assign quotient_high = saturated_q | quotient[11];
  assign quotient_low = saturated_q | (quotient > 12'd2048);

  always_comb begin
    if (negative_q) begin
      mean = quotient_low ? -12'sd2048 : -signed'(quotient);
    end else begin
      mean = quotient_high ? 12'sd2047 : signed'(quotient);
    end
  end

  assign predicted = 13'(mean_q) - 13'(corrections_snapshot_q);
  assign predicted_limited = (predicted > 13'sd2047) ? 12'sd2047 : ((predicted < -13'sd2048) ? -12'sd2048 : 12'(predicted));

  bsync_clock_gate u_divide_gate (
    .clk       (clk),
    .enable    (divide_active),
    .test_mode (test_mode),
    .gclk      (divide_clock)
  );

  always_ff @(posedge divide_clock or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_q <= '0;
      negative_q <= 1'b0;
      saturated_q <= 1'b0;
      remainder_q <= '0;
      dividend_q <= '0;
      step_q <= '0;
      mean_q <= '0;
      predicted_q <= '0;
    end else begin
      if (state_q == UPDATE_MAGNITUDE) begin
        magnitude_q <= sum_snapshot_q[26] ? 27'(-sum_snapshot_q) : 27'(sum_snapshot_q);
        negative_q <= sum_snapshot_q[26];
      end else if (state_q == UPDATE_RANGE) begin
        saturated_q <= (magnitude_q[26:20] != 7'd0) | (magnitude_q[19:12] >= count_snapshot_q);
        remainder_q <= magnitude_q[19:12];
        dividend_q <= magnitude_q[11:0];
        step_q <= '0;
      end else if (state_q == UPDATE_DIVIDE) begin
        remainder_q <= trial_fits ? 8'(trial - {1'b0, count_snapshot_q}) : trial[7:0];
        dividend_q <= {dividend_q[10:0], trial_fits};
        step_q <= step_q + 4'd1;
      end else if (state_q == UPDATE_MEAN) begin
        mean_q <= mean;
      end else begin
        predicted_q <= predicted_limited;
      end
    end
  end

  // INTEGRATOR AND CORRECTION
  logic               integral_clock;
  logic               result_clock;
  logic               result_load;
  logic signed [26:0] scaled_product;
  logic signed [26:0] integral_sum;
  logic signed [26:0] correction_sum;
  logic signed [11:0] integral_limited;
  logic signed [10:0] correction_limited;

  assign scaled_product = 27'(product >>> 4);
  assign integral_sum = scaled_product + 27'(integral_q);
  assign correction_sum = scaled_product + 27'(integral_next_q);
  assign integral_limited = (integral_sum > 27'sd2047) ? 12'sd2047 : ((integral_sum < -27'sd2048) ? -12'sd2048 : 12'(integral_sum));
  assign correction_limited = (correction_sum > 27'sd1023) ? 11'sd1023 : ((correction_sum < -27'sd1024) ? -11'sd1024 : 11'(correction_sum));
  assign result_load = (state_q == UPDATE_PROPORTIONAL) & product_done;

  bsync_clock_gate u_integral_gate (
    .clk       (clk),
    .enable    ((state_q == UPDATE_INTEGRAL) & product_done),
    .test_mode (test_mode),
    .gclk      (integral_clock)
  );

  always_ff @(posedge integral_clock or negedge rst_n) begin
    if (!rst_n) begin
      integral_next_q <= '0;
    end else begin
      integral_next_q <= integral_limited;
    end
  end

  // The state, the correction and the status all change at one edge, so a register read
  // never sees a half-finished update.
  bsync_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (result_load),
    .test_mode (test_mode),
    .gclk      (result_clock)
  );

  always_ff @(posedge result_clock or negedge rst_n) begin
    if (!rst_n) begin
      integral_q <= '0;
      correction_q <= '0;
      status_error_q <= '0;
      status_records_q <= '0;
      status_updates_q <= '0;
    end else begin
      integral_q <= integral_next_q;
      correction_q <= correction_limited;
      status_error_q <= mean_q;
      status_records_q <= count_snapshot_q;
      status_updates_q <= status_updates_q + 16'd1;
    end
  end

  assign correction_apply = state_q == UPDATE_APPLY;
  assign correction = correction_q;
  assign correction_slot = slot_snapshot_q;
  assign status_error = status_error_q;
  assign status_integral = integral_q;
  assign status_records = status_records_q;
  assign status_updates = status_updates_q;

endmodule
