// Child pointer ring
module rt_tile_child_ring #(
  parameter int WIDTH = 180,
  parameter int FLAGS = 4,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             rst_n,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read,
  output logic [WIDTH-FLAGS-1:0] read_data,
  output logic [FLAGS-1:0]       read_flags
);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0]            entry_clk;
  logic [DEPTH-1:0]            write_pointer;
  logic [DEPTH-1:0]            read_pointer;
  logic [DEPTH-1:0]            next_read_pointer;
  logic [FLAGS-1:0]            next_flags;
  logic [FLAGS-1:0]            head_flags;

  // Masks leave the box tester in the order the nodes went in, so a ring will do
  assign next_read_pointer = read ? {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]} : read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
    end else begin
      if (write) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      read_pointer <= next_read_pointer;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] value;

    rt_cg u_cg (
      .clk(clk),
      .enable((write & write_pointer[i]) | ~rst_n),
      .scan_en(scan_en),
      .gated_clk(entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      value <= write_data;
    end

    assign entry[i] = value;
  end

  always_comb begin
    read_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      read_data = read_data | (entry[i][WIDTH-FLAGS-1:0] & {(WIDTH-FLAGS){read_pointer[i]}});
    end
  end

  // Keep the flags of the entry read next in a register of their own
  // The flags (the top bits of an entry) decide the node step in the cycle
  // that its mask arrives, so they leave from a flop rather than the read
  // multiplexer. An entry is written several cycles before its mask, so the
  // register has caught up with it by then.
  always_comb begin
    next_flags = '0;
    head_flags = '0;
    for (int i = 0; i < DEPTH; i++) begin
      next_flags = next_flags | (entry[i][WIDTH-1 -: FLAGS] & {FLAGS{next_read_pointer[i]}});
      head_flags = head_flags | (entry[i][WIDTH-1 -: FLAGS] & {FLAGS{read_pointer[i]}});
    end
  end

  always_ff @(posedge clk) begin
    read_flags <= next_flags;
  end

  // Check the flag register against the entry as it is read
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
      a_flags_current: assert (!read || read_flags == head_flags);
    end
  end
`endif

endmodule
