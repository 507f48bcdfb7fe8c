diff --git a/model/tests/test_regs.py b/model/tests/test_regs.py
index 816f05c..e5818f2 100644
--- a/model/tests/test_regs.py
+++ b/model/tests/test_regs.py
@@ -3,8 +3,8 @@
 # Register map, same-cycle rules, write timing
 # ============================================================================
 from vagos_bench import SINGLE_CLASS, Bench
-from vagos_regs import (ADDR_CLASS, ADDR_ERR_STAT, ADDR_PWR_CTRL, ADDR_PWR_STAT, ADDR_THRESH,
-                        WEST_QEN_MASK)
+from vagos_regs import (ADDR_CLASS, ADDR_ERR_STAT, ADDR_PWR_CTRL, ADDR_PWR_STAT, ADDR_STALL_CNT,
+                        ADDR_THRESH, WEST_QEN_MASK)
 
 
 def quiet_bench():
@@ -19,7 +19,8 @@ def test_reset_values_and_map():
     assert all(bench.read(ADDR_THRESH + q) == 0 for q in range(8))
     assert bench.read(ADDR_PWR_CTRL) == 1 | (WEST_QEN_MASK << 8)
     assert bench.read(ADDR_ERR_STAT) == 0
-    for addr in (0x4B, 0x80, 0xFF):
+    assert bench.read(ADDR_STALL_CNT) == 0
+    for addr in (0x4C, 0x80, 0xFF):
         assert bench.read(addr) == 0
 
 
