// ============================================================================
// vagos_matcher.sv
// Wavefront matcher, waves 1-12 in D2, 13-23 in D3
// ============================================================================
module vagos_matcher
  import vagos_pkg::*;
#(
  parameter int GROUPS = 6,
  parameter int SPLIT  = 12
) (
  input  logic                                clk,
  input  logic                                rst_ni,
  input  logic                                kill_i,

  // Request register
  input  logic                                valid_i,
  input  logic [GROUPS-1:0]                   group_i,
  input  logic [LANES-1:0]                    active_i,
  input  logic [QUEUES-1:0][2:0]              rank_i,
  input  logic [PORTS-1:0]                    port_request_i,
  input  logic [LANES-1:0][PORTS-1:0]         request_i,

  // D3 stage, for the reserve
  output logic [PORTS-1:0]                    d3_port_request_o,

  // Grant register, input of D4
  output logic                                d4_valid_o,
  output logic [GROUPS-1:0]                   d4_group_o,
  output logic [LANES-1:0][GROUPS-1:0]        d4_head_group_o,
  output logic [PORTS-1:0]                    d4_port_request_o,
  output logic [LANES-1:0]                    d4_active_o,
  output logic [QUEUES-1:0][QUEUES-1:0]       d4_rank_onehot_o,
  output logic [LANES-1:0][PORTS-1:0]         d4_grant_o,
  output logic [LANES-1:0]                    d4_lane_granted_o,
  output logic [PORTS-1:0]                    d4_column_granted_o
);

  localparam int WAVES = LANES + PORTS - 1;

  // Cell (i, j) is in wave i + j. It grants when it requests and neither row i nor column j was
  // granted in an earlier wave, so the result equals a greedy pass in lane order with each lane
  // taking its first free column in rank order.

  // D2: waves 0 to SPLIT-1
  logic [LANES-1:0][PORTS-1:0] d2_grant;
  logic [LANES-1:0]            d2_row_done;
  logic [PORTS-1:0]            d2_column_done;

  always_comb begin
    d2_grant = '0;
    d2_row_done = '0;
    d2_column_done = '0;
    for (int wave = 0; wave < SPLIT; wave++) begin
      for (int i = 0; i < LANES; i++) begin
        if (wave - i >= 0 && wave - i < PORTS) begin
          d2_grant[i][wave-i] = request_i[i][wave-i] & ~d2_row_done[i] & ~d2_column_done[wave-i];
          d2_row_done[i] = d2_row_done[i] | d2_grant[i][wave-i];
          d2_column_done[wave-i] = d2_column_done[wave-i] | d2_grant[i][wave-i];
        end
      end
    end
  end

  // D3 register
  // One bit per cell: the grant for cells of the D2 waves, the request for the others.
  logic                        d3_valid_q;
  logic [GROUPS-1:0]           d3_group_q;
  logic [LANES-1:0]            d3_active_q;
  logic [QUEUES-1:0][2:0]      d3_rank_q;
  logic [PORTS-1:0]            d3_port_request_q;
  logic [LANES-1:0][PORTS-1:0] d3_cell_q;
  logic [LANES-1:0]            d3_row_done_q;
  logic [SPLIT-1:0]            d3_column_done_q;
  logic [LANES-1:0][PORTS-1:0] d3_cell;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < PORTS; j++) begin
        d3_cell[i][j] = (i + j < SPLIT) ? d2_grant[i][j] : request_i[i][j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_ni) begin
      d3_valid_q <= 1'b0;
      d3_group_q <= '0;
      d3_active_q <= '0;
      d3_rank_q <= '0;
      d3_port_request_q <= '0;
      d3_cell_q <= '0;
      d3_row_done_q <= '0;
      d3_column_done_q <= '0;
    end else begin
      d3_valid_q <= valid_i & ~kill_i;
      d3_group_q <= group_i;
      d3_active_q <= active_i;
      d3_rank_q <= rank_i;
      d3_port_request_q <= port_request_i;
      d3_cell_q <= d3_cell;
      d3_row_done_q <= d2_row_done;
      d3_column_done_q <= d2_column_done[SPLIT-1:0];
    end
  end

  // D3: waves SPLIT to WAVES-1
  logic [LANES-1:0][PORTS-1:0] d3_grant;
  logic [LANES-1:0]            d3_row_done;
  logic [PORTS-1:0]            d3_column_done;

  always_comb begin
    d3_grant = '0;
    d3_row_done = d3_row_done_q;
    d3_column_done = PORTS'(d3_column_done_q);
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < PORTS; j++) begin
        if (i + j < SPLIT) begin
          d3_grant[i][j] = d3_cell_q[i][j];
        end
      end
    end
    for (int wave = SPLIT; wave < WAVES; wave++) begin
      for (int i = 0; i < LANES; i++) begin
        if (wave - i >= 0 && wave - i < PORTS) begin
          d3_grant[i][wave-i] = d3_cell_q[i][wave-i] & ~d3_row_done[i] & ~d3_column_done[wave-i];
          d3_row_done[i] = d3_row_done[i] | d3_grant[i][wave-i];
          d3_column_done[wave-i] = d3_column_done[wave-i] | d3_grant[i][wave-i];
        end
      end
    end
  end

  // D4 register
  // The group has a copy per lane for the head read, one select per 96 bits of the FIFO.
  always_ff @(posedge clk) begin
    if (!rst_ni) begin
      d4_valid_o <= 1'b0;
      d4_group_o <= '0;
      d4_head_group_o <= '0;
      d4_port_request_o <= '0;
      d4_active_o <= '0;
      d4_rank_onehot_o <= '0;
      d4_grant_o <= '0;
      d4_lane_granted_o <= '0;
      d4_column_granted_o <= '0;
    end else begin
      d4_valid_o <= d3_valid_q & ~kill_i;
      d4_group_o <= d3_group_q;
      for (int i = 0; i < LANES; i++) begin
        d4_head_group_o[i] <= d3_group_q;
      end
      d4_port_request_o <= d3_port_request_q & {PORTS{d3_valid_q & ~kill_i}};
      d4_active_o <= d3_active_q;
      for (int r = 0; r < QUEUES; r++) begin
        d4_rank_onehot_o[r] <= QUEUES'(1) << d3_rank_q[r];
      end
      d4_grant_o <= d3_grant;
      d4_lane_granted_o <= d3_row_done;
      d4_column_granted_o <= d3_column_done;
    end
  end

  assign d3_port_request_o = d3_port_request_q & {PORTS{d3_valid_q}};

  // Checks start at the first reset: from a random power-up the reset input can read high for a
  // few edges before the top's reset flops have settled
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_ni) begin
      checks_armed <= 1'b1;
    end
  end

  // Each slot at most one port, each port at most one slot
  for (genvar i = 0; i < LANES; i++) begin : g_lane_check
    assert property (@(posedge clk) disable iff (!rst_ni || !checks_armed) $onehot0(d4_grant_o[i]));
  end

  for (genvar j = 0; j < PORTS; j++) begin : g_column_check
    logic [LANES-1:0] column;

    always_comb begin
      for (int i = 0; i < LANES; i++) begin
        column[i] = d4_grant_o[i][j];
      end
    end

    assert property (@(posedge clk) disable iff (!rst_ni || !checks_armed) $onehot0(column));
  end

endmodule
