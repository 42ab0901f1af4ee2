// ----------------------------------------------------------------------------
// solver_order.sv  Solver request order against an unloaded entry pass
// ----------------------------------------------------------------------------

module solver_order (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       req_valid,
  input  logic [1:0][1:0]  req_pass,
  input  logic [1:0][131:0] req_moments
);

  // Reset first, as the core reset does before any pixel
  reg started = 1'b0;
  always @(posedge clk)
    started <= 1'b1;
  always @(*)
    if (!started)
      assume (!rst_n);

  // An engine requests in slot cycles 7, 27 and 47 and its next slot starts
  // 48 cycles after the last, so its requests are at least 8 cycles apart
  for (genvar e = 0; e < 2; e++) begin : gen_spacing
    reg [3:0] since = 4'd15;
    always @(posedge clk) begin
      if (!rst_n) begin
        since <= 4'd15;
      end else if (req_valid[e]) begin
        since <= 4'd1;
      end else if (since != 4'd15) begin
        since <= since + 4'd1;
      end
    end
    always @(*)
      if (rst_n && since < 4'd8)
        assume (!req_valid[e]);
  end

  logic [1:0]       rsp_valid_o;
  logic [1:0]       rsp_valid_m;
  logic             core_valid_o;
  logic             core_valid_m;
  logic [1:0]       core_engine_o;
  logic [1:0]       core_engine_m;
  logic [131:0]     core_moments_o;
  logic [131:0]     core_moments_m;

  fpf_solver_probe #(.NUM_ENGINES(2)) u_original (
    .clk(clk), .rst_n(rst_n), .cfg_min_support('0), .cfg_det_floor('0),
    .req_valid(req_valid), .req_pass(req_pass), .req_moments(req_moments),
    .rsp_valid(rsp_valid_o), .rsp_plane(),
    .probe_valid(core_valid_o), .probe_engine(core_engine_o), .probe_moments(core_moments_o)
  );

`ifdef MOMENTS
  fpf_solver_m100x_probe #(.NUM_ENGINES(2)) u_mutant (
`elsif INVERTED
  fpf_solver_m104_probe #(.NUM_ENGINES(2)) u_mutant (
`else
  fpf_solver_m100_probe #(.NUM_ENGINES(2)) u_mutant (
`endif
    .clk(clk), .rst_n(rst_n), .cfg_min_support('0), .cfg_det_floor('0),
    .req_valid(req_valid), .req_pass(req_pass), .req_moments(req_moments),
    .rsp_valid(rsp_valid_m), .rsp_plane(),
    .probe_valid(core_valid_m), .probe_engine(core_engine_m), .probe_moments(core_moments_m)
  );

  // The core sees the same requests in the same cycles, so it returns the
  // same planes at the same times
  always @(*) begin
    if (started && rst_n) begin
      assert (rsp_valid_o == rsp_valid_m);
      assert (core_valid_o == core_valid_m);
      assert (core_engine_o == core_engine_m);
      assert (core_moments_o == core_moments_m);
    end
  end

endmodule
