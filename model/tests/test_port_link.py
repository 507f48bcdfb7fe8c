# ============================================================================
# test_port_link.py
# Register port handshake edge by edge, across resets of both domains and of one domain alone
# ============================================================================
# Each test runs the front end as built (front='repaired'); where a rule repairs what an earlier
# front end did, the same steps on that front end are run beside it and show the loss or the
# repetition the rule prevents.
import pytest

from vagos_port_link import Clocks, PortLink
from vagos_regs import ADDR_CLASS, ADDR_PWR_CTRL, ADDR_PWR_STAT, ADDR_STALL_CNT, WEST_QEN_MASK

PWR_STAT_RESET = 0x0033_0003


def started(front='repaired'):
    clocks = Clocks(PortLink(front))
    clocks.run(30.0)
    clocks.rst_n = 1
    clocks.run(60.0)
    return clocks


def access(clocks, we, addr, wdata=0):
    """One four-phase access; rp_req_i is low for an rp_clk edge at least before the next."""
    clocks.pins.update(req=1, we=we, addr=addr, wdata=wdata)
    assert clocks.until(lambda: clocks.link.ack)
    rdata = clocks.link.rdata
    clocks.pins['req'] = 0
    assert clocks.until(lambda: not clocks.link.ack)
    clocks.run(Clocks.RP_NS)
    return rdata


def after_port_edge(clocks, number):
    """Runs until rp_clk edge number has just passed, and 0.5 ns more (between edges)."""
    assert clocks.until(lambda: clocks.link.port_edges >= number, step_ns=0.05)
    clocks.run(0.5)


def test_both_domains_running_access_is_performed_once():
    clocks = started()
    access(clocks, 1, ADDR_CLASS + 6, 0x3C)
    assert access(clocks, 0, ADDR_CLASS + 6) == 0x3C
    assert len(clocks.link.performed) - 1 == 2   # the flush after the power-up reset, then two


def test_handshake_edges():
    """Ports and Registers 8.2: raised after edge E, acknowledged at E + 4, lowered after E + 5,
    fallen at E + 6; raised again after E + 7, taken at E + 8, acknowledged at E + 11. Raised
    just after Q0 instead, the next request is held to P0 + 6 and acknowledged at P0 + 9."""
    clocks = started()
    link = clocks.link
    e = link.port_edges + 1
    after_port_edge(clocks, e)
    clocks.pins.update(req=1, we=0, addr=ADDR_CLASS + 3)
    after_port_edge(clocks, e + 5)
    assert link.takes[-1] == e + 1 and link.acks[-1] == e + 4 and link.ack
    clocks.pins['req'] = 0
    after_port_edge(clocks, e + 6)
    assert not link.ack and link.rdata == 0
    after_port_edge(clocks, e + 7)
    clocks.pins['req'] = 1
    after_port_edge(clocks, e + 11)
    assert link.takes[-1] == e + 8 and link.acks[-1] == e + 11

    # Eager: lowered after the acknowledge's edge A, raised again just after Q0 = A + 1
    clocks.pins['req'] = 0
    after_port_edge(clocks, e + 12)
    clocks.pins['req'] = 1
    after_port_edge(clocks, e + 18)
    assert link.takes[-1] == e + 14 and link.acks[-1] == e + 17


