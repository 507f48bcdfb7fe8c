#!/usr/bin/env python3
# ============================================================================
# figures_check.py
# Bench FIGURE values against the reference model's
# ============================================================================
import json
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
NAMES = ["dispatch_per_cycle", "issue_per_cycle", "slot_to_entry_cycles", "wakeup_to_select_cycles"]


def model_figures():
    out = subprocess.run([sys.executable, "model/figures.py"], cwd=ROOT, capture_output=True, text=True)
    if out.returncode != 0:
        sys.exit(f"figures_check: the model misses a limit or failed\n{out.stdout}{out.stderr}")
    found = {}
    for line in out.stdout.splitlines():
        match = re.match(r"FIGURE (\S+)\s+(\S+)", line)
        if match:
            found[match.group(1)] = float(match.group(2))
    return found


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: figures_check.py REPORT.json")
    report = json.loads(pathlib.Path(sys.argv[1]).read_text())
    bench = report.get("figures", {})
    model = model_figures()

    missed = 0
    print(f"{'figure':<26}{'bench':>10}{'model':>10}  result")
    for name in NAMES:
        key = f"bench_{name}"
        if key not in bench or name not in model:
            print(f"{name:<26}{'-':>10}{'-':>10}  MISSING")
            missed += 1
            continue
        ok = abs(float(bench[key]) - model[name]) <= 1e-6
        missed += 0 if ok else 1
        print(f"{name:<26}{float(bench[key]):>10.3f}{model[name]:>10.3f}  {'pass' if ok else 'MISS'}")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
