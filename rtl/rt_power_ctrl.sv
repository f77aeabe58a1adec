// VDD_RT power sequence and tile clocks
module rt_power_ctrl
  import rt_pkg::*;
(
  input  logic              clk,
  input  logic              array_reset,
  input  logic              test_mode,

  input  logic              rt_pwr_good,
  output logic              rt_pwr_req,

  input  logic              ctrl_pwr_on,
  input  logic [31:0]       pwr_limit,
  input  logic              axi_phase,
  output logic              pwr_on_pending,
  output logic              pwr_on_value,
  output logic              pwr_timeout,
  output logic              pwr_lost,

  input  logic [TILES-1:0]  tile_idle,
  input  logic [TILES-1:0]  count_zero,
  input  logic [TILES-1:0]  credits_full,
  input  logic [TILES-1:0]  link_busy,
  input  logic [TILES-1:0]  wake,
  input  logic              spine_busy,
  input  logic              holding,

  output logic              iso_pass,
  output logic              tile_rst_n,
  output logic              tile_reset,
  output logic [TILES-1:0]  tile_clock_en,
  output logic [TILES-1:0]  send_ok,

  output logic [2:0]        state,
  output logic              tiles_on,
  output logic              array_idle,
  output logic              dispatch_allowed,
  output logic              tiles_running
);

  typedef enum logic [2:0] {
    OFF = 3'd0,
    WAIT_ON = 3'd1,
    RESET = 3'd2,
    ON = 3'd3,
    DRAIN = 3'd4,
    WAIT_OFF = 3'd5
  } power_state_t;

  localparam logic [31:0] RESET_CYCLES = 32'd16;

  logic good;
  power_state_t state_q;
  power_state_t state_next;
  logic [31:0] timer_q;
  logic limit_reached;
  logic effective_pwr_on;
  logic all_idle_q;
  logic drain_done;
  logic set_pwr_on;
  logic clear_pwr_on;
  logic timeout_event;
  logic lost_event;
  logic pending_q;
  logic pending_value_q;

  logic isolate_q;
  logic tile_reset_q;
  logic pwr_req_q;
  logic running_q;
  logic allowed_q;
  logic clock_allowed;
  logic tiles_powered;

  logic [TILES-1:0] quiet;
  logic [TILES-1:0] active_q;
  logic [TILES-1:0] active_next;
  logic [TILES-1:0][2:0] quiet_count_q;
  logic [TILES-1:0] clock_en_q;
  logic [TILES-1:0] clock_open_q;

  // Regulator answer
  rt_sync2 u_sync_good (
    .clk(clk),
    .async_in(rt_pwr_good),
    .sync_out(good)
  );

  // PWR_ON as the registers will hold it once a change from here has landed
  assign effective_pwr_on = pending_q ? pending_value_q : ctrl_pwr_on;

  assign limit_reached = timer_q >= pwr_limit;

  // The idle outputs lag the tiles anyway, so retime them on their way down the spine.
  // The ray counts are taken as they are, so a ray sent in the last cycle of ON is seen.
  always_ff @(posedge clk) begin
    if (array_reset) begin
      all_idle_q <= 1'b0;
    end else begin
      all_idle_q <= &tile_idle;
    end
  end

  assign drain_done = all_idle_q && (&count_zero) && !spine_busy;

  // Power sequence
  always_comb begin
    state_next = state_q;
    set_pwr_on = 1'b0;
    clear_pwr_on = 1'b0;
    timeout_event = 1'b0;
    lost_event = 1'b0;
    case (state_q)
      // A reset drops rt_pwr_req too, so a supply still up may be about to fall.
      // Start a switch-on only once it is seen low, or after the time limit.
      OFF: begin
        if (effective_pwr_on && (!good || limit_reached)) begin
          state_next = WAIT_ON;
        end
      end
      WAIT_ON: begin
        if (good) begin
          state_next = RESET;
        end else if (limit_reached) begin
          state_next = OFF;
          clear_pwr_on = 1'b1;
          timeout_event = 1'b1;
        end
      end
      RESET: begin
        if (!good) begin
          state_next = OFF;
          clear_pwr_on = 1'b1;
          lost_event = 1'b1;
        end else if (timer_q >= RESET_CYCLES) begin
          state_next = ON;
        end
      end
      ON: begin
        if (!good) begin
          state_next = OFF;
          clear_pwr_on = 1'b1;
          lost_event = 1'b1;
        end else if (!effective_pwr_on) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (!good) begin
          state_next = OFF;
          clear_pwr_on = 1'b1;
          lost_event = 1'b1;
        end else if (effective_pwr_on) begin
          state_next = ON;
        end else if (drain_done) begin
          state_next = WAIT_OFF;
        end else if (limit_reached) begin
          state_next = ON;
          set_pwr_on = 1'b1;
          timeout_event = 1'b1;
        end
      end
      WAIT_OFF: begin
        if (!good) begin
          state_next = OFF;
        end else if (limit_reached) begin
          state_next = OFF;
          timeout_event = 1'b1;
        end
      end
      default: begin
        state_next = OFF;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (array_reset) begin
      state_q <= OFF;
      timer_q <= 32'd1;
    end else begin
      state_q <= state_next;
      if (state_next != state_q) begin
        timer_q <= 32'd1;
      end else if (timer_q != '1) begin
        timer_q <= timer_q + 32'd1;
      end
    end
  end

  // Outputs of the sequence, registered from the next state. Isolation opens one
  // cycle after the tile reset is released and closes with it.
  assign tiles_powered = state_next == ON || state_next == DRAIN;

  always_ff @(posedge clk) begin
    if (array_reset) begin
      isolate_q <= 1'b1;
      tile_reset_q <= 1'b1;
      pwr_req_q <= 1'b0;
      running_q <= 1'b0;
      allowed_q <= 1'b0;
    end else begin
      isolate_q <= !(tiles_powered && running_q);
      tile_reset_q <= !tiles_powered;
      pwr_req_q <= state_next == WAIT_ON || state_next == RESET || tiles_powered;
      running_q <= tiles_powered;
      allowed_q <= state_next == ON;
    end
  end

  // In test mode the synchroniser carries scan data, so the pin itself decides
  assign rt_pwr_req = pwr_req_q || test_mode;
  assign iso_pass = test_mode ? rt_pwr_good : !isolate_q;
  assign tile_rst_n = !tile_reset_q && (!test_mode || rt_pwr_good);

  // Changes of PWR_ON wait here until the register clock has taken them
  always_ff @(posedge clk) begin
    if (array_reset) begin
      pending_q <= 1'b0;
      pending_value_q <= 1'b0;
    end else if (set_pwr_on || clear_pwr_on) begin
      pending_q <= 1'b1;
      pending_value_q <= set_pwr_on;
    end else if (axi_phase) begin
      pending_q <= 1'b0;
    end
  end

  rt_array_axi_event #(
    .WIDTH(2)
  ) u_status_event (
    .clk(clk),
    .reset(array_reset),
    .axi_phase(axi_phase),
    .event_in({lost_event, timeout_event}),
    .held({pwr_lost, pwr_timeout})
  );

  // Tile activity: set by any work, cleared after eight quiet cycles
  assign quiet = tile_idle & count_zero & credits_full & ~link_busy & ~wake;

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    assign active_next[tile] = tile_reset_q
                            || !quiet[tile]
                            || (active_q[tile] && quiet_count_q[tile] != 3'd7);

    always_ff @(posedge clk) begin
      if (array_reset) begin
        active_q[tile] <= 1'b0;
        quiet_count_q[tile] <= 3'd0;
      end else begin
        active_q[tile] <= active_next[tile];
        if (tile_reset_q || !quiet[tile] || !active_q[tile]) begin
          quiet_count_q[tile] <= 3'd0;
        end else begin
          quiet_count_q[tile] <= quiet_count_q[tile] + 3'd1;
        end
      end
    end
  end

  // Clock enables, from registered state only because the gates sit at the tiles.
  // A ray may go to a tile whose gate has been open for two cycles.
  assign clock_allowed = state_q == RESET || running_q;

  always_ff @(posedge clk) begin
    if (array_reset) begin
      clock_en_q <= '0;
      clock_open_q <= '0;
    end else begin
      clock_en_q <= {TILES{clock_allowed}} & ({TILES{tile_reset_q}} | active_next);
      clock_open_q <= clock_en_q;
    end
  end

  assign tile_clock_en = clock_en_q;
  assign send_ok = clock_en_q & clock_open_q;

  assign pwr_on_pending = pending_q;
  assign pwr_on_value = pending_value_q;
  assign tile_reset = tile_reset_q;
  assign state = state_q;
  assign tiles_on = running_q;
  assign array_idle = !holding && (&count_zero) && (!running_q || (&tile_idle));
  assign dispatch_allowed = allowed_q;
  assign tiles_running = running_q;

`ifndef SYNTHESIS
  // Arm the checks once the reset has been seen
  logic checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (array_reset) begin
      checks_armed <= 1'b1;
    end
  end

  // Check the register clock runs at half rate: the phase alternates every cycle
  logic phase_previous;

  always @(posedge clk) begin
    phase_previous <= axi_phase;
  end

  always @(posedge clk) begin
    if (checks_armed && !array_reset) begin
      assert (axi_phase != phase_previous);
    end
  end

  // Check the sequence stays within its states and asks one change of PWR_ON at a time
  always @(posedge clk) begin
    if (checks_armed && !array_reset) begin
      assert (!(set_pwr_on && clear_pwr_on));
      assert (state_q <= WAIT_OFF);
    end
  end
`endif

endmodule
