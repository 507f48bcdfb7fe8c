// ============================================================================
// vagos_tag_reg.sv
// Result-tag register, eight tags, one cycle
// ============================================================================
module vagos_tag_reg
  import vagos_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_ni,
  input  logic [TAGS-1:0]        res_valid_i,
  input  logic [TAGS*TAG_W-1:0]  res_tag_i,
  output logic [TAGS-1:0]        res_valid_o,
  output logic [TAGS*TAG_W-1:0]  res_tag_o
);

  always_ff @(posedge clk) begin
    if (!rst_ni) begin
      res_valid_o <= '0;
      res_tag_o   <= '0;
    end else begin
      res_valid_o <= res_valid_i;
      res_tag_o   <= res_tag_i;
    end
  end

endmodule
