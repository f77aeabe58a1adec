// rt_tile unit bench
`timescale 1ns / 1ps

module rt_tile_tb;
  import rt_pkg::*;

  localparam int MAX_PRIMS = 4096;
  localparam int MAX_RAYS = 4096;
  localparam int MAX_ITEMS = 4096;
  localparam logic [39:0] LINE_BASE = 40'h12_0000_0000;
  localparam logic [31:0] F32_INFINITY = 32'h7f80_0000;

  // Clock and reset
  real period_ns = 1.0417;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  always #(period_ns / 2.0) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Tile ports
  logic                        scan_en = 1'b0;
  logic [TILE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;
  logic [ADDR_W-1:0]           root_addr = '0;
  logic                        ray_in_valid = 1'b0;
  logic [RAY_BEAT_W-1:0]       ray_in_data = '0;
  logic                        ray_credit;
  logic                        node_req_valid;
  logic [SLOT_W+ADDR_W-1:0]    node_req_data;
  logic                        node_req_credit = 1'b0;
  logic                        node_rsp_valid = 1'b0;
  logic [SLOT_W-1:0]           node_rsp_slot = '0;
  logic [NODE_W-1:0]           node_rsp_data = '0;
  logic                        leaf_req_valid;
  logic [LEAF_W-1:0]           leaf_req_data;
  logic                        leaf_req_credit = 1'b0;
  logic                        hit_ret_valid = 1'b0;
  logic [HIT_W-1:0]            hit_ret_data = '0;
  logic                        result_valid;
  logic [RESULT_W-1:0]         result_data;
  logic                        result_credit = 1'b0;
  logic                        idle;

  rt_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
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
    .idle(idle)
  );

  // Random numbers (xorshift, so that a seed repeats a run)
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random(int unsigned bound);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return (bound == 0) ? random_state : random_state % bound;
  endfunction

  function automatic real random_real(real low, real high);
    return low + (high - low) * real'(next_random(1 << 20)) / real'(1 << 20);
  endfunction

  // Binary32 conversion, round to nearest, denormals read as zero
  function automatic logic [31:0] f32_bits(real value);
    logic [63:0] double_bits;
    logic [31:0] result;
    int exponent;
    logic [52:0] fraction;
    logic [24:0] rounded;
    double_bits = $realtobits(value);
    exponent = int'(double_bits[62:52]) - 1023 + 127;
    if (value == 0.0 || exponent <= 0) begin
      return {double_bits[63], 31'd0};
    end
    fraction = {1'b1, double_bits[51:0]};
    rounded = 25'(fraction[52:29]) + 25'(fraction[28]);
    if (rounded[24]) begin
      rounded = rounded >> 1;
      exponent = exponent + 1;
    end
    if (exponent >= 255) begin
      return {double_bits[63], F32_INFINITY[30:0]};
    end
    result = {double_bits[63], 8'(exponent), rounded[22:0]};
    return result;
  endfunction

  function automatic real f32_real(logic [31:0] bits);
    real value;
    if (bits[30:23] == 8'd0) begin
      return 0.0;
    end
    value = (1.0 + real'(bits[22:0]) / 8388608.0) * (2.0 ** (real'(bits[30:23]) - 127.0));
    return bits[31] ? -value : value;
  endfunction

  // Primitives are small boxes, hit at their entry distance
  real prim_low [MAX_PRIMS][3];
  real prim_high [MAX_PRIMS][3];
  int  prim_total = 0;

  // Rays and their expected results
  logic [31:0] ray_origin [MAX_RAYS][3];
  logic [31:0] ray_inverse [MAX_RAYS][3];
  logic [31:0] ray_tmin [MAX_RAYS];
  logic [31:0] ray_tmax [MAX_RAYS];
  logic [1:0]  expect_status [MAX_RAYS];
  logic [31:0] expect_prim [MAX_RAYS];
  bit          ray_finished [MAX_RAYS];
  int          ray_total = 0;
  int          prim_first [MAX_RAYS];
  int          prim_last [MAX_RAYS];

  function automatic bit prim_test(int ray, int prim, output logic [31:0] t_bits);
    real near;
    real far;
    real origin;
    real inverse;
    real t1;
    real t2;
    real swap;
    near = f32_real(ray_tmin[ray]);
    far = f32_real(ray_tmax[ray]);
    for (int a = 0; a < 3; a++) begin
      origin = f32_real(ray_origin[ray][a]);
      if (ray_inverse[ray][a][30:23] == 8'hff) begin
        if (origin < prim_low[prim][a] || origin > prim_high[prim][a]) begin
          return 1'b0;
        end
      end else begin
        inverse = f32_real(ray_inverse[ray][a]);
        t1 = (prim_low[prim][a] - origin) * inverse;
        t2 = (prim_high[prim][a] - origin) * inverse;
        if (t1 > t2) begin
          swap = t1;
          t1 = t2;
          t2 = swap;
        end
        if (t1 > near) near = t1;
        if (t2 < far) far = t2;
      end
    end
    t_bits = f32_bits(near);
    return near <= far;
  endfunction

  // Closest hit over every primitive of the scene, the lower id on equal t
  task automatic expect_closest(int ray);
    logic [31:0] t_bits;
    real best_t;
    bit found;
    found = 1'b0;
    best_t = 0.0;
    expect_status[ray] = STATUS_MISS;
    expect_prim[ray] = 32'd0;
    for (int p = prim_first[ray]; p <= prim_last[ray]; p++) begin
      if (prim_test(ray, p, t_bits)) begin
        if (!found || f32_real(t_bits) < best_t) begin
          found = 1'b1;
          best_t = f32_real(t_bits);
          expect_status[ray] = STATUS_HIT;
          expect_prim[ray] = 32'(p);
        end
      end
    end
  endtask

  // Node lines of the BVH
  logic [511:0] node_memory [logic [39:0]];
  logic [39:0]  next_line = LINE_BASE;

  // Children of the node being written
  int          child_total;
  logic [47:0] child_pointer [4];
  real         child_low [4][3];
  real         child_high [4][3];
  real         node_low [3];
  real         node_high [3];

  // Quantize the children against the node box, rounding outward
  function automatic logic [47:0] write_node();
    logic [511:0] line;
    logic [39:0] address;
    real scale;
    int exponent;
    int q;
    line = '0;
    for (int a = 0; a < 3; a++) begin
      node_low[a] = child_low[0][a];
      node_high[a] = child_high[0][a];
      for (int c = 1; c < child_total; c++) begin
        if (child_low[c][a] < node_low[a]) node_low[a] = child_low[c][a];
        if (child_high[c][a] > node_high[a]) node_high[a] = child_high[c][a];
      end
      if (f32_real(f32_bits(node_low[a])) != node_low[a]) begin
        $display("BENCH FAIL node origin %f is not a binary32 value", node_low[a]);
        $finish;
      end
      exponent = -30;
      while (255.0 * (2.0 ** exponent) < node_high[a] - node_low[a]) begin
        exponent = exponent + 1;
      end
      scale = 2.0 ** exponent;
      line[32*a +: 32] = f32_bits(node_low[a]);
      line[96 + 8*a +: 8] = 8'(exponent + 127);
      for (int c = 0; c < child_total; c++) begin
        q = int'($floor((child_low[c][a] - node_low[a]) / scale));
        if (q < 0) q = 0;
        line[120 + 48*c + 8*a +: 8] = 8'(q);
        q = int'($ceil((child_high[c][a] - node_low[a]) / scale));
        if (q > 255) q = 255;
        line[120 + 48*c + 24 + 8*a +: 8] = 8'(q);
      end
    end
    for (int c = 0; c < child_total; c++) begin
      line[312 + 48*c +: 48] = child_pointer[c];
    end
    address = next_line;
    next_line = next_line + 40'd1;
    node_memory[address] = line;
    return {3'd0, 1'b1, 4'd0, address};
  endfunction

  // Items of the level being grouped
  int          item_total;
  logic [47:0] item_pointer [MAX_ITEMS];
  real         item_low [MAX_ITEMS][3];
  real         item_high [MAX_ITEMS][3];
  int          item_depth [MAX_ITEMS];
  int          next_total;
  logic [47:0] next_pointer [MAX_ITEMS];
  real         next_low [MAX_ITEMS][3];
  real         next_high [MAX_ITEMS][3];
  int          next_depth [MAX_ITEMS];
  int          tree_depth;

  task automatic add_leaf(int first, int count);
    item_pointer[item_total] = {3'd0, 1'b1, 4'(count), 8'd0, 32'(first)};
    for (int a = 0; a < 3; a++) begin
      item_low[item_total][a] = prim_low[first][a];
      item_high[item_total][a] = prim_high[first][a];
      for (int p = first + 1; p < first + count; p++) begin
        if (prim_low[p][a] < item_low[item_total][a]) item_low[item_total][a] = prim_low[p][a];
        if (prim_high[p][a] > item_high[item_total][a]) item_high[item_total][a] = prim_high[p][a];
      end
    end
    item_depth[item_total] = 0;
    item_total = item_total + 1;
  endtask

  // Group the items bottom up, letting about promote_percent of them skip a level
  task automatic build_tree(int promote_percent, int group_min, output logic [39:0] root);
    int group;
    logic [47:0] pointer;
    int depth;
    while (item_total > 1 || item_pointer[0][43:40] != 4'd0) begin
      next_total = 0;
      for (int i = 0; i < item_total; i += group) begin
        group = group_min + int'(next_random(5 - group_min));
        if (group > item_total - i) group = item_total - i;
        if (item_total > 1 && next_random(100) < promote_percent) group = 1;
        if (group == 1 && (item_total > 1 || item_pointer[i][43:40] == 4'd0)) begin
          next_pointer[next_total] = item_pointer[i];
          next_depth[next_total] = item_depth[i];
          for (int a = 0; a < 3; a++) begin
            next_low[next_total][a] = item_low[i][a];
            next_high[next_total][a] = item_high[i][a];
          end
        end else begin
          child_total = group;
          depth = 0;
          for (int c = 0; c < group; c++) begin
            child_pointer[c] = item_pointer[i + c];
            if (item_depth[i + c] + 1 > depth) depth = item_depth[i + c] + 1;
            for (int a = 0; a < 3; a++) begin
              child_low[c][a] = item_low[i + c][a];
              child_high[c][a] = item_high[i + c][a];
            end
          end
          pointer = write_node();
          next_pointer[next_total] = pointer;
          next_depth[next_total] = depth;
          for (int a = 0; a < 3; a++) begin
            next_low[next_total][a] = node_low[a];
            next_high[next_total][a] = node_high[a];
          end
        end
        next_total = next_total + 1;
      end
      item_total = next_total;
      for (int i = 0; i < next_total; i++) begin
        item_pointer[i] = next_pointer[i];
        item_depth[i] = next_depth[i];
        for (int a = 0; a < 3; a++) begin
          item_low[i][a] = next_low[i][a];
          item_high[i][a] = next_high[i][a];
        end
      end
    end
    root = item_pointer[0][39:0];
    tree_depth = item_depth[0];
  endtask

  task automatic add_prim(real x, real y, real z, real size);
    prim_low[prim_total][0] = x;
    prim_low[prim_total][1] = y;
    prim_low[prim_total][2] = z;
    prim_high[prim_total][0] = x + size;
    prim_high[prim_total][1] = y + size;
    prim_high[prim_total][2] = z + size;
    prim_total = prim_total + 1;
  endtask

  // Snap to a grid of 1/64 so that every box corner is a binary32 value
  function automatic real snap(real value);
    return $floor(value * 64.0) / 64.0;
  endfunction

  // Ray towards a target, with zero direction components kept parallel
  task automatic add_ray(real ox, real oy, real oz, real dx, real dy, real dz, int first, int last);
    real origin [3];
    real direction [3];
    origin[0] = ox;
    origin[1] = oy;
    origin[2] = oz;
    direction[0] = dx;
    direction[1] = dy;
    direction[2] = dz;
    for (int a = 0; a < 3; a++) begin
      ray_origin[ray_total][a] = f32_bits(origin[a]);
      ray_inverse[ray_total][a] = (direction[a] == 0.0) ? F32_INFINITY : f32_bits(1.0 / direction[a]);
    end
    ray_tmin[ray_total] = f32_bits(0.0);
    ray_tmax[ray_total] = f32_bits(1.0e6);
    ray_finished[ray_total] = 1'b0;
    prim_first[ray_total] = first;
    prim_last[ray_total] = last;
    expect_closest(ray_total);
    ray_total = ray_total + 1;
  endtask

  // Cases written by the reference model
  localparam int MAX_HITS = 65536;
  localparam int MAX_NODES = 16384;
  bit           case_mode = 1'b0;
  logic [511:0] case_nodes [MAX_NODES];
  logic [271:0] case_rays [MAX_RAYS];
  logic [79:0]  case_hits [MAX_HITS];
  logic [47:0]  case_index [MAX_RAYS];
  logic [63:0]  case_expected [MAX_RAYS];
  logic [39:0]  case_root;

  function automatic int ray_index(logic [15:0] id);
    return int'(id);
  endfunction

  function automatic logic [RAY_W-1:0] ray_line(int ray);
    if (case_mode) begin
      return case_rays[ray];
    end
    return {16'(ray), ray_tmax[ray], ray_tmin[ray], ray_inverse[ray][2], ray_inverse[ray][1],
            ray_inverse[ray][0], ray_origin[ray][2], ray_origin[ray][1], ray_origin[ray][0]};
  endfunction

  function automatic logic [63:0] expected_word(int ray);
    if (case_mode) begin
      return case_expected[ray];
    end
    return {16'(ray), expect_status[ray], expect_prim[ray], 14'd0};
  endfunction

  // Closest hit within one leaf, the lower id on equal t
  task automatic leaf_answer(int ray, logic [31:0] first, int count, output bit hit,
                             output logic [31:0] best_t, output logic [31:0] best_prim);
    logic [31:0] t_bits;
    logic [79:0] entry;
    hit = 1'b0;
    best_t = '0;
    best_prim = '0;
    if (case_mode) begin
      for (int i = int'(case_index[ray][47:16]); i < int'(case_index[ray][47:16]) + int'(case_index[ray][15:0]); i++) begin
        entry = case_hits[i];
        if (entry[63:32] >= first && entry[63:32] - first < 32'(count)) begin
          if (!hit || entry[31:0] < best_t) begin
            hit = 1'b1;
            best_t = entry[31:0];
            best_prim = entry[63:32];
          end
        end
      end
    end else begin
      for (int p = int'(first); p < int'(first) + count; p++) begin
        if (prim_test(ray, p, t_bits)) begin
          if (!hit || f32_real(t_bits) < f32_real(best_t)) begin
            hit = 1'b1;
            best_t = t_bits;
            best_prim = 32'(p);
          end
        end
      end
    end
  endtask

  task automatic load_case(string name);
    int file;
    string key;
    string text;
    logic [63:0] value;
    int node_count;
    int ray_count;
    int hit_count;
    logic [39:0] base;
    file = $fopen({"tests/cases/", name, "/meta.txt"}, "r");
    if (file == 0) fail({"cannot open the case ", name});
    while ($fgets(text, file) != 0) begin
      if ($sscanf(text, "%s %h", key, value) == 2) begin
        case (key)
          "base_addr": base = value[39:0];
          "root_addr": case_root = value[39:0];
          default: ;
        endcase
      end
      if ($sscanf(text, "%s %d", key, value) == 2) begin
        case (key)
          "node_count": node_count = int'(value);
          "ray_count": ray_count = int'(value);
          "hit_count": hit_count = int'(value);
          default: ;
        endcase
      end
    end
    $fclose(file);
    $readmemh({"tests/cases/", name, "/nodes.hex"}, case_nodes, 0, node_count - 1);
    $readmemh({"tests/cases/", name, "/rays.hex"}, case_rays, 0, ray_count - 1);
    $readmemh({"tests/cases/", name, "/hit_index.hex"}, case_index, 0, ray_count - 1);
    $readmemh({"tests/cases/", name, "/expected.hex"}, case_expected, 0, ray_count - 1);
    if (hit_count > 0) begin
      $readmemh({"tests/cases/", name, "/hits.hex"}, case_hits, 0, hit_count - 1);
    end
    for (int i = 0; i < node_count; i++) begin
      node_memory[base + 40'(i)] = case_nodes[i];
    end
    for (int r = 0; r < ray_count; r++) begin
      ray_finished[r] = 1'b0;
    end
    ray_total = ray_count;
    case_mode = 1'b1;
    $display("case %s: %0d nodes from %h, root %h, %0d rays, %0d hits", name, node_count, base, case_root, ray_count, hit_count);
  endtask

  // Spine models
  int          send_queue [$];
  int          ray_credits = SLOTS;
  bit          second_pending = 1'b0;
  logic [RAY_BEAT_W-1:0] second_beat;
  int          ray_gap_percent = 30;

  logic [43:0] node_queue [$];
  longint      node_ready [$];
  logic [43:0] node_pending [$];
  longint      last_node_cycle = -10;
  int          node_latency_max = 12;
  int          node_credit_percent = 70;

  logic [63:0] leaf_queue [$];
  logic [63:0] leaf_pending [$];
  longint      leaf_ready [$];
  int          leaf_latency_max = 10;
  int          leaf_credit_percent = 70;

  logic [63:0] result_queue [$];
  int          result_credit_percent = 70;

  bit          node_wait [16];
  bit          leaf_wait [16];
  int          slot_ray [16];
  int          results_seen = 0;
  int          errors = 0;
  int          node_total = 0;
  int          leaf_total = 0;
  bit          model_run = 1'b0;
  int          scene_first_ray = 0;

  task automatic fail(string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    errors = errors + 1;
    $finish;
  endtask

  // Drop every transfer in flight, as the spine does with the tile reset
  task automatic drop_traffic();
    send_queue.delete();
    for (int r = 0; r < ray_total; r++) begin
      if (!ray_finished[r] && r >= scene_first_ray) begin
        send_queue.push_back(r);
      end
    end
    ray_credits = SLOTS;
    second_pending = 1'b0;
    node_queue.delete();
    node_ready.delete();
    node_pending.delete();
    leaf_queue.delete();
    leaf_pending.delete();
    leaf_ready.delete();
    result_queue.delete();
    for (int s = 0; s < 16; s++) begin
      node_wait[s] = 1'b0;
      leaf_wait[s] = 1'b0;
      slot_ray[s] = -1;
    end
  endtask

  // Ray dispatch, two beats in consecutive cycles
  always @(posedge clk) begin
    logic [RAY_W-1:0] line;
    ray_in_valid <= 1'b0;
    if (model_run) begin
      if (ray_credit) begin
        ray_credits = ray_credits + 1;
        if (ray_credits > SLOTS) fail("more ray credits than slots");
      end
      if (second_pending) begin
        ray_in_valid <= 1'b1;
        ray_in_data <= second_beat;
        second_pending = 1'b0;
      end else if (send_queue.size() != 0 && ray_credits > 0 && next_random(100) >= ray_gap_percent) begin
        line = ray_line(send_queue.pop_front());
        ray_in_valid <= 1'b1;
        ray_in_data <= line[RAY_BEAT_W-1:0];
        second_beat = line[RAY_W-1:RAY_BEAT_W];
        ray_credits = ray_credits - 1;
        second_pending = 1'b1;
      end
    end
  end

  // Node requests, the cache, and node responses at most every other cycle
  always @(posedge clk) begin
    int pick;
    int ready_count;
    logic [43:0] request;
    node_req_credit <= 1'b0;
    node_rsp_valid <= 1'b0;
    if (model_run) begin
      if (node_req_valid) begin
        request = node_req_data;
        if (node_queue.size() >= LINK_DEPTH) fail("node request without a credit");
        if (node_wait[request[43:40]]) fail($sformatf("second node request for slot %0d", request[43:40]));
        if (!node_memory.exists(request[39:0])) fail($sformatf("node request for unknown line %h", request[39:0]));
        node_wait[request[43:40]] = 1'b1;
        node_queue.push_back(request);
        node_total = node_total + 1;
      end
      if (node_queue.size() != 0 && next_random(100) < node_credit_percent) begin
        node_req_credit <= 1'b1;
        node_pending.push_back(node_queue.pop_front());
        node_ready.push_back(cycle + 2 + longint'(next_random(node_latency_max)));
      end
      if (cycle - last_node_cycle >= 2) begin
        ready_count = 0;
        for (int i = 0; i < node_pending.size(); i++) begin
          if (node_ready[i] <= cycle) ready_count = ready_count + 1;
        end
        if (ready_count != 0) begin
          pick = int'(next_random(ready_count));
          for (int i = 0; i < node_pending.size(); i++) begin
            if (node_ready[i] <= cycle) begin
              if (pick == 0) begin
                request = node_pending[i];
                node_rsp_valid <= 1'b1;
                node_rsp_slot <= request[43:40];
                node_rsp_data <= node_memory[request[39:0]];
                node_wait[request[43:40]] = 1'b0;
                node_pending.delete(i);
                node_ready.delete(i);
                last_node_cycle = cycle;
                break;
              end
              pick = pick - 1;
            end
          end
        end
      end
    end
  end

  // Leaf requests and the triangle unit, answers in any order
  always @(posedge clk) begin
    int pick;
    int ready_count;
    logic [63:0] request;
    int ray;
    int first;
    int count;
    logic [31:0] t_bits;
    logic [31:0] best_t;
    logic [31:0] best_prim;
    bit hit;
    leaf_req_credit <= 1'b0;
    hit_ret_valid <= 1'b0;
    if (model_run) begin
      if (leaf_req_valid) begin
        request = leaf_req_data;
        if (leaf_queue.size() >= LINK_DEPTH) fail("leaf request without a credit");
        if (request[47:45] != 3'd0 || request[40:36] != 5'd0) fail("leaf request with nonzero tile or spare bits");
        if (request[35:32] == 4'd0) fail("leaf request with zero primitives");
        if (leaf_wait[request[44:41]]) fail("second leaf request for one slot");
        ray = ray_index(request[63:48]);
        if (slot_ray[request[44:41]] < 0) begin
          slot_ray[request[44:41]] = ray;
        end else if (slot_ray[request[44:41]] != ray) begin
          fail("leaf request ray id does not match its slot");
        end
        leaf_wait[request[44:41]] = 1'b1;
        leaf_queue.push_back(request);
        leaf_total = leaf_total + 1;
      end
      if (leaf_queue.size() != 0 && next_random(100) < leaf_credit_percent) begin
        leaf_req_credit <= 1'b1;
        leaf_pending.push_back(leaf_queue.pop_front());
        leaf_ready.push_back(cycle + 1 + longint'(next_random(leaf_latency_max)));
      end
      ready_count = 0;
      for (int i = 0; i < leaf_pending.size(); i++) begin
        if (leaf_ready[i] <= cycle) ready_count = ready_count + 1;
      end
      if (ready_count != 0) begin
        pick = int'(next_random(ready_count));
        for (int i = 0; i < leaf_pending.size(); i++) begin
          if (leaf_ready[i] <= cycle) begin
            if (pick == 0) begin
              request = leaf_pending[i];
              ray = ray_index(request[63:48]);
              first = int'(request[31:0]);
              count = int'(request[35:32]);
              leaf_answer(ray, request[31:0], count, hit, best_t, best_prim);
              hit_ret_valid <= 1'b1;
              hit_ret_data <= {1'b0, 3'd0, request[44:41], 7'd0, hit, best_t, best_prim};
              leaf_wait[request[44:41]] = 1'b0;
              leaf_pending.delete(i);
              leaf_ready.delete(i);
              break;
            end
            pick = pick - 1;
          end
        end
      end
    end
  end

  // Results, checked against the closest hit over the whole scene
  always @(posedge clk) begin
    logic [63:0] result;
    int ray;
    result_credit <= 1'b0;
    if (model_run) begin
      if (result_valid) begin
        if (result_queue.size() >= LINK_DEPTH) fail("result without a credit");
        result_queue.push_back(result_data);
        for (int s = 0; s < 16; s++) begin
          if (slot_ray[s] == ray_index(result_data[63:48])) slot_ray[s] = -1;
        end
      end
      if (result_queue.size() != 0 && next_random(100) < result_credit_percent) begin
        result_credit <= 1'b1;
        result = result_queue.pop_front();
        ray = ray_index(result[63:48]);
        if (ray >= ray_total || ray_finished[ray]) fail($sformatf("unexpected result for ray %0d", ray));
        if (result != expected_word(ray)) begin
          fail($sformatf("ray %0d: result %h, expected %h", ray, result, expected_word(ray)));
        end
        ray_finished[ray] = 1'b1;
        results_seen = results_seen + 1;
      end
    end
  end

  // Wait for every ray of a scene to return, then for idle
  task automatic run_scene(string name, logic [39:0] root, int first_ray);
    longint start;
    int missing;
    root_addr = root;
    scene_first_ray = first_ray;
    for (int r = first_ray; r < ray_total; r++) begin
      send_queue.push_back(r);
    end
    start = cycle;
    $display("scene %s: %0d rays, root %h, started at cycle %0d", name, ray_total - first_ray, root, start);
    do begin
      @(posedge clk);
      missing = 0;
      for (int r = first_ray; r < ray_total; r++) begin
        if (!ray_finished[r]) missing = missing + 1;
      end
      if (cycle - start > 400000) fail($sformatf("scene %s timed out with %0d rays missing", name, missing));
    end while (missing != 0);
    repeat (8) @(posedge clk);
    if (!idle) fail($sformatf("scene %s: tile not idle at the end", name));
    $display("scene %s: done in %0d cycles, %0d node and %0d leaf requests so far", name, cycle - start, node_total, leaf_total);
  endtask

  int hit_count;

  task automatic count_hits(int first_ray);
    hit_count = 0;
    for (int r = first_ray; r < ray_total; r++) begin
      if (expect_status[r] == STATUS_HIT) hit_count = hit_count + 1;
    end
  endtask

  // Scenes
  string case_name;
  real chain_low [3];
  real chain_high [3];
  logic [39:0] root;
  logic [47:0] pointer;
  logic [39:0] full_root;
  int full_first;
  int first_prim;
  int first_ray;
  int seed;
  real x;
  real y;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'(seed) * 32'd2654435761 + 32'd1;
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("clock period %f ns", period_ns);
    end
    for (int s = 0; s < 16; s++) begin
      slot_ray[s] = -1;
    end

    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    model_run = 1'b1;
    repeat (3) @(posedge clk);

    if ($value$plusargs("case=%s", case_name)) begin
      load_case(case_name);
      run_scene(case_name, case_root, 0);
    end else begin
      run_generated();
    end

    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE rays_checked %0d", results_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // Hand-built scenes
  task automatic run_generated();

    // Root with four leaves
    first_prim = prim_total;
    for (int i = 0; i < 7; i++) begin
      add_prim(snap(2.0 * i), 0.0, 0.0, 1.0);
    end
    item_total = 0;
    add_leaf(first_prim, 2);
    add_leaf(first_prim + 2, 1);
    add_leaf(first_prim + 3, 3);
    add_leaf(first_prim + 6, 1);
    child_total = 4;
    for (int c = 0; c < 4; c++) begin
      child_pointer[c] = item_pointer[c];
      for (int a = 0; a < 3; a++) begin
        child_low[c][a] = item_low[c][a];
        child_high[c][a] = item_high[c][a];
      end
    end
    pointer = write_node();
    root = pointer[39:0];
    first_ray = ray_total;
    add_ray(-5.0, 0.5, 0.5, 1.0, 0.0, 0.0, first_prim, prim_total - 1);
    add_ray(20.0, 0.5, 0.5, -1.0, 0.0, 0.0, first_prim, prim_total - 1);
    add_ray(4.5, 0.5, -3.0, 0.0, 0.0, 1.0, first_prim, prim_total - 1);
    add_ray(4.5, 5.0, 0.5, 0.0, 1.0, 0.0, first_prim, prim_total - 1);
    add_ray(-5.0, 0.25, 0.75, 1.0, 0.01, -0.01, first_prim, prim_total - 1);
    add_ray(13.5, 0.5, 0.5, -1.0, 0.0, 0.0, first_prim, prim_total - 1);
    run_scene("root_leaves", root, first_ray);

    // Equal distances in four leaves, the higher ids sent first
    first_prim = prim_total;
    for (int i = 0; i < 12; i++) begin
      add_prim(5.0, 0.0, 0.0, 1.0);
    end
    item_total = 0;
    for (int c = 0; c < 4; c++) begin
      add_leaf(first_prim + 9 - 3 * c, 3);
    end
    child_total = 4;
    for (int c = 0; c < 4; c++) begin
      child_pointer[c] = item_pointer[c];
      for (int a = 0; a < 3; a++) begin
        child_low[c][a] = item_low[c][a];
        child_high[c][a] = item_high[c][a];
      end
    end
    pointer = write_node();
    first_ray = ray_total;
    for (int i = 0; i < 16; i++) begin
      add_ray(-5.0, random_real(0.1, 0.9), random_real(0.1, 0.9), 1.0, random_real(-0.01, 0.01), 0.0, first_prim, prim_total - 1);
      add_ray(5.5, random_real(0.1, 0.9), 0.5, random_real(-1.0, 1.0), random_real(-1.0, 1.0), 0.25, first_prim, prim_total - 1);
    end
    run_scene("ties", pointer[39:0], first_ray);

    // Nested nodes over a random walk of primitives
    first_prim = prim_total;
    x = 0.0;
    y = 0.0;
    for (int i = 0; i < 300; i++) begin
      x = x + random_real(0.2, 1.5);
      y = y + random_real(-1.0, 1.0);
      add_prim(snap(x), snap(y), snap(random_real(-2.0, 2.0)), snap(random_real(0.3, 1.2)) + 0.015625);
    end
    item_total = 0;
    for (int p = first_prim; p < prim_total; ) begin
      int count;
      count = 1 + int'(next_random(3));
      if (p + count > prim_total) count = prim_total - p;
      add_leaf(p, count);
      p = p + count;
    end
    build_tree(25, 2, root);
    $display("tree nested: depth %0d, %0d lines so far", tree_depth, next_line - LINE_BASE);
    first_ray = ray_total;
    for (int i = 0; i < 400; i++) begin
      real ox;
      real oy;
      real tx;
      real ty;
      ox = random_real(-20.0, x + 20.0);
      oy = random_real(-30.0, 30.0);
      tx = random_real(0.0, x);
      ty = y * real'(i) / 400.0 + random_real(-5.0, 5.0);
      if (i % 10 == 0) begin
        add_ray(ox, snap(random_real(-10.0, 10.0)), 0.25, tx - ox, 0.0, 0.0, first_prim, prim_total - 1);
      end else begin
        add_ray(ox, oy, random_real(-3.0, 3.0), tx - ox, ty - oy, random_real(-0.1, 0.1), first_prim, prim_total - 1);
      end
    end
    count_hits(first_ray);
    $display("tree nested: %0d of %0d rays hit", hit_count, ray_total - first_ray);
    run_scene("nested", root, first_ray);

    // A full four-wide tree along a line, walked far side first, so the stack overflows
    first_prim = prim_total;
    for (int i = 0; i < 256; i++) begin
      add_prim(snap(1.5 * i), snap(0.015625 * (i % 7)), 0.0, 1.0);
    end
    item_total = 0;
    for (int p = first_prim; p < prim_total; p++) begin
      add_leaf(p, 1);
    end
    build_tree(0, 4, root);
    full_root = root;
    full_first = first_prim;
    $display("tree full: depth %0d", tree_depth);
    first_ray = ray_total;
    for (int i = 0; i < 24; i++) begin
      add_ray(400.0 + random_real(0.0, 10.0), 0.5, 0.5, -1.0, random_real(-0.0005, 0.0005), 0.0, first_prim, prim_total - 1);
      add_ray(-10.0, 0.5, 0.5, 1.0, random_real(-0.0005, 0.0005), 0.0, first_prim, prim_total - 1);
    end
    run_scene("overflow", root, first_ray);

    // Overlapping boxes in random order, so the closest hit sits anywhere in the tree
    first_prim = prim_total;
    for (int i = 0; i < 256; i++) begin
      add_prim(snap(random_real(0.0, 380.0)), (next_random(2) == 0) ? 0.0 : 2.0, 0.0, 1.0);
    end
    item_total = 0;
    for (int p = first_prim; p < prim_total; p++) begin
      add_leaf(p, 1);
    end
    build_tree(0, 4, root);
    first_ray = ray_total;
    for (int i = 0; i < 24; i++) begin
      add_ray(400.0, 0.5, 0.5, -1.0, random_real(-0.0005, 0.0005), 0.0, first_prim, prim_total - 1);
      add_ray(-10.0, 0.5, 0.5, 1.0, random_real(-0.0005, 0.0005), 0.0, first_prim, prim_total - 1);
      add_ray(random_real(0.0, 380.0), 0.5, 0.5, (i % 2 == 0) ? 1.0 : -1.0, 0.0, 0.0, first_prim, prim_total - 1);
    end
    run_scene("overflow_random", root, first_ray);

    // Nodes with both leaves and inner children, so leaves spill while the slot goes deeper
    first_prim = prim_total;
    for (int i = 0; i < 62; i++) begin
      add_prim(snap(random_real(0.0, 200.0)), snap(random_real(0.0, 0.5)), 0.0, 1.0);
    end
    item_total = 0;
    add_leaf(first_prim + 60, 1);
    add_leaf(first_prim + 61, 1);
    child_total = 2;
    for (int c = 0; c < 2; c++) begin
      child_pointer[c] = item_pointer[c];
      for (int a = 0; a < 3; a++) begin
        child_low[c][a] = item_low[c][a];
        child_high[c][a] = item_high[c][a];
      end
    end
    pointer = write_node();
    for (int a = 0; a < 3; a++) begin
      chain_low[a] = node_low[a];
      chain_high[a] = node_high[a];
    end
    for (int k = 14; k >= 0; k--) begin
      item_total = 0;
      add_leaf(first_prim + 4 * k, 1);
      add_leaf(first_prim + 4 * k + 1, 1);
      add_leaf(first_prim + 4 * k + 2, 1);
      add_leaf(first_prim + 4 * k + 3, 1);
      child_total = 2;
      for (int c = 0; c < 2; c++) begin
        child_pointer[c] = item_pointer[2 + c];
        for (int a = 0; a < 3; a++) begin
          child_low[c][a] = item_low[2 + c][a];
          child_high[c][a] = item_high[2 + c][a];
        end
      end
      item_pointer[3] = write_node();
      item_pointer[2] = pointer;
      for (int a = 0; a < 3; a++) begin
        item_low[3][a] = node_low[a];
        item_high[3][a] = node_high[a];
        item_low[2][a] = chain_low[a];
        item_high[2][a] = chain_high[a];
      end
      child_total = 4;
      for (int c = 0; c < 4; c++) begin
        child_pointer[c] = item_pointer[c];
        for (int a = 0; a < 3; a++) begin
          child_low[c][a] = item_low[c][a];
          child_high[c][a] = item_high[c][a];
        end
      end
      pointer = write_node();
      for (int a = 0; a < 3; a++) begin
        chain_low[a] = node_low[a];
        chain_high[a] = node_high[a];
      end
    end
    first_ray = ray_total;
    for (int i = 0; i < 48; i++) begin
      add_ray((i % 2 == 0) ? -10.0 : 210.0, 0.75, 0.5, (i % 2 == 0) ? 1.0 : -1.0, random_real(-0.001, 0.001), 0.0, first_prim, prim_total - 1);
    end
    run_scene("mixed", pointer[39:0], first_ray);

    // A chain deeper than the trail, so that rays down the deep end get the error status
    first_prim = prim_total;
    for (int k = 0; k < 20; k++) begin
      add_prim(snap(100.0 - 2.0 * k), snap(1.0 * k), 0.0, 0.5);
    end
    item_total = 0;
    add_leaf(first_prim + 19, 1);
    for (int k = 18; k >= 0; k--) begin
      child_total = 2;
      add_leaf(first_prim + k, 1);
      child_pointer[0] = item_pointer[item_total - 1];
      child_pointer[1] = item_pointer[item_total - 2];
      for (int a = 0; a < 3; a++) begin
        child_low[0][a] = item_low[item_total - 1][a];
        child_high[0][a] = item_high[item_total - 1][a];
        child_low[1][a] = item_low[item_total - 2][a];
        child_high[1][a] = item_high[item_total - 2][a];
      end
      item_pointer[0] = write_node();
      for (int a = 0; a < 3; a++) begin
        item_low[0][a] = node_low[a];
        item_high[0][a] = node_high[a];
      end
      item_total = 1;
    end
    root = item_pointer[0][39:0];
    first_ray = ray_total;
    for (int k = 0; k < 20; k++) begin
      add_ray(0.0, 1.0 * k + 0.25, 0.25, 1.0, 0.0, 0.0, first_prim, prim_total - 1);
      if (k >= 16) begin
        expect_status[ray_total - 1] = STATUS_ERROR;
        expect_prim[ray_total - 1] = 32'd0;
      end
    end
    add_ray(0.0, -5.0, 0.25, 1.0, 0.0, 0.0, first_prim, prim_total - 1);
    run_scene("depth", root, first_ray);

    // Reset in mid-traffic, then a ray in the first cycle after the reset
    first_ray = ray_total;
    for (int i = 0; i < 40; i++) begin
      add_ray(412.0, 0.5, 0.5, -1.0, random_real(-0.0005, 0.0005), 0.0, full_first, full_first + 255);
    end
    ray_gap_percent = 0;
    fork
      run_scene("reset", full_root, first_ray);
      begin
        repeat (150) @(posedge clk);
        @(negedge clk);
        $display("reset asserted at cycle %0d", cycle);
        rst_n = 1'b0;
        model_run = 1'b0;
        repeat (4) @(negedge clk);
        drop_traffic();
        rst_n = 1'b1;
        model_run = 1'b1;
        $display("reset released at cycle %0d, rays resent from the first cycle", cycle);
      end
    join
  endtask


  // Watchdog
  initial begin
    #(2000000.0 * period_ns);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
