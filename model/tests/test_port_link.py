# ============================================================================
# test_port_link.py
# Register port across a reset of one clock domain alone
# ============================================================================
import pytest

from vagos_port_link import Clocks, PortLink
from vagos_regs import ADDR_CLASS, ADDR_PWR_CTRL, WEST_QEN_MASK


def started(gated=True):
    clocks = Clocks(PortLink(gated))
    clocks.run(30.0)
    clocks.rst_n = 1
    clocks.run(30.0)
    return clocks


def access(clocks, we, addr, wdata=0):
    clocks.pins.update(req=1, we=we, addr=addr, wdata=wdata)
    assert clocks.until(lambda: clocks.link.ack)
    rdata = clocks.link.rdata
    clocks.pins['req'] = 0
    assert clocks.until(lambda: not clocks.link.ack)
    return rdata


def test_both_domains_running_access_is_performed_once():
    clocks = started()
    access(clocks, 1, ADDR_CLASS + 6, 0x3C)
    assert access(clocks, 0, ADDR_CLASS + 6) == 0x3C
    assert len(clocks.link.performed) == 2


@pytest.mark.parametrize('gated', [True, False])
def test_port_alone_with_clk_stopped_performs_the_next_access(gated):
    clocks = started(gated)
    access(clocks, 1, ADDR_CLASS + 6, 0x3C)

    # Read acknowledged; clk stops as the requester lowers the request, so the core holds done
    clocks.pins.update(req=1, we=0, addr=ADDR_CLASS + 6)
    assert clocks.until(lambda: clocks.link.ack)
    assert clocks.link.rdata == 0x3C
    clocks.clk_on = False
    clocks.pins['req'] = 0
    clocks.run(20.0)
    assert clocks.link.ack == 1

    # rst_n low for 4 rp_clk periods with clk stopped, then a write raised at once
    clocks.rst_n = 0
    clocks.run(20.0)
    clocks.rst_n = 1
    clocks.pins.update(req=1, we=1, addr=ADDR_CLASS + 7, wdata=0x66)
    clocks.run(60.0)
    if not gated:
        # The earlier front end acknowledges on the old done and the write is never performed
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

    # PWR_CTRL write taken by the front end, then rp_clk stops; the core performs it
    clocks.pins.update(req=1, we=1, addr=ADDR_PWR_CTRL, wdata=0x0000_0001)
    assert clocks.until(lambda: clocks.link.req_q)
    clocks.rp_on = False
    clocks.run(5.0)
    assert len(clocks.link.performed) == 2

    # rst_n low for 3 ns with rp_clk stopped: the core alone resets and performs it again at R5
    clocks.rst_n = 0
    clocks.first_high_edge = None
    clocks.run(3.0)
    clocks.rst_n = 1
    clocks.run(12 * Clocks.CLK_NS)
    edge, fields = clocks.link.performed[-1]
    assert len(clocks.link.performed) == 3
    assert edge == clocks.first_high_edge + 4
    assert fields == (1, ADDR_PWR_CTRL, 1)
    assert clocks.link.regs.class_mask[6] == 0xFF
    assert clocks.link.regs.sw_off == 1 and clocks.link.regs.qen == 0

    # rp_clk restarts: one acknowledge, and the handshake completes
    clocks.rp_on = True
    assert clocks.until(lambda: clocks.link.ack)
    clocks.pins['req'] = 0
    assert clocks.until(lambda: not clocks.link.ack)
    assert len(clocks.link.performed) == 3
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
