// Box test slab compare of one child
module rt_box_child (
  input  logic [16:0]      interval_min,
  input  logic [16:0]      interval_cur,
  input  logic [2:0][16:0] near,
  input  logic [2:0][16:0] far,
  input  logic             passes,
  output logic             hit
);

  logic signed [16:0] entry [4];
  logic signed [16:0] leave [4];
  logic [3:0][3:0]    ordered;

  assign entry[0] = signed'(interval_min);
  assign leave[0] = signed'(interval_cur);

  for (genvar a = 0; a < 3; a++) begin : g_axis
    assign entry[a+1] = signed'(near[a]);
    assign leave[a+1] = signed'(far[a]);
  end

  // Compare every entry code with every leaving code
  for (genvar i = 0; i < 4; i++) begin : g_entry
    for (genvar j = 0; j < 4; j++) begin : g_leave
      assign ordered[i][j] = entry[i] <= leave[j];
    end
  end

  assign hit = passes && (&ordered);

endmodule
