// Leaf requests and closest-hit update
module rt_leaf_issue
  import rt_pkg::*;
#(
  parameter int LEAF_ENTRY_W = 36
) (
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
  logic                     held_best_valid;
  logic [31:0]              held_best_t;
  logic [31:0]              held_best_prim;
  logic                     slot_best_valid;
  logic [31:0]              slot_best_t;
  logic [31:0]              slot_best_prim;
  logic                     t_zero;
  logic                     best_zero;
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

  // Pick the slot's closest hit so far, and compare in the next cycle
  // A slot has one leaf request outstanding, so its next hit return comes
  // long after this one has been taken.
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
    held_best_t <= slot_best_t;
    held_best_prim <= slot_best_prim;
  end

  // Compare binary32 distances by value, with zeros and denormals all equal to zero
  assign t_zero = (hit_t[30:23] == 8'd0);
  assign best_zero = (held_best_t[30:23] == 8'd0);

  always_comb begin
    if (t_zero && best_zero) begin
      t_less = 1'b0;
    end else if (hit_t[31] != held_best_t[31]) begin
      t_less = hit_t[31];
    end else if (!hit_t[31]) begin
      t_less = (hit_t[30:0] < held_best_t[30:0]);
    end else begin
      t_less = (hit_t[30:0] > held_best_t[30:0]);
    end
  end

  assign t_equal = (hit_t == held_best_t) | (t_zero & best_zero);
  assign closer = ~held_best_valid | t_less | (t_equal & (hit_prim < held_best_prim));

  assign hit_arrive = compare_select & {SLOTS{compare_valid}};
  assign hit_take = compare_select & {SLOTS{compare_valid & hit_flag & closer}};

  // Check the hit return fields
  always @(posedge clk) begin
    if (rst_n) begin
      a_hit_slot_range: assert (!hit_valid || hit_data[75:72] < SLOT_W'(SLOTS));
      a_hit_spacing: assert (!(hit_valid && compare_valid && (hit_select & compare_select) != '0));
      a_leaf_credit: assert (!send || credit_ok);
    end
  end

endmodule
