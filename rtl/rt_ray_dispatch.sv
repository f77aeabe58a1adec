// Ray dispatch
module rt_ray_dispatch
  import rt_pkg::*;
(
  input  logic                          clk,
  input  logic                          array_reset,
  input  logic                          tile_reset,
  input  logic [TILES/2-1:0]            row_array_reset,
  input  logic [TILES/2-1:0]            row_tile_reset,
  input  logic                          supply_lost,
  input  logic                          scan_en,

  input  logic                          ray_in_valid,
  output logic                          ray_in_ready,
  input  logic [RAY_W-1:0]              ray_in_data,

  input  logic                          dispatch_en,
  input  logic                          dispatch_allowed,
  input  logic                          orphans,
  input  logic [TILES-1:0]              tile_ray_credit,
  input  logic [TILES-1:0]              send_ok,
  input  logic                          done_valid,
  input  logic [TILE_W-1:0]             done_tile,

  output logic [TILES-1:0]              wake,
  output logic [TILES-1:0]              tile_valid,
  output logic [1:0][RAY_BEAT_W-1:0]    pair_data,
  output logic [TILES-1:0]              count_zero,
  output logic [TILES-1:0]              credits_full,
  output logic                          holding
);

  localparam int ROWS = TILES / 2;
  localparam int CREDIT_W = $clog2(SLOTS + 1);

  // A ray counts until its result leaves the array, so a tile can have more rays
  // counted than slots while results wait in the spine queues.
  localparam int COUNT_W = $clog2(SLOTS + (LINK_DEPTH + 1) * (ROWS + 1) + 1);

  logic ready_q;
  logic go;
  logic accept;
  logic hold_valid_next;
  logic hold_valid_q;
  logic [RAY_W-1:0] hold_data_q;
  logic hold_clk;

  logic [TILES-1:0][CREDIT_W-1:0] credits_q;
  logic [TILES-1:0][COUNT_W-1:0] count_q;
  logic [TILES-1:0] eligible;
  logic pick_valid;
  logic [TILE_W-1:0] pick;
  logic lock;
  logic release_target;
  logic target_valid_q;
  logic [TILE_W-1:0] target_q;
  logic [TILE_W-1:0] last_q;

  logic [1:0] beat_next;
  logic [1:0] beat_q;
  logic send;
  logic committed;
  logic bus_valid;
  logic [RAY_BEAT_W-1:0] bus_data;
  logic [TILES-1:0] tile_valid_q;

  // Hold a taken ray back while requests of reset tiles are still outstanding,
  // so that no tag or slot is reused before its old answer is back. DISPATCH_EN
  // and the end of ON stop only the taking of rays, and a ray already taken
  // goes on to its tile.
  assign go = !orphans;
  assign accept = ray_in_valid && ready_q;

  // Holding register, freed by the last beat. A tile reset keeps a ray that has
  // not started, except when the supply was lost: software then sends every ray
  // without a result again, the one held here included.
  assign committed = beat_q != 2'd0;

  always_comb begin
    if (array_reset || supply_lost) begin
      hold_valid_next = 1'b0;
    end else if (tile_reset) begin
      hold_valid_next = hold_valid_q && !committed;
    end else begin
      hold_valid_next = accept || (hold_valid_q && beat_q != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    hold_valid_q <= hold_valid_next;
  end

  // Raise ready in the cycle after a ray is offered, when the holding register
  // will be free. Ready is registered because it opens the holding register's
  // clock gate, whose enable must not come from a port.
  always_ff @(posedge clk) begin
    if (array_reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ray_in_valid && dispatch_en && dispatch_allowed && (!hold_valid_next || beat_next == 2'd2);
    end
  end

  assign ray_in_ready = ready_q;

  rt_cg u_hold_cg (
    .clk(clk),
    .enable(ready_q),
    .scan_en(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data_q <= ray_in_data;
  end

`ifndef SYNTHESIS
  // Arm the checks once the reset has been seen
  logic checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (array_reset) begin
      checks_armed <= 1'b1;
    end
  end

  // Check that ready never takes a ray into a full holding register
  always @(posedge clk) begin
    if (checks_armed && !array_reset) begin
      assert (!ray_in_ready || !hold_valid_q || beat_q == 2'd2);
    end
  end
`endif

  // Pick a tile with a slot credit, round robin from the tile after the last one served
  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      eligible[tile] = credits_q[tile] != '0;
    end
  end

  always_comb begin
    pick_valid = 1'b0;
    pick = last_q;
    for (int offset = 1; offset <= TILES; offset++) begin
      if (!pick_valid && eligible[(int'(last_q) + offset) % TILES]) begin
        pick_valid = 1'b1;
        pick = TILE_W'((int'(last_q) + offset) % TILES);
      end
    end
  end

  assign lock = hold_valid_q && !target_valid_q && go && pick_valid && !tile_reset;

  // Give the slot back when the orphan wait stops a ray before its first beat
  assign release_target = target_valid_q && beat_q == 2'd0 && !go;

  always_ff @(posedge clk) begin
    if (array_reset || tile_reset) begin
      target_valid_q <= 1'b0;
    end else if (lock) begin
      target_valid_q <= 1'b1;
    end else if (beat_q == 2'd2 || release_target) begin
      target_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (array_reset) begin
      target_q <= '0;
    end else if (lock) begin
      target_q <= pick;
    end
  end

  // Move the round robin on when the first beat goes out, so that a slot
  // given back leaves it at the last tile served
  always_ff @(posedge clk) begin
    if (array_reset) begin
      last_q <= TILE_W'(TILES - 1);
    end else if (send) begin
      last_q <= target_q;
    end
  end

  // Send two beats once the tile clock has run for two cycles
  assign send = target_valid_q && beat_q == 2'd0 && go && send_ok[target_q] && !tile_reset;

  always_comb begin
    if (array_reset || tile_reset) begin
      beat_next = 2'd0;
    end else if (send) begin
      beat_next = 2'd1;
    end else if (beat_q == 2'd1) begin
      beat_next = 2'd2;
    end else begin
      beat_next = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    beat_q <= beat_next;
  end

  assign bus_valid = committed;
  assign bus_data = (beat_q == 2'd1) ? hold_data_q[RAY_BEAT_W-1:0] : hold_data_q[RAY_W-1:RAY_BEAT_W];

  // Slot credits and ray counts per tile
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    logic taken;
    logic returned;
    logic sent;
    logic finished;

    assign taken = lock && pick == TILE_W'(tile);
    assign returned = release_target && target_q == TILE_W'(tile);
    assign sent = send && target_q == TILE_W'(tile);
    assign finished = done_valid && done_tile == TILE_W'(tile);

    always_ff @(posedge clk) begin
      if (array_reset || tile_reset) begin
        credits_q[tile] <= CREDIT_W'(SLOTS);
        count_q[tile] <= '0;
      end else begin
        credits_q[tile] <= credits_q[tile] - CREDIT_W'(taken) + CREDIT_W'(returned) + CREDIT_W'(tile_ray_credit[tile]);
        count_q[tile] <= count_q[tile] + COUNT_W'(sent) - COUNT_W'(finished);
      end
    end

    assign wake[tile] = target_valid_q && target_q == TILE_W'(tile);
    assign count_zero[tile] = count_q[tile] == '0;
    assign credits_full[tile] = credits_q[tile] == CREDIT_W'(SLOTS);

`ifndef SYNTHESIS
    // Check the slot credits and ray counts stay within their bounds
    logic [CREDIT_W:0] credits_next;
    logic [COUNT_W:0] count_next;

    assign credits_next = (CREDIT_W+1)'(credits_q[tile]) + (CREDIT_W+1)'(returned) + (CREDIT_W+1)'(tile_ray_credit[tile]) - (CREDIT_W+1)'(taken);
    assign count_next = (COUNT_W+1)'(count_q[tile]) + (COUNT_W+1)'(sent) - (COUNT_W+1)'(finished);

    always @(posedge clk) begin
      if (checks_armed && !array_reset && !tile_reset) begin
        assert (credits_next <= (CREDIT_W+1)'(SLOTS));
        assert (count_next < (COUNT_W+1)'(2 ** COUNT_W));
      end
    end
`endif
  end

  // Ray bus row-pair registers: rows 0 and 1, then rows 2 and 3. They hold the
  // beat inverted. The kit's flop has only an inverted output, so the inverters
  // on both sides of the register cancel.
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    logic pair_load;
    logic pair_clk;
    logic [RAY_BEAT_W-1:0] data_n_q;

    assign pair_load = bus_valid && (int'(target_q) % ROWS) / 2 == pair;

    rt_cg u_cg (
      .clk(clk),
      .enable(pair_load),
      .scan_en(scan_en),
      .gated_clk(pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      data_n_q <= ~bus_data;
    end

    assign pair_data[pair] = ~data_n_q;
  end

  // Per-tile valid, registered with the row pair at the tile's row
  for (genvar tile = 0; tile < TILES; tile++) begin : g_valid
    localparam int ROW = tile % ROWS;

    logic valid_q;

    always_ff @(posedge clk) begin
      if (row_array_reset[ROW] || row_tile_reset[ROW]) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= bus_valid && target_q == TILE_W'(tile);
      end
    end

    assign tile_valid_q[tile] = valid_q;
  end

  assign tile_valid = tile_valid_q;
  assign holding = hold_valid_q;

endmodule
