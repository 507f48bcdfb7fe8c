// ============================================================================
// vagos_clamp.sv
// Isolation clamps to zero, one AND2 cell a bit
// ============================================================================
module vagos_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             iso_i,
  input  logic [WIDTH-1:0] data_i,
  output logic [WIDTH-1:0] data_o
);

  logic pass;

  assign pass = ~iso_i;

  // Kit cells so that synthesis keeps one gate per switched output
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    AND2x2_ASAP7_75t_R u_and (
      .A (data_i[bit_index]),
      .B (pass),
      .Y (data_o[bit_index])
    );
  end

endmodule
