// ============================================================================
// vagos_cut.sv
// In-order cut, commit and crossbar selects, stage D4
// ============================================================================
module vagos_cut
  import vagos_pkg::*;
#(
  parameter int GROUPS = 6
) (
  input  logic                                clk,
  input  logic                                rst_ni,

  // Grant register
  input  logic                                valid_i,
  input  logic [GROUPS-1:0]                   group_i,
  input  logic [LANES-1:0]                    active_i,
  input  logic [QUEUES-1:0][QUEUES-1:0]       rank_onehot_i,
  input  logic [LANES-1:0][PORTS-1:0]         grant_i,
  input  logic [LANES-1:0]                    lane_granted_i,
  input  logic [PORTS-1:0]                    column_granted_i,

  // Cut result
  output logic                                kill_o,
  output logic [GROUPS-1:0]                   commit_group_o,
  output logic [LANES-1:0]                    commit_lane_o,
  output logic [QUEUES-1:0][1:0]              commit_count_o,
  output logic [PORTS-1:0]                    port_grant_o,
  output logic                                release_o,

  // Crossbar selects, registered in the crossbar
  output logic [PORTS-1:0][LANES-1:0]         select_o,
  output logic [PORTS-1:0]                    select_valid_o
);

  // In-order cut
  // The first active lane without a grant stops itself and every younger lane of the group.
  logic [LANES-1:0] fail;
  logic [LANES-1:0] clear;
  logic [LANES-1:0] commit;

  always_comb begin
    fail = active_i & ~lane_granted_i & {LANES{valid_i}};
    for (int i = 0; i < LANES; i++) begin
      clear[i] = (fail & LANES'((1 << i) - 1)) == '0;
    end
    commit = active_i & lane_granted_i & clear & {LANES{valid_i}};
  end

  assign kill_o = |fail;
  assign commit_group_o = group_i & {GROUPS{valid_i}};
  assign commit_lane_o = commit;

  // Columns back to ports
  logic [LANES-1:0][PORTS-1:0] grant_port;
  logic [PORTS-1:0]            port_grant;

  always_comb begin
    grant_port = '0;
    port_grant = '0;
    for (int q = 0; q < QUEUES; q++) begin
      for (int r = 0; r < QUEUES; r++) begin
        for (int p = 0; p < 2; p++) begin
          port_grant[2*q+p] = port_grant[2*q+p] | (rank_onehot_i[r][q] & column_granted_i[2*r+p]);
          for (int i = 0; i < LANES; i++) begin
            grant_port[i][2*q+p] = grant_port[i][2*q+p] | (rank_onehot_i[r][q] & grant_i[i][2*r+p]);
          end
        end
      end
    end
  end

  assign port_grant_o = port_grant & {PORTS{valid_i}};

  // Selects and commit counts
  logic [PORTS-1:0][LANES-1:0] select;
  logic [PORTS-1:0]            select_valid;

  always_comb begin
    for (int w = 0; w < PORTS; w++) begin
      for (int i = 0; i < LANES; i++) begin
        select[w][i] = commit[i] & grant_port[i][w];
      end
      select_valid[w] = |select[w];
    end
    for (int q = 0; q < QUEUES; q++) begin
      commit_count_o[q] = 2'(select_valid[2*q]) + 2'(select_valid[2*q+1]);
    end
  end

  assign select_o = select;
  assign select_valid_o = select_valid;

  // Release register
  // The group's slot is freed one edge after its last commit, once the crossbar has read it.
  always_ff @(posedge clk) begin
    if (!rst_ni) begin
      release_o <= 1'b0;
    end else begin
      release_o <= valid_i & ~kill_o;
    end
  end

endmodule
