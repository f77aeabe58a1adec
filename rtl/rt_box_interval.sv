// Box test code of an interval limit
module rt_box_interval (
  input  logic              negative,
  input  logic [7:0]        exponent,
  input  logic [13:0]       fraction,
  input  logic              fraction_sticky,
  input  logic signed [9:0] grid,
  output logic [16:0]       code,
  output logic              code_carry
);

  logic signed [10:0] scale;
  logic               below_frame;
  logic [3:0]         shift;
  logic [14:0]        significand;
  logic [14:0]        kept;
  logic [3:0]         trailing;
  logic               sticky;

  // Shift the top 15 significand bits right by -9 - scale
  // The 9 bits below them are only ever sticky, since a scale of -8 or more
  // saturates the code. The shift takes the low bits of the scale, which
  // come first, and the range check masks it after.
  assign scale = $signed({3'd0, exponent}) - 11'sd136 - 11'(grid);
  assign below_frame = scale < -11'sd23;
  assign shift = 4'(-11'sd9 - scale);
  assign significand = {1'b1, fraction};
  assign kept = below_frame ? 15'd0 : significand >> shift;

  // Find the lost bits from the trailing zeros, beside the shift
  always_comb begin
    trailing = 4'd15;
    for (int i = 14; i >= 0; i--) begin
      if (significand[i]) begin
        trailing = 4'(i);
      end
    end
  end

  assign sticky = fraction_sticky || below_frame || trailing < shift;

  // Floor the limit, saturating at 2^15
  // A negative limit rounds away from zero: -ceil(x) = ~floor(x) + 1 - sticky.
  // The carry is added a stage later.
  always_comb begin
    code = negative ? ~{2'd0, kept} : {2'd0, kept};
    code_carry = negative && !sticky;
    if (scale > -11'sd9) begin
      code = negative ? 17'h18000 : 17'h08000;
      code_carry = 1'b0;
    end
    if (exponent == 8'd0) begin
      code = 17'd0;
      code_carry = 1'b0;
    end
  end

endmodule
