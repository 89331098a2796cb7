// Tap store SRAM, 64 words of 64 bits, single port.
module bsync_sram_64x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // A write leaves the read port alone, so rdata holds the last word read.
  RM_IHPSG13_1P_64x64_c2_bm_bist u_sram (
    .A_CLK(clk),
    .A_MEN(enable),
    .A_WEN(write),
    .A_REN(~write),
    .A_ADDR(addr),
    .A_DIN(wdata),
    .A_BM({64{1'b1}}),
    .A_DLY(1'b1),
    .A_DOUT(rdata),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN('0),
    .A_BIST_BM('0)
  );

endmodule
