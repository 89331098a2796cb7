// Four-record queue behind one partition's estimate port.
module bsync_estimate_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // partition estimate port
  input  logic        est_valid,
  input  logic [51:0] est_data,

  // queue head
  output logic        head_valid,
  output logic [51:0] head_data,
  input  logic        pop
);

  logic        est_valid_q;
  logic [51:0] est_data_q;
  logic [51:0] entry [4];
  logic [1:0]  write_pointer_q;
  logic [1:0]  read_pointer_q;
  logic [2:0]  fill_q;

  // INTERFACE REGISTER
  // Bits 63:52 of the record are reserved and are not taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_valid_q <= 1'b0;
      est_data_q <= '0;
    end else begin
      est_valid_q <= est_valid;
      est_data_q <= est_data;
    end
  end

  // POINTERS
  logic full;
  logic push;
  logic take;

  assign full = fill_q[2];
  assign push = est_valid_q & ~full;
  assign take = pop & head_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      fill_q <= '0;
    end else begin
      write_pointer_q <= write_pointer_q + 2'(push);
      read_pointer_q <= read_pointer_q + 2'(take);
      fill_q <= fill_q + 3'(push) - 3'(take);
    end
  end

  // ENTRIES
  for (genvar k = 0; k < 4; k++) begin : g_entry
    logic        entry_enable;
    logic        entry_clock;
    logic [51:0] entry_q;

    assign entry_enable = push & (write_pointer_q == 2'(k));

    bsync_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_enable),
      .test_mode (test_mode),
      .gclk      (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= est_data_q;
      end
    end

    assign entry[k] = entry_q;
  end

  // HEAD
  assign head_valid = fill_q != 3'd0;
  assign head_data = entry[read_pointer_q];

endmodule
