// Node step
module rt_tile_node_step
  import rt_pkg::*;
#(
  parameter int ENTRY_W = 47,
  parameter int LEAF_ENTRY_W = 36,
  parameter int CHILD_W = 44
) (
  input  logic                                     clk,
  input  logic                                     scan_en,
  input  logic                                     rst_n,
  input  logic                                     mask_valid,
  input  logic [SLOT_W-1:0]                        mask_slot,
  input  logic [3:0]                               mask,
  input  logic [3:0][CHILD_W-1:0]                  children,
  input  logic [3:0]                               child_leaf,
  input  logic [SLOTS-1:0][3:0]                    slot_level,
  input  logic [SLOTS-1:0][1:0]                    slot_trail,
  input  logic [SLOTS-1:0][LEAF_ENTRIES-1:0]       slot_leaf_valid,
  input  logic [SLOTS-1:0]                         slot_top_odd,
  output logic [SLOTS-1:0]                         step_valid,
  output logic                                     step_enter,
  output logic                                     step_error,
  output logic [ADDR_W-1:0]                        step_address,
  output logic [1:0]                               step_index,
  output logic [LEAF_ENTRIES-1:0]                  step_leaf_write,
  output logic [LEAF_ENTRIES-1:0][LEAF_ENTRY_W-1:0] step_leaf_data,
  output logic [SLOTS-1:0]                         push_a,
  output logic [SLOTS-1:0]                         push_b,
  output logic [ENTRY_W-1:0]                       push_data_even,
  output logic [ENTRY_W-1:0]                       push_data_odd,
  output logic [SLOTS-1:0]                         push_pending,
  output logic                                     child_done
);

  logic [SLOTS-1:0]              mask_select;
  logic [3:0]                    level;
  logic [1:0]                    trail;
  logic [LEAF_ENTRIES-1:0]       leaf_valid;
  logic [3:0]                    is_leaf;
  logic [3:0]                    leaf_hit;
  logic [3:0]                    candidate;
  logic [3:0]                    first;
  logic [3:0]                    inner_pushed;
  logic [2:0]                    inner_total;
  logic                          leftover;
  logic [3:0][2:0]               leaf_rank;
  logic [2:0]                    leaf_total;
  logic [1:0]                    free_total;
  logic [3:0]                    spill;
  logic [2:0]                    spill_total;
  logic [3:0][2:0]               push_rank;
  logic [3:0]                    pushed;
  logic [3:0][ENTRY_W-1:0]       child_entry;
  logic [3:0][ADDR_W-1:0]        child_address;
  logic [3:0][LEAF_ENTRY_W-1:0]  child_leaf_entry;
  logic [3:0][3:0]               order;
  logic [LEAF_ENTRY_W-1:0]       first_leaf;
  logic [LEAF_ENTRY_W-1:0]       second_leaf;
  logic                          load;
  logic                          decide_enter;
  logic                          decide_error;
  logic [LEAF_ENTRIES-1:0]       decide_leaf_write;
  logic [3:0]                    first_leaf_select;
  logic [3:0]                    second_leaf_select;

  logic                          step_pending;
  logic [SLOTS-1:0]              step_select;
  logic [3:0]                    step_first;
  logic [3:0]                    step_first_leaf;
  logic [3:0]                    step_second_leaf;
  logic                          step_leaf_shift;
  logic                          step_clk;

  logic [3:0][ENTRY_W-1:0]       held_child;
  logic [3:0][3:0]               held_order;
  logic                          pending_first;
  logic                          pending_second;
  logic                          held_clk;
  logic                          pushing;
  logic                          push_second;
  logic                          push_two;
  logic [3:0]                    pick_a;
  logic [3:0]                    pick_b;
  logic                          held_top_odd;
  logic [ENTRY_W-1:0]            push_data_a;
  logic [ENTRY_W-1:0]            push_data_b;
  logic [SLOTS-1:0]              held_select;

  // Select the state of the slot that the mask belongs to
  always_comb begin
    level = '0;
    trail = '0;
    leaf_valid = '0;
    for (int i = 0; i < SLOTS; i++) begin
      mask_select[i] = (mask_slot == SLOT_W'(i));
      level = level | (slot_level[i] & {4{mask_select[i]}});
      trail = trail | (slot_trail[i] & {2{mask_select[i]}});
      leaf_valid = leaf_valid | (slot_leaf_valid[i] & {LEAF_ENTRIES{mask_select[i]}});
    end
  end

  // Classify the hit children
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      is_leaf[c] = child_leaf[c];
      leaf_hit[c] = mask[c] & is_leaf[c];
      candidate[c] = mask[c] & ~is_leaf[c] & (2'(c) >= trail);
    end
  end

  // Enter the lowest candidate unless leaves are left over
  // A level 15 node with any candidate ends the ray, because a pushed
  // candidate is popped and entered before anything else is tested.
  assign first[0] = candidate[0];
  assign first[1] = candidate[1] & ~candidate[0];
  assign first[2] = candidate[2] & ~|candidate[1:0];
  assign first[3] = candidate[3] & ~|candidate[2:0];

  assign leftover = (spill_total != 3'd0);
  assign decide_enter = |candidate & ~leftover;
  assign decide_error = |candidate & (level == 4'd15);
  assign inner_pushed = leftover ? candidate : (candidate & ~first);

  // Rank the hit leaves in index order
  always_comb begin
    leaf_rank[0] = 3'd0;
    for (int c = 1; c < 4; c++) begin
      leaf_rank[c] = leaf_rank[c-1] + 3'(leaf_hit[c-1]);
    end
    leaf_total = leaf_rank[3] + 3'(leaf_hit[3]);
    free_total = 2'(~leaf_valid[0]) + 2'(~leaf_valid[1]);
  end

  // Leaves past the free entries spill onto the stack
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      spill[c] = leaf_hit[c] & (leaf_rank[c] >= 3'(free_total));
    end
    if (leaf_total > 3'(free_total)) begin
      spill_total = leaf_total - 3'(free_total);
    end else begin
      spill_total = 3'd0;
    end
  end

  // Leaves for the free entries, the lowest index first
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      first_leaf_select[c] = leaf_hit[c] & (leaf_rank[c] == 3'd0);
      second_leaf_select[c] = leaf_hit[c] & (leaf_rank[c] == 3'd1);
    end
  end

  assign decide_leaf_write[0] = ~decide_error & ~leaf_valid[0] & (leaf_total != 3'd0);
  assign decide_leaf_write[1] = ~decide_error & ~leaf_valid[1] & (leaf_valid[0] ? (leaf_total != 3'd0) : (leaf_total > 3'd1));

  // Push the inner children highest index first, then the leaves left over in
  // index order, so that the leaves are on top
  always_comb begin
    inner_total = 3'(inner_pushed[0]) + 3'(inner_pushed[1]) + 3'(inner_pushed[2]) + 3'(inner_pushed[3]);
    for (int c = 0; c < 4; c++) begin
      if (spill[c]) begin
        push_rank[c] = inner_total + leaf_rank[c] - 3'(free_total);
      end else begin
        push_rank[c] = 3'd0;
        for (int d = c + 1; d < 4; d++) begin
          push_rank[c] = push_rank[c] + 3'(inner_pushed[d]);
        end
      end
    end
    pushed = spill | inner_pushed;
  end

  // Fields and stack entries of the children
  for (genvar c = 0; c < 4; c++) begin : g_child
    assign child_address[c] = children[c][ADDR_W-1:0];
    assign child_leaf_entry[c] = {children[c][CHILD_W-1:ADDR_W], children[c][31:0]};
    assign child_entry[c] = is_leaf[c] ? {1'b1, 8'd0, children[c][31:0], children[c][CHILD_W-1:ADDR_W], 2'd0}
                                       : {1'b0, children[c][ADDR_W-1:0], level + 4'd1, 2'(c)};
  end

  for (genvar c = 0; c < 4; c++) begin : g_order
    for (genvar p = 0; p < 4; p++) begin : g_place
      assign order[c][p] = pushed[c] & (push_rank[c] == 3'(p));
    end
  end

  // Hold the decision for the slot to take in the next cycle
  // The step is applied one cycle after the mask to keep the mask decode
  // apart from the trail and stack updates. The ring entry is still valid
  // then because a node is written at most every other cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_pending <= 1'b0;
    end else begin
      step_pending <= mask_valid;
    end
  end

  rt_cg u_step_cg (
    .clk(clk),
    .enable(mask_valid | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(step_clk)
  );

  always_ff @(posedge step_clk) begin
    step_select <= mask_select;
    step_enter <= decide_enter;
    step_error <= decide_error;
    step_first <= first;
    step_leaf_write <= decide_leaf_write;
    step_first_leaf <= first_leaf_select;
    step_second_leaf <= second_leaf_select;
    step_leaf_shift <= leaf_valid[0];
  end

  assign step_valid = step_select & {SLOTS{step_pending}};
  assign step_index = {step_first[3] | step_first[2], step_first[3] | step_first[1]};
  assign child_done = step_pending;

  always_comb begin
    step_address = '0;
    first_leaf = '0;
    second_leaf = '0;
    for (int c = 0; c < 4; c++) begin
      step_address = step_address | (child_address[c] & {ADDR_W{step_first[c]}});
      first_leaf = first_leaf | (child_leaf_entry[c] & {LEAF_ENTRY_W{step_first_leaf[c]}});
      second_leaf = second_leaf | (child_leaf_entry[c] & {LEAF_ENTRY_W{step_second_leaf[c]}});
    end
  end

  assign step_leaf_data[0] = first_leaf;
  assign step_leaf_data[1] = step_leaf_shift ? first_leaf : second_leaf;

  // Hold the pushes, which go onto the stack two at a time in the next two cycles
  assign load = mask_valid & ~decide_error & (|pushed);

  rt_cg u_held_cg (
    .clk(clk),
    .enable(load | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(held_clk)
  );

  // The children are held unsorted and picked in push order as they go out
  always_ff @(posedge held_clk) begin
    held_child <= child_entry;
    held_order <= order;
    held_select <= mask_select;
  end

  // Keep the slot's pending flag in a register of its own, because it feeds the vote
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_first <= 1'b0;
      pending_second <= 1'b0;
      push_pending <= '0;
    end else if (load) begin
      pending_first <= 1'b1;
      pending_second <= order[0][2] | order[1][2] | order[2][2] | order[3][2];
      push_pending <= mask_select;
    end else begin
      pending_first <= 1'b0;
      pending_second <= pending_first & pending_second;
      if (!(pending_first && pending_second)) begin
        push_pending <= '0;
      end
    end
  end

  assign pushing = pending_first | pending_second;
  assign push_second = ~pending_first;
  for (genvar c = 0; c < 4; c++) begin : g_pick
    assign pick_a[c] = push_second ? held_order[c][2] : held_order[c][0];
    assign pick_b[c] = push_second ? held_order[c][3] : held_order[c][1];
  end

  always_comb begin
    push_data_a = '0;
    push_data_b = '0;
    for (int c = 0; c < 4; c++) begin
      push_data_a = push_data_a | (held_child[c] & {ENTRY_W{pick_a[c]}});
      push_data_b = push_data_b | (held_child[c] & {ENTRY_W{pick_b[c]}});
    end
  end

  // The first push goes to the entry after the top, of the other parity
  assign push_data_even = held_top_odd ? push_data_a : push_data_b;
  assign push_data_odd = held_top_odd ? push_data_b : push_data_a;

  assign push_two = |pick_b;

  assign held_top_odd = |(slot_top_odd & held_select);

  assign push_a = held_select & {SLOTS{pushing}};
  assign push_b = held_select & {SLOTS{pushing & push_two}};

  // Check the mask rate and that no push is lost
  always @(posedge clk) begin
    if (rst_n) begin
      a_mask_rate: assert (!(mask_valid && step_pending));
      a_slot_range: assert (!mask_valid || mask_slot < SLOT_W'(SLOTS));
      a_push_slot_busy: assert (!(mask_valid && pushing && |(held_select & mask_select)));
    end
  end

endmodule
