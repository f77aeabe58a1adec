// Triangle unit model on the leaf and hit ports
module rt_triangle_model (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] seed,
  input  logic        leaf_req_valid,
  output logic        leaf_req_ready,
  input  logic [63:0] leaf_req_data,
  output logic        hit_ret_valid,
  input  logic        hit_ret_ready,
  output logic [79:0] hit_ret_data
);

  import rt_pkg::*;
  import rt_tb_pkg::*;

  int unsigned random_state;
  bit seeded;
  bit pending [128];
  longint pending_due [128];
  logic [79:0] pending_answer [128];
  int stall_left;
  bit offering_injected;

  // Draw the next value of this model's own generator
  function automatic int unsigned draw();
    random_state = next_random(random_state);
    return random_state;
  endfunction

  initial begin
    seeded = 0;
    stall_left = 0;
    offering_injected = 0;
    for (int index = 0; index < 128; index++) begin
      pending[index] = 0;
      pending_due[index] = 0;
      pending_answer[index] = '0;
    end
    leaf_req_ready = 0;
    hit_ret_valid = 0;
    hit_ret_data = '0;
  end

  always @(posedge clk) begin
    automatic logic [6:0] place;
    automatic int ray;
    automatic int count;
    automatic logic [31:0] first;
    automatic logic [64:0] closest;
    automatic int candidates [$];
    automatic int pick;
    automatic bit offering;

    if (!seeded) begin
      random_state = seed ^ 32'h7a1e_90d3;
      seeded = 1;
    end

    if (!rst_n) begin
      // Drop every request and hit in flight
      for (int index = 0; index < 128; index++) begin
        pending[index] = 0;
      end
      stall_left = 0;
      offering_injected = 0;
      leaf_req_ready <= 0;
      hit_ret_valid <= 0;
    end else begin
      offering = hit_ret_valid;

      // Finish the hit on offer
      if (hit_ret_valid && hit_ret_ready) begin
        if (!offering_injected) begin
          hit_returns++;
        end
        offering = 0;
      end

      // Take a leaf request and work out its answer
      if (leaf_req_valid && leaf_req_ready) begin
        leaf_requests++;
        place = leaf_req_data[47:41];
        ray = int'(leaf_req_data[63:48]);
        count = int'(leaf_req_data[35:32]);
        first = leaf_req_data[31:0];
        if (leaf_req_data[40:36] != 0 || count == 0 || int'(leaf_req_data[44:41]) >= SLOTS) begin
          fail($sformatf("leaf request %h is malformed", leaf_req_data));
        end
        if (!leaf_pointer.exists({leaf_req_data[35:32], first})) begin
          fail($sformatf("leaf request for %0d primitives from %h, which no node holds", count, first));
        end
        if (ray >= ray_count) begin
          fail($sformatf("leaf request for ray %0d, beyond the case", ray));
          ray = 0;
        end
        if (pending[place] || (hit_ret_valid && !offering_injected && hit_ret_data[78:72] == place)) begin
          fail($sformatf("second leaf request outstanding for tile %0d slot %0d", place[6:4], place[3:0]));
        end
        closest = closest_hit(ray, first, count);
        pending[place] = 1;
        pending_due[place] = cycle + random_range(draw(), triangle_latency_min, triangle_latency_max);
        if (closest[64]) begin
          pending_answer[place] = {1'b0, place[6:4], place[3:0], 7'b0, 1'b1, closest[63:0]};
        end else begin
          // Fill the unread bits of a miss with noise
          pending_answer[place] = {1'b0, place[6:4], place[3:0], 7'b0, 1'b0,
                                   draw(), draw()};
        end
      end

      // Offer a hit that no request asked for, else the next matured answer in random order
      if (!offering && inject_hits.size() > 0) begin
        hit_ret_valid <= 1;
        hit_ret_data <= inject_hits.pop_front();
        offering_injected = 1;
      end else if (!offering) begin
        offering_injected = 0;
        hit_ret_valid <= 0;
        candidates.delete();
        for (int index = 0; index < 128; index++) begin
          if (pending[index] && pending_due[index] <= cycle) begin
            candidates.push_back(index);
          end
        end
        if (candidates.size() > 0) begin
          pick = candidates[draw() % candidates.size()];
          hit_ret_valid <= 1;
          hit_ret_data <= pending_answer[pick];
          pending[pick] = 0;
        end
      end

      // Drive ready, with long stalls when asked
      if (stall_left > 0) begin
        stall_left--;
        leaf_req_ready <= 0;
      end else if (triangle_stall_permille > 0 && (draw() % 1000) < triangle_stall_permille) begin
        stall_left = random_range(draw(), 1, triangle_stall_max);
        leaf_req_ready <= 0;
      end else begin
        leaf_req_ready <= random_pct(draw(), triangle_ready_pct);
      end
    end

    triangle_pending = 0;
    for (int index = 0; index < 128; index++) begin
      if (pending[index]) begin
        triangle_pending++;
      end
    end
    if (hit_ret_valid) begin
      triangle_pending++;
    end
  end

endmodule
