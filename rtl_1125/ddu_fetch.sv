module ddu_fetch
  import ddu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [31:0]  tile_base,
  input  logic [31:0]  plane_base,
  input  logic [31:0]  meta_base,

  input  logic [20:0]  search_line,
  output logic [15:0]  search_misses,
  output logic [15:0]  miss_valid,
  output logic [3:0]   miss_free_entry,
  input  logic [20:0]  check_line,
  output logic         check_pending,

  output logic         job_space,
  input  logic         job_valid,
  input  logic [1:0]   job_kind,
  input  logic [23:0]  job_tile,
  input  logic [5:0]   job_slot,
  input  logic [2:0]   job_count,

  output logic         l2_rd_req_valid,
  output logic [31:0]  l2_rd_req_addr,
  output logic [6:0]   l2_rd_req_tag,
  input  logic         l2_rd_req_ready,
  input  logic         l2_rd_ret_valid,
  input  logic [6:0]   l2_rd_ret_tag,
  input  logic [511:0] l2_rd_ret_data,
  output logic         l2_rd_ret_ready,

  output logic [511:0] return_data,
  output logic         meta_fill_valid,
  output logic [20:0]  meta_fill_address,
  output logic [3:0]   meta_fill_entry,
  input  logic         meta_fill_taken,
  input  logic         meta_fill_done,
  input  logic [3:0]   meta_fill_done_entry,
  output logic         form_valid,
  output logic [5:0]   form_slot,
  output logic [2:0]   form_count,
  input  logic         form_taken,
  input  logic         expand_last,
  output logic         sector_valid,
  output logic [5:0]   sector_slot,
  output logic [1:0]   sector_index,
  input  logic         sector_taken,

  output logic         meta_read_done,
  output logic         job_popped,
  output logic         idle
);

  // metadata line misses, one entry for each request that can wait
  logic [20:0]  miss_line [16];
  logic [4:0]   free_pick;
  logic         unused_free_found;
  logic         miss_alloc;

  // read jobs
  logic [34:0]  job [4];
  logic [1:0]   job_head;
  logic [1:0]   job_tail;
  logic [2:0]   job_count_held;
  logic [34:0]  head_job;
  logic [1:0]   head_kind;
  logic [23:0]  head_tile;
  logic [1:0]   sector;
  logic         last_read;
  logic         port_free;
  logic         issue;
  logic         pop;
  logic [31:0]  address;
  logic [31:0]  address_base;
  logic [31:0]  address_offset;
  logic [34:0]  job_new;
  logic         head_empty_next;

  // tags
  logic [63:0]  in_flight;
  logic [63:0]  awaited;
  logic [12:0]  tag_entry [64];
  logic [6:0]   free_tag;
  logic [6:0]   free_tag_next;

  // return buffer
  logic         take_live;
  logic         head_valid;
  logic         head_live;
  logic [5:0]   head_tag;
  logic [511:0] head_data;
  logic         skid_valid;
  logic         skid_live;
  logic [5:0]   skid_tag;
  logic         unused_return_kind;
  logic [511:0] skid_data;
  logic         take;
  logic         consume;
  logic         head_load;
  logic         skid_load;
  logic         skid_valid_next;
  logic [12:0]  head_entry;
  logic [2:0]   forms_pending;

  // miss table
  always_comb begin
    check_pending = 1'b0;
    for (int m = 0; m < 16; m++) begin
      search_misses[m] = miss_valid[m] && miss_line[m] == search_line;
      check_pending = check_pending || (miss_valid[m] && miss_line[m] == check_line);
    end
    free_pick = first_of_16(~miss_valid);
  end

  assign miss_free_entry = free_pick[3:0];
  assign unused_free_found = free_pick[4];
  assign miss_alloc = job_valid && job_kind == READ_META;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 16; m++) begin
      if (!rst_n) begin
        miss_valid[m] <= 1'b0;
      end else if (miss_alloc && miss_free_entry == 4'(m)) begin
        miss_valid[m] <= 1'b1;
      end else if (meta_fill_done && meta_fill_done_entry == 4'(m)) begin
        miss_valid[m] <= 1'b0;
      end
    end
  end

  for (genvar m = 0; m < 16; m++) begin : g_miss
    ddu_gated_register #(
      .WIDTH (21)
    ) u_line (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (miss_alloc && miss_free_entry == 4'(m)),
      .d       (job_tile[23:3]),
      .q       (miss_line[m])
    );
  end

  // job queue
  assign job_space = job_count_held != 3'd4;

  assign job_new = {job_kind, job_tile, miss_alloc ? {2'd0, miss_free_entry} : job_slot, job_count};

  for (genvar j = 0; j < 4; j++) begin : g_job
    ddu_gated_register #(
      .WIDTH (35)
    ) u_job (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (job_valid && job_tail == 2'(j)),
      .d       (job_new),
      .q       (job[j])
    );
  end

  // the head job has a register of its own, so that no select stands before the address adder
  assign head_empty_next = job_count_held == 3'd0 || (job_count_held == 3'd1 && pop);

  ddu_gated_register #(
    .WIDTH (35)
  ) u_head_job (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  ((job_valid && head_empty_next) || pop),
    .d       (head_empty_next ? job_new : job[job_head + 2'd1]),
    .q       (head_job)
  );

  assign head_kind = head_job[34:33];
  assign head_tile = head_job[32:9];
  assign last_read = head_kind != READ_SECTOR || sector == 2'd3;
  assign port_free = !l2_rd_req_valid || l2_rd_req_ready;
  assign issue = job_count_held != 3'd0 && free_tag[6] && port_free;
  assign pop = issue && last_read;
  assign job_popped = pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_head <= '0;
      job_tail <= '0;
      job_count_held <= '0;
      sector <= '0;
    end else begin
      if (job_valid) begin
        job_tail <= job_tail + 2'd1;
      end
      if (pop) begin
        job_head <= job_head + 2'd1;
      end
      job_count_held <= job_count_held + 3'(job_valid) - 3'(pop);
      if (pop) begin
        sector <= '0;
      end else if (issue) begin
        sector <= sector + 2'd1;
      end
    end
  end

  // read request register, one adder behind a select of its operands
  always_comb begin
    case (head_kind)
      READ_META: begin
        address_base = meta_base;
        address_offset = {11'd0, head_tile[23:3]};
      end
      READ_FORM: begin
        address_base = plane_base;
        address_offset = {8'd0, head_tile};
      end
      default: begin
        address_base = tile_base;
        address_offset = {6'd0, head_tile, sector};
      end
    endcase
  end

  assign address = address_base + address_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_rd_req_valid <= 1'b0;
    end else if (issue) begin
      l2_rd_req_valid <= 1'b1;
    end else if (l2_rd_req_ready) begin
      l2_rd_req_valid <= 1'b0;
    end
  end

  ddu_gated_register #(
    .WIDTH (39)
  ) u_request (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (issue),
    .d       ({head_kind == READ_META, free_tag[5:0], address}),
    .q       ({l2_rd_req_tag, l2_rd_req_addr})
  );

  assign meta_read_done = l2_rd_req_valid && l2_rd_req_ready && l2_rd_req_tag[6];

  // both choices of the next tag come from registers, so the issue, which follows the port's ready, only selects
  always_comb begin
    logic [63:0] others;
    others = ~in_flight;
    others[free_tag[5:0]] = 1'b0;
    free_tag_next = issue ? first_of_64(others) : first_of_64(~in_flight);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_tag <= '0;
      in_flight <= '0;
    end else begin
      free_tag <= free_tag_next;
      if (issue) begin
        in_flight[free_tag[5:0]] <= 1'b1;
      end
      if (consume && head_live) begin
        in_flight[head_tag] <= 1'b0;
      end
    end
  end

  // a tag stays allocated until its return leaves the buffer, but the read is awaited only from the L2's
  // acceptance to its return's handshake, so that a second return with the tag is dropped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awaited <= '0;
    end else begin
      if (l2_rd_req_valid && l2_rd_req_ready) begin
        awaited[l2_rd_req_tag[5:0]] <= 1'b1;
      end
      if (take && take_live) begin
        awaited[l2_rd_ret_tag[5:0]] <= 1'b0;
      end
    end
  end

  for (genvar t = 0; t < 64; t++) begin : g_tag
    ddu_gated_register #(
      .WIDTH (13)
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (issue && free_tag[5:0] == 6'(t)),
      .d       ({head_kind, head_job[8:3], sector, head_job[2:0]}),
      .q       (tag_entry[t])
    );
  end

  // return buffer: head register with a skid behind it
  assign take = l2_rd_ret_valid && l2_rd_ret_ready;

  // a return is judged at its handshake, and the judgement travels with it through the head and the skid
  assign take_live = awaited[l2_rd_ret_tag[5:0]];

  assign head_load = !head_valid || consume;
  assign skid_load = take && head_valid && !consume;
  assign skid_valid_next = skid_load || (skid_valid && !head_load) || (skid_valid && head_load && take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      l2_rd_ret_ready <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= skid_valid || take;
      end
      skid_valid <= skid_valid_next;
      l2_rd_ret_ready <= !skid_valid_next;
    end
  end

  ddu_gated_register #(
    .WIDTH (519)
  ) u_head (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (head_load && (skid_valid || take)),
    .d       (skid_valid ? {skid_live, skid_tag, skid_data} : {take_live, l2_rd_ret_tag[5:0], l2_rd_ret_data}),
    .q       ({head_live, head_tag, head_data})
  );

  ddu_gated_register #(
    .WIDTH (519)
  ) u_skid (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (take && (skid_valid ? head_load : !head_load)),
    .d       ({take_live, l2_rd_ret_tag[5:0], l2_rd_ret_data}),
    .q       ({skid_live, skid_tag, skid_data})
  );

  // dispatch, by the tag's index alone
  assign unused_return_kind = l2_rd_ret_tag[6];
  assign head_entry = tag_entry[head_tag];
  assign return_data = head_data;

  assign meta_fill_valid = head_valid && head_live && head_entry[12:11] == READ_META;
  assign form_valid = head_valid && head_live && head_entry[12:11] == READ_FORM;
  assign sector_valid = head_valid && head_live && head_entry[12:11] == READ_SECTOR;
  assign meta_fill_entry = head_entry[8:5];
  assign meta_fill_address = miss_line[head_entry[8:5]];
  assign form_slot = head_entry[10:5];
  assign form_count = head_entry[2:0];
  assign sector_slot = head_entry[10:5];
  assign sector_index = head_entry[4:3];
  assign consume = head_valid && (!head_live || (meta_fill_valid && meta_fill_taken) || (form_valid && form_taken)
                                  || (sector_valid && sector_taken));

  // expansions between the form and the last quad write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forms_pending <= '0;
    end else begin
      forms_pending <= forms_pending + 3'(form_valid && form_taken) - 3'(expand_last);
    end
  end

  assign idle = job_count_held == 3'd0 && in_flight == '0 && !head_valid && !l2_rd_req_valid && miss_valid == '0
                && forms_pending == 3'd0;

endmodule
