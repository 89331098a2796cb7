// Configuration bus from the register unit to the four partitions.
module bsync_config_bus (
  input  logic             clk,
  input  logic             rst_n,

  // register unit
  input  logic             request,
  input  logic             request_write,
  input  logic [1:0]       request_group,
  input  logic [9:0]       request_address,
  input  logic [31:0]      request_wdata,
  output logic             done,
  output logic [31:0]      rdata,

  // partition configuration ports
  output logic [3:0]       cfg_valid,
  output logic [3:0]       cfg_write,
  output logic [3:0][9:0]  cfg_addr,
  output logic [3:0][31:0] cfg_wdata,
  input  logic [3:0]       cfg_rvalid,
  input  logic [3:0][31:0] cfg_rdata
);

  logic [3:0]       cfg_valid_q;
  logic [3:0]       cfg_write_q;
  logic [3:0]       cfg_rvalid_q;
  logic [3:0][31:0] cfg_rdata_q;
  logic [1:0]       group_q;         // partition of the request in flight
  logic             write_done_q;

  // INTERFACE REGISTERS
  for (genvar g = 0; g < 4; g++) begin : g_group
    logic        selected;
    logic        valid_q;
    logic        write_q;
    logic [9:0]  addr_q;
    logic [31:0] wdata_q;
    logic        rvalid_q;
    logic [31:0] rdata_q;

    assign selected = request & (request_group == 2'(g));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        write_q <= 1'b0;
        addr_q <= '0;
        wdata_q <= '0;
        rvalid_q <= 1'b0;
        rdata_q <= '0;
      end else begin
        valid_q <= selected;
        rvalid_q <= cfg_rvalid[g];
        rdata_q <= cfg_rdata[g];
        if (selected) begin
          write_q <= request_write;
          addr_q <= request_address;
          wdata_q <= request_wdata;
        end
      end
    end

    assign cfg_valid_q[g] = valid_q;
    assign cfg_write_q[g] = write_q;
    assign cfg_rvalid_q[g] = rvalid_q;
    assign cfg_rdata_q[g] = rdata_q;
    assign cfg_addr[g] = addr_q;
    assign cfg_wdata[g] = wdata_q;
  end

  // RESPONSE
  // A write is answered in the cycle after it leaves, so the next request finds at least
  // one idle cycle on the bus.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_q <= '0;
      write_done_q <= 1'b0;
    end else begin
      write_done_q <= |(cfg_valid_q & cfg_write_q);
      if (request) begin
        group_q <= request_group;
      end
    end
  end

  assign done = write_done_q | cfg_rvalid_q[group_q];
  assign rdata = cfg_rdata_q[group_q];

  assign cfg_valid = cfg_valid_q;
  assign cfg_write = cfg_write_q;

endmodule
