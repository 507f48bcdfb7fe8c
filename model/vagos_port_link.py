# ============================================================================
# vagos_port_link.py
# Register port handshake across both clock domains, edge by edge
# ============================================================================
"""The register port's two halves at the level of their flops.

The transaction model (vagos_regs) folds the rp_clk domain's reset into the
core domain's. This model keeps them apart so that a reset of one domain
alone can be stepped: the test calls port_edge() for each rp_clk edge and
core_edge() for each clk edge, in time order, and a stopped clock is simply
an edge not called. Each edge takes the other domain's flops as they were
before it (Ports and Registers, sections 8 and 10.6).

gated=True is the front end as built: a request rises only while the
synchronised done is low, the acknowledge needs a request, and the done
synchroniser keeps no reset. gated=False is the earlier front end, kept to
show the access it lost.
"""

from vagos_regs import Registers


class PortLink:

    def __init__(self, gated=True):
        self.gated = gated
        self.regs = Registers()
        # rp_clk domain
        self.p_rst = [0, 0]
        self.req_q = 0
        self.fields = (0, 0, 0)
        self.done_meta = 0
        self.done_sync = 0
        self.ack_q = 0
        self.rdata_q = 0
        # clk domain
        self.c_rst = [0, 0]
        self.req_meta = 0
        self.req_sync = 0
        self.done_q = 0
        self.core_rdata = 0
        self.core_edges = 0
        self.performed = []

    # One rp_clk edge; pins sampled at it
    def port_edge(self, rst_n, req, we=0, addr=0, wdata=0):
        rst = self.p_rst[1]
        done = self.done_q
        start = req and not self.req_q and not (self.gated and self.done_sync)
        req_d = start or (req and self.req_q) if self.gated else req
        ack_d = self.done_sync and (self.req_q or self.ack_q) if self.gated else self.done_sync
        if self.gated or rst:
            self.done_meta, self.done_sync = done, self.done_meta
        else:
            self.done_meta, self.done_sync = 0, 0
        if not rst:
            self.req_q, self.fields, self.ack_q, self.rdata_q = 0, (0, 0, 0), 0, 0
        else:
            if (start if self.gated else req and not self.req_q):
                self.fields = (we, addr, wdata)
            if not ack_d:
                self.rdata_q = 0
            elif not self.ack_q:
                self.rdata_q = self.core_rdata
            self.req_q = int(bool(req_d))
            self.ack_q = int(bool(ack_d))
        self.p_rst = [rst_n, self.p_rst[0]]

    # One clk edge; east state and error inputs are left at their reset values
    def core_edge(self, rst_n):
        self.core_edges += 1
        rst = self.c_rst[1]
        if not rst:
            self.req_meta = self.req_sync = self.done_q = self.core_rdata = 0
            self.regs.reset()
        else:
            access = self.req_sync and not self.done_q
            we, addr, wdata = self.fields
            if access:
                self.performed.append((self.core_edges, self.fields))
                self.core_rdata = 0 if we else self.regs.read(addr, 0, 1, 1, 0)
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
    """clk at 0.8333 ns and rp_clk at 5 ns with no common edge; either may be stopped."""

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
                if self.rst_n and self.first_high_edge is None:
                    self.first_high_edge = self.link.core_edges
            elif kind == 'p' and self.rp_on:
                self.link.port_edge(self.rst_n, **self.pins)
        self.now = end

    def until(self, condition, limit_ns=400.0, step_ns=0.1):
        waited = 0.0
        while not condition() and waited < limit_ns:
            self.run(step_ns)
            waited += step_ns
        return condition()
