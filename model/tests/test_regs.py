# ============================================================================
# test_regs.py
# Register map, same-cycle rules, write timing
# ============================================================================
from vagos_bench import SINGLE_CLASS, Bench
from vagos_regs import (ADDR_CLASS, ADDR_ERR_STAT, ADDR_PWR_CTRL, ADDR_PWR_STAT, ADDR_STALL_CNT,
                        ADDR_THRESH, WEST_QEN_MASK)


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
    assert bench.read(ADDR_STALL_CNT) == 0
    for addr in (0x4C, 0x80, 0xFF):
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

    # The error pulse is high in this cycle: ERR_STAT is set at this edge
    bench.run_until(lambda: model.err_pulse)
    model.rp_post(True, ADDR_ERR_STAT, 1)
    bench.cycle()
    assert model.regs.no_queue == 1

    # One cycle away from a set, the clear holds until the next retry
    bench.run_until(lambda: model.err_pulse)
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


def test_error_pulse_timing_and_retry():
    bench = quiet_bench()
    bench.single_classes()
    bench.power_up_east()
    model = bench.m
    bench.write(ADDR_THRESH + 3, 31)
    bench.write(ADDR_CLASS + 40, 0)

    # Lane 1 unreachable, lane 3 behind it unreachable too, lane 2 reachable
    lanes = [bench.op(SINGLE_CLASS + 1), bench.op(SINGLE_CLASS + 3), bench.op(SINGLE_CLASS + 2), bench.op(40)]
    bench.send(lanes)
    trace = []
    for _ in range(16):
        trace.append((model.error_lanes[:4], model.err_pulse, model.regs.no_queue, model.regs.err_class))
        bench.cycle()
    transfer_edge = lanes[0].accept_cycle + 1 - (model.cycle - 16)

    # Flags after D1 edge 1, pulse after edge 2, no_queue from edge 3, a new pulse every 4 cycles
    assert trace[transfer_edge + 1][0] == [False, True, False, True]
    pulses = [edge - transfer_edge for edge, entry in enumerate(trace) if entry[1]]
    assert pulses[:3] == [2, 6, 10]
    assert trace[transfer_edge + 2][2] == 0
    assert trace[transfer_edge + 3][2] == 1
    assert trace[transfer_edge + 3][3] == SINGLE_CLASS + 3


def test_error_flag_of_a_group_killed_in_its_d1_cycle():
    bench = quiet_bench()
    bench.single_classes()
    model = bench.m
    bench.write(ADDR_CLASS + 40, 0)

    # Head group cut at lane 2 at D4 edge 4; the group written at edge 3 is in D1 in the kill cycle
    head = [bench.op(SINGLE_CLASS + 0) for _ in range(3)]
    bench.send(head)
    bench.send([bench.op(SINGLE_CLASS + 1)])
    bench.send([bench.op(SINGLE_CLASS + 1)])
    bench.send([bench.op(40)])
    trace = []
    for _ in range(10):
        trace.append((model.r3 is not None and None in model.r3.grant[:3], model.err_pulse, model.regs.no_queue))
        bench.cycle()
    transfer_edge = head[0].accept_cycle + 1 - (model.cycle - 10)
    assert trace[transfer_edge + 3][0]
    assert [edge - transfer_edge for edge, entry in enumerate(trace) if entry[1]][0] == 5
    assert trace[transfer_edge + 6][2] == 1
    assert model.regs.err_class == 40
