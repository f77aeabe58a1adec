// Outstanding requests by tile and slot
module rt_tag_table
  import rt_pkg::*;
(
  input  logic           clk,
  input  logic           array_reset,
  input  logic           tile_reset,

  input  logic           issue,
  input  logic [6:0]     issue_index,
  input  logic           stale_waiting,
  input  logic           clear_valid,
  input  logic [6:0]     clear_index,

  output logic [127:0]   outstanding,
  output logic           orphans
);

  logic [127:0] outstanding_q;
  logic orphans_q;

  // Set as the request leaves, cleared as its answer comes back
  for (genvar index = 0; index < 128; index++) begin : g_entry
    if (index % 16 < SLOTS && index / 16 < TILES) begin : g_used
      logic live_q;

      always_ff @(posedge clk) begin
        if (array_reset) begin
          live_q <= 1'b0;
        end else if (issue && issue_index == 7'(index)) begin
          live_q <= 1'b1;
        end else if (clear_valid && clear_index == 7'(index)) begin
          live_q <= 1'b0;
        end
      end

      assign outstanding_q[index] = live_q;
    end else begin : g_unused
      assign outstanding_q[index] = 1'b0;
    end
  end

  // Requests of tiles lost to a tile reset stay outstanding at the partner. Their
  // answers are dropped, and no new ray starts, until all of them are back.
  always_ff @(posedge clk) begin
    if (array_reset) begin
      orphans_q <= 1'b0;
    end else if (tile_reset) begin
      orphans_q <= 1'b1;
    end else if (outstanding_q == '0 && !stale_waiting) begin
      orphans_q <= 1'b0;
    end
  end

  assign outstanding = outstanding_q;
  assign orphans = orphans_q;

`ifndef SYNTHESIS
  // Arm the checks once the reset has been seen
  logic checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (array_reset) begin
      checks_armed <= 1'b1;
    end
  end

  // Check that a request is never issued twice and an answer clears a live entry
  always @(posedge clk) begin
    if (checks_armed && !array_reset) begin
      assert (!issue || !outstanding_q[issue_index]);
      assert (!clear_valid || outstanding_q[clear_index]);
      assert (!(issue && clear_valid && issue_index == clear_index));
    end
  end
`endif

endmodule
