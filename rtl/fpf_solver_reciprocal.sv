// ----------------------------------------------------------------------------
// fpf_solver_reciprocal.sv  First three reciprocal bits from the mantissa
// ----------------------------------------------------------------------------
module fpf_solver_reciprocal (
  input  logic [15:0] divisor,
  output logic [15:0] remainder,
  output logic [2:0]  quotient
);

  // The bit of weight 2^15 is always set and leaves 2^16 - Dn. The next two
  // bits are floor(4 * (2^16 - Dn) / Dn), which only depends on where Dn lies
  // against 2^18/5, 2^18/6 and 2^18/7, so they come from constant compares
  // while the four candidate remainders are formed. Remainders below 2^16
  // are exact modulo 2^16, where 2^18 vanishes.
  logic [1:0]       digit;
  logic [3:0][15:0] candidate;
  logic [15:0]      partial;
  logic [17:0]      difference;

  always_comb begin
    if (divisor <= 16'd37449) begin
      digit = 2'd3;
    end else if (divisor <= 16'd43690) begin
      digit = 2'd2;
    end else if (divisor <= 16'd52428) begin
      digit = 2'd1;
    end else begin
      digit = 2'd0;
    end
  end

  assign candidate[0] = 16'd0 - {divisor[13:0], 2'b00};
  assign candidate[1] = 16'd0 - {divisor[13:0], 2'b00} - divisor;
  assign candidate[2] = 16'd0 - {divisor[13:0], 2'b00} - {divisor[14:0], 1'b0};
  assign candidate[3] = 16'd0 - {divisor[13:0], 2'b00} - {divisor[14:0], 1'b0} - divisor;
  assign partial      = candidate[digit];

  // One restoring step for the third bit
  assign difference = {1'b0, partial, 1'b0} - {2'b00, divisor};
  assign quotient   = {digit, ~difference[17]};
  assign remainder  = difference[17] ? {partial[14:0], 1'b0} : difference[15:0];

endmodule
