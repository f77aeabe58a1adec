// Box test operand alignment
module rt_box_align (
  input  logic [31:0] minuend,
  input  logic [31:0] subtrahend,
  output logic [23:0] major,
  output logic [23:0] addend,
  output logic        guard,
  output logic [4:0]  trailing,
  output logic [4:0]  gap_clamped,
  output logic [7:0]  exponent,
  output logic        subtract,
  output logic        negative
);

  logic        minuend_major;
  logic [30:0] larger;
  logic [30:0] smaller;
  logic [8:0]  minuend_gap;
  logic [8:0]  subtrahend_gap;
  logic [7:0]  gap;
  logic [24:0] minor_frame;
  logic [24:0] aligned;

  // Order the operands by magnitude, so that a difference is never negative
  assign minuend_major = minuend[30:0] >= subtrahend[30:0];
  assign larger = minuend_major ? minuend[30:0] : subtrahend[30:0];
  assign smaller = minuend_major ? subtrahend[30:0] : minuend[30:0];
  assign exponent = larger[30:23];

  // Form both exponent gaps at once, and let the borrow of one pick
  assign minuend_gap = {1'b0, minuend[30:23]} - {1'b0, subtrahend[30:23]};
  assign subtrahend_gap = {1'b0, subtrahend[30:23]} - {1'b0, minuend[30:23]};
  assign gap = minuend_gap[8] ? subtrahend_gap[7:0] : minuend_gap[7:0];

  // Read denormals as zero
  assign major = {larger[30:23] != 8'd0, larger[22:0] & {23{larger[30:23] != 8'd0}}};
  assign minor_frame = {smaller[30:23] != 8'd0, smaller[22:0] & {23{smaller[30:23] != 8'd0}}, 1'b0};

  // Count the minor frame's trailing zeros, 25 for a zero frame
  always_comb begin
    trailing = 5'd25;
    for (int i = 24; i >= 0; i--) begin
      if (minor_frame[i]) begin
        trailing = 5'(i);
      end
    end
  end

  // Align the minor operand one bit below the major one's last bit
  // The next stage jams the bits shifted out into the lowest bit, from the
  // trailing zeros and the gap clamped at 25.
  assign aligned = minor_frame >> gap;
  assign gap_clamped = gap > 8'd25 ? 5'd25 : gap[4:0];

  // Subtract magnitudes for equal signs, taking the major operand's sign
  // The minor frame above the lowest bit enters the sum complemented.
  assign subtract = minuend[31] == subtrahend[31];
  assign negative = minuend_major ? minuend[31] : ~subtrahend[31];
  assign addend = subtract ? ~aligned[24:1] : aligned[24:1];
  assign guard = aligned[0];

endmodule
