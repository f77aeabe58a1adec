// Ray traversal tile
module rt_tile
  import rt_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0]   scan_in,
  output logic [TILE_SCAN_CHAINS-1:0]   scan_out,
  input  logic [ADDR_W-1:0]             root_addr,
  input  logic                          ray_in_valid,
  input  logic [RAY_BEAT_W-1:0]         ray_in_data,
  output logic                          ray_credit,
  output logic                          node_req_valid,
  output logic [SLOT_W+ADDR_W-1:0]      node_req_data,
  input  logic                          node_req_credit,
  input  logic                          node_rsp_valid,
  input  logic [SLOT_W-1:0]             node_rsp_slot,
  input  logic [NODE_W-1:0]             node_rsp_data,
  output logic                          leaf_req_valid,
  output logic [LEAF_W-1:0]             leaf_req_data,
  input  logic                          leaf_req_credit,
  input  logic                          hit_ret_valid,
  input  logic [HIT_W-1:0]              hit_ret_data,
  output logic                          result_valid,
  output logic [RESULT_W-1:0]           result_data,
  input  logic                          result_credit,
  output logic                          idle
);

  localparam int CHILD_W = ADDR_W + 4;
  localparam int CHILD_BASE = 312;
  localparam int CHILD_STRIDE = 48;

  // Boundary register outputs
  logic                          core_rst_n;
  logic [ADDR_W-1:0]             root_q;
  logic                          ray_valid_q;
  logic [RAY_BEAT_W-1:0]         ray_data_q;
  logic                          node_valid_q;
  logic [SLOT_W-1:0]             node_slot_q;
  logic [SLOTS-1:0]              node_select;
  logic [NODE_W-1:0]             node_data_q;
  logic                          hit_valid_q;
  logic [HIT_W-1:0]              hit_data_q;
  logic                          node_send;
  logic [SLOT_W+ADDR_W-1:0]      node_send_data;
  logic                          node_credit_ok;
  logic                          leaf_send;
  logic [LEAF_W-1:0]             leaf_send_data;
  logic                          leaf_credit_ok;
  logic                          result_send;
  logic [RESULT_W-1:0]           result_send_data;
  logic                          result_credit_ok;
  logic                          core_idle;

  // Slot outputs
  logic [SLOTS-1:0]                          busy;
  logic [SLOTS-1:0]                          vote_inner;
  logic [SLOTS-1:0]                          vote_leaf;
  logic [SLOTS-1:0]                          need_fetch;
  logic [SLOTS-1:0][ADDR_W-1:0]              node_address;
  logic [SLOTS-1:0][3:0]                     level;
  logic [SLOTS-1:0][1:0]                     trail_at_level;
  logic [SLOTS-1:0][LEAF_ENTRIES-1:0]        leaf_valid;
  logic [SLOTS-1:0]                          top_odd;
  logic [SLOTS-1:0]                          leaf_ready;
  logic [SLOTS-1:0][LEAF_ENTRY_W-1:0]        leaf_data;
  logic [SLOTS-1:0]                          done;
  logic [SLOTS-1:0][1:0]                     status;
  logic [SLOTS-1:0][RAY_W-1:0]               ray;
  logic [SLOTS-1:0][15:0]                    ray_id;
  logic [SLOTS-1:0]                          best_valid;
  logic [SLOTS-1:0][31:0]                    best_t;
  logic [SLOTS-1:0][31:0]                    best_prim;

  // Shared unit outputs
  logic                                      phase_inner;
  logic                                      phase_leaf;
  logic [SLOTS-1:0]                          fetch_grant;
  logic [SLOTS-1:0]                          leaf_grant;
  logic [SLOTS-1:0]                          result_grant;
  logic [SLOTS-1:0]                          hit_arrive;
  logic [SLOTS-1:0]                          hit_take;
  logic [31:0]                               hit_t;
  logic [31:0]                               hit_prim;
  logic [SLOTS-1:0]                          node_arrive;
  logic [SLOTS-1:0]                          step_valid;
  logic                                      step_enter;
  logic                                      step_error;
  logic [ADDR_W-1:0]                         step_address;
  logic [1:0]                                step_index;
  logic [LEAF_ENTRIES-1:0]                   step_leaf_write;
  logic [LEAF_ENTRIES-1:0][LEAF_ENTRY_W-1:0] step_leaf_data;
  logic [SLOTS-1:0]                          push_a;
  logic [SLOTS-1:0]                          push_b;
  logic [STACK_ENTRY_W-1:0]                  push_data_even;
  logic [STACK_ENTRY_W-1:0]                  push_data_odd;
  logic [SLOTS-1:0]                          push_pending;
  logic [SLOTS-1:0]                          push_pending_next;
  logic                                      child_done;

  // Ray loading
  logic                                      second_beat;
  logic [SLOTS-1:0]                          load_slot;
  logic [SLOTS-1:0]                          free_first;
  logic [SLOTS-1:0]                          busy_below;
  logic                                      first_beat;
  logic [SLOTS-1:0]                          load_low;
  logic [SLOTS-1:0]                          load_high;

  // Box tester
  logic [RAY_W-1:0]                          test_ray;
  logic                                      mask_valid;
  logic [SLOT_W-1:0]                         mask_slot;
  logic [3:0]                                mask;
  logic [4*CHILD_W+3:0]                      child_write;
  logic [4*CHILD_W-1:0]                      child_read;
  logic [3:0][CHILD_W-1:0]                   children;
  logic [3:0]                                child_leaf;
  logic                                      child_store;

  assign scan_out = '0;

  // Boundary registers
  rt_tile_io u_io (
    .clk(clk),
    .scan_en(scan_en),
    .rst_n(rst_n),
    .root_addr(root_addr),
    .ray_in_valid(ray_in_valid),
    .ray_in_data(ray_in_data),
    .ray_credit(ray_credit),
    .node_req_valid(node_req_valid),
    .node_req_data(node_req_data),
    .node_req_credit(node_req_credit),
    .node_rsp_valid(node_rsp_valid),
    .node_rsp_slot(node_rsp_slot),
    .node_rsp_data(node_rsp_data),
    .leaf_req_valid(leaf_req_valid),
    .leaf_req_data(leaf_req_data),
    .leaf_req_credit(leaf_req_credit),
    .hit_ret_valid(hit_ret_valid),
    .hit_ret_data(hit_ret_data),
    .result_valid(result_valid),
    .result_data(result_data),
    .result_credit(result_credit),
    .idle(idle),
    .core_rst_n(core_rst_n),
    .root_q(root_q),
    .ray_valid_q(ray_valid_q),
    .ray_data_q(ray_data_q),
    .node_valid_q(node_valid_q),
    .node_slot_q(node_slot_q),
    .node_select_q(node_select),
    .node_data_q(node_data_q),
    .hit_valid_q(hit_valid_q),
    .hit_data_q(hit_data_q),
    .node_send(node_send),
    .node_send_data(node_send_data),
    .node_credit_ok(node_credit_ok),
    .leaf_send(leaf_send),
    .leaf_send_data(leaf_send_data),
    .leaf_credit_ok(leaf_credit_ok),
    .result_send(result_send),
    .result_send_data(result_send_data),
    .result_credit_ok(result_credit_ok),
    .slot_freed(result_send),
    .core_idle(core_idle)
  );

  // Load a ray into the lowest free slot, one beat per cycle
  always_comb begin
    busy_below[0] = 1'b1;
    for (int i = 1; i < SLOTS; i++) begin
      busy_below[i] = busy_below[i-1] & busy[i-1];
    end
  end

  assign free_first = ~busy & busy_below;

  assign first_beat = ray_valid_q & ~second_beat;
  assign load_low = free_first & {SLOTS{first_beat}};
  assign load_high = load_slot & {SLOTS{ray_valid_q & second_beat}};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      second_beat <= 1'b0;
      load_slot <= '0;
    end else begin
      second_beat <= first_beat;
      if (first_beat) begin
        load_slot <= free_first;
      end
    end
  end

  assign core_idle = ~|busy & ~second_beat;

  // Phase vote
  rt_phase_sched u_phase_sched (
    .vote_inner(vote_inner),
    .vote_leaf(vote_leaf),
    .phase_inner(phase_inner),
    .phase_leaf(phase_leaf)
  );

  // Slots
  assign node_arrive = node_select & {SLOTS{node_valid_q}};

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    rt_slot_state u_slot (
      .clk(clk),
      .scan_en(scan_en),
      .rst_n(core_rst_n),
      .root_addr(root_q),
      .ray_beat(ray_data_q),
      .load_low(load_low[s]),
      .load_high(load_high[s]),
      .phase_inner(phase_inner),
      .fetch_grant(fetch_grant[s]),
      .node_arrive(node_arrive[s]),
      .step_valid(step_valid[s]),
      .step_enter(step_enter),
      .step_error(step_error),
      .step_address(step_address),
      .step_index(step_index),
      .step_leaf_write(step_leaf_write),
      .step_leaf_data(step_leaf_data),
      .push_a(push_a[s]),
      .push_b(push_b[s]),
      .push_data_even(push_data_even),
      .push_data_odd(push_data_odd),
      .push_pending(push_pending[s]),
      .push_pending_next(push_pending_next[s]),
      .leaf_grant(leaf_grant[s]),
      .hit_arrive(hit_arrive[s]),
      .hit_take(hit_take[s]),
      .hit_t(hit_t),
      .hit_prim(hit_prim),
      .result_grant(result_grant[s]),
      .busy(busy[s]),
      .vote_inner(vote_inner[s]),
      .vote_leaf(vote_leaf[s]),
      .need_fetch(need_fetch[s]),
      .node_address(node_address[s]),
      .level(level[s]),
      .trail_at_level(trail_at_level[s]),
      .top_odd(top_odd[s]),
      .leaf_valid(leaf_valid[s]),
      .leaf_ready(leaf_ready[s]),
      .leaf_data(leaf_data[s]),
      .done(done[s]),
      .status(status[s]),
      .ray(ray[s]),
      .best_valid(best_valid[s]),
      .best_t(best_t[s]),
      .best_prim(best_prim[s])
    );

    assign ray_id[s] = ray[s][RAY_W-1:RAY_W-16];
  end

  // Node requests
  rt_fetch u_fetch (
    .clk(clk),
    .rst_n(core_rst_n),
    .need_fetch(need_fetch),
    .node_address(node_address),
    .phase_inner(phase_inner),
    .credit_ok(node_credit_ok),
    .send(node_send),
    .send_data(node_send_data),
    .grant(fetch_grant)
  );

  // Box test, with the ray fields of the slot that the node belongs to
  // Bits 255:224 of a slot's ray hold its current limit rather than tmax
  always_comb begin
    test_ray = '0;
    for (int i = 0; i < SLOTS; i++) begin
      test_ray = test_ray | (ray[i] & {RAY_W{node_select[i]}});
    end
  end

  rt_box_tester u_box_tester (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(node_valid_q),
    .in_slot(node_slot_q),
    .in_node(node_data_q),
    .in_origin(test_ray[95:0]),
    .in_inv_dir(test_ray[191:96]),
    .in_tmin(test_ray[223:192]),
    .in_tcur(test_ray[255:224]),
    .mask_valid(mask_valid),
    .mask_slot(mask_slot),
    .mask(mask)
  );

  // Child pointers wait beside the box tester, with a leaf flag per child
  for (genvar c = 0; c < 4; c++) begin : g_child
    assign child_write[c*CHILD_W +: CHILD_W] = node_data_q[CHILD_BASE + c*CHILD_STRIDE +: CHILD_W];
    assign child_write[4*CHILD_W + c] = |node_data_q[CHILD_BASE + c*CHILD_STRIDE + ADDR_W +: 4];
    assign children[c] = child_read[c*CHILD_W +: CHILD_W];
  end

  // Store the child pointers in the node's second cycle
  // The node register holds every node for two cycles, and a node's entry is
  // read until the cycle after its mask. Writing one cycle late lets the ring
  // cover the box tester's latency with half as many entries as its stages.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      child_store <= 1'b0;
    end else begin
      child_store <= node_valid_q;
    end
  end

  rt_tile_child_ring #(
    .WIDTH(4 * CHILD_W + 4),
    .FLAGS(4),
    .DEPTH((BOX_STAGES + 1) / 2)
  ) u_child_ring (
    .clk(clk),
    .scan_en(scan_en),
    .rst_n(core_rst_n),
    .write(child_store),
    .write_data(child_write),
    .read(child_done),
    .read_data(child_read),
    .read_flags(child_leaf)
  );

  // Node step
  rt_tile_node_step #(
    .CHILD_W(CHILD_W)
  ) u_node_step (
    .clk(clk),
    .scan_en(scan_en),
    .rst_n(core_rst_n),
    .mask_valid(mask_valid),
    .mask_slot(mask_slot),
    .mask(mask),
    .children(children),
    .child_leaf(child_leaf),
    .slot_level(level),
    .slot_trail(trail_at_level),
    .slot_leaf_valid(leaf_valid),
    .slot_top_odd(top_odd),
    .step_valid(step_valid),
    .step_enter(step_enter),
    .step_error(step_error),
    .step_address(step_address),
    .step_index(step_index),
    .step_leaf_write(step_leaf_write),
    .step_leaf_data(step_leaf_data),
    .push_a(push_a),
    .push_b(push_b),
    .push_data_even(push_data_even),
    .push_data_odd(push_data_odd),
    .push_pending(push_pending),
    .push_pending_next(push_pending_next),
    .child_done(child_done)
  );

  // Leaf requests and hits
  rt_leaf_issue u_leaf_issue (
    .clk(clk),
    .scan_en(scan_en),
    .rst_n(core_rst_n),
    .leaf_ready(leaf_ready),
    .leaf_data(leaf_data),
    .ray_id(ray_id),
    .phase_leaf(phase_leaf),
    .credit_ok(leaf_credit_ok),
    .send(leaf_send),
    .send_data(leaf_send_data),
    .grant(leaf_grant),
    .hit_valid(hit_valid_q),
    .hit_data(hit_data_q),
    .best_valid(best_valid),
    .best_t(best_t),
    .best_prim(best_prim),
    .hit_arrive(hit_arrive),
    .hit_take(hit_take),
    .hit_t(hit_t),
    .hit_prim(hit_prim)
  );

  // Results
  rt_result u_result (
    .clk(clk),
    .rst_n(core_rst_n),
    .done(done),
    .status(status),
    .best_prim(best_prim),
    .ray_id(ray_id),
    .credit_ok(result_credit_ok),
    .send(result_send),
    .send_data(result_send_data),
    .grant(result_grant)
  );

  // Check the ray beats and the node responses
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
    end else if (core_rst_n) begin
      reset_cycles <= 2'd0;
    end else if (reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 2'd1;
    end else begin
      checks_armed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (checks_armed && core_rst_n) begin
      a_second_beat: assert (!second_beat || ray_valid_q);
      a_ray_slot_free: assert (!first_beat || !(&busy));
      a_node_slot_range: assert (!node_valid_q || node_slot_q < SLOT_W'(SLOTS));
    end
  end
`endif

endmodule
