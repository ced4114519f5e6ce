module ddu_ctl_axil (
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,
  input  logic        rst_n,
  input  logic        unit_reset_seen,
  input  logic        scan_en,

  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [11:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  output logic        access_request,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [31:0] access_wdata,
  input  logic        access_ack,
  input  logic [31:0] access_rdata
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        down;
  logic        aw_ready_held;
  logic        w_ready_held;
  logic        ar_ready_held;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        aw_full;
  logic        w_full;
  logic        ar_full;
  logic [9:0]  aw_address;
  logic [9:0]  ar_address;
  logic        write_aborted;
  logic        read_aborted;
  logic        write_pending;
  logic        read_pending;
  logic        channel_free;
  logic        start_write;
  logic        start_read;
  logic        aw_full_next;
  logic        w_full_next;
  logic        ar_full_next;
  logic [7:0]  unused_bits;

  assign unused_bits = {axil_awaddr[1:0], axil_araddr[1:0], axil_wstrb};

  // the unit's reset, stretched so that a one-cycle pulse reaches an edge of ctl_clk
  assign down = !rst_n || unit_reset_seen;

  // rst_n reaches the readies without a register, so that no access is taken at the ctl_clk edge after the
  // unit enters reset. the chip changes rst_n only just after a ctl_clk edge, which leaves the path a clk cycle
  assign axil_awready = aw_ready_held && rst_n;
  assign axil_wready = w_ready_held && rst_n;
  assign axil_arready = ar_ready_held && rst_n;

  assign aw_take = axil_awvalid && axil_awready;
  assign w_take = axil_wvalid && axil_wready;
  assign ar_take = axil_arvalid && axil_arready;

  assign write_pending = aw_full && w_full && !axil_bvalid;
  assign read_pending = ar_full && !axil_rvalid;
  assign channel_free = !access_request && !access_ack && !down;
  assign start_write = channel_free && write_pending;
  assign start_read = channel_free && !write_pending && read_pending;

  assign aw_full_next = (aw_full || aw_take) && !(axil_bvalid && axil_bready);
  assign w_full_next = (w_full || w_take) && !(axil_bvalid && axil_bready);
  assign ar_full_next = (ar_full || ar_take) && !(axil_rvalid && axil_rready);

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
      write_aborted <= 1'b0;
      read_aborted <= 1'b0;
      access_request <= 1'b0;
      aw_ready_held <= 1'b0;
      w_ready_held <= 1'b0;
      ar_ready_held <= 1'b0;
      axil_bvalid <= 1'b0;
      axil_rvalid <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      ar_full <= ar_full_next;
      aw_ready_held <= !down && !aw_full_next;
      w_ready_held <= !down && !w_full_next;
      ar_ready_held <= !down && !ar_full_next;

      if (down) begin
        access_request <= 1'b0;
        axil_bvalid <= 1'b0;
        axil_rvalid <= 1'b0;
        if (aw_full_next || w_full_next) begin
          write_aborted <= 1'b1;
        end
        if (ar_full_next) begin
          read_aborted <= 1'b1;
        end
      end else begin
        if (axil_bvalid && axil_bready) begin
          axil_bvalid <= 1'b0;
          write_aborted <= 1'b0;
        end
        if (axil_rvalid && axil_rready) begin
          axil_rvalid <= 1'b0;
          read_aborted <= 1'b0;
        end

        // an access cut by the unit's reset is answered without reaching it
        if (start_write && write_aborted) begin
          axil_bvalid <= 1'b1;
        end else if (start_write) begin
          access_request <= 1'b1;
        end
        if (start_read && read_aborted) begin
          axil_rvalid <= 1'b1;
        end else if (start_read) begin
          access_request <= 1'b1;
        end

        if (access_request && access_ack) begin
          access_request <= 1'b0;
          if (access_write) begin
            axil_bvalid <= 1'b1;
          end else begin
            axil_rvalid <= 1'b1;
          end
        end
      end
    end
  end

  // payloads
  ddu_gated_register #(
    .WIDTH (10)
  ) u_aw_address (
    .clk     (ctl_clk),
    .scan_en (scan_en),
    .enable  (aw_take),
    .d       (axil_awaddr[11:2]),
    .q       (aw_address)
  );

  ddu_gated_register #(
    .WIDTH (32)
  ) u_w_data (
    .clk     (ctl_clk),
    .scan_en (scan_en),
    .enable  (w_take),
    .d       (axil_wdata),
    .q       (access_wdata)
  );

  ddu_gated_register #(
    .WIDTH (10)
  ) u_ar_address (
    .clk     (ctl_clk),
    .scan_en (scan_en),
    .enable  (ar_take),
    .d       (axil_araddr[11:2]),
    .q       (ar_address)
  );

  ddu_gated_register #(
    .WIDTH (11)
  ) u_access (
    .clk     (ctl_clk),
    .scan_en (scan_en),
    .enable  (start_write || start_read),
    .d       ({start_write, start_write ? aw_address : ar_address}),
    .q       ({access_write, access_address})
  );

  ddu_gated_register #(
    .WIDTH (32)
  ) u_rdata (
    .clk     (ctl_clk),
    .scan_en (scan_en),
    .enable  ((start_read && read_aborted) || (access_request && access_ack && !access_write)),
    .d       (start_read ? 32'd0 : access_rdata),
    .q       (axil_rdata)
  );

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      axil_bresp <= OKAY;
      axil_rresp <= OKAY;
    end else begin
      if (start_write) begin
        axil_bresp <= write_aborted ? SLVERR : OKAY;
      end
      if (start_read) begin
        axil_rresp <= read_aborted ? SLVERR : OKAY;
      end
    end
  end

endmodule