diff --git a/model/tests/test_stall_cnt.py b/model/tests/test_stall_cnt.py
new file mode 100644
index 0000000..80ffdc0
--- /dev/null
+++ b/model/tests/test_stall_cnt.py
@@ -0,0 +1,215 @@
+# ============================================================================
+# test_stall_cnt.py
+# STALL_CNT (release 1.1): counting, delay, arming, clear against a count, hold
+# ============================================================================
+import pytest
+
+from vagos_bench import Bench
+from vagos_regs import (ADDR_CLASS, ADDR_ERR_STAT, ADDR_PWR_STAT, ADDR_STALL_CNT, Registers,
+                        Transaction)
+
+BLOCKED_CLASS = 40
+
+
+def quiet_bench(**options):
+    bench = Bench(filler=False, rp_latency=0, **options)
+    bench.reset()
+    return bench
+
+
+def stalls(bench, first, last):
+    """Cycles from first to last, both included, in which disp_stall_o was 1."""
+    return sum(1 for cycle, stall, _ in bench.history if first <= cycle <= last and stall)
+
+
+def hold_stall(bench, op_class=BLOCKED_CLASS):
+    """An op of a class with no queue stops at the FIFO head; the FIFO fills and the stall holds."""
+    bench.write(ADDR_CLASS + op_class, 0)
+    bench.send([bench.op(op_class)])
+    bench.run_until(lambda: bench.m.stall)
+
+
+def release_stall(bench, op_class=BLOCKED_CLASS):
+    bench.write(ADDR_CLASS + op_class, 0x01)
+    bench.run_until(lambda: not bench.m.stall)
+
+
+def read_at(bench):
+    """Read STALL_CNT; returns (value, the edge that performs it)."""
+    txn = bench.m.rp_post(False, ADDR_STALL_CNT)
+    bench.run_until(lambda: txn.done)
+    return txn.rdata, txn.done_edge
+
+
+def test_reset_value_address_and_unlisted():
+    bench = quiet_bench()
+    assert bench.read(ADDR_STALL_CNT) == 0
+    hold_stall(bench)
+    bench.run(20)
+    assert bench.read(ADDR_STALL_CNT) > 0
+
+    # 0x4C is now the first unlisted address: reads 0, a write neither lands nor clears
+    before = bench.m.regs.stall_count
+    bench.write(0x4C, 0xFFFFFFFF)
+    assert bench.read(0x4C) == 0
+    assert bench.m.regs.stall_count > before
+
+
+def test_every_stall_cycle_counted_two_edges_late():
+    bench = quiet_bench()
+    base = bench.m.cycle
+    assert not bench.m.stall
+
+    # Stall runs of different lengths with gaps; after edge e the count holds the stall cycles
+    # up to cycle e - 2, at every edge
+    for hold in (1, 7, 30):
+        hold_stall(bench)
+        for _ in range(hold):
+            bench.cycle()
+            assert bench.m.regs.stall_count == stalls(bench, base, bench.m.cycle - 2)
+        release_stall(bench)
+        for _ in range(6):
+            bench.cycle()
+            assert bench.m.regs.stall_count == stalls(bench, base, bench.m.cycle - 2)
+
+    # A read performed at C3 returns the count in the cycle before C3
+    value, c3 = read_at(bench)
+    assert value == stalls(bench, base, c3 - 3)
+    assert value > 38
+
+
+def test_stall_counted_whether_or_not_rename_offers_a_slot():
+    bench = quiet_bench()
+    base = bench.m.cycle
+    hold_stall(bench)
+    assert not bench.groups
+    bench.run(20)
+    value, c3 = read_at(bench)
+    assert value == stalls(bench, base, c3 - 3) >= 18
+
+    # No slot was offered in any stalled cycle: the bench's own count of stalled offers is 0
+    assert not bench.stall_cycles
+
+
+def test_reset_sequence_stall_not_counted():
+    bench = quiet_bench()
+    hold_stall(bench)
+    bench.run(30)
+    assert bench.m.regs.stall_count > 25
+
+    # Reset in the stall: 0 from A3, and the stall of A3 to R4 is never counted
+    bench.rst_n = 0
+    bench.run(5)
+    bench.rst_n = 1
+    bench.run(30)
+    assert any(stall for _, stall, _ in bench.history[-33:])
+    assert bench.m.regs.stall_count == 0
+    assert bench.read(ADDR_STALL_CNT) == 0
+
+
+def test_count_zero_from_a3():
+    bench = quiet_bench()
+    hold_stall(bench)
+    bench.run(10)
+    bench.rst_n = 0
+    counts = []
+    for _ in range(4):
+        bench.cycle()
+        counts.append(bench.m.regs.stall_count)
+    # A1 ends the first cycle, A3 the third
+    assert counts[0] > 0 and counts[1] > 0
+    assert counts[2:] == [0, 0]
+
+
+def test_clear_wins_over_a_count_at_its_edge():
+    bench = quiet_bench()
+    hold_stall(bench)
+    bench.run(10)
+    model = bench.m
+
+    # The retiming flop holds a stall: a count falls on the clear's edge C3 = now + 1
+    assert model.regs.stall_retimed == 1
+    txn = model.rp_post(True, ADDR_STALL_CNT, 0x1234_5678)
+    c3 = model.cycle + 1
+    bench.cycle()
+    assert txn.done_edge == c3
+    assert model.regs.stall_count == 0
+
+    # The stall cycle ending at C3 is counted at C3 + 1; a read at R3 returns R3 - C3 - 1
+    bench.cycle()
+    assert model.regs.stall_count == 1
+    bench.run(9)
+    value, r3 = read_at(bench)
+    assert value == r3 - c3 - 1
+
+
+@pytest.mark.parametrize("data", [0x0, 0x1, 0x8000_0000, 0xFFFF_FFFF])
+def test_a_write_of_any_value_clears(data):
+    bench = quiet_bench()
+    hold_stall(bench)
+    bench.run(10)
+    release_stall(bench)
+    bench.run(4)
+    assert bench.m.regs.stall_count > 0
+    bench.write(ADDR_STALL_CNT, data)
+    assert bench.read(ADDR_STALL_CNT) == 0
+
+
+def test_holds_at_all_ones():
+    bench = quiet_bench(stall_cnt_width=4)
+    hold_stall(bench)
+    bench.run(40)
+    assert bench.m.regs.stall_count == 15
+    value, _ = read_at(bench)
+    assert value == 15
+
+    # Clear at the top value with the stall held: 0, then 1
+    bench.m.rp_post(True, ADDR_STALL_CNT, 0)
+    bench.cycle()
+    assert bench.m.regs.stall_count == 0
+    bench.cycle()
+    assert bench.m.regs.stall_count == 1
+
+
+def test_counts_with_the_east_group_off():
+    bench = quiet_bench()
+    base = bench.m.cycle
+    assert bench.read(ADDR_PWR_STAT) & 0x2
+
+    # An east-only class with the east group off reaches no queue and holds the stall
+    bench.write(ADDR_CLASS + 22, 0xCC)
+    bench.send([bench.op(22)])
+    bench.run_until(lambda: bench.m.stall)
+    bench.run(20)
+    value, c3 = read_at(bench)
+    assert value == stalls(bench, base, c3 - 3) >= 18
+    assert bench.read(ADDR_ERR_STAT) == 1 | (22 << 8)
+
+
+def edge(regs, core_rst_n, pipe_rst_n, stall, clear=False):
+    """One core edge of the register file alone, as VagosDisp.step clocks it."""
+    if core_rst_n:
+        txn = Transaction(True, ADDR_STALL_CNT, 0, 0) if clear else None
+        regs.clock(txn, False, 0)
+    else:
+        regs.reset()
+    regs.clock_stall(stall, pipe_rst_n)
+    return regs.stall_count
+
+
+def test_arming_from_the_pipeline_reset_flop():
+    # The top's reset: the synchronised reset low for edges 1 to 4 (A3 to R2), the pipeline's
+    # reset flop one edge behind it, the stall held 1 throughout and after
+    regs = Registers(stall_cnt_width=4)
+    counts = []
+    core = [0, 0, 0, 0, 1, 1, 1, 1, 1, 1]
+    for index, core_rst_n in enumerate(core):
+        pipe_rst_n = core[index - 1] if index > 0 else 0
+        counts.append(edge(regs, core_rst_n, pipe_rst_n, 1))
+    # Edges 1 to 4 are A3 to R2; pipe_rst_n is 1 after edge 5 (R3) and armed after edge 6 (R4);
+    # the stall of the cycle after R4 is counted at R6, edge 8
+    assert counts == [0, 0, 0, 0, 0, 0, 0, 1, 2, 3]
+
+    # The pipeline's reset flop low for one cycle holds out one stall cycle
+    counts = [edge(regs, 1, 0, 1)] + [edge(regs, 1, 1, 1) for _ in range(4)]
+    assert counts == [4, 5, 5, 6, 7]
diff --git a/model/vagos_model.py b/model/vagos_model.py
index a0ec054..d9ac4bc 100644
--- a/model/vagos_model.py
+++ b/model/vagos_model.py
@@ -84,6 +84,10 @@ Choices that fix the ports cycle for cycle:
   and WDRAIN both last at least DRAIN_MIN cycles.
 - Tile reset: one top flop per tile, low while the core reset is low and,
   for an east tile, while the sequencer holds its reset.
