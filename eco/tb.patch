diff --git a/tb/vagos_tb.sv b/tb/vagos_tb.sv
index a4a676b..7921a15 100644
--- a/tb/vagos_tb.sv
+++ b/tb/vagos_tb.sv
@@ -190,6 +190,89 @@ module vagos_tb;
     end
   end
 
+
+  // ==========================================================================
+  // STALL_CNT reference (release 1.1)
+  // ==========================================================================
+
+  // The bench's own count of stall cycles, from disp_stall_o as the scoreboard sees it. Cycle k is
+  // the cycle after clk edge k (the value of cycle in it); sc_stalls[k] is the number of cycles up
+  // to k in which disp_stall_o[0] = 1. STALL_CNT after edge e holds the stall cycles from the base
+  // of the last zero event up to cycle e - 2: the stall of the cycle after edge k is counted at
+  // edge k + 2. A core reset zeroes the count from A3 and its base is R4, so the reset sequence's
+  // stall (A3 to R4) is never counted. A clear performed at C3 zeroes it at C3 with base C3 - 1:
+  // the stall cycle ending at C3 - 1 is lost and the one ending at C3 is counted at C3 + 1. The
+  // hold at 0xFFFF_FFFF needs 2^32 cycles and is out of reach here; the counter's unit bench
+  // checks it at WIDTH 8, SEGMENT_W 2. SC_CYCLES covers the longest run, stall_reset (its
+  // watchdog, 80,000 cycles).
+  localparam int SC_CYCLES = 1 << 17;
+  localparam int SC_NEVER  = 1 << 30;
+
+  int          sc_stalls [SC_CYCLES];
+  int          sc_zero_edge [$];
+  int          sc_zero_base [$];
+  bit          sc_rst_seen = 1'b1;     // rst_n at the last clk edge
+  logic [31:0] sc_last_value = '0;     // the last STALL_CNT read, for the monotonic check
+  int          sc_last_events = -1;    // zero events known at that read
+  int          sc_c3 = -1;             // last access: its core edge C3, -1 when not placed
+  int          sc_low = 0;             // last read: the bounds of the value
+  int          sc_high = 0;
+
+  always @(negedge clk) begin
+    if (cycle < SC_CYCLES) begin
+      sc_stalls[cycle] = (cycle > 0 ? sc_stalls[cycle - 1] : 0) + (disp_stall_o[0] === 1'b1 ? 1 : 0);
+    end
+  end
+
+  // Reset edges from the pin: A1 and R1 are the first clk edges that sample rst_n low and high
+  // (cycle still holds the number of the edge before). A clk stopped for a reset of the register
+  // port alone samples nothing, and the count keeps its value.
+  always @(posedge clk) begin
+    if (!rst_n && sc_rst_seen) begin
+      sc_zero_edge.push_back(cycle + 3);
+      sc_zero_base.push_back(SC_NEVER);
+    end else if (rst_n && !sc_rst_seen && sc_zero_base.size() > 0) begin
+      sc_zero_base[sc_zero_base.size() - 1] = cycle + 4;
+    end
+    sc_rst_seen = rst_n;
+  end
+
+  // STALL_CNT after edge e, as the bench counts it
+  function automatic int sc_count_after(int e);
+    int best;
+    int base;
+    int last;
+    best = -1;
+    base = SC_NEVER;
+    foreach (sc_zero_edge[i]) begin
+      if (sc_zero_edge[i] <= e && sc_zero_edge[i] >= best) begin
+        best = sc_zero_edge[i];
+        base = sc_zero_base[i];
+      end
+    end
+    last = e - 2;
+    if (last >= SC_CYCLES) begin
+      env.error($sformatf("bench: STALL_CNT reference asked for cycle %0d, past its %0d cycles", last, SC_CYCLES));
+      return 0;
+    end
+    if (last < base) begin
+      return 0;
+    end
+    return sc_stalls[last] - (base > 0 ? sc_stalls[base - 1] : 0);
+  endfunction
+
+  // Stall cycles from cycle first to cycle last, both included
+  function automatic int sc_stalls_between(int first, int last);
+    if (last >= SC_CYCLES) begin
+      env.error($sformatf("bench: STALL_CNT reference asked for cycle %0d, past its %0d cycles", last, SC_CYCLES));
+      return 0;
+    end
+    if (last < first) begin
+      return 0;
+    end
+    return sc_stalls[last] - (first > 0 ? sc_stalls[first - 1] : 0);
+  endfunction
+
   // ==========================================================================
   // Helpers
   // ==========================================================================
@@ -419,6 +502,223 @@ module vagos_tb;
     reg_write(ADDR_THRESH + 8'(queue), 32'(value));
   endtask
 
+
+  // ==========================================================================
+  // STALL_CNT accesses and checks (release 1.1)
+  // ==========================================================================
+
+  // One access to STALL_CNT. The front end takes the request at P0, the first rp_clk edge after
+  // rp_req_i rises from Q3 on (section 10.2); C1 is the first clk edge after P0 and the core
+  // performs the access at C3 = C1 + 2 (Ports and Registers, section 8.2). clk and rp_clk never
+  // share an edge in this bench and no synchroniser stage misses one in a simulation without
+  // delays, so C3 is exact here: the one-edge uncertainty of section 8.2 arises in silicon only.
+  // c3 is -1 when the bench cannot place the access: a reset met it, a clock was stopped, or the
+  // core was not yet out of reset at C1. rise and ack are the cycles of the request's rise and of
+  // the acknowledge's fall.
+  task automatic sc_access(input bit we, input logic [31:0] wdata, output logic [31:0] rdata,
+                           output int c3, output int rise, output int ack);
+    int c1;
+    int resets;
+    bit calm;
+    resets = reset_count;
+    c1 = -1;
+    rise = cycle;
+    calm = 1'b1;
+    fork
+      rp_access(we, ADDR_STALL_CNT, wdata, rdata);
+      begin
+        @(posedge rp_req_i);
+        rise = cycle;
+        calm = rst_n && !env.rst_low && !port_alone && clk_run && rp_clk_run;
+        while (!(rst_n && rp_high_edges >= 2)) begin
+          @(negedge rp_clk);
+        end
+        @(posedge rp_clk);
+        @(posedge clk);
+        #0.05;
+        c1 = cycle;
+        calm = calm && rst_n && !env.rst_low && !port_alone && clk_run && rp_clk_run;
+      end
+    join
+    ack = cycle;
+    calm = calm && reset_count == resets && c1 >= env.reset_rise + 3;
+    c3 = calm ? c1 + 2 : -1;
+    sc_c3 = c3;
+    if (we && c3 >= 0) begin
+      sc_zero_edge.push_back(c3);
+      sc_zero_base.push_back(c3 - 1);
+    end
+  endtask
+
+  // Read STALL_CNT and check it against the bench's count.
+  // Exact where the bench places the access edge C3 (sc_access): the value must equal the count
+  // after C3 - 1. Bounded always, and alone where the access is not placed (a read held across a
+  // reset): the value lies between the least and the greatest count after any edge from the
+  // request's rise to the acknowledge. Monotonic: with no clear or reset since the last read, the
+  // value is not below that read's.
+  task automatic check_stall_cnt(string when, output logic [31:0] value);
+    int c3;
+    int rise;
+    int ack;
+    int count;
+    sc_access(1'b0, 32'h0, value, c3, rise, ack);
+    sc_low = SC_NEVER;
+    sc_high = 0;
+    for (int e = rise; e < ack; e++) begin
+      count = sc_count_after(e);
+      sc_low = count < sc_low ? count : sc_low;
+      sc_high = count > sc_high ? count : sc_high;
+    end
+    if (longint'(value) < longint'(sc_low) || longint'(value) > longint'(sc_high)) begin
+      env.error($sformatf("STALL_CNT reads %0d %s, outside the bench's bounds %0d to %0d (cycles %0d to %0d)",
+                          value, when, sc_low, sc_high, rise, ack));
+    end
+    if (c3 >= 0) begin
+      count = sc_count_after(c3 - 1);
+      if (value !== 32'(count)) begin
+        env.error($sformatf("STALL_CNT reads %0d %s, the bench counts %0d stall cycles up to cycle %0d (access at C3 = %0d)",
+                            value, when, count, c3 - 3, c3));
+      end
+    end
+    if (sc_last_events == sc_zero_edge.size() && value < sc_last_value) begin
+      env.error($sformatf("STALL_CNT reads %0d %s, below the %0d of the last read with no clear or reset between",
+                          value, when, sc_last_value));
+    end
+    sc_last_value = value;
+    sc_last_events = sc_zero_edge.size();
+    env.note($sformatf("STALL_CNT %0d %s (%s)", value, when,
+                       c3 >= 0 ? $sformatf("exact, C3 = %0d", c3) : $sformatf("bounded, %0d to %0d", sc_low, sc_high)));
+  endtask
+
+  // First access after a reset: 0. The callers make sure that no stall follows R4 before it, so
+  // the bench's bounds are 0 to 0 as well; a count of the reset sequence's stall shows here.
+  task automatic expect_stall_cnt_zero(string when);
+    logic [31:0] value;
+    check_stall_cnt(when, value);
+    if (sc_high != 0) begin
+      env.error($sformatf("bench: a stall after R4 before the read %s, so 0 is not the only value", when));
+    end
+    if (value !== 32'h0) begin
+      env.error($sformatf("STALL_CNT reads %0d %s, expected 0", value, when));
+    end
+  endtask
+
+  // A write of any value clears STALL_CNT at its C3; only where no reset can meet it
+  task automatic clear_stall_cnt(logic [31:0] data, output int c3);
+    logic [31:0] unused;
+    int          rise;
+    int          ack;
+    sc_access(1'b1, data, unused, c3, rise, ack);
+    if (c3 < 0) begin
+      env.error("bench: a STALL_CNT clear met a reset or a stopped clock, so its edge is unknown");
+    end
+  endtask
+
+  // A stall held continuously: an op of class cls, whose CLASS mask is written 0, waits at the
+  // head of the FIFO, the FIFO fills behind it and disp_stall_o stays 1 until the class reaches a
+  // queue again (or a reset discards the op). ERR_STAT.no_queue is set meanwhile.
+  task automatic stall_hold_begin(int cls);
+    vagos_op op;
+    int      waited;
+    traffic_off();
+    wait_until_idle(300);
+    set_class(cls, 8'h00);
+    op = env.push_op(cls);
+    waited = 0;
+    while (disp_stall_o !== 8'hFF && waited < 40) begin
+      tick(1);
+      waited++;
+    end
+    if (disp_stall_o !== 8'hFF) begin
+      env.error($sformatf("bench: no stall behind an op of class %0d with no queue", cls));
+    end
+  endtask
+
+  task automatic stall_hold_end(int cls, logic [7:0] mask);
+    set_class(cls, mask);
+    wait_until_idle(100);
+    reg_write(ADDR_ERR_STAT, 32'h1);
+    expect_err_stat(32'h0);
+  endtask
+
+  // With the stall held, tick until the bench counts more than target stall cycles after edge
+  // cycle. The held op makes no progress by design, so the scoreboard's hang check (HANG_CYCLES)
+  // restarts after each step of at most 1,000 cycles in which the stall was 1 throughout; a step
+  // with a cycle unstalled ends the hold with an error.
+  task automatic stall_hold_past(int target, string when);
+    int from;
+    int step;
+    while (sc_count_after(cycle) <= target) begin
+      step = target + 1 - sc_count_after(cycle);
+      step = step > 1000 ? 1000 : step;
+      from = cycle;
+      tick(step);
+      if (sc_stalls_between(from, cycle - 1) != cycle - from) begin
+        env.error($sformatf("bench: the stall dropped between cycles %0d and %0d %s", from, cycle - 1, when));
+        break;
+      end
+      env.last_progress = cycle;
+    end
+  endtask
+
+  // Carries into segments 1 and 2 of the counter, and none into segment 3: a stall held
+  // continuously from a clear, with exact reads once the count is past 2^8 and past 2^16, and once
+  // more after. A carry lost or a segment flag stuck at 1 shows as a read off the bench's count.
+  task automatic stall_cnt_long_hold(int cls, logic [7:0] mask);
+    logic [31:0] value;
+    int          clear_c3;
+    int          targets [2] = '{1 << 8, 1 << 16};
+    stall_hold_begin(cls);
+    clear_stall_cnt(32'h0000_0000, clear_c3);
+    foreach (targets[i]) begin
+      stall_hold_past(targets[i], $sformatf("before the read past %0d", targets[i]));
+      check_stall_cnt($sformatf("in a long stall, past %0d", targets[i]), value);
+      if (sc_c3 < 0 || sc_count_after(sc_c3 - 1) <= targets[i]) begin
+        env.error($sformatf("bench: the read in a long stall is not exact past %0d", targets[i]));
+      end
+    end
+    check_stall_cnt("in a long stall, once more after", value);
+    if (sc_c3 < 0 || sc_stalls_between(clear_c3 - 1, sc_c3 - 3) != sc_c3 - clear_c3 - 1) begin
+      env.error($sformatf("bench: the stall was not held from cycle %0d to %0d in the long stall", clear_c3 - 1,
+                          sc_c3 - 3));
+    end
+    env.last_progress = cycle;
+    stall_hold_end(cls, mask);
+  endtask
+
+  // Clear against a count at one edge, with the stall held continuously: the counter's retiming
+  // flop is 1 at every edge, also at the clear's C3. The clear wins: the count is 0 after C3 and
+  // the stall cycle ending at C3 - 1 is lost, so a read performed at R3 returns R3 - C3 - 1 (the
+  // cycles ending at C3 to R3 - 2). Reads climb between clears. Any written value clears.
+  task automatic stall_cnt_clear_race(string when, logic [31:0] data);
+    logic [31:0] value;
+    logic [31:0] previous;
+    int          clear_c3;
+    int          read_c3;
+    check_stall_cnt({"with the stall held ", when}, previous);
+    if (previous == 0) begin
+      env.error($sformatf("STALL_CNT reads 0 with the stall held %s", when));
+    end
+    clear_stall_cnt(data, clear_c3);
+    for (int i = 0; i < 3; i++) begin
+      check_stall_cnt($sformatf("after a clear with the stall held %s, read %0d", when, i + 1), value);
+      read_c3 = sc_c3;
+      if (clear_c3 >= 0 && read_c3 >= 0) begin
+        if (sc_stalls_between(clear_c3 - 2, read_c3 - 3) != read_c3 - clear_c3) begin
+          env.error($sformatf("bench: the stall was not held from cycle %0d to %0d %s", clear_c3 - 2, read_c3 - 3,
+                              when));
+        end else if (value !== 32'(read_c3 - clear_c3 - 1)) begin
+          env.error($sformatf("STALL_CNT reads %0d at C3 = %0d after a clear at C3 = %0d with the stall held %s, expected %0d",
+                              value, read_c3, clear_c3, when, read_c3 - clear_c3 - 1));
+        end
+      end
+      if (i > 0 && value <= previous) begin
+        env.error($sformatf("STALL_CNT reads %0d after %0d with the stall held %s", value, previous, when));
+      end
+      previous = value;
+    end
+  endtask
+
   // ==========================================================================
   // Start and end of every run
   // ==========================================================================
@@ -432,6 +732,7 @@ module vagos_tb;
     env.rst_low = 1'b0;
     env.reset_rise = cycle;
     tick(8);
+    expect_stall_cnt_zero("at the first access after the power-up reset");
     reg_check(ADDR_PWR_CTRL);
     expect_pwr_stat_reset();
   endtask
@@ -471,10 +772,14 @@ module vagos_tb;
 
   task automatic finish_run();
     logic [31:0] value;
+    logic [31:0] stall_count;
     drain();
     expect_err_stat(32'h0);
     reg_check(ADDR_PWR_CTRL);
     read_pwr_stat(value);
+    check_stall_cnt("at the end of the run", stall_count);
+    $display("SUMMARY STALL_CNT %0d at the end of the run, bench count %0d (exact at C3 = %0d)", stall_count,
+             sc_c3 >= 0 ? sc_count_after(sc_c3 - 1) : -1, sc_c3);
     $display("SUMMARY test %s: %0d ops transferred, %0d issued, %0d cycles, %0d stall cycles, %0d errors",
              test_name, env.transfers, env.issues, cycle, env.stall_cycles, env.errors);
     $display("SUMMARY issues per queue: %0d %0d %0d %0d %0d %0d %0d %0d", env.issues_per_queue[0],
@@ -665,6 +970,8 @@ module vagos_tb;
   // ==========================================================================
 
   task automatic test_contention();
+    logic [31:0] value;
+
     start_run();
     power_up_east();
     set_class(40, 8'h02);
@@ -693,12 +1000,14 @@ module vagos_tb;
     env.cfg.delay_max = 25;
     env.cfg.enable = 1'b1;
     tick(400);
+    check_stall_cnt("in contention, one queue in lanes 0 to 2", value);
 
     // Every lane on one or two queues, ops waiting long
     traffic_classes('{43, 41});
     env.cfg.unready_pct[0] = 60;
     env.cfg.delay_max = 60;
     tick(300);
+    check_stall_cnt("in contention, every lane on one or two queues", value);
 
     // East single queue in lanes 0 to 2, bubbles, lanes shift after a stall
     for (int lane = 0; lane < 8; lane++) begin
@@ -710,6 +1019,7 @@ module vagos_tb;
     env.cfg.unready_pct[0] = 20;
     env.cfg.delay_max = 20;
     tick(300);
+    check_stall_cnt("in contention, east single queue with bubbles", value);
 
     // A threshold on the contended queue
     set_threshold(1, 10);
@@ -1223,8 +1533,18 @@ module vagos_tb;
     reg_write(ADDR_ERR_STAT, 32'hFFFF_FFFF);
     expect_err_stat(32'h0);
 
-    // Unlisted addresses read 0 and ignore writes
-    unlisted = '{8'h4B, 8'h4C, 8'h4F, 8'h50, 8'h55, 8'h7F, 8'h80, 8'hAA, 8'hC0, 8'hC8, 8'hFE, 8'hFF};
+    // STALL_CNT at 0x4B reads the count, and a write clears it; the stall is held by an op of
+    // class 63, which reaches no queue, with the traffic queued behind it
+    stall_hold_begin(63);
+    env.cfg.enable = 1'b1;
+    stall_cnt_clear_race("in the register port run", 32'hFFFF_FFFF);
+
+    // Unlisted addresses (0x4C to 0xFF since STALL_CNT) read 0 and ignore writes. STALL_CNT counts
+    // a cycle at a time meanwhile, so an address decoded as STALL_CNT would read the count, and a
+    // write to it would clear the count read below. 0x4F, 0x5B, 0x6B and 0xCB are 0x4B with one bit
+    // inverted.
+    unlisted = '{8'h4C, 8'h4D, 8'h4F, 8'h50, 8'h55, 8'h5B, 8'h6B, 8'h7F, 8'h80, 8'hAA, 8'hC0, 8'hC8, 8'hCB,
+                 8'hFE, 8'hFF};
     foreach (unlisted[i]) begin
       reg_write(unlisted[i], 32'hFFFF_FFFF);
       reg_read(unlisted[i], value);
@@ -1232,6 +1552,8 @@ module vagos_tb;
         env.error($sformatf("unlisted address %h reads %h", unlisted[i], value));
       end
     end
+    check_stall_cnt("after writes to the unlisted addresses, the stall held", value);
+    stall_hold_end(63, 8'hF0);
     for (int i = 0; i < 8; i++) begin
       reg_check(ADDR_CLASS + 8'(env.rng.below(CLASSES)));
     end
@@ -1240,6 +1562,7 @@ module vagos_tb;
 
     // Reset in traffic: every register back to its reset value
     reset_pulse(RESET_NS);
+    check_stall_cnt("at the first access after a reset in traffic", value);
     for (int cls = 0; cls < CLASSES; cls++) begin
       reg_check(ADDR_CLASS + 8'(cls));
     end
@@ -1409,6 +1732,9 @@ module vagos_tb;
     op = env.push_op(22);
     tick(30);
     expect_err_stat(32'h0000_1601);
+
+    // STALL_CNT counts with the east group off (func_swoff): the east-only op holds the stall
+    stall_cnt_clear_race("with the east group off", 32'h0000_0000);
     env.cfg.enable = 1'b1;
     power_up_east();
     tick(40);
@@ -1539,6 +1865,7 @@ module vagos_tb;
 
   task automatic test_reset();
     logic [31:0] value;
+    logic [31:0] held_count;
 
     start_run();
     power_up_east();
@@ -1595,9 +1922,41 @@ module vagos_tb;
     end
     tick(100);
 
-    // Each domain reset alone in traffic, with an access in the first cycle after it
+    // A STALL_CNT read held across a reset, with the stall held up to it. The bench cannot place
+    // its access edge, so the check is bounded; performed after the reset it reads 0 (no stall
+    // follows R4), acknowledged in the reset it reads the count from before it.
+    stall_hold_begin(60);
+    fork
+      check_stall_cnt("held across a reset", value);
+      begin
+        @(posedge rp_req_i);
+        #1.1;
+        reset_pulse(RESET_NS);
+      end
+    join
+    if (rp_acked_in_reset ? value == 32'h0 : value !== 32'h0) begin
+      env.error($sformatf("STALL_CNT read across reset returns %0d, acknowledged %s reset", value,
+                          rp_acked_in_reset ? "in" : "after"));
+    end
+    env.cfg.enable = 1'b1;
+    tick(100);
+
+    // Each domain reset alone in traffic, with an access in the first cycle after it. STALL_CNT
+    // counts up to the reset of the core domain alone and reads 0 at the first access after it
+    // (Ports and Registers, section 10.6); a reset of the register port alone keeps the count.
+    stall_hold_begin(61);
+    stall_cnt_clear_race("before a reset of the core domain alone", env.rng.word() & ~32'h1);
     core_reset_alone();
+    stall_hold_begin(62);
+    check_stall_cnt("before a reset of the register port alone", held_count);
     port_reset_alone();
+    check_stall_cnt("after a reset of the register port alone", value);
+    if (value <= held_count) begin
+      env.error($sformatf("STALL_CNT reads %0d after a reset of the register port alone, %0d before it, with the stall held",
+                          value, held_count));
+    end
+    stall_hold_end(62, 8'h01);
+    env.cfg.enable = 1'b1;
     east_reset_alone();
     finish_run();
   endtask
@@ -1641,7 +2000,8 @@ module vagos_tb;
       env.error("ops held through a reset of the core domain alone did not issue by R13");
     end
 
-    // First access at once: every queue back as after reset
+    // First access at once: STALL_CNT 0, every queue back as after reset
+    expect_stall_cnt_zero("at the first access after a reset of the core domain alone");
     reg_write(ADDR_PWR_CTRL, PWR_CTRL_RESET);
     reg_check(ADDR_PWR_CTRL);
     expect_pwr_stat_reset();
@@ -1755,9 +2115,16 @@ module vagos_tb;
   // ==========================================================================
 
   task automatic test_stall_reset();
-    int tags [$];
+    int          tags [$];
+    logic [31:0] value;
 
+    // The long stall holds about 65,800 cycles and the run takes about 67,600
+    watchdog_cycles = 80000;
     start_run();
+
+    // STALL_CNT past 2^16 in one stall from the run's start, class 63 back to its reset mask
+    stall_cnt_long_hold(63, 8'hFF);
+
     set_class(30, 8'h01);
     traffic_classes('{0});
     env.cfg.valid_pct = 100;
@@ -1785,7 +2152,14 @@ module vagos_tb;
       tick(1);
     end
     tick(5);
+    check_stall_cnt("with q0 full and the FIFO stalled", value);
+
+    // STALL_CNT is 0 at the first access after the reset; rename stops for it, so that no stall
+    // follows R4 before the read
+    traffic_off();
     reset_pulse(RESET_NS);
+    expect_stall_cnt_zero("at the first access after a reset in a stall");
+    env.cfg.enable = 1'b1;
     foreach (tags[i]) begin
       env.inject_tag(tags[i]);
     end
@@ -2237,6 +2611,7 @@ module vagos_tb;
     if (disp_stall_o !== 8'hFF) begin
       env.error($sformatf("disp_stall_o %b with every queue masked and the FIFO full", disp_stall_o));
     end
+    stall_cnt_clear_race("with every queue masked and the east group off", 32'h8000_0000);
     reg_read(ADDR_ERR_STAT, value);
     if (value[0] !== 1'b1 || !(value[13:8] inside {6'd20, 6'd21}) || (value & ~32'h0000_3F01) !== 32'h0) begin
       env.error($sformatf("ERR_STAT reads %h with every queue masked, expected no_queue and class 20 or 21", value));
