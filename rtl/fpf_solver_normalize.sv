// ----------------------------------------------------------------------------
// fpf_solver_normalize.sv  Leading-one count and 16-bit mantissa of D
// ----------------------------------------------------------------------------
module fpf_solver_normalize (
  input  logic [27:0] determinant,
  output logic [4:0]  leading_zeros,
  output logic [15:0] mantissa
);

  logic [27:0] shifted;

  always_comb begin
    leading_zeros = 5'd27;
    for (int i = 0; i < 28; i++) begin
      if (determinant[i]) begin
        leading_zeros = 5'(27 - i);
      end
    end
  end

  assign shifted = determinant << leading_zeros;
  assign mantissa = shifted[27:12];

endmodule
