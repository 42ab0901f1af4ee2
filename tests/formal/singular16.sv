// ----------------------------------------------------------------------------
// singular16.sv  Engine 2 against its inverted singular flag
// ----------------------------------------------------------------------------

module singular16 (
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
  logic [2:0]         rsp_valid_engine;
  logic [2:0][60:0]   rsp_plane;
  logic [2:0]         res_valid;
  logic [2:0]         res_fit_ok;
  logic [2:0][19:0]   res_plane_a;
  logic [2:0][13:0]   res_center_depth;
  logic [2:0]         res_center_valid;
  logic [2:0][15:0]   res_center_threshold;
  logic [2:0][3:0]    res_markers;

  fpf_window #(.NUM_ENGINES(3)) u_window (
    .clk(clk), .rst_n(rst_n), .scan_mode(scan_mode),
    .column_valid(column_valid), .column_op(column_op), .column_parity(column_parity),
    .column_seq(column_seq), .column_rows(column_rows), .event_depth_word(event_depth_word),
    .event_threshold(event_threshold), .handoff_valid(handoff_valid), .handoff_move(handoff_move),
    .handoff_nofit(handoff_nofit), .handoff_markers(handoff_markers), .sram_capture(sram_capture),
    .win_valid(win_valid), .win_points(win_points), .win_markers(win_markers),
    .nofit_valid(), .nofit_markers()
  );

  // Engine 2's rsp_valid comes one cycle late in the check that must fail,
  // which makes its round trip odd
`ifdef ODD
  reg rsp_valid_late = 1'b0;
  always @(posedge clk)
    rsp_valid_late <= rst_n && rsp_valid[2];
  assign rsp_valid_engine = {rsp_valid_late, rsp_valid[1:0]};
`else
  assign rsp_valid_engine = rsp_valid;
`endif

  for (genvar e = 0; e < 3; e++) begin : gen_engine
    fpf_engine u_engine (
      .clk(clk), .rst_n(rst_n), .scan_mode(scan_mode), .cfg_weights(cfg_weights),
      .win_load(win_valid[e]), .win_points(win_points), .win_markers(win_markers),
      .req_valid(req_valid[e]), .req_pass(req_pass[e]), .req_moments(req_moments[e]),
      .rsp_valid(rsp_valid_engine[e]), .rsp_plane(rsp_plane[e]),
      .res_valid(res_valid[e]), .res_fit_ok(res_fit_ok[e]), .res_plane_a(res_plane_a[e]),
      .res_center_depth(res_center_depth[e]), .res_center_valid(res_center_valid[e]),
      .res_center_threshold(res_center_threshold[e]), .res_markers(res_markers[e])
    );
  end

  fpf_solver16 #(.NUM_ENGINES(3)) u_solver (
    .clk(clk), .rst_n(rst_n), .cfg_min_support(cfg_min_support), .cfg_det_floor(cfg_det_floor),
    .req_valid(req_valid), .req_pass(req_pass), .req_moments(req_moments),
    .rsp_valid(rsp_valid), .rsp_plane(rsp_plane)
  );

  // Mutant beside engine 2, on the same window and returned planes.
  // singular_q feeds res_fit_ok alone, which singular_cone16.ys checks.
  logic res_valid_m;
  logic res_fit_ok_m;

`ifdef RESPONSE
  fpf_engine_singular_response u_mutant (
`else
  fpf_engine_singular u_mutant (
`endif
    .clk(clk), .rst_n(rst_n), .scan_mode(scan_mode), .cfg_weights(cfg_weights),
    .win_load(win_valid[2]), .win_points(win_points), .win_markers(win_markers),
    .req_valid(), .req_pass(), .req_moments(),
    .rsp_valid(rsp_valid_engine[2]), .rsp_plane(rsp_plane[2]),
    .res_valid(res_valid_m), .res_fit_ok(res_fit_ok_m), .res_plane_a(),
    .res_center_depth(), .res_center_valid(), .res_center_threshold(), .res_markers()
  );

  // Reset first, as the core reset does before any pixel
  reg started = 1'b0;
  always @(posedge clk)
    started <= 1'b1;
  always @(*)
    if (!started)
      assume (!rst_n);

  always @(*) begin
    if (started && rst_n) begin
      assert (res_valid_m == res_valid[2]);
      assert (res_fit_ok_m == res_fit_ok[2]);
    end
  end

endmodule
