module ddu_xbar_half (
  input  logic [255:0] in_words,
  input  logic [7:0]   select,
  output logic [255:0] out_words
);

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      out_words[64*position +: 64] = in_words[64*select[2*position +: 2] +: 64];
    end
  end

endmodule
