// Result merge
module rt_result_arb
  import rt_pkg::*;
(
  input  logic                            clk,
  input  logic                            array_reset,
  input  logic                            tile_reset,
  input  logic                            scan_en,

  input  logic [TILES-1:0]                tile_valid,
  input  logic [TILES-1:0][RESULT_W-1:0]  tile_data,
  output logic [TILES-1:0]                tile_credit,
  output logic [TILES-1:0]                tile_busy,

  output logic                            result_valid,
  input  logic                            result_ready,
  output logic [RESULT_W-1:0]             result_data,

  output logic                            done_valid,
  output logic [TILE_W-1:0]               done_tile,
  output logic                            returned,
  output logic                            busy
);

  localparam int ROWS = TILES / 2;
  localparam int ZERO_W = 14;
  localparam int REQ_W = RESULT_W - ZERO_W;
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
  logic [OUT_W-1:0] port_data;
  logic handshake;
  logic done_valid_q;
  logic [TILE_W-1:0] done_tile_q;
  logic returned_q;

  // A tile reset loses the rays in the tiles, and their results with them
  assign stage_reset = array_reset || tile_reset;

  // Drop the low bits, which are always zero
  for (genvar tile = 0; tile < TILES; tile++) begin : g_pack
    assign packed_data[tile] = tile_data[tile][RESULT_W-1:ZERO_W];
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
      .out_ready(result_ready),
      .out_stale(stage_stale[stage]),
      .busy(stage_busy[stage])
    );
  end

  assign port_data = stage_data[ROWS-1];

  // Result port
  assign result_valid = stage_valid[ROWS-1];
  assign result_data = result_valid ? {port_data[REQ_W-1:0], {ZERO_W{1'b0}}} : '0;

  // Report each result that leaves, for the ray counts and RAYS_DONE
  assign handshake = result_valid && result_ready;

  always_ff @(posedge clk) begin
    if (array_reset) begin
      done_valid_q <= 1'b0;
      returned_q <= 1'b0;
    end else begin
      done_valid_q <= handshake && !stage_stale[ROWS-1];
      returned_q <= handshake;
    end
  end

  always_ff @(posedge clk) begin
    if (handshake) begin
      done_tile_q <= port_data[OUT_W-1:REQ_W];
    end
  end

  assign done_valid = done_valid_q;
  assign done_tile = done_tile_q;
  assign returned = returned_q;
  assign busy = |stage_busy;

endmodule
