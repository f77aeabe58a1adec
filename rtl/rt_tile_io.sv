// Tile boundary registers and credit counters
module rt_tile_io
  import rt_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       rst_n,
  input  logic [ADDR_W-1:0]          root_addr,
  input  logic                       ray_in_valid,
  input  logic [RAY_BEAT_W-1:0]      ray_in_data,
  output logic                       ray_credit,
  output logic                       node_req_valid,
  output logic [SLOT_W+ADDR_W-1:0]   node_req_data,
  input  logic                       node_req_credit,
  input  logic                       node_rsp_valid,
  input  logic [SLOT_W-1:0]          node_rsp_slot,
  input  logic [NODE_W-1:0]          node_rsp_data,
  output logic                       leaf_req_valid,
  output logic [LEAF_W-1:0]          leaf_req_data,
  input  logic                       leaf_req_credit,
  input  logic                       hit_ret_valid,
  input  logic [HIT_W-1:0]           hit_ret_data,
  output logic                       result_valid,
  output logic [RESULT_W-1:0]        result_data,
  input  logic                       result_credit,
  output logic                       idle,
  output logic                       core_rst_n,
  output logic [ADDR_W-1:0]          root_q,
  output logic                       ray_valid_q,
  output logic [RAY_BEAT_W-1:0]      ray_data_q,
  output logic                       node_valid_q,
  output logic [SLOT_W-1:0]          node_slot_q,
  output logic [SLOTS-1:0]           node_select_q,
  output logic [NODE_W-1:0]          node_data_q,
  output logic                       hit_valid_q,
  output logic [HIT_W-1:0]           hit_data_q,
  input  logic                       node_send,
  input  logic [SLOT_W+ADDR_W-1:0]   node_send_data,
  output logic                       node_credit_ok,
  input  logic                       leaf_send,
  input  logic [LEAF_W-1:0]          leaf_send_data,
  output logic                       leaf_credit_ok,
  input  logic                       result_send,
  input  logic [RESULT_W-1:0]        result_send_data,
  output logic                       result_credit_ok,
  input  logic                       slot_freed,
  input  logic                       core_idle
);

  logic node_req_credit_q;
  logic leaf_req_credit_q;
  logic result_credit_q;
  logic ray_clk;
  logic node_clk;
  logic hit_clk;
  logic node_out_clk;
  logic leaf_out_clk;
  logic result_out_clk;
  logic [SLOTS-1:0] node_select;

  // Reset and the static root address
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
    root_q <= root_addr;
  end

  // Valids and credit pulses
  // These take the reset from the pin, one cycle ahead of the core, so that a
  // transfer in the first cycle after the reset ends is kept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ray_valid_q <= 1'b0;
      node_valid_q <= 1'b0;
      hit_valid_q <= 1'b0;
      node_req_credit_q <= 1'b0;
      leaf_req_credit_q <= 1'b0;
      result_credit_q <= 1'b0;
    end else begin
      ray_valid_q <= ray_in_valid;
      node_valid_q <= node_rsp_valid;
      hit_valid_q <= hit_ret_valid;
      node_req_credit_q <= node_req_credit;
      leaf_req_credit_q <= leaf_req_credit;
      result_credit_q <= result_credit;
    end
  end

  // Input data, loaded only with its valid
  // The node register must hold each node for two cycles, because the box
  // tester and the child ring read it again in the second.
  rt_cg u_ray_cg (
    .clk(clk),
    .enable(ray_in_valid | ~core_rst_n),
    .scan_en(scan_en),
    .gated_clk(ray_clk)
  );

  always_ff @(posedge ray_clk) begin
    ray_data_q <= ray_in_data;
  end

  rt_cg u_node_cg (
    .clk(clk),
    .enable(node_rsp_valid | ~core_rst_n),
    .scan_en(scan_en),
    .gated_clk(node_clk)
  );

  // Decode the slot ahead of its register, so that the ray select in front of the box tester starts from a flop
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      node_select[i] = (node_rsp_slot == SLOT_W'(i));
    end
  end

  always_ff @(posedge node_clk) begin
    node_slot_q <= node_rsp_slot;
    node_select_q <= node_select;
    node_data_q <= node_rsp_data;
  end

  rt_cg u_hit_cg (
    .clk(clk),
    .enable(hit_ret_valid | ~core_rst_n),
    .scan_en(scan_en),
    .gated_clk(hit_clk)
  );

  always_ff @(posedge hit_clk) begin
    hit_data_q <= hit_ret_data;
  end

  // Output valids, the ray credit and idle
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      node_req_valid <= 1'b0;
      leaf_req_valid <= 1'b0;
      result_valid <= 1'b0;
      ray_credit <= 1'b0;
      idle <= 1'b1;
    end else begin
      node_req_valid <= node_send;
      leaf_req_valid <= leaf_send;
      result_valid <= result_send;
      ray_credit <= slot_freed;
      idle <= core_idle & ~ray_valid_q & ~node_req_valid & ~leaf_req_valid & ~result_valid & ~ray_credit;
    end
  end

  // Output data, loaded only with its valid
  rt_cg u_node_out_cg (
    .clk(clk),
    .enable(node_send | ~core_rst_n),
    .scan_en(scan_en),
    .gated_clk(node_out_clk)
  );

  always_ff @(posedge node_out_clk) begin
    node_req_data <= node_send_data;
  end

  rt_cg u_leaf_out_cg (
    .clk(clk),
    .enable(leaf_send | ~core_rst_n),
    .scan_en(scan_en),
    .gated_clk(leaf_out_clk)
  );

  always_ff @(posedge leaf_out_clk) begin
    leaf_req_data <= leaf_send_data;
  end

  rt_cg u_result_out_cg (
    .clk(clk),
    .enable(result_send | ~core_rst_n),
    .scan_en(scan_en),
    .gated_clk(result_out_clk)
  );

  always_ff @(posedge result_out_clk) begin
    result_data <= result_send_data;
  end

  // Credit counters
  rt_tile_credit u_node_credit (
    .clk(clk),
    .rst_n(core_rst_n),
    .send(node_send),
    .credit(node_req_credit_q),
    .available(node_credit_ok)
  );

  rt_tile_credit u_leaf_credit (
    .clk(clk),
    .rst_n(core_rst_n),
    .send(leaf_send),
    .credit(leaf_req_credit_q),
    .available(leaf_credit_ok)
  );

  rt_tile_credit u_result_credit (
    .clk(clk),
    .rst_n(core_rst_n),
    .send(result_send),
    .credit(result_credit_q),
    .available(result_credit_ok)
  );

  // Check that the box tester never gets nodes in consecutive cycles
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
      a_node_rate: assert (!(node_rsp_valid && node_valid_q));
    end
  end
`endif

endmodule
