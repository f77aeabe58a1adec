// Box test origin codes of an axis
module rt_box_origin (
  input  logic [11:0]        difference,
  input  logic               difference_inexact,
  input  logic               difference_negative,
  input  logic signed [10:0] scale,
  output logic [10:0]        origin_down,
  output logic [10:0]        origin_up
);

  logic [3:0]  shift;
  logic [8:0]  low;
  logic        sticky;
  logic [9:0]  high;
  logic        saturated;
  logic [10:0] low_code;
  logic [10:0] high_code;

  // Place the origin on the grid in half steps, shifting right by -scale
  // At a scale of -2 or more both codes saturate at 512, and at -13 or less
  // only the sticky bit is left.
  assign shift = scale < -11'sd12 ? 4'd10 : 4'(-11'sd3 - scale);
  assign low = difference[11:3] >> shift;
  assign sticky = (difference & ~(12'hfff << (shift + 4'd3))) != 12'd0;
  assign high = {1'b0, low} + {9'd0, sticky | difference_inexact};
  assign saturated = scale > -11'sd3 && difference[11];
  assign low_code = saturated ? 11'd512 : {2'd0, low};
  assign high_code = saturated ? 11'd512 : {1'b0, high};

  // Sign the codes, saturating at -2
  always_comb begin
    origin_down = low_code;
    origin_up = high_code;
    if (!difference_negative) begin
      origin_down = high_code > 11'd1 ? -11'sd2 : -high_code;
      origin_up = low_code > 11'd1 ? -11'sd2 : -low_code;
    end
  end

endmodule
