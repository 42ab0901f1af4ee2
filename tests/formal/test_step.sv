// ----------------------------------------------------------------------------
// test_step.sv  Test controller against its mutant of scan mode steps
// ----------------------------------------------------------------------------

`ifndef VARIANT
`define VARIANT 0
`endif

module test_step (
  input  logic        reg_clk_next,
  input  logic        rst_n_next,
  input  logic        reg_rst_n_next,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  input  logic        free_toggle,
  input  logic [31:0] status
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  logic started;

  test_clocks u_clocks (
    .reg_clk_next(reg_clk_next), .rst_n_next(rst_n_next), .reg_rst_n_next(reg_rst_n_next),
    .clk(clk), .reg_clk(reg_clk), .rst_n(rst_n), .reg_rst_n(reg_rst_n), .started(started)
  );

  // --------------------------------------------------------------------------
  // Register port, register file and reset synchronizers
  // --------------------------------------------------------------------------

  logic        access_rst_n;
  logic        core_rst_n;
  logic        req_toggle;
  logic        port_toggle;
  logic        req_write;
  logic [7:0]  req_addr;
  logic [15:0] req_wdata;
  logic        ack_toggle;
  logic [15:0] rdata_hold;
  logic        test_ctrl_write;
  logic [1:0]  test_ctrl_data;
  logic        scan_in_write;
  logic [15:0] scan_in_data;
  logic [15:0] scan_in_word;
  logic [15:0] scan_out_word;
  logic [6:0]  out_o;
  logic [6:0]  out_m;
  logic [47:0] word_o;
  logic [47:0] word_m;

  fpf_regport u_regport (
    .reg_clk(reg_clk), .reg_rst_n(reg_rst_n), .rst_n(rst_n), .reg_req(reg_req), .reg_write(reg_write),
    .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_ack(), .reg_rdata(), .req_toggle(port_toggle),
    .req_write(req_write), .req_addr(req_addr), .req_wdata(req_wdata), .ack_toggle(ack_toggle),
    .rdata_hold(rdata_hold)
  );

  // FREE_PORT replaces the port's request toggle by a free one, which can
  // start a write in every other cycle and must fail.
`ifdef FREE_PORT
  assign req_toggle = free_toggle;
`else
  assign req_toggle = port_toggle;
`endif

  fpf_reset_sync u_reset_sync_core (
    .clk(clk), .rst_n(rst_n & ~out_o[3]), .bypass(out_o[0]), .rst_n_out(core_rst_n)
  );

  fpf_reset_sync u_reset_sync_access (
    .clk(clk), .rst_n(rst_n), .bypass(1'b0), .rst_n_out(access_rst_n)
  );

  fpf_regs u_regs (
    .clk(clk), .clk_core(clk), .access_rst_n(access_rst_n), .core_rst_n(core_rst_n),
    .reg_rst_n(reg_rst_n), .req_toggle(req_toggle), .req_write(req_write), .req_addr(req_addr),
    .req_wdata(req_wdata), .ack_toggle(ack_toggle), .rdata_hold(rdata_hold),
    .cfg_line_width(), .cfg_thr_scale(), .cfg_amp_min(), .cfg_weights(), .cfg_min_support(),
    .cfg_det_floor(), .cfg_pass_limit(), .cfg_replace_limit(), .bist_start(), .bist_slot_mask(),
    .test_ctrl_write(test_ctrl_write), .test_ctrl_data(test_ctrl_data),
    .scan_in_write(scan_in_write), .scan_in_data(scan_in_data),
    .frame_active(status[0]), .flush_active(status[1]), .input_blocked(status[2]),
    .overrun_pulse(status[3]), .marker_error_pulse(status[4]), .frame_done_pulse(status[5]),
    .bist_busy(status[6]), .bist_done(status[7]), .bist_fail(status[8]),
    .bist_fail_mask(status[31:16]), .bist_fail_address(status[31:16]),
    .scan_mode(out_o[0]), .scan_in_word(scan_in_word), .scan_out_word(scan_out_word)
  );

  // --------------------------------------------------------------------------
  // Original and mutant
  // --------------------------------------------------------------------------

  fpf_test u_original (
    .clk(clk), .rst_n(access_rst_n), .test_ctrl_write(test_ctrl_write), .test_ctrl_data(test_ctrl_data),
    .scan_in_write(scan_in_write), .scan_in_data(scan_in_data),
    .scan_mode(out_o[0]), .scan_enable(out_o[1]), .root_gate_enable(out_o[2]),
    .chain_head(word_o[15:0]), .scan_in_word(word_o[31:16]), .scan_out_word(word_o[47:32]),
    .scan_exit_reset(out_o[3])
  );

  fpf_test_m94 #(
    .VARIANT(`VARIANT)
  ) u_mutant (
    .clk(clk), .rst_n(access_rst_n), .test_ctrl_write(test_ctrl_write), .test_ctrl_data(test_ctrl_data),
    .scan_in_write(scan_in_write), .scan_in_data(scan_in_data),
    .scan_mode(out_m[0]), .scan_enable(out_m[1]), .root_gate_enable(out_m[2]),
    .chain_head(word_m[15:0]), .scan_in_word(word_m[31:16]), .scan_out_word(word_m[47:32]),
    .scan_exit_reset(out_m[3])
  );

  assign out_o[6:4] = '0;
  assign out_m[6:4] = '0;
  assign scan_in_word  = word_o[31:16];
  assign scan_out_word = word_o[47:32];

  // Outputs are compared once the first reset has reached the controller.
  logic compare = 1'b0;

  always @(posedge clk)
    if (started && !access_rst_n)
      compare <= 1'b1;

  always @(*) begin
    if (compare) begin
      assert (out_m == out_o);
      assert (word_m == word_o);
    end
  end

endmodule
