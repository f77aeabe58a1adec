// Node step
module rt_tile_node_step
  import rt_pkg::*;
#(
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
  output logic [STACK_ENTRY_W-1:0]                 push_data_even,
  output logic [STACK_ENTRY_W-1:0]                 push_data_odd,
  output logic [SLOTS-1:0]                         push_pending,
  output logic [SLOTS-1:0]                         push_pending_next,
  output logic                                     child_done
);

  logic [SLOTS-1:0]                    mask_select;
  logic [3:0]                          level;
  logic [1:0]                          trail;
  logic [LEAF_ENTRIES-1:0]             leaf_valid;
  logic [3:0]                          ahead;
  logic [3:0]                          leaf_hit;
  logic [3:0]                          candidate;
  logic [3:0]                          first;
  logic [3:0]                          one_below;
  logic [3:0]                          two_below;
  logic                                any_leaf;
  logic                                two_leaves;
  logic                                none_free;
  logic                                one_free;
  logic                                two_free;
  logic [3:0]                          spill;
  logic                                leftover;
  logic [3:0]                          inner_pushed;
  logic [7:0]                          push_list;
  logic [3:0]                          pushed;
  logic                                two_pushed;
  logic [3:0][STACK_ENTRY_W-1:0]       child_entry;
  logic [3:0][ADDR_W-1:0]              child_address;
  logic [3:0][LEAF_ENTRY_W-1:0]        child_leaf_entry;
  logic [LEAF_ENTRY_W-1:0]             first_leaf;
  logic [LEAF_ENTRY_W-1:0]             second_leaf;
  logic                                decide_enter;
  logic                                decide_error;
  logic [LEAF_ENTRIES-1:0]             decide_leaf_write;
  logic [3:0]                          first_leaf_select;
  logic [3:0]                          second_leaf_select;

  logic                                step_pending;
  logic [SLOTS-1:0]                    step_select;
  logic [3:0]                          step_first;
  logic [3:0]                          step_first_leaf;
  logic [3:0]                          step_second_leaf;
  logic                                step_leaf_shift;
  logic                                mask_clk;

  logic [3:0][STACK_ENTRY_W-1:0]       held_child;
  logic [SLOTS-1:0]                    held_select;
  logic [7:0]                          held_list;
  logic                                held_any;
  logic                                held_two;
  logic [7:0]                          list_first;
  logic [7:0]                          list_second;
  logic [7:0]                          list_rest;
  logic                                list_seen_one;
  logic                                list_seen_two;
  logic                                pushing;
  logic                                push_two;
  logic [3:0]                          pick_a;
  logic [3:0]                          pick_b;
  logic                                held_top_odd;
  logic [STACK_ENTRY_W-1:0]            push_data_a;
  logic [STACK_ENTRY_W-1:0]            push_data_b;

  // Flag two or more set bits
  function automatic logic two_or_more(logic [7:0] bits);
    logic seen;
    logic result;
    seen = 1'b0;
    result = 1'b0;
    for (int i = 0; i < 8; i++) begin
      result = result | (seen & bits[i]);
      seen = seen | bits[i];
    end
    return result;
  endfunction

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
  assign ahead = {1'b1, ~&trail, ~trail[1], ~|trail};
  assign leaf_hit = mask & child_leaf;
  assign candidate = mask & ~child_leaf & ahead;

  // Flag one or two hit leaves below each child
  // The decision is written as flags rather than counts, because the mask
  // arrives from a register and the step and the push list are registered
  // in the same cycle.
  assign one_below[0] = 1'b0;
  assign one_below[1] = leaf_hit[0];
  assign one_below[2] = |leaf_hit[1:0];
  assign one_below[3] = |leaf_hit[2:0];
  assign two_below[0] = 1'b0;
  assign two_below[1] = 1'b0;
  assign two_below[2] = &leaf_hit[1:0];
  assign two_below[3] = (leaf_hit[0] & leaf_hit[1]) | (leaf_hit[0] & leaf_hit[2]) | (leaf_hit[1] & leaf_hit[2]);
  assign any_leaf = |leaf_hit;
  assign two_leaves = two_below[3] | (one_below[3] & leaf_hit[3]);

  // Leaves past the free entries spill onto the stack
  assign none_free = &leaf_valid;
  assign one_free = ^leaf_valid;
  assign two_free = ~|leaf_valid;
  assign spill = leaf_hit & ({4{none_free}} | ({4{one_free}} & one_below) | ({4{two_free}} & two_below));
  assign leftover = |spill;

  // Enter the lowest candidate unless leaves are left over
  // A level 15 node with any candidate ends the ray, because a pushed
  // candidate is popped and entered before anything else is tested.
  assign first[0] = candidate[0];
  assign first[1] = candidate[1] & ~candidate[0];
  assign first[2] = candidate[2] & ~|candidate[1:0];
  assign first[3] = candidate[3] & ~|candidate[2:0];

  assign decide_enter = |candidate & ~leftover;
  assign decide_error = |candidate & (level == 4'd15);
  assign inner_pushed = leftover ? candidate : (candidate & ~first);

  // List the pushes in order, the inner children highest index first and
  // then the spilled leaves in index order, so that the leaves end on top
  assign push_list = {spill, inner_pushed[0], inner_pushed[1], inner_pushed[2], inner_pushed[3]};

  // Flag two or more pushes from the children, which is shallower than the list
  assign pushed = spill | inner_pushed;
  assign two_pushed = (pushed[0] & |pushed[3:1]) | (pushed[1] & |pushed[3:2]) | (pushed[2] & pushed[3]);

  // Leaves for the free entries, the lowest index first
  assign first_leaf_select = leaf_hit & ~one_below;
  assign second_leaf_select = leaf_hit & one_below & ~two_below;

  assign decide_leaf_write[0] = ~decide_error & ~leaf_valid[0] & any_leaf;
  assign decide_leaf_write[1] = ~decide_error & ~leaf_valid[1] & (leaf_valid[0] ? any_leaf : two_leaves);

  // Fields and stack entries of the children
  for (genvar c = 0; c < 4; c++) begin : g_child
    assign child_address[c] = children[c][ADDR_W-1:0];
    assign child_leaf_entry[c] = {children[c][CHILD_W-1:ADDR_W], children[c][31:0]};
    assign child_entry[c] = child_leaf[c] ? {1'b1, 8'd0, children[c][31:0], children[c][CHILD_W-1:ADDR_W], 2'd0}
                                          : {1'b0, children[c][ADDR_W-1:0], level + 4'd1, 2'(c)};
  end

  // Hold the decision for the slot to take in the next cycle
  // The step is applied one cycle after the mask to keep the mask decode
  // apart from the trail and stack updates. The child ring keeps the node's
  // entry until the end of that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_pending <= 1'b0;
    end else begin
      step_pending <= mask_valid;
    end
  end

  // Load the step and the children with every mask
  // The children of a node are pushed in the two cycles after its mask, and
  // the next mask comes two cycles after it at the earliest, so the second
  // push still reads them before they are replaced.
  rt_cg u_mask_cg (
    .clk(clk),
    .enable(mask_valid | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    step_select <= mask_select;
    step_enter <= decide_enter;
    step_error <= decide_error;
    step_first <= first;
    step_leaf_write <= decide_leaf_write;
    step_first_leaf <= first_leaf_select;
    step_second_leaf <= second_leaf_select;
    step_leaf_shift <= leaf_valid[0];
    held_child <= child_entry;
    held_select <= mask_select;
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

  // Take the first two pushes left in the list
  always_comb begin
    list_seen_one = 1'b0;
    list_seen_two = 1'b0;
    for (int i = 0; i < 8; i++) begin
      list_first[i] = held_list[i] & ~list_seen_one;
      list_second[i] = held_list[i] & list_seen_one & ~list_seen_two;
      list_seen_two = list_seen_two | (held_list[i] & list_seen_one);
      list_seen_one = list_seen_one | held_list[i];
    end
  end

  assign list_rest = held_list & ~list_first & ~list_second;

  // Strike the pushes off the list as they go
  // Flags for one and for two pushes in the next cycle are registered with
  // the list, because they go to the stacks of every slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_list <= '0;
      held_any <= 1'b0;
      held_two <= 1'b0;
    end else if (mask_valid) begin
      held_list <= push_list & {8{~decide_error}};
      held_any <= |pushed & ~decide_error;
      held_two <= two_pushed & ~decide_error;
    end else begin
      held_list <= list_rest;
      held_any <= |list_rest;
      held_two <= two_or_more(list_rest);
    end
  end

  // Flag a slot that still has pushes to come in the next cycle
  // In the first push cycle the slot's node is still under test, which
  // holds the slot by itself.
  assign push_pending_next = held_select & {SLOTS{|list_rest}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_pending <= '0;
    end else begin
      push_pending <= push_pending_next;
    end
  end

  // Pick the children of this cycle's pushes
  assign pushing = held_any;
  assign push_two = held_two;

  for (genvar c = 0; c < 4; c++) begin : g_pick
    assign pick_a[c] = list_first[3-c] | list_first[4+c];
    assign pick_b[c] = list_second[3-c] | list_second[4+c];
  end

  always_comb begin
    push_data_a = '0;
    push_data_b = '0;
    for (int c = 0; c < 4; c++) begin
      push_data_a = push_data_a | (held_child[c] & {STACK_ENTRY_W{pick_a[c]}});
      push_data_b = push_data_b | (held_child[c] & {STACK_ENTRY_W{pick_b[c]}});
    end
  end

  // The first push goes to the entry after the top, of the other parity
  assign push_data_even = held_top_odd ? push_data_a : push_data_b;
  assign push_data_odd = held_top_odd ? push_data_b : push_data_a;

  assign held_top_odd = |(slot_top_odd & held_select);

  assign push_a = held_select & {SLOTS{pushing}};
  assign push_b = held_select & {SLOTS{push_two}};

  // Check the mask rate, that no push is lost and the push list
`ifndef SYNTHESIS
  // Arm the checks after four cycles of reset
  // Every reset of the tile lasts at least four cycles, and the partners'
  // credit state is reset with it. A shorter low pulse is a register
  // that has not been reset yet, as at power-up.
  // A scan shift loads every register with chain data and drives the
  // tile's inputs from the chains around it, so the checks are off while
  // scan_en is high and are armed again only by a reset after the shift.
  logic checks_armed;
  logic [1:0] reset_cycles;

  initial begin
    checks_armed = 1'b0;
    reset_cycles = 2'd0;
  end

  always @(posedge clk) begin
    if (scan_en) begin
      checks_armed <= 1'b0;
      reset_cycles <= 2'd0;
    end else if (rst_n) begin
      reset_cycles <= 2'd0;
    end else if (reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 2'd1;
    end else begin
      checks_armed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (checks_armed && rst_n) begin
      a_mask_rate: assert (!(mask_valid && step_pending));
      a_slot_range: assert (!mask_valid || mask_slot < SLOT_W'(SLOTS));
      a_push_slot_busy: assert (!(mask_valid && pushing && |(held_select & mask_select)));
      a_push_list: assert (!pushing || step_pending || !(|list_rest));
      a_push_flags: assert (pushing == (|held_list) && push_two == (|list_second));
    end
  end
`endif

endmodule
