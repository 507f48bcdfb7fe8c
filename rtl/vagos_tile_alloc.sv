// ============================================================================
// vagos_tile_alloc.sv
// Lowest and highest free entry, stage T0
// ============================================================================
module vagos_tile_alloc #(
  parameter int ENTRIES = 24
) (
  input  logic [ENTRIES-1:0] valid_i,
  output logic [ENTRIES-1:0] lowest_o,
  output logic [ENTRIES-1:0] highest_o,
  output logic               any_free_o
);

  logic [ENTRIES-1:0] free;

  assign free = ~valid_i;

  assign any_free_o = |free;

  // Flat one-hot priority, no ripple chain
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    if (i == 0) begin : g_lowest_first
      assign lowest_o[i] = free[i];
    end else begin : g_lowest_rest
      assign lowest_o[i] = free[i] & ~(|free[i-1:0]);
    end

    if (i == ENTRIES - 1) begin : g_highest_first
      assign highest_o[i] = free[i];
    end else begin : g_highest_rest
      assign highest_o[i] = free[i] & ~(|free[ENTRIES-1:i+1]);
    end
  end

endmodule
