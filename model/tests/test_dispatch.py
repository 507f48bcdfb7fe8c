# ============================================================================
# test_dispatch.py
# FIFO, matcher cut, credits, ready bits, reset
# ============================================================================
import random

import pytest

import vagos_bench as bench_lib
from vagos_bench import READY, SINGLE_CLASS, Bench
from vagos_model import FIFO_GROUPS
from vagos_regs import ADDR_CLASS, ADDR_ERR_STAT, ADDR_PWR_STAT, ADDR_THRESH
from vagos_tile import ModelError


def test_dr1_three_lanes_to_one_queue_every_cycle():
    bench = Bench()
    bench.bring_up()
    for index in range(80):
        lanes = [bench.op(SINGLE_CLASS + 0) for _ in range(3)]
        lanes += [bench.op(SINGLE_CLASS + 1 + (lane + index) % 7) for lane in range(5)]
        bench.send(lanes)
    bench.run(500)
    assert not bench.groups
    assert len(bench.accepted) == 640
    cuts = [event for event in bench.events("commit")]
    assert len(cuts) == 640
    bench.check()

    # Whole-group stall: all eight bits alike
    out = bench.m.outputs()
    assert len(set(out.disp_stall)) == 1


def test_dr1_partial_group_rematched_behind_head():
    bench = Bench()
    bench.bring_up()
    first = [bench.op(SINGLE_CLASS + 0) for _ in range(3)] + [bench.op(SINGLE_CLASS + 4)]
    second = [bench.op(SINGLE_CLASS + 0), bench.op(SINGLE_CLASS + 5)]
    bench.send(first)
    bench.send(second)
    bench.run(30)
    bench.check()

    # Lane 2 finds no port: it and lane 3 wait for the rematch, four edges later
    accept = {event[2]: event[1] for event in bench.events("accept")}
    entry = {event[5]: event[1] for event in bench.events("entry")}
    lag = [entry[op.uid] - accept[op.uid] for op in first]
    assert lag == [6, 6, 10, 10]
    assert entry[second[0].uid] == entry[first[2].uid] + 1


def fill_queue(bench, queue, count, tag):
    for _ in range(count):
        bench.send([bench.op(SINGLE_CLASS + queue, src1=tag, wake1=None)])
    bench.run(count + 40)
    return bench.m.tiles[queue].valid.count(True)


@pytest.mark.parametrize("queue_entries", [14, 24, 28])
def test_dr2_one_free_entry_never_overfilled(queue_entries):
    bench = Bench(queue_entries=queue_entries)
    bench.bring_up()
    assert fill_queue(bench, 0, queue_entries - 1, 40) == queue_entries - 1

    # Pairs of single-queue ops for three cycles
    pairs = []
    for _ in range(3):
        pair = [bench.op(SINGLE_CLASS + 0, src1=41, wake1=None), bench.op(SINGLE_CLASS + 0, src1=41, wake1=None)]
        pairs.append(pair)
        bench.send(pair)
    bench.run(60)
    tile = bench.m.tiles[0]
    assert tile.valid.count(True) == queue_entries
    assert bench.m.credit[0] == 0
    writes = [event for event in bench.events("entry") if event[2] == 0]
    assert len(writes) == queue_entries

    # Release every waiting op
    now = bench.m.cycle
    for op in bench.ops.values():
        if op.wake[0] is None:
            op.wake = (now, READY)
    bench.present_tag(now, 40)
    bench.present_tag(now, 41)
    bench.run(120)
    assert not bench.groups
    bench.check()


def test_dr2_both_ports_on_one_entry_is_caught():
    bench = Bench()
    bench.bring_up()
    tile = bench.m.tiles[0]
    tile.valid = [True] * (tile.entries - 1) + [False]
    tile.t0_valid = [True, True]
    with pytest.raises(ModelError):
        bench.run(1)


def test_threshold_31_sets_the_error_and_stalls():
    bench = Bench()
    bench.bring_up()
    bench.write(ADDR_THRESH + 3, 31)
    lanes = [bench.op(SINGLE_CLASS + 1), bench.op(SINGLE_CLASS + 3), bench.op(SINGLE_CLASS + 2)]
    blocked = lanes[1]
    bench.send(lanes)
    bench.run(40)
    status = bench.read(ADDR_ERR_STAT)
    assert status & 1 == 1
    assert (status >> 8) & 0x3F == SINGLE_CLASS + 3
    assert blocked.uid is not None
    assert blocked.uid not in {event[2] for event in bench.events("commit")}
    assert len(bench.events("entry")) == 1

    # Threshold back, the op goes, the error clears by write-1
    bench.write(ADDR_THRESH + 3, 0)
    bench.run(20)
    bench.check()
    bench.write(ADDR_ERR_STAT, 1)
    assert bench.read(ADDR_ERR_STAT) & 1 == 0


