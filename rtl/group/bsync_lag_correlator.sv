// Lag correlator that reads each search window once and feeds LANES lanes pass by pass.
module bsync_lag_correlator #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               next_valid,
  input  logic        [10:0] next_base,
  input  logic         [6:0] next_window,
  input  logic         [2:0] next_tsc,
  input  logic         [2:0] next_carrier,
  input  logic         [2:0] next_slot,
  input  logic               next_overrun,
  input  logic               next_parity,
  output logic               take,
  output logic               rd_valid,
  output logic        [10:0] rd_addr,
  output logic         [7:0] rd_word,
  input  logic               rd_grant,
  input  logic        [47:0] rd_data,
  output logic               search_end,
  input  logic               late_valid,
  input  logic               late_value,
  output logic               res_valid,
  output logic               res_first,
  output logic               res_last,
  output logic         [5:0] res_lag,
  output logic signed [15:0] res_c1_re,
  output logic signed [15:0] res_c1_im,
  output logic signed [15:0] res_c2_re,
  output logic signed [15:0] res_c2_im,
  output logic        [27:0] res_energy,
  output logic         [2:0] ctx_carrier,
  output logic         [2:0] ctx_slot,
  output logic         [6:0] ctx_window,
  output logic               ctx_overrun,
  output logic               ctx_late,
  output logic               ctx_parity
);

  // Lanes of one pass start up to SPREAD words apart. The first SPREAD words
  // of a pass are kept from the pass before in the prefix set.
  localparam int SPREAD = (LANES - 1) / 2;
  localparam int LAST_LAG_BASE = 64 - LANES;
  localparam int LANE_BITS = (LANES > 8) ? 4 : ((LANES > 4) ? 3 : 2);

  // TRAINING SEQUENCES
  function automatic logic [25:0] training_bits(input logic [2:0] code);
    logic [25:0] bits;
    case (code)
      3'd0: bits = 26'h0970897;
      3'd1: bits = 26'h0B778B7;
      3'd2: bits = 26'h10EE90E;
      3'd3: bits = 26'h11ED11E;
      3'd4: bits = 26'h06B906B;
      3'd5: bits = 26'h13AC13A;
      3'd6: bits = 26'h29F629F;
      default: bits = 26'h3BC4BBC;
    endcase
    // First transmitted bit to index 0.
    for (int i = 0; i < 26; i++) begin
      training_bits[i] = bits[25-i];
    end
  endfunction

  // READ SEQUENCER
  logic        active;
  logic        prefill;
  logic  [4:0] index;
  logic  [6:0] lag_base;
  logic        read_needed;
  logic [10:0] read_addr;
  logic  [7:0] read_word;
  logic [10:0] base_addr;
  logic  [6:0] base_word;
  logic [25:0] pattern;
  logic  [5:0] index_max;
  logic        advance;
  logic        last_slot;
  logic        prefill_done;
  logic        pass_done;
  logic        more_reads;

  assign advance = active && (!read_needed || rd_grant);
  assign prefill_done = (index == 5'(SPREAD - 1));
  assign pass_done = (index == 5'd25);
  assign last_slot = !prefill && pass_done && (lag_base >= 7'(LAST_LAG_BASE));
  assign search_end = advance && last_slot;
  assign take = next_valid && (!active || search_end);
  assign more_reads = ({1'b0, index} < index_max);

  assign rd_valid = active && read_needed;
  assign rd_addr = read_addr;
  assign rd_word = read_word;

  // Next pass start, ready two cycles after a pass begins.
  logic  [6:0] jump_offset;
  logic [10:0] jump_addr;
  logic  [7:0] jump_word;
  logic  [5:0] jump_max;
  logic  [6:0] jump_lag;

  assign jump_lag = lag_base + 7'(LANES);

  always_ff @(posedge clk) begin
    jump_offset <= {1'b0, jump_lag[6:1]} + 7'(SPREAD);
    jump_addr <= base_addr + {4'd0, jump_offset};
    jump_word <= {1'b0, base_word} + {1'b0, jump_offset};
    jump_max <= 6'd56 - jump_offset[5:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      prefill <= 1'b0;
      index <= '0;
      lag_base <= '0;
      read_needed <= 1'b0;
    end else if (take) begin
      active <= 1'b1;
      prefill <= 1'b1;
      index <= '0;
      lag_base <= '0;
      read_needed <= 1'b1;
    end else if (advance) begin
      if (last_slot) begin
        active <= 1'b0;
        read_needed <= 1'b0;
      end else if (prefill) begin
        prefill <= !prefill_done;
        index <= prefill_done ? 5'd0 : index + 5'd1;
        read_needed <= 1'b1;
      end else if (pass_done) begin
        index <= '0;
        lag_base <= jump_lag;
        read_needed <= 1'b1;
      end else begin
        index <= index + 5'd1;
        read_needed <= more_reads;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      read_addr <= next_base;
      read_word <= {1'b0, next_window};
      base_addr <= next_base;
      base_word <= next_window;
      pattern <= training_bits(next_tsc);
      index_max <= 6'(56 - SPREAD);
    end else if (advance && !prefill && pass_done) begin
      read_addr <= jump_addr;
      read_word <= jump_word;
      index_max <= jump_max;
    end else if (advance) begin
      read_addr <= read_addr + 11'd1;
      read_word <= read_word + 8'd1;
    end
  end

  // SEARCH CONTEXT
  logic [2:0] search_carrier;
  logic [2:0] search_slot;
  logic [6:0] search_window;
  logic       search_overrun;
  logic       search_parity;

  always_ff @(posedge clk) begin
    if (take) begin
      search_carrier <= next_carrier;
      search_slot <= next_slot;
      search_window <= next_window;
      search_overrun <= next_overrun;
      search_parity <= next_parity;
    end
  end

  // SLOT TAGS
  // Each read slot carries its place in the search down to the lanes, in
  // step with the word that the burst buffer returns four cycles later.
  typedef struct packed {
    logic       prefill;
    logic       pass_start;
    logic [4:0] index;
    logic       store;
    logic [1:0] store_index;
    logic [6:0] lag;
    logic [1:0] rotate;
  } slot_tag_t;

  localparam int TAG_STAGES = 6;

  slot_tag_t               new_tag;
  slot_tag_t               tag [1:TAG_STAGES];
  logic [TAG_STAGES:1]     tag_valid;
  logic [4:0]              store_first;
  logic [4:0]              store_offset;

  // Odd lane counts alternate the distance between pass starts.
  assign store_first = (LANES % 2 == 0) ? 5'd1 : {4'd0, lag_base[0]};
  assign store_offset = index - store_first;

  always_comb begin
    new_tag.prefill = prefill;
    new_tag.pass_start = !prefill && (index == 5'd0);
    new_tag.index = index;
    new_tag.store = prefill || ((index >= store_first) && (store_offset < 5'(SPREAD)));
    new_tag.store_index = prefill ? index[1:0] : store_offset[1:0];
    new_tag.lag = lag_base;
    new_tag.rotate = {index[1] ^ pattern[index], index[0]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[TAG_STAGES-1:1], advance};
    end
  end

  always_ff @(posedge clk) begin
    tag[1] <= new_tag;
    for (int s = 2; s <= TAG_STAGES; s++) begin
      tag[s] <= tag[s-1];
    end
  end

  // SAMPLE ENERGY
  // I^2 + Q^2 of both samples, once per word for all lanes. Each 12-bit part
  // is split into a signed high and an unsigned low half of six bits.
  logic [47:0] word_delay [2];
  logic [10:0] square_high [4];
  logic [11:0] square_cross [4];
  logic [11:0] square_low [4];
  logic [22:0] square [4];

  for (genvar k = 0; k < 4; k++) begin : g_square
    logic signed  [5:0] part_high;
    logic         [5:0] part_low;
    logic signed [11:0] high_product;
    logic signed [12:0] cross_product;
    logic signed [23:0] square_sum;

    assign part_high = rd_data[12*k+11:12*k+6];
    assign part_low = rd_data[12*k+5:12*k];
    assign high_product = part_high * part_high;
    assign cross_product = part_high * $signed({1'b0, part_low});
    assign square_sum = $signed({1'b0, square_high[k], 12'd0}) + $signed({{5{square_cross[k][11]}}, square_cross[k], 7'd0}) + $signed({12'd0, square_low[k]});

    always_ff @(posedge clk) begin
      square_high[k] <= high_product[10:0];
      square_cross[k] <= cross_product[11:0];
      square_low[k] <= part_low * part_low;
      square[k] <= square_sum[22:0];
    end
  end

  always_ff @(posedge clk) begin
    word_delay[0] <= rd_data;
    word_delay[1] <= word_delay[0];
  end

  // WINDOW AND PREFIX SET
  // Entry layout: {energy of sample 1, energy of sample 0, sample 1, sample 0}.
  logic [95:0] incoming;
  logic [95:0] window [SPREAD+1];
  logic [95:0] prefix [SPREAD];
  logic        window_clk;
  logic        window_load;

  assign incoming = {24'(square[2]) + 24'(square[3]), 24'(square[0]) + 24'(square[1]), word_delay[1]};
  assign window_load = tag_valid[TAG_STAGES] && !tag[TAG_STAGES].prefill;

  bsync_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (window_load),
    .test_mode (test_mode),
    .gclk      (window_clk)
  );

  // The first word of a pass finds the older words of its lanes in the prefix set.
  always_ff @(posedge window_clk) begin
    window[0] <= incoming;
    for (int t = 1; t <= SPREAD; t++) begin
      window[t] <= tag[TAG_STAGES].pass_start ? prefix[SPREAD-t] : window[t-1];
    end
  end

  for (genvar q = 0; q < SPREAD; q++) begin : g_prefix
    logic        prefix_clk;
    logic        prefix_load;
    logic [95:0] prefix_word;

    assign prefix_load = tag_valid[TAG_STAGES] && tag[TAG_STAGES].store && (tag[TAG_STAGES].store_index == 2'(q));

    bsync_clock_gate u_prefix_gate (
      .clk       (clk),
      .enable    (prefix_load),
      .test_mode (test_mode),
      .gclk      (prefix_clk)
    );

    always_ff @(posedge prefix_clk) begin
      prefix_word <= incoming;
    end

    assign prefix[q] = prefix_word;
  end

  // LANE CONTROL
  logic                   window_valid;
  logic [4:0]             window_index;
  logic [6:0]             window_lag;
  logic [1:0]             window_rotate;
  logic                   window_restart;
  logic                   window_restart_energy;
  logic                   operand_valid;
  logic [LANES-1:0]       operand_active;
  logic                   operand_first;
  logic                   operand_second;
  logic [6:0]             operand_lag;
  logic                   hold_first;
  logic                   hold_second;
  logic [LANES-1:0]       hold_active;
  logic [6:0]             hold_lag;
  logic [LANES-1:0]       window_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      operand_valid <= 1'b0;
      hold_first <= 1'b0;
      hold_second <= 1'b0;
    end else begin
      window_valid <= window_load;
      operand_valid <= window_valid;
      hold_first <= operand_valid && operand_first;
      hold_second <= operand_valid && operand_second;
    end
  end

  assign window_restart = (window_index == 5'd0) || (window_index == 5'd13);
  assign window_restart_energy = (window_index == 5'd0);

  always_ff @(posedge clk) begin
    window_index <= tag[TAG_STAGES].index;
    window_lag <= tag[TAG_STAGES].lag;
    window_rotate <= tag[TAG_STAGES].rotate;
    operand_active <= window_active;
    operand_first <= (window_index == 5'd12);
    operand_second <= (window_index == 5'd25);
    operand_lag <= window_lag;
    hold_active <= operand_active;
    hold_lag <= operand_lag;
  end

  // LANES
  logic signed [15:0] lane_c1_re [LANES];
  logic signed [15:0] lane_c1_im [LANES];
  logic signed [15:0] lane_c2_re [LANES];
  logic signed [15:0] lane_c2_im [LANES];
  logic        [27:0] lane_energy [LANES];

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    localparam int TAP_EVEN = SPREAD - j / 2;
    localparam int TAP_ODD = (LANES % 2 == 0) ? TAP_EVEN : SPREAD - (j + 1) / 2;
    localparam int SAMPLE_EVEN = j % 2;
    localparam int SAMPLE_ODD = (j + 1) % 2;

    logic [47:0] take_even;
    logic [47:0] take_odd;
    logic        odd_pass;

    assign window_active[j] = (window_lag <= 7'(63 - j));
    assign take_even = {window[TAP_EVEN][48+24*SAMPLE_EVEN +: 24], window[TAP_EVEN][24*SAMPLE_EVEN +: 24]};
    assign take_odd = {window[TAP_ODD][48+24*SAMPLE_ODD +: 24], window[TAP_ODD][24*SAMPLE_ODD +: 24]};
    assign odd_pass = (LANES % 2 == 1) && window_lag[0];

    bsync_correlator_lane u_lane (
      .clk                 (clk),
      .test_mode           (test_mode),
      .take_valid          (window_valid && window_active[j]),
      .take_even           (take_even),
      .take_odd            (take_odd),
      .take_odd_pass       (odd_pass),
      .take_rotate         (window_rotate),
      .take_restart        (window_restart),
      .take_restart_energy (window_restart_energy),
      .add_valid           (operand_valid && operand_active[j]),
      .hold_first          (hold_first && hold_active[j]),
      .hold_second         (hold_second && hold_active[j]),
      .c1_re               (lane_c1_re[j]),
      .c1_im               (lane_c1_im[j]),
      .c2_re               (lane_c2_re[j]),
      .c2_im               (lane_c2_im[j]),
      .energy              (lane_energy[j])
    );
  end

  // RESULT ORDER
  // A pass's lanes are sent one a cycle in lag order, done long before the
  // next pass ends.
  logic       send_active;
  logic [3:0] send_lane;
  logic [6:0] send_lag_base;
  logic [6:0] send_lag;
  logic       send_done;

  assign send_lag = send_lag_base + {3'd0, send_lane};
  assign send_done = (send_lane == 4'(LANES - 1)) || (send_lag == 7'd63);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_active <= 1'b0;
      send_lane <= '0;
    end else if (hold_second) begin
      send_active <= 1'b1;
      send_lane <= '0;
    end else if (send_active) begin
      send_active <= !send_done;
      send_lane <= send_lane + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_second) begin
      send_lag_base <= hold_lag;
    end
  end

  // RESULT REGISTERS
  logic result_clk;
  logic send_first;

  assign send_first = send_active && (send_lag_base == 7'd0) && (send_lane == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_first <= 1'b0;
      res_last <= 1'b0;
    end else begin
      res_valid <= send_active;
      res_first <= send_first;
      res_last <= send_active && (send_lag == 7'd63);
    end
  end

  bsync_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (send_active),
    .test_mode (test_mode),
    .gclk      (result_clk)
  );

  logic [LANE_BITS-1:0] send_pick;

  assign send_pick = send_lane[LANE_BITS-1:0];

  always_ff @(posedge result_clk) begin
    res_lag <= send_lag[5:0];
    res_c1_re <= lane_c1_re[send_pick];
    res_c1_im <= lane_c1_im[send_pick];
    res_c2_re <= lane_c2_re[send_pick];
    res_c2_im <= lane_c2_im[send_pick];
    res_energy <= lane_energy[send_pick];
  end

  // RESULT CONTEXT
  // Lag 0 comes out while its search is still reading, so the context is
  // taken from the sequencer then. The late status follows at the search's
  // last read, before lag 63.
  logic context_out_clk;

  bsync_clock_gate u_context_out_gate (
    .clk       (clk),
    .enable    (send_first),
    .test_mode (test_mode),
    .gclk      (context_out_clk)
  );

  always_ff @(posedge context_out_clk) begin
    ctx_carrier <= search_carrier;
    ctx_slot <= search_slot;
    ctx_window <= search_window;
    ctx_overrun <= search_overrun;
    ctx_parity <= search_parity;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_late <= 1'b0;
    end else if (late_valid) begin
      ctx_late <= late_value;
    end else if (send_first) begin
      ctx_late <= 1'b0;
    end
  end

endmodule
