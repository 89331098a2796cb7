// Three register stages that carry the channelizer bus across the die.
module bsync_feedthrough (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [159:0] ft_in,
  output logic [159:0] ft_out
);

  logic [159:0] north_q;   // north margin, input port register
  logic [159:0] centre_q;  // central strip
  logic [159:0] south_q;   // south margin, output port register

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      north_q <= '0;
      centre_q <= '0;
      south_q <= '0;
    end else begin
      north_q <= ft_in;
      centre_q <= north_q;
      south_q <= centre_q;
    end
  end

  assign ft_out = south_q;

endmodule
