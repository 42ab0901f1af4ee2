// ----------------------------------------------------------------------------
// solver_return16.sv  Three engines' results against a changed order
// ----------------------------------------------------------------------------

module solver_return16 (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [2:0]        req_valid,
  input  logic [2:0][1:0]   req_pass,
  input  logic [2:0][131:0] req_moments,
  input  logic [2:0][1:0]   free_pass
);

  // Reset first, as the core reset does before any pixel
  reg started = 1'b0;
  always @(posedge clk)
    started <= 1'b1;
  always @(*)
    if (!started)
      assume (!rst_n);

  // Requests of one engine at least 8 cycles apart (slot cycle 47, then
  // cycle 7 of the next slot)
  for (genvar e = 0; e < 3; e++) begin : gen_spacing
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

  logic [2:0]        rsp_valid_o;
  logic [2:0]        rsp_valid_m;
  logic [2:0][131:0] rsp_o;
  logic [2:0][131:0] rsp_m;

  fpf_solver16_delay #(.NUM_ENGINES(3)) u_original (
    .clk(clk), .rst_n(rst_n), .cfg_min_support('0), .cfg_det_floor('0),
    .req_valid(req_valid), .req_pass(req_pass), .req_moments(req_moments),
    .rsp_valid(rsp_valid_o), .rsp_plane(rsp_o)
  );

`ifdef RANK
  fpf_solver16_rank_delay #(.NUM_ENGINES(3)) u_mutant (
`elsif ENTRY
  fpf_solver16_entry_delay #(.NUM_ENGINES(3)) u_mutant (
`elsif FIRST
  fpf_solver16_first_delay #(.NUM_ENGINES(3)) u_mutant (
`elsif FREE
  fpf_solver16_free_delay #(.NUM_ENGINES(3)) u_mutant (
    .free_pass(free_pass),
`elsif MOMENTS
  fpf_solver16_moments_delay #(.NUM_ENGINES(3)) u_mutant (
`else
  fpf_solver16_pass_delay #(.NUM_ENGINES(3)) u_mutant (
`endif
    .clk(clk), .rst_n(rst_n), .cfg_min_support('0), .cfg_det_floor('0),
    .req_valid(req_valid), .req_pass(req_pass), .req_moments(req_moments),
    .rsp_valid(rsp_valid_m), .rsp_plane(rsp_m)
  );

  // The engine reads the returned plane only with rsp_valid
  always @(*) begin
    if (started && rst_n) begin
      assert (rsp_valid_o == rsp_valid_m);
      for (int e = 0; e < 3; e++)
        if (rsp_valid_o[e])
          assert (rsp_o[e] == rsp_m[e]);
    end
  end

endmodule
