// ----------------------------------------------------------------------------
// plane_hold16.sv  Returned plane held with three engines
// ----------------------------------------------------------------------------

module plane_hold16 #(
  parameter int GAP = 6
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_mode,
  input  logic [31:0]       cfg_weights,
  input  logic [8:0]        cfg_min_support,
  input  logic [15:0]       cfg_det_floor,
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

  logic [2:0]         win_valid;
  logic [774:0]       win_points;
  logic [3:0]         win_markers;
  logic [2:0]         req_valid;
  logic [2:0][1:0]    req_pass;
  logic [2:0][131:0]  req_moments;
  logic [2:0]         rsp_valid;
  logic [2:0][60:0]   rsp_plane;

  fpf_window #(.NUM_ENGINES(3)) u_window (
    .clk(clk), .rst_n(rst_n), .scan_mode(scan_mode),
    .column_valid(column_valid), .column_op(column_op), .column_parity(column_parity),
    .column_seq(column_seq), .column_rows(column_rows), .event_depth_word(event_depth_word),
    .event_threshold(event_threshold), .handoff_valid(handoff_valid), .handoff_move(handoff_move),
    .handoff_nofit(handoff_nofit), .handoff_markers(handoff_markers), .sram_capture(sram_capture),
    .win_valid(win_valid), .win_points(win_points), .win_markers(win_markers),
    .nofit_valid(), .nofit_markers()
  );

  for (genvar e = 0; e < 3; e++) begin : gen_engine
    fpf_engine u_engine (
      .clk(clk), .rst_n(rst_n), .scan_mode(scan_mode), .cfg_weights(cfg_weights),
      .win_load(win_valid[e]), .win_points(win_points), .win_markers(win_markers),
      .req_valid(req_valid[e]), .req_pass(req_pass[e]), .req_moments(req_moments[e]),
      .rsp_valid(rsp_valid[e]), .rsp_plane(rsp_plane[e]),
      .res_valid(), .res_fit_ok(), .res_plane_a(), .res_center_depth(), .res_center_valid(),
      .res_center_threshold(), .res_markers()
    );
  end

  fpf_solver16 #(.NUM_ENGINES(3)) u_solver (
    .clk(clk), .rst_n(rst_n), .cfg_min_support(cfg_min_support), .cfg_det_floor(cfg_det_floor),
    .req_valid(req_valid), .req_pass(req_pass), .req_moments(req_moments),
    .rsp_valid(rsp_valid), .rsp_plane(rsp_plane)
  );

  // Reset first, as the core reset does before any pixel
  reg started = 1'b0;
  always @(posedge clk)
    started <= 1'b1;
  always @(*)
    if (!started)
      assume (!rst_n);

  // After rsp_valid in cycle r, no new plane in r + 1 to r + 5 and no
  // rsp_valid in r + 1 to r + 6
  for (genvar e = 0; e < 3; e++) begin : gen_hold
    reg [3:0]  since = 4'd15;
    reg [60:0] held  = '0;
    always @(posedge clk) begin
      if (!rst_n) begin
        since <= 4'd15;
      end else if (rsp_valid[e]) begin
        since <= 4'd1;
        held  <= rsp_plane[e];
      end else if (since != 4'd15) begin
        since <= since + 4'd1;
      end
    end
    always @(*) begin
      if (started && rst_n && since <= 4'd5)
        assert (rsp_plane[e] == held);
      if (started && rst_n && 32'(since) <= GAP)
        assert (!rsp_valid[e]);
    end
  end

endmodule
