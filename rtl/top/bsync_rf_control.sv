// RF switch outputs of the carriers and the common uplink amplifier.
module bsync_rf_control (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [31:0]      open,
  input  logic [31:0][8:0] gain,
  output logic [32:0]      rf_gate
);

  logic [31:0] active;
  logic [32:0] rf_gate_q;  // output port register

  for (genvar c = 0; c < 32; c++) begin : g_carrier
    assign active[c] = open[c] | (gain[c] != 9'd0);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rf_gate_q <= '0;
    end else begin
      rf_gate_q[31:0] <= active;
      rf_gate_q[32] <= |active;
    end
  end

  assign rf_gate = rf_gate_q;

endmodule
