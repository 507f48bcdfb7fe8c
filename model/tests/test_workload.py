# ============================================================================
# test_workload.py
# Peak workload: throughput, FIFO depth, latency figures
# ============================================================================
import pytest

import vagos_bench as bench_lib
from vagos_model import FIFO_GROUPS


@pytest.mark.parametrize("queue_entries", [14, 24, 28])
def test_eight_dispatches_and_issues_a_cycle(queue_entries):
    result = bench_lib.measure_workload(queue_entries)
    assert result["dispatch_per_cycle"] == 8.0
    assert result["issue_per_cycle"] == 8.0
    assert result["stall_cycles"] == 0
    assert result["tag_toggles_per_cycle"] == 80
    result["bench"].check(complete=False)


def test_chosen_fifo_depth_is_the_smallest_that_sustains():
    assert bench_lib.measure_workload(24, fifo_groups=FIFO_GROUPS)["stall_cycles"] == 0
    short = bench_lib.measure_workload(24, fifo_groups=FIFO_GROUPS - 1)
    assert short["stall_cycles"] > 0
    assert short["dispatch_per_cycle"] < 8.0


def test_slot_register_to_entry_written_is_six():
    result = bench_lib.measure_workload(24, cycles=120, window=(40, 100))
    assert set(result["slot_to_entry"]) == {6}
    assert set(result["transfer_to_issue"]) == {8}


def test_wakeup_to_select_is_one():
    _, cycles, _ = bench_lib.measure_wakeup()
    assert cycles == [1] * 8


def test_waiting_op_issues_four_edges_after_its_tag():
    bench, _, present = bench_lib.measure_wakeup()

    # Tag in cycle t - 1: E0 at edge t, E1 t + 1, grant t + 2, issue register t + 3
    issue_edges = {edge for _, edge, _, _, _ in bench.events("issue")}
    assert issue_edges == {present + 4}
    issue_cycles = {cycle for cycle, _, _ in bench.issued}
    assert issue_cycles == {present + 4}
