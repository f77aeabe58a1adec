// Leaf request merge and slot table
module rt_leaf_arb
  import rt_pkg::*;
(
  input  logic                          clk,
  input  logic [TILES/2-1:0]            row_array_reset,
  input  logic [TILES/2-1:0]            row_tile_reset,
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

  localparam int REQ_W = 56;
  localparam int OUT_W = TILE_W + REQ_W;

  logic [TILES-1:0][REQ_W-1:0] packed_data;
  logic port_valid;
  logic [OUT_W-1:0] port_data;
  logic port_stale;

  // Drop the fields that the tile leaves zero: {ray id, slot, count and first primitive}
  for (genvar tile = 0; tile < TILES; tile++) begin : g_pack
    assign packed_data[tile] = {tile_data[tile][63:48], tile_data[tile][44:41], tile_data[tile][35:0]};
  end

  // Chain from the north row to the port
  rt_merge_chain #(
    .DATA_W(REQ_W),
    .NORTHWARD(1'b0)
  ) u_chain (
    .clk(clk),
    .row_array_reset(row_array_reset),
    .row_tile_reset(row_tile_reset),
    .scan_en(scan_en),
    .tile_valid(tile_valid),
    .tile_data(packed_data),
    .tile_credit(tile_credit),
    .tile_busy(tile_busy),
    .port_valid(port_valid),
    .port_ready(leaf_req_ready),
    .port_data(port_data),
    .port_stale(port_stale),
    .busy(busy)
  );

  // Leaf request port with the tile field filled in
  assign leaf_req_valid = port_valid;
  assign leaf_req_data = port_valid ? {port_data[55:40], port_data[58:56], port_data[39:36], 5'd0, port_data[35:0]} : '0;

  // Outstanding leaf requests by tile and slot, cleared as the hit comes back
  rt_tag_table u_slots (
    .clk(clk),
    .array_reset(array_reset),
    .tile_reset(tile_reset),
    .issue(port_valid && leaf_req_ready),
    .issue_index({port_data[58:56], port_data[39:36]}),
    .stale_waiting(port_valid && port_stale),
    .clear_valid(clear_valid),
    .clear_index(clear_index),
    .outstanding(outstanding),
    .orphans(orphans)
  );

endmodule
