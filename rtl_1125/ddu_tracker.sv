module ddu_tracker
  import ddu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        open_valid,
  input  logic [23:0] open_tile,
  input  logic [5:0]  open_slot,
  input  logic [2:0]  open_count,
  output logic        has_free,
  input  logic [33:0] meta_rdata,

  input  logic        expand_valid,
  input  logic [5:0]  expand_slot,
  input  logic        expand_error,

  input  logic [31:0] retired_epoch,
  input  logic        epoch_known,

  output logic        candidate_valid,
  output logic        candidate_live,
  output logic [3:0]  candidate_entry,
  output logic [23:0] candidate_tile,
  output logic [5:0]  candidate_slot,
  output logic [2:0]  candidate_count,
  input  logic        start,
  input  logic        release_valid,
  input  logic [3:0]  release_entry,

  output logic [1:0]  unpin_valid,
  output logic [11:0] unpin_slots,
  output logic        empty
);

  logic [1:0]  phase [16];
  logic [15:0] stamp_loaded;
  logic [32:0] fields [16];
  logic [31:0] stamp [16];
  logic [15:0] free;
  logic [15:0] retired;
  logic [15:0] finishing;
  logic [4:0]  free_pick;
  logic [4:0]  retired_pick;
  logic [3:0]  open_entry;
  logic        stamp_wait_valid;
  logic [3:0]  stamp_wait_entry;
  logic        stamp_due_valid;
  logic [3:0]  stamp_due_entry;
  logic        error_found;
  logic [3:0]  error_entry;
  logic [1:0]  unused_stamp_bits;

  assign unused_stamp_bits = meta_rdata[33:32];

  // free entries
  always_comb begin
    for (int e = 0; e < 16; e++) begin
      free[e] = phase[e] == TRACK_FREE;
      finishing[e] = phase[e] == TRACK_EXPANDING && fields[e][8:3] == expand_slot;
    end
    free_pick = first_of_16(free);
  end

  assign has_free = free_pick[4];
  assign open_entry = free_pick[3:0];
  assign empty = free == 16'hffff;

  // format errors release the entry
  always_comb begin
    error_found = 1'b0;
    error_entry = '0;
    for (int e = 0; e < 16; e++) begin
      if (expand_valid && expand_error && finishing[e]) begin
        error_found = 1'b1;
        error_entry = 4'(e);
      end
    end
  end

  assign unpin_valid = {release_valid, error_found};
  assign unpin_slots = {fields[release_entry][8:3], fields[error_entry][8:3]};

  // phases
  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++) begin
      if (!rst_n) begin
        phase[e] <= TRACK_FREE;
      end else if (open_valid && open_entry == 4'(e)) begin
        phase[e] <= TRACK_EXPANDING;
      end else if (expand_valid && finishing[e]) begin
        phase[e] <= expand_error ? TRACK_FREE : TRACK_WAITING;
      end else if (start && candidate_entry == 4'(e)) begin
        phase[e] <= TRACK_WRITING;
      end else if (release_valid && release_entry == 4'(e)) begin
        phase[e] <= TRACK_FREE;
      end
    end
  end

  // stamp arrives two cycles after the entry opens
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp_wait_valid <= 1'b0;
      stamp_due_valid <= 1'b0;
      stamp_loaded <= '0;
    end else begin
      stamp_wait_valid <= open_valid;
      stamp_due_valid <= stamp_wait_valid;
      for (int e = 0; e < 16; e++) begin
        if (open_valid && open_entry == 4'(e)) begin
          stamp_loaded[e] <= 1'b0;
        end else if (stamp_due_valid && stamp_due_entry == 4'(e)) begin
          stamp_loaded[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    stamp_wait_entry <= open_entry;
    stamp_due_entry <= stamp_wait_entry;
  end

  for (genvar e = 0; e < 16; e++) begin : g_entry
    ddu_gated_register #(
      .WIDTH (33)
    ) u_fields (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (open_valid && open_entry == 4'(e)),
      .d       ({open_tile, open_slot, open_count}),
      .q       (fields[e])
    );

    ddu_gated_register #(
      .WIDTH (32)
    ) u_stamp (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (stamp_due_valid && stamp_due_entry == 4'(e)),
      .d       (meta_rdata[31:0]),
      .q       (stamp[e])
    );
  end

  // epoch check in serial arithmetic
  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++) begin
      if (!rst_n) begin
        retired[e] <= 1'b0;
      end else begin
        retired[e] <= phase[e] == TRACK_WAITING && stamp_loaded[e] && epoch_known
                       && signed'(retired_epoch - stamp[e]) >= 0;
      end
    end
  end

  // write-back candidate
  assign retired_pick = first_of_16(retired);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= retired_pick[4];
    end
  end

  always_ff @(posedge clk) begin
    candidate_entry <= retired_pick[3:0];
  end

  ddu_gated_register #(
    .WIDTH (33)
  ) u_candidate (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (retired_pick[4]),
    .d       (fields[retired_pick[3:0]]),
    .q       ({candidate_tile, candidate_slot, candidate_count})
  );

  assign candidate_live = phase[candidate_entry] == TRACK_WAITING;

endmodule
