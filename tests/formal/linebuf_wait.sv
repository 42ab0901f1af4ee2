// ----------------------------------------------------------------------------
// linebuf_wait.sv  Waiting line buffer write against its mutant
// ----------------------------------------------------------------------------

module linebuf_wait (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_in_valid,
  input  logic        pix_in_sof,
  input  logic        pix_in_sol,
  input  logic        pix_in_eol,
  input  logic        pix_in_eof,
  input  logic [10:0] cfg_line_width,
  input  logic        input_hold,
  input  logic        scan_mode,
  input  logic        sram_hold,
  input  logic [15:0] bist_en,
  input  logic [15:0] bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr
);

  reg started = 1'b0;
  always @(posedge clk)
    started <= 1'b1;

  // The data inputs do not reach the write's slot, parity or address
  // (input_cones.ys), so they are held at 0.
  logic        read_valid;
  logic        read_parity;
  logic [8:0]  read_address;
  logic        write_valid;
  logic [1:0]  write_slot;
  logic        write_parity;
  logic [8:0]  write_address;
  logic [15:0] event_depth_word;
  logic [15:0] event_threshold;
  logic [12:0] issue_o;
  logic [12:0] issue_m;

  fpf_input u_input (
    .clk(clk), .rst_n(rst_n), .pix_in_valid(pix_in_valid), .pix_in_depth(14'd0), .pix_in_amp(12'd0),
    .pix_in_sof(pix_in_sof), .pix_in_sol(pix_in_sol), .pix_in_eol(pix_in_eol), .pix_in_eof(pix_in_eof),
    .cfg_line_width(cfg_line_width), .cfg_thr_scale(16'd0), .cfg_amp_min(12'd0), .input_hold(input_hold),
    .frame_active(), .flush_active(), .input_blocked(), .overrun_pulse(), .marker_error_pulse(),
    .frame_done_pulse(), .read_valid(read_valid), .read_parity(read_parity), .read_address(read_address),
    .write_valid(write_valid), .write_slot(write_slot), .write_parity(write_parity),
    .write_address(write_address), .event_depth_word(event_depth_word), .event_threshold(event_threshold),
    .column_valid(), .column_op(), .column_parity(), .column_seq(), .column_rows(), .handoff_valid(),
    .handoff_move(), .handoff_nofit(), .handoff_markers()
  );

  fpf_linebuf_probe u_original (
    .clk(clk), .sram_clk(clk), .rst_n(rst_n), .scan_mode(scan_mode), .sram_hold(sram_hold),
    .read_valid(read_valid), .read_parity(read_parity), .read_address(read_address),
    .write_valid(write_valid), .write_slot(write_slot), .write_parity(write_parity),
    .write_address(write_address), .write_depth_word(event_depth_word), .write_threshold(event_threshold),
    .bist_en(bist_en), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren), .bist_addr(bist_addr),
    .bist_din(16'd0), .sram_capture(),
    .probe_write(issue_o[0]), .probe_slot(issue_o[2:1]), .probe_parity(issue_o[3]), .probe_address(issue_o[12:4])
  );

  `MUTANT u_mutant (
    .clk(clk), .sram_clk(clk), .rst_n(rst_n), .scan_mode(scan_mode), .sram_hold(sram_hold),
    .read_valid(read_valid), .read_parity(read_parity), .read_address(read_address),
    .write_valid(write_valid), .write_slot(write_slot), .write_parity(write_parity),
    .write_address(write_address), .write_depth_word(event_depth_word), .write_threshold(event_threshold),
    .bist_en(bist_en), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren), .bist_addr(bist_addr),
    .bist_din(16'd0), .sram_capture(),
    .probe_write(issue_m[0]), .probe_slot(issue_m[2:1]), .probe_parity(issue_m[3]), .probe_address(issue_m[12:4])
  );

  // Both start in reset, then every input is free. Only the parity of a
  // write that is issued matters, since the pin registers take nothing else
  // from it.
  always @(*) begin
    if (!started)
      assume (!rst_n);
    if (started) begin
      assert (issue_m[0] == issue_o[0]);
      if (issue_o[0])
        assert (issue_m == issue_o);
    end
  end

endmodule
