// Box test exact difference
module rt_box_difference (
  input  logic [31:0] minuend,
  input  logic [31:0] subtrahend,
  output logic [25:0] magnitude,
  output logic [7:0]  exponent,
  output logic        negative
);

  logic        minuend_major;
  logic [30:0] major;
  logic [30:0] minor;
  logic [7:0]  gap;
  logic [23:0] major_significand;
  logic [24:0] minor_frame;
  logic        sticky;
  logic [24:0] aligned;
  logic        subtract;
  logic [23:0] addend;
  logic [24:0] sum;
  logic [24:0] sum_plus_one;
  logic        below;

  // Order the operands by exponent field alone
  assign minuend_major = minuend[30:23] >= subtrahend[30:23];
  assign major = minuend_major ? minuend[30:0] : subtrahend[30:0];
  assign minor = minuend_major ? subtrahend[30:0] : minuend[30:0];
  assign gap = minuend_major ? minuend[30:23] - subtrahend[30:23] : subtrahend[30:23] - minuend[30:23];
  assign exponent = major[30:23];

  // Read denormals as zero
  assign major_significand = {major[30:23] != 8'd0, major[22:0] & {23{major[30:23] != 8'd0}}};
  assign minor_frame = {minor[30:23] != 8'd0, minor[22:0] & {23{minor[30:23] != 8'd0}}, 1'b0};

  // Align the minor operand one bit below the major one's last bit
  // Bits shifted out are jammed into the lowest bit. The result then lies in
  // the same open interval between even frame values as the exact one, and
  // every 12-bit rounding boundary is even, so both round alike.
  assign sticky = (minor_frame & ~(25'h1ffffff << gap)) != 25'd0;
  assign aligned = (minor_frame >> gap) | {24'd0, sticky};

  // Add or subtract above the lowest frame bit, which passes through
  // The major operand's lowest frame bit is 0, so the aligned lowest bit
  // only borrows. Both the sum and the sum plus one are formed, and the
  // borrow selects between them late. With equal exponents the difference
  // can be negative, and its magnitude is then the complement of the sum.
  assign subtract = minuend[31] == subtrahend[31];
  assign addend = subtract ? ~aligned[24:1] : aligned[24:1];
  assign sum = {1'b0, major_significand} + {1'b0, addend};
  assign sum_plus_one = {1'b0, major_significand} + {1'b0, addend} + 25'd1;
  assign below = subtract && !aligned[0] && !sum_plus_one[24];

  always_comb begin
    magnitude = {sum, aligned[0]};
    if (subtract) begin
      magnitude = aligned[0] ? {1'b0, sum[23:0], 1'b1} : {1'b0, sum_plus_one[23:0], 1'b0};
      if (below) begin
        magnitude = {1'b0, ~sum[23:0], 1'b0};
      end
    end
  end

  assign negative = (minuend_major ? minuend[31] : ~subtrahend[31]) ^ below;

endmodule
