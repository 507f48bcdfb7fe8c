// ============================================================================
// vagos_xbar.sv
// Write crossbar, one 8:1 lane mux per port, stage T0
// ============================================================================
module vagos_xbar
  import vagos_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_ni,

  // Group in D4, read from the FIFO: its ready bits cover E1 up to the cycle before D4
  input  logic [LANES-1:0][SLOT_W-1:0]        head_slot_i,

  // E1 tags beside the pipeline
  input  logic [TAGS-1:0]                     tag_valid_i,
  input  logic [TAGS*TAG_W-1:0]               tag_i,

  // D4 selects, registered here at edge 4
  input  logic [PORTS-1:0][LANES-1:0]         select_i,
  input  logic [PORTS-1:0]                    select_valid_i,

  // To the tiles' T0 registers
  output logic [PORTS-1:0]                    wr_valid_o,
  output logic [PORTS*SLOT_W-1:0]             wr_slot_o
);

  // Each select drives a quarter of its port's bits from a copy of its own, to keep the path from
  // the select flop to the tile to one mux level and the wire.
  localparam int COPIES = 4;
  localparam int PART_W = SLOT_W / COPIES;

  // Select register, edge 4
  logic [COPIES-1:0][PORTS-1:0][LANES-1:0] select_q;
  logic [PORTS-1:0]                        select_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_ni) begin
      select_q <= '0;
      select_valid_q <= '0;
    end else begin
      for (int k = 0; k < COPIES; k++) begin
        select_q[k] <= select_i;
      end
      select_valid_q <= select_valid_i;
    end
  end

  // D4 wakeup of the head read
  logic [LANES-1:0][SLOT_W-1:0] head_slot;

  for (genvar i = 0; i < LANES; i++) begin : g_head
    logic match1;
    logic match2;

    vagos_snoop u_snoop (
      .src1_i      (head_slot_i[i][SRC1_LSB +: TAG_W]),
      .src2_i      (head_slot_i[i][SRC2_LSB +: TAG_W]),
      .tag_valid_i (tag_valid_i),
      .tag_i       (tag_i),
      .match1_o    (match1),
      .match2_o    (match2)
    );

    assign head_slot[i] = {head_slot_i[i][SLOT_W-1:SRC2_RDY+1],
                           head_slot_i[i][SRC2_RDY] | match2,
                           head_slot_i[i][SRC2_RDY-1:SRC1_RDY+1],
                           head_slot_i[i][SRC1_RDY] | match1,
                           head_slot_i[i][SRC1_RDY-1:0]};
  end

  // Head register, edge 4
  // A copy of the FIFO's head group beside the selects, so that T0 holds no group mux. The source
  // tags have a second copy for the T0 compare. Only read behind the selects, so no reset.
  logic [LANES-1:0][SLOT_W-1:0] head_q;
  logic [LANES-1:0][TAG_W-1:0]  source1_q;
  logic [LANES-1:0][TAG_W-1:0]  source2_q;

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      head_q[i] <= head_slot[i];
      source1_q[i] <= head_slot_i[i][SRC1_LSB +: TAG_W];
      source2_q[i] <= head_slot_i[i][SRC2_LSB +: TAG_W];
    end
  end

  // T0 wakeup
  // The ready bits leave with this cycle's matches too, so the tile's T0 compare continues
  // without a gap.
  logic [LANES-1:0][SLOT_W-1:0] lane_slot;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic match1;
    logic match2;

    vagos_snoop u_snoop (
      .src1_i      (source1_q[i]),
      .src2_i      (source2_q[i]),
      .tag_valid_i (tag_valid_i),
      .tag_i       (tag_i),
      .match1_o    (match1),
      .match2_o    (match2)
    );

    assign lane_slot[i] = {head_q[i][SLOT_W-1:SRC2_RDY+1],
                           head_q[i][SRC2_RDY] | match2,
                           head_q[i][SRC2_RDY-1:SRC1_RDY+1],
                           head_q[i][SRC1_RDY] | match1,
                           head_q[i][SRC1_RDY-1:0]};
  end

  // One-hot and-or mux: an idle port carries zeros
  always_comb begin
    wr_slot_o = '0;
    for (int w = 0; w < PORTS; w++) begin
      for (int k = 0; k < COPIES; k++) begin
        for (int i = 0; i < LANES; i++) begin
          wr_slot_o[w*SLOT_W + k*PART_W +: PART_W] = wr_slot_o[w*SLOT_W + k*PART_W +: PART_W]
                                                     | ({PART_W{select_q[k][w][i]}} & lane_slot[i][k*PART_W +: PART_W]);
        end
      end
    end
  end

  assign wr_valid_o = select_valid_q;

  // Checks start at the first reset: from a random power-up the reset input can read high for a
  // few edges before the top's reset flops have settled
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_ni) begin
      checks_armed <= 1'b1;
    end
  end

  // Each port at most one slot, each slot at most one port
  for (genvar w = 0; w < PORTS; w++) begin : g_port_check
    assert property (@(posedge clk) disable iff (!rst_ni || !checks_armed) $onehot0(select_q[0][w]));
  end

  for (genvar i = 0; i < LANES; i++) begin : g_lane_check
    logic [PORTS-1:0] ports;

    always_comb begin
      for (int w = 0; w < PORTS; w++) begin
        ports[w] = select_q[0][w][i];
      end
    end

    assert property (@(posedge clk) disable iff (!rst_ni || !checks_armed) $onehot0(ports));
  end

endmodule
