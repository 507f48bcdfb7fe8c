# ============================================================================
# vagos_port_link.py
# Register port handshake across both clock domains, edge by edge
# ============================================================================
"""The register port's two halves at the level of their flops.

The transaction model (vagos_regs) folds the rp_clk domain's reset into the
core domain's. This model keeps them apart so that a reset of either domain,
or of both, can be stepped: the test calls port_edge() for each rp_clk edge
and core_edge() for each clk edge, in time order, and a stopped clock is
simply an edge not called. Each edge takes the other domain's flops as they
were before it (Ports and Registers, sections 8 and 10).

front='repaired' is the front end and core side as built:
- core: the request crosses a two-flop synchroniser reset by the core reset;
  access = synchronised request AND NOT done; the held read data is loaded
  by an access alone and has no reset.
- front end: done crosses back through a two-flop synchroniser with no
  reset; seen (no reset) marks an acknowledged request still on the pins;
  flush (reset to 1) makes the first round trip after every reset of the
  front end a read of address 0x00 with no acknowledge; a round trip runs on
  the request flop alone (start when it and the synchronised done are low,
  finish at the edge that sees done); the acknowledge rises at the end of a
  taken request's round trip and falls at the first edge that samples
  rp_req_i low.
front='gated' and front='ungated' are two earlier front ends (the request
flop follows rp_req_i, the acknowledge follows the synchronised done, the
held read data is reset with the core), kept so that tests show the
accesses they lost or repeated.
"""

from vagos_regs import WEST_QEN_MASK, Registers

FRONTS = ('repaired', 'gated', 'ungated')


class PortLink:

    def __init__(self, front='repaired'):
        if front not in FRONTS:
            raise ValueError(f"front {front!r}: one of {FRONTS}")
        self.front = front
        self.regs = Registers()
        # rp_clk domain
        self.p_rst = [0, 0]
        self.req_q = 0
        self.fields = (0, 0, 0)
        self.done_meta = 0
        self.done_sync = 0
        self.ack_q = 0
        self.rdata_q = 0
        self.seen_q = 0
        self.flush_q = 1
        # clk domain
        self.c_rst = [0, 0]
        self.req_meta = 0
        self.req_sync = 0
        self.done_q = 0
        self.core_rdata = 0
        # Edge counts and events: performed holds (core edge, fields), takes and acks the
        # rp_clk edges at which a request was taken and acknowledged, q3 the last Q3
        self.core_edges = 0
        self.port_edges = 0
        self.performed = []
        self.takes = []
        self.acks = []
        self.q3 = None
        self._was_reset = True

    # One rp_clk edge; pins sampled at it
    def port_edge(self, rst_n, req, we=0, addr=0, wdata=0):
        self.port_edges += 1
        rst = self.p_rst[1]
        done = self.done_q
        if self.front == 'repaired':
            take = req and not self.ack_q and not self.seen_q
            start = not self.req_q and not self.done_sync and (self.flush_q or take)
            finish = self.req_q and self.done_sync
            req_d = start or (self.req_q and not self.done_sync)
            ack_d = (finish and not self.flush_q) or (self.ack_q and req)
            load = start and not self.flush_q
        elif self.front == 'gated':
            start = req and not self.req_q and not self.done_sync
            finish = False
            req_d = start or (req and self.req_q)
            ack_d = self.done_sync and (self.req_q or self.ack_q)
            load = start
        else:
            start = finish = False
            req_d = req
            ack_d = self.done_sync
            load = req and not self.req_q
        # Flops with no reset: seen, and the done synchroniser (the ungated front end reset it)
        if self.front == 'repaired':
            self.seen_q = int(bool((self.seen_q or self.ack_q) and req))
        if self.front != 'ungated' or rst:
            self.done_meta, self.done_sync = done, self.done_meta
        else:
            self.done_meta, self.done_sync = 0, 0
        if not rst:
            self.req_q, self.fields, self.ack_q, self.rdata_q, self.flush_q = 0, (0, 0, 0), 0, 0, 1
        else:
            if self._was_reset:
                self.q3 = self.port_edges
            if load:
                self.fields = (we, addr, wdata)
                self.takes.append(self.port_edges)
            if finish:
                self.flush_q = 0
            if not ack_d:
                self.rdata_q = 0
            elif not self.ack_q:
                self.rdata_q = self.core_rdata
                self.acks.append(self.port_edges)
            self.req_q = int(bool(req_d))
            self.ack_q = int(bool(ack_d))
        self._was_reset = not rst
        self.p_rst = [rst_n, self.p_rst[0]]

    # One clk edge; east state and error inputs are left at their reset values (PWR_STAT reads
    # 0x0033_0003, Ports and Registers, section 8.5)
    def core_edge(self, rst_n):
        self.core_edges += 1
        rst = self.c_rst[1]
        if not rst:
            self.req_meta = self.req_sync = self.done_q = 0
            if self.front != 'repaired':
                self.core_rdata = 0
            self.regs.reset()
        else:
            access = self.req_sync and not self.done_q
            we, addr, wdata = self.fields
            if access:
                self.performed.append((self.core_edges, self.fields))
                self.core_rdata = 0 if we else self.regs.read(addr, 0, 1, 1, WEST_QEN_MASK)
                self.regs.clock(_Txn(we, addr, wdata), False, 0)
                self.done_q = 1
            elif not self.req_sync:
                self.done_q = 0
            self.req_meta, self.req_sync = self.req_q, self.req_meta
        self.c_rst = [rst_n, self.c_rst[0]]

    @property
    def ack(self):
        return self.ack_q

    @property
    def rdata(self):
        return self.rdata_q


