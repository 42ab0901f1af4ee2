// ----------------------------------------------------------------------------
// sram_column.v  SRAM wrapper stand-in holding one word
// ----------------------------------------------------------------------------

// The macro keeps the word at one free address, watch_address, exactly, and
// a read elsewhere returns a free word. Bit 13 of a read word is replaced by
// written_q, set by a functional write of the address and cleared by reset,
// and is 0 for a read elsewhere, so that the proof can tell the watched word
// written since the last reset. The window's check reads no depth bit.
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
  input  wire [15:0] bist_din
);
  // A register with a free initial value that never changes, since the
  // front end keeps no anyconst attribute.
  reg [8:0] watch_address;

  reg [15:0] word;
  wire [15:0] other_word;
  reg        written_q = 1'b0;

  // Write of the kept word, which the proof's ghost state follows
  wire watch_write = !scan_mode && !bist_en && men && wen && addr == watch_address;

  always @(posedge clk) begin
    watch_address <= watch_address;
    if (!rst_n)
      written_q <= 1'b0;
    if (watch_write) begin
      word <= din;
      if (rst_n)
        written_q <= 1'b1;
    end
    if (!scan_mode && !bist_en && men && ren)
      dout <= (addr == watch_address) ? {word[15:14], written_q, word[12:0]} : {other_word[15:14], 1'b0, other_word[12:0]};
  end

  // The macro has one port, so a read and a write never meet at its pins.
  always @(posedge clk)
    single_port: assert (!rst_n || scan_mode || bist_en || !(men && wen && ren));
endmodule
