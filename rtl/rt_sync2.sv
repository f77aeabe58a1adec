// Two-flop synchroniser
module rt_sync2 (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  (* keep *) logic first_stage;
  (* keep *) logic second_stage;

  // Sample the foreign signal twice; neither stage has a reset
  always_ff @(posedge clk) begin
    first_stage <= async_in;
    second_stage <= first_stage;
  end

  assign sync_out = second_stage;

endmodule
