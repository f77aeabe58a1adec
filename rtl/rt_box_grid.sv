// Box test grid exponent of a node
module rt_box_grid (
  input  logic [3:0][9:0] candidate,
  output logic [9:0]      grid
);

  logic [3:0] least;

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
