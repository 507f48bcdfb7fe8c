// ============================================================================
// vagos_rp_front.sv
// Register port front end on rp_clk, four-phase
// ============================================================================
// Takes a request from the pins, holds its fields for the core_clk register file (vagos_regs) and
// acknowledges it when the core's done has crossed back. Request sampled at rp_clk edge P0,
// acknowledge at P0 + 3 (Ports and Registers, section 8.2).
//
// Each round trip with the core runs on the request flop alone: it rises with the fields, falls at
// the edge that sees the core's done, and the core's done falls once the core has seen it fall. The
// acknowledge is held by the pins, not by the round trip, so that a reset of either domain never
// acts on a request the requester has seen acknowledged (section 10.5 and 10.6).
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
  logic        flush_q;
  logic        seen_q;
  logic        take;
  logic        start;
  logic        finish;
  logic        done_sync;
  logic        ack_q;
  logic        ack_d;
  logic [31:0] rdata_q;

  // Done level back from core_clk. Not reset, so that it shows the core's done through a reset
  // of this domain alone; after a reset of both domains the core's done is 0 before the release.
  vagos_sync u_done_sync (
    .clk_i   (rp_clk),
    .rst_ni  (1'b1),
    .async_i (rp_done_i),
    .sync_o  (done_sync)
  );

  // Acknowledged request still on the pins. Not reset: through a reset of this domain it keeps a
  // request that the requester has seen acknowledged from being taken again. Set by the
  // acknowledge, cleared at the first edge that samples rp_req_i low.
  always_ff @(posedge rp_clk) begin
    seen_q <= (seen_q | ack_q) & rp_req_i;
  end

  // Flush after every reset of this domain: the first round trip carries the reset fields (a read
  // of address 0x00) and is not acknowledged. With clk stopped through a reset of this domain
  // alone, the core's request synchroniser may still hold a request from before it; the core
  // performs that on the flush's fields, which have stood since P3, and not on fields loaded as
  // clk restarts. Every later request then crosses the core's synchroniser after its fields.
  always_ff @(posedge rp_clk) begin
    if (!rst_ni) begin
      flush_q <= 1'b1;
    end else if (finish) begin
      flush_q <= 1'b0;
    end
  end

  // A request on the pins that has not been acknowledged
  assign take = rp_req_i & ~ack_q & ~seen_q;

  // A round trip starts only when the last one has ended: request flop low and the core's done
  // low, so that a done never answers a later request
  assign start  = ~req_q & ~done_sync & (flush_q | take);
  assign finish = req_q & done_sync;
  assign req_d  = start | (req_q & ~done_sync);

  always_ff @(posedge rp_clk) begin
    if (!rst_ni) begin
      req_q <= 1'b0;
    end else begin
      req_q <= req_d;
    end
  end

  // Request fields, loaded with a taken request and held to the next one; the flush keeps the
  // reset values
  always_ff @(posedge rp_clk) begin
    if (!rst_ni) begin
      we_q    <= 1'b0;
      addr_q  <= '0;
      wdata_q <= '0;
    end else if (start && !flush_q) begin
      we_q    <= rp_we_i;
      addr_q  <= rp_addr_i;
      wdata_q <= rp_wdata_i;
    end
  end

  assign rp_req_o   = req_q;
  assign rp_we_o    = we_q;
  assign rp_addr_o  = addr_q;
  assign rp_wdata_o = wdata_q;

  // Acknowledge: rises as a taken request's round trip finishes, falls at the first edge that
  // samples rp_req_i low
  assign ack_d = (finish & ~flush_q) | (ack_q & rp_req_i);

  always_ff @(posedge rp_clk) begin
    if (!rst_ni) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= ack_d;
    end
  end

  // Read data: the core holds it while done is high, so it is sampled as the acknowledge rises,
  // held with the acknowledge and 0 without it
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

  // Handshake rules: the acknowledge falls only after rp_req_i was sampled low, rises only at the
  // end of a taken request's round trip, and a round trip never starts into the core's done
  ack_after_request : assert property (
    @(posedge rp_clk) disable iff (rst_ni !== 1'b1 || !checks_armed)
    $fell(ack_q) |-> !$past(rp_req_i)
  );

  ack_for_taken : assert property (
    @(posedge rp_clk) disable iff (rst_ni !== 1'b1 || !checks_armed)
    $rose(ack_q) |-> $past(req_q) && !$past(flush_q)
  );

  start_after_done : assert property (
    @(posedge rp_clk) disable iff (rst_ni !== 1'b1 || !checks_armed)
    $rose(req_q) |-> !$past(done_sync)
  );

  rdata_zero_idle : assert property (
    @(posedge rp_clk) disable iff (rst_ni !== 1'b1 || !checks_armed)
    !ack_q |-> rdata_q == '0
  );

endmodule
