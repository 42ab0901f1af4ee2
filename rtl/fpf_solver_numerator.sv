// ----------------------------------------------------------------------------
// fpf_solver_numerator.sv  Three numerator products with addends
// ----------------------------------------------------------------------------
module fpf_solver_numerator (
  input  logic [2:0][21:0] coefficient,
  input  logic [2:0][24:0] moment,
  input  logic [2:0][44:0] addend_a,
  input  logic [2:0][44:0] addend_b,
  output logic [2:0][44:0] sum
);

  // Numerators fit 45 bits, so the sums are taken modulo 2^45
  for (genvar k = 0; k < 3; k++) begin : g_lane
    logic signed [21:0] p;
    logic signed [24:0] q;
    logic signed [46:0] product;

    assign p = coefficient[k];
    assign q = moment[k];
    assign product = p * q;
    assign sum[k] = product[44:0] + addend_a[k] + addend_b[k];
  end

endmodule
