// ============================================================================
// vagos_stall_cnt.sv
// Dispatch stall counter beside the register file
// ============================================================================
module vagos_stall_cnt #(
  parameter int WIDTH     = 32,
  parameter int SEGMENT_W = 8     // WIDTH is a multiple of it
) (
  input  logic             clk,
  input  logic             rst_ni,

  // Pipeline reset flop and stall flop of the dispatch path, flop to flop across the spine
  input  logic             pipe_rst_ni,
  input  logic             stall_i,

  // From the register file: a write to STALL_CNT
  input  logic             clear_i,
  output logic [WIDTH-1:0] count_o
);

  localparam int SEGMENTS = WIDTH / SEGMENT_W;
  localparam logic [SEGMENT_W-1:0] NEXT_TO_LAST = {{(SEGMENT_W-1){1'b1}}, 1'b0};

  logic                               armed_q;
  logic                               stall_q;
  logic [SEGMENTS-1:0][SEGMENT_W-1:0] segment_q;
  logic [SEGMENTS-1:0]                full_q;
  logic [SEGMENTS-1:0]                carry;

  // The stall of the reset sequence is held out: the pipeline's reset flop is 1 from after R3,
  // so this flop is 1 from after R4. It needs no reset of its own: it is 0 after every edge
  // from A4 to R3, and the count is in reset up to R2.
  always_ff @(posedge clk) begin
    armed_q <= pipe_rst_ni;
  end

  // Retiming flop beside the counter: the wire from the west stall flop gets a whole cycle,
  // and the increment starts from a local flop. A stall cycle is counted one edge after it ends.
  always_ff @(posedge clk) begin
    stall_q <= stall_i & armed_q;
  end

  // Segments with a flag each that holds "all ones": the carry into a segment and the hold at the
  // top value read flags, not a compare of the whole count, so no path runs through 32 bits
  always_comb begin
    carry[0] = stall_q & ~(&full_q);
    for (int segment = 1; segment < SEGMENTS; segment++) begin
      carry[segment] = carry[segment-1] & full_q[segment-1];
    end
  end

  // A clear wins over a count at the same edge; the count holds at all ones
  always_ff @(posedge clk) begin
    if (!rst_ni || clear_i) begin
      segment_q <= '0;
      full_q    <= '0;
    end else begin
      for (int segment = 0; segment < SEGMENTS; segment++) begin
        if (carry[segment]) begin
          segment_q[segment] <= segment_q[segment] + SEGMENT_W'(1);
          full_q[segment]    <= segment_q[segment] == NEXT_TO_LAST;
        end
      end
    end
  end

  assign count_o = segment_q;

endmodule
