// Queues carriers as their windows complete and hands searches to the correlator.
module bsync_search_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        wr_valid,
  input  logic [2:0]  wr_carrier,
  input  logic [7:0]  wr_word,
  input  logic        strobe,
  input  logic [2:0]  strobe_slot,
  input  logic        drop,
  input  logic        search_enable,
  input  logic [23:0] tsc_flat,
  input  logic [55:0] window_flat,
  output logic        next_valid,
  output logic [10:0] next_base,
  output logic [6:0]  next_window,
  output logic [2:0]  next_tsc,
  output logic [2:0]  next_carrier,
  output logic [2:0]  next_slot,
  output logic        next_overrun,
  output logic        next_parity,
  input  logic        take,
  input  logic        rd_grant,
  input  logic [7:0]  rd_word,
  input  logic        search_end,
  output logic        late_valid,
  output logic        late_value,
  input  logic        record_parity,
  output logic [12:0] elapsed,
  output logic        overrun_pulse,
  output logic        busy,
  output logic [7:0]  queued
);

  localparam logic [6:0] WINDOW_MAX = 7'd103;
  localparam logic [6:0] WINDOW_RESET = 7'd45;

  // SLOT STATE
  logic [2:0] slot_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_now <= '0;
    end else if (strobe) begin
      slot_now <= strobe_slot;
    end
  end

  // CARRIER SETTINGS
  // Settings are taken at each strobe, so a slot is searched with the
  // values that were in force when it began.
  logic       settings_clk;
  logic [6:0] window_now [8];
  logic [2:0] tsc_now [8];

  bsync_clock_gate u_settings_gate (
    .clk       (clk),
    .enable    (strobe),
    .test_mode (test_mode),
    .gclk      (settings_clk)
  );

  for (genvar c = 0; c < 8; c++) begin : g_settings
    logic [6:0] window_set;

    assign window_set = (window_flat[7*c+6:7*c] > WINDOW_MAX) ? WINDOW_MAX : window_flat[7*c+6:7*c];

    always_ff @(posedge settings_clk or negedge rst_n) begin
      if (!rst_n) begin
        window_now[c] <= WINDOW_RESET;
        tsc_now[c] <= '0;
      end else begin
        window_now[c] <= window_set;
        tsc_now[c] <= tsc_flat[3*c+2:3*c];
      end
    end
  end

  // WRITE PROGRESS
  // Words written per carrier in this slot and in the slot before, seen
  // at the same point of the pipeline as the search reads.
  logic [7:0] written_now [8];
  logic [7:0] written_before [8];
  logic [7:0] window_done;
  logic       completed;      // a window completed a cycle ago
  logic [2:0] push_carrier;   // and its carrier
  logic [7:0] word_start;

  assign word_start = wr_word - 8'd56;

  for (genvar c = 0; c < 8; c++) begin : g_progress
    logic own_write;

    assign own_write = wr_valid && (wr_carrier == 3'(c));
    assign window_done[c] = own_write && (wr_word >= 8'd56) && (word_start[6:0] == window_now[c]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        written_now[c] <= '0;
        written_before[c] <= '0;
      end else if (strobe) begin
        written_now[c] <= '0;
        written_before[c] <= written_now[c];
      end else if (own_write) begin
        written_now[c] <= wr_word + 8'd1;
      end
    end
  end

  // Completion is acted on a cycle later. A strobe in that cycle has not yet
  // changed the slot state, so the entry still gets its own slot's values.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      completed <= 1'b0;
      push_carrier <= '0;
    end else begin
      completed <= |window_done;
      push_carrier <= wr_carrier;
    end
  end

  // OVERRUN FLAGS
  logic [7:0] overrun_flag;
  logic [7:0] overrun_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_pulse <= 1'b0;
    end else begin
      overrun_pulse <= drop;
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_overrun
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        overrun_flag[c] <= 1'b0;
      end else if (drop && (wr_carrier == 3'(c))) begin
        overrun_flag[c] <= 1'b1;
      end else if (overrun_taken[c]) begin
        overrun_flag[c] <= 1'b0;
      end
    end
  end

  // QUEUE
  // Every completed window gets an entry, in completion order. Clearing the
  // search enable empties the queue, so no stale slot is searched later.
  localparam int DEPTH = 14;
  localparam logic [3:0] LAST = 4'(DEPTH - 1);

  logic [3:0] head;
  logic [3:0] tail;
  logic       full;
  logic [2:0] entry_carrier [DEPTH];
  logic [2:0] entry_slot [DEPTH];
  logic [6:0] entry_window [DEPTH];
  logic [2:0] entry_tsc [DEPTH];
  logic       entry_first [DEPTH];  // the first entry of its slot since a search of that slot
  logic [1:0] entry_age [DEPTH];    // strobes since its slot began, 3 for three or more
  logic       stage_valid;
  logic       fill;
  logic       push;
  logic       slot_pushed;          // the current slot has an entry, or a search has started
  logic       slot_taken;           // a search of the current slot has started

  assign fill = !stage_valid && ((head != tail) || full) && search_enable;
  assign push = completed && search_enable && (!full || fill);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      full <= 1'b0;
    end else if (!search_enable) begin
      head <= '0;
      tail <= '0;
      full <= 1'b0;
    end else begin
      if (push) begin
        tail <= (tail == LAST) ? 4'd0 : tail + 4'd1;
      end
      if (fill) begin
        head <= (head == LAST) ? 4'd0 : head + 4'd1;
      end
      if (push && !fill) begin
        full <= (tail == LAST) ? (head == 4'd0) : (tail + 4'd1 == head);
      end else if (fill && !push) begin
        full <= 1'b0;
      end
    end
  end

  // FIRST OF A SLOT
  // An entry restarts the elapsed count when no search of its slot has
  // started before it. Entries that a cleared search enable drops leave
  // that decision to the next entry of the slot. A push or a take in the
  // cycle of a strobe belongs to the slot that ends.
  logic stage_age_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_pushed <= 1'b0;
      slot_taken <= 1'b0;
    end else if (strobe) begin
      slot_pushed <= 1'b0;
      slot_taken <= 1'b0;
    end else begin
      slot_taken <= slot_taken | (take && stage_age_zero);
      slot_pushed <= search_enable ? (slot_pushed | push) : (slot_taken | (take && stage_age_zero));
    end
  end

  // A strobe in the push cycle ages the new entry at once.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic written;
    logic entry_clk;

    assign written = push && (tail == 4'(i));

    bsync_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (written),
      .test_mode (test_mode),
      .gclk      (entry_clk)
    );

    logic [2:0] carrier_q;
    logic [2:0] slot_q;
    logic [6:0] window_q;
    logic [2:0] tsc_q;
    logic       first_q;
    logic [1:0] age_q;

    always_ff @(posedge entry_clk) begin
      carrier_q <= push_carrier;
      slot_q <= slot_now;
      window_q <= window_now[push_carrier];
      tsc_q <= tsc_now[push_carrier];
      first_q <= !slot_pushed;
    end

    always_ff @(posedge clk) begin
      if (written) begin
        age_q <= {1'b0, strobe};
      end else if (strobe && (age_q != 2'd3)) begin
        age_q <= age_q + 2'd1;
      end
    end

    assign entry_carrier[i] = carrier_q;
    assign entry_slot[i] = slot_q;
    assign entry_window[i] = window_q;
    assign entry_tsc[i] = tsc_q;
    assign entry_first[i] = first_q;
    assign entry_age[i] = age_q;
  end

  // STAGED SEARCH
  // The head of the queue waits here with its region base already added,
  // so the correlator can take it in the cycle of its last read.
  logic       stage_ready;
  logic [2:0] stage_carrier;
  logic [2:0] stage_slot;
  logic [6:0] stage_window;
  logic [2:0] stage_tsc;
  logic       stage_first;
  logic [1:0] stage_age;
  logic [10:0] stage_base;
  logic [1:0] head_age;

  assign head_age = entry_age[head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_ready <= 1'b0;
    end else if (take || !search_enable) begin
      stage_valid <= 1'b0;
      stage_ready <= 1'b0;
    end else if (fill) begin
      stage_valid <= 1'b1;
      stage_ready <= 1'b0;
    end else begin
      stage_ready <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fill) begin
      stage_carrier <= entry_carrier[head];
      stage_slot <= entry_slot[head];
      stage_window <= entry_window[head];
      stage_tsc <= entry_tsc[head];
      stage_first <= entry_first[head];
      stage_age <= (strobe && (head_age != 2'd3)) ? head_age + 2'd1 : head_age;
    end else if (strobe && (stage_age != 2'd3)) begin
      stage_age <= stage_age + 2'd1;
    end
    stage_base <= {1'b0, stage_carrier, 7'd0} + {3'd0, stage_carrier, 5'd0} + {4'd0, stage_window};
  end

  for (genvar c = 0; c < 8; c++) begin : g_taken
    assign overrun_taken[c] = take && (stage_carrier == 3'(c));
  end

  assign stage_age_zero = stage_age == 2'd0;
  assign next_valid = stage_ready;
  assign next_base = stage_base;
  assign next_window = stage_window;
  assign next_tsc = stage_tsc;
  assign next_carrier = stage_carrier;
  assign next_slot = stage_slot;
  assign next_overrun = overrun_flag[stage_carrier];

  // RUNNING SEARCH
  logic       running;
  logic [2:0] run_carrier;
  logic [1:0] run_age;        // strobes since the searched slot began, 3 for three or more
  logic       run_late;
  logic [7:0] overwritten_now;
  logic [7:0] overwritten_before;
  logic       late_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      run_carrier <= '0;
      run_age <= '0;
    end else begin
      if (take) begin
        running <= 1'b1;
        run_carrier <= stage_carrier;
      end else if (search_end) begin
        running <= 1'b0;
      end
      if (take && strobe) begin
        run_age <= (stage_age == 2'd3) ? 2'd3 : stage_age + 2'd1;
      end else if (take) begin
        run_age <= stage_age;
      end else if (strobe && (run_age != 2'd3)) begin
        run_age <= run_age + 2'd1;
      end
    end
  end

  // LATE READS
  // A read is late once a newer slot has written its word. Two slots are
  // followed exactly; a search three strobes old is late throughout.
  assign overwritten_now = written_now[run_carrier];
  assign overwritten_before = written_before[run_carrier];

  always_comb begin
    late_read = 1'b0;
    if (rd_grant) begin
      if (run_age == 2'd3) begin
        late_read = 1'b1;
      end else if ((run_age != 2'd0) && (rd_word < overwritten_now)) begin
        late_read = 1'b1;
      end else if ((run_age == 2'd2) && (rd_word < overwritten_before)) begin
        late_read = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_late <= 1'b0;
      late_valid <= 1'b0;
      late_value <= 1'b0;
    end else begin
      if (take) begin
        run_late <= 1'b0;
      end else if (late_read) begin
        run_late <= 1'b1;
      end
      late_valid <= search_end;
      if (search_end) begin
        late_value <= run_late || late_read;
      end
    end
  end

  // ELAPSED COUNT
  // Slots alternate between two counts, so the last records of a slot keep
  // their own count once the next slot's first search has started. Each
  // search carries the parity of its count to the picker's output, which
  // selects the count for its record. Only the search before the running one
  // can still be in flight, so two counts suffice.
  logic        parity;          // count of the latest slot taken
  logic        restart;
  logic [12:0] count [2];

  assign restart = take && stage_first;
  assign next_parity = stage_first ? !parity : parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= 1'b0;
    end else if (restart) begin
      parity <= !parity;
    end
  end

  for (genvar g = 0; g < 2; g++) begin : g_elapsed
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[g] <= '0;
      end else if (restart && (parity != 1'(g))) begin
        count[g] <= 13'd1;
      end else if (count[g] != 13'h1fff) begin
        count[g] <= count[g] + 13'd1;
      end
    end
  end

  assign elapsed = count[record_parity];

  // STATUS
  logic [DEPTH-1:0] entry_waits;

  for (genvar i = 0; i < DEPTH; i++) begin : g_waits
    logic above_head;
    logic below_tail;

    assign above_head = 4'(i) >= head;
    assign below_tail = 4'(i) < tail;
    assign entry_waits[i] = full || ((tail >= head) ? (above_head && below_tail) : (above_head || below_tail));
  end

  always_comb begin
    queued = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (entry_waits[i]) begin
        queued[entry_carrier[i]] = 1'b1;
      end
    end
    if (stage_valid) begin
      queued[stage_carrier] = 1'b1;
    end
  end

  assign busy = running;

endmodule
