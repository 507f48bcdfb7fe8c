// ============================================================================
// vagos_snoop.sv
// Wakeup compare of two source tags with eight tags
// ============================================================================
module vagos_snoop
  import vagos_pkg::*;
(
  input  logic [TAG_W-1:0]       src1_i,
  input  logic [TAG_W-1:0]       src2_i,
  input  logic [TAGS-1:0]        tag_valid_i,
  input  logic [TAGS*TAG_W-1:0]  tag_i,
  output logic                   match1_o,
  output logic                   match2_o
);

  always_comb begin
    match1_o = 1'b0;
    match2_o = 1'b0;
    for (int k = 0; k < TAGS; k++) begin
      match1_o = match1_o | (tag_valid_i[k] & (tag_i[k*TAG_W +: TAG_W] == src1_i));
      match2_o = match2_o | (tag_valid_i[k] & (tag_i[k*TAG_W +: TAG_W] == src2_i));
    end
  end

endmodule
