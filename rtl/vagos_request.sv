// ============================================================================
// vagos_request.sv
// Class read, request rule and rank order, stage D1
// ============================================================================
module vagos_request
  import vagos_pkg::*;
#(
  parameter int GROUPS = 6
) (
  input  logic                                clk,
  input  logic                                rst_ni,
  input  logic                                kill_i,

  // D1 register
  input  logic                                valid_i,
  input  logic [GROUPS-1:0]                   group_i,
  input  logic [LANES-1:0]                    active_i,
  input  logic [LANES-1:0][CLASS_W-1:0]       class_i,
  input  logic [LANES-1:0][7:0]               class_high_i,
  input  logic [LANES-1:0][7:0]               class_low_i,

  // Configuration
  input  logic [CLASSES*QUEUES-1:0]           class_mask_i,
  input  logic [QUEUES-1:0]                   queue_mask_i,
  input  logic [QUEUES*THRESH_W-1:0]          thresh_i,

  // Registered credits and rank
  input  logic [QUEUES-1:0][FREE_W-1:0]       credit_i,
  input  logic [QUEUES-1:0][2:0]              rank_i,
  input  logic [QUEUES-1:0][QUEUES-1:0]       rank_onehot_i,

  // Ports held by the groups ahead
  input  logic [PORTS-1:0]                    d2_port_request_i,
  input  logic [PORTS-1:0]                    d3_port_request_i,
  input  logic [PORTS-1:0]                    d4_port_grant_i,

  // Request register, input of D2
  output logic                                valid_o,
  output logic [GROUPS-1:0]                   group_o,
  output logic [LANES-1:0]                    active_o,
  output logic [QUEUES-1:0][2:0]              rank_o,
  output logic [PORTS-1:0]                    port_request_o,
  output logic [LANES-1:0][PORTS-1:0]         request_o,

  // No reachable queue
  output logic                                err_set_o,
  output logic [CLASS_W-1:0]                  err_class_o
);

  localparam int NEED_W = FREE_W + 1;

  // Allowed queues per lane: class table read by the one-hot class halves
  logic [LANES-1:0][7:0][QUEUES-1:0] class_row;
  logic [LANES-1:0][QUEUES-1:0]      allowed;
  logic [QUEUES-1:0]                 open_queue;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      open_queue[q] = thresh_i[q*THRESH_W +: THRESH_W] < THRESH_W'(QUEUE_ENTRIES);
    end
    for (int i = 0; i < LANES; i++) begin
      allowed[i] = '0;
      for (int high = 0; high < 8; high++) begin
        class_row[i][high] = '0;
        for (int low = 0; low < 8; low++) begin
          class_row[i][high] = class_row[i][high]
                               | ({QUEUES{class_low_i[i][low]}} & class_mask_i[(8*high+low)*QUEUES +: QUEUES]);
        end
        allowed[i] = allowed[i] | ({QUEUES{class_high_i[i][high]}} & class_row[i][high]);
      end
      allowed[i] = allowed[i] & ~queue_mask_i;
    end
  end

  // Request rule per port
  // Port p of queue q is open when credit >= reserve + threshold + p + 1, with the reserve counting
  // ports requested in D2 and D3 and granted in D4.
  logic [QUEUES-1:0][2:0]   reserve;
  logic [PORTS-1:0]         port_open;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      reserve[q] = 3'(d2_port_request_i[2*q]) + 3'(d2_port_request_i[2*q+1])
                 + 3'(d3_port_request_i[2*q]) + 3'(d3_port_request_i[2*q+1])
                 + 3'(d4_port_grant_i[2*q]) + 3'(d4_port_grant_i[2*q+1]);
      for (int p = 0; p < 2; p++) begin
        port_open[2*q+p] = NEED_W'(credit_i[q])
                           >= NEED_W'(reserve[q]) + NEED_W'(thresh_i[q*THRESH_W +: THRESH_W]) + NEED_W'(p + 1);
      end
    end
  end

  // Request matrix, columns in rank order
  logic [LANES-1:0][PORTS-1:0] request_port;
  logic [LANES-1:0][PORTS-1:0] request_column;
  logic [PORTS-1:0]            port_request;

  always_comb begin
    port_request = '0;
    for (int i = 0; i < LANES; i++) begin
      for (int q = 0; q < QUEUES; q++) begin
        for (int p = 0; p < 2; p++) begin
          request_port[i][2*q+p] = valid_i & active_i[i] & allowed[i][q] & port_open[2*q+p];
        end
      end
      port_request = port_request | request_port[i];
      for (int r = 0; r < QUEUES; r++) begin
        for (int p = 0; p < 2; p++) begin
          request_column[i][2*r+p] = 1'b0;
          for (int q = 0; q < QUEUES; q++) begin
            request_column[i][2*r+p] = request_column[i][2*r+p] | (rank_onehot_i[r][q] & request_port[i][2*q+p]);
          end
        end
      end
    end
  end

  // No reachable queue
  // Reported one cycle after D1, lowest lane first.
  logic [LANES-1:0]              error_lane;
  logic [LANES-1:0]              error_lane_q;
  logic [LANES-1:0][CLASS_W-1:0] error_class_q;
  logic [LANES-1:0]              error_first;
  logic [CLASS_W-1:0]            error_class;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      error_lane[i] = valid_i & active_i[i] & ((allowed[i] & open_queue) == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_ni) begin
      error_lane_q <= '0;
      error_class_q <= '0;
    end else begin
      error_lane_q <= error_lane;
      error_class_q <= class_i;
    end
  end

  always_comb begin
    error_first = error_lane_q & ~(error_lane_q - LANES'(1));
    error_class = '0;
    for (int i = 0; i < LANES; i++) begin
      error_class = error_class | ({CLASS_W{error_first[i]}} & error_class_q[i]);
    end
  end

  // D2 input register
  always_ff @(posedge clk) begin
    if (!rst_ni) begin
      valid_o <= 1'b0;
      group_o <= '0;
      active_o <= '0;
      rank_o <= '0;
      port_request_o <= '0;
      request_o <= '0;
      err_set_o <= 1'b0;
      err_class_o <= '0;
    end else begin
      valid_o <= valid_i & ~kill_i;
      group_o <= group_i;
      active_o <= active_i;
      rank_o <= rank_i;
      port_request_o <= port_request;
      request_o <= request_column;
      err_set_o <= |error_lane_q;
      if (|error_lane_q) begin
        err_class_o <= error_class;
      end
    end
  end

endmodule
