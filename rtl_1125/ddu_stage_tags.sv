module ddu_stage_tags
  import ddu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear_all,

  input  logic        search_valid,
  input  logic [23:0] search_tile,
  output logic        search_hit,
  output logic [5:0]  search_slot,

  input  logic [5:0]  query_slot,
  output logic [3:0]  query_ready,

  input  logic [4:0]  exclude_valid,
  input  logic [29:0] exclude_slots,
  output logic        victim_valid,
  output logic [5:0]  victim_slot,

  input  logic        reserve_valid,
  input  logic [23:0] reserve_tile,
  input  logic        reserve_pin,

  input  logic        fill_valid,
  input  logic [5:0]  fill_slot,
  input  logic [1:0]  fill_sector,
  input  logic        expand_valid,
  input  logic [5:0]  expand_slot,
  input  logic [1:0]  unpin_valid,
  input  logic [11:0] unpin_slots,

  output logic        fill_complete,
  output logic        slot_freed
);

  logic [63:0] valid;
  logic [63:0] pinned;
  logic [3:0]  ready [64];
  logic [23:0] tag [64];
  logic [63:0] hit;
  logic [63:0] excluded;
  logic [63:0] excluded_next;
  logic [63:0] evictable;
  logic [63:0] others;
  logic [63:0] upper;
  logic [6:0]  upper_pick;
  logic [6:0]  lower_pick;
  logic [6:0]  after_pick;
  logic        stay;
  logic [3:0]  fill_ready;

  // search
  always_comb begin
    search_slot = '0;
    for (int s = 0; s < 64; s++) begin
      hit[s] = valid[s] && tag[s] == search_tile;
      search_slot = search_slot | (hit[s] ? 6'(s) : 6'd0);
    end
    search_hit = |hit;
  end

  assign query_ready = ready[query_slot];

  // slots of queued or coming staged reads are kept from eviction. the set is registered, so it holds the read
  // queue and the lookup's slot of the last cycle, and the searched slot, which is the lookup's slot now.
  always_ff @(posedge clk) begin
    excluded <= excluded_next;
  end

  always_comb begin
    excluded_next = search_valid ? hit : 64'd0;
    for (int x = 0; x < 5; x++) begin
      if (exclude_valid[x]) begin
        excluded_next[exclude_slots[6*x +: 6]] = 1'b1;
      end
    end
  end

  // victim, the first evictable slot after the current one
  always_comb begin
    for (int s = 0; s < 64; s++) begin
      evictable[s] = !valid[s] || (ready[s] == 4'hf && !pinned[s] && !excluded[s]);
    end
    others = evictable & ~(64'd1 << victim_slot);
    upper = others & (~64'd0 << (victim_slot + 6'd1));
    if (victim_slot == 6'd63) begin
      upper = '0;
    end
    upper_pick = first_of_64(upper);
    lower_pick = first_of_64(others);
    after_pick = upper_pick[6] ? upper_pick : lower_pick;
    stay = !reserve_valid && evictable[victim_slot];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_valid <= 1'b0;
      victim_slot <= '0;
    end else begin
      victim_valid <= stay || after_pick[6];
      victim_slot <= stay ? victim_slot : after_pick[5:0];
    end
  end

  // slot state
  assign fill_ready = ready[fill_slot] | (4'd1 << fill_sector);
  assign fill_complete = fill_valid && fill_ready == 4'hf;
  assign slot_freed = fill_complete || expand_valid || |unpin_valid;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 64; s++) begin
      if (!rst_n) begin
        valid[s] <= 1'b0;
        pinned[s] <= 1'b0;
        ready[s] <= '0;
      end else if (clear_all) begin
        valid[s] <= 1'b0;
        pinned[s] <= 1'b0;
        ready[s] <= '0;
      end else begin
        if (reserve_valid && victim_slot == 6'(s)) begin
          valid[s] <= 1'b1;
          pinned[s] <= reserve_pin;
          ready[s] <= '0;
        end
        if (fill_valid && fill_slot == 6'(s)) begin
          ready[s][fill_sector] <= 1'b1;
        end
        if (expand_valid && expand_slot == 6'(s)) begin
          ready[s] <= 4'hf;
        end
        for (int u = 0; u < 2; u++) begin
          if (unpin_valid[u] && unpin_slots[6*u +: 6] == 6'(s)) begin
            pinned[s] <= 1'b0;
          end
        end
      end
    end
  end

  for (genvar s = 0; s < 64; s++) begin : g_tag
    ddu_gated_register #(
      .WIDTH (24)
    ) u_tag (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (reserve_valid && victim_slot == 6'(s)),
      .d       (reserve_tile),
      .q       (tag[s])
    );
  end

endmodule
