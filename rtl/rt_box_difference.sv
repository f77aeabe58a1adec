// Box test exact difference
module rt_box_difference (
  input  logic [31:0] minuend,
  input  logic [31:0] subtrahend,
  output logic [25:0] magnitude,
  output logic [7:0]  exponent,
  output logic        negative
);

  logic        minuend_larger;
  logic [30:0] major;
  logic [30:0] minor;
  logic [7:0]  gap;
  logic [23:0] major_significand;
  logic [24:0] minor_frame;
  logic [24:0] lost_mask;
  logic        sticky;
  logic [24:0] aligned;
  logic        subtract;

  // Order the magnitudes
  assign minuend_larger = minuend[30:0] >= subtrahend[30:0];
  assign major = minuend_larger ? minuend[30:0] : subtrahend[30:0];
  assign minor = minuend_larger ? subtrahend[30:0] : minuend[30:0];
  assign gap = minuend_larger ? minuend[30:23] - subtrahend[30:23] : subtrahend[30:23] - minuend[30:23];
  assign exponent = major[30:23];
  assign negative = minuend_larger ? minuend[31] : ~subtrahend[31];

  // Read denormals as zero
  assign major_significand = {major[30:23] != 8'd0, major[22:0] & {23{major[30:23] != 8'd0}}};
  assign minor_frame = {minor[30:23] != 8'd0, minor[22:0] & {23{minor[30:23] != 8'd0}}, 1'b0};

  // Align the smaller operand one bit below the larger one's last bit
  // Bits shifted out are jammed into the lowest bit. The result then lies in
  // the same open interval between even frame values as the exact one, and
  // every 12-bit rounding boundary is even, so both round alike.
  assign lost_mask = ~(25'h1ffffff << gap);
  assign sticky = (minor_frame & lost_mask) != 25'd0;
  assign aligned = (minor_frame >> gap) | {24'd0, sticky};

  // Add or subtract in units of half the larger operand's last bit
  assign subtract = minuend[31] == subtrahend[31];
  assign magnitude = subtract ? {1'b0, major_significand, 1'b0} - {1'b0, aligned} : {1'b0, major_significand, 1'b0} + {1'b0, aligned};

endmodule
