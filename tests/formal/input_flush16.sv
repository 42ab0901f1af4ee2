// ----------------------------------------------------------------------------
// input_flush16.sv  Input unit at 16 cycles against flush mutants
// ----------------------------------------------------------------------------

module input_flush16 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_in_valid,
  input  logic        pix_in_sof,
  input  logic        pix_in_sol,
  input  logic        pix_in_eol,
  input  logic        pix_in_eof,
  input  logic [10:0] cfg_line_width,
  input  logic        input_hold
);

  // The data inputs reach only the depth word and the threshold, whose cones
  // hold no flush register (input_cones.ys), so they are held at 0 here to
  // keep the threshold multiplier out of the proof.
  logic [13:0] pix_in_depth;
  logic [11:0] pix_in_amp;
  logic [15:0] cfg_thr_scale;
  logic [11:0] cfg_amp_min;

  assign pix_in_depth  = '0;
  assign pix_in_amp    = '0;
  assign cfg_thr_scale = '0;
  assign cfg_amp_min   = '0;

  reg started = 1'b0;
  always @(posedge clk)
    started <= 1'b1;

  logic [80:0] out_o;
  logic [80:0] out_m;

  fpf_input #(.NUM_ENGINES(3)) u_original (
    .clk(clk), .rst_n(rst_n), .pix_in_valid(pix_in_valid), .pix_in_depth(pix_in_depth),
    .pix_in_amp(pix_in_amp), .pix_in_sof(pix_in_sof), .pix_in_sol(pix_in_sol), .pix_in_eol(pix_in_eol),
    .pix_in_eof(pix_in_eof), .cfg_line_width(cfg_line_width), .cfg_thr_scale(cfg_thr_scale),
    .cfg_amp_min(cfg_amp_min), .input_hold(input_hold),
    .frame_active(out_o[0]), .flush_active(out_o[1]), .input_blocked(out_o[2]), .overrun_pulse(out_o[3]),
    .marker_error_pulse(out_o[4]), .frame_done_pulse(out_o[5]),
    .read_valid(out_o[6]), .read_parity(out_o[7]), .read_address(out_o[16:8]),
    .write_valid(out_o[17]), .write_slot(out_o[19:18]), .write_parity(out_o[20]), .write_address(out_o[29:21]),
    .event_depth_word(out_o[45:30]), .event_threshold(out_o[61:46]),
    .column_valid(out_o[62]), .column_op(out_o[64:63]), .column_parity(out_o[65]), .column_seq(out_o[68:66]),
    .column_rows(out_o[73:69]), .handoff_valid(out_o[74]), .handoff_move(out_o[75]), .handoff_nofit(out_o[76]),
    .handoff_markers(out_o[80:77])
  );

  `MUTANT #(.NUM_ENGINES(3)) u_mutant (
    .clk(clk), .rst_n(rst_n), .pix_in_valid(pix_in_valid), .pix_in_depth(pix_in_depth),
    .pix_in_amp(pix_in_amp), .pix_in_sof(pix_in_sof), .pix_in_sol(pix_in_sol), .pix_in_eol(pix_in_eol),
    .pix_in_eof(pix_in_eof), .cfg_line_width(cfg_line_width), .cfg_thr_scale(cfg_thr_scale),
    .cfg_amp_min(cfg_amp_min), .input_hold(input_hold),
    .frame_active(out_m[0]), .flush_active(out_m[1]), .input_blocked(out_m[2]), .overrun_pulse(out_m[3]),
    .marker_error_pulse(out_m[4]), .frame_done_pulse(out_m[5]),
    .read_valid(out_m[6]), .read_parity(out_m[7]), .read_address(out_m[16:8]),
    .write_valid(out_m[17]), .write_slot(out_m[19:18]), .write_parity(out_m[20]), .write_address(out_m[29:21]),
    .event_depth_word(out_m[45:30]), .event_threshold(out_m[61:46]),
    .column_valid(out_m[62]), .column_op(out_m[64:63]), .column_parity(out_m[65]), .column_seq(out_m[68:66]),
    .column_rows(out_m[73:69]), .handoff_valid(out_m[74]), .handoff_move(out_m[75]), .handoff_nofit(out_m[76]),
    .handoff_markers(out_m[80:77])
  );

  // Both copies start in reset, then every input is free
  always @(*) begin
    if (!started)
      assume (!rst_n);
    if (started)
      assert (out_m == out_o);
  end

endmodule
