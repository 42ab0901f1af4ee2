// ----------------------------------------------------------------------------
// round_clamp.sv  Lower clamp compare with one coefficient bit cleared
// ----------------------------------------------------------------------------

module round_clamp #(
  parameter int FIRST = 0,
  parameter int LAST  = 18
) (
  input  logic signed [60:0] product
);

  logic signed [19:0] value;
  logic signed [21:0] whole;

  fpf_solver_round u_round (
    .product (product),
    .value   (value)
  );

  assign whole = product[60:39];

  // The clamp as written, with bit k of the coefficient read as 0 in the
  // compare against the lower limit only
  for (genvar k = FIRST; k <= LAST; k++) begin : g_bit
    logic signed [21:0] compared;
    logic signed [19:0] mutant;

    assign compared = whole & ~(22'sd1 <<< k);

    always_comb begin
      if (whole > 22'sd524287) begin
        mutant = 20'sd524287;
      end else if (compared < -22'sd524288) begin
        mutant = -20'sd524288;
      end else begin
        mutant = whole[19:0];
      end
    end

    always @(*)
      assert (mutant == value);
  end

endmodule
