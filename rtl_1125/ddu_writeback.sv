module ddu_writeback (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [31:0]  tile_base,
  input  logic [31:0]  meta_base,

  input  logic         candidate_valid,
  input  logic         candidate_live,
  input  logic [3:0]   candidate_entry,
  input  logic [23:0]  candidate_tile,
  input  logic [5:0]   candidate_slot,
  input  logic [2:0]   candidate_count,
  output logic [20:0]  check_line,
  input  logic         check_pending,
  output logic         start,

  input  logic         line_read_now,
  input  logic [20:0]  line_read_address,
  output logic         active,
  output logic [20:0]  active_line,

  output logic         read_valid,
  output logic [5:0]   read_slot,
  output logic [1:0]   read_sector,
  input  logic         read_granted,
  input  logic         data_valid,
  input  logic [511:0] data,

  output logic         l2_wr_valid,
  output logic [31:0]  l2_wr_addr,
  output logic [511:0] l2_wr_data,
  output logic [63:0]  l2_wr_be,
  input  logic         l2_wr_ready,

  output logic         update_request,
  output logic [23:0]  update_tile,
  output logic [2:0]   update_count,
  input  logic         update_done,

  output logic         release_valid,
  output logic [3:0]   release_entry,
  output logic         writeback_done,
  output logic         idle
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] SECTORS = 2'd1;
  localparam logic [1:0] HANDSHAKE = 2'd2;
  localparam logic [1:0] FINISH = 2'd3;

  logic [1:0]   phase;
  logic [23:0]  tile;
  logic [5:0]   slot;
  logic [2:0]   count;
  logic [3:0]   entry;
  logic [2:0]   issued;
  logic [1:0]   in_flight;
  logic [1:0]   arrived;
  logic [2:0]   moved;
  logic         hold_valid;
  logic [1:0]   hold_sector;
  logic [511:0] hold_data;
  logic         out_free;
  logic         out_sector;
  logic         out_meta;
  logic         out_is_meta;
  logic [2:0]   occupancy;
  logic [7:0]   meta_byte;
  logic [31:0]  out_addr;
  logic [511:0] out_data;
  logic [63:0]  out_be;

  assign check_line = candidate_tile[23:3];
  assign idle = phase == IDLE;
  assign active = phase != IDLE;
  assign active_line = tile[23:3];

  // no write-back starts while a read of its metadata line is pending or being allocated
  assign start = phase == IDLE && candidate_valid && candidate_live && !check_pending
                 && !(line_read_now && line_read_address == check_line);

  ddu_gated_register #(
    .WIDTH (37)
  ) u_tile (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (start),
    .d       ({candidate_entry, candidate_tile, candidate_slot, candidate_count}),
    .q       ({entry, tile, slot, count})
  );

  // sector reads, at most two sectors between the banks and the port
  assign occupancy = 3'(l2_wr_valid) + 3'(hold_valid) + 3'(in_flight);
  assign read_valid = phase == SECTORS && issued != 3'd4 && occupancy < 3'd2;
  assign read_slot = slot;
  assign read_sector = issued[1:0];

  assign out_free = !l2_wr_valid || l2_wr_ready;
  assign out_sector = out_free && hold_valid;
  assign out_meta = out_free && !hold_valid && phase == SECTORS && moved == 3'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      issued <= '0;
      in_flight <= '0;
      arrived <= '0;
      moved <= '0;
      hold_valid <= 1'b0;
      l2_wr_valid <= 1'b0;
    end else begin
      in_flight <= in_flight + 2'(read_valid && read_granted) - 2'(data_valid);
      if (read_valid && read_granted) begin
        issued <= issued + 3'd1;
      end
      if (data_valid) begin
        arrived <= arrived + 2'd1;
      end
      if (out_sector) begin
        moved <= moved + 3'd1;
      end
      if (data_valid) begin
        hold_valid <= 1'b1;
      end else if (out_sector) begin
        hold_valid <= 1'b0;
      end
      if (out_sector || out_meta) begin
        l2_wr_valid <= 1'b1;
      end else if (l2_wr_ready) begin
        l2_wr_valid <= 1'b0;
      end
      case (phase)
        IDLE: begin
          issued <= '0;
          arrived <= '0;
          moved <= '0;
          if (start) begin
            phase <= SECTORS;
          end
        end
        SECTORS: begin
          if (out_meta) begin
            phase <= HANDSHAKE;
          end
        end
        HANDSHAKE: begin
          if (l2_wr_valid && l2_wr_ready) begin
            phase <= FINISH;
          end
        end
        default: begin
          if (update_done) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  // staging data waits here for the port
  always_ff @(posedge clk) begin
    if (data_valid) begin
      hold_sector <= arrived;
    end
  end

  ddu_gated_register #(
    .WIDTH (512)
  ) u_hold (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (data_valid),
    .d       (data),
    .q       (hold_data)
  );

  // l2 write register
  assign meta_byte = {3'b000, count, 2'b10};

  always_comb begin
    if (hold_valid) begin
      out_addr = tile_base + {6'd0, tile, hold_sector};
      out_data = hold_data;
      out_be = '1;
    end else begin
      out_addr = meta_base + {11'd0, tile[23:3]};
      out_data = {64{meta_byte}};
      out_be = 64'd1 << {tile[2:0], 3'b000};
    end
  end

  ddu_gated_register #(
    .WIDTH (609)
  ) u_out (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (out_sector || out_meta),
    .d       ({out_meta, out_addr, out_data, out_be}),
    .q       ({out_is_meta, l2_wr_addr, l2_wr_data, l2_wr_be})
  );

  assign writeback_done = phase == HANDSHAKE && l2_wr_valid && l2_wr_ready && out_is_meta;

  // cache update, then the slot and the entry are released
  assign update_request = phase == FINISH;
  assign update_tile = tile;
  assign update_count = count;
  assign release_valid = phase == FINISH && update_done;
  assign release_entry = entry;

endmodule
