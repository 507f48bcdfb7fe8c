# ============================================================================
# test_power.py
# Power sequencers, clamps, per-queue clock enables
# ============================================================================
import copy
import random

import pytest

import vagos_bench as bench_lib
import vagos_power as power
from vagos_bench import READY, SINGLE_CLASS, Bench
from vagos_regs import ADDR_CLASS, ADDR_ERR_STAT, ADDR_PWR_CTRL, ADDR_PWR_STAT, EAST_QUEUES, WEST_QEN_MASK
from vagos_tile import ModelError

ON = WEST_QEN_MASK << 8
OFF_REQUEST = ON | 1


def idle_bench(**options):
    bench = Bench(filler=False, rp_latency=0, **options)
    bench.reset()
    bench.single_classes()
    return bench


def states_until(bench, code, limit=100):
    seen = []
    for _ in range(limit):
        seen.append(bench.m.east.state)
        if bench.m.east.state == code and len(seen) > 1:
            return seen
        bench.cycle()
    raise AssertionError("state not reached")


def check_table_outputs(model):
    mask, clock, clamp, hold, ack, off = power.EAST_TABLE[model.east.state]
    for q in EAST_QUEUES:
        assert model.queue_mask(q) == bool(mask)
        assert model.clk_en(q) == bool(clock)
        assert model.clamped(q) == bool(clamp)
        assert model.hold(q) == bool(hold)
    status = model.regs.read(ADDR_PWR_STAT, **model.status())
    assert status & 1 == ack
    assert (status >> 1) & 1 == off
    assert (status >> 4) & 0xF == model.east.state


def test_reset_state_is_east_off():
    bench = idle_bench()
    model = bench.m
    assert model.east.state == power.OFF
    check_table_outputs(model)
    assert bench.read(ADDR_PWR_CTRL) == OFF_REQUEST
    assert bench.read(ADDR_PWR_STAT) == 0x03 | (WEST_QEN_MASK << 16)


def test_power_up_sequence_timing():
    bench = idle_bench()
    model = bench.m
    model.set_east_supply(False)
    model.set_east_supply(True)
    txn = model.rp_post(True, ADDR_PWR_CTRL, ON)
    codes = []
    credits = []
    reset_edges = 0
    for _ in range(16):
        codes.append(model.east.state)
        credits.append(model.credit[2])
        check_table_outputs(model)

        # Tile edges with the tile's reset flop low
        if model.clk_en(2) and not model.tile_rst_n[2]:
            reset_edges += 1
        bench.cycle()
    written = txn.done_edge
    start = written - (bench.m.cycle - 16)
    assert codes[start:start + 11] == [0, 1, 1, 1, 1, 2, 2, 3, 3, 3, 4]

    # Four edges of UP_CLK and the first of UP_RST
    assert reset_edges == 5

    # Clamps open at UP_ISO edge u; full credit after u + 2, unmasked at u + 3
    iso_edge = start + 7
    assert credits[iso_edge + 1] == 0
    assert credits[iso_edge + 2] == model.queue_entries

    # East tiles clean, their free counts in the credits when unmasked
    for q in EAST_QUEUES:
        assert model.tiles[q].empty()
        assert model.credit[q] == model.queue_entries
    assert bench.read(ADDR_PWR_STAT) & 0xF3 == 0x40


def test_power_down_sequence_timing():
    bench = idle_bench()
    bench.power_up_east()
    model = bench.m
    txn = model.rp_post(True, ADDR_PWR_CTRL, OFF_REQUEST)
    codes = []
    for _ in range(20):
        codes.append(model.east.state)
        check_table_outputs(model)
        bench.cycle()
    start = txn.done_edge - (bench.m.cycle - 20)
    assert codes[start:start + 13] == [4] + [5] * 8 + [6, 7, 8, 0]
    assert bench.read(ADDR_PWR_STAT) & 0x3 == 0x3


