// Node response bus
module rt_node_rsp_dist
  import rt_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   array_reset,
  input  logic                                   tile_reset,
  input  logic [TILES/2-1:0]                     row_array_reset,
  input  logic                                   scan_en,

  input  logic                                   node_rsp_valid,
  input  logic [TAG_W-1:0]                       node_rsp_tag,
  input  logic [NODE_W-1:0]                      node_rsp_data,
  input  logic                                   port_open,
  input  logic                                   port_good,
  input  logic                                   response_expected,
  output logic                                   bypass,

  input  logic [NRSP_DEPTH-1:0]                  entry_valid,
  input  logic [NRSP_DEPTH-1:0]                  entry_write,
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

  logic [TILE_W-1:0] port_tile;
  logic [SLOT_W-1:0] port_slot;
  logic [NRSP_DEPTH-1:0] same_tile_q;
  logic [NRSP_DEPTH-1:0] eligible;
  logic [NRSP_DEPTH-1:0] select;
  logic from_buffer;
  logic load;
  logic [TILE_W-1:0] next_tile;
  logic [SLOT_W-1:0] next_slot;
  logic [NODE_W-1:0] next_data;

  logic bus_valid_q;
  logic bus_port_q;
  logic bus_live;
  logic [TILE_W-1:0] bus_tile_q;
  logic [SLOT_W-1:0] bus_slot_q;
  logic [NODE_W-1:0] bus_data_q;
  logic bus_clk;

  assign port_tile = node_rsp_tag[TAG_W-1:TAG_W-TILE_W];
  assign port_slot = node_rsp_tag[SLOT_W:1];

  // Skip the tile that took the node now on the bus. In tile reset, flush in age order.
  always_comb begin
    for (int entry = 0; entry < NRSP_DEPTH; entry++) begin
      eligible[entry] = entry_valid[entry] && (tile_reset || !bus_valid_q || !same_tile_q[entry]);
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

  assign from_buffer = |eligible;

  // A response on the port goes straight onto the bus when no buffered entry can
  // go and its tile did not take the node now on the bus. The bus register takes
  // the port whenever no entry goes, and only its valid bit waits for the tile
  // and tag checks.
  assign bypass = node_rsp_valid
               && !from_buffer
               && !(bus_valid_q && bus_tile_q == port_tile);
  assign load = from_buffer || node_rsp_valid;

  // One-hot read of the selected entry, or the port
  always_comb begin
    next_tile = {TILE_W{!from_buffer}} & port_tile;
    next_slot = {SLOT_W{!from_buffer}} & port_slot;
    next_data = {NODE_W{!from_buffer}} & node_rsp_data;
    for (int entry = 0; entry < NRSP_DEPTH; entry++) begin
      next_tile = next_tile | ({TILE_W{select[entry]}} & entry_tile[entry]);
      next_slot = next_slot | ({SLOT_W{select[entry]}} & entry_slot[entry]);
      next_data = next_data | ({NODE_W{select[entry]}} & entry_data[entry]);
    end
  end

  // Spine bus register. A response from the port whose tag proves bad is taken
  // off in the next cycle, and still keeps its tile off the bus for that cycle.
  always_ff @(posedge clk) begin
    if (array_reset) begin
      bus_valid_q <= 1'b0;
      bus_port_q <= 1'b0;
    end else begin
      bus_valid_q <= !tile_reset && (from_buffer || (bypass && port_open));
      bus_port_q <= !from_buffer;
    end
  end

  assign bus_live = bus_valid_q && !(bus_port_q && !port_good);

  always_ff @(posedge clk) begin
    if (load) begin
      bus_tile_q <= next_tile;
      bus_slot_q <= next_slot;
    end
  end

  // Compare every entry with the tile going onto the bus a cycle ahead, so that
  // the oldest-entry search starts from registers. An entry written now takes
  // the tile of the port.
  for (genvar entry = 0; entry < NRSP_DEPTH; entry++) begin : g_same
    logic [TILE_W-1:0] tile;
    logic same_q;

    assign tile = entry_write[entry] ? port_tile : entry_tile[entry];

    always_ff @(posedge clk) begin
      if (load) begin
        same_q <= tile == next_tile;
      end
    end

    assign same_tile_q[entry] = same_q;
  end

  // Open the bus clock from registers alone, whenever an entry goes or a
  // response can come, because the port is too late for the gate's enable
  rt_cg u_bus_cg (
    .clk(clk),
    .enable(from_buffer || response_expected),
    .scan_en(scan_en),
    .gated_clk(bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_data_q <= next_data;
  end

  // Row-pair registers: rows 0 and 1, then rows 2 and 3. They hold the node
  // inverted. The kit's flop has only an inverted output, so the inverters on
  // both sides of the register cancel.
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    logic pair_load;
    logic pair_clk;
    logic [SLOT_W-1:0] slot_q;
    logic [NODE_W-1:0] data_n_q;

    assign pair_load = bus_live && (int'(bus_tile_q) % ROWS) / 2 == pair;

    rt_cg u_cg (
      .clk(clk),
      .enable(pair_load),
      .scan_en(scan_en),
      .gated_clk(pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      slot_q <= bus_slot_q;
      data_n_q <= ~bus_data_q;
    end

    // Per-tile valid of the two rows, west and east
    for (genvar side = 0; side < 2; side++) begin : g_side
      for (genvar row = 0; row < 2; row++) begin : g_row
        localparam int TILE = side * ROWS + pair * 2 + row;

        logic valid_q;

        always_ff @(posedge clk) begin
          if (row_array_reset[pair * 2 + row]) begin
            valid_q <= 1'b0;
          end else begin
            valid_q <= bus_live && bus_tile_q == TILE_W'(TILE);
          end
        end

        assign tile_valid[TILE] = valid_q;
      end
    end

    assign pair_slot[pair] = slot_q;
    assign pair_data[pair] = ~data_n_q;
  end

  assign entry_free = select;
  assign busy = (|entry_valid) || bus_valid_q || (|tile_valid);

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
    previous_valid <= array_reset ? 1'b0 : bus_live;
    previous_tile <= bus_tile_q;
  end

  always @(posedge clk) begin
    if (checks_armed && !array_reset) begin
      assert (!(bus_live && previous_valid && bus_tile_q == previous_tile));
      assert ($countones(select) <= 1);
      assert (!from_buffer || select != '0);
      for (int entry = 0; entry < NRSP_DEPTH; entry++) begin
        assert (!entry_valid[entry] || same_tile_q[entry] == (entry_tile[entry] == bus_tile_q));
      end
    end
  end
`endif

endmodule
