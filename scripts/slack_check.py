#!/usr/bin/env python3
# ============================================================================
# slack_check.py
# Flow's last timing report against the pending list
# ============================================================================
"""For each level, reads the timing report of the last stage that the flow
reached, takes the worst setup and hold slack, and fails on a negative one
that signoff/pending does not list as LEVEL:slack."""
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
STAGES = ["8_eco", "7_final", "6_route", "6_grt", "5_cts", "4_place"]
LEVELS = ["vagos_tile", "vagos_disp"]


def pending_keys():
    path = ROOT / "signoff" / "pending"
    if not path.exists():
        return set()
    keys = set()
    for line in path.read_text().splitlines():
        if line.strip() and not line.lstrip().startswith("#"):
            keys.add(line.split()[0])
    return keys


def worst(report):
    setup, hold = [], []
    text = report.read_text()
    for block in re.split(r"\n(?=Startpoint:)", text):
        kind = re.search(r"Path Type: (max|min)", block)
        slack = re.search(r"(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)", block)
        if kind and slack:
            (setup if kind.group(1) == "max" else hold).append(float(slack.group(1)))
    if not setup:
        sys.exit(f"slack_check: no setup path in {report.relative_to(ROOT)}")
    return min(setup), (min(hold) if hold else None)


def main():
    pending = pending_keys()
    missed = 0
    print(f"{'level':<12}{'report':<28}{'setup ps':>10}{'hold ps':>10}  result")
    for level in LEVELS:
        reports = ROOT / "build" / level / "reports"
        # The newest report of the stages reached; an ECO report older than the final one is stale
        found = sorted((reports / f"{stage}.timing.rpt" for stage in STAGES if (reports / f"{stage}.timing.rpt").exists()),
                       key=lambda path: path.stat().st_mtime, reverse=True)
        if not found:
            print(f"{level:<12}{'-':<28}{'-':>10}{'-':>10}  MISSING")
            missed += 1
            continue
        setup, hold = worst(found[0])
        negative = setup < 0 or (hold is not None and hold < 0)
        listed = f"{level}:slack" in pending
        result = "pass" if not negative else ("listed" if listed else "MISS")
        missed += 1 if result == "MISS" else 0
        hold_text = "-" if hold is None else f"{hold:.1f}"
        print(f"{level:<12}{found[0].name:<28}{setup:>10.1f}{hold_text:>10}  {result}")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
