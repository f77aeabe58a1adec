// Spine link queue
module rt_spine_queue
  import rt_pkg::*;
#(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int DEPTH = LINK_DEPTH;

  logic [DEPTH-1:0] write_select_q;
  logic [DEPTH-1:0] read_select_q;
  logic [DEPTH-1:0] full_q;
  logic [DEPTH-1:0][WIDTH-1:0] storage;

  // One-hot pointers keep the head read to an AND-OR per bit
  always_ff @(posedge clk) begin
    if (reset) begin
      write_select_q <= DEPTH'(1);
      read_select_q <= DEPTH'(1);
      full_q <= '0;
    end else begin
      if (push) begin
        write_select_q <= {write_select_q[DEPTH-2:0], write_select_q[DEPTH-1]};
      end
      if (pop) begin
        read_select_q <= {read_select_q[DEPTH-2:0], read_select_q[DEPTH-1]};
      end
      full_q <= (full_q & ~(read_select_q & {DEPTH{pop}})) | (write_select_q & {DEPTH{push}});
    end
  end

  // Entries, each on its own gated clock
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] entry_data;

    rt_cg u_cg (
      .clk(clk),
      .enable(push && write_select_q[entry]),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= push_data;
    end

    assign storage[entry] = entry_data;
  end

  always_comb begin
    head_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_data = head_data | ({WIDTH{read_select_q[entry]}} & storage[entry]);
    end
  end

  assign head_valid = |(full_q & read_select_q);

`ifndef SYNTHESIS
  // Arm the checks once the reset has been seen
  logic checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  // Check the credit contract with the sender
  always @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (!push || (full_q & write_select_q) == '0);
      assert (!pop || head_valid);
      assert ($countones(write_select_q) == 1 && $countones(read_select_q) == 1);
    end
  end
`endif

endmodule
