// Box test plane sum
module rt_box_plane (
  input  logic [24:0] base,
  input  logic        base_carry,
  input  logic [16:0] step,
  input  logic [17:0] step3,
  input  logic [7:0]  q,
  output logic [24:0] sum
);

  // Sign-extension constant of the four rows
  // Each row enters with its sign bit inverted, which adds 2^17 at the row's
  // weight. The constant takes those four terms away again modulo 2^25.
  localparam logic [24:0] ROW_SIGNS = 25'h1560000;

  logic [17:0]      single;
  logic [17:0]      double;
  logic [3:0][24:0] row;
  logic [24:0]      sum1;
  logic [24:0]      carry1;
  logic [24:0]      sum2;
  logic [24:0]      carry2;
  logic [24:0]      sum3;
  logic [24:0]      carry3;
  logic [24:0]      sum4;
  logic [24:0]      carry4;

  // Select 0, 1, 2 or 3 steps for each base-4 digit of q
  assign single = {step[16], step};
  assign double = {step, 1'b0};

  for (genvar j = 0; j < 4; j++) begin : g_row
    logic        one;
    logic        two;
    logic        three;
    logic [17:0] pick;

    assign one = ~q[2*j+1] & q[2*j];
    assign two = q[2*j+1] & ~q[2*j];
    assign three = q[2*j+1] & q[2*j];
    assign pick = ({18{one}} & single) | ({18{two}} & double) | ({18{three}} & step3);
    assign row[j] = 25'({~pick[17], pick[16:0]}) << (2 * j);
  end

  // Reduce the base, the rows and the constant to two rows
  assign sum1 = base ^ row[0] ^ row[1];
  assign carry1 = ((base & row[0]) | (base & row[1]) | (row[0] & row[1])) << 1;
  assign sum2 = row[2] ^ row[3] ^ ROW_SIGNS;
  assign carry2 = ((row[2] & row[3]) | (row[2] & ROW_SIGNS) | (row[3] & ROW_SIGNS)) << 1;
  assign sum3 = sum1 ^ carry1 ^ sum2;
  assign carry3 = ((sum1 & carry1) | (sum1 & sum2) | (carry1 & sum2)) << 1;
  assign sum4 = sum3 ^ carry3 ^ carry2;
  assign carry4 = ((sum3 & carry3) | (sum3 & carry2) | (carry3 & carry2)) << 1;

  // Add the two rows, with the base's carry in
  assign sum = sum4 + carry4 + 25'(base_carry);

endmodule
