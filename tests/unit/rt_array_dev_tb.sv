// rt_array developer bench
`timescale 1ns/1ps

module rt_array_dev_tb;

  import rt_pkg::*;

  localparam int MAX_RAYS = 4096;

  // Clock, phase and resets
  logic clk = 0;
  logic rst_n = 0;
  logic s_axi_aresetn = 0;
  logic s_axi_clk_en = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    s_axi_clk_en <= ~s_axi_clk_en;
  end

  // The array registers s_axi_clk_en once before its clock gate, so clk_axi
  // rises two clk edges after the cycle in which s_axi_clk_en is high.
  // The master's tasks read the ports as sampled at the edge, before the array updates them.
  event axi_tick;
  logic clk_en_delayed = 0;
  logic sampled_awready;
  logic sampled_wready;
  logic sampled_bvalid;
  logic [1:0] sampled_bresp;
  logic sampled_arready;
  logic sampled_rvalid;
  logic [31:0] sampled_rdata;
  logic [1:0] sampled_rresp;

  always @(posedge clk) begin
    clk_en_delayed <= s_axi_clk_en;
    if (clk_en_delayed) begin
      sampled_awready = s_axi_awready;
      sampled_wready = s_axi_wready;
      sampled_bvalid = s_axi_bvalid;
      sampled_bresp = s_axi_bresp;
      sampled_arready = s_axi_arready;
      sampled_rvalid = s_axi_rvalid;
      sampled_rdata = s_axi_rdata;
      sampled_rresp = s_axi_rresp;
      -> axi_tick;
    end
  end

  // Ports
  logic node_req_valid;
  logic node_req_ready = 0;
  logic [47:0] node_req_data;
  logic node_rsp_valid = 0;
  logic [7:0] node_rsp_tag = '0;
  logic [NODE_W-1:0] node_rsp_data = '0;
  logic node_rsp_credit;
  logic ray_in_valid = 0;
  logic ray_in_ready;
  logic [RAY_W-1:0] ray_in_data = '0;
  logic result_valid;
  logic result_ready = 0;
  logic [RESULT_W-1:0] result_data;
  logic leaf_req_valid;
  logic leaf_req_ready = 0;
  logic [LEAF_W-1:0] leaf_req_data;
  logic hit_ret_valid = 0;
  logic hit_ret_ready;
  logic [HIT_W-1:0] hit_ret_data = '0;
  logic s_axi_awvalid = 0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic irq;
  logic rt_pwr_req;
  logic rt_pwr_good = 0;

  rt_array dut (.*);

  // Run settings
  string test_name;
  int seed;
  int errors = 0;
  longint cycle = 0;
  int ready_pct = 70;
  bit checks_on = 1;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic int chance(int pct);
    return ($urandom % 100) < pct;
  endfunction

  task automatic fail(string text);
    errors++;
    $display("DEV FAIL cycle %0d: %s", cycle, text);
    if (errors > 10) begin
      $display("DEV FAIL too many errors");
      $finish;
    end
  endtask

  // Regulator: follows rt_pwr_req after a delay, unless told to ignore it
  int regulator_delay = 20;
  bit regulator_ignore_on = 0;
  bit regulator_ignore_off = 0;
  int regulator_count = 0;

  always @(posedge clk) begin
    if (rt_pwr_req != rt_pwr_good && !(rt_pwr_req && regulator_ignore_on) && !(!rt_pwr_req && regulator_ignore_off)) begin
      regulator_count <= regulator_count + 1;
      if (regulator_count >= regulator_delay) begin
        rt_pwr_good <= rt_pwr_req;
        regulator_count <= 0;
      end
    end else begin
      regulator_count <= 0;
    end
  end

  // Cache model with credits, random latency and any order. The line is echoed in the node's low bits.
  int cache_credits = 0;
  bit cache_pending [256];
  longint cache_due [256];
  logic [39:0] cache_line [256];
  int node_responses = 0;
  int node_requests = 0;
  int cache_spread = 12;
  logic [7:0] inject_tag [$];

  always @(posedge clk) begin
    automatic int picks [$];
    automatic int pick;
    if (!rst_n) begin
      cache_credits = 0;
      foreach (cache_pending[tag]) cache_pending[tag] = 0;
      node_req_ready <= 0;
      node_rsp_valid <= 0;
    end else begin
      if (node_rsp_credit) begin
        cache_credits++;
        if (cache_credits > NRSP_DEPTH) fail("cache holds more than NRSP_DEPTH credits");
      end
      if (node_req_valid && node_req_ready) begin
        node_requests++;
        if (node_req_data[40]) fail("node tag with bit 0 set");
        if (cache_pending[node_req_data[47:40]]) fail($sformatf("node tag %h reused", node_req_data[47:40]));
        cache_pending[node_req_data[47:40]] = 1;
        cache_due[node_req_data[47:40]] = cycle + 2 + $urandom % cache_spread;
        cache_line[node_req_data[47:40]] = node_req_data[39:0];
      end
      node_rsp_valid <= 0;
      if (cache_credits > 0 && inject_tag.size() > 0) begin
        node_rsp_valid <= 1;
        node_rsp_tag <= inject_tag.pop_front();
        node_rsp_data <= '1;
        cache_credits--;
      end else if (cache_credits > 0) begin
        for (int tag = 0; tag < 256; tag++) begin
          if (cache_pending[tag] && cache_due[tag] <= cycle) picks.push_back(tag);
        end
        if (picks.size() > 0 && chance(90)) begin
          pick = picks[$urandom % picks.size()];
          cache_pending[pick] = 0;
          node_rsp_valid <= 1;
          node_rsp_tag <= 8'(pick);
          node_rsp_data <= {472'd0, cache_line[pick]};
          cache_credits--;
          node_responses++;
        end
      end
      node_req_ready <= chance(ready_pct);
    end
  end

  // Node response latency from the port to the tile pin, in clk edges
  longint response_cycle [256];
  int latency_count [16];
  int node_deliveries = 0;

  always @(posedge clk) begin
    automatic logic [7:0] tag;
    automatic int latency;
    if (rst_n && node_rsp_valid) begin
      response_cycle[node_rsp_tag] = cycle;
    end
    for (int tile = 0; tile < TILES; tile++) begin
      if (dut.node_tile_valid[tile]) begin
        tag = {3'(tile), dut.node_pair_slot[(tile % (TILES / 2)) / 2], 1'b0};
        latency = int'(cycle - response_cycle[tag]);
        latency_count[latency < 15 ? latency : 15]++;
        node_deliveries++;
        if (latency < 2) fail($sformatf("node for tag %h at the tile %0d cycles after the port", tag, latency));
      end
    end
  end

  // Bad tags taken back from the bus register and from the buffer
  int bad_on_bus = 0;
  int bad_in_buffer = 0;

  always @(posedge clk) begin
    if (rst_n && dut.u_node_rsp_dist.bus_valid_q && !dut.u_node_rsp_dist.bus_live) bad_on_bus++;
    if (rst_n && dut.u_node_rsp_buf.kill != 0) bad_in_buffer++;
  end

  // Triangle unit: one hit per leaf request, any order
  typedef struct {
    logic [79:0] hit;
    longint due;
  } hit_t;
  hit_t hit_queue [$];
  int leaf_requests = 0;

  always @(posedge clk) begin
    automatic hit_t entry;
    automatic int index;
    if (!rst_n) begin
      hit_queue.delete();
      leaf_req_ready <= 0;
      hit_ret_valid <= 0;
    end else begin
      if (leaf_req_valid && leaf_req_ready) begin
        leaf_requests++;
        if (leaf_req_data[40:36] != 0) fail("leaf request bits 40:36 not zero");
        entry.hit = {1'b0, leaf_req_data[47:45], leaf_req_data[44:41], 7'd0, 1'(chance(60)), 32'(leaf_requests), leaf_req_data[31:0]};
        entry.due = cycle + 1 + $urandom % 8;
        hit_queue.push_back(entry);
      end
      if (hit_ret_valid && hit_ret_ready) begin
        hit_ret_valid <= 0;
      end
      if (!(hit_ret_valid && !hit_ret_ready) && hit_queue.size() > 0) begin
        index = $urandom % hit_queue.size();
        if (hit_queue[index].due <= cycle && chance(80)) begin
          hit_ret_valid <= 1;
          hit_ret_data <= hit_queue[index].hit;
          hit_queue.delete(index);
        end else begin
          hit_ret_valid <= 0;
        end
      end
      leaf_req_ready <= chance(ready_pct);
    end
  end

  // Ray source and result sink
  int rays_to_send = 0;
  int rays_issued = 0;
  int results = 0;
  int result_count [MAX_RAYS];

  always @(posedge clk) begin
    if (!rst_n) begin
      ray_in_valid <= 0;
      result_ready <= 0;
    end else begin
      if (ray_in_valid && ray_in_ready) begin
        ray_in_valid <= 0;
      end
      if ((!ray_in_valid || ray_in_ready) && rays_issued < rays_to_send && chance(60)) begin
        ray_in_valid <= 1;
        ray_in_data <= {16'(rays_issued), 29'd0, 3'($urandom), 29'd0, 3'($urandom), 64'($urandom), 64'($urandom), 64'($urandom)};
        rays_issued++;
      end
      if (result_valid && result_ready) begin
        results++;
        if (result_data[13:0] != 0) fail("result low bits not zero");
        result_count[int'(result_data[63:48]) % MAX_RAYS]++;
        if (checks_on && result_count[int'(result_data[63:48]) % MAX_RAYS] > 1) fail($sformatf("second result for ray %0d", result_data[63:48]));
      end
      result_ready <= chance(ready_pct);
    end
  end

  // AXI4-Lite master on clk_axi edges
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    @(axi_tick);
    s_axi_awvalid <= 1;
    s_axi_awaddr <= address;
    s_axi_wvalid <= 1;
    s_axi_wdata <= data;
    do @(axi_tick); while (!(sampled_awready && sampled_wready));
    s_axi_awvalid <= 0;
    s_axi_wvalid <= 0;
    s_axi_bready <= 1;
    do @(axi_tick); while (!sampled_bvalid);
    response = sampled_bresp;
    s_axi_bready <= 0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    @(axi_tick);
    s_axi_arvalid <= 1;
    s_axi_araddr <= address;
    do @(axi_tick); while (!sampled_arready);
    s_axi_arvalid <= 0;
    s_axi_rready <= 1;
    do @(axi_tick); while (!sampled_rvalid);
    data = sampled_rdata;
    response = sampled_rresp;
    s_axi_rready <= 0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value, input logic [1:0] want);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if ((data & mask) !== value || response !== want) begin
      fail($sformatf("read %h gave %h resp %0d, expected %h resp %0d under mask %h", address, data, response, value, want, mask));
    end
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== 2'b00) fail($sformatf("write %h gave resp %0d", address, response));
  endtask

  task automatic wait_state(input int state, input int limit);
    logic [31:0] data;
    logic [1:0] response;
    for (int tries = 0; tries < limit; tries++) begin
      axi_read(12'h00C, data, response);
      if (int'(data[2:0]) == state) return;
      repeat (8) @(posedge clk);
    end
    fail($sformatf("power state %0d not reached", state));
  endtask

  task automatic wait_results(input int limit);
    for (int count = 0; count < limit && results < rays_to_send; count++) @(posedge clk);
    if (results < rays_to_send) fail($sformatf("%0d results of %0d after %0d cycles", results, rays_to_send, limit));
  endtask

  int results_before_loss = 0;

  task automatic start_array();
    rst_n <= 0;
    s_axi_aresetn <= 0;
    repeat (8) @(posedge clk);
    rst_n <= 1;
    s_axi_aresetn <= 1;
    wait_state(3, 200);
  endtask

  function automatic int done_in_range(input int first, input int last);
    int done = 0;
    for (int id = first; id < last; id++) begin
      if (result_count[id % MAX_RAYS] != 0) done++;
    end
    return done;
  endfunction

  task automatic check_all_rays(input int first, input int last);
    for (int id = first; id < last; id++) begin
      if (result_count[id % MAX_RAYS] != 1) fail($sformatf("ray %0d has %0d results", id, result_count[id % MAX_RAYS]));
    end
  endtask

  // Tests
  initial begin
    logic [31:0] data;
    logic [1:0] response;
    int first_ray;

    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("ready=%d", ready_pct)) ready_pct = 70;
    void'($urandom(seed));
    foreach (result_count[index]) result_count[index] = 0;
    $display("DEV test %s seed %0d", test_name, seed);

    start_array();
    $display("DEV array on at cycle %0d", cycle);

    case (test_name)
      "latency": begin
        cache_spread = 40;
        rays_to_send = 60;
        wait_results(40000);
        check_all_rays(0, 60);
        $display("DEV %0d nodes delivered, latency histogram (cycles: count) 2: %0d, 3: %0d, 4: %0d, 5 and more: %0d",
                 node_deliveries, latency_count[2], latency_count[3], latency_count[4],
                 node_deliveries - latency_count[2] - latency_count[3] - latency_count[4]);
        if (node_deliveries != node_responses) fail($sformatf("%0d nodes delivered for %0d responses", node_deliveries, node_responses));
        if (latency_count[2] * 10 < node_deliveries * 9) fail("fewer than 90% of sparse responses took the two-cycle path");
      end

      "basic": begin
        rays_to_send = 300;
        wait_results(20000);
        check_all_rays(0, 300);
        if (node_deliveries != node_responses) fail($sformatf("%0d nodes delivered for %0d responses", node_deliveries, node_responses));
        repeat (50) @(posedge clk);
        expect_read(12'h024, '1, 32'd300, 2'b00);
        expect_read(12'h028, '1, 32'(node_responses), 2'b00);
        expect_read(12'h00C, 32'h0000_071F, 32'h0000_001B, 2'b00);
        $display("DEV %0d rays, %0d nodes, %0d leaf requests", results, node_responses, leaf_requests);
      end

      "full": begin
        ready_pct = 100;
        rays_to_send = 600;
        wait_results(30000);
        check_all_rays(0, 600);
        $display("DEV %0d rays, %0d nodes in %0d cycles", results, node_responses, cycle);
      end

      "regs": begin
        expect_read(12'h000, '1, 32'h5254_0001, 2'b00);
        expect_read(12'h004, '1, {16'd0, 4'(NRSP_DEPTH), 4'(STACK_DEPTH), 4'(SLOTS), 4'(TILES)}, 2'b00);
        expect_read(12'h008, '1, 32'h3, 2'b00);
        expect_read(12'h01C, '1, 32'h0001_0000, 2'b00);
        expect_read(12'h030, '1, 32'h0, 2'b10);
        expect_read(12'h001, '1, 32'h0, 2'b10);
        axi_write(12'h030, 32'hffff_ffff, response);
        if (response !== 2'b10) fail("unmapped write not SLVERR");
        axi_write(12'h000, 32'h0, response);
        if (response !== 2'b00) fail("read-only write not OKAY");
        expect_read(12'h000, '1, 32'h5254_0001, 2'b00);
        write_ok(12'h014, 32'hdead_beef);
        write_ok(12'h018, 32'hffff_ff12);
        expect_read(12'h014, '1, 32'hdead_beef, 2'b00);
        expect_read(12'h018, '1, 32'h12, 2'b00);
        write_ok(12'h010, 32'hffff_ffff);
        expect_read(12'h010, '1, 32'h700, 2'b00);
        // Write and read offered together: both are taken and the read sees the old value
        @(axi_tick);
        s_axi_awvalid <= 1;
        s_axi_wvalid <= 1;
        s_axi_awaddr <= 12'h01C;
        s_axi_wdata <= 32'h1234;
        s_axi_arvalid <= 1;
        s_axi_araddr <= 12'h01C;
        s_axi_bready <= 1;
        s_axi_rready <= 1;
        fork
          begin
            do @(axi_tick); while (!sampled_arready);
            s_axi_arvalid <= 0;
            do @(axi_tick); while (!sampled_rvalid);
            if (sampled_rdata !== 32'h0001_0000) fail($sformatf("read beside a write gave %h", sampled_rdata));
            s_axi_rready <= 0;
          end
          begin
            do begin
              @(axi_tick);
              if (sampled_awready !== sampled_wready) fail("AWREADY and WREADY differ");
            end while (!sampled_awready);
            s_axi_awvalid <= 0;
            s_axi_wvalid <= 0;
            do @(axi_tick); while (!sampled_bvalid);
            s_axi_bready <= 0;
          end
        join
        expect_read(12'h01C, '1, 32'h1234, 2'b00);
        // Address first, data two cycles later: the write waits for its data
        @(axi_tick);
        s_axi_awvalid <= 1;
        s_axi_awaddr <= 12'h014;
        do @(axi_tick); while (!sampled_awready);
        s_axi_awvalid <= 0;
        repeat (2) @(axi_tick);
        if (sampled_bvalid) fail("write response before the data");
        s_axi_wvalid <= 1;
        s_axi_wdata <= 32'h0bad_cafe;
        s_axi_bready <= 1;
        do @(axi_tick); while (!sampled_wready);
        s_axi_wvalid <= 0;
        do @(axi_tick); while (!sampled_bvalid);
        if (sampled_bresp !== 2'b00) fail("write with late data not OKAY");
        s_axi_bready <= 0;
        expect_read(12'h014, '1, 32'h0bad_cafe, 2'b00);
        // Data first, address later
        @(axi_tick);
        s_axi_wvalid <= 1;
        s_axi_wdata <= 32'h0000_0077;
        do @(axi_tick); while (!sampled_wready);
        s_axi_wvalid <= 0;
        @(axi_tick);
        s_axi_awvalid <= 1;
        s_axi_awaddr <= 12'h018;
        s_axi_bready <= 1;
        do @(axi_tick); while (!sampled_awready);
        s_axi_awvalid <= 0;
        do @(axi_tick); while (!sampled_bvalid);
        s_axi_bready <= 0;
        expect_read(12'h018, '1, 32'h77, 2'b00);
        // Test mode holds the supply request, and the regulator pin alone governs isolation
        write_ok(12'h008, 32'h1);
        wait_state(0, 400);
        test_mode <= 1;
        repeat (4) @(posedge clk);
        if (!rt_pwr_req) fail("rt_pwr_req low in test mode");
        test_mode <= 0;
        repeat (4) @(posedge clk);
        if (rt_pwr_req) fail("rt_pwr_req high after test mode in OFF");
      end

      "badtag": begin
        write_ok(12'h010, 32'h100);
        repeat (20) @(posedge clk);
        inject_tag.push_back(8'h03);
        inject_tag.push_back(8'h7E);
        repeat (40) @(posedge clk);
        if (!irq) fail("irq low after a bad tag");
        expect_read(12'h020, '1, 32'd2, 2'b00);
        expect_read(12'h00C, 32'h100, 32'h100, 2'b00);
        write_ok(12'h00C, 32'h100);
        expect_read(12'h00C, 32'h100, 32'h0, 2'b00);
        if (irq) fail("irq high after clearing BAD_TAG");
        rays_to_send = 100;
        wait_results(10000);
        check_all_rays(0, 100);
      end

      "badtraffic": begin
        ready_pct = 100;
        rays_to_send = 300;
        // Send bad tags alone, and in pairs for one tile, so that the second of a
        // pair waits in the buffer behind the first
        for (int count = 0; count < 20; count++) begin
          repeat (25 + $urandom % 20) @(posedge clk);
          if (count % 2 == 0) begin
            inject_tag.push_back(8'h03);
            inject_tag.push_back(8'h05);
          end else begin
            inject_tag.push_back({3'(count), 4'd7, 1'b0});
            inject_tag.push_back({3'(count), 4'd7, 1'b0});
          end
        end
        wait_results(30000);
        check_all_rays(0, 300);
        repeat (50) @(posedge clk);
        expect_read(12'h020, '1, 32'd40, 2'b00);
        expect_read(12'h028, '1, 32'(node_responses), 2'b00);
        if (node_deliveries != node_responses) fail($sformatf("%0d nodes delivered for %0d responses", node_deliveries, node_responses));
        $display("DEV %0d rays, %0d nodes, 40 bad tags: %0d taken off the bus, %0d taken out of the buffer",
                 results, node_responses, bad_on_bus, bad_in_buffer);
        if (bad_on_bus == 0 || bad_in_buffer == 0) fail("bad tags did not reach both the bus and the buffer");
      end

      "power": begin
        rays_to_send = 400;
        repeat (300) @(posedge clk);
        write_ok(12'h008, 32'h1);
        wait_state(0, 400);
        $display("DEV off at cycle %0d with %0d results", cycle, results);
        if (rt_pwr_req || rt_pwr_good) fail("supply still requested in OFF");
        repeat (100) @(posedge clk);
        write_ok(12'h008, 32'h3);
        wait_state(3, 400);
        $display("DEV on again at cycle %0d", cycle);
        wait_results(30000);
        check_all_rays(0, 400);
        // A power-off request in the cycle after a dispatch
        rays_to_send = 401;
        @(posedge ray_in_ready);
        write_ok(12'h008, 32'h1);
        wait_state(0, 400);
        write_ok(12'h008, 32'h3);
        wait_results(10000);
        check_all_rays(0, 401);
      end

      "cancel": begin
        rays_to_send = 300;
        repeat (300) @(posedge clk);
        write_ok(12'h008, 32'h1);
        write_ok(12'h008, 32'h3);
        wait_results(20000);
        check_all_rays(0, 300);
        expect_read(12'h00C, 32'h7, 32'h3, 2'b00);
      end

      "timeout": begin
        write_ok(12'h01C, 32'd200);
        write_ok(12'h010, 32'h200);
        regulator_ignore_off = 1;
        write_ok(12'h008, 32'h1);
        repeat (600) @(posedge clk);
        expect_read(12'h00C, 32'h207, 32'h200, 2'b00);
        if (!irq) fail("irq low after a power timeout");
        write_ok(12'h00C, 32'h200);
        regulator_ignore_off = 0;
        repeat (100) @(posedge clk);
        regulator_ignore_on = 1;
        write_ok(12'h008, 32'h3);
        repeat (600) @(posedge clk);
        expect_read(12'h00C, 32'h207, 32'h200, 2'b00);
        expect_read(12'h008, '1, 32'h1, 2'b00);
        regulator_ignore_on = 0;
        write_ok(12'h00C, 32'h200);
        write_ok(12'h008, 32'h3);
        wait_state(3, 400);
        rays_to_send = 100;
        wait_results(10000);
        check_all_rays(0, 100);
      end

      "lost": begin
        rays_to_send = 300;
        repeat (400) @(posedge clk);
        regulator_ignore_off = 1;
        force rt_pwr_good = 0;
        repeat (30) @(posedge clk);
        expect_read(12'h00C, 32'h407, 32'h400, 2'b00);
        expect_read(12'h008, '1, 32'h1, 2'b00);
        release rt_pwr_good;
        regulator_ignore_off = 0;
        repeat (100) @(posedge clk);
        checks_on = 0;
        results_before_loss = results;
        write_ok(12'h008, 32'h3);
        wait_state(3, 400);
        repeat (3000) @(posedge clk);
        $display("DEV %0d results before the loss, %0d in all", results_before_loss, results);
        if (results >= rays_to_send) fail("no ray was lost");
        // Rays sent after the loss must all come back
        first_ray = rays_issued;
        rays_to_send = first_ray + 100;
        results = 0;
        foreach (result_count[index]) result_count[index] = 0;
        checks_on = 1;
        for (int count = 0; count < 40000 && done_in_range(first_ray, first_ray + 100) < 100; count++) @(posedge clk);
        check_all_rays(first_ray, first_ray + 100);
      end

      "reset": begin
        rays_to_send = 300;
        repeat (500 + seed % 2) @(posedge clk);
        // Hold rst_n for the synchroniser's latency and one more cycle, so that a credit
        // sent before the array saw the reset reaches the cache while it is still in reset
        checks_on = 0;
        rays_to_send = rays_issued;
        rst_n <= 0;
        repeat (4) @(posedge clk);
        rst_n <= 1;
        repeat (8) @(posedge clk);
        wait_state(3, 400);
        foreach (result_count[index]) result_count[index] = 0;
        results = 0;
        checks_on = 1;
        first_ray = rays_issued;
        rays_to_send = first_ray + 200;
        for (int count = 0; count < 20000 && results < 200; count++) @(posedge clk);
        if (results != 200) fail($sformatf("%0d results after the reset", results));
        check_all_rays(first_ray, first_ray + 200);
      end

      "axireset": begin
        rays_to_send = 300;
        repeat (300) @(posedge clk);
        @(axi_tick);
        s_axi_arvalid <= 1;
        s_axi_araddr <= 12'h000;
        s_axi_aresetn <= 0;
        repeat (10) @(posedge clk);
        s_axi_arvalid <= 0;
        s_axi_aresetn <= 1;
        if (s_axi_rvalid) fail("read data survived s_axi_aresetn");
        wait_results(20000);
        check_all_rays(0, 300);
        expect_read(12'h000, '1, 32'h5254_0001, 2'b00);
      end

      default: fail({"unknown test ", test_name});
    endcase

    repeat (20) @(posedge clk);
    if (errors == 0) $display("DEV PASS %s", test_name);
    else $display("DEV FAIL %s with %0d errors", test_name, errors);
    $finish;
  end

  // Watchdog
  initial begin
    #2000000;
    $display("DEV FAIL watchdog");
    $finish;
  end

endmodule
