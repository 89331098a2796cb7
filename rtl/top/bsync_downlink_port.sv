// Downlink sample path of one stream, with slot numbering and strobe time stamps.
module bsync_downlink_port (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  // top port
  input  logic               dl_valid,
  input  logic [31:0]        dl_data,

  // timer view
  input  logic [12:0]        view_count,
  input  logic [2:0]         view_slot,
  input  logic               view_below_half,
  input  logic signed [14:0] view_last,

  // partition sample port
  output logic               smp_valid,
  output logic [31:0]        smp_data,

  // strobe time stamp
  output logic               stamp_valid,
  output logic [2:0]         stamp_slot,
  output logic signed [13:0] stamp_value
);

  logic               port_valid_q;
  logic [31:0]        port_data_q;
  logic               align_valid_q;   // lines up with the timer view
  logic [31:0]        align_data_q;
  logic               smp_valid_q;
  logic [31:0]        smp_data_q;
  logic               stamp_valid_q;
  logic [2:0]         stamp_slot_q;
  logic signed [13:0] stamp_value_q;

  // PORT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
      port_data_q <= '0;
      align_valid_q <= 1'b0;
      align_data_q <= '0;
    end else begin
      port_valid_q <= dl_valid;
      port_data_q <= dl_data;
      align_valid_q <= port_valid_q;
      align_data_q <= port_data_q;
    end
  end

  // SLOT NUMBER
  logic       strobe;
  logic [2:0] nearest_slot;
  logic [31:0] numbered_data;

  assign strobe = align_valid_q & align_data_q[27];
  assign nearest_slot = view_below_half ? view_slot : view_slot + 3'd1;
  assign numbered_data = strobe ? {align_data_q[31], nearest_slot, align_data_q[27:0]} : align_data_q;

  // INTERFACE REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid_q <= 1'b0;
      smp_data_q <= '0;
    end else begin
      smp_valid_q <= align_valid_q;
      smp_data_q <= numbered_data;
    end
  end

  // TIME STAMP
  // Past half the slot the stamp is count - length, and length is view_last + 1.
  logic signed [13:0] early_stamp;
  logic signed [13:0] signed_stamp;
  logic               stamp_clock;

  assign early_stamp = signed'({1'b0, view_count}) + ~view_last[13:0];
  assign signed_stamp = view_below_half ? signed'({1'b0, view_count}) : early_stamp;

  bsync_clock_gate u_stamp_gate (
    .clk       (clk),
    .enable    (strobe),
    .test_mode (test_mode),
    .gclk      (stamp_clock)
  );

  always_ff @(posedge stamp_clock or negedge rst_n) begin
    if (!rst_n) begin
      stamp_slot_q <= '0;
      stamp_value_q <= '0;
    end else begin
      stamp_slot_q <= nearest_slot;
      stamp_value_q <= signed_stamp;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_valid_q <= 1'b0;
    end else begin
      stamp_valid_q <= strobe;
    end
  end

  assign smp_valid = smp_valid_q;
  assign smp_data = smp_data_q;
  assign stamp_valid = stamp_valid_q;
  assign stamp_slot = stamp_slot_q;
  assign stamp_value = stamp_value_q;

endmodule
