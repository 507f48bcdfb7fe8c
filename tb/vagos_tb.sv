// ============================================================================
// vagos_tb.sv
// Self-checking bench of vagos_disp, one run per test
// ============================================================================
`timescale 1ns/1ps

module vagos_tb;

  import vagos_pkg::*;
  import vagos_tb_pkg::*;

  localparam real RP_PERIOD_NS = 5.0;
  localparam real RP_PHASE_NS  = 1.7183;   // no common edge with clk
  localparam real RESET_NS     = 22.0;
  localparam real CORE_ALONE_NS = 3.0;   // at least 3 clk periods, with rp_clk stopped
  localparam real PORT_ALONE_NS = 20.0;  // at least 3 rp_clk periods, with clk stopped
  localparam int  RP_TIMEOUT   = 80;
  localparam int  DRAIN_LIMIT  = 3000;

  // ==========================================================================
  // Clocks, reset and ports
  // ==========================================================================

  real          period_ns = 0.8333;
  logic         clk = 1'b0;
  logic         rp_clk = 1'b0;
  bit           clk_run = 1'b1;      // 0 stops clk, for a reset of the register port alone
  bit           clk_parked = 1'b0;   // 1 stops clk after its cycle; clearing it gives a rising edge at once
  bit           rp_clk_run = 1'b1;   // 0 stops rp_clk, for a reset of the core domain alone
  bit           port_alone = 1'b0;   // a reset of the register port alone is in progress
  logic         rst_n = 1'b0;

  logic [7:0]   disp_valid_i = '0;
  logic [767:0] disp_slot_i = '0;
  logic [7:0]   disp_stall_o;
  logic [7:0]   res_valid_i = '0;
  logic [79:0]  res_tag_i = '0;
  logic [7:0]   iss_valid_o;
  logic [767:0] iss_op_o;
  logic         rp_req_i = 1'b0;
  logic         rp_we_i = 1'b0;
  logic [7:0]   rp_addr_i = '0;
  logic [31:0]  rp_wdata_i = '0;
  logic         rp_ack_o;
  logic [31:0]  rp_rdata_o;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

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

  vagos_env env = null;
  string    test_name = "";
  int       seed = 1;
  int       cycle = 0;
  int       reset_count = 0;
  bit       rp_busy = 1'b0;
  int       watchdog_cycles = 60000;

  // clk_run = 0 skips whole periods of clk and keeps its phase. clk_parked restarts clk at any
  // moment the bench chooses, so that its first edge after a stop can be placed a few ps after an
  // rp_clk edge; the period is kept and the phase moves. At 1 ps resolution clk runs at 0.834 ns,
  // so its edges move 4 ps a rp_clk period against rp_clk's; a restart an odd number of ps after
  // an rp_clk edge keeps the two clocks from ever sharing an edge, as the start-up phase does.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8333;
    end
    forever begin
      #(period_ns / 2.0);
      if (clk_parked) begin
        wait (!clk_parked);
      end
      clk = clk_run;
      #(period_ns - period_ns / 2.0) clk = 1'b0;
    end
  end

  // A stopped rp_clk skips whole periods, so its phase is kept
  initial begin
    #(RP_PHASE_NS);
    forever begin
      rp_clk = rp_clk_run;
      #(RP_PERIOD_NS / 2.0);
      rp_clk = 1'b0;
      #(RP_PERIOD_NS / 2.0);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Rename, result tags and scoreboard: once a cycle at the falling edge
  // ==========================================================================

  always @(negedge clk) begin
    if (env != null) begin
      env.step(cycle, disp_stall_o, iss_valid_o, iss_op_o);
      disp_valid_i = env.drive_valid;
      disp_slot_i = env.drive_slot;
      res_valid_i = env.drive_res_valid;
      res_tag_i = env.drive_res_tag;
    end
  end

  always @(posedge clk) begin
    if (env != null && cycle > watchdog_cycles) begin
      env.error($sformatf("watchdog: run longer than %0d cycles", watchdog_cycles));
      env.report_outstanding();
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ==========================================================================
  // Register port monitor
  // ==========================================================================

  int rp_low_edges = 0;
  int rp_high_edges = 0;
  bit rp_after_reset = 1'b0;
  bit rp_known = 1'b0;
  bit rp_q3_request = 1'b0;

  // rp_clk edges are numbered from 1; rp_cycle_at[n] is the value of cycle at edge n, so the first
  // clk edge after rp_clk edge n leaves cycle at rp_cycle_at[n] + 1. Edge numbers count running
  // edges only, as the front end does.
  localparam int RP_EDGES = 1 << 15;
  int rp_edge = 0;
  int rp_cycle_at [RP_EDGES];

  // The bench's account of the front end (Ports and Registers, sections 8.2 and 10.2). A round
  // trip whose acknowledge rises at edge A leaves the core's done low after A + 2, so the next
  // request is taken at A + 3 at the earliest; a reset of the front end is followed by the flush,
  // taken at Q3, so the first request is taken at Q3 + 6 and acknowledged at Q3 + 9. rp_free_edge
  // is that earliest edge. rp_pred is 0 while it is unknown: from a clock stop, or a reset of the
  // register port alone, to the next acknowledge with both clocks running.
  int rp_q3_edge = -1000;
  bit rp_q3_seen = 1'b0;     // Q3 of the last reset of the front end has passed
  int rp_free_edge = 0;
  bit rp_pred = 1'b0;
  int rp_ack_edge = -1;      // edge of the last rise of rp_ack_o
  int rp_fall_edge = -1;     // edge of the last fall of rp_ack_o
  bit rp_req_sampled = 1'b0; // rp_req_i at the last rp_clk edge
  bit rp_ack_seen = 1'b0;    // rp_ack_o at the last falling edge of rp_clk
  int rp_acks = 0;           // acknowledges of the request on the pins, since rp_req_i was sampled low

  function automatic bit clocks_running();
    return clk_run && !clk_parked && rp_clk_run;
  endfunction

  // Q3, the first edge that takes a request after reset
  always @(posedge rp_clk) begin
    rp_edge++;
    if (rp_edge < RP_EDGES) begin
      rp_cycle_at[rp_edge] = cycle;
    end else if (env != null) begin
      env.error($sformatf("bench: more than %0d rp_clk edges", RP_EDGES));
    end
    if (!clocks_running()) begin
      rp_pred = 1'b0;
    end
    if (rst_n && rp_high_edges == 2) begin
      rp_q3_request <= rp_req_i;
      rp_q3_edge = rp_edge;
      rp_q3_seen = 1'b1;
      rp_free_edge = rp_edge + 6;
      rp_pred = !port_alone && clocks_running();
    end
    rp_req_sampled = rp_req_i;
    if (!rp_req_i) begin
      rp_acks = 0;
    end
    if (!rst_n) begin
      rp_low_edges <= rp_low_edges + 1;
      rp_high_edges <= 0;
    end else begin
      rp_low_edges <= 0;
      rp_high_edges <= rp_high_edges + 1;
    end
  end

  // From P3 to the first acknowledge after the flush, Q3 + 9, rp_ack_o stays 0
  always @(negedge rp_clk) begin
    if (rp_low_edges >= 3) begin
      rp_known = 1'b1;
      rp_after_reset = 1'b1;
      rp_q3_seen = 1'b0;
    end
    if (rp_q3_seen && rp_edge >= rp_q3_edge + 9) begin
      rp_after_reset = 1'b0;
    end
    if (env != null && rp_known) begin
      if ($isunknown(rp_ack_o) || $isunknown(rp_rdata_o)) begin
        env.error($sformatf("unknown value on the register port: ack %b rdata %h", rp_ack_o, rp_rdata_o));
      end else if (!rp_ack_o && rp_rdata_o != 0) begin
        env.error($sformatf("rp_rdata_o %h while rp_ack_o is 0", rp_rdata_o));
      end
      if (rp_after_reset && rp_ack_o) begin
        env.error("rp_ack_o high between P3 and Q3 + 9 of a reset, before the flush and one round trip could end");
      end

      // One acknowledge per request, each at an edge that samples rp_req_i high (section 8.1)
      if (rp_ack_o === 1'b1 && !rp_ack_seen) begin
        if (!rp_req_sampled) begin
          env.error($sformatf("rp_ack_o rose at rp_clk edge %0d, which sampled rp_req_i low", rp_edge));
        end else if (rp_acks > 0) begin
          env.error($sformatf("rp_ack_o rose again at rp_clk edge %0d for a request acknowledged at edge %0d and held since",
                              rp_edge, rp_ack_edge));
        end
        rp_acks++;
        rp_ack_edge = rp_edge;
        rp_free_edge = rp_edge + 3;
        rp_pred = clocks_running();
      end
      if (rp_ack_o === 1'b0 && rp_ack_seen) begin
        rp_fall_edge = rp_edge;
      end
    end
    rp_ack_seen = rp_ack_o === 1'b1;
  end

  // ==========================================================================
  // East issue monitor
  // ==========================================================================

  // While east_quiet is set no east queue may show an issue: set from a reset's A3 until an op
  // is placed in an east queue after the next power-up (Ports and Registers, sections 10.3 and
  // 10.4). The scoreboard also rejects an issue it cannot match; this check needs no op.
  bit east_quiet = 1'b0;
  int east_quiet_cycles = 0;

  always @(negedge clk) begin
    if (env != null && east_quiet) begin
      east_quiet_cycles++;
      if ((iss_valid_o & EAST_QUEUES) !== 8'h00) begin
        env.error($sformatf("east issue valid %b before any op was placed in an east queue after reset",
                            iss_valid_o & EAST_QUEUES));
      end
    end
  end


  // ==========================================================================
  // STALL_CNT reference (release 1.1)
  // ==========================================================================

  // The bench's own count of stall cycles, from disp_stall_o as the scoreboard sees it. Cycle k is
  // the cycle after clk edge k (the value of cycle in it); sc_stalls[k] is the number of cycles up
  // to k in which disp_stall_o[0] = 1. STALL_CNT after edge e holds the stall cycles from the base
  // of the last zero event up to cycle e - 2: the stall of the cycle after edge k is counted at
  // edge k + 2. A core reset zeroes the count from A3 and its base is R4, so the reset sequence's
  // stall (A3 to R4) is never counted. A clear performed at C3 zeroes it at C3 with base C3 - 1:
  // the stall cycle ending at C3 - 1 is lost and the one ending at C3 is counted at C3 + 1. The
  // hold at 0xFFFF_FFFF needs 2^32 cycles and is out of reach here; the counter's unit bench
  // checks it at WIDTH 8, SEGMENT_W 2. SC_CYCLES covers the longest run, stall_reset (its
  // watchdog, 80,000 cycles).
  localparam int SC_CYCLES = 1 << 17;
  localparam int SC_NEVER  = 1 << 30;

  int          sc_stalls [SC_CYCLES];
  int          sc_zero_edge [$];
  int          sc_zero_base [$];
  bit          sc_rst_seen = 1'b1;     // rst_n at the last clk edge
  logic [31:0] sc_last_value = '0;     // the last STALL_CNT read, for the monotonic check
  int          sc_last_events = -1;    // zero events known at that read
  int          sc_c3 = -1;             // last access: its core edge C3, -1 when not placed
  int          sc_low = 0;             // last read: the bounds of the value
  int          sc_high = 0;

  always @(negedge clk) begin
    if (cycle < SC_CYCLES) begin
      sc_stalls[cycle] = (cycle > 0 ? sc_stalls[cycle - 1] : 0) + (disp_stall_o[0] === 1'b1 ? 1 : 0);
    end
  end

  // Reset edges from the pin: A1 and R1 are the first clk edges that sample rst_n low and high
  // (cycle still holds the number of the edge before). A clk stopped for a reset of the register
  // port alone samples nothing, and the count keeps its value.
  always @(posedge clk) begin
    if (!rst_n && sc_rst_seen) begin
      sc_zero_edge.push_back(cycle + 3);
      sc_zero_base.push_back(SC_NEVER);
    end else if (rst_n && !sc_rst_seen && sc_zero_base.size() > 0) begin
      sc_zero_base[sc_zero_base.size() - 1] = cycle + 4;
    end
    sc_rst_seen = rst_n;
  end

  // STALL_CNT after edge e, as the bench counts it
  function automatic int sc_count_after(int e);
    int best;
    int base;
    int last;
    best = -1;
    base = SC_NEVER;
    foreach (sc_zero_edge[i]) begin
      if (sc_zero_edge[i] <= e && sc_zero_edge[i] >= best) begin
        best = sc_zero_edge[i];
        base = sc_zero_base[i];
      end
    end
    last = e - 2;
    if (last >= SC_CYCLES) begin
      env.error($sformatf("bench: STALL_CNT reference asked for cycle %0d, past its %0d cycles", last, SC_CYCLES));
      return 0;
    end
    if (last < base) begin
      return 0;
    end
    return sc_stalls[last] - (base > 0 ? sc_stalls[base - 1] : 0);
  endfunction

  // Stall cycles from cycle first to cycle last, both included
  function automatic int sc_stalls_between(int first, int last);
    if (last >= SC_CYCLES) begin
      env.error($sformatf("bench: STALL_CNT reference asked for cycle %0d, past its %0d cycles", last, SC_CYCLES));
      return 0;
    end
    if (last < first) begin
      return 0;
    end
    return sc_stalls[last] - (first > 0 ? sc_stalls[first - 1] : 0);
  endfunction

  // ==========================================================================
  // Helpers
  // ==========================================================================

  // Test actions run just after the rising edge, the bench's step at the falling one
  task automatic tick(int count);
    repeat (count) begin
      @(posedge clk);
    end
    #0.05;
  endtask

  // A point between clk edges and clear of every rp_clk rising edge
  task automatic quiet_point();
    real now;
    real phase;
    forever begin
      @(posedge clk);
      #0.3;
      now = $realtime;
      phase = now - RP_PHASE_NS - RP_PERIOD_NS * $floor((now - RP_PHASE_NS) / RP_PERIOD_NS);
      if (phase > 0.2 && phase < RP_PERIOD_NS - 0.2) begin
        break;
      end
    end
  endtask

  task automatic reset_pulse(real low_ns);
    quiet_point();
    rst_n = 1'b0;
    reset_count++;
    env.rst_low = 1'b1;
    env.reset_fall = cycle;
    #(low_ns);
    quiet_point();
    rst_n = 1'b1;
    env.rst_low = 1'b0;
    env.reset_rise = cycle;
  endtask

  // rst_n falls within the current clk cycle, clear of every rp_clk rising edge, so that A1 is
  // the next clk edge and A3 the third (Ports and Registers, section 10.2). The caller stands
  // just after a clk rising edge, as tick() leaves it; four points 0.2 ns apart span 0.6 ns of
  // the 0.83 ns cycle, and at most two of them lie within 0.2 ns of an rp_clk edge.
  task automatic reset_pulse_now(real low_ns);
    real now;
    real phase;
    int  point;
    point = 0;
    forever begin
      now = $realtime;
      phase = now - RP_PHASE_NS - RP_PERIOD_NS * $floor((now - RP_PHASE_NS) / RP_PERIOD_NS);
      if ((phase > 0.2 && phase < RP_PERIOD_NS - 0.2) || point == 3) begin
        break;
      end
      #0.2;
      point++;
    end
    rst_n = 1'b0;
    reset_count++;
    env.rst_low = 1'b1;
    env.reset_fall = cycle;
    #(low_ns);
    quiet_point();
    rst_n = 1'b1;
    env.rst_low = 1'b0;
    env.reset_rise = cycle;
  endtask

  task automatic wait_until_idle(int limit);
    int waited;
    waited = 0;
    while ((env.outstanding.size() > 0 || env.rename_q.size() > 0) && waited < limit) begin
      tick(1);
      waited++;
    end
  endtask

  // ==========================================================================
  // Register port master
  // ==========================================================================

  // rp_acked_in_reset: the acknowledge came while rst_n was low, before the reset reached the front
  // end at P3, so the access was performed on the state before the reset.
  // rp_last_raise and rp_last_ack: rp_clk edges before the request rose and at its acknowledge.
  // rp_last_plain: no clock stop met the access, and no reset, or one before which it was not
  // acknowledged and after which it was acknowledged at Q3 + 9, so it was taken at rp_last_ack - 3.
  bit rp_acked_in_reset = 1'b0;
  int rp_last_raise = -1;
  int rp_last_ack = -1;
  bit rp_last_plain = 1'b0;

  // The edge at which the front end takes a request raised after edge raise_edge
  function automatic int rp_take_edge(int raise_edge);
    return raise_edge + 1 > rp_free_edge ? raise_edge + 1 : rp_free_edge;
  endfunction

  task automatic rp_access(input bit we, input logic [7:0] addr, input logic [31:0] wdata,
                           output logic [31:0] rdata);
    int waited;
    int resets;
    int expected;
    bit plain;

    if (rp_busy) begin
      env.error("two register accesses at once in the bench");
    end
    rp_busy = 1'b1;
    @(negedge rp_clk);
    while (rp_ack_o !== 1'b0) begin
      @(negedge rp_clk);
    end
    resets = reset_count;
    plain = rst_n && rp_high_edges >= 3 && rp_pred && !port_alone;
    expected = rp_take_edge(rp_edge) + 3;
    rp_q3_request = 1'b0;
    if (we) begin
      env.write_begin(addr, wdata);
    end
    rp_we_i = we;
    rp_addr_i = addr;
    rp_wdata_i = wdata;
    rp_req_i = 1'b1;
    rp_last_raise = rp_edge;

    // Acknowledge at P0 + 3 (Ports and Registers, section 8.2)
    waited = 0;
    do begin
      @(negedge rp_clk);
      waited++;
      plain = plain && rst_n && rp_pred;
    end while (rp_ack_o !== 1'b1 && waited < RP_TIMEOUT);
    rdata = rp_rdata_o;
    rp_acked_in_reset = !rst_n;
    plain = plain && reset_count == resets;
    rp_last_ack = rp_edge;
    rp_last_plain = rp_ack_o === 1'b1 && rp_pred && rst_n && !port_alone &&
                    (plain || (rp_q3_request && rp_edge == rp_q3_edge + 9));
    if (rp_ack_o !== 1'b1) begin
      env.error($sformatf("register access %s %h: no rp_ack_o after %0d rp_clk cycles", we ? "write" : "read",
                          addr, RP_TIMEOUT));
    end else if (plain && rp_edge != expected) begin
      env.error($sformatf("register access %h: rp_ack_o at rp_clk edge %0d, expected %0d (raised after edge %0d, front end free from %0d)",
                          addr, rp_edge, expected, rp_last_raise, expected - 3));
    end else if (rst_n && rp_q3_request && rp_edge != rp_q3_edge + 9 && !port_alone) begin
      env.error($sformatf("register access %h held into reset release: rp_ack_o %0d edges after Q3, expected 9",
                          addr, rp_edge - rp_q3_edge));
    end
    if (we && rdata !== 32'h0) begin
      env.error($sformatf("register write %h: rp_rdata_o %h, expected 0", addr, rdata));
    end
    if (we) begin
      env.write_end(addr, wdata, rp_acked_in_reset);
    end

    // Release; the fields are free once the acknowledge is seen. The acknowledge falls at Q0, the
    // first edge that samples rp_req_i low, whether or not a reset or a stopped clock met the access
    rp_req_i = 1'b0;
    rp_we_i = env.rng.chance(50);
    rp_addr_i = env.rng.word();
    rp_wdata_i = env.rng.word();
    waited = 0;
    do begin
      @(negedge rp_clk);
      waited++;
      if (rp_ack_o === 1'b1 && rp_rdata_o !== rdata) begin
        env.error($sformatf("register access %h: rp_rdata_o changed to %h while rp_ack_o is 1", addr, rp_rdata_o));
      end
    end while (rp_ack_o !== 1'b0 && waited < RP_TIMEOUT);
    if (rp_ack_o !== 1'b0) begin
      env.error($sformatf("register access %h: rp_ack_o stays high", addr));
    end else if (waited != 1) begin
      env.error($sformatf("register access %h: rp_ack_o fell %0d rp_clk edges after rp_req_i fell, expected 1 (Q0)",
                          addr, waited));
    end
    rp_busy = 1'b0;
  endtask

  // C1 of the register access now starting: the first clk edge after P0, the rp_clk edge that
  // takes the request by the front end's account. The core performs the access at C3, two clk
  // edges later. Returns just after C1, or -1 where the bench does not know P0.
  task automatic wait_c1(output int c1);
    int take;
    @(posedge rp_req_i);
    take = rp_take_edge(rp_edge);
    if (!rp_pred || !rst_n || rp_high_edges < 3) begin
      c1 = -1;
      env.error("bench: C1 asked for with the front end's free edge unknown");
      return;
    end
    wait_rp_edge(take);
    @(posedge clk);
    #0.05;
    c1 = cycle;
  endtask

  // Returns at rp_clk edge n itself, so that the next clk edge, however close, is still ahead
  task automatic wait_rp_edge(int n);
    while (rp_edge < n - 1) begin
      @(posedge rp_clk);
      #0.001;
    end
    @(posedge rp_clk);
  endtask

  task automatic reg_write(logic [7:0] addr, logic [31:0] data);
    logic [31:0] unused;
    rp_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] data);
    rp_access(1'b0, addr, 32'h0, data);
  endtask

  // Read a register whose value the model knows
  task automatic reg_check(logic [7:0] addr);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== env.expected_read(addr)) begin
      env.error($sformatf("register %h reads %h, expected %h", addr, data, env.expected_read(addr)));
    end
  endtask

  task automatic read_pwr_stat(output logic [31:0] value);
    reg_read(ADDR_PWR_STAT, value);
    env.check_pwr_stat(value);
  endtask

  // Class field compared only while no_queue is 1
  task automatic expect_err_stat(logic [31:0] expected);
    logic [31:0] value;
    logic [31:0] compared;
    reg_read(ADDR_ERR_STAT, value);
    compared = expected[0] ? 32'h0000_3F01 : 32'h0000_0001;
    if ((value & compared) !== (expected & compared) || (value & ~32'h0000_3F01) !== 32'h0) begin
      env.error($sformatf("ERR_STAT reads %h, expected %h", value, expected));
    end
  endtask

  // Poll PWR_STAT until the state code matches
  task automatic wait_east_state(int code, int reads);
    logic [31:0] value;
    int          count;
    count = 0;
    do begin
      read_pwr_stat(value);
      count++;
    end while (int'(value[7:4]) != code && count < reads);
    if (int'(value[7:4]) != code) begin
      env.error($sformatf("east sequencer in state %0d after %0d reads, expected %0d", value[7:4], count, code));
    end
    if (code == STATE_OFF && env.pwr_ctrl_reg[0] && !env.write_pending) begin
      env.east_clamped = 1'b1;
    end
  endtask

  task automatic power_up_east();
    reg_write(ADDR_PWR_CTRL, env.pwr_ctrl_reg & ~32'h1);
    wait_east_state(STATE_RUN, 6);
  endtask

  task automatic power_down_east();
    reg_write(ADDR_PWR_CTRL, env.pwr_ctrl_reg | 32'h1);
    wait_east_state(STATE_OFF, 12);
  endtask

  task automatic set_class(int cls, logic [7:0] mask);
    reg_write(ADDR_CLASS + 8'(cls), {24'h0, mask});
  endtask

  task automatic set_threshold(int queue, int value);
    reg_write(ADDR_THRESH + 8'(queue), 32'(value));
  endtask


  // ==========================================================================
  // STALL_CNT accesses and checks (release 1.1)
  // ==========================================================================

  // One access to STALL_CNT. The front end takes the request at P0, the acknowledge rises at
  // P0 + 3, C1 is the first clk edge after P0 and the core performs the access at C3 = C1 + 2
  // (Ports and Registers, section 8.2). The bench places P0 from the acknowledge, which holds for
  // every access that no reset or clock stop met (rp_last_plain); rp_access checks the acknowledge
  // against the front end's account. clk and rp_clk never share an edge in this bench and no
  // synchroniser stage misses one in a simulation without delays, so C3 is exact here: the
  // one-edge uncertainty of section 8.2 arises in silicon only. c3 is -1 when the bench cannot
  // place the access: a reset met it, a clock was stopped, or the core was not yet out of reset at
  // C1. rise and ack are the cycles of the request's rise and of the acknowledge's fall.
  task automatic sc_access(input bit we, input logic [31:0] wdata, output logic [31:0] rdata,
                           output int c3, output int rise, output int ack);
    int c1;
    int resets;
    bit calm;
    resets = reset_count;
    c1 = -1;
    rise = cycle;
    calm = 1'b1;
    fork
      rp_access(we, ADDR_STALL_CNT, wdata, rdata);
      begin
        @(posedge rp_req_i);
        rise = cycle;
        calm = rst_n && !env.rst_low && !port_alone && clocks_running();
      end
    join
    ack = cycle;
    calm = calm && rp_last_plain && reset_count == resets;
    if (calm) begin
      c1 = rp_cycle_at[rp_last_ack - 3] + 1;
      calm = c1 >= env.reset_rise + 3;
    end
    c3 = calm ? c1 + 2 : -1;
    sc_c3 = c3;
    if (we && c3 >= 0) begin
      sc_zero_edge.push_back(c3);
      sc_zero_base.push_back(c3 - 1);
    end
  endtask

  // Read STALL_CNT and check it against the bench's count.
  // Exact where the bench places the access edge C3 (sc_access): the value must equal the count
  // after C3 - 1. Bounded always, and alone where the access is not placed (a read held across a
  // reset): the value lies between the least and the greatest count after any edge from the
  // request's rise to the acknowledge. Monotonic: with no clear or reset since the last read, the
  // value is not below that read's.
  task automatic check_stall_cnt(string when, output logic [31:0] value);
    int c3;
    int rise;
    int ack;
    int count;
    sc_access(1'b0, 32'h0, value, c3, rise, ack);
    sc_low = SC_NEVER;
    sc_high = 0;
    for (int e = rise; e < ack; e++) begin
      count = sc_count_after(e);
      sc_low = count < sc_low ? count : sc_low;
      sc_high = count > sc_high ? count : sc_high;
    end
    if (longint'(value) < longint'(sc_low) || longint'(value) > longint'(sc_high)) begin
      env.error($sformatf("STALL_CNT reads %0d %s, outside the bench's bounds %0d to %0d (cycles %0d to %0d)",
                          value, when, sc_low, sc_high, rise, ack));
    end
    if (c3 >= 0) begin
      count = sc_count_after(c3 - 1);
      if (value !== 32'(count)) begin
        env.error($sformatf("STALL_CNT reads %0d %s, the bench counts %0d stall cycles up to cycle %0d (access at C3 = %0d)",
                            value, when, count, c3 - 3, c3));
      end
    end
    if (sc_last_events == sc_zero_edge.size() && value < sc_last_value) begin
      env.error($sformatf("STALL_CNT reads %0d %s, below the %0d of the last read with no clear or reset between",
                          value, when, sc_last_value));
    end
    sc_last_value = value;
    sc_last_events = sc_zero_edge.size();
    env.note($sformatf("STALL_CNT %0d %s (%s)", value, when,
                       c3 >= 0 ? $sformatf("exact, C3 = %0d", c3) : $sformatf("bounded, %0d to %0d", sc_low, sc_high)));
  endtask

  // First access after a reset: 0. The callers make sure that no stall follows R4 before it, so
  // the bench's bounds are 0 to 0 as well; a count of the reset sequence's stall shows here.
  task automatic expect_stall_cnt_zero(string when);
    logic [31:0] value;
    check_stall_cnt(when, value);
    if (sc_high != 0) begin
      env.error($sformatf("bench: a stall after R4 before the read %s, so 0 is not the only value", when));
    end
    if (value !== 32'h0) begin
      env.error($sformatf("STALL_CNT reads %0d %s, expected 0", value, when));
    end
  endtask

  // A write of any value clears STALL_CNT at its C3; only where no reset can meet it
  task automatic clear_stall_cnt(logic [31:0] data, output int c3);
    logic [31:0] unused;
    int          rise;
    int          ack;
    sc_access(1'b1, data, unused, c3, rise, ack);
    if (c3 < 0) begin
      env.error("bench: a STALL_CNT clear met a reset or a stopped clock, so its edge is unknown");
    end
  endtask

  // A stall held continuously: an op of class cls, whose CLASS mask is written 0, waits at the
  // head of the FIFO, the FIFO fills behind it and disp_stall_o stays 1 until the class reaches a
  // queue again (or a reset discards the op). ERR_STAT.no_queue is set meanwhile.
  task automatic stall_hold_begin(int cls);
    vagos_op op;
    int      waited;
    traffic_off();
    wait_until_idle(300);
    set_class(cls, 8'h00);
    op = env.push_op(cls);
    waited = 0;
    while (disp_stall_o !== 8'hFF && waited < 40) begin
      tick(1);
      waited++;
    end
    if (disp_stall_o !== 8'hFF) begin
      env.error($sformatf("bench: no stall behind an op of class %0d with no queue", cls));
    end
  endtask

  task automatic stall_hold_end(int cls, logic [7:0] mask);
    set_class(cls, mask);
    wait_until_idle(100);
    reg_write(ADDR_ERR_STAT, 32'h1);
    expect_err_stat(32'h0);
  endtask

  // With the stall held, tick until the bench counts more than target stall cycles after edge
  // cycle. The held op makes no progress by design, so the scoreboard's hang check (HANG_CYCLES)
  // restarts after each step of at most 1,000 cycles in which the stall was 1 throughout; a step
  // with a cycle unstalled ends the hold with an error.
  task automatic stall_hold_past(int target, string when);
    int from;
    int step;
    while (sc_count_after(cycle) <= target) begin
      step = target + 1 - sc_count_after(cycle);
      step = step > 1000 ? 1000 : step;
      from = cycle;
      tick(step);
      if (sc_stalls_between(from, cycle - 1) != cycle - from) begin
        env.error($sformatf("bench: the stall dropped between cycles %0d and %0d %s", from, cycle - 1, when));
        break;
      end
      env.last_progress = cycle;
    end
  endtask

  // Carries into segments 1 and 2 of the counter, and none into segment 3: a stall held
  // continuously from a clear, with exact reads once the count is past 2^8 and past 2^16, and once
  // more after. A carry lost or a segment flag stuck at 1 shows as a read off the bench's count.
  task automatic stall_cnt_long_hold(int cls, logic [7:0] mask);
    logic [31:0] value;
    int          clear_c3;
    int          targets [2] = '{1 << 8, 1 << 16};
    stall_hold_begin(cls);
    clear_stall_cnt(32'h0000_0000, clear_c3);
    foreach (targets[i]) begin
      stall_hold_past(targets[i], $sformatf("before the read past %0d", targets[i]));
      check_stall_cnt($sformatf("in a long stall, past %0d", targets[i]), value);
      if (sc_c3 < 0 || sc_count_after(sc_c3 - 1) <= targets[i]) begin
        env.error($sformatf("bench: the read in a long stall is not exact past %0d", targets[i]));
      end
    end
    check_stall_cnt("in a long stall, once more after", value);
    if (sc_c3 < 0 || sc_stalls_between(clear_c3 - 1, sc_c3 - 3) != sc_c3 - clear_c3 - 1) begin
      env.error($sformatf("bench: the stall was not held from cycle %0d to %0d in the long stall", clear_c3 - 1,
                          sc_c3 - 3));
    end
    env.last_progress = cycle;
    stall_hold_end(cls, mask);
  endtask

  // Clear against a count at one edge, with the stall held continuously: the counter's retiming
  // flop is 1 at every edge, also at the clear's C3. The clear wins: the count is 0 after C3 and
  // the stall cycle ending at C3 - 1 is lost, so a read performed at R3 returns R3 - C3 - 1 (the
  // cycles ending at C3 to R3 - 2). Reads climb between clears. Any written value clears.
  task automatic stall_cnt_clear_race(string when, logic [31:0] data);
    logic [31:0] value;
    logic [31:0] previous;
    int          clear_c3;
    int          read_c3;
    check_stall_cnt({"with the stall held ", when}, previous);
    if (previous == 0) begin
      env.error($sformatf("STALL_CNT reads 0 with the stall held %s", when));
    end
    clear_stall_cnt(data, clear_c3);
    for (int i = 0; i < 3; i++) begin
      check_stall_cnt($sformatf("after a clear with the stall held %s, read %0d", when, i + 1), value);
      read_c3 = sc_c3;
      if (clear_c3 >= 0 && read_c3 >= 0) begin
        if (sc_stalls_between(clear_c3 - 2, read_c3 - 3) != read_c3 - clear_c3) begin
          env.error($sformatf("bench: the stall was not held from cycle %0d to %0d %s", clear_c3 - 2, read_c3 - 3,
                              when));
        end else if (value !== 32'(read_c3 - clear_c3 - 1)) begin
          env.error($sformatf("STALL_CNT reads %0d at C3 = %0d after a clear at C3 = %0d with the stall held %s, expected %0d",
                              value, read_c3, clear_c3, when, read_c3 - clear_c3 - 1));
        end
      end
      if (i > 0 && value <= previous) begin
        env.error($sformatf("STALL_CNT reads %0d after %0d with the stall held %s", value, previous, when));
      end
      previous = value;
    end
  endtask

  // ==========================================================================
  // Start and end of every run
  // ==========================================================================

  task automatic start_run();
    env.rst_low = 1'b1;
    env.reset_fall = 0;
    #(RESET_NS + 8.0);
    quiet_point();
    rst_n = 1'b1;
    env.rst_low = 1'b0;
    env.reset_rise = cycle;
    tick(8);
    expect_stall_cnt_zero("at the first access after the power-up reset");
    reg_check(ADDR_PWR_CTRL);
    expect_pwr_stat_reset();
  endtask

  task automatic expect_pwr_stat_reset();
    logic [31:0] value;
    read_pwr_stat(value);
    if (value !== PWR_STAT_RESET) begin
      env.error($sformatf("PWR_STAT reads %h after reset, expected %h", value, PWR_STAT_RESET));
    end
    env.east_clamped = 1'b1;
  endtask

  // Rename stops, every waiting tag is presented and every op must issue
  task automatic drain();
    int waited;
    env.cfg.enable = 1'b0;
    env.cfg.present = 1'b1;
    env.cfg.lane_mask = 8'hFF;
    env.cfg.valid_pct = 100;
    env.cfg.auto_tags = 1'b1;
    waited = 0;
    while ((env.outstanding.size() > 0 || env.rename_q.size() > 0) && waited < DRAIN_LIMIT) begin
      if (waited % 16 == 0) begin
        env.flush_tags();
      end
      tick(1);
      waited++;
    end
    if (env.outstanding.size() > 0 || env.rename_q.size() > 0) begin
      env.error($sformatf("ops lost: %0d transferred ops never issued, %0d never transferred",
                          env.outstanding.size(), env.rename_q.size()));
      env.report_outstanding();
    end
    tick(12);
  endtask

  task automatic finish_run();
    logic [31:0] value;
    logic [31:0] stall_count;
    drain();
    expect_err_stat(32'h0);
    reg_check(ADDR_PWR_CTRL);
    read_pwr_stat(value);
    check_stall_cnt("at the end of the run", stall_count);
    $display("SUMMARY STALL_CNT %0d at the end of the run, bench count %0d (exact at C3 = %0d)", stall_count,
             sc_c3 >= 0 ? sc_count_after(sc_c3 - 1) : -1, sc_c3);
    $display("SUMMARY test %s: %0d ops transferred, %0d issued, %0d cycles, %0d stall cycles, %0d errors",
             test_name, env.transfers, env.issues, cycle, env.stall_cycles, env.errors);
    $display("SUMMARY issues per queue: %0d %0d %0d %0d %0d %0d %0d %0d", env.issues_per_queue[0],
             env.issues_per_queue[1], env.issues_per_queue[2], env.issues_per_queue[3], env.issues_per_queue[4],
             env.issues_per_queue[5], env.issues_per_queue[6], env.issues_per_queue[7]);
    $display("FIGURE cycles %0d", cycle);
    if (env.errors == 0 && env.transfers > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ==========================================================================
  // Traffic settings
  // ==========================================================================

  task automatic traffic_off();
    env.cfg.enable = 1'b0;
  endtask

  // Lane k draws from the classes given
  task automatic traffic_classes(int classes [$]);
    for (int lane = 0; lane < 8; lane++) begin
      env.cfg.lane_classes[lane] = classes;
    end
  endtask

  task automatic traffic_random_settings();
    env.cfg.valid_pct = env.rng.chance(50) ? 100 : env.rng.range(30, 95);
    env.cfg.hold_pattern = env.rng.chance(60);
    env.cfg.unready_pct[0] = env.rng.range(0, 80);
    env.cfg.unready_pct[1] = env.rng.range(0, 60);
    env.cfg.share_pct = env.rng.range(0, 40);
    env.cfg.dep_pct = env.rng.range(0, 50);
    env.cfg.producer_pct = env.rng.range(0, 60);
    env.cfg.delay_min = env.rng.range(0, 10);
    env.cfg.delay_max = env.cfg.delay_min + env.rng.range(0, 40);
    env.cfg.exec_min = env.rng.range(0, 3);
    env.cfg.exec_max = env.cfg.exec_min + env.rng.range(0, 6);
    env.cfg.noise_pct = env.rng.range(0, 60);
    env.cfg.backlog = env.rng.chance(50) ? 8 : 24;
  endtask

  // ==========================================================================
  // workload: peak load, figures
  // ==========================================================================

  task automatic test_workload();
    vagos_op op;
    int      window;
    real     dispatch_rate;
    real     issue_rate;
    int      slot_to_entry;
    int      wake_to_select;

    start_run();
    power_up_east();
    for (int q = 0; q < QUEUES; q++) begin
      set_class(q, 8'(1 << q));
    end

    // Ready ops into idle queues, one per queue
    repeat (2) begin
      for (int q = 0; q < QUEUES; q++) begin
        op = env.push_op(q);
        op.exact = 1'b1;
      end
      tick(24);
    end

    // Lane k feeds queue k; each op waits for a tag 12 cycles after it
    for (int lane = 0; lane < 8; lane++) begin
      env.cfg.lane_classes[lane].delete();
      env.cfg.lane_classes[lane].push_back(lane);
    end
    env.cfg.valid_pct = 100;
    env.cfg.unready_pct[0] = 100;
    env.cfg.unready_pct[1] = 0;
    env.cfg.share_pct = 0;
    env.cfg.dep_pct = 0;
    env.cfg.producer_pct = 0;
    env.cfg.delay_min = 12;
    env.cfg.delay_max = 12;
    env.cfg.noise_pct = 0;
    env.cfg.backlog = 8;
    env.cfg.enable = 1'b1;
    window = 800;
    env.window_start = cycle + 80;
    env.window_end = env.window_start + window;
    tick(80);
    $display("FIGURE window_start_ns %0.1f", $realtime);
    tick(window);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    env.cfg.enable = 1'b0;
    drain();

    dispatch_rate = real'(env.window_transfers) / real'(window);
    issue_rate = real'(env.window_issues) / real'(window);
    slot_to_entry = env.min_ready_latency - FIXED_STAGES;
    wake_to_select = env.min_wake_latency - FIXED_STAGES;
    $display("FIGURE dispatch_per_cycle %0.3f", dispatch_rate);
    $display("FIGURE issue_per_cycle %0.3f", issue_rate);
    $display("FIGURE slot_to_entry_cycles %0d", slot_to_entry);
    $display("FIGURE wakeup_to_select_cycles %0d", wake_to_select);
    if (env.window_transfers < 8 * window) begin
      env.error($sformatf("dispatch rate %0.3f below 8.0", dispatch_rate));
    end
    if (env.window_issues < 8 * window) begin
      env.error($sformatf("issue rate %0.3f below 8.0", issue_rate));
    end
    if (slot_to_entry > SLOT_TO_ENTRY_LIMIT) begin
      env.error($sformatf("slot register to entry written %0d cycles, limit %0d", slot_to_entry,
                          SLOT_TO_ENTRY_LIMIT));
    end
    if (wake_to_select > WAKE_TO_SELECT_LIMIT) begin
      env.error($sformatf("wakeup to select %0d cycles, limit %0d", wake_to_select, WAKE_TO_SELECT_LIMIT));
    end
    finish_run();
  endtask

  // ==========================================================================
  // random: classes, masks, thresholds, dependencies, tags, stalls
  // ==========================================================================

  task automatic random_class_mask(int cls);
    logic [7:0] mask;
    int         kind;
    kind = env.rng.range(0, 3);
    if (kind == 0) begin
      mask = 8'(1 << env.rng.below(QUEUES));
    end else if (kind == 1) begin
      mask = 8'(1 << env.rng.below(QUEUES)) | 8'(1 << env.rng.below(QUEUES));
    end else begin
      mask = env.rng.word();
      if (mask == 0) begin
        mask = 8'h81;
      end
    end
    set_class(cls, mask);
  endtask

  task automatic test_random();
    int classes [$];
    int pick;

    start_run();
    power_up_east();
    for (int cls = 0; cls < 24; cls++) begin
      random_class_mask(cls);
    end
    for (int q = 0; q < QUEUES; q++) begin
      if (env.rng.chance(40)) begin
        set_threshold(q, env.rng.range(0, QUEUE_ENTRIES - 4));
      end
    end
    env.cfg.enable = 1'b1;
    repeat (6) begin
      traffic_random_settings();
      for (int lane = 0; lane < 8; lane++) begin
        env.cfg.lane_classes[lane].delete();
        repeat (env.rng.range(1, 4)) begin
          env.cfg.lane_classes[lane].push_back(env.rng.range(0, 23));
        end
      end
      tick(env.rng.range(100, 250));
      pick = env.rng.range(0, 2);
      if (pick == 0) begin
        random_class_mask(env.rng.range(0, 23));
      end else if (pick == 1) begin
        set_threshold(env.rng.range(0, QUEUES - 1), env.rng.range(0, QUEUE_ENTRIES - 4));
      end else begin
        reg_check(ADDR_CLASS + 8'(env.rng.range(0, 23)));
      end
      tick(env.rng.range(50, 150));
    end
    for (int cls = 0; cls < 24; cls++) begin
      if (env.rng.chance(25)) begin
        reg_check(ADDR_CLASS + 8'(cls));
      end
    end
    finish_run();
  endtask

  // ==========================================================================
  // contention: single and two-queue classes, cuts and stalls
  // ==========================================================================

  task automatic test_contention();
    logic [31:0] value;

    start_run();
    power_up_east();
    set_class(40, 8'h02);
    set_class(41, 8'h30);
    set_class(42, 8'h44);
    set_class(43, 8'h01);
    set_class(44, 8'h80);
    set_class(45, 8'h0C);

    // One queue in lanes 0 to 2, all lanes valid every cycle
    for (int lane = 0; lane < 3; lane++) begin
      env.cfg.lane_classes[lane].delete();
      env.cfg.lane_classes[lane].push_back(40);
    end
    for (int lane = 3; lane < 8; lane++) begin
      env.cfg.lane_classes[lane].delete();
      env.cfg.lane_classes[lane].push_back(41);
      env.cfg.lane_classes[lane].push_back(42);
      env.cfg.lane_classes[lane].push_back(45);
    end
    env.cfg.valid_pct = 100;
    env.cfg.hold_pattern = 1'b1;
    env.cfg.unready_pct[0] = 30;
    env.cfg.unready_pct[1] = 10;
    env.cfg.delay_min = 1;
    env.cfg.delay_max = 25;
    env.cfg.enable = 1'b1;
    tick(400);
    check_stall_cnt("in contention, one queue in lanes 0 to 2", value);

    // Every lane on one or two queues, ops waiting long
    traffic_classes('{43, 41});
    env.cfg.unready_pct[0] = 60;
    env.cfg.delay_max = 60;
    tick(300);
    check_stall_cnt("in contention, every lane on one or two queues", value);

    // East single queue in lanes 0 to 2, bubbles, lanes shift after a stall
    for (int lane = 0; lane < 8; lane++) begin
      env.cfg.lane_classes[lane].delete();
      env.cfg.lane_classes[lane].push_back(lane < 3 ? 44 : 42);
    end
    env.cfg.valid_pct = 70;
    env.cfg.hold_pattern = 1'b0;
    env.cfg.unready_pct[0] = 20;
    env.cfg.delay_max = 20;
    tick(300);
    check_stall_cnt("in contention, east single queue with bubbles", value);

    // A threshold on the contended queue
    set_threshold(1, 10);
    traffic_classes('{40, 40, 41});
    env.cfg.valid_pct = 100;
    env.cfg.hold_pattern = 1'b1;
    env.cfg.unready_pct[0] = 50;
    env.cfg.dep_pct = 30;
    env.cfg.producer_pct = 40;
    tick(300);
    set_threshold(1, 0);
    finish_run();
  endtask

  // ==========================================================================
  // inflight: a tag at every offset around the transfer
  // ==========================================================================

  // One op to queue q, its tag presented at offset from the transfer cycle
  task automatic inflight_free(int queue, int offset, int tag, bit both);
    vagos_op op;
    int      presented;
    if (offset <= 0) begin
      env.cfg.present = 1'b0;
    end
    op = env.push_op(8 + queue, tag, both ? tag : -1);
    op.exact = 1'b1;
    if (offset < 0) begin
      tick(2);
      env.inject_tag(tag);
      tick(-offset);
      env.cfg.present = 1'b1;
    end else if (offset == 0) begin
      tick(2);
      if (disp_stall_o != 0) begin
        env.error("inflight: block stalls while idle");
      end
      env.cfg.present = 1'b1;
      env.inject_tag(tag);
    end else begin
      while (op.transfer < 0) begin
        tick(1);
      end
      while (cycle < op.transfer + offset) begin
        tick(1);
      end
      env.inject_tag(tag);
    end
    tick(1);
    presented = 0;
    while (op.transfer < 0 && presented < 20) begin
      tick(1);
      presented++;
    end
    if (op.transfer >= 0 && offset <= 0 && env.last_present[tag] - op.transfer != offset) begin
      env.error($sformatf("inflight: tag offset %0d intended, %0d presented", offset,
                          env.last_present[tag] - op.transfer));
    end
    wait_until_idle(60);
  endtask

  // An op stalled at the input behind a full FIFO; its tag comes a swept
  // number of cycles after the release, so before, in or after its transfer cycle
  task automatic inflight_stalled(int tag_delay);
    vagos_op test_op;
    int      blockers [$];
    int      tag;
    int      waited;

    // q0 full of waiting ops, then a ready q0 op that cannot enter
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      tag = TAG_MANUAL + i;
      blockers.push_back(tag);
      void'(env.push_op(8, tag));
    end
    void'(env.push_op(8));

    // Groups behind it until the FIFO is full
    waited = 0;
    while (!(disp_stall_o != 0 && env.rename_q.size() == 0) && waited < 200) begin
      if (env.rename_q.size() == 0) begin
        for (int i = 0; i < 8; i++) begin
          void'(env.push_op(9 + i % 7));
        end
      end
      tick(1);
      waited++;
    end
    test_op = env.push_op(12, TAG_MANUAL + 160);
    tick(4);
    if (test_op.stalled_at < 0) begin
      env.error("inflight: the op was not stalled at the input");
    end

    // Release the head, then the tag
    env.inject_tag(blockers[0]);
    tick(tag_delay);
    env.inject_tag(TAG_MANUAL + 160);
    waited = 0;
    while (test_op.transfer < 0 && waited < 200) begin
      tick(1);
      waited++;
    end
    for (int i = 1; i < blockers.size(); i++) begin
      env.inject_tag(blockers[i]);
    end
    wait_until_idle(300);
  endtask

  // An op stuck in the FIFO behind a blocked head, its tag while it waits there
  task automatic inflight_fifo(int tag_delay);
    vagos_op test_op;
    int      blockers [$];
    int      tag;

    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      tag = TAG_MANUAL + 32 + i;
      blockers.push_back(tag);
      void'(env.push_op(8, tag));
    end
    void'(env.push_op(8));
    test_op = env.push_op(13, TAG_MANUAL + 161);
    while (test_op.transfer < 0) begin
      tick(1);
    end
    tick(tag_delay);
    env.inject_tag(TAG_MANUAL + 161);
    tick(5);
    foreach (blockers[i]) begin
      env.inject_tag(blockers[i]);
      tick(1);
    end
    wait_until_idle(300);
  endtask

  task automatic test_inflight();
    int tag;
    int offset_low;
    int offset_high;
    vagos_op op;
    vagos_op other;

    start_run();
    power_up_east();
    for (int q = 0; q < QUEUES; q++) begin
      set_class(8 + q, 8'(1 << q));
    end
    env.cfg.noise_pct = 0;
    env.cfg.lane_mask = 8'hFF;

    // Free flow: offsets -6 to 14 from the transfer cycle, every queue
    for (int offset = -6; offset <= 14; offset++) begin
      tag = offset == 3 ? 0 : TAG_MANUAL + 70 + offset;
      inflight_free((offset + 8) % QUEUES, offset, tag, offset % 4 == 1);
    end

    // Two sources at different offsets, one tag in several lanes, a decoy with valid 0
    op = env.push_op(10, TAG_MANUAL + 90, TAG_MANUAL + 91);
    op.exact = 1'b1;
    while (op.transfer < 0) begin
      tick(1);
    end
    tick(2);
    env.inject_tag(TAG_MANUAL + 90);
    tick(5);
    env.inject_tag(TAG_MANUAL + 91);
    env.inject_tag(TAG_MANUAL + 91);
    env.inject_tag(TAG_MANUAL + 91);
    wait_until_idle(60);

    // Two dependents of one tag in one queue, both wake in one cycle
    op = env.push_op(11, TAG_MANUAL + 92);
    other = env.push_op(11, TAG_MANUAL + 92);
    op.exact = 1'b1;
    while (other.transfer < 0) begin
      tick(1);
    end
    tick(12);
    env.inject_tag(TAG_MANUAL + 92);
    wait_until_idle(60);

    // Stalled at the input
    for (int delay = 0; delay <= 20; delay++) begin
      inflight_stalled(delay);
    end

    // Waiting in the FIFO behind a blocked head
    for (int delay = 0; delay <= 4; delay++) begin
      inflight_fifo(delay * 3);
    end

    for (int offset = -6; offset <= 14; offset++) begin
      if (!env.offsets_seen.exists(offset)) begin
        env.error($sformatf("inflight: no tag at offset %0d from a transfer", offset));
      end
    end
    for (int offset = -3; offset <= 2; offset++) begin
      if (!env.offsets_stalled.exists(offset)) begin
        env.error($sformatf("inflight: no tag at offset %0d from the transfer of a stalled op", offset));
      end
    end
    $display("NOTE  stalled ops got tags at %0d offsets, from %0d to %0d", env.offsets_stalled.size(),
             env.offsets_stalled.first(offset_low) ? offset_low : 0, env.offsets_stalled.last(offset_high) ? offset_high : 0);
    finish_run();
  endtask

  // ==========================================================================
  // thresholds: full queues, thresholds 0, 3, QUEUE_ENTRIES - 1, 31
  // ==========================================================================

  // Fill queue q (class cls) to its threshold with waiting ops; the next must stay out
  task automatic threshold_fill(int queue, int cls, int threshold);
    vagos_op ops [$];
    int      tags [$];
    int      capacity;
    int      waited;

    set_threshold(queue, threshold);
    capacity = QUEUE_ENTRIES - threshold;
    for (int i = 0; i <= capacity; i++) begin
      tags.push_back(TAG_MANUAL + 100 + i);
      ops.push_back(env.push_op(cls, TAG_MANUAL + 100 + i));
    end
    waited = 0;
    while (ops[capacity].transfer < 0 && waited < 200) begin
      tick(1);
      waited++;
    end
    tick(30);

    // The op beyond the threshold is ready but must not enter
    env.inject_tag(tags[capacity]);
    tick(30);
    if (!env.outstanding.exists(ops[capacity].key())) begin
      env.error($sformatf("q%0d threshold %0d: op %0d entered a queue holding %0d ops", queue, threshold,
                          capacity, capacity));
    end

    // The last op inside issues as soon as its tag arrives
    ops[capacity - 1].exact = 1'b1;
    env.inject_tag(tags[capacity - 1]);
    tick(8);
    if (env.outstanding.exists(ops[capacity - 1].key())) begin
      env.error($sformatf("q%0d threshold %0d: op %0d, inside the queue, did not issue", queue, threshold,
                          capacity - 1));
    end

    // Credit returns and the held op follows; then the rest
    tick(20);
    if (env.outstanding.exists(ops[capacity].key())) begin
      env.error($sformatf("q%0d threshold %0d: op %0d did not enter after an entry freed", queue, threshold,
                          capacity));
    end
    for (int i = 0; i < capacity - 1; i++) begin
      env.inject_tag(tags[i]);
      if (i % 8 == 7) begin
        tick(1);
      end
    end
    wait_until_idle(200);
    set_threshold(queue, 0);
  endtask

  // Threshold 0, one free entry, pairs of single-queue ops for three cycles
  task automatic threshold_pairs(int queue, int cls);
    int tags [$];
    int waited;

    for (int i = 0; i < QUEUE_ENTRIES - 1; i++) begin
      tags.push_back(TAG_MANUAL + 130 + i);
      void'(env.push_op(cls, TAG_MANUAL + 130 + i));
    end
    tick(40);
    env.cfg.lane_mask = 8'h03;
    repeat (3) begin
      void'(env.push_op(cls));
      void'(env.push_op(cls));
    end
    waited = 0;
    while (env.rename_q.size() > 0 && waited < 100) begin
      tick(1);
      waited++;
    end
    tick(40);
    env.cfg.lane_mask = 8'hFF;
    foreach (tags[i]) begin
      env.inject_tag(tags[i]);
      tick(1);
    end
    wait_until_idle(200);
  endtask

  // Every queue full of waiting ops; a few shared tags wake many ops of a queue
  // at once, freed entries are refilled, so the age order covers many pairs
  task automatic fill_all(int round);
    int labels [$];
    int swap;
    int other;
    int base;
    int waited;
    vagos_op op;

    base = TAG_MANUAL + 240 + 4 * (round % 4);
    for (int q = 0; q < QUEUES; q++) begin
      for (int i = 0; i < QUEUE_ENTRIES; i++) begin
        labels.push_back(q);
      end
    end
    for (int i = labels.size() - 1; i > 0; i--) begin
      other = int'(env.rng.below(i + 1));
      swap = labels[i];
      labels[i] = labels[other];
      labels[other] = swap;
    end
    foreach (labels[i]) begin
      op = env.push_op(8 + labels[i], base + int'(env.rng.below(4)));
    end
    waited = 0;
    while (env.rename_q.size() > 0 && waited < 400) begin
      tick(1);
      waited++;
    end
    waited = 0;
    while (disp_stall_o != 0 && waited < 200) begin
      tick(1);
      waited++;
    end
    if (disp_stall_o != 0) begin
      env.error($sformatf("every queue full to QUEUE_ENTRIES: dispatch stalls (%0d ops outstanding)",
                          env.outstanding.size()));
    end
    tick(20);

    // Two tags, then refill the freed entries, then the rest
    env.inject_tag(base);
    tick(3);
    env.inject_tag(base + 1);
    tick(40);
    for (int i = 0; i < 8 * QUEUE_ENTRIES / 2; i++) begin
      op = env.push_op(8 + int'(env.rng.below(QUEUES)), base + 2 + int'(env.rng.below(2)));
    end
    tick(60);
    env.inject_tag(base + 2);
    env.inject_tag(base + 3);
    wait_until_idle(400);
  endtask

  // Every entry index written by each write port, in every queue at once.
  // Single ops fill entries 0 upward through port 0; then entries k - 1 and k
  // are emptied and refilled by a pair, port 0 taking k - 1 and port 1 k.
  // Entry i of every queue always holds an op waiting for tag TAG_MANUAL + i.
  task automatic entry_sweep();
    int waited;

    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      for (int q = 0; q < QUEUES; q++) begin
        void'(env.push_op(8 + q, TAG_MANUAL + i));
      end
    end
    waited = 0;
    while (env.rename_q.size() > 0 && waited < 200) begin
      tick(1);
      waited++;
    end
    tick(30);

    for (int k = 1; k < QUEUE_ENTRIES; k++) begin
      env.inject_tag(TAG_MANUAL + k - 1);
      env.inject_tag(TAG_MANUAL + k);
      tick(30);
      for (int q = 0; q < QUEUES; q++) begin
        void'(env.push_op(8 + q, TAG_MANUAL + k - 1));
        void'(env.push_op(8 + q, TAG_MANUAL + k));
      end
      waited = 0;
      while (env.rename_q.size() > 0 && waited < 100) begin
        tick(1);
        waited++;
      end
      tick(10);
    end
    if (env.rename_q.size() > 0) begin
      env.error($sformatf("entry sweep: %0d ops never entered a queue", env.rename_q.size()));
    end

    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      env.inject_tag(TAG_MANUAL + i);
      if (i % 8 == 7) begin
        tick(1);
      end
    end
    wait_until_idle(400);
  endtask

  task automatic test_thresholds();
    vagos_op op;
    logic [31:0] value;

    start_run();
    power_up_east();
    set_class(16, 8'h01);
    set_class(17, 8'h40);
    set_class(18, 8'h00);
    env.cfg.noise_pct = 0;

    for (int q = 0; q < QUEUES; q++) begin
      set_class(8 + q, 8'(1 << q));
    end
    for (int round = 0; round < 3; round++) begin
      fill_all(round);
    end
    entry_sweep();

    threshold_fill(0, 16, 0);
    threshold_fill(6, 17, 3);
    threshold_fill(0, 16, QUEUE_ENTRIES - 1);
    threshold_pairs(0, 16);
    threshold_pairs(6, 17);

    // Threshold 31: the class reaches no queue
    set_threshold(0, 31);
    op = env.push_op(16);
    tick(40);
    if (!env.outstanding.exists(op.key())) begin
      env.error("threshold 31: the op left its FIFO");
    end
    expect_err_stat(32'h0000_1001);
    reg_write(ADDR_ERR_STAT, 32'hFFFF_FFFE);
    expect_err_stat(32'h0000_1001);

    // Write 1 to clear while the op still finds no queue: set again
    reg_write(ADDR_ERR_STAT, 32'h1);
    tick(10);
    expect_err_stat(32'h0000_1001);
    set_threshold(0, QUEUE_ENTRIES);
    reg_write(ADDR_ERR_STAT, 32'h1);
    tick(10);
    expect_err_stat(32'h0000_1001);
    set_threshold(0, 0);
    wait_until_idle(60);
    reg_write(ADDR_ERR_STAT, 32'h1);
    expect_err_stat(32'h0);

    // A class with no queue at all; the first class is kept
    op = env.push_op(18);
    tick(30);
    expect_err_stat(32'h0000_1201);
    set_threshold(0, 31);
    void'(env.push_op(16));
    set_class(18, 8'h80);
    tick(30);
    expect_err_stat(32'h0000_1201);
    set_threshold(0, 0);
    wait_until_idle(60);
    reg_write(ADDR_ERR_STAT, 32'h1);
    expect_err_stat(32'h0);
    finish_run();
  endtask

  // ==========================================================================
  // regport: every register and unlisted addresses during dispatch
  // ==========================================================================

  // Edge figures of the handshake at the pins (Ports and Registers, section 8.2). A requester that
  // samples the pins at each rp_clk edge and answers just after it raises rp_req_i after edge E:
  // P0 = E + 1, the acknowledge rises at E + 4, the requester sees it at E + 5 and lowers rp_req_i,
  // Q0 = E + 6 and the acknowledge falls there; it sees 0 at E + 7 and raises the next request,
  // taken at E + 8 and acknowledged at E + 11. A requester that answers at falling edges raises the
  // next request just after Q0 = P0 + 4, before the core's done of the round trip has crossed
  // back: the front end holds it to P0 + 6 and acknowledges it at P0 + 9.
  task automatic rp_edge_figures();
    int e;
    int raised [2];
    int launch [2];
    int fall [2];
    int a;
    int step;
    int k;
    bit sampled;
    bit prev;

    if (rp_busy) begin
      env.error("two register accesses at once in the bench");
    end
    rp_busy = 1'b1;
    @(negedge rp_clk);
    while (rp_ack_o !== 1'b0 || rp_edge < rp_free_edge) begin
      @(negedge rp_clk);
    end
    @(posedge rp_clk);
    #0.1;
    e = rp_edge;
    rp_we_i = 1'b0;
    rp_addr_i = ADDR_CLASS + 8'(3);
    rp_wdata_i = '0;
    rp_req_i = 1'b1;
    raised = '{e, -1};
    launch = '{-1, -1};
    fall = '{-1, -1};
    prev = rp_ack_o;
    step = 0;
    k = 0;
    while (step < 4 && k < 40) begin
      @(posedge rp_clk);
      #0.1;
      k++;
      sampled = prev;
      if (rp_ack_o && !prev) begin
        launch[step / 2] = rp_edge;
      end
      if (!rp_ack_o && prev) begin
        fall[step / 2] = rp_edge;
      end
      prev = rp_ack_o;
      if ((step == 0 || step == 2) && sampled) begin
        rp_req_i = 1'b0;
        step++;
      end else if (step == 1 && !sampled) begin
        rp_req_i = 1'b1;
        raised[1] = rp_edge;
        step++;
      end else if (step == 3 && !sampled) begin
        step++;
      end
    end
    if (launch[0] != e + 4 || fall[0] != e + 6 || raised[1] != e + 7 || launch[1] != e + 11 || fall[1] != e + 13) begin
      env.error($sformatf("register port edges after E: acknowledge at E + %0d (4), fell at E + %0d (6), next raised after E + %0d (7), acknowledged at E + %0d (11), fell at E + %0d (13)",
                          launch[0] - e, fall[0] - e, raised[1] - e, launch[1] - e, fall[1] - e));
    end

    // Falling-edge requester: the next request raised just after Q0
    @(negedge rp_clk);
    rp_req_i = 1'b1;
    a = rp_edge + 4;
    do begin
      @(negedge rp_clk);
    end while (rp_ack_o !== 1'b1 && rp_edge < a + 10);
    if (rp_edge != a) begin
      env.error($sformatf("register port: acknowledge at P0 + %0d, expected P0 + 3", rp_edge - a + 3));
    end
    a = rp_edge;
    rp_req_i = 1'b0;
    @(negedge rp_clk);
    if (rp_ack_o !== 1'b0) begin
      env.error("register port: rp_ack_o still high after Q0");
    end
    rp_req_i = 1'b1;
    do begin
      @(negedge rp_clk);
    end while (rp_ack_o !== 1'b1 && rp_edge < a + 16);
    if (rp_edge != a + 6) begin
      env.error($sformatf("register port: a request raised just after Q0 = P0 + 4 acknowledged at P0 + %0d, expected P0 + 9",
                          rp_edge - a + 3));
    end
    if (rp_rdata_o !== env.expected_read(ADDR_CLASS + 8'(3))) begin
      env.error($sformatf("register port: CLASS[3] reads %h, expected %h", rp_rdata_o,
                          env.expected_read(ADDR_CLASS + 8'(3))));
    end
    env.note($sformatf("register port edges: raised after E, acknowledged at E + %0d, lowered after E + 5, fell at E + %0d, next raised after E + %0d, acknowledged at E + %0d; raised just after Q0 = P0 + 4, acknowledged at P0 + %0d",
                       launch[0] - e, fall[0] - e, raised[1] - e, launch[1] - e, rp_edge - a + 3));
    rp_req_i = 1'b0;
    @(negedge rp_clk);
    rp_busy = 1'b0;
  endtask

  task automatic test_regport();
    logic [31:0] value;
    logic [31:0] data;
    logic [7:0]  addr;
    logic [7:0]  unlisted [$];

    start_run();
    power_up_east();
    traffic_classes('{0, 1, 2, 3, 4, 5, 6, 7});
    env.cfg.unready_pct[0] = 40;
    env.cfg.valid_pct = 80;
    env.cfg.enable = 1'b1;

    // Every CLASS: a new value; traffic classes keep a queue
    for (int cls = 0; cls < CLASSES; cls++) begin
      data = env.rng.word();
      if (cls < 8) begin
        data[4 + cls % 4] = 1'b1;
      end
      reg_write(ADDR_CLASS + 8'(cls), data);
    end
    for (int cls = 0; cls < CLASSES; cls++) begin
      reg_check(ADDR_CLASS + 8'(cls));
    end

    // Thresholds: q4 to q7 stay reachable for the traffic classes
    for (int q = 0; q < QUEUES; q++) begin
      data = env.rng.word();
      if (q >= 4) begin
        data[4] = 1'b0;
      end
      reg_write(ADDR_THRESH + 8'(q), data);
      reg_check(ADDR_THRESH + 8'(q));
    end

    // PWR_CTRL east qen bits and unused bits; PWR_STAT read only
    reg_write(ADDR_PWR_CTRL, 32'hFFFF_FFFE);
    reg_check(ADDR_PWR_CTRL);
    reg_write(ADDR_PWR_STAT, 32'hFFFF_FFFF);
    read_pwr_stat(value);
    if (int'(value[7:4]) != STATE_RUN) begin
      env.error($sformatf("PWR_STAT %h after a write to it, expected state RUN", value));
    end

    // Edge figures of the handshake
    rp_edge_figures();

    // ERR_STAT: write 0 and write 1 with no error
    reg_write(ADDR_ERR_STAT, 32'hFFFF_FFFE);
    expect_err_stat(32'h0);
    reg_write(ADDR_ERR_STAT, 32'hFFFF_FFFF);
    expect_err_stat(32'h0);

    // STALL_CNT at 0x4B reads the count, and a write clears it; the stall is held by an op of
    // class 63, which reaches no queue, with the traffic queued behind it
    stall_hold_begin(63);
    env.cfg.enable = 1'b1;
    stall_cnt_clear_race("in the register port run", 32'hFFFF_FFFF);

    // Unlisted addresses (0x4C to 0xFF since STALL_CNT) read 0 and ignore writes. STALL_CNT counts
    // a cycle at a time meanwhile, so an address decoded as STALL_CNT would read the count, and a
    // write to it would clear the count read below. 0x4F, 0x5B, 0x6B and 0xCB are 0x4B with one bit
    // inverted.
    unlisted = '{8'h4C, 8'h4D, 8'h4F, 8'h50, 8'h55, 8'h5B, 8'h6B, 8'h7F, 8'h80, 8'hAA, 8'hC0, 8'hC8, 8'hCB,
                 8'hFE, 8'hFF};
    foreach (unlisted[i]) begin
      reg_write(unlisted[i], 32'hFFFF_FFFF);
      reg_read(unlisted[i], value);
      if (value !== 32'h0) begin
        env.error($sformatf("unlisted address %h reads %h", unlisted[i], value));
      end
    end
    check_stall_cnt("after writes to the unlisted addresses, the stall held", value);
    stall_hold_end(63, 8'hF0);
    for (int i = 0; i < 8; i++) begin
      reg_check(ADDR_CLASS + 8'(env.rng.below(CLASSES)));
    end
    reg_check(ADDR_THRESH + 8'(7));
    reg_check(ADDR_PWR_CTRL);

    // Reset in traffic: every register back to its reset value
    reset_pulse(RESET_NS);
    check_stall_cnt("at the first access after a reset in traffic", value);
    for (int cls = 0; cls < CLASSES; cls++) begin
      reg_check(ADDR_CLASS + 8'(cls));
    end
    for (int q = 0; q < QUEUES; q++) begin
      reg_check(ADDR_THRESH + 8'(q));
    end
    reg_check(ADDR_PWR_CTRL);
    expect_pwr_stat_reset();
    expect_err_stat(32'h0);
    power_up_east();

    // A CLASS write against running traffic of that class
    for (int i = 0; i < 4; i++) begin
      data = 32'(8'(1 << (4 + i)) | 8'(1 << i));
      reg_write(ADDR_CLASS + 8'(i), data);
      tick(20);
    end
    for (int q = 0; q < QUEUES; q++) begin
      set_threshold(q, 0);
    end
    finish_run();
  endtask

  // ==========================================================================
  // power: east power-down and power-up with west traffic at full rate
  // ==========================================================================

  // East ops waiting for tags keep DRAIN going
  task automatic hold_east_ops(int first_tag, int count);
    for (int i = 0; i < count; i++) begin
      void'(env.push_op(22, first_tag + i));
    end
    tick(30);
  endtask

  task automatic release_tags(int first_tag, int count);
    for (int i = 0; i < count; i++) begin
      env.inject_tag(first_tag + i);
    end
  endtask

  // 16 waiting ops in the one queue of class cls, woken 8, 4 and 4 at a time
  // in DRAIN (east) or WDRAIN (west queue); the clock must run until the last
  task automatic drain_levels(int cls, int first_tag, bit east, int queue);
    int left [3];
    left = '{8, 4, 0};
    for (int i = 0; i < 16; i++) begin
      void'(env.push_op(cls, first_tag + (i < 8 ? 0 : (i < 12 ? 1 : 2))));
    end
    tick(60);
    if (east) begin
      reg_write(ADDR_PWR_CTRL, env.pwr_ctrl_reg | 32'h1);
      wait_east_state(STATE_DRAIN, 1);
    end else begin
      reg_write(ADDR_PWR_CTRL, env.pwr_ctrl_reg & ~(32'h100 << queue));
      wait_queue_clock(queue, 1'b1, 1);
    end
    for (int step = 0; step < 3; step++) begin
      env.inject_tag(first_tag + step);
      tick(30);
      if (left[step] > 0) begin
        if (east) begin
          wait_east_state(STATE_DRAIN, 1);
        end else begin
          wait_queue_clock(queue, 1'b1, 1);
        end
      end
    end
    if (east) begin
      wait_east_state(STATE_OFF, 6);
    end else begin
      wait_queue_clock(queue, 1'b0, 6);
      reg_write(ADDR_PWR_CTRL, env.pwr_ctrl_reg | (32'h100 << queue));
      wait_queue_clock(queue, 1'b1, 2);
    end
  endtask

  // Reset in RUN with every east queue issuing: rst_n falls 4 + delay cycles after rename stops,
  // while each east queue still issues every cycle from its full queue. The group is powered up
  // again at once and then given one ready op a queue.
  task automatic east_issue_reset(int delay);
    vagos_op ops [$];
    int      issued [QUEUES];
    int      waited;

    power_up_east();
    traffic_classes('{22});
    env.cfg.unready_pct[0] = 0;
    env.cfg.unready_pct[1] = 0;
    env.cfg.enable = 1'b1;
    tick(80);

    // Ready ops fill the east queues; each issues every cycle up to the reset
    traffic_off();
    issued = env.issues_per_queue;
    tick(4 + delay);
    for (int q = 0; q < QUEUES; q++) begin
      if (EAST_QUEUES[q] && env.issues_per_queue[q] - issued[q] < 3 + delay) begin
        env.error($sformatf("east reset: q%0d issued %0d ops in the %0d cycles before the reset", q,
                            env.issues_per_queue[q] - issued[q], 4 + delay));
      end
    end
    fork
      reset_pulse_now(RESET_NS);
      begin
        tick(4);
        east_quiet = 1'b1;
      end
    join
    env.cfg.unready_pct[0] = 30;
    env.cfg.unready_pct[1] = 30;
    wait_until_idle(300);
    expect_pwr_stat_reset();
    set_class(24, 8'h04);
    set_class(25, 8'h08);
    set_class(26, 8'h40);
    set_class(27, 8'h80);
    power_up_east();
    tick(60);

    // First ops placed in the east queues since the reset
    for (int q = 0; q < 4; q++) begin
      ops.push_back(env.push_op(24 + q));
      ops[q].exact = 1'b1;
    end
    waited = 0;
    while (ops[0].transfer < 0 && waited < 20) begin
      tick(1);
      waited++;
    end
    east_quiet = 1'b0;
    env.note($sformatf("east issue ports checked idle for %0d cycles from A3 (reset at %0d) to the first op",
                       east_quiet_cycles, env.reset_fall));
    east_quiet_cycles = 0;
    wait_until_idle(60);
    foreach (ops[q]) begin
      if (ops[q].issued_at < 0) begin
        env.error($sformatf("east reset: the first op for class %0d after the power-up did not issue", 24 + q));
      end
    end
    set_class(20, 8'hFF);
    set_class(21, 8'h33);
    set_class(22, 8'hCC);
    set_class(23, 8'h0F);
    traffic_classes('{20, 21, 23});
    env.cfg.enable = 1'b1;
  endtask

  task automatic test_power();
    logic [31:0] value;
    vagos_op     op;

    start_run();
    set_class(20, 8'hFF);
    set_class(21, 8'h33);
    set_class(22, 8'hCC);
    set_class(23, 8'h0F);
    traffic_classes('{20, 21, 23});
    env.cfg.valid_pct = 100;
    env.cfg.unready_pct[0] = 30;
    env.cfg.enable = 1'b1;
    tick(150);

    // East-only op while OFF: no queue, then power-up lets it go
    traffic_off();
    wait_until_idle(300);
    op = env.push_op(22);
    tick(30);
    expect_err_stat(32'h0000_1601);

    // STALL_CNT counts with the east group off (func_swoff): the east-only op holds the stall
    stall_cnt_clear_race("with the east group off", 32'h0000_0000);
    env.cfg.enable = 1'b1;
    power_up_east();
    tick(40);
    reg_write(ADDR_ERR_STAT, 32'h1);
    expect_err_stat(32'h0);
    tick(100);

    // DRAIN held by waiting east ops; sw_off cleared during DRAIN
    hold_east_ops(TAG_MANUAL + 170, 6);
    reg_write(ADDR_PWR_CTRL, env.pwr_ctrl_reg | 32'h1);
    wait_east_state(STATE_DRAIN, 2);
    tick(30);
    wait_east_state(STATE_DRAIN, 1);
    reg_write(ADDR_PWR_CTRL, env.pwr_ctrl_reg & ~32'h1);
    wait_east_state(STATE_RUN, 1);
    tick(60);

    // Down again: release, STOP, CLAMP, HOLD, OFF
    reg_write(ADDR_PWR_CTRL, env.pwr_ctrl_reg | 32'h1);
    wait_east_state(STATE_DRAIN, 2);
    release_tags(TAG_MANUAL + 170, 6);
    wait_east_state(STATE_OFF, 10);
    tick(150);

    // DRAIN with 16, 8, 4 and 0 ops left in one east queue, the others empty:
    // the group stops only when that queue is empty
    set_class(24, 8'h04);
    set_class(25, 8'h08);
    set_class(26, 8'h40);
    set_class(27, 8'h80);
    power_up_east();
    for (int q = 0; q < 4; q++) begin
      drain_levels(24 + q, TAG_MANUAL + 200, 1'b1, 0);
      power_up_east();
    end

    // sw_off cleared at the end of DRAIN: the release swept against the write,
    // so that the write lands in DRAIN, STOP, CLAMP, HOLD or OFF
    for (int offset = 0; offset < 10; offset++) begin
      power_up_east();
      hold_east_ops(TAG_MANUAL + 180 + offset, 1);
      reg_write(ADDR_PWR_CTRL, env.pwr_ctrl_reg | 32'h1);
      fork
        reg_write(ADDR_PWR_CTRL, env.pwr_ctrl_reg & ~32'h1);
        begin
          tick(offset);
          release_tags(TAG_MANUAL + 180 + offset, 1);
        end
      join
      wait_east_state(STATE_RUN, 4);
      power_down_east();
    end

    // Reset in DRAIN: east back in OFF, west traffic on
    power_up_east();
    hold_east_ops(TAG_MANUAL + 190, 4);
    reg_write(ADDR_PWR_CTRL, env.pwr_ctrl_reg | 32'h1);
    wait_east_state(STATE_DRAIN, 2);
    reset_pulse(RESET_NS);
    release_tags(TAG_MANUAL + 190, 4);
    tick(10);
    expect_pwr_stat_reset();
    set_class(20, 8'hFF);
    set_class(21, 8'h33);
    set_class(22, 8'hCC);
    set_class(23, 8'h0F);
    tick(100);

    // Reset in RUN with ops in the east queues
    power_up_east();
    hold_east_ops(TAG_MANUAL + 195, 4);
    reset_pulse(RESET_NS);
    release_tags(TAG_MANUAL + 195, 4);
    tick(10);
    expect_pwr_stat_reset();
    set_class(20, 8'hFF);
    set_class(21, 8'h33);
    set_class(22, 8'hCC);
    set_class(23, 8'h0F);

    // Reset during the power-up sequence, swept against the request
    for (int i = 0; i < 5; i++) begin
      fork
        reg_write(ADDR_PWR_CTRL, env.pwr_ctrl_reg & ~32'h1);
        begin
          @(posedge rp_req_i);
          #(2.0 + 3.7 * i);
          reset_pulse(RESET_NS);
        end
      join
      tick(20);
      wait_east_state(env.pwr_ctrl_reg[0] ? STATE_OFF : STATE_RUN, 4);
      for (int cls = 20; cls < 24; cls++) begin
        reg_check(ADDR_CLASS + 8'(cls));
      end
      set_class(20, 8'hFF);
      set_class(21, 8'h33);
      set_class(22, 8'hCC);
      set_class(23, 8'h0F);
    end

    // Reset in RUN with every east queue issuing each cycle, so that the east tiles stop at A3
    // with a grant registered; swept over three cycles. VDD_SW stays on and the group is powered
    // up again at once. No east issue valid may show until an op placed in an east queue after
    // the power-up issues (Ports and Registers, sections 10.3 and 10.4); then one ready op for
    // each east queue issues contention-free.
    for (int i = 0; i < 3; i++) begin
      east_issue_reset(i);
    end

    // Reset while OFF
    if (env.pwr_ctrl_reg[0] == 1'b0) begin
      power_down_east();
    end
    reset_pulse(RESET_NS);
    tick(10);
    expect_pwr_stat_reset();
    set_class(20, 8'hFF);
    set_class(21, 8'h33);
    set_class(23, 8'h0F);
    tick(150);
    finish_run();
  endtask

  // ==========================================================================
  // reset: mid-traffic reset, access and dispatch right after it
  // ==========================================================================

  task automatic test_reset();
    logic [31:0] value;
    logic [31:0] held_count;

    start_run();
    power_up_east();
    traffic_classes('{0, 1, 2});
    env.cfg.valid_pct = 100;
    env.cfg.unready_pct[0] = 40;
    env.cfg.dep_pct = 20;
    env.cfg.producer_pct = 30;
    env.cfg.enable = 1'b1;
    set_class(1, 8'h0F);
    set_class(2, 8'hF0);
    tick(300);

    // Mid-traffic reset; a register access at the first rp_clk cycle after it
    reset_pulse(RESET_NS);
    reg_read(ADDR_CLASS + 8'(1), value);
    if (value !== 32'hFF) begin
      env.error($sformatf("CLASS[1] reads %h right after reset, expected ff", value));
    end
    reg_write(ADDR_CLASS + 8'(2), 32'h30);
    reg_check(ADDR_CLASS + 8'(2));
    expect_pwr_stat_reset();

    // Reads acknowledged between A3 and P3 carry their data: CLASS[9] at its reset value, and
    // PWR_STAT with the east group OFF and every west queue running (Ports and Registers, section
    // 8.5: ack 1, off 1, state 0, qrun 0x33)
    read_acked_in_reset(ADDR_CLASS + 8'(9), 32'h0000_00FF, "CLASS[9]");
    read_acked_in_reset(ADDR_PWR_STAT, 32'h0033_0003, "PWR_STAT");
    tick(200);
    power_up_east();
    tick(200);

    // rst_n pulsed while rp_req_i is high, swept across the access
    for (int i = 0; i < 6; i++) begin
      fork
        reg_write(ADDR_CLASS + 8'(5), 32'(8'h5A ^ 8'(i)));
        begin
          @(posedge rp_req_i);
          #(0.7 + 4.3 * i);
          reset_pulse(RESET_NS + 2.1 * i);
        end
      join
      reg_check(ADDR_CLASS + 8'(5));
      tick(60);
    end

    // Requests held across a reset of both domains: one not acknowledged before it, one
    // acknowledged with its fields changed after the acknowledge
    unacked_held_across_reset(RESET_BOTH, 8'(34), 32'h5C);
    acked_held_across_reset(RESET_BOTH, 1'b0, 0);
    acked_held_across_reset(RESET_BOTH, 1'b0, 12);

    // A read held across reset returns the value after reset
    set_threshold(3, 9);
    fork
      reg_read(ADDR_THRESH + 8'(3), value);
      begin
        @(posedge rp_req_i);
        #1.1;
        reset_pulse(RESET_NS);
      end
    join
    if (value !== (rp_acked_in_reset ? 32'h9 : 32'h0)) begin
      env.error($sformatf("THRESH[3] read across reset returns %h, acknowledged %s reset", value,
                          rp_acked_in_reset ? "in" : "after"));
    end
    tick(100);

    // A STALL_CNT read held across a reset, with the stall held up to it. The bench cannot place
    // its access edge, so the check is bounded; performed after the reset it reads 0 (no stall
    // follows R4), acknowledged in the reset it reads the count from before it.
    stall_hold_begin(60);
    fork
      check_stall_cnt("held across a reset", value);
      begin
        @(posedge rp_req_i);
        #1.1;
        reset_pulse(RESET_NS);
      end
    join
    if (rp_acked_in_reset ? value == 32'h0 : value !== 32'h0) begin
      env.error($sformatf("STALL_CNT read across reset returns %0d, acknowledged %s reset", value,
                          rp_acked_in_reset ? "in" : "after"));
    end
    env.cfg.enable = 1'b1;
    tick(100);

    // Each domain reset alone in traffic, with an access in the first cycle after it. STALL_CNT
    // counts up to the reset of the core domain alone and reads 0 at the first access after it
    // (Ports and Registers, section 10.6); a reset of the register port alone keeps the count.
    stall_hold_begin(61);
    stall_cnt_clear_race("before a reset of the core domain alone", env.rng.word() & ~32'h1);
    core_reset_alone();
    acked_held_across_reset(RESET_CORE, 1'b0, 1);
    acked_held_across_reset(RESET_CORE, 1'b0, 12);
    acked_held_across_reset(RESET_CORE, 1'b1, 12);
    stall_hold_begin(62);
    check_stall_cnt("before a reset of the register port alone", held_count);
    port_reset_alone();
    port_reset_caught(2, 0.005);
    port_reset_caught(1, 0.005);
    port_reset_caught(2, 0.417);
    port_reset_caught(1, 0.417);
    acked_held_across_reset(RESET_PORT, 1'b0, 0);
    acked_held_across_reset(RESET_PORT, 1'b0, 12);
    unacked_held_across_reset(RESET_PORT, 8'(35), 32'h3A);
    check_stall_cnt("after a reset of the register port alone", value);
    if (value <= held_count) begin
      env.error($sformatf("STALL_CNT reads %0d after a reset of the register port alone, %0d before it, with the stall held",
                          value, held_count));
    end
    stall_hold_end(62, 8'h01);
    env.cfg.enable = 1'b1;
    east_reset_alone();
    finish_run();
  endtask

  // ==========================================================================
  // One domain alone (Ports and Registers, section 10.1)
  // ==========================================================================

  // Core domain alone: rp_clk stops just after C1 of a PWR_CTRL write of 0x0000_0001, taken by the
  // front end and not yet acknowledged, and rst_n is low for 3 ns. The core performs the write at
  // C3 and, as it was not acknowledged, again at R5 on the reset values; it is acknowledged once
  // after rp_clk restarts (Ports and Registers, section 10.6). The second performance masks west queues
  // from the D1 cycle after R6. Two ready ops held valid through
  // the reset transfer at R5; their D1 cycle comes before that mask, so both go to west queues
  // and the first issues at R13, contention-free. rp_clk restarts 12 clk cycles after rst_n rises.
  task automatic core_reset_alone();
    vagos_op op;
    int      waited;
    int      c1;

    traffic_off();
    waited = 0;
    while (env.rename_q.size() > 0 && waited < 100) begin
      tick(1);
      waited++;
    end
    fork
      reg_write(ADDR_PWR_CTRL, 32'h0000_0001);
      begin
        wait_c1(c1);
        rp_clk_run = 1'b0;
        rp_pred = 1'b0;
        tick(4);
        reset_pulse(CORE_ALONE_NS);
        op = env.push_op(0);
        op.exact = 1'b1;
        void'(env.push_op(0));
        tick(12);
        rp_clk_run = 1'b1;
      end
    join
    if (op.issued_at < 0) begin
      env.error("ops held through a reset of the core domain alone did not issue by R13");
    end

    // First access at once: STALL_CNT 0, every queue back as after reset
    expect_stall_cnt_zero("at the first access after a reset of the core domain alone");
    reg_write(ADDR_PWR_CTRL, PWR_CTRL_RESET);
    reg_check(ADDR_PWR_CTRL);
    expect_pwr_stat_reset();
    expect_err_stat(32'h0);
    env.cfg.enable = 1'b1;
    tick(100);
  endtask

  // Register port alone: a read of CLASS[6] is acknowledged and clk stops 50 ps after the
  // acknowledge's edge, before any core edge sees the request flop fall, so the core holds done.
  // The acknowledge falls at Q0 all the same. rst_n is low for 20 ns between rp_clk edges. The
  // flush after the reset waits for the core's done to fall, and a write raised for Q3 waits behind
  // it until clk runs; it is performed once and acknowledged, not acknowledged on the old done.
  task automatic port_reset_alone();
    int waited;

    set_class(6, 8'h3C);
    set_class(7, 8'h5A);
    rp_busy = 1'b1;
    @(negedge rp_clk);
    rp_we_i = 1'b0;
    rp_addr_i = ADDR_CLASS + 8'(6);
    rp_wdata_i = '0;
    rp_req_i = 1'b1;
    waited = 0;
    do begin
      @(posedge rp_clk);
      #0.05;
      waited++;
    end while (rp_ack_o !== 1'b1 && waited < RP_TIMEOUT);
    clk_run = 1'b0;
    rp_pred = 1'b0;
    if (rp_ack_o !== 1'b1 || rp_rdata_o !== 32'h3C) begin
      env.error($sformatf("CLASS[6] read before the port reset: ack %b rdata %h", rp_ack_o, rp_rdata_o));
    end
    @(negedge rp_clk);
    rp_req_i = 1'b0;
    @(negedge rp_clk);
    if (rp_ack_o !== 1'b0) begin
      env.error("rp_ack_o still high at the edge after Q0 with clk stopped; it falls at Q0 whatever the core holds");
    end
    repeat (2) begin
      @(negedge rp_clk);
    end
    rp_busy = 1'b0;

    // At an rp_clk falling edge, 2.5 ns from every rising edge
    port_alone = 1'b1;
    rst_n = 1'b0;
    #(PORT_ALONE_NS);
    rst_n = 1'b1;
    fork
      reg_write(ADDR_CLASS + 8'(7), 32'h66);
      begin
        repeat (12) begin
          @(posedge rp_clk);
        end
        if (rp_ack_o !== 1'b0) begin
          env.error("rp_ack_o high after a reset of the register port alone, with clk stopped");
        end
        #0.3;
        clk_run = 1'b1;
      end
    join
    port_alone = 1'b0;
    reg_check(ADDR_CLASS + 8'(7));
    reg_check(ADDR_CLASS + 8'(6));
    reg_check(ADDR_PWR_CTRL);
    tick(60);
  endtask

  // ==========================================================================
  // Register port across resets (Ports and Registers, sections 10.5 and 10.6)
  // ==========================================================================

  localparam int RESET_BOTH = 0;   // both domains, both clocks running
  localparam int RESET_CORE = 1;   // the core domain alone, rp_clk stopped
  localparam int RESET_PORT = 2;   // the register port alone, clk stopped

  function automatic string reset_kind_name(int kind);
    if (kind == RESET_BOTH) begin
      return "both domains";
    end
    if (kind == RESET_CORE) begin
      return "the core domain alone";
    end
    return "the register port alone";
  endfunction

  // A requester that keeps rp_req_i high after the acknowledge: raised at an rp_clk falling edge,
  // returns at the falling edge after the acknowledge's edge with rp_req_i still high
  task automatic rp_raise_hold(input bit we, input logic [7:0] addr, input logic [31:0] wdata,
                               output logic [31:0] rdata);
    int waited;
    if (rp_busy) begin
      env.error("two register accesses at once in the bench");
    end
    rp_busy = 1'b1;
    @(negedge rp_clk);
    while (rp_ack_o !== 1'b0) begin
      @(negedge rp_clk);
    end
    rp_we_i = we;
    rp_addr_i = addr;
    rp_wdata_i = wdata;
    rp_req_i = 1'b1;
    rp_last_raise = rp_edge;
    waited = 0;
    do begin
      @(negedge rp_clk);
      waited++;
    end while (rp_ack_o !== 1'b1 && waited < RP_TIMEOUT);
    rdata = rp_rdata_o;
    rp_last_ack = rp_edge;
    if (rp_ack_o !== 1'b1) begin
      env.error($sformatf("register access %h held by the requester: no rp_ack_o after %0d rp_clk cycles", addr,
                          RP_TIMEOUT));
    end
  endtask

  // Waits at rp_clk falling edges until the front end is out of reset, its free edge is known and a
  // request raised now is taken at the next edge
  task automatic rp_wait_idle();
    while (!(rst_n && rp_high_edges >= 3 && rp_pred && rp_ack_o === 1'b0 && rp_edge + 1 >= rp_free_edge)) begin
      @(negedge rp_clk);
    end
  endtask

  // A read acknowledged between A3 and P3 of a reset of both domains: taken at P0 and performed at
  // C3 before P0 + 1; rst_n falls in the first clk cycle after P0 + 1 and stays low 20 ns, so the
  // core is reset at A3 before P0 + 2 and the front end at P3 = P0 + 4. The acknowledge rises at
  // P0 + 3 with the data read at C3, which the core's reset must not clear (Ports and Registers,
  // section 10.5).
  task automatic read_acked_in_reset(logic [7:0] addr, logic [31:0] expected, string name);
    int          errors;
    logic [31:0] value;
    int          c1;
    int          p0;
    errors = env.errors;
    rp_wait_idle();
    fork
      reg_read(addr, value);
      begin
        wait_c1(c1);
        p0 = rp_edge;
        @(posedge rp_clk);
        @(posedge clk);
        #0.05;
        reset_pulse_now(20.0);
      end
    join
    if (!rp_acked_in_reset || rp_last_ack != p0 + 3) begin
      env.error($sformatf("bench: the read of %s was acknowledged at rp_clk edge %0d (P0 = %0d), %s rst_n low",
                          name, rp_last_ack, p0, rp_acked_in_reset ? "with" : "without"));
    end else if (value !== expected) begin
      env.error($sformatf("read of %s acknowledged between A3 and P3 of a reset: rp_rdata_o %h, expected %h", name,
                          value, expected));
    end
    if (env.errors == errors) begin
      env.note($sformatf("read of %s acknowledged at P0 + %0d between A3 and P3 of a reset, data %h", name,
                         rp_last_ack - p0, value));
    end
  endtask

  // An acknowledged request held across a reset of each kind, its fields changed after the
  // acknowledge (Ports and Registers, sections 10.5 and 10.6). A write of 0x43 to CLASS[16] (or, for
  // read = 1, a read of CLASS[16] holding 0x43) is acknowledged; the fields then change to a write
  // of 0x16 to CLASS[33] while rp_req_i stays high through the reset and for hold more rp_clk
  // falling edges after Q3 (after the restart of rp_clk for the core domain alone). With clk stopped
  // for the register port alone, clk restarts between Q1 and Q3, so that a request taken again at
  // Q3 would be performed at once. No second access may be performed and no second acknowledge
  // given: CLASS[33] keeps its value, CLASS[16] reads its reset value after a reset of the core
  // domain (the write is not performed again) and 0x43 after a reset of the register port alone.
  // After a reset of the core domain alone the acknowledge and the read data stay on the pins
  // while rp_req_i is held, and fall at Q0. rp_req_i then falls and a read of CLASS[16] follows at
  // the next falling edge, then one of CLASS[33]; each acknowledge carries its read's data.
  task automatic acked_held_across_reset(int kind, bit read, int hold);
    logic [31:0] value;
    logic [31:0] held;
    logic [31:0] expected;
    string       what;
    int          first_ack;
    int          errors;

    errors = env.errors;
    what = $sformatf("write of CLASS[16] acknowledged and held across a reset of %s to %0d edges after it",
                     reset_kind_name(kind), hold);
    if (read) begin
      what = $sformatf("read of CLASS[16] acknowledged and held across a reset of %s to %0d edges after it",
                       reset_kind_name(kind), hold);
    end
    set_class(33, 8'hA5);
    if (read) begin
      set_class(16, 8'h43);
      rp_raise_hold(1'b0, ADDR_CLASS + 8'(16), 32'h0, held);
      if (held !== 32'h43) begin
        env.error($sformatf("%s: rp_rdata_o %h at the acknowledge, expected 43", what, held));
      end
    end else begin
      env.write_begin(ADDR_CLASS + 8'(16), 32'h43);
      rp_raise_hold(1'b1, ADDR_CLASS + 8'(16), 32'h43, held);
      env.write_end(ADDR_CLASS + 8'(16), 32'h43, 1'b0);
    end
    first_ack = rp_last_ack;

    // Fields changed at the next falling edge, rp_req_i high
    @(negedge rp_clk);
    rp_we_i = 1'b1;
    rp_addr_i = ADDR_CLASS + 8'(33);
    rp_wdata_i = 32'h16;
    repeat (2) begin
      @(negedge rp_clk);
    end
    case (kind)
      RESET_BOTH: begin
        reset_pulse(RESET_NS);
      end
      RESET_CORE: begin
        rp_clk_run = 1'b0;
        rp_pred = 1'b0;
        tick(4);
        reset_pulse(CORE_ALONE_NS);
        tick(12);
        rp_clk_run = 1'b1;
      end
      default: begin
        clk_run = 1'b0;
        rp_pred = 1'b0;
        @(negedge rp_clk);
        port_alone = 1'b1;
        rst_n = 1'b0;
        #(PORT_ALONE_NS);
        rst_n = 1'b1;
        @(negedge rp_clk);
        clk_run = 1'b1;
      end
    endcase
    if (kind != RESET_CORE) begin
      while (!rp_q3_seen) begin
        @(negedge rp_clk);
      end
    end

    // Held hold more rp_clk edges
    for (int edge_count = 0; edge_count < hold; edge_count++) begin
      @(negedge rp_clk);
      if (kind == RESET_CORE && (rp_ack_o !== 1'b1 || rp_rdata_o !== held)) begin
        env.error($sformatf("%s: rp_ack_o %b rp_rdata_o %h at rp_clk edge %0d with rp_req_i held, expected 1 and %h",
                            what, rp_ack_o, rp_rdata_o, rp_edge, held));
        break;
      end
      if (kind != RESET_CORE && rp_ack_o !== 1'b0) begin
        env.error($sformatf("%s: rp_ack_o %b rp_rdata_o %h at rp_clk edge %0d with rp_req_i held, expected 0 (no second acknowledge)",
                            what, rp_ack_o, rp_rdata_o, rp_edge));
        break;
      end
    end
    rp_req_i = 1'b0;
    rp_we_i = 1'b0;
    rp_addr_i = '0;
    rp_wdata_i = '0;
    if (kind == RESET_CORE) begin
      @(negedge rp_clk);
      if (rp_ack_o !== 1'b0) begin
        env.error($sformatf("%s: rp_ack_o still high at the edge after Q0", what));
      end
    end
    rp_busy = 1'b0;

    // A read of each register at once: rp_access raises its request at the next falling edge and
    // checks that the acknowledge falls at Q0
    expected = kind == RESET_PORT ? 32'h43 : 32'hFF;
    reg_read(ADDR_CLASS + 8'(16), value);
    if (value !== expected || value !== env.expected_read(ADDR_CLASS + 8'(16))) begin
      env.error($sformatf("%s: CLASS[16] reads %h after it, expected %h", what, value, expected));
    end
    expected = kind == RESET_PORT ? 32'hA5 : 32'hFF;
    reg_read(ADDR_CLASS + 8'(33), value);
    port_alone = 1'b0;
    if (value !== expected || value !== env.expected_read(ADDR_CLASS + 8'(33))) begin
      env.error($sformatf("%s: CLASS[33] reads %h after it, expected %h (the fields changed after the acknowledge were written)",
                          what, value, expected));
    end
    if (env.errors == errors) begin
      env.note($sformatf("%s: acknowledged once at rp_clk edge %0d, no access performed for the held request",
                         what, first_ack));
    end
  endtask

  // A write not acknowledged before a reset, held across it, is performed once after it and
  // acknowledged once (Ports and Registers, sections 10.5 and 10.6).
  // Both domains: rst_n falls in the first clk cycle after C1, so the core performs the write at C3
  // before its reset at A3, and the front end is reset at P3 = P0 + 3, the edge of the acknowledge,
  // so no acknowledge is given. The write is performed again on the reset values after the flush
  // and acknowledged at Q3 + 9 (rp_access).
  // Register port alone: clk stops just after C3, with the write performed and the core's done
  // high, and rst_n falls 0.1 ns later, before P0 + 1, so P3 = P0 + 3 again. The flush waits for
  // clk and the core's done to fall; the write is then performed a second time and acknowledged.
  task automatic unacked_held_across_reset(int kind, logic [7:0] cls, logic [31:0] data);
    int c1;
    int errors;
    errors = env.errors;
    rp_wait_idle();
    fork
      reg_write(ADDR_CLASS + cls, data);
      begin
        wait_c1(c1);
        if (kind == RESET_BOTH) begin
          reset_pulse_now(RESET_NS);
        end else begin
          tick(2);
          clk_run = 1'b0;
          rp_pred = 1'b0;
          #0.1;
          port_alone = 1'b1;
          rst_n = 1'b0;
          #(PORT_ALONE_NS);
          rst_n = 1'b1;
          repeat (8) begin
            @(negedge rp_clk);
          end
          clk_run = 1'b1;
        end
      end
    join
    port_alone = 1'b0;
    if (rp_acked_in_reset || rp_last_ack < rp_q3_edge) begin
      env.error($sformatf("bench: the write to CLASS[%0d] was acknowledged before the reset of %s", cls,
                          reset_kind_name(kind)));
    end
    reg_check(ADDR_CLASS + cls);
    if (env.errors == errors) begin
      env.note($sformatf("write to CLASS[%0d] held across a reset of %s, not acknowledged before it: performed after it and acknowledged once",
                         cls, reset_kind_name(kind)));
    end
  endtask

  // A STALL_CNT read caught by the core's request synchroniser before clk stops (stages = 1: the
  // first stage high; stages = 2: both), held across a reset of the register port alone, with clk
  // back restart_ns after Q3 (an odd number of ps, see the clocks) and the block stalling every
  // cycle. The flush drains the stale synchroniser on the reset fields; the read is taken at
  // Q3 + 6, performed at its own C3 = C1 + 2 and acknowledged at Q3 + 9, with the count after
  // C3 - 1 by the bench's reference (Ports and Registers, sections 8.7 and 10.6). The count at the
  // first core edge after the restart differs.
  task automatic port_reset_caught(int stages, real restart_ns);
    logic [31:0] value;
    string       what;
    int          take;
    int          q3;
    int          c1;
    int          c3;
    int          count;
    int          waited;
    int          errors;

    what = $sformatf("STALL_CNT read caught by both stages of the core's synchroniser, clk back %0.3f ns after Q3 of a reset of the register port alone",
                     restart_ns);
    if (stages == 1) begin
      what = $sformatf("STALL_CNT read caught by the first stage of the core's synchroniser, clk back %0.3f ns after Q3 of a reset of the register port alone",
                       restart_ns);
    end
    if (rp_busy) begin
      env.error("two register accesses at once in the bench");
    end
    errors = env.errors;
    rp_busy = 1'b1;
    @(negedge rp_clk);
    rp_wait_idle();
    take = rp_edge + 1;
    rp_we_i = 1'b0;
    rp_addr_i = ADDR_STALL_CNT;
    rp_wdata_i = '0;
    rp_req_i = 1'b1;
    wait_rp_edge(take);
    repeat (stages) begin
      @(posedge clk);
    end
    #0.05;
    clk_parked = 1'b1;
    rp_pred = 1'b0;

    @(negedge rp_clk);
    port_alone = 1'b1;
    rst_n = 1'b0;
    #(PORT_ALONE_NS);
    rst_n = 1'b1;
    do begin
      @(posedge rp_clk);
    end while (!(rst_n && rp_high_edges == 2));
    #(restart_ns);
    q3 = rp_edge;
    clk_parked = 1'b0;

    waited = 0;
    do begin
      @(negedge rp_clk);
      waited++;
    end while (rp_ack_o !== 1'b1 && waited < RP_TIMEOUT);
    value = rp_rdata_o;
    rp_last_ack = rp_edge;
    rp_req_i = 1'b0;
    @(negedge rp_clk);
    if (rp_ack_o !== 1'b0) begin
      env.error($sformatf("%s: rp_ack_o still high at the edge after Q0", what));
    end
    port_alone = 1'b0;
    rp_busy = 1'b0;

    if (rp_last_ack != q3 + 9) begin
      env.error($sformatf("%s: rp_ack_o %0d edges after Q3, expected 9", what, rp_last_ack - q3));
    end
    while (rp_edge < q3 + 7) begin
      @(posedge rp_clk);
      #0.01;
    end
    c1 = rp_cycle_at[q3 + 6] + 1;
    c3 = c1 + 2;
    count = sc_count_after(c3 - 1);
    if (sc_stalls_between(rp_cycle_at[take] - 3, c3 - 3) != c3 - rp_cycle_at[take] + 1) begin
      env.error($sformatf("bench: the stall was not held from cycle %0d to %0d %s", rp_cycle_at[take] - 3, c3 - 3,
                          what));
    end
    if (value !== 32'(count)) begin
      env.error($sformatf("%s: STALL_CNT reads %0d, expected %0d, the count at C3 = %0d of the request taken at Q3 + 6 (%0d at the first core edge after the restart)",
                          what, value, count, c3, sc_count_after(rp_cycle_at[q3])));
    end
    sc_last_value = value;
    sc_last_events = sc_zero_edge.size();
    if (env.errors == errors) begin
      env.note($sformatf("%s: acknowledged at Q3 + %0d, STALL_CNT %0d, the count at C3 = %0d", what,
                         rp_last_ack - q3, value, c3));
    end
  endtask

  // East tiles' reset at power-up, the east group alone: an op of an east-only class waits at
  // the FIFO head while west ops issue. The PWR_CTRL write is performed at C3, two clk edges
  // after C1, the first clk edge after the rp_clk edge that takes the request. RUN follows at
  // C3 + 10. The op's group is matched again every 4 cycles, so its first D1 cycle after RUN
  // ends at C3 + 11 to C3 + 14, and it issues at C3 + 18 to C3 + 21 (Ports and Registers,
  // section 10.6). Its issue cycle is therefore exact: the one in that window that lies
  // 9 + 4k cycles after its transfer. One power-up alone can hide a shorter sequence behind the
  // 4-cycle rematch, so the power-up repeats, each time one clk cycle later against the rp_clk
  // edges, until the window has been met at all four of its cycles.
  task automatic east_reset_alone();
    vagos_op op;
    int      c1;
    int      waited;
    int      phase;
    int      expected;
    bit      seen [4];
    int      phases;
    int      tries;

    set_class(9, 8'hCC);
    traffic_off();
    phases = 0;
    tries = 0;
    while (phases < 4 && tries < 16) begin
      if (tries > 0) begin
        power_down_east();
      end
      waited = 0;
      while (env.rename_q.size() > 0 && waited < 100) begin
        tick(1);
        waited++;
      end
      // Moves the op's transfer one cycle later against the rp_clk edges at each try
      tick(tries);
      op = env.push_op(9);
      tick(20);
      expect_err_stat(32'h0000_0901);
      c1 = -1;
      fork
        power_up_east();
        wait_c1(c1);
      join
      tick(10);
      phase = ((op.transfer + ISSUE_AFTER_TRANSFER - (c1 + 20)) % 4 + 4) % 4;
      expected = c1 + 20 + phase;
      if (op.transfer < 0 || c1 < 0) begin
        env.error("bench: east power-up with the op's transfer or C1 unknown");
      end else if (op.issued_at != expected) begin
        env.error($sformatf("east-only op issued at cycle %0d after power-up, expected %0d (C3 + %0d, in C3 + 18 to 21 and 9 + 4k after its transfer at %0d)",
                            op.issued_at, expected, 18 + phase, op.transfer));
      end else begin
        env.note($sformatf("east power-up with the write performed at C3 = %0d: east-only op issued at C3 + %0d, %0d cycles after its transfer",
                           c1 + 2, 18 + phase, op.issued_at - op.transfer));
      end
      if (!seen[phase]) begin
        seen[phase] = 1'b1;
        phases++;
      end
      reg_write(ADDR_ERR_STAT, 32'h1);
      expect_err_stat(32'h0);
      tries++;
    end
    if (phases < 4) begin
      env.error($sformatf("bench: east power-up sweep met %0d of the 4 issue cycles in C3 + 18 to 21 in %0d tries",
                          phases, tries));
    end
    env.cfg.enable = 1'b1;
    tick(100);
  endtask

  // ==========================================================================
  // stall_reset: valid held through reset and its release
  // ==========================================================================

  task automatic test_stall_reset();
    int          tags [$];
    logic [31:0] value;

    // The long stall holds about 65,800 cycles and the run takes about 67,600
    watchdog_cycles = 80000;
    start_run();

    // STALL_CNT past 2^16 in one stall from the run's start, class 63 back to its reset mask
    stall_cnt_long_hold(63, 8'hFF);

    set_class(30, 8'h01);
    traffic_classes('{0});
    env.cfg.valid_pct = 100;
    env.cfg.hold_pattern = 1'b1;
    env.cfg.unready_pct[0] = 20;
    env.cfg.enable = 1'b1;
    tick(100);

    // Flowing
    for (int i = 0; i < 3; i++) begin
      reset_pulse(RESET_NS + 1.3 * i);
      tick(80 + 7 * i);
    end

    // Stalled: q0 full of waiting ops and a q0 op at the head
    traffic_off();
    wait_until_idle(300);
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      tags.push_back(TAG_MANUAL + 200 + i);
      void'(env.push_op(30, TAG_MANUAL + 200 + i));
    end
    void'(env.push_op(30));
    env.cfg.enable = 1'b1;
    while (disp_stall_o == 0) begin
      tick(1);
    end
    tick(5);
    check_stall_cnt("with q0 full and the FIFO stalled", value);

    // STALL_CNT is 0 at the first access after the reset; rename stops for it, so that no stall
    // follows R4 before the read
    traffic_off();
    reset_pulse(RESET_NS);
    expect_stall_cnt_zero("at the first access after a reset in a stall");
    env.cfg.enable = 1'b1;
    foreach (tags[i]) begin
      env.inject_tag(tags[i]);
    end
    tick(150);

    // Reset in the cycles around the stall's release
    for (int i = 0; i < 4; i++) begin
      traffic_classes('{30});
      tick(30);
      traffic_classes('{0});
      reset_pulse(RESET_NS);
      tick(40 + i);
    end
    finish_run();
  endtask

  // ==========================================================================
  // clock_enable: one west queue stopped while the others run
  // ==========================================================================

  task automatic wait_queue_clock(int queue, bit running, int reads);
    logic [31:0] value;
    int          count;
    count = 0;
    do begin
      read_pwr_stat(value);
      count++;
    end while (value[16 + queue] != running && count < reads);
    if (value[16 + queue] != running) begin
      env.error($sformatf("q%0d clock %s after %0d reads", queue, running ? "stopped" : "running", count));
    end
  endtask

  // A drain request repeated on q0: qen cleared with three waiting ops in q0, set again during
  // WDRAIN, cleared again. Each clear masks q0, so the q0-or-q1 traffic goes to q1 alone; the set
  // during WDRAIN unmasks q0 at once; the clock runs until the last waiting op has issued and
  // then stops (Ports and Registers, sections 9.4 and 9.5).
  task automatic west_drain_repeat();
    int issued [QUEUES];

    traffic_off();
    wait_until_idle(100);
    for (int i = 0; i < 3; i++) begin
      void'(env.push_op(40, TAG_MANUAL + 236 + i));
    end
    traffic_classes('{26});
    env.cfg.valid_pct = 50;
    env.cfg.unready_pct[0] = 0;
    env.cfg.unready_pct[1] = 0;
    env.cfg.enable = 1'b1;
    tick(40);

    for (int round = 0; round < 2; round++) begin
      reg_write(ADDR_PWR_CTRL, env.pwr_ctrl_reg & ~32'h100);
      tick(20);
      issued = env.issues_per_queue;
      tick(60);
      if (env.issues_per_queue[0] != issued[0]) begin
        env.error($sformatf("drain %0d of q0: q0 issued while masked, holding only waiting ops", round + 1));
      end
      if (env.issues_per_queue[1] == issued[1]) begin
        env.error($sformatf("drain %0d of q0: q1 idle while q0 was masked", round + 1));
      end
      wait_queue_clock(0, 1'b1, 1);
      if (round == 0) begin
        // Set again while WDRAIN still waits for the three ops: RUN, q0 takes traffic at once
        reg_write(ADDR_PWR_CTRL, env.pwr_ctrl_reg | 32'h100);
        issued = env.issues_per_queue;
        tick(60);
        if (env.issues_per_queue[0] == issued[0]) begin
          env.error("q0 took no traffic after qen was set again during WDRAIN");
        end
      end
    end

    // Second drain: the clock runs until the last waiting op issues, then stops
    traffic_off();
    for (int i = 0; i < 3; i++) begin
      env.inject_tag(TAG_MANUAL + 236 + i);
      tick(30);
      if (i < 2) begin
        wait_queue_clock(0, 1'b1, 1);
      end
    end
    wait_queue_clock(0, 1'b0, 4);
    reg_write(ADDR_PWR_CTRL, env.pwr_ctrl_reg | 32'h100);
    wait_queue_clock(0, 1'b1, 2);
    env.cfg.valid_pct = 100;
    env.cfg.unready_pct[0] = 30;
    env.cfg.unready_pct[1] = 30;
    wait_until_idle(100);
  endtask

  // qen0 cleared against one ready op of the q0-only class 40, pushed offset cycles after C1.
  // The op is placed in q0 before the mask and issues before the clock stops, or is matched
  // after it and waits outside with ERR_STAT.no_queue set until qen0 is set again. Returns 1
  // when it was placed before the mask.
  task automatic west_race(int offset, output bit placed);
    vagos_op op;
    int      c1;

    fork
      reg_write(ADDR_PWR_CTRL, env.pwr_ctrl_reg & ~32'h100);
      begin
        wait_c1(c1);
        tick(offset);
        op = env.push_op(40);
      end
    join
    tick(30);
    wait_queue_clock(0, 1'b0, 2);
    placed = op.issued_at >= 0;
    if (!placed) begin
      expect_err_stat(32'h0000_2801);
    end
    reg_write(ADDR_PWR_CTRL, env.pwr_ctrl_reg | 32'h100);
    wait_until_idle(60);
    if (op.issued_at < 0) begin
      env.error($sformatf("west race at C1 + %0d: the op never issued after qen0 was set again", offset));
    end
    if (!placed) begin
      reg_write(ADDR_ERR_STAT, 32'h1);
      expect_err_stat(32'h0);
    end
  endtask

  // The race swept from C1 + 0 to C1 + 11, so that the op's D1 cycle passes the mask's edge. An
  // op matched in the last D1 cycle before the mask reaches q0 after the registered drained flag
  // was taken; only the 8-cycle minimum of WDRAIN keeps the clock for it (Specification, section
  // 8.1; Ports and Registers, sections 9.2 and 9.4). race_last is that offset.
  int race_last = -1;

  task automatic west_mask_race();
    bit placed;
    int after;

    traffic_off();
    wait_until_idle(100);
    after = 0;
    for (int offset = 0; offset < 12; offset++) begin
      west_race(offset, placed);
      if (placed) begin
        race_last = offset;
      end else begin
        after++;
      end
    end
    if (race_last < 0 || after == 0) begin
      env.error($sformatf("west race: the sweep did not pass the mask (last placed %0d, %0d waited)",
                          race_last, after));
    end
    env.note($sformatf("west race: placed in q0 up to C1 + %0d, %0d of 12 waited for qen0", race_last, after));
  endtask

  // Reset with q0 part-way through WDRAIN and q1 in WSTART. With the east group off and q1
  // stopped, one PWR_CTRL write clears qen0 and sets qen1, and rst_n falls k = 0 to 9 cycles
  // after C1. A3 then meets q0 from the edge that enters WDRAIN, through each of its 8 cycles, to
  // the first cycle of WSTOP, and q1 in each of the 3 cycles of WSTART. Every reset returns both
  // to RUN (Ports and Registers, section 10.4). Up to k = 4 rst_n falls before P0 + 1, so the
  // front end is reset at P3 = P0 + 3, the edge of the acknowledge; the request is still high at
  // Q3, and after the flush the write is performed again on the reset values (section 10.5), so q0
  // drains again from RUN and must stop with q1 running. From k = 5 the acknowledge comes first,
  // the write is lost with the reset and not performed again. q1 then takes a ready op
  // contention-free, q0 restarts and does the same, and
  // the next qen0 clear meets the op of the last D1 cycle before the mask, which must still be
  // placed in q0 and issue before its clock stops.
  task automatic west_reset_sweep();
    vagos_op op0;
    vagos_op op1;
    int      c1;
    bit      placed;
    int      acked;
    int      again;

    traffic_off();
    wait_until_idle(100);
    power_down_east();
    acked = 0;
    again = 0;
    for (int k = 0; k < 10; k++) begin
      reg_write(ADDR_PWR_CTRL, env.pwr_ctrl_reg & ~32'h200);
      wait_queue_clock(1, 1'b0, 8);
      fork
        reg_write(ADDR_PWR_CTRL, (env.pwr_ctrl_reg & ~32'h100) | 32'h200);
        begin
          wait_c1(c1);
          tick(k);
          reset_pulse_now(RESET_NS);
        end
      join
      reg_check(ADDR_PWR_CTRL);
      if (env.pwr_ctrl_reg[8]) begin
        acked++;
      end else begin
        again++;
      end
      wait_queue_clock(0, env.pwr_ctrl_reg[8], 2);
      expect_pwr_stat({8'h00, 7'b0011001, env.pwr_ctrl_reg[8], 16'h0003},
                      $sformatf("after the reset at C1 + %0d", k));

      // q1 runs unmasked, q0 restarts; each takes a ready op contention-free
      set_class(40, 8'h01);
      set_class(41, 8'h02);
      op1 = env.push_op(41);
      op1.exact = 1'b1;
      reg_write(ADDR_PWR_CTRL, env.pwr_ctrl_reg | 32'h100);
      wait_queue_clock(0, 1'b1, 2);
      op0 = env.push_op(40);
      op0.exact = 1'b1;
      wait_until_idle(60);
      if (op0.issued_at < 0 || op1.issued_at < 0) begin
        env.error($sformatf("reset at C1 + %0d: q0 or q1 did not take its op after the reset", k));
      end
      west_race(race_last, placed);
      if (!placed) begin
        env.error($sformatf("reset at C1 + %0d: the op of C1 + %0d waited, as it did not before the reset",
                            k, race_last));
      end
    end
    if (acked == 0 || again == 0) begin
      env.error($sformatf("west reset sweep: %0d writes acknowledged before the reset, %0d performed again",
                          acked, again));
    end
    env.note($sformatf("west reset sweep: %0d writes performed again after the reset, %0d acknowledged before it",
                       again, acked));
  endtask

  task automatic test_clock_enable();
    int issued [QUEUES];
    int transfers;

    start_run();
    power_up_east();
    set_class(24, 8'hFF);
    set_class(25, 8'h33);
    set_class(26, 8'h03);
    set_class(27, 8'h01);
    set_class(40, 8'h01);
    set_class(41, 8'h02);
    set_class(44, 8'h10);
    set_class(45, 8'h20);
    traffic_classes('{24, 25, 26});
    env.cfg.valid_pct = 100;
    env.cfg.unready_pct[0] = 30;
    env.cfg.enable = 1'b1;
    tick(200);

    // Stop q0: it drains and stops, the others keep going
    reg_write(ADDR_PWR_CTRL, env.pwr_ctrl_reg & ~32'h100);
    wait_queue_clock(0, 1'b0, 8);
    issued = env.issues_per_queue;
    transfers = env.transfers;
    tick(300);
    if (env.issues_per_queue[0] != issued[0]) begin
      env.error("q0 issued after its clock stopped");
    end
    for (int q = 1; q < QUEUES; q++) begin
      if (env.issues_per_queue[q] == issued[q]) begin
        env.error($sformatf("q%0d stopped issuing while only q0 was stopped", q));
      end
    end
    if (env.transfers - transfers < 300) begin
      env.error("dispatch slowed to a stop with one west queue stopped");
    end

    // Only sw_off changes: the enabled west queues keep running
    reg_write(ADDR_PWR_CTRL, env.pwr_ctrl_reg | 32'h1);
    wait_east_state(STATE_OFF, 12);
    issued = env.issues_per_queue;
    tick(200);
    for (int q = 0; q < QUEUES; q++) begin
      if (q == 1 || q == 4 || q == 5) begin
        if (env.issues_per_queue[q] == issued[q]) begin
          env.error($sformatf("q%0d stopped issuing after a write of sw_off alone", q));
        end
      end else if (env.issues_per_queue[q] != issued[q]) begin
        env.error($sformatf("q%0d issued while stopped", q));
      end
    end

    // q0 restarts
    reg_write(ADDR_PWR_CTRL, env.pwr_ctrl_reg | 32'h100);
    wait_queue_clock(0, 1'b1, 2);
    issued = env.issues_per_queue;
    tick(200);
    if (env.issues_per_queue[0] == issued[0]) begin
      env.error("q0 did not issue after its restart");
    end
    power_up_east();

    // qen set again during WDRAIN: back to RUN
    traffic_classes('{24, 25});
    tick(20);
    void'(env.push_op(27, TAG_MANUAL + 230));
    tick(30);
    reg_write(ADDR_PWR_CTRL, env.pwr_ctrl_reg & ~32'h100);
    wait_queue_clock(0, 1'b1, 1);
    reg_write(ADDR_PWR_CTRL, env.pwr_ctrl_reg | 32'h100);
    env.inject_tag(TAG_MANUAL + 230);
    issued = env.issues_per_queue;
    tick(150);
    if (env.issues_per_queue[0] == issued[0]) begin
      env.error("q0 idle after qen was set again during its drain");
    end

    // WDRAIN with 16, 8, 4 and 0 ops left: the clock stops only when empty
    for (int q = 0; q < QUEUES; q++) begin
      if (WEST_QUEUES[q]) begin
        drain_levels(40 + q, TAG_MANUAL + 232, 1'b0, q);
      end
    end

    // Each west queue in turn
    for (int q = 0; q < QUEUES; q++) begin
      if (!WEST_QUEUES[q]) begin
        continue;
      end
      reg_write(ADDR_PWR_CTRL, env.pwr_ctrl_reg & ~(32'h100 << q));
      wait_queue_clock(q, 1'b0, 8);
      reg_write(ADDR_PWR_CTRL, env.pwr_ctrl_reg | (32'h100 << q));
      wait_queue_clock(q, 1'b1, 2);
    end

    west_drain_repeat();
    west_mask_race();
    west_reset_sweep();
    finish_run();
  endtask

  // ==========================================================================
  // power_literal: PWR_CTRL written 0x0000_0001 in traffic, then restored
  // ==========================================================================

  // Every queue whose bit is set in running shows its clock in each read until
  // queue stops; the east group stays in state code
  task automatic wait_queue_stop(int queue, logic [7:0] running, int code, int reads);
    logic [31:0] value;
    int          count;
    count = 0;
    do begin
      read_pwr_stat(value);
      count++;
      if ((value[23:16] & running) != running) begin
        env.error($sformatf("PWR_STAT %h: a queue still holding ops (%b) stopped its clock", value, running));
      end
      if (int'(value[7:4]) != code) begin
        env.error($sformatf("PWR_STAT %h: east state %0d while q%0d drains, expected %0d", value, value[7:4],
                            queue, code));
      end
    end while (value[16 + queue] && count < reads);
    if (value[16 + queue]) begin
      env.error($sformatf("q%0d clock running %0d reads after its last op issued", queue, count));
    end
  endtask

  task automatic expect_pwr_stat(logic [31:0] expected, string when);
    logic [31:0] value;
    read_pwr_stat(value);
    if (value !== expected) begin
      env.error($sformatf("PWR_STAT reads %h %s, expected %h", value, when, expected));
    end
  endtask

  task automatic test_power_literal();
    logic [31:0] value;
    logic [7:0]  running;
    int          issued [QUEUES];
    int          transfers;

    start_run();
    power_up_east();
    set_class(20, 8'hFF);
    set_class(21, 8'h33);
    for (int q = 0; q < QUEUES; q++) begin
      set_class(8 + q, 8'(1 << q));
    end
    traffic_classes('{20, 21});
    env.cfg.valid_pct = 100;
    env.cfg.unready_pct[0] = 30;
    env.cfg.enable = 1'b1;
    tick(150);

    // Two waiting ops in every queue hold its drain until their tag comes
    for (int q = 0; q < QUEUES; q++) begin
      void'(env.push_op(8 + q, TAG_MANUAL + q));
      void'(env.push_op(8 + q, TAG_MANUAL + q));
    end
    tick(60);

    // Literal write: sw_off = 1, every west qen bit 0
    reg_write(ADDR_PWR_CTRL, 32'h0000_0001);
    reg_check(ADDR_PWR_CTRL);
    tick(30);
    expect_pwr_stat(32'h00FF_0050, "with every queue draining");

    // Each west queue stops once its own ops have issued, the others still run.
    // The traffic placed before the mask has left by now, so an issue while the
    // queue's own ops wait would be an op placed in a masked queue.
    running = 8'hFF;
    for (int q = 0; q < QUEUES; q++) begin
      if (!WEST_QUEUES[q]) begin
        continue;
      end
      issued = env.issues_per_queue;
      tick(20);
      if (env.issues_per_queue[q] != issued[q]) begin
        env.error($sformatf("q%0d issued while masked, with only its own waiting ops left", q));
      end
      running[q] = 1'b0;
      env.inject_tag(TAG_MANUAL + q);
      wait_queue_stop(q, running, STATE_DRAIN, 8);
      issued = env.issues_per_queue;
      tick(40);
      if (env.issues_per_queue[q] != issued[q]) begin
        env.error($sformatf("q%0d issued after its clock stopped", q));
      end
    end

    // East group: DRAIN until its last op issues, then the sequence to OFF
    expect_pwr_stat(32'h00CC_0050, "with the west queues stopped and the east draining");
    for (int q = 0; q < QUEUES; q++) begin
      if (!WEST_QUEUES[q]) begin
        env.inject_tag(TAG_MANUAL + q);
      end
    end
    wait_east_state(STATE_OFF, 8);
    expect_pwr_stat(32'h0000_0003, "after the literal write of 0x0000_0001");

    // Every queue masked and stopped: nothing issues, nothing enters, no queue found
    issued = env.issues_per_queue;
    transfers = env.transfers;
    tick(200);
    for (int q = 0; q < QUEUES; q++) begin
      if (env.issues_per_queue[q] != issued[q]) begin
        env.error($sformatf("q%0d issued with every queue masked and stopped", q));
      end
    end
    if (env.transfers != transfers) begin
      env.error($sformatf("%0d ops transferred with every queue masked", env.transfers - transfers));
    end
    if (disp_stall_o !== 8'hFF) begin
      env.error($sformatf("disp_stall_o %b with every queue masked and the FIFO full", disp_stall_o));
    end
    stall_cnt_clear_race("with every queue masked and the east group off", 32'h8000_0000);
    reg_read(ADDR_ERR_STAT, value);
    if (value[0] !== 1'b1 || !(value[13:8] inside {6'd20, 6'd21}) || (value & ~32'h0000_3F01) !== 32'h0) begin
      env.error($sformatf("ERR_STAT reads %h with every queue masked, expected no_queue and class 20 or 21", value));
    end

    // qen restored, east still off: the west queues restart and take the waiting ops
    reg_write(ADDR_PWR_CTRL, 32'h0000_3301);
    for (int q = 0; q < QUEUES; q++) begin
      if (WEST_QUEUES[q]) begin
        wait_queue_clock(q, 1'b1, 2);
      end
    end
    expect_pwr_stat(32'h0033_0003, "after qen was restored");
    issued = env.issues_per_queue;
    transfers = env.transfers;
    tick(150);
    for (int q = 0; q < QUEUES; q++) begin
      if (WEST_QUEUES[q] && env.issues_per_queue[q] == issued[q]) begin
        env.error($sformatf("q%0d did not issue after qen was restored", q));
      end
    end
    if (env.transfers == transfers) begin
      env.error("dispatch did not resume after qen was restored");
    end
    reg_write(ADDR_ERR_STAT, 32'h1);
    expect_err_stat(32'h0);

    // Supply back, sw_off = 0: the east group takes ops again
    reg_write(ADDR_PWR_CTRL, 32'h0000_3300);
    wait_east_state(STATE_RUN, 6);
    expect_pwr_stat(32'h00FF_0040, "after sw_off = 0");
    issued = env.issues_per_queue;
    tick(200);
    for (int q = 0; q < QUEUES; q++) begin
      if (env.issues_per_queue[q] == issued[q]) begin
        env.error($sformatf("q%0d did not issue after the east group came back", q));
      end
    end
    finish_run();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    env = new(longint'(seed));
    $display("RUN test %s seed %0d", test_name, seed);
    case (test_name)
      "workload":      test_workload();
      "random":        test_random();
      "contention":    test_contention();
      "inflight":      test_inflight();
      "thresholds":    test_thresholds();
      "regport":       test_regport();
      "power":         test_power();
      "reset":         test_reset();
      "stall_reset":   test_stall_reset();
      "clock_enable":  test_clock_enable();
      "power_literal": test_power_literal();
      default: begin
        $display("ERROR: unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule
