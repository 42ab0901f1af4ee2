// ----------------------------------------------------------------------------
// window_column.sv  Window former against any threshold of an empty point
// ----------------------------------------------------------------------------

module window_column (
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
  input  logic [15:0][15:0] sram_capture,
  input  logic [15:0]       free_threshold
);

  localparam int ENGINES = `ENGINES;

  reg started = 1'b0;
  always @(posedge clk)
    started <= 1'b1;

  logic [1:0][ENGINES-1:0] win_valid;
  logic [1:0][774:0]       win_points;
  logic [1:0][3:0]         win_markers;
  logic [1:0]              nofit_valid;
  logic [1:0][3:0]         nofit_markers;

  fpf_window_enable #(.NUM_ENGINES(ENGINES)) u_original (
    .clk(clk), .rst_n(rst_n), .scan_mode(scan_mode),
    .column_valid(column_valid), .column_op(column_op), .column_parity(column_parity),
    .column_seq(column_seq), .column_rows(column_rows), .event_depth_word(event_depth_word),
    .event_threshold(event_threshold), .handoff_valid(handoff_valid), .handoff_move(handoff_move),
    .handoff_nofit(handoff_nofit), .handoff_markers(handoff_markers), .sram_capture(sram_capture),
    .win_valid(win_valid[0]), .win_points(win_points[0]), .win_markers(win_markers[0]),
    .nofit_valid(nofit_valid[0]), .nofit_markers(nofit_markers[0])
  );

  `MUTANT #(.NUM_ENGINES(ENGINES)) u_mutant (
    .clk(clk), .rst_n(rst_n), .scan_mode(scan_mode),
    .column_valid(column_valid), .column_op(column_op), .column_parity(column_parity),
    .column_seq(column_seq), .column_rows(column_rows), .event_depth_word(event_depth_word),
    .event_threshold(event_threshold), .handoff_valid(handoff_valid), .handoff_move(handoff_move),
    .handoff_nofit(handoff_nofit), .handoff_markers(handoff_markers), .sram_capture(sram_capture),
    .win_valid(win_valid[1]), .win_points(win_points[1]), .win_markers(win_markers[1]),
    .nofit_valid(nofit_valid[1]), .nofit_markers(nofit_markers[1]), .free_threshold(free_threshold)
  );

  // Every point keeps its valid bit and depth, and a valid point its
  // threshold. invalid_point proves that the engines and the output unit
  // never read the threshold of an invalid point.
  function automatic logic same_point(input logic [30:0] mutant, input logic [30:0] original);
    same_point = mutant[30:16] == original[30:16] && (!original[30] || mutant[15:0] == original[15:0]);
  endfunction

  always @(*) begin
    if (!started)
      assume (!rst_n);
    if (started) begin
      assert (win_valid[1] == win_valid[0]);
      assert (win_markers[1] == win_markers[0]);
      assert (nofit_valid[1] == nofit_valid[0]);
      assert (nofit_markers[1] == nofit_markers[0]);
      for (int p = 0; p < 25; p++)
        assert (same_point(win_points[1][31 * p +: 31], win_points[0][31 * p +: 31]));
    end

    // Invariants for the induction
    if (started && rst_n) begin
      assert (u_mutant.since_load_q == u_original.since_load_q && u_mutant.turn_q == u_original.turn_q);
      for (int k = 0; k < 5; k++) begin
        assert (same_point(u_mutant.head0_q[k], u_original.head0_q[k]));
        assert (same_point(u_mutant.head1_q[k], u_original.head1_q[k]));
        for (int c = 0; c < 5; c++)
          assert (same_point(u_mutant.main_q[c][k], u_original.main_q[c][k]));
      end
    end
  end

endmodule
