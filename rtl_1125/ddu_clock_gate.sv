module ddu_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  logic enable_latched;

  // transparent while clk is low, so the enable is frozen over the high phase
  always_latch begin
    if (!clk) begin
      enable_latched = en | test_en;
    end
  end

  assign gclk = clk & enable_latched;

endmodule
