# ============================================================================
# test_credits.py
# Credits, reserve, thresholds and rank
# ============================================================================
import pytest

from vagos_bench import READY, SINGLE_CLASS, Bench
from vagos_model import QUEUE_ENTRIES
from vagos_regs import ADDR_CLASS, ADDR_THRESH


def settled_bench(queue, waiting, tag=60, **options):
    bench = Bench(filler=False, rp_latency=0, **options)
    bench.reset()
    bench.single_classes()
    bench.power_up_east()
    for _ in range(waiting):
        bench.send([bench.op(SINGLE_CLASS + queue, src1=tag, wake1=None)])
    bench.run(waiting + 30)
    return bench


def release(bench, tag=60):
    now = bench.m.cycle
    for op in bench.ops.values():
        if op.wake[0] is None:
            op.wake = (now, READY)
    bench.present_tag(now, tag)
    bench.run(200)
    assert not bench.groups
    bench.check()


def test_credit_trace_of_one_op_has_no_gap():
    bench = settled_bench(5, 0)
    model = bench.m
    entries = model.queue_entries
    bench.send([bench.op(SINGLE_CLASS + 5)])
    trace = []
    for _ in range(14):
        bench.cycle()
        trace.append(model.credit[5])

    # FIFO write at trace[0]; commit at edge 4; grant at edge 7 reaches the credit at edge 9
    assert trace == [entries] * 4 + [entries - 1] * 5 + [entries] * 5


@pytest.mark.parametrize("free", [1, 2, 3])
def test_reserve_covers_single_op_groups_in_flight(free):
    bench = settled_bench(2, QUEUE_ENTRIES - free)
    for _ in range(3):
        bench.send([bench.op(SINGLE_CLASS + 2, src1=60, wake1=None), bench.op(SINGLE_CLASS + 4)])
    bench.run(40)
    assert bench.m.tiles[2].valid.count(True) == QUEUE_ENTRIES
    release(bench)


@pytest.mark.parametrize("gap", list(range(0, 10)))
def test_one_free_entry_with_a_second_op_at_every_distance(gap):
    bench = settled_bench(6, QUEUE_ENTRIES - 2)
    bench.send([bench.op(SINGLE_CLASS + 6, src1=60, wake1=None)])
    for _ in range(gap):
        bench.send([bench.op(SINGLE_CLASS + 0)])
    bench.send([bench.op(SINGLE_CLASS + 6, src1=60, wake1=None)])
    bench.run(40)
    assert bench.m.tiles[6].valid.count(True) == QUEUE_ENTRIES
    release(bench)


@pytest.mark.parametrize("threshold", [1, 5, 13])
def test_threshold_keeps_entries_free(threshold):
    bench = Bench(filler=False, rp_latency=0, queue_entries=14)
    bench.reset()
    bench.single_classes()
    bench.write(ADDR_THRESH + 1, threshold)
    for _ in range(16):
        bench.send([bench.op(SINGLE_CLASS + 1, src1=61, wake1=None)])
    bench.run(60)
    assert bench.m.tiles[1].valid.count(True) == 14 - threshold
    release(bench, 61)


def test_rank_most_credit_first_ties_to_lower_queue():
    bench = Bench(filler=False, rp_latency=0)
    bench.reset()
    bench.single_classes()
    bench.power_up_east()

    # Queues 3 and 6 emptiest, 3 wins the tie; then 6; then 0
    for q, count in enumerate((2, 4, 4, 0, 3, 4, 0, 3)):
        for _ in range(count):
            bench.send([bench.op(SINGLE_CLASS + q, src1=62, wake1=None)])
    bench.run(60)
    spread = [bench.op(40) for _ in range(6)]
    bench.write(ADDR_CLASS + 40, 0xFF)
    bench.send(spread)
    bench.run(20)
    queue = {event[5]: event[2] for event in bench.events("entry")}
    assert [queue[op.uid] for op in spread] == [3, 3, 6, 6, 0, 0]
    release(bench, 62)
