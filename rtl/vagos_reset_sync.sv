// ============================================================================
// vagos_reset_sync.sv
// Reset synchroniser, two flops, test-mode bypass
// ============================================================================
module vagos_reset_sync (
  input  logic clk_i,
  input  logic rst_ni,
  input  logic test_mode_i,
  output logic rst_no
);

  logic stage1_q;
  logic stage2_q;

  // The pin is the data input, so assertion and release both take two edges
  always_ff @(posedge clk_i) begin
    stage1_q <= rst_ni;
    stage2_q <= stage1_q;
  end

  // Scan takes the reset straight from the pin. The pin passes one kit AND2 cell, gated by
  // test_mode, so that test_mode held at 0 stops the raw pin at that gate in the functional modes,
  // whatever synthesis makes of the select behind it. With the whole select left to synthesis, it
  // was merged into the flops' reset logic and the pin reached 851 core flops past the
  // synchroniser (sign-off crossing check, reset/rst_n)
  logic pin_rst_n;

  AND2x2_ASAP7_75t_R u_pin_gate (
    .A (rst_ni),
    .B (test_mode_i),
    .Y (pin_rst_n)
  );

  assign rst_no = pin_rst_n | (~test_mode_i & stage2_q);

endmodule
