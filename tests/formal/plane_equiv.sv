// ----------------------------------------------------------------------------
// plane_equiv.sv  Fit engine against mutant 101 or 104
// ----------------------------------------------------------------------------

module plane_equiv #(
  parameter int MUTANT       = 101,
  parameter int HOLD         = 5,
  parameter bit OUTPUTS_ONLY = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic [31:0]  cfg_weights,
  input  logic         win_load,
  input  logic [774:0] win_points,
  input  logic [3:0]   win_markers,
  input  logic         rsp_valid,
  input  logic [60:0]  rsp_plane,
  input  logic [94:0]  product_shared,
  input  logic [94:0]  product_own,
  input  logic [19:0]  weight_shared,
  input  logic [19:0]  weight_own
);

  // Reset first, as the core reset does before any pixel
  reg   started = 1'b0;
  logic reset_in;
  always @(posedge clk)
    started <= 1'b1;
  assign reset_in = started && rst_n;

  // Plane hold as proved on the window former, engines and solver: after
  // rsp_valid in cycle r, no new plane in r + 1 to r + HOLD and no rsp_valid
  // in r + 1 to r + 6. The inputs are shaped to it rather than assumed,
  // because signal correspondence in ABC loses the assumptions once they are
  // folded into the property.
  reg [3:0]    since = 4'd15;
  reg [60:0]   held  = '0;
  logic        valid_in;
  logic [60:0] plane_in;

  assign valid_in = rsp_valid && since > 4'd6;
  assign plane_in = 32'(since) <= HOLD ? held : rsp_plane;

  always @(posedge clk) begin
    if (!reset_in) begin
      since <= 4'd15;
    end else if (valid_in) begin
      since <= 4'd1;
      held  <= plane_in;
    end else if (since != 4'd15) begin
      since <= since + 4'd1;
    end
  end

  // Both copies and their ports
  logic [1:0]          req_valid;
  logic [1:0][1:0]     req_pass;
  logic [1:0][131:0]   req_moments;
  logic [1:0]          res_valid;
  logic [1:0]          res_fit_ok;
  logic [1:0][19:0]    res_plane_a;
  logic [1:0][13:0]    res_center_depth;
  logic [1:0]          res_center_valid;
  logic [1:0][15:0]    res_center_threshold;
  logic [1:0][3:0]     res_markers;
  logic [1:0][1079:0]  fixed;
  logic [1:0][13:0]    valids;
  logic [1:0][19:0]    plane_b;
  logic [1:0][19:0]    plane_c;
  logic [1:0][114:0]   residual;
  logic [1:0][19:0]    weight;
  logic [1:0][65:0]    row;
  logic                fixed_equal;

  assign fixed_equal = fixed[0] == fixed[1];

  // Multiplier and weight table cut to free values, shared by both copies
  // while the cut logic sees equal values in both
  logic [94:0] product_mutant;
  logic [19:0] weight_mutant;

  assign product_mutant = fixed_equal && weight[0] == weight[1] ? product_shared : product_own;
  assign weight_mutant  = fixed_equal && residual[0] == residual[1] ? weight_shared : weight_own;


  fpf_engine_cut u_original (
    .clk(clk), .rst_n(reset_in), .scan_mode(scan_mode), .cfg_weights(cfg_weights),
    .win_load(win_load), .win_points(win_points), .win_markers(win_markers),
    .req_valid(req_valid[0]), .req_pass(req_pass[0]), .req_moments(req_moments[0]),
    .rsp_valid(valid_in), .rsp_plane(plane_in),
    .res_valid(res_valid[0]), .res_fit_ok(res_fit_ok[0]), .res_plane_a(res_plane_a[0]),
    .res_center_depth(res_center_depth[0]), .res_center_valid(res_center_valid[0]),
    .res_center_threshold(res_center_threshold[0]), .res_markers(res_markers[0]),
    .probe_fixed(fixed[0]), .probe_valids(valids[0]), .probe_b(plane_b[0]),
    .probe_c(plane_c[0]), .probe_residual(residual[0]), .probe_weight(weight[0]),
    .probe_row(row[0]), .cut_product(product_shared), .cut_weight(weight_shared)
  );

  if (MUTANT == 101) begin : gen_m101
    fpf_engine_m101_cut u_mutant (
      .clk(clk), .rst_n(reset_in), .scan_mode(scan_mode), .cfg_weights(cfg_weights),
      .win_load(win_load), .win_points(win_points), .win_markers(win_markers),
      .req_valid(req_valid[1]), .req_pass(req_pass[1]), .req_moments(req_moments[1]),
      .rsp_valid(valid_in), .rsp_plane(plane_in),
      .res_valid(res_valid[1]), .res_fit_ok(res_fit_ok[1]), .res_plane_a(res_plane_a[1]),
      .res_center_depth(res_center_depth[1]), .res_center_valid(res_center_valid[1]),
      .res_center_threshold(res_center_threshold[1]), .res_markers(res_markers[1]),
      .probe_fixed(fixed[1]), .probe_valids(valids[1]), .probe_b(plane_b[1]),
      .probe_c(plane_c[1]), .probe_residual(residual[1]), .probe_weight(weight[1]),
      .probe_row(row[1]), .cut_product(product_mutant), .cut_weight(weight_mutant)
    );
  end else begin : gen_m104
    fpf_engine_m104_cut u_mutant (
      .clk(clk), .rst_n(reset_in), .scan_mode(scan_mode), .cfg_weights(cfg_weights),
      .win_load(win_load), .win_points(win_points), .win_markers(win_markers),
      .req_valid(req_valid[1]), .req_pass(req_pass[1]), .req_moments(req_moments[1]),
      .rsp_valid(valid_in), .rsp_plane(plane_in),
      .res_valid(res_valid[1]), .res_fit_ok(res_fit_ok[1]), .res_plane_a(res_plane_a[1]),
      .res_center_depth(res_center_depth[1]), .res_center_valid(res_center_valid[1]),
      .res_center_threshold(res_center_threshold[1]), .res_markers(res_markers[1]),
      .probe_fixed(fixed[1]), .probe_valids(valids[1]), .probe_b(plane_b[1]),
      .probe_c(plane_c[1]), .probe_residual(residual[1]), .probe_weight(weight[1]),
      .probe_row(row[1]), .cut_product(product_mutant), .cut_weight(weight_mutant)
    );
  end

  // Probe fields
  logic       offset_valid;
  logic       residual_valid;
  logic [2:0] residual_row;
  logic       select_valid;
  logic       select_plain;
  logic       product_valid;
  logic       accumulate_valid;
  logic       check;

  assign offset_valid     = valids[0][13];
  assign residual_valid   = valids[0][12];
  assign residual_row     = valids[0][11:9];
  assign select_valid     = valids[0][8];
  assign select_plain     = valids[0][7];
  assign product_valid    = valids[0][6];
  assign accumulate_valid = valids[0][5];
  assign check            = reset_in;

  // Every output port in every cycle
  always @(*) begin
    if (check) begin
      assert (req_valid[0] == req_valid[1]);
      assert (req_pass[0] == req_pass[1]);
      assert (req_moments[0] == req_moments[1]);
      assert (res_valid[0] == res_valid[1]);
      assert (res_fit_ok[0] == res_fit_ok[1]);
      assert (res_plane_a[0] == res_plane_a[1]);
      assert (res_center_depth[0] == res_center_depth[1]);
      assert (res_center_valid[0] == res_center_valid[1]);
      assert (res_center_threshold[0] == res_center_threshold[1]);
      assert (res_markers[0] == res_markers[1]);
    end
  end

  // Strengthening invariants. The sweep runs in step with the hold window,
  // and the copies differ only in the mutated register and in the stages
  // that their valid bits mark as not consumed.
  if (!OUTPUTS_ONLY) begin : gen_invariants
    always @(*) begin
      if (check) begin
        assert (fixed[0] == fixed[1]);
        assert (valids[0] == valids[1]);

        if (offset_valid)
          assert (since == 4'd1);
        if (residual_valid) begin
          assert (residual_row <= 3'd4);
          assert (since == 4'(residual_row) + 4'd2);
        end
        if (since >= 4'd1 && since <= 4'd6) begin
          assert (plane_b[0] == held[39:20]);
          assert (plane_c[0] == held[19:0]);
        end

        if (MUTANT == 101) begin
          assert (plane_c[0] == plane_c[1]);
          if (since >= 4'd2 && since <= 4'd6)
            assert (plane_b[0] == plane_b[1]);
          if (select_valid && !select_plain)
            assert (residual[0] == residual[1]);
          if (product_valid)
            assert (weight[0] == weight[1]);
          if (accumulate_valid)
            assert (row[0] == row[1]);
        end else begin
          assert (plane_b[0] == plane_b[1]);
          if (since >= 4'd1 && since <= 4'd6)
            assert (plane_c[0] == plane_c[1]);
          assert (residual[0] == residual[1]);
          assert (weight[0] == weight[1]);
          assert (row[0] == row[1]);
        end
      end
    end
  end

endmodule
