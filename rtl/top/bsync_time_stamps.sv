// Strobe time stamps of the four streams, kept per slot number.
module bsync_time_stamps (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  // new stamps
  input  logic [3:0]              stamp_valid,
  input  logic [3:0][2:0]         stamp_slot,
  input  logic [3:0][13:0]        stamp_value,

  // loop lookup
  input  logic [1:0]              read_stream,
  input  logic [2:0]              read_slot,
  output logic signed [13:0]      read_value
);

  logic [13:0] stamp [4][8];

  // STAMP ENTRIES
  for (genvar g = 0; g < 4; g++) begin : g_stream
    for (genvar s = 0; s < 8; s++) begin : g_slot
      logic        entry_enable;
      logic        entry_clock;
      logic [13:0] stamp_q;

      assign entry_enable = stamp_valid[g] & (stamp_slot[g] == 3'(s));

      bsync_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (entry_enable),
        .test_mode (test_mode),
        .gclk      (entry_clock)
      );

      always_ff @(posedge entry_clock or negedge rst_n) begin
        if (!rst_n) begin
          stamp_q <= '0;
        end else begin
          stamp_q <= stamp_value[g];
        end
      end

      assign stamp[g][s] = stamp_q;
    end
  end

  // LOOKUP
  // The address is registered here because it fans out to every entry.
  logic [1:0] read_stream_q;
  logic [2:0] read_slot_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stream_q <= '0;
      read_slot_q <= '0;
    end else begin
      read_stream_q <= read_stream;
      read_slot_q <= read_slot;
    end
  end

  assign read_value = signed'(stamp[read_stream_q][read_slot_q]);

endmodule
