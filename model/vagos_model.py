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
- edge 1: D1, class table read, request rule, request matrix and no-queue
  flags registered
- edge 2: D2, waves 0 to 11 registered; error pulse registered
- edge 3: D3, waves 12 to 22, grants registered; ERR_STAT set
- edge 4: D4, cut, commit, kill, release flop, crossbar selects and head
  register loaded; the commit enters the three-edge delay line
- edge 5: T0, the crossbar reads the head register into the tile's
  write-port registers; the group stops counting in the FIFO, so its
  place can be written again at edge 6
- edge 6: T1, entry written, tile free count shows it
- edge 7: grant registered, edge 8: issue register
Result tags presented in cycle t - 1 are in E0 from edge t, in E1 (tiles
and the dispatch copy) from edge t + 1 and in the FIFO's late copy from
edge t + 2; a waiting entry is granted at edge t + 2 and issued at t + 3.

Abstractions (what the model does not show cycle by cycle):
- Register port: transactions (vagos_regs.Transaction) with a fixed latency
  in core cycles stand for the rp_clk front end, both synchronisers and the
  four-phase handshake; rp_ack_o and rp_rdata_o are not modelled as pins.
- rst_n is sampled at core edges only; its two-flop synchroniser is kept.
  The rp_clk domain's reset is folded into the core domain's. A reset of
  one domain alone, with the other clock stopped, is modelled at the level
  of the handshake's flops in vagos_port_link.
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
- Reset: the synchronised core reset (rst_s2) resets the registers, the
  sequencers, the tag registers, the tile reset flops, the end-of-reset
  flop and the stall flops. The FIFO and the pipeline (D1 to D4, credits,
  crossbar, late tags) take it one flop later (pipe_rst_n). The stall flops
  are set while either reset is low. A transfer at edge A3 therefore goes
  into a working FIFO, which the reset at A4 empties.
