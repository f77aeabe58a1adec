// Array bench data and shared state
package rt_tb_pkg;

  import rt_pkg::*;

  // Case size limits
  localparam int MAX_NODES = 16384;
  localparam int MAX_RAYS = 4096;
  localparam int MAX_HITS = 65536;

  // Ray states
  localparam int RAY_IDLE = 0;
  localparam int RAY_QUEUED = 1;
  localparam int RAY_FLIGHT = 2;
  localparam int RAY_DONE = 3;
  localparam int RAY_LOST = 4;

  // Bench limits
  localparam int MAX_ERRORS = 10;

  // Case data
  string case_name;
  logic [NODE_W-1:0] node_line [MAX_NODES];
  logic [RAY_W-1:0] ray_word [MAX_RAYS];
  logic [79:0] hit_word [MAX_HITS];
  logic [47:0] hit_index [MAX_RAYS];
  logic [RESULT_W-1:0] expected_result [MAX_RAYS];
  logic [ADDR_W-1:0] node_base;
  logic [ADDR_W-1:0] root_line;
  int node_count;
  int ray_count;
  int hit_count;
  bit inner_line [logic [ADDR_W-1:0]];
  bit leaf_pointer [logic [35:0]];

  // Run state
  longint cycle;
  int error_count;
  bit checks_on;
  bit lost_results_allowed;
  int ray_state [MAX_RAYS];
  int copies_open [MAX_RAYS];
  int copies_in_flight [MAX_RAYS];
  int send_queue [$];

  // Counts since the last array reset
  longint node_requests;
  longint node_responses;
  longint bad_responses;
  longint leaf_requests;
  longint hit_returns;
  longint results_seen;
  longint rays_accepted;
  longint last_ray_accept_cycle;

  // Model state that the sequences read
  int cache_credits;
  int cache_pending;
  int cache_matured;
  int triangle_pending;

  // Model settings
  int cache_ready_pct;
  int cache_stall_permille;
  int cache_stall_max;
  int cache_latency_min;
  int cache_latency_max;
  bit cache_burst;
  logic [7:0] inject_tags [$];
  logic [79:0] inject_hits [$];
  int triangle_ready_pct;
  int triangle_stall_permille;
  int triangle_stall_max;
  int triangle_latency_min;
  int triangle_latency_max;
  int sink_ready_pct;
  int sink_stall_permille;
  int sink_stall_max;
  bit sink_hold;
  int source_gap_pct;
  bit cache_hold;
  int regulator_on_delay;
  int regulator_off_delay;
  bit regulator_ignore_on;
  bit regulator_ignore_off;
  bit regulator_drop;

  // Box vectors sent as one-node trees: the node of each ray, the rays whose root request each tile
  // still owes, and the leaves that each ray asked for
  bit box_pass;
  logic [NODE_W-1:0] box_node [MAX_RAYS];
  logic [3:0] box_mask [MAX_RAYS];
  logic [3:0] box_leaves [MAX_RAYS];
  bit box_root_seen [MAX_RAYS];
  int box_tile_rays [TILES][$];

  // Report a failed check
  function automatic void fail(string message);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // Report progress
  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Step a xorshift generator
  // Pass the state by value and return it, because Verilator returns zero from a function with an
  // inout argument called in a clocked block.
  function automatic int unsigned next_random(int unsigned state);
    int unsigned value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Map a drawn value onto a range or a percentage
  function automatic int random_range(int unsigned value, int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(value % (high - low + 1));
  endfunction

  function automatic bit random_pct(int unsigned value, int pct);
    return (value % 100) < pct;
  endfunction

  // Put every model into its plain setting
  function automatic void default_settings();
    cache_ready_pct = 100;
    cache_stall_permille = 0;
    cache_stall_max = 0;
    cache_latency_min = 2;
    cache_latency_max = 12;
    cache_burst = 0;
    inject_tags.delete();
    inject_hits.delete();
    triangle_ready_pct = 100;
    triangle_stall_permille = 0;
    triangle_stall_max = 0;
    triangle_latency_min = 2;
    triangle_latency_max = 10;
    sink_ready_pct = 100;
    sink_stall_permille = 0;
    sink_stall_max = 0;
    sink_hold = 0;
    source_gap_pct = 0;
    cache_hold = 0;
    box_pass = 0;
    regulator_on_delay = 20;
    regulator_off_delay = 20;
    regulator_ignore_on = 0;
    regulator_ignore_off = 0;
    regulator_drop = 0;
  endfunction

  // Start an empty case whose only inner line is the root
  function automatic void start_case(string name, logic [ADDR_W-1:0] root);
    case_name = name;
    node_base = root;
    root_line = root;
    node_count = 1;
    node_line[0] = '0;
    inner_line.delete();
    leaf_pointer.delete();
    inner_line[root] = 1;
    send_queue.delete();
    for (int tile = 0; tile < TILES; tile++) begin
      box_tile_rays[tile].delete();
    end
  endfunction

  // Clear the counts that the array clears with rst_n
  function automatic void clear_counts();
    node_requests = 0;
    node_responses = 0;
    bad_responses = 0;
    leaf_requests = 0;
    hit_returns = 0;
    results_seen = 0;
  endfunction

  // Read one hex field of a meta.txt line
  function automatic logic [63:0] parse_hex(string text);
    logic [63:0] value;
    value = 0;
    void'($sscanf(text, "%h", value));
    return value;
  endfunction

  function automatic int parse_decimal(string text);
    int value;
    value = 0;
    void'($sscanf(text, "%d", value));
    return value;
  endfunction

  // Load a case folder written by the reference model
  task automatic load_case(string name);
    string folder;
    string line;
    string key;
    string text;
    int meta_file;
    int found;
    logic [47:0] pointer;
    logic [47:0] range;
    int hit_total;

    folder = {"tests/cases/", name};
    case_name = name;

    // Read the sizes and addresses
    node_count = -1;
    ray_count = -1;
    hit_count = -1;
    found = 0;
    meta_file = $fopen({folder, "/meta.txt"}, "r");
    if (meta_file == 0) begin
      fail($sformatf("case %s has no meta.txt", name));
      return;
    end
    while (!$feof(meta_file)) begin
      line = "";
      void'($fgets(line, meta_file));
      if ($sscanf(line, "%s %s", key, text) == 2) begin
        if (key == "base_addr") begin
          node_base = parse_hex(text);
          found++;
        end else if (key == "root_addr") begin
          root_line = parse_hex(text);
          found++;
        end else if (key == "node_count") begin
          node_count = parse_decimal(text);
        end else if (key == "ray_count") begin
          ray_count = parse_decimal(text);
        end else if (key == "hit_count") begin
          hit_count = parse_decimal(text);
        end
      end
    end
    $fclose(meta_file);
    if (found != 2 || node_count < 1 || ray_count < 0 || hit_count < 0) begin
      fail($sformatf("case %s: meta.txt lacks an address or a count", name));
      return;
    end
    if (node_count > MAX_NODES || ray_count > MAX_RAYS || hit_count > MAX_HITS) begin
      fail($sformatf("case %s is larger than the bench holds", name));
      return;
    end

    // Clear the tables so that no stale or random entry is read
    for (int index = 0; index < MAX_NODES; index++) begin
      node_line[index] = '0;
    end
    for (int index = 0; index < MAX_RAYS; index++) begin
      ray_word[index] = '0;
      hit_index[index] = '0;
      expected_result[index] = '0;
      ray_state[index] = RAY_IDLE;
      copies_open[index] = 0;
      copies_in_flight[index] = 0;
    end
    for (int index = 0; index < MAX_HITS; index++) begin
      hit_word[index] = '0;
    end
    send_queue.delete();

    $readmemh({folder, "/nodes.hex"}, node_line);
    if (ray_count > 0) begin
      $readmemh({folder, "/rays.hex"}, ray_word);
      $readmemh({folder, "/hit_index.hex"}, hit_index);
      $readmemh({folder, "/expected.hex"}, expected_result);
    end
    if (hit_count > 0) begin
      $readmemh({folder, "/hits.hex"}, hit_word);
    end

    // Collect the lines and leaves that the tree points to
    inner_line.delete();
    leaf_pointer.delete();
    inner_line[root_line] = 1;
    for (int index = 0; index < node_count; index++) begin
      for (int child = 0; child < 4; child++) begin
        pointer = node_line[index][312 + 48 * child +: 48];
        if (pointer[44]) begin
          if (pointer[43:40] == 0) begin
            inner_line[pointer[39:0]] = 1;
          end else begin
            leaf_pointer[{pointer[43:40], pointer[31:0]}] = 1;
          end
        end
      end
    end

    // Check that the tables agree with each other
    hit_total = 0;
    for (int index = 0; index < ray_count; index++) begin
      range = hit_index[index];
      hit_total += int'(range[15:0]);
      for (int line_index = int'(range[47:16]); line_index < int'(range[47:16]) + int'(range[15:0]); line_index++) begin
        if (line_index >= MAX_HITS || hit_word[line_index][79:64] != index[15:0]) begin
          fail($sformatf("case %s: hit line %0d is not for ray %0d", name, line_index, index));
          break;
        end
      end
      if (ray_word[index][271:256] != index[15:0] || expected_result[index][63:48] != index[15:0]) begin
        fail($sformatf("case %s: ray %0d carries another id", name, index));
      end
    end
    if (hit_total != hit_count) begin
      fail($sformatf("case %s: hit_index counts %0d hits, meta.txt %0d", name, hit_total, hit_count));
    end
    note($sformatf("case %s: %0d nodes at line %h, root %h, %0d rays, %0d hits",
                   name, node_count, node_base, root_line, ray_count, hit_count));
  endtask

  // Closest hit among primitives first to first + count - 1 of one ray
  function automatic logic [64:0] closest_hit(int ray, logic [31:0] first, int count);
    logic [47:0] range;
    logic [79:0] entry;
    logic [32:0] primitive_id;
    logic [32:0] low;
    logic [32:0] high;
    bit found;
    logic [31:0] best_t;
    logic [31:0] best_primitive;
    real t_value;
    real best_value;

    range = hit_index[ray];
    low = {1'b0, first};
    high = low + 33'(count);
    found = 0;
    best_t = 0;
    best_primitive = 0;
    best_value = 0.0;
    for (int line_index = int'(range[47:16]); line_index < int'(range[47:16]) + int'(range[15:0]); line_index++) begin
      entry = hit_word[line_index];
      primitive_id = {1'b0, entry[63:32]};
      if (entry[79:64] == ray[15:0] && primitive_id >= low && primitive_id < high) begin
        t_value = $bitstoshortreal(entry[31:0]);
        if (!found || t_value < best_value || (t_value == best_value && entry[63:32] < best_primitive)) begin
          found = 1;
          best_value = t_value;
          best_t = entry[31:0];
          best_primitive = entry[63:32];
        end
      end
    end
    return {found, best_t, best_primitive};
  endfunction

  // Count rays that are queued or in the array
  function automatic int rays_open();
    int open;
    open = 0;
    for (int index = 0; index < ray_count; index++) begin
      if (ray_state[index] == RAY_QUEUED || ray_state[index] == RAY_FLIGHT) begin
        open++;
      end
      open += copies_open[index];
    end
    return open;
  endfunction

  // Count rays taken from ray_in and still without a result
  function automatic int rays_in_flight();
    int taken;
    taken = 0;
    for (int index = 0; index < ray_count; index++) begin
      if (ray_state[index] == RAY_FLIGHT) begin
        taken++;
      end
      taken += copies_in_flight[index];
    end
    return taken;
  endfunction

  // Queue rays for the ray source
  function automatic void queue_rays(int first, int count);
    for (int index = first; index < first + count && index < ray_count; index++) begin
      if (ray_state[index] == RAY_QUEUED || ray_state[index] == RAY_FLIGHT) begin
        fail($sformatf("bench: ray %0d queued twice", index));
      end else begin
        ray_state[index] = RAY_QUEUED;
        send_queue.push_back(index);
      end
    end
  endfunction

  // Queue second copies of rays, sent under the same ray id while the first may still be in the array
  function automatic void queue_copies(int first, int count);
    for (int index = first; index < first + count && index < ray_count; index++) begin
      copies_open[index]++;
      send_queue.push_back(MAX_RAYS + index);
    end
  endfunction

  // Mark rays in the array as lost after a reset or a power loss
  function automatic int lose_rays_in_flight();
    int lost;
    lost = 0;
    for (int index = 0; index < ray_count; index++) begin
      if (ray_state[index] == RAY_FLIGHT) begin
        ray_state[index] = RAY_LOST;
        lost++;
      end
    end
    return lost;
  endfunction

  // Queue every lost ray again
  function automatic int resend_lost_rays();
    int count;
    count = 0;
    for (int index = 0; index < ray_count; index++) begin
      if (ray_state[index] == RAY_LOST) begin
        ray_state[index] = RAY_QUEUED;
        send_queue.push_back(index);
        count++;
      end
    end
    return count;
  endfunction

endpackage
