// ----------------------------------------------------------------------------
// fpf_engine.sv  Fit engine, three weighted plane fits per window
// ----------------------------------------------------------------------------

module fpf_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic [31:0]  cfg_weights,
  input  logic         win_load,
  input  logic [774:0] win_points,
  input  logic [3:0]   win_markers,
  output logic         req_valid,
  output logic [1:0]   req_pass,
  output logic [131:0] req_moments,
  input  logic         rsp_valid,
  input  logic [60:0]  rsp_plane,
  output logic         res_valid,
  output logic         res_fit_ok,
  output logic [19:0]  res_plane_a,
  output logic [13:0]  res_center_depth,
  output logic         res_center_valid,
  output logic [15:0]  res_center_threshold,
  output logic [3:0]   res_markers
);

  localparam logic [2:0] LAST_ROW = 3'd4;

  // --------------------------------------------------------------------------
  // Window register
  // --------------------------------------------------------------------------
  logic         window_clk;
  logic [774:0] window_q;
  logic [3:0]   markers_q;

  fpf_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (win_load),
    .test_enable (scan_mode),
    .gclk        (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_q  <= '0;
      markers_q <= '0;
    end else begin
      window_q  <= win_points;
      markers_q <= win_markers;
    end
  end

  // Points by row and column
  logic [4:0][4:0][13:0] depth_grid;
  logic [4:0][4:0][15:0] threshold_grid;
  logic [4:0][4:0]       valid_grid;
  logic [13:0]           center_depth;

  for (genvar p = 0; p < 25; p++) begin : g_point
    assign valid_grid[p / 5][p % 5]     = window_q[31 * p + 30];
    assign depth_grid[p / 5][p % 5]     = window_q[31 * p + 16 +: 14];
    assign threshold_grid[p / 5][p % 5] = window_q[31 * p +: 16];
  end

  assign center_depth = depth_grid[2][2];

  // Row index 5 to 7 never occurs and selects the last row
  function automatic logic [2:0] bounded_row(input logic [2:0] row);
    bounded_row = row > LAST_ROW ? LAST_ROW : row;
  endfunction

  // Value times the position (index - 2) of a row or column
  function automatic logic signed [22:0] times_position(
    input logic signed [22:0] value,
    input logic [2:0]         index
  );
    case (index)
      3'd0:    times_position = -(value <<< 1);
      3'd1:    times_position = -value;
      3'd2:    times_position = '0;
      3'd3:    times_position = value;
      default: times_position = value <<< 1;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Sweep control
  // --------------------------------------------------------------------------
  // Pass 0 enters at the select stage in slot cycle 0. Passes 1 and 2 spend
  // the cycle after their plane arrives on the row offset and enter at the
  // residual stage one cycle later.
  logic       plane_start;
  logic       request_issue;
  logic       final_pending_q;
  logic [1:0] sweep_pass_q;
  logic       offset_valid_q;
  logic       residual_valid_q;
  logic [2:0] residual_row_q;
  logic       select_valid_q;
  logic       select_plain_q;
  logic [2:0] select_row_q;
  logic       product_valid_q;
  logic [2:0] product_row_q;
  logic       accumulate_valid_q;
  logic [2:0] accumulate_row_q;

  assign plane_start   = rsp_valid && !final_pending_q;
  assign request_issue = accumulate_valid_q && accumulate_row_q == LAST_ROW;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_pass_q <= '0;
    end else if (win_load) begin
      sweep_pass_q <= 2'd0;
    end else if (plane_start) begin
      sweep_pass_q <= sweep_pass_q + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_valid_q   <= 1'b0;
      residual_valid_q <= 1'b0;
      residual_row_q   <= '0;
    end else begin
      offset_valid_q <= plane_start;
      if (offset_valid_q) begin
        residual_valid_q <= 1'b1;
        residual_row_q   <= '0;
      end else if (residual_valid_q) begin
        if (residual_row_q == LAST_ROW) begin
          residual_valid_q <= 1'b0;
        end else begin
          residual_row_q <= residual_row_q + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid_q <= 1'b0;
      select_plain_q <= 1'b0;
      select_row_q   <= '0;
    end else if (win_load) begin
      select_valid_q <= 1'b1;
      select_plain_q <= 1'b1;
      select_row_q   <= '0;
    end else if (select_plain_q && select_row_q != LAST_ROW) begin
      select_row_q <= select_row_q + 3'd1;
    end else begin
      select_valid_q <= residual_valid_q;
      select_plain_q <= 1'b0;
      select_row_q   <= residual_row_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid_q    <= 1'b0;
      product_row_q      <= '0;
      accumulate_valid_q <= 1'b0;
      accumulate_row_q   <= '0;
    end else begin
      product_valid_q    <= select_valid_q;
      product_row_q      <= select_row_q;
      accumulate_valid_q <= product_valid_q;
      accumulate_row_q   <= product_row_q;
    end
  end

  // --------------------------------------------------------------------------
  // Plane register and row offset
  // --------------------------------------------------------------------------
  logic signed [19:0] plane_a_q;
  logic signed [19:0] plane_b_q;
  logic signed [19:0] plane_c_q;
  logic signed [22:0] row_offset_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plane_a_q <= '0;
      plane_b_q <= '0;
      plane_c_q <= '0;
    end else if (rsp_valid) begin
      plane_a_q <= rsp_plane[59:40];
      plane_b_q <= rsp_plane[39:20];
      plane_c_q <= rsp_plane[19:0];
    end
  end

  // The row offset 16 d_c + a + c y starts at y = -2 and steps by c per row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_offset_q <= '0;
    end else if (offset_valid_q) begin
      row_offset_q <= $signed({5'b0, center_depth, 4'b0}) + 23'(plane_a_q) - (23'(plane_c_q) <<< 1);
    end else if (residual_valid_q) begin
      row_offset_q <= row_offset_q + 23'(plane_c_q);
    end
  end

  // --------------------------------------------------------------------------
  // Residual stage
  // --------------------------------------------------------------------------
  logic [4:0][13:0]   residual_depths;
  logic signed [22:0] residual_q [5];

  // The row index is a signal of its own, not a call inside the index,
  // because a simulator built for line coverage can mistake the call for a
  // side effect and select the wrong row.
  logic [2:0] residual_row;

  assign residual_row    = bounded_row(residual_row_q);
  assign residual_depths = depth_grid[residual_row];

  for (genvar j = 0; j < 5; j++) begin : g_residual
    logic signed [22:0] residual;

    assign residual = $signed({5'b0, residual_depths[j], 4'b0}) - row_offset_q
                    - times_position(23'(plane_b_q), 3'(j));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        residual_q[j] <= '0;
      end else begin
        residual_q[j] <= residual;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Select and weight stage
  // --------------------------------------------------------------------------
  logic [4:0][13:0]   select_depths;
  logic [4:0][15:0]   select_thresholds;
  logic [4:0]         select_valids;
  logic [3:0]         weight_q [5];
  logic signed [14:0] depth_q [5];

  logic [2:0] select_row;

  assign select_row        = bounded_row(select_row_q);
  assign select_depths     = depth_grid[select_row];
  assign select_thresholds = threshold_grid[select_row];
  assign select_valids     = valid_grid[select_row];

  for (genvar j = 0; j < 5; j++) begin : g_weight
    logic [15:0] threshold;
    logic [17:0] threshold3;
    logic [21:0] magnitude;
    logic [18:0] eighth;
    logic [6:0]  exceeds;
    logic [7:0]  interval;
    logic [3:0]  weight;

    // |r| stays below 2^22 (at most 2,883,568) for any plane in range
    assign threshold  = select_thresholds[j];
    assign threshold3 = 18'(threshold) + 18'({threshold, 1'b0});
    assign magnitude  = residual_q[j][22] ? 22'(-residual_q[j]) : 22'(residual_q[j]);
    assign eighth     = 19'(magnitude >> 3);

    // |r| >= 8 M t is tested as (|r| >> 3 >> s) >= t or 3t, which is exact
    // because 8 M t is a multiple of 2^(s + 3)
    assign exceeds[0] = eighth >= 19'(threshold);
    assign exceeds[1] = eighth[18:1] >= 18'(threshold);
    assign exceeds[2] = eighth >= 19'(threshold3);
    assign exceeds[3] = eighth[18:2] >= 17'(threshold);
    assign exceeds[4] = eighth[18:1] >= threshold3;
    assign exceeds[5] = eighth[18:3] >= threshold;
    assign exceeds[6] = 18'(eighth[18:2]) >= threshold3;

    // The comparisons form a thermometer code, so interval q is one-hot
    assign interval[0] = !exceeds[0];
    for (genvar q = 1; q < 7; q++) begin : g_interval
      assign interval[q] = exceeds[q - 1] && !exceeds[q];
    end
    assign interval[7] = exceeds[6];

    always_comb begin
      weight = '0;
      for (int q = 0; q < 8; q++) begin
        weight = weight | ({4{interval[q]}} & cfg_weights[4 * q +: 4]);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        weight_q[j] <= '0;
        depth_q[j]  <= '0;
      end else begin
        if (!select_valids[j]) begin
          weight_q[j] <= 4'd0;
        end else if (select_plain_q) begin
          weight_q[j] <= 4'd15;
        end else begin
          weight_q[j] <= weight;
        end
        depth_q[j] <= $signed({1'b0, select_depths[j]}) - $signed({1'b0, center_depth});
      end
    end
  end

  // --------------------------------------------------------------------------
  // Product stage
  // --------------------------------------------------------------------------
  logic signed [18:0] product [5];
  logic [6:0]         row_w_q;
  logic signed [6:0]  row_wx_q;
  logic [7:0]         row_wxx_q;
  logic signed [21:0] row_wz_q;
  logic signed [21:0] row_wxz_q;

  for (genvar j = 0; j < 5; j++) begin : g_product
    assign product[j] = $signed({1'b0, weight_q[j]}) * depth_q[j];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_w_q   <= '0;
      row_wx_q  <= '0;
      row_wxx_q <= '0;
      row_wz_q  <= '0;
      row_wxz_q <= '0;
    end else begin
      row_w_q   <= 7'(weight_q[0]) + 7'(weight_q[1]) + 7'(weight_q[2]) + 7'(weight_q[3])
                 + 7'(weight_q[4]);
      row_wx_q  <= ($signed({3'b0, weight_q[4]}) <<< 1) - ($signed({3'b0, weight_q[0]}) <<< 1)
                 + $signed({3'b0, weight_q[3]}) - $signed({3'b0, weight_q[1]});
      row_wxx_q <= (8'(weight_q[0]) << 2) + (8'(weight_q[4]) << 2) + 8'(weight_q[1])
                 + 8'(weight_q[3]);
      row_wz_q  <= 22'(product[0]) + 22'(product[1]) + 22'(product[2]) + 22'(product[3])
                 + 22'(product[4]);
      row_wxz_q <= (22'(product[4]) <<< 1) - (22'(product[0]) <<< 1) + 22'(product[3])
                 - 22'(product[1]);
    end
  end

  // --------------------------------------------------------------------------
  // Accumulate stage
  // --------------------------------------------------------------------------
  logic               first_row;
  logic [8:0]         sum_w_q;
  logic signed [9:0]  sum_x_q;
  logic signed [9:0]  sum_y_q;
  logic [9:0]         sum_xx_q;
  logic signed [10:0] sum_xy_q;
  logic [9:0]         sum_yy_q;
  logic signed [23:0] sum_z_q;
  logic signed [23:0] sum_xz_q;
  logic signed [23:0] sum_yz_q;
  logic signed [8:0]  row_wy;
  logic signed [8:0]  row_wxy;
  logic [8:0]         row_wyy;
  logic signed [22:0] row_wyz;

  assign first_row = accumulate_row_q == 3'd0;

  always_comb begin
    case (accumulate_row_q)
      3'd0: begin
        row_wy  = -($signed({2'b0, row_w_q}) <<< 1);
        row_wxy = -(9'(row_wx_q) <<< 1);
        row_wyy = 9'(row_w_q) << 2;
        row_wyz = -(23'(row_wz_q) <<< 1);
      end
      3'd1: begin
        row_wy  = -$signed({2'b0, row_w_q});
        row_wxy = -9'(row_wx_q);
        row_wyy = 9'(row_w_q);
        row_wyz = -23'(row_wz_q);
      end
      3'd2: begin
        row_wy  = '0;
        row_wxy = '0;
        row_wyy = '0;
        row_wyz = '0;
      end
      3'd3: begin
        row_wy  = $signed({2'b0, row_w_q});
        row_wxy = 9'(row_wx_q);
        row_wyy = 9'(row_w_q);
        row_wyz = 23'(row_wz_q);
      end
      default: begin
        row_wy  = $signed({2'b0, row_w_q}) <<< 1;
        row_wxy = 9'(row_wx_q) <<< 1;
        row_wyy = 9'(row_w_q) << 2;
        row_wyz = 23'(row_wz_q) <<< 1;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_w_q  <= '0;
      sum_x_q  <= '0;
      sum_y_q  <= '0;
      sum_xx_q <= '0;
      sum_xy_q <= '0;
      sum_yy_q <= '0;
      sum_z_q  <= '0;
      sum_xz_q <= '0;
      sum_yz_q <= '0;
    end else if (accumulate_valid_q) begin
      sum_w_q  <= (first_row ? 9'd0 : sum_w_q) + 9'(row_w_q);
      sum_x_q  <= (first_row ? 10'sd0 : sum_x_q) + 10'(row_wx_q);
      sum_y_q  <= (first_row ? 10'sd0 : sum_y_q) + 10'(row_wy);
      sum_xx_q <= (first_row ? 10'd0 : sum_xx_q) + 10'(row_wxx_q);
      sum_xy_q <= (first_row ? 11'sd0 : sum_xy_q) + 11'(row_wxy);
      sum_yy_q <= (first_row ? 10'd0 : sum_yy_q) + 10'(row_wyy);
      sum_z_q  <= (first_row ? 24'sd0 : sum_z_q) + 24'(row_wz_q);
      sum_xz_q <= (first_row ? 24'sd0 : sum_xz_q) + 24'(row_wxz_q);
      sum_yz_q <= (first_row ? 24'sd0 : sum_yz_q) + 24'(row_wyz);
    end
  end

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------
  logic req_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid_q     <= 1'b0;
      final_pending_q <= 1'b0;
    end else begin
      req_valid_q <= request_issue;
      if (request_issue && sweep_pass_q == 2'd2) begin
        final_pending_q <= 1'b1;
      end else if (rsp_valid) begin
        final_pending_q <= 1'b0;
      end
    end
  end

  assign req_valid   = req_valid_q;
  assign req_pass    = sweep_pass_q;
  assign req_moments = {sum_w_q, sum_x_q, sum_y_q, sum_xx_q, sum_xy_q, sum_yy_q,
                        sum_z_q, sum_xz_q, sum_yz_q};

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------
  // The center and markers are copied when the last request is issued,
  // because the next window can be loaded before the final plane returns.
  logic        singular_q;
  logic        res_valid_q;
  logic        res_fit_ok_q;
  logic [13:0] res_center_depth_q;
  logic        res_center_valid_q;
  logic [15:0] res_center_threshold_q;
  logic [3:0]  res_markers_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      singular_q   <= 1'b0;
      res_valid_q  <= 1'b0;
      res_fit_ok_q <= 1'b0;
    end else begin
      res_valid_q <= rsp_valid && final_pending_q;
      if (rsp_valid) begin
        if (final_pending_q) begin
          res_fit_ok_q <= !singular_q && !rsp_plane[60];
        end else if (sweep_pass_q == 2'd0) begin
          singular_q <= rsp_plane[60];
        end else begin
          singular_q <= singular_q || rsp_plane[60];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_center_depth_q     <= '0;
      res_center_valid_q     <= 1'b0;
      res_center_threshold_q <= '0;
      res_markers_q          <= '0;
    end else if (request_issue && sweep_pass_q == 2'd2) begin
      res_center_depth_q     <= center_depth;
      res_center_valid_q     <= valid_grid[2][2];
      res_center_threshold_q <= threshold_grid[2][2];
      res_markers_q          <= markers_q;
    end
  end

  assign res_valid            = res_valid_q;
  assign res_fit_ok           = res_fit_ok_q;
  assign res_plane_a          = plane_a_q;
  assign res_center_depth     = res_center_depth_q;
  assign res_center_valid     = res_center_valid_q;
  assign res_center_threshold = res_center_threshold_q;
  assign res_markers          = res_markers_q;

endmodule
