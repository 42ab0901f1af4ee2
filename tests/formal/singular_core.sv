// ----------------------------------------------------------------------------
// singular_core.sv  Solver core against any singular plane constant
// ----------------------------------------------------------------------------

module singular_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [8:0]   cfg_min_support,
  input  logic [15:0]  cfg_det_floor,
  input  logic         in_valid,
  input  logic [1:0]   in_engine,
  input  logic [131:0] in_moments,
  input  logic [59:0]  free_plane
);

  reg started = 1'b0;
  always @(posedge clk)
    started <= 1'b1;

  logic        out_valid;
  logic [1:0]  out_engine;
  logic [60:0] out_plane;
  logic [60:0] out_plane_free;

  fpf_solver_core_plane #(.SHARED(`SHARED)) u_core (
    .clk(clk), .rst_n(rst_n), .cfg_min_support(cfg_min_support), .cfg_det_floor(cfg_det_floor),
    .in_valid(in_valid), .in_engine(in_engine), .in_moments(in_moments),
    .out_valid(out_valid), .out_engine(out_engine), .out_plane(out_plane),
    .free_plane(free_plane), .out_plane_free(out_plane_free)
  );

  // The mutant's plane differs only in bits 59 to 0 of a plane with bit 60
  // set. The check that must fail compares every plane.
  always @(*) begin
    if (!started)
      assume (!rst_n);
    if (started && rst_n && out_valid) begin
`ifdef ANY_PLANE
      assert (out_plane_free == out_plane);
`else
      assert (out_plane_free[60] == out_plane[60]);
      if (!out_plane[60])
        assert (out_plane_free == out_plane);
`endif
    end
  end

endmodule
