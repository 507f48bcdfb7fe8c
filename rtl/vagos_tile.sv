// ============================================================================
// vagos_tile.sv
// Scheduler tile: queue, wakeup, oldest-ready select, issue
// ============================================================================
module vagos_tile #(
  parameter int QUEUE_ENTRIES = 28
) (
  input  logic         clk,
  input  logic         rst_ni,

  // Write ports from the crossbar (T0 registers inside)
  input  logic [1:0]   wr_valid_i,
  input  logic [191:0] wr_slot_i,

  // Result tags from the top's E0 register
  input  logic [7:0]   res_valid_i,
  input  logic [79:0]  res_tag_i,

  // Free entries, registered
  output logic [4:0]   free_o,

  // Issue port, registered, at the die edge
  output logic         iss_valid_o,
  output logic [95:0]  iss_op_o,

  // Scan
  input  logic         scan_en,
  input  logic [2:0]   scan_in,
  output logic [2:0]   scan_out
);

  localparam int ENTRIES   = QUEUE_ENTRIES;
  localparam int SLOT_W    = vagos_pkg::SLOT_W;
  localparam int PAYLOAD_W = SLOT_W - 2;
  localparam int TAG_W     = vagos_pkg::TAG_W;
  localparam int SRC1_LSB  = vagos_pkg::SRC1_LSB;
  localparam int SRC1_RDY  = vagos_pkg::SRC1_RDY;
  localparam int SRC2_LSB  = vagos_pkg::SRC2_LSB;
  localparam int SRC2_RDY  = vagos_pkg::SRC2_RDY;
  localparam int FREE_W    = vagos_pkg::FREE_W;

  // ==========================================================================
  // T0 write-port registers and E1 tag register
  // ==========================================================================
  logic [1:0]          wr_valid_q;
  logic [2*SLOT_W-1:0] wr_slot_q;
  logic [7:0]          tag_valid_q;
  logic [79:0]         tag_q;

  always_ff @(posedge clk) begin
    if (!rst_ni) begin
      wr_valid_q  <= '0;
      tag_valid_q <= '0;
    end else begin
      wr_valid_q  <= wr_valid_i;
      tag_valid_q <= res_valid_i;
    end
  end

  always_ff @(posedge clk) begin
    wr_slot_q <= wr_slot_i;
    tag_q     <= res_tag_i;
  end

  // ==========================================================================
  // T0 wakeup and payload packing
  // ==========================================================================
  logic [PAYLOAD_W-1:0] port_payload [2];
  logic [1:0]           port_ready [2];

  for (genvar p = 0; p < 2; p++) begin : g_port
    logic [SLOT_W-1:0] slot;
    logic              match1;
    logic              match2;

    assign slot = wr_slot_q[SLOT_W*p +: SLOT_W];

    vagos_tile_match u_match1 (
      .src_i       (slot[SRC1_LSB +: TAG_W]),
      .tag_valid_i (tag_valid_q),
      .tag_i       (tag_q),
      .match_o     (match1)
    );

    vagos_tile_match u_match2 (
      .src_i       (slot[SRC2_LSB +: TAG_W]),
      .tag_valid_i (tag_valid_q),
      .tag_i       (tag_q),
      .match_o     (match2)
    );

    assign port_ready[p][0] = slot[SRC1_RDY] | match1;
    assign port_ready[p][1] = slot[SRC2_RDY] | match2;

    // Ready bits live in the entry's ungated flops
    assign port_payload[p] = {slot[SLOT_W-1:SRC2_RDY+1], slot[SRC2_RDY-1:SRC1_RDY+1], slot[SRC1_RDY-1:0]};
  end

  // ==========================================================================
  // Allocation: port 0 lowest free, port 1 highest free
  // ==========================================================================
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] lowest_free;
  logic [ENTRIES-1:0] highest_free;
  logic               any_free;
  logic [ENTRIES-1:0] write_port0;
  logic [ENTRIES-1:0] write_port1;

  vagos_tile_alloc #(
    .ENTRIES (ENTRIES)
  ) u_alloc (
    .valid_i    (entry_valid),
    .lowest_o   (lowest_free),
    .highest_o  (highest_free),
    .any_free_o (any_free)
  );

  assign write_port0 = lowest_free & {ENTRIES{wr_valid_q[0]}};
  assign write_port1 = highest_free & {ENTRIES{wr_valid_q[1]}};

  // ==========================================================================
  // Entries
  // ==========================================================================
  logic [ENTRIES-1:0]   entry_request;
  logic [ENTRIES-1:0]   grant;
  logic [PAYLOAD_W-1:0] entry_payload [ENTRIES];

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    vagos_tile_entry #(
      .PAYLOAD_W (PAYLOAD_W)
    ) u_entry (
      .clk             (clk),
      .rst_ni          (rst_ni),
      .scan_en         (scan_en),
      .write_port0_i   (write_port0[i]),
      .write_port1_i   (write_port1[i]),
      .port0_payload_i (port_payload[0]),
      .port1_payload_i (port_payload[1]),
      .port0_ready_i   (port_ready[0]),
      .port1_ready_i   (port_ready[1]),
      .tag_valid_i     (tag_valid_q),
      .tag_i           (tag_q),
      .grant_i         (grant[i]),
      .valid_o         (entry_valid[i]),
      .request_o       (entry_request[i]),
      .payload_o       (entry_payload[i])
    );
  end

  // ==========================================================================
  // Age matrix and oldest-ready select
  // ==========================================================================
  logic [ENTRIES*ENTRIES-1:0] older;
  logic [ENTRIES-1:0]         grant_q;

  vagos_tile_age #(
    .ENTRIES (ENTRIES)
  ) u_age (
    .clk           (clk),
    .rst_ni        (rst_ni),
    .write_port0_i (write_port0),
    .write_port1_i (write_port1),
    .older_o       (older)
  );

  vagos_tile_select #(
    .ENTRIES (ENTRIES)
  ) u_select (
    .request_i (entry_request),
    .older_i   (older),
    .grant_o   (grant)
  );

  // One-hot grant; the entry's valid clears on the same edge
  always_ff @(posedge clk) begin
    if (!rst_ni) begin
      grant_q <= '0;
    end else begin
      grant_q <= grant;
    end
  end

  // ==========================================================================
  // Issue: AND-OR read by the registered grant
  // ==========================================================================
  logic [PAYLOAD_W-1:0] issue_payload;
  logic                 issue_valid;
  logic                 iss_valid_q;
  logic [PAYLOAD_W-1:0] iss_payload_q;

  always_comb begin
    issue_payload = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      issue_payload = issue_payload | (entry_payload[i] & {PAYLOAD_W{grant_q[i]}});
    end
  end

  assign issue_valid = |grant_q;

  // Reset clears the op bits too, so they stay zero while idle
  always_ff @(posedge clk) begin
    if (!rst_ni) begin
      iss_valid_q   <= 1'b0;
      iss_payload_q <= '0;
    end else begin
      iss_valid_q   <= issue_valid;
      iss_payload_q <= issue_payload;
    end
  end

  // Both ready bits of the issued op come from the valid flop
  assign iss_valid_o = iss_valid_q;
  assign iss_op_o    = {iss_payload_q[PAYLOAD_W-1:SRC2_RDY-1],
                        iss_valid_q,
                        iss_payload_q[SRC2_RDY-2:SRC1_RDY],
                        iss_valid_q,
                        iss_payload_q[SRC1_RDY-1:0]};

  // ==========================================================================
  // Free count: entries not valid after this edge
  // ==========================================================================
  logic              write0_done;
  logic              write1_done;
  logic              grant_done;
  logic [FREE_W-1:0] free_written;
  logic [FREE_W-1:0] free_granted;
  logic [FREE_W-1:0] free_q;

  assign write0_done = wr_valid_q[0] & any_free;
  assign write1_done = wr_valid_q[1] & any_free;
  assign grant_done  = |entry_request;

  // Counted rather than summed from the valid bits, so the late grant only selects
  assign free_written = free_q - FREE_W'(write0_done) - FREE_W'(write1_done);
  assign free_granted = free_written + FREE_W'(1);

  always_ff @(posedge clk) begin
    if (!rst_ni) begin
      free_q <= FREE_W'(ENTRIES);
    end else if (grant_done) begin
      free_q <= free_granted;
    end else begin
      free_q <= free_written;
    end
  end

  assign free_o = free_q;

  // ==========================================================================
  // Scan: chains stitched by the flow
  // ==========================================================================
  assign scan_out = '0;

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // Checks start at the first reset: from a random power-up the reset input itself can read
  // high for a few edges before the top's reset flops have settled
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_ni) begin
      checks_armed <= 1'b1;
    end
  end

  a_write_finds_entry : assert property (@(posedge clk) disable iff (!rst_ni || !checks_armed)
    (wr_valid_q[0] | wr_valid_q[1]) |-> any_free)
    else $error("vagos_tile: write to a full queue");

  a_ports_apart : assert property (@(posedge clk) disable iff (!rst_ni || !checks_armed)
    (write_port0 & write_port1) == '0)
    else $error("vagos_tile: both write ports on one entry");

  a_write_to_free : assert property (@(posedge clk) disable iff (!rst_ni || !checks_armed)
    ((write_port0 | write_port1) & entry_valid) == '0)
    else $error("vagos_tile: write to a valid entry");

  a_one_grant : assert property (@(posedge clk) disable iff (!rst_ni || !checks_armed)
    $onehot0(grant_q))
    else $error("vagos_tile: more than one grant");

  a_idle_op_zero : assert property (@(posedge clk) disable iff (!rst_ni || !checks_armed)
    !iss_valid_o |-> (iss_op_o == '0))
    else $error("vagos_tile: issue op not zero while idle");

  a_free_count : assert property (@(posedge clk) disable iff (!rst_ni || !checks_armed)
    free_o == FREE_W'(ENTRIES - $countones(entry_valid)))
    else $error("vagos_tile: free count differs from the valid bits");

endmodule
