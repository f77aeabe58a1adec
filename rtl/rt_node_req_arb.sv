// Node request merge and tag table
module rt_node_req_arb
  import rt_pkg::*;
(
  input  logic                          clk,
  input  logic [TILES/2-1:0]            row_array_reset,
  input  logic [TILES/2-1:0]            row_tile_reset,
  input  logic                          array_reset,
  input  logic                          tile_reset,
  input  logic                          scan_en,

  input  logic [TILES-1:0]              tile_valid,
  input  logic [TILES-1:0][43:0]        tile_data,
  output logic [TILES-1:0]              tile_credit,
  output logic [TILES-1:0]              tile_busy,

  output logic                          node_req_valid,
  input  logic                          node_req_ready,
  output logic [47:0]                   node_req_data,

  input  logic                          clear_valid,
  input  logic [6:0]                    clear_index,
  output logic [127:0]                  outstanding,
  output logic                          orphans,
  output logic                          busy
);

  localparam int REQ_W = SLOT_W + ADDR_W;
  localparam int OUT_W = TILE_W + REQ_W;

  logic port_valid;
  logic [OUT_W-1:0] port_data;
  logic port_stale;

  // Chain from the south row to the north port
  rt_merge_chain #(
    .DATA_W(REQ_W),
    .NORTHWARD(1'b1)
  ) u_chain (
    .clk(clk),
    .row_array_reset(row_array_reset),
    .row_tile_reset(row_tile_reset),
    .scan_en(scan_en),
    .tile_valid(tile_valid),
    .tile_data(tile_data),
    .tile_credit(tile_credit),
    .tile_busy(tile_busy),
    .port_valid(port_valid),
    .port_ready(node_req_ready),
    .port_data(port_data),
    .port_stale(port_stale),
    .busy(busy)
  );

  // Node request port, tag {tile, slot, 0}
  assign node_req_valid = port_valid;
  assign node_req_data = port_valid ? {port_data[OUT_W-1:ADDR_W], 1'b0, port_data[ADDR_W-1:0]} : 48'd0;

  // Outstanding tags, set as a request leaves
  rt_tag_table u_tags (
    .clk(clk),
    .array_reset(array_reset),
    .tile_reset(tile_reset),
    .issue(port_valid && node_req_ready),
    .issue_index(port_data[OUT_W-1:ADDR_W]),
    .stale_waiting(port_valid && port_stale),
    .clear_valid(clear_valid),
    .clear_index(clear_index),
    .outstanding(outstanding),
    .orphans(orphans)
  );

endmodule
