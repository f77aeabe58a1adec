// VDD_RT regulator model
module rt_regulator_model (
  input  logic clk,
  input  logic rt_pwr_req,
  output logic rt_pwr_good
);

  import rt_tb_pkg::*;

  bit good;
  bit dropped;
  int count;

  initial begin
    good = 0;
    dropped = 0;
    count = 0;
    rt_pwr_good = 0;
  end

  // Follow the request after a delay, or fail as the sequence asks
  always @(posedge clk) begin
    if (regulator_drop) begin
      regulator_drop = 0;
      dropped = 1;
      good = 0;
      count = 0;
    end
    if (dropped) begin
      if (!rt_pwr_req) begin
        dropped = 0;
      end
    end else if (rt_pwr_req && !good && !regulator_ignore_on) begin
      count++;
      if (count >= regulator_on_delay) begin
        good = 1;
        count = 0;
      end
    end else if (!rt_pwr_req && good && !regulator_ignore_off) begin
      count++;
      if (count >= regulator_off_delay) begin
        good = 0;
        count = 0;
      end
    end else begin
      count = 0;
    end
  end

  // Change the output mid-cycle, since it is asynchronous to clk
  always @(negedge clk) begin
    rt_pwr_good <= good;
  end

endmodule
