// Box test products of the rounded terms
module rt_box_multiply (
  input  logic [11:0] difference,
  input  logic        difference_inexact,
  input  logic [11:0] inverse,
  input  logic        inverse_inexact,
  output logic [23:0] low,
  output logic [24:0] high
);

  logic [12:0] difference_up;
  logic [12:0] inverse_up;

  // Multiply the truncated magnitudes and the rounded-up ones
  assign difference_up = {1'b0, difference} + {12'd0, difference_inexact};
  assign inverse_up = {1'b0, inverse} + {12'd0, inverse_inexact};
  assign low = difference * inverse;
  assign high = 25'(difference_up * inverse_up);

endmodule