class _Txn:

    def __init__(self, we, addr, wdata):
        self.we = we
        self.addr = addr
        self.wdata = wdata


class Clocks:
    """clk at 0.8333 ns and rp_clk at 5 ns with no common edge; either may be stopped.

    edges lists every edge run, in time order, as ('c', core edge number) or ('p', rp_clk
    edge number), so that a test can find the first core edge after an rp_clk edge."""

    CLK_NS = 0.8333
    RP_NS = 5.0
    RP_PHASE_NS = 1.7183

    def __init__(self, link):
        self.link = link
        self.now = 0.0
        self.clk_on = True
        self.rp_on = True
        self.rst_n = 0
        self.pins = dict(req=0, we=0, addr=0, wdata=0)
        self.first_high_edge = None
        self.edges = []

    def run(self, ns):
        """Edges in (now, now + ns], in time order."""
        end = self.now + ns
        edges = []
        k = int(self.now // self.CLK_NS) + 1
        while k * self.CLK_NS <= end:
            edges.append((k * self.CLK_NS, 'c'))
            k += 1
        k = max(0, int((self.now - self.RP_PHASE_NS) // self.RP_NS) + 1)
        while self.RP_PHASE_NS + k * self.RP_NS <= end:
            edges.append((self.RP_PHASE_NS + k * self.RP_NS, 'p'))
            k += 1
        for time, kind in sorted(edges):
            if kind == 'c' and self.clk_on:
                self.link.core_edge(self.rst_n)
                self.edges.append(('c', self.link.core_edges))
                if self.rst_n and self.first_high_edge is None:
                    self.first_high_edge = self.link.core_edges
            elif kind == 'p' and self.rp_on:
                self.link.port_edge(self.rst_n, **self.pins)
                self.edges.append(('p', self.link.port_edges))
        self.now = end

    def until(self, condition, limit_ns=400.0, step_ns=0.1):
        waited = 0.0
        while not condition() and waited < limit_ns:
            self.run(step_ns)
            waited += step_ns
        return condition()

    def first_core_edge_after(self, port_edge):
        """The first core edge run after rp_clk edge port_edge, or None."""
        seen = False
        for kind, number in self.edges:
            if kind == 'p' and number == port_edge:
                seen = True
            elif kind == 'c' and seen:
                return number
        return None
