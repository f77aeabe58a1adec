// Box test code of one interval limit
module rt_box_interval (
  input  logic               negative,
  input  logic [7:0]         exponent,
  input  logic [13:0]        fraction,
  input  logic               fraction_sticky,
  input  logic signed [9:0]  grid,
  input  logic               round_up,
  output logic [16:0]        code
);

  logic signed [10:0] scale;
  logic [3:0]         shift;
  logic [14:0]        significand;
  logic [14:0]        kept;
  logic               sticky;
  logic [15:0]        magnitude;
  logic               away;

  // Shift the top 15 significand bits right by -9 - scale
  // The 9 bits below them are only ever sticky, since a scale of -8 or more
  // saturates the code.
  assign scale = $signed({3'd0, exponent}) - 11'sd136 - 11'(grid);
  assign shift = scale < -11'sd23 ? 4'd15 : 4'(-11'sd9 - scale);
  assign significand = {1'b1, fraction};
  assign kept = significand >> shift;
  assign sticky = fraction_sticky || (significand & ~(15'h7fff << shift)) != 15'd0;

  // Round away from zero for a ceiling of a positive limit or a floor of a negative one
  assign away = (round_up ^ negative) & sticky;
  assign magnitude = {1'b0, kept} + {15'd0, away};

  // Saturate at 2^15 and sign the code
  always_comb begin
    code = negative ? -{1'b0, magnitude} : {1'b0, magnitude};
    if (scale > -11'sd9) begin
      code = negative ? 17'h18000 : 17'h08000;
    end
    if (exponent == 8'd0) begin
      code = 17'd0;
    end
  end

endmodule
