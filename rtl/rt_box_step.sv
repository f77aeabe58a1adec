// Box test step codes of one axis
module rt_box_step (
  input  logic [11:0]        inverse,
  input  logic               inverse_inexact,
  input  logic               inverse_negative,
  input  logic signed [10:0] scale,
  output logic [16:0]        step_down,
  output logic [16:0]        step_up,
  output logic [17:0]        step_down3,
  output logic [17:0]        step_up3
);

  logic [3:0]  shift;
  logic [14:0] frame;
  logic [14:0] low;
  logic        sticky;
  logic [3:0]  increment;
  logic [16:0] single;
  logic [17:0] double;

  // Shift right by 3 - scale
  // A scale of 4 or more makes the axis steep, and the codes are not used.
  // At -13 or less only the sticky bit is left.
  assign shift = scale < -11'sd11 ? 4'd15 : 4'(11'sd3 - scale);
  assign frame = {inverse, 3'd0};
  assign low = frame >> shift;
  assign sticky = (frame & ~(15'h7fff << shift)) != 15'd0;

  // Find what rounding the larger magnitude up adds
  // Below the binary point the rounded-up inverse adds one unit when any bit
  // is lost, and above it adds its own last bit at the scale.
  always_comb begin
    increment = {3'd0, sticky | inverse_inexact};
    if (scale > 11'sd0) begin
      increment = {3'd0, inverse_inexact} << scale[1:0];
    end
  end

  // Sign and triple the codes, each as one sum of the shifted magnitude
  // A negative code takes the complement, whose missing one goes into the
  // constant term, so no sum waits for another.
  assign single = inverse_negative ? ~{2'd0, low} : {2'd0, low};
  assign double = inverse_negative ? ~{2'd0, low, 1'b0} : {2'd0, low, 1'b0};
  assign step_down = single + (inverse_negative ? 17'd1 - 17'(increment) : 17'd0);
  assign step_up = single + (inverse_negative ? 17'd1 : 17'(increment));
  assign step_down3 = {single[16], single} + double + (inverse_negative ? 18'd2 - 18'(3 * increment) : 18'd0);
  assign step_up3 = {single[16], single} + double + (inverse_negative ? 18'd2 : 18'(3 * increment));

endmodule