def test_drain_waits_for_a_waiting_entry():
    bench = idle_bench()
    bench.power_up_east()
    op = bench.op(SINGLE_CLASS + 3, src1=55, wake1=None)
    bench.send([op])
    bench.run(15)
    bench.write(ADDR_PWR_CTRL, OFF_REQUEST)
    bench.run(40)
    assert bench.m.east.state == power.DRAIN
    tag_cycle = bench.m.cycle
    op.wake = (tag_cycle, READY)
    bench.present_tag(tag_cycle, 55)
    seen = states_until(bench, power.OFF)
    assert power.STOP in seen
    bench.check()

    # Issue register at tag + 4; iss_valid_o falls at tag + 5; STOP two edges later; OFF at tag + 10
    assert bench.issued[0][0] == tag_cycle + 4
    assert bench.m.cycle == tag_cycle + 10


def test_power_down_under_full_traffic():
    bench = Bench()
    bench.bring_up()
    for index in range(30):
        bench.send(bench_lib.workload_group(bench, index))
    bench.run(20)

    # Rename stops east ops, then software asks for the power-down
    bench.groups.clear()
    for index in range(80):
        bench.send([bench.op(SINGLE_CLASS + q) for q in (0, 1, 4, 5)])
    bench.run(2)
    bench.m.rp_post(True, ADDR_PWR_CTRL, OFF_REQUEST)
    bench.run_until(lambda: bench.m.east.state == power.OFF)
    bench.run(100)
    assert not bench.groups
    assert bench.read(ADDR_ERR_STAT) == 0
    bench.check()


def test_east_op_caught_by_the_mask_waits_for_power_up():
    bench = Bench(rp_latency=0)
    bench.bring_up()
    bench.m.rp_post(True, ADDR_PWR_CTRL, OFF_REQUEST)
    bench.run(1)
    stuck = bench.op(SINGLE_CLASS + 6)
    behind = bench.op(SINGLE_CLASS + 0)
    bench.send([stuck, behind])
    bench.run_until(lambda: bench.m.east.state == power.OFF)
    bench.run(20)
    assert stuck.uid is not None
    assert not bench.events("entry")
    assert bench.read(ADDR_ERR_STAT) == 1 | ((SINGLE_CLASS + 6) << 8)

    # Nothing lost, order kept
    bench.power_up_east()
    bench.run(20)
    bench.check()


def snapshot_before(bench, code):
    """Bench one cycle before the first cycle of state code."""
    previous = copy.deepcopy(bench)
    for _ in range(200):
        bench.cycle()
        if bench.m.east.state == code:
            return previous
        previous = copy.deepcopy(bench)
    raise AssertionError("state not reached")


CHANGES = [
    # state entered, sw_off written on entry, states seen from entry
    (power.UP_CLK, 1, [1, 0, 0]),
    (power.UP_RST, 1, [2, 0, 0]),
    (power.UP_ISO, 1, [3, 3, 3, 4, 5]),
    (power.RUN, 1, [4, 5]),
    (power.DRAIN, 0, [5, 4, 4]),
    (power.STOP, 0, [6, 7, 8, 0, 1]),
    (power.CLAMP, 0, [7, 8, 0, 1]),
    (power.HOLD, 0, [8, 0, 1]),
    (power.OFF, 1, [0, 0, 0]),
]


@pytest.mark.parametrize("code, sw_off, expected", CHANGES, ids=[power.EAST_NAMES[c[0]] for c in CHANGES])
def test_request_change_in_each_state(code, sw_off, expected):
    bench = idle_bench()
    if code in (power.RUN, power.DRAIN, power.STOP, power.CLAMP, power.HOLD):
        bench.power_up_east()
        bench.m.rp_post(True, ADDR_PWR_CTRL, OFF_REQUEST)
    else:
        bench.m.rp_post(True, ADDR_PWR_CTRL, ON)
    if code == power.OFF:
        bench.power_up_east()
        bench.m.rp_post(True, ADDR_PWR_CTRL, OFF_REQUEST)
    if code == power.RUN:
        bench.m.rp_post(True, ADDR_PWR_CTRL, ON)
        bench.run_until(lambda: bench.m.east.state == power.DRAIN)
    bench = snapshot_before(bench, code)

    # Written at the edge that enters the state
    txn = bench.m.rp_post(True, ADDR_PWR_CTRL, ON | sw_off)
    seen = []
    for _ in range(len(expected)):
        bench.cycle()
        seen.append(bench.m.east.state)
        check_table_outputs(bench.m)
    assert txn.done_edge == bench.m.cycle - len(expected) + 1
    assert seen == expected


