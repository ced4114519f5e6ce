`timescale 1ns/1ps

module expand_tb;

  parameter int LANES = 16;
  parameter int TILES = 3000;

  localparam int CYCLES = (64 + LANES - 1) / LANES;

  typedef struct {
    logic [511:0] form;
    logic [2:0]   count;
    logic [5:0]   slot;
    int           accepted;
  } tile_t;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [5:0]   in_slot = '0;
  logic [2:0]   in_count = '0;
  logic [511:0] in_form = '0;
  logic         in_ready;
  logic         wr_valid;
  logic [5:0]   wr_slot;
  logic [1:0]   wr_quad;
  logic [511:0] wr_data;
  logic         wr_last;
  logic         wr_error;

  tile_t pending[$];
  int    cycle = 0;
  int    failures = 0;
  int    checked_tiles = 0;
  int    checked_samples = 0;
  int    next_quad = 0;
  int    first_write = -1;
  int    first_accept = -1;
  int    last_accept = -1;
  int    burst_gaps = 0;
  int    write_cycles[4];
  int    clamped_zero = 0;
  int    clamped_one = 0;
  int    ties = 0;
  int    errors_seen = 0;
  bit    burst = 1'b0;
  bit    last_burst = 1'b0;

  ddu_expand #(.LANES(LANES)) dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .in_valid (in_valid),
    .in_slot  (in_slot),
    .in_count (in_count),
    .in_form  (in_form),
    .in_ready (in_ready),
    .wr_valid (wr_valid),
    .wr_slot  (wr_slot),
    .wr_quad  (wr_quad),
    .wr_data  (wr_data),
    .wr_last  (wr_last),
    .wr_error (wr_error)
  );

  always #0.5 clk = ~clk;

  // reference: exact sum, clamp, round to nearest even
  function automatic logic [31:0] to_float(longint value);
    longint significand;
    longint remainder;
    longint half;
    int     top;
    int     shift;
    if (value <= 0) return 32'd0;
    if (value >= 64'h1_0000_0000) return 32'h3F80_0000;
    top = 31;
    while (value[top] == 1'b0) top--;
    if (top <= 23) begin
      significand = value << (23 - top);
    end else begin
      shift = top - 23;
      significand = value >> shift;
      remainder = value & ((64'd1 << shift) - 1);
      half = 64'd1 << (shift - 1);
      if (remainder > half || (remainder == half && significand[0])) significand++;
      if (significand == 64'h100_0000) begin
        significand = significand >> 1;
        top++;
      end
    end
    return {1'b0, 8'(top + 95), significand[22:0]};
  endfunction

  function automatic longint exact(logic [511:0] form, int plane, int x, int y);
    longint base;
    longint slope_x;
    longint slope_y;
    base = longint'({32'd0, form[96*plane +: 32]});
    slope_x = longint'(signed'(form[96*plane + 32 +: 32]));
    slope_y = longint'(signed'(form[96*plane + 64 +: 32]));
    return base + x * slope_x + y * slope_y;
  endfunction

  function automatic bit bad_plane(logic [2:0] count, int plane);
    return count == 3'd0 || count > 3'd4 || plane >= int'(count);
  endfunction

  function automatic logic [31:0] expected(logic [511:0] form, logic [2:0] count, int x, int y);
    int plane;
    plane = int'(form[384 + 2*(8*y + x) +: 2]);
    if (bad_plane(count, plane)) return 32'd0;
    return to_float(exact(form, plane, x, y));
  endfunction

  function automatic bit tile_error(logic [511:0] form, logic [2:0] count);
    for (int sample = 0; sample < 64; sample++) begin
      if (bad_plane(count, int'(form[384 + 2*sample +: 2]))) return 1'b1;
    end
    return 1'b0;
  endfunction

  // random slope of a chosen magnitude
  function automatic logic [31:0] random_slope(int bits);
    logic [31:0] magnitude;
    magnitude = $urandom() >> (32 - bits);
    return $urandom_range(1) ? -magnitude : magnitude;
  endfunction

  function automatic tile_t random_tile();
    tile_t tile;
    int    kind;
    int    pick;
    tile.form = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
                 $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    pick = $urandom_range(19);
    if (pick == 0) tile.count = 3'd0;
    else if (pick == 1) tile.count = 3'($urandom_range(7, 5));
    else tile.count = 3'($urandom_range(4, 1));
    tile.slot = 6'($urandom());
    // mostly legal selectors
    if ($urandom_range(3) != 0 && tile.count >= 3'd1 && tile.count <= 3'd4) begin
      for (int sample = 0; sample < 64; sample++) begin
        tile.form[384 + 2*sample +: 2] = 2'($urandom_range(int'(tile.count) - 1));
      end
      if ($urandom_range(7) == 0) tile.form[384 + 2*$urandom_range(63) +: 2] = 2'd3;
    end
    for (int plane = 0; plane < 4; plane++) begin
      kind = $urandom_range(6);
      case (kind)
        0: begin
          // full range, clamps both ways
        end
        1: begin
          tile.form[96*plane +: 32] = $urandom();
          tile.form[96*plane + 32 +: 32] = random_slope(26);
          tile.form[96*plane + 64 +: 32] = random_slope(26);
        end
        2: begin
          // exact ties, odd and even
          tile.form[96*plane +: 32] = ($urandom() | 32'h8000_0000) >> $urandom_range(8);
          tile.form[96*plane +: 8] = 8'h80;
          tile.form[96*plane + 32 +: 32] = random_slope(20) & 32'hFFFF_FF00;
          tile.form[96*plane + 64 +: 32] = random_slope(20) & 32'hFFFF_FF00;
        end
        3: begin
          // rounding carries, up to 1.0
          tile.form[96*plane +: 32] = 32'hFFFF_FF80 - $urandom_range(512);
          tile.form[96*plane + 32 +: 32] = 32'($urandom_range(32)) - 32'd16;
          tile.form[96*plane + 64 +: 32] = 32'($urandom_range(32)) - 32'd16;
        end
        4: begin
          // carries into the next exponent
          tile.form[96*plane +: 32] = (32'hFFFF_FFFF >> $urandom_range(8)) - 32'($urandom_range(128));
          tile.form[96*plane + 32 +: 32] = 32'($urandom_range(4)) - 32'd2;
          tile.form[96*plane + 64 +: 32] = 32'($urandom_range(4)) - 32'd2;
        end
        5: begin
          // tiny values and exact zero
          tile.form[96*plane +: 32] = $urandom() >> $urandom_range(31, 8);
          tile.form[96*plane + 32 +: 32] = random_slope(8);
          tile.form[96*plane + 64 +: 32] = random_slope(8);
        end
        default: begin
          // crossing 0 and 1 inside the tile
          tile.form[96*plane +: 32] = $urandom_range(1) ? 32'hF000_0000 : 32'h0800_0000;
          tile.form[96*plane + 32 +: 32] = random_slope(30);
          tile.form[96*plane + 64 +: 32] = random_slope(30);
        end
      endcase
    end
    return tile;
  endfunction

  // reference checks of the model itself
  task automatic check_model();
    longint values[6] = '{64'h1, 64'hFFFF_FFFF, 64'h8000_0180, 64'h7FFF_FFC0, 64'h00FF_FFFF, 64'hFFFF_FF7F};
    logic [31:0] floats[6] = '{32'h2F80_0000, 32'h3F80_0000, 32'h3F00_0002, 32'h3F00_0000, 32'h3B7F_FFFF, 32'h3F7F_FFFF};
    for (int index = 0; index < 6; index++) begin
      if (to_float(values[index]) !== floats[index]) begin
        $display("FAIL model %h gives %h, not %h", values[index], to_float(values[index]), floats[index]);
        failures++;
      end
    end
  endtask

  // driver: inputs change and in_ready is read at the falling edge, between the sampling edges
  initial begin
    tile_t tile;
    check_model();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    for (int count = 0; count < TILES; count++) begin
      @(negedge clk);
      burst = count >= TILES / 2;
      tile = random_tile();
      in_valid = 1'b1;
      in_form = tile.form;
      in_count = tile.count;
      in_slot = tile.slot;
      while (!in_ready) @(negedge clk);
      if (!burst) begin
        @(negedge clk);
        in_valid = 1'b0;
        repeat ($urandom_range(8)) @(negedge clk);
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (40) @(negedge clk);
    if (pending.size() != 0) begin
      $display("FAIL %0d tiles never written", pending.size());
      failures++;
    end
    if (checked_tiles != TILES) begin
      $display("FAIL %0d of %0d tiles checked", checked_tiles, TILES);
      failures++;
    end
    $display("lanes %0d: %0d tiles, %0d samples (%0d at 0 by clamp, %0d at 1, %0d ties), %0d format errors, latency %0d",
             LANES, checked_tiles, checked_samples, clamped_zero, clamped_one, ties, errors_seen, first_write - first_accept);
    if (burst_gaps != 0) begin
      $display("FAIL %0d burst accepts not %0d cycles apart", burst_gaps, CYCLES);
      failures++;
    end
    if (failures == 0) $display("PASS expand lanes %0d", LANES);
    else $display("FAIL expand lanes %0d, %0d failures", LANES, failures);
    $finish;
  end

  // monitor
  always @(negedge clk) begin
    tile_t tile;
    cycle++;
    if (rst_n && in_valid && in_ready) begin
      tile.form = in_form;
      tile.count = in_count;
      tile.slot = in_slot;
      tile.accepted = cycle;
      pending.push_back(tile);
      if (first_accept < 0) first_accept = cycle;
      if (burst && last_burst && cycle - last_accept != CYCLES) burst_gaps++;
      last_accept = cycle;
      last_burst = burst;
    end
    if (rst_n && burst && in_valid && !in_ready && last_accept >= 0 && cycle - last_accept >= CYCLES) begin
      $display("FAIL in_ready low %0d cycles after the last accept", cycle - last_accept);
      failures++;
    end
    if (rst_n && wr_valid) begin
      if (first_write < 0) first_write = cycle;
      if (pending.size() == 0) begin
        $display("FAIL write with no tile pending");
        failures++;
      end else begin
        tile = pending[0];
        write_cycles[next_quad] = cycle;
        if (int'(wr_quad) != next_quad || wr_slot != tile.slot || wr_last != (next_quad == 3)) begin
          $display("FAIL tile %0d: quad %0d slot %0d last %0d, expected quad %0d slot %0d", checked_tiles, wr_quad, wr_slot,
                   wr_last, next_quad, tile.slot);
          failures++;
        end
        for (int k = 0; k < 16; k++) begin
          int x;
          int y;
          logic [31:0] want;
          longint value;
          x = 4 * (next_quad % 2) + k % 4;
          y = 4 * (next_quad / 2) + 2 * ((k / 4) % 2) + k / 8;
          want = expected(tile.form, tile.count, x, y);
          value = exact(tile.form, int'(tile.form[384 + 2*(8*y + x) +: 2]), x, y);
          if (!bad_plane(tile.count, int'(tile.form[384 + 2*(8*y + x) +: 2]))) begin
            if (value <= 0) clamped_zero++;
            if (value >= 64'h1_0000_0000) clamped_one++;
            if (value > 0 && value < 64'h1_0000_0000 && value >= 64'h100_0000 && (value & ((64'd1 << ($clog2(value + 1) - 25)) * 2 - 1)) == (64'd1 << ($clog2(value + 1) - 25))) ties++;
          end
          checked_samples++;
          if (wr_data[32*k +: 32] !== want) begin
            if (failures < 20) $display("FAIL tile %0d quad %0d sample (%0d, %0d): %h, expected %h", checked_tiles, next_quad, x, y,
                                        wr_data[32*k +: 32], want);
            failures++;
          end
        end
        if (next_quad == 3) begin
          if (wr_error !== tile_error(tile.form, tile.count)) begin
            $display("FAIL tile %0d: error flag %0d", checked_tiles, wr_error);
            failures++;
          end
          if (wr_error) errors_seen++;
          if (LANES == 16 && write_cycles[3] - write_cycles[0] != 3) begin
            $display("FAIL tile %0d: writes spread over %0d cycles", checked_tiles, write_cycles[3] - write_cycles[0] + 1);
            failures++;
          end
          void'(pending.pop_front());
          checked_tiles++;
          next_quad = 0;
        end else begin
          next_quad++;
        end
      end
    end
  end

endmodule
