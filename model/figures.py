#!/usr/bin/env python3
# ============================================================================
# figures.py
# Model's expected FIGURE values for the peak workload
# ============================================================================
"""Expected FIGURE values of the testbench's workload run, from the model.

Workload: every queue receives one op a cycle (lane k to queue (k + n) mod 8
in group n, single-queue classes), ready at dispatch, all eight result tags
valid and toggling. Rates count the steady window after bring-up. Latencies
count core edges: slot_to_entry from the FIFO write (edge 0) to the entry
write, transfer_to_issue from the FIFO write to the issue register load
(iss_valid_o is high in the cycle that this edge starts). wakeup_to_select
comes from a second short run (one waiting op per queue, eight tags in one
cycle): E1 load edge to grant edge.
"""

import argparse
import sys

import vagos_bench as bench_lib
from vagos_model import FIFO_GROUPS, QUEUE_ENTRIES


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--queue-entries", type=int, default=QUEUE_ENTRIES)
    parser.add_argument("--fifo-groups", type=int, default=FIFO_GROUPS)
    parser.add_argument("--free-lag", type=int, default=0, choices=(0, 1))
    parser.add_argument("--cycles", type=int, default=300)
    args = parser.parse_args()

    window = (80, args.cycles - 20)
    run = bench_lib.measure_workload(args.queue_entries, fifo_groups=args.fifo_groups,
                                     free_lag=args.free_lag, cycles=args.cycles, window=window)
    _, wakeup, _ = bench_lib.measure_wakeup(args.queue_entries)

    # Name, value, format, limit text, pass
    rows = [
        ("dispatch_per_cycle", run["dispatch_per_cycle"], "{:.3f}", ">= 8.0", run["dispatch_per_cycle"] >= 8.0),
        ("issue_per_cycle", run["issue_per_cycle"], "{:.3f}", ">= 8.0", run["issue_per_cycle"] >= 8.0),
        ("slot_to_entry_cycles", max(run["slot_to_entry"]), "{}", "<= 7", max(run["slot_to_entry"]) <= 7),
        ("wakeup_to_select_cycles", max(wakeup), "{}", "== 1", max(wakeup) == 1 and min(wakeup) == 1),
        ("transfer_to_issue_cycles", max(run["transfer_to_issue"]), "{}", "-", None),
    ]

    print(f"model run: QUEUE_ENTRIES {args.queue_entries}, FIFO groups {args.fifo_groups}, "
          f"free-count lag {args.free_lag}, window cycles {window[0]} to {window[1]}, "
          f"stalled cycles {run['stall_cycles']}")
    print(f"{'':7}{'figure':<26}{'value':>8}  {'limit':<8}result")
    missed = 0
    for name, value, style, limit, ok in rows:
        result = "-" if ok is None else "pass" if ok else "MISS"
        if ok is False:
            missed += 1
        print(f"FIGURE {name:<26}{style.format(value):>8}  {limit:<8}{result}")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
