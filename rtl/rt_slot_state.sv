// Ray slot
module rt_slot_state
  import rt_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     scan_en,
  input  logic                                     rst_n,
  input  logic [ADDR_W-1:0]                        root_addr,
  input  logic [RAY_BEAT_W-1:0]                    ray_beat,
  input  logic                                     load_low,
  input  logic                                     load_high,
  input  logic                                     phase_inner,
  input  logic                                     fetch_grant,
  input  logic                                     node_arrive,
  input  logic                                     step_valid,
  input  logic                                     step_enter,
  input  logic                                     step_error,
  input  logic [ADDR_W-1:0]                        step_address,
  input  logic [1:0]                               step_index,
  input  logic [LEAF_ENTRIES-1:0]                  step_leaf_write,
  input  logic [LEAF_ENTRIES-1:0][LEAF_ENTRY_W-1:0] step_leaf_data,
  input  logic                                     push_a,
  input  logic                                     push_b,
  input  logic [STACK_ENTRY_W-1:0]                 push_data_even,
  input  logic [STACK_ENTRY_W-1:0]                 push_data_odd,
  input  logic                                     push_pending,
  input  logic                                     push_pending_next,
  input  logic                                     leaf_grant,
  input  logic                                     hit_arrive,
  input  logic                                     hit_take,
  input  logic [31:0]                              hit_t,
  input  logic [31:0]                              hit_prim,
  input  logic                                     result_grant,
  output logic                                     busy,
  output logic                                     vote_inner,
  output logic                                     vote_leaf,
  output logic                                     need_fetch,
  output logic [ADDR_W-1:0]                        node_address,
  output logic [3:0]                               level,
  output logic [1:0]                               trail_at_level,
  output logic                                     top_odd,
  output logic [LEAF_ENTRIES-1:0]                  leaf_valid,
  output logic                                     leaf_ready,
  output logic [LEAF_ENTRY_W-1:0]                  leaf_data,
  output logic                                     done,
  output logic [1:0]                               status,
  output logic [RAY_W-1:0]                         ray,
  output logic                                     best_valid,
  output logic [31:0]                              best_t,
  output logic [31:0]                              best_prim
);

  localparam int TMAX_LOW = 224;

  localparam logic [1:0] NODE_NONE = 2'd0;
  localparam logic [1:0] NODE_NEED = 2'd1;
  localparam logic [1:0] NODE_WAIT = 2'd2;
  localparam logic [1:0] NODE_TEST = 2'd3;

  logic [RAY_BEAT_W-1:0]       ray_low;
  logic [15:0]                 ray_id;
  logic [TMAX_LOW-RAY_BEAT_W-1:0] ray_rest;
  logic                        limit_clk;
  logic [31:0]                 tcur;
  logic                        ray_low_clk;
  logic                        ray_high_clk;
  logic                        best_clk;
  logic                        node_clk;
  logic [1:0]                  node_state;
  logic                        error;
  logic [STACK_ENTRY_W-1:0]    top_entry;
  logic                        top_is_leaf;
  logic                        stack_empty;
  logic                        overflow;
  logic                        stack_work_next;
  logic [LEAF_ENTRIES-1:0]     leaf_valid_next;
  logic                        busy_next;
  logic                        inner_work_next;
  logic                        leaf_room_next;
  logic                        restart_finished;
  logic                        inner_work;
  logic                        leaf_room;
  logic                        has_leaf;
  logic                        node_free;
  logic                        pop_ready;
  logic                        restart_ready;
  logic                        enter_ready;
  logic                        pop;
  logic                        pop_leaf;
  logic                        restart;
  logic                        node_enter;
  logic [1:0]                  node_state_next;
  logic                        step_child;
  logic                        step_stop;
  logic                        node_load;
  logic                        clear;
  logic                        leaf_outstanding;

  // Ray registers, one clock gate per beat
  rt_cg u_ray_low_cg (
    .clk(clk),
    .enable(load_low | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(ray_low_clk)
  );

  always_ff @(posedge ray_low_clk) begin
    ray_low <= ray_beat;
  end

  // The ray's tmax is kept as the current limit, which each accepted hit lowers
  rt_cg u_ray_high_cg (
    .clk(clk),
    .enable(load_high | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(ray_high_clk)
  );

  always_ff @(posedge ray_high_clk) begin
    ray_id <= ray_beat[RAY_W-RAY_BEAT_W-1:RAY_W-RAY_BEAT_W-16];
    ray_rest <= ray_beat[TMAX_LOW-RAY_BEAT_W-1:0];
  end

  rt_cg u_limit_cg (
    .clk(clk),
    .enable(load_high | hit_take | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(limit_clk)
  );

  always_ff @(posedge limit_clk) begin
    if (load_high) begin
      tcur <= ray_beat[TMAX_LOW-RAY_BEAT_W+31:TMAX_LOW-RAY_BEAT_W];
    end else begin
      tcur <= hit_t;
    end
  end

  assign ray = {ray_id, tcur, ray_rest, ray_low};

  // Closest hit
  rt_cg u_best_cg (
    .clk(clk),
    .enable(hit_take | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_prim <= hit_prim;
  end

  assign best_t = tcur;

  // Slot actions
  assign top_is_leaf = top_entry[STACK_ENTRY_W-1];
  assign leaf_room = ~&leaf_valid;
  assign has_leaf = |leaf_valid;
  assign inner_work = (node_state != NODE_NONE) | ~stack_empty | overflow | push_pending;
  assign node_free = busy & (node_state == NODE_NONE) & ~push_pending;

  // Work out the pop and the restart ahead of the vote, which only gates them
  assign pop_ready = node_free & ~stack_empty & (~top_is_leaf | leaf_room);
  assign restart_ready = node_free & stack_empty & overflow;
  assign enter_ready = (pop_ready & ~top_is_leaf) | (restart_ready & ~restart_finished);

  assign pop = phase_inner & pop_ready;
  assign pop_leaf = pop & top_is_leaf;
  assign restart = phase_inner & restart_ready;
  assign node_enter = phase_inner & enter_ready;

  assign step_child = step_valid & step_enter & ~step_error;
  assign step_stop = step_valid & ~(step_enter & ~step_error);
  assign clear = load_high | (step_valid & step_error);

  // Keep the votes in registers of their own, loaded with the votes of the next state
  // The phase count then starts from a flop. The vote logic moves behind the
  // pop, where the loop's path is short.
  assign busy_next = load_high | (busy & ~result_grant);
  assign inner_work_next = (node_state_next != NODE_NONE) | stack_work_next | push_pending_next;
  assign leaf_room_next = ~&leaf_valid_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vote_inner <= 1'b0;
      vote_leaf <= 1'b0;
    end else begin
      vote_inner <= busy_next & inner_work_next & leaf_room_next;
      vote_leaf <= busy_next & (|leaf_valid_next) & (~leaf_room_next | ~inner_work_next);
    end
  end

  // Requests and the end of the ray
  assign need_fetch = busy & (node_state == NODE_NEED);
  assign leaf_ready = busy & has_leaf & ~leaf_outstanding;
  assign done = busy & (node_state == NODE_NONE) & stack_empty & ~overflow & ~push_pending & ~has_leaf & ~leaf_outstanding;

  always_comb begin
    if (error) begin
      status = STATUS_ERROR;
    end else if (best_valid) begin
      status = STATUS_HIT;
    end else begin
      status = STATUS_MISS;
    end
  end

  // Control flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      error <= 1'b0;
      best_valid <= 1'b0;
    end else if (load_high) begin
      busy <= 1'b1;
      error <= 1'b0;
      best_valid <= 1'b0;
    end else begin
      if (result_grant) begin
        busy <= 1'b0;
      end
      if (step_valid && step_error) begin
        error <= 1'b1;
      end
      if (hit_take) begin
        best_valid <= 1'b1;
      end
    end
  end

  // Apply the leaf grant last, because the phase vote gates it
  // A grant never meets a load, which needs a free slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_outstanding <= 1'b0;
    end else begin
      leaf_outstanding <= leaf_grant | (leaf_outstanding & ~hit_arrive & ~load_high);
    end
  end

  // Current node state
  // Each change belongs to one state, so none of them meet. The vote's
  // changes are applied last, so that the phase meets only the final
  // multiplexers.
  always_comb begin
    node_state_next = node_state;
    if (load_high || step_child) begin
      node_state_next = NODE_NEED;
    end else if (node_arrive) begin
      node_state_next = NODE_TEST;
    end else if (step_stop) begin
      node_state_next = NODE_NONE;
    end
    if (node_enter) begin
      node_state_next = NODE_NEED;
    end
    if (fetch_grant) begin
      node_state_next = NODE_WAIT;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_state <= NODE_NONE;
    end else begin
      node_state <= node_state_next;
    end
  end

  // Current node address and level
  assign node_load = load_high | step_child | node_enter;

  rt_cg u_node_cg (
    .clk(clk),
    .enable(node_load | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(node_clk)
  );

  // Select the source from early state only, so that the late pop decision
  // drives just the clock gate. A pop needs a stack entry and a restart an
  // empty stack, and a new ray arrives only in a free slot.
  always_ff @(posedge node_clk) begin
    if (step_valid) begin
      node_address <= step_address;
      level <= level + 4'd1;
    end else if (busy && !stack_empty) begin
      node_address <= top_entry[STACK_ENTRY_W-2:6];
      level <= top_entry[5:2];
    end else begin
      node_address <= root_addr;
      level <= 4'd0;
    end
  end

  // Node stack and restart trail
  rt_node_stack u_stack (
    .clk(clk),
    .scan_en(scan_en),
    .rst_n(rst_n),
    .clear(clear),
    .push_a(push_a),
    .push_b(push_b),
    .push_data_even(push_data_even),
    .push_data_odd(push_data_odd),
    .pop(pop),
    .restart(restart),
    .enter(step_child),
    .enter_index(step_index),
    .level(level),
    .top_entry(top_entry),
    .top_odd(top_odd),
    .empty(stack_empty),
    .overflow(overflow),
    .work_next(stack_work_next),
    .trail_at_level(trail_at_level),
    .restart_finished(restart_finished)
  );

  // Postponed leaves
  rt_leaf_buffer u_leaf_buffer (
    .clk(clk),
    .scan_en(scan_en),
    .rst_n(rst_n),
    .clear(clear),
    .step_write(step_leaf_write & {LEAF_ENTRIES{step_valid}}),
    .step_data(step_leaf_data),
    .pop_write(pop_leaf),
    .pop_data({top_entry[5:2], top_entry[37:6]}),
    .send(leaf_grant),
    .valid(leaf_valid),
    .valid_next(leaf_valid_next),
    .send_data(leaf_data)
  );

  // Check the slot protocol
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
      a_one_node_request: assert (!fetch_grant || node_state == NODE_NEED);
      a_response_expected: assert (!node_arrive || (busy && node_state == NODE_WAIT));
      a_mask_expected: assert (!step_valid || (busy && node_state == NODE_TEST));
      a_leaf_ready: assert (!leaf_grant || leaf_ready);
      a_hit_expected: assert (!hit_arrive || (busy && leaf_outstanding));
      a_result_done: assert (!result_grant || done);
      a_load_free: assert (!(load_low || load_high) || !busy);
      a_push_while_testing: assert (!push_a || node_state != NODE_TEST || step_valid);
      a_restart_level: assert (!restart || level != 4'd0);
      a_vote_inner: assert (vote_inner == (busy && inner_work && leaf_room));
      a_vote_leaf: assert (vote_leaf == (busy && has_leaf && (!leaf_room || !inner_work)));
      a_one_state_change: assert (3'(load_high) + 3'(step_valid) + 3'(node_arrive) + 3'(node_enter) + 3'(fetch_grant) <= 3'd1);
    end
  end
`endif

endmodule
