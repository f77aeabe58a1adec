// Ray source on the ray input port
module rt_ray_source (
  input  logic         clk,
  input  logic [31:0]  seed,
  output logic         ray_in_valid,
  input  logic         ray_in_ready,
  output logic [271:0] ray_in_data
);

  import rt_pkg::*;
  import rt_tb_pkg::*;

  int unsigned random_state;
  bit seeded;

  // Draw the next value of this model's own generator
  function automatic int unsigned draw();
    random_state = next_random(random_state);
    return random_state;
  endfunction

  initial begin
    seeded = 0;
    ray_in_valid = 0;
    ray_in_data = '0;
  end

  always @(posedge clk) begin
    automatic bit offering;
    automatic int ray;

    if (!seeded) begin
      random_state = seed ^ 32'h3b0e_77c1;
      seeded = 1;
    end

    offering = ray_in_valid;

    // Hand the ray on offer to the array
    if (ray_in_valid && ray_in_ready) begin
      ray = send_queue.pop_front();
      if (ray < MAX_RAYS) begin
        ray_state[ray] = RAY_FLIGHT;
      end else begin
        copies_in_flight[ray - MAX_RAYS]++;
      end
      rays_accepted++;
      last_ray_accept_cycle = cycle;
      offering = 0;
    end

    // Offer the next ray without waiting for ready, and hold it until it is taken
    if (!offering) begin
      if (send_queue.size() > 0 && !random_pct(draw(), source_gap_pct)) begin
        ray_in_valid <= 1;
        ray_in_data <= ray_word[send_queue[0] % MAX_RAYS];
      end else begin
        ray_in_valid <= 0;
      end
    end
  end

endmodule
