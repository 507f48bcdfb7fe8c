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

  // Scan takes the reset straight from the pin
  assign rst_no = test_mode_i ? rst_ni : stage2_q;

endmodule
