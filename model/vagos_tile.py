# ============================================================================
# vagos_tile.py
# Scheduler tile: T0, entries, wakeup, select, issue
# ============================================================================
"""Cycle model of one scheduler tile (vagos_tile).

One call of step() is one rising edge of the tile's own (gated) clock.
Values read in step() are the flops' values in the cycle that ends at
that edge, so the wakeup and select of one cycle see the same E1 tags.

Abstractions:
- The age matrix is kept as a per-entry stamp; a smaller stamp is older.
  The order it gives is the matrix's order (new entries younger than every
  valid one, port 0 older than port 1 in one cycle).
- The payload is not reset (it sits behind the entry's write-only gate).
- uid is model bookkeeping that follows a slot for tracing; it is no
  hardware field.
"""

import vagos_slot as slot_fields

TAGS = 8


class ModelError(AssertionError):
    """A condition the RTL checks by assertion was violated."""


class Tile:

    def __init__(self, queue_entries, index, free_lag=0):
        self.entries = queue_entries
        self.index = index
        self.free_lag = free_lag
        self.payload = [0] * queue_entries
        self.uid = [None] * queue_entries
        self.reset()

    def reset(self):
        n = self.entries
        self.valid = [False] * n
        self.rdy1 = [False] * n
        self.rdy2 = [False] * n
        self.age = [0] * n
        self.stamp = 0
        self.t0_valid = [False, False]
        self.t0_slot = [0, 0]
        self.t0_uid = [None, None]
        self.e1_valid = [False] * TAGS
        self.e1_tag = [0] * TAGS
        self.e1_edge = None
        self.grant = None
        self.grant_wake = None
        self.iss_valid = False
        self.iss_op = 0
        self.iss_uid = None
        self.free = n

    def scramble(self, rng):
        """Supply removed: every flop holds an arbitrary value."""
        n = self.entries
        self.valid = [rng.random() < 0.5 for _ in range(n)]
        self.rdy1 = [rng.random() < 0.5 for _ in range(n)]
        self.rdy2 = [rng.random() < 0.5 for _ in range(n)]
        self.payload = [rng.getrandbits(96) for _ in range(n)]
        self.uid = [None] * n
        self.t0_valid = [True, True]
        self.t0_slot = [rng.getrandbits(96), rng.getrandbits(96)]
        self.t0_uid = [None, None]
        self.grant = rng.randrange(n)
        self.iss_valid = True
        self.iss_op = rng.getrandbits(96)
        self.iss_uid = None
        self.free = rng.randrange(32)

    def empty(self):
        return not (any(self.valid) or any(self.t0_valid) or self.grant is not None or self.iss_valid)

    def step(self, edge, wr_valid, wr_slot, wr_uid, res_valid, res_tag, rst_ni, events=None):
        if not rst_ni:
            self.reset()
            return

        n = self.entries
        tags = {self.e1_tag[k] for k in range(TAGS) if self.e1_valid[k]}

        # Wakeup and oldest-ready select
        ready1 = [self.rdy1[i] or slot_fields.get(self.payload[i], "src1") in tags for i in range(n)]
        ready2 = [self.rdy2[i] or slot_fields.get(self.payload[i], "src2") in tags for i in range(n)]
        select = None
        for i in range(n):
            if self.valid[i] and ready1[i] and ready2[i]:
                if select is None or self.age[i] < self.age[select]:
                    select = i
        woken = select is not None and not (self.rdy1[select] and self.rdy2[select])

        # Issue register from the registered grant
        if self.grant is not None:
            iss_valid = True
            iss_op = slot_fields.issued(self.payload[self.grant])
            iss_uid = self.uid[self.grant]
        else:
            iss_valid = False
            iss_op = 0
            iss_uid = None

        # Allocation on this cycle's free entries
        free_now = [i for i in range(n) if not self.valid[i]]
        target = [None, None]
        if self.t0_valid[0]:
            if not free_now:
                raise ModelError(f"tile {self.index}: port 0 write to a full queue")
            target[0] = free_now[0]
        if self.t0_valid[1]:
            if not free_now:
                raise ModelError(f"tile {self.index}: port 1 write to a full queue")
            target[1] = free_now[-1]
        if target[0] is not None and target[0] == target[1]:
            raise ModelError(f"tile {self.index}: both ports picked entry {target[0]}")

        # Ready bits take every wakeup, valid clears at grant
        valid_next = list(self.valid)
        rdy1_next = [self.valid[i] and ready1[i] for i in range(n)]
        rdy2_next = [self.valid[i] and ready2[i] for i in range(n)]
        if select is not None:
            valid_next[select] = False

        # Entry writes from T0, compared with E1
        for port in (0, 1):
            entry = target[port]
            if entry is None:
                continue
            data = self.t0_slot[port]
            valid_next[entry] = True
            self.payload[entry] = data
            self.uid[entry] = self.t0_uid[port]
            rdy1_next[entry] = bool(slot_fields.get(data, "src1_rdy")) or slot_fields.get(data, "src1") in tags
            rdy2_next[entry] = bool(slot_fields.get(data, "src2_rdy")) or slot_fields.get(data, "src2") in tags
            self.stamp += 1
            self.age[entry] = self.stamp
            if events is not None:
                events.append(("entry", edge, self.index, port, entry, self.t0_uid[port]))

        if events is not None and select is not None:
            events.append(("grant", edge, self.index, select, self.uid[select], self.e1_edge if woken else None))
        if events is not None and iss_valid:
            events.append(("issue", edge, self.index, iss_op, iss_uid))

        # Free count flop
        if self.free_lag:
            self.free = self.valid.count(False)
        else:
            self.free = valid_next.count(False)

        self.valid = valid_next
        self.rdy1 = rdy1_next
        self.rdy2 = rdy2_next
        self.grant = select
        self.iss_valid = iss_valid
        self.iss_op = iss_op
        self.iss_uid = iss_uid
        self.t0_valid = list(wr_valid)
        self.t0_slot = [wr_slot[p] if wr_valid[p] else 0 for p in (0, 1)]
        self.t0_uid = [wr_uid[p] if wr_valid[p] else None for p in (0, 1)]
        self.e1_valid = list(res_valid)
        self.e1_tag = list(res_tag)
        self.e1_edge = edge