def test_threshold_at_queue_entries_is_unreachable_below_is_not():
    bench = Bench(queue_entries=14)
    bench.bring_up()
    bench.write(ADDR_THRESH + 5, 13)
    bench.send([bench.op(SINGLE_CLASS + 5)])
    bench.run(30)
    assert bench.read(ADDR_ERR_STAT) == 0
    bench.check()
    bench.write(ADDR_THRESH + 5, 14)
    bench.send([bench.op(SINGLE_CLASS + 5)])
    bench.run(30)
    assert bench.read(ADDR_ERR_STAT) & 1


def test_class_with_no_queue_sets_the_error():
    bench = Bench()
    bench.bring_up()
    bench.write(ADDR_CLASS + 40, 0)
    bench.send([bench.op(40)])
    bench.run(30)
    assert bench.read(ADDR_ERR_STAT) == 1 | (40 << 8)


def probe(bench, delay, caught_by_rule=True):
    """An op whose source tag is presented delay cycles after its transfer cycle."""
    tag = 300 + delay + 10
    op = bench.op(SINGLE_CLASS + (delay % 8), src1=tag, wake1=None)
    transfer = bench.m.cycle
    assert not bench.m.stall
    bench.present_tag(transfer + delay, tag)
    bench.send([op])
    bench.run(1)
    assert op.accept_cycle == transfer
    if caught_by_rule:
        op.wake = (transfer + delay, READY)
    return op


@pytest.mark.parametrize("delay", list(range(0, 12)))
def test_tag_from_the_transfer_cycle_on_is_caught(delay):
    bench = Bench(filler=False)
    bench.bring_up()
    op = probe(bench, delay)
    bench.run(30)
    bench.check()
    assert any(bench_lib.slot_fields.get(data, "imm") == op.ident for _, _, data in bench.issued)


@pytest.mark.parametrize("delay", list(range(0, 14)))
def test_tag_caught_when_the_op_is_cut_once(delay):
    bench = Bench(filler=False)
    bench.bring_up()

    # Lane 2 finds no port of queue 0 at its first match and commits at D4 edge 8
    tag = 330 + delay
    lanes = [bench.op(SINGLE_CLASS + 0), bench.op(SINGLE_CLASS + 0),
             bench.op(SINGLE_CLASS + 0, src1=tag, wake1=None)]
    transfer = bench.m.cycle
    bench.present_tag(transfer + delay, tag)
    bench.send(lanes)
    bench.run(1)
    assert lanes[2].accept_cycle == transfer
    lanes[2].wake = (transfer + delay, READY)
    bench.run(30)
    bench.check()
    commit = {event[2]: event[1] for event in bench.events("commit")}
    accept = {event[2]: event[1] for event in bench.events("accept")}
    assert commit[lanes[2].uid] - accept[lanes[2].uid] == 8


def test_fifo_skips_its_compare_in_the_cycle_after_the_write():
    bench = Bench(filler=False)
    bench.bring_up()
    model = bench.m

    # The late tags of that cycle were presented two cycles before the transfer cycle
    op = bench.op(SINGLE_CLASS + 3, src1=410, wake1=None)
    bench.present_tag(model.cycle, 410)
    bench.run(2)
    bench.send([op])
    bench.run(1)
    assert model.fresh == model.tail - 1
    assert 410 in {model.late_tag[k] for k in range(8) if model.late_valid[k]}
    bench.run(1)
    group = model.fifo[(model.tail - 1) % model.fifo_groups]
    assert bench_lib.slot_fields.get(group.slot[0], "src1_rdy") == 0
    bench.run(30)
    assert op.ident not in {bench_lib.slot_fields.get(data, "imm") for _, _, data in bench.issued}


def test_group_without_valid_lanes_counts_in_the_fifo():
    bench = Bench(filler=False)
    bench.bring_up()
    model = bench.m

    # One blocked op, then idle cycles: a group is written at every edge with the stall at 0
    bench.write(ADDR_THRESH + 0, 31)
    bench.send([bench.op(SINGLE_CLASS + 0)])
    bench.run(1)
    transfer_edge = model.cycle
    stall = []
    for _ in range(8):
        stall.append((model.cycle - transfer_edge, model.stall, model.occupancy()))
        bench.cycle()
    assert [entry[1] for entry in stall] == [False] * 5 + [True] * 3
    assert stall[5][2] == FIFO_GROUPS


