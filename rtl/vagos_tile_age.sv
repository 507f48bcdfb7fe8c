// ============================================================================
// vagos_tile_age.sv
// Entry age matrix and older-than rows, stage T1
// ============================================================================
module vagos_tile_age #(
  parameter int ENTRIES = 24
) (
  input  logic                       clk,
  input  logic                       rst_ni,
  input  logic [ENTRIES-1:0]         write_port0_i,
  input  logic [ENTRIES-1:0]         write_port1_i,
  output logic [ENTRIES*ENTRIES-1:0] older_o
);

  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  // Bit of pair (i, j), i < j; 1 = entry i older than entry j
  function automatic int pair_index(int i, int j);
    return i * (2 * ENTRIES - i - 1) / 2 + (j - i - 1);
  endfunction

  logic [ENTRIES-1:0] write;
  logic [PAIRS-1:0]   age_q;

  assign write = write_port0_i | write_port1_i;

  // Pair flops
  for (genvar i = 0; i < ENTRIES; i++) begin : g_row
    for (genvar j = i + 1; j < ENTRIES; j++) begin : g_column
      localparam int P = pair_index(i, j);

      // A new entry is younger than every other; port 0 is older than port 1
      always_ff @(posedge clk) begin
        if (!rst_ni) begin
          age_q[P] <= 1'b0;
        end else if (write[j]) begin
          age_q[P] <= ~write_port1_i[i];
        end else if (write[i]) begin
          age_q[P] <= 1'b0;
        end
      end
    end
  end

  // Older-than rows: older_o[ENTRIES*i + j] = entry j older than entry i
  for (genvar i = 0; i < ENTRIES; i++) begin : g_older_row
    for (genvar j = 0; j < ENTRIES; j++) begin : g_older_column
      if (j < i) begin : g_lower
        assign older_o[ENTRIES*i + j] = age_q[pair_index(j, i)];
      end else if (j > i) begin : g_upper
        assign older_o[ENTRIES*i + j] = ~age_q[pair_index(i, j)];
      end else begin : g_self
        assign older_o[ENTRIES*i + j] = 1'b0;
      end
    end
  end

endmodule
