// Simulation models of the kit cells that the RTL instantiates

module ICGx2_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latch;

  // Open the latch while the clock is low so the gate never glitches
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

module AND2x2_ASAP7_75t_R (
  input  wire A,
  input  wire B,
  output wire Y
);

  assign Y = A & B;

endmodule
