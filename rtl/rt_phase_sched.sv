// Phase vote of the slot group
module rt_phase_sched
  import rt_pkg::*;
(
  input  logic [SLOTS-1:0] vote_inner,
  input  logic [SLOTS-1:0] vote_leaf,
  output logic             phase_inner,
  output logic             phase_leaf
);

  localparam int NODES = 2 * SLOTS - 1;
  localparam int LOW = -SLOTS;
  localparam int LEVELS = 2 * SLOTS + 2;

  // Bit k - LOW of a node's threshold code is set when the node's sum of
  // leaf votes less inner votes is at least k
  logic [NODES-1:0][LEVELS-1:0] at_least;

  // Look up a threshold code, with the thresholds outside the code constant
  function automatic logic reach(logic [LEVELS-1:0] code, int threshold);
    if (threshold < LOW) begin
      return 1'b1;
    end else if (threshold - LOW >= LEVELS) begin
      return 1'b0;
    end else begin
      return code[threshold - LOW];
    end
  endfunction

  // Add the votes as threshold codes in a binary tree, leaves at the top indices
  // The sum of two codes at threshold k is an OR over every split of k, two
  // gate levels a node, because the vote sits in the one-cycle pop loop. A
  // slot never votes both ways, so its own sum is at least 0 unless it votes inner.
  always_comb begin
    for (int node = NODES - 1; node >= 0; node--) begin
      if (node >= SLOTS - 1) begin
        for (int k = LOW; k < LOW + LEVELS; k++) begin
          if (k <= -1) begin
            at_least[node][k - LOW] = 1'b1;
          end else if (k == 0) begin
            at_least[node][k - LOW] = ~vote_inner[node - (SLOTS - 1)];
          end else if (k == 1) begin
            at_least[node][k - LOW] = vote_leaf[node - (SLOTS - 1)];
          end else begin
            at_least[node][k - LOW] = 1'b0;
          end
        end
      end else begin
        for (int k = LOW; k < LOW + LEVELS; k++) begin
          at_least[node][k - LOW] = 1'b0;
          for (int split = LOW; split <= SLOTS; split++) begin
            at_least[node][k - LOW] = at_least[node][k - LOW]
              | (reach(at_least[2*node+1], split) & reach(at_least[2*node+2], k - split));
          end
        end
      end
    end
  end

  // A tie keeps the group in the inner phase
  assign phase_leaf = at_least[0][1 - LOW];
  assign phase_inner = ~phase_leaf;

endmodule
