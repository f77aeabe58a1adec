// Array box-test bench
module rt_array_box_tb;

  import rt_pkg::*;
  import rt_tb_pkg::*;

  // Register map
  localparam logic [11:0] REG_CTRL = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_ROOT_LO = 12'h014;
  localparam logic [11:0] REG_ROOT_HI = 12'h018;
  localparam logic [11:0] REG_BAD_TAGS = 12'h020;
  localparam logic [11:0] REG_RAYS_DONE = 12'h024;
  localparam logic [11:0] REG_NODES_IN = 12'h028;
  localparam int POWER_ON = 3;

  // Vector file, unless +vectors names another of the same format
  localparam string VECTOR_FILE = "tests/cases/box_test/vectors.hex";
  localparam int VECTOR_W = 772;
  localparam int MAX_VECTORS = 16384;

  // Every ray starts at ROOT_LINE, and node n of the tree of ray r sits at {TREE_PREFIX, r, n}
  localparam logic [ADDR_W-1:0] ROOT_LINE = 40'hB4_96C3_A55A;
  localparam logic [19:0] TREE_PREFIX = 20'h5A3C9;

  // Trees in flight, their size, and the node that only pointers of missed children name. The trees of
  // rays lost with the supply are kept, so the pool holds two arrays full.
  localparam int POOL = 128;
  localparam int NODES = 32;
  localparam int UNUSED_NODE = NODES - 1;

  // Child kinds. A cleared child is hit in the vector but has its valid bit cleared here.
  localparam int KIND_LEAF = 0;
  localparam int KIND_INNER = 1;
  localparam int KIND_CLEARED = 2;
  localparam int KIND_MISSED_LEAF = 3;
  localparam int KIND_MISSED_INNER = 4;

  // Tree shapes
  localparam int SHAPE_CHAIN = 0;
  localparam int SHAPE_BUSHY = 1;
  localparam int SHAPE_SPARSE = 2;
  localparam int SHAPE_DEEP = 3;

  // Ray stages
  localparam int STAGE_WAITING = 0;
  localparam int STAGE_SENT = 1;
  localparam int STAGE_NAMED = 2;
  localparam int STAGE_ANSWERED = 3;
  localparam int STAGE_DONE = 4;
  localparam int STAGE_LOST = 5;

  // A tile's ray counts as open this many cycles past its result, in case the slot credit is late
  localparam int RELEASE_DELAY = 4;

  // A root request that may be a restart or a new ray in a just-freed slot waits this long for the old result
  localparam int DEFER_LIMIT = 512;

  // Run settings
  real period_ns;
  int unsigned seed;
  string traffic;
  bit trees;
  bit overflow;
  bit power_loss;
  bit drain_check;
  bit deep;
  int repeat_count;
  int min_hits;
  string vector_file;
  bit supply_lost;
  int first_vector;
  int end_vector;
  longint watchdog_cycles;
  int node_latency_min;
  int node_latency_max;
  int leaf_latency_min;
  int leaf_latency_max;
  int node_ready_pct;
  int leaf_ready_pct;
  int result_ready_pct;

  // Clock, resets and the clk_axi phase
  logic clk;
  logic rst_n;
  logic cache_rst_n;
  logic s_axi_aresetn;
  logic s_axi_clk_en;
  logic axi_edge;

  // Array ports
  logic node_req_valid;
  logic node_req_ready;
  logic [47:0] node_req_data;
  logic node_rsp_valid;
  logic [7:0] node_rsp_tag;
  logic [511:0] node_rsp_data;
  logic node_rsp_credit;
  logic ray_in_valid;
  logic ray_in_ready;
  logic [271:0] ray_in_data;
  logic result_valid;
  logic result_ready;
  logic [63:0] result_data;
  logic leaf_req_valid;
  logic leaf_req_ready;
  logic [63:0] leaf_req_data;
  logic hit_ret_valid;
  logic hit_ret_ready;
  logic [79:0] hit_ret_data;
  logic [11:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic irq;
  logic rt_pwr_req;
  logic rt_pwr_good;
  logic scan_en;
  logic test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  // Vectors and the state of each one's ray
  logic [VECTOR_W-1:0] vector [MAX_VECTORS];
  int vector_count;
  int ray_stage [MAX_VECTORS];
  int ray_tile [MAX_VECTORS];
  int ray_slot [MAX_VECTORS];
  int ray_tree [MAX_VECTORS];
  int ray_epoch [MAX_VECTORS];
  bit lost_answered [MAX_VECTORS];
  bit leaf_open [MAX_VECTORS];
  bit best_valid [MAX_VECTORS];
  logic [31:0] best_t [MAX_VECTORS];
  logic [31:0] best_prim [MAX_VECTORS];
  logic [31:0] last_t [MAX_VECTORS];
  int next_vector;
  bit sending;
  int resend [$];
  int rays_done;
  int rays_hit;
  int rays_error;
  int restarts;
  longint nodes_sent;
  int peak_rays;
  int peak_tile_rays;
  int slot_rays [16];
  int slot_restarts [16];
  longint last_progress;

  // Trees of the rays in flight, by node and by child (node * 4 + child)
  int pool_free [$];
  int tree_size [POOL];
  bit tree_error [POOL];
  int node_level [POOL][NODES];
  int node_fetched [POOL][NODES];
  int child_kind [POOL][NODES * 4];
  int child_target [POOL][NODES * 4];
  logic [31:0] child_first [POOL][NODES * 4];
  logic [3:0] child_count [POOL][NODES * 4];
  bit child_hit [POOL][NODES * 4];
  int child_asked [POOL][NODES * 4];

  // Tiles: the next tile of the round robin, the ray whose root request is still to come, and open rays
  int next_tile;
  int first_ray;
  bit first_sent;
  int unnamed_ray [TILES];
  int tile_open [TILES];
  int release_tile [$];
  longint release_due [$];

  // Root requests that wait for an old result before they are told apart
  int deferred_tag [$];
  longint deferred_since [$];

  // Cache: credits, the ray in each tag's slot, and the answers not yet sent
  int credits;
  bit hold_answers;
  bit hold_results;
  bit tag_waiting [256];
  int tag_ray [256];
  int answer_tag [$];
  int answer_node [$];
  longint answer_due [$];

  // Triangle unit: hit returns not yet sent, and the one on offer
  int hit_ray [$];
  int hit_child [$];
  int hit_place [$];
  int hit_epoch [$];
  longint hit_due [$];
  int offered_ray;
  bit offered_current;
  bit offered_hit;
  logic [31:0] offered_t;
  logic [31:0] offered_prim;

  int unsigned random_state;

  rt_array dut (
    .clk(clk),
    .rst_n(rst_n),
    .node_req_valid(node_req_valid),
    .node_req_ready(node_req_ready),
    .node_req_data(node_req_data),
    .node_rsp_valid(node_rsp_valid),
    .node_rsp_tag(node_rsp_tag),
    .node_rsp_data(node_rsp_data),
    .node_rsp_credit(node_rsp_credit),
    .ray_in_valid(ray_in_valid),
    .ray_in_ready(ray_in_ready),
    .ray_in_data(ray_in_data),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .leaf_req_valid(leaf_req_valid),
    .leaf_req_ready(leaf_req_ready),
    .leaf_req_data(leaf_req_data),
    .hit_ret_valid(hit_ret_valid),
    .hit_ret_ready(hit_ret_ready),
    .hit_ret_data(hit_ret_data),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_clk_en(s_axi_clk_en),
    .irq(irq),
    .rt_pwr_req(rt_pwr_req),
    .rt_pwr_good(rt_pwr_good),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  rt_regulator_model u_regulator (
    .clk(clk),
    .rt_pwr_req(rt_pwr_req),
    .rt_pwr_good(rt_pwr_good)
  );

  rt_axi_master u_axi (
    .clk(clk),
    .axi_edge(axi_edge),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready)
  );

  rt_port_checker u_checker (
    .clk(clk),
    .axi_edge(axi_edge),
    .rst_n(rst_n),
    .s_axi_aresetn(s_axi_aresetn),
    .test_mode(test_mode),
    .irq_enabled(1'b0),
    .node_req_valid(node_req_valid),
    .node_req_ready(node_req_ready),
    .node_req_data(node_req_data),
    .node_rsp_credit(node_rsp_credit),
    .ray_in_valid(ray_in_valid),
    .ray_in_ready(ray_in_ready),
    .ray_in_data(ray_in_data),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .leaf_req_valid(leaf_req_valid),
    .leaf_req_ready(leaf_req_ready),
    .leaf_req_data(leaf_req_data),
    .hit_ret_ready(hit_ret_ready),
    .s_axi_awready(s_axi_awready),
    .s_axi_wready(s_axi_wready),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arready(s_axi_arready),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .irq(irq),
    .rt_pwr_req(rt_pwr_req),
    .rt_pwr_good(rt_pwr_good)
  );

  // Core clock
  initial begin
    period_ns = 1.041667;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Drive the clk_axi phase, one clk_axi edge every second clk edge
  initial begin
    s_axi_clk_en = 0;
    axi_edge = 0;
  end

  always @(posedge clk) begin
    axi_edge <= s_axi_clk_en;
    s_axi_clk_en <= ~s_axi_clk_en;
  end

  // Count cycles, stop on a hang or too many errors
  initial begin
    cycle = 0;
    error_count = 0;
    watchdog_cycles = 20000;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= watchdog_cycles) begin
      $display("ERROR cycle %0d: watchdog expired with %0d of %0d rays done", cycle, rays_done, end_vector - first_vector);
      report_open_rays();
      $display("BENCH FAIL watchdog");
      $finish;
    end
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL %0d errors", error_count);
      $finish;
    end
  end

  // Name the rays still in the array, with the times each fetched its root
  function automatic void report_open_rays();
    int shown;
    shown = 0;
    for (int ray = first_vector; ray < next_vector && shown < 4; ray++) begin
      if (ray_stage[ray] == STAGE_ANSWERED) begin
        $display("ray %0d still open in tile %0d slot %0d, root fetched %0d times, %0d nodes in its tree",
                 ray, ray_tile[ray], ray_slot[ray], node_fetched[ray_tree[ray]][0], tree_size[ray_tree[ray]]);
        shown++;
      end
    end
  endfunction

  // Vector fields

  function automatic logic [3:0] expected_mask(int ray);
    return vector[ray][771:768];
  endfunction

  function automatic logic [31:0] vector_tmin(int ray);
    return vector[ray][735:704];
  endfunction

  function automatic logic [31:0] vector_tcur(int ray);
    return vector[ray][767:736];
  endfunction

  // Ray of a vector: its origin, inverse direction and tmin, with tcur as tmax and the index as ray id
  function automatic logic [RAY_W-1:0] vector_ray(int ray);
    return {16'(ray), vector_tcur(ray), vector_tmin(ray), vector[ray][703:608], vector[ray][607:512]};
  endfunction

  function automatic logic [ADDR_W-1:0] tree_line(int ray, int node);
    return {TREE_PREFIX, 14'(ray), 6'(node)};
  endfunction

  // First primitive of a child: a marker bit, the ray, the node, the child and a salt
  function automatic logic [31:0] leaf_first(int ray, int node, int child, int salt);
    return {1'b1, 14'(ray), 5'(node), 2'(child), 10'(salt)};
  endfunction

  function automatic logic [15:0] tag_of(int ray);
    return 16'({3'(ray_tile[ray]), 4'(ray_slot[ray]), 1'b0});
  endfunction

  function automatic int unsigned draw();
    random_state = next_random(random_state);
    return random_state;
  endfunction

  // Hit distances

  // Lowest and highest positive normal distance inside the ray's [tmin, tmax], as bit patterns
  function automatic logic [31:0] lowest_t(int ray);
    logic [31:0] value;
    value = vector_tmin(ray);
    if (value[31] || value < 32'h0080_0000) begin
      value = 32'h0080_0000;
    end
    return value;
  endfunction

  function automatic logic [31:0] highest_t(int ray);
    logic [31:0] value;
    value = vector_tcur(ray);
    if (value > 32'h7F7F_FFFF) begin
      value = 32'h7F7F_FFFF;
    end
    return value;
  endfunction

  // A tree ray may only hit at exactly its tmax, which leaves tcur and so every mask unchanged.
  // A ray with the root alone may hit anywhere in its interval.
  function automatic bit hits_allowed(int ray);
    logic [31:0] tmax;
    tmax = vector_tcur(ray);
    if (trees) begin
      return !tmax[31] && tmax[30:23] != 8'h00 && tmax[30:23] != 8'hFF;
    end
    return !tmax[31] && lowest_t(ray) <= highest_t(ray);
  endfunction

  // Hits of one ray lie close together, so that every low bit of t decides a comparison now and then,
  // and some are equal, so that the primitive decides
  function automatic logic [31:0] hit_distance(int ray);
    longint span;
    longint value;
    int unsigned up;
    int unsigned up_shift;
    int unsigned down;
    int unsigned down_shift;
    if (trees) begin
      return vector_tcur(ray);
    end
    span = longint'(highest_t(ray)) - longint'(lowest_t(ray)) + 1;
    if (best_valid[ray] && draw() % 4 == 0) begin
      return last_t[ray];
    end
    if (!best_valid[ray] || draw() % 4 == 0) begin
      return lowest_t(ray) + 32'(longint'(draw()) % span);
    end
    // Draw the step terms in a fixed order
    up = draw() % 4;
    up_shift = draw() % 14;
    down = draw() % 2;
    down_shift = draw() % 14;
    value = longint'(last_t[ray]) + longint'(up) * (longint'(1) << up_shift) - longint'(down) * (longint'(1) << down_shift);
    if (value < longint'(lowest_t(ray)) || value > longint'(highest_t(ray))) begin
      return last_t[ray];
    end
    return 32'(value);
  endfunction

  // Tree drawing

  // Draw the tree of a ray. Only children that the vector's mask hits become inner nodes, so every node
  // of the tree is reached, and a leaf is asked for exactly when its child is hit. Unless overflow is
  // asked for, no path holds more than two inner siblings still to come. With the four entries that one
  // node can push, the six-entry stack then never overflows, and a restart is an error.
  // A deep tree follows one hit child of each node down a spine to a drawn depth, and branches only in
  // its last levels, so that stack overflows and restarts happen far from the root.
  function automatic void build_tree(int tree, int ray);
    logic [3:0] mask;
    int shape;
    int depth_limit;
    int inner_pct;
    int node;
    int index;
    int level;
    int inner_count;
    int taken;
    int budget [NODES];
    bit spine [NODES];
    int spine_child;
    int hits;
    bit enter;

    mask = expected_mask(ray);
    shape = SHAPE_CHAIN;
    depth_limit = 0;
    inner_pct = 0;
    if (trees && deep) begin
      shape = SHAPE_DEEP;
      depth_limit = 9 + int'(draw() % 6);
      inner_pct = 50 + int'(draw() % 40);
    end else if (trees) begin
      shape = int'(draw() % 3);
      case (shape)
        SHAPE_CHAIN: begin
          depth_limit = 1 + int'(draw() % 16);
          inner_pct = 100;
        end
        SHAPE_BUSHY: begin
          depth_limit = 2 + int'(draw() % 5);
          inner_pct = 60 + int'(draw() % 40);
        end
        default: begin
          depth_limit = 15;
          inner_pct = 20 + int'(draw() % 30);
        end
      endcase
    end

    tree_size[tree] = 1;
    tree_error[tree] = 0;
    node_level[tree][0] = 0;
    budget[0] = overflow ? 4 * NODES : 2;
    spine[0] = 1;
    node = 0;
    while (node < tree_size[tree]) begin
      level = node_level[tree][node];
      node_fetched[tree][node] = 0;

      // Pick the hit child that carries the spine on
      spine_child = -1;
      if (shape == SHAPE_DEEP && spine[node] && level < depth_limit) begin
        hits = $countones(mask);
        if (hits > 0) begin
          hits = int'(draw() % hits);
          for (int child = 0; child < 4; child++) begin
            if (mask[child] && spine_child < 0) begin
              if (hits == 0) begin
                spine_child = child;
              end
              hits--;
            end
          end
        end
      end

      // Choose each child's kind. The draw for an inner child is taken ahead of its test, not inside it,
      // because Verilator makes a call nested in a condition with some build options and skips it with
      // others (line coverage), which would shift every later draw.
      inner_count = 0;
      for (int child = 0; child < 4; child++) begin
        index = node * 4 + child;
        child_target[tree][index] = UNUSED_NODE;
        child_count[tree][index] = trees ? 4'(1 + draw() % 15) : 4'd1;
        child_first[tree][index] = leaf_first(ray, node, child, int'(draw() % 1000));
        child_hit[tree][index] = draw() % 2 == 0;
        child_asked[tree][index] = 0;
        if (!mask[child]) begin
          child_kind[tree][index] = (trees && draw() % 2 == 0) ? KIND_MISSED_INNER : KIND_MISSED_LEAF;
        end else if (trees && draw() % 12 == 0 && child != spine_child) begin
          child_kind[tree][index] = KIND_CLEARED;
        end else if (shape == SHAPE_DEEP) begin
          // Keep enough nodes for the rest of the spine, and branch only near its end
          if (child == spine_child && tree_size[tree] + inner_count < UNUSED_NODE) begin
            child_kind[tree][index] = KIND_INNER;
            inner_count++;
          end else begin
            enter = random_pct(draw(), inner_pct);
            if (level >= depth_limit - 5 && level < TRAIL_LEVELS - 2 &&
                tree_size[tree] + inner_count + (level < depth_limit ? depth_limit - level : 0) < UNUSED_NODE && enter) begin
              child_kind[tree][index] = KIND_INNER;
              inner_count++;
            end else begin
              child_kind[tree][index] = KIND_LEAF;
            end
          end
        end else begin
          enter = random_pct(draw(), inner_pct);
          if (level < depth_limit && inner_count <= budget[node] && tree_size[tree] + inner_count < UNUSED_NODE && enter) begin
            child_kind[tree][index] = KIND_INNER;
            inner_count++;
          end else begin
            child_kind[tree][index] = KIND_LEAF;
          end
        end
      end

      // Place the inner children, each one waiting below the siblings that follow it
      taken = 0;
      for (int child = 0; child < 4; child++) begin
        index = node * 4 + child;
        if (child_kind[tree][index] == KIND_INNER) begin
          child_target[tree][index] = tree_size[tree];
          node_level[tree][tree_size[tree]] = level + 1;
          spine[tree_size[tree]] = child == spine_child;
          budget[tree_size[tree]] = budget[node] - (inner_count - 1 - taken);
          tree_size[tree]++;
          taken++;
          if (level == TRAIL_LEVELS - 1) begin
            tree_error[tree] = 1;
          end
        end
      end
      node++;
    end
  endfunction

  // Build the node line of a tree node from the vector's own node and the tree's child pointers
  function automatic logic [NODE_W-1:0] tree_node(int tree, int ray, int node);
    logic [NODE_W-1:0] line;
    logic valid;
    int index;

    line = vector[ray][511:0];
    for (int child = 0; child < 4; child++) begin
      index = node * 4 + child;
      valid = line[312 + 48 * child + 44];
      case (child_kind[tree][index])
        KIND_LEAF, KIND_MISSED_LEAF: begin
          line[312 + 48 * child +: 48] = {3'b000, valid, child_count[tree][index], 8'h00, child_first[tree][index]};
        end
        KIND_INNER: begin
          line[312 + 48 * child +: 48] = {3'b000, valid, 4'd0, tree_line(ray, child_target[tree][index])};
        end
        KIND_MISSED_INNER: begin
          line[312 + 48 * child +: 48] = {3'b000, valid, 4'd0, tree_line(ray, UNUSED_NODE)};
        end
        default: begin
          line[312 + 48 * child +: 48] = {3'b000, 1'b0, child_count[tree][index], 8'h00, child_first[tree][index]};
        end
      endcase
    end
    return line;
  endfunction

  function automatic logic [RESULT_W-1:0] expected_result(int ray);
    if (tree_error[ray_tree[ray]]) begin
      return {16'(ray), STATUS_ERROR, 32'h0, 14'h0};
    end
    if (best_valid[ray]) begin
      return {16'(ray), STATUS_HIT, best_prim[ray], 14'h0};
    end
    return {16'(ray), STATUS_MISS, 32'h0, 14'h0};
  endfunction

  // Children of the root that the ray asked for, as a mask
  function automatic logic [3:0] root_leaves(int ray);
    logic [3:0] seen;
    for (int child = 0; child < 4; child++) begin
      seen[child] = child_asked[ray_tree[ray]][child] > 0;
    end
    return seen;
  endfunction

  // Check that a finished ray fetched every node of its tree and asked for every hit leaf, each exactly
  // once when the root is the whole tree. A ray ended by the depth limit stops early and is not checked.
  function automatic void check_complete(int ray);
    int tree;
    int limit;
    tree = ray_tree[ray];
    if (tree_error[tree]) begin
      return;
    end
    if (!trees && root_leaves(ray) != expected_mask(ray)) begin
      fail($sformatf("vector %0d: leaf requests for children %b, expected mask %b", ray, root_leaves(ray), expected_mask(ray)));
      return;
    end
    for (int node = 0; node < tree_size[tree]; node++) begin
      limit = trees ? node_fetched[tree][node] : 1;
      if (node_fetched[tree][node] < 1 || node_fetched[tree][node] > limit) begin
        fail($sformatf("vector %0d: node %0d at level %0d fetched %0d times", ray, node, node_level[tree][node], node_fetched[tree][node]));
        return;
      end
      for (int child = 0; child < 4; child++) begin
        if (child_kind[tree][node * 4 + child] == KIND_LEAF && child_asked[tree][node * 4 + child] == 0) begin
          fail($sformatf("vector %0d: hit leaf child %0d of node %0d at level %0d never asked for", ray, child, node, node_level[tree][node]));
          return;
        end
        if (!trees && child_asked[tree][node * 4 + child] > 1) begin
          fail($sformatf("vector %0d: leaf child %0d asked for %0d times", ray, child, child_asked[tree][node * 4 + child]));
          return;
        end
      end
    end
  endfunction

  // Port actions, in the order of the clocked block below

  // Queue the answer to a node request, which the cache sends in random order
  task automatic queue_answer(int tag, int node);
    int ray;
    ray = tag_ray[tag];
    node_fetched[ray_tree[ray]][node]++;
    tag_waiting[tag] = 1;
    answer_tag.push_back(tag);
    answer_node.push_back(node);
    answer_due.push_back(cycle + random_range(draw(), node_latency_min, node_latency_max));
  endtask

  // Give the ray that waits in a tile the slot of its first root request, and draw its tree
  task automatic name_ray(int tag);
    int tile;
    int ray;
    int tree;

    tile = tag / 32;
    if (next_tile < 0) begin
      ray = first_ray;
      first_ray = -1;
      tile_open[tile]++;
      next_tile = (tile + 1) % TILES;
    end else begin
      ray = unnamed_ray[tile];
      unnamed_ray[tile] = -1;
    end
    if (ray < 0) begin
      fail($sformatf("root request with tag %h, but no ray waits in tile %0d", tag, tile));
      return;
    end
    if (pool_free.size() == 0) begin
      fail("bench: no free tree for a new ray");
      return;
    end
    tree = pool_free.pop_front();
    ray_stage[ray] = STAGE_NAMED;
    ray_tile[ray] = tile;
    ray_slot[ray] = (tag / 2) % 16;
    slot_rays[ray_slot[ray]]++;
    ray_tree[ray] = tree;
    tag_ray[tag] = ray;
    build_tree(tree, ray);
    queue_answer(tag, 0);
  endtask

  // Every restart moves the trail on past at least one child, so a ray restarts fewer times than its
  // tree has children
  task automatic restart_ray(int tag);
    int ray;
    int tree;
    ray = tag_ray[tag];
    tree = ray_tree[ray];
    restarts++;
    slot_restarts[ray_slot[ray]]++;
    if (!overflow) begin
      fail($sformatf("ray %0d restarted, but its tree cannot overflow the stack", ray));
    end else if (node_fetched[tree][0] > 4 * tree_size[tree]) begin
      fail($sformatf("ray %0d restarted %0d times in a tree of %0d nodes, so its trail does not advance", ray, node_fetched[tree][0], tree_size[tree]));
    end
    queue_answer(tag, 0);
  endtask

  // Free tile places once their results are out
  task automatic free_places();
    while (release_due.size() > 0 && release_due[0] <= cycle) begin
      tile_open[release_tile[0]]--;
      void'(release_tile.pop_front());
      void'(release_due.pop_front());
    end
  endtask

  // Take a result, which must be the closest of the hits returned, a miss or the depth error, and come
  // after every request of the tree
  task automatic take_result();
    int ray;
    int tag;

    if (!(result_valid && result_ready)) begin
      return;
    end
    ray = int'(result_data[63:48]);
    last_progress = cycle;

    // A result that was already in the spine when the supply fell still comes out
    if (ray < first_vector || ray >= end_vector || (ray_stage[ray] != STAGE_ANSWERED && !(ray_stage[ray] == STAGE_LOST && lost_answered[ray]))) begin
      fail($sformatf("result %h for ray %0d, which has no answered root in the array", result_data, ray));
      return;
    end
    tag = int'(tag_of(ray));
    if (result_data != expected_result(ray)) begin
      fail($sformatf("ray %0d result %h, expected %h", ray, result_data, expected_result(ray)));
    end
    if (leaf_open[ray]) begin
      fail($sformatf("ray %0d returned its result with a leaf request outstanding", ray));
    end
    if (tag_ray[tag] == ray && tag_waiting[tag]) begin
      fail($sformatf("ray %0d returned its result with a node request outstanding", ray));
    end
    check_complete(ray);
    if (ray_stage[ray] == STAGE_ANSWERED) begin
      pool_free.push_back(ray_tree[ray]);
      release_tile.push_back(ray_tile[ray]);
      release_due.push_back(cycle + RELEASE_DELAY);
    end
    ray_stage[ray] = STAGE_DONE;
    rays_done++;
    if (tree_error[ray_tree[ray]]) begin
      rays_error++;
    end else if (best_valid[ray]) begin
      rays_hit++;
    end
  endtask

  // Take a hit return and keep the closest hit, by distance and then by primitive
  task automatic take_hit_return();
    if (!(hit_ret_valid && hit_ret_ready)) begin
      return;
    end
    if (!offered_current) begin
      hit_ret_valid <= 0;
      return;
    end
    leaf_open[offered_ray] = 0;
    if (offered_hit) begin
      if (!best_valid[offered_ray] || offered_t < best_t[offered_ray] ||
          (offered_t == best_t[offered_ray] && offered_prim < best_prim[offered_ray])) begin
        best_t[offered_ray] = offered_t;
        best_prim[offered_ray] = offered_prim;
      end
      best_valid[offered_ray] = 1;
      last_t[offered_ray] = offered_t;
    end
    hit_ret_valid <= 0;
  endtask

  // Take a leaf request, which must name a hit leaf child of a node of the ray's tree
  task automatic take_leaf_request();
    int ray;
    int tree;
    int node;
    int child;
    int index;
    logic [31:0] first;

    if (!(leaf_req_valid && leaf_req_ready)) begin
      return;
    end
    ray = int'(leaf_req_data[63:48]);
    first = leaf_req_data[31:0];
    node = int'(first[16:12]);
    child = int'(first[11:10]);
    index = node * 4 + child;
    last_progress = cycle;
    if (ray < first_vector || ray >= end_vector || ray_stage[ray] != STAGE_ANSWERED) begin
      fail($sformatf("leaf request %h for ray %0d, which has no answered root in the array", leaf_req_data, ray));
      return;
    end
    tree = ray_tree[ray];
    if (int'(leaf_req_data[47:45]) != ray_tile[ray] || int'(leaf_req_data[44:41]) != ray_slot[ray]) begin
      fail($sformatf("leaf request %h, but ray %0d is in tile %0d slot %0d", leaf_req_data, ray, ray_tile[ray], ray_slot[ray]));
    end else if (leaf_req_data[40:36] != 5'd0 || !first[31] || int'(first[30:17]) != ray || node >= tree_size[tree] ||
                 first != child_first[tree][index] || leaf_req_data[35:32] != child_count[tree][index]) begin
      fail($sformatf("leaf request %h is no leaf of the tree of ray %0d", leaf_req_data, ray));
    end else if (child_kind[tree][index] == KIND_MISSED_LEAF) begin
      fail($sformatf("vector %0d: leaf request for child %0d of node %0d outside mask %b", ray, child, node, expected_mask(ray)));
    end else if (child_kind[tree][index] != KIND_LEAF) begin
      fail($sformatf("vector %0d: leaf request for child %0d of node %0d, whose valid bit is clear", ray, child, node));
    end else if (leaf_open[ray]) begin
      fail($sformatf("ray %0d has a second leaf request outstanding", ray));
    end else begin
      child_asked[tree][index]++;
      leaf_open[ray] = 1;
      hit_ray.push_back(ray);
      hit_child.push_back(index);
      hit_place.push_back(ray_tile[ray] * 16 + ray_slot[ray]);
      hit_epoch.push_back(ray_epoch[ray]);
      hit_due.push_back(cycle + random_range(draw(), leaf_latency_min, leaf_latency_max));
    end
  endtask

  // Offer a matured hit return. A miss carries noise in the bits that a miss leaves unread.
  task automatic offer_hit_return();
    int candidates [$];
    int pick;
    int ray;
    int index;
    int tree;
    int place;

    if (hit_ret_valid && !hit_ret_ready) begin
      return;
    end
    for (int entry = 0; entry < hit_due.size(); entry++) begin
      if (hit_due[entry] <= cycle) begin
        candidates.push_back(entry);
      end
    end
    if (candidates.size() == 0) begin
      return;
    end
    pick = candidates[draw() % candidates.size()];
    ray = hit_ray[pick];
    index = hit_child[pick];
    place = hit_place[pick];
    tree = ray_tree[ray];
    offered_ray = ray;
    offered_current = hit_epoch[pick] == ray_epoch[ray];
    hit_ray.delete(pick);
    hit_child.delete(pick);
    hit_place.delete(pick);
    hit_epoch.delete(pick);
    hit_due.delete(pick);
    offered_hit = offered_current && child_hit[tree][index] && hits_allowed(ray);
    offered_t = draw();
    offered_prim = draw();
    if (offered_hit) begin
      offered_t = hit_distance(ray);
      offered_prim = child_first[tree][index] + 32'(draw() % child_count[tree][index]);
    end
    hit_ret_valid <= 1;
    hit_ret_data <= {1'b0, 3'(place / 16), 4'(place % 16), 7'h00, offered_hit, offered_t, offered_prim};
  endtask

  // Tell apart the root requests that had to wait for an old result
  task automatic settle_deferred();
    int entry;
    int tag;
    entry = 0;
    while (entry < deferred_tag.size()) begin
      tag = deferred_tag[entry];
      if (ray_stage[tag_ray[tag]] == STAGE_DONE) begin
        name_ray(tag);
        deferred_tag.delete(entry);
        deferred_since.delete(entry);
      end else if (hold_results) begin
        // Restart the wait while results are held back, because the old result cannot leave then
        deferred_since[entry] = cycle;
        entry++;
      end else if (cycle - deferred_since[entry] >= DEFER_LIMIT) begin
        restart_ray(tag);
        deferred_tag.delete(entry);
        deferred_since.delete(entry);
      end else begin
        entry++;
      end
    end
  endtask

  // Take a node request for the root, of a new ray or a restart, or for a node of the tree of the ray in the slot
  task automatic take_node_request();
    int tag;
    int tile;
    int ray;
    int old;
    int tree;
    int node;
    bit old_open;
    bit waiting;
    logic [ADDR_W-1:0] line;

    if (!(node_req_valid && node_req_ready)) begin
      return;
    end
    tag = int'(node_req_data[47:40]);
    tile = tag / 32;
    line = node_req_data[39:0];
    last_progress = cycle;
    if (tag % 2 != 0 || (tag / 2) % 16 >= SLOTS || tag_waiting[tag]) begin
      fail($sformatf("node request %h with a bad or busy tag", node_req_data));
      return;
    end

    if (line == ROOT_LINE) begin
      old = tag_ray[tag];
      old_open = old >= 0 && ray_stage[old] == STAGE_ANSWERED;
      waiting = next_tile < 0 ? first_ray >= 0 : unnamed_ray[tile] >= 0;
      if (old_open && waiting) begin
        deferred_tag.push_back(tag);
        deferred_since.push_back(cycle);
      end else if (old_open) begin
        restart_ray(tag);
      end else begin
        name_ray(tag);
      end
      return;
    end

    ray = tag_ray[tag];
    if (line[39:20] != TREE_PREFIX || ray < 0 || ray_stage[ray] != STAGE_ANSWERED || int'(line[19:6]) != ray) begin
      fail($sformatf("node request %h is for no node of the ray in its slot", node_req_data));
      return;
    end
    tree = ray_tree[ray];
    node = int'(line[5:0]);
    if (node >= tree_size[tree]) begin
      fail($sformatf("vector %0d: node request %h for a child that the mask %b misses", ray, node_req_data, expected_mask(ray)));
    end else if (node_level[tree][node] >= TRAIL_LEVELS) begin
      fail($sformatf("vector %0d: node request %h for level %0d", ray, node_req_data, node_level[tree][node]));
    end else begin
      queue_answer(tag, node);
    end
  endtask

  // Send one matured node answer against a credit, in random order
  task automatic offer_node_answer();
    int candidates [$];
    int pick;
    int tag;
    int ray;

    node_rsp_valid <= 0;
    if (credits == 0 || hold_answers) begin
      return;
    end
    for (int entry = 0; entry < answer_due.size(); entry++) begin
      if (answer_due[entry] <= cycle) begin
        candidates.push_back(entry);
      end
    end
    if (candidates.size() == 0) begin
      return;
    end
    pick = candidates[draw() % candidates.size()];
    tag = answer_tag[pick];
    ray = tag_ray[tag];
    node_rsp_valid <= 1;
    node_rsp_tag <= 8'(tag);
    node_rsp_data <= tree_node(ray_tree[ray], ray, answer_node[pick]);
    if (ray_stage[ray] == STAGE_NAMED) begin
      ray_stage[ray] = STAGE_ANSWERED;
    end
    tag_waiting[tag] = 0;
    credits--;
    nodes_sent++;
    answer_tag.delete(pick);
    answer_node.delete(pick);
    answer_due.delete(pick);
  endtask

  // Offer a ray lost with the supply, else the next vector, once the tile that the round robin serves
  // next has a free place. That tile holds no other ray waiting for its root, so its first root request
  // names the ray.
  task automatic offer_ray();
    int ray;

    if (ray_in_valid && ray_in_ready) begin
      if (resend.size() > 0) begin
        ray = resend.pop_front();
      end else begin
        ray = next_vector;
        next_vector++;
      end
      ray_stage[ray] = STAGE_SENT;
      if (next_tile < 0) begin
        first_ray = ray;
      end else begin
        unnamed_ray[next_tile] = ray;
        tile_open[next_tile]++;
        if (tile_open[next_tile] > peak_tile_rays) begin
          peak_tile_rays = tile_open[next_tile];
        end
        next_tile = (next_tile + 1) % TILES;
      end
      if (next_vector - first_vector - rays_done > peak_rays) begin
        peak_rays = next_vector - first_vector - rays_done;
      end
      last_progress = cycle;
      ray_in_valid <= 0;
    end else if (!ray_in_valid && (resend.size() > 0 || next_vector < end_vector) && sending) begin
      if (next_tile < 0 ? first_ray < 0 && !first_sent : unnamed_ray[next_tile] < 0 && tile_open[next_tile] < SLOTS) begin
        ray_in_valid <= 1;
        ray_in_data <= vector_ray(resend.size() > 0 ? resend[0] : next_vector);
        first_sent = 1;
      end
    end
  endtask

  // Drive and check the ports
  always @(posedge clk) begin
    if (!cache_rst_n) begin
      // Drop every answer in flight with the reset
      credits = 0;
      answer_tag.delete();
      answer_node.delete();
      answer_due.delete();
      for (int tag = 0; tag < 256; tag++) begin
        tag_waiting[tag] = 0;
        tag_ray[tag] = -1;
      end
      node_req_ready <= 0;
      node_rsp_valid <= 0;
      leaf_req_ready <= 0;
      hit_ret_valid <= 0;
      result_ready <= 0;
      ray_in_valid <= 0;
    end else begin
      free_places();
      take_result();
      result_ready <= random_pct(draw(), result_ready_pct) && !hold_results;
      take_hit_return();
      take_leaf_request();
      leaf_req_ready <= random_pct(draw(), leaf_ready_pct);
      offer_hit_return();
      if (node_rsp_credit) begin
        credits++;
        if (credits > NRSP_DEPTH) begin
          fail($sformatf("cache holds %0d node credits, more than NRSP_DEPTH", credits));
        end
      end
      settle_deferred();
      take_node_request();
      node_req_ready <= random_pct(draw(), node_ready_pct);
      offer_node_answer();
      offer_ray();
    end
  end

  // Register access

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    u_axi.write(address, data, response);
    if (response != 2'b00) begin
      fail($sformatf("write %h to %h: response %b", data, address, response));
    end
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] data;
    logic [1:0] response;
    u_axi.read(address, data, response);
    if (response != 2'b00 || (data & mask) != (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h with response %b, expected %h under mask %h", what, address, data, response, expected, mask));
    end
  endtask

  task automatic step(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Load the vectors, with every line that the file leaves out at all ones
  task automatic load_vectors();
    int kept;

    for (int index = 0; index < MAX_VECTORS; index++) begin
      vector[index] = '1;
      ray_stage[index] = STAGE_WAITING;
      ray_tile[index] = -1;
      ray_slot[index] = -1;
      ray_tree[index] = 0;
      ray_epoch[index] = 0;
      lost_answered[index] = 0;
      leaf_open[index] = 0;
      best_valid[index] = 0;
      best_t[index] = '0;
      best_prim[index] = '0;
      last_t[index] = '0;
    end
    $readmemh(vector_file, vector);
    vector_count = 0;
    while (vector_count < MAX_VECTORS && vector[vector_count] != '1) begin
      vector_count++;
    end
    note($sformatf("%0d box-test vectors in %s", vector_count, vector_file));

    // Keep the vectors that hit enough children, in file order. Vector numbers from here on count the
    // vectors kept and repeated, and so does the ray id.
    if (min_hits > 0) begin
      kept = 0;
      for (int index = 0; index < vector_count; index++) begin
        if ($countones(vector[index][771:768]) >= min_hits) begin
          vector[kept] = vector[index];
          kept++;
        end
      end
      for (int index = kept; index < vector_count; index++) begin
        vector[index] = '1;
      end
      vector_count = kept;
      note($sformatf("%0d of them hit %0d children or more", vector_count, min_hits));
    end

    // Repeat each vector in a row. With as many copies as tiles, the round robin takes each vector
    // through every tile.
    if (repeat_count > 1) begin
      if (vector_count * repeat_count > MAX_VECTORS) begin
        fail($sformatf("%0d vectors are too many to repeat %0d times", vector_count, repeat_count));
        return;
      end
      for (int index = vector_count - 1; index >= 0; index--) begin
        for (int copy = repeat_count - 1; copy >= 0; copy--) begin
          vector[index * repeat_count + copy] = vector[index];
        end
      end
      vector_count = vector_count * repeat_count;
      note($sformatf("each vector repeated %0d times, %0d in all", repeat_count, vector_count));
    end
  endtask

  // Reset the array and its partners, switch the tiles on and program the root
  task automatic start_array();
    logic [31:0] status;
    logic [1:0] response;
    longint start;

    rst_n = 0;
    cache_rst_n = 0;
    s_axi_aresetn = 0;
    step(12);
    checks_on = 1;
    clear_counts();
    rst_n = 1;
    s_axi_aresetn = 1;
    cache_rst_n = 1;
    note("array out of reset");

    start = cycle;
    do begin
      u_axi.read(REG_STATUS, status, response);
      if (cycle - start > 3000) begin
        fail($sformatf("tiles not on after 3000 cycles, power state %0d", status[2:0]));
        return;
      end
    end while (int'(status[2:0]) != POWER_ON || !status[3]);
    note("tiles on");

    reg_write(REG_ROOT_LO, ROOT_LINE[31:0]);
    reg_write(REG_ROOT_HI, {24'h0, ROOT_LINE[39:32]});
    sending = 1;
  endtask

  // Drop the supply with node answers held back, so that requests are outstanding when the tiles go. Their
  // answers come once the tiles are on again, and must be dropped and credited. Every ray without a result
  // is then sent again, and the round robin is found anew from the first of them.
  task automatic lose_power();
    logic [31:0] status;
    logic [1:0] response;
    longint start;
    int lost;

    // Keep a result waiting at the port over the supply loss, for the drain check
    if (drain_check) begin
      hold_results = 1;
      start = cycle;
      while (!result_valid && cycle - start < 1000) begin
        step(1);
      end
      if (!result_valid) begin
        fail("no result waits at the port to be held over the supply loss");
        return;
      end
    end

    // Count the deferred root requests as held back too. The array sent them and holds their tags as
    // outstanding, and only the cache model has yet to tell which ray each one starts.
    hold_answers = 1;
    start = cycle;
    while (answer_tag.size() + deferred_tag.size() < 6 && cycle - start < 2000) begin
      step(1);
    end
    if (answer_tag.size() + deferred_tag.size() < 6) begin
      fail($sformatf("only %0d node requests outstanding after 2000 cycles of held answers, expected 6",
                     answer_tag.size() + deferred_tag.size()));
    end
    sending = 0;
    regulator_drop = 1;
    note($sformatf("rt_pwr_good dropped with %0d node answers held back, %0d of them for deferred root requests",
                   answer_tag.size() + deferred_tag.size(), deferred_tag.size()));
    start = cycle;
    do begin
      u_axi.read(REG_STATUS, status, response);
      if (cycle - start > 2000) begin
        fail("no switch-off after rt_pwr_good fell");
        return;
      end
    end while (status[2:0] != 3'd0);
    if (!status[10] || status[8]) begin
      fail($sformatf("STATUS %h after the supply fell, expected PWR_LOST alone", status));
    end

    // Let the requests and results already in the spine come out first
    step(40);

    // Mark every ray in the array lost, although one whose root was answered may still return a result from the spine
    lost = 0;
    for (int ray = first_vector; ray < next_vector; ray++) begin
      if (ray_stage[ray] == STAGE_SENT || ray_stage[ray] == STAGE_NAMED || ray_stage[ray] == STAGE_ANSWERED) begin
        lost_answered[ray] = ray_stage[ray] == STAGE_ANSWERED;
        ray_stage[ray] = STAGE_LOST;
        lost++;
      end
    end
    for (int tile = 0; tile < TILES; tile++) begin
      unnamed_ray[tile] = -1;
      tile_open[tile] = 0;
    end
    release_tile.delete();
    release_due.delete();

    // Answer the root requests still waiting for an old result. The array holds their tags as outstanding
    // until the answers are back, and then drops and credits them.
    foreach (deferred_tag[entry]) begin
      tag_waiting[deferred_tag[entry]] = 1;
      answer_tag.push_back(deferred_tag[entry]);
      answer_node.push_back(0);
      answer_due.push_back(cycle);
    end
    deferred_tag.delete();
    deferred_since.delete();
    next_tile = -1;
    first_ray = -1;
    first_sent = 0;

    reg_write(REG_STATUS, 32'h0000_0400);
    reg_write(REG_CTRL, 32'h0000_0003);
    start = cycle;
    do begin
      u_axi.read(REG_STATUS, status, response);
      if (cycle - start > 3000) begin
        fail("tiles not on again after the supply came back");
        return;
      end
    end while (int'(status[2:0]) != POWER_ON || !status[3]);

    // Release the held answers, let every late answer go, then send the lost rays again
    hold_answers = 0;
    start = cycle;
    while ((answer_tag.size() > 0 || hit_ray.size() > 0 || hit_ret_valid) && cycle - start < 2000) begin
      step(1);
    end
    if (drain_check) begin
      check_drain();
    end
    lost = 0;
    for (int ray = first_vector; ray < next_vector; ray++) begin
      if (ray_stage[ray] == STAGE_LOST) begin
        ray_stage[ray] = STAGE_WAITING;
        ray_epoch[ray]++;
        leaf_open[ray] = 0;
        best_valid[ray] = 0;
        resend.push_back(ray);
        lost++;
      end
    end
    note($sformatf("tiles on again, late answers dropped, %0d rays sent again", lost));
    supply_lost = 1;
    sending = 1;
  endtask

  // Switch off with the result from before the supply loss still at the port. The tiles were reset with
  // the supply, so no ray count covers that result, and the controller must stay in DRAIN until it has
  // left. Then switch on again.
  task automatic check_drain();
    logic [31:0] status;
    logic [1:0] response;
    longint start;

    if (!result_valid) begin
      fail("the result held over the supply loss is no longer at the port");
      return;
    end
    reg_write(REG_CTRL, 32'h0000_0001);
    step(8);
    for (int check = 0; check < 4; check++) begin
      reg_expect(REG_STATUS, 32'h0000_0004, 32'h0000_0007, "power state while a result waits at the port");
      step(40);
    end
    note("switch-off waits in DRAIN for the result at the port");

    hold_results = 0;
    start = cycle;
    do begin
      u_axi.read(REG_STATUS, status, response);
      if (cycle - start > 3000) begin
        fail($sformatf("no switch-off once the result had left, power state %0d", status[2:0]));
        return;
      end
    end while (status[2:0] != 3'd0);

    reg_write(REG_CTRL, 32'h0000_0003);
    start = cycle;
    do begin
      u_axi.read(REG_STATUS, status, response);
      if (cycle - start > 3000) begin
        fail("tiles not on again after the drain");
        return;
      end
    end while (int'(status[2:0]) != POWER_ON || !status[3]);
    note("switched off after the result left, and on again");
  endtask

  // Wait until every ray of the slice has its result
  task automatic run_vectors();
    int reported;

    reported = 0;
    last_progress = cycle;
    while (rays_done < end_vector - first_vector) begin
      step(16);
      if (power_loss && !supply_lost && rays_done >= (end_vector - first_vector) / 2) begin
        lose_power();
        last_progress = cycle;
      end
      if (rays_done - reported >= 1000) begin
        reported = rays_done;
        note($sformatf("%0d of %0d rays done, %0d sent", rays_done, end_vector - first_vector, next_vector - first_vector));
      end
      if (cycle - last_progress > 2000) begin
        fail($sformatf("no transfer for 2000 cycles with %0d rays done and %0d sent", rays_done, next_vector - first_vector));
        return;
      end
    end
    note($sformatf("every ray done by cycle %0d: %0d hits, %0d depth errors, %0d restarts", cycle, rays_hit, rays_error, restarts));
    note($sformatf("at most %0d rays in the array and %0d in one tile", peak_rays, peak_tile_rays));
    note($sformatf("rays by slot: %0d %0d %0d %0d %0d %0d %0d", slot_rays[0], slot_rays[1], slot_rays[2], slot_rays[3],
                   slot_rays[4], slot_rays[5], slot_rays[6]));
    if (restarts > 0) begin
      note($sformatf("restarts by slot: %0d %0d %0d %0d %0d %0d %0d", slot_restarts[0], slot_restarts[1], slot_restarts[2],
                     slot_restarts[3], slot_restarts[4], slot_restarts[5], slot_restarts[6]));
    end
  endtask

  // Check that the array is quiet, every credit back and the counters right
  task automatic check_quiet();
    step(60);
    if (credits != NRSP_DEPTH) begin
      fail($sformatf("cache holds %0d node credits once quiet, not %0d", credits, NRSP_DEPTH));
    end
    if (node_req_valid || leaf_req_valid || result_valid || hit_ray.size() != 0 || answer_tag.size() != 0 || deferred_tag.size() != 0) begin
      fail("transfers still pending once every ray is done");
    end
    reg_expect(REG_STATUS, 32'h0000_0010, 32'h0000_0710, "STATUS once quiet");
    reg_expect(REG_RAYS_DONE, 32'(end_vector - first_vector), '1, "RAYS_DONE");
    if (!supply_lost) begin
      reg_expect(REG_NODES_IN, 32'(nodes_sent), '1, "NODES_IN");
    end
    reg_expect(REG_BAD_TAGS, 32'h0, '1, "BAD_TAGS");
    note("array quiet, counters checked");
  endtask

  initial begin
    int count;
    string shape;

    seed = 1;
    traffic = "plain";
    trees = 0;
    overflow = 0;
    power_loss = 0;
    drain_check = 0;
    deep = 0;
    repeat_count = 1;
    min_hits = 0;
    vector_file = VECTOR_FILE;
    first_vector = 0;
    count = -1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("traffic=%s", traffic));
    void'($value$plusargs("trees=%d", trees));
    void'($value$plusargs("overflow=%d", overflow));
    void'($value$plusargs("power_loss=%d", power_loss));
    void'($value$plusargs("drain=%d", drain_check));
    void'($value$plusargs("deep=%d", deep));
    void'($value$plusargs("repeat=%d", repeat_count));
    void'($value$plusargs("min_hits=%d", min_hits));
    void'($value$plusargs("vectors=%s", vector_file));
    void'($value$plusargs("first=%d", first_vector));
    void'($value$plusargs("count=%d", count));
    random_state = seed ^ 32'h6b0c_35e1;
    default_settings();
    checks_on = 0;
    rst_n = 0;
    cache_rst_n = 0;
    s_axi_aresetn = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    ray_in_valid = 0;
    ray_in_data = '0;
    node_req_ready = 0;
    node_rsp_valid = 0;
    node_rsp_tag = '0;
    node_rsp_data = '0;
    leaf_req_ready = 0;
    hit_ret_valid = 0;
    hit_ret_data = '0;
    result_ready = 0;
    next_tile = -1;
    first_ray = -1;
    first_sent = 0;
    sending = 0;
    supply_lost = 0;
    hold_answers = 0;
    hold_results = 0;
    rays_done = 0;
    rays_hit = 0;
    rays_error = 0;
    restarts = 0;
    nodes_sent = 0;
    peak_rays = 0;
    peak_tile_rays = 0;
    offered_ray = 0;
    offered_current = 0;
    offered_hit = 0;
    for (int tile = 0; tile < TILES; tile++) begin
      unnamed_ray[tile] = -1;
      tile_open[tile] = 0;
    end
    for (int slot = 0; slot < 16; slot++) begin
      slot_rays[slot] = 0;
      slot_restarts[slot] = 0;
    end
    for (int tree = 0; tree < POOL; tree++) begin
      pool_free.push_back(tree);
    end

    // Set the traffic to quick answers with every port ready, slow answers that fill every slot, or stalls on every port
    if (traffic == "plain") begin
      node_latency_min = 1;
      node_latency_max = 6;
      leaf_latency_min = 1;
      leaf_latency_max = 6;
      node_ready_pct = 100;
      leaf_ready_pct = 100;
      result_ready_pct = 100;
    end else if (traffic == "slow") begin
      node_latency_min = 8;
      node_latency_max = 32;
      leaf_latency_min = 4;
      leaf_latency_max = 24;
      node_ready_pct = 100;
      leaf_ready_pct = 100;
      result_ready_pct = 100;
    end else if (traffic == "stalls") begin
      node_latency_min = 4;
      node_latency_max = 60;
      leaf_latency_min = 4;
      leaf_latency_max = 80;
      node_ready_pct = 70;
      leaf_ready_pct = 60;
      result_ready_pct = 50;
    end else begin
      fail($sformatf("no traffic named %s", traffic));
    end

    load_vectors();
    if (count < 0 || first_vector + count > vector_count) begin
      count = vector_count - first_vector;
    end
    end_vector = first_vector + count;
    next_vector = first_vector;
    if (first_vector < 0 || count <= 0) begin
      fail($sformatf("no vectors from %0d in a file of %0d", first_vector, vector_count));
    end
    watchdog_cycles = 4000 + longint'(count) * (deep ? 150 : trees ? 40 : 12);
    shape = !trees ? "the root alone" : deep ? "deep trees that overflow the stack" : overflow ? "trees that overflow the stack" : "trees";
    $display("box vectors %0d to %0d, %s, traffic %s, seed %0d, clk period %0.4f ns", first_vector, end_vector - 1,
             shape, traffic, seed, period_ns);
    if ((overflow || deep) && !trees) begin
      fail("overflow and deep trees need trees");
    end
    if (deep && !overflow) begin
      fail("deep trees overflow the stack, so they need overflow");
    end
    if (drain_check && !power_loss) begin
      fail("the drain check follows the supply loss, so it needs power_loss");
    end

    if (error_count == 0) begin
      start_array();
      run_vectors();
      check_quiet();
    end

    $display("FIGURE box_cycles %0d", cycle);
    if (error_count == 0) begin
      note($sformatf("%0d vectors checked", count));
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  end

endmodule
