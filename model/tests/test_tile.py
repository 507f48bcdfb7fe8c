# ============================================================================
# test_tile.py
# Tile: allocation, age order, wakeup, select, free count
# ============================================================================
import pytest

import vagos_bench as bench_lib
import vagos_slot as slot_fields
from vagos_bench import READY, SINGLE_CLASS, Bench
from vagos_tile import Tile

IDLE = dict(res_valid=[False] * 8, res_tag=[0] * 8, rst_ni=True)


def write_pair(tile, edge, first, second):
    tile.step(edge, [first is not None, second is not None], [first or 0, second or 0], [first, second], **IDLE)


def test_allocation_lowest_and_highest_free_entry():
    tile = Tile(24, 0)
    waiting = slot_fields.make(src1=5)
    tile.t0_valid = [True, True]
    tile.t0_slot = [waiting, waiting]
    tile.step(1, [True, True], [waiting, waiting], [2, 3], **IDLE)
    assert [i for i in range(24) if tile.valid[i]] == [0, 23]
    tile.step(2, [False, False], [0, 0], [None, None], **IDLE)
    assert [i for i in range(24) if tile.valid[i]] == [0, 1, 22, 23]
    assert tile.free == 20

    # Port 0 is older than port 1 of the same cycle
    assert tile.age[0] < tile.age[23] < tile.age[1] < tile.age[22]


def test_free_count_follows_writes_and_grants():
    bench = Bench()
    bench.bring_up()
    tile = bench.m.tiles[4]
    for index in range(60):
        bench.send(bench_lib.workload_group(bench, index))
    for _ in range(90):
        bench.cycle()
        assert tile.free == tile.valid.count(False)


def test_dr3_two_dependents_of_one_tag_both_issue_once():
    bench = Bench(filler=False)
    bench.bring_up()
    first = bench.op(SINGLE_CLASS + 6, src1=90, wake1=None)
    second = bench.op(SINGLE_CLASS + 6, src2=90, wake2=None)
    third = bench.op(SINGLE_CLASS + 6, src1=90, src2=90, wake1=None, wake2=None)
    bench.send([first, second, third])
    bench.run(20)
    tag_cycle = bench.m.cycle
    for op in (first, second, third):
        op.wake = tuple(tag_cycle if wake is None else wake for wake in op.wake)
    bench.present_tag(tag_cycle, 90)
    bench.run(20)
    bench.check()

    # Oldest first, one a cycle; the tag is seen once, the ready bits hold
    order = [(cycle, slot_fields.get(data, "imm")) for cycle, q, data in bench.issued]
    assert order == [(tag_cycle + 4, first.ident), (tag_cycle + 5, second.ident), (tag_cycle + 6, third.ident)]


def test_oldest_ready_entry_goes_first():
    bench = Bench(filler=False)
    bench.bring_up()
    ops = [bench.op(SINGLE_CLASS + 1, src1=120 + k, wake1=None) for k in range(6)]
    for k in range(0, 6, 2):
        bench.send([ops[k], ops[k + 1]])
    bench.run(20)

    # Wake the youngest three first, then the rest together
    now = bench.m.cycle
    for k in (5, 4, 3):
        ops[k].wake = (now, READY)
        bench.present_tag(now, 120 + k)
    bench.run(2)
    for k in (0, 1, 2):
        ops[k].wake = (now + 2, READY)
        bench.present_tag(now + 2, 120 + k)
    bench.run(20)
    bench.check()
    order = [slot_fields.get(data, "imm") for _, _, data in bench.issued]
    assert order == [ops[k].ident for k in (3, 4, 0, 1, 2, 5)]


def test_issued_op_has_both_ready_bits_set():
    bench = Bench(filler=False)
    bench.bring_up()
    op = bench.op(SINGLE_CLASS + 7, src1=200, src2=201, wake1=None, wake2=None)
    bench.send([op])
    bench.run(15)
    now = bench.m.cycle
    op.wake = (now, now + 3)
    bench.present_tag(now, 200)
    bench.present_tag(now + 3, 201)
    bench.run(15)
    (_, q, data), = bench.issued
    assert q == 7
    assert slot_fields.get(data, "src1_rdy") == 1
    assert slot_fields.get(data, "src2_rdy") == 1
    bench.check()


@pytest.mark.parametrize("queue_entries", [14, 28])
def test_registered_free_count_one_edge_later_also_sustains(queue_entries):
    result = bench_lib.measure_workload(queue_entries, free_lag=1, cycles=160, window=(60, 150))
    assert result["dispatch_per_cycle"] == 8.0
    assert result["issue_per_cycle"] == 8.0
