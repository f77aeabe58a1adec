// Port rules of the array
module rt_port_checker (
  input  logic         clk,
  input  logic         axi_edge,
  input  logic         rst_n,
  input  logic         s_axi_aresetn,
  input  logic         test_mode,
  input  logic         irq_enabled,
  input  logic         node_req_valid,
  input  logic         node_req_ready,
  input  logic [47:0]  node_req_data,
  input  logic         node_rsp_credit,
  input  logic         ray_in_valid,
  input  logic         ray_in_ready,
  input  logic [271:0] ray_in_data,
  input  logic         result_valid,
  input  logic         result_ready,
  input  logic [63:0]  result_data,
  input  logic         leaf_req_valid,
  input  logic         leaf_req_ready,
  input  logic [63:0]  leaf_req_data,
  input  logic         hit_ret_ready,
  input  logic         s_axi_awready,
  input  logic         s_axi_wready,
  input  logic         s_axi_bvalid,
  input  logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arready,
  input  logic         s_axi_rvalid,
  input  logic [31:0]  s_axi_rdata,
  input  logic [1:0]   s_axi_rresp,
  input  logic         irq,
  input  logic         rt_pwr_req,
  input  logic         rt_pwr_good
);

  import rt_pkg::*;
  import rt_tb_pkg::*;

  // Edges from a reset pin to the first edge at which the logic behind it must show reset: two
  // synchroniser flops, a stretch register and the reset edge itself, and for the AXI4-Lite channel
  // up to one more clk_axi cycle and a register behind its synchroniser
  localparam int RESET_LAG = 5;
  localparam int AXI_RESET_LAG = 8;

  // Tiles cannot be on until the synchronised rt_pwr_good has held for the 16-cycle tile reset
  localparam int TILE_START = 18;

  int reset_low;
  int reset_high;
  int axi_reset_low;
  int good_high;
  int good_low;
  bit ready_seen;
  bit waiting_for_tiles;
  bit waiting_for_supply;
  bit waiting_for_fall;
  bit node_held;
  bit leaf_held;
  bit result_held;
  bit ray_offered;
  bit ray_held;
  logic [47:0] node_held_data;
  logic [63:0] leaf_held_data;
  logic [63:0] result_held_data;
  logic [271:0] ray_held_data;

  initial begin
    reset_low = 0;
    reset_high = 0;
    axi_reset_low = 0;
    good_high = 0;
    good_low = 0;
    ready_seen = 0;
    waiting_for_tiles = 1;
    waiting_for_supply = 1;
    waiting_for_fall = 0;
    node_held = 0;
    leaf_held = 0;
    result_held = 0;
    ray_offered = 0;
    ray_held = 0;
    node_held_data = '0;
    leaf_held_data = '0;
    result_held_data = '0;
    ray_held_data = '0;
  end

  always @(posedge clk) begin
    automatic bit in_reset;
    automatic bit steady;

    // Count how long each reset and the supply have held
    if (!rst_n) begin
      reset_low++;
      reset_high = 0;
    end else begin
      reset_low = 0;
      reset_high++;
    end
    if (!s_axi_aresetn) begin
      axi_reset_low++;
    end else begin
      axi_reset_low = 0;
    end
    if (rt_pwr_good) begin
      good_high++;
      good_low = 0;
    end else begin
      good_high = 0;
      good_low++;
    end
    in_reset = reset_low >= RESET_LAG;
    steady = rst_n && reset_high > 1 && good_high > 0;

    if (checks_on && !test_mode) begin
      // No transfer while the array is in reset
      if (in_reset) begin
        if (ray_in_ready || hit_ret_ready || node_req_valid || leaf_req_valid || result_valid || node_rsp_credit) begin
          fail($sformatf("port active in reset: ray_in_ready %b hit_ret_ready %b node_req_valid %b leaf_req_valid %b result_valid %b node_rsp_credit %b",
                         ray_in_ready, hit_ret_ready, node_req_valid, leaf_req_valid, result_valid, node_rsp_credit));
        end
      end
      if (axi_edge && (reset_low >= AXI_RESET_LAG || axi_reset_low >= AXI_RESET_LAG)) begin
        if (s_axi_awready || s_axi_wready || s_axi_arready) begin
          fail($sformatf("AXI ready in reset: AWREADY %b WREADY %b ARREADY %b", s_axi_awready, s_axi_wready, s_axi_arready));
        end
      end
      if (axi_edge && axi_reset_low >= AXI_RESET_LAG && (s_axi_bvalid || s_axi_rvalid)) begin
        fail("AXI response kept through s_axi_aresetn");
      end

      // Credits only after the cache has shown node_req_ready
      if (rst_n && node_rsp_credit && !ready_seen) begin
        fail("node credit handed out before node_req_ready was high");
      end

      // Tiles stay shut until the supply has been good for the tile reset
      if (waiting_for_tiles && reset_high > 0 && (ray_in_ready || hit_ret_ready)) begin
        fail($sformatf("ray_in_ready %b hit_ret_ready %b before the tiles can be out of reset", ray_in_ready, hit_ret_ready));
      end
      if (rst_n && (waiting_for_supply || good_low >= RESET_LAG) && ray_in_ready) begin
        fail("ray_in_ready before rt_pwr_good has fallen and risen again and held for the tile reset");
      end

      // A reset drops rt_pwr_req, so the switch-on waits for a supply that was good to fall first
      if (waiting_for_fall && rst_n && reset_high > RESET_LAG && rt_pwr_req) begin
        fail("rt_pwr_req raised after rst_n before rt_pwr_good fell");
      end

      // Interrupt only from enabled bits
      if (rst_n && reset_high > RESET_LAG && !irq_enabled && irq) begin
        fail("irq high with every IRQ_EN bit clear");
      end

      // Outputs known once reset has acted
      if (in_reset || reset_high > 0) begin
        if ($isunknown({node_req_valid, node_rsp_credit, ray_in_ready, result_valid, leaf_req_valid, hit_ret_ready,
                        s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq, rt_pwr_req})) begin
          fail("control output unknown after reset");
        end
        if ((node_req_valid && $isunknown(node_req_data)) || (leaf_req_valid && $isunknown(leaf_req_data)) ||
            (result_valid && $isunknown(result_data)) || (s_axi_bvalid && $isunknown(s_axi_bresp)) ||
            (s_axi_rvalid && $isunknown({s_axi_rdata, s_axi_rresp}))) begin
          fail("data output unknown while its valid is high");
        end
      end

      // Ready for a ray only in the cycle after one was offered
      if (ray_in_ready && !ray_offered) begin
        fail("ray_in_ready high after a cycle with ray_in_valid low");
      end

      // A request on offer stays until it is taken
      if (steady) begin
        if (node_held && (!node_req_valid || node_req_data != node_held_data)) begin
          fail($sformatf("node request %h withdrawn or changed before node_req_ready", node_held_data));
        end
        if (leaf_held && (!leaf_req_valid || leaf_req_data != leaf_held_data)) begin
          fail($sformatf("leaf request %h withdrawn or changed before leaf_req_ready", leaf_held_data));
        end
        if (result_held && (!result_valid || result_data != result_held_data)) begin
          fail($sformatf("result %h withdrawn or changed before result_ready", result_held_data));
        end
        if (ray_held && (!ray_in_valid || ray_in_data != ray_held_data)) begin
          fail($sformatf("bench: ray id %0d withdrawn or changed before ray_in_ready", ray_held_data[271:256]));
        end
      end
    end

    // Track what the rules above compare against at the next edge
    if (!rst_n) begin
      ready_seen = 0;
      waiting_for_tiles = 1;
    end else if (node_req_ready) begin
      ready_seen = 1;
    end
    if (rst_n && reset_high >= TILE_START && good_high >= TILE_START) begin
      waiting_for_tiles = 0;
    end
    if (!rst_n && rt_pwr_good && !test_mode) begin
      waiting_for_fall = 1;
    end else if (good_low >= 3 || test_mode) begin
      waiting_for_fall = 0;
    end
    if (good_low >= RESET_LAG) begin
      waiting_for_supply = 1;
    end else if (good_high >= TILE_START) begin
      waiting_for_supply = 0;
    end
    node_held = node_req_valid && !node_req_ready;
    leaf_held = leaf_req_valid && !leaf_req_ready;
    result_held = result_valid && !result_ready;
    ray_offered = ray_in_valid;
    ray_held = ray_in_valid && !ray_in_ready;
    node_held_data = node_req_data;
    leaf_held_data = leaf_req_data;
    result_held_data = result_data;
    ray_held_data = ray_in_data;
  end

endmodule
