// ----------------------------------------------------------------------------
// test_clocks.v  Clocks and resets of the scan step proof
// ----------------------------------------------------------------------------

// clk changes at every global step. reg_clk holds each level for 2 to 10
// steps, so its period is at least two clk periods (the port runs at
// 25 MHz). Each reset lasts the least length of the interface
// specification, counted in rising edges of reg_clk.
module test_clocks (
  input  wire reg_clk_next,
  input  wire rst_n_next,
  input  wire reg_rst_n_next,
  output reg  clk,
  output reg  reg_clk,
  output reg  rst_n,
  output reg  reg_rst_n,
  output reg  started
);

  reg [3:0] reg_phase;
  reg [3:0] rst_edges;
  reg [3:0] reg_rst_edges;

  initial begin
    clk           = 1'b0;
    reg_clk       = 1'b0;
    rst_n         = 1'b0;
    reg_rst_n     = 1'b0;
    started       = 1'b0;
    reg_phase     = 4'd0;
    rst_edges     = 4'd0;
    reg_rst_edges = 4'd0;
  end

  always @($global_clock) begin
    clk       <= !clk;
    reg_clk   <= reg_clk_next;
    reg_phase <= (reg_clk_next != reg_clk) ? 4'd0 : (reg_phase == 4'd15 ? 4'd15 : reg_phase + 4'd1);
    rst_n     <= rst_n_next;
    reg_rst_n <= reg_rst_n_next;
    started   <= 1'b1;
    if (rst_n_next)
      rst_edges <= 4'd0;
    else if (reg_clk_next && !reg_clk && rst_edges != 4'd15)
      rst_edges <= rst_edges + 4'd1;
    if (reg_rst_n_next)
      reg_rst_edges <= 4'd0;
    else if (reg_clk_next && !reg_clk && reg_rst_edges != 4'd15)
      reg_rst_edges <= reg_rst_edges + 4'd1;
  end

  always @(*) begin
    assume (reg_clk_next == reg_clk || reg_phase >= 4'd1);
    assume (reg_clk_next != reg_clk || reg_phase < 4'd9);
    if (!rst_n && rst_edges < 4'd8)
      assume (!rst_n_next);
    if (!reg_rst_n && reg_rst_edges < 4'd4)
      assume (!reg_rst_n_next);
  end

endmodule
