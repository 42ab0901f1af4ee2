// ----------------------------------------------------------------------------
// capture_gate.sv  Line buffer against a changed capture gate test pin
// ----------------------------------------------------------------------------

module capture_gate (
  input  logic              rst_n,
  input  logic              pix_in_valid,
  input  logic              pix_in_sof,
  input  logic              pix_in_sol,
  input  logic              pix_in_eol,
  input  logic              pix_in_eof,
  input  logic [10:0]       cfg_line_width,
  input  logic              bist_start,
  input  logic [3:0]        bist_slot_mask,
  input  logic [15:0][15:0] read_word
);

  // Two global steps per clk period, for the gates
  logic clk;
  logic started;

  clock_steps u_clock (.clk(clk), .started(started));

  // One gate changed, any of the 16, for the whole run
  logic [3:0] mutated_index;

  choice u_index (.value(mutated_index));

  // Outputs in scan mode are not specified, and leaving it resets every
  // register that a capture register reaches
  logic scan_mode;
  assign scan_mode = 1'b0;

  // The data inputs reach only the depth word and the threshold
  // (input_cones.ys), which pass both copies alike, so they are held at 0
  logic              read_valid;
  logic              read_parity;
  logic [8:0]        read_address;
  logic              write_valid;
  logic [1:0]        write_slot;
  logic              write_parity;
  logic [8:0]        write_address;
  logic [15:0]       event_depth_word;
  logic [15:0]       event_threshold;
  logic              column_valid;
  logic [1:0]        column_op;
  logic              column_parity;
  logic [2:0]        column_seq;
  logic [4:0]        column_rows;
  logic              handoff_valid;
  logic              handoff_move;
  logic              handoff_nofit;
  logic [3:0]        handoff_markers;
  logic              bist_input_hold;

  fpf_input u_input (
    .clk(clk), .rst_n(rst_n), .pix_in_valid(pix_in_valid), .pix_in_depth(14'd0), .pix_in_amp(12'd0),
    .pix_in_sof(pix_in_sof), .pix_in_sol(pix_in_sol), .pix_in_eol(pix_in_eol), .pix_in_eof(pix_in_eof),
    .cfg_line_width(cfg_line_width), .cfg_thr_scale(16'd0), .cfg_amp_min(12'd0),
    .input_hold(bist_input_hold | scan_mode),
    .frame_active(), .flush_active(), .input_blocked(), .overrun_pulse(), .marker_error_pulse(),
    .frame_done_pulse(), .read_valid(read_valid), .read_parity(read_parity), .read_address(read_address),
    .write_valid(write_valid), .write_slot(write_slot), .write_parity(write_parity),
    .write_address(write_address), .event_depth_word(event_depth_word), .event_threshold(event_threshold),
    .column_valid(column_valid), .column_op(column_op), .column_parity(column_parity),
    .column_seq(column_seq), .column_rows(column_rows), .handoff_valid(handoff_valid),
    .handoff_move(handoff_move), .handoff_nofit(handoff_nofit), .handoff_markers(handoff_markers)
  );

  // BIST, line buffer and window former of each copy
  logic [1:0][821:0] seen;

  for (genvar copy = 0; copy < 2; copy++) begin : gen_copy
    logic [15:0]       bist_en;
    logic [15:0]       bist_men;
    logic              bist_wen;
    logic              bist_ren;
    logic [8:0]        bist_addr;
    logic [15:0]       bist_din;
    logic              sram_hold;
    logic              input_hold;
    logic [15:0][15:0] sram_capture;

    fpf_bist u_bist (
      .clk(clk), .rst_n(rst_n), .bist_start(bist_start), .bist_slot_mask(bist_slot_mask),
      .scan_mode(scan_mode), .sram_capture(sram_capture), .bist_en(bist_en), .bist_men(bist_men),
      .bist_wen(bist_wen), .bist_ren(bist_ren), .bist_addr(bist_addr), .bist_din(bist_din),
      .sram_hold(sram_hold), .input_hold(input_hold), .bist_busy(seen[copy][0]), .bist_done(seen[copy][1]),
      .bist_fail(seen[copy][2]), .bist_fail_mask(seen[copy][18:3]), .bist_fail_address(seen[copy][34:19])
    );

    if (copy == 0) begin : gen_original
      assign bist_input_hold = input_hold;
      fpf_linebuf_word u_linebuf (
        .clk(clk), .sram_clk(clk), .rst_n(rst_n), .scan_mode(scan_mode), .sram_hold(sram_hold),
        .read_valid(read_valid), .read_parity(read_parity), .read_address(read_address),
        .write_valid(write_valid), .write_slot(write_slot), .write_parity(write_parity),
        .write_address(write_address), .write_depth_word(event_depth_word), .write_threshold(event_threshold),
        .bist_en(bist_en), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren),
        .bist_addr(bist_addr), .bist_din(bist_din), .sram_capture(sram_capture),
        .read_word(read_word), .mutated_index(mutated_index)
      );
    end else begin : gen_mutant
      `MUTANT u_linebuf (
        .clk(clk), .sram_clk(clk), .rst_n(rst_n), .scan_mode(scan_mode), .sram_hold(sram_hold),
        .read_valid(read_valid), .read_parity(read_parity), .read_address(read_address),
        .write_valid(write_valid), .write_slot(write_slot), .write_parity(write_parity),
        .write_address(write_address), .write_depth_word(event_depth_word), .write_threshold(event_threshold),
        .bist_en(bist_en), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren),
        .bist_addr(bist_addr), .bist_din(bist_din), .sram_capture(sram_capture),
        .read_word(read_word), .mutated_index(mutated_index)
      );
    end

    fpf_window u_window (
      .clk(clk), .rst_n(rst_n), .scan_mode(scan_mode),
      .column_valid(column_valid), .column_op(column_op), .column_parity(column_parity),
      .column_seq(column_seq), .column_rows(column_rows), .event_depth_word(event_depth_word),
      .event_threshold(event_threshold), .handoff_valid(handoff_valid), .handoff_move(handoff_move),
      .handoff_nofit(handoff_nofit), .handoff_markers(handoff_markers), .sram_capture(sram_capture),
      .win_valid(seen[copy][36:35]), .win_points(seen[copy][811:37]), .win_markers(seen[copy][815:812]),
      .nofit_valid(seen[copy][816]), .nofit_markers(seen[copy][820:817])
    );
    assign seen[copy][821] = 1'b0;
  end

  // Reset first, then every input is free
  always @(*) begin
    if (!started)
      assume (!rst_n);
    if (started)
      assert (seen[1] == seen[0]);
  end

endmodule
