// ============================================================================
// vagos_tile_match.sv
// Source tag against eight result tags, one cycle
// ============================================================================
module vagos_tile_match (
  input  logic [9:0]  src_i,
  input  logic [7:0]  tag_valid_i,
  input  logic [79:0] tag_i,
  output logic        match_o
);

  logic [7:0] hit;

  // Per-tag equality
  for (genvar k = 0; k < 8; k++) begin : g_tag
    assign hit[k] = tag_valid_i[k] & (tag_i[10*k +: 10] == src_i);
  end

  // Balanced OR over tags
  assign match_o = |hit;

endmodule
