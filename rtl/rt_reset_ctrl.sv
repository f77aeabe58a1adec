// Reset synchronisers and stretch
module rt_reset_ctrl
  import rt_pkg::*;
(
  input  logic                  clk,
  input  logic                  clk_axi,
  input  logic                  rst_n,
  input  logic                  s_axi_aresetn,
  output logic [TILES/2+1:0]    array_reset,
  output logic                  channel_reset
);

  localparam int PLACES = TILES / 2 + 2;
  localparam logic [1:0] STRETCH_LAST = 2'd3;

  logic array_sync_n;
  logic channel_sync_n;
  logic [1:0] stretch_q;
  logic array_reset_next;
  logic [PLACES-1:0] array_reset_q;

  // Array reset on clk
  rt_sync2 u_sync_array (
    .clk(clk),
    .async_in(rst_n),
    .sync_out(array_sync_n)
  );

  // Hold the reset for four clk cycles after the pin is seen low, so that
  // clk_axi, at half rate, samples it on two edges.
  always_ff @(posedge clk) begin
    if (!array_sync_n) begin
      stretch_q <= 2'd0;
    end else if (stretch_q != STRETCH_LAST) begin
      stretch_q <= stretch_q + 2'd1;
    end
  end

  assign array_reset_next = !array_sync_n || stretch_q != STRETCH_LAST;

  // One copy of the reset register for each place along the spine (the north
  // end, each row and the south end), so that each drives only local loads.
  // Keep them apart through synthesis, which would merge them.
  for (genvar place = 0; place < PLACES; place++) begin : g_copy
    logic copy_q;

    (* keep *)
    always_ff @(posedge clk) begin
      copy_q <= array_reset_next;
    end

    assign array_reset_q[place] = copy_q;
  end

  // Channel reset on clk_axi, for the AXI4-Lite channel logic alone
  rt_sync2 u_sync_channel (
    .clk(clk_axi),
    .async_in(s_axi_aresetn),
    .sync_out(channel_sync_n)
  );

  assign array_reset = array_reset_q;
  assign channel_reset = !channel_sync_n;

`ifndef SYNTHESIS
  // Check the array reset lasts at least four clk cycles
  // The check is armed by the first cycle out of reset, because a pulse
  // already running at power-up has no known start.
  logic [2:0] length;
  logic checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (array_reset_q[0]) begin
      length <= (length == 3'd7) ? length : length + 3'd1;
    end else begin
      length <= 3'd0;
      checks_armed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (checks_armed && length != 3'd0 && !array_reset_q[0]) begin
      assert (length >= 3'd4);
    end
  end
`endif

endmodule
