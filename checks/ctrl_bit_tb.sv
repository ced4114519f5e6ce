`timescale 1ns/1ps

module ctrl_bit_tb;

  localparam int RESET_CYCLES = 16;
  localparam int WAIT_LIMIT = 64;
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [1:0] OKAY = 2'b00;

  logic clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;

  logic axil_awvalid = 1'b0;
  logic [11:0] axil_awaddr = '0;
  logic axil_wvalid = 1'b0;
  logic [31:0] axil_wdata = '0;
  logic axil_bready = 1'b0;
  logic axil_arvalid = 1'b0;
  logic [11:0] axil_araddr = '0;
  logic axil_rready = 1'b0;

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

  int accesses;
  int wrong;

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
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(4'hf),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .scan_en(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // the falling clk edge before the next ctl_clk rising edge: inputs change and outputs are sampled here
  task automatic ctl_step();
    do @(negedge clk); while (ctl_clk);
  endtask

  task automatic give_up(input string what);
    $error("ctrl bit: FAIL, %s", what);
    $finish;
  endtask

  function automatic logic handshake_output(input string name);
    case (name)
      "awready": return axil_awready;
      "wready": return axil_wready;
      "bvalid": return axil_bvalid;
      "arready": return axil_arready;
      "rvalid": return axil_rvalid;
      default: return 1'bx;
    endcase
  endfunction

  // the readies stay 0 for a cycle or more after either reset, so every access waits for its handshakes
  // rather than a fixed delay. a ready or valid that is unknown or never comes ends the run.
  task automatic wait_high(input string name, input string access);
    for (int waited = 0; handshake_output(name) !== 1'b1; waited++) begin
      if ($isunknown(handshake_output(name))) give_up($sformatf("%s unknown during %s", name, access));
      if (waited == WAIT_LIMIT) give_up($sformatf("no %s in %0d ctl_clk cycles during %s", name, WAIT_LIMIT, access));
      ctl_step();
    end
  endtask

  task automatic write_ctrl(input logic [31:0] value);
    string access;
    access = $sformatf("the write of 0x%0h", value);
    ctl_step();
    axil_awaddr = CTRL;
    axil_wdata = value;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    fork
      begin
        wait_high("awready", access);
        ctl_step();
        axil_awvalid = 1'b0;
      end
      begin
        wait_high("wready", access);
        ctl_step();
        axil_wvalid = 1'b0;
      end
    join
    axil_bready = 1'b1;
    wait_high("bvalid", access);
    accesses++;
    if (axil_bresp !== OKAY) begin
      $display("ctrl bit: %s answered bresp %b, expected OKAY", access, axil_bresp);
      wrong++;
    end
    ctl_step();
    axil_bready = 1'b0;
  endtask

  task automatic read_ctrl(output logic [31:0] value, output logic [1:0] resp, input string access);
    ctl_step();
    axil_araddr = CTRL;
    axil_arvalid = 1'b1;
    wait_high("arready", access);
    ctl_step();
    axil_arvalid = 1'b0;
    axil_rready = 1'b1;
    wait_high("rvalid", access);
    value = axil_rdata;
    resp = axil_rresp;
    ctl_step();
    axil_rready = 1'b0;
  endtask

  // every bit known, bits 31:3 and INVALIDATE 0, ENABLE and WRITEBACK_DISABLE as written
  task automatic expect_ctrl(input logic [31:0] expected, input string step);
    logic [31:0] value;
    logic [1:0] resp;
    read_ctrl(value, resp, $sformatf("the read of CTRL %s", step));
    accesses++;
    $display("ctrl bit: CTRL %s reads %h, expected %h", step, value, expected);
    if (value === expected && resp === OKAY) return;
    wrong++;
    if (resp !== OKAY) $display("ctrl bit:   rresp %b, expected OKAY", resp);
    if (value[31:3] !== '0) $display("ctrl bit:   bits 31:3 read %b", value[31:3]);
    if (value[2] !== expected[2]) $display("ctrl bit:   bit 2 reads %b", value[2]);
    if (value[1] !== 1'b0) $display("ctrl bit:   bit 1 reads %b", value[1]);
    if (value[0] !== expected[0]) $display("ctrl bit:   bit 0 reads %b", value[0]);
  endtask

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  initial begin
    // both resets, then released together
    cycles(RESET_CYCLES);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;

    write_ctrl(32'h5);
    expect_ctrl(32'h5, "after writing 0x5");

    // rst_n alone clears ENABLE and WRITEBACK_DISABLE
    cycles(2);
    rst_n = 1'b0;
    cycles(8);
    rst_n = 1'b1;
    expect_ctrl(32'h0, "after rst_n");

    write_ctrl(32'h4);
    expect_ctrl(32'h4, "after writing 0x4");

    // ctl_rst_n alone keeps both. no access is open when it falls, because it drops one without a response.
    cycles(2);
    ctl_rst_n = 1'b0;
    cycles(8);
    ctl_rst_n = 1'b1;
    expect_ctrl(32'h4, "after ctl_rst_n");

    if (wrong != 0) begin
      $error("ctrl bit: FAIL, %0d of %0d accesses wrong", wrong, accesses);
    end else begin
      $display("ctrl bit: PASS, CTRL read 0x5, 0x0 after rst_n, 0x4, and 0x4 after ctl_rst_n, every bit known");
    end
    $finish;
  end

endmodule
