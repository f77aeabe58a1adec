// Box tester
module rt_box_tester
  import rt_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  input  logic [SLOT_W-1:0] in_slot,
  input  logic [NODE_W-1:0] in_node,
  input  logic [95:0]       in_origin,
  input  logic [95:0]       in_inv_dir,
  input  logic [31:0]       in_tmin,
  input  logic [31:0]       in_tcur,
  output logic              mask_valid,
  output logic [SLOT_W-1:0] mask_slot,
  output logic [3:0]        mask
);

  // Valid pipeline, stage k high in the k-th cycle after in_valid
  logic [7:1] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[6:1], in_valid};
    end
  end

  assign mask_valid = stage_valid[7];

  // Stage 1: exact differences and the ray's inverse and limit fields
  logic [2:0][25:0]  s1_magnitude;
  logic [2:0][7:0]   s1_exponent;
  logic [2:0]        s1_negative;
  logic [2:0][7:0]   s1_inverse_exponent;
  logic [2:0][10:0]  s1_inverse_fraction;
  logic [2:0]        s1_inverse_sticky;
  logic [2:0]        s1_inverse_negative;
  logic [1:0]        s1_limit_negative;
  logic [1:0][7:0]   s1_limit_exponent;
  logic [1:0][13:0]  s1_limit_fraction;
  logic [1:0]        s1_limit_sticky;
  logic [SLOT_W-1:0] s1_slot;

  for (genvar a = 0; a < 3; a++) begin : g_stage1
    logic [25:0] magnitude;
    logic [7:0]  exponent;
    logic        negative;

    rt_box_difference u_difference (
      .minuend(in_node[32*a +: 32]),
      .subtrahend(in_origin[32*a +: 32]),
      .magnitude(magnitude),
      .exponent(exponent),
      .negative(negative)
    );

    always_ff @(posedge clk) begin
      s1_magnitude[a] <= magnitude;
      s1_exponent[a] <= exponent;
      s1_negative[a] <= negative;
      s1_inverse_exponent[a] <= in_inv_dir[32*a+23 +: 8];
      s1_inverse_fraction[a] <= in_inv_dir[32*a+12 +: 11];
      s1_inverse_sticky[a] <= in_inv_dir[32*a +: 12] != 12'd0;
      s1_inverse_negative[a] <= in_inv_dir[32*a+31];
    end
  end

  always_ff @(posedge clk) begin
    s1_limit_negative <= {in_tcur[31], in_tmin[31]};
    s1_limit_exponent <= {in_tcur[30:23], in_tmin[30:23]};
    s1_limit_fraction <= {in_tcur[22:9], in_tmin[22:9]};
    s1_limit_sticky <= {in_tcur[8:0] != 9'd0, in_tmin[8:0] != 9'd0};
    s1_slot <= in_slot;
  end

  // Stage 2: round to 12 bits and form the exponent terms
  // These registers hold for two cycles, so every later stage sees a node
  // for two cycles and the plane sums can take two children a cycle.
  logic [2:0][11:0]  s2_difference;
  logic [2:0]        s2_difference_inexact;
  logic [2:0]        s2_difference_negative;
  logic [2:0][11:0]  s2_inverse;
  logic [2:0]        s2_inverse_inexact;
  logic [2:0]        s2_inverse_negative;
  logic [2:0]        s2_parallel;
  logic [3:0][9:0]   s2_candidate;
  logic [2:0][10:0]  s2_origin_scale;
  logic [2:0][10:0]  s2_step_scale;
  logic [2:0][10:0]  s2_base_scale;
  logic [1:0]        s2_limit_negative;
  logic [1:0][7:0]   s2_limit_exponent;
  logic [1:0][13:0]  s2_limit_fraction;
  logic [1:0]        s2_limit_sticky;
  logic [SLOT_W-1:0] s2_slot;
  logic [3:0][47:0]  s2_planes;
  logic [3:0]        s2_child_valid;

  for (genvar a = 0; a < 3; a++) begin : g_stage2
    logic [11:0]        difference;
    logic               difference_inexact;
    logic               difference_carry;
    logic [4:0]         shift;
    logic               difference_zero;
    logic               inverse_zero;
    logic [11:0]        inverse;
    logic               inverse_inexact;
    logic               inverse_carry;
    logic signed [10:0] exponent;
    logic signed [10:0] inverse_exponent;
    logic signed [10:0] scale_exponent;
    logic signed [10:0] inverse_range;
    logic signed [10:0] exponent_gap;
    logic signed [10:0] difference_base;
    logic signed [10:0] scale_range;
    logic signed [10:0] difference_range [2];
    logic               difference_wins [2];
    logic signed [10:0] range;

    rt_box_normalize u_normalize (
      .magnitude(s1_magnitude[a]),
      .significand(difference),
      .inexact(difference_inexact),
      .carry(difference_carry),
      .shift(shift),
      .zero(difference_zero)
    );

    // Read a zero or denormal inverse as zero
    assign inverse_zero = s1_inverse_exponent[a] == 8'd0;
    assign inverse = inverse_zero ? 12'd0 : {1'b1, s1_inverse_fraction[a]};
    assign inverse_inexact = ~inverse_zero & s1_inverse_sticky[a];
    assign inverse_carry = (&s1_inverse_fraction[a]) & inverse_inexact;

    // Range exponent k_a = kI + max(kD, e - 119) + 1, with k(0) = -400
    // For a nonzero difference kD = x - 125 - shift + carry, where x is the
    // larger operand's exponent field, so kD wins when
    // x - e - 6 + carry >= shift. Both values of the late rounding carry are
    // tried.
    assign exponent = $signed({3'd0, s1_exponent[a]});
    assign inverse_exponent = $signed({3'd0, s1_inverse_exponent[a]});
    assign scale_exponent = $signed({3'd0, in_node[96+8*a +: 8]});
    assign inverse_range = inverse_zero ? -11'sd400 : inverse_exponent - 11'sd126 + $signed({10'd0, inverse_carry});
    assign exponent_gap = exponent - scale_exponent - 11'sd6;
    assign difference_base = inverse_range + exponent - 11'sd124;
    assign scale_range = inverse_range + scale_exponent - 11'sd118;

    for (genvar r = 0; r < 2; r++) begin : g_carry
      assign difference_range[r] = difference_base + 11'(r) - $signed({6'd0, shift});
      assign difference_wins[r] = !difference_zero && exponent_gap + 11'(r) >= $signed({6'd0, shift});
    end

    assign range = difference_wins[difference_carry] ? difference_range[difference_carry] : scale_range;

    always_ff @(posedge clk) begin
      if (stage_valid[1]) begin
        s2_difference[a] <= difference;
        s2_difference_inexact[a] <= difference_inexact;
        s2_difference_negative[a] <= s1_negative[a];
        s2_inverse[a] <= inverse;
        s2_inverse_inexact[a] <= inverse_inexact;
        s2_inverse_negative[a] <= s1_inverse_negative[a];
        s2_parallel[a] <= s1_inverse_exponent[a] == 8'hff;

        // Leave a parallel axis out of the grid, and clamp the rest at -300
        if (s1_inverse_exponent[a] == 8'hff) begin
          s2_candidate[a] <= 10'sd511;
        end else if (range < -11'sd300) begin
          s2_candidate[a] <= -10'sd300;
        end else begin
          s2_candidate[a] <= 10'(range);
        end

        // Scales of the origin, step and base codes, the last two less the
        // grid exponent
        s2_origin_scale[a] <= exponent - $signed({6'd0, shift}) - scale_exponent - 11'sd9;
        s2_step_scale[a] <= inverse_exponent + scale_exponent - 11'sd251;
        s2_base_scale[a] <= exponent + inverse_exponent - $signed({6'd0, shift}) - 11'sd261;
      end
    end
  end

  // The interval's term of the grid exponent, at most 129
  // The grid exponent's upper clamp at 130 therefore never acts.
  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      s2_candidate[3] <= s1_limit_exponent[0] > s1_limit_exponent[1] ? {2'd0, s1_limit_exponent[0]} - 10'd126 : {2'd0, s1_limit_exponent[1]} - 10'd126;
      s2_limit_negative <= s1_limit_negative;
      s2_limit_exponent <= s1_limit_exponent;
      s2_limit_fraction <= s1_limit_fraction;
      s2_limit_sticky <= s1_limit_sticky;
      s2_slot <= s1_slot;
      for (int c = 0; c < 4; c++) begin
        s2_planes[c] <= in_node[120+48*c +: 48];
        s2_child_valid[c] <= in_node[312+48*c+44];
      end
    end
  end

  // Stage 3: grid exponent, product and origin codes
  logic [9:0]        grid;
  logic [9:0]        s3_grid;
  logic [2:0][23:0]  s3_product;
  logic [2:0][12:0]  s3_product_delta;
  logic [2:0]        s3_product_negative;
  logic [2:0]        s3_product_zero;
  logic [2:0][10:0]  s3_base_scale;
  logic [2:0][10:0]  s3_step_scale;
  logic [2:0][11:0]  s3_inverse;
  logic [2:0]        s3_inverse_inexact;
  logic [2:0]        s3_inverse_negative;
  logic [2:0]        s3_steep;
  logic [2:0]        s3_sloped;
  logic [2:0][10:0]  s3_origin_down;
  logic [2:0][10:0]  s3_origin_up;
  logic [1:0]        s3_limit_negative;
  logic [1:0][7:0]   s3_limit_exponent;
  logic [1:0][13:0]  s3_limit_fraction;
  logic [1:0]        s3_limit_sticky;
  logic [SLOT_W-1:0] s3_slot;
  logic [1:0][47:0]  s3_planes;
  logic [1:0]        s3_child_valid;

  rt_box_grid u_grid (
    .candidate(s2_candidate),
    .grid(grid)
  );

  for (genvar a = 0; a < 3; a++) begin : g_stage3
    logic [23:0]        product;
    logic [12:0]        product_delta;
    logic signed [10:0] step_scale;
    logic               steep;
    logic [10:0]        origin_down;
    logic [10:0]        origin_up;

    rt_box_multiply u_multiply (
      .difference(s2_difference[a]),
      .difference_inexact(s2_difference_inexact[a]),
      .inverse(s2_inverse[a]),
      .inverse_inexact(s2_inverse_inexact[a]),
      .low(product),
      .delta(product_delta)
    );

    rt_box_origin u_origin (
      .difference(s2_difference[a]),
      .difference_inexact(s2_difference_inexact[a]),
      .difference_negative(s2_difference_negative[a]),
      .scale(s2_origin_scale[a]),
      .origin_down(origin_down),
      .origin_up(origin_up)
    );

    // Classify the axis
    // A step code reaches 2^15 exactly when the step scale is 4 or more.
    assign step_scale = $signed(s2_step_scale[a]) - 11'(signed'(grid));
    assign steep = !s2_parallel[a] && s2_inverse[a][11] && step_scale > 11'sd3;

    always_ff @(posedge clk) begin
      s3_product[a] <= product;
      s3_product_delta[a] <= product_delta;
      s3_product_negative[a] <= s2_difference_negative[a] ^ s2_inverse_negative[a];
      s3_product_zero[a] <= !s2_difference[a][11] || !s2_inverse[a][11];
      s3_base_scale[a] <= $signed(s2_base_scale[a]) - 11'(signed'(grid));
      s3_step_scale[a] <= step_scale;
      s3_inverse[a] <= s2_inverse[a];
      s3_inverse_inexact[a] <= s2_inverse_inexact[a];
      s3_inverse_negative[a] <= s2_inverse_negative[a];
      s3_steep[a] <= steep;
      s3_sloped[a] <= !s2_parallel[a] && !steep;
      s3_origin_down[a] <= origin_down;
      s3_origin_up[a] <= origin_up;
    end
  end

  always_ff @(posedge clk) begin
    s3_grid <= grid;
    s3_limit_negative <= s2_limit_negative;
    s3_limit_exponent <= s2_limit_exponent;
    s3_limit_fraction <= s2_limit_fraction;
    s3_limit_sticky <= s2_limit_sticky;
    s3_slot <= s2_slot;
    s3_planes <= s2_planes[3:2];
    s3_child_valid <= s2_child_valid[3:2];
  end

  // Stage 4: base, step and interval codes on the grid
  logic [2:0][24:0]  s4_base_down;
  logic [2:0]        s4_carry_down;
  logic [2:0][24:0]  s4_base_up;
  logic [2:0]        s4_carry_up;
  logic [2:0][16:0]  s4_step_down;
  logic [2:0][16:0]  s4_step_up;
  logic [2:0][17:0]  s4_step_down3;
  logic [2:0][17:0]  s4_step_up3;
  logic [2:0]        s4_sloped;
  logic [2:0][9:0]   s4_lower_limit;
  logic [2:0][9:0]   s4_upper_limit;
  logic [1:0][16:0]  s4_interval;
  logic [SLOT_W-1:0] s4_slot;

  for (genvar a = 0; a < 3; a++) begin : g_stage4
    logic [24:0] product_high;
    logic [24:0] base_down;
    logic        carry_down;
    logic [24:0] base_up;
    logic        carry_up;
    logic [16:0] step_down;
    logic [16:0] step_up;
    logic [17:0] step_down3;
    logic [17:0] step_up3;

    // Order the products by the sign of the plane distance
    assign product_high = {1'b0, s3_product[a]} + {12'd0, s3_product_delta[a]};

    rt_box_base u_base_down (
      .product(s3_product_negative[a] ? product_high : {1'b0, s3_product[a]}),
      .scale(s3_base_scale[a]),
      .round_up(s3_product_negative[a]),
      .negate(s3_product_negative[a]),
      .zero(s3_product_zero[a]),
      .base(base_down),
      .base_carry(carry_down)
    );

    rt_box_base u_base_up (
      .product(s3_product_negative[a] ? {1'b0, s3_product[a]} : product_high),
      .scale(s3_base_scale[a]),
      .round_up(!s3_product_negative[a]),
      .negate(s3_product_negative[a]),
      .zero(s3_product_zero[a]),
      .base(base_up),
      .base_carry(carry_up)
    );

    rt_box_step u_step (
      .inverse(s3_inverse[a]),
      .inverse_inexact(s3_inverse_inexact[a]),
      .inverse_negative(s3_inverse_negative[a]),
      .scale(s3_step_scale[a]),
      .step_down(step_down),
      .step_up(step_up),
      .step_down3(step_down3),
      .step_up3(step_up3)
    );

    always_ff @(posedge clk) begin
      s4_base_down[a] <= base_down;
      s4_carry_down[a] <= carry_down;
      s4_base_up[a] <= base_up;
      s4_carry_up[a] <= carry_up;
      s4_step_down[a] <= step_down;
      s4_step_up[a] <= step_up;
      s4_step_down3[a] <= step_down3;
      s4_step_up3[a] <= step_up3;
      s4_sloped[a] <= s3_sloped[a];

      // Turn the origin codes into limits on q, with a margin of one half
      // step on a steep axis: a child passes when q_lo <= upper and
      // q_hi >= lower.
      s4_upper_limit[a] <= 10'(($signed(s3_origin_up[a]) + $signed({10'd0, s3_steep[a]})) >>> 1);
      s4_lower_limit[a] <= 10'(($signed(s3_origin_down[a]) - $signed({10'd0, s3_steep[a]}) + 11'sd1) >>> 1);
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_interval
    logic [16:0] code;

    rt_box_interval u_interval (
      .negative(s3_limit_negative[i]),
      .exponent(s3_limit_exponent[i]),
      .fraction(s3_limit_fraction[i]),
      .fraction_sticky(s3_limit_sticky[i]),
      .grid(s3_grid),
      .round_up(i == 1),
      .code(code)
    );

    always_ff @(posedge clk) begin
      s4_interval[i] <= code;
    end
  end

  always_ff @(posedge clk) begin
    s4_slot <= s3_slot;
  end

  // Plane q of the next child pair, children 0 and 1 in the node's fourth
  // cycle and 2 and 3 in its fifth
  // Near planes take q_lo and far planes q_hi, swapped on a sloped axis with
  // a negative direction. An axis without plane codes keeps the order for
  // its origin check.
  logic [1:0][47:0]     next_planes;
  logic [1:0]           next_valid;
  logic [1:0][2:0][7:0] pair_near_q;
  logic [1:0][2:0][7:0] pair_far_q;
  logic [1:0]           pair_valid;

  assign next_planes = stage_valid[4] ? s3_planes : s2_planes[1:0];
  assign next_valid = stage_valid[4] ? s3_child_valid : s2_child_valid[1:0];

  for (genvar c = 0; c < 2; c++) begin : g_pair
    for (genvar a = 0; a < 3; a++) begin : g_axis
      logic [7:0] q_lo;
      logic [7:0] q_hi;
      logic       swap;

      assign q_lo = next_planes[c][8*a +: 8];
      assign q_hi = next_planes[c][24+8*a +: 8];
      assign swap = s3_sloped[a] && s3_inverse_negative[a];

      always_ff @(posedge clk) begin
        pair_near_q[c][a] <= swap ? q_hi : q_lo;
        pair_far_q[c][a] <= swap ? q_lo : q_hi;
      end
    end
  end

  always_ff @(posedge clk) begin
    pair_valid <= next_valid;
  end

  // Stages 5 and 6: plane sums of children 0 and 1, then of 2 and 3
  logic [1:0][2:0][24:0] s5_near;
  logic [1:0][2:0][24:0] s5_far;
  logic [1:0]            s5_passes;
  logic [1:0][16:0]      s5_interval;
  logic [2:0]            s5_sloped;
  logic [SLOT_W-1:0]     s5_slot;

  for (genvar c = 0; c < 2; c++) begin : g_child_plane
    logic [2:0] passes_axis;

    for (genvar a = 0; a < 3; a++) begin : g_axis
      logic [24:0] near;
      logic [24:0] far;

      rt_box_plane u_near (
        .base(s4_base_down[a]),
        .base_carry(s4_carry_down[a]),
        .step(s4_step_down[a]),
        .step3(s4_step_down3[a]),
        .q(pair_near_q[c][a]),
        .sum(near)
      );

      rt_box_plane u_far (
        .base(s4_base_up[a]),
        .base_carry(s4_carry_up[a]),
        .step(s4_step_up[a]),
        .step3(s4_step_up3[a]),
        .q(pair_far_q[c][a]),
        .sum(far)
      );

      // Check the origin against the child on an axis without plane codes
      assign passes_axis[a] = s4_sloped[a] || ($signed({2'd0, pair_near_q[c][a]}) <= $signed(s4_upper_limit[a]) && $signed({2'd0, pair_far_q[c][a]}) >= $signed(s4_lower_limit[a]));

      always_ff @(posedge clk) begin
        s5_near[c][a] <= near;
        s5_far[c][a] <= far;
      end
    end

    always_ff @(posedge clk) begin
      s5_passes[c] <= pair_valid[c] && (&passes_axis);
    end
  end

  always_ff @(posedge clk) begin
    s5_interval <= s4_interval;
    s5_sloped <= s4_sloped;
    s5_slot <= s4_slot;
  end

  // Stages 6 and 7: slab compares of children 0 and 1, then of 2 and 3
  logic [1:0]        hit;
  logic [1:0]        s6_hit;
  logic [SLOT_W-1:0] s6_slot;

  for (genvar c = 0; c < 2; c++) begin : g_child_compare
    rt_box_child u_child (
      .interval_min(s5_interval[0]),
      .interval_cur(s5_interval[1]),
      .near(s5_near[c]),
      .far(s5_far[c]),
      .sloped(s5_sloped),
      .passes(s5_passes[c]),
      .hit(hit[c])
    );
  end

  always_ff @(posedge clk) begin
    s6_hit <= hit;
    s6_slot <= s5_slot;
  end

  always_ff @(posedge clk) begin
    if (stage_valid[6]) begin
      mask <= {hit, s6_hit};
      mask_slot <= s6_slot;
    end
  end

endmodule
