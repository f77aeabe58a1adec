// Protea-RTT array testbench
module rt_array_tb;

  import rt_pkg::*;
  import rt_tb_pkg::*;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_CTRL = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_EN = 12'h010;
  localparam logic [11:0] REG_ROOT_LO = 12'h014;
  localparam logic [11:0] REG_ROOT_HI = 12'h018;
  localparam logic [11:0] REG_PWR_LIMIT = 12'h01C;
  localparam logic [11:0] REG_BAD_TAGS = 12'h020;
  localparam logic [11:0] REG_RAYS_DONE = 12'h024;
  localparam logic [11:0] REG_NODES_IN = 12'h028;

  localparam logic [31:0] ID_VALUE = 32'h5254_0001;
  localparam logic [31:0] CONFIG_VALUE = {16'h0, 4'(NRSP_DEPTH), 4'(STACK_DEPTH), 4'(SLOTS), 4'(TILES)};
  localparam logic [31:0] PWR_LIMIT_RESET = 32'h0001_0000;

  // Power states
  localparam int POWER_OFF = 0;
  localparam int POWER_WAIT_ON = 1;
  localparam int POWER_RESET = 2;
  localparam int POWER_ON = 3;
  localparam int POWER_DRAIN = 4;
  localparam int POWER_WAIT_OFF = 5;

  // Box vectors, each sent as a ray through a tree of one node whose hit children are leaves
  localparam string BOX_FILE = "tests/cases/box_test/vectors.hex";
  localparam int BOX_W = 772;
  localparam int MAX_BOX = 16384;
  localparam logic [ADDR_W-1:0] BOX_ROOT = 40'hB4_96C3_A55A;

  // Rays that end at the root, whose node has no valid child
  localparam logic [ADDR_W-1:0] HOLLOW_ROOT = 40'h00_C3A5_0000;
  localparam int HOLLOW_RAYS = 24;

  // A lone ray that ends at the root is back about 45 cycles after it is taken: the tile clock's
  // wake-up, the root fetch through a cache of at most 12 cycles, ten cycles to the child mask and the
  // result merge. The limit leaves room for slower settings of the cache model.
  localparam int LONE_RAY_CYCLES = 300;

  // STATUS bits
  localparam int BAD_TAG_BIT = 8;
  localparam int PWR_TIMEOUT_BIT = 9;
  localparam int PWR_LOST_BIT = 10;

  // Run settings
  string test_name;
  real period_ns;
  int unsigned seed;
  int ray_limit;
  string box_file;
  int box_first;
  int box_count;
  int box_repeat;
  longint watchdog_cycles;
  string drain_part;

  // Clock, resets and the clk_axi phase
  logic clk;
  logic rst_n;
  logic cache_rst_n;
  logic s_axi_aresetn;
  logic s_axi_clk_en;
  logic axi_edge;
  logic [2:0] irq_mask;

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

  // Box vectors and the first primitive of each child's leaf
  logic [BOX_W-1:0] box_vector [MAX_BOX];
  int box_vector_count;
  logic [31:0] box_leaf_first [MAX_RAYS][4];
  int unsigned box_random;

  // Tile of the last node request at the port, and rt_pwr_req at the last falling edge
  logic [TILE_W-1:0] request_tile;
  bit request_before;

  // Throughput window
  longint window_start;
  longint window_end;
  longint window_responses;
  longint window_no_request;
  longint window_no_credit;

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

  rt_cache_model u_cache (
    .clk(clk),
    .rst_n(rst_n),
    .cache_rst_n(cache_rst_n),
    .seed(seed),
    .node_req_valid(node_req_valid),
    .node_req_ready(node_req_ready),
    .node_req_data(node_req_data),
    .node_rsp_valid(node_rsp_valid),
    .node_rsp_tag(node_rsp_tag),
    .node_rsp_data(node_rsp_data),
    .node_rsp_credit(node_rsp_credit)
  );

  rt_triangle_model u_triangle (
    .clk(clk),
    .rst_n(rst_n),
    .seed(seed),
    .leaf_req_valid(leaf_req_valid),
    .leaf_req_ready(leaf_req_ready),
    .leaf_req_data(leaf_req_data),
    .hit_ret_valid(hit_ret_valid),
    .hit_ret_ready(hit_ret_ready),
    .hit_ret_data(hit_ret_data)
  );

  rt_result_sink u_sink (
    .clk(clk),
    .seed(seed),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data)
  );

  rt_ray_source u_source (
    .clk(clk),
    .seed(seed),
    .ray_in_valid(ray_in_valid),
    .ray_in_ready(ray_in_ready),
    .ray_in_data(ray_in_data)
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
    .irq_enabled(|irq_mask),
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

  // Drive the clk_axi phase
  // The array registers s_axi_clk_en once before its clock gate, so a value set at one edge of clk makes
  // the edge after next one of clk_axi. axi_edge is high when the coming edge of clk is one of clk_axi.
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
    watchdog_cycles = 100000;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= watchdog_cycles) begin
      $display("ERROR cycle %0d: watchdog expired in test %s", cycle, test_name);
      $display("BENCH FAIL watchdog");
      $finish;
    end
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
      $finish;
    end
  end

  // Record the leaves that each box ray asks for
  always @(posedge clk) begin
    automatic int ray;
    automatic bit known;
    if (box_pass && checks_on && leaf_req_valid && leaf_req_ready) begin
      ray = int'(leaf_req_data[63:48]);
      known = 0;
      for (int child = 0; child < 4 && ray < ray_count; child++) begin
        if (leaf_req_data[31:0] == box_leaf_first[ray][child]) begin
          known = 1;
          if (box_leaves[ray][child]) begin
            fail($sformatf("box ray %0d asked twice for the leaf of child %0d", ray, child));
          end
          box_leaves[ray][child] = 1'b1;
        end
      end
      if (!known) begin
        fail($sformatf("box ray %0d asked for leaf %h, which its node does not hold", ray, leaf_req_data[31:0]));
      end
    end
  end

  // Count node responses over the sustained window
  initial begin
    window_start = -1;
    window_end = -1;
    window_responses = 0;
    window_no_request = 0;
    window_no_credit = 0;
  end

  // Count each idle cycle as short of a request or of a credit
  always @(posedge clk) begin
    if (window_start >= 0 && cycle >= window_start && cycle < window_end) begin
      if (node_rsp_valid) begin
        window_responses++;
      end else if (cache_matured == 0) begin
        window_no_request++;
      end else begin
        window_no_credit++;
      end
    end
  end

  // Note the tile of each node request, which names the tile that a lone ray went to
  initial request_tile = '0;

  always @(posedge clk) begin
    if (node_req_valid && node_req_ready) begin
      request_tile <= node_req_data[47:45];
    end
  end

  // Check that every ray taken has its result before rt_pwr_req falls
  // A supply loss or rst_n also drops the request, and software sends the rays in the array again,
  // so only a fall with rt_pwr_good high and out of reset counts.
  initial request_before = 0;

  always @(negedge clk) begin
    automatic int taken;
    if (checks_on && rst_n && !test_mode && rt_pwr_good && request_before && !rt_pwr_req) begin
      taken = rays_in_flight();
      if (taken > 0) begin
        fail($sformatf("rt_pwr_req fell with %0d rays taken from ray_in and no result, %0d results so far", taken, results_seen));
      end
    end
    request_before = rt_pwr_req;
  end

  // Register access

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    u_axi.write(address, data, response);
    if (response != 2'b00) begin
      fail($sformatf("write %h to %h: response %b", data, address, response));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    u_axi.read(address, data, response);
    if (response != 2'b00) begin
      fail($sformatf("read of %h: response %b", address, response));
    end
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  // Sequence helpers

  // Sequences act at falling edges, so that what they drive is settled before the array samples it
  task automatic step(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Wait until the coming rising edge of clk is, or is not, a rising edge of clk_axi
  task automatic wait_phase(input bit on_axi_edge);
    @(negedge clk);
    while (axi_edge != on_axi_edge) begin
      @(negedge clk);
    end
  endtask

  // Reset the array and its partners, releasing the cache later when asked
  task automatic first_reset(input int cache_delay);
    rst_n = 0;
    cache_rst_n = 0;
    s_axi_aresetn = 0;
    step(12);
    checks_on = 1;
    irq_mask = 0;
    clear_counts();
    rst_n = 1;
    s_axi_aresetn = 1;
    step(cache_delay);
    cache_rst_n = 1;
    note($sformatf("array out of reset, cache %0d cycles later", cache_delay));
  endtask

  // Poll STATUS until the power controller reaches a state
  task automatic wait_power_state(input int state, input int limit, input string what);
    logic [31:0] status;
    longint start;
    start = cycle;
    do begin
      read_status(status);
      if (cycle - start > limit) begin
        fail($sformatf("%s: power state %0d, still not %0d after %0d cycles", what, status[2:0], state, limit));
        return;
      end
    end while (int'(status[2:0]) != state);
  endtask

  task automatic wait_tiles_on(input string what);
    logic [31:0] status;
    wait_power_state(POWER_ON, 3000, what);
    read_status(status);
    if (!status[3]) begin
      fail($sformatf("%s: power state ON with STATUS.tiles_on clear", what));
    end
    note($sformatf("%s: tiles on", what));
  endtask

  task automatic program_root();
    reg_write(REG_ROOT_LO, root_line[31:0]);
    reg_write(REG_ROOT_HI, {24'h0, root_line[39:32]});
  endtask

  // Wait until every queued ray has its result, failing early when all traffic stops
  task automatic wait_all_done(input int limit, input string what);
    longint start;
    longint last_report;
    longint last_progress;
    longint activity;
    longint last_activity;
    int open;
    start = cycle;
    last_report = cycle;
    last_progress = cycle;
    last_activity = -1;
    open = rays_open();
    while (open > 0) begin
      step(16);
      open = rays_open();
      activity = results_seen + node_responses + hit_returns + rays_accepted;
      if (activity != last_activity) begin
        last_activity = activity;
        last_progress = cycle;
      end else if (cycle - last_progress > 3000) begin
        fail($sformatf("%s: %0d rays open and no transfer for 3000 cycles", what, open));
        return;
      end
      if (cycle - last_report >= 4000) begin
        note($sformatf("%s: %0d rays open, %0d results", what, open, results_seen));
        last_report = cycle;
      end
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d rays without a result after %0d cycles", what, open, limit));
        return;
      end
    end
    note($sformatf("%s: every ray returned, %0d results since reset", what, results_seen));
  endtask

  // Wait for the array and its partners to go quiet, then check counts and credits
  task automatic check_quiet(input string what, input bit nodes_in_exact = 1);
    longint start;
    logic [31:0] data;
    start = cycle;
    while (cache_pending != 0 || triangle_pending != 0 || rays_open() != 0 || node_req_valid || leaf_req_valid || result_valid) begin
      step(8);
      if (cycle - start > 2000) begin
        fail($sformatf("%s: array not quiet (cache %0d, triangle %0d pending)", what, cache_pending, triangle_pending));
        return;
      end
    end
    step(40);
    if (cache_credits != NRSP_DEPTH) begin
      fail($sformatf("%s: cache holds %0d node credits once quiet, not %0d", what, cache_credits, NRSP_DEPTH));
    end
    if (node_requests != node_responses || leaf_requests != hit_returns) begin
      fail($sformatf("%s: %0d node requests, %0d responses, %0d leaf requests, %0d hit returns",
                     what, node_requests, node_responses, leaf_requests, hit_returns));
    end
    for (int index = 0; index < ray_count; index++) begin
      if (ray_state[index] == RAY_LOST) begin
        fail($sformatf("%s: ray %0d lost and never sent again", what, index));
        break;
      end
    end
    read_status(data);
    if (!data[4]) begin
      fail($sformatf("%s: STATUS %h without array idle once quiet", what, data));
    end
    reg_expect(REG_RAYS_DONE, 32'(results_seen), '1, {what, ": RAYS_DONE"});
    reg_expect(REG_BAD_TAGS, 32'(bad_responses), '1, {what, ": BAD_TAGS"});
    if (nodes_in_exact) begin
      reg_read(REG_NODES_IN, data);
      if (data != 32'(node_responses) && !(bad_responses > 0 && data == 32'(node_responses + bad_responses))) begin
        fail($sformatf("%s: NODES_IN %0d, the cache sent %0d responses and %0d with bad tags", what, data, node_responses, bad_responses));
      end
    end
    note($sformatf("%s: quiet, %0d node responses, %0d hit returns, %0d credits at the cache",
                   what, node_responses, hit_returns, cache_credits));
  endtask

  // Run a whole case from an idle array
  task automatic run_case(input string name, input int limit, input int count);
    load_case(name);
    program_root();
    queue_rays(0, count > 0 ? count : ray_count);
    note($sformatf("%s: %0d rays queued", name, send_queue.size()));
    wait_all_done(limit, name);
    check_quiet(name);
  endtask

  // Assert rst_n in mid-traffic with an AXI access waiting, then touch every port at once
  task automatic reset_in_traffic(input bit on_axi_edge, input bit with_read, input int cache_delay);
    logic [31:0] data;
    logic [1:0] response;
    int lost;
    longint rays_at_release;

    // Leave an accepted access with its response waiting
    if (with_read) begin
      u_axi.read_request(REG_ROOT_LO, 0);
    end else begin
      u_axi.write_request(REG_PWR_LIMIT, 32'h0000_1234, 0);
    end

    wait_phase(on_axi_edge);
    rst_n = 0;
    cache_rst_n = 0;
    note($sformatf("rst_n asserted %s a clk_axi edge, %0d results so far", on_axi_edge ? "at" : "between", results_seen));
    step(12);

    // Take the response during the reset
    if (with_read) begin
      u_axi.read_response(data, response);
      if (response != 2'b00 || data != root_line[31:0]) begin
        fail($sformatf("read accepted before rst_n returned %h with response %b", data, response));
      end
    end else begin
      u_axi.write_response(response);
      if (response != 2'b00) begin
        fail($sformatf("write accepted before rst_n got response %b", response));
      end
    end
    step(4);

    lost = lose_rays_in_flight();
    void'(resend_lost_rays());
    clear_counts();
    irq_mask = 0;
    note($sformatf("%0d rays lost in the reset, queued again", lost));

    wait_phase(on_axi_edge);
    rst_n = 1;
    rays_at_release = rays_accepted;
    if (cache_delay == 0) begin
      cache_rst_n = 1;
    end

    // Touch every port in the first cycle, with a ray on offer, the cache and triangle unit ready and AXI asking at once
    fork
      begin
        u_axi.read_request(REG_ROOT_HI, 1);
        u_axi.read_response(data, response);
        if (response != 2'b00 || data != 0) begin
          fail($sformatf("ROOT_HI after rst_n reads %h, response %b", data, response));
        end
      end
      begin
        u_axi.write_request(REG_ROOT_LO, root_line[31:0], 1);
        u_axi.write_response(response);
        if (response != 2'b00) begin
          fail($sformatf("first write after rst_n got response %b", response));
        end
      end
      begin
        if (cache_delay > 0) begin
          step(cache_delay);
          cache_rst_n = 1;
          note($sformatf("cache out of reset %0d cycles after the array", cache_delay));
        end
      end
    join
    reg_expect(REG_RAYS_DONE, 32'h0, '1, "RAYS_DONE after rst_n");
    reg_expect(REG_NODES_IN, 32'h0, '1, "NODES_IN after rst_n");
    reg_write(REG_ROOT_HI, {24'h0, root_line[39:32]});
    if (rays_accepted != rays_at_release) begin
      fail("bench: a ray was taken before ROOT was programmed again");
    end

    // Check the reset values
    reg_expect(REG_PWR_LIMIT, PWR_LIMIT_RESET, '1, "PWR_LIMIT after rst_n");
    reg_expect(REG_CTRL, 32'h3, '1, "CTRL after rst_n");
    reg_expect(REG_IRQ_EN, 32'h0, '1, "IRQ_EN after rst_n");
    reg_expect(REG_BAD_TAGS, 32'h0, '1, "BAD_TAGS after rst_n");
    reg_expect(REG_STATUS, 32'h0, 32'h0000_0700, "STATUS after rst_n");
  endtask

  // Test sequences

  task automatic test_workload();
    int rays;
    real percent;

    watchdog_cycles = 40000;
    load_case("workload");
    cache_latency_min = 4;
    cache_latency_max = 24;
    first_reset(0);
    wait_tiles_on("workload");
    program_root();
    rays = ray_limit > 0 ? ray_limit : 240;
    queue_rays(0, rays);
    note($sformatf("workload: %0d rays queued", rays));

    // Open the window once every slot holds a ray and the port has settled
    while (rays_accepted < TILES * SLOTS) begin
      step(1);
    end
    step(200);
    window_start = cycle;
    window_end = cycle + 2000;
    $display("FIGURE window_from_ns %0.1f", $realtime);
    note("workload: sustained window opens");
    while (cycle < window_end) begin
      step(1);
    end
    $display("FIGURE window_to_ns %0.1f", $realtime);
    note($sformatf("workload: window closes with %0d rays taken and %0d still queued", rays_accepted, send_queue.size()));
    if (send_queue.size() == 0) begin
      fail("workload: the ray queue ran dry inside the window, so it was not sustained");
    end
    percent = 100.0 * real'(window_responses) / real'(window_end - window_start);
    note($sformatf("workload: %0d node responses in %0d cycles, %0d idle with no answer due, %0d idle for want of a credit",
                   window_responses, window_end - window_start, window_no_request, window_no_credit));
    $display("FIGURE node_port_pct %0.1f", percent);
    if (percent < 90.0) begin
      note("workload: node_port_pct below the specification's 90");
    end

    wait_all_done(30000, "workload");
    check_quiet("workload");
  endtask

  task automatic test_idle();
    logic [31:0] status;
    longint start;

    watchdog_cycles = 8000;
    load_case("idle");
    first_reset(0);
    wait_tiles_on("idle");
    program_root();
    read_status(status);
    if (!status[4] || !status[3]) begin
      fail($sformatf("idle: STATUS %h, expected tiles on and array idle", status));
    end
    step(200);

    // Leave the array alone for the power window
    $display("FIGURE idle_from_ns %0.1f", $realtime);
    note("idle: window opens");
    start = cycle;
    while (cycle - start < 2000) begin
      @(negedge clk);
      if (node_req_valid || leaf_req_valid || result_valid || node_rsp_credit || !rt_pwr_req || irq) begin
        fail("idle: the array is active with no rays");
        break;
      end
    end
    $display("FIGURE idle_to_ns %0.1f", $realtime);
    note("idle: window closes");
    check_quiet("idle");
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] status;

    watchdog_cycles = 20000;
    load_case("primary");
    first_reset(0);

    // Reset values, read as early as the channel answers
    reg_expect(REG_ID, ID_VALUE, '1, "ID");
    reg_expect(REG_CONFIG, CONFIG_VALUE, '1, "CONFIG");
    reg_expect(REG_CTRL, 32'h3, '1, "CTRL reset");
    reg_expect(REG_STATUS, 32'h0, 32'h0000_0700, "STATUS reset");
    reg_expect(REG_IRQ_EN, 32'h0, '1, "IRQ_EN reset");
    reg_expect(REG_ROOT_LO, 32'h0, '1, "ROOT_LO reset");
    reg_expect(REG_ROOT_HI, 32'h0, '1, "ROOT_HI reset");
    reg_expect(REG_PWR_LIMIT, PWR_LIMIT_RESET, '1, "PWR_LIMIT reset");
    reg_expect(REG_BAD_TAGS, 32'h0, '1, "BAD_TAGS reset");
    reg_expect(REG_RAYS_DONE, 32'h0, '1, "RAYS_DONE reset");
    reg_expect(REG_NODES_IN, 32'h0, '1, "NODES_IN reset");
    read_status(status);
    if (status[2:0] > 3'd5) begin
      fail($sformatf("STATUS power state %0d is not a state", status[2:0]));
    end
    wait_tiles_on("registers");
    note("registers: reset values checked");

    // Read-write registers keep every field bit
    reg_write(REG_ROOT_LO, 32'hA5C3_0F96);
    reg_expect(REG_ROOT_LO, 32'hA5C3_0F96, '1, "ROOT_LO pattern");
    reg_write(REG_ROOT_LO, 32'h5A3C_F069);
    reg_expect(REG_ROOT_LO, 32'h5A3C_F069, '1, "ROOT_LO inverse pattern");
    reg_write(REG_ROOT_HI, 32'h0000_00A5);
    reg_expect(REG_ROOT_HI, 32'h0000_00A5, 32'h0000_00FF, "ROOT_HI pattern");
    reg_write(REG_ROOT_HI, 32'h0000_005A);
    reg_expect(REG_ROOT_HI, 32'h0000_005A, 32'h0000_00FF, "ROOT_HI inverse pattern");
    reg_write(REG_PWR_LIMIT, 32'h00C3_A55A);
    reg_expect(REG_PWR_LIMIT, 32'h00C3_A55A, '1, "PWR_LIMIT pattern");
    reg_write(REG_PWR_LIMIT, 32'hFF3C_5AA5);
    reg_expect(REG_PWR_LIMIT, 32'hFF3C_5AA5, '1, "PWR_LIMIT inverse pattern");
    reg_write(REG_PWR_LIMIT, PWR_LIMIT_RESET);
    reg_write(REG_IRQ_EN, 32'h0000_0500);
    irq_mask = 3'b101;
    reg_expect(REG_IRQ_EN, 32'h0000_0500, 32'h0000_0700, "IRQ_EN pattern");
    reg_write(REG_IRQ_EN, 32'h0000_0200);
    irq_mask = 3'b010;
    reg_expect(REG_IRQ_EN, 32'h0000_0200, 32'h0000_0700, "IRQ_EN inverse pattern");
    reg_write(REG_IRQ_EN, 32'h0);
    irq_mask = 0;

    // Read-only registers ignore writes with OKAY
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_write(REG_CONFIG, 32'h0);
    reg_write(REG_BAD_TAGS, 32'hFFFF_FFFF);
    reg_write(REG_RAYS_DONE, 32'h1234_5678);
    reg_write(REG_NODES_IN, 32'h8765_4321);
    reg_write(REG_STATUS, 32'h0000_001F);
    reg_expect(REG_ID, ID_VALUE, '1, "ID after a write");
    reg_expect(REG_CONFIG, CONFIG_VALUE, '1, "CONFIG after a write");
    reg_expect(REG_BAD_TAGS, 32'h0, '1, "BAD_TAGS after a write");
    reg_expect(REG_RAYS_DONE, 32'h0, '1, "RAYS_DONE after a write");
    reg_expect(REG_NODES_IN, 32'h0, '1, "NODES_IN after a write");
    reg_expect(REG_STATUS, 32'h0000_001B, 32'h0000_071F, "STATUS after a write to its read-only bits");

    // Unmapped addresses answer SLVERR, read zero and change nothing
    reg_write(REG_ROOT_LO, 32'h1357_9BDF);
    u_axi.read(12'h02C, data, response);
    if (response != 2'b10 || data != 0) begin
      fail($sformatf("read of 02C: %h with response %b, expected zero with SLVERR", data, response));
    end
    u_axi.read(12'hFFC, data, response);
    if (response != 2'b10 || data != 0) begin
      fail($sformatf("read of FFC: %h with response %b, expected zero with SLVERR", data, response));
    end
    u_axi.write(12'h814, 32'hFFFF_FFFF, response);
    if (response != 2'b10) begin
      fail($sformatf("write to 814: response %b, expected SLVERR", response));
    end
    u_axi.write(12'h408, 32'h0, response);
    if (response != 2'b10) begin
      fail($sformatf("write to 408: response %b, expected SLVERR", response));
    end
    reg_expect(REG_ROOT_LO, 32'h1357_9BDF, '1, "ROOT_LO after unmapped writes");
    reg_expect(REG_CTRL, 32'h3, '1, "CTRL after unmapped writes");
    note("registers: access types and SLVERR checked");

    // A write and a read of one register in one cycle
    u_axi.write_and_read(REG_ROOT_LO, 32'h2468_ACE0, REG_ROOT_LO, data);
    if (data != 32'h1357_9BDF) begin
      fail($sformatf("read beside a write of ROOT_LO returned %h, expected the old %h", data, 32'h1357_9BDF));
    end
    reg_expect(REG_ROOT_LO, 32'h2468_ACE0, '1, "ROOT_LO after the write beside a read");
    u_axi.write_and_read(REG_PWR_LIMIT, 32'h0000_4000, REG_ID, data);
    if (data != ID_VALUE) begin
      fail($sformatf("read of ID beside a write returned %h", data));
    end
    reg_expect(REG_PWR_LIMIT, 32'h0000_4000, '1, "PWR_LIMIT after the write beside a read");

    // Write address and write data on different clk_axi edges
    u_axi.write_split(REG_ROOT_LO, 32'h0F1E_2D3C, 0, 0, response);
    if (response != 2'b00) begin
      fail($sformatf("write to ROOT_LO with the data an edge after the address: response %b", response));
    end
    reg_expect(REG_ROOT_LO, 32'h0F1E_2D3C, '1, "ROOT_LO after a write with the data late");
    u_axi.write_split(REG_ROOT_LO, 32'hC3D2_E1F0, 1, 3, response);
    if (response != 2'b00) begin
      fail($sformatf("write to ROOT_LO with the address three edges after the data: response %b", response));
    end
    reg_expect(REG_ROOT_LO, 32'hC3D2_E1F0, '1, "ROOT_LO after a write with the address late");
    u_axi.write_split(REG_PWR_LIMIT, 32'h0000_7531, 0, 4, response);
    if (response != 2'b00) begin
      fail($sformatf("write to PWR_LIMIT with the data four edges after the address: response %b", response));
    end
    reg_expect(REG_PWR_LIMIT, 32'h0000_7531, '1, "PWR_LIMIT after a write with the data late");
    u_axi.write_split(12'h82C, 32'hFFFF_FFFF, 0, 2, response);
    if (response != 2'b10) begin
      fail($sformatf("write to 82C with the data late: response %b, expected SLVERR", response));
    end
    u_axi.write_split(12'h030, 32'hFFFF_FFFF, 1, 1, response);
    if (response != 2'b10) begin
      fail($sformatf("write to 030 with the address late: response %b, expected SLVERR", response));
    end
    reg_expect(REG_ROOT_LO, 32'hC3D2_E1F0, '1, "ROOT_LO after unmapped split writes");
    reg_expect(REG_PWR_LIMIT, 32'h0000_7531, '1, "PWR_LIMIT after unmapped split writes");
    reg_expect(REG_CTRL, 32'h3, '1, "CTRL after unmapped split writes");
    u_axi.write_split(REG_PWR_LIMIT, 32'h0000_4000, 1, 0, response);
    if (response != 2'b00) begin
      fail($sformatf("write to PWR_LIMIT with the address an edge after the data: response %b", response));
    end
    reg_expect(REG_PWR_LIMIT, 32'h0000_4000, '1, "PWR_LIMIT after a write with the address an edge late");
    note("registers: writes with address and data apart checked");

    // DISPATCH_EN stops the ray port
    program_root();
    reg_write(REG_CTRL, 32'h2);
    queue_rays(0, 24);
    step(200);
    if (rays_accepted != 0) begin
      fail($sformatf("%0d rays taken with DISPATCH_EN clear", rays_accepted));
    end
    reg_write(REG_CTRL, 32'h3);
    wait_all_done(8000, "registers");
    check_quiet("registers");

    // Check that BAD_TAG counts, clears by W1C and drives irq when enabled
    inject_tags.push_back(8'h03);
    step(40);
    reg_expect(REG_BAD_TAGS, 32'h1, '1, "BAD_TAGS after one bad tag");
    read_status(status);
    if (!status[BAD_TAG_BIT]) begin
      fail($sformatf("STATUS %h without BAD_TAG after a bad tag", status));
    end
    if (irq) begin
      fail("irq with BAD_TAG set and IRQ_EN clear");
    end
    irq_mask = 3'b001;
    reg_write(REG_IRQ_EN, 32'h0000_0100);
    step(6);
    if (!irq) begin
      fail("no irq with BAD_TAG set and enabled");
    end
    reg_write(REG_STATUS, 32'h0000_0600);
    reg_expect(REG_STATUS, 32'h0000_0100, 32'h0000_0700, "STATUS after clearing other W1C bits");
    reg_write(REG_STATUS, 32'h0000_0100);
    reg_expect(REG_STATUS, 32'h0, 32'h0000_0700, "STATUS after clearing BAD_TAG");
    step(6);
    if (irq) begin
      fail("irq still high after BAD_TAG was cleared");
    end
    reg_write(REG_IRQ_EN, 32'h0);
    irq_mask = 0;
    note("registers: BAD_TAG, W1C and irq checked");
  endtask

  task automatic test_reset();
    watchdog_cycles = 40000;
    load_case("primary");
    regulator_off_delay = 4;
    regulator_on_delay = 60;
    first_reset(0);
    wait_tiles_on("reset");
    program_root();
    queue_rays(0, 300);

    while (results_seen < 60) begin
      step(4);
    end
    reset_in_traffic(1, 0, 0);
    wait_tiles_on("reset after the first rst_n");
    while (results_seen < 60) begin
      step(4);
    end
    reset_in_traffic(0, 1, 0);
    wait_tiles_on("reset after the second rst_n");
    wait_all_done(20000, "reset");
    check_quiet("reset");
  endtask

  task automatic test_credits();
    watchdog_cycles = 30000;
    load_case("primary");
    regulator_off_delay = 4;
    regulator_on_delay = 60;
    cache_ready_pct = 80;
    first_reset(37);
    wait_tiles_on("credits");
    program_root();
    queue_rays(0, 160);
    while (results_seen < 40) begin
      step(4);
    end
    reset_in_traffic(1, 0, 23);
    wait_tiles_on("credits after rst_n");
    wait_all_done(20000, "credits");
    check_quiet("credits");
  endtask

  task automatic test_axi_reset();
    logic [31:0] data;
    logic [1:0] response;
    longint results_before;

    watchdog_cycles = 30000;
    load_case("primary");
    first_reset(0);
    wait_tiles_on("axi_reset");
    program_root();
    queue_rays(0, 200);
    while (results_seen < 30) begin
      step(4);
    end

    // Reset the channel with a write response waiting
    irq_mask = 3'b111;
    u_axi.write_request(REG_IRQ_EN, 32'h0000_0700, 0);
    wait_phase(1);
    s_axi_aresetn = 0;
    u_axi.clear();
    results_before = results_seen;
    note("s_axi_aresetn asserted at a clk_axi edge with a write response waiting");
    step(40);
    if (results_seen == results_before) begin
      fail("no result during s_axi_aresetn: traversal stopped");
    end
    wait_phase(0);
    s_axi_aresetn = 1;
    u_axi.read_request(REG_IRQ_EN, 1);
    u_axi.read_response(data, response);
    if (response != 2'b00 || data[10:8] != 3'b111) begin
      fail($sformatf("IRQ_EN after s_axi_aresetn reads %h with response %b; the accepted write was lost", data, response));
    end
    reg_expect(REG_ROOT_LO, root_line[31:0], '1, "ROOT_LO kept through s_axi_aresetn");
    reg_expect(REG_CTRL, 32'h3, '1, "CTRL kept through s_axi_aresetn");
    reg_write(REG_IRQ_EN, 32'h0);
    irq_mask = 0;

    // Again with read data waiting, in the other phase
    u_axi.read_request(REG_ID, 0);
    wait_phase(0);
    s_axi_aresetn = 0;
    u_axi.clear();
    note("s_axi_aresetn asserted between clk_axi edges with read data waiting");
    step(10);
    wait_phase(1);
    s_axi_aresetn = 1;
    fork
      begin
        u_axi.read_request(REG_ID, 1);
        u_axi.read_response(data, response);
        if (response != 2'b00 || data != ID_VALUE) begin
          fail($sformatf("ID after s_axi_aresetn reads %h with response %b", data, response));
        end
      end
      begin
        u_axi.write_request(REG_PWR_LIMIT, 32'h0002_0000, 1);
        u_axi.write_response(response);
        if (response != 2'b00) begin
          fail($sformatf("first write after s_axi_aresetn got response %b", response));
        end
      end
    join
    reg_expect(REG_PWR_LIMIT, 32'h0002_0000, '1, "PWR_LIMIT written after s_axi_aresetn");
    wait_all_done(20000, "axi_reset");
    check_quiet("axi_reset");
  endtask

  task automatic test_power();
    logic [31:0] status;
    logic [1:0] response;
    int first_spare;
    int in_flight;
    bit supply_seen;
    longint start;
    longint ray_cycle;
    longint write_cycle;

    watchdog_cycles = 40000;
    load_case("primary");
    first_reset(0);
    wait_tiles_on("power");
    program_root();
    first_spare = ray_count - 4;
    queue_rays(0, 240);

    // Switch VDD_RT off in mid-traffic and check that every ray in the array finishes first
    while (results_seen < 50) begin
      step(4);
    end
    reg_write(REG_CTRL, 32'h1);
    note("power: PWR_ON cleared in mid-traffic");
    wait_power_state(POWER_OFF, 4000, "power off");
    in_flight = 0;
    for (int index = 0; index < ray_count; index++) begin
      if (ray_state[index] == RAY_FLIGHT) begin
        in_flight++;
      end
    end
    note($sformatf("power: VDD_RT off with %0d rays taken and not yet returned", in_flight));
    if (rt_pwr_req) begin
      fail("power: rt_pwr_req high in OFF");
    end
    step(100);
    reg_write(REG_CTRL, 32'h3);
    wait_tiles_on("power on again");

    // Cancel a switch-off while it drains
    while (results_seen < 120) begin
      step(4);
    end
    sink_hold = 1;
    step(20);
    reg_write(REG_CTRL, 32'h1);
    read_status(status);
    if (status[2:0] != POWER_DRAIN) begin
      fail($sformatf("power: state %0d while results are held, expected DRAIN", status[2:0]));
    end
    reg_write(REG_CTRL, 32'h3);
    read_status(status);
    if (status[2:0] != POWER_ON || !rt_pwr_req) begin
      fail($sformatf("power: state %0d after PWR_ON was set again in DRAIN, expected ON", status[2:0]));
    end
    sink_hold = 0;
    note("power: switch-off cancelled in DRAIN");
    wait_all_done(20000, "power");

    // Ask for power-off one and two cycles after a ray is taken
    for (int variant = 0; variant < 2; variant++) begin
      check_quiet("power before a late dispatch");
      wait_phase(variant == 1);
      queue_rays(first_spare + variant, 1);

      // Start the write at the edge that takes the ray. clk_axi accepts it at its next edge, one cycle
      // later for a ray taken between clk_axi edges and two for one taken on an edge, and the ray is
      // taken two edges after it is first offered, so the phase above picks the case.
      start = cycle;
      while (!(ray_in_valid && ray_in_ready) && cycle - start < 100) begin
        step(1);
      end
      if (!(ray_in_valid && ray_in_ready)) begin
        fail("power: a ray on offer to an idle array was not taken within 100 cycles");
      end
      u_axi.write_request(REG_CTRL, 32'h1, 1);
      write_cycle = u_axi.write_accept_cycle;
      ray_cycle = last_ray_accept_cycle;
      u_axi.write_response(response);
      note($sformatf("power: ray taken at cycle %0d, PWR_ON cleared at cycle %0d", ray_cycle, write_cycle));
      if (rays_accepted == 0 || write_cycle - ray_cycle != 1 + variant) begin
        fail($sformatf("bench: the off request was not %0d cycles after the ray", 1 + variant));
      end
      wait_power_state(POWER_OFF, 4000, "power off after a late dispatch");
      reg_write(REG_CTRL, 32'h3);
      wait_tiles_on("power on after a late dispatch");
      wait_all_done(4000, "power late dispatch");
    end

    // Clear PWR_ON while a slow regulator switches on and check that the switch-on finishes, then drains
    reg_write(REG_CTRL, 32'h1);
    wait_power_state(POWER_OFF, 4000, "power off before a cancelled switch-on");
    while (rt_pwr_good) begin
      step(1);
    end
    regulator_on_delay = 120;
    reg_write(REG_CTRL, 32'h3);
    wait_power_state(POWER_WAIT_ON, 400, "switch-on with a slow regulator");
    reg_write(REG_CTRL, 32'h1);
    supply_seen = 0;
    start = cycle;
    while (!supply_seen && cycle - start < 1000) begin
      step(1);
      supply_seen = rt_pwr_good;
    end
    if (!supply_seen) begin
      fail("power: PWR_ON cleared in WAIT_ON and the switch-on was abandoned");
    end
    wait_power_state(POWER_OFF, 4000, "drain after a finished switch-on");
    reg_expect(REG_STATUS, 32'h0, 32'h0000_0700, "STATUS after a cancelled switch-on");
    regulator_on_delay = 20;
    reg_write(REG_CTRL, 32'h3);
    wait_tiles_on("power on after a cancelled switch-on");

    // Run the rest after power-up
    queue_rays(240, 60);
    wait_all_done(20000, "power after power-up");
    check_quiet("power");

    // Stop dispatch just after a ray is taken
    check_drain_cases();
  endtask

  task automatic test_power_faults();
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] nodes_before;
    longint start;
    int lost;
    bit request_low;

    watchdog_cycles = 40000;
    load_case("primary");
    first_reset(0);
    wait_tiles_on("power_faults");
    program_root();
    reg_write(REG_PWR_LIMIT, 32'd300);
    irq_mask = 3'b110;
    reg_write(REG_IRQ_EN, 32'h0000_0600);

    // The regulator never lets the supply fall
    regulator_ignore_off = 1;
    reg_write(REG_CTRL, 32'h1);
    wait_power_state(POWER_OFF, 1500, "off with a stuck regulator");
    reg_expect(REG_STATUS, 32'h0000_0200, 32'h0000_0700, "PWR_TIMEOUT after WAIT_OFF");
    if (!irq) begin
      fail("no irq on PWR_TIMEOUT from WAIT_OFF");
    end
    reg_write(REG_STATUS, 32'h0000_0200);
    reg_expect(REG_STATUS, 32'h0, 32'h0000_0700, "STATUS after clearing PWR_TIMEOUT");
    regulator_ignore_off = 0;
    while (rt_pwr_good) begin
      step(1);
    end
    step(10);
    note("power_faults: WAIT_OFF time limit checked");

    // The regulator never raises the supply
    regulator_ignore_on = 1;
    reg_write(REG_CTRL, 32'h3);
    step(20);
    wait_power_state(POWER_OFF, 1500, "on with a dead regulator");
    reg_expect(REG_STATUS, 32'h0000_0200, 32'h0000_0700, "PWR_TIMEOUT after WAIT_ON");
    reg_expect(REG_CTRL, 32'h1, 32'h3, "PWR_ON cleared by the WAIT_ON time limit");
    if (!irq) begin
      fail("no irq on PWR_TIMEOUT from WAIT_ON");
    end
    reg_write(REG_STATUS, 32'h0000_0200);
    regulator_ignore_on = 0;
    reg_write(REG_CTRL, 32'h3);
    wait_tiles_on("power_faults after WAIT_ON");
    note("power_faults: WAIT_ON time limit checked");

    // DRAIN cannot finish while results are held back
    queue_rays(0, 24);
    sink_hold = 1;
    while (rays_accepted < 24) begin
      step(4);
    end
    reg_write(REG_CTRL, 32'h1);
    start = cycle;
    do begin
      read_status(status);
    end while (!status[PWR_TIMEOUT_BIT] && cycle - start < 1500);
    if (!status[PWR_TIMEOUT_BIT] || status[2:0] != POWER_ON) begin
      fail($sformatf("DRAIN time limit: STATUS %h, expected PWR_TIMEOUT and ON", status));
    end
    reg_expect(REG_CTRL, 32'h3, 32'h3, "PWR_ON set again by the DRAIN time limit");
    if (!rt_pwr_req) begin
      fail("rt_pwr_req fell in DRAIN");
    end
    reg_write(REG_STATUS, 32'h0000_0200);
    sink_hold = 0;
    wait_all_done(8000, "power_faults drain");
    note("power_faults: DRAIN time limit checked");

    // Drop the supply while the tiles run, with answers still out dropped without a flag
    queue_rays(24, 80);
    while (results_seen < 40) begin
      step(4);
    end
    cache_hold = 1;
    regulator_drop = 1;
    note("power_faults: rt_pwr_good dropped while on, node answers held back");
    wait_power_state(POWER_OFF, 200, "supply lost");
    lost = lose_rays_in_flight();
    lost_results_allowed = 1;
    reg_expect(REG_STATUS, 32'h0000_0400, 32'h0000_0700, "PWR_LOST without BAD_TAG");
    reg_expect(REG_CTRL, 32'h1, 32'h3, "PWR_ON cleared by PWR_LOST");
    if (!irq) begin
      fail("no irq on PWR_LOST");
    end
    reg_write(REG_STATUS, 32'h0000_0400);
    reg_write(REG_CTRL, 32'h3);
    wait_tiles_on("power_faults after PWR_LOST");
    reg_read(REG_NODES_IN, nodes_before);

    // Release the old answers only once the tiles are back on. They must be dropped and credited
    // without a flag or a count, and no ray may be taken until the last of them is back.
    start = cycle;
    while (cache_pending != 0 && cycle - start < 2000) begin
      @(negedge clk);
      if (cycle - start == 100) begin
        note($sformatf("power_faults: %0d node answers from before the loss released", cache_pending));
        cache_hold = 0;
      end
      if (ray_in_valid && ray_in_ready) begin
        fail("power_faults: a ray taken while answers from before the supply loss were still due");
        break;
      end
    end

    // Hold new answers back while the counts are read
    cache_hold = 1;
    step(20);
    reg_expect(REG_NODES_IN, nodes_before, '1, "NODES_IN after the answers from before the loss");
    reg_expect(REG_STATUS, 32'h0000_000B, 32'h0000_070F, "ON without BAD_TAG after the old answers");
    reg_expect(REG_BAD_TAGS, 32'(bad_responses), '1, "BAD_TAGS after the old answers");
    cache_hold = 0;
    start = cycle;
    while ((triangle_pending != 0 || cache_pending != 0) && cycle - start < 2000) begin
      step(4);
    end
    lost = resend_lost_rays();
    lost_results_allowed = 0;
    note($sformatf("power_faults: %0d rays lost with the supply, sent again", lost));
    wait_all_done(12000, "power_faults after PWR_LOST");
    check_quiet("power_faults after PWR_LOST", 0);

    // Ask for power again while a slow regulator is still switching off, within the time limit
    reg_write(REG_PWR_LIMIT, 32'd2000);
    regulator_off_delay = 400;
    reg_write(REG_CTRL, 32'h1);
    while (rt_pwr_req) begin
      step(1);
    end
    queue_rays(104, 24);
    request_low = 1;
    fork
      reg_write(REG_CTRL, 32'h3);
      while (rt_pwr_good) begin
        @(negedge clk);
        if (rt_pwr_req) begin
          request_low = 0;
        end
        if (ray_in_ready) begin
          fail("ray_in_ready before the slow regulator let the supply fall");
          break;
        end
      end
    join
    note("power_faults: PWR_ON set again in WAIT_OFF, supply now low");
    if (!request_low) begin
      fail("rt_pwr_req raised again before rt_pwr_good fell");
    end
    read_status(status);
    if (status[3]) begin
      fail("tiles on while rt_pwr_good is low");
    end
    wait_tiles_on("power_faults after the slow switch-off");
    regulator_off_delay = 20;
    wait_all_done(8000, "power_faults slow regulator");

    // The supply falls during the tile reset, so the tiles never start
    reg_write(REG_CTRL, 32'h1);
    wait_power_state(POWER_OFF, 1500, "off before a loss in RESET");
    while (rt_pwr_good) begin
      step(1);
    end
    reg_write(REG_CTRL, 32'h3);
    wait_power_state(POWER_RESET, 400, "switch-on before a loss in RESET");
    regulator_drop = 1;
    note("power_faults: rt_pwr_good dropped in RESET");
    wait_power_state(POWER_OFF, 200, "supply lost in RESET");
    reg_expect(REG_STATUS, 32'h0000_0400, 32'h0000_070F, "PWR_LOST and OFF after a loss in RESET");
    reg_expect(REG_CTRL, 32'h1, 32'h3, "PWR_ON cleared by a loss in RESET");
    if (!irq) begin
      fail("no irq on PWR_LOST in RESET");
    end
    if (rt_pwr_req) begin
      fail("rt_pwr_req high in OFF after a loss in RESET");
    end
    reg_write(REG_STATUS, 32'h0000_0400);
    reg_write(REG_CTRL, 32'h3);
    wait_tiles_on("power_faults after a loss in RESET");

    // The supply falls in DRAIN with results held back. Rays are still in the array, so the
    // loss must be flagged as in ON for software to send them again.
    queue_rays(160, 24);
    sink_hold = 1;
    start = cycle;
    while (send_queue.size() != 0 && cycle - start < 2000) begin
      step(4);
    end
    if (send_queue.size() != 0) begin
      fail($sformatf("power_faults: %0d rays never taken before the loss in DRAIN", send_queue.size()));
    end
    reg_write(REG_CTRL, 32'h1);
    read_status(status);
    if (status[2:0] != POWER_DRAIN) begin
      fail($sformatf("power_faults: state %0d with results held after PWR_ON was cleared, expected DRAIN", status[2:0]));
    end
    regulator_drop = 1;
    note("power_faults: rt_pwr_good dropped in DRAIN");
    wait_power_state(POWER_OFF, 200, "supply lost in DRAIN");
    lost = lose_rays_in_flight();
    lost_results_allowed = 1;
    sink_hold = 0;
    reg_expect(REG_STATUS, 32'h0000_0400, 32'h0000_070F, "PWR_LOST and OFF after a loss in DRAIN");
    reg_expect(REG_CTRL, 32'h1, 32'h3, "PWR_ON cleared by a loss in DRAIN");
    if (!irq) begin
      fail("no irq on PWR_LOST in DRAIN");
    end
    reg_write(REG_STATUS, 32'h0000_0400);
    reg_write(REG_CTRL, 32'h3);
    wait_tiles_on("power_faults after a loss in DRAIN");
    start = cycle;
    while ((triangle_pending != 0 || cache_pending != 0) && cycle - start < 2000) begin
      step(4);
    end
    lost = resend_lost_rays();
    lost_results_allowed = 0;
    note($sformatf("power_faults: %0d rays lost in DRAIN, sent again", lost));
    wait_all_done(8000, "power_faults after a loss in DRAIN");

    // Test mode holds the supply request and isolation off
    check_quiet("power_faults before test mode", 0);

    checks_on = 0;
    rst_n = 0;
    cache_rst_n = 0;
    test_mode = 1;
    step(4);

    // Start the shift only once the synchronised reset holds the array, three
    // clk edges after rst_n falls. In the netlist the tile's ray_credit
    // register is a scan flop, and shifting sooner hands chain data to slot
    // credits that the dispatch still counts.
    scan_en = 1;
    step(4);
    for (int count = 0; count < 64; count++) begin
      scan_in = SCAN_CHAINS'({12{32'(count) * 32'h9E37_79B9}}) ^ {SCAN_CHAINS{count[0]}};
      @(negedge clk);
      if (!rt_pwr_req) begin
        fail("rt_pwr_req low in test_mode");
        break;
      end
      if ($isunknown(scan_out)) begin
        fail("scan_out unknown during shift");
        break;
      end
    end
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    step(2);
    lost = lose_rays_in_flight();
    first_reset(0);
    wait_tiles_on("power_faults after test mode");
    program_root();
    queue_rays(128, 32);
    wait_all_done(8000, "power_faults after test mode");
    check_quiet("power_faults");
  endtask

  // A ray taken just before dispatch stops

  // Build a case of rays that end at the root, whose node line is all zero
  function automatic void build_hollow_case();
    start_case("hollow", HOLLOW_ROOT);
    ray_count = HOLLOW_RAYS;
    hit_count = 0;
    for (int ray = 0; ray < HOLLOW_RAYS; ray++) begin
      ray_word[ray] = {16'(ray), 32'h4780_0000, 32'h0000_0000, {3{32'h3F80_0000}}, {3{32'h0000_0000}}};
      hit_index[ray] = '0;
      expected_result[ray] = {16'(ray), 2'b00, 32'h0, 14'h0};
      ray_state[ray] = RAY_IDLE;
      copies_open[ray] = 0;
      copies_in_flight[ray] = 0;
    end
  endfunction

  // Offer one ray to an idle array and have CTRL written so that the write is accepted offset
  // cycles after the edge that takes the ray. The ray is taken two edges after it is first offered,
  // and a write presented at an edge is accepted at the next clk_axi edge, so the phase of the offer
  // and the edge at which the write starts set the offset.
  task automatic take_then_write(input int ray, input int offset, input logic [31:0] value,
                                 output longint ray_cycle, output longint write_cycle);
    logic [1:0] response;
    longint start;

    ray_cycle = -1;
    write_cycle = -1;
    wait_phase(offset == 2);
    queue_rays(ray, 1);
    start = cycle;
    while (!(ray_in_valid && ray_in_ready) && cycle - start < 100) begin
      step(1);
    end
    if (!(ray_in_valid && ray_in_ready)) begin
      fail($sformatf("ray %0d on offer to an idle array was not taken within 100 cycles", ray));
      return;
    end

    // Start the write at the edge that takes the ray, or one edge later for an offset of 3
    if (offset == 3) begin
      step(1);
    end
    u_axi.write_request(REG_CTRL, value, 1);
    write_cycle = u_axi.write_accept_cycle;
    u_axi.write_response(response);
    ray_cycle = last_ray_accept_cycle;
    if (response != 2'b00) begin
      fail($sformatf("write of %h to CTRL: response %b", value, response));
    end
    if (write_cycle - ray_cycle != offset) begin
      fail($sformatf("bench: CTRL written %0d cycles after ray %0d was taken, not %0d", write_cycle - ray_cycle, ray, offset));
    end
  endtask

  // Wait for rt_pwr_req to fall after PWR_ON was cleared, noting when a ray's result arrives
  task automatic wait_request_low(input int ray, input string what, output longint result_cycle, output longint low_cycle);
    longint start;
    start = cycle;
    result_cycle = ray_state[ray] == RAY_DONE ? cycle : -1;
    while (rt_pwr_req && cycle - start < 2000) begin
      @(negedge clk);
      if (result_cycle < 0 && ray_state[ray] == RAY_DONE) begin
        result_cycle = cycle;
      end
    end
    low_cycle = cycle;
    if (rt_pwr_req) begin
      fail($sformatf("%s: rt_pwr_req still high 2000 cycles after PWR_ON was cleared", what));
    end
  endtask

  // Check the registers once a switch-off has ended: OFF, array idle, no flag and every ray returned
  task automatic check_switched_off(input string what);
    logic [31:0] status;
    logic [31:0] done_count;
    int taken;

    wait_power_state(POWER_OFF, 400, what);
    read_status(status);
    reg_read(REG_RAYS_DONE, done_count);
    taken = rays_in_flight();
    if ((status & 32'h0000_071F) != 32'h0000_0010 || done_count != 32'(results_seen) || taken != 0) begin
      fail($sformatf("%s: STATUS %h and RAYS_DONE %0d in OFF with %0d rays taken and not returned, expected STATUS 010 and RAYS_DONE %0d",
                     what, status, done_count, taken, results_seen + taken));
    end
  endtask

  // Switch the tiles on again and let any ray still held finish
  task automatic switch_on_again(input string what);
    reg_write(REG_CTRL, 32'h3);
    wait_tiles_on(what);
    wait_all_done(4000, what);
    check_quiet(what);
  endtask

  // Clear PWR_ON one to three cycles after a ray is taken, with every partner ready
  task automatic drain_after_take(input int ray, input int offset);
    string what;
    longint ray_cycle;
    longint write_cycle;
    longint result_cycle;
    longint low_cycle;

    what = $sformatf("drain, PWR_ON cleared %0d cycles after ray %0d was taken", offset, ray);
    take_then_write(ray, offset, 32'h1, ray_cycle, write_cycle);
    wait_request_low(ray, what, result_cycle, low_cycle);
    note($sformatf("%s: taken at cycle %0d, CTRL written at %0d, result at %0d, rt_pwr_req low at %0d",
                   what, ray_cycle, write_cycle, result_cycle, low_cycle));
    check_switched_off(what);
    switch_on_again(what);
  endtask

  // Set DISPATCH_EN and clear PWR_ON in one write while a ray waits on ray_in. The ray may be taken in
  // the first cycle of DRAIN, and must then have its result before rt_pwr_req falls.
  task automatic drain_first_cycle(input int ray);
    string what;
    longint result_cycle;
    longint low_cycle;

    what = $sformatf("drain with ray %0d waiting as DISPATCH_EN is set", ray);
    reg_write(REG_CTRL, 32'h2);
    queue_rays(ray, 1);
    step(20);
    if (ray_state[ray] != RAY_QUEUED || !ray_in_valid) begin
      fail($sformatf("%s: the ray was taken or not offered with DISPATCH_EN clear", what));
    end
    reg_write(REG_CTRL, 32'h1);
    wait_request_low(ray, what, result_cycle, low_cycle);
    if (ray_state[ray] == RAY_QUEUED) begin
      note($sformatf("%s: the ray was left on ray_in, rt_pwr_req low at %0d", what, low_cycle));
    end else begin
      note($sformatf("%s: taken at cycle %0d, result at %0d, rt_pwr_req low at %0d",
                     what, last_ray_accept_cycle, result_cycle, low_cycle));
    end
    check_switched_off(what);
    switch_on_again(what);
  endtask

  // Clear DISPATCH_EN one to three cycles after a ray is taken. The ray must still go to the tile
  // after the last one served and come back, and the next ray after DISPATCH_EN is set again must go
  // to the tile after that.
  task automatic dispatch_stop_after_take(input int ray, input int offset);
    string what;
    logic [31:0] status;
    logic [31:0] done_count;
    logic [TILE_W-1:0] served;
    logic [TILE_W-1:0] ray_tile;
    longint ray_cycle;
    longint write_cycle;
    longint requests_before;

    what = $sformatf("DISPATCH_EN cleared %0d cycles after ray %0d was taken", offset, ray);
    served = request_tile;
    requests_before = node_requests;
    take_then_write(ray, offset, 32'h2, ray_cycle, write_cycle);

    // Wait a bounded time for the result with DISPATCH_EN still clear
    while (ray_state[ray] != RAY_DONE && cycle - ray_cycle < LONE_RAY_CYCLES) begin
      step(1);
    end
    step(8);
    read_status(status);
    if (ray_state[ray] != RAY_DONE) begin
      fail($sformatf("%s: no result within %0d cycles, STATUS %h", what, LONE_RAY_CYCLES, status));
    end else begin
      reg_read(REG_RAYS_DONE, done_count);
      if ((status & 32'h0000_071F) != 32'h0000_001B || done_count != 32'(results_seen)) begin
        fail($sformatf("%s: STATUS %h and RAYS_DONE %0d once the result was out, expected STATUS 01B and RAYS_DONE %0d",
                       what, status, done_count, results_seen));
      end
    end

    // Set DISPATCH_EN again, and let the ray finish if it is still held
    reg_write(REG_CTRL, 32'h3);
    wait_all_done(2000, what);
    ray_tile = request_tile;
    if (node_requests != requests_before + 1 || ray_tile != served + 1'b1) begin
      fail($sformatf("%s: the ray went to tile %0d with %0d node requests, expected one from tile %0d after tile %0d",
                     what, ray_tile, node_requests - requests_before, served + 1'b1, served));
    end

    // Send the next ray with DISPATCH_EN set
    queue_rays(ray + 1, 1);
    wait_all_done(2000, what);
    if (request_tile != ray_tile + 1'b1) begin
      fail($sformatf("%s: the next ray went to tile %0d, expected tile %0d after tile %0d",
                     what, request_tile, ray_tile + 1'b1, ray_tile));
    end
    note($sformatf("%s: taken at cycle %0d, CTRL written at %0d, sent to tile %0d, the next ray to tile %0d",
                   what, ray_cycle, write_cycle, ray_tile, request_tile));
    check_quiet(what);
  endtask

  // Run the three cases on lone rays, from an idle array with the tiles on
  task automatic check_drain_cases();
    int ray;

    // Refuse a part that names no case, which would otherwise pass without a check
    if (drain_part != "" && drain_part != "held" && drain_part != "first_cycle" && drain_part != "dispatch_en") begin
      fail($sformatf("no drain case named %s", drain_part));
      return;
    end

    build_hollow_case();
    program_root();
    note($sformatf("drain cases: %0d rays with root %h, which has no valid child", ray_count, root_line));

    // Serve one ray first, so that the last tile served is known
    queue_rays(0, 1);
    wait_all_done(2000, "drain cases first ray");
    note($sformatf("drain cases: first ray served by tile %0d", request_tile));
    ray = 1;

    if (drain_part == "" || drain_part == "held") begin
      for (int offset = 1; offset <= 3; offset++) begin
        drain_after_take(ray, offset);
        ray++;
      end
    end
    if (drain_part == "" || drain_part == "first_cycle") begin
      drain_first_cycle(ray);
      ray++;
    end
    if (drain_part == "" || drain_part == "dispatch_en") begin
      for (int offset = 1; offset <= 3; offset++) begin
        dispatch_stop_after_take(ray, offset);
        ray += 2;
      end
    end
  endtask

  task automatic test_drain_held();
    watchdog_cycles = 20000;
    first_reset(0);
    wait_tiles_on("drain_held");
    check_drain_cases();
  endtask

  task automatic test_deep();
    watchdog_cycles = 60000;
    load_case("deep16");
    first_reset(0);
    wait_tiles_on("deep");
    run_case("deep16", 10000, 128);
    run_case("deep17", 10000, 0);

    // Give every slot a ray that overflows its stack and restarts
    triangle_latency_min = 1;
    triangle_latency_max = 4;
    run_case("overflow", 20000, TILES * SLOTS);
  endtask

  task automatic test_leafheavy();
    watchdog_cycles = 40000;
    load_case("leafheavy");
    triangle_latency_min = 8;
    triangle_latency_max = 40;
    triangle_ready_pct = 60;
    first_reset(0);
    wait_tiles_on("leafheavy");
    run_case("leafheavy", 20000, ray_limit > 0 ? ray_limit : 40);
  endtask

  task automatic test_backpressure();
    logic [31:0] status;

    watchdog_cycles = 50000;
    load_case("primary");
    cache_ready_pct = 70;
    cache_stall_permille = 10;
    cache_stall_max = 120;
    triangle_ready_pct = 70;
    triangle_stall_permille = 10;
    triangle_stall_max = 120;
    sink_ready_pct = 60;
    sink_stall_permille = 10;
    sink_stall_max = 200;
    first_reset(0);
    wait_tiles_on("backpressure");
    program_root();
    queue_rays(0, 120);
    while (rays_accepted < 32) begin
      step(4);
    end
    read_status(status);
    if (status[4] || !status[3] || status[2:0] != POWER_ON) begin
      fail($sformatf("backpressure: STATUS %h with rays in the array, expected ON, tiles on and not idle", status));
    end
    wait_all_done(30000, "backpressure");
    check_quiet("backpressure");

    // Return results one at a time with long gaps, so idle tiles stop their clocks between credits
    cache_ready_pct = 100;
    cache_stall_permille = 0;
    triangle_ready_pct = 100;
    triangle_stall_permille = 0;
    sink_stall_permille = 0;
    sink_ready_pct = 100;
    for (int batch = 0; batch < 6; batch++) begin
      sink_hold = 1;
      queue_rays(120 + batch * 16, 16);
      while (rays_accepted < 120 + (batch + 1) * 16 || cache_pending != 0 || triangle_pending != 0) begin
        step(4);
      end
      step(100);
      while (rays_open() > 0) begin
        @(negedge clk);
        if (result_valid) begin
          sink_hold = 0;
          @(negedge clk);
          sink_hold = 1;
          step(24);
        end
      end
    end
    sink_hold = 0;
    note("backpressure: results returned one by one with idle gaps");
    check_quiet("backpressure idle gaps");
  endtask

  task automatic test_tags();
    logic [31:0] status;
    int injected;
    longint next_injection;

    watchdog_cycles = 40000;
    load_case("primids");
    first_reset(0);
    wait_tiles_on("tags");
    program_root();
    irq_mask = 3'b001;
    reg_write(REG_IRQ_EN, 32'h0000_0100);

    // One-column bursts and bad tags in traffic, with second copies of some rays under the same ids
    cache_burst = 1;
    queue_rays(0, ray_count);
    queue_copies(0, 40);
    injected = 0;
    next_injection = cycle + 100;
    while (rays_open() > 0) begin
      step(1);
      if (cycle >= next_injection && injected < 12) begin
        if (injected % 2 == 0) begin
          inject_tags.push_back(8'(injected * 37) | 8'h01);
        end else begin
          inject_tags.push_back({3'(injected), 4'hF, 1'b0});
        end
        injected++;
        next_injection = cycle + 150;
      end
      if (cycle > 30000) begin
        break;
      end
    end
    wait_all_done(20000, "tags primids");
    cache_burst = 0;

    // Bad tags for slots with nothing outstanding, while the array is idle
    check_quiet("tags primids");
    inject_tags.push_back({3'd2, 4'd1, 1'b0});
    inject_tags.push_back({3'd7, 4'd0, 1'b0});
    step(40);
    reg_expect(REG_BAD_TAGS, 32'(bad_responses), '1, "BAD_TAGS after idle bad tags");
    read_status(status);
    if (!status[BAD_TAG_BIT] || !irq) begin
      fail($sformatf("STATUS %h irq %b after bad tags, expected BAD_TAG and irq", status, irq));
    end
    reg_write(REG_STATUS, 32'h0000_0100);
    reg_expect(REG_STATUS, 32'h0, 32'h0000_0100, "BAD_TAG cleared");
    step(6);
    if (irq) begin
      fail("irq after BAD_TAG was cleared");
    end
    reg_write(REG_IRQ_EN, 32'h0);
    irq_mask = 0;
    note($sformatf("tags: %0d bad tags dropped and counted", bad_responses));

    // Hit returns that no leaf request asked for are dropped without a flag
    inject_hits.push_back({1'b0, 3'd3, 4'd2, 7'd0, 1'b1, 32'h3C00_0000, 32'h0000_0005});
    inject_hits.push_back({1'b0, 3'd6, 4'd7, 7'd0, 1'b0, 64'h0});
    step(40);
    if (inject_hits.size() != 0 || hit_ret_valid) begin
      fail("hit returns with no leaf request outstanding were not taken");
    end
    reg_expect(REG_STATUS, 32'h0, 32'h0000_0700, "STATUS after stray hit returns");
    reg_expect(REG_BAD_TAGS, 32'(bad_responses), '1, "BAD_TAGS after stray hit returns");

    // Axis-parallel rays
    run_case("parallel", 12000, 0);
  endtask

  // Box vectors through the ports

  function automatic int unsigned box_draw();
    box_random = next_random(box_random);
    return box_random;
  endfunction

  // Read the vector file once and count its lines
  task automatic load_box_vectors();
    int file;
    string line;
    file = $fopen(box_file, "r");
    if (file == 0) begin
      fail($sformatf("no vector file %s", box_file));
      return;
    end
    box_vector_count = 0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() > 100 && line.substr(0, 1) != "//") begin
        box_vector_count++;
      end
    end
    $fclose(file);
    $readmemh(box_file, box_vector, 0, box_vector_count - 1);
    note($sformatf("box vectors: %0d in %s", box_vector_count, box_file));
  endtask

  // Lowest and highest positive normal distance within the ray's interval
  function automatic logic [31:0] box_lowest_t(logic [31:0] tmin);
    return (tmin[31] || tmin < 32'h0080_0000) ? 32'h0080_0000 : tmin;
  endfunction

  function automatic logic [31:0] box_highest_t(logic [31:0] tmax);
    return tmax > 32'h7F7F_FFFF ? 32'h7F7F_FFFF : tmax;
  endfunction

  // Draw a hit distance near the last one, so that low bits of t decide the closest hit
  function automatic logic [31:0] box_hit_t(logic [31:0] low, logic [31:0] high, logic [31:0] near, bit first_hit);
    longint value;
    if (first_hit || box_draw() % 4 == 0) begin
      return low + 32'(longint'(box_draw()) % (longint'(high) - longint'(low) + 1));
    end
    if (box_draw() % 3 == 0) begin
      return near;
    end
    value = longint'(near) + longint'(box_draw() % 4) * (longint'(1) << (box_draw() % 14))
                           - longint'(box_draw() % 2) * (longint'(1) << (box_draw() % 14));
    if (value < longint'(low) || value > longint'(high)) begin
      return near;
    end
    return 32'(value);
  endfunction

  // Build the case: one ray for each vector and repeat, its node with every child turned into a
  // leaf, and hits for some of the leaves. The expected result is the closest hit among the
  // children that the vector's mask hits.
  function automatic void build_box_case(int first, int offset, int count, int repeat_count);
    logic [BOX_W-1:0] entry;
    logic [NODE_W-1:0] node;
    logic [31:0] tmin;
    logic [31:0] tmax;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] t;
    logic [31:0] near;
    logic [31:0] primitive_id;
    logic [31:0] best_t;
    logic [31:0] best_primitive;
    logic [3:0] leaf_count;
    bit found;
    bit any_hit;
    int lines;

    start_case("box_test", BOX_ROOT);
    ray_count = count;
    lines = 0;

    for (int ray = 0; ray < count; ray++) begin
      entry = box_vector[first + (offset + ray) / repeat_count];
      node = entry[511:0];
      tmin = entry[735:704];
      tmax = entry[767:736];
      low = box_lowest_t(tmin);
      high = box_highest_t(tmax);
      ray_word[ray] = {16'(ray), entry[767:512]};
      ray_state[ray] = RAY_IDLE;
      copies_open[ray] = 0;
      copies_in_flight[ray] = 0;
      box_mask[ray] = entry[771:768];
      box_leaves[ray] = '0;
      box_root_seen[ray] = 0;

      // Turn each child into a leaf of its own primitives, keeping its valid bit
      found = 0;
      any_hit = 0;
      best_t = '0;
      best_primitive = '0;
      near = low;
      hit_index[ray] = {32'(lines), 16'd0};
      for (int child = 0; child < 4; child++) begin
        leaf_count = 4'(1 + box_draw() % 15);
        box_leaf_first[ray][child] = {12'(box_draw()), 12'(ray), 2'(child), 6'd0};
        node[312 + 48 * child +: 48] = {3'd0, node[312 + 48 * child + 44], leaf_count, 8'd0, box_leaf_first[ray][child]};
        leaf_pointer[{leaf_count, box_leaf_first[ray][child]}] = 1;

        // Hits inside the ray's interval only, for the triangle model to answer with
        if (!tmax[31] && low <= high) begin
          for (int hit = 0; hit < 2; hit++) begin
            if (box_draw() % 3 != 0) begin
              primitive_id = box_leaf_first[ray][child] + 32'(box_draw() % leaf_count);
              t = box_hit_t(low, high, near, !any_hit);
              near = t;
              any_hit = 1;
              hit_word[lines] = {16'(ray), primitive_id, t};
              lines++;
              if (box_mask[ray][child] && (!found || t < best_t || (t == best_t && primitive_id < best_primitive))) begin
                found = 1;
                best_t = t;
                best_primitive = primitive_id;
              end
            end
          end
        end
      end
      hit_index[ray][15:0] = 16'(lines - int'(hit_index[ray][47:16]));
      box_node[ray] = node;
      expected_result[ray] = {16'(ray), found ? 2'b01 : 2'b00, found ? best_primitive : 32'd0, 14'd0};
    end
    hit_count = lines;
  endfunction

  // Send the vectors first to first + total - 1, each repeat times in a row, one case of at most
  // MAX_RAYS rays at a time. The array is reset first, so that the dispatcher's round robin starts
  // at tile 0 and ray k goes to tile k mod TILES. A ray is sent only once the ray TILES before it
  // has asked for its root, so each tile owes at most one root request at a time.
  task automatic run_boxes(input int first, input int total, input int repeat_count);
    int count;
    int done_rays;
    int wrong;
    longint start;

    if (box_vector_count == 0) begin
      load_box_vectors();
    end
    if (first + total > box_vector_count) begin
      total = box_vector_count - first;
    end
    total = total * repeat_count;
    done_rays = 0;
    box_random = seed ^ 32'h2b0c_5e71;
    watchdog_cycles = cycle + 5000 + longint'(total) * 12;
    while (done_rays < total) begin
      count = total - done_rays > MAX_RAYS ? MAX_RAYS : total - done_rays;
      build_box_case(first, done_rays, count, repeat_count);
      first_reset(0);
      wait_tiles_on("box vectors");
      program_root();
      box_pass = 1;
      note($sformatf("box vectors %0d to %0d, %0d rays, %0d hits", first + done_rays / repeat_count,
                     first + (done_rays + count - 1) / repeat_count, count, hit_count));

      for (int ray = 0; ray < count; ray++) begin
        start = cycle;
        while (ray >= TILES && !box_root_seen[ray - TILES] && ray_state[ray - TILES] != RAY_DONE) begin
          step(1);
          if (cycle - start > 2000) begin
            fail($sformatf("box ray %0d never asked for its root", ray - TILES));
            break;
          end
        end
        box_tile_rays[ray % TILES].push_back(ray);
        queue_rays(ray, 1);
      end
      wait_all_done(20000, "box vectors");
      check_quiet("box vectors");

      // Compare the leaves asked for with each vector's mask
      wrong = 0;
      for (int ray = 0; ray < count; ray++) begin
        if (box_leaves[ray] != box_mask[ray]) begin
          if (wrong < 4) begin
            fail($sformatf("box vector %0d in tile %0d: leaves %b asked for, mask %b expected",
                           first + (done_rays + ray) / repeat_count, ray % TILES, box_leaves[ray], box_mask[ray]));
          end
          wrong++;
        end
      end
      box_pass = 0;
      note($sformatf("box vectors: %0d of %0d masks differ", wrong, count));
      done_rays += count;
    end
  endtask

  // Print the verdict and stop
  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      note($sformatf("test %s done", test_name));
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endtask

  initial begin
    test_name = "workload";
    seed = 1;
    ray_limit = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rays=%d", ray_limit));
    box_first = 0;
    box_count = 0;
    box_vector_count = 0;
    void'($value$plusargs("box_first=%d", box_first));
    void'($value$plusargs("box_count=%d", box_count));
    box_file = BOX_FILE;
    box_repeat = 1;
    void'($value$plusargs("box_vectors=%s", box_file));
    void'($value$plusargs("box_repeat=%d", box_repeat));
    drain_part = "";
    void'($value$plusargs("drain_part=%s", drain_part));
    default_settings();
    checks_on = 0;
    lost_results_allowed = 0;
    irq_mask = 0;
    rays_accepted = 0;
    last_ray_accept_cycle = 0;
    clear_counts();
    rst_n = 0;
    cache_rst_n = 0;
    s_axi_aresetn = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    $display("test %s, seed %0d, clk period %0.4f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "registers": test_registers();
      "reset": test_reset();
      "credits": test_credits();
      "axi_reset": test_axi_reset();
      "power": test_power();
      "power_faults": test_power_faults();
      "drain_held": test_drain_held();
      "deep": test_deep();
      "leafheavy": test_leafheavy();
      "backpressure": test_backpressure();
      "tags": test_tags();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    if (box_count > 0) begin
      run_boxes(box_first, box_count, box_repeat);
    end
    finish_run();
  end

endmodule
