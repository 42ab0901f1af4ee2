// ----------------------------------------------------------------------------
// test_reset.sv  Test controller against its mutant step register
// ----------------------------------------------------------------------------

module test_reset (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        reg_rst_n,
  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [7:0]  req_addr,
  input  logic [15:0] req_wdata,
  input  logic [31:0] status
);

  reg started = 1'b0;
  always @(posedge clk)
    started <= 1'b1;

  logic        access_rst_n;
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

`ifndef NO_SYNC
  fpf_reset_sync u_reset_sync_access (
    .clk(clk), .rst_n(rst_n), .bypass(1'b0), .rst_n_out(access_rst_n)
  );
`else
  // Without the synchronizer a reset can be one cycle long, which must fail.
  // TWO_EDGES keeps every reset for two clock edges, the least that the
  // synchronizer gives a pulse between two edges.
  assign access_rst_n = rst_n;
`ifdef TWO_EDGES
  reg low_before = 1'b0;
  reg low_twice  = 1'b0;
  always @(posedge clk) begin
    low_before <= !rst_n;
    low_twice  <= !rst_n && low_before;
  end
  always @(*)
    if (started && rst_n && low_before)
      assume (low_twice);
`endif
`endif

  // The register file makes the write strobes, with the rest of the core free
  fpf_regs u_regs (
    .clk(clk), .clk_core(clk), .access_rst_n(access_rst_n), .core_rst_n(core_rst_n),
    .reg_rst_n(reg_rst_n), .req_toggle(req_toggle), .req_write(req_write), .req_addr(req_addr),
    .req_wdata(req_wdata), .ack_toggle(), .rdata_hold(),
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

  fpf_test u_original (
    .clk(clk), .rst_n(access_rst_n), .test_ctrl_write(test_ctrl_write), .test_ctrl_data(test_ctrl_data),
    .scan_in_write(scan_in_write), .scan_in_data(scan_in_data),
    .scan_mode(out_o[0]), .scan_enable(out_o[1]), .root_gate_enable(out_o[2]),
    .chain_head(word_o[15:0]), .scan_in_word(word_o[31:16]), .scan_out_word(word_o[47:32]),
    .scan_exit_reset(out_o[3])
  );

  fpf_test_m9 u_mutant (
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

  // The clock runs through every reset, and rst_n starts low
  always @(*) begin
    if (!started)
      assume (!rst_n);
    if (started) begin
      assert (out_m == out_o);
      assert (word_m == word_o);
    end
  end

endmodule
