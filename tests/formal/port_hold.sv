// ----------------------------------------------------------------------------
// port_hold.sv  Register port against its write data hold mutant
// ----------------------------------------------------------------------------

module port_hold (
  input  logic        reg_clk_next,
  input  logic        rst_n_next,
  input  logic        reg_rst_n_next,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  input  logic [31:0] status
);

  // --------------------------------------------------------------------------
  // Clocks, resets and master
  // --------------------------------------------------------------------------

  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  logic started;
  logic reg_rise;

  port_clocks u_clocks (
    .reg_clk_next(reg_clk_next), .rst_n_next(rst_n_next), .reg_rst_n_next(reg_rst_n_next),
    .clk(clk), .reg_clk(reg_clk), .rst_n(rst_n), .reg_rst_n(reg_rst_n), .started(started),
    .reg_rise(reg_rise)
  );

  // The master holds the request and its fields until it samples reg_ack
  // high, and raises it again only once reg_ack is low (four-phase
  // handshake). Both change only just after a rising reg_clk edge.
  logic        reg_ack;
  logic        req_last = 1'b0;
  logic        ack_seen = 1'b0;
  logic [24:0] fields_last = '0;

  always @(posedge reg_clk) begin
    req_last    <= reg_req;
    ack_seen    <= reg_ack;
    fields_last <= {reg_write, reg_addr, reg_wdata};
  end

  always @(*) begin
    if (started && !reg_rise) begin
      assume (reg_req == req_last);
      assume ({reg_write, reg_addr, reg_wdata} == fields_last);
    end
    if (started && req_last && !ack_seen)
      assume (reg_req && {reg_write, reg_addr, reg_wdata} == fields_last);
    if (started && !req_last && ack_seen)
      assume (!reg_req);
  end

  // --------------------------------------------------------------------------
  // Register port copies, register file and test controller
  // --------------------------------------------------------------------------

  logic        access_rst_n;
  logic        core_rst_n;
  logic        scan_mode;
  logic        scan_exit_reset;
  logic [1:0]  req_toggle;
  logic [1:0]  req_write;
  logic [1:0][7:0]  req_addr;
  logic [1:0][15:0] req_wdata;
  logic [1:0]  ack_toggle;
  logic [1:0][15:0] rdata_hold;
  logic [1:0]  reg_ack_copy;
  logic [1:0][15:0] reg_rdata;
  logic [1:0][154:0] seen;

  fpf_regport u_original (
    .reg_clk(reg_clk), .reg_rst_n(reg_rst_n), .rst_n(rst_n), .reg_req(reg_req), .reg_write(reg_write),
    .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_ack(reg_ack_copy[0]), .reg_rdata(reg_rdata[0]), .req_toggle(req_toggle[0]),
    .req_write(req_write[0]), .req_addr(req_addr[0]), .req_wdata(req_wdata[0]), .ack_toggle(ack_toggle[0]),
    .rdata_hold(rdata_hold[0])
  );

  `MUTANT u_mutant (
    .reg_clk(reg_clk), .reg_rst_n(reg_rst_n), .rst_n(rst_n), .reg_req(reg_req), .reg_write(reg_write),
    .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_ack(reg_ack_copy[1]), .reg_rdata(reg_rdata[1]), .req_toggle(req_toggle[1]),
    .req_write(req_write[1]), .req_addr(req_addr[1]), .req_wdata(req_wdata[1]), .ack_toggle(ack_toggle[1]),
    .rdata_hold(rdata_hold[1])
  );

  assign reg_ack = reg_ack_copy[0];

  fpf_reset_sync u_reset_sync_core (
    .clk(clk), .rst_n(rst_n & ~scan_exit_reset), .bypass(scan_mode), .rst_n_out(core_rst_n)
  );

  fpf_reset_sync u_reset_sync_access (
    .clk(clk), .rst_n(rst_n), .bypass(1'b0), .rst_n_out(access_rst_n)
  );

  // A register file behind each port copy. Both see the test controller
  // of the original, which reads its inputs only with their strobes.
  for (genvar copy = 0; copy < 2; copy++) begin : gen_regs
    fpf_regs u_regs (
      .clk(clk), .clk_core(clk), .access_rst_n(access_rst_n), .core_rst_n(core_rst_n),
      .reg_rst_n(reg_rst_n), .req_toggle(req_toggle[copy]), .req_write(req_write[copy]),
      .req_addr(req_addr[copy]), .req_wdata(req_wdata[copy]), .ack_toggle(ack_toggle[copy]),
      .rdata_hold(rdata_hold[copy]),
      .cfg_line_width(seen[copy][10:0]), .cfg_thr_scale(seen[copy][26:11]), .cfg_amp_min(seen[copy][38:27]),
      .cfg_weights(seen[copy][70:39]), .cfg_min_support(seen[copy][79:71]), .cfg_det_floor(seen[copy][95:80]),
      .cfg_pass_limit(seen[copy][99:96]), .cfg_replace_limit(seen[copy][103:100]),
      .bist_start(seen[copy][104]), .bist_slot_mask(seen[copy][108:105]),
      .test_ctrl_write(seen[copy][109]), .test_ctrl_data(seen[copy][111:110]),
      .scan_in_write(seen[copy][112]), .scan_in_data(seen[copy][128:113]),
`ifdef COUNTERS
      .sent_valid(status[9]), .sent_code(status[11:10]),
`endif
      .frame_active(status[0]), .flush_active(status[1]), .input_blocked(status[2]),
      .overrun_pulse(status[3]), .marker_error_pulse(status[4]), .frame_done_pulse(status[5]),
      .bist_busy(status[6]), .bist_done(status[7]), .bist_fail(status[8]),
      .bist_fail_mask(status[31:16]), .bist_fail_address(status[31:16]),
      .scan_mode(scan_mode), .scan_in_word(status[31:16]), .scan_out_word(status[31:16])
    );
    // rdata_hold has no reset, so the copies are compared at the port
    assign seen[copy][154:129] = {ack_toggle[copy], reg_rdata[copy], req_toggle[copy], req_write[copy], req_addr[copy]};
  end

  fpf_test u_test (
    .clk(clk), .rst_n(access_rst_n), .test_ctrl_write(seen[0][109]), .test_ctrl_data(seen[0][111:110]),
    .scan_in_write(seen[0][112]), .scan_in_data(seen[0][128:113]),
    .scan_mode(scan_mode), .scan_enable(), .root_gate_enable(),
    .chain_head(), .scan_in_word(), .scan_out_word(),
    .scan_exit_reset(scan_exit_reset)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The mask and the data fields are compared where their strobes take them
  logic [154:0] compared;

  assign compared = {seen[1][154:129],
                     seen[1][112] ? seen[1][128:113] : seen[0][128:113], seen[1][112],
                     seen[1][109] ? seen[1][111:110] : seen[0][111:110], seen[1][109],
                     seen[1][104] ? seen[1][108:105] : seen[0][108:105], seen[1][104:0]};

  always @(*) begin
    if (started && rst_n)
      assert (compared == seen[0]);
  end

endmodule
