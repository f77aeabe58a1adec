// Box test leading-one shift and 12-bit truncation
module rt_box_normalize (
  input  logic [23:0] major,
  input  logic [23:0] addend,
  input  logic        guard,
  input  logic        subtract,
  input  logic [25:0] magnitude,
  output logic [11:0] significand,
  output logic        inexact,
  output logic [4:0]  estimate,
  output logic        correction,
  output logic        zero
);

  logic [25:0]      minuend;
  logic [25:0]      subtrahend;
  logic [25:0]      differs;
  logic [25:0]      borrows;
  logic [25:0]      indicator;
  logic [31:0]      padded;
  logic [31:0]      found [6];
  logic [4:0]       count [6][32];
  logic [25:0]      shifted;
  logic [25:0]      normalized;
  logic [4:0]       trailing;
  logic [5:0]       lost_limit;

  // Anticipate the leading one of the difference from the operands
  // Below the highest differing bit, a run of bits where only the subtrahend
  // is 1 ends one place above the leading one or at it. The indicator marks
  // the end of that run, so its leading one is at most one place too high,
  // and it is ready beside the sum.
  assign minuend = {1'b0, major, 1'b0};
  assign subtrahend = {1'b0, ~addend, guard};
  assign differs = minuend ^ subtrahend;
  assign borrows = ~minuend & subtrahend;
  assign indicator = differs & ~{borrows[24:0], 1'b0};

  // Count the indicator's leading zeros by merging halves
  // A sum has its leading one at the top or one below, so it counts 0.
  assign padded = {indicator & {26{subtract}}, 6'b000000};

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

  assign estimate = subtract ? count[5][0] : 5'd0;

  // Shift by the estimate, then by one more where it fell short
  // A difference is zero when the operands match, and a sum when the larger
  // operand is zero.
  assign shifted = magnitude << estimate;
  assign correction = !shifted[25];
  assign normalized = correction ? {shifted[24:0], 1'b0} : shifted;
  assign zero = subtract ? differs == 26'd0 : !major[23];

  // Count trailing zeros, 26 for a zero magnitude
  always_comb begin
    trailing = 5'd26;
    for (int i = 25; i >= 0; i--) begin
      if (magnitude[i]) begin
        trailing = 5'(i);
      end
    end
  end

  // Truncate to 12 bits
  // A one is lost when the lowest one sits below the kept bits, which is
  // found from the counts alone, beside the shift.
  assign significand = normalized[25:14];
  assign lost_limit = {1'b0, trailing} + {1'b0, estimate};
  assign inexact = correction ? lost_limit < 6'd13 : lost_limit < 6'd14;

endmodule