def test_tag_window_edges():
    bench = Bench(filler=False)
    bench.bring_up()

    # One cycle before transfer: the FIFO's first snoop still sees it
    early = bench.op(SINGLE_CLASS + 1, src1=401, wake1=None)
    bench.present_tag(bench.m.cycle, 401)
    bench.run(1)
    bench.send([early])
    bench.run(1)

    # Two cycles before: the rename's to cover; the block misses it
    late = bench.op(SINGLE_CLASS + 2, src1=402, wake1=None)
    bench.present_tag(bench.m.cycle, 402)
    bench.run(2)
    bench.send([late])
    bench.run(30)
    issued = {bench_lib.slot_fields.get(data, "imm") for _, _, data in bench.issued}
    assert early.ident in issued
    assert late.ident not in issued


def test_tag_in_the_cycle_a_stalled_slot_transfers():
    bench = Bench(filler=False)
    bench.bring_up()

    # Block the head with an unreachable op until the FIFO stalls
    bench.write(ADDR_THRESH + 0, 31)
    bench.send([bench.op(SINGLE_CLASS + 0)])
    for _ in range(FIFO_GROUPS - 1):
        bench.send([bench.op(SINGLE_CLASS + 1)])
    probe_op = bench.op(SINGLE_CLASS + 1, src1=77, wake1=None)
    bench.send([probe_op])
    bench.run_until(lambda: bench.m.stall and len(bench.groups) == 1)

    # Held slot: tags during the stall are the rename's (ready bit refreshed)
    held_tag_cycle = bench.m.cycle
    bench.present_tag(held_tag_cycle, 78)
    probe_op.src = (77, 78)
    probe_op.wake = (None, held_tag_cycle)

    bench.m.rp_post(True, ADDR_THRESH + 0, 0)
    for _ in range(200):
        if bench.groups and not bench.m.stall:
            probe_op.wake = (bench.m.cycle, held_tag_cycle)
            bench.present_tag(bench.m.cycle, 77)
            bench.cycle()
            break
        bench.cycle()
    assert probe_op.accept_cycle == probe_op.wake[0]
    assert held_tag_cycle < probe_op.accept_cycle
    bench.run(40)
    bench.check()


def test_stall_is_one_through_reset_and_falls_four_cycles_after_release():
    bench = Bench(filler=False)
    bench.send([bench.op(SINGLE_CLASS + 0)])
    bench.rst_n = 0
    bench.run(6)
    release = bench.m.cycle
    bench.rst_n = 1
    bench.run(8)
    stall = {cycle: value for cycle, value, _ in bench.history}
    assert all(stall[cycle] for cycle in range(0, release + 4))
    assert not stall[release + 4]
    assert bench.accepted[0][0] == release + 4


def reset_in_traffic():
    bench = Bench(filler=False)
    bench.bring_up()
    for _ in range(10):
        bench.send([bench.op(SINGLE_CLASS + 0)])
    bench.run(2)
    start = bench.m.cycle
    bench.rst_n = 0
    internal = []
    for _ in range(5):
        internal.append((bench.m.cycle - start, bench.m.rst_s2, bench.m.stall))
        bench.cycle()
    return bench, start, internal


def test_stall_rises_three_cycles_after_rst_n_falls():
    bench, start, internal = reset_in_traffic()

    # rst_n low in cycle 0; internal reset asserted from cycle 2; stall 1 from cycle 3
    assert internal == [(0, 1, False), (1, 1, False), (2, 0, False), (3, 0, True), (4, 0, True)]

    # The transfer at A3 enters the working FIFO, whose reset at A4 discards it
    assert bench.dropped == []
    last = bench.accepted[-1][2]
    assert last.accept_cycle == start + 2
    assert last.uid not in {event[5] for event in bench.events("entry")}
    assert bench.m.occupancy() == 0


