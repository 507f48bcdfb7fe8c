// ============================================================================
// vagos_pwr_seq.sv
// Power sequencers: east group and west queues
// ============================================================================
module vagos_pwr_seq
  import vagos_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_ni,

  // Requests from PWR_CTRL
  input  logic                      sw_off_i,
  input  logic [QUEUES-1:0]         qen_i,

  // Queue activity
  input  logic [QUEUES-1:0]         inflight_i,
  input  logic [QUEUES*FREE_W-1:0]  free_q_i,
  input  logic [QUEUES-1:0]         iss_valid_i,

  // Controls, all from flops
  output logic [QUEUES-1:0]         clk_en_o,
  output logic [QUEUES-1:0]         queue_mask_o,
  output logic                      iso_o,
  output logic                      east_hold_o,

  // Status for PWR_STAT
  output logic [3:0]                state_o,
  output logic                      ack_o,
  output logic                      off_o
);

  // East states; the codes are visible in PWR_STAT
  typedef enum logic [3:0] {
    OFF    = 4'd0,
    UP_CLK = 4'd1,
    UP_RST = 4'd2,
    UP_ISO = 4'd3,
    RUN    = 4'd4,
    DRAIN  = 4'd5,
    STOP   = 4'd6,
    CLAMP  = 4'd7,
    HOLD   = 4'd8
  } east_state_e;

  // West states
  typedef enum logic [1:0] {
    W_RUN   = 2'd0,
    W_DRAIN = 2'd1,
    W_STOP  = 2'd2,
    W_START = 2'd3
  } west_state_e;

  localparam int WEST_COUNT = 4;
  localparam int WEST_QUEUE [WEST_COUNT] = '{0, 1, 4, 5};

  // Cycles spent in a state, minus one
  localparam logic [2:0] UP_CLK_LAST = 3'd3;
  localparam logic [2:0] UP_RST_LAST = 3'd1;
  localparam logic [2:0] UP_ISO_LAST = 3'd2;
  localparam logic [2:0] START_LAST  = 3'd2;
  localparam logic [2:0] DRAIN_LAST  = 3'd7;

  localparam logic [QUEUES-1:0] CLK_EN_RESET = ~EAST_QUEUES;
  localparam logic [QUEUES-1:0] MASK_RESET   = EAST_QUEUES;

  east_state_e         east_q;
  east_state_e         east_d;
  logic [2:0]          east_count_q;
  logic [2:0]          east_count_d;
  west_state_e         west_q [WEST_COUNT];
  west_state_e         west_d [WEST_COUNT];
  logic [2:0]          west_count_q [WEST_COUNT];
  logic [2:0]          west_count_d [WEST_COUNT];
  logic [QUEUES-1:0]   drained;
  logic [QUEUES-1:0]   drained_q;
  logic                east_drained;
  logic [QUEUES-1:0]   clk_en_d;
  logic [QUEUES-1:0]   mask_d;
  logic                iso_d;
  logic                hold_d;
  logic [QUEUES-1:0]   clk_en_q;
  logic [QUEUES-1:0]   mask_q;
  logic                iso_q;
  logic                hold_q;

  // Drained: nothing in flight, queue empty, issue register empty
  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      drained[queue] = !inflight_i[queue]
                     && free_q_i[FREE_W*queue +: FREE_W] == FREE_W'(QUEUE_ENTRIES)
                     && !iss_valid_i[queue];
    end
  end

  // Registered to end the path from the iso flop through the far clamps here. The flag seen in
  // DRAIN's first cycles predates the mask, so DRAIN lasts at least 8 cycles, over the 2 it needs.
  always_ff @(posedge clk) begin
    if (!rst_ni) begin
      drained_q <= '0;
    end else begin
      drained_q <= drained;
    end
  end

  assign east_drained = &(drained_q | ~EAST_QUEUES);

  // East next state
  always_comb begin
    east_d = east_q;
    case (east_q)
      OFF: begin
        if (!sw_off_i) begin
          east_d = UP_CLK;
        end
      end
      UP_CLK: begin
        if (sw_off_i) begin
          east_d = OFF;
        end else if (east_count_q == UP_CLK_LAST) begin
          east_d = UP_RST;
        end
      end
      UP_RST: begin
        if (sw_off_i) begin
          east_d = OFF;
        end else if (east_count_q == UP_RST_LAST) begin
          east_d = UP_ISO;
        end
      end
      UP_ISO: begin
        if (east_count_q == UP_ISO_LAST) begin
          east_d = RUN;
        end
      end
      RUN: begin
        if (sw_off_i) begin
          east_d = DRAIN;
        end
      end
      DRAIN: begin
        if (!sw_off_i) begin
          east_d = RUN;
        end else if (east_count_q == DRAIN_LAST && east_drained) begin
          east_d = STOP;
        end
      end
      STOP: begin
        east_d = CLAMP;
      end
      CLAMP: begin
        east_d = HOLD;
      end
      HOLD: begin
        east_d = OFF;
      end
      default: begin
        east_d = OFF;
      end
    endcase
  end

  // Saturating count from state entry
  always_comb begin
    if (east_d != east_q) begin
      east_count_d = '0;
    end else if (east_count_q == DRAIN_LAST) begin
      east_count_d = east_count_q;
    end else begin
      east_count_d = east_count_q + 3'd1;
    end
  end

  // West next state, one sequencer a queue
  always_comb begin
    for (int west = 0; west < WEST_COUNT; west++) begin
      west_d[west] = west_q[west];
      case (west_q[west])
        W_RUN: begin
          if (!qen_i[WEST_QUEUE[west]]) begin
            west_d[west] = W_DRAIN;
          end
        end
        W_DRAIN: begin
          if (qen_i[WEST_QUEUE[west]]) begin
            west_d[west] = W_RUN;
          end else if (west_count_q[west] == DRAIN_LAST && drained_q[WEST_QUEUE[west]]) begin
            west_d[west] = W_STOP;
          end
        end
        W_STOP: begin
          if (qen_i[WEST_QUEUE[west]]) begin
            west_d[west] = W_START;
          end
        end
        W_START: begin
          if (west_count_q[west] == START_LAST) begin
            west_d[west] = W_RUN;
          end
        end
        default: begin
          west_d[west] = W_RUN;
        end
      endcase
      if (west_d[west] != west_q[west]) begin
        west_count_d[west] = '0;
      end else if (west_count_q[west] == DRAIN_LAST) begin
        west_count_d[west] = west_count_q[west];
      end else begin
        west_count_d[west] = west_count_q[west] + 3'd1;
      end
    end
  end

  // Controls decoded from the next state, so that each is a flop in step with its state
  always_comb begin
    clk_en_d = '0;
    mask_d   = '0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      if (EAST_QUEUES[queue]) begin
        clk_en_d[queue] = east_d inside {UP_CLK, UP_RST, UP_ISO, RUN, DRAIN};
        mask_d[queue]   = east_d != RUN;
      end
    end
    for (int west = 0; west < WEST_COUNT; west++) begin
      clk_en_d[WEST_QUEUE[west]] = west_d[west] != W_STOP;
      mask_d[WEST_QUEUE[west]]   = west_d[west] != W_RUN;
    end
  end

  assign iso_d  = east_d inside {OFF, UP_CLK, UP_RST, CLAMP, HOLD};
  assign hold_d = east_d inside {OFF, UP_CLK, HOLD};

  // State and control flops; reset leaves the east group off
  always_ff @(posedge clk) begin
    if (!rst_ni) begin
      east_q       <= OFF;
      east_count_q <= '0;
      for (int west = 0; west < WEST_COUNT; west++) begin
        west_q[west]       <= W_RUN;
        west_count_q[west] <= '0;
      end
      clk_en_q <= CLK_EN_RESET;
      mask_q   <= MASK_RESET;
      iso_q    <= 1'b1;
      hold_q   <= 1'b1;
    end else begin
      east_q       <= east_d;
      east_count_q <= east_count_d;
      for (int west = 0; west < WEST_COUNT; west++) begin
        west_q[west]       <= west_d[west];
        west_count_q[west] <= west_count_d[west];
      end
      clk_en_q <= clk_en_d;
      mask_q   <= mask_d;
      iso_q    <= iso_d;
      hold_q   <= hold_d;
    end
  end

  assign clk_en_o     = clk_en_q;
  assign queue_mask_o = mask_q;
  assign iso_o        = iso_q;
  assign east_hold_o  = hold_q;

  // Status
  assign state_o = east_q;
  assign ack_o   = east_q inside {OFF, UP_CLK, UP_RST, UP_ISO};
  assign off_o   = east_q == OFF;

  // Checks start at the first reset: from a random power-up the synchronised reset can read
  // high for a few edges before its own flops have settled
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_ni) begin
      checks_armed <= 1'b1;
    end
  end

  // Power rules
  mask_covers_stopped : assert property (
    @(posedge clk) disable iff (rst_ni !== 1'b1 || !checks_armed)
    (~clk_en_q & ~mask_q) == '0
  );

  east_clocks_off : assert property (
    @(posedge clk) disable iff (rst_ni !== 1'b1 || !checks_armed)
    east_q == OFF |-> (clk_en_q & EAST_QUEUES) == '0
  );

  off_holds_reset : assert property (
    @(posedge clk) disable iff (rst_ni !== 1'b1 || !checks_armed)
    east_q == OFF |-> hold_q
  );

  hold_isolated : assert property (
    @(posedge clk) disable iff (rst_ni !== 1'b1 || !checks_armed)
    hold_q |-> iso_q
  );

endmodule
