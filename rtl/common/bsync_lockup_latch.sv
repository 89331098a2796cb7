// Scan lockup latches on the kit's latch cell, open while the clock is low.
module bsync_lockup_latch #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  for (genvar index = 0; index < WIDTH; index++) begin : g_bit
    sg13g2_dllrq_1 u_lockup (
      .D(d[index]),
      .GATE_N(clk),
      .RESET_B(1'b1),
      .Q(q[index])
    );
  end

endmodule
