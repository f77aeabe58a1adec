// Box test base code of an axis
module rt_box_base (
  input  logic [24:0]        product,
  input  logic               negative,
  input  logic               zero,
  input  logic signed [10:0] scale,
  output logic [24:0]        base,
  output logic               base_carry
);

  logic        below_frame;
  logic [4:0]  shift;
  logic [25:0] frame;
  logic [25:0] kept;
  logic [4:0]  trailing;
  logic        sticky;
  logic        saturated;
  logic [23:0] clamped;

  // Shift right by 1 - scale in a frame one bit wider than the product
  // A scale of 2 or more puts every nonzero product beyond the clamp, and
  // one of -26 or less leaves only the sticky bit. The shift takes the low
  // bits of the scale, which come first, and the range check masks it after.
  assign below_frame = scale < -11'sd25;
  assign shift = 5'(11'sd1 - scale);
  assign frame = {product, 1'b0};
  assign kept = below_frame ? 26'd0 : frame >> shift;

  // Find the lost bits from the frame's trailing zeros, beside the shift
  always_comb begin
    trailing = 5'd26;
    for (int i = 25; i >= 0; i--) begin
      if (frame[i]) begin
        trailing = 5'(i);
      end
    end
  end

  assign sticky = below_frame ? product != 25'd0 : trailing < shift;

  // Clamp at 2^23 + 2^14
  // Every step of a sloped axis is at most 2^15 + 32, so a base at or beyond
  // 2^23 + 2^14 saturates every plane code of its axis. The clamp keeps that
  // and lets a plane sum fit in 25 bits.
  assign saturated = scale > 11'sd1 || kept[25:24] != 2'd0 || (kept[23] && kept[22:14] != 9'd0);
  assign clamped = saturated ? 24'h804000 : kept[23:0];

  // Floor a negative product as the complement plus a carry
  // -ceil(x) = ~floor(x) + 1 - sticky, where the product is the larger one.
  assign base = zero ? 25'd0 : negative ? ~{1'b0, clamped} : {1'b0, clamped};
  assign base_carry = !zero && negative && !sticky;

endmodule
