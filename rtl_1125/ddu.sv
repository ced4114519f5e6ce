module ddu #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         ctl_clk,
  input  logic         rst_n,
  input  logic         ctl_rst_n,

  input  logic         samp_req_valid,
  input  logic [63:0]  samp_req_data,
  output logic         samp_req_credit,
  output logic         samp_ret_valid,
  output logic [7:0]   samp_ret_id,
  output logic [511:0] samp_ret_data,
  input  logic         samp_ret_credit,

  output logic         l2_rd_req_valid,
  output logic [31:0]  l2_rd_req_addr,
  output logic [6:0]   l2_rd_req_tag,
  input  logic         l2_rd_req_ready,
  input  logic         l2_rd_ret_valid,
  input  logic [6:0]   l2_rd_ret_tag,
  input  logic [511:0] l2_rd_ret_data,
  output logic         l2_rd_ret_ready,
  output logic         l2_wr_valid,
  output logic [31:0]  l2_wr_addr,
  output logic [511:0] l2_wr_data,
  output logic [63:0]  l2_wr_be,
  input  logic         l2_wr_ready,

  input  logic         epoch_valid,
  input  logic [31:0]  epoch_value,

  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // control and registers
  logic         access_request;
  logic         access_write;
  logic [9:0]   access_address;
  logic [31:0]  access_wdata;
  logic         access_ack;
  logic [31:0]  access_rdata;
  logic         unit_reset_seen;
  logic         enable;
  logic         writeback_disable;
  logic [31:0]  tile_base;
  logic [31:0]  plane_base;
  logic [31:0]  meta_base;
  logic [31:0]  clear_depth;
  logic [31:0]  retired_epoch;
  logic         epoch_known;
  logic         credits_issued;
  logic         quiet;
  logic         hold;
  logic         startup_done;
  logic         sweep_request;
  logic         sweep_done;
  logic         tags_clear;
  logic [19:0]  unused_scan_in;

  // request pipeline
  logic         request_accepted;
  logic         search_valid;
  logic [35:0]  search_request;
  logic [3:0]   search_entry;
  logic         search_hit;
  logic [5:0]   search_slot;
  logic         search_granted;
  logic [5:0]   query_slot;
  logic [3:0]   query_ready;
  logic         exclude_valid;
  logic [5:0]   exclude_slot;
  logic         victim_valid;
  logic [5:0]   victim_slot;
  logic [6:0]   lookup_index;
  logic [20:0]  lookup_line;
  logic [33:0]  meta_rdata;
  logic         meta_stale;
  logic         outcome_valid;
  logic [3:0]   outcome_entry;
  logic         outcome_wait;
  logic [1:0]   outcome_reason;
  logic [5:0]   outcome_key;
  logic         reserve_valid;
  logic [23:0]  reserve_tile;
  logic         reserve_pin;
  logic         tracker_open;
  logic [2:0]   open_count;
  logic         stamp_read_valid;
  logic [6:0]   stamp_read_index;
  logic         job_valid;
  logic [1:0]   job_kind;
  logic         read_valid;
  logic [1:0]   read_shape;
  logic [1:0]   read_index;
  logic [7:0]   read_id;
  logic         clear_valid;
  logic         credit_take;
  logic         reserved_state_seen;

  // resources
  logic         tracker_free;
  logic         tracker_empty;
  logic         job_space;
  logic         read_space;
  logic         clear_space;
  logic         credit_available;
  logic [20:0]  search_line;
  logic [15:0]  search_misses;
  logic [15:0]  miss_valid;
  logic [3:0]   miss_free_entry;
  logic         writeback_active;
  logic [20:0]  writeback_line;

  // fetch and metadata
  logic [511:0] return_data;
  logic         meta_fill_valid;
  logic [20:0]  meta_fill_address;
  logic [3:0]   meta_fill_entry;
  logic         meta_fill_taken;
  logic         meta_fill_done;
  logic [3:0]   meta_fill_done_entry;
  logic         form_valid;
  logic [5:0]   form_slot;
  logic [2:0]   form_count;
  logic         form_taken;
  logic         sector_valid;
  logic [5:0]   sector_slot;
  logic [1:0]   sector_index;
  logic         sector_taken;
  logic         meta_read_done;
  logic         job_popped;
  logic         fetch_idle;
  logic         writer_idle;
  logic         fill_hold;
  logic [20:0]  check_line;
  logic         check_pending;

  // expansion
  logic         expand_valid;
  logic [5:0]   expand_slot;
  logic [1:0]   expand_quad;
  logic [511:0] expand_data;
  logic         expand_last;
  logic         expand_error;
  logic         expand_done;

  // tracker and write-back
  logic         candidate_valid;
  logic         candidate_live;
  logic [3:0]   candidate_entry;
  logic [23:0]  candidate_tile;
  logic [5:0]   candidate_slot;
  logic [2:0]   candidate_count;
  logic         writeback_start;
  logic         release_valid;
  logic [3:0]   release_entry;
  logic [1:0]   unpin_valid;
  logic [11:0]  unpin_slots;
  logic         update_request;
  logic [23:0]  update_tile;
  logic [2:0]   update_count;
  logic         update_done;
  logic         writeback_done;
  logic         writeback_idle;
  logic         writeback_read_valid;
  logic [5:0]   writeback_read_slot;
  logic [1:0]   writeback_read_sector;
  logic         writeback_read_granted;
  logic         writeback_data_valid;

  // banks
  logic [3:0]   queue_valid;
  logic [23:0]  queue_slots;
  logic         read_popped;
  logic         fill_set_valid;
  logic         expand_set_valid;
  logic         fill_complete;
  logic         slot_freed;
  logic         cmd_valid;
  logic         cmd_write;
  logic [5:0]   cmd_slot;
  logic [1:0]   cmd_shape;
  logic [1:0]   cmd_index;
  logic [511:0] cmd_wdata;
  logic         unused_read_valid;
  logic [511:0] bank_read_data;
  logic         bank_busy;
  logic         staged_valid;
  logic [7:0]   staged_id;

  // return side
  logic         clear_popped;
  logic         clear_pending;
  logic         credit_returned;

  // events that let waiting requests try again
  logic         slot_event_valid;
  logic [5:0]   slot_event_slot;
  logic         resource_event;

  assign scan_out = '0;
  assign unused_scan_in = scan_in;

  ddu_ctl_axil u_axil (
    .ctl_clk         (ctl_clk),
    .ctl_rst_n       (ctl_rst_n),
    .rst_n           (rst_n),
    .unit_reset_seen (unit_reset_seen),
    .scan_en         (scan_en),
    .axil_awvalid    (axil_awvalid),
    .axil_awready    (axil_awready),
    .axil_awaddr     (axil_awaddr),
    .axil_wvalid     (axil_wvalid),
    .axil_wready     (axil_wready),
    .axil_wdata      (axil_wdata),
    .axil_wstrb      (axil_wstrb),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (axil_bready),
    .axil_bresp      (axil_bresp),
    .axil_arvalid    (axil_arvalid),
    .axil_arready    (axil_arready),
    .axil_araddr     (axil_araddr),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (axil_rready),
    .axil_rdata      (axil_rdata),
    .axil_rresp      (axil_rresp),
    .access_request  (access_request),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .access_ack      (access_ack),
    .access_rdata    (access_rdata)
  );

  ddu_ctl_regs u_regs (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_wdata       (access_wdata),
    .access_ack         (access_ack),
    .access_rdata       (access_rdata),
    .unit_reset_seen    (unit_reset_seen),
    .epoch_valid        (epoch_valid),
    .epoch_value        (epoch_value),
    .enable             (enable),
    .writeback_disable  (writeback_disable),
    .tile_base          (tile_base),
    .plane_base         (plane_base),
    .meta_base          (meta_base),
    .clear_depth        (clear_depth),
    .retired_epoch      (retired_epoch),
    .epoch_known        (epoch_known),
    .credits_issued     (credits_issued),
    .count_request      (request_accepted),
    .count_expansion    (expand_done),
    .count_fill         (fill_complete),
    .count_writeback    (writeback_done),
    .count_format_error ({reserved_state_seen, expand_done && expand_error}),
    .count_meta_miss    (meta_read_done),
    .quiet              (quiet),
    .writeback_pending  (!tracker_empty),
    .hold               (hold),
    .startup_done       (startup_done),
    .sweep_request      (sweep_request),
    .sweep_done         (sweep_done),
    .tags_clear         (tags_clear)
  );

  assign quiet = tracker_empty && fetch_idle && writer_idle && writeback_idle && !bank_busy;

  // request path
  ddu_req_queue u_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .samp_req_valid   (samp_req_valid),
    .samp_req_data    (samp_req_data),
    .request_accepted (request_accepted),
    .hold             (hold),
    .search_valid     (search_valid),
    .search_request   (search_request),
    .search_entry     (search_entry),
    .outcome_valid    (outcome_valid),
    .outcome_entry    (outcome_entry),
    .outcome_wait     (outcome_wait),
    .outcome_reason   (outcome_reason),
    .outcome_key      (outcome_key),
    .slot_event_valid (slot_event_valid),
    .slot_event_slot  (slot_event_slot),
    .meta_event_valid (meta_fill_done),
    .meta_event_entry (meta_fill_done_entry),
    .port_idle        (writer_idle),
    .resource_event   (resource_event),
    .fill_hold        (fill_hold)
  );

  ddu_stage_tags u_tags (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .clear_all     (tags_clear),
    .search_valid  (search_valid),
    .search_tile   (search_request[23:0]),
    .search_hit    (search_hit),
    .search_slot   (search_slot),
    .query_slot    (query_slot),
    .query_ready   (query_ready),
    .exclude_valid ({queue_valid, exclude_valid}),
    .exclude_slots ({queue_slots, exclude_slot}),
    .victim_valid  (victim_valid),
    .victim_slot   (victim_slot),
    .reserve_valid (reserve_valid),
    .reserve_tile  (reserve_tile),
    .reserve_pin   (reserve_pin),
    .fill_valid    (fill_set_valid),
    .fill_slot     (sector_slot),
    .fill_sector   (sector_index),
    .expand_valid  (expand_set_valid),
    .expand_slot   (expand_slot),
    .unpin_valid   (unpin_valid),
    .unpin_slots   (unpin_slots),
    .fill_complete (fill_complete),
    .slot_freed    (slot_freed)
  );

  ddu_lookup u_lookup (
    .clk                 (clk),
    .rst_n               (rst_n),
    .search_valid        (search_valid),
    .search_request      (search_request),
    .search_entry        (search_entry),
    .search_hit          (search_hit),
    .search_slot         (search_slot),
    .search_granted      (search_granted),
    .query_slot          (query_slot),
    .query_ready         (query_ready),
    .exclude_valid       (exclude_valid),
    .exclude_slot        (exclude_slot),
    .lookup_index        (lookup_index),
    .lookup_line         (lookup_line),
    .search_line         (search_line),
    .meta_rdata          (meta_rdata),
    .meta_stale          (meta_stale),
    .victim_valid        (victim_valid),
    .victim_slot         (victim_slot),
    .tracker_free        (tracker_free),
    .writeback_disable   (writeback_disable),
    .job_space           (job_space),
    .read_space          (read_space),
    .clear_space         (clear_space),
    .credit_available    (credit_available),
    .search_misses       (search_misses),
    .miss_valid          (miss_valid),
    .miss_free_entry     (miss_free_entry),
    .writeback_active    (writeback_active),
    .writeback_line      (writeback_line),
    .writeback_start     (writeback_start),
    .candidate_line      (check_line),
    .outcome_valid       (outcome_valid),
    .outcome_entry       (outcome_entry),
    .outcome_wait        (outcome_wait),
    .outcome_reason      (outcome_reason),
    .outcome_key         (outcome_key),
    .reserve_valid       (reserve_valid),
    .reserve_tile        (reserve_tile),
    .reserve_pin         (reserve_pin),
    .tracker_open        (tracker_open),
    .open_count          (open_count),
    .stamp_read_valid    (stamp_read_valid),
    .stamp_read_index    (stamp_read_index),
    .job_valid           (job_valid),
    .job_kind            (job_kind),
    .read_valid          (read_valid),
    .read_shape          (read_shape),
    .read_index          (read_index),
    .read_id             (read_id),
    .clear_valid         (clear_valid),
    .credit_take         (credit_take),
    .reserved_state_seen (reserved_state_seen)
  );

  ddu_meta_cache u_meta (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .lookup_read_valid   (search_valid),
    .lookup_read_index   (search_request[6:0]),
    .lookup_read_granted (search_granted),
    .stamp_read_valid    (stamp_read_valid),
    .stamp_read_index    (stamp_read_index),
    .stale_index         (lookup_index),
    .stale               (meta_stale),
    .rdata               (meta_rdata),
    .sweep_request       (sweep_request),
    .sweep_done          (sweep_done),
    .update_request      (update_request),
    .update_tile         (update_tile),
    .update_count        (update_count),
    .update_done         (update_done),
    .fill_valid          (meta_fill_valid),
    .fill_line           (return_data),
    .fill_address        (meta_fill_address),
    .fill_entry          (meta_fill_entry),
    .fill_hold           (fill_hold),
    .fill_taken          (meta_fill_taken),
    .fill_done           (meta_fill_done),
    .fill_done_entry     (meta_fill_done_entry),
    .writer_idle         (writer_idle)
  );

  // l2 reads
  ddu_fetch u_fetch (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .tile_base            (tile_base),
    .plane_base           (plane_base),
    .meta_base            (meta_base),
    .search_line          (search_line),
    .search_misses        (search_misses),
    .miss_valid           (miss_valid),
    .miss_free_entry      (miss_free_entry),
    .check_line           (check_line),
    .check_pending        (check_pending),
    .job_space            (job_space),
    .job_valid            (job_valid),
    .job_kind             (job_kind),
    .job_tile             (reserve_tile),
    .job_slot             (victim_slot),
    .job_count            (open_count),
    .l2_rd_req_valid      (l2_rd_req_valid),
    .l2_rd_req_addr       (l2_rd_req_addr),
    .l2_rd_req_tag        (l2_rd_req_tag),
    .l2_rd_req_ready      (l2_rd_req_ready),
    .l2_rd_ret_valid      (l2_rd_ret_valid),
    .l2_rd_ret_tag        (l2_rd_ret_tag),
    .l2_rd_ret_data       (l2_rd_ret_data),
    .l2_rd_ret_ready      (l2_rd_ret_ready),
    .return_data          (return_data),
    .meta_fill_valid      (meta_fill_valid),
    .meta_fill_address    (meta_fill_address),
    .meta_fill_entry      (meta_fill_entry),
    .meta_fill_taken      (meta_fill_taken),
    .meta_fill_done       (meta_fill_done),
    .meta_fill_done_entry (meta_fill_done_entry),
    .form_valid           (form_valid),
    .form_slot            (form_slot),
    .form_count           (form_count),
    .form_taken           (form_taken),
    .expand_last          (expand_done),
    .sector_valid         (sector_valid),
    .sector_slot          (sector_slot),
    .sector_index         (sector_index),
    .sector_taken         (sector_taken),
    .meta_read_done       (meta_read_done),
    .job_popped           (job_popped),
    .idle                 (fetch_idle)
  );

  // expansion
  ddu_expand #(
    .LANES (LANES)
  ) u_expand (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (form_valid),
    .in_slot  (form_slot),
    .in_count (form_count),
    .in_form  (return_data),
    .in_ready (form_taken),
    .wr_valid (expand_valid),
    .wr_slot  (expand_slot),
    .wr_quad  (expand_quad),
    .wr_data  (expand_data),
    .wr_last  (expand_last),
    .wr_error (expand_error)
  );

  assign expand_done = expand_valid && expand_last;

  // write-back
  ddu_tracker u_tracker (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .open_valid      (tracker_open),
    .open_tile       (reserve_tile),
    .open_slot       (victim_slot),
    .open_count      (open_count),
    .has_free        (tracker_free),
    .meta_rdata      (meta_rdata),
    .expand_valid    (expand_done),
    .expand_slot     (expand_slot),
    .expand_error    (expand_error),
    .retired_epoch   (retired_epoch),
    .epoch_known     (epoch_known),
    .candidate_valid (candidate_valid),
    .candidate_live  (candidate_live),
    .candidate_entry (candidate_entry),
    .candidate_tile  (candidate_tile),
    .candidate_slot  (candidate_slot),
    .candidate_count (candidate_count),
    .start           (writeback_start),
    .release_valid   (release_valid),
    .release_entry   (release_entry),
    .unpin_valid     (unpin_valid),
    .unpin_slots     (unpin_slots),
    .empty           (tracker_empty)
  );

  ddu_writeback u_writeback (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .tile_base         (tile_base),
    .meta_base         (meta_base),
    .candidate_valid   (candidate_valid),
    .candidate_live    (candidate_live),
    .candidate_entry   (candidate_entry),
    .candidate_tile    (candidate_tile),
    .candidate_slot    (candidate_slot),
    .candidate_count   (candidate_count),
    .check_line        (check_line),
    .check_pending     (check_pending),
    .start             (writeback_start),
    .line_read_now     (job_valid && job_kind == ddu_pkg::READ_META),
    .line_read_address (lookup_line),
    .active            (writeback_active),
    .active_line       (writeback_line),
    .read_valid        (writeback_read_valid),
    .read_slot         (writeback_read_slot),
    .read_sector       (writeback_read_sector),
    .read_granted      (writeback_read_granted),
    .data_valid        (writeback_data_valid),
    .data              (bank_read_data),
    .l2_wr_valid       (l2_wr_valid),
    .l2_wr_addr        (l2_wr_addr),
    .l2_wr_data        (l2_wr_data),
    .l2_wr_be          (l2_wr_be),
    .l2_wr_ready       (l2_wr_ready),
    .update_request    (update_request),
    .update_tile       (update_tile),
    .update_count      (update_count),
    .update_done       (update_done),
    .release_valid     (release_valid),
    .release_entry     (release_entry),
    .writeback_done    (writeback_done),
    .idle              (writeback_idle)
  );

  // staging banks
  ddu_bank_arb u_arb (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .expand_valid         (expand_valid),
    .expand_slot          (expand_slot),
    .expand_quad          (expand_quad),
    .expand_data          (expand_data),
    .expand_last          (expand_last),
    .lookup_read_valid    (read_valid),
    .lookup_read_slot     (query_slot),
    .lookup_read_shape    (read_shape),
    .lookup_read_index    (read_index),
    .lookup_read_id       (read_id),
    .clear_pending        (clear_pending),
    .read_space           (read_space),
    .queue_valid          (queue_valid),
    .queue_slots          (queue_slots),
    .read_popped          (read_popped),
    .fill_valid           (sector_valid),
    .fill_slot            (sector_slot),
    .fill_sector          (sector_index),
    .fill_data            (return_data),
    .fill_granted         (sector_taken),
    .writeback_valid      (writeback_read_valid),
    .writeback_slot       (writeback_read_slot),
    .writeback_sector     (writeback_read_sector),
    .writeback_granted    (writeback_read_granted),
    .cmd_valid            (cmd_valid),
    .cmd_write            (cmd_write),
    .cmd_slot             (cmd_slot),
    .cmd_shape            (cmd_shape),
    .cmd_index            (cmd_index),
    .cmd_wdata            (cmd_wdata),
    .fill_set_valid       (fill_set_valid),
    .expand_set_valid     (expand_set_valid),
    .return_valid         (staged_valid),
    .return_id            (staged_id),
    .writeback_data_valid (writeback_data_valid),
    .busy                 (bank_busy)
  );

  ddu_staging u_staging (
    .clk        (clk),
    .scan_en    (scan_en),
    .cmd_valid  (cmd_valid),
    .cmd_write  (cmd_write),
    .cmd_slot   (cmd_slot),
    .cmd_shape  (cmd_shape),
    .cmd_index  (cmd_index),
    .cmd_wdata  (cmd_wdata),
    .rd_valid   (unused_read_valid),
    .rd_data    (bank_read_data)
  );

  // sampler returns and credits
  ddu_return u_return (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .samp_ret_credit  (samp_ret_credit),
    .credit_available (credit_available),
    .credit_take      (credit_take),
    .credit_returned  (credit_returned),
    .clear_push       (clear_valid),
    .clear_id         (read_id),
    .clear_space      (clear_space),
    .clear_pending    (clear_pending),
    .clear_popped     (clear_popped),
    .clear_depth      (clear_depth),
    .staged_valid     (staged_valid),
    .staged_id        (staged_id),
    .staged_data      (bank_read_data),
    .samp_ret_valid   (samp_ret_valid),
    .samp_ret_id      (samp_ret_id),
    .samp_ret_data    (samp_ret_data),
    .credits_enabled  (enable && startup_done),
    .samp_req_credit  (samp_req_credit),
    .credits_issued   (credits_issued)
  );

  // wake-up events
  assign slot_event_valid = fill_set_valid || expand_set_valid;
  assign slot_event_slot = expand_set_valid ? expand_slot : sector_slot;
  assign resource_event = credit_returned || read_popped || clear_popped || slot_freed || job_popped || meta_fill_done
                          || release_valid || |unpin_valid;

endmodule
