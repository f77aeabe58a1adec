// Box test product of the rounded terms
module rt_box_multiply (
  input  logic [11:0] difference,
  input  logic        difference_inexact,
  input  logic [11:0] inverse,
  input  logic        inverse_inexact,
  output logic [23:0] low,
  output logic [12:0] delta
);

  // Multiply the truncated magnitudes
  assign low = difference * inverse;

  // Form what the rounded-up magnitudes add to that product
  // (D + dD)(I + dI) = DI + dI D + dD I + dD dI, with dD and dI 0 or 1.
  assign delta = ({13{inverse_inexact}} & {1'b0, difference}) + ({13{difference_inexact}} & {1'b0, inverse}) + {12'd0, difference_inexact & inverse_inexact};

endmodule
