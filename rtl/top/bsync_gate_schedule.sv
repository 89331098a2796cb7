// Gate schedule SRAM, its prefetch of the next slot and its register window.
module bsync_gate_schedule (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  // slot timer
  input  logic              prefetch_start,
  input  logic              prefetch_restart,
  input  logic [2:0]        timer_slot,

  // register window
  input  logic              request,
  input  logic              request_write,
  input  logic              request_high,
  input  logic [7:0]        request_index,
  input  logic [31:0]       request_wdata,
  output logic              done,
  output logic [31:0]       rdata,

  // words of the next slot
  output logic [31:0][12:0] next_on,
  output logic [31:0][12:0] next_off,
  output logic [31:0][7:0]  next_step,
  output logic [31:0]       next_enable,
  output logic [31:0]       next_valid,
  output logic [31:0]       late_word
);

  logic        prefetch_active_q;
  logic [4:0]  prefetch_carrier_q;
  logic [2:0]  prefetch_slot_q;
  logic        prefetch_current_q;  // fetching the words of the slot in progress
  logic        prefetch_then_next_q;
  logic        pending_q;
  logic        pending_write_q;
  logic [7:0]  pending_index_q;
  logic [31:0] write_hold_q;        // low half waiting for its high half
  logic [31:0] read_hold_q;         // high half of the last low-half read
  logic        sram_enable_q;
  logic        sram_write_q;
  logic [7:0]  sram_address_q;
  logic [63:0] sram_wdata_q;
  logic [63:0] sram_rdata;
  logic [63:0] capture_q;
  logic        local_done_q;
  logic        write_done_q;

  // PREFETCH SEQUENCER
  // A slot that starts before its words are all fetched takes the rest as they
  // arrive, and the next slot's fetch follows. A TIMER_SET or timer start
  // drops whatever is in flight and fetches the next slot's words.
  logic slot_start;
  logic prefetch_last;

  assign slot_start = prefetch_start & ~prefetch_restart;
  assign prefetch_last = prefetch_carrier_q == 5'd31;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_active_q <= 1'b0;
      prefetch_carrier_q <= '0;
      prefetch_slot_q <= '0;
      prefetch_current_q <= 1'b0;
      prefetch_then_next_q <= 1'b0;
    end else if (prefetch_restart || (slot_start && !prefetch_active_q)) begin
      prefetch_active_q <= 1'b1;
      prefetch_carrier_q <= '0;
      prefetch_slot_q <= timer_slot + 3'd1;
      prefetch_current_q <= 1'b0;
      prefetch_then_next_q <= 1'b0;
    end else if (slot_start && prefetch_current_q) begin
      prefetch_carrier_q <= '0;
      prefetch_slot_q <= timer_slot;
      prefetch_then_next_q <= 1'b1;
    end else if (prefetch_active_q) begin
      prefetch_carrier_q <= prefetch_carrier_q + 5'd1;
      if (prefetch_last && (prefetch_then_next_q || slot_start)) begin
        prefetch_slot_q <= prefetch_slot_q + 3'd1;
        prefetch_current_q <= 1'b0;
        prefetch_then_next_q <= 1'b0;
      end else if (prefetch_last) begin
        prefetch_active_q <= 1'b0;
      end else if (slot_start) begin
        prefetch_current_q <= 1'b1;
        prefetch_then_next_q <= 1'b1;
      end
    end
  end

  // WINDOW REQUESTS
  // Low-half writes and high-half reads stay in registers, the rest waits for a cycle
  // without prefetch.
  logic sram_request;
  logic issue_window;
  logic hold_write;
  logic high_write;

  assign sram_request = request & (request_write == request_high);
  assign hold_write = request & request_write & ~request_high;
  assign high_write = request & request_write & request_high;
  assign issue_window = pending_q & ~prefetch_active_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      pending_write_q <= 1'b0;
      pending_index_q <= '0;
      local_done_q <= 1'b0;
      write_done_q <= 1'b0;
    end else begin
      pending_q <= sram_request | (pending_q & prefetch_active_q);
      local_done_q <= request & (request_write != request_high);
      write_done_q <= issue_window & pending_write_q;
      if (sram_request) begin
        pending_write_q <= request_write;
        pending_index_q <= request_index;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_hold_q <= '0;
    end else if (hold_write) begin
      write_hold_q <= request_wdata;
    end
  end

  // SRAM INPUT REGISTERS
  logic wdata_clock;

  bsync_clock_gate u_wdata_gate (
    .clk       (clk),
    .enable    (high_write),
    .test_mode (test_mode),
    .gclk      (wdata_clock)
  );

  always_ff @(posedge wdata_clock or negedge rst_n) begin
    if (!rst_n) begin
      sram_wdata_q <= '0;
    end else begin
      sram_wdata_q <= {request_wdata, write_hold_q};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable_q <= 1'b0;
      sram_write_q <= 1'b0;
      sram_address_q <= '0;
    end else begin
      sram_enable_q <= prefetch_active_q | pending_q;
      sram_write_q <= issue_window & pending_write_q;
      sram_address_q <= prefetch_active_q ? {prefetch_carrier_q, prefetch_slot_q} : pending_index_q;
    end
  end

  bsync_sram_256x64 u_sram (
    .clk    (clk),
    .enable (sram_enable_q),
    .write  (sram_write_q),
    .addr   (sram_address_q),
    .wdata  (sram_wdata_q),
    .rdata  (sram_rdata)
  );

  // READ PIPELINE
  // A slot start turns the next slot's words in flight into the current
  // slot's and drops those fetched for the slot that ends. A restart drops all.
  logic       issued_q;
  logic       issued_prefetch_q;
  logic       issued_kept_q;
  logic       issued_current_q;
  logic [4:0] issued_carrier_q;
  logic       returning_q;
  logic       returning_prefetch_q;
  logic       returning_kept_q;
  logic       returning_current_q;
  logic [4:0] returning_carrier_q;
  logic       captured_q;
  logic       captured_prefetch_q;
  logic       captured_kept_q;
  logic       captured_current_q;
  logic [4:0] captured_carrier_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_q <= 1'b0;
      issued_prefetch_q <= 1'b0;
      issued_kept_q <= 1'b0;
      issued_current_q <= 1'b0;
      issued_carrier_q <= '0;
      returning_q <= 1'b0;
      returning_prefetch_q <= 1'b0;
      returning_kept_q <= 1'b0;
      returning_current_q <= 1'b0;
      returning_carrier_q <= '0;
      captured_q <= 1'b0;
      captured_prefetch_q <= 1'b0;
      captured_kept_q <= 1'b0;
      captured_current_q <= 1'b0;
      captured_carrier_q <= '0;
    end else begin
      issued_q <= prefetch_active_q | (issue_window & ~pending_write_q);
      issued_prefetch_q <= prefetch_active_q;
      issued_kept_q <= ~prefetch_restart & ~(slot_start & prefetch_current_q);
      issued_current_q <= prefetch_current_q | slot_start;
      issued_carrier_q <= prefetch_carrier_q;
      returning_q <= issued_q;
      returning_prefetch_q <= issued_prefetch_q;
      returning_kept_q <= issued_kept_q & ~prefetch_restart & ~(slot_start & issued_current_q);
      returning_current_q <= issued_current_q | slot_start;
      returning_carrier_q <= issued_carrier_q;
      captured_q <= returning_q;
      captured_prefetch_q <= returning_prefetch_q;
      captured_kept_q <= returning_kept_q & ~prefetch_restart & ~(slot_start & returning_current_q);
      captured_current_q <= returning_current_q | slot_start;
      captured_carrier_q <= returning_carrier_q;
    end
  end

  // READ CAPTURE
  // The SRAM output goes straight into the capture register, because it arrives late in the cycle.
  logic capture_clock;
  logic read_hold_clock;
  logic window_read_done;

  bsync_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (returning_q),
    .test_mode (test_mode),
    .gclk      (capture_clock)
  );

  always_ff @(posedge capture_clock or negedge rst_n) begin
    if (!rst_n) begin
      capture_q <= '0;
    end else begin
      capture_q <= sram_rdata;
    end
  end

  assign window_read_done = captured_q & ~captured_prefetch_q;

  bsync_clock_gate u_read_hold_gate (
    .clk       (clk),
    .enable    (window_read_done),
    .test_mode (test_mode),
    .gclk      (read_hold_clock)
  );

  always_ff @(posedge read_hold_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_hold_q <= '0;
    end else begin
      read_hold_q <= capture_q[63:32];
    end
  end

  // NEXT SLOT WORDS
  // A word of the slot in progress passes through these registers to the
  // switching points, which take it a cycle later.
  logic word_arrives;
  logic word_current;

  assign word_arrives = captured_q & captured_prefetch_q & captured_kept_q & ~prefetch_restart
                      & ~(slot_start & captured_current_q);
  assign word_current = captured_current_q | slot_start;

  for (genvar c = 0; c < 32; c++) begin : g_carrier
    logic        word_enable;
    logic        word_clock;
    logic [12:0] on_q;
    logic [12:0] off_q;
    logic [7:0]  step_q;
    logic        enable_q;
    logic        valid_q;
    logic        late_q;

    assign word_enable = word_arrives & (captured_carrier_q == 5'(c));

    bsync_clock_gate u_word_gate (
      .clk       (clk),
      .enable    (word_enable),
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
        on_q <= capture_q[12:0];
        off_q <= capture_q[28:16];
        step_q <= capture_q[39:32];
        enable_q <= capture_q[40];
      end
    end

    // A slot start or a restart uses up the next slot's word.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        late_q <= 1'b0;
      end else begin
        valid_q <= (word_enable & ~word_current) | (valid_q & ~prefetch_start);
        late_q <= word_enable & word_current;
      end
    end

    assign next_on[c] = on_q;
    assign next_off[c] = off_q;
    assign next_step[c] = step_q;
    assign next_enable[c] = enable_q;
    assign next_valid[c] = valid_q;
    assign late_word[c] = late_q;
  end

  // RESPONSE
  assign done = local_done_q | write_done_q | window_read_done;
  assign rdata = window_read_done ? capture_q[31:0] : (local_done_q ? read_hold_q : 32'd0);

endmodule
