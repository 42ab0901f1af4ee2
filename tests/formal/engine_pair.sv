// ----------------------------------------------------------------------------
// engine_pair.sv  Fit engine against a mutant, through the output unit
// ----------------------------------------------------------------------------

module engine_pair (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic [31:0]  cfg_weights,
  input  logic         win_load,
  input  logic [774:0] win_points,
  input  logic [24:0][15:0] free_thresholds,
  input  logic [3:0]   win_markers,
  input  logic         rsp_valid,
  input  logic [60:0]  rsp_plane,
  input  logic         other_valid,
  input  logic         other_fit_ok,
  input  logic [19:0]  other_plane_a,
  input  logic [13:0]  other_depth,
  input  logic         other_center_valid,
  input  logic [15:0]  other_threshold,
  input  logic [3:0]   other_markers,
  input  logic         nofit_valid,
  input  logic [3:0]   nofit_markers,
  input  logic [3:0]   cfg_pass_limit,
  input  logic [3:0]   cfg_replace_limit
);

  reg started = 1'b0;
  always @(posedge clk)
    started <= 1'b1;

  logic [1:0]        req_valid;
  logic [1:0][1:0]   req_pass;
  logic [1:0][131:0] req_moments;
  logic [1:0]        res_valid;
  logic [1:0]        res_fit_ok;
  logic [1:0][19:0]  res_plane_a;
  logic [1:0][13:0]  res_center_depth;
  logic [1:0]        res_center_valid;
  logic [1:0][15:0]  res_center_threshold;
  logic [1:0][3:0]   res_markers;

`ifndef ORIGINAL
`define ORIGINAL fpf_engine
`endif

  `ORIGINAL u_original (
    .clk(clk), .rst_n(rst_n), .scan_mode(scan_mode), .cfg_weights(cfg_weights),
    .win_load(win_load), .win_points(win_points), .win_markers(win_markers),
    .req_valid(req_valid[0]), .req_pass(req_pass[0]), .req_moments(req_moments[0]),
    .rsp_valid(rsp_valid), .rsp_plane(rsp_plane),
    .res_valid(res_valid[0]), .res_fit_ok(res_fit_ok[0]), .res_plane_a(res_plane_a[0]),
    .res_center_depth(res_center_depth[0]), .res_center_valid(res_center_valid[0]),
    .res_center_threshold(res_center_threshold[0]), .res_markers(res_markers[0])
  );

  // With INVALID the mutant gets any threshold at every invalid point, and
  // with VALID, the check that must fail, at every valid point
  logic [774:0] points_m;

  for (genvar p = 0; p < 25; p++) begin : gen_point
`ifdef VALID
    localparam logic CHANGED = 1'b1;
`else
    localparam logic CHANGED = 1'b0;
`endif
`ifdef INVALID
    assign points_m[31 * p +: 31] = (win_points[31 * p + 30] == CHANGED)
                                  ? {win_points[31 * p + 16 +: 15], free_thresholds[p]}
                                  : win_points[31 * p +: 31];
`else
    assign points_m[31 * p +: 31] = win_points[31 * p +: 31];
`endif
  end

  `MUTANT u_mutant (
    .clk(clk), .rst_n(rst_n), .scan_mode(scan_mode), .cfg_weights(cfg_weights),
    .win_load(win_load), .win_points(points_m), .win_markers(win_markers),
    .req_valid(req_valid[1]), .req_pass(req_pass[1]), .req_moments(req_moments[1]),
    .rsp_valid(rsp_valid), .rsp_plane(rsp_plane),
    .res_valid(res_valid[1]), .res_fit_ok(res_fit_ok[1]), .res_plane_a(res_plane_a[1]),
    .res_center_depth(res_center_depth[1]), .res_center_valid(res_center_valid[1]),
    .res_center_threshold(res_center_threshold[1]), .res_markers(res_markers[1])
  );

  // Output unit behind each copy, as engine 0 beside a free engine 1
  logic [1:0][22:0] pixel;

  for (genvar copy = 0; copy < 2; copy++) begin : gen_output
    fpf_output #(.NUM_ENGINES(2)) u_output (
      .clk(clk), .rst_n(rst_n),
      .res_valid({other_valid, res_valid[copy]}), .res_fit_ok({other_fit_ok, res_fit_ok[copy]}),
      .res_plane_a({other_plane_a, res_plane_a[copy]}), .res_center_depth({other_depth, res_center_depth[copy]}),
      .res_center_valid({other_center_valid, res_center_valid[copy]}),
      .res_center_threshold({other_threshold, res_center_threshold[copy]}),
      .res_markers({other_markers, res_markers[copy]}),
      .nofit_valid(nofit_valid), .nofit_markers(nofit_markers),
      .cfg_pass_limit(cfg_pass_limit), .cfg_replace_limit(cfg_replace_limit),
      .pix_out_valid(pixel[copy][0]), .pix_out_depth(pixel[copy][14:1]), .pix_out_code(pixel[copy][16:15]),
      .pix_out_sof(pixel[copy][17]), .pix_out_sol(pixel[copy][18]), .pix_out_eol(pixel[copy][19]),
      .pix_out_eof(pixel[copy][20])
    );
    assign pixel[copy][22:21] = {req_valid[copy], res_valid[copy]};
  end

  // Reset first, then every input is free. In scan mode the window loads in
  // every cycle, but the outputs are not specified there and leaving scan
  // mode resets the core, so the centre mutant is judged outside it.
  always @(*) begin
    if (!started)
      assume (!rst_n);
`ifdef CENTRE
    assume (!scan_mode);
