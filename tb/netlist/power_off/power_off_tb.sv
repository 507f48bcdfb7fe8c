// ============================================================================
// power_off_tb.sv
// Four-state east power-off run on the routed netlist
// ============================================================================
`timescale 1ps/1ps

module power_off_tb;

  // Sizes and fields of the slot
  localparam int LANES      = 8;
  localparam int QUEUES     = 8;
  localparam int SLOT_W     = 96;
  localparam int SRC1_LSB   = 6;
  localparam int SRC1_RDY   = 16;
  localparam int SRC2_LSB   = 17;
  localparam int SRC2_RDY   = 27;
  localparam int IMM_LSB    = 55;
  localparam int OUT_BITS   = 8 + 768 + 8 + 1 + 32 + 32;

  // Register map
  localparam logic [7:0] ADDR_CLASS    = 8'h00;
  localparam logic [7:0] ADDR_PWR_CTRL = 8'h48;
  localparam logic [7:0] ADDR_PWR_STAT = 8'h49;

  // Op classes of this run
  localparam int CLASS_ANY  = 0;
  localparam int CLASS_WEST = 1;
  localparam int CLASS_EAST = 2;
  localparam logic [7:0] WEST_MASK = 8'b0011_0011;
  localparam logic [7:0] EAST_MASK = 8'b1100_1100;

  // PWR_CTRL values: west qen bits kept at 1
  localparam logic [31:0] CTRL_ON     = 32'h0000_3300;
  localparam logic [31:0] CTRL_OFF    = 32'h0000_3301;
  localparam logic [31:0] CTRL_OFF_Q0 = 32'h0000_3201;
  localparam logic [31:0] STAT_RESET  = 32'h0033_0003;

  // Clocks: core 834 ps, register port 5 ns, apart by an odd offset
  localparam int CORE_HALF = 417;
  localparam int RP_HALF   = 2500;
  localparam int RP_PHASE  = 1301;

  // Phases of the run
  typedef enum int {
    PH_RESET, PH_BRING_UP, PH_TRAFFIC, PH_POWER_DOWN, PH_OFF, PH_OFF_RESET,
    PH_OFF_AFTER, PH_POWER_UP, PH_EAST_TRAFFIC, PH_DRAIN, PH_COUNT
  } phase_e;

  localparam string PHASE_NAME [PH_COUNT] = '{
    "reset", "bring_up", "west_traffic", "power_down", "off", "off_reset",
    "off_after_reset", "power_up", "east_traffic", "drain"
  };

  // ==========================================================================
  // Device
  // ==========================================================================
  logic          clk = 1'b0;
  logic          rp_clk = 1'b0;
  logic          rst_n = 1'b0;
  logic [7:0]    disp_valid_i = '0;
  logic [767:0]  disp_slot_i = '0;
  logic [7:0]    disp_stall_o;
  logic [7:0]    res_valid_i = '0;
  logic [79:0]   res_tag_i = '0;
  logic [7:0]    iss_valid_o;
  logic [767:0]  iss_op_o;
  logic          rp_req_i = 1'b0;
  logic          rp_we_i = 1'b0;
  logic [7:0]    rp_addr_i = '0;
  logic [31:0]   rp_wdata_i = '0;
  logic          rp_ack_o;
  logic [31:0]   rp_rdata_o;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [31:0]   scan_in = '0;
  logic [31:0]   scan_out;

  vagos_disp dut (
    .clk          (clk),
    .rp_clk       (rp_clk),
    .rst_n        (rst_n),
    .disp_valid_i (disp_valid_i),
    .disp_slot_i  (disp_slot_i),
    .disp_stall_o (disp_stall_o),
    .res_valid_i  (res_valid_i),
    .res_tag_i    (res_tag_i),
    .iss_valid_o  (iss_valid_o),
    .iss_op_o     (iss_op_o),
    .rp_req_i     (rp_req_i),
    .rp_we_i      (rp_we_i),
    .rp_addr_i    (rp_addr_i),
    .rp_wdata_i   (rp_wdata_i),
    .rp_ack_o     (rp_ack_o),
    .rp_rdata_o   (rp_rdata_o),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Always-on flops of the top, east tile state cells, top side of the clamps
  `include "aon_flops.svh"
  `include "east_state.svh"
  `include "east_side.svh"

  always #(CORE_HALF) clk = ~clk;

  initial begin
    #(RP_PHASE);
    forever #(RP_HALF) rp_clk = ~rp_clk;
  end

  // ==========================================================================
  // Run state and per-phase figures
  // ==========================================================================
  phase_e phase = PH_RESET;
  bit     checking = 1'b0;
  bit     east_off = 1'b0;
  bit     supply_off = 1'b0;
  int     traffic_mode = 0;
  int     cycle = 0;
  bit     warm = 1'b0;
  bit     list_unknown = 1'b0;

  // Figures by phase
  int     phase_cycles [PH_COUNT];
  int     phase_x_flops [PH_COUNT];
  int     phase_unwritten [PH_COUNT];
  int     phase_x_outputs [PH_COUNT];
  int     phase_east_grants [PH_COUNT];
  int     phase_errors [PH_COUNT];
  int     phase_transfers [PH_COUNT];
  int     phase_issues [PH_COUNT][QUEUES];

  // Ops transferred and not yet issued, by id; those caught by a reset may vanish
  logic [SLOT_W-1:0] outstanding [int unsigned];
  logic [SLOT_W-1:0] discardable [int unsigned];

  // Unknowns seen in this phase, and flops written since the first reset
  logic [AON_FLOPS-1:0] x_flop_seen;
  logic [AON_FLOPS-1:0] unwritten_seen;
  logic [AON_FLOPS-1:0] aon_known = '0;
  logic [OUT_BITS-1:0]  x_out_seen;
  int                   phase_x_scan [PH_COUNT];

  task automatic error(string text);
    phase_errors[phase]++;
    if (phase_errors[phase] <= 10) begin
      $display("%0t ps ERROR [%s] %s", $time, PHASE_NAME[phase], text);
    end
  endtask

  task automatic enter(phase_e next);
    phase = next;
    x_flop_seen = '0;
    unwritten_seen = '0;
    x_out_seen = '0;
    $display("%0t ps phase %s", $time, PHASE_NAME[next]);
    $fflush();
  endtask

  // ==========================================================================
  // Unknown values at always-on flops and outputs, every cycle
  // ==========================================================================
  logic [OUT_BITS-1:0] out_q;

  // Every scan_out bit, east and west chains, is a block output: shift is never entered here
  assign out_q = {iss_valid_o, iss_op_o, disp_stall_o, rp_ack_o, rp_rdata_o, scan_out};

  function automatic string out_name(int index);
    if (index < 32)  return $sformatf("scan_out[%0d]", index);
    if (index < 64)  return $sformatf("rp_rdata_o[%0d]", index - 32);
    if (index == 64) return "rp_ack_o";
    if (index < 73)  return $sformatf("disp_stall_o[%0d]", index - 65);
    if (index < 841) return $sformatf("iss_op_o[%0d]", index - 73);
    return $sformatf("iss_valid_o[%0d]", index - 841);
  endfunction

  always @(negedge clk) begin
    phase_cycles[phase]++;

    // Progress
    if (cycle % 100 == 0) begin
      $display("%0t ps cycle %0d [%s] outstanding %0d", $time, cycle, PHASE_NAME[phase], outstanding.num());
      $fflush();
    end

    // A flop without reset is unknown until first written; known then unknown is a leak
    if ($isunknown(aon_q)) begin
      for (int i = 0; i < AON_FLOPS; i++) begin
        if (!$isunknown(aon_q[i])) begin
          aon_known[i] = aon_known[i] | checking;
        end else if (!checking) begin
          if (!x_flop_seen[i]) begin
            x_flop_seen[i] = 1'b1;
            phase_x_flops[phase]++;
          end
        end else if (!aon_known[i] && !warm) begin
          if (!unwritten_seen[i]) begin
            unwritten_seen[i] = 1'b1;
            phase_unwritten[phase]++;
            if (list_unknown && checking) begin
              $display("%0t ps [%s] not yet written: %s", $time, PHASE_NAME[phase], aon_name[i]);
            end
          end
        end else if (!x_flop_seen[i]) begin
          x_flop_seen[i] = 1'b1;
          phase_x_flops[phase]++;
          error($sformatf("unknown at always-on flop %s", aon_name[i]));
        end
      end
    end else if (checking) begin
      aon_known = '1;
    end

    // No output may be unknown from the end of the first reset, scan_out included: the hand-off
    // asks that no unknown reach a block output while the west queues dispatch, so a chain that
    // ends on a flop without reset fails here even before that flop is first written
    if ($isunknown(out_q)) begin
      for (int i = 0; i < OUT_BITS; i++) begin
        if ($isunknown(out_q[i]) && !x_out_seen[i]) begin
          x_out_seen[i] = 1'b1;
          phase_x_outputs[phase]++;
          if (i < 32) begin
            phase_x_scan[phase]++;
          end
          if (checking) begin
            error($sformatf("unknown at output %s", out_name(i)));
          end
        end
      end
    end

    // The forced unknowns must reach the clamps, or the run proves nothing
    if (supply_off && east_side !== {EAST_SIDE_NETS{1'bx}}) begin
      error("east tile outputs not unknown at the clamps while VDD_SW is off");
    end
  end

  // ==========================================================================
  // East queues: no write, issue or clock while off
  // ==========================================================================
  logic [1:0] east_wr_valid [4];
  logic       east_clk [4];

  assign east_wr_valid[0] = dut.u_tile2.wr_valid_i;
  assign east_wr_valid[1] = dut.u_tile3.wr_valid_i;
  assign east_wr_valid[2] = dut.u_tile6.wr_valid_i;
  assign east_wr_valid[3] = dut.u_tile7.wr_valid_i;
  assign east_clk[0] = dut.u_tile2.clk;
  assign east_clk[1] = dut.u_tile3.clk;
  assign east_clk[2] = dut.u_tile6.clk;
  assign east_clk[3] = dut.u_tile7.clk;

  always @(negedge clk) begin
    if (east_off) begin
      for (int t = 0; t < 4; t++) begin
        if (east_wr_valid[t] !== 2'b00) begin
          phase_east_grants[phase]++;
          error($sformatf("write port of east tile %0d is %b while off", t, east_wr_valid[t]));
        end
        if (east_clk[t] !== 1'b0) begin
          error($sformatf("clock of east tile %0d is %b while off", t, east_clk[t]));
        end
      end
      foreach (EAST_MASK[q]) begin
        if (EAST_MASK[q] && iss_valid_o[q] !== 1'b0) begin
          phase_east_grants[phase]++;
          error($sformatf("iss_valid_o[%0d] is %b while off", q, iss_valid_o[q]));
        end
      end
    end
  end

  // ==========================================================================
  // Dispatch at full rate: eight slots a cycle, held while stalled
  // ==========================================================================
  logic [SLOT_W-1:0] group [LANES];
  bit                group_live = 1'b0;
  logic [31:0]       next_id = 32'd1;
  logic [7:0]        prev_tag_valid = '0;
  logic [79:0]       prev_tag = '0;


  function automatic logic [9:0] tag_of(int at_cycle, int lane);
    return 10'((at_cycle * LANES + lane) % 1024);
  endfunction

  function automatic int pick_class();
    int draw = $urandom_range(0, 3);
    case (traffic_mode)
      1: return (draw == 0) ? CLASS_ANY : CLASS_WEST;
      2: return (draw == 0) ? CLASS_ANY : ((draw == 1) ? CLASS_WEST : CLASS_EAST);
      default: return CLASS_WEST;
    endcase
  endfunction

  function automatic logic [SLOT_W-1:0] new_slot(int lane);
    logic [SLOT_W-1:0] slot;
    slot = {$urandom(), $urandom(), $urandom()};
    slot[5:0] = 6'(pick_class());
    slot[IMM_LSB +: 32] = next_id;
    next_id++;

    // A waiting source names a tag presented two to twelve cycles ahead
    slot[SRC1_RDY] = ($urandom_range(0, 1) == 0);
    if (!slot[SRC1_RDY]) begin
      slot[SRC1_LSB +: 10] = tag_of(cycle + $urandom_range(2, 12), $urandom_range(0, 7));
    end
    slot[SRC2_RDY] = ($urandom_range(0, 3) != 0);
    if (!slot[SRC2_RDY]) begin
      slot[SRC2_LSB +: 10] = tag_of(cycle + $urandom_range(2, 12), $urandom_range(0, 7));
    end
    return slot;
  endfunction

  always @(negedge clk) begin
    logic [7:0] stall;
    cycle++;

    // Rename keeps a held slot's ready bits up to date
    if (group_live) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int k = 0; k < 8; k++) begin
          if (prev_tag_valid[k] && prev_tag[10*k +: 10] == group[lane][SRC1_LSB +: 10]) begin
            group[lane][SRC1_RDY] = 1'b1;
          end
          if (prev_tag_valid[k] && prev_tag[10*k +: 10] == group[lane][SRC2_LSB +: 10]) begin
            group[lane][SRC2_RDY] = 1'b1;
          end
        end
      end
    end

    if (!group_live && traffic_mode != 0) begin
      for (int lane = 0; lane < LANES; lane++) begin
        group[lane] = new_slot(lane);
      end
      group_live = 1'b1;
    end

    disp_valid_i = group_live ? 8'hFF : 8'h00;
    for (int lane = 0; lane < LANES; lane++) begin
      disp_slot_i[SLOT_W*lane +: SLOT_W] = group[lane];
    end

    // The group transfers at the next edge when the stall is low now
    stall = disp_stall_o;
    if (checking && stall !== 8'h00 && stall !== 8'hFF) begin
      error($sformatf("disp_stall_o %b is not a whole-group stall", stall));
    end
    if (group_live && stall === 8'h00) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (rst_n) begin
          outstanding[group[lane][IMM_LSB +: 32]] = group[lane];
        end else begin
          discardable[group[lane][IMM_LSB +: 32]] = group[lane];
        end
      end
      phase_transfers[phase] += LANES;
      group_live = 1'b0;
    end

    // Eight valid result tags every cycle
    res_valid_i = 8'hFF;
    for (int k = 0; k < 8; k++) begin
      res_tag_i[10*k +: 10] = tag_of(cycle, k);
    end
    prev_tag_valid = res_valid_i;
    prev_tag = res_tag_i;
  end

  // ==========================================================================
  // Issue: each op once, on an allowed queue, zero when not valid
  // ==========================================================================
  function automatic bit queue_allowed(int class_code, int queue);
    case (class_code)
      CLASS_WEST: return WEST_MASK[queue];
      CLASS_EAST: return EAST_MASK[queue];
      default:    return 1'b1;
    endcase
  endfunction

  always @(negedge clk) begin
    logic [SLOT_W-1:0] op;
    logic [SLOT_W-1:0] expected;
    int unsigned       id;

    if (checking) begin
      for (int q = 0; q < QUEUES; q++) begin
        op = iss_op_o[SLOT_W*q +: SLOT_W];
        if (iss_valid_o[q] === 1'b0 && op !== '0 && !$isunknown(op)) begin
          error($sformatf("iss_op_o of q%0d is %h while iss_valid_o is 0", q, op));
        end
        if (iss_valid_o[q] === 1'b1 && !$isunknown(op)) begin
          id = op[IMM_LSB +: 32];
          if (outstanding.exists(id)) begin
            expected = outstanding[id];
            outstanding.delete(id);
          end else if (discardable.exists(id)) begin
            expected = discardable[id];
            discardable.delete(id);
          end else begin
            error($sformatf("q%0d issued unknown or repeated op id %0d", q, id));
            continue;
          end
          expected[SRC1_RDY] = 1'b1;
          expected[SRC2_RDY] = 1'b1;
          if (op !== expected) begin
            error($sformatf("q%0d issued %h, transferred %h", q, op, expected));
          end
          if (!queue_allowed(int'(expected[5:0]), q)) begin
            error($sformatf("q%0d issued op id %0d of class %0d", q, id, expected[5:0]));
          end
          phase_issues[phase][q]++;
        end
      end
    end
  end

  // ==========================================================================
  // Register port, four-phase on rp_clk
  // ==========================================================================
  task automatic rp_access(input bit we, input logic [7:0] addr, input logic [31:0] wdata,
                           output logic [31:0] rdata);
    int waited = 0;
    @(negedge rp_clk);
    while (rp_ack_o !== 1'b0 && waited < 40) begin
      @(negedge rp_clk);
      waited++;
    end
    rp_we_i = we;
    rp_addr_i = addr;
    rp_wdata_i = wdata;
    rp_req_i = 1'b1;
    waited = 0;
    do begin
      @(negedge rp_clk);
      waited++;
    end while (rp_ack_o !== 1'b1 && waited < 40);
    if (rp_ack_o !== 1'b1) begin
      error($sformatf("no acknowledge for address %h", addr));
    end
    rdata = rp_rdata_o;
    rp_req_i = 1'b0;
    waited = 0;
    do begin
      @(negedge rp_clk);
      waited++;
    end while (rp_ack_o !== 1'b0 && waited < 40);
    if (rp_ack_o !== 1'b0) begin
      error($sformatf("acknowledge for address %h never fell", addr));
    end
  endtask

  task automatic rp_write(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    rp_access(1'b1, addr, wdata, unused);
  endtask

  task automatic rp_read(input logic [7:0] addr, output logic [31:0] rdata);
    rp_access(1'b0, addr, '0, rdata);
  endtask

  // Poll PWR_STAT until the named bit takes the value
  task automatic poll_stat(input int bit_index, input logic value, input int limit);
    logic [31:0] stat;
    for (int i = 0; i < limit; i++) begin
      rp_read(ADDR_PWR_STAT, stat);
      if (stat[bit_index] === value) begin
        $display("%0t ps PWR_STAT %h after %0d reads", $time, stat, i + 1);
        return;
      end
    end
    error($sformatf("PWR_STAT bit %0d never reached %b (last %h)", bit_index, value, stat));
  endtask

  task automatic set_classes();
    rp_write(ADDR_CLASS + CLASS_WEST, {24'd0, WEST_MASK});
    rp_write(ADDR_CLASS + CLASS_EAST, {24'd0, EAST_MASK});
  endtask

  task automatic run_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // ==========================================================================
  // VDD_SW: removed as unknown outputs and state, restored as unknown state
  // ==========================================================================
  task automatic remove_supply();
    east_state_to_x();
    force dut.u_tile2.free_o = 'x;
    force dut.u_tile2.iss_valid_o = 'x;
    force dut.u_tile2.iss_op_o = 'x;
    force dut.u_tile2.scan_out = 'x;
    force dut.u_tile3.free_o = 'x;
    force dut.u_tile3.iss_valid_o = 'x;
    force dut.u_tile3.iss_op_o = 'x;
    force dut.u_tile3.scan_out = 'x;
    force dut.u_tile6.free_o = 'x;
    force dut.u_tile6.iss_valid_o = 'x;
    force dut.u_tile6.iss_op_o = 'x;
    force dut.u_tile6.scan_out = 'x;
    force dut.u_tile7.free_o = 'x;
    force dut.u_tile7.iss_valid_o = 'x;
    force dut.u_tile7.iss_op_o = 'x;
    force dut.u_tile7.scan_out = 'x;
    supply_off = 1'b1;
  endtask

  task automatic restore_supply();
    east_state_to_x();
    release dut.u_tile2.free_o;
    release dut.u_tile2.iss_valid_o;
    release dut.u_tile2.iss_op_o;
    release dut.u_tile2.scan_out;
    release dut.u_tile3.free_o;
    release dut.u_tile3.iss_valid_o;
    release dut.u_tile3.iss_op_o;
    release dut.u_tile3.scan_out;
    release dut.u_tile6.free_o;
    release dut.u_tile6.iss_valid_o;
    release dut.u_tile6.iss_op_o;
    release dut.u_tile6.scan_out;
    release dut.u_tile7.free_o;
    release dut.u_tile7.iss_valid_o;
    release dut.u_tile7.iss_op_o;
    release dut.u_tile7.scan_out;
    supply_off = 1'b0;

    // The east state must come back unknown, as from a fresh supply
    #1;
    if (dut.u_tile2.iss_valid_o !== 1'bx || dut.u_tile7.free_o !== 5'bx) begin
      error("east tile state not unknown when VDD_SW returns");
    end
  endtask

  // Reset pin low for 20 ns, changed between clk edges
  task automatic reset_pulse();
    @(negedge clk);
    rst_n = 1'b0;
    foreach (outstanding[id]) begin
      discardable[id] = outstanding[id];
    end
    outstanding.delete();
    #20000;
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int traffic_cycles = 300;
  int off_cycles = 200;
  int east_cycles = 300;
  int drain_cycles = 2000;

  function automatic string pad(string text, int width);
    string padded = text;
    while (padded.len() < width) begin
      padded = {padded, " "};
    end
    return padded;
  endfunction

  initial begin
    logic [31:0] stat;
    int failures;
    int east_issued;
    int west_issued_off;
    int issued;
    string result;

    failures = 0;
    east_issued = 0;
    west_issued_off = 0;
    list_unknown = $test$plusargs("list_unknown");
    void'($value$plusargs("traffic_cycles=%d", traffic_cycles));
    void'($value$plusargs("off_cycles=%d", off_cycles));
    void'($value$plusargs("east_cycles=%d", east_cycles));
    void'($value$plusargs("drain_cycles=%d", drain_cycles));

    // First reset, from unknown state
    enter(PH_RESET);
    #30000;
    @(negedge clk);
    rst_n = 1'b1;
    run_cycles(30);

    // Bring-up: classes, east group on by the protocol
    enter(PH_BRING_UP);
    checking = 1'b1;
    east_off = 1'b1;
    rp_read(ADDR_PWR_STAT, stat);
    if (stat !== STAT_RESET) begin
      error($sformatf("PWR_STAT %h after reset, expected %h", stat, STAT_RESET));
    end
    set_classes();
    east_off = 1'b0;
    rp_write(ADDR_PWR_CTRL, CTRL_ON);
    poll_stat(0, 1'b0, 40);

    // Traffic to every queue, then west classes only while the east drains
    enter(PH_TRAFFIC);
    traffic_mode = 1;
    run_cycles(traffic_cycles);

    // From here on every always-on flop has been written and stays known
    for (int i = 0; i < AON_FLOPS; i++) begin
      if (!aon_known[i]) begin
        error($sformatf("always-on flop %s never known after the warm-up traffic", aon_name[i]));
      end
    end
    warm = 1'b1;

    enter(PH_POWER_DOWN);
    rp_write(ADDR_PWR_CTRL, CTRL_OFF);
    poll_stat(1, 1'b1, 40);
    east_off = 1'b1;

    // VDD_SW removed; a register request changes while off
    enter(PH_OFF);
    remove_supply();
    run_cycles(off_cycles / 2);
    rp_write(ADDR_PWR_CTRL, CTRL_OFF_Q0);
    rp_read(ADDR_PWR_STAT, stat);
    if (stat[1:0] !== 2'b11 || stat[7:4] !== 4'd0) begin
      error($sformatf("PWR_STAT %h while off", stat));
    end
    run_cycles(off_cycles / 4);
    rp_write(ADDR_PWR_CTRL, CTRL_OFF);
    rp_read(ADDR_PWR_STAT, stat);
    run_cycles(off_cycles / 4);

    // Reset while off, with traffic presented throughout
    enter(PH_OFF_RESET);
    reset_pulse();

    // An access right after reset, then the classes again
    enter(PH_OFF_AFTER);
    rp_read(ADDR_PWR_STAT, stat);
    if (stat !== STAT_RESET) begin
      error($sformatf("PWR_STAT %h after reset while off, expected %h", stat, STAT_RESET));
    end
    set_classes();
    run_cycles(off_cycles);

    // VDD_SW restored, east group on by the protocol
    enter(PH_POWER_UP);
    restore_supply();
    east_off = 1'b0;
    rp_write(ADDR_PWR_CTRL, CTRL_ON);
    poll_stat(0, 1'b0, 40);

    enter(PH_EAST_TRAFFIC);
    traffic_mode = 2;
    run_cycles(east_cycles);

    // Drain: every op transferred since the reset issues
    enter(PH_DRAIN);
    traffic_mode = 0;
    for (int i = 0; i < drain_cycles && (outstanding.num() != 0 || group_live); i++) begin
      @(negedge clk);
    end
    run_cycles(4);
    if (outstanding.num() != 0) begin
      error($sformatf("%0d ops never issued", outstanding.num()));
    end
    foreach (EAST_MASK[q]) begin
      if (EAST_MASK[q]) begin
        east_issued += phase_issues[PH_EAST_TRAFFIC][q] + phase_issues[PH_DRAIN][q];
        if (phase_issues[PH_EAST_TRAFFIC][q] == 0) begin
          error($sformatf("q%0d issued nothing after power-up", q));
        end
      end else begin
        west_issued_off += phase_issues[PH_OFF][q] + phase_issues[PH_OFF_AFTER][q];
      end
    end
    if (west_issued_off == 0) begin
      error("west queues issued nothing while off");
    end

    // Table
    $display("");
    $display("phase            cycles  unwritten  x_flops  x_outputs  x_scan_out  east_grants  transfers  issues  result");
    for (int p = 0; p < PH_COUNT; p++) begin
      issued = 0;
      for (int q = 0; q < QUEUES; q++) begin
        issued += phase_issues[p][q];
      end
      if (p == PH_RESET) begin
        result = "not checked";
      end else if (phase_errors[p] == 0) begin
        result = "PASS";
      end else begin
        result = $sformatf("FAIL (%0d)", phase_errors[p]);
        failures++;
      end
      $display("%s %6d  %9d  %7d  %9d  %10d  %11d  %9d  %6d  %s", pad(PHASE_NAME[p], 16), phase_cycles[p],
               phase_unwritten[p], phase_x_flops[p], phase_x_outputs[p], phase_x_scan[p], phase_east_grants[p],
               phase_transfers[p], issued, result);
    end
    $display("always-on flops %0d, east state cells %0d a tile, east output nets %0d",
             AON_FLOPS, EAST_STATE_CELLS, EAST_SIDE_NETS);

    if (failures != 0) begin
      $error("power-off run FAILED in %0d phases", failures);
    end else begin
      $display("power-off run PASSED");
    end
    $finish;
  end

endmodule
