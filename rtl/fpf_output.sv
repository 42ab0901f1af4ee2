// ----------------------------------------------------------------------------
// fpf_output.sv  Pixel decision and output register
// ----------------------------------------------------------------------------

module fpf_output #(
  parameter int NUM_ENGINES = 2
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [NUM_ENGINES-1:0]            res_valid,
  input  logic [NUM_ENGINES-1:0]            res_fit_ok,
  input  logic [NUM_ENGINES-1:0][19:0]      res_plane_a,
  input  logic [NUM_ENGINES-1:0][13:0]      res_center_depth,
  input  logic [NUM_ENGINES-1:0]            res_center_valid,
  input  logic [NUM_ENGINES-1:0][15:0]      res_center_threshold,
  input  logic [NUM_ENGINES-1:0][3:0]       res_markers,
  input  logic                              nofit_valid,
  input  logic [3:0]                        nofit_markers,
  input  logic [3:0]                        cfg_pass_limit,
  input  logic [3:0]                        cfg_replace_limit,
  output logic                              pix_out_valid,
  output logic [13:0]                       pix_out_depth,
  output logic [1:0]                        pix_out_code,
  output logic                              pix_out_sof,
  output logic                              pix_out_sol,
  output logic                              pix_out_eol,
  output logic                              pix_out_eof
);

  localparam int          TOKEN_DELAY  = 59;
  localparam logic [1:0]  CODE_PASS    = 2'd0;
  localparam logic [1:0]  CODE_REPLACE = 2'd1;
  localparam logic [1:0]  CODE_OUTLIER = 2'd2;
  localparam logic [1:0]  CODE_NO_FIT  = 2'd3;

  // --------------------------------------------------------------------------
  // No-fit token delay
  // --------------------------------------------------------------------------

  // A window that no engine took is a token of valid and markers. It waits
  // as long as an engine slot and its final solve to keep the output order.
  logic [TOKEN_DELAY-1:0]      token_valid_q;
  logic [TOKEN_DELAY-1:0][3:0] token_markers_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid_q   <= '0;
      token_markers_q <= '0;
    end else begin
      token_valid_q   <= {token_valid_q[TOKEN_DELAY-2:0], nofit_valid};
      token_markers_q <= {token_markers_q[TOKEN_DELAY-2:0], nofit_markers};
    end
  end

  // --------------------------------------------------------------------------
  // Result select
  // --------------------------------------------------------------------------

  logic               result_valid;
  logic               result_fitted;
  logic signed [19:0] plane_a;
  logic        [13:0] center_depth;
  logic        [15:0] center_threshold;
  logic        [3:0]  markers;

  always_comb begin
    result_valid     = token_valid_q[TOKEN_DELAY-1];
    result_fitted    = 1'b0;
    plane_a          = '0;
    center_depth     = '0;
    center_threshold = '0;
    markers          = token_valid_q[TOKEN_DELAY-1] ? token_markers_q[TOKEN_DELAY-1] : 4'd0;
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      if (res_valid[engine]) begin
        result_valid     = 1'b1;
        result_fitted    = res_fit_ok[engine] & res_center_valid[engine];
        plane_a          = res_plane_a[engine];
        center_depth     = res_center_depth[engine];
        center_threshold = res_center_threshold[engine];
        markers          = res_markers[engine];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------

  logic        [19:0] plane_magnitude;
  logic        [22:0] pass_bound;
  logic        [22:0] replace_bound;
  logic signed [16:0] plane_rounded;
  logic signed [17:0] replaced_sum;
  logic        [13:0] replaced_depth;
  logic        [1:0]  code;
  logic        [13:0] depth;

  assign plane_magnitude = plane_a[19] ? 20'(-plane_a) : 20'(plane_a);
  assign pass_bound      = {20'(center_threshold) * 20'(cfg_pass_limit), 3'b000};
  assign replace_bound   = {20'(center_threshold) * 20'(cfg_replace_limit), 3'b000};
  assign plane_rounded   = 17'((21'(plane_a) + 21'sd8) >>> 4);
  assign replaced_sum    = 18'(plane_rounded) + 18'($signed({1'b0, center_depth}));

  always_comb begin
    if (replaced_sum < 18'sd1) begin
      replaced_depth = 14'd1;
    end else if (replaced_sum > 18'sd16383) begin
      replaced_depth = 14'd16383;
    end else begin
      replaced_depth = replaced_sum[13:0];
    end
  end

  always_comb begin
    if (!result_fitted) begin
      code  = CODE_NO_FIT;
      depth = 14'd0;
    end else if ({3'd0, plane_magnitude} < pass_bound) begin
      code  = CODE_PASS;
      depth = center_depth;
    end else if ({3'd0, plane_magnitude} < replace_bound) begin
      code  = CODE_REPLACE;
      depth = replaced_depth;
    end else begin
      code  = CODE_OUTLIER;
      depth = 14'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Decision and output registers
  // --------------------------------------------------------------------------

  logic        decision_valid_q;
  logic [1:0]  decision_code_q;
  logic [13:0] decision_depth_q;
  logic [3:0]  decision_markers_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid_q   <= 1'b0;
      decision_code_q    <= 2'd0;
      decision_depth_q   <= 14'd0;
      decision_markers_q <= 4'd0;
    end else begin
      decision_valid_q   <= result_valid;
      decision_code_q    <= result_valid ? code : 2'd0;
      decision_depth_q   <= result_valid ? depth : 14'd0;
      decision_markers_q <= result_valid ? markers : 4'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_out_valid <= 1'b0;
      pix_out_code  <= 2'd0;
      pix_out_depth <= 14'd0;
      pix_out_sof   <= 1'b0;
      pix_out_sol   <= 1'b0;
      pix_out_eol   <= 1'b0;
      pix_out_eof   <= 1'b0;
    end else begin
      pix_out_valid <= decision_valid_q;
      pix_out_code  <= decision_code_q;
      pix_out_depth <= decision_depth_q;
      pix_out_sof   <= decision_markers_q[3];
      pix_out_sol   <= decision_markers_q[2];
      pix_out_eol   <= decision_markers_q[1];
      pix_out_eof   <= decision_markers_q[0];
    end
  end

endmodule
