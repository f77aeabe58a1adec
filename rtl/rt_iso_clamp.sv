// Isolation clamp
module rt_iso_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             pass,
  input  logic [WIDTH-1:0] from_tile,
  output logic [WIDTH-1:0] to_top
);

  // Build the clamp from plain AND cells so that synthesis keeps one gate per bit
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_clamp
    (* keep *) AND2x2_ASAP7_75t_R u_and (
      .A(from_tile[bit_index]),
      .B(pass),
      .Y(to_top[bit_index])
    );
  end

endmodule
