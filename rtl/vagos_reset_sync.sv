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

  // Scan takes the reset straight from the pin. The bypass is kit cells, so that it stays one gate:
  // test_mode held at 0 then stops the raw pin here in the functional modes. Left to synthesis, the
  // select was merged into the flops' reset logic, where the pin reached 851 core flops past the
  // synchroniser (sign-off crossing check, reset/rst_n)
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_test_mode_n (
    .A (test_mode_i),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode_i),
    .A2 (rst_ni),
    .B1 (test_mode_n),
    .B2 (stage2_q),
    .Y  (rst_no)
  );

endmodule
