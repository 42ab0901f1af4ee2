// ----------------------------------------------------------------------------
// window_reset16.sv  Three-engine window former against its unreset valid
// ----------------------------------------------------------------------------

module window_reset16 (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_mode,
  input  logic              column_valid,
  input  logic [1:0]        column_op,
  input  logic              column_parity,
  input  logic [2:0]        column_seq,
  input  logic [4:0]        column_rows,
  input  logic [15:0]       event_depth_word,
  input  logic [15:0]       event_threshold,
  input  logic              handoff_valid,
  input  logic              handoff_move,
  input  logic              handoff_nofit,
  input  logic [3:0]        handoff_markers,
  input  logic [15:0][15:0] sram_capture
);

  logic core_rst_n;

  fpf_reset_sync u_reset_sync (
    .clk(clk), .rst_n(rst_n), .bypass(1'b0), .rst_n_out(core_rst_n)
  );

  logic [2:0]   win_valid_o;
  logic [2:0]   win_valid_m;
  logic [774:0] win_points_o;
  logic [774:0] win_points_m;
  logic [3:0]   win_markers_o;
  logic [3:0]   win_markers_m;
  logic         nofit_valid_o;
  logic         nofit_valid_m;
  logic [3:0]   nofit_markers_o;
  logic [3:0]   nofit_markers_m;

  fpf_window #(.NUM_ENGINES(3)) u_original (
    .clk(clk), .rst_n(core_rst_n), .scan_mode(scan_mode),
    .column_valid(column_valid), .column_op(column_op), .column_parity(column_parity),
    .column_seq(column_seq), .column_rows(column_rows), .event_depth_word(event_depth_word),
    .event_threshold(event_threshold), .handoff_valid(handoff_valid), .handoff_move(handoff_move),
    .handoff_nofit(handoff_nofit), .handoff_markers(handoff_markers), .sram_capture(sram_capture),
    .win_valid(win_valid_o), .win_points(win_points_o), .win_markers(win_markers_o),
    .nofit_valid(nofit_valid_o), .nofit_markers(nofit_markers_o)
  );

`ifndef TURN
  fpf_window_m9 #(.NUM_ENGINES(3)) u_mutant (
`else
  fpf_window_turn #(.NUM_ENGINES(3)) u_mutant (
`endif
    .clk(clk), .rst_n(core_rst_n), .scan_mode(scan_mode),
    .column_valid(column_valid), .column_op(column_op), .column_parity(column_parity),
    .column_seq(column_seq), .column_rows(column_rows), .event_depth_word(event_depth_word),
    .event_threshold(event_threshold), .handoff_valid(handoff_valid), .handoff_move(handoff_move),
    .handoff_nofit(handoff_nofit), .handoff_markers(handoff_markers), .sram_capture(sram_capture),
    .win_valid(win_valid_m), .win_points(win_points_m), .win_markers(win_markers_m),
    .nofit_valid(nofit_valid_m), .nofit_markers(nofit_markers_m)
  );

  // Outputs count from the end of the first reset on, as for the block
  reg reset_seen = 1'b0;
  always @(posedge clk)
    if (!core_rst_n)
      reset_seen <= 1'b1;

  always @(*) begin
    if (reset_seen && core_rst_n) begin
      assert (win_valid_o == win_valid_m);
      assert (win_points_o == win_points_m);
      assert (win_markers_o == win_markers_m);
      assert (nofit_valid_o == nofit_valid_m);
      assert (nofit_markers_o == nofit_markers_m);
    end
  end

endmodule
