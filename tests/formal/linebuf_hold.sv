// ----------------------------------------------------------------------------
// linebuf_hold.sv  Line buffer against its ungated macro enables
// ----------------------------------------------------------------------------

`ifndef BIST
`define BIST fpf_bist
`endif

module linebuf_hold (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              pix_in_valid,
  input  logic              pix_in_sof,
  input  logic              pix_in_sol,
  input  logic              pix_in_eol,
  input  logic              pix_in_eof,
  input  logic [10:0]       cfg_line_width,
  input  logic              scan_mode,
  input  logic              bist_start,
  input  logic [3:0]        bist_slot_mask,
  input  logic [15:0][15:0] sram_capture
);

  reg started = 1'b0;
  always @(posedge clk)
    started <= 1'b1;

  // The data inputs reach only the depth word and the threshold
  // (input_cones.ys), which no enable reads, so they are held at 0. The
  // capture registers are left free at the BIST's input.
  logic              read_valid;
  logic              read_parity;
  logic [8:0]        read_address;
  logic              write_valid;
  logic [1:0]        write_slot;
  logic              write_parity;
  logic [8:0]        write_address;
  logic [15:0]       event_depth_word;
  logic [15:0]       event_threshold;
  logic [15:0]       bist_en;
  logic [15:0]       bist_men;
  logic              bist_wen;
  logic              bist_ren;
  logic [8:0]        bist_addr;
  logic [15:0]       bist_din;
  logic              sram_hold;
  logic              bist_input_hold;
  logic              input_hold;
  logic [15:0]       men_o;
  logic [15:0]       men_m;

  `BIST u_bist (
    .clk(clk), .rst_n(rst_n), .bist_start(bist_start), .bist_slot_mask(bist_slot_mask),
    .scan_mode(scan_mode), .sram_capture(sram_capture), .bist_en(bist_en), .bist_men(bist_men),
    .bist_wen(bist_wen), .bist_ren(bist_ren), .bist_addr(bist_addr), .bist_din(bist_din),
    .sram_hold(sram_hold), .input_hold(bist_input_hold), .bist_busy(), .bist_done(), .bist_fail(),
    .bist_fail_mask(), .bist_fail_address()
  );

  assign input_hold = bist_input_hold | scan_mode;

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

  fpf_linebuf_men u_original (
    .clk(clk), .sram_clk(clk), .rst_n(rst_n), .scan_mode(scan_mode), .sram_hold(sram_hold),
    .read_valid(read_valid), .read_parity(read_parity), .read_address(read_address),
    .write_valid(write_valid), .write_slot(write_slot), .write_parity(write_parity),
    .write_address(write_address), .write_depth_word(event_depth_word), .write_threshold(event_threshold),
    .bist_en(bist_en), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren), .bist_addr(bist_addr),
    .bist_din(bist_din), .sram_capture(), .probe_men(men_o)
  );

  fpf_linebuf_men_ungated u_mutant (
    .clk(clk), .sram_clk(clk), .rst_n(rst_n), .scan_mode(scan_mode), .sram_hold(sram_hold),
    .read_valid(read_valid), .read_parity(read_parity), .read_address(read_address),
    .write_valid(write_valid), .write_slot(write_slot), .write_parity(write_parity),
    .write_address(write_address), .write_depth_word(event_depth_word), .write_threshold(event_threshold),
    .bist_en(bist_en), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren), .bist_addr(bist_addr),
    .bist_din(bist_din), .sram_capture(), .probe_men(men_m)
  );

  // The copies differ in A_MEN alone, so equal enables give equal macros
  always @(*) begin
    if (!started)
      assume (!rst_n);
    if (started)
      assert (men_m == men_o);
  end

endmodule
