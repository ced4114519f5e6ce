module ddu_staging (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         cmd_valid,
  input  logic         cmd_write,
  input  logic [5:0]   cmd_slot,
  input  logic [1:0]   cmd_shape,
  input  logic [1:0]   cmd_index,
  input  logic [511:0] cmd_wdata,
  output logic         rd_valid,
  output logic [511:0] rd_data
);

  logic         column;
  logic         quad;
  logic [7:0]   write_select;
  logic [7:0]   read_select;
  logic [7:0]   read_select_held;
  logic [7:0]   bank_column;
  logic [63:0]  bank_addr;
  logic [511:0] bank_wdata;
  logic [511:0] bank_rdata;
  logic [255:0] write_even;
  logic [255:0] write_odd;
  logic [255:0] read_even;
  logic [255:0] read_odd;
  logic         read_start;
  logic         read_clock;

  // footprint decode
  assign column = cmd_shape == 2'd1;
  assign quad = cmd_shape == 2'd2;

  // word wx of row y lies in bank y ^ {wx[0], wx[1], 1'b0}, so position p of each half is bank 2p or 2p+1
  always_comb begin
    for (int position = 0; position < 4; position++) begin
      if (column) begin
        write_select[2*position +: 2] = {position[1] ^ cmd_index[0], position[0] ^ cmd_index[1]};
        read_select[2*position +: 2] = {position[1] ^ cmd_index[0], position[0] ^ cmd_index[1]};
        bank_column[2*position +: 2] = cmd_index;
      end else begin
        write_select[2*position +: 2] = {position[0] ^ cmd_index[0], position[1] ^ cmd_index[1]};
        read_select[2*position +: 2] = {position[0] ^ cmd_index[1], position[1] ^ cmd_index[0]};
        if (quad) begin
          bank_column[2*position +: 2] = {cmd_index[0], position[1] ^ cmd_index[1]};
        end else begin
          bank_column[2*position +: 2] = {position[0] ^ cmd_index[0], position[1] ^ cmd_index[1]};
        end
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_addr[8*bank +: 8] = {cmd_slot, bank_column[2*(bank/2) +: 2]};
    end
  end

  // write permutation
  ddu_xbar_half u_write_even (
    .in_words  (cmd_wdata[255:0]),
    .select    (write_select),
    .out_words (write_even)
  );

  ddu_xbar_half u_write_odd (
    .in_words  (cmd_wdata[511:256]),
    .select    (write_select),
    .out_words (write_odd)
  );

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      bank_wdata[128*position +: 64] = write_even[64*position +: 64];
      bank_wdata[128*position + 64 +: 64] = write_odd[64*position +: 64];
    end
  end

  // banks
  ddu_sram_stage u_bank0 (
    .clk   (clk),
    .ce    (cmd_valid),
    .we    (cmd_write),
    .addr  (bank_addr[7:0]),
    .wdata (bank_wdata[63:0]),
    .rdata (bank_rdata[63:0])
  );

  ddu_sram_stage u_bank1 (
    .clk   (clk),
    .ce    (cmd_valid),
    .we    (cmd_write),
    .addr  (bank_addr[15:8]),
    .wdata (bank_wdata[127:64]),
    .rdata (bank_rdata[127:64])
  );

  ddu_sram_stage u_bank2 (
    .clk   (clk),
    .ce    (cmd_valid),
    .we    (cmd_write),
    .addr  (bank_addr[23:16]),
    .wdata (bank_wdata[191:128]),
    .rdata (bank_rdata[191:128])
  );

  ddu_sram_stage u_bank3 (
    .clk   (clk),
    .ce    (cmd_valid),
    .we    (cmd_write),
    .addr  (bank_addr[31:24]),
    .wdata (bank_wdata[255:192]),
    .rdata (bank_rdata[255:192])
  );

  ddu_sram_stage u_bank4 (
    .clk   (clk),
    .ce    (cmd_valid),
    .we    (cmd_write),
    .addr  (bank_addr[39:32]),
    .wdata (bank_wdata[319:256]),
    .rdata (bank_rdata[319:256])
  );

  ddu_sram_stage u_bank5 (
    .clk   (clk),
    .ce    (cmd_valid),
    .we    (cmd_write),
    .addr  (bank_addr[47:40]),
    .wdata (bank_wdata[383:320]),
    .rdata (bank_rdata[383:320])
  );

  ddu_sram_stage u_bank6 (
    .clk   (clk),
    .ce    (cmd_valid),
    .we    (cmd_write),
    .addr  (bank_addr[55:48]),
    .wdata (bank_wdata[447:384]),
    .rdata (bank_rdata[447:384])
  );

  ddu_sram_stage u_bank7 (
    .clk   (clk),
    .ce    (cmd_valid),
    .we    (cmd_write),
    .addr  (bank_addr[63:56]),
    .wdata (bank_wdata[511:448]),
    .rdata (bank_rdata[511:448])
  );

  // read select, held for the cycle in which the banks answer
  assign read_start = cmd_valid & ~cmd_write;

  ddu_clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_start),
    .test_en (scan_en),
    .gclk    (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_select_held <= read_select;
  end

  always_ff @(posedge clk) begin
    rd_valid <= read_start;
  end

  // read crossbar

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      read_even[64*position +: 64] = bank_rdata[128*position +: 64];
      read_odd[64*position +: 64] = bank_rdata[128*position + 64 +: 64];
    end
  end

  ddu_xbar_half u_xbar_even (
    .in_words  (read_even),
    .select    (read_select_held),
    .out_words (rd_data[255:0])
  );

  ddu_xbar_half u_xbar_odd (
    .in_words  (read_odd),
    .select    (read_select_held),
    .out_words (rd_data[511:256])
  );

endmodule