- Stall flop: next value = NOT out_of_reset OR (registered FIFO occupancy
  plus this cycle's write >= G); the release decided by D4 in the same
  cycle is not counted. A group is written at every edge that ends a cycle
  with the stall at 0, with whatever lanes are valid.
- A fully dispatched group's release flop is set at its D4 edge; the
  crossbar's head register takes its copy at that edge, so the place is
  not read again. G = 6 then sustains one group a cycle.
- Tag snoop: FIFO slots compare with the late copy of E1 and skip the
  first cycle after their write; the head register compares with E1 in D4
  and again in T0; the tile's T0 register compares with the tile's E1.
- Credits: free_q and a base register both load from the clamped tile
  count at every edge, the base less the commits of this edge and of the
  two edges before; the credit register loads the base less this edge's
  commits, held at 0 from below. The credit loaded at edge k is thus free_q
  of edge k - 1 less the commits of edges k - 3 to k (free_lag 0), and a
  tile grant at edge g raises it from edge g + 2 on. A commit beyond the
  credit is a model error, as the RTL's assertion.
- The rank is a register loaded from the credit registers, one cycle older
  than the credits D1 compares (rank_registered False ranks the present
  credits instead).
- Reserve per queue: distinct ports of q requested by the D2 group, the
  same for D3, and D4's grants to q before the cut.
- ERR_STAT.no_queue: D1 flags every active lane whose allowed queues are
  all unreachable, also in a killed group; the next edge registers the
  pulse with the class of the lowest flagged lane; ERR_STAT is set one edge
  later. A set and a write-1-to-clear at one edge leave the bit at 1 with
  the new class.
- inflight[q]: ports of q requested by the groups in D2, D3 or D4, or a
  commit to q in the delay line. The drained condition is registered; DRAIN
  and WDRAIN both last at least DRAIN_MIN cycles.
- Tile reset: one top flop per tile, low while the core reset is low and,
  for an east tile, while the sequencer holds its reset.
- STALL_CNT (release 1.1): the register file's counter takes the stall of
  the cycle ending at edge k at edge k + 1 into a retiming flop, ANDed with
  a flop loaded from the pipeline's reset flop, and counts it at edge k + 2.
  Both flops are clocked at every edge, in reset too (Registers.clock_stall).
"""

import random

import vagos_matcher as matcher
import vagos_slot as slot_fields
from vagos_power import DRAIN_MIN, EastSequencer, WestSequencer
from vagos_regs import EAST_QUEUES, STALL_CNT_WIDTH, WEST_QUEUES, Registers, Transaction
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


def tag_set(valid, tags):
    return {tags[k] for k in range(TAGS) if valid[k]}


def woken(data, tags):
    """The slot with ready OR match on both sources."""
    rdy1 = slot_fields.get(data, "src1_rdy") or slot_fields.get(data, "src1") in tags
    rdy2 = slot_fields.get(data, "src2_rdy") or slot_fields.get(data, "src2") in tags
    return slot_fields.with_ready(data, rdy1, rdy2)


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
                 rank_registered=True, rp_latency=RP_LATENCY, drain_min=DRAIN_MIN, inflight_line=True,
                 trace=True, seed=1, stall_cnt_width=STALL_CNT_WIDTH):
        if not 14 <= queue_entries <= 28:
            raise ValueError("QUEUE_ENTRIES range is 14 to 28")
        self.queue_entries = queue_entries
        self.fifo_groups = fifo_groups
        self.free_lag = free_lag
        self.rank_registered = rank_registered
        self.rp_latency = rp_latency
        self.inflight_line = inflight_line
        self.delay_length = 3 + free_lag
        self.trace = trace
        self.rng = random.Random(seed)
        self.events = [] if trace else None

        self.tiles = [Tile(queue_entries, q, free_lag) for q in range(QUEUES)]
        self.east = EastSequencer(drain_min)
        self.west = {q: WestSequencer(drain_min) for q in WEST_QUEUES}
        self.regs = Registers(stall_cnt_width)
        self.east_supply = True
        self.transactions = []

        # Reset synchroniser and the pipeline's reset flop, not reset themselves
        self.rst_s1 = 0
        self.rst_s2 = 0
        self.pipe_rst_n = 0

        self.cycle = 0
        self.next_uid = 0
        self.last_accept = []
        self.last_dropped = []
        self.reset_core()
        self.reset_pipe()

    # ------------------------------------------------------------------
    # Reset values: core flops (synchronised reset) and pipeline (one later)
    # ------------------------------------------------------------------
    def reset_core(self):
        self.out_of_reset = False
        self.stall = True
        self.e0_valid = [False] * TAGS
        self.e0_tag = [0] * TAGS
        self.e1_valid = [False] * TAGS
        self.e1_tag = [0] * TAGS
        self.tile_rst_n = [False] * QUEUES
        self.drained_q = [False] * QUEUES

        self.east.reset()
        for sequencer in self.west.values():
            sequencer.reset()
        self.regs.reset()

    def reset_pipe(self):
        self.fifo = [None] * self.fifo_groups
        self.head = 0
        self.tail = 0
        self.release_q = False
        self.match = 0
        self.fresh = None
        self.late_valid = [False] * TAGS
        self.late_tag = [0] * TAGS

        self.r1 = None
        self.r2 = None
        self.r3 = None
        self.r4 = None
        self.head_slot = [0] * LANES
        self.error_lanes = [False] * LANES
        self.error_classes = [0] * LANES
        self.err_pulse = False
        self.err_class = 0

        self.free_q = [0] * QUEUES
        self.line = [[0] * QUEUES for _ in range(self.delay_length)]
        self.base = [0] * QUEUES
        self.credit = [0] * QUEUES
        self.rank = list(range(QUEUES))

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
        """Groups that count: a released group counts up to the edge after its release edge."""
        return self.tail - self.head + int(self.release_q)

    def free_clamped(self, q):
        return 0 if self.clamped(q) else self.tiles[q].free

    def inflight(self, q):
        """A port request to q in D2 to D4, or a commit to q not yet in free_q."""
        requested = any(stage is not None and stage.req_ports[q] for stage in (self.r1, self.r2, self.r3))
        committed = self.inflight_line and any(row[q] for row in self.line)
        return bool(requested or committed)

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
    # D1: request matrix and no-queue flags of one FIFO group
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
            op_class = slot_fields.get(group.slot[lane], "op_class")
            classes[lane] = op_class
            if not group.valid[lane] or group.done[lane]:
                continue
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
        core_rst_n = bool(self.rst_s2)
        pipe_rst_n = bool(self.pipe_rst_n)
        stall = self.stall

        # Present values that the tiles see at this edge
        if not self.east_supply and (self.east.clk_en or not self.east.iso):
            raise ModelError("east clock or clamp released without supply")
        crossbar = self.crossbar()
        clock = [self.clk_en(q) for q in range(QUEUES)]
        tile_reset_n = list(self.tile_rst_n)
        e0_valid = list(self.e0_valid)
        e0_tag = list(self.e0_tag)
        if core_rst_n and pipe_rst_n:
            for q in range(QUEUES):
                if not clock[q] and (crossbar[2 * q][0] or crossbar[2 * q + 1][0]):
                    raise ModelError(f"write to stopped queue {q}")

        # A handshake at an edge that resets the FIFO would be lost
        self.last_accept = []
        self.last_dropped = []
        if not pipe_rst_n and not self.stall:
            self.last_dropped = [lane for lane in range(LANES) if disp_valid[lane]]
            if self.last_dropped and events is not None:
                events.append(("dropped", edge, self.last_dropped))

        # Next state of both reset domains from the present values
        core = self.core_next(edge, core_rst_n)
        pipe = self.pipe_next(edge, disp_valid, disp_slot) if pipe_rst_n else None

        # Reset synchroniser and the pipeline's reset flop
        self.rst_s2 = self.rst_s1
        self.rst_s1 = 1 if rst_n else 0
        self.pipe_rst_n = core_rst_n

        # Core flops
        if core_rst_n:
            self.regs.clock(core["txn"], core["err_pulse"], core["err_class"])
            self.east.clock(core["sw_off"], core["east_drained"])
            for q, sequencer in self.west.items():
                sequencer.clock((core["qen"] >> q) & 1, core["drained_q"][q])
            full = pipe["full"] if pipe is not None else True
            self.stall = (not self.out_of_reset) or full or not pipe_rst_n
            self.out_of_reset = True
            self.e1_valid = list(self.e0_valid)
            self.e1_tag = list(self.e0_tag)
            self.e0_valid = list(res_valid)
            self.e0_tag = list(res_tag)
            self.tile_rst_n = core["tile_rst_n"]
            self.drained_q = core["drained"]
        else:
            self.reset_core()

        # Flops beside the stall counter, clocked in reset too
        self.regs.clock_stall(stall, pipe_rst_n)

        # Pipeline flops
        if pipe is not None:
            self.commit_pipe(pipe)
        else:
            self.reset_pipe()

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
            if clock[q] and not self.clk_en(q) and core_rst_n:
                self.check_stop(q)
        self.cycle = edge

    def crossbar(self):
        """Per write port (valid, slot with T0 ready bits, uid): head register OR E1 match."""
        result = [(False, 0, None)] * PORTS
        if self.r4 is None:
            return result
        tags = tag_set(self.e1_valid, self.e1_tag)
        for port, lane in self.r4.select.items():
            result[port] = (True, woken(self.head_slot[lane], tags), self.r4.uid[lane])
        return result

    def core_next(self, edge, core_rst_n):
        """Present-value inputs of the core flops: register access, drained flops, tile resets."""
        txn = None
        if core_rst_n and self.out_of_reset:
            for candidate in self.transactions:
                if candidate.ready_cycle <= self.cycle:
                    txn = candidate
                    break
        if txn is not None:
            self.transactions.remove(txn)
            if not txn.we:
                txn.rdata = self.regs.read(txn.addr, **self.status())
            txn.done = True
            txn.done_edge = edge

        return dict(txn=txn, sw_off=self.regs.sw_off, qen=self.regs.qen,
                    err_pulse=self.err_pulse, err_class=self.err_class,
                    drained_q=list(self.drained_q),
                    east_drained=all(self.drained_q[q] for q in EAST_QUEUES),
                    drained=[self.drained(q) for q in range(QUEUES)],
                    tile_rst_n=[not self.hold(q) for q in range(QUEUES)])

    def pipe_next(self, edge, disp_valid, disp_slot):
        """Next state of the FIFO and the pipeline; nothing is stored here."""
        events = self.events
        stall = self.stall
        e1_tags = tag_set(self.e1_valid, self.e1_tag)
        late_tags = tag_set(self.late_valid, self.late_tag)

        # FIFO snoop on the late tags; a group written at the last edge skips it
        snooped = {}
        for serial in range(self.head, self.tail):
            group = self.fifo[serial % self.fifo_groups]
            if serial == self.fresh:
                snooped[serial] = list(group.slot)
            else:
                snooped[serial] = [woken(data, late_tags) for data in group.slot]

        # D4: in-order cut on the registered grants
        r4 = None
        kill = False
        release = False
        head_slot = list(self.head_slot)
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
            for q in range(QUEUES):
                if commits[q] > self.credit[q]:
                    raise ModelError(f"queue {q} committed beyond its credit")
            r4 = Stage(stage.serial, stage.index, select=select, commits=commits, uid=list(group.uid),
                       done_lanes=list(select.values()))
            kill = cut is not None
            release = cut is None

            # Head register: the FIFO's next ready bits OR the D4 compare on E1
            head_slot = [woken(data, e1_tags) for data in snooped[stage.serial]]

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
                       req_ports=stage.req_ports)

        # D2: waves 0 to 11
        r2 = None
        if self.r1 is not None and not kill:
            stage = self.r1
            grant = [None] * LANES
            taken = [False] * PORTS
            matcher.run_waves(stage.request, grant, taken, 0, matcher.D2_WAVES - 1)
            r2 = Stage(stage.serial, stage.index, request=stage.request, ports=stage.ports,
                       grant=grant, taken=taken, req_ports=stage.req_ports)

        # D1: the group in D1 raises its no-queue flags even when it is killed
        r1 = None
        error_lanes = [False] * LANES
        error_classes = [0] * LANES
        match = self.match
        if self.match < self.tail:
            stage = self.request(self.fifo[self.match % self.fifo_groups])
            error_lanes = stage.unreachable
            error_classes = stage.classes
            if not kill:
                r1 = stage
                match = self.match + 1
        if kill:
            match = self.head

        # Error pulse: lowest flagged lane of the last D1 cycle
        err_pulse = any(self.error_lanes)
        err_class = self.err_class
        if err_pulse:
            err_class = self.error_classes[self.error_lanes.index(True)]

        # Credits from the registered free counts and the commit delay line
        commits_now = r4.commits if r4 is not None else [0] * QUEUES
        free_q = [self.free_clamped(q) for q in range(QUEUES)]
        line = [commits_now] + self.line[:-1]
        base = []
        credit = []
        for q in range(QUEUES):
            base.append(free_q[q] - commits_now[q] - sum(row[q] for row in self.line[:-1]))
            credit.append(max(0, self.base[q] - commits_now[q]))
        rank = matcher.rank_order(self.credit)

        # D0: FIFO write at every edge with the stall at 0, valid lanes or not
        write = not stall
        accepted = []
        written = None
        if write:
            if self.tail - self.head >= self.fifo_groups:
                raise ModelError("dispatch FIFO overflow")
            uids = []
            for lane in range(LANES):
                if disp_valid[lane]:
                    uids.append(self.next_uid + len(accepted))
                    accepted.append((lane, uids[-1]))
                else:
                    uids.append(None)
            slots = [disp_slot[lane] if disp_valid[lane] else 0 for lane in range(LANES)]
            written = FifoGroup(self.tail, list(disp_valid), slots, uids)

        # Stall flops: registered occupancy plus this cycle's write, never the cut
        full = self.tail - self.head + int(write) >= self.fifo_groups
        return dict(snooped=snooped, r1=r1, r2=r2, r3=r3, r4=r4, head_slot=head_slot, match=match,
                    release=release, error_lanes=error_lanes, error_classes=error_classes,
                    err_pulse=err_pulse, err_class=err_class, free_q=free_q, line=line, base=base,
                    credit=credit, rank=rank, written=written, accepted=accepted, edge=edge,
                    disp_slot=disp_slot, full=full, late_valid=list(self.e1_valid),
                    late_tag=list(self.e1_tag))

    def commit_pipe(self, pipe):
        events = self.events
        for serial, slots in pipe["snooped"].items():
            self.fifo[serial % self.fifo_groups].slot = slots
        r4 = pipe["r4"]
        if r4 is not None:
            group = self.fifo[r4.index]
            for lane in r4.done_lanes:
                group.done[lane] = True
        self.release_q = pipe["release"]
        if pipe["release"]:
            self.head += 1

        self.fresh = None
        written = pipe["written"]
        if written is not None:
            self.fifo[self.tail % self.fifo_groups] = written
            self.fresh = self.tail
            self.tail += 1
            for lane, uid in pipe["accepted"]:
                self.last_accept.append((lane, uid))
                if events is not None:
                    events.append(("accept", pipe["edge"], uid, lane, pipe["disp_slot"][lane]))
            self.next_uid += len(pipe["accepted"])

        self.match = pipe["match"]
        self.late_valid = pipe["late_valid"]
        self.late_tag = pipe["late_tag"]
        self.r1 = pipe["r1"]
        self.r2 = pipe["r2"]
        self.r3 = pipe["r3"]
        self.r4 = r4
        self.head_slot = pipe["head_slot"]
        self.error_lanes = pipe["error_lanes"]
        self.error_classes = pipe["error_classes"]
        self.err_pulse = pipe["err_pulse"]
        self.err_class = pipe["err_class"]
        self.free_q = pipe["free_q"]
        self.line = pipe["line"]
        self.base = pipe["base"]
        self.credit = pipe["credit"]
        self.rank = pipe["rank"]

    def check_stop(self, q):
        """A tile clock stops only on an empty queue with nothing in flight."""
        tile = self.tiles[q]
        if not tile.empty():
            raise ModelError(f"clock of queue {q} stopped with ops inside")
        if self.inflight(q):
            raise ModelError(f"clock of queue {q} stopped with a grant in flight")
