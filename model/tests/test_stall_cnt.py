# ============================================================================
# test_stall_cnt.py
# STALL_CNT (release 1.1): counting, delay, arming, clear against a count, hold
# ============================================================================
import pytest

from vagos_bench import Bench
from vagos_regs import (ADDR_CLASS, ADDR_ERR_STAT, ADDR_PWR_STAT, ADDR_STALL_CNT, Registers,
                        Transaction)

BLOCKED_CLASS = 40


def quiet_bench(**options):
    bench = Bench(filler=False, rp_latency=0, **options)
    bench.reset()
    return bench


def stalls(bench, first, last):
    """Cycles from first to last, both included, in which disp_stall_o was 1."""
    return sum(1 for cycle, stall, _ in bench.history if first <= cycle <= last and stall)


def hold_stall(bench, op_class=BLOCKED_CLASS):
    """An op of a class with no queue stops at the FIFO head; the FIFO fills and the stall holds."""
    bench.write(ADDR_CLASS + op_class, 0)
    bench.send([bench.op(op_class)])
    bench.run_until(lambda: bench.m.stall)


def release_stall(bench, op_class=BLOCKED_CLASS):
    bench.write(ADDR_CLASS + op_class, 0x01)
    bench.run_until(lambda: not bench.m.stall)


def read_at(bench):
    """Read STALL_CNT; returns (value, the edge that performs it)."""
    txn = bench.m.rp_post(False, ADDR_STALL_CNT)
    bench.run_until(lambda: txn.done)
    return txn.rdata, txn.done_edge


def test_reset_value_address_and_unlisted():
    bench = quiet_bench()
    assert bench.read(ADDR_STALL_CNT) == 0
    hold_stall(bench)
    bench.run(20)
    assert bench.read(ADDR_STALL_CNT) > 0

    # 0x4C is now the first unlisted address: reads 0, a write neither lands nor clears
    before = bench.m.regs.stall_count
    bench.write(0x4C, 0xFFFFFFFF)
    assert bench.read(0x4C) == 0
    assert bench.m.regs.stall_count > before


def test_every_stall_cycle_counted_two_edges_late():
    bench = quiet_bench()
    base = bench.m.cycle
    assert not bench.m.stall

    # Stall runs of different lengths with gaps; after edge e the count holds the stall cycles
    # up to cycle e - 2, at every edge
    for hold in (1, 7, 30):
        hold_stall(bench)
        for _ in range(hold):
            bench.cycle()
            assert bench.m.regs.stall_count == stalls(bench, base, bench.m.cycle - 2)
        release_stall(bench)
        for _ in range(6):
            bench.cycle()
            assert bench.m.regs.stall_count == stalls(bench, base, bench.m.cycle - 2)

    # A read performed at C3 returns the count in the cycle before C3
    value, c3 = read_at(bench)
    assert value == stalls(bench, base, c3 - 3)
    assert value > 38


def test_stall_counted_whether_or_not_rename_offers_a_slot():
    bench = quiet_bench()
    base = bench.m.cycle
    hold_stall(bench)
    assert not bench.groups
    bench.run(20)
    value, c3 = read_at(bench)
    assert value == stalls(bench, base, c3 - 3) >= 18

    # No slot was offered in any stalled cycle: the bench's own count of stalled offers is 0
    assert not bench.stall_cycles


def test_reset_sequence_stall_not_counted():
    bench = quiet_bench()
    hold_stall(bench)
    bench.run(30)
    assert bench.m.regs.stall_count > 25

    # Reset in the stall: 0 from A3, and the stall of A3 to R4 is never counted
    bench.rst_n = 0
    bench.run(5)
    bench.rst_n = 1
    bench.run(30)
    assert any(stall for _, stall, _ in bench.history[-33:])
    assert bench.m.regs.stall_count == 0
    assert bench.read(ADDR_STALL_CNT) == 0


def test_count_zero_from_a3():
    bench = quiet_bench()
    hold_stall(bench)
    bench.run(10)
    bench.rst_n = 0
    counts = []
    for _ in range(4):
        bench.cycle()
        counts.append(bench.m.regs.stall_count)
    # A1 ends the first cycle, A3 the third
    assert counts[0] > 0 and counts[1] > 0
    assert counts[2:] == [0, 0]


