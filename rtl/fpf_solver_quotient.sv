// ----------------------------------------------------------------------------
// fpf_solver_quotient.sv  Scaled numerators times part of the reciprocal
// ----------------------------------------------------------------------------
module fpf_solver_quotient (
  input  logic [2:0][43:0] numerator,
  input  logic [7:0]       digit,
  input  logic [2:0][60:0] addend_a,
  input  logic [2:0][60:0] addend_b,
  output logic [2:0][60:0] sum
);

  logic signed [8:0] r;

  assign r = {1'b0, digit};

  for (genvar k = 0; k < 3; k++) begin : g_lane
    logic signed [43:0] p;
    logic signed [60:0] product;

    assign p = numerator[k];
    assign product = p * r;
    assign sum[k] = product + addend_a[k] + addend_b[k];
  end

endmodule
