// Leaf requests and closest-hit update
module rt_leaf_issue
  import rt_pkg::*;
(
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic                                rst_n,
  input  logic [SLOTS-1:0]                    leaf_ready,
  input  logic [SLOTS-1:0][LEAF_ENTRY_W-1:0]  leaf_data,
  input  logic [SLOTS-1:0][15:0]              ray_id,
  input  logic                                phase_leaf,
  input  logic                                credit_ok,
  output logic                                send,
  output logic [LEAF_W-1:0]                   send_data,
  output logic [SLOTS-1:0]                    grant,
  input  logic                                hit_valid,
  input  logic [HIT_W-1:0]                    hit_data,
  input  logic [SLOTS-1:0]                    best_valid,
  input  logic [SLOTS-1:0][31:0]              best_t,
  input  logic [SLOTS-1:0][31:0]              best_prim,
  output logic [SLOTS-1:0]                    hit_arrive,
  output logic [SLOTS-1:0]                    hit_take,
  output logic [31:0]                         hit_t,
  output logic [31:0]                         hit_prim
);

  logic [SLOTS-1:0]         choice;
  logic                     any;
  logic [SLOT_W-1:0]        slot;
  logic [LEAF_ENTRY_W-1:0]  leaf;
  logic [15:0]              id;
  logic [SLOTS-1:0]         hit_select;
  logic                     compare_valid;
  logic                     compare_clk;
  logic [SLOTS-1:0]         compare_select;
  logic                     hit_flag;
  logic                     slot_best_valid;
  logic [31:0]              slot_best_t;
  logic [31:0]              slot_best_prim;
  logic [31:0]              hit_magnitude;
  logic [31:0]              best_magnitude;
  logic [3:0]               t_byte_less;
  logic [3:0]               t_byte_equal;
  logic [3:0]               prim_byte_less;
  logic [3:0]               prim_byte_equal;
  logic                     held_best_valid;
  logic                     held_best_negative;
  logic                     held_t_zero;
  logic                     held_best_zero;
  logic [3:0]               held_t_less;
  logic [3:0]               held_t_equal;
  logic [3:0]               held_prim_less;
  logic [3:0]               held_prim_equal;
  logic                     magnitude_less;
  logic                     magnitude_equal;
  logic                     prim_less;
  logic                     prim_equal;
  logic                     both_zero;
  logic                     same_sign;
  logic                     t_less;
  logic                     t_equal;
  logic                     closer;

  // Pick a slot without looking at the phase, so that the vote only gates the send
  rt_tile_arbiter #(
    .WIDTH(SLOTS)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(leaf_ready),
    .advance(send),
    .grant(choice),
    .any(any)
  );

  assign send = any & phase_leaf & credit_ok;
  assign grant = choice & {SLOTS{send}};

  always_comb begin
    slot = '0;
    leaf = '0;
    id = '0;
    for (int i = 0; i < SLOTS; i++) begin
      slot = slot | (SLOT_W'(i) & {SLOT_W{choice[i]}});
      leaf = leaf | (leaf_data[i] & {LEAF_ENTRY_W{choice[i]}});
      id = id | (ray_id[i] & {16{choice[i]}});
    end
  end

  // Port layout with the tile field left at zero
  assign send_data = {id, 3'd0, slot, 5'd0, leaf};

  // Pick the slot's closest hit so far and compare it byte by byte
  // A slot has one leaf request outstanding, so its next hit return comes
  // long after this one has been taken. The byte compares are registered
  // and joined in the next cycle, which then has only the join and the
  // update of the slot.
  always_comb begin
    slot_best_valid = 1'b0;
    slot_best_t = '0;
    slot_best_prim = '0;
    for (int i = 0; i < SLOTS; i++) begin
      hit_select[i] = (hit_data[75:72] == SLOT_W'(i));
      slot_best_valid = slot_best_valid | (best_valid[i] & hit_select[i]);
      slot_best_t = slot_best_t | (best_t[i] & {32{hit_select[i]}});
      slot_best_prim = slot_best_prim | (best_prim[i] & {32{hit_select[i]}});
    end
  end

  assign hit_magnitude = {1'b0, hit_data[62:32]};
  assign best_magnitude = {1'b0, slot_best_t[30:0]};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      t_byte_less[i] = (hit_magnitude[8*i +: 8] < best_magnitude[8*i +: 8]);
      t_byte_equal[i] = (hit_magnitude[8*i +: 8] == best_magnitude[8*i +: 8]);
      prim_byte_less[i] = (hit_data[8*i +: 8] < slot_best_prim[8*i +: 8]);
      prim_byte_equal[i] = (hit_data[8*i +: 8] == slot_best_prim[8*i +: 8]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= hit_valid;
    end
  end

  rt_cg u_compare_cg (
    .clk(clk),
    .enable(hit_valid | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_select <= hit_select;
    hit_flag <= hit_data[64];
    hit_t <= hit_data[63:32];
    hit_prim <= hit_data[31:0];
    held_best_valid <= slot_best_valid;
    held_best_negative <= slot_best_t[31];
    held_t_zero <= (hit_data[62:55] == 8'd0);
    held_best_zero <= (slot_best_t[30:23] == 8'd0);
    held_t_less <= t_byte_less;
    held_t_equal <= t_byte_equal;
    held_prim_less <= prim_byte_less;
    held_prim_equal <= prim_byte_equal;
  end

  // Join the byte compares, the highest byte first
  always_comb begin
    magnitude_less = 1'b0;
    magnitude_equal = 1'b1;
    prim_less = 1'b0;
    prim_equal = 1'b1;
    for (int i = 3; i >= 0; i--) begin
      magnitude_less = magnitude_less | (magnitude_equal & held_t_less[i]);
      magnitude_equal = magnitude_equal & held_t_equal[i];
      prim_less = prim_less | (prim_equal & held_prim_less[i]);
      prim_equal = prim_equal & held_prim_equal[i];
    end
  end

  // Compare binary32 distances by value, with zeros and denormals all equal to zero
  assign both_zero = held_t_zero & held_best_zero;
  assign same_sign = (hit_t[31] == held_best_negative);

  always_comb begin
    if (both_zero) begin
      t_less = 1'b0;
    end else if (!same_sign) begin
      t_less = hit_t[31];
    end else if (!hit_t[31]) begin
      t_less = magnitude_less;
    end else begin
      t_less = ~magnitude_less & ~magnitude_equal;
    end
  end

  assign t_equal = both_zero | (same_sign & magnitude_equal);
  assign closer = ~held_best_valid | t_less | (t_equal & prim_less);

  assign hit_arrive = compare_select & {SLOTS{compare_valid}};
  assign hit_take = compare_select & {SLOTS{compare_valid & hit_flag & closer}};

  // Check the hit return fields
`ifndef SYNTHESIS
  // Arm the checks after four cycles of reset
  // Every reset of the tile lasts at least four cycles, and the partners'
  // credit state is reset with it. A shorter low pulse is a register
  // that has not been reset yet, as at power-up.
  // A scan shift loads every register with chain data and drives the
  // tile's inputs from the chains around it, so the checks are off while
  // scan_en is high and are armed again only by a reset after the shift.
  logic checks_armed;
  logic [1:0] reset_cycles;

  initial begin
    checks_armed = 1'b0;
    reset_cycles = 2'd0;
  end

  always @(posedge clk) begin
    if (scan_en) begin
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
      a_hit_slot_range: assert (!hit_valid || hit_data[75:72] < SLOT_W'(SLOTS));
      a_hit_spacing: assert (!(hit_valid && compare_valid && (hit_select & compare_select) != '0));
      a_leaf_credit: assert (!send || credit_ok);
    end
  end
`endif

endmodule
