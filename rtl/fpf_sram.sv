// ----------------------------------------------------------------------------
// fpf_sram.sv  Line buffer SRAM wrapper
// ----------------------------------------------------------------------------

module fpf_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [15:0] din,
  output logic [15:0] dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [15:0] bist_din
);

  logic macro_men;
  logic macro_bist_men;

  assign macro_men      = men & ~scan_mode;
  assign macro_bist_men = bist_men & ~scan_mode;

  RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({16{1'b1}})
  );

  // --------------------------------------------------------------------------
  // BIST enable change check
  // --------------------------------------------------------------------------

  // The check starts two cycles after reset, so that a random start state
  // of the history flops reports nothing. A reset during a BIST run is
  // therefore not checked.
  logic any_men;
  logic bist_en_q;
  logic bist_en_qq;
  logic any_men_q;
  logic [1:0] history_q;

  assign any_men = macro_men | macro_bist_men;

  always_ff @(posedge clk) begin
    bist_en_q  <= bist_en;
    bist_en_qq <= bist_en_q;
    any_men_q  <= any_men;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_q <= 2'd0;
    end else begin
      history_q <= {history_q[0], 1'b1};
    end
  end

  always @(posedge clk) begin
    if (history_q[0]) begin
      bist_en_before_and_at: assert (!((bist_en != bist_en_q) && (any_men || any_men_q)));
    end
    if (history_q[1]) begin
      bist_en_after: assert (!((bist_en_q != bist_en_qq) && any_men));
    end
  end

endmodule
