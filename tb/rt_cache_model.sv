// Cache model on the node ports
module rt_cache_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cache_rst_n,
  input  logic [31:0]  seed,
  input  logic         node_req_valid,
  output logic         node_req_ready,
  input  logic [47:0]  node_req_data,
  output logic         node_rsp_valid,
  output logic [7:0]   node_rsp_tag,
  output logic [511:0] node_rsp_data,
  input  logic         node_rsp_credit
);

  import rt_pkg::*;
  import rt_tb_pkg::*;

  // One-column bursts: normal traffic, then gather, then release one column alone
  localparam int BURST_NORMAL = 0;
  localparam int BURST_GATHER = 1;
  localparam int BURST_RELEASE = 2;
  localparam int BURST_PERIOD = 160;
  localparam int GATHER_LIMIT = 80;

  int unsigned random_state;
  int credits;
  bit pending [256];
  logic [ADDR_W-1:0] pending_line [256];
  longint pending_due [256];
  int pending_ray [256];
  int stall_left;
  int burst_state;
  int burst_timer;
  bit burst_column;
  bit seeded;

  // Draw the next value of this model's own generator
  function automatic int unsigned draw();
    random_state = next_random(random_state);
    return random_state;
  endfunction

  initial begin
    seeded = 0;
    credits = 0;
    stall_left = 0;
    burst_state = BURST_NORMAL;
    burst_timer = 0;
    burst_column = 0;
    for (int tag = 0; tag < 256; tag++) begin
      pending[tag] = 0;
      pending_line[tag] = '0;
      pending_due[tag] = 0;
      pending_ray[tag] = -1;
    end
    node_req_ready = 0;
    node_rsp_valid = 0;
    node_rsp_tag = '0;
    node_rsp_data = '0;
  end

  always @(posedge clk) begin
    automatic logic [7:0] tag;
    automatic logic [ADDR_W-1:0] line;
    automatic int candidates [$];
    automatic int column_ready;
    automatic int pick;
    automatic logic [511:0] junk;

    if (!seeded) begin
      random_state = seed ^ 32'h5ca1_ab1e;
      seeded = 1;
    end

    if (!cache_rst_n) begin
      // Drop everything in flight, since a credit now would be lost
      if (node_rsp_credit && rst_n && checks_on) begin
        fail("node_rsp_credit pulsed while the cache counter is in reset, so the credit is lost");
      end
      credits = 0;
      for (int index = 0; index < 256; index++) begin
        pending[index] = 0;
      end
      burst_state = BURST_NORMAL;
      burst_timer = 0;
      stall_left = 0;
      node_req_ready <= 0;
      node_rsp_valid <= 0;
    end else begin
      // Count credits
      if (node_rsp_credit) begin
        credits++;
        if (credits > NRSP_DEPTH && checks_on) begin
          fail($sformatf("cache holds %0d node credits, more than NRSP_DEPTH", credits));
        end
      end

      // Take a request
      if (node_req_valid && node_req_ready) begin
        tag = node_req_data[47:40];
        line = node_req_data[39:0];
        node_requests++;
        if (tag[0] != 1'b0) begin
          fail($sformatf("node request tag %h has bit 0 set", tag));
        end
        if (int'(tag[4:1]) >= SLOTS) begin
          fail($sformatf("node request tag %h names slot %0d", tag, tag[4:1]));
        end
        if (pending[tag]) begin
          fail($sformatf("node request tag %h reused while its response is outstanding", tag));
        end
        if (!inner_line.exists(line)) begin
          fail($sformatf("node request for line %h, which the tree does not point to", line));
        end
        pending[tag] = 1;
        pending_line[tag] = line;
        pending_ray[tag] = -1;

        // Answer a box ray's root with its own node, taking the rays of each tile in dispatch order
        if (box_pass && line == root_line) begin
          if (box_tile_rays[tag[7:5]].size() == 0) begin
            fail($sformatf("root request from tile %0d slot %0d, which no box ray was sent to", tag[7:5], tag[4:1]));
          end else begin
            pending_ray[tag] = box_tile_rays[tag[7:5]].pop_front();
            box_root_seen[pending_ray[tag]] = 1;
          end
        end
        pending_due[tag] = cycle + random_range(draw(), cache_latency_min, cache_latency_max);
      end

      // Step the one-column burst
      if (cache_burst) begin
        burst_timer++;
        column_ready = 0;
        for (int index = 0; index < 256; index++) begin
          if (pending[index] && pending_due[index] <= cycle && index[7] == burst_column) begin
            column_ready++;
          end
        end
        if (burst_state == BURST_NORMAL && burst_timer >= BURST_PERIOD) begin
          burst_state = BURST_GATHER;
          burst_timer = 0;
          burst_column = ~burst_column;
        end else if (burst_state == BURST_GATHER && (column_ready >= 2 * NRSP_DEPTH || burst_timer >= GATHER_LIMIT)) begin
          burst_state = BURST_RELEASE;
          burst_timer = 0;
        end else if (burst_state == BURST_RELEASE && column_ready == 0) begin
          burst_state = BURST_NORMAL;
          burst_timer = 0;
        end
      end else begin
        burst_state = BURST_NORMAL;
      end

      // Send one matured response against a credit, in random order
      node_rsp_valid <= 0;
      if (credits > 0 && inject_tags.size() > 0) begin
        junk = {draw(), draw(), draw(), draw(),
                draw(), draw(), draw(), draw(),
                draw(), draw(), draw(), draw(),
                draw(), draw(), draw(), draw()};
        node_rsp_valid <= 1;
        node_rsp_tag <= inject_tags.pop_front();
        node_rsp_data <= junk;
        credits--;
        bad_responses++;
      end else if (credits > 0 && burst_state != BURST_GATHER && !cache_hold) begin
        candidates.delete();
        for (int index = 0; index < 256; index++) begin
          if (pending[index] && pending_due[index] <= cycle && (burst_state != BURST_RELEASE || index[7] == burst_column)) begin
            candidates.push_back(index);
          end
        end
        if (candidates.size() > 0) begin
          pick = candidates[draw() % candidates.size()];
          line = pending_line[pick];
          node_rsp_valid <= 1;
          node_rsp_tag <= 8'(pick);
          if (pending_ray[pick] >= 0) begin
            node_rsp_data <= box_node[pending_ray[pick]];
          end else if (line - node_base < ADDR_W'(node_count)) begin
            node_rsp_data <= node_line[line - node_base];
          end else begin
            node_rsp_data <= '0;
          end
          pending[pick] = 0;
          credits--;
          node_responses++;
        end
      end

      // Drive ready, with long stalls when asked
      if (stall_left > 0) begin
        stall_left--;
        node_req_ready <= 0;
      end else if (cache_stall_permille > 0 && (draw() % 1000) < cache_stall_permille) begin
        stall_left = random_range(draw(), 1, cache_stall_max);
        node_req_ready <= 0;
      end else begin
        node_req_ready <= random_pct(draw(), cache_ready_pct);
      end
    end

    // Publish the state the sequences wait on
    cache_credits = credits;
    cache_pending = 0;
    cache_matured = 0;
    for (int index = 0; index < 256; index++) begin
      if (pending[index]) begin
        cache_pending++;
        if (pending_due[index] <= cycle + 1) begin
          cache_matured++;
        end
      end
    end
  end

endmodule
