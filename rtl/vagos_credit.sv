// ============================================================================
// vagos_credit.sv
// Free-count registers, credits, rank and in-flight grants
// ============================================================================
module vagos_credit
  import vagos_pkg::*;
#(
  parameter int LATENCY = 3
) (
  input  logic                                clk,
  input  logic                                rst_ni,

  // Clamped tile free counts, queue q at [5q+4:5q]
  input  logic [QUEUES*FREE_W-1:0]            free_i,
  output logic [QUEUES*FREE_W-1:0]            free_q_o,

  // Commits of the D4 edge
  input  logic [QUEUES-1:0][1:0]              commit_count_i,

  // Ports requested in D2 to D4, a superset of the tentative grants
  input  logic [PORTS-1:0]                    d2_port_request_i,
  input  logic [PORTS-1:0]                    d3_port_request_i,
  input  logic [PORTS-1:0]                    d4_port_request_i,

  // To D1
  output logic [QUEUES-1:0][FREE_W-1:0]       credit_o,
  output logic [QUEUES-1:0][2:0]              rank_o,
  output logic [QUEUES-1:0][QUEUES-1:0]       rank_onehot_o,

  output logic [QUEUES-1:0]                   inflight_o
);

  localparam int SUM_W = FREE_W + 1;

  // Free counts beside their columns
  logic [QUEUES-1:0][FREE_W-1:0] free_q;

  always_ff @(posedge clk) begin
    if (!rst_ni) begin
      free_q <= '0;
    end else begin
      free_q <= free_i;
    end
  end

  assign free_q_o = free_q;

  // Commit delay line
  // A commit at edge e is in the tile's entry and free count at edge e+2 and in free_q at edge
  // e+LATENCY, so the line holds the commits of the last LATENCY edges.
  logic [LATENCY-1:0][QUEUES-1:0][1:0] line_q;

  always_ff @(posedge clk) begin
    if (!rst_ni) begin
      line_q <= '0;
    end else begin
      line_q[0] <= commit_count_i;
      for (int k = 1; k < LATENCY; k++) begin
        line_q[k] <= line_q[k-1];
      end
    end
  end

  // Credit register
  // free_q is one edge older than the credit it feeds, so the commits of this edge and of the
  // LATENCY edges before it are not yet in it. base_q holds free_q less the line, taken one edge
  // early from free_i, so this edge's commits meet only a short subtract.
  logic [QUEUES-1:0][SUM_W-1:0]  line_sum;
  logic [QUEUES-1:0][FREE_W:0]   base;
  logic [QUEUES-1:0][FREE_W:0]   base_q;
  logic [QUEUES-1:0][FREE_W:0]   remain;
  logic [QUEUES-1:0][FREE_W-1:0] credit;
  logic [QUEUES-1:0]             line_busy;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      line_sum[q] = SUM_W'(commit_count_i[q]);
      line_busy[q] = 1'b0;
      for (int k = 0; k < LATENCY; k++) begin
        line_busy[q] = line_busy[q] | (line_q[k][q] != 2'd0);
      end
      for (int k = 0; k < LATENCY - 1; k++) begin
        line_sum[q] = line_sum[q] + SUM_W'(line_q[k][q]);
      end
      base[q] = (FREE_W+1)'(free_i[q*FREE_W +: FREE_W]) - (FREE_W+1)'(line_sum[q]);
      remain[q] = base_q[q] - (FREE_W+1)'(commit_count_i[q]);
      credit[q] = remain[q][FREE_W] ? '0 : remain[q][FREE_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_ni) begin
      base_q <= '0;
      credit_o <= '0;
    end else begin
      base_q <= base;
      credit_o <= credit;
    end
  end

  // Rank by credit, most first, ties to the lower queue
  // Taken from the credit register, one cycle old: it sets preference only, never safety.
  logic [QUEUES-1:0][2:0] place;
  logic [QUEUES-1:0][2:0] rank;
  logic [QUEUES-1:0][QUEUES-1:0] rank_onehot;

  always_comb begin
    rank = '0;
    for (int q = 0; q < QUEUES; q++) begin
      place[q] = '0;
      for (int other = 0; other < QUEUES; other++) begin
        if (other < q) begin
          place[q] = place[q] + 3'(credit_o[other] >= credit_o[q]);
        end else if (other > q) begin
          place[q] = place[q] + 3'(credit_o[other] > credit_o[q]);
        end
      end
    end
    for (int r = 0; r < QUEUES; r++) begin
      for (int q = 0; q < QUEUES; q++) begin
        rank_onehot[r][q] = place[q] == 3'(r);
        rank[r] = rank[r] | ({3{rank_onehot[r][q]}} & 3'(q));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_ni) begin
      for (int r = 0; r < QUEUES; r++) begin
        rank_o[r] <= 3'(r);
        rank_onehot_o[r] <= QUEUES'(1) << r;
      end
    end else begin
      rank_o <= rank;
      rank_onehot_o <= rank_onehot;
    end
  end

  // In flight from the request register until free_q shows the write
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      inflight_o[q] = d2_port_request_i[2*q] | d2_port_request_i[2*q+1]
                    | d3_port_request_i[2*q] | d3_port_request_i[2*q+1]
                    | d4_port_request_i[2*q] | d4_port_request_i[2*q+1]
                    | line_busy[q];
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

  // A queue never commits more than its credit
  for (genvar q = 0; q < QUEUES; q++) begin : g_credit_check
    assert property (@(posedge clk) disable iff (!rst_ni || !checks_armed)
                     (FREE_W+1)'(commit_count_i[q]) <= (FREE_W+1)'(credit_o[q]));
  end

endmodule
