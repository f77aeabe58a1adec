// Hit return routing
module rt_hit_route
  import rt_pkg::*;
(
  input  logic                        clk,
  input  logic                        array_reset,
  input  logic                        tile_reset,
  input  logic [TILES/2-1:0]          row_array_reset,
  input  logic [TILES/2-1:0]          row_tile_reset,
  input  logic                        scan_en,

  input  logic                        hit_ret_valid,
  output logic                        hit_ret_ready,
  input  logic [HIT_W-1:0]            hit_ret_data,

  input  logic [127:0]                outstanding,
  input  logic                        orphans,
  output logic                        clear_valid,
  output logic [6:0]                  clear_index,

  output logic [TILES-1:0]            tile_valid,
  output logic [1:0][HIT_W-1:0]       pair_data,
  output logic                        busy
);

  localparam int ROWS = TILES / 2;

  logic ready_q;
  logic accept;
  logic port_valid_q;
  logic [HIT_W-1:0] port_data_q;
  logic port_clk;
  logic [6:0] index;
  logic [TILE_W-1:0] tile;
  logic answered;
  logic deliver;
  logic [TILES-1:0] tile_valid_q;

  // Take hits only while the tiles are on and out of reset
  always_ff @(posedge clk) begin
    if (array_reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !tile_reset;
    end
  end

  assign hit_ret_ready = ready_q;
  assign accept = hit_ret_valid && ready_q;

  // Port register. A tile reset leaves it alone, so a hit taken just before still clears its slot.
  always_ff @(posedge clk) begin
    if (array_reset) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= accept;
    end
  end

  rt_cg u_port_cg (
    .clk(clk),
    .enable(accept),
    .scan_en(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data_q <= hit_ret_data;
  end

  // Deliver only a hit that answers an outstanding leaf request of a live tile
  assign tile = port_data_q[78:76];
  assign index = port_data_q[78:72];
  assign answered = port_valid_q && outstanding[index];
  assign deliver = answered && !tile_reset && !orphans;

  // Row-pair registers: rows 0 and 1, then rows 2 and 3. They hold the hit
  // inverted. The kit's flop has only an inverted output, so the inverters on
  // both sides of the register cancel.
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    logic pair_load;
    logic pair_clk;
    logic [HIT_W-1:0] data_n_q;

    assign pair_load = deliver && (int'(tile) % ROWS) / 2 == pair;

    rt_cg u_cg (
      .clk(clk),
      .enable(pair_load),
      .scan_en(scan_en),
      .gated_clk(pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      data_n_q <= ~port_data_q;
    end

    assign pair_data[pair] = ~data_n_q;
  end

  // Per-tile valid, registered with the row pair at the tile's row
  for (genvar target = 0; target < TILES; target++) begin : g_valid
    localparam int ROW = target % ROWS;

    logic valid_q;

    always_ff @(posedge clk) begin
      if (row_array_reset[ROW] || row_tile_reset[ROW]) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= deliver && tile == TILE_W'(target);
      end
    end

    assign tile_valid_q[target] = valid_q;
  end

  assign clear_valid = answered;
  assign clear_index = index;
  assign tile_valid = tile_valid_q;
  assign busy = port_valid_q || (|tile_valid_q);

endmodule
