// rt_tile reset from unknown state
`timescale 1ns/1fs

module rt_tile_reset_tb;

  import rt_gate_pkg::*;

  parameter real PERIOD_NS = 1.041667;
  parameter int RESET_CYCLES = 16;
  parameter int AFTER_CYCLES = 32;

  localparam int CONTROLS = 5;

  logic clk;
  logic rst_n;
  logic [43:0] scan_out;
  logic ray_credit;
  logic node_req_valid;
  logic [43:0] node_req_data;
  logic leaf_req_valid;
  logic [63:0] leaf_req_data;
  logic result_valid;
  logic [63:0] result_data;
  logic idle;
  logic [CONTROLS-1:0] control;
  int errors;
  int first_known [CONTROLS];
  reg [8*16-1:0] names [CONTROLS];

  // Clock
  initial clk = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Tile with every data input unknown, valids and credits low
  rt_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in({44{1'bx}}),
    .scan_out(scan_out),
    .root_addr({40{1'bx}}),
    .ray_in_valid(1'b0),
    .ray_in_data({136{1'bx}}),
    .ray_credit(ray_credit),
    .node_req_valid(node_req_valid),
    .node_req_data(node_req_data),
    .node_req_credit(1'b0),
    .node_rsp_valid(1'b0),
    .node_rsp_slot(4'bxxxx),
    .node_rsp_data({512{1'bx}}),
    .leaf_req_valid(leaf_req_valid),
    .leaf_req_data(leaf_req_data),
    .leaf_req_credit(1'b0),
    .hit_ret_valid(1'b0),
    .hit_ret_data({80{1'bx}}),
    .result_valid(result_valid),
    .result_data(result_data),
    .result_credit(1'b0),
    .idle(idle)
  );

  // Control outputs
  // scan_out is left out, as at the top. Once the chains are stitched it
  // carries the last flop of a chain, a data flop without a reset in most
  // chains, and it is read only in shift.
  assign control = {ray_credit, node_req_valid, leaf_req_valid, result_valid, idle};

  initial begin
    names[4] = "ray_credit";
    names[3] = "node_req_valid";
    names[2] = "leaf_req_valid";
    names[1] = "result_valid";
    names[0] = "idle";
    errors = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      first_known[index] = -1;
    end
  end

  // Note when each control output is first known
  always @(posedge clk) begin
    for (int index = 0; index < CONTROLS; index++) begin
      if (first_known[index] < 0 && (control[index] === 1'b0 || control[index] === 1'b1)) begin
        first_known[index] = cycle;
      end
    end
  end

  task fail(input [8*64-1:0] message);
    begin
      errors = errors + 1;
      if (errors <= 20) begin
        $display("ERROR cycle %0d: %0s", cycle, message);
      end
    end
  endtask

  // Check every output after the reset, data only behind a high valid
  task check_outputs;
    begin
      for (int index = CONTROLS - 1; index >= 0; index--) begin
        if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
          fail({names[index], " is unknown"});
        end
      end
      if (node_req_valid === 1'b1 && (^node_req_data) === 1'bx) begin
        fail("node_req_data is unknown while node_req_valid is high");
      end
      if (leaf_req_valid === 1'b1 && (^leaf_req_data) === 1'bx) begin
        fail("leaf_req_data is unknown while leaf_req_valid is high");
      end
      if (result_valid === 1'b1 && (^result_data) === 1'bx) begin
        fail("result_data is unknown while result_valid is high");
      end
    end
  endtask

  // Sequence
  initial begin
    rst_n = 1'b0;
    $display("[%0d] rt_tile: every flop unknown, rst_n low for %0d cycles", cycle, RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    $display("[%0d] rt_tile: rst_n released", cycle);

    repeat (AFTER_CYCLES) begin
      @(posedge clk);
      check_outputs();
    end

    $display("[%0d] rt_tile: %0d cycles checked after the reset", cycle, AFTER_CYCLES);
    for (int index = CONTROLS - 1; index >= 0; index--) begin
      $display("  %0s first known in cycle %0d", names[index], first_known[index]);
    end
    $display("  state cells known at least once: %0d", known_cells);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
