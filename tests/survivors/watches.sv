// a watch prints a WATCH line when the unit reaches a state that a survivor's reason rules out, and COUNT lines at the
// end of the run. it starts at the edge after the first one that samples rst_n low, since the registers hold their
// random start values until then.

// ready bits of slot 45 written by rst_n
module survivor_watch_tags (
  input logic   clk,
  input logic   rst_n,
  input longint cycle
);

  bit armed = 1'b0;
  bit window = 1'b0;
  int windows = 0;

  // the window runs from an edge that samples rst_n low to the edge where the start-up sweep clears the tags
  always @(posedge clk) begin
    if (armed && window && rst_n) begin
      if (dut.u_tags.search_valid || dut.u_tags.reserve_valid || dut.u_tags.fill_valid || dut.u_tags.expand_valid
          || |dut.u_tags.unpin_valid) begin
        $display("WATCH tags_reset cycle %0d: search %b reserve %b fill %b expand %b unpin %b before the clear",
                 cycle, dut.u_tags.search_valid, dut.u_tags.reserve_valid, dut.u_tags.fill_valid,
                 dut.u_tags.expand_valid, dut.u_tags.unpin_valid);
      end
      if (dut.u_tags.clear_all) begin
        window = 1'b0;
        windows++;
      end
    end
    if (!rst_n) begin
      armed = 1'b1;
      window = 1'b1;
    end
  end

  final $display("COUNT tags_reset windows %0d", windows);

endmodule

