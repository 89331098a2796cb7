// Tap store: the 64x64 SRAM of tap words, written by the picker and read back over the bus.
module bsync_tap_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        write,
  input  logic  [5:0] write_index,
  input  logic [63:0] write_word,
  input  logic        read,
  input  logic  [5:0] read_index,
  output logic        read_valid,
  output logic [63:0] read_word
);

  // ARBITRATION
  // A picker write goes first. A read that meets it waits one cycle and
  // then returns the word just written.
  logic       read_waiting;
  logic [5:0] waiting_index;
  logic       read_now;
  logic [5:0] read_address;

  assign read_now = !write && (read || read_waiting);
  assign read_address = read_waiting ? waiting_index : read_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_waiting <= 1'b0;
    end else begin
      read_waiting <= write && (read || read_waiting);
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      waiting_index <= read_index;
    end
  end

  // SRAM PINS
  // Address and controls come from flops. The write data is the picker's
  // tap word register, held until its next write.
  logic        sram_enable;
  logic        sram_write;
  logic  [5:0] sram_address;
  logic        data_due;
  logic [63:0] sram_data;
  logic        capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      data_due <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      sram_enable <= write || read_now;
      sram_write <= write;
      data_due <= sram_enable && !sram_write;
      read_valid <= data_due;
    end
  end

  always_ff @(posedge clk) begin
    if (write || read_now) begin
      sram_address <= write ? write_index : read_address;
    end
  end

  bsync_sram_64x64 u_sram (
    .clk    (clk),
    .enable (sram_enable),
    .write  (sram_write),
    .addr   (sram_address),
    .wdata  (write_word),
    .rdata  (sram_data)
  );

  // READ CAPTURE
  // Captured next to the SRAM pins with nothing between.
  bsync_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (data_due),
    .test_mode (test_mode),
    .gclk      (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_word <= sram_data;
  end

endmodule
