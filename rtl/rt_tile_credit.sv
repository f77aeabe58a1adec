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
  // Arm the checks once a reset has been seen, since the registers start
  // at random values before the first one
  logic checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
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
