// Box tester unit bench
`timescale 1ns / 1ps

module rt_box_tester_tb;

  localparam int MAX_VECTORS = 262144;
  localparam int LATENCY = rt_pkg::BOX_STAGES;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [3:0]   in_slot = '0;
  logic [511:0] in_node = '0;
  logic [95:0]  in_origin = '0;
  logic [95:0]  in_inv_dir = '0;
  logic [31:0]  in_tmin = '0;
  logic [31:0]  in_tcur = '0;
  logic         mask_valid;
  logic [3:0]   mask_slot;
  logic [3:0]   mask;

  rt_box_tester dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_slot(in_slot),
    .in_node(in_node),
    .in_origin(in_origin),
    .in_inv_dir(in_inv_dir),
    .in_tmin(in_tmin),
    .in_tcur(in_tcur),
    .mask_valid(mask_valid),
    .mask_slot(mask_slot),
    .mask(mask)
  );

  always #0.520833 clk = ~clk;

  logic [771:0] vectors [MAX_VECTORS];
  string        vector_file;
  int           vector_count;
  int           gap_limit;
  int           seed;
  longint       cycle = 0;
  int           passed = 0;
  int           failed = 0;
  int           checked = 0;
  int           expected_index [$];
  logic [3:0]   expected_slot [$];
  longint       expected_cycle [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Note the cycle in which each node is taken
  always @(posedge clk) begin
    if (rst_n && in_valid) begin
      expected_cycle.push_back(cycle + LATENCY);
    end
  end

  // Compare every mask with its vector, slot and due cycle
  always @(posedge clk) begin
    if (rst_n && mask_valid) begin
      if (expected_index.size() == 0) begin
        $display("FAIL cycle %0d: mask_valid with no node in flight", cycle);
        failed++;
      end else begin
        int         index;
        logic [3:0] slot;
        longint     due;
        logic [3:0] want;

        index = expected_index.pop_front();
        slot = expected_slot.pop_front();
        due = expected_cycle.pop_front();
        want = vectors[index][771:768];
        checked++;
        if (mask === want && mask_slot === slot && cycle == due) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 20) begin
            $display("FAIL vector %0d: mask %b expected %b, slot %0d expected %0d, cycle %0d expected %0d",
                     index, mask, want, mask_slot, slot, cycle, due);
          end
        end
        if (checked % 5000 == 0) begin
          $display("checked %0d of %0d, %0d failed", checked, vector_count, failed);
        end
      end
    end
  end

  // Drive a node at most every two cycles, with random gaps
  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/box_test/vectors.hex";
    end
    if (!$value$plusargs("gap=%d", gap_limit)) begin
      gap_limit = 3;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    for (int i = 0; i < MAX_VECTORS; i++) begin
      vectors[i] = '1;
    end
    $readmemh(vector_file, vectors);
    vector_count = 0;
    while (vector_count < MAX_VECTORS && vectors[vector_count] !== {772{1'b1}}) begin
      vector_count++;
    end
    $display("read %0d vectors from %s, gaps up to %0d cycles", vector_count, vector_file, gap_limit);
    if (vector_count == 0) begin
      $display("0 passed, 1 failed");
      $finish;
    end

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    for (int issued = 0; issued < vector_count; issued++) begin
      logic [3:0] slot;
      int         idle;

      slot = 4'($urandom);
      in_valid <= 1'b1;
      in_slot <= slot;
      in_node <= vectors[issued][511:0];
      in_origin <= vectors[issued][607:512];
      in_inv_dir <= vectors[issued][703:608];
      in_tmin <= vectors[issued][735:704];
      in_tcur <= vectors[issued][767:736];
      expected_index.push_back(issued);
      expected_slot.push_back(slot);
      @(posedge clk);

      // Ray fields and slot are valid for one cycle, the node for two
      in_valid <= 1'b0;
      in_slot <= 4'($urandom);
      in_origin <= {$urandom, $urandom, $urandom};
      in_inv_dir <= {$urandom, $urandom, $urandom};
      in_tmin <= $urandom;
      in_tcur <= $urandom;
      @(posedge clk);

      idle = ($urandom_range(1, 0) == 0) ? 0 : $urandom_range(gap_limit, 0);
      if (idle > 0) begin
        in_node <= {16{$urandom}};
        in_origin <= {$urandom, $urandom, $urandom};
        in_inv_dir <= {$urandom, $urandom, $urandom};
        repeat (idle) @(posedge clk);
      end
    end

    repeat (LATENCY + 4) @(posedge clk);
    if (expected_index.size() != 0) begin
      $display("FAIL: %0d masks never arrived", expected_index.size());
      failed += expected_index.size();
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a hung run
  initial begin
    #(100.0 * 1000 * 1000);
    $display("FAIL: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
