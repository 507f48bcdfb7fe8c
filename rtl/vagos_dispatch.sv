// ============================================================================
// vagos_dispatch.sv
// Dispatch path: FIFO, matcher, cut, credits, crossbar
// ============================================================================
module vagos_dispatch
  import vagos_pkg::*;
(
  input  logic          clk,
  input  logic          rst_ni,

  // Slots from rename
  input  logic [7:0]    disp_valid_i,
  input  logic [767:0]  disp_slot_i,
  output logic [7:0]    disp_stall_o,

  // Pipeline reset flop, for the stall counter
  output logic          pipe_rst_no,

  // E1 tag copy beside the pipeline
  input  logic [7:0]    tag_valid_i,
  input  logic [79:0]   tag_i,

  // Configuration and queue state
  input  logic [511:0]  class_mask_i,
  input  logic [39:0]   thresh_i,
  input  logic [7:0]    queue_mask_i,
  input  logic [39:0]   free_i,
  output logic [39:0]   free_q_o,

  // Write ports to the tiles' T0 registers, port w = 2q+p
  output logic [15:0]   wr_valid_o,
  output logic [1535:0] wr_slot_o,

  output logic [7:0]    inflight_o,
  output logic          err_set_o,
  output logic [5:0]    err_class_o
);

  // A group holds its slot for 5 edges, from its write to the edge after its D4 commit. The stall
  // flop cannot see a commit of its own cycle, so 8 dispatches a cycle need 5 + 1 groups.
  localparam int GROUPS  = 6;
  localparam int COUNT_W = 3;

  // Edges from the D4 commit to free_q: T0, entry write with its free count, free_q
  localparam int FREE_LATENCY = 3;

  // Reset of the FIFO and pipeline, one edge after the stall flops'
  logic                          pipe_rst_n_q;

  // FIFO control
  logic [7:0]                    stall_q;
  logic [COUNT_W-1:0]            occupancy_q;
  logic [COUNT_W-1:0]            pending_q;
  logic [GROUPS-1:0]             write_group_q;
  logic [GROUPS-1:0]             write_group_next;
  logic [GROUPS-1:0]             write_enable_q;
  logic [LANES-1:0][GROUPS-1:0]  write_lane_q;
  logic                          stall_next;
  logic [GROUPS-1:0]             match_group_q;
  logic [GROUPS-1:0]             match_next;
  logic                          match_valid_q;

  // D1 register
  logic [LANES-1:0]              match_active;
  logic [LANES-1:0][CLASS_W-1:0] match_class;
  logic [LANES-1:0][7:0]         match_class_high;
  logic [LANES-1:0][7:0]         match_class_low;

  // Credits and rank
  logic [QUEUES-1:0][FREE_W-1:0] credit_q;
  logic [QUEUES-1:0][2:0]        rank_q;
  logic [QUEUES-1:0][QUEUES-1:0] rank_onehot_q;

  // D2 to D4
  logic                          d2_valid;
  logic [GROUPS-1:0]             d2_group;
  logic [LANES-1:0]              d2_active;
  logic [QUEUES-1:0][2:0]        d2_rank;
  logic [PORTS-1:0]              d2_port_request;
  logic [PORTS-1:0]              d2_port_held;
  logic [LANES-1:0][PORTS-1:0]   d2_request;
  logic [PORTS-1:0]              d3_port_request;
  logic                          d4_valid;
  logic [GROUPS-1:0]             d4_group;
  logic [LANES-1:0][GROUPS-1:0]  d4_head_group;
  logic [PORTS-1:0]              d4_port_request;
  logic [LANES-1:0]              d4_active;
  logic [QUEUES-1:0][QUEUES-1:0] d4_rank_onehot;
  logic [LANES-1:0][PORTS-1:0]   d4_grant;
  logic [LANES-1:0]              d4_lane_granted;
  logic [PORTS-1:0]              d4_column_granted;
  logic [PORTS-1:0]              d4_port_grant;

  // Cut and crossbar
  logic                          kill;
  logic [GROUPS-1:0]             commit_group;
  logic [LANES-1:0]              commit_lane;
  logic [QUEUES-1:0][1:0]        commit_count;
  logic                          release_q;
  logic [PORTS-1:0][LANES-1:0]   select;
  logic [PORTS-1:0]              select_valid;
  logic [LANES-1:0][SLOT_W-1:0]  head_slot;

  // Occupancy and stall
  // A group is written in every cycle that stall is low, also with no valid lane: such a group
  // passes D1 to D4 without a request and is freed as usual. So occupancy, pointers and stall
  // come from flops alone, and stall is never set from this cycle's cut. Stall is set when the
  // FIFO could not take a group in the next cycle.
  logic                          write;
  logic [COUNT_W-1:0]            occupancy_next;
  logic [COUNT_W-1:0]            pending_next;
  logic                          full_next;

  assign write = ~stall_q[0];

  always_comb begin
    occupancy_next = occupancy_q - COUNT_W'(release_q) + COUNT_W'(write);
    full_next = occupancy_next == COUNT_W'(GROUPS);
    if (kill) begin
      pending_next = occupancy_next;
    end else begin
      pending_next = pending_q - COUNT_W'(match_valid_q) + COUNT_W'(write);
    end
  end

  // Write pointer and FIFO write enables
  // The enables are flops of their own, one for the state and one per lane for the payload, to
  // keep their fan-out off the D1 path. Lane i's copy reads stall flop i, all eight being equal.
  assign stall_next = full_next;

  always_comb begin
    if (write) begin
      write_group_next = {write_group_q[GROUPS-2:0], write_group_q[GROUPS-1]};
    end else begin
      write_group_next = write_group_q;
    end
  end

  // Next group in D1: the head's leftover slots after a cut, else the next group written
  always_comb begin
    if (kill) begin
      match_next = d4_group;
    end else if (match_valid_q) begin
      match_next = {match_group_q[GROUPS-2:0], match_group_q[GROUPS-1]};
    end else begin
      match_next = match_group_q;
    end
  end

  // Reset entry: the stall flops rise at the first edge of reset while the FIFO behind them
  // still takes the group of that cycle; the FIFO and pipeline reset from the next edge. So no
  // transfer completes into logic held in reset, and stall stays high until both have ended.
  always_ff @(posedge clk) begin
    pipe_rst_n_q <= rst_ni;
  end

  always_ff @(posedge clk) begin
    if (!rst_ni || !pipe_rst_n_q) begin
      stall_q <= '1;
    end else begin
      stall_q <= {8{stall_next}};
    end
  end

  always_ff @(posedge clk) begin
    if (!pipe_rst_n_q) begin
      occupancy_q <= '0;
      pending_q <= '0;
      write_group_q <= GROUPS'(1);
      write_enable_q <= '0;
      write_lane_q <= '0;
      match_group_q <= GROUPS'(1);
      match_valid_q <= 1'b0;
    end else begin
      occupancy_q <= occupancy_next;
      pending_q <= pending_next;
      write_group_q <= write_group_next;
      write_enable_q <= write_group_next & {GROUPS{~stall_next}};
      for (int i = 0; i < LANES; i++) begin
        if (stall_q[i]) begin
          write_lane_q[i] <= write_group_q & {GROUPS{~stall_next}};
        end else begin
          write_lane_q[i] <= {write_group_q[GROUPS-2:0], write_group_q[GROUPS-1]} & {GROUPS{~stall_next}};
        end
      end
      match_group_q <= match_next;
      match_valid_q <= pending_next != '0;
    end
  end

  assign disp_stall_o = stall_q;
  assign pipe_rst_no  = pipe_rst_n_q;

  // Tags one cycle after E1, for the FIFO's own wakeup, a copy for each half of the groups
  logic [1:0][TAGS-1:0]       tag_valid_late_q;
  logic [1:0][TAGS*TAG_W-1:0] tag_late_q;

  always_ff @(posedge clk) begin
    if (!pipe_rst_n_q) begin
      tag_valid_late_q <= '0;
      tag_late_q <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        tag_valid_late_q[k] <= tag_valid_i;
        tag_late_q[k] <= tag_i;
      end
    end
  end

  // D0: dispatch FIFO
  vagos_fifo #(
    .GROUPS (GROUPS)
  ) u_fifo (
    .clk                (clk),
    .rst_ni             (pipe_rst_n_q),
    .write_group_i      (write_enable_q),
    .write_lane_i       (write_lane_q),
    .write_valid_i      (disp_valid_i),
    .write_slot_i       (disp_slot_i),
    .tag_valid_i        (tag_valid_late_q),
    .tag_i              (tag_late_q),
    .match_next_i       (match_next),
    .match_active_o     (match_active),
    .match_class_o      (match_class),
    .match_class_high_o (match_class_high),
    .match_class_low_o  (match_class_low),
    .commit_group_i     (commit_group),
    .commit_lane_i      (commit_lane),
    .head_group_i       (d4_head_group),
    .head_slot_o        (head_slot)
  );

  // D1: class read, request rule, rank order
  vagos_request #(
    .GROUPS (GROUPS)
  ) u_request (
    .clk               (clk),
    .rst_ni            (pipe_rst_n_q),
    .kill_i            (kill),
    .valid_i           (match_valid_q),
    .group_i           (match_group_q),
    .active_i          (match_active),
    .class_i           (match_class),
    .class_high_i      (match_class_high),
    .class_low_i       (match_class_low),
    .class_mask_i      (class_mask_i),
    .queue_mask_i      (queue_mask_i),
    .thresh_i          (thresh_i),
    .credit_i          (credit_q),
    .rank_i            (rank_q),
    .rank_onehot_i     (rank_onehot_q),
    .d2_port_request_i (d2_port_held),
    .d3_port_request_i (d3_port_request),
    .d4_port_grant_i   (d4_port_grant),
    .valid_o           (d2_valid),
    .group_o           (d2_group),
    .active_o          (d2_active),
    .rank_o            (d2_rank),
    .port_request_o    (d2_port_request),
    .request_o         (d2_request),
    .err_set_o         (err_set_o),
    .err_class_o       (err_class_o)
  );

  assign d2_port_held = d2_port_request & {PORTS{d2_valid}};

  // D2 and D3: wavefront
  vagos_matcher #(
    .GROUPS (GROUPS)
  ) u_matcher (
    .clk                 (clk),
    .rst_ni              (pipe_rst_n_q),
    .kill_i              (kill),
    .valid_i             (d2_valid),
    .group_i             (d2_group),
    .active_i            (d2_active),
    .rank_i              (d2_rank),
    .port_request_i      (d2_port_request),
    .request_i           (d2_request),
    .d3_port_request_o   (d3_port_request),
    .d4_valid_o          (d4_valid),
    .d4_group_o          (d4_group),
    .d4_head_group_o     (d4_head_group),
    .d4_port_request_o   (d4_port_request),
    .d4_active_o         (d4_active),
    .d4_rank_onehot_o    (d4_rank_onehot),
    .d4_grant_o          (d4_grant),
    .d4_lane_granted_o   (d4_lane_granted),
    .d4_column_granted_o (d4_column_granted)
  );

  // D4: cut, commit, selects
  vagos_cut #(
    .GROUPS (GROUPS)
  ) u_cut (
    .clk              (clk),
    .rst_ni           (pipe_rst_n_q),
    .valid_i          (d4_valid),
    .group_i          (d4_group),
    .active_i         (d4_active),
    .rank_onehot_i    (d4_rank_onehot),
    .grant_i          (d4_grant),
    .lane_granted_i   (d4_lane_granted),
    .column_granted_i (d4_column_granted),
    .kill_o           (kill),
    .commit_group_o   (commit_group),
    .commit_lane_o    (commit_lane),
    .commit_count_o   (commit_count),
    .port_grant_o     (d4_port_grant),
    .release_o        (release_q),
    .select_o         (select),
    .select_valid_o   (select_valid)
  );

  // Credits and rank
  vagos_credit #(
    .LATENCY (FREE_LATENCY)
  ) u_credit (
    .clk               (clk),
    .rst_ni            (pipe_rst_n_q),
    .free_i            (free_i),
    .free_q_o          (free_q_o),
    .commit_count_i    (commit_count),
    .d2_port_request_i (d2_port_held),
    .d3_port_request_i (d3_port_request),
    .d4_port_request_i (d4_port_request),
    .credit_o          (credit_q),
    .rank_o            (rank_q),
    .rank_onehot_o     (rank_onehot_q),
    .inflight_o        (inflight_o)
  );

  // T0: crossbar
  vagos_xbar u_xbar (
    .clk            (clk),
    .rst_ni         (pipe_rst_n_q),
    .head_slot_i    (head_slot),
    .tag_valid_i    (tag_valid_i),
    .tag_i          (tag_i),
    .select_i       (select),
    .select_valid_i (select_valid),
    .wr_valid_o     (wr_valid_o),
    .wr_slot_o      (wr_slot_o)
  );

  // Checks start at the first reset: from a random power-up the reset input can read high for a
  // few edges before the top's reset synchroniser has settled
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_ni) begin
      checks_armed <= 1'b1;
    end
  end

  // Occupancy within the FIFO
  assert property (@(posedge clk) disable iff (!pipe_rst_n_q || !checks_armed) occupancy_q <= COUNT_W'(GROUPS));

  // All stall bits equal
  assert property (@(posedge clk) disable iff (!rst_ni || !checks_armed) (stall_q == '0) || (stall_q == '1));

endmodule
