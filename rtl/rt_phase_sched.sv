// Phase vote of the slot group
module rt_phase_sched
  import rt_pkg::*;
(
  input  logic [SLOTS-1:0] vote_inner,
  input  logic [SLOTS-1:0] vote_leaf,
  output logic             phase_inner,
  output logic             phase_leaf
);

  localparam int LEAVES = 16;
  localparam int TOTAL_W = 5;

  logic [LEAVES-1:0][TOTAL_W-1:0]   leaf_sum;
  logic [LEAVES-1:0][TOTAL_W-1:0]   inner_sum;

  // Count the votes in a balanced tree, because the count sits in the one-cycle pop loop
  always_comb begin
    leaf_sum = '0;
    inner_sum = '0;
    for (int i = 0; i < SLOTS; i++) begin
      leaf_sum[i] = TOTAL_W'(vote_leaf[i]);
      inner_sum[i] = TOTAL_W'(vote_inner[i]);
    end
    for (int width = LEAVES / 2; width > 0; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        leaf_sum[i] = leaf_sum[2*i] + leaf_sum[2*i+1];
        inner_sum[i] = inner_sum[2*i] + inner_sum[2*i+1];
      end
    end
  end

  // A tie keeps the group in the inner phase
  assign phase_leaf = (leaf_sum[0] > inner_sum[0]);
  assign phase_inner = ~phase_leaf;

endmodule
