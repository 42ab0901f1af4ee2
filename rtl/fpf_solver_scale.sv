// ----------------------------------------------------------------------------
// fpf_solver_scale.sv  Align a numerator to the determinant's exponent
// ----------------------------------------------------------------------------
module fpf_solver_scale (
  input  logic [44:0] numerator,
  input  logic [4:0]  leading_zeros,
  output logic [43:0] scaled
);

  // N << lz fits 44 bits when bits 44 down to 43-lz all equal the sign. A
  // value that does not fit clamps in any case, so it is saturated here and
  // the final clamp gives the same result.
  logic [43:16] outside;
  logic         fits;
  logic [43:0]  shifted;

  assign outside[43] = numerator[43] ^ numerator[44];

  for (genvar j = 16; j < 43; j++) begin : g_outside
    assign outside[j] = (numerator[j] ^ numerator[44]) && (leading_zeros > 5'(42 - j));
  end

  assign fits    = ~|outside;
  assign shifted = numerator[43:0] << leading_zeros;

  always_comb begin
    if (fits) begin
      scaled = shifted;
    end else if (numerator[44]) begin
      scaled = {1'b1, 43'd0};
    end else begin
      scaled = {1'b0, {43{1'b1}}};
    end
  end

endmodule
