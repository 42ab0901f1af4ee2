// ----------------------------------------------------------------------------
// engine_shadow.sv  Fit engine against mutants of its control registers
// ----------------------------------------------------------------------------

// Each mutant here changes the next value of registers that the engine
// reads in few places. The mutant's copies of those registers are kept
// beside one engine, fed from its own signals, and each place that reads
// them is shown to see the original's value. Everything else in the mutant
// is the original's logic on the same values.
module engine_shadow (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic [31:0]  cfg_weights,
  input  logic         win_load,
  input  logic [774:0] win_points,
  input  logic [24:0][15:0] free_thresholds,
  input  logic [3:0]   win_markers,
  input  logic         rsp_valid,
  input  logic [60:0]  rsp_plane
);

  reg started = 1'b0;
  always @(posedge clk)
    started <= 1'b1;

  fpf_engine_enable u_engine (
    .clk(clk), .rst_n(rst_n), .scan_mode(scan_mode), .cfg_weights(cfg_weights),
    .win_load(win_load), .win_points(win_points), .win_markers(win_markers),
    .req_valid(), .req_pass(), .req_moments(),
    .rsp_valid(rsp_valid), .rsp_plane(rsp_plane),
    .res_valid(), .res_fit_ok(), .res_plane_a(), .res_center_depth(), .res_center_valid(),
    .res_center_threshold(), .res_markers(), .cut_product('0)
  );

  function automatic logic [2:0] bounded(input logic [2:0] row);
    bounded = row > 3'd4 ? 3'd4 : row;
  endfunction

  always @(*)
    if (!started)
      assume (!rst_n);

`ifdef CENTRE
  // --------------------------------------------------------------------------
  // Result centre and markers, read by the output unit only with res_valid
  // --------------------------------------------------------------------------
  logic [34:0] centre_m;
  logic [34:0] centre_o;
  logic [34:0] centre_now;
  logic        centre_load;

  assign centre_o   = {u_engine.res_center_depth_q, u_engine.res_center_valid_q,
                       u_engine.res_center_threshold_q, u_engine.res_markers_q};
  assign centre_now = {u_engine.center_depth, u_engine.valid_grid[2][2],
                       u_engine.threshold_grid[2][2], u_engine.markers_q};
`ifdef ALWAYS
  assign centre_load = 1'b1;
`else
  assign centre_load = u_engine.sweep_pass_q == 2'd2;
`endif

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      centre_m <= '0;
    else if (centre_load)
      centre_m <= centre_now;

  // Outputs in scan mode are not specified, and leaving it resets the core
  always @(*) begin
    assume (!scan_mode);
    if (started && rst_n) begin
      if (u_engine.res_valid_q)
        assert (centre_m == centre_o);
      if (u_engine.final_pending_q)
        assert (centre_m == centre_o);
      if (u_engine.final_pending_q && u_engine.sweep_pass_q == 2'd2)
        assert (centre_o == centre_now);
    end
  end
`endif

`ifdef ROW
  // --------------------------------------------------------------------------
  // Row indices of the residual sweep and the stages behind it
  // --------------------------------------------------------------------------
  logic [2:0] residual_row_m;
  logic [2:0] select_row_m;
  logic [2:0] product_row_m;
  logic [2:0] accumulate_row_m;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_row_m   <= '0;
      select_row_m     <= '0;
      product_row_m    <= '0;
      accumulate_row_m <= '0;
    end else begin
      if (u_engine.offset_valid_q)
        residual_row_m <= '0;
      else if (u_engine.residual_valid_q)
        if (residual_row_m == 3'd4)
`ifdef STEP
          residual_row_m <= residual_row_m;
`else
          residual_row_m <= residual_row_m | 3'd2;
`endif
        else
`ifdef STEP
          residual_row_m <= (residual_row_m + 3'd1) | 3'd2;
`else
          residual_row_m <= residual_row_m + 3'd1;
`endif
      if (win_load)
        select_row_m <= '0;
      else if (u_engine.select_plain_q && select_row_m != 3'd4)
        select_row_m <= select_row_m + 3'd1;
      else
        select_row_m <= residual_row_m;
      product_row_m    <= select_row_m;
      accumulate_row_m <= product_row_m;
    end
  end

  // The residual and select stages read the rows bounded, the select stage
  // also the plain step, and the accumulate stage its row while valid
  always @(*) begin
    if (started && rst_n) begin
      assert (bounded(residual_row_m) == bounded(u_engine.residual_row_q));
      assert (bounded(select_row_m) == bounded(u_engine.select_row_q));
      assert (bounded(product_row_m) == bounded(u_engine.product_row_q));
      assert (bounded(accumulate_row_m) == bounded(u_engine.accumulate_row_q));
      if (u_engine.residual_valid_q)
        assert (residual_row_m == u_engine.residual_row_q);
      if (u_engine.select_plain_q || u_engine.select_valid_q)
        assert (select_row_m == u_engine.select_row_q);
      if (u_engine.product_valid_q)
        assert (product_row_m == u_engine.product_row_q);
      if (u_engine.accumulate_valid_q)
        assert (accumulate_row_m == u_engine.accumulate_row_q);
    end
  end
`endif

`ifdef OFFSET
  // --------------------------------------------------------------------------
  // Row offset, read by the residual stage, whose result the weight stage
  // reads in the next cycle only after a cycle of the residual sweep
  // --------------------------------------------------------------------------
  logic signed [22:0] row_offset_m;
  logic               offset_load;
  logic               offset_late = 1'b0;

  always @(posedge clk)
    offset_late <= u_engine.offset_valid_q;

`ifdef LATE
  assign offset_load = offset_late;
`else
  assign offset_load = u_engine.offset_valid_q;
`endif

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      row_offset_m <= '0;
    else if (offset_load)
      row_offset_m <= $signed({5'b0, u_engine.center_depth, 4'b0}) + 23'(u_engine.plane_a_q)
                    - (23'(u_engine.plane_c_q) <<< 1);
    else
      row_offset_m <= row_offset_m + 23'(u_engine.plane_c_q);

  always @(*)
    if (started && rst_n && u_engine.residual_valid_q)
      assert (row_offset_m == u_engine.row_offset_q);
`endif

`ifdef INVALID
  // --------------------------------------------------------------------------
  // Thresholds, of an invalid point free in the mutant (any valid point in
  // the check that must fail), read by the weight stage and the result
  // --------------------------------------------------------------------------
`ifdef VALID
  localparam logic CHANGED = 1'b1;
`else
  localparam logic CHANGED = 1'b0;
`endif

  logic [24:0][15:0] thresholds_m;
  logic [15:0]       centre_threshold_m;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      thresholds_m <= '0;
    else if (win_load || scan_mode)
      for (int p = 0; p < 25; p++)
        thresholds_m[p] <= win_points[31 * p + 30] == CHANGED ? free_thresholds[p] : win_points[31 * p +: 16];

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      centre_threshold_m <= '0;
    else if (u_engine.request_issue && u_engine.sweep_pass_q == 2'd2)
      centre_threshold_m <= thresholds_m[12];

  // The weight stage reads a threshold only for a valid point, and the
  // output unit the centre's only for a valid centre
  always @(*) begin
    if (started && rst_n) begin
      for (int p = 0; p < 25; p++)
        if (u_engine.window_q[31 * p + 30])
          assert (thresholds_m[p] == u_engine.window_q[31 * p +: 16]);
      for (int j = 0; j < 5; j++)
        if (u_engine.select_valids[j])
          assert (thresholds_m[5 * u_engine.select_row + j] == u_engine.select_thresholds[j]);
      if (u_engine.res_center_valid_q)
        assert (centre_threshold_m == u_engine.res_center_threshold_q);
    end
  end
`endif

endmodule
