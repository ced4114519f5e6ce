module ddu_req_queue
  import ddu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        samp_req_valid,
  input  logic [63:0] samp_req_data,
  output logic        request_accepted,

  input  logic        hold,
  output logic        search_valid,
  output logic [35:0] search_request,
  output logic [3:0]  search_entry,

  input  logic        outcome_valid,
  input  logic [3:0]  outcome_entry,
  input  logic        outcome_wait,
  input  logic [1:0]  outcome_reason,
  input  logic [5:0]  outcome_key,

  input  logic        slot_event_valid,
  input  logic [5:0]  slot_event_slot,
  input  logic        meta_event_valid,
  input  logic [3:0]  meta_event_entry,
  input  logic        port_idle,
  input  logic        resource_event,
  output logic        fill_hold
);

  logic         in_valid;
  logic [35:0]  in_request;
  logic [27:0]  unused_request_bits;

  logic [1:0]   state [16];
  logic [1:0]   state_next [16];
  logic [7:0]   wait_info [16];
  logic [35:0]  request [16];
  logic [15:0]  wake;
  logic [15:0]  eligible;
  logic         slot_seen;
  logic [5:0]   slot_seen_slot;
  logic         meta_seen;
  logic [3:0]   meta_seen_entry;
  logic         resource_seen;
  logic         resource_late;
  logic [15:0]  woken;

  logic [4:0]   free_pick;
  logic         unused_free_found;
  logic [3:0]   free_entry;
  logic [4:0]   replay_pick;
  logic [255:0] age;
  logic [255:0] age_next;
  logic         replay_valid;
  logic [3:0]   replay_entry;
  logic [35:0]  replay_request;
  logic         replay_load;
  logic         replay_taken;
  logic         in_to_search;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= samp_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_request <= samp_req_data[35:0];
  end

  assign unused_request_bits = samp_req_data[63:36];
  assign request_accepted = in_valid;

  // search selection, replays first
  assign replay_taken = replay_valid && !hold;
  assign in_to_search = !replay_valid && !hold;
  assign search_valid = !hold && (replay_valid || in_valid);
  assign search_request = replay_valid ? replay_request : in_request;
  assign search_entry = replay_valid ? replay_entry : free_entry;

  // events wake waiting requests one cycle after they happen, so a request that starts to wait at an edge is
  // also woken by an event in the cycle before that edge. resource events are kept a second cycle because the
  // victim slot follows a freed slot one cycle late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_seen <= 1'b0;
      meta_seen <= 1'b0;
      resource_seen <= 1'b0;
      resource_late <= 1'b0;
    end else begin
      slot_seen <= slot_event_valid;
      meta_seen <= meta_event_valid;
      resource_seen <= resource_event;
      resource_late <= resource_seen;
    end
  end

  always_ff @(posedge clk) begin
    slot_seen_slot <= slot_event_slot;
    meta_seen_entry <= meta_event_entry;
  end

  function automatic logic wakes(
    input logic [1:0] reason,
    input logic [5:0] key,
    input logic       slot_valid,
    input logic [5:0] slot,
    input logic       meta_valid,
    input logic [3:0] meta_entry,
    input logic       idle,
    input logic       resource
  );
    case (reason)
      WAIT_SLOT: return slot_valid && slot == key;
      WAIT_META: return meta_valid && meta_entry == key[3:0];
      WAIT_PORT: return idle;
      default: return resource;
    endcase
  endfunction

  // free entry for the next arrival
  always_comb begin
    logic [15:0] free;
    for (int e = 0; e < 16; e++) begin
      free[e] = state[e] == ENTRY_FREE;
    end
    free_pick = first_of_16(free);
    free_entry = free_pick[3:0];
    unused_free_found = free_pick[4];
  end

  // entry i is older than entry j when bit j of row i is set; an arrival is younger than every entry
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      age_next[16*i +: 16] = age[16*i +: 16];
      if (free_entry == 4'(i)) begin
        age_next[16*i +: 16] = '0;
      end else begin
        age_next[16*i + int'(free_entry)] = 1'b1;
      end
    end
  end

  ddu_gated_register #(
    .WIDTH (256)
  ) u_age (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (in_valid),
    .d       (age_next),
    .q       (age)
  );

  // the oldest replayable entry goes first
  always_comb begin
    logic [15:0] oldest;
    for (int e = 0; e < 16; e++) begin
      eligible[e] = state[e] == ENTRY_READY;
      wake[e] = wakes(wait_info[e][7:6], wait_info[e][5:0], slot_seen, slot_seen_slot, meta_seen, meta_seen_entry,
                      port_idle, resource_seen || resource_late);
    end
    for (int e = 0; e < 16; e++) begin
      oldest[e] = eligible[e];
      for (int j = 0; j < 16; j++) begin
        if (eligible[j] && age[16*j + e]) begin
          oldest[e] = 1'b0;
        end
      end
    end
    replay_pick = {|eligible, 4'd0};
    for (int e = 0; e < 16; e++) begin
      replay_pick[3:0] = replay_pick[3:0] | (oldest[e] ? 4'(e) : 4'd0);
    end
  end

  assign replay_load = replay_pick[4] && (!replay_valid || replay_taken);

  // entry states
  always_comb begin
    for (int e = 0; e < 16; e++) begin
      state_next[e] = state[e];
      if (state[e] == ENTRY_WAIT && wake[e]) begin
        state_next[e] = ENTRY_READY;
      end
      if (outcome_valid && outcome_entry == 4'(e)) begin
        state_next[e] = outcome_wait ? ENTRY_WAIT : ENTRY_FREE;
      end
      if (replay_load && replay_pick[3:0] == 4'(e)) begin
        state_next[e] = ENTRY_PIPE;
      end
      if (in_valid && free_entry == 4'(e)) begin
        state_next[e] = in_to_search ? ENTRY_PIPE : ENTRY_READY;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++) begin
      if (!rst_n) begin
        state[e] <= ENTRY_FREE;
      end else begin
        state[e] <= state_next[e];
      end
    end
  end

  // entry contents
  for (genvar e = 0; e < 16; e++) begin : g_entry
    ddu_gated_register #(
      .WIDTH (36)
    ) u_request (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (in_valid && free_entry == 4'(e)),
      .d       (in_request),
      .q       (request[e])
    );

    ddu_gated_register #(
      .WIDTH (8)
    ) u_wait (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (outcome_valid && outcome_wait && outcome_entry == 4'(e)),
      .d       ({outcome_reason, outcome_key}),
      .q       (wait_info[e])
    );
  end

  // requests woken by a line fill that have not yet looked the line up
  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++) begin
      if (!rst_n) begin
        woken[e] <= 1'b0;
      end else if (outcome_valid && outcome_entry == 4'(e)) begin
        if (!outcome_wait || outcome_reason == WAIT_SLOT || outcome_reason == WAIT_META) begin
          woken[e] <= 1'b0;
        end
      end else if (state[e] == ENTRY_WAIT && wake[e] && wait_info[e][7:6] == WAIT_META) begin
        woken[e] <= 1'b1;
      end
    end
  end

  assign fill_hold = |woken;

  // replay register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
    end else begin
      if (replay_load) begin
        replay_valid <= 1'b1;
      end else if (replay_taken) begin
        replay_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (replay_load) begin
      replay_entry <= replay_pick[3:0];
    end
  end

  ddu_gated_register #(
    .WIDTH (36)
  ) u_replay_request (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (replay_load),
    .d       (request[replay_pick[3:0]]),
    .q       (replay_request)
  );

endmodule
