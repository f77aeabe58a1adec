// Row merge stage
module rt_row_merge
  import rt_pkg::*;
#(
  parameter int DATA_W = 44,
  parameter int ID_W = 3,
  parameter logic [ID_W-1:0] WEST_ID = '0,
  parameter logic [ID_W-1:0] EAST_ID = '0,
  parameter bit UPSTREAM = 1'b1,
  parameter bit PORT = 1'b0
) (
  input  logic                   clk,
  input  logic                   array_reset,
  input  logic                   stage_reset,
  input  logic                   scan_en,

  input  logic                   west_valid,
  input  logic [DATA_W-1:0]      west_data,
  output logic                   west_credit,
  output logic                   west_busy,

  input  logic                   east_valid,
  input  logic [DATA_W-1:0]      east_data,
  output logic                   east_credit,
  output logic                   east_busy,

  input  logic                   up_valid,
  input  logic [ID_W+DATA_W-1:0] up_data,
  output logic                   up_credit,

  output logic                   out_valid,
  output logic [ID_W+DATA_W-1:0] out_data,
  input  logic                   out_credit,
  input  logic                   out_ready,
  output logic                   out_stale,
  output logic                   busy
);

  localparam int OUT_W = ID_W + DATA_W;
  localparam int CREDIT_W = $clog2(LINK_DEPTH + 1);

  // Tile-number bits fixed by the stage's place in the chain
  localparam logic [ID_W-1:0] SHARED_ID = UPSTREAM ? '0 : ~(WEST_ID ^ EAST_ID);
  localparam logic [OUT_W-1:0] FIXED_MASK = {SHARED_ID, {DATA_W{1'b0}}};
  localparam logic [OUT_W-1:0] FIXED_VALUE = {WEST_ID & SHARED_ID, {DATA_W{1'b0}}};

  logic [2:0] request;
  logic [2:0][LINK_DEPTH-1:0] head_select;
  logic [2:0][LINK_DEPTH-1:0][OUT_W-1:0] entries;
  logic [LINK_DEPTH-1:0][DATA_W-1:0] west_entries;
  logic [LINK_DEPTH-1:0][DATA_W-1:0] east_entries;

  logic [2:0] grant;
  logic [1:0] last_q;
  logic can_load;
  logic load;
  logic [2:0] pop;
  logic [OUT_W-1:0] selected;

  logic out_valid_q;
  logic [OUT_W-1:0] out_data_n_q;
  logic out_clk;
  logic [2:0] credit_q;
  logic [1:0] tile_busy_q;

  // Queues of the two tiles
  rt_spine_queue #(
    .WIDTH(DATA_W)
  ) u_west_queue (
    .clk(clk),
    .reset(stage_reset),
    .scan_en(scan_en),
    .push(west_valid),
    .push_data(west_data),
    .pop(pop[0]),
    .head_valid(request[0]),
    .head_select(head_select[0]),
    .entries(west_entries)
  );

  rt_spine_queue #(
    .WIDTH(DATA_W)
  ) u_east_queue (
    .clk(clk),
    .reset(stage_reset),
    .scan_en(scan_en),
    .push(east_valid),
    .push_data(east_data),
    .pop(pop[1]),
    .head_valid(request[1]),
    .head_select(head_select[1]),
    .entries(east_entries)
  );

  // Tag the tile entries with their tile number
  for (genvar entry = 0; entry < LINK_DEPTH; entry++) begin : g_tag
    assign entries[0][entry] = {WEST_ID, west_entries[entry]};
    assign entries[1][entry] = {EAST_ID, east_entries[entry]};
  end

  // Queue of the stage upstream
  if (UPSTREAM) begin : g_upstream
    rt_spine_queue #(
      .WIDTH(OUT_W)
    ) u_up_queue (
      .clk(clk),
      .reset(stage_reset),
      .scan_en(scan_en),
      .push(up_valid),
      .push_data(up_data),
      .pop(pop[2]),
      .head_valid(request[2]),
      .head_select(head_select[2]),
      .entries(entries[2])
    );
  end else begin : g_no_upstream
    assign request[2] = 1'b0;
    assign head_select[2] = '0;
    assign entries[2] = '0;
  end

  // Round robin from the source after the last one served
  assign grant[0] = request[0] && (last_q == 2'd2
                                 || (last_q == 2'd1 && !request[2])
                                 || (last_q == 2'd0 && !request[1] && !request[2]));
  assign grant[1] = request[1] && (last_q == 2'd0
                                 || (last_q == 2'd2 && !request[0])
                                 || (last_q == 2'd1 && !request[2] && !request[0]));
  assign grant[2] = request[2] && (last_q == 2'd1
                                 || (last_q == 2'd0 && !request[1])
                                 || (last_q == 2'd2 && !request[0] && !request[1]));

  // Space downstream: a credit, or a free port register
  if (PORT) begin : g_port_space
    assign can_load = !out_valid_q || out_ready;
  end else begin : g_credit_space
    logic [CREDIT_W-1:0] out_credits_q;

    always_ff @(posedge clk) begin
      if (stage_reset) begin
        out_credits_q <= CREDIT_W'(LINK_DEPTH);
      end else begin
        out_credits_q <= out_credits_q - CREDIT_W'(load) + CREDIT_W'(out_credit);
      end
    end

    assign can_load = out_credits_q != '0;

`ifndef SYNTHESIS
    // Arm the checks once the reset has been seen
    logic checks_armed;

    initial checks_armed = 1'b0;

    always @(posedge clk) begin
      if (stage_reset) begin
        checks_armed <= 1'b1;
      end
    end

    // Check that the credits stay within their reset value
    always @(posedge clk) begin
      if (checks_armed && !stage_reset) begin
        assert (out_credits_q <= CREDIT_W'(LINK_DEPTH));
        assert (!(out_credit && out_credits_q == CREDIT_W'(LINK_DEPTH)));
      end
    end
`endif
  end

  assign load = (|request) && can_load && !stage_reset;
  assign pop = grant & {3{load}};

  // Read the granted head with one select over every entry of the stage
  always_comb begin
    selected = '0;
    for (int source = 0; source < 3; source++) begin
      for (int entry = 0; entry < LINK_DEPTH; entry++) begin
        selected = selected | ({OUT_W{grant[source] && head_select[source][entry]}} & entries[source][entry]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_reset) begin
      last_q <= 2'd2;
    end else if (load) begin
      last_q <= grant[0] ? 2'd0 : (grant[1] ? 2'd1 : 2'd2);
    end
  end

  // Output register on a gated clock, held inverted. The kit's flop has only
  // an inverted output, so the inverters on both sides of the register cancel.
  rt_cg u_out_cg (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  // Tie the tile-number bits that both tiles of a first stage share. A
  // register would hold them only from its first load, and synthesis folds
  // it to the constant, so the netlist and the RTL would differ before that.
  for (genvar index = 0; index < OUT_W; index++) begin : g_out_bit
    if (FIXED_MASK[index]) begin : g_fixed
      assign out_data_n_q[index] = ~FIXED_VALUE[index];
    end else begin : g_held
      always_ff @(posedge out_clk) begin
        out_data_n_q[index] <= ~selected[index];
      end
    end
  end

  if (PORT) begin : g_port_valid
    logic stale_q;

    // Hold the port register until it is taken, across a tile reset too
    always_ff @(posedge clk) begin
      if (array_reset) begin
        out_valid_q <= 1'b0;
      end else begin
        out_valid_q <= load || (out_valid_q && !out_ready);
      end
    end

    // Mark an entry that was waiting when the tiles were reset
    always_ff @(posedge clk) begin
      if (array_reset || load) begin
        stale_q <= 1'b0;
      end else if (stage_reset) begin
        stale_q <= 1'b1;
      end
    end

    assign out_stale = stale_q;
  end else begin : g_link_valid
    always_ff @(posedge clk) begin
      if (stage_reset) begin
        out_valid_q <= 1'b0;
      end else begin
        out_valid_q <= load;
      end
    end

    assign out_stale = 1'b0;
  end

  // Credit pulses back to the sources
  always_ff @(posedge clk) begin
    if (stage_reset) begin
      credit_q <= 3'b000;
    end else begin
      credit_q <= pop;
    end
  end

  assign out_valid = out_valid_q;
  assign out_data = ~out_data_n_q;
  assign west_credit = credit_q[0];
  assign east_credit = credit_q[1];
  assign up_credit = UPSTREAM ? credit_q[2] : 1'b0;

  // Activity for the tile clock gates, registered beside the queues, and for
  // the power sequence. A transfer on its way in is left out: the tile that
  // sends it is not idle, or still counts the ray of a result.
  always_ff @(posedge clk) begin
    if (stage_reset) begin
      tile_busy_q <= 2'b00;
    end else begin
      tile_busy_q <= request[1:0] | credit_q[1:0];
    end
  end

  assign west_busy = tile_busy_q[0];
  assign east_busy = tile_busy_q[1];
  assign busy = up_valid || (|request) || out_valid_q;

endmodule
