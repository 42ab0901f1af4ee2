// ----------------------------------------------------------------------------
// engine_result.sv  Fit engine against a result center taken in all of pass 2
// ----------------------------------------------------------------------------

module engine_result (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic [31:0]  cfg_weights,
  input  logic         win_load,
  input  logic [774:0] win_points,
  input  logic [3:0]   win_markers,
  input  logic [60:0]  rsp_plane
);

  // Reset first, as the core reset does before any pixel
  reg started = 1'b0;
  always @(posedge clk)
    started <= 1'b1;
  always @(*)
    if (!started)
      assume (!rst_n);

  // Windows come at least 48 cycles apart, the slot of one engine
  reg [5:0] since_load = 6'd63;
  always @(posedge clk) begin
    if (!rst_n) begin
      since_load <= 6'd63;
    end else if (win_load) begin
      since_load <= 6'd1;
    end else if (since_load != 6'd63) begin
      since_load <= since_load + 6'd1;
    end
  end
  always @(*)
    if (rst_n && since_load < 6'd48)
      assume (!win_load);

  // Every result returns exactly 10 cycles after its request
  logic [1:0]  req_valid;
  reg   [9:0]  round_trip = '0;
  logic        rsp_valid;

  always @(posedge clk)
    round_trip <= rst_n ? {round_trip[8:0], req_valid[0]} : '0;
  assign rsp_valid = round_trip[9];

  logic [1:0][1:0]   req_pass;
  logic [1:0][131:0] req_moments;
  logic [1:0]        res_valid;
  logic [1:0]        res_fit_ok;
  logic [1:0][19:0]  res_plane_a;
  logic [1:0][13:0]  res_center_depth;
  logic [1:0]        res_center_valid;
  logic [1:0][15:0]  res_center_threshold;
  logic [1:0][3:0]   res_markers;

  fpf_engine u_original (
    .clk(clk), .rst_n(rst_n), .scan_mode(scan_mode), .cfg_weights(cfg_weights),
    .win_load(win_load), .win_points(win_points), .win_markers(win_markers),
    .req_valid(req_valid[0]), .req_pass(req_pass[0]), .req_moments(req_moments[0]),
    .rsp_valid(rsp_valid), .rsp_plane(rsp_plane),
    .res_valid(res_valid[0]), .res_fit_ok(res_fit_ok[0]), .res_plane_a(res_plane_a[0]),
    .res_center_depth(res_center_depth[0]), .res_center_valid(res_center_valid[0]),
    .res_center_threshold(res_center_threshold[0]), .res_markers(res_markers[0])
  );

`ifndef PASS1
  fpf_engine_m111 u_mutant (
`else
  fpf_engine_m111x u_mutant (
`endif
    .clk(clk), .rst_n(rst_n), .scan_mode(scan_mode), .cfg_weights(cfg_weights),
    .win_load(win_load), .win_points(win_points), .win_markers(win_markers),
    .req_valid(req_valid[1]), .req_pass(req_pass[1]), .req_moments(req_moments[1]),
    .rsp_valid(rsp_valid), .rsp_plane(rsp_plane),
    .res_valid(res_valid[1]), .res_fit_ok(res_fit_ok[1]), .res_plane_a(res_plane_a[1]),
    .res_center_depth(res_center_depth[1]), .res_center_valid(res_center_valid[1]),
    .res_center_threshold(res_center_threshold[1]), .res_markers(res_markers[1])
  );

  // The output unit reads the center, threshold and markers only with
  // res_valid, and the other ports in every cycle
  always @(*) begin
    if (started && rst_n) begin
      assert (req_valid[0] == req_valid[1]);
      assert (req_pass[0] == req_pass[1]);
      assert (req_moments[0] == req_moments[1]);
      assert (res_valid[0] == res_valid[1]);
      assert (res_fit_ok[0] == res_fit_ok[1]);
      assert (res_plane_a[0] == res_plane_a[1]);
      if (res_valid[0]) begin
        assert (res_center_depth[0] == res_center_depth[1]);
        assert (res_center_valid[0] == res_center_valid[1]);
        assert (res_center_threshold[0] == res_center_threshold[1]);
        assert (res_markers[0] == res_markers[1]);
      end
    end
  end

endmodule
