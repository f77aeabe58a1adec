// Node response bus
module rt_node_rsp_dist
  import rt_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   array_reset,
  input  logic                                   tile_reset,
  input  logic                                   scan_en,

  input  logic [NRSP_DEPTH-1:0]                  entry_valid,
  input  logic [NRSP_DEPTH-1:0][TILE_W-1:0]      entry_tile,
  input  logic [NRSP_DEPTH-1:0][SLOT_W-1:0]      entry_slot,
  input  logic [NRSP_DEPTH-1:0][NODE_W-1:0]      entry_data,
  input  logic [NRSP_DEPTH-1:0][NRSP_DEPTH-1:0]  entry_older,
  output logic [NRSP_DEPTH-1:0]                  entry_free,

  output logic [TILES-1:0]                       tile_valid,
  output logic [1:0][SLOT_W-1:0]                 pair_slot,
  output logic [1:0][NODE_W-1:0]                 pair_data,
  output logic                                   busy
);

  localparam int ROWS = TILES / 2;

  logic [NRSP_DEPTH-1:0] eligible;
  logic [NRSP_DEPTH-1:0] select;
  logic load;
  logic [TILE_W-1:0] select_tile;
  logic [SLOT_W-1:0] select_slot;
  logic [NODE_W-1:0] select_data;

  logic bus_valid_q;
  logic [TILE_W-1:0] bus_tile_q;
  logic [SLOT_W-1:0] bus_slot_q;
  logic [NODE_W-1:0] bus_data_q;
  logic bus_clk;
  logic [TILES-1:0] tile_valid_q;

  // Skip the tile that took the node now on the bus. In tile reset, flush in age order.
  always_comb begin
    for (int entry = 0; entry < NRSP_DEPTH; entry++) begin
      eligible[entry] = entry_valid[entry]
                     && (tile_reset || !bus_valid_q || entry_tile[entry] != bus_tile_q);
    end
  end

  // Oldest eligible entry: no eligible entry is older
  for (genvar entry = 0; entry < NRSP_DEPTH; entry++) begin : g_select
    logic [NRSP_DEPTH-1:0] older_than;

    for (genvar other = 0; other < NRSP_DEPTH; other++) begin : g_column
      assign older_than[other] = entry_older[other][entry];
    end

    assign select[entry] = eligible[entry] && (eligible & older_than) == '0;
  end

  assign load = |select;

  // One-hot read of the selected entry
  always_comb begin
    select_tile = '0;
    select_slot = '0;
    select_data = '0;
    for (int entry = 0; entry < NRSP_DEPTH; entry++) begin
      select_tile = select_tile | ({TILE_W{select[entry]}} & entry_tile[entry]);
      select_slot = select_slot | ({SLOT_W{select[entry]}} & entry_slot[entry]);
      select_data = select_data | ({NODE_W{select[entry]}} & entry_data[entry]);
    end
  end

  // Spine bus register
  always_ff @(posedge clk) begin
    if (array_reset) begin
      bus_valid_q <= 1'b0;
    end else begin
      bus_valid_q <= load && !tile_reset;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      bus_tile_q <= select_tile;
      bus_slot_q <= select_slot;
    end
  end

  rt_cg u_bus_cg (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_data_q <= select_data;
  end

  // Row-pair registers: rows 0 and 1, then rows 2 and 3
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    logic pair_load;
    logic pair_clk;
    logic [SLOT_W-1:0] slot_q;
    logic [NODE_W-1:0] data_q;

    assign pair_load = bus_valid_q && (int'(bus_tile_q) % ROWS) / 2 == pair;

    rt_cg u_cg (
      .clk(clk),
      .enable(pair_load),
      .scan_en(scan_en),
      .gated_clk(pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      slot_q <= bus_slot_q;
      data_q <= bus_data_q;
    end

    assign pair_slot[pair] = slot_q;
    assign pair_data[pair] = data_q;
  end

  // Per-tile valid, registered with the row pair
  always_ff @(posedge clk) begin
    if (array_reset) begin
      tile_valid_q <= '0;
    end else begin
      for (int tile = 0; tile < TILES; tile++) begin
        tile_valid_q[tile] <= bus_valid_q && bus_tile_q == TILE_W'(tile);
      end
    end
  end

  assign entry_free = select;
  assign tile_valid = tile_valid_q;
  assign busy = (|entry_valid) || bus_valid_q || (|tile_valid_q);

`ifndef SYNTHESIS
  // Arm the checks once the reset has been seen
  logic checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (array_reset) begin
      checks_armed <= 1'b1;
    end
  end

  // Check at most one node to a tile in two consecutive cycles
  logic previous_valid;
  logic [TILE_W-1:0] previous_tile;

  always @(posedge clk) begin
    previous_valid <= array_reset ? 1'b0 : bus_valid_q;
    previous_tile <= bus_tile_q;
  end

  always @(posedge clk) begin
    if (checks_armed && !array_reset) begin
      assert (!(bus_valid_q && previous_valid && bus_tile_q == previous_tile));
      assert ($countones(select) <= 1);
    end
  end
`endif

endmodule
