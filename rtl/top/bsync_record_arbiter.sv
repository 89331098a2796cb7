// Takes estimate records from the four queues, lowest stream first.
module bsync_record_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // queue heads
  input  logic [3:0]       head_valid,
  input  logic [3:0][51:0] head_data,
  output logic [3:0]       pop,

  // record toward the loop and the estimate store
  input  logic             loop_ready,
  output logic             record_valid,
  output logic [1:0]       record_stream,
  output logic [51:0]      record_data
);

  logic        record_valid_q;
  logic [1:0]  record_stream_q;
  logic [51:0] record_data_q;

  // SELECT
  logic [1:0] chosen;
  logic       take;

  always_comb begin
    chosen = 2'd3;
    if (head_valid[2]) begin
      chosen = 2'd2;
    end
    if (head_valid[1]) begin
      chosen = 2'd1;
    end
    if (head_valid[0]) begin
      chosen = 2'd0;
    end
  end

  assign take = loop_ready & ~record_valid_q & (|head_valid);
  assign pop = take ? (4'b0001 << chosen) : 4'b0000;

  // RECORD REGISTER
  logic record_clock;

  bsync_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (take),
    .test_mode (test_mode),
    .gclk      (record_clock)
  );

  always_ff @(posedge record_clock or negedge rst_n) begin
    if (!rst_n) begin
      record_stream_q <= '0;
      record_data_q <= '0;
    end else begin
      record_stream_q <= chosen;
      record_data_q <= head_data[chosen];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid_q <= 1'b0;
    end else begin
      record_valid_q <= take;
    end
  end

  assign record_valid = record_valid_q;
  assign record_stream = record_stream_q;
  assign record_data = record_data_q;

endmodule
