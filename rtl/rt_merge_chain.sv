// Row merge chain along the spine
module rt_merge_chain
  import rt_pkg::*;
#(
  parameter int DATA_W = 44,
  parameter bit NORTHWARD = 1'b0
) (
  input  logic                                clk,
  input  logic [TILES/2-1:0]                  row_array_reset,
  input  logic [TILES/2-1:0]                  row_tile_reset,
  input  logic                                scan_en,

  input  logic [TILES-1:0]                    tile_valid,
  input  logic [TILES-1:0][DATA_W-1:0]        tile_data,
  output logic [TILES-1:0]                    tile_credit,
  output logic [TILES-1:0]                    tile_busy,

  output logic                                port_valid,
  input  logic                                port_ready,
  output logic [TILE_W+DATA_W-1:0]            port_data,
  output logic                                port_stale,
  output logic                                busy
);

  localparam int ROWS = TILES / 2;
  localparam int OUT_W = TILE_W + DATA_W;

  logic [ROWS-1:0] stage_valid;
  logic [ROWS-1:0][OUT_W-1:0] stage_data;
  logic [ROWS-1:0] stage_up_credit;
  logic [ROWS-1:0] stage_stale;
  logic [ROWS-1:0] stage_busy;
  logic [ROWS-1:0] stage_busy_q;

  // Stage 0 is the far end of the chain and the last stage drives the port
  for (genvar stage = 0; stage < ROWS; stage++) begin : g_stage
    localparam int ROW = NORTHWARD ? ROWS - 1 - stage : stage;

    logic stage_reset;
    logic up_valid;
    logic [OUT_W-1:0] up_data;
    logic out_credit;

    // Every queue belongs to the tiles, so a tile reset empties the chain
    assign stage_reset = row_array_reset[ROW] || row_tile_reset[ROW];

    if (stage == 0) begin : g_first
      assign up_valid = 1'b0;
      assign up_data = '0;
    end else begin : g_next
      assign up_valid = stage_valid[stage-1];
      assign up_data = stage_data[stage-1];
    end

    if (stage == ROWS - 1) begin : g_last
      assign out_credit = 1'b0;
    end else begin : g_inner
      assign out_credit = stage_up_credit[stage+1];
    end

    rt_row_merge #(
      .DATA_W(DATA_W),
      .ID_W(TILE_W),
      .WEST_ID(TILE_W'(ROW)),
      .EAST_ID(TILE_W'(ROW + ROWS)),
      .UPSTREAM(stage != 0),
      .PORT(stage == ROWS - 1)
    ) u_merge (
      .clk(clk),
      .array_reset(row_array_reset[ROW]),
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
      .up_valid(up_valid),
      .up_data(up_data),
      .up_credit(stage_up_credit[stage]),
      .out_valid(stage_valid[stage]),
      .out_data(stage_data[stage]),
      .out_credit(out_credit),
      .out_ready(port_ready),
      .out_stale(stage_stale[stage]),
      .busy(stage_busy[stage])
    );

    // Register the activity of the stage beside it, so that the power sequence
    // gathers it from registers along the spine
    logic busy_q;

    always_ff @(posedge clk) begin
      if (row_array_reset[ROW]) begin
        busy_q <= 1'b1;
      end else begin
        busy_q <= stage_busy[stage];
      end
    end

    assign stage_busy_q[stage] = busy_q;
  end

  assign port_valid = stage_valid[ROWS-1];
  assign port_data = stage_data[ROWS-1];
  assign port_stale = stage_stale[ROWS-1];
  assign busy = |stage_busy_q;

endmodule
