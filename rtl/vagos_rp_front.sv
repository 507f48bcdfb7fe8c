// ============================================================================
// vagos_rp_front.sv
// Register port front end on rp_clk, four-phase
// ============================================================================
module vagos_rp_front (
  input  logic        rp_clk,
  input  logic        rst_ni,

  // Register port pins
  input  logic        rp_req_i,
  input  logic        rp_we_i,
  input  logic [7:0]  rp_addr_i,
  input  logic [31:0] rp_wdata_i,
  output logic        rp_ack_o,
  output logic [31:0] rp_rdata_o,

  // Crossing to the core_clk register file
  output logic        rp_req_o,
  output logic        rp_we_o,
  output logic [7:0]  rp_addr_o,
  output logic [31:0] rp_wdata_o,
  input  logic        rp_done_i,
  input  logic [31:0] rp_rdata_i
);

  logic        req_q;
  logic        req_d;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic        start;
  logic        done_sync;
  logic        ack_q;
  logic        ack_d;
  logic [31:0] rdata_q;

  // Request level. A request rises only while the core's done is low: after a reset of this
  // domain alone the core may still hold done from an access made before it, and a request
  // raised into that done would be acknowledged without being performed.
  assign start = rp_req_i & ~req_q & ~done_sync;
  assign req_d = start | (rp_req_i & req_q);

  always_ff @(posedge rp_clk) begin
    if (!rst_ni) begin
      req_q <= 1'b0;
    end else begin
      req_q <= req_d;
    end
  end

  // Request fields, loaded with the rising request and held to the next one

  always_ff @(posedge rp_clk) begin
    if (!rst_ni) begin
      we_q    <= 1'b0;
      addr_q  <= '0;
      wdata_q <= '0;
    end else if (start) begin
      we_q    <= rp_we_i;
      addr_q  <= rp_addr_i;
      wdata_q <= rp_wdata_i;
    end
  end

  assign rp_req_o   = req_q;
  assign rp_we_o    = we_q;
  assign rp_addr_o  = addr_q;
  assign rp_wdata_o = wdata_q;

  // Done level back from core_clk. Not reset, so that it shows the core's done through a reset
  // of this domain alone; after a reset of both domains the core's done is 0 before the release.
  vagos_sync u_done_sync (
    .clk_i   (rp_clk),
    .rst_ni  (1'b1),
    .async_i (rp_done_i),
    .sync_o  (done_sync)
  );

  // Acknowledge: rises on done only for a request of this domain, so a done held from before a
  // reset of this domain alone is never acknowledged
  assign ack_d = done_sync & (req_q | ack_q);

  always_ff @(posedge rp_clk) begin
    if (!rst_ni) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= ack_d;
    end
  end

  // Read data: the core holds it while done is high, so it is sampled as the acknowledge rises
  always_ff @(posedge rp_clk) begin
    if (!rst_ni) begin
      rdata_q <= '0;
    end else if (!ack_d) begin
      rdata_q <= '0;
    end else if (!ack_q) begin
      rdata_q <= rp_rdata_i;
    end
  end

  assign rp_ack_o   = ack_q;
  assign rp_rdata_o = rdata_q;

  // Checks start at the first reset: from a random power-up the synchronised reset can read
  // high for a few edges before its own flops have settled
  logic checks_armed = 1'b0;

  always_ff @(posedge rp_clk) begin
    if (!rst_ni) begin
      checks_armed <= 1'b1;
    end
  end

  // Handshake rules
  ack_after_request : assert property (
    @(posedge rp_clk) disable iff (rst_ni !== 1'b1 || !checks_armed)
    $fell(ack_q) |-> !req_q && !$past(req_q)
  );

  rdata_zero_idle : assert property (
    @(posedge rp_clk) disable iff (rst_ni !== 1'b1 || !checks_armed)
    !ack_q |-> rdata_q == '0
  );

endmodule
