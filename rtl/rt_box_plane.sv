// Box test plane code
module rt_box_plane (
  input  logic [24:0] base,
  input  logic        base_carry,
  input  logic [16:0] step,
  input  logic [17:0] step3,
  input  logic [3:0]  one,
  input  logic [3:0]  two,
  input  logic [3:0]  three,
  output logic [16:0] value,
  output logic        beyond,
  output logic        negative
);

  logic [17:0]      single;
  logic [17:0]      double;
  logic [3:0][24:0] row;
  logic [24:0]      sum;

  // Sign constant of the rows
  // Each row enters with its sign bit inverted, which adds 2^17 at the row's
  // weight. The constant takes those four terms away again modulo 2^25.
  localparam logic [24:0] ROW_SIGNS = 25'h1560000;

  // Select 0, 1, 2 or 3 steps for each base-4 digit of q
  // The digits arrive decoded, one flag for each nonzero value.
  assign single = {step[16], step};
  assign double = {step, 1'b0};

  for (genvar j = 0; j < 4; j++) begin : g_row
    logic [17:0] pick;

    assign pick = ({18{one[j]}} & single) | ({18{two[j]}} & double) | ({18{three[j]}} & step3);
    assign row[j] = 25'({~pick[17], pick[16:0]}) << (2 * j);
  end

  assign sum = base + row[0] + row[1] + row[2] + row[3] + ROW_SIGNS + 25'(base_carry);

  // Flag a code beyond the 17-bit range
  assign value = sum[16:0];
  assign beyond = sum[24:16] != {9{sum[16]}};
  assign negative = sum[24];

endmodule
