// every output of dut, printed at each clk edge where it changed
module survivor_ports (
  input logic         clk,
  input logic         samp_req_credit,
  input logic         samp_ret_valid,
  input logic [7:0]   samp_ret_id,
  input logic [511:0] samp_ret_data,
  input logic         l2_rd_req_valid,
  input logic [31:0]  l2_rd_req_addr,
  input logic [6:0]   l2_rd_req_tag,
  input logic         l2_rd_ret_ready,
  input logic         l2_wr_valid,
  input logic [31:0]  l2_wr_addr,
  input logic [511:0] l2_wr_data,
  input logic [63:0]  l2_wr_be,
  input logic         axil_awready,
  input logic         axil_wready,
  input logic         axil_bvalid,
  input logic [1:0]   axil_bresp,
  input logic         axil_arready,
  input logic         axil_rvalid,
  input logic [31:0]  axil_rdata,
  input logic [1:0]   axil_rresp,
  input logic [19:0]  scan_out
);

  localparam int PORTS = 21;
  localparam string NAMES [PORTS] = '{
    "samp_req_credit", "samp_ret_valid", "samp_ret_id", "samp_ret_data", "l2_rd_req_valid", "l2_rd_req_addr",
    "l2_rd_req_tag", "l2_rd_ret_ready", "l2_wr_valid", "l2_wr_addr", "l2_wr_data", "l2_wr_be", "axil_awready",
    "axil_wready", "axil_bvalid", "axil_bresp", "axil_arready", "axil_rvalid", "axil_rdata", "axil_rresp", "scan_out"
  };

  logic [511:0] seen [PORTS];
  logic [511:0] last [PORTS];
  longint edges = 0;

  always_comb begin
    seen[0] = 512'(samp_req_credit);
    seen[1] = 512'(samp_ret_valid);
    seen[2] = 512'(samp_ret_id);
    seen[3] = samp_ret_data;
    seen[4] = 512'(l2_rd_req_valid);
    seen[5] = 512'(l2_rd_req_addr);
    seen[6] = 512'(l2_rd_req_tag);
    seen[7] = 512'(l2_rd_ret_ready);
    seen[8] = 512'(l2_wr_valid);
    seen[9] = 512'(l2_wr_addr);
    seen[10] = l2_wr_data;
    seen[11] = 512'(l2_wr_be);
    seen[12] = 512'(axil_awready);
    seen[13] = 512'(axil_wready);
    seen[14] = 512'(axil_bvalid);
    seen[15] = 512'(axil_bresp);
    seen[16] = 512'(axil_arready);
    seen[17] = 512'(axil_rvalid);
    seen[18] = 512'(axil_rdata);
    seen[19] = 512'(axil_rresp);
    seen[20] = 512'(scan_out);
  end

  // both edges, so that a change half a cycle early is seen
  always @(posedge clk or negedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (edges == 0 || seen[port] !== last[port]) begin
        $display("PORT %0d %s %0h", edges, NAMES[port], seen[port]);
        last[port] = seen[port];
      end
    end
    edges++;
  end

endmodule

bind ddu_tb survivor_ports u_survivor_ports (.*);
