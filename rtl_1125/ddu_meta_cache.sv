module ddu_meta_cache
  import ddu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         lookup_read_valid,
  input  logic [6:0]   lookup_read_index,
  output logic         lookup_read_granted,
  input  logic         stamp_read_valid,
  input  logic [6:0]   stamp_read_index,
  input  logic [6:0]   stale_index,
  output logic         stale,
  output logic [33:0]  rdata,

  input  logic         sweep_request,
  output logic         sweep_done,
  input  logic         update_request,
  input  logic [23:0]  update_tile,
  input  logic [2:0]   update_count,
  output logic         update_done,
  input  logic         fill_valid,
  input  logic [511:0] fill_line,
  input  logic [20:0]  fill_address,
  input  logic [3:0]   fill_entry,
  input  logic         fill_hold,
  output logic         fill_taken,
  output logic         fill_done,
  output logic [3:0]   fill_done_entry,

  output logic         writer_idle
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] SWEEP = 3'd1;
  localparam logic [2:0] UPDATE_READ = 3'd2;
  localparam logic [2:0] UPDATE_CHECK = 3'd3;
  localparam logic [2:0] UPDATE_WRITE = 3'd4;
  localparam logic [2:0] FILL = 3'd5;

  logic [2:0]   phase;
  logic [6:0]   step;
  logic         update_hit;
  logic         writer_port;
  logic         advance;
  logic [320:0] fill_next;
  logic [320:0] fill_buffer;
  logic [16:0]  fill_tag;
  logic [3:0]   fill_group;
  logic [3:0]   fill_buffer_entry;
  logic [2:0]   fill_slot;
  logic [36:0]  fill_field;
  logic [215:0] unused_fill_bits;
  logic [4:0]   hold_time;
  logic         fill_allowed;

  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [33:0]  ram_wdata;

  ddu_sram_meta u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (rdata)
  );

  // state, count and stamp of the eight entries
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      fill_next[37*k +: 37] = {fill_line[64*k+32 +: 32], fill_line[64*k +: 5]};
      unused_fill_bits[27*k +: 27] = fill_line[64*k+5 +: 27];
    end
    fill_next[320:296] = {fill_address[20:4], fill_address[3:0], fill_entry};
  end

  ddu_gated_register #(
    .WIDTH (321)
  ) u_fill_buffer (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (fill_taken),
    .d       (fill_next),
    .q       (fill_buffer)
  );

  assign fill_tag = fill_buffer[320:304];
  assign fill_group = fill_buffer[303:300];
  assign fill_buffer_entry = fill_buffer[299:296];
  assign fill_slot = step[3:1];
  assign fill_field = fill_buffer[37*fill_slot +: 37];

  // port order: stamp reads, the writer, lookups
  assign writer_port = phase == SWEEP || phase == UPDATE_READ || (phase == UPDATE_WRITE && update_hit) || phase == FILL;
  assign advance = !stamp_read_valid;
  assign writer_idle = phase == IDLE;
  assign fill_taken = phase == IDLE && !sweep_request && !update_request && fill_valid && fill_allowed;

  // a fill waits until the requests woken by the previous one have looked their entries up, or for at most 32
  // cycles, because fills of lines that share a cache group would otherwise overwrite each other before their
  // waiters see them. the first two cycles always wait, since woken requests reach fill_hold two cycles late.
  assign fill_allowed = hold_time == 5'd0 || (hold_time <= 5'd29 && !fill_hold);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_time <= '0;
    end else if (fill_done) begin
      hold_time <= 5'd31;
    end else if (hold_time != 5'd0) begin
      hold_time <= hold_time - 5'd1;
    end
  end

  always_comb begin
    ram_ce = 1'b0;
    ram_we = 1'b0;
    ram_addr = '0;
    ram_wdata = '0;
    lookup_read_granted = 1'b0;
    if (stamp_read_valid) begin
      ram_ce = 1'b1;
      ram_addr = {stamp_read_index, 1'b1};
    end else if (writer_port) begin
      ram_ce = 1'b1;
      case (phase)
        SWEEP: begin
          ram_we = 1'b1;
          ram_addr = {step, 1'b0};
        end
        UPDATE_READ: begin
          ram_addr = {update_tile[6:0], 1'b0};
        end
        UPDATE_WRITE: begin
          ram_we = 1'b1;
          ram_addr = {update_tile[6:0], 1'b0};
          ram_wdata = {11'd0, 1'b1, update_tile[23:7], STATE_EXPANDED, update_count};
        end
        default: begin
          ram_we = 1'b1;
          ram_addr = {fill_group, step[3:0]};
          if (step[0]) begin
            ram_wdata = {2'd0, fill_field[36:5]};
          end else begin
            ram_wdata = {11'd0, 1'b1, fill_tag, fill_field[1:0], fill_field[4:2]};
          end
        end
      endcase
    end else if (lookup_read_valid) begin
      ram_ce = 1'b1;
      ram_addr = {lookup_read_index, 1'b0};
      lookup_read_granted = 1'b1;
    end
  end

  assign stale = ram_we && ram_addr[7:1] == stale_index;

  // writer
  assign sweep_done = phase == SWEEP && advance && step == 7'd127;
  assign update_done = phase == UPDATE_WRITE && (advance || !update_hit);
  assign fill_done = phase == FILL && advance && step[3:0] == 4'd15;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      step <= '0;
    end else begin
      case (phase)
        IDLE: begin
          step <= '0;
          if (sweep_request) begin
            phase <= SWEEP;
          end else if (update_request) begin
            phase <= UPDATE_READ;
          end else if (fill_taken) begin
            phase <= FILL;
          end
        end
        SWEEP: begin
          if (advance) begin
            step <= step + 7'd1;
            if (sweep_done) begin
              phase <= IDLE;
            end
          end
        end
        UPDATE_READ: begin
          if (advance) begin
            phase <= UPDATE_CHECK;
          end
        end
        UPDATE_CHECK: begin
          phase <= UPDATE_WRITE;
        end
        UPDATE_WRITE: begin
          if (update_done) begin
            phase <= IDLE;
          end
        end
        FILL: begin
          if (advance) begin
            step <= step + 7'd1;
            if (fill_done) begin
              phase <= IDLE;
            end
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (phase == UPDATE_CHECK) begin
      update_hit <= rdata[22] && rdata[21:5] == update_tile[23:7];
    end
  end

  assign fill_done_entry = fill_buffer_entry;

endmodule
