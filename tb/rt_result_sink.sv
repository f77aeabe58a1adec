// Result sink and result check
module rt_result_sink (
  input  logic        clk,
  input  logic [31:0] seed,
  input  logic        result_valid,
  output logic        result_ready,
  input  logic [63:0] result_data
);

  import rt_pkg::*;
  import rt_tb_pkg::*;

  int unsigned random_state;
  bit seeded;
  int stall_left;

  // Draw the next value of this model's own generator
  function automatic int unsigned draw();
    random_state = next_random(random_state);
    return random_state;
  endfunction

  initial begin
    seeded = 0;
    stall_left = 0;
    result_ready = 0;
  end

  always @(posedge clk) begin
    automatic int ray;

    if (!seeded) begin
      random_state = seed ^ 32'h0d15_ea5e;
      seeded = 1;
    end

    // Check a result against the reference model
    if (result_valid && result_ready && checks_on) begin
      results_seen++;
      ray = int'(result_data[63:48]);
      if (ray >= ray_count) begin
        fail($sformatf("result %h for ray %0d, beyond the case", result_data, ray));
      end else if (ray_state[ray] == RAY_FLIGHT || copies_in_flight[ray] > 0 || (ray_state[ray] == RAY_LOST && lost_results_allowed)) begin
        if (result_data !== expected_result[ray]) begin
          fail($sformatf("ray %0d result %h, expected %h", ray, result_data, expected_result[ray]));
        end
        if (ray_state[ray] == RAY_FLIGHT || ray_state[ray] == RAY_LOST) begin
          ray_state[ray] = RAY_DONE;
        end else begin
          copies_in_flight[ray]--;
          copies_open[ray]--;
        end
      end else begin
        fail($sformatf("result %h for ray %0d, which is not in the array", result_data, ray));
      end
    end

    // Drive ready, with long stalls when asked
    if (sink_hold) begin
      result_ready <= 0;
    end else if (stall_left > 0) begin
      stall_left--;
      result_ready <= 0;
    end else if (sink_stall_permille > 0 && (draw() % 1000) < sink_stall_permille) begin
      stall_left = random_range(draw(), 1, sink_stall_max);
      result_ready <= 0;
    end else begin
      result_ready <= random_pct(draw(), sink_ready_pct);
    end
  end

endmodule
