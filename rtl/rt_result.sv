// Ray results
module rt_result
  import rt_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [SLOTS-1:0]       done,
  input  logic [SLOTS-1:0][1:0]  status,
  input  logic [SLOTS-1:0][31:0] best_prim,
  input  logic [SLOTS-1:0][15:0] ray_id,
  input  logic                   credit_ok,
  output logic                   send,
  output logic [RESULT_W-1:0]    send_data,
  output logic [SLOTS-1:0]       grant
);

  logic [SLOTS-1:0] ready;
  logic [SLOTS-1:0] choice;
  logic             any;
  logic [1:0]       result_status;
  logic [31:0]      prim;
  logic [15:0]      id;

  // Take the finished slots from a register, which the grant clears at once
  // A slot stays done until its result is granted, so the register only
  // delays each result by a cycle. It keeps the end-of-ray logic out of the
  // arbiter and result multiplexer in front of the output register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= '0;
    end else begin
      ready <= done & ~grant;
    end
  end

  rt_tile_arbiter #(
    .WIDTH(SLOTS)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(ready),
    .advance(send),
    .grant(choice),
    .any(any)
  );

  assign send = any & credit_ok;
  assign grant = choice & {SLOTS{send}};

  always_comb begin
    result_status = '0;
    prim = '0;
    id = '0;
    for (int i = 0; i < SLOTS; i++) begin
      result_status = result_status | (status[i] & {2{choice[i]}});
      prim = prim | (best_prim[i] & {32{choice[i]}});
      id = id | (ray_id[i] & {16{choice[i]}});
    end
  end

  // The primitive id goes out only with a hit
  assign send_data = {id, result_status, (result_status == STATUS_HIT) ? prim : 32'd0, 14'd0};

  // Check that a finished slot stays finished until its grant
`ifndef SYNTHESIS
  // Arm the checks after four cycles of reset
  // Every reset of the tile lasts at least four cycles, and the partners'
  // credit state is reset with it. A shorter low pulse is a register
  // that has not been reset yet, as at power-up.
  // A scan shift loads every register with chain data and drives the
  // tile's inputs from the chains around it, so the checks are off while
  // scan_en is high and are armed again only by a reset after the shift.
  // This unit has no scan_en input, since it has no clock gate, so the
  // checks read the enclosing rt_tile's by an upward reference.
  logic checks_armed;
  logic [1:0] reset_cycles;
  logic shift;

  assign shift = rt_tile.scan_en;

  initial begin
    checks_armed = 1'b0;
    reset_cycles = 2'd0;
  end

  always @(posedge clk) begin
    if (shift) begin
      checks_armed <= 1'b0;
      reset_cycles <= 2'd0;
    end else if (rst_n) begin
      reset_cycles <= 2'd0;
    end else if (reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 2'd1;
    end else begin
      checks_armed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (checks_armed && rst_n) begin
      a_ready_done: assert ((ready & ~done) == '0);
    end
  end
`endif

endmodule