@pytest.mark.parametrize('front', ['repaired', 'gated', 'ungated'])
def test_port_alone_with_clk_stopped_performs_the_next_access(front):
    clocks = started(front)
    access(clocks, 1, ADDR_CLASS + 6, 0x3C)

    # Read acknowledged; clk stops as the requester lowers the request
    clocks.pins.update(req=1, we=0, addr=ADDR_CLASS + 6)
    assert clocks.until(lambda: clocks.link.ack)
    assert clocks.link.rdata == 0x3C
    clocks.clk_on = False
    clocks.pins['req'] = 0
    clocks.run(20.0)
    # The acknowledge falls at Q0 whatever the core holds; the earlier fronts held it
    assert clocks.link.ack == (0 if front == 'repaired' else 1)

    # rst_n low for 4 rp_clk periods with clk stopped, then a write raised at once
    clocks.rst_n = 0
    clocks.run(20.0)
    clocks.rst_n = 1
    clocks.pins.update(req=1, we=1, addr=ADDR_CLASS + 7, wdata=0x66)
    clocks.run(60.0)
    if front == 'ungated':
        # Acknowledged on the old done and never performed
        assert clocks.link.ack == 1
        clocks.clk_on = True
        clocks.pins['req'] = 0
        clocks.until(lambda: not clocks.link.ack)
        assert clocks.link.regs.class_mask[7] == 0xFF
        return
    assert clocks.link.ack == 0
    clocks.clk_on = True
    assert clocks.until(lambda: clocks.link.ack)
    clocks.pins['req'] = 0
    assert clocks.until(lambda: not clocks.link.ack)
    assert clocks.link.regs.class_mask[7] == 0x66
    assert clocks.link.regs.class_mask[6] == 0x3C
    assert access(clocks, 0, ADDR_CLASS + 7) == 0x66


def test_core_alone_with_rp_clk_stopped_performs_the_held_request_at_r5():
    clocks = started()
    access(clocks, 1, ADDR_CLASS + 6, 0x3C)
    performed = len(clocks.link.performed)

    # PWR_CTRL write taken by the front end, then rp_clk stops; the core performs it
    clocks.pins.update(req=1, we=1, addr=ADDR_PWR_CTRL, wdata=0x0000_0001)
    assert clocks.until(lambda: clocks.link.req_q)
    clocks.rp_on = False
    clocks.run(5.0)
    assert len(clocks.link.performed) == performed + 1

    # rst_n low for 3 ns with rp_clk stopped: not acknowledged, so performed again at R5
    clocks.rst_n = 0
    clocks.first_high_edge = None
    clocks.run(3.0)
    clocks.rst_n = 1
    clocks.run(12 * Clocks.CLK_NS)
    edge, fields = clocks.link.performed[-1]
    assert len(clocks.link.performed) == performed + 2
    assert edge == clocks.first_high_edge + 4
    assert fields == (1, ADDR_PWR_CTRL, 1)
    assert clocks.link.regs.class_mask[6] == 0xFF
    assert clocks.link.regs.sw_off == 1 and clocks.link.regs.qen == 0

    # rp_clk restarts: one acknowledge, and the handshake completes
    acks = len(clocks.link.acks)
    clocks.rp_on = True
    assert clocks.until(lambda: clocks.link.ack)
    clocks.pins['req'] = 0
    assert clocks.until(lambda: not clocks.link.ack)
    assert len(clocks.link.performed) == performed + 2
    assert len(clocks.link.acks) == acks + 1
    assert access(clocks, 0, ADDR_PWR_CTRL) == 1


def test_core_alone_clears_an_acknowledge_left_high():
    clocks = started()
    clocks.pins.update(req=1, we=0, addr=ADDR_CLASS + 1)
    assert clocks.until(lambda: clocks.link.ack)
    clocks.pins['req'] = 0
    clocks.rp_on = False
    clocks.rst_n = 0
    clocks.run(3.0)
    clocks.rst_n = 1
    clocks.run(12 * Clocks.CLK_NS)
    clocks.rp_on = True
    assert clocks.until(lambda: not clocks.link.ack)
    assert access(clocks, 0, ADDR_PWR_CTRL) == 1 | (WEST_QEN_MASK << 8)


