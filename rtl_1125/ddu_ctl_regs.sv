module ddu_ctl_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        access_request,
  input  logic        access_write,
  input  logic [9:0]  access_address,
  input  logic [31:0] access_wdata,
  output logic        access_ack,
  output logic [31:0] access_rdata,
  output logic        unit_reset_seen,

  input  logic        epoch_valid,
  input  logic [31:0] epoch_value,

  output logic        enable,
  output logic        writeback_disable,
  output logic [31:0] tile_base,
  output logic [31:0] plane_base,
  output logic [31:0] meta_base,
  output logic [31:0] clear_depth,
  output logic [31:0] retired_epoch,
  output logic        epoch_known,
  input  logic        credits_issued,

  input  logic        count_request,
  input  logic        count_expansion,
  input  logic        count_fill,
  input  logic        count_writeback,
  input  logic [1:0]  count_format_error,
  input  logic        count_meta_miss,

  input  logic        quiet,
  input  logic        writeback_pending,
  output logic        hold,
  output logic        startup_done,
  output logic        sweep_request,
  input  logic        sweep_done,
  output logic        tags_clear
);

  localparam logic [1:0] SWEEP = 2'd0;
  localparam logic [1:0] RUN = 2'd1;
  localparam logic [1:0] DRAIN = 2'd2;

  logic [1:0]  phase;
  logic        busy;
  logic        perform;
  logic        write;
  logic [31:0] read_value;
  logic [31:0] requests;
  logic [31:0] expansions;
  logic [31:0] fills;
  logic [31:0] writebacks;
  logic [31:0] format_errors;
  logic [31:0] meta_misses;
  logic [6:0]  counted;

  // one access for each request level, never in the cycle after rst_n
  assign perform = access_request && !access_ack && !unit_reset_seen;
  assign write = perform && access_write;

  always_ff @(posedge clk) begin
    unit_reset_seen <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_ack <= 1'b0;
    end else if (perform) begin
      access_ack <= 1'b1;
    end else if (!access_request) begin
      access_ack <= 1'b0;
    end
  end

  // configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      writeback_disable <= 1'b0;
    end else if (write && access_address == 10'h000) begin
      enable <= access_wdata[0];
      writeback_disable <= access_wdata[2];
    end
  end

  ddu_gated_register #(
    .WIDTH (32)
  ) u_tile_base (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (!rst_n || (write && access_address == 10'h002)),
    .d       (rst_n ? access_wdata : 32'd0),
    .q       (tile_base)
  );

  ddu_gated_register #(
    .WIDTH (32)
  ) u_plane_base (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (!rst_n || (write && access_address == 10'h003)),
    .d       (rst_n ? access_wdata : 32'd0),
    .q       (plane_base)
  );

  ddu_gated_register #(
    .WIDTH (32)
  ) u_meta_base (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (!rst_n || (write && access_address == 10'h004)),
    .d       (rst_n ? access_wdata : 32'd0),
    .q       (meta_base)
  );

  ddu_gated_register #(
    .WIDTH (32)
  ) u_clear_depth (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (!rst_n || (write && access_address == 10'h005)),
    .d       (rst_n ? access_wdata : 32'd0),
    .q       (clear_depth)
  );

  // epoch notifications
  ddu_gated_register #(
    .WIDTH (32)
  ) u_retired_epoch (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (!rst_n || epoch_valid),
    .d       (rst_n ? epoch_value : 32'd0),
    .q       (retired_epoch)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_known <= 1'b0;
    end else if (epoch_valid) begin
      epoch_known <= 1'b1;
    end
  end

  // start-up and invalidation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= SWEEP;
      busy <= 1'b0;
      startup_done <= 1'b0;
    end else begin
      case (phase)
        SWEEP: begin
          if (sweep_done) begin
            phase <= RUN;
            busy <= 1'b0;
            startup_done <= 1'b1;
          end
        end
        RUN: begin
          if (write && access_address == 10'h000 && access_wdata[1]) begin
            phase <= DRAIN;
            busy <= 1'b1;
          end
        end
        default: begin
          if (quiet) begin
            phase <= SWEEP;
          end
        end
      endcase
    end
  end

  assign hold = phase != RUN;
  assign sweep_request = phase == SWEEP;
  assign tags_clear = sweep_done;

  // counters, one cycle behind their events so that no adder follows a late decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted <= '0;
    end else begin
      counted <= {count_request, count_expansion, count_fill, count_writeback, count_format_error, count_meta_miss};
    end
  end

  ddu_gated_register #(
    .WIDTH (32)
  ) u_requests (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (!rst_n || counted[6]),
    .d       (rst_n ? requests + 32'd1 : 32'd0),
    .q       (requests)
  );

  ddu_gated_register #(
    .WIDTH (32)
  ) u_expansions (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (!rst_n || counted[5]),
    .d       (rst_n ? expansions + 32'd1 : 32'd0),
    .q       (expansions)
  );

  ddu_gated_register #(
    .WIDTH (32)
  ) u_fills (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (!rst_n || counted[4]),
    .d       (rst_n ? fills + 32'd1 : 32'd0),
    .q       (fills)
  );

  ddu_gated_register #(
    .WIDTH (32)
  ) u_writebacks (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (!rst_n || counted[3]),
    .d       (rst_n ? writebacks + 32'd1 : 32'd0),
    .q       (writebacks)
  );

  ddu_gated_register #(
    .WIDTH (32)
  ) u_format_errors (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (!rst_n || counted[2:1] != 2'd0),
    .d       (rst_n ? format_errors + 32'(counted[1]) + 32'(counted[2]) : 32'd0),
    .q       (format_errors)
  );

  ddu_gated_register #(
    .WIDTH (32)
  ) u_meta_misses (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (!rst_n || counted[0]),
    .d       (rst_n ? meta_misses + 32'd1 : 32'd0),
    .q       (meta_misses)
  );

  // register reads
  always_comb begin
    case (access_address)
      10'h000: read_value = {29'd0, writeback_disable, 1'b0, enable};
      10'h001: read_value = {28'd0, writeback_pending, epoch_known, busy, credits_issued};
      10'h002: read_value = tile_base;
      10'h003: read_value = plane_base;
      10'h004: read_value = meta_base;
      10'h005: read_value = clear_depth;
      10'h006: read_value = retired_epoch;
      10'h008: read_value = requests;
      10'h009: read_value = expansions;
      10'h00a: read_value = fills;
      10'h00b: read_value = writebacks;
      10'h00c: read_value = format_errors;
      10'h00d: read_value = meta_misses;
      default: read_value = '0;
    endcase
  end

  ddu_gated_register #(
    .WIDTH (32)
  ) u_rdata (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (perform && !access_write),
    .d       (read_value),
    .q       (access_rdata)
  );

endmodule
