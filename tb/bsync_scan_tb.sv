// Shift of a 0011 pattern through the eight scan chains of the top.
`timescale 1ns/1ps

module bsync_scan_tb;

  // SETTINGS
  localparam real PERIOD_NS = 40.0;        // tester clock, 25 MHz
  localparam int  CHAINS = 8;
  localparam logic [3:0] PATTERN = 4'b1100; // shifted in from bit 0 up: 0, 0, 1, 1

  // CLOCK
  // One tester clock drives both clock ports, so they run in phase.
  logic clk = 1'b0;
  always #(PERIOD_NS / 2.0) clk = ~clk;

  // DESIGN
  // Resets stay released and every data input stays at 0. With test_mode at 1
  // the reset synchronizers pass the released pins through, so the zeros of
  // the pattern that pass through them must not clear any domain.
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  bsync_top dut (
    .clk           (clk),
    .aclk          (clk),
    .rst_n         (1'b1),
    .aresetn       (1'b1),
    .dl0_valid     (1'b0),
    .dl0_data      (32'd0),
    .dl1_valid     (1'b0),
    .dl1_data      (32'd0),
    .dl2_valid     (1'b0),
    .dl2_data      (32'd0),
    .dl3_valid     (1'b0),
    .dl3_data      (32'd0),
    .ul_in_valid   (1'b0),
    .ul_in_data    (128'd0),
    .ft_in         (160'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awaddr  (16'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bready  (1'b0),
    .s_axi_arvalid (1'b0),
    .s_axi_araddr  (16'd0),
    .s_axi_rready  (1'b0),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // SHIFT
  // The flops start from a random state. A flush of zeros, one chain length
  // and a margin long, must leave every scan_out steady. The first 1 of the
  // pattern then shows after exactly the chain's length, and from there the
  // output must repeat the pattern, in the flushed polarity, for two lengths.
  int length [CHAINS];
  int measured [CHAINS];
  bit flushed [CHAINS];
  int mismatches [CHAINS];

  initial begin
    int longest;
    int flush;
    int cycles;
    int failed;
    int given;
    bit expected;

    longest = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given))
        $fatal(1, "SCAN no +length%0d given", chain);
      length[chain] = given;
      longest = given > longest ? given : longest;
      measured[chain] = -1;
      mismatches[chain] = 0;
    end
    flush = longest + 16;
    cycles = 2 * longest + 16;

    scan_in = '0;
    for (int count = 1; count <= flush; count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (count == flush - 8)
          flushed[chain] = scan_out[chain];
        else if (count > flush - 8 && scan_out[chain] !== flushed[chain])
          mismatches[chain]++;
      end
    end

    // The bit set before the first rising edge of this phase is sample 0, so
    // the first 1, sample 2, leaves a chain of L flops at sample L + 2.
    scan_in = {CHAINS{PATTERN[0]}};
    for (int count = 1; count <= cycles; count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (measured[chain] < 0) begin
          if (scan_out[chain] !== flushed[chain])
            measured[chain] = count - 2;
        end else begin
          expected = PATTERN[(count - measured[chain]) % 4] ^ flushed[chain];
          if (scan_out[chain] !== expected)
            mismatches[chain]++;
        end
      end
      scan_in = {CHAINS{PATTERN[count % 4]}};
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (measured[chain] != length[chain] || mismatches[chain] != 0)
        failed++;
      $display("SCAN chain %0d: length %0d measured, %0d traced, %0d mismatches over %0d cycles%s", chain,
               measured[chain], length[chain], mismatches[chain], flush + cycles,
               flushed[chain] ? ", inverted" : "");
    end
    $display("SCAN %s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
