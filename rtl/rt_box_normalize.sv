// Box test leading-one shift and 12-bit truncation
module rt_box_normalize (
  input  logic [25:0] magnitude,
  output logic [11:0] significand,
  output logic        inexact,
  output logic        carry,
  output logic [4:0]  shift,
  output logic        zero
);

  logic [31:0]      padded;
  logic [31:0]      found [6];
  logic [4:0]       count [6][32];
  logic [25:0]      normalized;

  // Count leading zeros by merging halves, in a frame padded to 32 bits
  assign padded = {magnitude, 6'b111111};

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      found[0][i] = padded[i];
      count[0][i] = 5'd0;
    end
    for (int level = 1; level < 6; level++) begin
      found[level] = '0;
      for (int i = 0; i < (32 >> level); i++) begin
        found[level][i] = found[level-1][2*i+1] | found[level-1][2*i];
        count[level][i] = found[level-1][2*i+1] ? count[level-1][2*i+1] : count[level-1][2*i] | (5'd1 << (level - 1));
      end
      for (int i = 32 >> level; i < 32; i++) begin
        count[level][i] = 5'd0;
      end
    end
  end

  assign shift = count[5][0];
  assign zero = magnitude == 26'd0;
  assign normalized = magnitude << shift;

  // Truncate to 12 bits, noting a rounding up that reaches the next octave
  assign significand = normalized[25:14];
  assign inexact = normalized[13:0] != 14'd0;
  assign carry = (&normalized[25:14]) & inexact;

endmodule
