// ============================================================================
// vagos_regs.sv
// Register file on core_clk, core side of the port
// ============================================================================
module vagos_regs
  import vagos_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_ni,

  // From the rp_clk front end: request level, held fields
  input  logic                        rp_req_i,
  input  logic                        rp_we_i,
  input  logic [7:0]                  rp_addr_i,
  input  logic [31:0]                 rp_wdata_i,
  output logic                        rp_done_o,
  output logic [31:0]                 rp_rdata_o,

  // Configuration
  output logic [CLASSES*QUEUES-1:0]   class_mask_o,
  output logic [QUEUES*THRESH_W-1:0]  thresh_o,
  output logic                        sw_off_o,
  output logic [QUEUES-1:0]           qen_o,

  // Power status
  input  logic                        pwr_ack_i,
  input  logic                        pwr_off_i,
  input  logic [3:0]                  pwr_state_i,
  input  logic [QUEUES-1:0]           pwr_qrun_i,

  // Error from dispatch
  input  logic                        err_set_i,
  input  logic [CLASS_W-1:0]          err_class_i,

  // Dispatch stall bit 0 and the pipeline's reset flop, for STALL_CNT
  input  logic                        stall_i,
  input  logic                        pipe_rst_ni
);

  // West queues q0 q1 q4 q5 in PWR_CTRL.qen
  localparam int WEST_COUNT = 4;
  localparam int WEST_QUEUE [WEST_COUNT] = '{0, 1, 4, 5};

  logic                req_sync;
  logic                done_q;
  logic                access;
  logic                write;
  logic                class_hit;
  logic                thresh_hit;
  logic                ctrl_hit;
  logic                stat_hit;
  logic                err_hit;
  logic [31:0]         read_data;
  logic [31:0]         rdata_q;
  logic [QUEUES-1:0]   class_q [CLASSES];
  logic [THRESH_W-1:0] thresh_q [QUEUES];
  logic                sw_off_q;
  logic [WEST_COUNT-1:0] qen_west_q;
  logic [QUEUES-1:0]   qen;
  logic                no_queue_q;
  logic [CLASS_W-1:0]  err_class_q;
  logic                err_clear;
  logic                count_hit;
  logic                count_clear;
  logic [31:0]         stall_count;

  // Request level from rp_clk
  vagos_sync u_req_sync (
    .clk_i   (clk),
    .rst_ni  (rst_ni),
    .async_i (rp_req_i),
    .sync_o  (req_sync)
  );

  // One access per request; the held fields are read only in that cycle
  assign access = req_sync & ~done_q;
  assign write  = access & rp_we_i;

  // Address decode
  assign class_hit  = rp_addr_i[7:6] == ADDR_CLASS[7:6];
  assign thresh_hit = rp_addr_i[7:3] == ADDR_THRESH[7:3];
  assign ctrl_hit   = rp_addr_i == ADDR_PWR_CTRL;
  assign stat_hit   = rp_addr_i == ADDR_PWR_STAT;
  assign err_hit    = rp_addr_i == ADDR_ERR_STAT;
  assign count_hit  = rp_addr_i == ADDR_STALL_CNT;

  // Class table
  always_ff @(posedge clk) begin
    if (!rst_ni) begin
      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        class_q[class_index] <= '1;
      end
    end else if (write && class_hit) begin
      class_q[rp_addr_i[5:0]] <= rp_wdata_i[QUEUES-1:0];
    end
  end

  // Thresholds
  always_ff @(posedge clk) begin
    if (!rst_ni) begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        thresh_q[queue] <= '0;
      end
    end else if (write && thresh_hit) begin
      thresh_q[rp_addr_i[2:0]] <= rp_wdata_i[THRESH_W-1:0];
    end
  end

  // Power control: east tiles off and west clocks on after reset
  always_ff @(posedge clk) begin
    if (!rst_ni) begin
      sw_off_q   <= 1'b1;
      qen_west_q <= '1;
    end else if (write && ctrl_hit) begin
      sw_off_q <= rp_wdata_i[0];
      for (int west = 0; west < WEST_COUNT; west++) begin
        qen_west_q[west] <= rp_wdata_i[8 + WEST_QUEUE[west]];
      end
    end
  end

  always_comb begin
    qen = '0;
    for (int west = 0; west < WEST_COUNT; west++) begin
      qen[WEST_QUEUE[west]] = qen_west_q[west];
    end
  end

  // Error status: a set in the cycle of a clear wins and records its class
  assign err_clear = write && err_hit && rp_wdata_i[0];

  always_ff @(posedge clk) begin
    if (!rst_ni) begin
      no_queue_q  <= 1'b0;
      err_class_q <= '0;
    end else begin
      if (err_set_i) begin
        no_queue_q <= 1'b1;
      end else if (err_clear) begin
        no_queue_q <= 1'b0;
      end
      if (err_set_i && (!no_queue_q || err_clear)) begin
        err_class_q <= err_class_i;
      end
    end
  end

  // Stall counter: a write of any value clears it
  assign count_clear = write && count_hit;

  vagos_stall_cnt #(
    .WIDTH (32)
  ) u_stall_cnt (
    .clk         (clk),
    .rst_ni      (rst_ni),
    .pipe_rst_ni (pipe_rst_ni),
    .stall_i     (stall_i),
    .clear_i     (count_clear),
    .count_o     (stall_count)
  );

  // Read data; unlisted addresses read zero
  always_comb begin
    read_data = '0;
    if (class_hit) begin
      read_data[QUEUES-1:0] = class_q[rp_addr_i[5:0]];
    end
    if (thresh_hit) begin
      read_data[THRESH_W-1:0] = thresh_q[rp_addr_i[2:0]];
    end
    if (ctrl_hit) begin
      read_data[0]    = sw_off_q;
      read_data[15:8] = qen;
    end
    if (stat_hit) begin
      read_data[0]     = pwr_ack_i;
      read_data[1]     = pwr_off_i;
      read_data[7:4]   = pwr_state_i;
      read_data[23:16] = pwr_qrun_i;
    end
    if (err_hit) begin
      read_data[0]    = no_queue_q;
      read_data[13:8] = err_class_q;
    end
    if (count_hit) begin
      read_data = stall_count;
    end
  end

  // Done level
  always_ff @(posedge clk) begin
    if (!rst_ni) begin
      done_q <= 1'b0;
    end else if (access) begin
      done_q <= 1'b1;
    end else if (!req_sync) begin
      done_q <= 1'b0;
    end
  end

  // Held read data; a write returns zero. Loaded by an access alone and not reset: the front end
  // loads it as its acknowledge rises, two rp_clk edges after done has crossed, and a core reset
  // that clears done in between must not clear the data of an access already performed
  always_ff @(posedge clk) begin
    if (access) begin
      rdata_q <= rp_we_i ? '0 : read_data;
    end
  end

  assign rp_done_o  = done_q;
  assign rp_rdata_o = rdata_q;

  // Configuration out
  always_comb begin
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      class_mask_o[QUEUES*class_index +: QUEUES] = class_q[class_index];
    end
    for (int queue = 0; queue < QUEUES; queue++) begin
      thresh_o[THRESH_W*queue +: THRESH_W] = thresh_q[queue];
    end
  end

  assign sw_off_o = sw_off_q;
  assign qen_o    = qen;

endmodule
