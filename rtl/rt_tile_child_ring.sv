// Child pointer ring
module rt_tile_child_ring #(
  parameter int WIDTH = 176,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             rst_n,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read,
  output logic [WIDTH-1:0] read_data
);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0]            entry_clk;
  logic [DEPTH-1:0]            write_pointer;
  logic [DEPTH-1:0]            read_pointer;

  // Masks leave the box tester in the order the nodes went in, so a ring will do
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
    end else begin
      if (write) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (read) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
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
      read_data = read_data | (entry[i] & {WIDTH{read_pointer[i]}});
    end
  end

endmodule
