// Box test step codes of one axis
module rt_box_step (
  input  logic [11:0]        inverse,
  input  logic               inverse_inexact,
  input  logic               inverse_negative,
  input  logic signed [10:0] scale,
  output logic               steep,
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
  logic [15:0] high;

  // Shift right by 3 - scale
  // At a scale of 4 or more the truncated step reaches 2^15 and the axis is
  // steep, and at -13 or less only the sticky bit is left.
  assign steep = scale > 11'sd3;
  assign shift = scale < -11'sd11 ? 4'd15 : 4'(11'sd3 - scale);
  assign frame = {inverse, 3'd0};
  assign low = frame >> shift;
  assign sticky = (frame & ~(15'h7fff << shift)) != 15'd0;

  // Round the larger magnitude up
  // Below the binary point the rounded-up inverse adds one unit when any bit
  // is lost, and above it adds its own last bit at the scale.
  always_comb begin
    increment = {3'd0, sticky | inverse_inexact};
    if (scale > 11'sd0) begin
      increment = {3'd0, inverse_inexact} << scale[1:0];
    end
  end

  assign high = {1'b0, low} + {12'd0, increment};

  // Sign the codes, then triple them for the plane multipliers
  assign step_down = inverse_negative ? -{1'b0, high} : {2'd0, low};
  assign step_up = inverse_negative ? -{2'd0, low} : {1'b0, high};
  assign step_down3 = {step_down[16], step_down} + {step_down, 1'b0};
  assign step_up3 = {step_up[16], step_up} + {step_up, 1'b0};

endmodule
