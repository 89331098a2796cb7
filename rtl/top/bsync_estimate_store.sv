// Estimate SRAM with one word per carrier and slot, and its register window.
module bsync_estimate_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // record writes
  input  logic        record_write,
  input  logic [7:0]  record_index,
  input  logic [63:0] record_word,

  // register window
  input  logic        read_request,
  input  logic        read_high,
  input  logic [7:0]  read_index,
  output logic        read_done,
  output logic [31:0] read_data
);

  logic        read_pending_q;
  logic [7:0]  read_index_q;
  logic        sram_enable_q;
  logic        sram_write_q;
  logic [7:0]  sram_address_q;
  logic [63:0] sram_wdata_q;
  logic [63:0] sram_rdata;
  logic        read_issued_q;
  logic        read_returning_q;
  logic        read_captured_q;
  logic [63:0] capture_q;
  logic [31:0] hold_q;             // high half of the last low-half read
  logic        high_done_q;

  // REQUESTS
  // A record write takes the SRAM first, and the window read waits for a free cycle.
  logic low_request;
  logic issue_read;

  assign low_request = read_request & ~read_high;
  assign issue_read = read_pending_q & ~record_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending_q <= 1'b0;
      read_index_q <= '0;
      high_done_q <= 1'b0;
    end else begin
      read_pending_q <= low_request | (read_pending_q & record_write);
      high_done_q <= read_request & read_high;
      if (low_request) begin
        read_index_q <= read_index;
      end
    end
  end

  // SRAM INPUT REGISTERS
  logic wdata_clock;

  bsync_clock_gate u_wdata_gate (
    .clk       (clk),
    .enable    (record_write),
    .test_mode (test_mode),
    .gclk      (wdata_clock)
  );

  always_ff @(posedge wdata_clock or negedge rst_n) begin
    if (!rst_n) begin
      sram_wdata_q <= '0;
    end else begin
      sram_wdata_q <= record_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable_q <= 1'b0;
      sram_write_q <= 1'b0;
      sram_address_q <= '0;
    end else begin
      sram_enable_q <= record_write | issue_read;
      sram_write_q <= record_write;
      sram_address_q <= record_write ? record_index : read_index_q;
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

  // READ CAPTURE
  // The SRAM output goes straight into the capture register, because it arrives late in the cycle.
  logic capture_clock;
  logic hold_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued_q <= 1'b0;
      read_returning_q <= 1'b0;
      read_captured_q <= 1'b0;
    end else begin
      read_issued_q <= issue_read;
      read_returning_q <= read_issued_q;
      read_captured_q <= read_returning_q;
    end
  end

  bsync_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_returning_q),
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

  bsync_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (read_captured_q),
    .test_mode (test_mode),
    .gclk      (hold_clock)
  );

  always_ff @(posedge hold_clock or negedge rst_n) begin
    if (!rst_n) begin
      hold_q <= '0;
    end else begin
      hold_q <= capture_q[63:32];
    end
  end

  // RESPONSE
  assign read_done = read_captured_q | high_done_q;
  assign read_data = high_done_q ? hold_q : capture_q[31:0];

endmodule
