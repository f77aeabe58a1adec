// VDD_RT regulator with its supply state
`timescale 1ns/1ps

module rt_gate_regulator (
  input  logic clk,
  input  logic rt_pwr_req,
  output logic rt_pwr_good
);

  import rt_gate_pkg::*;

  // Delays in clk cycles, set by the bench
  int on_delay;
  int good_delay;
  int off_delay;

  // Time from the fall of rt_pwr_good to the loss of VDD_RT, ns
  real supply_hold;

  int count;
  logic good;
  logic supply;
  logic lost;
  logic falling;
  logic dropping;
  event good_lost;

  initial begin
    on_delay = 10;
    good_delay = 4;
    off_delay = 4;
    supply_hold = 4.2;
    count = 0;
    good = 1'b0;
    supply = 1'b0;
    lost = 1'b0;
    falling = 1'b0;
    dropping = 1'b0;
    rt_pwr_good = 1'b0;
    vdd_rt = 1'b0;
  end

  // Ramp the supply after the request, then report it good. Once the request
  // is dropped, lower rt_pwr_good and let VDD_RT follow supply_hold later.
  always @(posedge clk) begin
    if (lost) begin
      count = 0;
      if (rt_pwr_req !== 1'b1 && !supply) begin
        lost = 1'b0;
      end
    end else if (falling) begin
      count = 0;
    end else if (rt_pwr_req === 1'b1 && !good) begin
      count = count + 1;
      if (!supply && count >= on_delay) begin
        supply = 1'b1;
        count = 0;
        $display("[%0d] regulator: VDD_RT on", cycle);
      end else if (supply && count >= good_delay) begin
        good = 1'b1;
        count = 0;
        $display("[%0d] regulator: rt_pwr_good high", cycle);
      end
    end else if (rt_pwr_req !== 1'b1 && (good || supply)) begin
      count = count + 1;
      if (count >= off_delay) begin
        good = 1'b0;
        falling = 1'b1;
        count = 0;
      end
    end else begin
      count = 0;
    end
  end

  // Change the answer mid-cycle, since it is asynchronous to clk
  always @(negedge clk) begin
    vdd_rt = supply;
    rt_pwr_good <= good;
    if (falling && !dropping) begin
      $display("[%0d] regulator: rt_pwr_good low, VDD_RT to follow in %0.3f ns", cycle, supply_hold);
      -> good_lost;
    end
  end

  // Note the time of each rising clk edge
  realtime edge_time;

  initial edge_time = 0.0;

  always @(posedge clk) begin
    edge_time = $realtime;
  end

  // Lower rt_pwr_good at the time of the call and lose VDD_RT supply_hold later, then keep
  // both low until rt_pwr_req has fallen
  task lose_supply;
    begin
      lost = 1'b1;
      good = 1'b0;
      falling = 1'b1;
      count = 0;
      rt_pwr_good = 1'b0;
      $display("[%0d] regulator: rt_pwr_good lost %0.3f ns after the clk edge, VDD_RT to follow in %0.3f ns",
               cycle, $realtime - edge_time, supply_hold);
      -> good_lost;
    end
  endtask

  always @(good_lost) begin
    dropping = 1'b1;
    #(supply_hold);
    supply = 1'b0;
    falling = 1'b0;
    dropping = 1'b0;
    vdd_rt = 1'b0;
    $display("[%0d] regulator: VDD_RT off %0.3f ns after the clk edge", cycle, $realtime - edge_time);
  end

endmodule
