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

  output logic [TILES-1:0]  iso_pass,
  output logic [TILES-1:0]  tile_rst_n,
  output logic [TILES/2+1:0] tile_reset,
  output logic              supply_lost,
  output logic [TILES-1:0]  tile_clock_en,
  output logic [TILES-1:0]  send_ok,

  output logic [2:0]        state,
  output logic              tiles_on,
  output logic              array_idle,
  output logic              dispatch_allowed
);

  typedef enum logic [2:0] {
    OFF = 3'd0,
    WAIT_ON = 3'd1,
    RESET = 3'd2,
    ON = 3'd3,
    DRAIN = 3'd4,
    WAIT_OFF = 3'd5
  } power_state_t;

  localparam int ROWS = TILES / 2;
  localparam int PLACES = ROWS + 2;
  localparam int SOUTH = ROWS + 1;
  localparam logic [31:0] RESET_CYCLES = 32'd16;

  logic good;
  power_state_t state_q;
  power_state_t state_next;
  logic [31:0] timer_q;
  logic limit_reached;
  logic effective_pwr_on;
  logic [TILES-1:0] idle_q;
  logic drain_done;
  logic set_pwr_on;
  logic clear_pwr_on;
  logic timeout_event;
  logic lost_event;
  logic pending_q;
  logic pending_value_q;

  logic [PLACES-1:0] tile_reset_q;
  logic running;
  logic pwr_req_q;
  logic allowed_q;
  logic allowed_before_q;
  logic lost_q;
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

  // The idle outputs lag the tiles anyway, so retime them beside the tiles on their
  // way down the spine. The ray counts are taken as they are, so a ray sent in the
  // last cycle of ON is seen.
  always_ff @(posedge clk) begin
    if (array_reset) begin
      idle_q <= '0;
    end else begin
      idle_q <= tile_idle;
    end
  end

  // Wait also for a ray held in the dispatcher, and for one that can still be
  // taken. ray_in_ready is registered from dispatch_allowed, so it can be high
  // in the cycle after dispatch_allowed falls, which is the first of DRAIN.
  // The copy here keeps the ray_in_ready register next to its port.
  assign drain_done = (&idle_q) && (&count_zero) && !spine_busy && !holding && !allowed_before_q;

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
  // cycle after the tile reset is released and closes with it. Whether the next
  // state is ON or DRAIN is written out, since it never waits on the time limit
  // and its copies of the tile reset sit far up the spine.
  assign tiles_powered = good
                      && ((state_q == RESET && timer_q >= RESET_CYCLES)
                       || state_q == ON
                       || (state_q == DRAIN && (effective_pwr_on || !drain_done)));
  assign running = !tile_reset_q[SOUTH];

  always_ff @(posedge clk) begin
    if (array_reset) begin
      pwr_req_q <= 1'b0;
      allowed_q <= 1'b0;
      allowed_before_q <= 1'b0;
      lost_q <= 1'b0;
    end else begin
      pwr_req_q <= state_next == WAIT_ON || state_next == RESET || tiles_powered;
      allowed_q <= state_next == ON;
      allowed_before_q <= allowed_q;
      lost_q <= lost_event;
    end
  end

  // One tile reset register for each place along the spine (the north end,
  // each row and the south end) and one isolation register for each tile, so
  // that each drives only local loads. Keep them apart through synthesis,
  // which would merge them.
  for (genvar place = 0; place < PLACES; place++) begin : g_reset
    logic copy_q;

    (* keep *)
    always_ff @(posedge clk) begin
      if (array_reset) begin
        copy_q <= 1'b1;
      end else begin
        copy_q <= !tiles_powered;
      end
    end

    assign tile_reset_q[place] = copy_q;
  end

  for (genvar tile = 0; tile < TILES; tile++) begin : g_isolate
    logic copy_q;

    (* keep *)
    always_ff @(posedge clk) begin
      if (array_reset) begin
        copy_q <= 1'b1;
      end else begin
        copy_q <= !(tiles_powered && running);
      end
    end

    // The clamps close on a clk edge, from the synchronised rt_pwr_good through
    // the isolation register, so that every register behind them takes a tile
    // transfer whole or not at all. The regulator keeps VDD_RT in range long
    // enough for that (Protea-RTT integration guide, Power sequence). In test
    // mode the synchroniser carries scan data, so the pin itself decides.
    assign iso_pass[tile] = test_mode ? rt_pwr_good : !copy_q;
    assign tile_rst_n[tile] = !tile_reset_q[tile % ROWS + 1] && (!test_mode || rt_pwr_good);
  end

  assign rt_pwr_req = pwr_req_q || test_mode;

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
  assign quiet = idle_q & count_zero & credits_full & ~link_busy & ~wake;

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    assign active_next[tile] = tile_reset_q[SOUTH]
                            || !quiet[tile]
                            || (active_q[tile] && quiet_count_q[tile] != 3'd7);

    always_ff @(posedge clk) begin
      if (array_reset) begin
        active_q[tile] <= 1'b0;
        quiet_count_q[tile] <= 3'd0;
      end else begin
        active_q[tile] <= active_next[tile];
        if (tile_reset_q[SOUTH] || !quiet[tile] || !active_q[tile]) begin
          quiet_count_q[tile] <= 3'd0;
        end else begin
          quiet_count_q[tile] <= quiet_count_q[tile] + 3'd1;
        end
      end
    end
  end

  // Clock enables, from registered state only because the gates sit at the tiles.
  // A ray may go to a tile whose gate has been open for two cycles.
  assign clock_allowed = state_q == RESET || running;

  always_ff @(posedge clk) begin
    if (array_reset) begin
      clock_en_q <= '0;
      clock_open_q <= '0;
    end else begin
      clock_en_q <= {TILES{clock_allowed}} & ({TILES{tile_reset_q[SOUTH]}} | active_next);
      clock_open_q <= clock_en_q;
    end
  end

  assign tile_clock_en = clock_en_q;
  assign send_ok = clock_en_q & clock_open_q;

  assign pwr_on_pending = pending_q;
  assign pwr_on_value = pending_value_q;
  assign tile_reset = tile_reset_q;
  assign supply_lost = lost_q;
  assign state = state_q;
  assign tiles_on = running;
  assign array_idle = !holding && (&count_zero) && (!running || (&idle_q));
  assign dispatch_allowed = allowed_q;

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
      assert (tiles_powered == (state_next == ON || state_next == DRAIN));
      assert (state_q <= WAIT_OFF);
    end
  end
`endif

endmodule
