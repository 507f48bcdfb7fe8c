// ============================================================================
// vagos_tb_pkg.sv
// Bench scoreboard, rename model and register model
// ============================================================================
package vagos_tb_pkg;

  import vagos_pkg::*;

  // Port latencies, transfer or tag cycle to issue cycle
  localparam int ISSUE_AFTER_TRANSFER = 9;
  localparam int ISSUE_AFTER_TAG      = 4;

  // Sampling edge, select and issue register
  localparam int FIXED_STAGES = 3;

  localparam int SLOT_TO_ENTRY_LIMIT  = 7;
  localparam int WAKE_TO_SELECT_LIMIT = 1;

  localparam int TAG_COUNT     = 1 << TAG_W;
  localparam int TAG_REUSE_GAP = 16;
  localparam int TAG_MANUAL    = 768;    // tags 768 and up are the tests' own
  localparam int ORDER_HISTORY = 64;
  localparam int HANG_CYCLES   = 3000;
  localparam int ERROR_PRINTS  = 30;

  localparam logic [7:0]  WEST_QUEUES    = ~EAST_QUEUES;
  localparam logic [31:0] PWR_CTRL_RESET = 32'h0000_3301;
  localparam logic [31:0] PWR_CTRL_BITS  = 32'h0000_3301;
  localparam logic [31:0] PWR_STAT_RESET = 32'h0033_0003;

  // East sequencer codes
  localparam int STATE_OFF    = 0;
  localparam int STATE_UP_CLK = 1;
  localparam int STATE_UP_RST = 2;
  localparam int STATE_UP_ISO = 3;
  localparam int STATE_RUN    = 4;
  localparam int STATE_DRAIN  = 5;
  localparam int STATE_STOP   = 6;
  localparam int STATE_CLAMP  = 7;
  localparam int STATE_HOLD   = 8;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generator, so that every simulator draws the same run
  class vagos_random;

    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) begin
        state = 64'h1;
      end
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      longint unsigned value;
      if (limit == 0) begin
        return 0;
      end
      value = next() >> 20;
      return int'(value % limit);
    endfunction

    function int range(int low, int high);
      if (high <= low) begin
        return low;
      end
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(below(100)) < percent;
    endfunction

    function logic [31:0] word();
      longint unsigned value;
      value = next();
      return value[47:16];
    endfunction

  endclass

  // ==========================================================================
  // One micro-op
  // ==========================================================================

  class vagos_op;

    int unsigned id;
    logic [95:0] slot;
    int          transfer;
    int          lane;
    int          wake [2];      // -2 ready at transfer, -1 waiting, else tag cycle
    logic [7:0]  class_ok;      // every mask its class held while outstanding
    logic [7:0]  queue_ok;      // every queue possibly unmasked while outstanding
    bit          producer;      // its DST is presented after it issues
    bit          exact;         // issue cycle must equal the earliest
    int          issued_at;     // cycle of its issue, -1 before
    int          held_tag;      // last tag that rename folded into a ready bit
    int          stalled_at;    // last cycle it was presented and stalled
    int          stalled_tag;   // last tag that came while it was stalled at the input

    function new();
      transfer   = -1;
      lane       = -1;
      wake[0]    = -2;
      wake[1]    = -2;
      class_ok   = '0;
      queue_ok   = '0;
      producer   = 1'b0;
      exact      = 1'b0;
      issued_at  = -1;
      held_tag   = -1;
      stalled_at = -1;
      stalled_tag = -1;
    endfunction

    function int unsigned key();
      return slot[IMM_LSB +: 32];
    endfunction

    function int cls();
      return int'(slot[CLASS_LSB +: CLASS_W]);
    endfunction

    function int src(int s);
      if (s == 0) begin
        return int'(slot[SRC1_LSB +: TAG_W]);
      end
      return int'(slot[SRC2_LSB +: TAG_W]);
    endfunction

    function bit rdy(int s);
      if (s == 0) begin
        return slot[SRC1_RDY];
      end
      return slot[SRC2_RDY];
    endfunction

    function void set_rdy(int s);
      if (s == 0) begin
        slot[SRC1_RDY] = 1'b1;
      end else begin
        slot[SRC2_RDY] = 1'b1;
      end
    endfunction

    function int dst();
      return int'(slot[DST_LSB +: TAG_W]);
    endfunction

    // Cycle of the last waking tag, or far past when ready at transfer
    function int ready_cycle();
      int result;
      result = -1000000;
      for (int s = 0; s < 2; s++) begin
        if (wake[s] >= 0 && wake[s] > result) begin
          result = wake[s];
        end
      end
      return result;
    endfunction

    function string show();
      return $sformatf("op %0d (class %0d, src %0d/%0d ready %0b%0b, lane %0d, transfer %0d, wake %0d/%0d)",
                       id, cls(), src(0), src(1), rdy(0), rdy(1), lane, transfer, wake[0], wake[1]);
    endfunction

  endclass

  // ==========================================================================
  // Traffic settings, changed by the tests between cycles
  // ==========================================================================

  class vagos_traffic;

    bit         enable;
    bit         present;
    int         lane_classes [8][$];
    int         valid_pct;
    bit         hold_pattern;
    logic [7:0] lane_mask;
    int         unready_pct [2];
    int         share_pct;
    int         dep_pct;
    int         producer_pct;
    int         delay_min;
    int         delay_max;
    int         exec_min;
    int         exec_max;
    int         noise_pct;
    bit         auto_tags;
    int         backlog;

    function new();
      enable         = 1'b0;
      present        = 1'b1;
      valid_pct      = 100;
      hold_pattern   = 1'b1;
      lane_mask      = 8'hFF;
      unready_pct[0] = 30;
      unready_pct[1] = 30;
      share_pct      = 10;
      dep_pct        = 0;
      producer_pct   = 0;
      delay_min      = 1;
      delay_max      = 20;
      exec_min       = 1;
      exec_max       = 4;
      noise_pct      = 20;
      auto_tags      = 1'b1;
      backlog        = 16;
      set_classes(0);
    endfunction

    function void set_classes(int cls);
      for (int lane = 0; lane < 8; lane++) begin
        lane_classes[lane].delete();
        lane_classes[lane].push_back(cls);
      end
    endfunction

    function void add_class(int lane, int cls);
      lane_classes[lane].push_back(cls);
    endfunction

  endclass

  // ==========================================================================
  // Rename model, tag bookkeeping, scoreboard and register model
  // ==========================================================================

  class vagos_env;

    vagos_random  rng;
    vagos_traffic cfg;

    int cycle;
    int errors;

    // Register model
    logic [7:0]  class_reg [CLASSES];
    logic [4:0]  thresh_reg [QUEUES];
    logic [31:0] pwr_ctrl_reg;
    logic [7:0]  class_mask [CLASSES];
    logic [7:0]  queue_open;
    bit          east_clamped;
    bit          write_pending;
    logic [7:0]  write_addr;
    logic [31:0] write_data;

    // Ops
    int unsigned next_id;
    vagos_op     outstanding [int unsigned];
    int unsigned dropped [int unsigned];
    bit          issued_keys [int unsigned];
    vagos_op     rename_q [$];
    vagos_op     lane_op [8];
    logic [7:0]  last_pattern;
    bit          last_stalled;
    int          order_id [QUEUES][$];
    int          order_transfer [QUEUES][$];
    int          order_ready [QUEUES][$];

    // Tags
    bit          pending [TAG_COUNT];
    int          last_present [TAG_COUNT];
    int          due_of [TAG_COUNT];
    int          waiting [TAG_COUNT];
    vagos_op     waiters [TAG_COUNT][$];
    int          sched_tag [$];
    int          sched_due [$];
    int          inject_q [$];
    int          producer_pool [$];
    int          held_tags [$];

    // Drive values for the current cycle
    logic [7:0]   drive_valid;
    logic [767:0] drive_slot;
    logic [7:0]   drive_res_valid;
    logic [79:0]  drive_res_tag;

    // Reset phases (cycles in which rst_n fell and rose)
    int reset_fall;
    int reset_rise;
    bit rst_low;
    bit outputs_known;

    // Statistics
    int transfers;
    int issues;
    int issues_per_queue [QUEUES];
    int last_progress;
    bit hang_reported;
    int min_ready_latency;
    int min_wake_latency;
    int window_start;
    int window_end;
    int window_transfers;
    int window_issues;
    int stall_cycles;
    int offsets_seen [int];
    int offsets_stalled [int];

    function new(longint unsigned seed);
      rng = new(seed);
      cfg = new();
      cycle = 0;
      errors = 0;
      next_id = 1;
      last_pattern = '0;
      last_stalled = 1'b0;
      reset_fall = -1000;
      reset_rise = -1000;
      rst_low = 1'b1;
      outputs_known = 1'b0;
      transfers = 0;
      issues = 0;
      last_progress = 0;
      hang_reported = 1'b0;
      min_ready_latency = 1000000;
      min_wake_latency = 1000000;
      window_start = -1;
      window_end = -1;
      window_transfers = 0;
      window_issues = 0;
      stall_cycles = 0;
      for (int q = 0; q < QUEUES; q++) begin
        issues_per_queue[q] = 0;
      end
      for (int t = 0; t < TAG_COUNT; t++) begin
        pending[t] = 1'b0;
        last_present[t] = -1000;
        due_of[t] = -1;
        waiting[t] = 0;
      end
      for (int lane = 0; lane < 8; lane++) begin
        lane_op[lane] = null;
      end
      drive_valid = '0;
      drive_slot = '0;
      drive_res_valid = '0;
      drive_res_tag = '0;
      write_pending = 1'b0;
      write_addr = '0;
      write_data = '0;
      registers_reset();
    endfunction

    // ------------------------------------------------------------------------
    // Messages
    // ------------------------------------------------------------------------

    function void error(string text);
      errors++;
      if (errors <= ERROR_PRINTS) begin
        $display("ERROR cycle %0d: %s", cycle, text);
      end
      if (errors == ERROR_PRINTS) begin
        $display("ERROR cycle %0d: further errors are counted, not printed", cycle);
      end
    endfunction

    function void note(string text);
      $display("NOTE  cycle %0d: %s", cycle, text);
    endfunction

    // ------------------------------------------------------------------------
    // Register model
    // ------------------------------------------------------------------------

    function void registers_reset();
      for (int c = 0; c < CLASSES; c++) begin
        class_reg[c] = 8'hFF;
        class_mask[c] = 8'hFF;
      end
      for (int q = 0; q < QUEUES; q++) begin
        thresh_reg[q] = '0;
      end
      pwr_ctrl_reg = PWR_CTRL_RESET;
      queue_open = open_queues(PWR_CTRL_RESET);
      east_clamped = 1'b1;
    endfunction

    // Queues that the request leaves unmasked once its sequences settle
    function logic [7:0] open_queues(logic [31:0] ctrl);
      logic [7:0] result;
      result = ctrl[15:8] & WEST_QUEUES;
      if (!ctrl[0]) begin
        result = result | EAST_QUEUES;
      end
      return result;
    endfunction

    // The new value may take effect from the request on
    function void widen(logic [7:0] addr, logic [31:0] data);
      logic [7:0] open;
      if (addr < CLASSES) begin
        class_mask[addr] = class_mask[addr] | data[7:0];
        foreach (outstanding[key]) begin
          if (outstanding[key].cls() == int'(addr)) begin
            outstanding[key].class_ok = outstanding[key].class_ok | data[7:0];
          end
        end
      end
      if (addr == ADDR_PWR_CTRL) begin
        open = open_queues(data);
        queue_open = queue_open | open;
        foreach (outstanding[key]) begin
          outstanding[key].queue_ok = outstanding[key].queue_ok | open;
        end
        if (!data[0]) begin
          east_clamped = 1'b0;
        end
      end
    endfunction

    function void write_begin(logic [7:0] addr, logic [31:0] data);
      write_pending = 1'b1;
      write_addr = addr;
      write_data = data;
      widen(addr, data);
    endfunction

    // Only the new value holds once the acknowledge is seen; an acknowledge
    // seen in reset belongs to a write performed before it, which reset undoes
    function void write_end(logic [7:0] addr, logic [31:0] data, bit lost);
      write_pending = 1'b0;
      if (lost) begin
        class_mask[addr & 8'h3F] = class_reg[addr & 8'h3F];
        queue_open = open_queues(pwr_ctrl_reg);
        if (cycle >= reset_fall + 3 && pwr_ctrl_reg[0]) begin
          east_clamped = 1'b1;
        end
        return;
      end
      if (addr < CLASSES) begin
        class_reg[addr] = data[7:0];
        class_mask[addr] = data[7:0];
      end else if (addr >= ADDR_THRESH && addr < ADDR_THRESH + QUEUES) begin
        thresh_reg[addr - ADDR_THRESH] = data[4:0];
      end else if (addr == ADDR_PWR_CTRL) begin
        pwr_ctrl_reg = data & PWR_CTRL_BITS;
        queue_open = open_queues(data);
      end
    endfunction

    // Value a read must return, for the registers that the bench knows
    function logic [31:0] expected_read(logic [7:0] addr);
      if (addr < CLASSES) begin
        return {24'h0, class_reg[addr]};
      end
      if (addr >= ADDR_THRESH && addr < ADDR_THRESH + QUEUES) begin
        return {27'h0, thresh_reg[addr - ADDR_THRESH]};
      end
      if (addr == ADDR_PWR_CTRL) begin
        return pwr_ctrl_reg;
      end
      return 32'h0;
    endfunction

    // PWR_STAT fields against each other and the request
    function void check_pwr_stat(logic [31:0] value);
      int         code;
      logic [3:0] east_run;
      code = int'(value[7:4]);
      if (value[31:24] != 0 || value[15:8] != 0 || value[3:2] != 0) begin
        error($sformatf("PWR_STAT %h: bits outside the fields are not 0", value));
      end
      if (code > STATE_HOLD) begin
        error($sformatf("PWR_STAT %h: state code %0d undefined", value, code));
        return;
      end
      if (value[0] != (code <= STATE_UP_ISO)) begin
        error($sformatf("PWR_STAT %h: ack does not match state %0d", value, code));
      end
      if (value[1] != (code == STATE_OFF)) begin
        error($sformatf("PWR_STAT %h: off does not match state %0d", value, code));
      end
      east_run = {value[16+7], value[16+6], value[16+3], value[16+2]};
      if (code >= STATE_UP_CLK && code <= STATE_DRAIN) begin
        if (east_run != 4'hF) begin
          error($sformatf("PWR_STAT %h: east clocks not all running in state %0d", value, code));
        end
      end else if (east_run != 4'h0) begin
        error($sformatf("PWR_STAT %h: east clocks running in state %0d", value, code));
      end
      if (!write_pending || write_addr != ADDR_PWR_CTRL) begin
        for (int q = 0; q < QUEUES; q++) begin
          if (WEST_QUEUES[q] && pwr_ctrl_reg[8+q] && !value[16+q]) begin
            error($sformatf("PWR_STAT %h: clock of enabled west queue q%0d stopped", value, q));
          end
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Tags
    // ------------------------------------------------------------------------

    // A tag is reused only when no outstanding op waited on it, so that a
    // missed wakeup is never covered by a later tag of the same value
    function bit tag_free(int tag);
      return !pending[tag] && waiting[tag] == 0 && last_present[tag] <= cycle - TAG_REUSE_GAP;
    endfunction

    function int free_tag();
      int tag;
      for (int attempt = 0; attempt < 64; attempt++) begin
        tag = int'(rng.below(TAG_MANUAL));
        if (tag_free(tag)) begin
          return tag;
        end
      end
      for (tag = 0; tag < TAG_MANUAL; tag++) begin
        if (tag_free(tag)) begin
          return tag;
        end
      end
      return -1;
    endfunction

    function void schedule(int tag, int due);
      due_of[tag] = due;
      sched_tag.push_back(tag);
      sched_due.push_back(due);
    endfunction

    // A tag that the test presents by inject_tag
    function void hold_tag(int tag);
      pending[tag] = 1'b1;
      due_of[tag] = -1;
      held_tags.push_back(tag);
      if (held_tags.size() > 64) begin
        void'(held_tags.pop_front());
      end
    endfunction

    function void inject_tag(int tag);
      inject_q.push_back(tag);
    endfunction

    // Every waiting tag is presented from now on
    function void flush_tags();
      for (int tag = 0; tag < TAG_COUNT; tag++) begin
        if (pending[tag] && (due_of[tag] < 0 || due_of[tag] > cycle)) begin
          schedule(tag, cycle);
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Op generation (rename)
    // ------------------------------------------------------------------------

    function vagos_op new_op(int cls);
      vagos_op     op;
      logic [31:0] key;
      op = new();
      op.id = next_id;
      next_id++;
      key = op.id * 32'h9E37_79B1;
      op.slot = {rng.word(), rng.word(), rng.word()};
      op.slot[CLASS_LSB +: CLASS_W] = cls[CLASS_W-1:0];
      op.slot[IMM_LSB +: 32] = key;
      op.slot[SRC1_RDY] = 1'b1;
      op.slot[SRC2_RDY] = 1'b1;
      return op;
    endfunction

    function void set_source(vagos_op op, int s, int tag, bit ready);
      if (s == 0) begin
        op.slot[SRC1_LSB +: TAG_W] = tag[TAG_W-1:0];
        op.slot[SRC1_RDY] = ready;
      end else begin
        op.slot[SRC2_LSB +: TAG_W] = tag[TAG_W-1:0];
        op.slot[SRC2_RDY] = ready;
      end
    endfunction

    function void choose_source(vagos_op op, int s);
      int tag;
      int pick;
      tag = -1;
      if (cfg.dep_pct > 0 && rng.chance(cfg.dep_pct)) begin
        while (producer_pool.size() > 32) begin
          void'(producer_pool.pop_front());
        end
        if (producer_pool.size() > 0) begin
          pick = producer_pool[rng.below(producer_pool.size())];
          if (pending[pick]) begin
            tag = pick;
          end
        end
      end
      if (tag < 0 && cfg.share_pct > 0 && rng.chance(cfg.share_pct) && sched_tag.size() > 0) begin
        pick = sched_tag[rng.below(sched_tag.size())];
        if (pending[pick] && due_of[pick] > cycle) begin
          tag = pick;
        end
      end
      if (tag < 0) begin
        tag = free_tag();
        if (tag < 0) begin
          set_source(op, s, int'(rng.below(TAG_COUNT)), 1'b1);
          return;
        end
        pending[tag] = 1'b1;
        schedule(tag, cycle + rng.range(cfg.delay_min, cfg.delay_max));
      end
      set_source(op, s, tag, 1'b0);
    endfunction

    function void generate_group();
      vagos_op op;
      int      cls;
      int      tag;
      for (int k = 0; k < 8; k++) begin
        cls = cfg.lane_classes[k][rng.below(cfg.lane_classes[k].size())];
        op = new_op(cls);
        for (int s = 0; s < 2; s++) begin
          if (rng.chance(cfg.unready_pct[s])) begin
            choose_source(op, s);
          end
        end
        if (cfg.producer_pct > 0 && rng.chance(cfg.producer_pct)) begin
          tag = free_tag();
          if (tag >= 0) begin
            pending[tag] = 1'b1;
            due_of[tag] = -1;
            op.slot[DST_LSB +: TAG_W] = tag[TAG_W-1:0];
            op.producer = 1'b1;
            producer_pool.push_back(tag);
          end
        end
        rename_q.push_back(op);
      end
    endfunction

    // An op with explicit sources; tag -1 gives a ready source
    function vagos_op push_op(int cls, int tag1 = -1, int tag2 = -1);
      vagos_op op;
      op = new_op(cls);
      if (tag1 >= 0) begin
        hold_tag(tag1);
        set_source(op, 0, tag1, 1'b0);
      end
      if (tag2 >= 0) begin
        hold_tag(tag2);
        set_source(op, 1, tag2, 1'b0);
      end
      rename_q.push_back(op);
      return op;
    endfunction

    // ------------------------------------------------------------------------
    // One cycle, at the falling edge: outputs of the cycle are stable
    // ------------------------------------------------------------------------

    function void step(int now, logic [7:0] stall, logic [7:0] iss_valid, logic [767:0] iss_op);
      cycle = now;
      check_outputs(stall, iss_valid, iss_op);
      if (cfg.enable) begin
        while (rename_q.size() < cfg.backlog) begin
          generate_group();
        end
      end
      present();
      choose_tags();
      take_transfers(stall);
      apply_tags();
      if (stall != 0) begin
        stall_cycles++;
      end
      if (outstanding.size() == 0 && rename_q.size() == 0) begin
        last_progress = cycle;
      end
      if (!hang_reported && cycle - last_progress > HANG_CYCLES) begin
        hang_reported = 1'b1;
        error($sformatf("no transfer or issue for %0d cycles with %0d ops outstanding and %0d waiting at rename",
                        HANG_CYCLES, outstanding.size(), rename_q.size()));
        report_outstanding();
      end
    endfunction

    // ------------------------------------------------------------------------
    // Output checks
    // ------------------------------------------------------------------------

    function void check_outputs(logic [7:0] stall, logic [7:0] iss_valid, logic [767:0] iss_op);
      bit during_reset;
      bit stall_high;

      // Reset edges A3, A4, R4 (cycles after them)
      during_reset = rst_low || cycle <= reset_rise + 3;
      stall_high = cycle >= reset_fall + 3 && during_reset;
      if (cycle == reset_fall + 3) begin
        registers_reset();
        if (write_pending) begin
          widen(write_addr, write_data);
        end
      end
      if (cycle == reset_fall + 4) begin
        drop_outstanding();
        outputs_known = 1'b1;
      end
      if (!outputs_known) begin
        return;
      end

      if ($isunknown(stall) || $isunknown(iss_valid) || $isunknown(iss_op)) begin
        error($sformatf("unknown value on an output: stall %b, iss_valid %b", stall, iss_valid));
        return;
      end

      // Stall
      for (int lane = 0; lane < 7; lane++) begin
        if (stall[lane] && !stall[lane+1]) begin
          error($sformatf("disp_stall_o %b is not a thermometer", stall));
        end
      end
      if (stall_high && stall != 8'hFF) begin
        error($sformatf("disp_stall_o %b in reset (must be 1 from A3 to R4)", stall));
      end
      if (!rst_low && cycle == reset_rise + 4 && stall != 8'h00) begin
        error($sformatf("disp_stall_o %b after R4 (must be 0 with the FIFO empty)", stall));
      end

      // Issue
      for (int q = 0; q < QUEUES; q++) begin
        if (!iss_valid[q]) begin
          if (iss_op[96*q +: 96] != 0) begin
            error($sformatf("q%0d iss_op_o not zero while iss_valid_o is 0: %h", q, iss_op[96*q +: 96]));
          end
          continue;
        end
        if (EAST_QUEUES[q] && (east_clamped || cycle >= reset_fall + 3 && during_reset)) begin
          error($sformatf("east q%0d issues while clamped (PWR_CTRL %h, write pending %0b, reset %0d..%0d)", q,
                          pwr_ctrl_reg, write_pending, reset_fall, reset_rise));
          continue;
        end
        if (!EAST_QUEUES[q] && cycle >= reset_fall + 4 && during_reset) begin
          error($sformatf("west q%0d issues after A4 in reset", q));
          continue;
        end
        check_issue(q, iss_op[96*q +: 96]);
      end
    endfunction

    function void check_issue(int q, logic [95:0] bits);
      int unsigned key;
      vagos_op     op;
      logic [95:0] expected;
      int          ready;
      int          earliest;
      int          latency;

      key = bits[IMM_LSB +: 32];
      if (!outstanding.exists(key)) begin
        if (dropped.exists(key)) begin
          error($sformatf("q%0d issued op %0d, which the reset discarded", q, dropped[key]));
        end else if (issued_keys.exists(key)) begin
          error($sformatf("q%0d issued an op a second time: %h", q, bits));
        end else begin
          error($sformatf("q%0d issued an op that was never transferred: %h", q, bits));
        end
        return;
      end
      op = outstanding[key];
      op.issued_at = cycle;
      outstanding.delete(key);
      issued_keys[key] = 1'b1;
      issues++;
      issues_per_queue[q]++;
      last_progress = cycle;
      if (cycle >= window_start && cycle < window_end) begin
        window_issues++;
      end

      for (int s = 0; s < 2; s++) begin
        if (op.wake[s] != -2) begin
          waiting[op.src(s)]--;
        end
      end

      // Payload
      expected = op.slot;
      expected[SRC1_RDY] = 1'b1;
      expected[SRC2_RDY] = 1'b1;
      if (bits !== expected) begin
        error($sformatf("q%0d issued %h for %s, expected %h", q, bits, op.show(), expected));
      end

      // Placement
      if (!op.class_ok[q]) begin
        error($sformatf("q%0d not allowed by class %0d (masks %b) for %s", q, op.cls(), op.class_ok, op.show()));
      end
      if (!op.queue_ok[q]) begin
        error($sformatf("q%0d was masked (open %b) for %s", q, op.queue_ok, op.show()));
      end

      // Readiness and latency floor
      for (int s = 0; s < 2; s++) begin
        if (op.wake[s] == -1) begin
          error($sformatf("q%0d issued %s before tag %0d of source %0d was presented", q, op.show(), op.src(s), s + 1));
        end else if (op.wake[s] >= 0 && cycle < op.wake[s] + ISSUE_AFTER_TAG) begin
          error($sformatf("q%0d issued %s %0d cycles after its tag (floor %0d)", q, op.show(), cycle - op.wake[s],
                          ISSUE_AFTER_TAG));
        end
      end
      if (cycle < op.transfer + ISSUE_AFTER_TRANSFER) begin
        error($sformatf("q%0d issued %s %0d cycles after transfer (floor %0d)", q, op.show(), cycle - op.transfer,
                        ISSUE_AFTER_TRANSFER));
      end
      ready = op.ready_cycle();
      earliest = op.transfer + ISSUE_AFTER_TRANSFER;
      if (ready + ISSUE_AFTER_TAG > earliest) begin
        earliest = ready + ISSUE_AFTER_TAG;
      end
      if (op.exact && cycle != earliest) begin
        error($sformatf("q%0d issued %s at cycle %0d, contention-free issue is due at %0d", q, op.show(), cycle,
                        earliest));
      end

      // Oldest ready first: an older op of the queue, ready by a younger op's
      // transfer or no later than it, leaves first
      for (int i = 0; i < order_id[q].size(); i++) begin
        if (order_id[q][i] > int'(op.id) && (order_transfer[q][i] >= ready || order_ready[q][i] >= ready)) begin
          error($sformatf("q%0d issued op %0d (transfer %0d, ready %0d) before older %s", q, order_id[q][i],
                          order_transfer[q][i], order_ready[q][i], op.show()));
        end
      end
      order_id[q].push_back(int'(op.id));
      order_transfer[q].push_back(op.transfer);
      order_ready[q].push_back(ready);
      if (order_id[q].size() > ORDER_HISTORY) begin
        void'(order_id[q].pop_front());
        void'(order_transfer[q].pop_front());
        void'(order_ready[q].pop_front());
      end

      // Latencies
      if (op.wake[0] == -2 && op.wake[1] == -2) begin
        latency = cycle - op.transfer;
        if (latency < min_ready_latency) begin
          min_ready_latency = latency;
        end
      end else if (ready >= 0) begin
        latency = cycle - ready;
        if (latency < min_wake_latency) begin
          min_wake_latency = latency;
        end
      end

      // Result of a producer
      if (op.producer) begin
        schedule(op.dst(), cycle + rng.range(cfg.exec_min, cfg.exec_max));
      end
    endfunction

    // ------------------------------------------------------------------------
    // Presentation, tags and transfers
    // ------------------------------------------------------------------------

    function logic [95:0] garbage_slot();
      return {rng.word(), rng.word(), rng.word()};
    endfunction

    function void present();
      logic [7:0] pattern;
      int         index;
      if (!cfg.present) begin
        pattern = '0;
      end else if (cfg.hold_pattern && last_stalled) begin
        pattern = last_pattern;
      end else begin
        pattern = '0;
        for (int lane = 0; lane < 8; lane++) begin
          if (cfg.lane_mask[lane] && rng.chance(cfg.valid_pct)) begin
            pattern[lane] = 1'b1;
          end
        end
      end
      index = 0;
      for (int lane = 0; lane < 8; lane++) begin
        lane_op[lane] = null;
        if (pattern[lane] && index < rename_q.size()) begin
          lane_op[lane] = rename_q[index];
          index++;
          drive_valid[lane] = 1'b1;
          drive_slot[96*lane +: 96] = lane_op[lane].slot;
        end else begin
          drive_valid[lane] = 1'b0;
          drive_slot[96*lane +: 96] = garbage_slot();
        end
      end
      last_pattern = pattern;
    endfunction

    function void choose_tags();
      int picked [$];
      int keep_tag [$];
      int keep_due [$];
      int order [8];
      int swap;
      int other;
      int tag;

      while (inject_q.size() > 0 && picked.size() < TAGS) begin
        picked.push_back(inject_q.pop_front());
      end
      for (int i = 0; i < sched_tag.size(); i++) begin
        tag = sched_tag[i];
        if (due_of[tag] != sched_due[i]) begin
          continue;
        end
        if (cfg.auto_tags && sched_due[i] <= cycle && picked.size() < TAGS) begin
          picked.push_back(tag);
          due_of[tag] = -1;
        end else begin
          keep_tag.push_back(tag);
          keep_due.push_back(sched_due[i]);
        end
      end
      sched_tag = keep_tag;
      sched_due = keep_due;
      for (int lane = picked.size(); lane < TAGS; lane++) begin
        if (cfg.noise_pct > 0 && rng.chance(cfg.noise_pct)) begin
          tag = int'(rng.below(TAG_COUNT));
          if (!pending[tag] && waiting[tag] == 0) begin
            picked.push_back(tag);
          end
        end
      end

      // Random lanes; an idle lane often carries a waiting tag with valid 0
      for (int lane = 0; lane < TAGS; lane++) begin
        order[lane] = lane;
      end
      for (int lane = TAGS - 1; lane > 0; lane--) begin
        other = int'(rng.below(lane + 1));
        swap = order[lane];
        order[lane] = order[other];
        order[other] = swap;
      end
      for (int i = 0; i < TAGS; i++) begin
        if (i < picked.size()) begin
          drive_res_valid[order[i]] = 1'b1;
          drive_res_tag[TAG_W*order[i] +: TAG_W] = picked[i][TAG_W-1:0];
        end else begin
          drive_res_valid[order[i]] = 1'b0;
          if (held_tags.size() > 0 && rng.chance(50)) begin
            tag = held_tags[rng.below(held_tags.size())];
          end else if (sched_tag.size() > 0 && rng.chance(50)) begin
            tag = sched_tag[rng.below(sched_tag.size())];
          end else begin
            tag = int'(rng.below(TAG_COUNT));
          end
          drive_res_tag[TAG_W*order[i] +: TAG_W] = tag[TAG_W-1:0];
        end
      end
    endfunction

    function void take_transfers(logic [7:0] stall);
      vagos_op op;
      int      tag;
      bit      found;
      last_stalled = 1'b0;
      for (int lane = 0; lane < 8; lane++) begin
        if (!drive_valid[lane]) begin
          continue;
        end
        if (stall[lane] !== 1'b0) begin
          last_stalled = 1'b1;
          lane_op[lane].stalled_at = cycle;
          continue;
        end
        op = lane_op[lane];
        if (rename_q.size() > 0 && rename_q[0] == op) begin
          void'(rename_q.pop_front());
        end else begin
          error($sformatf("lane %0d transferred out of program order: %s", lane, op.show()));
          found = 1'b0;
          for (int i = 0; i < rename_q.size() && !found; i++) begin
            if (rename_q[i] == op) begin
              rename_q.delete(i);
              found = 1'b1;
            end
          end
        end
        op.transfer = cycle;
        op.lane = lane;
        if (op.held_tag >= 0) begin
          offsets_seen[op.held_tag - cycle] = 1;
        end
        if (op.stalled_tag >= 0) begin
          offsets_stalled[op.stalled_tag - cycle] = 1;
        end
        op.class_ok = class_mask[op.cls()];
        op.queue_ok = queue_open;
        for (int s = 0; s < 2; s++) begin
          if (op.rdy(s)) begin
            op.wake[s] = -2;
          end else begin
            op.wake[s] = -1;
            tag = op.src(s);
            waiters[tag].push_back(op);
            waiting[tag]++;
          end
        end
        outstanding[op.key()] = op;
        transfers++;
        last_progress = cycle;
        if (cycle >= window_start && cycle < window_end) begin
          window_transfers++;
        end
      end
    endfunction

    function void apply_tags();
      int      tag;
      vagos_op op;
      for (int lane = 0; lane < TAGS; lane++) begin
        if (!drive_res_valid[lane]) begin
          continue;
        end
        tag = int'(drive_res_tag[TAG_W*lane +: TAG_W]);
        pending[tag] = 1'b0;
        due_of[tag] = -1;
        last_present[tag] = cycle;
        while (waiters[tag].size() > 0) begin
          op = waiters[tag].pop_front();
          for (int s = 0; s < 2; s++) begin
            if (!op.rdy(s) && op.src(s) == tag && op.wake[s] == -1) begin
              op.wake[s] = cycle;
              offsets_seen[cycle - op.transfer] = 1;
              if (op.stalled_at >= 0) begin
                offsets_stalled[cycle - op.transfer] = 1;
              end
            end
          end
        end
        foreach (rename_q[i]) begin
          for (int s = 0; s < 2; s++) begin
            if (!rename_q[i].rdy(s) && rename_q[i].src(s) == tag) begin
              rename_q[i].set_rdy(s);
              rename_q[i].held_tag = cycle;
              if (rename_q[i].stalled_at == cycle) begin
                rename_q[i].stalled_tag = cycle;
              end
            end
          end
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    function void drop_outstanding();
      foreach (outstanding[key]) begin
        dropped[key] = outstanding[key].id;
        if (outstanding[key].producer && pending[outstanding[key].dst()]) begin
          schedule(outstanding[key].dst(), cycle + 1);
        end
      end
      outstanding.delete();
      for (int tag = 0; tag < TAG_COUNT; tag++) begin
        waiters[tag].delete();
        waiting[tag] = 0;
      end
      for (int q = 0; q < QUEUES; q++) begin
        order_id[q].delete();
        order_transfer[q].delete();
        order_ready[q].delete();
      end
    endfunction

    // ------------------------------------------------------------------------
    // End of run
    // ------------------------------------------------------------------------

    function void report_outstanding();
      int shown;
      shown = 0;
      foreach (outstanding[key]) begin
        if (shown < 8) begin
          $display("       outstanding %s", outstanding[key].show());
        end
        shown++;
      end
      foreach (rename_q[i]) begin
        if (i < 4) begin
          $display("       at rename   %s", rename_q[i].show());
        end
      end
    endfunction

  endclass

endpackage
