# ============================================================================
# vagos_model.py
# Cycle model of vagos-disp at its ports
# ============================================================================
"""Cycle model of the whole block (vagos_disp with its eight tiles).

Time: cycle n runs from edge n to edge n + 1 of core_clk. outputs() gives
the ports in the present cycle (all come from flops); step() takes the
inputs of the present cycle and performs the edge that ends it. Every value
read inside step() is a flop's present value, so the order of the blocks
inside step() carries no meaning.

Edge numbers of one group, counted from the edge that writes it into the
dispatch FIFO (edge 0, the end of the transfer cycle):
- edge 1: D1, class table read, request rule, request matrix registered
- edge 2: D2, waves 0 to 11 registered
- edge 3: D3, waves 12 to 22, grants registered
- edge 4: D4, cut, commit, kill, crossbar selects and credit update
  registered; a fully dispatched group leaves the FIFO here
- edge 5: T0, the crossbar reads the FIFO into the tile's write-port registers
- edge 6: T1, entry written
- edge 7: grant registered, edge 8: issue register
Result tags presented in cycle t - 1 are in E0 from edge t, in E1 (tiles
and the dispatch copy) from edge t + 1; a waiting entry is granted at edge
t + 2 and issued at edge t + 3.

Abstractions (what the model does not show cycle by cycle):
- Register port: transactions (vagos_regs.Transaction) with a fixed latency
  in core cycles stand for the rp_clk front end, both synchronisers and the
  four-phase handshake; rp_ack_o and rp_rdata_o are not modelled as pins.
- rst_n is sampled at core edges only; its two-flop synchroniser is kept.
  The rp_clk domain's reset is folded into the core domain's.
- Scan: only scan_en's effect on the clamps (iso AND NOT scan_en) is kept.
- Tile clock gates: a tile steps at edge n when its clock enable flop holds
  1 in cycle n (the ICG latches the enable while the clock is low).
- The east supply is a model switch (set_east_supply); while it is off the
  east tiles' flops hold arbitrary values and must not be clocked.
- Tag matches, the age order and the wavefront are computed behaviourally;
  their results equal those of the comparators, the age matrix and the
  wave cells.
- uid numbers follow each accepted slot for tracing only.

Choices that fix the ports cycle for cycle:
- Stall flop: next value = NOT out_of_reset OR (registered FIFO occupancy
  plus this cycle's write >= G); the release decided by D4 in the same
  cycle is not counted. With rst_n high from cycle r, the internal reset
  ends in cycle r + 2, out_of_reset is 1 from r + 3, stall is 0 and a
  group can transfer from r + 4.
- A fully dispatched group leaves the FIFO at its D4 edge; its place can be
  written again at the T0 edge, at which the crossbar samples the old
  contents. G = 6 then sustains one group a cycle.
- free_o (free_lag 0) is the count of entries not valid after its own edge,
  so the commit delay line is 3 edges long; free_lag 1 (the count before
  the edge) needs 4.
- The rank is a register loaded from the credit registers, one cycle older
  than the credits D1 compares (rank_registered False ranks the present
  credits instead).
- Reserve per queue: distinct ports of q requested by the D2 group, the
  same for D3, and D4's grants to q.
- ERR_STAT.no_queue: D1 marks a slot whose class reaches no queue; when D4
  cuts at that slot its error pulse is registered, and ERR_STAT is set one
  edge later. A set and a write-1-to-clear at one edge leave the bit at 1
  with the new class.
- inflight[q]: D2 or D3 requests, D4 grants, the D4 register's commits or
  the T0 stage. DRAIN and WDRAIN both last at least DRAIN_MIN cycles.
"""

import random

import vagos_matcher as matcher
import vagos_slot as slot_fields
from vagos_power import DRAIN_MIN, EastSequencer, WestSequencer
from vagos_regs import EAST_QUEUES, WEST_QUEUES, Registers, Transaction
from vagos_tile import ModelError, Tile

LANES = 8
QUEUES = 8
PORTS = 16
TAGS = 8

QUEUE_ENTRIES = 28

# Smallest depth that sustains one group a cycle (test_workload)
FIFO_GROUPS = 6

# Register access latency in core cycles (front end and synchronisers)
RP_LATENCY = 6


class Outputs:

    def __init__(self, stall, iss_valid, iss_op):
        self.disp_stall = stall
        self.iss_valid = iss_valid
        self.iss_op = iss_op


