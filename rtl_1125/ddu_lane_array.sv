module ddu_lane_array #(
  parameter int                  LANES = 16,
  parameter logic [36*LANES-1:0] PLAN = '0
) (
  input  logic                clk,
  input  logic                scan_en,
  input  logic [4:0]          stage_valid,
  input  logic [2:0]          phase,
  input  logic [3:0]          plane_ok,
  input  logic [143:0]        origin_first,
  input  logic [143:0]        origin_second,
  input  logic [31:0]         select_first,
  input  logic [31:0]         select_second,
  input  logic [127:0]        slope_x,
  input  logic [127:0]        slope_y,
  input  logic [135:0]        triple_x,
  input  logic [135:0]        triple_y,
  output logic [32*LANES-1:0] depth
);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ddu_lane #(
      .PLAN (PLAN[36*lane +: 36])
    ) u_lane (
      .clk           (clk),
      .scan_en       (scan_en),
      .stage_valid   (stage_valid),
      .phase         (phase),
      .plane_ok      (plane_ok),
      .origin_first  (origin_first),
      .origin_second (origin_second),
      .select_first  (select_first),
      .select_second (select_second),
      .slope_x       (slope_x),
      .slope_y       (slope_y),
      .triple_x      (triple_x),
      .triple_y      (triple_y),
      .depth         (depth[32*lane +: 32])
    );
  end

endmodule
