// Five single-port banks holding one slot of bursts, writes ahead of search reads.
module bsync_burst_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wr_valid,
  input  logic [10:0] wr_addr,
  input  logic [47:0] wr_data,
  input  logic        rd_valid,
  input  logic [10:0] rd_addr,
  output logic        rd_grant,
  output logic [47:0] rd_data    // word granted four cycles earlier
);

  localparam int BANKS = 5;

  // ARBITRATION
  logic [2:0] wr_bank;
  logic [2:0] rd_bank;
  logic       conflict;

  assign wr_bank = wr_addr[10:8];
  assign rd_bank = rd_addr[10:8];
  assign conflict = wr_valid && (wr_bank == rd_bank);
  assign rd_grant = rd_valid && !conflict;

  // BANK INPUT REGISTERS
  logic [BANKS-1:0] bank_enable;
  logic [BANKS-1:0] bank_write;
  logic [7:0]       bank_addr [BANKS];
  logic [47:0]      bank_wdata;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_input
    logic write_hit;
    logic read_hit;

    assign write_hit = wr_valid && (wr_bank == 3'(b));
    assign read_hit = rd_grant && (rd_bank == 3'(b));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_enable[b] <= 1'b0;
        bank_write[b] <= 1'b0;
      end else begin
        bank_enable[b] <= write_hit || read_hit;
        bank_write[b] <= write_hit;
      end
    end

    always_ff @(posedge clk) begin
      bank_addr[b] <= write_hit ? wr_addr[7:0] : rd_addr[7:0];
    end
  end

  always_ff @(posedge clk) begin
    bank_wdata <= wr_data;
  end

  // BANKS AND CAPTURE
  // Read data comes 5.2 ns after the clock, so each bank output goes
  // straight into its own capture register with no logic in front.
  logic [47:0] bank_rdata [BANKS];
  logic [47:0] capture [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    bsync_sram_256x48 u_sram (
      .clk    (clk),
      .enable (bank_enable[b]),
      .write  (bank_write[b]),
      .addr   (bank_addr[b]),
      .wdata  (bank_wdata),
      .rdata  (bank_rdata[b])
    );

    always_ff @(posedge clk) begin
      capture[b] <= bank_rdata[b];
    end
  end

  // READ BANK PIPELINE
  logic [2:0] access_bank;
  logic [2:0] sram_bank;
  logic [2:0] capture_bank;

  always_ff @(posedge clk) begin
    access_bank <= rd_bank;
    sram_bank <= access_bank;
    capture_bank <= sram_bank;
  end

  // BROADCAST REGISTER
  logic [47:0] selected;

  always_comb begin
    selected = capture[0];
    for (int b = 1; b < BANKS; b++) begin
      if (capture_bank == 3'(b)) begin
        selected = capture[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    rd_data <= selected;
  end

endmodule
