// ----------------------------------------------------------------------------
// fpf_solver_divide.sv  Restoring division steps for the reciprocal
// ----------------------------------------------------------------------------
module fpf_solver_divide #(
  parameter int STEPS = 4
) (
  input  logic [15:0]      divisor,
  input  logic [15:0]      remainder_in,
  output logic [15:0]      remainder_out,
  output logic [STEPS-1:0] quotient
);

  logic [STEPS:0][15:0] remainder;
  logic [STEPS-1:0][17:0] difference;

  assign remainder[0] = remainder_in;

  for (genvar k = 0; k < STEPS; k++) begin : g_step
    assign difference[k] = {1'b0, remainder[k], 1'b0} - {2'b00, divisor};
    assign quotient[STEPS-1-k] = ~difference[k][17];
    assign remainder[k+1] = difference[k][17] ? {remainder[k][14:0], 1'b0} : difference[k][15:0];
  end

  assign remainder_out = remainder[STEPS];

endmodule
