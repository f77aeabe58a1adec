// Box test exact difference
module rt_box_difference (
  input  logic [23:0] major,
  input  logic [23:0] addend,
  input  logic        guard,
  input  logic        subtract,
  output logic [25:0] magnitude
);

  logic [24:0] sum;
  logic [24:0] sum_plus_one;

  // Add or subtract above the lowest frame bit, which passes through
  // The major operand's lowest frame bit is 0, so the guard bit only
  // borrows. Both the sum and the sum plus one are formed, and the borrow
  // selects between them late. The major operand is the larger, so a
  // difference is never negative.
  assign sum = {1'b0, major} + {1'b0, addend};
  assign sum_plus_one = {1'b0, major} + {1'b0, addend} + 25'd1;

  always_comb begin
    magnitude = {sum, guard};
    if (subtract) begin
      magnitude = guard ? {1'b0, sum[23:0], 1'b1} : {1'b0, sum_plus_one[23:0], 1'b0};
    end
  end

endmodule
