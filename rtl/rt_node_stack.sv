// Node stack and restart trail of one slot
module rt_node_stack
  import rt_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  scan_en,
  input  logic                                  rst_n,
  input  logic                                  clear,
  input  logic                                  push_a,
  input  logic                                  push_b,
  input  logic [STACK_ENTRY_W-1:0]              push_data_even,
  input  logic [STACK_ENTRY_W-1:0]              push_data_odd,
  input  logic                                  pop,
  input  logic                                  restart,
  input  logic                                  enter,
  input  logic [1:0]                            enter_index,
  input  logic [3:0]                            level,
  output logic [STACK_ENTRY_W-1:0]              top_entry,
  output logic                                  top_odd,
  output logic                                  empty,
  output logic                                  overflow,
  output logic                                  work_next,
  output logic [1:0]                            trail_at_level,
  output logic                                  restart_finished
);

  localparam int COUNT_W = $clog2(STACK_DEPTH + 1);

  logic [STACK_DEPTH-1:0]                           top;
  logic [COUNT_W-1:0]                               count;
  logic [STACK_DEPTH-1:0]                           top_next;
  logic [COUNT_W-1:0]                               count_next;
  logic                                             empty_next;
  logic                                             overflow_next;
  logic [STACK_DEPTH-1:0][STACK_ENTRY_W-1:0]        entry;
  logic [STACK_DEPTH-1:0]                           first_place;
  logic [STACK_DEPTH-1:0]                           second_place;
  logic [STACK_DEPTH-1:0]                           entry_write;
  logic [STACK_DEPTH-1:0]                           entry_clk;
  logic [COUNT_W:0]                                 count_sum;
  logic                                             pop_inner;
  logic                                             pop_same;
  logic                                             pop_change;
  logic [STACK_DEPTH-1:0]                           entry_leaf;

  logic [TRAIL_LEVELS-1:0][1:0]                     trail;
  logic [TRAIL_LEVELS-1:0][1:0]                     trail_next;
  logic [TRAIL_LEVELS-1:0]                          restart_open;
  logic [3:0]                                       restart_deepest;
  logic [3:0]                                       restart_level;
  logic [TRAIL_LEVELS-1:0][1:0]                     enter_next;
  logic [TRAIL_LEVELS-1:0][1:0]                     pop_next;
  logic [TRAIL_LEVELS-1:0][1:0]                     restart_next;
  logic [3:0]                                       popped_level;
  logic                                             enter_change;
  logic                                             trail_write;
  logic                                             trail_clk;

  // Places of the next one or two pushes
  assign first_place = {top[STACK_DEPTH-2:0], top[STACK_DEPTH-1]};
  assign second_place = {top[STACK_DEPTH-3:0], top[STACK_DEPTH-1:STACK_DEPTH-2]};

  assign count_sum = {1'b0, count} + (COUNT_W+1)'(push_a) + (COUNT_W+1)'(push_b);

  // Pointer, fill count and overflow
  // The empty flag has a register of its own because it feeds the vote. A
  // pop or a restart never meets a clear or a push, so they are applied
  // last and the vote reaches these registers through the final multiplexer.
  always_comb begin
    top_next = top;
    count_next = count;
    empty_next = empty;
    overflow_next = overflow;
    if (clear) begin
      count_next = '0;
      empty_next = 1'b1;
      overflow_next = 1'b0;
    end else if (push_a) begin
      if (push_b) begin
        top_next = second_place;
      end else begin
        top_next = first_place;
      end
      empty_next = 1'b0;
      if (count_sum > (COUNT_W+1)'(STACK_DEPTH)) begin
        count_next = COUNT_W'(STACK_DEPTH);
        overflow_next = 1'b1;
      end else begin
        count_next = count_sum[COUNT_W-1:0];
      end
    end
    if (restart) begin
      overflow_next = 1'b0;
    end
    if (pop) begin
      top_next = {top[0], top[STACK_DEPTH-1:1]};
      count_next = count - 1'b1;
      empty_next = (count == COUNT_W'(1));
    end
  end

  // Flag an entry or an owed restart after this cycle, for the slot's vote
  // A push always leaves an entry, so its overflow is left out here, which
  // keeps the push counts out of the vote.
  assign work_next = ~empty_next | (overflow & ~clear & ~restart);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top <= STACK_DEPTH'(1);
      count <= '0;
      empty <= 1'b1;
      overflow <= 1'b0;
    end else begin
      top <= top_next;
      count <= count_next;
      empty <= empty_next;
      overflow <= overflow_next;
    end
  end

  // Entries, one clock gate each
  // A push onto a full stack lands on the oldest entry, which drops it. Two
  // pushes in one cycle always land on one even and one odd entry, because the
  // depth is even, so every entry has a single data source.
  for (genvar i = 0; i < STACK_DEPTH; i++) begin : g_entry
    logic [STACK_ENTRY_W-1:0] value;

    assign entry_write[i] = (push_a & first_place[i]) | (push_b & second_place[i]);

    rt_cg u_cg (
      .clk(clk),
      .enable(entry_write[i] | ~rst_n),
      .scan_en(scan_en),
      .gated_clk(entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      if (i % 2 == 1) begin
        value <= push_data_odd;
      end else begin
        value <= push_data_even;
      end
    end

    assign entry[i] = value;
    assign entry_leaf[i] = value[STACK_ENTRY_W-1];
  end

  always_comb begin
    top_odd = 1'b0;
    for (int i = 1; i < STACK_DEPTH; i += 2) begin
      top_odd = top_odd | top[i];
    end
  end

  // Read the top entry
  always_comb begin
    top_entry = '0;
    for (int i = 0; i < STACK_DEPTH; i++) begin
      top_entry = top_entry | (entry[i] & {STACK_ENTRY_W{top[i]}});
    end
  end

  assign pop_inner = pop & ~top_entry[STACK_ENTRY_W-1];
  assign popped_level = top_entry[5:2];

  // Trail digit of the current level, one cycle late
  // Neither the trail nor the level moves while a node is in the box tester,
  // so the registered digit is exact when the mask comes back.
  always_ff @(posedge clk) begin
    trail_at_level <= trail[level];
  end

  assign enter_change = enter & (enter_index != trail_at_level);

  // Keep the trail when a popped child is the path child of its level
  // A restart that spilled leaves pushes and pops its own path child, and
  // clearing the digits below it then would walk the same subtree again.
  assign pop_same = top_entry[1:0] == trail[popped_level - 4'd1];
  assign pop_change = pop_inner & ~pop_same;

  // Restart advances the deepest level above the finished node that can still move
  always_comb begin
    restart_deepest = '0;
    for (int i = 0; i < TRAIL_LEVELS; i++) begin
      restart_open[i] = (4'(i) < level) & (trail[i] != 2'd3);
      if (restart_open[i]) begin
        restart_deepest = 4'(i);
      end
    end
  end

  // Find the level to advance one cycle late, in registers of their own
  // A restart needs a free slot and an empty stack, and neither the level nor
  // the trail moves in the cycle before one, so both are exact when they are used.
  always_ff @(posedge clk) begin
    restart_finished <= ~|restart_open;
    restart_level <= restart_deepest;
  end

  // Next trail of each update, worked out before the pop and restart decisions arrive
  // Every update keeps the digits above its level, writes one digit and clears the rest.
  always_comb begin
    for (int i = 0; i < TRAIL_LEVELS; i++) begin
      if (4'(i) < level) begin
        enter_next[i] = trail[i];
      end else if (4'(i) == level) begin
        enter_next[i] = enter_index;
      end else begin
        enter_next[i] = 2'd0;
      end

      if (5'(i + 1) < 5'(popped_level)) begin
        pop_next[i] = trail[i];
      end else if (5'(i + 1) == 5'(popped_level)) begin
        pop_next[i] = top_entry[1:0];
      end else begin
        pop_next[i] = 2'd0;
      end

      if (restart_finished || 4'(i) > restart_level) begin
        restart_next[i] = 2'd0;
      end else if (4'(i) == restart_level) begin
        restart_next[i] = trail[i] + 2'd1;
      end else begin
        restart_next[i] = trail[i];
      end
    end
  end

  // A pop needs an entry and a restart an empty stack, so the fill state picks between them
  always_comb begin
    if (clear) begin
      trail_next = '0;
    end else if (enter) begin
      trail_next = enter_next;
    end else if (empty) begin
      trail_next = restart_next;
    end else begin
      trail_next = pop_next;
    end
  end

  assign trail_write = clear | enter_change | pop_change | restart;

  rt_cg u_trail_cg (
    .clk(clk),
    .enable(trail_write | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(trail_clk)
  );

  always_ff @(posedge trail_clk) begin
    trail <= trail_next;
  end

  // Check the stack discipline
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
      a_pop_not_empty: assert (!pop || !empty);
      a_empty_count: assert (empty == (count == '0));
      a_one_action: assert (!(push_a && pop) && !(pop && restart) && !(enter && (pop || restart)));
      a_push_order: assert (push_a || !push_b);
      a_popped_level: assert (!pop_inner || popped_level != 4'd0);
      a_restart_finished: assert (!restart || restart_finished == ~|restart_open);
      a_restart_level: assert (!restart || restart_finished || restart_level == restart_deepest);
      a_drop_inner_a: assert (!(push_a && count == COUNT_W'(STACK_DEPTH)) || !(|(entry_leaf & first_place)));
      a_drop_inner_b: assert (!(push_b && count >= COUNT_W'(STACK_DEPTH - 1)) || !(|(entry_leaf & second_place)));
    end
  end
`endif

endmodule
