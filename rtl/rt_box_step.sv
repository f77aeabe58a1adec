// Box test step code of an axis
module rt_box_step (
  input  logic [11:0]        inverse,
  input  logic               inverse_inexact,
  input  logic               negative,
  input  logic signed [10:0] scale,
  output logic [16:0]        step,
  output logic [17:0]        step3
);

  logic        below_frame;
  logic [3:0]  shift;
  logic [14:0] frame;
  logic [14:0] low;
  logic [3:0]  trailing;
  logic        sticky;
  logic [3:0]  increment;
  logic [16:0] single;
  logic [17:0] double;

  // Shift right by 3 - scale
  // A scale of 4 or more makes the axis steep, and the code is not used.
  // At -12 or less only the sticky bit is left. The shift takes the low bits
  // of the scale, which come first, and the range check masks it after.
  assign below_frame = scale < -11'sd11;
  assign shift = 4'(11'sd3 - scale);
  assign frame = {inverse, 3'd0};
  assign low = below_frame ? 15'd0 : frame >> shift;

  // Find the lost bits from the frame's trailing zeros, beside the shift
  always_comb begin
    trailing = 4'd15;
    for (int i = 14; i >= 0; i--) begin
      if (frame[i]) begin
        trailing = 4'(i);
      end
    end
  end

  assign sticky = below_frame ? inverse != 12'd0 : trailing < shift;

  // Find what rounding the larger magnitude up adds
  // Below the binary point the rounded-up inverse adds one unit when any bit
  // is lost, and above it adds its own last bit at the scale.
  always_comb begin
    increment = {3'd0, sticky | inverse_inexact};
    if (scale > 11'sd0) begin
      increment = {3'd0, inverse_inexact} << scale[1:0];
    end
  end

  // Floor a negative step as minus the ceiling of the larger magnitude
  // The complement's missing one goes into the constant term, so the step
  // and its triple are one sum each.
  assign single = negative ? ~{2'd0, low} : {2'd0, low};
  assign double = negative ? ~{2'd0, low, 1'b0} : {2'd0, low, 1'b0};
  assign step = single + (negative ? 17'd1 - 17'(increment) : 17'd0);
  assign step3 = {single[16], single} + double + (negative ? 18'd2 - 18'(3 * increment) : 18'd0);

endmodule
