module ddu_lane #(
  parameter logic [35:0] PLAN = 36'd0
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [4:0]   stage_valid,
  input  logic [2:0]   phase,
  input  logic [3:0]   plane_ok,
  input  logic [143:0] origin_first,
  input  logic [143:0] origin_second,
  input  logic [31:0]  select_first,
  input  logic [31:0]  select_second,
  input  logic [127:0] slope_x,
  input  logic [127:0] slope_y,
  input  logic [135:0] triple_x,
  input  logic [135:0] triple_y,
  output logic [31:0]  depth
);

  logic [4:0]  stage_clock;

  logic        second;
  logic [1:0]  plane;
  logic [35:0] origin;
  logic [35:0] slope_column;
  logic [35:0] slope_row;
  logic [35:0] triple_column;
  logic [35:0] triple_row;
  logic [35:0] term_x;
  logic [35:0] term_y;
  logic [35:0] partial_sum;
  logic [35:0] partial_carry;

  logic [35:0] sum_1;
  logic [35:0] carry_1;
  logic        bad_1;

  logic [35:0] value;
  logic [31:0] fraction_2;
  logic        zero_2;
  logic        one_2;

  logic [31:0] shift_16;
  logic [31:0] shift_8;
  logic [31:0] fraction_3;
  logic [1:0]  leading_3;
  logic        zero_3;
  logic        one_3;

  logic [31:0] shift_4;
  logic [31:0] shift_2;
  logic [31:0] shift_1;
  logic [31:0] fraction_4;
  logic [4:0]  leading_4;
  logic        zero_4;
  logic        one_4;

  logic [7:0]  exponent;
  logic        round_up;
  logic [30:0] rounded;

  // one gate for each stage register
  for (genvar stage = 0; stage < 5; stage++) begin : g_gate
    ddu_clock_gate u_gate (
      .clk     (clk),
      .en      (stage_valid[stage]),
      .test_en (scan_en),
      .gclk    (stage_clock[stage])
    );
  end

  // sample of this lane in each phase: idle, second quad, position in the quad
  always_comb begin
    second = PLAN[4];
    plane = PLAN[4] ? select_second[2*PLAN[3:0] +: 2] : select_first[2*PLAN[3:0] +: 2];
    for (int cycle = 1; cycle < 6; cycle++) begin
      if (phase == 3'(cycle) && !PLAN[6*cycle + 5]) begin
        second = PLAN[6*cycle + 4];
        if (PLAN[6*cycle + 4]) begin
          plane = select_second[2*PLAN[6*cycle +: 4] +: 2];
        end else begin
          plane = select_first[2*PLAN[6*cycle +: 4] +: 2];
        end
      end
    end
  end

  // stage 1: plane select and carry-save sum
  assign origin = second ? origin_second[36*plane +: 36] : origin_first[36*plane +: 36];
  assign slope_column = {{4{slope_x[32*plane + 31]}}, slope_x[32*plane +: 32]};
  assign slope_row = {{4{slope_y[32*plane + 31]}}, slope_y[32*plane +: 32]};
  assign triple_column = {{2{triple_x[34*plane + 33]}}, triple_x[34*plane +: 34]};
  assign triple_row = {{2{triple_y[34*plane + 33]}}, triple_y[34*plane +: 34]};

  // column 4qx + position[1:0], row 4qy + {position[2], position[3]}
  always_comb begin
    term_x = multiple(slope_column, triple_column, PLAN[1:0]);
    term_y = multiple(slope_row, triple_row, {PLAN[2], PLAN[3]});
    for (int cycle = 1; cycle < 6; cycle++) begin
      if (phase == 3'(cycle) && !PLAN[6*cycle + 5]) begin
        term_x = multiple(slope_column, triple_column, PLAN[6*cycle +: 2]);
        term_y = multiple(slope_row, triple_row, {PLAN[6*cycle + 2], PLAN[6*cycle + 3]});
      end
    end
  end

  assign partial_sum = origin ^ term_x ^ term_y;
  assign partial_carry = {(origin[34:0] & term_x[34:0]) | (origin[34:0] & term_y[34:0]) | (term_x[34:0] & term_y[34:0]), 1'b0};

  always_ff @(posedge stage_clock[0]) begin
    sum_1 <= partial_sum;
    carry_1 <= partial_carry;
    bad_1 <= ~plane_ok[plane];
  end

  // stage 2: sum and clamp
  assign value = sum_1 + carry_1;

  always_ff @(posedge stage_clock[1]) begin
    fraction_2 <= value[31:0];
    zero_2 <= bad_1 | value[35];
    one_2 <= ~bad_1 & ~value[35] & (|value[34:32]);
  end

  // stage 3: normalise by 16 and 8
  assign shift_16 = fraction_2[31:16] == 16'd0 ? {fraction_2[15:0], 16'd0} : fraction_2;
  assign shift_8 = shift_16[31:24] == 8'd0 ? {shift_16[23:0], 8'd0} : shift_16;

  always_ff @(posedge stage_clock[2]) begin
    fraction_3 <= shift_8;
    leading_3 <= {fraction_2[31:16] == 16'd0, shift_16[31:24] == 8'd0};
    zero_3 <= zero_2;
    one_3 <= one_2;
  end

  // stage 4: normalise by 4, 2 and 1
  assign shift_4 = fraction_3[31:28] == 4'd0 ? {fraction_3[27:0], 4'd0} : fraction_3;
  assign shift_2 = shift_4[31:30] == 2'd0 ? {shift_4[29:0], 2'd0} : shift_4;
  assign shift_1 = shift_2[31] ? shift_2 : {shift_2[30:0], 1'b0};

  always_ff @(posedge stage_clock[3]) begin
    fraction_4 <= shift_1;
    leading_4 <= {leading_3, fraction_3[31:28] == 4'd0, shift_4[31:30] == 2'd0, ~shift_2[31]};
    zero_4 <= zero_3;
    one_4 <= one_3;
  end

  // stage 5: round to nearest even, a carry may reach 1.0
  assign exponent = 8'd126 - {3'd0, leading_4};
  assign round_up = fraction_4[7] & (fraction_4[8] | (|fraction_4[6:0]));
  assign rounded = {exponent[7:0], fraction_4[30:8]} + {30'd0, round_up};

  always_ff @(posedge stage_clock[4]) begin
    if (one_4) begin
      depth <= 32'h3F80_0000;
    end else if (zero_4 | ~fraction_4[31]) begin
      depth <= 32'd0;
    end else begin
      depth <= {1'b0, rounded};
    end
  end

  function automatic logic [35:0] multiple(logic [35:0] slope, logic [35:0] triple, logic [1:0] factor);
    case (factor)
      2'd0: return 36'd0;
      2'd1: return slope;
      2'd2: return {slope[34:0], 1'b0};
      default: return triple;
    endcase
  endfunction

endmodule
