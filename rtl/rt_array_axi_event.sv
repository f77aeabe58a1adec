// Event hold for the register clock
module rt_array_axi_event #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             axi_phase,
  input  logic [WIDTH-1:0] event_in,
  output logic [WIDTH-1:0] held
);

  logic [WIDTH-1:0] held_q;

  // Keep each event until the next clk_axi edge has sampled it, and no longer,
  // so that a register set from it is set exactly once.
  always_ff @(posedge clk) begin
    if (reset) begin
      held_q <= '0;
    end else begin
      held_q <= event_in | (held_q & ~{WIDTH{axi_phase}});
    end
  end

  assign held = held_q;

`ifndef SYNTHESIS
  // Check that a held event drops only after a cycle that ended on a clk_axi edge
  logic [WIDTH-1:0] held_previous;
  logic phase_previous;
  logic checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    held_previous <= held_q;
    phase_previous <= axi_phase;
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert ((held_previous & ~held_q & ~{WIDTH{phase_previous}}) == '0);
    end
  end
`endif

endmodule
