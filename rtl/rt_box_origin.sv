// Box test origin code of an axis
module rt_box_origin (
  input  logic [11:0]        difference,
  input  logic               difference_inexact,
  input  logic               difference_negative,
  input  logic signed [10:0] scale,
  input  logic               high,
  output logic [10:0]        code
);

  logic        below_frame;
  logic [3:0]  shift;
  logic [8:0]  low;
  logic [3:0]  trailing;
  logic        sticky;
  logic [9:0]  up;
  logic        saturated;
  logic        round_up;
  logic [9:0]  magnitude;
  logic [9:0]  clamped;

  // Place the origin on the grid in half steps, shifting right by -scale
  // At a scale of -2 or more the code saturates at 512, and at -13 or less
  // only the sticky bit is left. The shift takes the low bits of the scale,
  // which come first, and the range check masks it after.
  assign below_frame = scale < -11'sd12;
  assign shift = 4'(-11'sd3 - scale);
  assign low = below_frame ? 9'd0 : difference[11:3] >> shift;

  // Find the lost bits from the trailing zeros, beside the shift
  // A zero difference counts 15, which no shift reaches.
  always_comb begin
    trailing = 4'd15;
    for (int i = 11; i >= 0; i--) begin
      if (difference[i]) begin
        trailing = 4'(i);
      end
    end
  end

  assign sticky = below_frame ? difference != 12'd0 : trailing < shift + 4'd3;
  assign up = {1'b0, low} + {9'd0, sticky | difference_inexact};
  assign saturated = scale > -11'sd3 && difference[11];

  // Give W_dn for a check against q_hi and -W_up for one against q_lo
  // A negative code takes the rounded-up magnitude. When the ray origin lies
  // below the node origin, W saturates at -2, so the magnitude stops at 2.
  assign round_up = high ^ difference_negative;
  assign magnitude = saturated ? 10'd512 : round_up ? up : {1'b0, low};
  assign clamped = (!difference_negative && magnitude > 10'd2) ? 10'd2 : magnitude;
  assign code = round_up ? -{1'b0, clamped} : {1'b0, clamped};

endmodule
