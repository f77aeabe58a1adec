// Box test base code of one plane family
module rt_box_base (
  input  logic [24:0]        product,
  input  logic signed [10:0] scale,
  input  logic               round_up,
  input  logic               negate,
  input  logic               zero,
  output logic [24:0]        base,
  output logic               base_carry
);

  logic [4:0]  shift;
  logic [25:0] frame;
  logic [25:0] kept;
  logic        sticky;
  logic        saturated;
  logic [23:0] clamped;
  logic        round;

  // Shift right by 1 - scale in a frame one bit wider than the product
  // A scale of 2 or more puts every nonzero product beyond the clamp, and
  // one of -26 or less leaves only the sticky bit.
  assign shift = scale < -11'sd25 ? 5'd26 : 5'(11'sd1 - scale);
  assign frame = {product, 1'b0};
  assign kept = frame >> shift;
  assign sticky = (frame & ~(26'h3ffffff << shift)) != 26'd0;

  // Clamp at 2^23 + 2^14
  // Every step of a sloped axis is at most 2^15, so a base at or beyond
  // 2^23 + 1 saturates every plane code of its axis. The clamp keeps that
  // and lets a plane sum fit in 25 bits.
  assign saturated = scale > 11'sd1 || kept[25:24] != 2'd0 || (kept[23] && kept[22:14] != 9'd0);
  assign clamped = saturated ? 24'h804000 : kept[23:0];

  // Give the code as a value and a carry, negated where the product is
  assign round = round_up & sticky;
  assign base = zero ? 25'd0 : negate ? ~{1'b0, clamped} : {1'b0, clamped};
  assign base_carry = ~zero & (negate ? ~round : round);

endmodule
