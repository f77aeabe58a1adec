// rt_array isolation with the tiles off and traffic after power-up
`timescale 1ns/1fs

module rt_isolation_tb;

  import rt_gate_pkg::*;

  parameter real PERIOD_NS = 1.041667;
  parameter int SCAN_CHAINS = 416;
  parameter int TILES = 8;
  parameter int MAX_RAYS = 4096;
  parameter int CLAMPS = 1768;

  localparam logic [11:0] ADDRESS_CTRL = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_IRQ_EN = 12'h010;
  localparam logic [11:0] ADDRESS_ROOT_LO = 12'h014;
  localparam logic [11:0] ADDRESS_ROOT_HI = 12'h018;
  localparam logic [11:0] ADDRESS_RAYS_DONE = 12'h024;
  localparam int RESET_CYCLES = 16;

  // Run settings, from plusargs
  int off_cycles;
  int rays_first;
  int rays_second;
  int rays_lost;
  int supply_hold_ps;
  int cycle_limit;

  logic clk;
  logic rst_n;
  logic s_axi_aresetn;
  logic checks_on;
  logic [TILES-1:0] iso_pass;
  logic [CLAMPS-1:0] clamp_out;
  reg [8*32-1:0] clamp_name [CLAMPS];
  logic isolated;
  int errors;
  int off_count;
  int tile_unknown [TILES];
  int phase_start;

  // Supply loss in traffic, and what the ports pass from then on
  logic loss_watch;
  int loss_cycle;
  int loss_node_requests;
  int loss_leaf_requests;
  int loss_results;
  int loss_start;
  int loss_whole;
  int loss_broken;
  int fall_tile;
  logic [63:0] fall_result;

  // Results as the tiles send them
  logic [TILES-1:0] tile_result_valid;
  logic [TILES*64-1:0] tile_result_data;
  logic [63:0] sent_word;
  logic [63:0] tile_sent [MAX_RAYS];
  logic tile_sent_seen [MAX_RAYS];

  // Outputs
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
  logic irq;
  logic rt_pwr_req;
  logic rt_pwr_good;
  logic [SCAN_CHAINS-1:0] scan_out;

  // AXI4-Lite
  logic s_axi_clk_en;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic [31:0] read_data;
  logic [1:0] response;

  // Case
  reg [8*512-1:0] path;
  logic [271:0] ray_word [MAX_RAYS];
  logic [63:0] expected [MAX_RAYS];
  logic [39:0] root_line;
  logic [39:0] node_base;
  int node_count;
  int ray_count;
  int hit_count;

  // Rays and results
  logic source_on;
  int next_ray;
  int ray_limit;
  int results;
  int mismatches;
  logic done [MAX_RAYS];

  // Clock
  initial clk = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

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
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_clk_en(s_axi_clk_en),
    .irq(irq),
    .rt_pwr_req(rt_pwr_req),
    .rt_pwr_good(rt_pwr_good),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in({SCAN_CHAINS{1'b0}}),
    .scan_out(scan_out)
  );

  rt_gate_axi u_axi (
    .clk(clk),
    .s_axi_clk_en(s_axi_clk_en),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp)
  );

  rt_gate_regulator u_regulator (
    .clk(clk),
    .rt_pwr_req(rt_pwr_req),
    .rt_pwr_good(rt_pwr_good)
  );

  rt_gate_cache u_cache (
    .clk(clk),
    .rst_n(rst_n),
    .node_req_valid(node_req_valid),
    .node_req_ready(node_req_ready),
    .node_req_data(node_req_data),
    .node_rsp_valid(node_rsp_valid),
    .node_rsp_tag(node_rsp_tag),
    .node_rsp_data(node_rsp_data),
    .node_rsp_credit(node_rsp_credit)
  );

  rt_gate_triangle u_triangle (
    .clk(clk),
    .rst_n(rst_n),
    .leaf_req_valid(leaf_req_valid),
    .leaf_req_ready(leaf_req_ready),
    .leaf_req_data(leaf_req_data),
    .hit_ret_valid(hit_ret_valid),
    .hit_ret_ready(hit_ret_ready),
    .hit_ret_data(hit_ret_data)
  );

  rt_gate_array_check u_check (
    .clk(clk),
    .check_on(checks_on),
    .hold_known(checks_on && (isolated || loss_watch)),
    .node_req_valid(node_req_valid),
    .node_req_data(node_req_data),
    .node_rsp_credit(node_rsp_credit),
    .ray_in_ready(ray_in_ready),
    .result_valid(result_valid),
    .result_data(result_data),
    .leaf_req_valid(leaf_req_valid),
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
    .rt_pwr_req(rt_pwr_req)
  );

  // Clamp outputs and the isolation control of each tile, named by the run script
  `include "rt_iso_pass.svh"

  assign isolated = iso_pass === {TILES{1'b0}};

  assign tile_result_valid = {dut.u_tile7.result_valid, dut.u_tile6.result_valid, dut.u_tile5.result_valid,
                              dut.u_tile4.result_valid, dut.u_tile3.result_valid, dut.u_tile2.result_valid,
                              dut.u_tile1.result_valid, dut.u_tile0.result_valid};
  assign tile_result_data = {dut.u_tile7.result_data, dut.u_tile6.result_data, dut.u_tile5.result_data,
                             dut.u_tile4.result_data, dut.u_tile3.result_data, dut.u_tile2.result_data,
                             dut.u_tile1.result_data, dut.u_tile0.result_data};

  task automatic fail(input [8*96-1:0] message);
    begin
      errors = errors + 1;
      if (errors <= 20) begin
        $display("ERROR cycle %0d: %0s", cycle, message);
      end
    end
  endtask

  // Watch the always-on state and the clamp outputs while every tile is isolated, and from a
  // supply loss on, before the clamps have closed
  always @(posedge clk) begin
    watch_armed = checks_on && (isolated || loss_watch);
    if (checks_on && (^iso_pass) === 1'bx) begin
      fail("isolation control is unknown");
    end
    if (checks_on && isolated && (^clamp_out) === 1'bx) begin
      for (int index = 0; index < CLAMPS; index++) begin
        if (clamp_out[index] !== 1'b0 && clamp_out[index] !== 1'b1) begin
          fail({clamp_name[index], " output is unknown while isolated"});
          index = CLAMPS;
        end
      end
    end
  end

  // Check that a tile without supply shows nothing but unknown outputs
  always @(posedge clk) begin
    if (checks_on && vdd_rt !== 1'b1) begin
      off_count = off_count + 1;
      if (!isolated) begin
        fail("VDD_RT is off while a tile is not isolated");
      end
      if (dut.u_tile0.all_unknown) begin
        tile_unknown[0] = tile_unknown[0] + 1;
      end
      if (dut.u_tile1.all_unknown) begin
        tile_unknown[1] = tile_unknown[1] + 1;
      end
      if (dut.u_tile2.all_unknown) begin
        tile_unknown[2] = tile_unknown[2] + 1;
      end
      if (dut.u_tile3.all_unknown) begin
        tile_unknown[3] = tile_unknown[3] + 1;
      end
      if (dut.u_tile4.all_unknown) begin
        tile_unknown[4] = tile_unknown[4] + 1;
      end
      if (dut.u_tile5.all_unknown) begin
        tile_unknown[5] = tile_unknown[5] + 1;
      end
      if (dut.u_tile6.all_unknown) begin
        tile_unknown[6] = tile_unknown[6] + 1;
      end
      if (dut.u_tile7.all_unknown) begin
        tile_unknown[7] = tile_unknown[7] + 1;
      end
    end
  end

  // Check what the ports pass from the supply loss on. Transfers already inside the top may
  // still leave, but none may carry an unknown valid or data.
  always @(posedge clk) begin
    if (loss_watch) begin
      if (node_req_valid !== 1'b0 && node_req_valid !== 1'b1) begin
        fail("node_req_valid unknown after the supply loss");
      end else if (node_req_valid === 1'b1 && (^node_req_data) === 1'bx) begin
        fail("node request with unknown data after the supply loss");
      end
      if (leaf_req_valid !== 1'b0 && leaf_req_valid !== 1'b1) begin
        fail("leaf_req_valid unknown after the supply loss");
      end else if (leaf_req_valid === 1'b1 && (^leaf_req_data) === 1'bx) begin
        fail("leaf request with unknown data after the supply loss");
      end
      if (result_valid !== 1'b0 && result_valid !== 1'b1) begin
        fail("result_valid unknown after the supply loss");
      end else if (result_valid === 1'b1 && (^result_data) === 1'bx) begin
        fail("result with unknown data after the supply loss");
      end
      if (node_req_valid === 1'b1 && node_req_ready === 1'b1) begin
        loss_node_requests = loss_node_requests + 1;
      end
      if (leaf_req_valid === 1'b1 && leaf_req_ready === 1'b1) begin
        loss_leaf_requests = loss_leaf_requests + 1;
      end
      if (result_valid === 1'b1 && result_ready === 1'b1) begin
        loss_results = loss_results + 1;
      end
    end
  end

  // Note each result that a powered tile sends, by its ray
  always @(negedge clk) begin
    for (int tile = 0; tile < TILES; tile++) begin
      sent_word = tile_result_data[tile*64 +: 64];
      if (vdd_rt === 1'b1 && tile_result_valid[tile] === 1'b1 && (^sent_word) !== 1'bx
          && sent_word[63:48] < MAX_RAYS) begin
        tile_sent[sent_word[63:48]] = sent_word;
        tile_sent_seen[sent_word[63:48]] = 1'b1;
      end
    end
  end

  // Check that every result the port shows after the rt_pwr_good fall is one that a tile sent,
  // with no bit clamped on the way. A clamp closing in the middle of a transfer would zero part
  // of it.
  always @(posedge clk) begin
    if (loss_watch && result_valid !== 1'b0) begin
      if ((^result_data) !== 1'bx && result_data[63:48] < MAX_RAYS && tile_sent_seen[result_data[63:48]] === 1'b1
          && tile_sent[result_data[63:48]] === result_data) begin
        if (result_valid === 1'b1 && result_ready === 1'b1) begin
          loss_whole = loss_whole + 1;
        end
      end else begin
        loss_broken = loss_broken + 1;
        fail("result after the rt_pwr_good fall is not one that a tile sent");
      end
    end
  end

  // Ray source, holding each ray until it is taken
  always @(posedge clk) begin
    if (ray_in_valid === 1'b1 && ray_in_ready === 1'b1) begin
      if (isolated) begin
        fail("a ray was taken while the tiles are isolated");
      end
      next_ray = next_ray + 1;
    end
    ray_in_valid <= source_on && next_ray < ray_limit;
    ray_in_data <= ray_word[next_ray];
  end

  // Result sink, ready three cycles in four
  always @(posedge clk) begin
    if (result_valid === 1'b1 && result_ready === 1'b1) begin
      if (result_data[63:48] >= ray_limit || done[result_data[63:48]]) begin
        fail("result for a ray not in flight");
      end else begin
        done[result_data[63:48]] = 1'b1;
        results = results + 1;
        if (result_data !== expected[result_data[63:48]]) begin
          mismatches = mismatches + 1;
          if (mismatches <= 10) begin
            $display("ERROR cycle %0d: ray %0d result %h, expected %h", cycle, result_data[63:48],
                     result_data, expected[result_data[63:48]]);
          end
        end
      end
    end
    result_ready <= (cycle % 4) != 3;
  end

  // Report progress of a phase
  task wait_for_results(input int count, input int limit);
    begin
      phase_start = cycle;
      while (results < count && cycle - phase_start < limit) begin
        repeat (250) @(posedge clk);
        $display("[%0d] traffic: %0d rays taken, %0d results, %0d node responses, %0d leaf requests",
                 cycle, next_ray, results, u_cache.responses, u_triangle.requests);
      end
      if (results < count) begin
        fail("results missing at the cycle limit");
      end
    end
  endtask

  task wait_isolation(input logic want, input int limit);
    begin
      phase_start = cycle;
      while (isolated !== want && cycle - phase_start < limit) begin
        @(posedge clk);
      end
      if (isolated !== want) begin
        fail(want ? "the tiles were not isolated in time" : "the tiles did not come out of isolation in time");
      end
    end
  endtask

  // Load the case that the run script names
  task load_case;
    begin
      if (!$value$plusargs("node_count=%d", node_count)
          || !$value$plusargs("node_base=%h", node_base)
          || !$value$plusargs("root=%h", root_line)
          || !$value$plusargs("ray_count=%d", ray_count)
          || !$value$plusargs("hit_count=%d", hit_count)) begin
        fail("case sizes are missing from the plusargs");
      end
      u_cache.node_count = node_count;
      u_cache.node_base = node_base;
      u_triangle.ray_count = ray_count;
      if ($value$plusargs("nodes=%s", path)) begin
        $readmemh(path, u_cache.node_line, 0, node_count - 1);
      end
      if ($value$plusargs("rays=%s", path)) begin
        $readmemh(path, ray_word, 0, ray_count - 1);
      end
      if ($value$plusargs("expected=%s", path)) begin
        $readmemh(path, expected, 0, ray_count - 1);
      end
      if ($value$plusargs("hits=%s", path)) begin
        $readmemh(path, u_triangle.hit_word, 0, hit_count - 1);
      end
      if ($value$plusargs("hit_index=%s", path)) begin
        $readmemh(path, u_triangle.hit_index, 0, ray_count - 1);
      end
      if ((^ray_word[0]) === 1'bx || (^expected[0]) === 1'bx || (^u_cache.node_line[0]) === 1'bx) begin
        fail("the case files did not load");
      end
    end
  endtask

  // Sequence
  initial begin
    errors = 0;
    checks_on = 1'b0;
    loss_watch = 1'b0;
    loss_cycle = -1;
    loss_node_requests = 0;
    loss_leaf_requests = 0;
    loss_results = 0;
    loss_whole = 0;
    loss_broken = 0;
    fall_tile = -1;
    off_count = 0;
    next_ray = 0;
    ray_limit = 0;
    results = 0;
    mismatches = 0;
    source_on = 1'b0;
    ray_in_valid = 1'b0;
    ray_in_data = {272{1'b0}};
    result_ready = 1'b1;
    for (int tile = 0; tile < TILES; tile++) begin
      tile_unknown[tile] = 0;
    end
    for (int ray = 0; ray < MAX_RAYS; ray++) begin
      done[ray] = 1'b0;
      tile_sent_seen[ray] = 1'b0;
    end
    if (!$value$plusargs("off_cycles=%d", off_cycles)) begin
      off_cycles = 200;
    end
    if (!$value$plusargs("rays_first=%d", rays_first)) begin
      rays_first = 64;
    end
    if (!$value$plusargs("rays_second=%d", rays_second)) begin
      rays_second = 16;
    end
    if (!$value$plusargs("rays_lost=%d", rays_lost)) begin
      rays_lost = 16;
    end
    if (!$value$plusargs("supply_hold_ps=%d", supply_hold_ps)) begin
      supply_hold_ps = 4200;
    end
    if (!$value$plusargs("cycle_limit=%d", cycle_limit)) begin
      cycle_limit = 20000;
    end
    load_case();
    if (rays_first + rays_second + rays_lost > ray_count) begin
      fail("the case has fewer rays than asked for");
    end

    // Reset with VDD_RT off, then keep it off for a while after rt_pwr_req
    u_regulator.on_delay = off_cycles;
    u_regulator.supply_hold = supply_hold_ps / 1000.0;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    $display("[%0d] reset: every flop unknown, VDD_RT off", cycle);
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    s_axi_aresetn <= 1'b1;
    checks_on <= 1'b1;
    repeat (2) @(posedge clk);
    $display("[%0d] off: resets released, tiles isolated %b, rt_pwr_req %b", cycle, isolated, rt_pwr_req);

    // Set up the registers and offer a ray while the tiles are off
    u_axi.write(ADDRESS_ROOT_LO, root_line[31:0], response);
    u_axi.write(ADDRESS_ROOT_HI, {24'h0, root_line[39:32]}, response);
    u_axi.write(ADDRESS_IRQ_EN, 32'h0000_0700, response);
    u_axi.read(ADDRESS_STATUS, read_data, response);
    $display("[%0d] off: ROOT set, STATUS %h, VDD_RT %b", cycle, read_data, vdd_rt);
    ray_limit = rays_first;
    source_on = 1'b1;

    // Power up: regulator, tile reset, isolation off
    wait_isolation(1'b0, off_cycles + 200);
    u_regulator.on_delay = 10;
    $display("[%0d] on: isolation off after %0d cycles with VDD_RT off", cycle, off_count);
    u_axi.read(ADDRESS_STATUS, read_data, response);
    $display("[%0d] on: STATUS %h", cycle, read_data);

    // Sustained traffic
    wait_for_results(rays_first, cycle_limit);
    $display("[%0d] traffic: %0d results, %0d mismatches", cycle, results, mismatches);

    // Switch the tiles off through the drain and keep them off
    u_axi.write(ADDRESS_CTRL, 32'h1, response);
    wait_isolation(1'b1, 2000);
    phase_start = off_count;
    while (off_count - phase_start < off_cycles / 2 && cycle < cycle_limit * 2) begin
      @(posedge clk);
    end
    u_axi.read(ADDRESS_STATUS, read_data, response);
    $display("[%0d] off again: %0d cycles with VDD_RT off, STATUS %h", cycle, off_count - phase_start, read_data);

    // Switch on again and send more rays
    u_axi.write(ADDRESS_CTRL, 32'h3, response);
    ray_limit = rays_first + rays_second;
    wait_isolation(1'b0, 2000);
    $display("[%0d] on again: isolation off", cycle);
    wait_for_results(rays_first + rays_second, cycle_limit);
    u_axi.read(ADDRESS_RAYS_DONE, read_data, response);
    $display("[%0d] on again: %0d results, RAYS_DONE %0d", cycle, results, read_data);

    // Send more rays and lose the supply once a quarter of them are back
    ray_limit = rays_first + rays_second + rays_lost;
    loss_start = results;
    phase_start = cycle;
    while (results - loss_start < rays_lost / 4 && cycle - phase_start < cycle_limit) begin
      @(posedge clk);
    end

    // Find a cycle in which a tile of the south row sends a result, 100 ps after its clk edge.
    // That row feeds the result port directly, so its result can still leave before the tile
    // reset empties the merge chain. A fall this early in the cycle leaves the most time until
    // the edge that samples it.
    phase_start = cycle;
    while (fall_tile < 0 && cycle - phase_start < 2000) begin
      @(posedge clk);
      #0.1;
      for (int tile = TILES / 2 - 1; tile < TILES; tile += TILES / 2) begin
        if (tile_result_valid[tile] === 1'b1) begin
          fall_tile = tile;
        end
      end
    end
    if (rt_pwr_req !== 1'b1 || isolated !== 1'b0 || results - loss_start >= rays_lost) begin
      fail("the tiles were not on with rays in flight before the supply loss");
    end
    $display("[%0d] loss: %0d rays taken, %0d results, %0d node responses, %0d leaf requests",
             cycle, next_ray, results, u_cache.responses, u_triangle.requests);

    // Lower rt_pwr_good in that cycle and let the regulator drop VDD_RT later. Watch every
    // always-on flop and every output from the fall on.
    if (fall_tile < 0 || tile_result_valid[fall_tile] !== 1'b1 || vdd_rt !== 1'b1) begin
      fail("no south-row tile sends a result in the cycle in which rt_pwr_good falls");
    end else begin
      fall_result = tile_result_data[fall_tile*64 +: 64];
      $display("[%0d] loss: u_tile%0d sends the result of ray %0d as rt_pwr_good falls", cycle, fall_tile,
               fall_result[63:48]);
    end
    u_regulator.lose_supply();
    loss_watch = 1'b1;
    loss_cycle = cycle;
    wait_isolation(1'b1, 8);
    $display("[%0d] loss: tiles isolated %0d edges after rt_pwr_good fell, VDD_RT %b", cycle, cycle - loss_cycle,
             vdd_rt);

    // Stay off, with the lost rays left without a result
    repeat (100) @(posedge clk);
    u_axi.read(ADDRESS_STATUS, read_data, response);
    $display("[%0d] loss: STATUS %h, rt_pwr_req %b, %0d results since the loss", cycle, read_data, rt_pwr_req,
             loss_results);
    if (fall_tile >= 0) begin
      $display("[%0d] loss: the result of ray %0d from u_tile%0d %0s", cycle, fall_result[63:48], fall_tile,
               done[fall_result[63:48]] ? "left the port" : "was dropped in the top");
    end
    if ((read_data & 32'h0000_040F) !== 32'h0000_0400 || rt_pwr_req !== 1'b0) begin
      fail("the array is not OFF with PWR_LOST and rt_pwr_req low after the supply loss");
    end

    // Report
    errors = errors + u_check.errors + u_axi.errors + u_cache.errors + u_triangle.errors + went_unknown + mismatches;
    $display("[%0d] done", cycle);
    $display("  cycles with VDD_RT off: %0d", off_count);
    for (int tile = 0; tile < TILES; tile++) begin
      $display("  u_tile%0d outputs all unknown in %0d of them", tile, tile_unknown[tile]);
      if (tile_unknown[tile] != off_count) begin
        errors = errors + 1;
        $display("ERROR: u_tile%0d did not show unknown outputs in every cycle with VDD_RT off", tile);
      end
    end
    $display("  always-on state that went unknown while isolated or after the supply loss: %0d", went_unknown);
    $display("  rays %0d, results %0d, mismatches %0d", next_ray, results, mismatches);
    $display("  node requests %0d, responses %0d, leaf requests %0d, hit returns %0d",
             u_cache.requests, u_cache.responses, u_triangle.requests, u_triangle.answers);
    $display("  cycles with data unknown behind a low valid: %0d", u_check.data_unknown);
    $display("  after the rt_pwr_good fall: %0d node requests, %0d leaf requests, %0d results", loss_node_requests,
             loss_leaf_requests, loss_results);
    $display("  VDD_RT off %0d ps after rt_pwr_good: %0d whole results out, %0d cycles with a result no tile sent",
             supply_hold_ps, loss_whole, loss_broken);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
