// AXI4-Lite registers
module rt_axi_regs
  import rt_pkg::*;
(
  input  logic         clk_axi,
  input  logic         array_reset,
  input  logic         channel_reset,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  input  logic [2:0]   power_state,
  input  logic         tiles_on,
  input  logic         array_idle,
  input  logic [2:0]   status_set,
  input  logic         pwr_on_pending,
  input  logic         pwr_on_value,
  input  logic [31:0]  bad_tags,
  input  logic [31:0]  rays_done,
  input  logic [31:0]  nodes_in,

  output logic         dispatch_en,
  output logic         pwr_on,
  output logic [39:0]  root,
  output logic [31:0]  pwr_limit,
  output logic         irq
);

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_CTRL = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_EN = 12'h010;
  localparam logic [11:0] ADDR_ROOT_LO = 12'h014;
  localparam logic [11:0] ADDR_ROOT_HI = 12'h018;
  localparam logic [11:0] ADDR_PWR_LIMIT = 12'h01C;
  localparam logic [11:0] ADDR_BAD_TAGS = 12'h020;
  localparam logic [11:0] ADDR_RAYS_DONE = 12'h024;
  localparam logic [11:0] ADDR_NODES_IN = 12'h028;

  localparam logic [31:0] ID_VALUE = 32'h5254_0001;
  localparam logic [31:0] CONFIG_VALUE = {16'd0, 4'(NRSP_DEPTH), 4'(STACK_DEPTH), 4'(SLOTS), 4'(TILES)};
  localparam logic [31:0] PWR_LIMIT_RESET = 32'h0001_0000;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic write_open_q;
  logic address_held_q;
  logic [11:0] address_q;
  logic data_held_q;
  logic [31:0] data_q;
  logic take_address;
  logic take_data;
  logic accept_write;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic bvalid_q;
  logic bvalid_next;
  logic [1:0] bresp_q;
  logic write_mapped;

  logic read_open_q;
  logic accept_read;
  logic rvalid_q;
  logic rvalid_next;
  logic [1:0] rresp_q;
  logic [31:0] rdata_q;
  logic read_mapped;
  logic [31:0] read_value;

  logic [1:0] ctrl_q;
  logic [2:0] status_q;
  logic [2:0] irq_en_q;
  logic [31:0] root_lo_q;
  logic [7:0] root_hi_q;
  logic [31:0] pwr_limit_q;

  logic write_enable;
  logic write_ctrl;
  logic write_status;

  function automatic logic mapped(input logic [11:0] address);
    mapped = address == ADDR_ID
          || address == ADDR_CONFIG
          || address == ADDR_CTRL
          || address == ADDR_STATUS
          || address == ADDR_IRQ_EN
          || address == ADDR_ROOT_LO
          || address == ADDR_ROOT_HI
          || address == ADDR_PWR_LIMIT
          || address == ADDR_BAD_TAGS
          || address == ADDR_RAYS_DONE
          || address == ADDR_NODES_IN;
  endfunction

  // Write channel, one response outstanding. The ready signals come from
  // registers only, so no path runs from a valid to a ready. Address and data
  // offered together are taken together. One that comes alone is held until
  // the other arrives, and the write then takes effect.
  assign s_axi_awready = write_open_q && !address_held_q;
  assign s_axi_wready = write_open_q && !data_held_q;
  assign take_address = s_axi_awvalid && s_axi_awready;
  assign take_data = s_axi_wvalid && s_axi_wready;
  assign accept_write = (take_address || address_held_q) && (take_data || data_held_q);
  assign write_address = address_held_q ? address_q : s_axi_awaddr;
  assign write_data = data_held_q ? data_q : s_axi_wdata;
  assign bvalid_next = accept_write || (bvalid_q && !s_axi_bready);
  assign write_mapped = mapped(write_address);

  // Channel logic: only s_axi_aresetn clears it, so a response survives rst_n
  always_ff @(posedge clk_axi) begin
    if (channel_reset) begin
      write_open_q <= 1'b0;
      address_held_q <= 1'b0;
      data_held_q <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_q <= RESP_OKAY;
    end else begin
      write_open_q <= !bvalid_next && !array_reset;
      address_held_q <= (take_address || address_held_q) && !accept_write;
      data_held_q <= (take_data || data_held_q) && !accept_write;
      bvalid_q <= bvalid_next;
      if (accept_write) begin
        bresp_q <= write_mapped ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  always_ff @(posedge clk_axi) begin
    if (take_address) begin
      address_q <= s_axi_awaddr;
    end
    if (take_data) begin
      data_q <= s_axi_wdata;
    end
  end

  // Read channel
  assign accept_read = s_axi_arvalid && read_open_q;
  assign s_axi_arready = read_open_q;
  assign rvalid_next = accept_read || (rvalid_q && !s_axi_rready);
  assign read_mapped = mapped(s_axi_araddr);

  always_comb begin
    case (s_axi_araddr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONFIG: read_value = CONFIG_VALUE;
      ADDR_CTRL: read_value = {30'd0, ctrl_q};
      ADDR_STATUS: read_value = {21'd0, status_q, 3'd0, array_idle, tiles_on, power_state};
      ADDR_IRQ_EN: read_value = {21'd0, irq_en_q, 8'd0};
      ADDR_ROOT_LO: read_value = root_lo_q;
      ADDR_ROOT_HI: read_value = {24'd0, root_hi_q};
      ADDR_PWR_LIMIT: read_value = pwr_limit_q;
      ADDR_BAD_TAGS: read_value = bad_tags;
      ADDR_RAYS_DONE: read_value = rays_done;
      ADDR_NODES_IN: read_value = nodes_in;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk_axi) begin
    if (channel_reset) begin
      read_open_q <= 1'b0;
      rvalid_q <= 1'b0;
      rresp_q <= RESP_OKAY;
    end else begin
      read_open_q <= !rvalid_next && !array_reset;
      rvalid_q <= rvalid_next;
      if (accept_read) begin
        rresp_q <= read_mapped ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  always_ff @(posedge clk_axi) begin
    if (accept_read) begin
      rdata_q <= read_value;
    end
  end

  assign s_axi_bvalid = bvalid_q;
  assign s_axi_bresp = bresp_q;
  assign s_axi_rvalid = rvalid_q;
  assign s_axi_rresp = rresp_q;
  assign s_axi_rdata = rvalid_q ? rdata_q : 32'd0;

  // Register writes
  assign write_enable = accept_write && !array_reset;
  assign write_ctrl = write_enable && write_address == ADDR_CTRL;
  assign write_status = write_enable && write_address == ADDR_STATUS;

  always_ff @(posedge clk_axi) begin
    if (array_reset) begin
      ctrl_q <= 2'b11;
      irq_en_q <= 3'd0;
      root_lo_q <= 32'd0;
      root_hi_q <= 8'd0;
      pwr_limit_q <= PWR_LIMIT_RESET;
    end else begin
      ctrl_q[0] <= write_ctrl ? write_data[0] : ctrl_q[0];
      if (write_ctrl) begin
        ctrl_q[1] <= write_data[1];
      end else if (pwr_on_pending) begin
        ctrl_q[1] <= pwr_on_value;
      end
      if (write_enable && write_address == ADDR_IRQ_EN) begin
        irq_en_q <= write_data[10:8];
      end
      if (write_enable && write_address == ADDR_ROOT_LO) begin
        root_lo_q <= write_data;
      end
      if (write_enable && write_address == ADDR_ROOT_HI) begin
        root_hi_q <= write_data[7:0];
      end
      if (write_enable && write_address == ADDR_PWR_LIMIT) begin
        pwr_limit_q <= write_data;
      end
    end
  end

  // Status bits: a set from hardware wins over a clear in the same cycle
  always_ff @(posedge clk_axi) begin
    if (array_reset) begin
      status_q <= 3'd0;
    end else begin
      status_q <= status_set | (status_q & ~({3{write_status}} & write_data[10:8]));
    end
  end

  assign dispatch_en = ctrl_q[0];
  assign pwr_on = ctrl_q[1];
  assign root = {root_hi_q, root_lo_q};
  assign pwr_limit = pwr_limit_q;
  assign irq = |(status_q & irq_en_q);

endmodule