def bits(value, count):
    if isinstance(value, int):
        return [bool((value >> i) & 1) for i in range(count)]
    return [bool(v) for v in value]


class FifoGroup:

    def __init__(self, serial, valid, slots, uids):
        self.serial = serial
        self.valid = valid
        self.done = [False] * LANES
        self.slot = slots
        self.uid = uids


class Stage:
    """Contents of one matcher pipeline register."""

    def __init__(self, serial, index, **fields):
        self.serial = serial
        self.index = index
        self.__dict__.update(fields)


class VagosDisp:

    def __init__(self, queue_entries=QUEUE_ENTRIES, fifo_groups=FIFO_GROUPS, free_lag=0,
                 rank_registered=True, rp_latency=RP_LATENCY, drain_min=DRAIN_MIN, trace=True,
                 seed=1):
        if not 14 <= queue_entries <= 28:
            raise ValueError("QUEUE_ENTRIES range is 14 to 28")
        self.queue_entries = queue_entries
        self.fifo_groups = fifo_groups
        self.free_lag = free_lag
        self.rank_registered = rank_registered
        self.rp_latency = rp_latency
        self.delay_length = 3 + free_lag
        self.trace = trace
        self.rng = random.Random(seed)
        self.events = [] if trace else None

        self.tiles = [Tile(queue_entries, q, free_lag) for q in range(QUEUES)]
        self.east = EastSequencer(drain_min)
        self.west = {q: WestSequencer(drain_min) for q in WEST_QUEUES}
        self.regs = Registers()
        self.east_supply = True
        self.transactions = []

        # Reset synchroniser, not reset itself
        self.rst_s1 = 0
        self.rst_s2 = 0

        self.cycle = 0
        self.next_uid = 0
        self.last_accept = []
        self.last_dropped = []
        self.reset_core()

    # ------------------------------------------------------------------
    # Reset values of the core_clk flops
    # ------------------------------------------------------------------
    def reset_core(self):
        self.out_of_reset = False
        self.stall = True
        self.e0_valid = [False] * TAGS
        self.e0_tag = [0] * TAGS
        self.e1_valid = [False] * TAGS
        self.e1_tag = [0] * TAGS

        self.fifo = [None] * self.fifo_groups
        self.head = 0
        self.tail = 0
        self.match = 0

        self.r1 = None
        self.r2 = None
        self.r3 = None
        self.r4 = None
        self.t0_commits = [0] * QUEUES

        self.free_q = [0] * QUEUES
        self.credit = [0] * QUEUES
        self.delay = [[0] * QUEUES for _ in range(self.delay_length)]
        self.rank = list(range(QUEUES))

        self.east.reset()
        for sequencer in self.west.values():
            sequencer.reset()
        self.regs.reset()

    # ------------------------------------------------------------------
    # Decoded sequencer flops
    # ------------------------------------------------------------------
    def clk_en(self, q):
        if q in EAST_QUEUES:
            return self.east.clk_en
        return self.west[q].clk_en

    def queue_mask(self, q):
        if q in EAST_QUEUES:
            return self.east.mask
        return self.west[q].mask

    def hold(self, q):
        return q in EAST_QUEUES and self.east.hold

    def clamped(self, q, scan_en=0):
        return q in EAST_QUEUES and self.east.iso and not scan_en

    def qrun(self):
        return sum(1 << q for q in range(QUEUES) if self.clk_en(q))

    def occupancy(self):
        return self.tail - self.head

    def free_clamped(self, q):
        return 0 if self.clamped(q) else self.tiles[q].free

    def inflight(self, q):
        """A request or grant to q between D2 and the entry write."""
        return bool((self.r1 is not None and self.r1.req_ports[q])
                    or (self.r2 is not None and self.r2.req_ports[q])
                    or (self.r3 is not None and self.r3.grant_ports[q])
                    or (self.r4 is not None and self.r4.commits[q])
                    or self.t0_commits[q])

    def drained(self, q):
        return (not self.inflight(q)
                and self.free_q[q] == self.queue_entries
                and not self.outputs().iss_valid[q])

    def outputs(self, scan_en=0):
        iss_valid = []
        iss_op = []
        for q in range(QUEUES):
            tile = self.tiles[q]
            if self.clamped(q, scan_en):
                iss_valid.append(False)
                iss_op.append(0)
            else:
                iss_valid.append(tile.iss_valid)
                iss_op.append(tile.iss_op)
        return Outputs([self.stall] * LANES, iss_valid, iss_op)

    def status(self):
        return dict(east_state=self.east.state, ack=self.east.ack, off=self.east.off, qrun=self.qrun())

    # ------------------------------------------------------------------
    # Register port, transaction level
    # ------------------------------------------------------------------
    def rp_post(self, we, addr, wdata=0):
        txn = Transaction(we, addr, wdata, self.cycle + self.rp_latency)
        self.transactions.append(txn)
        return txn

    def set_east_supply(self, on):
        if not on and not self.east.off:
            raise ModelError("east supply removed while PWR_STAT.off = 0")
        if not on:
            for q in EAST_QUEUES:
                self.tiles[q].scramble(self.rng)
        self.east_supply = on

    # ------------------------------------------------------------------
    # D1: request matrix of one FIFO group
    # ------------------------------------------------------------------
    def request(self, group):
        order = self.rank if self.rank_registered else matcher.rank_order(self.credit)
        ports = matcher.column_ports(order)
        column_of = {port: column for column, port in enumerate(ports)}

        # Reserve of the groups ahead, D2 to D4
        reserve = [0] * QUEUES
        for q in range(QUEUES):
            if self.r1 is not None:
                reserve[q] += self.r1.req_ports[q]
            if self.r2 is not None:
                reserve[q] += self.r2.req_ports[q]
            if self.r3 is not None:
                reserve[q] += self.r3.grant_ports[q]

        # Per-port rule
        open_port = [False] * PORTS
        for q in range(QUEUES):
            for p in (0, 1):
                open_port[2 * q + p] = matcher.port_requestable(
                    self.credit[q], reserve[q], self.regs.thresh[q], p)

        request = [[False] * PORTS for _ in range(LANES)]
        unreachable = [False] * LANES
        classes = [0] * LANES
        requested = [False] * PORTS
        for lane in range(LANES):
            if not group.valid[lane] or group.done[lane]:
                continue
            op_class = slot_fields.get(group.slot[lane], "op_class")
            classes[lane] = op_class
            allowed = self.regs.class_mask[op_class]
            reachable = False
            for q in range(QUEUES):
                if not (allowed >> q) & 1 or self.queue_mask(q):
                    continue
                if self.regs.thresh[q] < self.queue_entries:
                    reachable = True
                for p in (0, 1):
                    port = 2 * q + p
                    if open_port[port]:
                        request[lane][column_of[port]] = True
                        requested[port] = True
            unreachable[lane] = not reachable

        req_ports = [int(requested[2 * q]) + int(requested[2 * q + 1]) for q in range(QUEUES)]
        return Stage(group.serial, group.serial % self.fifo_groups, request=request, ports=ports,
                     req_ports=req_ports, unreachable=unreachable, classes=classes)

    # ------------------------------------------------------------------
    # One core edge
    # ------------------------------------------------------------------
    def step(self, disp_valid=0, disp_slot=None, res_valid=0, res_tag=None, rst_n=1, scan_en=0):
        edge = self.cycle + 1
        events = self.events
        disp_valid = bits(disp_valid, LANES)
        disp_slot = list(disp_slot) if disp_slot is not None else [0] * LANES
        res_valid = bits(res_valid, TAGS)
        res_tag = list(res_tag) if res_tag is not None else [0] * TAGS
        rst_q_n = self.rst_s2

        # Present values that the tiles see at this edge
        if not self.east_supply and (self.east.clk_en or not self.east.iso):
            raise ModelError("east clock or clamp released without supply")
        crossbar = self.crossbar()
        clock = [self.clk_en(q) for q in range(QUEUES)]
        tile_reset_n = [bool(rst_q_n) and not self.hold(q) for q in range(QUEUES)]
        e0_valid = list(self.e0_valid)
        e0_tag = list(self.e0_tag)
        for q in range(QUEUES):
            if not clock[q] and (crossbar[2 * q][0] or crossbar[2 * q + 1][0]):
                raise ModelError(f"write to stopped queue {q}")

        # A handshake at an edge that resets the FIFO is dropped
        self.last_accept = []
        self.last_dropped = []
        if not rst_q_n and not self.stall:
            self.last_dropped = [lane for lane in range(LANES) if disp_valid[lane]]
            if self.last_dropped and events is not None:
                events.append(("dropped", edge, self.last_dropped))

        # Top, core_clk domain
        self.rst_s2 = self.rst_s1
        self.rst_s1 = 1 if rst_n else 0
        if rst_q_n:
            self.core_edge(edge, disp_valid, disp_slot, res_valid, res_tag)
        else:
            self.reset_core()

        # Tiles, on their gated clocks
        for q in range(QUEUES):
            if not clock[q]:
                continue
            if q in EAST_QUEUES and not self.east_supply:
                continue
            ports = (crossbar[2 * q], crossbar[2 * q + 1])
            self.tiles[q].step(edge,
                               [ports[0][0], ports[1][0]],
                               [ports[0][1], ports[1][1]],
                               [ports[0][2], ports[1][2]],
                               e0_valid, e0_tag, tile_reset_n[q], events)

        # Clocks stop only on empty queues
        for q in range(QUEUES):
            if clock[q] and not self.clk_en(q) and rst_q_n:
                self.check_stop(q)
        self.cycle = edge

    def crossbar(self):
        """Per write port (valid, slot with next ready bits, uid), from the D4 register."""
        result = [(False, 0, None)] * PORTS
        if self.r4 is None:
            return result
        group = self.fifo[self.r4.index]
        tags = self.dispatch_tags()
        for port, lane in self.r4.select.items():
            data = group.slot[lane]
            rdy1 = slot_fields.get(data, "src1_rdy") or slot_fields.get(data, "src1") in tags
            rdy2 = slot_fields.get(data, "src2_rdy") or slot_fields.get(data, "src2") in tags
            result[port] = (True, slot_fields.with_ready(data, rdy1, rdy2), group.uid[lane])
        return result

    def dispatch_tags(self):
        return {self.e1_tag[k] for k in range(TAGS) if self.e1_valid[k]}

    def core_edge(self, edge, disp_valid, disp_slot, res_valid, res_tag):
        events = self.events
        stall = self.stall
        tags = self.dispatch_tags()

        # Sequencer inputs, present values
        drained = {q: self.drained(q) for q in range(QUEUES)}
        east_drained = all(drained[q] for q in EAST_QUEUES)
        status = self.status()

        # Register access due at this edge
        txn = None
        if self.out_of_reset:
            for candidate in self.transactions:
                if candidate.ready_cycle <= self.cycle:
                    txn = candidate
                    break
        if txn is not None:
            self.transactions.remove(txn)
            if not txn.we:
                txn.rdata = self.regs.read(txn.addr, **status)
            txn.done = True
            txn.done_edge = edge

        # D4: in-order cut on the registered grants
        r4 = None
        kill = False
        release = False
        if self.r3 is not None:
            stage = self.r3
            if stage.serial != self.head:
                raise ModelError("D4 group is not the FIFO head")
            group = self.fifo[stage.index]
            cut = None
            for lane in range(LANES):
                if group.valid[lane] and not group.done[lane] and stage.grant[lane] is None:
                    cut = lane
                    break
            select = {}
            commits = [0] * QUEUES
            for lane in range(LANES if cut is None else cut):
                if group.valid[lane] and not group.done[lane]:
                    port = stage.grant[lane]
                    select[port] = lane
                    commits[port // 2] += 1
                    if events is not None:
                        events.append(("commit", edge, group.uid[lane], port))
            error = None
            if cut is not None and stage.unreachable[cut]:
                error = stage.classes[cut]
            r4 = Stage(stage.serial, stage.index, select=select, commits=commits, error=error,
                       done_lanes=list(select.values()))
            kill = cut is not None
            release = cut is None

        # D3: waves 12 to 22, grants registered
        r3 = None
        if self.r2 is not None and not kill:
            stage = self.r2
            grant = list(stage.grant)
            taken = list(stage.taken)
            matcher.run_waves(stage.request, grant, taken, matcher.D2_WAVES, matcher.WAVES - 1)
            grant_port = [None if column is None else stage.ports[column] for column in grant]
            grant_ports = [0] * QUEUES
            for port in grant_port:
                if port is not None:
                    grant_ports[port // 2] += 1
            r3 = Stage(stage.serial, stage.index, grant=grant_port, grant_ports=grant_ports,
                       unreachable=stage.unreachable, classes=stage.classes)

        # D2: waves 0 to 11
        r2 = None
        if self.r1 is not None and not kill:
            stage = self.r1
            grant = [None] * LANES
            taken = [False] * PORTS
            matcher.run_waves(stage.request, grant, taken, 0, matcher.D2_WAVES - 1)
            r2 = Stage(stage.serial, stage.index, request=stage.request, ports=stage.ports,
                       grant=grant, taken=taken, req_ports=stage.req_ports,
                       unreachable=stage.unreachable, classes=stage.classes)

        # D1: next FIFO group into the matcher
        r1 = None
        match = self.match
        if kill:
            match = self.head
        elif self.match < self.tail:
            r1 = self.request(self.fifo[self.match % self.fifo_groups])
            match = self.match + 1

        # Credits from the registered free counts and the commit delay line
        commits_now = r4.commits if r4 is not None else [0] * QUEUES
        free_q = [self.free_clamped(q) for q in range(QUEUES)]
        delay = [commits_now] + self.delay[:-1]
        credit = []
        for q in range(QUEUES):
            value = free_q[q] - sum(row[q] for row in delay)
            if value < 0:
                raise ModelError(f"credit of queue {q} below zero")
            credit.append(value)
        rank = matcher.rank_order(self.credit)

        # FIFO snoop: unready sources compare with the dispatch E1 copy
        for serial in range(self.head, self.tail):
            group = self.fifo[serial % self.fifo_groups]
            for lane in range(LANES):
                if group.valid[lane] and not group.done[lane]:
                    data = group.slot[lane]
                    rdy1 = slot_fields.get(data, "src1_rdy") or slot_fields.get(data, "src1") in tags
                    rdy2 = slot_fields.get(data, "src2_rdy") or slot_fields.get(data, "src2") in tags
                    group.slot[lane] = slot_fields.with_ready(data, rdy1, rdy2)

        # D4 results into the FIFO
        if r4 is not None:
            group = self.fifo[r4.index]
            for lane in r4.done_lanes:
                group.done[lane] = True
        head = self.head + 1 if release else self.head

        # D0: FIFO write of the transferred group
        transfer = [disp_valid[lane] and not stall for lane in range(LANES)]
        tail = self.tail
        if any(transfer):
            if self.tail - self.head >= self.fifo_groups:
                raise ModelError("dispatch FIFO overflow")
            uids = []
            for lane in range(LANES):
                if transfer[lane]:
                    uids.append(self.next_uid)
                    self.last_accept.append((lane, self.next_uid))
                    if events is not None:
                        events.append(("accept", edge, self.next_uid, lane, disp_slot[lane]))
                    self.next_uid += 1
                else:
                    uids.append(None)
            slots = [disp_slot[lane] if transfer[lane] else 0 for lane in range(LANES)]
            self.fifo[self.tail % self.fifo_groups] = FifoGroup(self.tail, transfer, slots, uids)
            tail = self.tail + 1

        # Stall flops: registered occupancy plus this cycle's write, never the cut
        occupancy_rule = self.tail - self.head + int(any(transfer)) >= self.fifo_groups
        stall_next = (not self.out_of_reset) or occupancy_rule

        # Sequencers
        self.east.clock(self.regs.sw_off, east_drained)
        for q, sequencer in self.west.items():
            sequencer.clock((self.regs.qen >> q) & 1, drained[q])

        # Registers
        error = self.r4.error if self.r4 is not None else None
        self.regs.clock(txn, error is not None, error or 0)

        # Register updates
        self.out_of_reset = True
        self.stall = stall_next
        self.e1_valid = list(self.e0_valid)
        self.e1_tag = list(self.e0_tag)
        self.e0_valid = list(res_valid)
        self.e0_tag = list(res_tag)
        self.head = head
        self.tail = tail
        self.match = match
        self.r1 = r1
        self.r2 = r2
        self.r3 = r3
        self.t0_commits = list(self.r4.commits) if self.r4 is not None else [0] * QUEUES
        self.r4 = r4
        self.free_q = free_q
        self.delay = delay
        self.credit = credit
        self.rank = rank

    def check_stop(self, q):
        """A tile clock stops only on an empty queue with nothing in flight."""
        tile = self.tiles[q]
        if not tile.empty():
            raise ModelError(f"clock of queue {q} stopped with ops inside")
        if self.inflight(q):
            raise ModelError(f"clock of queue {q} stopped with a grant in flight")
