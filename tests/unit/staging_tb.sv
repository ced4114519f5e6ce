`timescale 1ns/1ps

module staging_tb;

  parameter int COMMANDS = 20000;

  logic         clk = 1'b0;
  logic         cmd_valid = 1'b0;
  logic         cmd_write = 1'b0;
  logic [5:0]   cmd_slot = '0;
  logic [1:0]   cmd_shape = '0;
  logic [1:0]   cmd_index = '0;
  logic [511:0] cmd_wdata = '0;
  logic         rd_valid;
  logic [511:0] rd_data;

  logic [31:0]  store [64][64];
  logic [511:0] expected_data;
  bit           expected_valid = 1'b0;
  int           failures = 0;
  int           reads = 0;
  int           writes = 0;
  int           shape_reads[4];
  int           shape_writes[4];

  ddu_staging dut (
    .clk       (clk),
    .scan_en   (1'b0),
    .cmd_valid (cmd_valid),
    .cmd_write (cmd_write),
    .cmd_slot  (cmd_slot),
    .cmd_shape (cmd_shape),
    .cmd_index (cmd_index),
    .cmd_wdata (cmd_wdata),
    .rd_valid  (rd_valid),
    .rd_data   (rd_data)
  );

  always #0.5 clk = ~clk;

  // sample k of a footprint, as 8y + x
  function automatic int footprint(logic [1:0] shape, logic [1:0] index, int k);
    int x;
    int y;
    case (shape)
      2'd1: begin
        x = 2 * int'(index) + k % 2;
        y = 2 * ((k % 8) / 2) + k / 8;
      end
      2'd2: begin
        x = 4 * int'(index[0]) + k % 4;
        y = 4 * int'(index[1]) + 2 * ((k / 4) % 2) + k / 8;
      end
      default: begin
        x = k % 8;
        y = 2 * int'(index) + k / 8;
      end
    endcase
    return 8 * y + x;
  endfunction

  task automatic issue(bit write, int slot, logic [1:0] shape, logic [1:0] index);
    cmd_valid = 1'b1;
    cmd_write = write;
    cmd_slot = 6'(slot);
    cmd_shape = shape;
    cmd_index = index;
    for (int word = 0; word < 16; word++) cmd_wdata[32*word +: 32] = $urandom();
    if (write) begin
      for (int k = 0; k < 16; k++) store[slot][footprint(shape, index, k)] = cmd_wdata[32*k +: 32];
      writes++;
      shape_writes[shape]++;
    end else begin
      for (int k = 0; k < 16; k++) expected_data[32*k +: 32] = store[slot][footprint(shape, index, k)];
      reads++;
      shape_reads[shape]++;
    end
  endtask

  // outputs of the previous cycle's command are checked at the falling edge
  task automatic check();
    if (rd_valid !== expected_valid) begin
      $display("FAIL rd_valid %b, expected %b", rd_valid, expected_valid);
      failures++;
    end
    if (expected_valid && rd_data !== expected_data) begin
      if (failures < 10) $display("FAIL read data\n  got      %h\n  expected %h", rd_data, expected_data);
      failures++;
    end
  endtask

  initial begin
    // fill every slot by sectors
    for (int slot = 0; slot < 64; slot++) begin
      for (int sector = 0; sector < 4; sector++) begin
        @(negedge clk);
        issue(1'b1, slot, 2'd0, 2'(sector));
        expected_valid = 1'b0;
      end
    end
    for (int count = 0; count < COMMANDS; count++) begin
      bit valid;
      bit write;
      @(negedge clk);
      check();
      valid = $urandom_range(7) != 0;
      write = $urandom_range(2) == 0;
      if (valid) begin
        issue(write, $urandom_range(1) ? $urandom_range(3) : $urandom_range(63), 2'($urandom_range(3)), 2'($urandom_range(3)));
      end else begin
        cmd_valid = 1'b0;
        cmd_write = 1'($urandom_range(1));
      end
      expected_valid = valid & ~write;
    end
    @(negedge clk);
    check();
    cmd_valid = 1'b0;
    $display("staging: %0d reads (row pair %0d, column pair %0d, quad %0d, shape 3 %0d), %0d writes (%0d, %0d, %0d, %0d)", reads,
             shape_reads[0], shape_reads[1], shape_reads[2], shape_reads[3], writes, shape_writes[0], shape_writes[1], shape_writes[2],
             shape_writes[3]);
    if (failures == 0) $display("PASS staging");
    else $display("FAIL staging, %0d failures", failures);
    $finish;
  end

endmodule
