// ============================================================================
// vagos_disp.sv
// Dispatch crossbar top: matcher, crossbar, eight tiles
// ============================================================================
module vagos_disp (
  input  logic          clk,
  input  logic          rp_clk,
  input  logic          rst_n,

  // Dispatch from rename, west edge
  input  logic [7:0]    disp_valid_i,
  input  logic [767:0]  disp_slot_i,
  output logic [7:0]    disp_stall_o,

  // Result tags, east edge
  input  logic [7:0]    res_valid_i,
  input  logic [79:0]   res_tag_i,

  // Issue, q0..q3 south edge, q4..q7 north edge
  output logic [7:0]    iss_valid_o,
  output logic [767:0]  iss_op_o,

  // Register port on rp_clk, south edge
  input  logic          rp_req_i,
  input  logic          rp_we_i,
  input  logic [7:0]    rp_addr_i,
  input  logic [31:0]   rp_wdata_i,
  output logic          rp_ack_o,
  output logic [31:0]   rp_rdata_o,

  // Test, south edge
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [31:0]   scan_in,
  output logic [31:0]   scan_out
);

  import vagos_pkg::*;

  localparam int CLAMP_W = 1 + SLOT_W + FREE_W + TILE_CHAINS;

  logic                        core_rst_n;
  logic                        rp_rst_n;
  logic [TAGS-1:0]             e0_valid;
  logic [TAGS*TAG_W-1:0]       e0_tag;
  logic [TAGS-1:0]             e1_valid;
  logic [TAGS*TAG_W-1:0]       e1_tag;
  logic                        front_req;
  logic                        front_we;
  logic [7:0]                  front_addr;
  logic [31:0]                 front_wdata;
  logic                        regs_done;
  logic [31:0]                 regs_rdata;
  logic [CLASSES*QUEUES-1:0]   class_mask;
  logic [QUEUES*THRESH_W-1:0]  thresh;
  logic                        sw_off;
  logic [QUEUES-1:0]           qen;
  logic [QUEUES-1:0]           clk_en;
  logic [QUEUES-1:0]           queue_mask;
  logic                        iso;
  logic                        east_hold;
  logic [3:0]                  pwr_state;
  logic                        pwr_ack;
  logic                        pwr_off;
  logic [QUEUES*FREE_W-1:0]    free_q;
  logic [PORTS-1:0]            wr_valid;
  logic [PORTS*SLOT_W-1:0]     wr_slot;
  logic [QUEUES-1:0]           inflight;
  logic                        err_set;
  logic [CLASS_W-1:0]          err_class;
  logic [QUEUES-1:0]           tile_rst_q;
  logic [QUEUES-1:0]           tile_clk;
  logic                        clamp_iso;
  logic                        pipe_rst_n;

  // Tile outputs before the clamps
  logic [QUEUES-1:0]                  tile_iss_valid;
  logic [QUEUES-1:0][SLOT_W-1:0]      tile_iss_op;
  logic [QUEUES-1:0][FREE_W-1:0]      tile_free;
  logic [QUEUES-1:0][TILE_CHAINS-1:0] tile_scan_out;

  // Tile outputs on the always-on side, clamped for east tiles
  logic [QUEUES-1:0]                  side_iss_valid;
  logic [QUEUES-1:0][SLOT_W-1:0]      side_iss_op;
  logic [QUEUES-1:0][FREE_W-1:0]      side_free;
  logic [QUEUES-1:0][TILE_CHAINS-1:0] side_scan_out;

  // ==========================================================================
  // Resets
  // ==========================================================================
  vagos_reset_sync u_core_rst_sync (
    .clk_i       (clk),
    .rst_ni      (rst_n),
    .test_mode_i (test_mode),
    .rst_no      (core_rst_n)
  );

  vagos_reset_sync u_rp_rst_sync (
    .clk_i       (rp_clk),
    .rst_ni      (rst_n),
    .test_mode_i (test_mode),
    .rst_no      (rp_rst_n)
  );

  // Tile resets from flops; east tiles also held by the sequencer
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tile_rst_q <= '0;
    end else begin
      tile_rst_q <= ~(EAST_QUEUES & {QUEUES{east_hold}});
    end
  end

  // ==========================================================================
  // Result tags: E0 at the east edge, E1 copy beside the dispatch pipeline
  // ==========================================================================
  vagos_tag_reg u_tag_e0 (
    .clk         (clk),
    .rst_ni      (core_rst_n),
    .res_valid_i (res_valid_i),
    .res_tag_i   (res_tag_i),
    .res_valid_o (e0_valid),
    .res_tag_o   (e0_tag)
  );

  vagos_tag_reg u_tag_e1 (
    .clk         (clk),
    .rst_ni      (core_rst_n),
    .res_valid_i (e0_valid),
    .res_tag_i   (e0_tag),
    .res_valid_o (e1_valid),
    .res_tag_o   (e1_tag)
  );

  // ==========================================================================
  // Register port
  // ==========================================================================
  vagos_rp_front u_rp_front (
    .rp_clk     (rp_clk),
    .rst_ni     (rp_rst_n),
    .rp_req_i   (rp_req_i),
    .rp_we_i    (rp_we_i),
    .rp_addr_i  (rp_addr_i),
    .rp_wdata_i (rp_wdata_i),
    .rp_ack_o   (rp_ack_o),
    .rp_rdata_o (rp_rdata_o),
    .rp_req_o   (front_req),
    .rp_we_o    (front_we),
    .rp_addr_o  (front_addr),
    .rp_wdata_o (front_wdata),
    .rp_done_i  (regs_done),
    .rp_rdata_i (regs_rdata)
  );

  vagos_regs u_regs (
    .clk          (clk),
    .rst_ni       (core_rst_n),
    .rp_req_i     (front_req),
    .rp_we_i      (front_we),
    .rp_addr_i    (front_addr),
    .rp_wdata_i   (front_wdata),
    .rp_done_o    (regs_done),
    .rp_rdata_o   (regs_rdata),
    .class_mask_o (class_mask),
    .thresh_o     (thresh),
    .sw_off_o     (sw_off),
    .qen_o        (qen),
    .pwr_ack_i    (pwr_ack),
    .pwr_off_i    (pwr_off),
    .pwr_state_i  (pwr_state),
    .pwr_qrun_i   (clk_en),
    .err_set_i    (err_set),
    .err_class_i  (err_class),
    .stall_i      (disp_stall_o[0]),
    .pipe_rst_ni  (pipe_rst_n)
  );

  // ==========================================================================
  // Power sequencers
  // ==========================================================================
  vagos_pwr_seq u_pwr_seq (
    .clk          (clk),
    .rst_ni       (core_rst_n),
    .sw_off_i     (sw_off),
    .qen_i        (qen),
    .inflight_i   (inflight),
    .free_q_i     (free_q),
    .iss_valid_i  (side_iss_valid),
    .clk_en_o     (clk_en),
    .queue_mask_o (queue_mask),
    .iso_o        (iso),
    .east_hold_o  (east_hold),
    .state_o      (pwr_state),
    .ack_o        (pwr_ack),
    .off_o        (pwr_off)
  );

  // Shift opens the clamps so that the east chains reach scan_out
  assign clamp_iso = iso & ~scan_en;

  // ==========================================================================
  // Dispatch: FIFO, matcher, credits, crossbar
  // ==========================================================================
  vagos_dispatch u_dispatch (
    .clk          (clk),
    .rst_ni       (core_rst_n),
    .disp_valid_i (disp_valid_i),
    .disp_slot_i  (disp_slot_i),
    .disp_stall_o (disp_stall_o),
    .pipe_rst_no  (pipe_rst_n),
    .tag_valid_i  (e1_valid),
    .tag_i        (e1_tag),
    .class_mask_i (class_mask),
    .thresh_i     (thresh),
    .queue_mask_i (queue_mask),
    .free_i       (side_free),
    .free_q_o     (free_q),
    .wr_valid_o   (wr_valid),
    .wr_slot_o    (wr_slot),
    .inflight_o   (inflight),
    .err_set_o    (err_set),
    .err_class_o  (err_class)
  );

  // ==========================================================================
  // Tile clock gates
  // ==========================================================================
  vagos_icg u_icg0 (
    .clk_i     (clk),
    .en_i      (clk_en[0]),
    .scan_en_i (scan_en),
    .clk_o     (tile_clk[0])
  );

  vagos_icg u_icg1 (
    .clk_i     (clk),
    .en_i      (clk_en[1]),
    .scan_en_i (scan_en),
    .clk_o     (tile_clk[1])
  );

  vagos_icg u_icg2 (
    .clk_i     (clk),
    .en_i      (clk_en[2]),
    .scan_en_i (scan_en),
    .clk_o     (tile_clk[2])
  );

  vagos_icg u_icg3 (
    .clk_i     (clk),
    .en_i      (clk_en[3]),
    .scan_en_i (scan_en),
    .clk_o     (tile_clk[3])
  );

  vagos_icg u_icg4 (
    .clk_i     (clk),
    .en_i      (clk_en[4]),
    .scan_en_i (scan_en),
    .clk_o     (tile_clk[4])
  );

  vagos_icg u_icg5 (
    .clk_i     (clk),
    .en_i      (clk_en[5]),
    .scan_en_i (scan_en),
    .clk_o     (tile_clk[5])
  );

  vagos_icg u_icg6 (
    .clk_i     (clk),
    .en_i      (clk_en[6]),
    .scan_en_i (scan_en),
    .clk_o     (tile_clk[6])
  );

  vagos_icg u_icg7 (
    .clk_i     (clk),
    .en_i      (clk_en[7]),
    .scan_en_i (scan_en),
    .clk_o     (tile_clk[7])
  );

  // ==========================================================================
  // Scheduler tiles: south row q0..q3, north row q4..q7, east q2 q3 q6 q7
  // ==========================================================================
  vagos_tile u_tile0 (
    .clk         (tile_clk[0]),
    .rst_ni      (tile_rst_q[0]),
    .wr_valid_i  (wr_valid[2*0 +: 2]),
    .wr_slot_i   (wr_slot[2*SLOT_W*0 +: 2*SLOT_W]),
    .res_valid_i (e0_valid),
    .res_tag_i   (e0_tag),
    .free_o      (tile_free[0]),
    .iss_valid_o (tile_iss_valid[0]),
    .iss_op_o    (tile_iss_op[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TILE_CHAINS*0 +: TILE_CHAINS]),
    .scan_out    (tile_scan_out[0])
  );

  vagos_tile u_tile1 (
    .clk         (tile_clk[1]),
    .rst_ni      (tile_rst_q[1]),
    .wr_valid_i  (wr_valid[2*1 +: 2]),
    .wr_slot_i   (wr_slot[2*SLOT_W*1 +: 2*SLOT_W]),
    .res_valid_i (e0_valid),
    .res_tag_i   (e0_tag),
    .free_o      (tile_free[1]),
    .iss_valid_o (tile_iss_valid[1]),
    .iss_op_o    (tile_iss_op[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TILE_CHAINS*1 +: TILE_CHAINS]),
    .scan_out    (tile_scan_out[1])
  );

  vagos_tile u_tile2 (
    .clk         (tile_clk[2]),
    .rst_ni      (tile_rst_q[2]),
    .wr_valid_i  (wr_valid[2*2 +: 2]),
    .wr_slot_i   (wr_slot[2*SLOT_W*2 +: 2*SLOT_W]),
    .res_valid_i (e0_valid),
    .res_tag_i   (e0_tag),
    .free_o      (tile_free[2]),
    .iss_valid_o (tile_iss_valid[2]),
    .iss_op_o    (tile_iss_op[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TILE_CHAINS*2 +: TILE_CHAINS]),
    .scan_out    (tile_scan_out[2])
  );

  vagos_tile u_tile3 (
    .clk         (tile_clk[3]),
    .rst_ni      (tile_rst_q[3]),
    .wr_valid_i  (wr_valid[2*3 +: 2]),
    .wr_slot_i   (wr_slot[2*SLOT_W*3 +: 2*SLOT_W]),
    .res_valid_i (e0_valid),
    .res_tag_i   (e0_tag),
    .free_o      (tile_free[3]),
    .iss_valid_o (tile_iss_valid[3]),
    .iss_op_o    (tile_iss_op[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TILE_CHAINS*3 +: TILE_CHAINS]),
    .scan_out    (tile_scan_out[3])
  );

  vagos_tile u_tile4 (
    .clk         (tile_clk[4]),
    .rst_ni      (tile_rst_q[4]),
    .wr_valid_i  (wr_valid[2*4 +: 2]),
    .wr_slot_i   (wr_slot[2*SLOT_W*4 +: 2*SLOT_W]),
    .res_valid_i (e0_valid),
    .res_tag_i   (e0_tag),
    .free_o      (tile_free[4]),
    .iss_valid_o (tile_iss_valid[4]),
    .iss_op_o    (tile_iss_op[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TILE_CHAINS*4 +: TILE_CHAINS]),
    .scan_out    (tile_scan_out[4])
  );

  vagos_tile u_tile5 (
    .clk         (tile_clk[5]),
    .rst_ni      (tile_rst_q[5]),
    .wr_valid_i  (wr_valid[2*5 +: 2]),
    .wr_slot_i   (wr_slot[2*SLOT_W*5 +: 2*SLOT_W]),
    .res_valid_i (e0_valid),
    .res_tag_i   (e0_tag),
    .free_o      (tile_free[5]),
    .iss_valid_o (tile_iss_valid[5]),
    .iss_op_o    (tile_iss_op[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TILE_CHAINS*5 +: TILE_CHAINS]),
    .scan_out    (tile_scan_out[5])
  );

  vagos_tile u_tile6 (
    .clk         (tile_clk[6]),
    .rst_ni      (tile_rst_q[6]),
    .wr_valid_i  (wr_valid[2*6 +: 2]),
    .wr_slot_i   (wr_slot[2*SLOT_W*6 +: 2*SLOT_W]),
    .res_valid_i (e0_valid),
    .res_tag_i   (e0_tag),
    .free_o      (tile_free[6]),
    .iss_valid_o (tile_iss_valid[6]),
    .iss_op_o    (tile_iss_op[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TILE_CHAINS*6 +: TILE_CHAINS]),
    .scan_out    (tile_scan_out[6])
  );

  vagos_tile u_tile7 (
    .clk         (tile_clk[7]),
    .rst_ni      (tile_rst_q[7]),
    .wr_valid_i  (wr_valid[2*7 +: 2]),
    .wr_slot_i   (wr_slot[2*SLOT_W*7 +: 2*SLOT_W]),
    .res_valid_i (e0_valid),
    .res_tag_i   (e0_tag),
    .free_o      (tile_free[7]),
    .iss_valid_o (tile_iss_valid[7]),
    .iss_op_o    (tile_iss_op[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TILE_CHAINS*7 +: TILE_CHAINS]),
    .scan_out    (tile_scan_out[7])
  );

  // ==========================================================================
  // Clamps on every east tile output; west tiles connect directly
  // ==========================================================================
  vagos_clamp #(
    .WIDTH (CLAMP_W)
  ) u_clamp2 (
    .iso_i  (clamp_iso),
    .data_i ({tile_scan_out[2], tile_free[2], tile_iss_valid[2], tile_iss_op[2]}),
    .data_o ({side_scan_out[2], side_free[2], side_iss_valid[2], side_iss_op[2]})
  );

  vagos_clamp #(
    .WIDTH (CLAMP_W)
  ) u_clamp3 (
    .iso_i  (clamp_iso),
    .data_i ({tile_scan_out[3], tile_free[3], tile_iss_valid[3], tile_iss_op[3]}),
    .data_o ({side_scan_out[3], side_free[3], side_iss_valid[3], side_iss_op[3]})
  );

  vagos_clamp #(
    .WIDTH (CLAMP_W)
  ) u_clamp6 (
    .iso_i  (clamp_iso),
    .data_i ({tile_scan_out[6], tile_free[6], tile_iss_valid[6], tile_iss_op[6]}),
    .data_o ({side_scan_out[6], side_free[6], side_iss_valid[6], side_iss_op[6]})
  );

  vagos_clamp #(
    .WIDTH (CLAMP_W)
  ) u_clamp7 (
    .iso_i  (clamp_iso),
    .data_i ({tile_scan_out[7], tile_free[7], tile_iss_valid[7], tile_iss_op[7]}),
    .data_o ({side_scan_out[7], side_free[7], side_iss_valid[7], side_iss_op[7]})
  );

  // West tiles
  assign side_scan_out[0]  = tile_scan_out[0];
  assign side_free[0]      = tile_free[0];
  assign side_iss_valid[0] = tile_iss_valid[0];
  assign side_iss_op[0]    = tile_iss_op[0];

  assign side_scan_out[1]  = tile_scan_out[1];
  assign side_free[1]      = tile_free[1];
  assign side_iss_valid[1] = tile_iss_valid[1];
  assign side_iss_op[1]    = tile_iss_op[1];

  assign side_scan_out[4]  = tile_scan_out[4];
  assign side_free[4]      = tile_free[4];
  assign side_iss_valid[4] = tile_iss_valid[4];
  assign side_iss_op[4]    = tile_iss_op[4];

  assign side_scan_out[5]  = tile_scan_out[5];
  assign side_free[5]      = tile_free[5];
  assign side_iss_valid[5] = tile_iss_valid[5];
  assign side_iss_op[5]    = tile_iss_op[5];

  // ==========================================================================
  // Outputs
  // ==========================================================================
  assign iss_valid_o = side_iss_valid;
  assign iss_op_o    = side_iss_op;

  // Top chains 24..31 are stitched by the flow
  assign scan_out = {{(SCAN_CHAINS - QUEUES*TILE_CHAINS){1'b0}}, side_scan_out};

endmodule
