// Reset synchronizer with a bypass that keeps scan shift out of reset.
module bsync_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [STAGES-1:0] stage_q;

  // SYNCHRONIZER
  // The raw reset is sampled as data, so assertion and release both land on a clock edge.
  always_ff @(posedge clk) begin
    stage_q[0] <= rst_n_in;
    for (int i = 1; i < STAGES; i++) begin
      stage_q[i] <= stage_q[i - 1];
    end
  end

  // TEST BYPASS
  assign rst_n_out = test_mode ? rst_n_in : stage_q[STAGES - 1];

endmodule
