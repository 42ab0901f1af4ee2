// ----------------------------------------------------------------------------
// fpf_solver_round.sv  Take a plane coefficient and clamp it
// ----------------------------------------------------------------------------
module fpf_solver_round (
  input  logic signed [60:0] product,
  output logic signed [19:0] value
);

  logic signed [21:0] whole;

  assign whole = product[60:39];

  always_comb begin
    if (whole > 22'sd524287) begin
      value = 20'sd524287;
    end else if (whole < -22'sd524288) begin
      value = -20'sd524288;
    end else begin
      value = whole[19:0];
    end
  end

endmodule
