// ============================================================================
// vagos_icg.sv
// Integrated clock gate wrapper, test enable from scan
// ============================================================================
module vagos_icg (
  input  logic clk_i,
  input  logic en_i,
  input  logic scan_en_i,
  output logic clk_o
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk_i),
    .ENA  (en_i),
    .SE   (scan_en_i),
    .GCLK (clk_o)
  );

endmodule
