# ============================================================================
# vagos_bench.py
# Driver, scoreboard and workload around the cycle model
# ============================================================================
"""Rename-side driver, result-tag driver and scoreboard for the model.

Rename rule: a slot's ready bits cover every tag presented before the cycle
in which it is presented, so a held slot's ready bits are refreshed every
cycle. Op.wake gives, per source, the cycle in which its tag is presented:
READY (ready at rename), an int, or None (never). Source tags below 512 are
test tags; the filler tags that keep all eight result tags busy are 512 and
above, so they wake nothing by accident.
"""

from collections import defaultdict, deque

import vagos_slot as slot_fields
from vagos_model import LANES, QUEUES, TAGS, VagosDisp
from vagos_power import RUN
from vagos_regs import ADDR_CLASS, ADDR_PWR_CTRL, WEST_QEN_MASK

READY = "ready"

# Classes 8 + q allow queue q only
SINGLE_CLASS = 8

FILLER_TAGS = (0x2AA, 0x355)

# Workload tags: every bit of every tag toggles each cycle
TOGGLE_TAGS = (0x155, 0x2AA)


class Op:

    def __init__(self, ident, op_class, src1=0, src2=0, wake1=READY, wake2=READY, dst=0):
        self.ident = ident
        self.op_class = op_class
        self.src = (src1, src2)
        self.wake = (wake1, wake2)
        self.dst = dst
        self.uid = None
        self.accept_cycle = None
        self.dropped = False

    def ready(self, source, cycle):
        wake = self.wake[source]
        if wake == READY:
            return True
        return wake is not None and wake < cycle

    def slot(self, cycle):
        return slot_fields.make(op_class=self.op_class, src1=self.src[0], src1_rdy=int(self.ready(0, cycle)),
                                src2=self.src[1], src2_rdy=int(self.ready(1, cycle)), dst=self.dst,
                                rob=self.ident & 0x1FF, imm=self.ident, opcode=0x5A)

    def expected_issue(self):
        return slot_fields.issued(self.slot(0))


class Bench:

    def __init__(self, model=None, filler=True, filler_tags=FILLER_TAGS, **options):
        self.m = model if model is not None else VagosDisp(**options)
        self.filler = filler
        self.filler_tags = filler_tags
        self.groups = deque()
        self.tags = defaultdict(list)
        self.ops = {}
        self.by_uid = {}
        self.next_ident = 0
        self.accepted = []
        self.issued = []
        self.stall_cycles = []
        self.dropped = []
        self.history = []
        self.rst_n = 1

    # ------------------------------------------------------------------
    # Stimulus
    # ------------------------------------------------------------------
    def op(self, op_class, **fields):
        op = Op(self.next_ident, op_class, **fields)
        self.ops[op.ident] = op
        self.next_ident += 1
        return op

    def send(self, lanes):
        """Queue one group: a list of eight Op or None."""
        group = list(lanes) + [None] * (LANES - len(lanes))
        self.groups.append(group)
        return group

    def present_tag(self, cycle, tag):
        self.tags[cycle].append(tag)

    def tags_for(self, cycle):
        tags = list(self.tags.get(cycle, []))
        if len(tags) > TAGS:
            raise ValueError("more than eight result tags in one cycle")
        valid = [True] * len(tags)
        while len(tags) < TAGS:
            if self.filler:
                tags.append(self.filler_tags[(cycle + len(tags)) % 2])
                valid.append(True)
            else:
                tags.append(0)
                valid.append(False)
        return valid, tags

    # ------------------------------------------------------------------
    # One cycle
    # ------------------------------------------------------------------
    def cycle(self):
        m = self.m
        now = m.cycle
        out = m.outputs()

        # Issue port and its zero rule
        for q in range(QUEUES):
            if out.iss_valid[q]:
                self.issued.append((now, q, out.iss_op[q]))
            elif out.iss_op[q] != 0:
                raise AssertionError(f"iss_op of queue {q} not zero while valid is low")

        # Rename presents the oldest waiting group
        valid = [False] * LANES
        slots = [0] * LANES
        group = self.groups[0] if self.groups else None
        if group is not None:
            for lane, op in enumerate(group):
                if op is not None:
                    valid[lane] = True
                    slots[lane] = op.slot(now)
        stall = out.disp_stall[0]
        if stall and any(valid):
            self.stall_cycles.append(now)

        res_valid, res_tag = self.tags_for(now)
        m.step(valid, slots, res_valid, res_tag, rst_n=self.rst_n)
        self.history.append((now, stall, any(valid)))

        # Handshake; one completed at an edge that resets the FIFO would be lost
        if m.last_dropped:
            for lane in m.last_dropped:
                group[lane].dropped = True
            self.dropped.append(now)
            self.groups.popleft()
        elif m.last_accept:
            accepted = dict(m.last_accept)
            for lane, op in enumerate(group):
                if op is None:
                    continue
                op.uid = accepted[lane]
                op.accept_cycle = now
                self.by_uid[op.uid] = op
                self.accepted.append((now, lane, op))
            self.groups.popleft()

    def run(self, cycles):
        for _ in range(cycles):
            self.cycle()

    def run_until(self, condition, limit=2000):
        for _ in range(limit):
            if condition():
                return
            self.cycle()
        raise AssertionError("condition not reached")

    # ------------------------------------------------------------------
    # Register port
    # ------------------------------------------------------------------
    def access(self, we, addr, data=0):
        txn = self.m.rp_post(we, addr, data)
        self.run_until(lambda: txn.done)
        return txn

    def write(self, addr, data):
        return self.access(True, addr, data)

    def read(self, addr):
        return self.access(False, addr).rdata

    # ------------------------------------------------------------------
    # Bring-up
    # ------------------------------------------------------------------
    def reset(self, cycles=4):
        self.rst_n = 0
        self.run(cycles)
        self.rst_n = 1
        self.run_until(lambda: not self.m.stall)

    def single_classes(self):
        for q in range(QUEUES):
            self.write(ADDR_CLASS + SINGLE_CLASS + q, 1 << q)

    def power_up_east(self):
        self.write(ADDR_PWR_CTRL, WEST_QEN_MASK << 8)
        self.run_until(lambda: self.m.east.state == RUN)

    def bring_up(self):
        self.reset()
        self.single_classes()
        self.power_up_east()

    # ------------------------------------------------------------------
    # Scoreboard
    # ------------------------------------------------------------------
    def events(self, kind):
        return [event for event in self.m.events if event[0] == kind]

    def check(self, complete=True, classes=True):
        """Every accepted op reaches one entry, in order, and issues once."""
        entries = self.events("entry")
        seen = set()
        last_edge = -1
        older = -1
        newest = -1
        per_queue = defaultdict(list)
        for _, edge, q, port, entry, uid in sorted(entries, key=lambda e: (e[1], e[2], e[3])):
            op = self.by_uid[uid]
            if uid in seen:
                raise AssertionError(f"op {op.ident} written twice")
            seen.add(uid)
            if classes and not (self.m.regs.class_mask[op.op_class] >> q) & 1:
                raise AssertionError(f"op {op.ident} written to queue {q}, not allowed")

            # Ops of a later edge are younger than every op of an earlier one
            if edge != last_edge:
                older = newest
                last_edge = edge
            if op.ident < older:
                raise AssertionError(f"op {op.ident} written after a younger op")
            newest = max(newest, op.ident)
            per_queue[q].append(op.ident)
        for q, idents in per_queue.items():
            if idents != sorted(idents):
                raise AssertionError(f"queue {q} written out of order")

        issued = defaultdict(int)
        for _, q, data in self.issued:
            ident = slot_fields.get(data, "imm")
            op = self.ops[ident]
            if data != op.expected_issue():
                raise AssertionError(f"op {ident} issued with a wrong payload")
            issued[ident] += 1
        for ident, count in issued.items():
            if count != 1:
                raise AssertionError(f"op {ident} issued {count} times")

        if complete:
            for _, _, op in self.accepted:
                if op.uid not in seen:
                    raise AssertionError(f"op {op.ident} accepted but never written")
                if None not in op.wake and issued[op.ident] != 1:
                    raise AssertionError(f"op {op.ident} never issued")
        return issued


