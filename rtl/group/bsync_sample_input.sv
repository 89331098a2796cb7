// Sample stream to burst-buffer words, two samples of one carrier per word.
module bsync_sample_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        smp_valid,
  input  logic [31:0] smp_data,
  output logic        wr_valid,
  output logic [10:0] wr_addr,
  output logic [47:0] wr_data,
  output logic [2:0]  wr_carrier,  // also the carrier of a drop
  output logic [7:0]  wr_word,
  output logic        strobe,
  output logic [2:0]  strobe_slot,
  output logic        drop
);

  localparam logic [7:0] WORDS = 8'd160;

  // SAMPLE FIELDS
  logic [23:0] in_sample;
  logic [2:0]  in_carrier;
  logic        in_strobe;
  logic [2:0]  in_slot;

  assign in_sample = smp_data[23:0];
  assign in_carrier = smp_data[26:24];
  assign in_strobe = smp_data[27];
  assign in_slot = smp_data[30:28];

  // CARRIER STATE
  logic [7:0]  hit;
  logic [7:0]  half;
  logic [7:0]  full;
  logic [7:0]  word_count [8];
  logic [23:0] first_sample [8];

  for (genvar c = 0; c < 8; c++) begin : g_carrier
    logic        first_clk;
    logic        first_load;
    logic [23:0] first_held;

    assign hit[c] = smp_valid && (in_carrier == 3'(c));
    assign full[c] = (word_count[c] == WORDS);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        word_count[c] <= '0;
        half[c] <= 1'b0;
      end else if (smp_valid && in_strobe) begin
        word_count[c] <= '0;
        half[c] <= hit[c];
      end else if (hit[c] && !full[c]) begin
        if (half[c]) begin
          word_count[c] <= word_count[c] + 8'd1;
        end
        half[c] <= !half[c];
      end
    end

    // First sample of a pair waits here for its partner.
    assign first_load = hit[c] && (in_strobe || (!half[c] && !full[c]));

    bsync_clock_gate u_first_gate (
      .clk       (clk),
      .enable    (first_load),
      .test_mode (test_mode),
      .gclk      (first_clk)
    );

    always_ff @(posedge first_clk) begin
      first_held <= in_sample;
    end

    assign first_sample[c] = first_held;
  end

  // STAGE 1
  logic        pair_done;
  logic        over;
  logic        s1_write;
  logic        s1_drop;
  logic        s1_strobe;
  logic [2:0]  s1_carrier;
  logic [7:0]  s1_word;
  logic [2:0]  s1_slot;
  logic [47:0] s1_data;

  assign pair_done = |(hit & half & ~full);
  assign over = |(hit & full);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_write <= 1'b0;
      s1_drop <= 1'b0;
      s1_strobe <= 1'b0;
    end else begin
      s1_write <= pair_done && !in_strobe;
      s1_drop <= over && !in_strobe;
      s1_strobe <= smp_valid && in_strobe;
    end
  end

  always_ff @(posedge clk) begin
    s1_carrier <= in_carrier;
    s1_word <= word_count[in_carrier];
    s1_slot <= in_slot;
    s1_data <= {in_sample, first_sample[in_carrier]};
  end

  // STAGE 2
  logic [10:0] region_base;

  assign region_base = {1'b0, s1_carrier, 7'd0} + {3'd0, s1_carrier, 5'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      drop <= 1'b0;
      strobe <= 1'b0;
    end else begin
      wr_valid <= s1_write;
      drop <= s1_drop;
      strobe <= s1_strobe;
    end
  end

  always_ff @(posedge clk) begin
    wr_addr <= region_base + {3'd0, s1_word};
    wr_data <= s1_data;
    wr_carrier <= s1_carrier;
    wr_word <= s1_word;
    strobe_slot <= s1_slot;
  end

endmodule
