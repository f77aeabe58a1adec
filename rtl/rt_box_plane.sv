// Box test plane code
module rt_box_plane #(
  parameter logic FAR = 1'b0
) (
  input  logic [24:0] base,
  input  logic        base_carry,
  input  logic [16:0] step,
  input  logic [17:0] step3,
  input  logic [7:0]  q,
  input  logic        sloped,
  output logic [16:0] code
);

  logic [17:0]      multiple [4];
  logic [3:0][17:0] row;
  logic [24:0]      sum;
  logic             above;
  logic             below;

  // Select 0, 1, 2 or 3 steps for each base-4 digit of q
  assign multiple[0] = 18'd0;
  assign multiple[1] = {step[16], step};
  assign multiple[2] = {step, 1'b0};
  assign multiple[3] = step3;

  for (genvar j = 0; j < 4; j++) begin : g_row
    assign row[j] = multiple[q[2*j +: 2]];
  end

  // Add the rows to the base
  assign sum = base + 25'(base_carry) + 25'(signed'(row[0])) + 25'(signed'({row[1], 2'd0})) + 25'(signed'({row[2], 4'd0})) + 25'(signed'({row[3], 6'd0}));

  // Saturate at 2^15, or give the neutral code of an axis without plane codes
  assign above = !sum[24] && sum[23:15] != 9'd0;
  assign below = sum[24] && sum[23:15] != 9'h1ff;

  always_comb begin
    code = sum[16:0];
    if (above) begin
      code = 17'h08000;
    end
    if (below) begin
      code = 17'h18000;
    end
    if (!sloped) begin
      code = FAR ? 17'h08000 : 17'h18000;
    end
  end

endmodule
