// Box test leading-one shift and 12-bit truncation
module rt_box_normalize (
  input  logic [25:0] magnitude,
  output logic [11:0] significand,
  output logic        inexact,
  output logic        carry,
  output logic [4:0]  shift,
  output logic        zero
);

  logic [25:0] normalized;

  // Count leading zeros
  always_comb begin
    shift = 5'd0;
    for (int i = 0; i < 26; i++) begin
      if (magnitude[i]) begin
        shift = 5'(25 - i);
      end
    end
  end

  assign zero = magnitude == 26'd0;
  assign normalized = magnitude << shift;

  // Truncate to 12 bits, noting a rounding up that reaches the next octave
  assign significand = normalized[25:14];
  assign inexact = normalized[13:0] != 14'd0;
  assign carry = (&normalized[25:14]) & inexact;

endmodule