def test_west_queue_enable_clear_masks_drains_and_stops_only_that_queue():
    bench = Bench()
    bench.bring_up()
    model = bench.m
    for index in range(40):
        bench.send(bench_lib.workload_group(bench, index))
    bench.run(20)

    # Clear qen[1]; rename stops sending queue 1 ops
    model.rp_post(True, ADDR_PWR_CTRL, ON & ~(1 << 9))
    bench.groups.clear()
    for index in range(200):
        lanes = bench_lib.workload_group(bench, index)
        bench.send([None if op.op_class == SINGLE_CLASS + 1 else op for op in lanes])
    bench.run_until(lambda: model.west[1].state == power.W_STOP)
    assert bench.read(ADDR_PWR_STAT) >> 16 == 0xFF & ~(1 << 1)

    # Queue 1 frozen and empty, the other seven at full rate
    tile = model.tiles[1]
    frozen = (list(tile.e1_tag), tile.free, tile.stamp)
    start = model.cycle
    bench.run(40)
    assert (list(tile.e1_tag), tile.free, tile.stamp) == frozen
    rate = [0] * 8
    for cycle, q, _ in bench.issued:
        if cycle >= start + 10:
            rate[q] += 1
    assert rate[1] == 0
    assert all(rate[q] == 30 for q in range(8) if q != 1)
    for q in range(8):
        if q != 1:
            assert model.clk_en(q)
            assert not model.queue_mask(q)

    # A queue 1 op stalls dispatch with the error, then goes when qen returns
    bench.groups.clear()
    late = bench.op(SINGLE_CLASS + 1)
    bench.send([late])
    bench.run(20)
    assert late.uid is not None
    assert bench.read(ADDR_ERR_STAT) == 1 | ((SINGLE_CLASS + 1) << 8)
    written = bench.write(ADDR_PWR_CTRL, ON).done_edge
    bench.run_until(lambda: model.west[1].state == power.W_RUN)
    assert model.cycle == written + 1 + 3
    bench.run(20)
    bench.check()


def test_west_drain_cancelled_by_enable():
    bench = idle_bench()
    bench.m.rp_post(True, ADDR_PWR_CTRL, OFF_REQUEST & ~(1 << 8))
    bench.run_until(lambda: bench.m.west[0].state == power.W_DRAIN)
    bench.write(ADDR_PWR_CTRL, OFF_REQUEST)
    bench.run(1)
    assert bench.m.west[0].state == power.W_RUN
    assert bench.m.clk_en(0)


def test_east_outputs_read_zero_while_clamped():
    bench = idle_bench()
    model = bench.m
    model.set_east_supply(False)
    for q in EAST_QUEUES:
        model.tiles[q].iss_valid = True
        model.tiles[q].iss_op = (1 << 96) - 1
        model.tiles[q].free = 31
    out = model.outputs()
    for q in EAST_QUEUES:
        assert not out.iss_valid[q]
        assert out.iss_op[q] == 0
        assert model.free_clamped(q) == 0
    bench.run(5)
    assert all(model.credit[q] == 0 for q in EAST_QUEUES)

    # Shift passes the clamps: iso AND NOT scan_en
    shifted = model.outputs(scan_en=1)
    assert all(shifted.iss_valid[q] for q in EAST_QUEUES)


def test_supply_removed_only_while_off():
    bench = idle_bench()
    bench.power_up_east()
    with pytest.raises(ModelError):
        bench.m.set_east_supply(False)


