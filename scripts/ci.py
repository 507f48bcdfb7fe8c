#!/usr/bin/env python3
# ============================================================================
# ci.py
# Landing checks in order, one table, non-zero on a miss
# ============================================================================
import argparse
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
LOGS = ROOT / "build" / "ci"


def steps(threads):
    tile = "signoff/vagos_tile.toml"
    top = "signoff/vagos_disp.toml"
    bench = "lock,design,bench,coverage,mutants"
    make = f"make THREADS={threads}"
    return [
        ("model", "python3 -m pytest model -q -p no:cacheprovider"),
        ("budget_scripts", "python3 -m pytest scripts/budgets/tests -q -p no:cacheprovider"),
        ("handoff_scripts", "python3 -m pytest scripts/handoff/tests -q -p no:cacheprovider"),
        ("bench_tile", f"signoff run {tile} -j {threads} --only {bench} --out build/ci/signoff_tile_bench"),
        ("bench_top", f"signoff run {top} -j {threads} --only {bench} --out build/ci/signoff_top_bench"),
        ("figures", "python3 scripts/figures_check.py build/ci/signoff_top_bench/report.json"),
        ("flow_tile", f"{make} vagos_tile"),
        ("early_tile", f"signoff run {tile} -j {threads} --early build/vagos_tile/4_place.def --out build/ci/signoff_tile_early"),
        ("floorplan_tile", "python3 scripts/floorplan_check.py --level vagos_tile"),
        ("equiv_tile", f"{make} vagos_tile-equiv"),
        ("endpoints_tile", f"python3 scripts/endpoints.py --level vagos_tile --threads {threads}"),
        ("endpoints_bad", f"{make} endpoints-bad"),
        ("flow_top", f"{make} vagos_disp-ci"),
        ("early_top", f"signoff run {top} -j {threads} --early build/vagos_disp/4_place.def --out build/ci/signoff_top_early"),
        ("floorplan_top", "python3 scripts/floorplan_check.py --level vagos_disp"),
        ("equiv_top", f"{make} vagos_disp-equiv"),
        ("slack", "python3 scripts/slack_check.py"),
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--only", nargs="*", default=None)
    args = parser.parse_args()
    LOGS.mkdir(parents=True, exist_ok=True)

    rows = []
    for name, command in steps(args.threads):
        if args.only and name not in args.only:
            continue
        log = LOGS / f"{name}.log"
        start = time.time()
        with open(log, "w") as out:
            result = subprocess.run(command, shell=True, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT)
        seconds = time.time() - start
        verdict = "pass" if result.returncode == 0 else "FAIL"
        rows.append((name, verdict, seconds, log))
        tail = log.read_text(errors="replace").strip().splitlines()[-1:] or [""]
        print(f"{name:16s} {verdict:5s} {seconds:7.0f} s  {tail[0][:90]}", flush=True)

    passed = sum(1 for row in rows if row[1] == "pass")
    failed = len(rows) - passed
    for name, verdict, _, log in rows:
        if verdict != "pass":
            print(f"--- {name}: last lines of {log.relative_to(ROOT)}")
            print("\n".join(log.read_text(errors="replace").splitlines()[-25:]))
    print(f"ci: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
