// Box test slab compare of one child
module rt_box_child (
  input  logic [16:0]      interval_min,
  input  logic [16:0]      interval_cur,
  input  logic [2:0][24:0] near,
  input  logic [2:0][24:0] far,
  input  logic [2:0]       sloped,
  input  logic             passes,
  output logic             hit
);

  logic signed [16:0] entry [4];
  logic signed [16:0] leave [4];
  logic signed [16:0] entry_first;
  logic signed [16:0] entry_second;
  logic signed [16:0] leave_first;
  logic signed [16:0] leave_second;

  assign entry[0] = signed'(interval_min);
  assign leave[0] = signed'(interval_cur);

  // Saturate the plane sums at 2^15
  // An axis without plane codes takes the extreme codes, which never decide.
  for (genvar a = 0; a < 3; a++) begin : g_axis
    logic near_above;
    logic near_below;
    logic far_above;
    logic far_below;

    assign near_above = !near[a][24] && near[a][23:15] != 9'd0;
    assign near_below = near[a][24] && near[a][23:15] != 9'h1ff;
    assign far_above = !far[a][24] && far[a][23:15] != 9'd0;
    assign far_below = far[a][24] && far[a][23:15] != 9'h1ff;

    always_comb begin
      entry[a+1] = signed'(near[a][16:0]);
      if (near_above) begin
        entry[a+1] = 17'sh08000;
      end
      if (near_below || !sloped[a]) begin
        entry[a+1] = -17'sh08000;
      end
      leave[a+1] = signed'(far[a][16:0]);
      if (far_below) begin
        leave[a+1] = -17'sh08000;
      end
      if (far_above || !sloped[a]) begin
        leave[a+1] = 17'sh08000;
      end
    end
  end

  // Reduce each half to its latest entry and earliest leaving code
  assign entry_first = entry[0] > entry[1] ? entry[0] : entry[1];
  assign entry_second = entry[2] > entry[3] ? entry[2] : entry[3];
  assign leave_first = leave[0] < leave[1] ? leave[0] : leave[1];
  assign leave_second = leave[2] < leave[3] ? leave[2] : leave[3];

  // Hit when every entry code is at most every leaving code
  assign hit = passes && entry_first <= leave_first && entry_first <= leave_second && entry_second <= leave_first && entry_second <= leave_second;

endmodule
