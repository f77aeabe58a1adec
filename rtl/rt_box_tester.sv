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
  logic [BOX_STAGES:1] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[BOX_STAGES-1:1], in_valid};
    end
  end

  assign mask_valid = stage_valid[BOX_STAGES];

  // A node stays two cycles in each stage from the third on, so a unit that
  // serves it once per node is used for its near planes in the first cycle
  // and for its far planes in the second. The second pass negates its terms
  // and floors them like the first, since -ceil(x) = floor(-x). Registers
  // that carry a node into two cycles hold it, and the rest load every cycle.

  // Stage 1: align the differences and take the ray's fields
  logic [2:0][23:0]  s1_major;
  logic [2:0][23:0]  s1_addend;
  logic [2:0]        s1_guard;
  logic [2:0][4:0]   s1_trailing;
  logic [2:0][4:0]   s1_gap;
  logic [2:0][7:0]   s1_exponent;
  logic [2:0]        s1_subtract;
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
    logic [23:0] major;
    logic [23:0] addend;
    logic        guard;
    logic [4:0]  trailing;
    logic [4:0]  gap;
    logic [7:0]  exponent;
    logic        subtract;
    logic        negative;

    rt_box_align u_align (
      .minuend(in_node[32*a +: 32]),
      .subtrahend(in_origin[32*a +: 32]),
      .major(major),
      .addend(addend),
      .guard(guard),
      .trailing(trailing),
      .gap_clamped(gap),
      .exponent(exponent),
      .subtract(subtract),
      .negative(negative)
    );

    always_ff @(posedge clk) begin
      s1_major[a] <= major;
      s1_addend[a] <= addend;
      s1_guard[a] <= guard;
      s1_trailing[a] <= trailing;
      s1_gap[a] <= gap;
      s1_exponent[a] <= exponent;
      s1_subtract[a] <= subtract;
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

  // Stage 2: exact differences rounded to 12 bits, and the inverse terms
  logic [2:0][11:0]  s2_difference;
  logic [2:0]        s2_difference_inexact;
  logic [2:0]        s2_difference_negative;
  logic [2:0][10:0]  s2_base_scale;
  logic [2:0][10:0]  s2_step_scale;
  logic [2:0][10:0]  s2_origin_scale;
  logic [2:0][11:0]  s2_inverse;
  logic [2:0][13:0]  s2_inverse_triple;
  logic [2:0]        s2_inverse_inexact;
  logic [2:0]        s2_inverse_negative;
  logic [2:0]        s2_parallel;
  logic [2:0][10:0]  s2_range;
  logic [2:0]        s2_difference_wins;
  logic [1:0]        s2_limit_negative;
  logic [1:0][7:0]   s2_limit_exponent;
  logic [1:0][13:0]  s2_limit_fraction;
  logic [1:0]        s2_limit_sticky;
  logic [SLOT_W-1:0] s2_slot;

  for (genvar a = 0; a < 3; a++) begin : g_stage2
    logic [25:0]        magnitude;
    logic [11:0]        difference;
    logic               inexact;
    logic [4:0]         estimate;
    logic               correction;
    logic               zero;
    logic               inverse_zero;
    logic [11:0]        inverse;
    logic               inverse_inexact;
    logic signed [10:0] range;
    logic               difference_wins;
    logic               guard;
    logic signed [10:0] exponent;
    logic signed [10:0] inverse_exponent;
    logic signed [10:0] scale_exponent;
    logic signed [10:0] shift;

    // Jam the bits shifted out into the lowest frame bit
    // The result then lies in the same open interval between even frame
    // values as the exact difference, and every 12-bit rounding boundary is
    // even, so both round alike.
    assign guard = s1_guard[a] || s1_trailing[a] < s1_gap[a];

    rt_box_difference u_difference (
      .major(s1_major[a]),
      .addend(s1_addend[a]),
      .guard(guard),
      .subtract(s1_subtract[a]),
      .magnitude(magnitude)
    );

    rt_box_normalize u_normalize (
      .major(s1_major[a]),
      .addend(s1_addend[a]),
      .guard(guard),
      .subtract(s1_subtract[a]),
      .magnitude(magnitude),
      .significand(difference),
      .inexact(inexact),
      .estimate(estimate),
      .correction(correction),
      .zero(zero)
    );

    // Read a zero or denormal inverse as zero
    assign inverse_zero = s1_inverse_exponent[a] == 8'd0;
    assign inverse = inverse_zero ? 12'd0 : {1'b1, s1_inverse_fraction[a]};
    assign inverse_inexact = !inverse_zero && s1_inverse_sticky[a];

    rt_box_range u_range (
      .exponent(s1_exponent[a]),
      .estimate(estimate),
      .correction(correction),
      .difference_zero(zero),
      .inverse_exponent(s1_inverse_exponent[a]),
      .inverse_carry((&inverse) && inverse_inexact),
      .scale_exponent(in_node[96+8*a +: 8]),
      .range(range),
      .difference_wins(difference_wins)
    );

    // Scale the base, step and origin codes, less the grid exponent and constants
    // The difference's exponent is x - 125 - shift, where the shift is the
    // estimate plus its correction.
    assign exponent = $signed({3'd0, s1_exponent[a]});
    assign inverse_exponent = $signed({3'd0, s1_inverse_exponent[a]});
    assign scale_exponent = $signed({3'd0, in_node[96+8*a +: 8]});
    assign shift = $signed({6'd0, estimate}) + $signed({10'd0, correction});

    always_ff @(posedge clk) begin
      if (stage_valid[1]) begin
        s2_difference[a] <= difference;
        s2_difference_inexact[a] <= inexact;
        s2_difference_negative[a] <= s1_negative[a];
        s2_base_scale[a] <= exponent + inverse_exponent - 11'sd261 - shift;
        s2_step_scale[a] <= inverse_exponent + scale_exponent - 11'sd251;
        s2_origin_scale[a] <= exponent - scale_exponent - 11'sd9 - shift;
        s2_inverse[a] <= inverse;
        s2_inverse_triple[a] <= {2'd0, inverse} + {1'd0, inverse, 1'd0};
        s2_inverse_inexact[a] <= inverse_inexact;
        s2_inverse_negative[a] <= s1_inverse_negative[a];
        s2_parallel[a] <= s1_inverse_exponent[a] == 8'hff;
        s2_range[a] <= range;
        s2_difference_wins[a] <= difference_wins;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      s2_limit_negative <= s1_limit_negative;
      s2_limit_exponent <= s1_limit_exponent;
      s2_limit_fraction <= s1_limit_fraction;
      s2_limit_sticky <= s1_limit_sticky;
      s2_slot <= s1_slot;
    end
  end

  // Child boxes, carried to the plane codes
  // The node stays two cycles on the inputs, so registers that load every
  // cycle carry it for two cycles at each step. The only flop that the flow
  // maps to has an inverting output, so each register holds the complement of
  // the one before, and the chain needs no inverters. The last step keeps
  // only the q that the next pass reads, q_lo for near planes and q_hi for
  // far planes, swapped for a negative direction. Its base-4 digits are
  // decoded there, off the path of the plane sums.
  logic [3:0][48:0]     box1;
  logic [3:0][48:0]     box2_n;
  logic [3:0][48:0]     box3;
  logic [3:0][2:0][3:0] box4_one_n;
  logic [3:0][2:0][3:0] box4_two_n;
  logic [3:0][2:0][3:0] box4_three_n;
  logic [3:0]           box4_valid_n;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      box1[c] <= {in_node[312+48*c+44], in_node[120+48*c +: 48]};
    end
    box2_n <= ~box1;
    box3 <= ~box2_n;
  end

  // Stage 3: grid exponent, and products and origin codes for each pass
  logic [9:0]        interval_range;
  logic [9:0]        grid;
  logic [2:0]        term_round_up;
  logic [2:0]        term_high;
  logic [9:0]        s3_grid;
  logic [9:0]        s3_grid_n;
  logic [2:0][10:0]  s3_base_scale;
  logic [2:0][10:0]  s3_step_scale;
  logic [2:0][11:0]  s3_inverse;
  logic [2:0]        s3_inverse_inexact;
  logic [2:0]        s3_parallel;
  logic              s3_limit_negative;
  logic [7:0]        s3_limit_exponent;
  logic [13:0]       s3_limit_fraction;
  logic              s3_limit_sticky;
  logic [SLOT_W-1:0] s3_slot;
  logic [2:0][24:0]  term_product;
  logic [2:0]        term_negative;
  logic [2:0]        term_zero;
  logic [2:0][10:0]  term_origin;

  // Note for each axis whether the pass takes the larger product magnitude
  // and whether it reads q_hi, flipping both in the node's second cycle
  always_ff @(posedge clk) begin
    for (int a = 0; a < 3; a++) begin
      term_round_up[a] <= stage_valid[1] ? s1_negative[a] ^ s1_inverse_negative[a] : !term_round_up[a];
      term_high[a] <= stage_valid[1] ? s1_inverse_negative[a] : !term_high[a];
    end
  end

  for (genvar a = 0; a < 3; a++) begin : g_stage3
    logic [24:0]        product;
    logic [10:0]        origin;

    rt_box_multiply u_multiply (
      .difference(s2_difference[a]),
      .difference_inexact(s2_difference_inexact[a]),
      .inverse(s2_inverse[a]),
      .inverse_triple(s2_inverse_triple[a]),
      .inverse_inexact(s2_inverse_inexact[a]),
      .round_up(term_round_up[a]),
      .product(product)
    );

    // Code the origin for the plane that the pass reads from q_hi or q_lo
    rt_box_origin u_origin (
      .difference(s2_difference[a]),
      .difference_inexact(s2_difference_inexact[a]),
      .difference_negative(s2_difference_negative[a]),
      .scale(s2_origin_scale[a]),
      .high(term_high[a]),
      .code(origin)
    );

    always_ff @(posedge clk) begin
      s3_base_scale[a] <= s2_base_scale[a];
      s3_step_scale[a] <= s2_step_scale[a];
      s3_inverse[a] <= s2_inverse[a];
      s3_inverse_inexact[a] <= s2_inverse_inexact[a];
      s3_parallel[a] <= s2_parallel[a];
      term_product[a] <= product;
      term_negative[a] <= term_round_up[a];
      term_zero[a] <= !s2_difference[a][11] || !s2_inverse[a][11];
      term_origin[a] <= origin;
    end
  end

  // Find the grid exponent
  // The interval's term is at most 129, so the upper clamp at 130 never acts.
  // The difference's rounding carry counts only where the difference wins.
  assign interval_range = s2_limit_exponent[0] > s2_limit_exponent[1] ? {2'd0, s2_limit_exponent[0]} - 10'd126 : {2'd0, s2_limit_exponent[1]} - 10'd126;

  rt_box_grid u_grid (
    .range(s2_range),
    .range_carry({s2_difference_wins[2] && (&s2_difference[2]) && s2_difference_inexact[2], s2_difference_wins[1] && (&s2_difference[1]) && s2_difference_inexact[1], s2_difference_wins[0] && (&s2_difference[0]) && s2_difference_inexact[0]}),
    .parallel(s2_parallel),
    .interval(interval_range),
    .grid(grid)
  );

  // Keep a second copy of the grid exponent for the step and interval codes
  // It is held complemented so that synthesis keeps it apart, which splits
  // the load of the first.
  always_ff @(posedge clk) begin
    s3_grid <= grid;
    s3_grid_n <= ~grid;
    s3_slot <= s2_slot;
  end

  // Take tmin for the first pass and -tcur for the second
  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      s3_limit_negative <= s2_limit_negative[0];
      s3_limit_exponent <= s2_limit_exponent[0];
      s3_limit_fraction <= s2_limit_fraction[0];
      s3_limit_sticky <= s2_limit_sticky[0];
    end else begin
      s3_limit_negative <= !s2_limit_negative[1];
      s3_limit_exponent <= s2_limit_exponent[1];
      s3_limit_fraction <= s2_limit_fraction[1];
      s3_limit_sticky <= s2_limit_sticky[1];
    end
  end

  // Stage 4: base, step and interval codes of the pass
  // An axis without plane codes gets a base and step that turn its origin
  // check into a plane code: the check passes when the code is below -2^15.
  logic [2:0]        code_high;
  logic [2:0]        box_high;
  logic [2:0][24:0]  code_base;
  logic [2:0]        code_carry;
  logic [2:0][16:0]  code_step;
  logic [2:0][17:0]  code_step3;
  logic [2:0]        code_sloped;
  logic [16:0]       code_interval;
  logic              code_interval_carry;

  // Note for each axis whether the pass reads q_hi
  // The q selection has its own copy to spread the load.
  always_ff @(posedge clk) begin
    for (int a = 0; a < 3; a++) begin
      code_high[a] <= stage_valid[2] ? s2_inverse_negative[a] : !code_high[a];
      box_high[a] <= stage_valid[2] ? s2_inverse_negative[a] : !box_high[a];
    end
  end

  for (genvar a = 0; a < 3; a++) begin : g_stage4
    logic signed [10:0] base_scale;
    logic signed [10:0] step_scale;
    logic [24:0]        base;
    logic               base_carry;
    logic [16:0]        step;
    logic [17:0]        step3;
    logic               steep;
    logic               sloped;
    logic signed [10:0] origin_limit;

    assign base_scale = $signed(s3_base_scale[a]) - 11'(signed'(s3_grid));
    assign step_scale = $signed(s3_step_scale[a]) - 11'(signed'(~s3_grid_n));

    rt_box_base u_base (
      .product(term_product[a]),
      .negative(term_negative[a]),
      .zero(term_zero[a]),
      .scale(base_scale),
      .base(base),
      .base_carry(base_carry)
    );

    rt_box_step u_step (
      .inverse(s3_inverse[a]),
      .inverse_inexact(s3_inverse_inexact[a]),
      .negative(code_high[a]),
      .scale(step_scale),
      .step(step),
      .step3(step3)
    );

    // Classify the axis
    // A step code reaches 2^15 exactly when the step scale is 4 or more.
    assign steep = !s3_parallel[a] && s3_inverse[a][11] && step_scale > 11'sd3;
    assign sloped = !s3_parallel[a] && !steep;

    // Turn the origin check into a plane code of step +-2^15
    // With the margin m of one half step on a steep axis, the code of q is
    // (q - q_lo limit) * 2^15 - 2^15 - 1 against q_lo and the mirror image
    // against q_hi, where the limits are floor((W_up + m) / 2) and
    // ceil((W_dn - m) / 2).
    assign origin_limit = ($signed(term_origin[a]) - $signed({10'd0, steep}) - 11'sd3) >>> 1;

    always_ff @(posedge clk) begin
      code_base[a] <= sloped ? base : {origin_limit[9:0], 15'h7fff};
      code_carry[a] <= sloped && base_carry;
      code_step[a] <= sloped ? step : code_high[a] ? 17'h18000 : 17'h08000;
      code_step3[a] <= sloped ? step3 : code_high[a] ? 18'h28000 : 18'h18000;
      code_sloped[a] <= sloped;
    end

    // Keep the q that the pass reads, decoded
    for (genvar c = 0; c < 4; c++) begin : g_box
      logic [7:0] q;

      assign q = box_high[a] ? box3[c][24+8*a +: 8] : box3[c][8*a +: 8];

      always_ff @(posedge clk) begin
        for (int j = 0; j < 4; j++) begin
          box4_one_n[c][a][j] <= q[2*j +: 2] != 2'd1;
          box4_two_n[c][a][j] <= q[2*j +: 2] != 2'd2;
          box4_three_n[c][a][j] <= q[2*j +: 2] != 2'd3;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      box4_valid_n[c] <= ~box3[c][48];
    end
  end

  // Code tmin in the first pass and -tcur in the second
  logic [16:0] interval;
  logic        interval_carry;

  rt_box_interval u_interval (
    .negative(s3_limit_negative),
    .exponent(s3_limit_exponent),
    .fraction(s3_limit_fraction),
    .fraction_sticky(s3_limit_sticky),
    .grid(~s3_grid_n),
    .code(interval),
    .code_carry(interval_carry)
  );

  always_ff @(posedge clk) begin
    code_interval <= interval;
    code_interval_carry <= interval_carry;
  end

  // Stage 5: plane codes of the four children for the pass
  logic [3:0][2:0][16:0] plane_value;
  logic [3:0][2:0]       plane_beyond;
  logic [3:0][2:0]       plane_negative;
  logic [16:0]           plane_interval;
  logic [2:0]            plane_sloped;
  logic [SLOT_W-1:0]     s5_slot;

  for (genvar c = 0; c < 4; c++) begin : g_child_plane
    for (genvar a = 0; a < 3; a++) begin : g_axis
      logic [16:0] value;
      logic        beyond;
      logic        negative;

      rt_box_plane u_plane (
        .base(code_base[a]),
        .base_carry(code_carry[a]),
        .step(code_step[a]),
        .step3(code_step3[a]),
        .one(~box4_one_n[c][a]),
        .two(~box4_two_n[c][a]),
        .three(~box4_three_n[c][a]),
        .value(value),
        .beyond(beyond),
        .negative(negative)
      );

      always_ff @(posedge clk) begin
        plane_value[c][a] <= value;
        plane_beyond[c][a] <= beyond;
        plane_negative[c][a] <= negative;
      end
    end
  end

  always_ff @(posedge clk) begin
    plane_interval <= code_interval + 17'(code_interval_carry);
    plane_sloped <= code_sloped;
    if (stage_valid[4]) begin
      s5_slot <= s3_slot;
    end
  end

  // Stages 6 and 7: largest near code, then largest negated far code
  // The near bound goes on to the last stage complemented, like the child
  // boxes.
  logic [3:0][16:0]  child_bound;
  logic [3:0]        near_fail;
  logic [3:0]        far_fail;
  logic [3:0][16:0]  near_bound_n;
  logic [3:0]        near_fail_n;
  logic [SLOT_W-1:0] s7_slot;

  for (genvar c = 0; c < 4; c++) begin : g_child
    logic [16:0] bound;
    logic        fail;

    rt_box_child u_child (
      .interval(plane_interval),
      .value(plane_value[c]),
      .beyond(plane_beyond[c]),
      .negative(plane_negative[c]),
      .sloped(plane_sloped),
      .bound(bound),
      .fail(fail)
    );

    always_ff @(posedge clk) begin
      child_bound[c] <= bound;
      near_fail[c] <= fail || box4_valid_n[c];
      far_fail[c] <= fail;
      near_bound_n[c] <= ~child_bound[c];
      near_fail_n[c] <= !near_fail[c];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[6]) begin
      s7_slot <= s5_slot;
    end
  end

  // Stage 8: hit mask
  // A child is hit when its near bound is at most its far bound, so when
  // the two largest codes sum to 0 or less.
  logic [3:0] hit;

  for (genvar c = 0; c < 4; c++) begin : g_hit
    assign hit[c] = near_fail_n[c] && !far_fail[c] && $signed({~near_bound_n[c][16], ~near_bound_n[c]}) + $signed({child_bound[c][16], child_bound[c]}) <= 18'sd0;
  end

  always_ff @(posedge clk) begin
    if (stage_valid[BOX_STAGES-1]) begin
      mask <= hit;
      mask_slot <= s7_slot;
    end
  end

endmodule