`endif
    if (started)
      assert ({pixel[1], req_pass[1], req_moments[1]} == {pixel[0], req_pass[0], req_moments[0]});
  end

  // --------------------------------------------------------------------------
  // Invariants for the induction
  // --------------------------------------------------------------------------

  // Every register of the two engines is equal, except those that the
  // mutant changes, which are equal where they are used
`define BOTH(signal) (u_mutant.signal == u_original.signal)

  function automatic logic [2:0] bounded(input logic [2:0] row);
    bounded = row > 3'd4 ? 3'd4 : row;
  endfunction

  logic [1:0][20:0] decision;

  for (genvar copy = 0; copy < 2; copy++) begin : gen_decision
    assign decision[copy] = {gen_output[copy].u_output.decision_valid_q, gen_output[copy].u_output.decision_code_q,
                             gen_output[copy].u_output.decision_depth_q, gen_output[copy].u_output.decision_markers_q};
  end

  always @(*) begin
    if (started && rst_n) begin
      assert (decision[1] == decision[0]);
      assert (gen_output[1].u_output.token_valid_q == gen_output[0].u_output.token_valid_q);
      assert (gen_output[1].u_output.token_markers_q == gen_output[0].u_output.token_markers_q);
`ifdef INVALID
      for (int p = 0; p < 25; p++)
        assert (u_mutant.window_q[31 * p + 16 +: 15] == u_original.window_q[31 * p + 16 +: 15]
                && (!u_original.window_q[31 * p + 30]
                    || u_mutant.window_q[31 * p +: 16] == u_original.window_q[31 * p +: 16]));
`else
      assert (`BOTH(window_q));
`endif
      assert (`BOTH(markers_q) && `BOTH(sweep_pass_q) && `BOTH(final_pending_q));
      assert (`BOTH(offset_valid_q) && `BOTH(residual_valid_q) && `BOTH(select_valid_q) && `BOTH(select_plain_q));
      assert (`BOTH(product_valid_q) && `BOTH(accumulate_valid_q) && `BOTH(req_valid_q));
      assert (`BOTH(plane_a_q) && `BOTH(plane_b_q) && `BOTH(plane_c_q));
      assert (`BOTH(singular_q) && `BOTH(res_valid_q) && `BOTH(res_fit_ok_q));
      assert (`BOTH(sum_w_q) && `BOTH(sum_x_q) && `BOTH(sum_y_q) && `BOTH(sum_xx_q) && `BOTH(sum_xy_q));
      assert (`BOTH(sum_yy_q) && `BOTH(sum_z_q) && `BOTH(sum_xz_q) && `BOTH(sum_yz_q));
      for (int j = 0; j < 5; j++)
        assert (`BOTH(depth_q[j]));

`ifdef ROW
      assert (bounded(u_mutant.residual_row_q) == bounded(u_original.residual_row_q));
      assert (bounded(u_mutant.select_row_q) == bounded(u_original.select_row_q));
      assert (bounded(u_mutant.product_row_q) == bounded(u_original.product_row_q));
      assert (bounded(u_mutant.accumulate_row_q) == bounded(u_original.accumulate_row_q));
      if (u_original.residual_valid_q)
        assert (`BOTH(residual_row_q));
      if (u_original.select_valid_q || u_original.select_plain_q)
        assert (`BOTH(select_row_q));
      if (u_original.product_valid_q)
        assert (`BOTH(product_row_q));
      if (u_original.accumulate_valid_q)
        assert (`BOTH(accumulate_row_q));
`else
      assert (`BOTH(residual_row_q) && `BOTH(select_row_q) && `BOTH(product_row_q) && `BOTH(accumulate_row_q));
`endif

`ifdef OFFSET
      if (u_original.residual_valid_q)
        assert (`BOTH(row_offset_q));
      if (u_original.select_valid_q && !u_original.select_plain_q)
        for (int j = 0; j < 5; j++)
          assert (`BOTH(residual_q[j]));
      if (u_original.product_valid_q)
        for (int j = 0; j < 5; j++)
          assert (`BOTH(weight_q[j]));
      if (u_original.accumulate_valid_q)
        assert (`BOTH(row_w_q) && `BOTH(row_wx_q) && `BOTH(row_wxx_q) && `BOTH(row_wz_q) && `BOTH(row_wxz_q));
`else
      assert (`BOTH(row_offset_q));
      for (int j = 0; j < 5; j++)
        assert (`BOTH(residual_q[j]) && `BOTH(weight_q[j]));
      assert (`BOTH(row_w_q) && `BOTH(row_wx_q) && `BOTH(row_wxx_q) && `BOTH(row_wz_q) && `BOTH(row_wxz_q));
`endif

`ifdef CENTRE
      if (u_original.final_pending_q || u_original.res_valid_q)
        assert (`BOTH(res_center_depth_q) && `BOTH(res_center_valid_q) && `BOTH(res_center_threshold_q)
                && `BOTH(res_markers_q));
      if (u_original.final_pending_q && u_original.sweep_pass_q == 2'd2)
        assert (u_original.res_center_depth_q == u_original.center_depth
                && u_original.res_center_valid_q == u_original.valid_grid[2][2]
                && u_original.res_center_threshold_q == u_original.threshold_grid[2][2]
                && u_original.res_markers_q == u_original.markers_q);
`elsif INVALID
      assert (`BOTH(res_center_depth_q) && `BOTH(res_center_valid_q) && `BOTH(res_markers_q));
      if (u_original.res_center_valid_q)
        assert (`BOTH(res_center_threshold_q));
`else
      assert (`BOTH(res_center_depth_q) && `BOTH(res_center_valid_q) && `BOTH(res_center_threshold_q)
              && `BOTH(res_markers_q));
`endif
    end
  end

endmodule
