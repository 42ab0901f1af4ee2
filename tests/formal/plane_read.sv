// ----------------------------------------------------------------------------
// plane_read.sv  Mutated plane registers where engine 1 reads them
// ----------------------------------------------------------------------------

module plane_read #(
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

  logic [1:0]         win_valid;
  logic [774:0]       win_points;
  logic [3:0]         win_markers;
  logic [1:0]         req_valid;
  logic [1:0][1:0]    req_pass;
  logic [1:0][131:0]  req_moments;
  logic [1:0]         rsp_valid;
  logic [1:0][60:0]   rsp_plane;

  fpf_window #(.NUM_ENGINES(2)) u_window (
    .clk(clk), .rst_n(rst_n), .scan_mode(scan_mode),
    .column_valid(column_valid), .column_op(column_op), .column_parity(column_parity),
    .column_seq(column_seq), .column_rows(column_rows), .event_depth_word(event_depth_word),
    .event_threshold(event_threshold), .handoff_valid(handoff_valid), .handoff_move(handoff_move),
    .handoff_nofit(handoff_nofit), .handoff_markers(handoff_markers), .sram_capture(sram_capture),
    .win_valid(win_valid), .win_points(win_points), .win_markers(win_markers),
    .nofit_valid(), .nofit_markers()
  );

  logic [13:0] valids;
  logic [19:0] plane_b;
  logic [19:0] plane_c;

  fpf_engine u_engine0 (
    .clk(clk), .rst_n(rst_n), .scan_mode(scan_mode), .cfg_weights(cfg_weights),
    .win_load(win_valid[0]), .win_points(win_points), .win_markers(win_markers),
    .req_valid(req_valid[0]), .req_pass(req_pass[0]), .req_moments(req_moments[0]),
    .rsp_valid(rsp_valid[0]), .rsp_plane(rsp_plane[0]),
    .res_valid(), .res_fit_ok(), .res_plane_a(), .res_center_depth(), .res_center_valid(),
    .res_center_threshold(), .res_markers()
  );

  // Engine 1 as in the RTL, with its registers on probe ports
  fpf_engine_probe u_engine1 (
    .clk(clk), .rst_n(rst_n), .scan_mode(scan_mode), .cfg_weights(cfg_weights),
    .win_load(win_valid[1]), .win_points(win_points), .win_markers(win_markers),
    .req_valid(req_valid[1]), .req_pass(req_pass[1]), .req_moments(req_moments[1]),
    .rsp_valid(rsp_valid[1]), .rsp_plane(rsp_plane[1]),
    .res_valid(), .res_fit_ok(), .res_plane_a(), .res_center_depth(), .res_center_valid(),
    .res_center_threshold(), .res_markers(),
    .probe_fixed(), .probe_valids(valids), .probe_b(plane_b), .probe_c(plane_c),
    .probe_residual(), .probe_weight(), .probe_row()
  );

  // The registers of mutants 101 and 104, fed as engine 1 feeds them
  reg [19:0] mutant_b;
  reg [19:0] mutant_c;
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mutant_b <= '0;
      mutant_c <= '0;
    end else begin
      if (!rsp_valid[1])
        mutant_b <= rsp_plane[1][39:20];
      mutant_c <= rsp_plane[1][19:0];
    end
  end

  fpf_solver #(.NUM_ENGINES(2)) u_solver (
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
  for (genvar e = 0; e < 2; e++) begin : gen_hold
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

  // plane_b is read by the residual stage, plane_c by the row offset
  always @(*) begin
`ifndef STRICT
    if (started && rst_n && valids[12])
      assert (mutant_b == plane_b);
    if (started && rst_n && (valids[13] || valids[12]))
      assert (mutant_c == plane_c);
`else
    // one cycle earlier each, which must fail
    if (started && rst_n && (valids[13] || valids[12]))
      assert (mutant_b == plane_b);
    if (started && rst_n && (rsp_valid[1] || valids[13] || valids[12]))
      assert (mutant_c == plane_c);
`endif
  end

endmodule
