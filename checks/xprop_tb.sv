`timescale 1ns/1ps

module xprop_tb;

  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 200;

  logic clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;

  wire samp_req_credit;
  wire samp_ret_valid;
  wire l2_rd_req_valid;
  wire l2_rd_ret_ready;
  wire l2_wr_valid;
  wire axil_awready;
  wire axil_wready;
  wire axil_bvalid;
  wire [1:0] axil_bresp;
  wire axil_arready;
  wire axil_rvalid;
  wire [1:0] axil_rresp;
  wire [7:0] samp_ret_id;
  wire [511:0] samp_ret_data;
  wire [31:0] l2_rd_req_addr;
  wire [6:0] l2_rd_req_tag;
  wire [31:0] l2_wr_addr;
  wire [511:0] l2_wr_data;
  wire [63:0] l2_wr_be;
  wire [31:0] axil_rdata;
  wire [19:0] scan_out;

  int unknown_cycles;

  // ctl_clk is clk divided by two, rising edges aligned
  initial forever #0.5 clk = ~clk;
  initial begin
    #0.5;
    forever begin
      ctl_clk = ~ctl_clk;
      #1;
    end
  end

  ddu dut (
    .clk(clk),
    .ctl_clk(ctl_clk),
    .rst_n(rst_n),
    .ctl_rst_n(ctl_rst_n),
    .samp_req_valid(1'b0),
    .samp_req_data(64'd0),
    .samp_req_credit(samp_req_credit),
    .samp_ret_valid(samp_ret_valid),
    .samp_ret_id(samp_ret_id),
    .samp_ret_data(samp_ret_data),
    .samp_ret_credit(1'b0),
    .l2_rd_req_valid(l2_rd_req_valid),
    .l2_rd_req_ready(1'b0),
    .l2_rd_req_addr(l2_rd_req_addr),
    .l2_rd_req_tag(l2_rd_req_tag),
    .l2_rd_ret_valid(1'b0),
    .l2_rd_ret_ready(l2_rd_ret_ready),
    .l2_rd_ret_tag(7'd0),
    .l2_rd_ret_data(512'd0),
    .l2_wr_valid(l2_wr_valid),
    .l2_wr_ready(1'b0),
    .l2_wr_addr(l2_wr_addr),
    .l2_wr_data(l2_wr_data),
    .l2_wr_be(l2_wr_be),
    .epoch_valid(1'b0),
    .epoch_value(32'd0),
    .axil_awvalid(1'b0),
    .axil_awready(axil_awready),
    .axil_awaddr(12'd0),
    .axil_wvalid(1'b0),
    .axil_wready(axil_wready),
    .axil_wdata(32'd0),
    .axil_wstrb(4'd0),
    .axil_bvalid(axil_bvalid),
    .axil_bready(1'b0),
    .axil_bresp(axil_bresp),
    .axil_arvalid(1'b0),
    .axil_arready(axil_arready),
    .axil_araddr(12'd0),
    .axil_rvalid(axil_rvalid),
    .axil_rready(1'b0),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .scan_en(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  wire [13:0] control = {
    samp_req_credit, samp_ret_valid, l2_rd_req_valid, l2_rd_ret_ready, l2_wr_valid,
    axil_awready, axil_wready, axil_bvalid, axil_bresp, axil_arready, axil_rvalid, axil_rresp
  };

  task automatic report_unknown(input string phase, input int cycle);
    string names;
    names = "";
    if ($isunknown(samp_req_credit)) names = {names, " samp_req_credit"};
    if ($isunknown(samp_ret_valid)) names = {names, " samp_ret_valid"};
    if ($isunknown(l2_rd_req_valid)) names = {names, " l2_rd_req_valid"};
    if ($isunknown(l2_rd_ret_ready)) names = {names, " l2_rd_ret_ready"};
    if ($isunknown(l2_wr_valid)) names = {names, " l2_wr_valid"};
    if ($isunknown(axil_awready)) names = {names, " axil_awready"};
    if ($isunknown(axil_wready)) names = {names, " axil_wready"};
    if ($isunknown(axil_bvalid)) names = {names, " axil_bvalid"};
    if ($isunknown(axil_bresp)) names = {names, " axil_bresp"};
    if ($isunknown(axil_arready)) names = {names, " axil_arready"};
    if ($isunknown(axil_rvalid)) names = {names, " axil_rvalid"};
    if ($isunknown(axil_rresp)) names = {names, " axil_rresp"};
    if (unknown_cycles < 5) begin
      $display("xprop: %s cycle %0d unknown:%s", phase, cycle, names);
    end
    unknown_cycles++;
  endtask

  initial begin
    // both resets for a few ctl_clk cycles, then release together
    repeat (RESET_CYCLES) @(negedge clk);
    if ($isunknown(control)) begin
      report_unknown("end of reset,", RESET_CYCLES);
    end
    @(posedge ctl_clk);
    #0.1;
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown(control)) begin
        report_unknown("after reset,", cycle);
      end
    end

    if (unknown_cycles != 0) begin
      $error("xprop: control outputs unknown in %0d of %0d cycles", unknown_cycles, CHECK_CYCLES + 1);
    end else begin
      $display("xprop: pass, control outputs known at the end of reset and for %0d cycles after it", CHECK_CYCLES);
    end
    $finish;
  end

endmodule
