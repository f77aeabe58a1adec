// Box test grid exponent of a node
module rt_box_grid (
  input  logic [2:0][10:0] range,
  input  logic [2:0]       range_carry,
  input  logic [2:0]       parallel,
  input  logic [9:0]       interval,
  output logic [9:0]       grid
);

  logic [3:0][9:0] candidate;
  logic [3:0]      least;

  // Add the rounding carry, leave a parallel axis out and clamp the rest at -300
  // Both sums are clamped before the late carry picks one.
  for (genvar a = 0; a < 3; a++) begin : g_axis
    logic signed [10:0] plain;
    logic signed [10:0] carried;
    logic [9:0]         plain_clamped;
    logic [9:0]         carried_clamped;

    assign plain = $signed(range[a]);
    assign carried = $signed(range[a]) + 11'sd1;
    assign plain_clamped = plain < -11'sd300 ? 10'(-11'sd300) : 10'(plain);
    assign carried_clamped = carried < -11'sd300 ? 10'(-11'sd300) : 10'(carried);
    assign candidate[a] = parallel[a] ? 10'sd511 : range_carry[a] ? carried_clamped : plain_clamped;
  end

  assign candidate[3] = interval;

  // Pick the least candidate, the lowest index among equals
  for (genvar i = 0; i < 4; i++) begin : g_candidate
    logic [3:0] below;

    for (genvar j = 0; j < 4; j++) begin : g_other
      if (j < i) begin : g_earlier
        assign below[j] = $signed(candidate[i]) < $signed(candidate[j]);
      end else if (j > i) begin : g_later
        assign below[j] = $signed(candidate[i]) <= $signed(candidate[j]);
      end else begin : g_self
        assign below[j] = 1'b1;
      end
    end

    assign least[i] = &below;
  end

  always_comb begin
    grid = '0;
    for (int i = 0; i < 4; i++) begin
      grid = grid | (candidate[i] & {10{least[i]}});
    end
  end

endmodule
