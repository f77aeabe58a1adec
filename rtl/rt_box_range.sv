// Box test range exponent of an axis, before the difference's rounding carry
module rt_box_range (
  input  logic [7:0]         exponent,
  input  logic [4:0]         estimate,
  input  logic               correction,
  input  logic               difference_zero,
  input  logic [7:0]         inverse_exponent,
  input  logic               inverse_carry,
  input  logic [7:0]         scale_exponent,
  output logic signed [10:0] range,
  output logic               difference_wins
);

  logic signed [10:0] inverse_range;
  logic signed [10:0] difference_base;
  logic signed [10:0] scale_range;
  logic signed [10:0] margin;
  logic signed [10:0] estimated;
  logic signed [10:0] corrected;

  // Form k_a = kI + max(kD, e - 119) + 1, where kD lacks its rounding carry
  // For a nonzero difference kD = x - 125 - shift, where the shift is the
  // estimate plus its correction, so every term but those two is ready
  // early. A zero difference has kD = -400, which never wins against
  // e - 119, and a zero inverse has kI = -400.
  assign inverse_range = inverse_exponent == 8'd0 ? -11'sd399 : $signed({3'd0, inverse_exponent}) - 11'sd125 + 11'(inverse_carry);
  assign difference_base = inverse_range + $signed({3'd0, exponent}) - 11'sd125;
  assign scale_range = inverse_range + $signed({3'd0, scale_exponent}) - 11'sd119;
  assign margin = $signed({3'd0, exponent}) - $signed({3'd0, scale_exponent}) - 11'sd6;
  assign estimated = difference_base - $signed({6'd0, estimate});
  assign corrected = difference_base - $signed({6'd0, estimate}) - 11'sd1;

  assign difference_wins = !difference_zero && (correction ? margin > $signed({6'd0, estimate}) : margin >= $signed({6'd0, estimate}));
  assign range = !difference_wins ? scale_range : correction ? corrected : estimated;

endmodule
