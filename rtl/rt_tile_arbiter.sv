// Round-robin arbiter
module rt_tile_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant,
  output logic             any
);

  logic [WIDTH-1:0] last;
  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_first;
  logic [WIDTH-1:0] request_first;
  logic [WIDTH-1:0] masked_below;
  logic [WIDTH-1:0] request_below;
  logic             masked_any;

  // Mark the requesters that follow the last winner
  always_comb begin
    after_last[0] = 1'b0;
    for (int i = 1; i < WIDTH; i++) begin
      after_last[i] = after_last[i-1] | last[i-1];
    end
  end

  assign masked = request & after_last;
  assign masked_any = |masked;

  // Take the lowest requester, first among those after the last winner
  always_comb begin
    masked_below[0] = 1'b0;
    request_below[0] = 1'b0;
    for (int i = 1; i < WIDTH; i++) begin
      masked_below[i] = masked_below[i-1] | masked[i-1];
      request_below[i] = request_below[i-1] | request[i-1];
    end
  end

  assign masked_first = masked & ~masked_below;
  assign request_first = request & ~request_below;

  assign grant = masked_any ? masked_first : request_first;
  assign any = |request;

  // Move the pointer only when the grant is used
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= {1'b1, {(WIDTH-1){1'b0}}};
    end else if (advance && any) begin
      last <= grant;
    end
  end

endmodule