def test_dr4_reset_while_east_off_keeps_the_clamps():
    bench = Bench(rp_latency=0)
    bench.bring_up()
    bench.write(ADDR_PWR_CTRL, OFF_REQUEST)
    bench.run_until(lambda: bench.m.east.off)
    bench.m.set_east_supply(False)

    def west_traffic(count):
        for _ in range(count):
            bench.send([bench.op(SINGLE_CLASS + q) for q in (0, 1, 4, 5)])

    west_traffic(20)
    bench.run(10)
    bench.rst_n = 0
    bench.run(3)
    bench.rst_n = 1
    bench.groups.clear()
    bench.single_classes()
    west_traffic(30)
    for _ in range(60):
        bench.cycle()
        out = bench.m.outputs()
        assert bench.m.east.state == power.OFF
        assert all(not out.iss_valid[q] and out.iss_op[q] == 0 for q in EAST_QUEUES)
    assert not any(event[2] in EAST_QUEUES for event in bench.events("entry"))

    # Supply back, power-up clears the east tiles
    bench.m.set_east_supply(True)
    bench.power_up_east()
    for q in EAST_QUEUES:
        assert bench.m.tiles[q].empty()
    bench.groups.clear()
    for index in range(20):
        bench.send(bench_lib.workload_group(bench, index))
    bench.run(40)
    assert {q for _, q, _ in bench.issued[-64:]} == set(range(8))


def drain_probe(offset, drain_min, inflight_line=True):
    """An east op committed around the power-down request."""
    bench = Bench(filler=False, rp_latency=0, drain_min=drain_min, inflight_line=inflight_line)
    bench.reset()
    bench.single_classes()
    bench.power_up_east()
    bench.send([bench.op(SINGLE_CLASS + 2)])
    bench.run(offset)
    bench.write(ADDR_PWR_CTRL, OFF_REQUEST)
    bench.run_until(lambda: bench.m.east.off)
    bench.check()


def test_drain_minimum_covers_the_write_to_free_count_gap():
    for offset in range(0, 14):
        drain_probe(offset, power.DRAIN_MIN)

    # Without the minimum a clock stops on a live entry
    failures = 0
    for offset in range(0, 14):
        try:
            drain_probe(offset, 1)
        except ModelError:
            failures += 1
    assert failures > 0


def drain_failures(drain_min, inflight_line=True):
    failures = 0
    for offset in range(0, 14):
        try:
            drain_probe(offset, drain_min, inflight_line)
        except ModelError:
            failures += 1
    return failures


def test_drain_condition_with_the_commit_line_is_exact():
    # The registered condition needs one cycle of DRAIN for the mask to show in D1
    assert drain_failures(2) == 0
    assert drain_failures(1) > 0

    # Without the delay line in inflight the write-to-free-count gap stops a clock on a live entry
    assert drain_failures(3, inflight_line=False) > 0


def test_random_queue_enable_toggling_under_traffic():
    rng = random.Random(9)
    bench = Bench(queue_entries=14)
    bench.bring_up()

    # Every class reaches queue 0, which stays enabled
    for op_class in range(16, 24):
        bench.write(ADDR_CLASS + op_class, 1 | rng.randrange(0, 256))
    for index in range(400):
        lanes = []
        for lane in range(8):
            if rng.random() < 0.6:
                wake = READY if rng.random() < 0.7 else bench.m.cycle + index + rng.randrange(0, 20)
                op = bench.op(rng.randrange(16, 24), src1=(index * 8 + lane) % 500, wake1=wake)
                if wake != READY:
                    bench.present_tag(wake, op.src[0])
                lanes.append(op)
            else:
                lanes.append(None)
        bench.send(lanes)
    stops = 0
    for _ in range(12):
        qen = 1 | (rng.randrange(0, 2) << 1) | (rng.randrange(0, 2) << 4) | (rng.randrange(0, 2) << 5)
        bench.m.rp_post(True, ADDR_PWR_CTRL, qen << 8)
        bench.run(rng.randrange(10, 60))
        stops += sum(1 for q in (1, 4, 5) if bench.m.west[q].state == power.W_STOP)
    bench.write(ADDR_PWR_CTRL, ON)
    bench.run(600)
    assert stops > 0
    assert not bench.groups
    bench.check()
