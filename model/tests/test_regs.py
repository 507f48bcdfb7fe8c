# ============================================================================
# test_regs.py
# Register map, same-cycle rules, write timing
# ============================================================================
from vagos_bench import SINGLE_CLASS, Bench
from vagos_regs import (ADDR_CLASS, ADDR_ERR_STAT, ADDR_PWR_CTRL, ADDR_PWR_STAT, ADDR_THRESH,
                        WEST_QEN_MASK)


def quiet_bench():
    bench = Bench(filler=False, rp_latency=0)
    bench.reset()
    return bench


def test_reset_values_and_map():
    bench = quiet_bench()
    assert all(bench.read(ADDR_CLASS + c) == 0xFF for c in (0, 17, 63))
    assert all(bench.read(ADDR_THRESH + q) == 0 for q in range(8))
    assert bench.read(ADDR_PWR_CTRL) == 1 | (WEST_QEN_MASK << 8)
    assert bench.read(ADDR_ERR_STAT) == 0
    for addr in (0x4B, 0x80, 0xFF):
        assert bench.read(addr) == 0


def test_field_widths_and_ignored_writes():
    bench = quiet_bench()
    bench.write(ADDR_CLASS + 5, 0xFFFF_FF3C)
    assert bench.read(ADDR_CLASS + 5) == 0x3C
    bench.write(ADDR_THRESH + 2, 0xFF)
    assert bench.read(ADDR_THRESH + 2) == 0x1F

    # East qen bits read 0, PWR_STAT is read-only, unlisted writes vanish
    bench.write(ADDR_PWR_CTRL, 0xFF01)
    assert bench.read(ADDR_PWR_CTRL) == 1 | (WEST_QEN_MASK << 8)
    before = bench.read(ADDR_PWR_STAT)
    bench.write(ADDR_PWR_STAT, 0xFFFFFFFF)
    assert bench.read(ADDR_PWR_STAT) == before
    bench.write(0x60, 0x1234)
    assert bench.read(0x60) == 0


def blocked_bench():
    bench = quiet_bench()
    bench.single_classes()
    bench.write(ADDR_THRESH + 0, 31)
    bench.send([bench.op(SINGLE_CLASS + 0)])
    bench.run(12)
    return bench


def test_hardware_set_wins_over_write_one_to_clear():
    bench = blocked_bench()
    model = bench.m

    # The error pulse is in the D4 register in this cycle: ERR_STAT is set at this edge
    bench.run_until(lambda: model.r4 is not None and model.r4.error is not None)
    model.rp_post(True, ADDR_ERR_STAT, 1)
    bench.cycle()
    assert model.regs.no_queue == 1

    # One cycle away from a set, the clear holds until the next retry
    bench.run_until(lambda: model.r4 is not None and model.r4.error is not None)
    bench.cycle()
    model.rp_post(True, ADDR_ERR_STAT, 1)
    bench.cycle()
    assert model.regs.no_queue == 0


def test_first_error_class_kept_until_cleared():
    bench = blocked_bench()
    bench.write(ADDR_CLASS + 50, 0)
    bench.write(ADDR_THRESH + 0, 0)
    bench.send([bench.op(50)])
    bench.run(20)
    assert bench.read(ADDR_ERR_STAT) == 1 | ((SINGLE_CLASS + 0) << 8)
    bench.write(ADDR_ERR_STAT, 1)
    bench.run(10)
    assert bench.read(ADDR_ERR_STAT) == 1 | (50 << 8)


def test_class_write_seen_by_the_group_entering_d1_next_cycle():
    bench = quiet_bench()
    bench.single_classes()
    bench.write(ADDR_CLASS + 30, 1 << 0)
    ops = []
    for _ in range(12):
        op = bench.op(30)
        ops.append(op)
        bench.send([op])
    bench.run(4)
    txn = bench.m.rp_post(True, ADDR_CLASS + 30, 1 << 4)
    bench.run(40)
    bench.check(classes=False)

    # A group written at edge a is in D1 in cycle a
    accept = {event[2]: event[1] for event in bench.events("accept")}
    queue = {event[5]: event[2] for event in bench.events("entry")}
    for op in ops:
        expected = 4 if accept[op.uid] >= txn.done_edge else 0
        assert queue[op.uid] == expected
    assert {queue[op.uid] for op in ops} == {0, 4}
