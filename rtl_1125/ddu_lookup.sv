module ddu_lookup
  import ddu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        search_valid,
  input  logic [35:0] search_request,
  input  logic [3:0]  search_entry,
  input  logic        search_hit,
  input  logic [5:0]  search_slot,
  input  logic        search_granted,

  output logic [5:0]  query_slot,
  input  logic [3:0]  query_ready,
  output logic        exclude_valid,
  output logic [5:0]  exclude_slot,

  output logic [6:0]  lookup_index,
  output logic [20:0] lookup_line,
  output logic [20:0] search_line,
  input  logic [33:0] meta_rdata,
  input  logic        meta_stale,

  input  logic        victim_valid,
  input  logic [5:0]  victim_slot,
  input  logic        tracker_free,
  input  logic        writeback_disable,
  input  logic        job_space,
  input  logic        read_space,
  input  logic        clear_space,
  input  logic        credit_available,
  input  logic [15:0] search_misses,
  input  logic [15:0] miss_valid,
  input  logic [3:0]  miss_free_entry,
  input  logic        writeback_active,
  input  logic [20:0] writeback_line,
  input  logic        writeback_start,
  input  logic [20:0] candidate_line,

  output logic        outcome_valid,
  output logic [3:0]  outcome_entry,
  output logic        outcome_wait,
  output logic [1:0]  outcome_reason,
  output logic [5:0]  outcome_key,

  output logic        reserve_valid,
  output logic [23:0] reserve_tile,
  output logic        reserve_pin,

  output logic        tracker_open,
  output logic [2:0]  open_count,
  output logic        stamp_read_valid,
  output logic [6:0]  stamp_read_index,

  output logic        job_valid,
  output logic [1:0]  job_kind,

  output logic        read_valid,
  output logic [1:0]  read_shape,
  output logic [1:0]  read_index,
  output logic [7:0]  read_id,

  output logic        clear_valid,
  output logic        credit_take,
  output logic        reserved_state_seen
);

  logic        stage_valid;
  logic [35:0] stage_request;
  logic [3:0]  stage_entry;
  logic        stage_hit;
  logic [5:0]  stage_slot;
  logic        stage_granted;
  logic        stage_same;
  logic        last_reserved;
  logic [5:0]  last_slot;
  logic [15:0] stage_misses;
  logic        stage_same_line;
  logic        stage_line_written;
  logic        stage_line_candidate;
  logic        last_allocated;
  logic [3:0]  last_entry;
  logic        last_started;
  logic [15:0] misses;
  logic        miss_match;
  logic [3:0]  miss_match_entry;
  logic        line_write_busy;

  logic [23:0] tile;
  logic [1:0]  footprint;
  logic [1:0]  index;
  logic [3:0]  needed;
  logic        staged;
  logic        sectors_ready;
  logic        meta_usable;
  logic        meta_hit;
  logic [1:0]  meta_state;
  logic [10:0] unused_meta_bits;

  // lookup stage register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      last_reserved <= 1'b0;
      last_allocated <= 1'b0;
      last_started <= 1'b0;
      stamp_read_valid <= 1'b0;
    end else begin
      stage_valid <= search_valid;
      last_reserved <= reserve_valid;
      last_allocated <= job_valid && job_kind == READ_META;
      last_started <= writeback_start;
      stamp_read_valid <= tracker_open;
    end
  end

  always_ff @(posedge clk) begin
    stage_request <= search_request;
    stage_entry <= search_entry;
    stage_hit <= search_hit;
    stage_slot <= search_slot;
    stage_granted <= search_granted;
    stage_same <= search_request[23:0] == stage_request[23:0];
    stage_misses <= search_misses;
    stage_same_line <= search_line == lookup_line;
    stage_line_written <= writeback_active && search_line == writeback_line;
    stage_line_candidate <= search_line == candidate_line;
    last_slot <= victim_slot;
    last_entry <= miss_free_entry;
    stamp_read_index <= stage_request[6:0];
  end

  assign tile = stage_request[23:0];
  assign footprint = stage_request[25:24];
  assign index = stage_request[27:26];
  assign read_id = stage_request[35:28];
  assign lookup_index = tile[6:0];
  assign lookup_line = tile[23:3];
  assign search_line = search_request[23:3];
  assign reserve_tile = tile;
  assign open_count = meta_rdata[2:0];
  assign outcome_entry = stage_entry;
  assign read_index = index;
  assign read_shape = footprint == 2'd3 ? FOOTPRINT_ROW : footprint;
  assign exclude_valid = stage_valid && stage_hit;
  assign exclude_slot = stage_slot;

  // sectors a footprint reads
  always_comb begin
    case (footprint)
      FOOTPRINT_COLUMN: needed = 4'hf;
      FOOTPRINT_QUAD: needed = index[1] ? 4'b1100 : 4'b0011;
      default: needed = 4'b0001 << index;
    endcase
  end

  // the previous lookup's reservation is not yet in the search result
  always_comb begin
    staged = stage_hit;
    query_slot = stage_slot;
    if (last_reserved && stage_same) begin
      staged = 1'b1;
      query_slot = last_slot;
    end else if (last_reserved && stage_slot == last_slot) begin
      staged = 1'b0;
    end
  end

  // line compares are made in the search cycle, so the previous lookup's allocation and a write-back that started
  // at the last edge are added here
  always_comb begin
    misses = stage_misses & miss_valid;
    if (last_allocated && stage_same_line) begin
      misses[last_entry] = 1'b1;
    end
    miss_match = |misses;
    miss_match_entry = '0;
    for (int m = 0; m < 16; m++) begin
      miss_match_entry = miss_match_entry | (misses[m] ? 4'(m) : 4'd0);
    end
  end

  assign line_write_busy = stage_line_written || (last_started && stage_line_candidate);

  assign sectors_ready = (query_ready & needed) == needed;
  assign meta_usable = stage_granted && !meta_stale;
  assign meta_hit = meta_rdata[22] && meta_rdata[21:5] == tile[23:7];
  assign meta_state = meta_rdata[4:3];
  assign unused_meta_bits = meta_rdata[33:23];

  // outcome
  always_comb begin
    outcome_valid = stage_valid;
    outcome_wait = 1'b1;
    outcome_reason = WAIT_RESOURCE;
    outcome_key = '0;
    reserve_valid = 1'b0;
    reserve_pin = 1'b0;
    tracker_open = 1'b0;
    job_valid = 1'b0;
    job_kind = READ_META;
    read_valid = 1'b0;
    clear_valid = 1'b0;
    credit_take = 1'b0;
    reserved_state_seen = 1'b0;

    if (stage_valid) begin
      if (staged) begin
        if (!sectors_ready) begin
          outcome_reason = WAIT_SLOT;
          outcome_key = query_slot;
        end else if (credit_available && read_space) begin
          read_valid = 1'b1;
          credit_take = 1'b1;
          outcome_wait = 1'b0;
        end
      end else if (!meta_usable) begin
        outcome_reason = WAIT_PORT;
      end else if (!meta_hit) begin
        if (miss_match) begin
          outcome_reason = WAIT_META;
          outcome_key = {2'd0, miss_match_entry};
        end else if (job_space && !line_write_busy) begin
          job_valid = 1'b1;
          job_kind = READ_META;
          outcome_reason = WAIT_META;
          outcome_key = {2'd0, miss_free_entry};
        end
      end else if (meta_state == STATE_CLEAR || meta_state == STATE_RESERVED) begin
        if (credit_available && clear_space) begin
          clear_valid = 1'b1;
          credit_take = 1'b1;
          outcome_wait = 1'b0;
          reserved_state_seen = meta_state == STATE_RESERVED;
        end
      end else if (victim_valid && job_space) begin
        reserve_valid = 1'b1;
        reserve_pin = meta_state == STATE_PLANES && tracker_free && !writeback_disable;
        tracker_open = reserve_pin;
        job_valid = 1'b1;
        job_kind = meta_state == STATE_PLANES ? READ_FORM : READ_SECTOR;
        outcome_reason = WAIT_SLOT;
        outcome_key = victim_slot;
      end
    end
  end

endmodule