def test_clear_wins_over_a_count_at_its_edge():
    bench = quiet_bench()
    hold_stall(bench)
    bench.run(10)
    model = bench.m

    # The retiming flop holds a stall: a count falls on the clear's edge C3 = now + 1
    assert model.regs.stall_retimed == 1
    txn = model.rp_post(True, ADDR_STALL_CNT, 0x1234_5678)
    c3 = model.cycle + 1
    bench.cycle()
    assert txn.done_edge == c3
    assert model.regs.stall_count == 0

    # The stall cycle ending at C3 is counted at C3 + 1; a read at R3 returns R3 - C3 - 1
    bench.cycle()
    assert model.regs.stall_count == 1
    bench.run(9)
    value, r3 = read_at(bench)
    assert value == r3 - c3 - 1


@pytest.mark.parametrize("data", [0x0, 0x1, 0x8000_0000, 0xFFFF_FFFF])
def test_a_write_of_any_value_clears(data):
    bench = quiet_bench()
    hold_stall(bench)
    bench.run(10)
    release_stall(bench)
    bench.run(4)
    assert bench.m.regs.stall_count > 0
    bench.write(ADDR_STALL_CNT, data)
    assert bench.read(ADDR_STALL_CNT) == 0


def test_holds_at_all_ones():
    bench = quiet_bench(stall_cnt_width=4)
    hold_stall(bench)
    bench.run(40)
    assert bench.m.regs.stall_count == 15
    value, _ = read_at(bench)
    assert value == 15

    # Clear at the top value with the stall held: 0, then 1
    bench.m.rp_post(True, ADDR_STALL_CNT, 0)
    bench.cycle()
    assert bench.m.regs.stall_count == 0
    bench.cycle()
    assert bench.m.regs.stall_count == 1


def test_counts_with_the_east_group_off():
    bench = quiet_bench()
    base = bench.m.cycle
    assert bench.read(ADDR_PWR_STAT) & 0x2

    # An east-only class with the east group off reaches no queue and holds the stall
    bench.write(ADDR_CLASS + 22, 0xCC)
    bench.send([bench.op(22)])
    bench.run_until(lambda: bench.m.stall)
    bench.run(20)
    value, c3 = read_at(bench)
    assert value == stalls(bench, base, c3 - 3) >= 18
    assert bench.read(ADDR_ERR_STAT) == 1 | (22 << 8)


def edge(regs, core_rst_n, pipe_rst_n, stall, clear=False):
    """One core edge of the register file alone, as VagosDisp.step clocks it."""
    if core_rst_n:
        txn = Transaction(True, ADDR_STALL_CNT, 0, 0) if clear else None
        regs.clock(txn, False, 0)
    else:
        regs.reset()
    regs.clock_stall(stall, pipe_rst_n)
    return regs.stall_count


def test_arming_from_the_pipeline_reset_flop():
    # The top's reset: the synchronised reset low for edges 1 to 4 (A3 to R2), the pipeline's
    # reset flop one edge behind it, the stall held 1 throughout and after
    regs = Registers(stall_cnt_width=4)
    counts = []
    core = [0, 0, 0, 0, 1, 1, 1, 1, 1, 1]
    for index, core_rst_n in enumerate(core):
        pipe_rst_n = core[index - 1] if index > 0 else 0
        counts.append(edge(regs, core_rst_n, pipe_rst_n, 1))
    # Edges 1 to 4 are A3 to R2; pipe_rst_n is 1 after edge 5 (R3) and armed after edge 6 (R4);
    # the stall of the cycle after R4 is counted at R6, edge 8
    assert counts == [0, 0, 0, 0, 0, 0, 0, 1, 2, 3]

    # The pipeline's reset flop low for one cycle holds out one stall cycle
    counts = [edge(regs, 1, 0, 1)] + [edge(regs, 1, 1, 1) for _ in range(4)]
    assert counts == [4, 5, 5, 6, 7]
