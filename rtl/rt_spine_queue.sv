// Spine link queue
module rt_spine_queue
  import rt_pkg::*;
#(
  parameter int WIDTH = 8
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,
  input  logic                                push,
  input  logic [WIDTH-1:0]                    push_data,
  input  logic                                pop,
  output logic                                head_valid,
  output logic [LINK_DEPTH-1:0]               head_select,
  output logic [LINK_DEPTH-1:0][WIDTH-1:0]    entries
);

  localparam int DEPTH = LINK_DEPTH;
  localparam int INDEX_W = $clog2(DEPTH);

  logic [INDEX_W-1:0] write_index_q;
  logic write_lap_q;
  logic [INDEX_W-1:0] read_index_q;
  logic read_lap_q;

  // Pointers with a lap bit, so that a full queue differs from an empty one
  always_ff @(posedge clk) begin
    if (reset) begin
      write_index_q <= '0;
      write_lap_q <= 1'b0;
      read_index_q <= '0;
      read_lap_q <= 1'b0;
    end else begin
      if (push) begin
        write_index_q <= (write_index_q == INDEX_W'(DEPTH - 1)) ? '0 : write_index_q + 1'b1;
        write_lap_q <= write_lap_q ^ (write_index_q == INDEX_W'(DEPTH - 1));
      end
      if (pop) begin
        read_index_q <= (read_index_q == INDEX_W'(DEPTH - 1)) ? '0 : read_index_q + 1'b1;
        read_lap_q <= read_lap_q ^ (read_index_q == INDEX_W'(DEPTH - 1));
      end
    end
  end

  assign head_valid = write_index_q != read_index_q || write_lap_q != read_lap_q;

  // Entries, each on its own gated clock
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] data_q;

    rt_cg u_cg (
      .clk(clk),
      .enable(push && write_index_q == INDEX_W'(entry)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= push_data;
    end

    assign entries[entry] = data_q;
    assign head_select[entry] = read_index_q == INDEX_W'(entry);
  end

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
      assert (!push || !(write_index_q == read_index_q && write_lap_q != read_lap_q));
      assert (!pop || head_valid);
    end
  end
`endif

endmodule
