// ============================================================================
// vagos_tile_select.sv
// Oldest-ready select, one cycle
// ============================================================================
module vagos_tile_select #(
  parameter int ENTRIES = 24
) (
  input  logic [ENTRIES-1:0]         request_i,
  input  logic [ENTRIES*ENTRIES-1:0] older_i,
  output logic [ENTRIES-1:0]         grant_o
);

  // Entry i wins when no older entry requests; older_i row i is a flop row
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic blocked;

    assign blocked = |(request_i & older_i[ENTRIES*i +: ENTRIES]);

    assign grant_o[i] = request_i[i] & ~blocked;
  end

endmodule