+- STALL_CNT (release 1.1): the register file's counter takes the stall of
+  the cycle ending at edge k at edge k + 1 into a retiming flop, ANDed with
+  a flop loaded from the pipeline's reset flop, and counts it at edge k + 2.
+  Both flops are clocked at every edge, in reset too (Registers.clock_stall).
 """
 
 import random
@@ -91,7 +95,7 @@ import random
 import vagos_matcher as matcher
 import vagos_slot as slot_fields
 from vagos_power import DRAIN_MIN, EastSequencer, WestSequencer
-from vagos_regs import EAST_QUEUES, WEST_QUEUES, Registers, Transaction
+from vagos_regs import EAST_QUEUES, STALL_CNT_WIDTH, WEST_QUEUES, Registers, Transaction
 from vagos_tile import ModelError, Tile
 
 LANES = 8
@@ -156,7 +160,7 @@ class VagosDisp:
 
     def __init__(self, queue_entries=QUEUE_ENTRIES, fifo_groups=FIFO_GROUPS, free_lag=0,
                  rank_registered=True, rp_latency=RP_LATENCY, drain_min=DRAIN_MIN, inflight_line=True,
-                 trace=True, seed=1):
+                 trace=True, seed=1, stall_cnt_width=STALL_CNT_WIDTH):
         if not 14 <= queue_entries <= 28:
             raise ValueError("QUEUE_ENTRIES range is 14 to 28")
         self.queue_entries = queue_entries
@@ -173,7 +177,7 @@ class VagosDisp:
         self.tiles = [Tile(queue_entries, q, free_lag) for q in range(QUEUES)]
         self.east = EastSequencer(drain_min)
         self.west = {q: WestSequencer(drain_min) for q in WEST_QUEUES}
-        self.regs = Registers()
+        self.regs = Registers(stall_cnt_width)
         self.east_supply = True
         self.transactions = []
 
@@ -369,6 +373,7 @@ class VagosDisp:
         res_tag = list(res_tag) if res_tag is not None else [0] * TAGS
         core_rst_n = bool(self.rst_s2)
         pipe_rst_n = bool(self.pipe_rst_n)
+        stall = self.stall
 
         # Present values that the tiles see at this edge
         if not self.east_supply and (self.east.clk_en or not self.east.iso):
@@ -418,6 +423,9 @@ class VagosDisp:
         else:
             self.reset_core()
 
+        # Flops beside the stall counter, clocked in reset too
+        self.regs.clock_stall(stall, pipe_rst_n)
+
         # Pipeline flops
         if pipe is not None:
             self.commit_pipe(pipe)
diff --git a/model/vagos_regs.py b/model/vagos_regs.py
index e2e44ae..861e2b6 100644
--- a/model/vagos_regs.py
+++ b/model/vagos_regs.py
@@ -11,6 +11,13 @@ once the core domain is out of reset; a request posted during reset waits
 (nothing is lost). A read returns the registers as they are in the cycle
 that ends at the performing edge; a write takes effect at that edge, so
 the group that enters D1 in the next cycle sees it.
+
+STALL_CNT (release 1.1) counts the cycles with disp_stall_o = 1, two edges
+late: a retiming flop beside the counter loads stall AND armed, armed loads
+the pipeline's reset flop, and the count takes the retiming flop. Neither
+flop is reset, so the reset sequence's stall (A3 to R4) is never counted.
+A write of any value clears the count and wins over a count at its edge;
+the count holds at all ones.
 """
 
 CLASSES = 64
