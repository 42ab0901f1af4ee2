// ----------------------------------------------------------------------------
// sram_stub.v  SRAM wrapper stand-in for the line buffer proof
// ----------------------------------------------------------------------------

// The proof compares the write issued to the pin registers and never reads
// the macros.
module fpf_sram (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_mode,
  input  wire        men,
  input  wire        wen,
  input  wire        ren,
  input  wire [8:0]  addr,
  input  wire [15:0] din,
  output wire [15:0] dout,
  input  wire        bist_en,
  input  wire        bist_men,
  input  wire        bist_wen,
  input  wire        bist_ren,
  input  wire [8:0]  bist_addr,
  input  wire [15:0] bist_din
);
  assign dout = 16'd0;
endmodule
