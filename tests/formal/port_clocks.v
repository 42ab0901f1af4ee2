// ----------------------------------------------------------------------------
// port_clocks.v  Clocks and resets at the port's clock periods
// ----------------------------------------------------------------------------

// clk changes at every global step, so a step is 4.17 ns. reg_clk holds
// each level for 4 or 5 steps, which gives a period of 33.3 to 41.7 ns
// around the 40 ns of the interface specification and 4 or 5 rising clk
// edges between two rising reg_clk edges in any phase. FAST lets reg_clk
// hold a level for 2 to 10 steps. Each reset lasts at least the length of
// the interface specification, counted in rising edges of reg_clk.
// reg_rise marks the steps in which reg_clk has just risen.
module port_clocks (
  input  wire reg_clk_next,
  input  wire rst_n_next,
  input  wire reg_rst_n_next,
  output reg  clk,
  output reg  reg_clk,
  output reg  rst_n,
  output reg  reg_rst_n,
  output reg  started,
  output wire reg_rise
);

`ifdef FAST
  localparam [3:0] LEVEL_LEAST = 4'd2;
  localparam [3:0] LEVEL_MOST  = 4'd10;
`else
  localparam [3:0] LEVEL_LEAST = 4'd4;
  localparam [3:0] LEVEL_MOST  = 4'd5;
`endif

  reg       reg_clk_last;
  reg [3:0] reg_phase;
  reg [3:0] rst_edges;
  reg [3:0] reg_rst_edges;

  initial begin
    clk           = 1'b0;
    reg_clk       = 1'b0;
    reg_clk_last  = 1'b0;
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
    reg_clk_last <= reg_clk;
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

  assign reg_rise = reg_clk && !reg_clk_last;

  always @(*) begin
    assume (reg_clk_next == reg_clk || reg_phase >= LEVEL_LEAST - 4'd1);
    assume (reg_clk_next != reg_clk || reg_phase < LEVEL_MOST - 4'd1);
    if (!rst_n && rst_edges < 4'd8)
      assume (!rst_n_next);
    if (!reg_rst_n && reg_rst_edges < 4'd4)
      assume (!reg_rst_n_next);
  end

endmodule
