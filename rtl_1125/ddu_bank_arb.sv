module ddu_bank_arb (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         expand_valid,
  input  logic [5:0]   expand_slot,
  input  logic [1:0]   expand_quad,
  input  logic [511:0] expand_data,
  input  logic         expand_last,

  input  logic         lookup_read_valid,
  input  logic [5:0]   lookup_read_slot,
  input  logic [1:0]   lookup_read_shape,
  input  logic [1:0]   lookup_read_index,
  input  logic [7:0]   lookup_read_id,
  input  logic         clear_pending,
  output logic         read_space,
  output logic [3:0]   queue_valid,
  output logic [23:0]  queue_slots,
  output logic         read_popped,

  input  logic         fill_valid,
  input  logic [5:0]   fill_slot,
  input  logic [1:0]   fill_sector,
  input  logic [511:0] fill_data,
  output logic         fill_granted,

  input  logic         writeback_valid,
  input  logic [5:0]   writeback_slot,
  input  logic [1:0]   writeback_sector,
  output logic         writeback_granted,

  output logic         cmd_valid,
  output logic         cmd_write,
  output logic [5:0]   cmd_slot,
  output logic [1:0]   cmd_shape,
  output logic [1:0]   cmd_index,
  output logic [511:0] cmd_wdata,

  output logic         fill_set_valid,
  output logic         expand_set_valid,

  output logic         return_valid,
  output logic [7:0]   return_id,
  output logic         writeback_data_valid,
  output logic         busy
);

  logic [17:0] queue [4];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic [17:0] read_entry;
  logic        read_candidate;
  logic        other_candidate;
  logic        turn_read;
  logic        take_read;
  logic        take_fill;
  logic        take_writeback;
  logic        read_direct;
  logic        read_blocked;
  logic        push;

  logic        cmd_sampler;
  logic        cmd_writeback;
  logic [7:0]  cmd_id;
  logic        stage_sampler;
  logic        stage_writeback;
  logic [7:0]  stage_id;

  // staged reads that lost the banks wait here
  assign read_space = queue_count != 3'd4;
  assign read_candidate = queue_count != 3'd0 || lookup_read_valid;
  assign other_candidate = fill_valid || writeback_valid;
  assign read_entry = queue_count != 3'd0 ? queue[queue_head]
                                         : {lookup_read_slot, lookup_read_shape, lookup_read_index, lookup_read_id};

  // a waiting clear return needs a cycle without staged data at the return register, so a staged read is held
  // back when neither this cycle nor the next has such a gap
  assign read_blocked = clear_pending && cmd_sampler && stage_sampler;

  // expansion writes first, then staged reads and the rest in turn
  assign take_read = !expand_valid && !read_blocked && read_candidate && (!other_candidate || turn_read);
  assign take_fill = !expand_valid && !take_read && fill_valid;
  assign take_writeback = !expand_valid && !take_read && !fill_valid && writeback_valid;
  assign read_direct = take_read && queue_count == 3'd0;
  assign push = lookup_read_valid && !read_direct;
  assign read_popped = take_read && !read_direct;
  assign fill_granted = take_fill;
  assign writeback_granted = take_writeback;
  assign fill_set_valid = take_fill;
  assign expand_set_valid = expand_valid && expand_last;
  assign busy = cmd_valid || stage_sampler || stage_writeback || queue_count != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      turn_read <= 1'b0;
    end else begin
      if (push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (read_popped) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(push) - 3'(read_popped);
      if (take_read) begin
        turn_read <= 1'b0;
      end else if (take_fill || take_writeback) begin
        turn_read <= 1'b1;
      end
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_queue
    ddu_gated_register #(
      .WIDTH (18)
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (push && queue_tail == 2'(q)),
      .d       ({lookup_read_slot, lookup_read_shape, lookup_read_index, lookup_read_id}),
      .q       (queue[q])
    );
  end

  // queued slots must not be evicted
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      queue_valid[q] = 3'(2'(q) - queue_head) < queue_count;
      queue_slots[6*q +: 6] = queue[q][17:12];
    end
  end

  // command register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_sampler <= 1'b0;
      cmd_writeback <= 1'b0;
      stage_sampler <= 1'b0;
      stage_writeback <= 1'b0;
    end else begin
      cmd_valid <= expand_valid || take_read || take_fill || take_writeback;
      cmd_sampler <= take_read;
      cmd_writeback <= take_writeback;
      stage_sampler <= cmd_sampler;
      stage_writeback <= cmd_writeback;
    end
  end

  always_ff @(posedge clk) begin
    cmd_write <= expand_valid || take_fill;
    cmd_id <= read_entry[7:0];
    stage_id <= cmd_id;
    if (expand_valid) begin
      cmd_slot <= expand_slot;
      cmd_shape <= 2'd2;
      cmd_index <= expand_quad;
    end else if (take_read) begin
      cmd_slot <= read_entry[17:12];
      cmd_shape <= read_entry[11:10];
      cmd_index <= read_entry[9:8];
    end else if (take_fill) begin
      cmd_slot <= fill_slot;
      cmd_shape <= 2'd0;
      cmd_index <= fill_sector;
    end else begin
      cmd_slot <= writeback_slot;
      cmd_shape <= 2'd0;
      cmd_index <= writeback_sector;
    end
  end

  ddu_gated_register #(
    .WIDTH (512)
  ) u_wdata (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (expand_valid || take_fill),
    .d       (expand_valid ? expand_data : fill_data),
    .q       (cmd_wdata)
  );

  // read data is valid the cycle after the command
  assign return_valid = stage_sampler;
  assign return_id = stage_id;
  assign writeback_data_valid = stage_writeback;

endmodule
