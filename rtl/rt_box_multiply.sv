// Box test product of the rounded terms
module rt_box_multiply (
  input  logic [11:0] difference,
  input  logic        difference_inexact,
  input  logic [11:0] inverse,
  input  logic [13:0] inverse_triple,
  input  logic        inverse_inexact,
  input  logic        round_up,
  output logic [24:0] product
);

  logic [5:0][24:0] row;
  logic             difference_up;
  logic             inverse_up;
  logic [24:0]      difference_row;
  logic [24:0]      inverse_row;

  // Select 0, 1, 2 or 3 times the inverse for each base-4 digit of the difference
  for (genvar j = 0; j < 6; j++) begin : g_row
    logic [1:0]  digit;
    logic [13:0] pick;

    assign digit = difference[2*j +: 2];
    assign pick = ({14{digit == 2'd1}} & {2'd0, inverse}) | ({14{digit == 2'd2}} & {1'd0, inverse, 1'd0}) | ({14{digit == 2'd3}} & inverse_triple);
    assign row[j] = 25'(pick) << (2 * j);
  end

  // Add what the rounded-up magnitudes bring
  // (D + dD)(I + dI) = DI + dD I + dI D + dD dI, with dD and dI 0 or 1.
  assign difference_up = round_up & difference_inexact;
  assign inverse_up = round_up & inverse_inexact;
  assign difference_row = {13'd0, inverse & {12{difference_up}}};
  assign inverse_row = {13'd0, difference & {12{inverse_up}}};

  assign product = row[0] + row[1] + row[2] + row[3] + row[4] + row[5] + difference_row + inverse_row + 25'(difference_up & inverse_up);

endmodule
