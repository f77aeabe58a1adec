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
  always @(posedge clk) begin
    if (rst_n) begin
      a_credit_low: assert (!send || count != '0);
      a_credit_high: assert (!credit || count != COUNT_W'(LINK_DEPTH));
    end
  end

endmodule