# ----------------------------------------------------------------------
# Workload: every queue one op a cycle, ready at dispatch, tags toggling
# ----------------------------------------------------------------------
def workload_group(bench, index):
    lanes = []
    for lane in range(LANES):
        q = (lane + index) % QUEUES
        lanes.append(bench.op(SINGLE_CLASS + q, src1=lane, src2=lane + 8, dst=(index * 8 + lane) % 512))
    return lanes


def measure_workload(queue_entries=24, fifo_groups=None, cycles=300, window=(80, 280), **options):
    if fifo_groups is not None:
        options["fifo_groups"] = fifo_groups
    bench = Bench(queue_entries=queue_entries, filler_tags=TOGGLE_TAGS, **options)
    bench.bring_up()
    start = bench.m.cycle
    for index in range(cycles + 40):
        bench.send(workload_group(bench, index))
    bench.run(cycles)

    first = start + window[0]
    last = start + window[1]
    span = last - first
    accepted = sum(1 for cycle, _, _ in bench.accepted if first <= cycle < last)
    issued = sum(1 for cycle, _, _ in bench.issued if first <= cycle < last)
    stalls = sum(1 for cycle in bench.stall_cycles if first <= cycle < last)
    toggles = sum(bin(bench.tags_for(cycle)[1][k] ^ bench.tags_for(cycle + 1)[1][k]).count("1")
                  for cycle in range(first, last) for k in range(TAGS))

    accept_edge = {event[2]: event[1] for event in bench.events("accept")}
    entry_edge = {event[5]: event[1] for event in bench.events("entry")}
    issue_edge = {event[4]: event[1] for event in bench.events("issue")}
    slot_to_entry = [entry_edge[uid] - accept_edge[uid] for uid in entry_edge]
    transfer_to_issue = [issue_edge[uid] - accept_edge[uid] for uid in issue_edge]
    bench.check(complete=False)
    return dict(bench=bench, dispatch_per_cycle=accepted / span, issue_per_cycle=issued / span,
                stall_cycles=stalls, tag_toggles_per_cycle=toggles / span,
                slot_to_entry=slot_to_entry, transfer_to_issue=transfer_to_issue)


def measure_wakeup(queue_entries=24):
    """One waiting op per queue, all eight tags in one cycle: E1 edge to grant edge."""
    bench = Bench(queue_entries=queue_entries, filler=False)
    bench.bring_up()
    lanes = [bench.op(SINGLE_CLASS + q, src1=100 + q, wake1=None) for q in range(QUEUES)]
    bench.send(lanes)
    bench.run(12)
    present = bench.m.cycle
    for op in lanes:
        op.wake = (present, READY)
        bench.present_tag(present, op.src[0])
    bench.run(8)
    grants = [event for event in bench.events("grant") if event[5] is not None]
    return bench, [edge - wake for _, edge, _, _, _, wake in grants], present
