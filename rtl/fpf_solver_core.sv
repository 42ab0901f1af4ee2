// ----------------------------------------------------------------------------
// fpf_solver_core.sv  Seven-stage plane solve by Cramer's rule
// ----------------------------------------------------------------------------
module fpf_solver_core #(
  parameter bit SHARED = 1'b1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [8:0]   cfg_min_support,
  input  logic [15:0]  cfg_det_floor,
  input  logic         in_valid,
  input  logic [1:0]   in_engine,
  input  logic [131:0] in_moments,
  output logic         out_valid,
  output logic [1:0]   out_engine,
  output logic [60:0]  out_plane
);

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic               valid;
    logic [1:0]         engine;
    logic               low_support;
    logic [2:0][20:0]   cofactor;
    logic [10:0]        sw;
    logic [10:0]        sx;
    logic [10:0]        sy;
    logic [10:0]        sxx;
    logic [10:0]        sxy;
    logic [10:0]        syy;
    logic [2:0][23:0]   moment;
  } stage1_t;

  typedef struct packed {
    logic               valid;
    logic [1:0]         engine;
    logic               low_support;
    logic signed [31:0] determinant;
    logic [2:0][21:0]   off_diagonal;
    logic [2:0][24:0]   pair;
    logic [2:0][21:0]   diagonal;
    logic [2:0][24:0]   moment;
  } stage2_t;

  typedef struct packed {
    logic               valid;
    logic [1:0]         engine;
    logic               singular;
    logic [4:0]         leading_zeros;
    logic [15:0]        divisor;
    logic               power_of_two;
    logic [15:0]        remainder;
    logic [2:0]         quotient;
  } stage3_t;

  typedef struct packed {
    logic               valid;
    logic [1:0]         engine;
    logic               singular;
    logic [4:0]         leading_zeros;
    logic [15:0]        divisor;
    logic               power_of_two;
    logic [15:0]        remainder;
    logic [6:0]         quotient;
    logic [2:0][44:0]   numerator;
  } stage4_t;

  typedef struct packed {
    logic               valid;
    logic [1:0]         engine;
    logic               singular;
    logic [15:0]        divisor;
    logic               power_of_two;
    logic [15:0]        remainder;
    logic [6:0]         quotient_high;
    logic [3:0]         quotient;
    logic [2:0][43:0]   scaled;
  } stage5_t;

  typedef struct packed {
    logic               valid;
    logic [1:0]         engine;
    logic               singular;
    logic               power_of_two;
    logic [7:0]         quotient;
  } stage6_t;

  stage1_t stage1;
  stage2_t stage2;
  stage3_t stage3;
  stage4_t stage4;
  stage5_t stage5;
  stage6_t stage6;

  // --------------------------------------------------------------------------
  // Stage 1: first cofactor row
  // --------------------------------------------------------------------------
  logic [10:0]      in_sw;
  logic [10:0]      in_sx;
  logic [10:0]      in_sy;
  logic [10:0]      in_sxx;
  logic [10:0]      in_sxy;
  logic [10:0]      in_syy;

  assign in_sw  = {2'b00, in_moments[131:123]};
  assign in_sx  = {in_moments[122], in_moments[122:113]};
  assign in_sy  = {in_moments[112], in_moments[112:103]};
  assign in_sxx = {1'b0, in_moments[102:93]};
  assign in_sxy = in_moments[92:82];
  assign in_syy = {1'b0, in_moments[81:72]};

  // Lanes 2, 1, 0: C02 = sx*sxy - sxx*sy, C01 = sxy*sy - sx*syy,
  // C00 = sxx*syy - sxy*sxy
  logic [2:0][10:0] first_left_a;
  logic [2:0][10:0] first_left_b;
  logic [2:0][10:0] first_right_a;
  logic [2:0][10:0] first_right_b;

  assign first_left_a  = {in_sx,  in_sxy, in_sxx};
  assign first_left_b  = {in_sxy, in_sy,  in_syy};
  assign first_right_a = {in_sxx, in_sx,  in_sxy};
  assign first_right_b = {in_sy,  in_syy, in_sxy};

  // Lanes 2, 1, 0: C22 = sw*sxx - sx*sx, C12 = sx*sy - sw*sxy,
  // C11 = sw*syy - sy*sy
  logic [2:0][10:0] lower_left_a;
  logic [2:0][10:0] lower_left_b;
  logic [2:0][10:0] lower_right_a;
  logic [2:0][10:0] lower_right_b;

  assign lower_left_a  = {stage1.sw,  stage1.sx,  stage1.sw};
  assign lower_left_b  = {stage1.sxx, stage1.sy,  stage1.syy};
  assign lower_right_a = {stage1.sx,  stage1.sw,  stage1.sy};
  assign lower_right_b = {stage1.sx,  stage1.sxy, stage1.sy};

  logic [2:0][20:0] first_row;
  logic [2:0][20:0] lower_rows;

  // With two engines one set of multipliers serves stages 1 and 2 in turn
  if (SHARED) begin : g_minors_shared
    logic [2:0][20:0] minor;

    fpf_solver_minors u_minors (
      .left_a  (stage1.valid ? lower_left_a  : first_left_a),
      .left_b  (stage1.valid ? lower_left_b  : first_left_b),
      .right_a (stage1.valid ? lower_right_a : first_right_a),
      .right_b (stage1.valid ? lower_right_b : first_right_b),
      .minor   (minor)
    );

    assign first_row = minor;
    assign lower_rows = minor;
  end else begin : g_minors_split
    fpf_solver_minors u_minors_first (
      .left_a  (first_left_a),
      .left_b  (first_left_b),
      .right_a (first_right_a),
      .right_b (first_right_b),
      .minor   (first_row)
    );

    fpf_solver_minors u_minors_lower (
      .left_a  (lower_left_a),
      .left_b  (lower_left_b),
      .right_a (lower_right_a),
      .right_b (lower_right_b),
      .minor   (lower_rows)
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= '0;
    end else begin
      stage1.valid       <= in_valid;
      stage1.engine      <= in_engine;
      stage1.low_support <= in_moments[131:123] < cfg_min_support;
      stage1.cofactor    <= first_row;
      stage1.sw          <= in_sw;
      stage1.sx          <= in_sx;
      stage1.sy          <= in_sy;
      stage1.sxx         <= in_sxx;
      stage1.sxy         <= in_sxy;
      stage1.syy         <= in_syy;
      stage1.moment      <= in_moments[71:0];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: determinant, lower_rows of the cofactors, numerator operands
  // --------------------------------------------------------------------------
  logic signed [20:0] c00;
  logic signed [20:0] c01;
  logic signed [20:0] c02;
  logic signed [20:0] c11;
  logic signed [20:0] c12;
  logic signed [20:0] c22;
  logic signed [10:0] signed_sw;
  logic signed [10:0] signed_sx;
  logic signed [10:0] signed_sy;
  logic signed [31:0] determinant;

  assign c00 = stage1.cofactor[0];
  assign c01 = stage1.cofactor[1];
  assign c02 = stage1.cofactor[2];
  assign c11 = lower_rows[0];
  assign c12 = lower_rows[1];
  assign c22 = lower_rows[2];
  assign signed_sw = stage1.sw;
  assign signed_sx = stage1.sx;
  assign signed_sy = stage1.sy;
  assign determinant = signed_sw * c00 + signed_sx * c01 + signed_sy * c02;

  // The cofactor matrix is symmetric. With E0 = C00 - C01 - C02 and the
  // pairwise moment sums, Na = E0*sz + C01*(sz+sxz) + C02*(sz+syz), and Nb
  // and Nc follow alike. That takes six products in place of nine.
  logic signed [21:0] e0;
  logic signed [21:0] e1;
  logic signed [21:0] e2;
  logic signed [23:0] sz;
  logic signed [23:0] sxz;
  logic signed [23:0] syz;
  logic signed [24:0] sz_sxz;
  logic signed [24:0] sz_syz;
  logic signed [24:0] sxz_syz;
  logic signed [21:0] c01_wide;
  logic signed [21:0] c02_wide;
  logic signed [21:0] c12_wide;
  logic signed [24:0] sz_wide;
  logic signed [24:0] sxz_wide;
  logic signed [24:0] syz_wide;

  assign e0 = c00 - c01 - c02;
  assign e1 = c11 - c01 - c12;
  assign e2 = c22 - c02 - c12;
  assign sz  = stage1.moment[2];
  assign sxz = stage1.moment[1];
  assign syz = stage1.moment[0];
  assign sz_sxz  = sz + sxz;
  assign sz_syz  = sz + syz;
  assign sxz_syz = sxz + syz;
  assign c01_wide = {c01[20], c01};
  assign c02_wide = {c02[20], c02};
  assign c12_wide = {c12[20], c12};
  assign sz_wide  = {sz[23], sz};
  assign sxz_wide = {sxz[23], sxz};
  assign syz_wide = {syz[23], syz};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2 <= '0;
    end else begin
      stage2.valid        <= stage1.valid;
      stage2.engine       <= stage1.engine;
      stage2.low_support  <= stage1.low_support;
      stage2.determinant  <= determinant;
      stage2.off_diagonal <= {c01_wide, c02_wide, c12_wide};
      stage2.pair         <= {sz_sxz, sz_syz, sxz_syz};
      stage2.diagonal     <= {e0, e1, e2};
      stage2.moment       <= {sz_wide, sxz_wide, syz_wide};
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: singular test, normalization, first reciprocal bits
  // --------------------------------------------------------------------------
  logic        out_of_range;
  logic        below_floor;
  logic        singular;
  logic [4:0]  leading_zeros;
  logic [15:0] divisor;
  logic [15:0] stage3_remainder;
  logic [2:0]  stage3_quotient;

  assign out_of_range = (stage2.determinant <= 32'sd0) || (stage2.determinant >= 32'sd268435456);
  assign below_floor  = stage2.determinant[27:0] < {6'd0, cfg_det_floor, 6'd0};
  assign singular     = out_of_range || below_floor || stage2.low_support;

  fpf_solver_normalize u_normalize (
    .determinant   (stage2.determinant[27:0]),
    .leading_zeros (leading_zeros),
    .mantissa      (divisor)
  );

  // For Dn = 2^15 the steps give 65535 in place of 65536; the flag adds the
  // missing numerator once at the end
  fpf_solver_reciprocal u_reciprocal (
    .divisor   (divisor),
    .remainder (stage3_remainder),
    .quotient  (stage3_quotient)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3 <= '0;
    end else begin
      stage3.valid         <= stage2.valid;
      stage3.engine        <= stage2.engine;
      stage3.singular      <= singular;
      stage3.leading_zeros <= leading_zeros;
      stage3.divisor       <= divisor;
      stage3.power_of_two  <= divisor == 16'h8000;
      stage3.remainder     <= stage3_remainder;
      stage3.quotient      <= stage3_quotient;
    end
  end

  // --------------------------------------------------------------------------
  // Stages 3 and 4: numerators
  // --------------------------------------------------------------------------
  // Stage 3 forms C01*(sz+sxz), C02*(sz+syz), C12*(sxz+syz); stage 4 adds
  // E*s to the two cross products of each numerator
  logic [2:0][44:0] numerator;

  if (SHARED) begin : g_numerator_shared
    logic [2:0][21:0] coefficient;
    logic [2:0][24:0] moment;
    logic [2:0][44:0] addend_a;
    logic [2:0][44:0] addend_b;
    logic [2:0][44:0] sum;

    // The operands are registered one stage early, so that no select sits
    // in front of the multipliers
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        coefficient <= '0;
        moment      <= '0;
        addend_a    <= '0;
        addend_b    <= '0;
      end else if (stage1.valid) begin
        coefficient <= {c01_wide, c02_wide, c12_wide};
        moment      <= {sz_sxz, sz_syz, sxz_syz};
        addend_a    <= '0;
        addend_b    <= '0;
      end else begin
        coefficient <= stage2.diagonal;
        moment      <= stage2.moment;
        addend_a    <= {sum[2], sum[2], sum[1]};
        addend_b    <= {sum[1], sum[0], sum[0]};
      end
    end

    fpf_solver_numerator u_numerator (
      .coefficient (coefficient),
      .moment      (moment),
      .addend_a    (addend_a),
      .addend_b    (addend_b),
      .sum         (sum)
    );

    assign numerator = sum;
  end else begin : g_numerator_split
    logic [2:0][44:0] cross_product;
    logic [2:0][44:0] cross_q;
    logic [2:0][21:0] diagonal_q;
    logic [2:0][24:0] moment_q;

    fpf_solver_numerator u_numerator_cross (
      .coefficient (stage2.off_diagonal),
      .moment      (stage2.pair),
      .addend_a    ('0),
      .addend_b    ('0),
      .sum         (cross_product)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cross_q    <= '0;
        diagonal_q <= '0;
        moment_q   <= '0;
      end else begin
        cross_q    <= cross_product;
        diagonal_q <= stage2.diagonal;
        moment_q   <= stage2.moment;
      end
    end

    fpf_solver_numerator u_numerator_diagonal (
      .coefficient (diagonal_q),
      .moment      (moment_q),
      .addend_a    ({cross_q[2], cross_q[2], cross_q[1]}),
      .addend_b    ({cross_q[1], cross_q[0], cross_q[0]}),
      .sum         (numerator)
    );
  end

  // --------------------------------------------------------------------------
  // Stage 4: reciprocal steps
  // --------------------------------------------------------------------------
  logic [15:0] stage4_remainder;
  logic [3:0]  stage4_quotient;

  fpf_solver_divide #(.STEPS(4)) u_divide4 (
    .divisor       (stage3.divisor),
    .remainder_in  (stage3.remainder),
    .remainder_out (stage4_remainder),
    .quotient      (stage4_quotient)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage4 <= '0;
    end else begin
      stage4.valid         <= stage3.valid;
      stage4.engine        <= stage3.engine;
      stage4.singular      <= stage3.singular;
      stage4.leading_zeros <= stage3.leading_zeros;
      stage4.divisor       <= stage3.divisor;
      stage4.power_of_two  <= stage3.power_of_two;
      stage4.remainder     <= stage4_remainder;
      stage4.quotient      <= {stage3.quotient, stage4_quotient};
      stage4.numerator     <= numerator;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5: numerator alignment, reciprocal steps
  // --------------------------------------------------------------------------
  logic [15:0]      stage5_remainder;
  logic [3:0]       stage5_quotient;
  logic [2:0][43:0] scaled;

  fpf_solver_divide #(.STEPS(4)) u_divide5 (
    .divisor       (stage4.divisor),
    .remainder_in  (stage4.remainder),
    .remainder_out (stage5_remainder),
    .quotient      (stage5_quotient)
  );

  for (genvar k = 0; k < 3; k++) begin : g_scale
    fpf_solver_scale u_scale (
      .numerator     (stage4.numerator[k]),
      .leading_zeros (stage4.leading_zeros),
      .scaled        (scaled[k])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage5 <= '0;
    end else begin
      stage5.valid        <= stage4.valid;
      stage5.engine       <= stage4.engine;
      stage5.singular     <= stage4.singular;
      stage5.divisor      <= stage4.divisor;
      stage5.power_of_two <= stage4.power_of_two;
      stage5.remainder     <= stage5_remainder;
      stage5.quotient_high <= stage4.quotient;
      stage5.quotient      <= stage5_quotient;
      stage5.scaled       <= scaled;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 6: last reciprocal steps
  // --------------------------------------------------------------------------
  logic [15:0] stage6_remainder;
  logic [3:0]  stage6_quotient;

  fpf_solver_divide #(.STEPS(4)) u_divide6 (
    .divisor       (stage5.divisor),
    .remainder_in  (stage5.remainder),
    .remainder_out (stage6_remainder),
    .quotient      (stage6_quotient)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage6 <= '0;
    end else begin
      stage6.valid        <= stage5.valid;
      stage6.engine       <= stage5.engine;
      stage6.singular     <= stage5.singular;
      stage6.power_of_two <= stage5.power_of_two;
      stage6.quotient     <= {stage5.quotient, stage6_quotient};
    end
  end

  // --------------------------------------------------------------------------
  // Stages 6 and 7: products with the reciprocal
  // --------------------------------------------------------------------------
  // R = 2^15 + q[14:0]. Stage 6 forms H = N'*(2^7 + q[14:8]) + 2^30 and
  // stage 7 forms X = N'*q[7:0] + 256*H, which is N'*R + 2^38, the rounding
  // term 2^(n+11) after alignment. For Dn = 2^15 the steps leave q at all
  // ones and stage 7 adds N' once more.
  logic [2:0][60:0] product;

  if (SHARED) begin : g_quotient_shared
    logic [2:0][43:0] held;
    logic [7:0]       digit;
    logic [2:0][52:0] partial;
    logic [2:0][60:0] addend_a;
    logic [2:0][60:0] addend_b;
    logic [2:0][60:0] sum;

    // The aligned numerators stay for both stages
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held    <= '0;
        digit   <= '0;
        partial <= '0;
      end else begin
        if (stage4.valid) begin
          held  <= scaled;
          digit <= {1'b0, stage4.quotient};
        end else begin
          digit <= {stage5.quotient, stage6_quotient};
        end
        for (int k = 0; k < 3; k++) begin
          partial[k] <= sum[k][52:0];
        end
      end
    end

    for (genvar k = 0; k < 3; k++) begin : g_addend
      logic signed [43:0] value;

      assign value = held[k];
      assign addend_a[k] = stage6.valid ? {partial[k], 8'h00} : 61'(value) <<< 7;
      assign addend_b[k] = stage6.valid ? (stage6.power_of_two ? 61'(value) : 61'd0) : 61'h0_4000_0000;
    end

    fpf_solver_quotient u_quotient (
      .numerator (held),
      .digit     (digit),
      .addend_a  (addend_a),
      .addend_b  (addend_b),
      .sum       (sum)
    );

    assign product = sum;
  end else begin : g_quotient_split
    logic [2:0][60:0] high_addend;
    logic [2:0][60:0] partial;
    logic [2:0][43:0] scaled_q;
    logic [2:0][52:0] partial_q;
    logic [2:0][60:0] low_addend_a;
    logic [2:0][60:0] low_addend_b;

    for (genvar k = 0; k < 3; k++) begin : g_high_addend
      logic signed [43:0] value;

      assign value = stage5.scaled[k];
      assign high_addend[k] = 61'(value) <<< 7;
    end

    fpf_solver_quotient u_quotient_high (
      .numerator (stage5.scaled),
      .digit     ({1'b0, stage5.quotient_high}),
      .addend_a  (high_addend),
      .addend_b  ({3{61'h0_4000_0000}}),
      .sum       (partial)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        scaled_q  <= '0;
        partial_q <= '0;
      end else begin
        scaled_q <= stage5.scaled;
        for (int k = 0; k < 3; k++) begin
          partial_q[k] <= partial[k][52:0];
        end
      end
    end

    for (genvar k = 0; k < 3; k++) begin : g_low_addend
      logic signed [43:0] value;

      assign value = scaled_q[k];
      assign low_addend_a[k] = {partial_q[k], 8'h00};
      assign low_addend_b[k] = stage6.power_of_two ? 61'(value) : 61'd0;
    end

    fpf_solver_quotient u_quotient_low (
      .numerator (scaled_q),
      .digit     (stage6.quotient),
      .addend_a  (low_addend_a),
      .addend_b  (low_addend_b),
      .sum       (product)
    );
  end

  // --------------------------------------------------------------------------
  // Stage 7: rounding, clamp, singular plane
  // --------------------------------------------------------------------------
  logic [2:0][19:0] coefficient;

  for (genvar k = 0; k < 3; k++) begin : g_round
    fpf_solver_round u_round (
      .product (product[k]),
      .value   (coefficient[k])
    );
  end

  assign out_valid  = stage6.valid;
  assign out_engine = stage6.engine;
  assign out_plane  = stage6.singular ? {1'b1, 60'd0} : {1'b0, coefficient[2], coefficient[1], coefficient[0]};

endmodule
