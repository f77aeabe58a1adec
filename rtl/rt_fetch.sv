// Node requests
module rt_fetch
  import rt_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [SLOTS-1:0]              need_fetch,
  input  logic [SLOTS-1:0][ADDR_W-1:0]  node_address,
  input  logic                          phase_inner,
  input  logic                          credit_ok,
  output logic                          send,
  output logic [SLOT_W+ADDR_W-1:0]      send_data,
  output logic [SLOTS-1:0]              grant
);

  logic [SLOTS-1:0]  choice;
  logic              any;
  logic [SLOT_W-1:0] slot;
  logic [ADDR_W-1:0] address;

  // Pick a slot without looking at the phase, so that the vote only gates the send
  rt_tile_arbiter #(
    .WIDTH(SLOTS)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(need_fetch),
    .advance(send),
    .grant(choice),
    .any(any)
  );

  assign send = any & phase_inner & credit_ok;
  assign grant = choice & {SLOTS{send}};

  always_comb begin
    slot = '0;
    address = '0;
    for (int i = 0; i < SLOTS; i++) begin
      slot = slot | (SLOT_W'(i) & {SLOT_W{choice[i]}});
      address = address | (node_address[i] & {ADDR_W{choice[i]}});
    end
  end

  assign send_data = {slot, address};

endmodule