def test_request_held_into_reset_release_is_taken_after_the_flush():
    """Ports and Registers 10.2 and 10.5: a request held high across a reset of both domains and
    not acknowledged before it is taken at Q3 + 6, after the flush, and acknowledged at Q3 + 9."""
    clocks = started()
    link = clocks.link
    clocks.pins.update(req=1, we=1, addr=ADDR_CLASS + 34, wdata=0x5C)
    clocks.rst_n = 0
    clocks.run(22.0)
    clocks.rst_n = 1
    assert clocks.until(lambda: link.ack)
    assert link.takes[-1] == link.q3 + 6 and link.acks[-1] == link.q3 + 9
    flush = [fields for edge, fields in link.performed if fields == (0, 0, 0)]
    assert flush and link.regs.class_mask[34] == 0x5C


# ----------------------------------------------------------------------------------------------
# Repaired defect 1: a read acknowledged between A3 and P3 carries its data
# ----------------------------------------------------------------------------------------------

@pytest.mark.parametrize('front', ['repaired', 'gated'])
@pytest.mark.parametrize('addr, expected', [(ADDR_CLASS + 9, 0xFF), (ADDR_PWR_STAT, PWR_STAT_RESET)])
def test_read_acknowledged_between_a3_and_p3_carries_its_data(front, addr, expected):
    """Taken at P0, performed before P0 + 1; rst_n falls just after P0 + 1 and stays low 20 ns,
    so the core is reset at A3 before the acknowledge rises at P0 + 3, and the front end at P3
    = P0 + 4. The held read data has no reset; the earlier core side cleared it."""
    clocks = started(front)
    link = clocks.link
    clocks.pins.update(req=1, we=0, addr=addr)
    assert clocks.until(lambda: link.req_q, step_ns=0.05)
    p0 = link.port_edges
    performed = len(link.performed)
    after_port_edge(clocks, p0 + 1)
    assert link.performed[performed:] == [(link.performed[-1][0], (0, addr, 0))]
    clocks.rst_n = 0
    assert clocks.until(lambda: link.ack, limit_ns=15.0, step_ns=0.05)
    assert link.acks[-1] == p0 + 3 and link.done_q == 0     # the core was reset before it
    rdata = link.rdata
    clocks.pins['req'] = 0
    clocks.run(20.0)
    clocks.rst_n = 1
    clocks.run(80.0)
    assert rdata == (expected if front == 'repaired' else 0)


# ----------------------------------------------------------------------------------------------
# Repaired defect 2: an acknowledged request held across a reset is not taken again
# ----------------------------------------------------------------------------------------------

def reset_of(clocks, kind):
    """A reset of both domains, of the core domain alone (rp_clk stopped) or of the register
    port alone (clk stopped, back between Q1 and Q3), with the pins left as they are."""
    if kind == 'both':
        clocks.rst_n = 0
        clocks.run(22.0)
        clocks.rst_n = 1
    elif kind == 'core':
        clocks.rp_on = False
        clocks.run(2.0)
        clocks.rst_n = 0
        clocks.run(3.0)
        clocks.rst_n = 1
        clocks.run(12 * Clocks.CLK_NS)
        clocks.rp_on = True
    else:
        clocks.clk_on = False
        clocks.run(2.0)
        clocks.rst_n = 0
        clocks.run(20.0)
        clocks.rst_n = 1
        clocks.run(3.0)
        clocks.clk_on = True
    clocks.run(60.0)


