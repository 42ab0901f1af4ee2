// ----------------------------------------------------------------------------
// cells.v  Stand-ins for kit cells in the proofs
// ----------------------------------------------------------------------------

// Stand-in for the kit's clock gate cell. The proofs take one step per
// core clock edge, and the flip-flops behind these gates hold data only.
module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  assign GCLK = CLK;
endmodule

// Stand-in for the kit's buffer behind the scan chain ends
module sg13g2_buf_1 (output wire X, input wire A);
  assign X = A;
endmodule
