// Box test grid exponent of a node
module rt_box_grid (
  input  logic [2:0][10:0] range,
  input  logic [2:0]       parallel,
  input  logic [7:0]       tmin_exponent,
  input  logic [7:0]       tcur_exponent,
  output logic [9:0]       grid
);

  logic signed [10:0] limit;
  logic signed [10:0] lowest;

  // Take the least range of the axes in play and of the interval
  // The upper clamp at 130 never acts, since the interval term is at most
  // 129.
  always_comb begin
    limit = tmin_exponent > tcur_exponent ? $signed({3'd0, tmin_exponent}) - 11'sd126 : $signed({3'd0, tcur_exponent}) - 11'sd126;
    lowest = limit;
    for (int a = 0; a < 3; a++) begin
      if (!parallel[a] && $signed(range[a]) < lowest) begin
        lowest = $signed(range[a]);
      end
    end
  end

  // Clamp from below at -300
  assign grid = lowest < -11'sd300 ? 10'(-11'sd300) : 10'(lowest);

endmodule
