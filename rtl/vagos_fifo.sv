// ============================================================================
// vagos_fifo.sv
// Dispatch FIFO of lane-aligned groups, written at D0
// ============================================================================
module vagos_fifo
  import vagos_pkg::*;
#(
  parameter int GROUPS = 6
) (
  input  logic                             clk,
  input  logic                             rst_ni,

  // D0 write, registered enables: one for the state, one per lane for the payload
  input  logic [GROUPS-1:0]                write_group_i,
  input  logic [LANES-1:0][GROUPS-1:0]     write_lane_i,
  input  logic [LANES-1:0]                 write_valid_i,
  input  logic [LANES*SLOT_W-1:0]          write_slot_i,

  // Tags one cycle after E1, one copy for each half of the groups
  input  logic [1:0][TAGS-1:0]             tag_valid_i,
  input  logic [1:0][TAGS*TAG_W-1:0]       tag_i,

  // D1 register: the group that is in D1 from the next edge
  input  logic [GROUPS-1:0]                match_next_i,
  output logic [LANES-1:0]                 match_active_o,
  output logic [LANES-1:0][CLASS_W-1:0]    match_class_o,
  output logic [LANES-1:0][7:0]            match_class_high_o,
  output logic [LANES-1:0][7:0]            match_class_low_o,

  // D4 commit
  input  logic [GROUPS-1:0]                commit_group_i,
  input  logic [LANES-1:0]                 commit_lane_i,

  // Head read for the crossbar: the group in D4
  input  logic [LANES-1:0][GROUPS-1:0]     head_group_i,
  output logic [LANES-1:0][SLOT_W-1:0]     head_slot_o
);

  logic [GROUPS-1:0][LANES-1:0]              valid_q;
  logic [GROUPS-1:0][LANES-1:0]              done_q;
  logic [GROUPS-1:0][LANES-1:0][SLOT_W-1:0]  slot_q;
  logic [GROUPS-1:0][LANES-1:0][SLOT_W-1:0]  slot_next;

  // Wakeup of every slot
  // Against the tags one cycle after E1, to keep the E1 copy's load to the crossbar's compares. The
  // head read is one E1 cycle behind; the crossbar compares it with E1 in D4 and again in T0. In
  // the cycle after its write a group skips the compare: those tags were on res_* before the
  // transfer cycle and are rename's to cover, and a tag value can be reused.
  logic [GROUPS-1:0] fresh_q;

  always_ff @(posedge clk) begin
    if (!rst_ni) begin
      fresh_q <= '0;
    end else begin
      fresh_q <= write_group_i;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    for (genvar i = 0; i < LANES; i++) begin : g_lane
      logic match1;
      logic match2;

      vagos_snoop u_snoop (
        .src1_i      (slot_q[g][i][SRC1_LSB +: TAG_W]),
        .src2_i      (slot_q[g][i][SRC2_LSB +: TAG_W]),
        .tag_valid_i (tag_valid_i[2*g/GROUPS]),
        .tag_i       (tag_i[2*g/GROUPS]),
        .match1_o    (match1),
        .match2_o    (match2)
      );

      assign slot_next[g][i] = {slot_q[g][i][SLOT_W-1:SRC2_RDY+1],
                                slot_q[g][i][SRC2_RDY] | (match2 & ~fresh_q[g]),
                                slot_q[g][i][SRC2_RDY-1:SRC1_RDY+1],
                                slot_q[g][i][SRC1_RDY] | (match1 & ~fresh_q[g]),
                                slot_q[g][i][SRC1_RDY-1:0]};
    end
  end

  // Next state
  logic [GROUPS-1:0][LANES-1:0]              valid_d;
  logic [GROUPS-1:0][LANES-1:0]              done_d;
  logic [GROUPS-1:0][LANES-1:0][SLOT_W-1:0]  slot_d;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = 0; i < LANES; i++) begin
        if (write_group_i[g]) begin
          valid_d[g][i] = write_valid_i[i];
          done_d[g][i] = 1'b0;
        end else begin
          valid_d[g][i] = valid_q[g][i];
          done_d[g][i] = done_q[g][i] | (commit_group_i[g] & commit_lane_i[i]);
        end
        if (write_lane_i[i][g]) begin
          slot_d[g][i] = write_slot_i[i*SLOT_W +: SLOT_W];
        end else begin
          slot_d[g][i] = slot_next[g][i];
        end
      end
    end
  end

  // Valid and done
  always_ff @(posedge clk) begin
    if (!rst_ni) begin
      valid_q <= '0;
      done_q <= '0;
    end else begin
      valid_q <= valid_d;
      done_q <= done_d;
    end
  end

  // Payload
  // No reset: a slot is read only behind its valid bit or a crossbar select, both reset.
  always_ff @(posedge clk) begin
    slot_q <= slot_d;
  end

  // D1 register
  // Loaded from the next state, so a group written at this edge is in D1 in the next cycle. The
  // class also goes in as two one-hot halves, which select the class table in two and-or levels.
  logic [LANES-1:0]              match_active;
  logic [LANES-1:0][CLASS_W-1:0] match_class;
  logic [LANES-1:0][7:0]         match_class_high;
  logic [LANES-1:0][7:0]         match_class_low;

  always_comb begin
    match_active = '0;
    match_class = '0;
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = 0; i < LANES; i++) begin
        match_active[i] = match_active[i] | (match_next_i[g] & valid_d[g][i] & ~done_d[g][i]);
        if (write_group_i[g]) begin
          match_class[i] = match_class[i] | ({CLASS_W{match_next_i[g]}} & write_slot_i[i*SLOT_W + CLASS_LSB +: CLASS_W]);
        end else begin
          match_class[i] = match_class[i] | ({CLASS_W{match_next_i[g]}} & slot_q[g][i][CLASS_LSB +: CLASS_W]);
        end
      end
    end
    for (int i = 0; i < LANES; i++) begin
      match_class_high[i] = 8'(1) << match_class[i][5:3];
      match_class_low[i] = 8'(1) << match_class[i][2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_ni) begin
      match_active_o <= '0;
      match_class_o <= '0;
      match_class_high_o <= '0;
      match_class_low_o <= '0;
    end else begin
      match_active_o <= match_active;
      match_class_o <= match_class;
      match_class_high_o <= match_class_high;
      match_class_low_o <= match_class_low;
    end
  end

  // Head read
  always_comb begin
    head_slot_o = '0;
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = 0; i < LANES; i++) begin
        head_slot_o[i] = head_slot_o[i] | ({SLOT_W{head_group_i[i][g]}} & slot_next[g][i]);
      end
    end
  end

  // Checks start at the first reset: from a random power-up the reset input can read high for a
  // few edges before the top's reset flops have settled
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_ni) begin
      checks_armed <= 1'b1;
    end
  end

  // No overflow: a write never lands on a group that still holds a slot to dispatch
  for (genvar g = 0; g < GROUPS; g++) begin : g_overflow_check
    assert property (@(posedge clk) disable iff (!rst_ni || !checks_armed)
                     write_group_i[g] |-> ((valid_q[g] & ~done_q[g]) == '0));
  end

  // Slots of a group commit in lane order, each once
  for (genvar g = 0; g < GROUPS; g++) begin : g_order_check
    for (genvar i = 0; i < LANES; i++) begin : g_lane_check
      assert property (@(posedge clk) disable iff (!rst_ni || !checks_armed)
                       (commit_group_i[g] && commit_lane_i[i]) |-> (valid_q[g][i] && !done_q[g][i]));
      if (i > 0) begin : g_older
        assert property (@(posedge clk) disable iff (!rst_ni || !checks_armed)
                         (commit_group_i[g] && commit_lane_i[i]) |->
                         ((valid_q[g][i-1:0] & ~done_q[g][i-1:0] & ~commit_lane_i[i-1:0]) == '0));
      end
    end
  end

endmodule
