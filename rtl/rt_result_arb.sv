// Result merge
module rt_result_arb
  import rt_pkg::*;
(
  input  logic                            clk,
  input  logic [TILES/2-1:0]              row_array_reset,
  input  logic [TILES/2-1:0]              row_tile_reset,
  input  logic                            array_reset,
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

  localparam int ZERO_W = 14;
  localparam int REQ_W = RESULT_W - ZERO_W;
  localparam int OUT_W = TILE_W + REQ_W;

  logic [TILES-1:0][REQ_W-1:0] packed_data;
  logic port_valid;
  logic [OUT_W-1:0] port_data;
  logic port_stale;
  logic handshake;
  logic done_valid_q;
  logic [TILE_W-1:0] done_tile_q;
  logic returned_q;

  // Drop the low bits, which are always zero
  for (genvar tile = 0; tile < TILES; tile++) begin : g_pack
    assign packed_data[tile] = tile_data[tile][RESULT_W-1:ZERO_W];
  end

  // Chain from the north row to the port. A tile reset loses the rays in the
  // tiles, and the results in the chain with them.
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
    .port_ready(result_ready),
    .port_data(port_data),
    .port_stale(port_stale),
    .busy(busy)
  );

  // Result port
  assign result_valid = port_valid;
  assign result_data = port_valid ? {port_data[REQ_W-1:0], {ZERO_W{1'b0}}} : '0;

  // Report each result that leaves, for the ray counts and RAYS_DONE
  assign handshake = port_valid && result_ready;

  always_ff @(posedge clk) begin
    if (array_reset) begin
      done_valid_q <= 1'b0;
      returned_q <= 1'b0;
    end else begin
      done_valid_q <= handshake && !port_stale;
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

endmodule