@pytest.mark.parametrize('front', ['repaired', 'gated'])
@pytest.mark.parametrize('kind', ['both', 'core', 'port'])
def test_acknowledged_request_held_across_reset_is_not_taken_again(front, kind):
    """A write of 0x43 to CLASS[16] is acknowledged, its fields then change to a write of 0x16
    to CLASS[33] with rp_req_i still high through the reset. No second access, no second
    acknowledge; CLASS[16] is lost with a core reset and kept by a reset of the port alone."""
    clocks = started(front)
    link = clocks.link
    access(clocks, 1, ADDR_CLASS + 33, 0xA5)
    clocks.pins.update(req=1, we=1, addr=ADDR_CLASS + 16, wdata=0x43)
    assert clocks.until(lambda: link.ack)
    acks = len(link.acks)
    clocks.run(2.5)
    clocks.pins.update(addr=ADDR_CLASS + 33, wdata=0x16)
    reset_of(clocks, kind)
    written = [fields for edge, fields in link.performed if fields == (1, ADDR_CLASS + 33, 0x16)]
    if front == 'gated':
        # The earlier front end performed the held request again: the changed fields wrote
        # CLASS[33] (both, port), or the old fields wrote CLASS[16] after the core reset (core)
        if kind == 'core':
            assert link.regs.class_mask[16] == 0x43
        else:
            assert written and link.regs.class_mask[33] == 0x16
        return
    assert not written and len(link.acks) == acks
    assert link.ack == (1 if kind == 'core' else 0)
    clocks.pins['req'] = 0
    clocks.run(Clocks.RP_NS)
    assert not link.ack
    assert access(clocks, 0, ADDR_CLASS + 16) == (0x43 if kind == 'port' else 0xFF)
    assert access(clocks, 0, ADDR_CLASS + 33) == (0xA5 if kind == 'port' else 0xFF)


@pytest.mark.parametrize('kind', ['both', 'core', 'port'])
def test_unacknowledged_request_held_across_reset_is_performed_once_after_it(kind):
    clocks = started()
    link = clocks.link
    clocks.pins.update(req=1, we=1, addr=ADDR_CLASS + 35, wdata=0x3A)
    assert clocks.until(lambda: link.req_q, step_ns=0.05)
    acks = len(link.acks)
    reset_of(clocks, kind)
    assert clocks.until(lambda: link.ack)
    assert len(link.acks) == acks + 1
    last = link.performed[-1][0]
    clocks.pins['req'] = 0
    assert clocks.until(lambda: not link.ack)
    clocks.run(40.0)
    assert link.performed[-1][0] == last and link.regs.class_mask[35] == 0x3A


# ----------------------------------------------------------------------------------------------
# Repaired defect 3: a request caught by the core's synchroniser before clk stops for a reset of
# the register port alone is drained by the flush, not performed on fields loaded at Q3
# ----------------------------------------------------------------------------------------------

@pytest.mark.parametrize('front', ['repaired', 'gated'])
@pytest.mark.parametrize('stages', [1, 2])
def test_request_caught_by_the_core_synchroniser(front, stages):
    clocks = started(front)
    link = clocks.link
    clocks.pins.update(req=1, we=0, addr=ADDR_STALL_CNT)
    assert clocks.until(lambda: link.req_q, step_ns=0.05)
    edges = link.core_edges
    assert clocks.until(lambda: link.core_edges == edges + stages, step_ns=0.05)
    clocks.clk_on = False
    assert (link.req_meta, link.req_sync) == ((1, 0) if stages == 1 else (1, 1))
    performed = len(link.performed)

    # Reset of the register port alone, clk back just after Q3
    clocks.run(2.0)
    clocks.rst_n = 0
    clocks.run(20.0)
    clocks.rst_n = 1
    q3_before = link.q3
    assert clocks.until(lambda: link.q3 != q3_before, step_ns=0.05)
    q3 = link.q3
    clocks.clk_on = True
    assert clocks.until(lambda: link.ack)
    first = clocks.first_core_edge_after(q3)
    after = link.performed[performed:]
    if front == 'gated':
        # The stale synchroniser performed the request on fields loaded at Q3
        assert after[0] == (first + 2 - stages, (0, ADDR_STALL_CNT, 0))
        assert link.acks[-1] == q3 + 3
        return
    assert after[0] == (first + 2 - stages, (0, 0, 0))
    assert link.takes[-1] == q3 + 6 and link.acks[-1] == q3 + 9
    c1 = clocks.first_core_edge_after(q3 + 6)
    assert after[1:] == [(c1 + 2, (0, ADDR_STALL_CNT, 0))]
