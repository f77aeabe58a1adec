// Ray traversal array
module rt_array
  import rt_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  output logic                    node_req_valid,
  input  logic                    node_req_ready,
  output logic [47:0]             node_req_data,
  input  logic                    node_rsp_valid,
  input  logic [TAG_W-1:0]        node_rsp_tag,
  input  logic [NODE_W-1:0]       node_rsp_data,
  output logic                    node_rsp_credit,

  input  logic                    ray_in_valid,
  output logic                    ray_in_ready,
  input  logic [RAY_W-1:0]        ray_in_data,
  output logic                    result_valid,
  input  logic                    result_ready,
  output logic [RESULT_W-1:0]     result_data,

  output logic                    leaf_req_valid,
  input  logic                    leaf_req_ready,
  output logic [LEAF_W-1:0]       leaf_req_data,
  input  logic                    hit_ret_valid,
  output logic                    hit_ret_ready,
  input  logic [HIT_W-1:0]        hit_ret_data,

  input  logic                    s_axi_awvalid,
  output logic                    s_axi_awready,
  input  logic [11:0]             s_axi_awaddr,
  input  logic                    s_axi_wvalid,
  output logic                    s_axi_wready,
  input  logic [31:0]             s_axi_wdata,
  output logic                    s_axi_bvalid,
  input  logic                    s_axi_bready,
  output logic [1:0]              s_axi_bresp,
  input  logic                    s_axi_arvalid,
  output logic                    s_axi_arready,
  input  logic [11:0]             s_axi_araddr,
  output logic                    s_axi_rvalid,
  input  logic                    s_axi_rready,
  output logic [31:0]             s_axi_rdata,
  output logic [1:0]              s_axi_rresp,
  input  logic                    s_axi_aresetn,
  input  logic                    s_axi_clk_en,
  output logic                    irq,

  output logic                    rt_pwr_req,
  input  logic                    rt_pwr_good,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  localparam int ROWS = TILES / 2;
  localparam int NODE_REQ_W = SLOT_W + ADDR_W;
  localparam int TILE_OUT_W = TILE_SCAN_CHAINS + 1 + 1 + NODE_REQ_W + 1 + LEAF_W + 1 + RESULT_W + 1;

  // Places along the spine that get their own copy of a reset: the north end,
  // each tile row from north to south, and the south end
  localparam int PLACES = ROWS + 2;
  localparam int NORTH = 0;
  localparam int MIDDLE = ROWS / 2;
  localparam int SOUTH = ROWS + 1;

  // Clocks and resets
  logic axi_clk_en_q;
  logic clk_axi;
  logic [PLACES-1:0] array_reset;
  logic channel_reset;

  // Tile pins
  logic [TILES-1:0] tile_clk;
  logic [TILES-1:0] tile_rst_n;
  logic [TILES-1:0][TILE_SCAN_CHAINS-1:0] tile_scan_out;
  logic [TILES-1:0] tile_ray_credit;
  logic [TILES-1:0] tile_node_req_valid;
  logic [TILES-1:0][NODE_REQ_W-1:0] tile_node_req_data;
  logic [TILES-1:0] tile_leaf_req_valid;
  logic [TILES-1:0][LEAF_W-1:0] tile_leaf_req_data;
  logic [TILES-1:0] tile_result_valid;
  logic [TILES-1:0][RESULT_W-1:0] tile_result_data;
  logic [TILES-1:0] tile_idle;
  logic [TILES-1:0][TILE_OUT_W-1:0] tile_out;
  logic [TILES-1:0][TILE_OUT_W-1:0] tile_clamped;

  // Tile outputs after the clamps
  logic [TILES-1:0][TILE_SCAN_CHAINS-1:0] iso_scan_out;
  logic [TILES-1:0] iso_ray_credit;
  logic [TILES-1:0] iso_node_req_valid;
  logic [TILES-1:0][NODE_REQ_W-1:0] iso_node_req_data;
  logic [TILES-1:0] iso_leaf_req_valid;
  logic [TILES-1:0][LEAF_W-1:0] iso_leaf_req_data;
  logic [TILES-1:0] iso_result_valid;
  logic [TILES-1:0][RESULT_W-1:0] iso_result_data;
  logic [TILES-1:0] iso_idle;

  // Spine to tiles
  logic [ADDR_W-1:0] root;
  logic [ADDR_W-1:0] root_n_q;
  logic [TILES-1:0] ray_tile_valid;
  logic [1:0][RAY_BEAT_W-1:0] ray_pair_data;
  logic [TILES-1:0] node_req_credit;
  logic [TILES-1:0] node_tile_valid;
  logic [1:0][SLOT_W-1:0] node_pair_slot;
  logic [1:0][NODE_W-1:0] node_pair_data;
  logic [TILES-1:0] leaf_req_credit;
  logic [TILES-1:0] hit_tile_valid;
  logic [1:0][HIT_W-1:0] hit_pair_data;
  logic [TILES-1:0] result_credit;

  // Spine units among themselves
  logic [127:0] node_outstanding;
  logic node_orphans;
  logic node_clear_valid;
  logic [6:0] node_clear_index;
  logic [NRSP_DEPTH-1:0] entry_valid;
  logic [NRSP_DEPTH-1:0] entry_write;
  logic [NRSP_DEPTH-1:0][TILE_W-1:0] entry_tile;
  logic [NRSP_DEPTH-1:0][SLOT_W-1:0] entry_slot;
  logic [NRSP_DEPTH-1:0][NODE_W-1:0] entry_data;
  logic [NRSP_DEPTH-1:0][NRSP_DEPTH-1:0] entry_older;
  logic [NRSP_DEPTH-1:0] entry_free;
  logic node_bypass;
  logic node_open;
  logic node_good;
  logic node_expected;
  logic [127:0] leaf_outstanding;
  logic leaf_orphans;
  logic leaf_clear_valid;
  logic [6:0] leaf_clear_index;
  logic done_valid;
  logic [TILE_W-1:0] done_tile;
  logic result_returned;
  logic bad_tag;
  logic node_in;
  logic [TILES-1:0] node_tile_busy;
  logic [TILES-1:0] leaf_tile_busy;
  logic [TILES-1:0] result_tile_busy;
  logic node_req_busy;
  logic node_rsp_busy;
  logic leaf_busy;
  logic hit_busy;
  logic result_busy;
  logic spine_busy_q;
  logic [6:0] busy_term_q;

  // Dispatch and power
  logic [TILES-1:0] wake;
  logic [TILES-1:0] count_zero;
  logic [TILES-1:0] credits_full;
  logic holding;
  logic [TILES-1:0] iso_pass;
  logic [PLACES-1:0] tile_reset;
  logic supply_lost;
  logic [TILES-1:0] tile_clock_en;
  logic [TILES-1:0] send_ok;
  logic [2:0] power_state;
  logic tiles_on;
  logic array_idle;
  logic dispatch_allowed;

  // Registers
  logic dispatch_en;
  logic pwr_on;
  logic [31:0] pwr_limit;
  logic pwr_on_pending;
  logic pwr_on_value;
  logic pwr_timeout;
  logic pwr_lost;
  logic bad_tag_held;
  logic [31:0] bad_tags;
  logic [31:0] rays_done;
  logic [31:0] nodes_in;

  // Register clock. The enable flop has no reset, so clk_axi keeps running through rst_n.
  always_ff @(posedge clk) begin
    axi_clk_en_q <= s_axi_clk_en;
  end

  rt_cg u_cg_axi (
    .clk(clk),
    .enable(axi_clk_en_q),
    .scan_en(scan_en),
    .gated_clk(clk_axi)
  );

  rt_reset_ctrl u_reset_ctrl (
    .clk(clk),
    .clk_axi(clk_axi),
    .rst_n(rst_n),
    .s_axi_aresetn(s_axi_aresetn),
    .array_reset(array_reset),
    .channel_reset(channel_reset)
  );

  // Tile 0
  rt_cg u_cg_tile0 (
    .clk(clk),
    .enable(tile_clock_en[0]),
    .scan_en(scan_en),
    .gated_clk(tile_clk[0])
  );

  rt_tile u_tile0 (
    .clk(tile_clk[0]),
    .rst_n(tile_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[0*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(tile_scan_out[0]),
    .root_addr(~root_n_q),
    .ray_in_valid(ray_tile_valid[0]),
    .ray_in_data(ray_pair_data[0]),
    .ray_credit(tile_ray_credit[0]),
    .node_req_valid(tile_node_req_valid[0]),
    .node_req_data(tile_node_req_data[0]),
    .node_req_credit(node_req_credit[0]),
    .node_rsp_valid(node_tile_valid[0]),
    .node_rsp_slot(node_pair_slot[0]),
    .node_rsp_data(node_pair_data[0]),
    .leaf_req_valid(tile_leaf_req_valid[0]),
    .leaf_req_data(tile_leaf_req_data[0]),
    .leaf_req_credit(leaf_req_credit[0]),
    .hit_ret_valid(hit_tile_valid[0]),
    .hit_ret_data(hit_pair_data[0]),
    .result_valid(tile_result_valid[0]),
    .result_data(tile_result_data[0]),
    .result_credit(result_credit[0]),
    .idle(tile_idle[0])
  );

  rt_iso_clamp #(
    .WIDTH(TILE_OUT_W)
  ) u_iso_tile0 (
    .pass(iso_pass[0]),
    .from_tile(tile_out[0]),
    .to_top(tile_clamped[0])
  );

  // Tile 1
  rt_cg u_cg_tile1 (
    .clk(clk),
    .enable(tile_clock_en[1]),
    .scan_en(scan_en),
    .gated_clk(tile_clk[1])
  );

  rt_tile u_tile1 (
    .clk(tile_clk[1]),
    .rst_n(tile_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[1*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(tile_scan_out[1]),
    .root_addr(~root_n_q),
    .ray_in_valid(ray_tile_valid[1]),
    .ray_in_data(ray_pair_data[0]),
    .ray_credit(tile_ray_credit[1]),
    .node_req_valid(tile_node_req_valid[1]),
    .node_req_data(tile_node_req_data[1]),
    .node_req_credit(node_req_credit[1]),
    .node_rsp_valid(node_tile_valid[1]),
    .node_rsp_slot(node_pair_slot[0]),
    .node_rsp_data(node_pair_data[0]),
    .leaf_req_valid(tile_leaf_req_valid[1]),
    .leaf_req_data(tile_leaf_req_data[1]),
    .leaf_req_credit(leaf_req_credit[1]),
    .hit_ret_valid(hit_tile_valid[1]),
    .hit_ret_data(hit_pair_data[0]),
    .result_valid(tile_result_valid[1]),
    .result_data(tile_result_data[1]),
    .result_credit(result_credit[1]),
    .idle(tile_idle[1])
  );

  rt_iso_clamp #(
    .WIDTH(TILE_OUT_W)
  ) u_iso_tile1 (
    .pass(iso_pass[1]),
    .from_tile(tile_out[1]),
    .to_top(tile_clamped[1])
  );

  // Tile 2
  rt_cg u_cg_tile2 (
    .clk(clk),
    .enable(tile_clock_en[2]),
    .scan_en(scan_en),
    .gated_clk(tile_clk[2])
  );

  rt_tile u_tile2 (
    .clk(tile_clk[2]),
    .rst_n(tile_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[2*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(tile_scan_out[2]),
    .root_addr(~root_n_q),
    .ray_in_valid(ray_tile_valid[2]),
    .ray_in_data(ray_pair_data[1]),
    .ray_credit(tile_ray_credit[2]),
    .node_req_valid(tile_node_req_valid[2]),
    .node_req_data(tile_node_req_data[2]),
    .node_req_credit(node_req_credit[2]),
    .node_rsp_valid(node_tile_valid[2]),
    .node_rsp_slot(node_pair_slot[1]),
    .node_rsp_data(node_pair_data[1]),
    .leaf_req_valid(tile_leaf_req_valid[2]),
    .leaf_req_data(tile_leaf_req_data[2]),
    .leaf_req_credit(leaf_req_credit[2]),
    .hit_ret_valid(hit_tile_valid[2]),
    .hit_ret_data(hit_pair_data[1]),
    .result_valid(tile_result_valid[2]),
    .result_data(tile_result_data[2]),
    .result_credit(result_credit[2]),
    .idle(tile_idle[2])
  );

  rt_iso_clamp #(
    .WIDTH(TILE_OUT_W)
  ) u_iso_tile2 (
    .pass(iso_pass[2]),
    .from_tile(tile_out[2]),
    .to_top(tile_clamped[2])
  );

  // Tile 3
  rt_cg u_cg_tile3 (
    .clk(clk),
    .enable(tile_clock_en[3]),
    .scan_en(scan_en),
    .gated_clk(tile_clk[3])
  );

  rt_tile u_tile3 (
    .clk(tile_clk[3]),
    .rst_n(tile_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[3*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(tile_scan_out[3]),
    .root_addr(~root_n_q),
    .ray_in_valid(ray_tile_valid[3]),
    .ray_in_data(ray_pair_data[1]),
    .ray_credit(tile_ray_credit[3]),
    .node_req_valid(tile_node_req_valid[3]),
    .node_req_data(tile_node_req_data[3]),
    .node_req_credit(node_req_credit[3]),
    .node_rsp_valid(node_tile_valid[3]),
    .node_rsp_slot(node_pair_slot[1]),
    .node_rsp_data(node_pair_data[1]),
    .leaf_req_valid(tile_leaf_req_valid[3]),
    .leaf_req_data(tile_leaf_req_data[3]),
    .leaf_req_credit(leaf_req_credit[3]),
    .hit_ret_valid(hit_tile_valid[3]),
    .hit_ret_data(hit_pair_data[1]),
    .result_valid(tile_result_valid[3]),
    .result_data(tile_result_data[3]),
    .result_credit(result_credit[3]),
    .idle(tile_idle[3])
  );

  rt_iso_clamp #(
    .WIDTH(TILE_OUT_W)
  ) u_iso_tile3 (
    .pass(iso_pass[3]),
    .from_tile(tile_out[3]),
    .to_top(tile_clamped[3])
  );

  // Tile 4
  rt_cg u_cg_tile4 (
    .clk(clk),
    .enable(tile_clock_en[4]),
    .scan_en(scan_en),
    .gated_clk(tile_clk[4])
  );

  rt_tile u_tile4 (
    .clk(tile_clk[4]),
    .rst_n(tile_rst_n[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[4*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(tile_scan_out[4]),
    .root_addr(~root_n_q),
    .ray_in_valid(ray_tile_valid[4]),
    .ray_in_data(ray_pair_data[0]),
    .ray_credit(tile_ray_credit[4]),
    .node_req_valid(tile_node_req_valid[4]),
    .node_req_data(tile_node_req_data[4]),
    .node_req_credit(node_req_credit[4]),
    .node_rsp_valid(node_tile_valid[4]),
    .node_rsp_slot(node_pair_slot[0]),
    .node_rsp_data(node_pair_data[0]),
    .leaf_req_valid(tile_leaf_req_valid[4]),
    .leaf_req_data(tile_leaf_req_data[4]),
    .leaf_req_credit(leaf_req_credit[4]),
    .hit_ret_valid(hit_tile_valid[4]),
    .hit_ret_data(hit_pair_data[0]),
    .result_valid(tile_result_valid[4]),
    .result_data(tile_result_data[4]),
    .result_credit(result_credit[4]),
    .idle(tile_idle[4])
  );

  rt_iso_clamp #(
    .WIDTH(TILE_OUT_W)
  ) u_iso_tile4 (
    .pass(iso_pass[4]),
    .from_tile(tile_out[4]),
    .to_top(tile_clamped[4])
  );

  // Tile 5
  rt_cg u_cg_tile5 (
    .clk(clk),
    .enable(tile_clock_en[5]),
    .scan_en(scan_en),
    .gated_clk(tile_clk[5])
  );

  rt_tile u_tile5 (
    .clk(tile_clk[5]),
    .rst_n(tile_rst_n[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[5*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(tile_scan_out[5]),
    .root_addr(~root_n_q),
    .ray_in_valid(ray_tile_valid[5]),
    .ray_in_data(ray_pair_data[0]),
    .ray_credit(tile_ray_credit[5]),
    .node_req_valid(tile_node_req_valid[5]),
    .node_req_data(tile_node_req_data[5]),
    .node_req_credit(node_req_credit[5]),
    .node_rsp_valid(node_tile_valid[5]),
    .node_rsp_slot(node_pair_slot[0]),
    .node_rsp_data(node_pair_data[0]),
    .leaf_req_valid(tile_leaf_req_valid[5]),
    .leaf_req_data(tile_leaf_req_data[5]),
    .leaf_req_credit(leaf_req_credit[5]),
    .hit_ret_valid(hit_tile_valid[5]),
    .hit_ret_data(hit_pair_data[0]),
    .result_valid(tile_result_valid[5]),
    .result_data(tile_result_data[5]),
    .result_credit(result_credit[5]),
    .idle(tile_idle[5])
  );

  rt_iso_clamp #(
    .WIDTH(TILE_OUT_W)
  ) u_iso_tile5 (
    .pass(iso_pass[5]),
    .from_tile(tile_out[5]),
    .to_top(tile_clamped[5])
  );

  // Tile 6
  rt_cg u_cg_tile6 (
    .clk(clk),
    .enable(tile_clock_en[6]),
    .scan_en(scan_en),
    .gated_clk(tile_clk[6])
  );

  rt_tile u_tile6 (
    .clk(tile_clk[6]),
    .rst_n(tile_rst_n[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[6*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(tile_scan_out[6]),
    .root_addr(~root_n_q),
    .ray_in_valid(ray_tile_valid[6]),
    .ray_in_data(ray_pair_data[1]),
    .ray_credit(tile_ray_credit[6]),
    .node_req_valid(tile_node_req_valid[6]),
    .node_req_data(tile_node_req_data[6]),
    .node_req_credit(node_req_credit[6]),
    .node_rsp_valid(node_tile_valid[6]),
    .node_rsp_slot(node_pair_slot[1]),
    .node_rsp_data(node_pair_data[1]),
    .leaf_req_valid(tile_leaf_req_valid[6]),
    .leaf_req_data(tile_leaf_req_data[6]),
    .leaf_req_credit(leaf_req_credit[6]),
    .hit_ret_valid(hit_tile_valid[6]),
    .hit_ret_data(hit_pair_data[1]),
    .result_valid(tile_result_valid[6]),
    .result_data(tile_result_data[6]),
    .result_credit(result_credit[6]),
    .idle(tile_idle[6])
  );

  rt_iso_clamp #(
    .WIDTH(TILE_OUT_W)
  ) u_iso_tile6 (
    .pass(iso_pass[6]),
    .from_tile(tile_out[6]),
    .to_top(tile_clamped[6])
  );

  // Tile 7
  rt_cg u_cg_tile7 (
    .clk(clk),
    .enable(tile_clock_en[7]),
    .scan_en(scan_en),
    .gated_clk(tile_clk[7])
  );

  rt_tile u_tile7 (
    .clk(tile_clk[7]),
    .rst_n(tile_rst_n[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[7*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(tile_scan_out[7]),
    .root_addr(~root_n_q),
    .ray_in_valid(ray_tile_valid[7]),
    .ray_in_data(ray_pair_data[1]),
    .ray_credit(tile_ray_credit[7]),
    .node_req_valid(tile_node_req_valid[7]),
    .node_req_data(tile_node_req_data[7]),
    .node_req_credit(node_req_credit[7]),
    .node_rsp_valid(node_tile_valid[7]),
    .node_rsp_slot(node_pair_slot[1]),
    .node_rsp_data(node_pair_data[1]),
    .leaf_req_valid(tile_leaf_req_valid[7]),
    .leaf_req_data(tile_leaf_req_data[7]),
    .leaf_req_credit(leaf_req_credit[7]),
    .hit_ret_valid(hit_tile_valid[7]),
    .hit_ret_data(hit_pair_data[1]),
    .result_valid(tile_result_valid[7]),
    .result_data(tile_result_data[7]),
    .result_credit(result_credit[7]),
    .idle(tile_idle[7])
  );

  rt_iso_clamp #(
    .WIDTH(TILE_OUT_W)
  ) u_iso_tile7 (
    .pass(iso_pass[7]),
    .from_tile(tile_out[7]),
    .to_top(tile_clamped[7])
  );

  // Tile outputs through the clamps
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    assign tile_out[tile] = {
      tile_scan_out[tile],
      tile_ray_credit[tile],
      tile_node_req_valid[tile],
      tile_node_req_data[tile],
      tile_leaf_req_valid[tile],
      tile_leaf_req_data[tile],
      tile_result_valid[tile],
      tile_result_data[tile],
      tile_idle[tile]
    };

    assign {
      iso_scan_out[tile],
      iso_ray_credit[tile],
      iso_node_req_valid[tile],
      iso_node_req_data[tile],
      iso_leaf_req_valid[tile],
      iso_leaf_req_data[tile],
      iso_result_valid[tile],
      iso_result_data[tile],
      iso_idle[tile]
    } = tile_clamped[tile];

    assign scan_out[tile*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS] = iso_scan_out[tile];
  end

  // The top's own chains are stitched later
  assign scan_out[SCAN_CHAINS-1:TILES*TILE_SCAN_CHAINS] = '0;

  // Retime the root address for the spine, which software changes only while
  // the array is idle. The copy is held inverted: the kit's flop has only an
  // inverted output, so the inverters on both sides of the register cancel.
  always_ff @(posedge clk) begin
    root_n_q <= ~root;
  end

  // Ray input
  rt_ray_dispatch u_ray_dispatch (
    .clk(clk),
    .array_reset(array_reset[MIDDLE]),
    .tile_reset(tile_reset[MIDDLE]),
    .row_array_reset(array_reset[ROWS:1]),
    .row_tile_reset(tile_reset[ROWS:1]),
    .supply_lost(supply_lost),
    .scan_en(scan_en),
    .ray_in_valid(ray_in_valid),
    .ray_in_ready(ray_in_ready),
    .ray_in_data(ray_in_data),
    .dispatch_en(dispatch_en),
    .dispatch_allowed(dispatch_allowed),
    .orphans(node_orphans || leaf_orphans),
    .tile_ray_credit(iso_ray_credit),
    .send_ok(send_ok),
    .done_valid(done_valid),
    .done_tile(done_tile),
    .wake(wake),
    .tile_valid(ray_tile_valid),
    .pair_data(ray_pair_data),
    .count_zero(count_zero),
    .credits_full(credits_full),
    .holding(holding)
  );

  // Node requests and responses
  rt_node_req_arb u_node_req_arb (
    .clk(clk),
    .row_array_reset(array_reset[ROWS:1]),
    .row_tile_reset(tile_reset[ROWS:1]),
    .array_reset(array_reset[NORTH]),
    .tile_reset(tile_reset[NORTH]),
    .scan_en(scan_en),
    .tile_valid(iso_node_req_valid),
    .tile_data(iso_node_req_data),
    .tile_credit(node_req_credit),
    .tile_busy(node_tile_busy),
    .node_req_valid(node_req_valid),
    .node_req_ready(node_req_ready),
    .node_req_data(node_req_data),
    .clear_valid(node_clear_valid),
    .clear_index(node_clear_index),
    .outstanding(node_outstanding),
    .orphans(node_orphans),
    .busy(node_req_busy)
  );

  rt_node_rsp_buf u_node_rsp_buf (
    .clk(clk),
    .array_reset(array_reset[NORTH]),
    .tile_reset(tile_reset[NORTH]),
    .scan_en(scan_en),
    .node_req_ready(node_req_ready),
    .node_rsp_valid(node_rsp_valid),
    .node_rsp_tag(node_rsp_tag),
    .node_rsp_data(node_rsp_data),
    .node_rsp_credit(node_rsp_credit),
    .outstanding(node_outstanding),
    .orphans(node_orphans),
    .clear_valid(node_clear_valid),
    .clear_index(node_clear_index),
    .bypass(node_bypass),
    .port_open(node_open),
    .port_good(node_good),
    .entry_valid(entry_valid),
    .entry_write(entry_write),
    .entry_tile(entry_tile),
    .entry_slot(entry_slot),
    .entry_data(entry_data),
    .entry_older(entry_older),
    .entry_free(entry_free),
    .response_expected(node_expected),
    .bad_tag(bad_tag),
    .node_in(node_in)
  );

  rt_node_rsp_dist u_node_rsp_dist (
    .clk(clk),
    .array_reset(array_reset[NORTH]),
    .tile_reset(tile_reset[NORTH]),
    .row_array_reset(array_reset[ROWS:1]),
    .scan_en(scan_en),
    .node_rsp_valid(node_rsp_valid),
    .node_rsp_tag(node_rsp_tag),
    .node_rsp_data(node_rsp_data),
    .port_open(node_open),
    .port_good(node_good),
    .response_expected(node_expected),
    .bypass(node_bypass),
    .entry_valid(entry_valid),
    .entry_write(entry_write),
    .entry_tile(entry_tile),
    .entry_slot(entry_slot),
    .entry_data(entry_data),
    .entry_older(entry_older),
    .entry_free(entry_free),
    .tile_valid(node_tile_valid),
    .pair_slot(node_pair_slot),
    .pair_data(node_pair_data),
    .busy(node_rsp_busy)
  );

  // Triangle-unit links
  rt_leaf_arb u_leaf_arb (
    .clk(clk),
    .row_array_reset(array_reset[ROWS:1]),
    .row_tile_reset(tile_reset[ROWS:1]),
    .array_reset(array_reset[SOUTH]),
    .tile_reset(tile_reset[SOUTH]),
    .scan_en(scan_en),
    .tile_valid(iso_leaf_req_valid),
    .tile_data(iso_leaf_req_data),
    .tile_credit(leaf_req_credit),
    .tile_busy(leaf_tile_busy),
    .leaf_req_valid(leaf_req_valid),
    .leaf_req_ready(leaf_req_ready),
    .leaf_req_data(leaf_req_data),
    .clear_valid(leaf_clear_valid),
    .clear_index(leaf_clear_index),
    .outstanding(leaf_outstanding),
    .orphans(leaf_orphans),
    .busy(leaf_busy)
  );

  rt_hit_route u_hit_route (
    .clk(clk),
    .array_reset(array_reset[MIDDLE]),
    .tile_reset(tile_reset[MIDDLE]),
    .row_array_reset(array_reset[ROWS:1]),
    .row_tile_reset(tile_reset[ROWS:1]),
    .scan_en(scan_en),
    .hit_ret_valid(hit_ret_valid),
    .hit_ret_ready(hit_ret_ready),
    .hit_ret_data(hit_ret_data),
    .outstanding(leaf_outstanding),
    .orphans(leaf_orphans),
    .clear_valid(leaf_clear_valid),
    .clear_index(leaf_clear_index),
    .tile_valid(hit_tile_valid),
    .pair_data(hit_pair_data),
    .busy(hit_busy)
  );

  // Results
  rt_result_arb u_result_arb (
    .clk(clk),
    .row_array_reset(array_reset[ROWS:1]),
    .row_tile_reset(tile_reset[ROWS:1]),
    .array_reset(array_reset[SOUTH]),
    .scan_en(scan_en),
    .tile_valid(iso_result_valid),
    .tile_data(iso_result_data),
    .tile_credit(result_credit),
    .tile_busy(result_tile_busy),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .done_valid(done_valid),
    .done_tile(done_tile),
    .returned(result_returned),
    .busy(result_busy)
  );

  // Anything of the tiles still on the spine, for the power-off drain
  // Register each term before the OR, because the terms gather flags from the
  // whole length of the spine. The drain waits for the ray counts as well, so
  // the extra cycle cannot let a transfer through.
  always_ff @(posedge clk) begin
    if (array_reset[SOUTH]) begin
      busy_term_q <= '1;
      spine_busy_q <= 1'b1;
    end else begin
      busy_term_q <= {node_req_busy,
                      node_rsp_busy,
                      |node_outstanding,
                      leaf_busy,
                      hit_busy,
                      |leaf_outstanding,
                      result_busy};
      spine_busy_q <= |busy_term_q;
    end
  end

  // Power sequence, isolation and tile clocks
  rt_power_ctrl u_power_ctrl (
    .clk(clk),
    .array_reset(array_reset[SOUTH]),
    .test_mode(test_mode),
    .rt_pwr_good(rt_pwr_good),
    .rt_pwr_req(rt_pwr_req),
    .ctrl_pwr_on(pwr_on),
    .pwr_limit(pwr_limit),
    .axi_phase(axi_clk_en_q),
    .pwr_on_pending(pwr_on_pending),
    .pwr_on_value(pwr_on_value),
    .pwr_timeout(pwr_timeout),
    .pwr_lost(pwr_lost),
    .tile_idle(iso_idle),
    .count_zero(count_zero),
    .credits_full(credits_full),
    .link_busy(node_tile_busy | leaf_tile_busy | result_tile_busy),
    .wake(wake),
    .spine_busy(spine_busy_q),
    .holding(holding),
    .iso_pass(iso_pass),
    .tile_rst_n(tile_rst_n),
    .tile_reset(tile_reset),
    .supply_lost(supply_lost),
    .tile_clock_en(tile_clock_en),
    .send_ok(send_ok),
    .state(power_state),
    .tiles_on(tiles_on),
    .array_idle(array_idle),
    .dispatch_allowed(dispatch_allowed)
  );

  // Registers and their counters
  rt_array_counters u_counters (
    .clk(clk),
    .array_reset(array_reset[SOUTH]),
    .axi_phase(axi_clk_en_q),
    .bad_tag(bad_tag),
    .node_in(node_in),
    .returned(result_returned),
    .bad_tag_held(bad_tag_held),
    .bad_tags(bad_tags),
    .rays_done(rays_done),
    .nodes_in(nodes_in)
  );

  rt_axi_regs u_axi_regs (
    .clk_axi(clk_axi),
    .array_reset(array_reset[SOUTH]),
    .channel_reset(channel_reset),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .power_state(power_state),
    .tiles_on(tiles_on),
    .array_idle(array_idle),
    .status_set({pwr_lost, pwr_timeout, bad_tag_held}),
    .pwr_on_pending(pwr_on_pending),
    .pwr_on_value(pwr_on_value),
    .bad_tags(bad_tags),
    .rays_done(rays_done),
    .nodes_in(nodes_in),
    .dispatch_en(dispatch_en),
    .pwr_on(pwr_on),
    .root(root),
    .pwr_limit(pwr_limit),
    .irq(irq)
  );

endmodule
