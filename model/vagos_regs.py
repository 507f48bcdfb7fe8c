# ============================================================================
# vagos_regs.py
# Register file, core_clk side, transaction level
# ============================================================================
"""Registers of the register port, modelled at transaction level.

A Transaction is one four-phase access. The rp_clk front end and both
two-flop synchronisers are abstracted as a fixed latency: the access is
performed at core edge (post cycle + latency + 1) at the earliest, and only
once the core domain is out of reset; a request posted during reset waits
(nothing is lost). A read returns the registers as they are in the cycle
that ends at the performing edge; a write takes effect at that edge, so
the group that enters D1 in the next cycle sees it. The read data is the
transaction's own: the core's held read data has no reset, so a reset
after the access does not clear it (Ports and Registers, section 10.5).

A transaction is done once performed. The pins, the flush after a reset of
the front end, a second performance of a request that a reset meets between
its performance and its acknowledge, and an acknowledged request held
across a reset (never taken again) are modelled edge by edge in
vagos_port_link.

STALL_CNT (release 1.1) counts the cycles with disp_stall_o = 1, two edges
late: a retiming flop beside the counter loads stall AND armed, armed loads
the pipeline's reset flop, and the count takes the retiming flop. Neither
flop is reset, so the reset sequence's stall (A3 to R4) is never counted.
A write of any value clears the count and wins over a count at its edge;
the count holds at all ones.
"""

CLASSES = 64
QUEUES = 8

ADDR_CLASS = 0x00
ADDR_THRESH = 0x40
ADDR_PWR_CTRL = 0x48
ADDR_PWR_STAT = 0x49
ADDR_ERR_STAT = 0x4A
ADDR_STALL_CNT = 0x4B

STALL_CNT_WIDTH = 32

EAST_QUEUES = (2, 3, 6, 7)
WEST_QUEUES = (0, 1, 4, 5)
WEST_QEN_MASK = sum(1 << q for q in WEST_QUEUES)


class Transaction:

    def __init__(self, we, addr, wdata, ready_cycle):
        self.we = we
        self.addr = addr & 0xFF
        self.wdata = wdata & 0xFFFFFFFF
        self.ready_cycle = ready_cycle
        self.done = False
        self.done_edge = None
        self.rdata = 0


class Registers:

    def __init__(self, stall_cnt_width=STALL_CNT_WIDTH):
        self.stall_cnt_max = (1 << stall_cnt_width) - 1
        # Flops beside the stall counter, not reset
        self.stall_armed = 0
        self.stall_retimed = 0
        self.reset()

    def reset(self):
        self.class_mask = [0xFF] * CLASSES
        self.thresh = [0] * QUEUES
        self.sw_off = 1
        self.qen = WEST_QEN_MASK
        self.no_queue = 0
        self.err_class = 0
        self.stall_count = 0

    def read(self, addr, east_state, ack, off, qrun):
        if addr < ADDR_THRESH:
            return self.class_mask[addr]
        if addr < ADDR_PWR_CTRL:
            return self.thresh[addr - ADDR_THRESH]
        if addr == ADDR_PWR_CTRL:
            return self.sw_off | (self.qen << 8)
        if addr == ADDR_PWR_STAT:
            return int(ack) | (int(off) << 1) | (east_state << 4) | (qrun << 16)
        if addr == ADDR_ERR_STAT:
            return self.no_queue | (self.err_class << 8)
        if addr == ADDR_STALL_CNT:
            return self.stall_count
        return 0

    def clock(self, txn, err_set, err_class):
        """One core edge: a write (if any) and the hardware error set."""
        clear = False
        count_clear = False
        if txn is not None and txn.we:
            addr = txn.addr
            data = txn.wdata
            if addr < ADDR_THRESH:
                self.class_mask[addr] = data & 0xFF
            elif addr < ADDR_PWR_CTRL:
                self.thresh[addr - ADDR_THRESH] = data & 0x1F
            elif addr == ADDR_PWR_CTRL:
                self.sw_off = data & 1
                self.qen = (data >> 8) & WEST_QEN_MASK
            elif addr == ADDR_ERR_STAT:
                clear = bool(data & 1)
            elif addr == ADDR_STALL_CNT:
                count_clear = True

        # Hardware set wins over a clear in the same cycle
        if err_set:
            if not self.no_queue or clear:
                self.err_class = err_class
            self.no_queue = 1
        elif clear:
            self.no_queue = 0

        # A clear wins over a count at the same edge; the count holds at all ones
        if count_clear:
            self.stall_count = 0
        elif self.stall_retimed and self.stall_count != self.stall_cnt_max:
            self.stall_count += 1

    def clock_stall(self, stall, pipe_rst_n):
        """One core edge of the flops beside the stall counter, also in reset: the retiming
        flop loads the present stall and armed, armed loads the pipeline's reset flop."""
        self.stall_retimed = int(bool(stall) and bool(self.stall_armed))
        self.stall_armed = int(bool(pipe_rst_n))