def test_no_transfer_while_the_fifo_is_in_reset():
    bench = Bench(filler=False)
    bench.bring_up()
    for _ in range(40):
        bench.send([bench.op(SINGLE_CLASS + 1)])
    bench.run(3)
    start = bench.m.cycle
    trace = []
    for cycle in range(24):
        bench.rst_n = 0 if cycle < 6 else 1
        trace.append((bench.m.rst_s2, bench.m.pipe_rst_n, bench.m.stall))
        bench.cycle()

    # A1 ends cycle 0 and R1 ends cycle 6: stall 1 after A3 up to R4, first transfer sampled at R5
    assert [stall for _, _, stall in trace] == [False] * 3 + [True] * 7 + [False] * 14
    assert all(stall for _, pipe_rst_n, stall in trace if not pipe_rst_n)
    assert [pipe_rst_n for _, pipe_rst_n, _ in trace].index(0) == 3
    assert not bench.dropped
    accepted = sorted({cycle - start for cycle, _, _ in bench.accepted if cycle >= start})
    assert accepted[:4] == [0, 1, 2, 10]


@pytest.mark.xfail(strict=True, reason="listed miss: disp_stall_o is 0 in the cycle between A2 and A3, "
                   "in which the synchronised core reset (rst_s2) is already low; the FIFO's own reset "
                   "follows one edge later, so nothing is dropped, but this test checks rst_s2")
def test_no_handshake_while_internal_reset_is_asserted():
    bench, _, internal = reset_in_traffic()
    assert all(stall for _, reset_n, stall in internal if not reset_n)
    assert not bench.dropped


def test_issue_ports_through_reset_entry():
    bench = Bench()
    bench.bring_up()
    for index in range(60):
        bench.send(bench_lib.workload_group(bench, index))
    bench.run(30)
    bench.rst_n = 0
    trace = []
    for _ in range(6):
        trace.append(bench.m.outputs().iss_valid)
        bench.cycle()

    # West queues: the op issued up to A3 shows after A3, zero from A4; east queues clamped from A3
    west = [all(valid[q] for q in (0, 1, 4, 5)) for valid in trace]
    east = [any(valid[q] for q in (2, 3, 6, 7)) for valid in trace]
    assert west == [True] * 4 + [False] * 2
    assert east == [True] * 3 + [False] * 3
    assert not bench.m.tile_rst_n[0]


def test_register_access_held_across_reset_is_served_after():
    bench = Bench(filler=False)
    bench.rst_n = 0
    txn = bench.m.rp_post(True, ADDR_THRESH + 1, 9)
    bench.run(20)
    assert not txn.done
    release = bench.m.cycle
    bench.rst_n = 1
    bench.run_until(lambda: txn.done)
    # Same edge as the stall's fall: out of reset one edge after release
    assert txn.done_edge == release + 4
    assert bench.read(ADDR_THRESH + 1) == 9


def test_reset_in_mid_traffic():
    bench = Bench()
    bench.bring_up()
    for index in range(40):
        bench.send(bench_lib.workload_group(bench, index))
    bench.run(25)
    bench.groups.clear()
    bench.rst_n = 0
    bench.run(3)
    bench.rst_n = 1
    bench.run(3)

    # Everything in flight is gone, east tiles off again
    model = bench.m
    assert model.occupancy() == 0
    assert all(model.outputs().disp_stall)
    bench.run(10)
    assert not any(model.outputs().iss_valid)
    assert bench.read(ADDR_PWR_STAT) & 0xF3 == 0x03

    # Traffic after reset is whole
    before = len(bench.accepted)
    bench.single_classes()
    bench.power_up_east()
    bench.issued = []
    for index in range(30):
        bench.send(bench_lib.workload_group(bench, index))
    bench.run(60)
    after = [op for _, _, op in bench.accepted[before:]]
    assert len(after) == 240
    issued = {bench_lib.slot_fields.get(data, "imm") for _, _, data in bench.issued}
    assert issued == {op.ident for op in after}


def test_random_traffic_scoreboard():
    rng = random.Random(5)
    bench = Bench(queue_entries=14, filler=True)
    bench.bring_up()
    for op_class in range(16, 32):
        bench.write(ADDR_CLASS + op_class, rng.randrange(1, 256))
    for q in range(8):
        bench.write(ADDR_THRESH + q, rng.choice((0, 0, 1, 3, 8)))
    start = bench.m.cycle
    for index in range(220):
        lanes = []
        for lane in range(8):
            if rng.random() < 0.75:
                wake = READY if rng.random() < 0.5 else start + index + rng.randrange(0, 30)
                lanes.append(bench.op(rng.randrange(16, 32), src1=(index * 8 + lane) % 500, wake1=wake,
                                      src2=((index * 8 + lane) * 7 + 3) % 500))
            else:
                lanes.append(None)
        bench.send(lanes)
        for op in lanes:
            if op is not None and op.wake[0] != READY:
                bench.present_tag(op.wake[0], op.src[0])
    bench.run(900)
    assert not bench.groups
    bench.check()
