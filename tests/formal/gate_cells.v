// ----------------------------------------------------------------------------
// gate_cells.v  Latch clock gate and clk for two-step proofs
// ----------------------------------------------------------------------------

// The proofs that judge a gated register run with multiclock on and take
// two global steps per clk period, so the latch of the kit's gate is kept.
module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  reg enable_latch;
  always @*
    if (!CLK)
      enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule

// clk changes at every global step, from 0
module clock_steps (output reg clk, output reg started);
  initial begin
    clk     = 1'b0;
    started = 1'b0;
  end
  always @($global_clock) begin
    clk     <= !clk;
    started <= 1'b1;
  end
endmodule

// A four-bit value that the solver picks once for the whole run
module choice (output wire [3:0] value);
  (* anyconst *) reg [3:0] chosen;
  assign value = chosen;
endmodule
