// ----------------------------------------------------------------------------
// sram_word.v  SRAM wrapper stand-in that reads a given word
// ----------------------------------------------------------------------------

// As in the kit's model, the output changes only at a clock edge with MEN
// and REN high, on the functional or the BIST port. The word is the proof's
// free input, so that both copies of the line buffer read the same word.
module fpf_sram (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_mode,
  input  wire        men,
  input  wire        wen,
  input  wire        ren,
  input  wire [8:0]  addr,
  input  wire [15:0] din,
  output reg  [15:0] dout,
  input  wire        bist_en,
  input  wire        bist_men,
  input  wire        bist_wen,
  input  wire        bist_ren,
  input  wire [8:0]  bist_addr,
  input  wire [15:0] bist_din,
  input  wire [15:0] read_word
);
  always @(posedge clk)
    if (!scan_mode && (bist_en ? bist_men && bist_ren : men && ren))
      dout <= read_word;
endmodule
