// ============================================================================
// vagos_tile_entry.sv
// Queue entry: payload, valid, ready, wakeup, stage T1
// ============================================================================
module vagos_tile_entry #(
  parameter int PAYLOAD_W = 94
) (
  input  logic                 clk,
  input  logic                 rst_ni,
  input  logic                 scan_en,

  // Write from T0
  input  logic                 write_port0_i,
  input  logic                 write_port1_i,
  input  logic [PAYLOAD_W-1:0] port0_payload_i,
  input  logic [PAYLOAD_W-1:0] port1_payload_i,
  input  logic [1:0]           port0_ready_i,
  input  logic [1:0]           port1_ready_i,

  // E1 tags
  input  logic [7:0]           tag_valid_i,
  input  logic [79:0]          tag_i,

  // Select
  input  logic                 grant_i,
  output logic                 valid_o,
  output logic                 request_o,
  output logic [PAYLOAD_W-1:0] payload_o
);

  // Source fields; the payload leaves out both ready bits
  localparam int SRC1_LSB = vagos_pkg::SRC1_LSB;
  localparam int SRC2_LSB = vagos_pkg::SRC2_LSB - 1;
  localparam int TAG_W    = vagos_pkg::TAG_W;

  logic                 write;
  logic                 entry_clk;
  logic [PAYLOAD_W-1:0] payload_q;
  logic                 valid_q;
  logic                 ready1_q;
  logic                 ready2_q;
  logic                 match1;
  logic                 match2;
  logic                 ready1;
  logic                 ready2;

  assign write = write_port0_i | write_port1_i;

  // Write-only payload clock gate
  vagos_icg u_icg (
    .clk_i     (clk),
    .en_i      (write),
    .scan_en_i (scan_en),
    .clk_o     (entry_clk)
  );

  // Payload
  always_ff @(posedge entry_clk) begin
    payload_q <= write_port0_i ? port0_payload_i : port1_payload_i;
  end

  // Wakeup
  vagos_tile_match u_match1 (
    .src_i       (payload_q[SRC1_LSB +: TAG_W]),
    .tag_valid_i (tag_valid_i),
    .tag_i       (tag_i),
    .match_o     (match1)
  );

  vagos_tile_match u_match2 (
    .src_i       (payload_q[SRC2_LSB +: TAG_W]),
    .tag_valid_i (tag_valid_i),
    .tag_i       (tag_i),
    .match_o     (match2)
  );

  assign ready1 = ready1_q | match1;
  assign ready2 = ready2_q | match2;

  assign request_o = valid_q & ready1 & ready2;

  // Valid and ready take every write, wakeup and grant
  always_ff @(posedge clk) begin
    if (!rst_ni) begin
      valid_q  <= 1'b0;
      ready1_q <= 1'b0;
      ready2_q <= 1'b0;
    end else begin
      valid_q <= write | (valid_q & ~grant_i);

      if (write_port0_i) begin
        ready1_q <= port0_ready_i[0];
        ready2_q <= port0_ready_i[1];
      end else if (write_port1_i) begin
        ready1_q <= port1_ready_i[0];
        ready2_q <= port1_ready_i[1];
      end else begin
        ready1_q <= ready1;
        ready2_q <= ready2;
      end
    end
  end

  assign valid_o   = valid_q;
  assign payload_o = payload_q;

endmodule
