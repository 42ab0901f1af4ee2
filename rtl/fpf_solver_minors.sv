// ----------------------------------------------------------------------------
// fpf_solver_minors.sv  Three 2x2 minors of the moment matrix
// ----------------------------------------------------------------------------
module fpf_solver_minors (
  input  logic [2:0][10:0] left_a,
  input  logic [2:0][10:0] left_b,
  input  logic [2:0][10:0] right_a,
  input  logic [2:0][10:0] right_b,
  output logic [2:0][20:0] minor
);

  // A minor of in-range moments fits 21 bits, so the upper bits are dropped
  for (genvar k = 0; k < 3; k++) begin : g_lane
    logic signed [10:0] p;
    logic signed [10:0] q;
    logic signed [10:0] r;
    logic signed [10:0] s;
    logic signed [22:0] full;

    assign p = left_a[k];
    assign q = left_b[k];
    assign r = right_a[k];
    assign s = right_b[k];
    assign full = p * q - r * s;
    assign minor[k] = full[20:0];
  end

endmodule
