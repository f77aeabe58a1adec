// Credit counter of one tile output link
module rt_tile_credit
  import rt_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic send,
  input  logic credit,
  output logic available
);

  localparam int COUNT_W = $clog2(LINK_DEPTH + 1);

  logic [COUNT_W-1:0] count;

  // Take the send last, since the phase vote gates it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= COUNT_W'(LINK_DEPTH);
    end else if (send) begin
      if (!credit) begin
        count <= count - 1'b1;
      end
    end else if (credit) begin
      count <= count + 1'b1;
    end
  end

  assign available = (count != '0);

  // Check that the count stays between zero and its reset value
`ifndef SYNTHESIS
  // Arm the checks after four cycles of reset
  // Every reset of the tile lasts at least four cycles, and the partners'
  // credit state is reset with it. A shorter low pulse is a register
  // that has not been reset yet, as at power-up.
  // A scan shift loads every register with chain data and drives the
  // tile's inputs from the chains around it, so the checks are off while
  // scan_en is high and are armed again only by a reset after the shift.
  // This unit has no scan_en input, since it has no clock gate, so the
  // checks read the enclosing rt_tile_io's by an upward reference.
  logic checks_armed;
  logic [1:0] reset_cycles;
  logic shift;

  assign shift = rt_tile_io.scan_en;

  initial begin
    checks_armed = 1'b0;
    reset_cycles = 2'd0;
  end

  always @(posedge clk) begin
    if (shift) begin
      checks_armed <= 1'b0;
      reset_cycles <= 2'd0;
    end else if (rst_n) begin
      reset_cycles <= 2'd0;
    end else if (reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 2'd1;
    end else begin
      checks_armed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (checks_armed && rst_n) begin
      a_credit_low: assert (!send || count != '0);
      a_credit_high: assert (!credit || count != COUNT_W'(LINK_DEPTH));
    end
  end
`endif

endmodule
