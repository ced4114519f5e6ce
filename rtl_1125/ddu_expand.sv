module ddu_expand #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [5:0]   in_slot,
  input  logic [2:0]   in_count,
  input  logic [511:0] in_form,
  output logic         in_ready,
  output logic         wr_valid,
  output logic [5:0]   wr_slot,
  output logic [1:0]   wr_quad,
  output logic [511:0] wr_data,
  output logic         wr_last,
  output logic         wr_error
);

  localparam int CYCLES = (64 + LANES - 1) / LANES;
  localparam int STAGES = 5;

  // sample 16q + k that a lane takes in a phase, -1 when idle (LANES is 12 to 16)
  function automatic int plan(int phase, int lane);
    int segment;
    if (phase >= CYCLES) begin
      return -1;
    end
    if (LANES == 12) begin
      // segment 4q + r is row r of quad q in return order. Lane group g takes row g of every quad and a share of
      // the rows 3, so a held sample always comes from the lane of its position and each quad ends in a cycle of its own.
      case (3 * phase + lane / 4)
        0: segment = 0;
        1: segment = 1;
        2: segment = 2;
        3: segment = 3;
        4: segment = 5;
        5: segment = 6;
        6: segment = 4;
        7: segment = 7;
        8: segment = 10;
        9: segment = 8;
        10: segment = 9;
        11: segment = 11;
        12: segment = 12;
        13: segment = 13;
        14: segment = 14;
        15: segment = 15;
        default: segment = -1;
      endcase
      return segment < 0 ? -1 : 4 * segment + lane % 4;
    end
    return phase * LANES + lane < 64 ? phase * LANES + lane : -1;
  endfunction

  function automatic int first_quad(int phase);
    int quad;
    quad = 3;
    for (int lane = 0; lane < LANES; lane++) begin
      if (plan(phase, lane) >= 0 && plan(phase, lane) / 16 < quad) begin
        quad = plan(phase, lane) / 16;
      end
    end
    return quad;
  endfunction

  // quad whose last sample is taken in this phase, -1 if none
  function automatic int finished_quad(int phase);
    int last;
    for (int quad = 0; quad < 4; quad++) begin
      last = 0;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (plan(cycle, lane) >= 0 && plan(cycle, lane) / 16 == quad) begin
            last = cycle;
          end
        end
      end
      if (last == phase) begin
        return quad;
      end
    end
    return -1;
  endfunction

  function automatic logic [36*LANES-1:0] lane_plans();
    logic [36*LANES-1:0] plans;
    plans = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int phase = 0; phase < 6; phase++) begin
        if (plan(phase, lane) < 0) begin
          plans[36*lane + 6*phase +: 6] = 6'b100000;
        end else begin
          plans[36*lane + 6*phase +: 6] = {1'b0, plan(phase, lane) / 16 != first_quad(phase), 4'(plan(phase, lane) % 16)};
        end
      end
    end
    return plans;
  endfunction

  function automatic logic [11:0] first_quads();
    logic [11:0] quads;
    quads = '0;
    for (int phase = 0; phase < CYCLES; phase++) begin
      quads[2*phase +: 2] = 2'(first_quad(phase));
    end
    return quads;
  endfunction

  function automatic logic [17:0] finished_quads();
    logic [17:0] quads;
    quads = '0;
    for (int phase = 0; phase < CYCLES; phase++) begin
      if (finished_quad(phase) >= 0) begin
        quads[3*phase +: 3] = {1'b1, 2'(finished_quad(phase))};
      end
    end
    return quads;
  endfunction

  function automatic logic [42*LANES-1:0] lane_samples();
    logic [42*LANES-1:0] samples;
    samples = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int phase = 0; phase < 6; phase++) begin
        samples[42*lane + 7*phase +: 7] = plan(phase, lane) < 0 ? 7'b1000000 : 7'(plan(phase, lane));
      end
    end
    return samples;
  endfunction

  localparam logic [36*LANES-1:0] PLAN = lane_plans();
  localparam logic [11:0] FIRST_QUAD = first_quads();
  localparam logic [17:0] FINISHED = finished_quads();
  localparam logic [42*LANES-1:0] SAMPLES = lane_samples();

  logic                cast_valid;
  logic [2:0]          cast_phase;
  logic [5:0]          cast_slot;
  logic                cast_error;
  logic [3:0]          cast_plane_ok;
  logic [143:0]        cast_origin_first;
  logic [143:0]        cast_origin_second;
  logic [31:0]         cast_select_first;
  logic [31:0]         cast_select_second;
  logic [127:0]        cast_slope_x;
  logic [127:0]        cast_slope_y;
  logic [135:0]        cast_triple_x;
  logic [135:0]        cast_triple_y;

  logic [STAGES:1]     valid;
  logic [2:0]          phase [1:STAGES];
  logic [5:0]          slot [1:STAGES];
  logic [STAGES:1]     error;
  logic [32*LANES-1:0] depth;

  ddu_unpack #(
    .CYCLES     (CYCLES),
    .FIRST_QUAD (FIRST_QUAD)
  ) u_unpack (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .in_valid           (in_valid),
    .in_slot            (in_slot),
    .in_count           (in_count),
    .in_form            (in_form),
    .in_ready           (in_ready),
    .cast_valid         (cast_valid),
    .cast_phase         (cast_phase),
    .cast_slot          (cast_slot),
    .cast_error         (cast_error),
    .cast_plane_ok      (cast_plane_ok),
    .cast_origin_first  (cast_origin_first),
    .cast_origin_second (cast_origin_second),
    .cast_select_first  (cast_select_first),
    .cast_select_second (cast_select_second),
    .cast_slope_x       (cast_slope_x),
    .cast_slope_y       (cast_slope_y),
    .cast_triple_x      (cast_triple_x),
    .cast_triple_y      (cast_triple_y)
  );

  ddu_lane_array #(
    .LANES (LANES),
    .PLAN  (PLAN)
  ) u_lanes (
    .clk           (clk),
    .scan_en       (scan_en),
    .stage_valid   ({valid[STAGES-1:1], cast_valid}),
    .phase         (cast_phase),
    .plane_ok      (cast_plane_ok),
    .origin_first  (cast_origin_first),
    .origin_second (cast_origin_second),
    .select_first  (cast_select_first),
    .select_second (cast_select_second),
    .slope_x       (cast_slope_x),
    .slope_y       (cast_slope_y),
    .triple_x      (cast_triple_x),
    .triple_y      (cast_triple_y),
    .depth         (depth)
  );

  // tile position alongside the lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-1:1], cast_valid};
    end
  end

  always_ff @(posedge clk) begin
    phase[1] <= cast_phase;
    slot[1] <= cast_slot;
    error[1] <= cast_error;
    for (int stage = 2; stage <= STAGES; stage++) begin
      phase[stage] <= phase[stage-1];
      slot[stage] <= slot[stage-1];
      error[stage] <= error[stage-1];
    end
  end

  assign wr_slot = slot[STAGES];
  assign wr_error = error[STAGES];

  if (LANES == 16) begin : g_fixed
    // each lane holds one position of the quad
    assign wr_valid = valid[STAGES];
    assign wr_quad = phase[STAGES][1:0];
    assign wr_last = valid[STAGES] & (phase[STAGES][1:0] == 2'd3);
    assign wr_data = depth;
  end else begin : g_gathered
    logic         gather_clock;
    logic [511:0] gather;
    logic [511:0] gather_next;
    logic         complete;
    logic [1:0]   quad;

    // samples of a quad that is not finished wait one cycle in the gather register
    always_comb begin
      complete = 1'b0;
      quad = 2'd0;
      for (int position = 0; position < 16; position++) begin
        gather_next[32*position +: 32] = depth[32*(position % LANES) +: 32];
        wr_data[32*position +: 32] = gather[32*position +: 32];
      end
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (phase[STAGES] == 3'(cycle)) begin
          complete = FINISHED[3*cycle + 2];
          quad = FINISHED[3*cycle +: 2];
          for (int lane = 0; lane < LANES; lane++) begin
            if (!SAMPLES[42*lane + 7*cycle + 6]) begin
              if (FINISHED[3*cycle + 2] && SAMPLES[42*lane + 7*cycle + 4 +: 2] == FINISHED[3*cycle +: 2]) begin
                wr_data[32*SAMPLES[42*lane + 7*cycle +: 4] +: 32] = depth[32*lane +: 32];
              end else begin
                gather_next[32*SAMPLES[42*lane + 7*cycle +: 4] +: 32] = depth[32*lane +: 32];
              end
            end
          end
        end
      end
    end

    ddu_clock_gate u_gather_gate (
      .clk     (clk),
      .en      (valid[STAGES]),
      .test_en (scan_en),
      .gclk    (gather_clock)
    );

    always_ff @(posedge gather_clock) begin
      gather <= gather_next;
    end

    assign wr_valid = valid[STAGES] & complete;
    assign wr_quad = quad;
    assign wr_last = valid[STAGES] & complete & (quad == 2'd3);
  end

endmodule
