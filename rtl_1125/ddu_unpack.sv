module ddu_unpack #(
  parameter int          CYCLES = 4,
  parameter logic [11:0] FIRST_QUAD = 12'b00_00_11_10_01_00
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [5:0]   in_slot,
  input  logic [2:0]   in_count,
  input  logic [511:0] in_form,
  output logic         in_ready,
  output logic         cast_valid,
  output logic [2:0]   cast_phase,
  output logic [5:0]   cast_slot,
  output logic         cast_error,
  output logic [3:0]   cast_plane_ok,
  output logic [143:0] cast_origin_first,
  output logic [143:0] cast_origin_second,
  output logic [31:0]  cast_select_first,
  output logic [31:0]  cast_select_second,
  output logic [127:0] cast_slope_x,
  output logic [127:0] cast_slope_y,
  output logic [135:0] cast_triple_x,
  output logic [135:0] cast_triple_y
);

  logic         busy;
  logic [2:0]   phase;
  logic         last_phase;
  logic         accept;
  logic         form_clock;
  logic         phase_clock;
  logic         tile_clock;
  logic         tile_start;
  logic [511:0] form;
  logic [5:0]   slot;
  logic [2:0]   count;
  logic [1:0]   quad_first;
  logic [1:0]   quad_second;
  logic [3:0]   plane_ok;
  logic [63:0]  sample_bad;
  logic [127:0] quad_select;
  logic [143:0] origin_first;
  logic [143:0] origin_second;
  logic [31:0]  select_first;
  logic [31:0]  select_second;
  logic [135:0] triple_x;
  logic [135:0] triple_y;

  // tile sequencing
  assign last_phase = phase == 3'(CYCLES - 1);
  assign in_ready = ~busy | last_phase;
  assign accept = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      phase <= 3'd0;
    end else if (accept) begin
      busy <= 1'b1;
      phase <= 3'd0;
    end else if (busy) begin
      busy <= ~last_phase;
      phase <= last_phase ? 3'd0 : phase + 3'd1;
    end
  end

  // form register
  ddu_clock_gate u_form_gate (
    .clk     (clk),
    .en      (accept),
    .test_en (scan_en),
    .gclk    (form_clock)
  );

  always_ff @(posedge form_clock) begin
    form <= in_form;
    slot <= in_slot;
    count <= in_count;
  end

  // quads covered in this phase
  always_comb begin
    quad_first = FIRST_QUAD[1:0];
    for (int cycle = 1; cycle < CYCLES; cycle++) begin
      if (phase == 3'(cycle)) begin
        quad_first = FIRST_QUAD[2*cycle +: 2];
      end
    end
  end

  assign quad_second = quad_first + 2'd1;

  // plane origins of both quads, three times each slope
  for (genvar plane = 0; plane < 4; plane++) begin : g_plane
    logic [35:0] base;
    logic [35:0] step_x;
    logic [35:0] step_y;
    logic [33:0] slope_x;
    logic [33:0] slope_y;

    assign base = {4'd0, form[96*plane +: 32]};
    assign slope_x = {{2{form[96*plane + 63]}}, form[96*plane + 32 +: 32]};
    assign slope_y = {{2{form[96*plane + 95]}}, form[96*plane + 64 +: 32]};
    assign step_x = {slope_x, 2'b00};
    assign step_y = {slope_y, 2'b00};

    assign origin_first[36*plane +: 36] = base + (quad_first[0] ? step_x : 36'd0) + (quad_first[1] ? step_y : 36'd0);
    assign origin_second[36*plane +: 36] = base + (quad_second[0] ? step_x : 36'd0) + (quad_second[1] ? step_y : 36'd0);

    assign triple_x[34*plane +: 34] = slope_x + {slope_x[32:0], 1'b0};
    assign triple_y[34*plane +: 34] = slope_y + {slope_y[32:0], 1'b0};
  end

  // selectors in return order: rows 4qy, 4qy+2, 4qy+1, 4qy+3
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int k = 0; k < 16; k++) begin
        quad_select[32*q + 2*k +: 2] = form[384 + 2*(8*(4*(q/2) + 2*((k/4)%2) + k/8) + 4*(q%2) + k%4) +: 2];
      end
    end
  end

  assign select_first = quad_select[32*quad_first +: 32];
  assign select_second = quad_select[32*quad_second +: 32];

  // format check
  always_comb begin
    for (int plane = 0; plane < 4; plane++) begin
      plane_ok[plane] = count <= 3'd4 && 3'(plane) < count;
    end
    for (int sample = 0; sample < 64; sample++) begin
      sample_bad[sample] = ~plane_ok[form[384 + 2*sample +: 2]];
    end
  end

  // broadcast registers
  assign tile_start = busy & (phase == 3'd0);

  ddu_clock_gate u_phase_gate (
    .clk     (clk),
    .en      (busy),
    .test_en (scan_en),
    .gclk    (phase_clock)
  );

  ddu_clock_gate u_tile_gate (
    .clk     (clk),
    .en      (tile_start),
    .test_en (scan_en),
    .gclk    (tile_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cast_valid <= 1'b0;
    end else begin
      cast_valid <= busy;
    end
  end

  always_ff @(posedge phase_clock) begin
    cast_phase <= phase;
    cast_origin_first <= origin_first;
    cast_origin_second <= origin_second;
    cast_select_first <= select_first;
    cast_select_second <= select_second;
  end

  always_ff @(posedge tile_clock) begin
    cast_slot <= slot;
    cast_error <= |sample_bad;
    cast_plane_ok <= plane_ok;
    cast_slope_x <= {form[320 +: 32], form[224 +: 32], form[128 +: 32], form[32 +: 32]};
    cast_slope_y <= {form[352 +: 32], form[256 +: 32], form[160 +: 32], form[64 +: 32]};
    cast_triple_x <= triple_x;
    cast_triple_y <= triple_y;
  end

endmodule
