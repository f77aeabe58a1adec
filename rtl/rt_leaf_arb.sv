// Leaf request merge and slot table
module rt_leaf_arb
  import rt_pkg::*;
(
  input  logic                          clk,
  input  logic                          array_reset,
  input  logic                          tile_reset,
  input  logic                          scan_en,

  input  logic [TILES-1:0]              tile_valid,
  input  logic [TILES-1:0][LEAF_W-1:0]  tile_data,
  output logic [TILES-1:0]              tile_credit,
  output logic [TILES-1:0]              tile_busy,

  output logic                          leaf_req_valid,
  input  logic                          leaf_req_ready,
  output logic [LEAF_W-1:0]             leaf_req_data,

  input  logic                          clear_valid,
  input  logic [6:0]                    clear_index,
  output logic [127:0]                  outstanding,
  output logic                          orphans,
  output logic                          busy
);

  localparam int ROWS = TILES / 2;
  localparam int REQ_W = 56;
  localparam int OUT_W = TILE_W + REQ_W;

  logic stage_reset;
  logic [TILES-1:0][REQ_W-1:0] packed_data;
  logic [ROWS-1:0] stage_valid;
  logic [ROWS-1:0][OUT_W-1:0] stage_data;
  logic [ROWS-1:0] stage_up_valid;
  logic [ROWS-1:0][OUT_W-1:0] stage_up_data;
  logic [ROWS-1:0] stage_up_credit;
  logic [ROWS-1:0] stage_out_credit;
  logic [ROWS-1:0] stage_busy;
  logic [ROWS-1:0] stage_stale;
  logic port_stale;
  logic [OUT_W-1:0] port_data;
  logic issue;
  logic [6:0] issue_index;
  logic [127:0] outstanding_q;
  logic orphans_q;

  assign stage_reset = array_reset || tile_reset;

  // Drop the fields that the tile leaves zero: {ray id, slot, count and first primitive}
  for (genvar tile = 0; tile < TILES; tile++) begin : g_pack
    assign packed_data[tile] = {tile_data[tile][63:48], tile_data[tile][44:41], tile_data[tile][35:0]};
  end

  // Chain from the north row to the port
  for (genvar stage = 0; stage < ROWS; stage++) begin : g_stage
    localparam int ROW = stage;

    if (stage == 0) begin : g_first
      assign stage_up_valid[stage] = 1'b0;
      assign stage_up_data[stage] = '0;
    end else begin : g_next
      assign stage_up_valid[stage] = stage_valid[stage-1];
      assign stage_up_data[stage] = stage_data[stage-1];
    end

    if (stage == ROWS - 1) begin : g_last
      assign stage_out_credit[stage] = 1'b0;
    end else begin : g_inner
      assign stage_out_credit[stage] = stage_up_credit[stage+1];
    end

    rt_row_merge #(
      .DATA_W(REQ_W),
      .ID_W(TILE_W),
      .WEST_ID(TILE_W'(ROW)),
      .EAST_ID(TILE_W'(ROW + ROWS)),
      .UPSTREAM(stage != 0),
      .PORT(stage == ROWS - 1)
    ) u_merge (
      .clk(clk),
      .array_reset(array_reset),
      .stage_reset(stage_reset),
      .scan_en(scan_en),
      .west_valid(tile_valid[ROW]),
      .west_data(packed_data[ROW]),
      .west_credit(tile_credit[ROW]),
      .west_busy(tile_busy[ROW]),
      .east_valid(tile_valid[ROW+ROWS]),
      .east_data(packed_data[ROW+ROWS]),
      .east_credit(tile_credit[ROW+ROWS]),
      .east_busy(tile_busy[ROW+ROWS]),
      .up_valid(stage_up_valid[stage]),
      .up_data(stage_up_data[stage]),
      .up_credit(stage_up_credit[stage]),
      .out_valid(stage_valid[stage]),
      .out_data(stage_data[stage]),
      .out_credit(stage_out_credit[stage]),
      .out_ready(leaf_req_ready),
      .out_stale(stage_stale[stage]),
      .busy(stage_busy[stage])
    );
  end

  assign port_stale = stage_stale[ROWS-1];
  assign port_data = stage_data[ROWS-1];

  // Leaf request port with the tile field filled in
  assign leaf_req_valid = stage_valid[ROWS-1];
  assign leaf_req_data = leaf_req_valid ? {port_data[55:40], port_data[58:56], port_data[39:36], 5'd0, port_data[35:0]} : '0;

  // Outstanding leaf requests by tile and slot, cleared as the hit comes back
  assign issue = leaf_req_valid && leaf_req_ready;
  assign issue_index = {port_data[58:56], port_data[39:36]};

  for (genvar index = 0; index < 128; index++) begin : g_slot
    if (index % 16 < SLOTS && index / 16 < TILES) begin : g_used
      logic live_q;

      always_ff @(posedge clk) begin
        if (array_reset) begin
          live_q <= 1'b0;
        end else if (issue && issue_index == 7'(index)) begin
          live_q <= 1'b1;
        end else if (clear_valid && clear_index == 7'(index)) begin
          live_q <= 1'b0;
        end
      end

      assign outstanding_q[index] = live_q;
    end else begin : g_unused
      assign outstanding_q[index] = 1'b0;
    end
  end

  // Requests of tiles lost to a tile reset stay outstanding at the partner. Their
  // answers are dropped, and no new ray starts, until all of them are back.
  always_ff @(posedge clk) begin
    if (array_reset) begin
      orphans_q <= 1'b0;
    end else if (tile_reset) begin
      orphans_q <= 1'b1;
    end else if (outstanding_q == '0 && !(leaf_req_valid && port_stale)) begin
      orphans_q <= 1'b0;
    end
  end

  assign outstanding = outstanding_q;
  assign orphans = orphans_q;
  assign busy = |stage_busy;

`ifndef SYNTHESIS
  // Arm the checks once the reset has been seen
  logic checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (array_reset) begin
      checks_armed <= 1'b1;
    end
  end

  // Check one leaf request per slot at a time
  always @(posedge clk) begin
    if (checks_armed && !array_reset) begin
      assert (!issue || !outstanding_q[issue_index]);
      assert (!clear_valid || outstanding_q[clear_index]);
    end
  end
`endif

endmodule
