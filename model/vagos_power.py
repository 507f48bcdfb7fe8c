# ============================================================================
# vagos_power.py
# East power sequencer and west queue sequencers
# ============================================================================
"""Power sequencers, core_clk, always on.

The state register is the only state. Its outputs (mask, clock enable,
isolation, tile reset hold, ack, off) are decoded from it; the RTL keeps
them in flops loaded from the next state, which gives the same value in
every cycle. count is the number of earlier cycles spent in the present
state (a small saturating counter, cleared on entry).
"""

# East states (PWR_STAT[7:4] codes)
OFF = 0
UP_CLK = 1
UP_RST = 2
UP_ISO = 3
RUN = 4
DRAIN = 5
STOP = 6
CLAMP = 7
HOLD = 8

EAST_NAMES = ["OFF", "UP_CLK", "UP_RST", "UP_ISO", "RUN", "DRAIN", "STOP", "CLAMP", "HOLD"]

# State: mask, clock running, clamps on, tile reset held, ack, off
EAST_TABLE = {
    OFF: (1, 0, 1, 1, 1, 1),
    UP_CLK: (1, 1, 1, 1, 1, 0),
    UP_RST: (1, 1, 1, 0, 1, 0),
    UP_ISO: (1, 1, 0, 0, 1, 0),
    RUN: (0, 1, 0, 0, 0, 0),
    DRAIN: (1, 1, 0, 0, 0, 0),
    STOP: (1, 0, 0, 0, 0, 0),
    CLAMP: (1, 0, 1, 0, 0, 0),
    HOLD: (1, 0, 1, 1, 0, 0),
}

# Fixed state lengths in cycles
EAST_CYCLES = {UP_CLK: 4, UP_RST: 2, UP_ISO: 3, STOP: 1, CLAMP: 1, HOLD: 1}

# Shortest drain: the dispatch pipeline's depth
DRAIN_MIN = 8

# West states (internal codes)
W_RUN = 0
W_DRAIN = 1
W_STOP = 2
W_START = 3

WEST_NAMES = ["RUN", "WDRAIN", "WSTOP", "WSTART"]

# State: mask, clock running
WEST_TABLE = {
    W_RUN: (0, 1),
    W_DRAIN: (1, 1),
    W_STOP: (1, 0),
    W_START: (1, 1),
}

W_START_CYCLES = 3

COUNT_MAX = 15


class EastSequencer:

    def __init__(self, drain_min=DRAIN_MIN):
        self.drain_min = drain_min
        self.reset()

    def reset(self):
        self.state = OFF
        self.count = 0

    @property
    def mask(self):
        return bool(EAST_TABLE[self.state][0])

    @property
    def clk_en(self):
        return bool(EAST_TABLE[self.state][1])

    @property
    def iso(self):
        return bool(EAST_TABLE[self.state][2])

    @property
    def hold(self):
        return bool(EAST_TABLE[self.state][3])

    @property
    def ack(self):
        return bool(EAST_TABLE[self.state][4])

    @property
    def off(self):
        return bool(EAST_TABLE[self.state][5])

    def next_state(self, sw_off, drained):
        state = self.state
        last = self.count + 1 >= EAST_CYCLES.get(state, 1)

        if state == OFF:
            return UP_CLK if not sw_off else OFF
        if state == UP_CLK:
            if sw_off:
                return OFF
            return UP_RST if last else UP_CLK
        if state == UP_RST:
            if sw_off:
                return OFF
            return UP_ISO if last else UP_RST
        if state == UP_ISO:
            return RUN if last else UP_ISO
        if state == RUN:
            return DRAIN if sw_off else RUN
        if state == DRAIN:
            if not sw_off:
                return RUN
            if drained and self.count + 1 >= self.drain_min:
                return STOP
            return DRAIN
        if state == STOP:
            return CLAMP
        if state == CLAMP:
            return HOLD
        return OFF

    def clock(self, sw_off, drained):
        state = self.next_state(sw_off, drained)
        if state == self.state:
            self.count = min(self.count + 1, COUNT_MAX)
        else:
            self.count = 0
        self.state = state


class WestSequencer:

    def __init__(self, drain_min=DRAIN_MIN):
        self.drain_min = drain_min
        self.reset()

    def reset(self):
        self.state = W_RUN
        self.count = 0

    @property
    def mask(self):
        return bool(WEST_TABLE[self.state][0])

    @property
    def clk_en(self):
        return bool(WEST_TABLE[self.state][1])

    def next_state(self, qen, drained):
        state = self.state
        if state == W_RUN:
            return W_RUN if qen else W_DRAIN
        if state == W_DRAIN:
            if qen:
                return W_RUN
            if drained and self.count + 1 >= self.drain_min:
                return W_STOP
            return W_DRAIN
        if state == W_STOP:
            return W_START if qen else W_STOP
        return W_RUN if self.count + 1 >= W_START_CYCLES else W_START

    def clock(self, qen, drained):
        state = self.next_state(qen, drained)
        if state == self.state:
            self.count = min(self.count + 1, COUNT_MAX)
        else:
            self.count = 0
        self.state = state
