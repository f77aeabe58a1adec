// Event counters for the registers
module rt_array_counters (
  input  logic        clk,
  input  logic        array_reset,
  input  logic        axi_phase,

  input  logic        bad_tag,
  input  logic        node_in,
  input  logic        returned,

  output logic        bad_tag_held,
  output logic [31:0] bad_tags,
  output logic [31:0] rays_done,
  output logic [31:0] nodes_in
);

  logic bad_tag_q;
  logic node_in_q;
  logic [31:0] bad_tags_q;
  logic [31:0] rays_done_q;
  logic [31:0] nodes_in_q;

  // Retime the events from the north end of the spine
  always_ff @(posedge clk) begin
    if (array_reset) begin
      bad_tag_q <= 1'b0;
      node_in_q <= 1'b0;
    end else begin
      bad_tag_q <= bad_tag;
      node_in_q <= node_in;
    end
  end

  // Count: bad tags saturate, the others wrap
  always_ff @(posedge clk) begin
    if (array_reset) begin
      bad_tags_q <= 32'd0;
      rays_done_q <= 32'd0;
      nodes_in_q <= 32'd0;
    end else begin
      if (bad_tag_q && bad_tags_q != '1) begin
        bad_tags_q <= bad_tags_q + 32'd1;
      end
      if (returned) begin
        rays_done_q <= rays_done_q + 32'd1;
      end
      if (node_in_q) begin
        nodes_in_q <= nodes_in_q + 32'd1;
      end
    end
  end

  rt_array_axi_event #(
    .WIDTH(1)
  ) u_bad_tag_event (
    .clk(clk),
    .reset(array_reset),
    .axi_phase(axi_phase),
    .event_in(bad_tag_q),
    .held(bad_tag_held)
  );

  assign bad_tags = bad_tags_q;
  assign rays_done = rays_done_q;
  assign nodes_in = nodes_in_q;

endmodule