@@ -21,6 +28,9 @@ ADDR_THRESH = 0x40
 ADDR_PWR_CTRL = 0x48
 ADDR_PWR_STAT = 0x49
 ADDR_ERR_STAT = 0x4A
+ADDR_STALL_CNT = 0x4B
+
+STALL_CNT_WIDTH = 32
 
 EAST_QUEUES = (2, 3, 6, 7)
 WEST_QUEUES = (0, 1, 4, 5)
@@ -41,7 +51,11 @@ class Transaction:
 
 class Registers:
 
-    def __init__(self):
+    def __init__(self, stall_cnt_width=STALL_CNT_WIDTH):
+        self.stall_cnt_max = (1 << stall_cnt_width) - 1
+        # Flops beside the stall counter, not reset
+        self.stall_armed = 0
+        self.stall_retimed = 0
         self.reset()
 
     def reset(self):
@@ -51,6 +65,7 @@ class Registers:
         self.qen = WEST_QEN_MASK
         self.no_queue = 0
         self.err_class = 0
+        self.stall_count = 0
 
     def read(self, addr, east_state, ack, off, qrun):
         if addr < ADDR_THRESH:
@@ -63,11 +78,14 @@ class Registers:
             return int(ack) | (int(off) << 1) | (east_state << 4) | (qrun << 16)
         if addr == ADDR_ERR_STAT:
             return self.no_queue | (self.err_class << 8)
+        if addr == ADDR_STALL_CNT:
+            return self.stall_count
         return 0
 
     def clock(self, txn, err_set, err_class):
         """One core edge: a write (if any) and the hardware error set."""
         clear = False
+        count_clear = False
         if txn is not None and txn.we:
             addr = txn.addr
             data = txn.wdata
@@ -80,6 +98,8 @@ class Registers:
                 self.qen = (data >> 8) & WEST_QEN_MASK
             elif addr == ADDR_ERR_STAT:
                 clear = bool(data & 1)
+            elif addr == ADDR_STALL_CNT:
+                count_clear = True
 
         # Hardware set wins over a clear in the same cycle
         if err_set:
@@ -88,3 +108,15 @@ class Registers:
             self.no_queue = 1
         elif clear:
             self.no_queue = 0
+
+        # A clear wins over a count at the same edge; the count holds at all ones
+        if count_clear:
+            self.stall_count = 0
+        elif self.stall_retimed and self.stall_count != self.stall_cnt_max:
+            self.stall_count += 1
+
+    def clock_stall(self, stall, pipe_rst_n):
+        """One core edge of the flops beside the stall counter, also in reset: the retiming
+        flop loads the present stall and armed, armed loads the pipeline's reset flop."""
+        self.stall_retimed = int(bool(stall) and bool(self.stall_armed))
+        self.stall_armed = int(bool(pipe_rst_n))