// staged-read queue count
module survivor_watch_queue (
  input logic   clk,
  input logic   rst_n,
  input longint cycle
);

  bit armed = 1'b0;
  int full = 0;

  always @(posedge clk) begin
    if (armed) begin
      if (dut.u_arb.queue_count > 3'd4) begin
        $display("WATCH queue_count cycle %0d: %0d staged reads queued", cycle, dut.u_arb.queue_count);
      end
      if (dut.u_arb.queue_count == 3'd4) full++;
    end
    if (!rst_n) armed = 1'b1;
  end

  final $display("COUNT queue_count cycles_at_4 %0d", full);

endmodule

// metadata SRAM output used only in the cycle after its own user's read
module survivor_watch_meta_port (
  input logic   clk,
  input logic   rst_n,
  input longint cycle
);

  bit armed = 1'b0;
  bit lookup_read = 1'b0;
  bit stamp_read = 1'b0;
  bit update_read = 1'b0;
  int idle = 0;

  always @(posedge clk) begin
    if (armed && rst_n) begin
      if (dut.u_lookup.stage_valid && !dut.u_lookup.staged && dut.u_lookup.stage_granted && !lookup_read) begin
        $display("WATCH meta_port cycle %0d: lookup uses rdata without its own read", cycle);
      end
      if (dut.u_tracker.stamp_due_valid && !stamp_read) begin
        $display("WATCH meta_port cycle %0d: tracker loads a stamp without a stamp read", cycle);
      end
      if (dut.u_meta.phase == 3'd3 && !update_read) begin
        $display("WATCH meta_port cycle %0d: update checks an entry without its read", cycle);
      end
      if (!dut.u_meta.stamp_read_valid && !dut.u_meta.writer_port && !dut.u_meta.lookup_read_valid) idle++;
    end
    lookup_read = dut.u_meta.lookup_read_granted;
    stamp_read = dut.u_meta.stamp_read_valid;
    update_read = dut.u_meta.phase == 3'd2 && dut.u_meta.advance;
    if (!rst_n) armed = 1'b1;
  end

  final $display("COUNT meta_port cycles_without_user %0d", idle);

endmodule

// read tags chosen while one is issued
module survivor_watch_read_tag (
  input logic   clk,
  input logic   rst_n,
  input longint cycle
);

  bit armed = 1'b0;
  logic [63:0] others;
  int beside = 0;
  int alone = 0;

  always @(posedge clk) begin
    if (armed && rst_n && dut.u_fetch.issue) begin
      if (dut.u_fetch.in_flight[dut.u_fetch.free_tag[5:0]]) begin
        $display("WATCH read_tag cycle %0d: tag %0d issued while in flight", cycle, dut.u_fetch.free_tag[5:0]);
      end
      others = ~dut.u_fetch.in_flight;
      others[dut.u_fetch.free_tag[5:0]] = 1'b0;
      if (others[23:0] == 24'h200000) begin
        if (others == 64'h200000) alone++;
        else beside++;
      end
    end
    if (!rst_n) armed = 1'b1;
  end

  final begin
    $display("COUNT read_tag tag_21_with_another_free %0d", beside);
    $display("COUNT read_tag tag_21_alone %0d", alone);
  end

endmodule

// entry checked by the cache update
module survivor_watch_update (
  input logic   clk,
  input logic   rst_n,
  input longint cycle
);

  bit armed = 1'b0;
  int checks = 0;

  always @(posedge clk) begin
    if (armed && rst_n && dut.u_meta.phase == 3'd3) begin
      checks++;
      if (!dut.u_meta.rdata[22]) begin
        $display("WATCH update_invalid cycle %0d: update checks an invalid entry, tag %s", cycle,
                 dut.u_meta.rdata[21:5] == dut.u_meta.update_tile[23:7] ? "equal" : "other");
      end
    end
    if (!rst_n) armed = 1'b1;
  end

  final $display("COUNT update_invalid checks %0d", checks);

endmodule

// tracker entries opened and released in one cycle
module survivor_watch_open_release (
  input logic   clk,
  input logic   rst_n,
  input longint cycle
);

  bit armed = 1'b0;
  int both = 0;

  always @(posedge clk) begin
    if (armed && rst_n && dut.u_tracker.open_valid && dut.u_tracker.release_valid) begin
      both++;
      if (dut.u_tracker.open_entry == dut.u_tracker.release_entry) begin
        $display("WATCH open_release cycle %0d: entry %0d opened and released", cycle, dut.u_tracker.open_entry);
      end
    end
    if (!rst_n) armed = 1'b1;
  end

  final $display("COUNT open_release open_and_release %0d", both);

endmodule

// tracker entries waiting before their stamp flag loads
module survivor_watch_stamp (
  input logic   clk,
  input logic   rst_n,
  input longint cycle
);

  bit armed = 1'b0;
  bit [15:0] due = '0;
  int opens = 0;

  always @(posedge clk) begin
    if (armed && rst_n) begin
      for (int e = 0; e < 16; e++) begin
        if (due[e] && dut.u_tracker.phase[e] == 2'd2) begin
          $display("WATCH stamp_flag cycle %0d: entry %0d waiting before its stamp flag loads", cycle, e);
        end
      end
    end
    if (!rst_n) begin
      armed = 1'b1;
      due = '0;
    end else begin
      if (dut.u_tracker.stamp_due_valid) due[dut.u_tracker.stamp_due_entry] = 1'b0;
      if (dut.u_tracker.open_valid) begin
        due[dut.u_tracker.open_entry] = 1'b1;
        if (dut.u_tracker.open_entry == 4'd4) opens++;
      end
    end
  end

  final $display("COUNT stamp_flag opens_of_entry_4 %0d", opens);

endmodule

// tile registers of the unpack stage in busy cycles after phase 0
module survivor_watch_tile (
  input logic   clk,
  input logic   rst_n,
  input longint cycle
);

  bit armed = 1'b0;
  int later = 0;
  logic [749:0] held;
  logic [749:0] next;

  assign held = {dut.u_expand.u_unpack.cast_slot, dut.u_expand.u_unpack.cast_error, dut.u_expand.u_unpack.cast_plane_ok,
                 dut.u_expand.u_unpack.cast_slope_x, dut.u_expand.u_unpack.cast_slope_y,
                 dut.u_expand.u_unpack.cast_triple_x, dut.u_expand.u_unpack.cast_triple_y};
  assign next = {dut.u_expand.u_unpack.slot, |dut.u_expand.u_unpack.sample_bad, dut.u_expand.u_unpack.plane_ok,
                 dut.u_expand.u_unpack.form[320 +: 32], dut.u_expand.u_unpack.form[224 +: 32],
                 dut.u_expand.u_unpack.form[128 +: 32], dut.u_expand.u_unpack.form[32 +: 32],
                 dut.u_expand.u_unpack.form[352 +: 32], dut.u_expand.u_unpack.form[256 +: 32],
                 dut.u_expand.u_unpack.form[160 +: 32], dut.u_expand.u_unpack.form[64 +: 32],
                 dut.u_expand.u_unpack.triple_x, dut.u_expand.u_unpack.triple_y};

  always @(posedge clk) begin
    if (armed && dut.u_expand.u_unpack.busy && dut.u_expand.u_unpack.phase != 3'd0) begin
      later++;
      if (next !== held) begin
        $display("WATCH tile_registers cycle %0d: phase %0d would load a new value", cycle,
                 dut.u_expand.u_unpack.phase);
      end
    end
    if (!rst_n) armed = 1'b1;
  end

  final $display("COUNT tile_registers busy_cycles_after_phase_0 %0d", later);

endmodule

// gated clock of read tag entry 13
module survivor_watch_tag_13 (
  input logic   clk,
  input logic   rst_n,
  input longint cycle
);

  bit armed = 1'b0;
  bit loading = 1'b0;
  int loads = 0;

  always @(posedge clk) begin
    if (armed) begin
      if (dut.u_fetch.g_tag[13].u_entry.enable) begin
        loads++;
        if (loading) begin
          $display("WATCH tag_13_gate cycle %0d: entry 13 enabled in two cycles running", cycle);
        end
        if (dut.u_fetch.head_valid && dut.u_fetch.head_tag == 6'd13 && dut.u_fetch.head_live) begin
          $display("WATCH tag_13_gate cycle %0d: entry 13 in use while it loads", cycle);
        end
      end
    end
    loading = dut.u_fetch.g_tag[13].u_entry.enable;
    if (!rst_n) armed = 1'b1;
  end

  final $display("COUNT tag_13_gate loads %0d", loads);

endmodule

bind ddu_tb survivor_watch_tags u_survivor_watch_tags (.*);
bind ddu_tb survivor_watch_queue u_survivor_watch_queue (.*);
bind ddu_tb survivor_watch_meta_port u_survivor_watch_meta_port (.*);
bind ddu_tb survivor_watch_read_tag u_survivor_watch_read_tag (.*);
bind ddu_tb survivor_watch_update u_survivor_watch_update (.*);
bind ddu_tb survivor_watch_open_release u_survivor_watch_open_release (.*);
bind ddu_tb survivor_watch_stamp u_survivor_watch_stamp (.*);
bind ddu_tb survivor_watch_tag_13 u_survivor_watch_tag_13 (.*);
bind ddu_tb survivor_watch_tile u_survivor_watch_tile (.*);
