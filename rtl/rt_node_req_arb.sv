// Node request merge and tag table
module rt_node_req_arb
  import rt_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 array_reset,
  input  logic                                 tile_reset,
  input  logic                                 scan_en,

  input  logic [TILES-1:0]             tile_valid,
  input  logic [TILES-1:0][43:0]       tile_data,
  output logic [TILES-1:0]             tile_credit,
  output logic [TILES-1:0]             tile_busy,

  output logic                                 node_req_valid,
  input  logic                                 node_req_ready,
  output logic [47:0]                          node_req_data,

  input  logic                                 clear_valid,
  input  logic [6:0]                           clear_index,
  output logic [127:0]                         outstanding,
  output logic                                 orphans,
  output logic                                 busy
);

  localparam int ROWS = TILES / 2;
  localparam int REQ_W = SLOT_W + ADDR_W;
  localparam int OUT_W = TILE_W + REQ_W;

  logic stage_reset;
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

  // Every queue belongs to the tiles, so a tile reset empties the chain
  assign stage_reset = array_reset || tile_reset;

  // Chain from the south row to the north port
  for (genvar stage = 0; stage < ROWS; stage++) begin : g_stage
    localparam int ROW = ROWS - 1 - stage;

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
      .west_data(tile_data[ROW]),
      .west_credit(tile_credit[ROW]),
      .west_busy(tile_busy[ROW]),
      .east_valid(tile_valid[ROW+ROWS]),
      .east_data(tile_data[ROW+ROWS]),
      .east_credit(tile_credit[ROW+ROWS]),
      .east_busy(tile_busy[ROW+ROWS]),
      .up_valid(stage_up_valid[stage]),
      .up_data(stage_up_data[stage]),
      .up_credit(stage_up_credit[stage]),
      .out_valid(stage_valid[stage]),
      .out_data(stage_data[stage]),
      .out_credit(stage_out_credit[stage]),
      .out_ready(node_req_ready),
      .out_stale(stage_stale[stage]),
      .busy(stage_busy[stage])
    );
  end

  assign port_stale = stage_stale[ROWS-1];
  assign port_data = stage_data[ROWS-1];

  // Node request port, tag {tile, slot, 0}
  assign node_req_valid = stage_valid[ROWS-1];
  assign node_req_data = node_req_valid ? {port_data[OUT_W-1:ADDR_W], 1'b0, port_data[ADDR_W-1:0]} : 48'd0;

  // Outstanding tags: set as the request leaves, cleared as its response comes back
  assign issue = node_req_valid && node_req_ready;
  assign issue_index = port_data[OUT_W-1:ADDR_W];

  for (genvar index = 0; index < 128; index++) begin : g_tag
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
    end else if (outstanding_q == '0 && !(node_req_valid && port_stale)) begin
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

  // Check that a tag is never issued twice and a response clears a live tag
  always @(posedge clk) begin
    if (checks_armed && !array_reset) begin
      assert (!issue || !outstanding_q[issue_index]);
      assert (!clear_valid || outstanding_q[clear_index]);
      assert (!(issue && clear_valid && issue_index == clear_index));
    end
  end
`endif

endmodule
