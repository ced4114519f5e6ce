package ddu_pkg;

  // request store entries
  localparam logic [1:0] ENTRY_FREE = 2'd0;
  localparam logic [1:0] ENTRY_PIPE = 2'd1;
  localparam logic [1:0] ENTRY_WAIT = 2'd2;
  localparam logic [1:0] ENTRY_READY = 2'd3;

  // reasons a request waits
  localparam logic [1:0] WAIT_SLOT = 2'd0;
  localparam logic [1:0] WAIT_META = 2'd1;
  localparam logic [1:0] WAIT_PORT = 2'd2;
  localparam logic [1:0] WAIT_RESOURCE = 2'd3;

  // l2 read kinds
  localparam logic [1:0] READ_META = 2'd0;
  localparam logic [1:0] READ_FORM = 2'd1;
  localparam logic [1:0] READ_SECTOR = 2'd2;

  // metadata entry states
  localparam logic [1:0] STATE_CLEAR = 2'd0;
  localparam logic [1:0] STATE_PLANES = 2'd1;
  localparam logic [1:0] STATE_EXPANDED = 2'd2;
  localparam logic [1:0] STATE_RESERVED = 2'd3;

  // tracker phases
  localparam logic [1:0] TRACK_FREE = 2'd0;
  localparam logic [1:0] TRACK_EXPANDING = 2'd1;
  localparam logic [1:0] TRACK_WAITING = 2'd2;
  localparam logic [1:0] TRACK_WRITING = 2'd3;

  // footprints
  localparam logic [1:0] FOOTPRINT_ROW = 2'd0;
  localparam logic [1:0] FOOTPRINT_COLUMN = 2'd1;
  localparam logic [1:0] FOOTPRINT_QUAD = 2'd2;

  // lowest set bit of a 16-bit mask
  function automatic logic [4:0] first_of_16(input logic [15:0] mask);
    logic [4:0] result;
    result = '0;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      if (mask[bit_index]) begin
        result = {1'b1, 4'(bit_index)};
      end
    end
    return result;
  endfunction

  // lowest set bit of a 64-bit mask, as a tree of eight-bit groups
  function automatic logic [6:0] first_of_64(input logic [63:0] mask);
    logic [7:0] group_any;
    logic [2:0] group_first [8];
    logic [2:0] group;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |mask[8*g +: 8];
      group_first[g] = '0;
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        if (mask[8*g + bit_index]) begin
          group_first[g] = 3'(bit_index);
        end
      end
    end
    group = '0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 3'(g);
      end
    end
    return {|group_any, group, group_first[group]};
  endfunction

endpackage
