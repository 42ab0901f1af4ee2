// ----------------------------------------------------------------------------
// singular_plane.sv  Engine 0 against any bits of a singular plane
// ----------------------------------------------------------------------------

module singular_plane (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_mode,
  input  logic [31:0]       cfg_weights,
  input  logic [8:0]        cfg_min_support,
  input  logic [15:0]       cfg_det_floor,
  input  logic [3:0]        cfg_pass_limit,
  input  logic [3:0]        cfg_replace_limit,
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
  input  logic [15:0][15:0] sram_capture,
  input  logic [60:0]       free_plane
);

  localparam int ENGINES = `ENGINES;

  reg started = 1'b0;
  always @(posedge clk)
    started <= 1'b1;

  // The window former gives the slot timing. Its windows and returned
  // planes are cut to free values (see the sby file).
  logic [ENGINES-1:0]        win_valid;
  logic [774:0]              win_points;
  logic [3:0]                win_markers;
  logic                      nofit_valid;
  logic [3:0]                nofit_markers;
  logic [ENGINES-1:0]        req_valid;
  logic [ENGINES-1:0][1:0]   req_pass;
  logic [ENGINES-1:0][131:0] req_moments;
  logic [ENGINES-1:0]        rsp_valid;
  logic [ENGINES-1:0][60:0]  rsp_plane;
  logic [ENGINES:0]          res_valid;
  logic [ENGINES:0]          res_fit_ok;
  logic [ENGINES:0][19:0]    res_plane_a;
  logic [ENGINES:0][13:0]    res_center_depth;
  logic [ENGINES:0]          res_center_valid;
  logic [ENGINES:0][15:0]    res_center_threshold;
  logic [ENGINES:0][3:0]     res_markers;

  fpf_window #(.NUM_ENGINES(ENGINES)) u_window (
    .clk(clk), .rst_n(rst_n), .scan_mode(scan_mode),
    .column_valid(column_valid), .column_op(column_op), .column_parity(column_parity),
    .column_seq(column_seq), .column_rows(column_rows), .event_depth_word(event_depth_word),
    .event_threshold(event_threshold), .handoff_valid(handoff_valid), .handoff_move(handoff_move),
    .handoff_nofit(handoff_nofit), .handoff_markers(handoff_markers), .sram_capture(sram_capture),
    .win_valid(win_valid), .win_points(win_points), .win_markers(win_markers),
    .nofit_valid(nofit_valid), .nofit_markers(nofit_markers)
  );

  for (genvar e = 0; e < ENGINES; e++) begin : gen_engine
    fpf_engine u_engine (
      .clk(clk), .rst_n(rst_n), .scan_mode(scan_mode), .cfg_weights(cfg_weights),
      .win_load(win_valid[e]), .win_points(win_points), .win_markers(win_markers),
      .req_valid(req_valid[e]), .req_pass(req_pass[e]), .req_moments(req_moments[e]),
      .rsp_valid(rsp_valid[e]), .rsp_plane(rsp_plane[e]),
      .res_valid(res_valid[e]), .res_fit_ok(res_fit_ok[e]), .res_plane_a(res_plane_a[e]),
      .res_center_depth(res_center_depth[e]), .res_center_valid(res_center_valid[e]),
      .res_center_threshold(res_center_threshold[e]), .res_markers(res_markers[e])
    );
  end

  `SOLVER #(.NUM_ENGINES(ENGINES)) u_solver (
    .clk(clk), .rst_n(rst_n), .cfg_min_support(cfg_min_support), .cfg_det_floor(cfg_det_floor),
    .req_valid(req_valid), .req_pass(req_pass), .req_moments(req_moments),
    .rsp_valid(rsp_valid), .rsp_plane(rsp_plane)
  );

  // --------------------------------------------------------------------------
  // Engine 0 with the changed plane
  // --------------------------------------------------------------------------

  // A request whose moments differ from engine 0's gets any plane back, and
  // a singular plane gets any bits 59 to 0. Each engine has at most two
  // requests in flight and gets their results in order.
  logic         req_valid_m;
  logic [1:0]   req_pass_m;
  logic [131:0] req_moments_m;
  logic [1:0]   flight_count = 2'd0;
  logic [1:0]   flight_differ = 2'd0;
  logic         return_differ;
  logic [60:0]  plane_m;

  assign return_differ = flight_differ[0];

  always @(posedge clk) begin
    if (!rst_n) begin
      flight_count  <= 2'd0;
      flight_differ <= 2'd0;
    end else begin
      case ({req_valid[0], rsp_valid[0]})
        2'b10: begin
          flight_count <= flight_count + 2'd1;
          flight_differ[flight_count[0]] <= req_moments_m != req_moments[0];
        end
        2'b01: begin
          flight_count  <= flight_count - 2'd1;
          flight_differ <= {1'b0, flight_differ[1]};
        end
        2'b11: begin
          flight_differ <= {1'b0, flight_differ[1]};
          flight_differ[flight_count[0] - 1'b1] <= req_moments_m != req_moments[0];
        end
        default: begin
        end
      endcase
    end
  end

`ifdef ANY_PLANE
  // Check that must fail: the bits of a plane that is not singular changed
  assign plane_m = return_differ ? free_plane
                 : !rsp_plane[0][60] ? {1'b0, free_plane[59:0]} : rsp_plane[0];
`else
  assign plane_m = return_differ ? free_plane
                 : rsp_plane[0][60] ? {1'b1, free_plane[59:0]} : rsp_plane[0];
`endif

  fpf_engine u_mutant (
    .clk(clk), .rst_n(rst_n), .scan_mode(scan_mode), .cfg_weights(cfg_weights),
    .win_load(win_valid[0]), .win_points(win_points), .win_markers(win_markers),
    .req_valid(req_valid_m), .req_pass(req_pass_m), .req_moments(req_moments_m),
    .rsp_valid(rsp_valid[0]), .rsp_plane(plane_m),
    .res_valid(res_valid[ENGINES]), .res_fit_ok(res_fit_ok[ENGINES]), .res_plane_a(res_plane_a[ENGINES]),
    .res_center_depth(res_center_depth[ENGINES]), .res_center_valid(res_center_valid[ENGINES]),
    .res_center_threshold(res_center_threshold[ENGINES]), .res_markers(res_markers[ENGINES])
  );

  // --------------------------------------------------------------------------
  // Output unit behind each copy
  // --------------------------------------------------------------------------

  logic [1:0][20:0] pixel;

  for (genvar copy = 0; copy < 2; copy++) begin : gen_output
    localparam int FIRST = copy == 0 ? 0 : ENGINES;

    fpf_output #(.NUM_ENGINES(ENGINES)) u_output (
      .clk(clk), .rst_n(rst_n),
      .res_valid({res_valid[ENGINES-1:1], res_valid[FIRST]}),
      .res_fit_ok({res_fit_ok[ENGINES-1:1], res_fit_ok[FIRST]}),
      .res_plane_a({res_plane_a[ENGINES-1:1], res_plane_a[FIRST]}),
      .res_center_depth({res_center_depth[ENGINES-1:1], res_center_depth[FIRST]}),
      .res_center_valid({res_center_valid[ENGINES-1:1], res_center_valid[FIRST]}),
      .res_center_threshold({res_center_threshold[ENGINES-1:1], res_center_threshold[FIRST]}),
      .res_markers({res_markers[ENGINES-1:1], res_markers[FIRST]}),
      .nofit_valid(nofit_valid), .nofit_markers(nofit_markers),
      .cfg_pass_limit(cfg_pass_limit), .cfg_replace_limit(cfg_replace_limit),
      .pix_out_valid(pixel[copy][0]), .pix_out_depth(pixel[copy][14:1]), .pix_out_code(pixel[copy][16:15]),
      .pix_out_sof(pixel[copy][17]), .pix_out_sol(pixel[copy][18]), .pix_out_eol(pixel[copy][19]),
      .pix_out_eof(pixel[copy][20])
    );
  end

  // Reset first, as the core reset does before any pixel
  always @(*) begin
    if (!started)
      assume (!rst_n);
    if (started && rst_n) begin
      assert (req_valid_m == req_valid[0]);
      assert (req_pass_m == req_pass[0]);
      assert (!(rsp_valid[0] && flight_count == 2'd0));
      assert (!(req_valid[0] && !rsp_valid[0] && flight_count == 2'd2));
      assert (pixel[1] == pixel[0]);
    end
  end

endmodule
