#!/usr/bin/env python3
# ============================================================================
# endpoints.py
# Flow's SDC against sign-off's func SDC: every endpoint that func times is
# timed by the flow too, and the flow leaves none untimed (design review DR-6)
# ============================================================================
import argparse
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
TCL = ROOT / "flow" / "common" / "endpoints.tcl"
TILE_NETLIST = "build/vagos_tile/final.v"
TOP_NETLIST = "build/vagos_disp/final.v"
LEVELS = ("vagos_disp", "vagos_tile")


def netlists(level, tile, top):
    """Netlists of one level, tile first; the top is linked flat with its tiles."""
    return [tile] if level == "vagos_tile" else [tile, top]


def endpoints(level, sdcs, out, threads, files):
    """{endpoint: timed} of one sta session; any failure of the session is an error."""
    env = dict(os.environ, LEVEL=level, SDC=" ".join(sdcs), OUT=str(out),
               NETLISTS=" ".join(str(ROOT / n) for n in files), THREADS=str(threads))
    log = out.with_suffix(".log")
    with open(log, "w") as channel:
        result = subprocess.run(["sta", "-no_splash", "-exit", str(TCL)], cwd=ROOT, env=env,
                                stdout=channel, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not out.is_file():
        raise RuntimeError(f"sta session failed (exit {result.returncode}), see {log}")
    rows = {}
    for number, line in enumerate(out.read_text().splitlines(), 1):
        words = line.split("\t")
        if len(words) != 2 or words[1] not in ("0", "1"):
            raise RuntimeError(f"{out}:{number}: unparsed line {line!r}")
        rows[words[0]] = words[1] == "1"
    if not rows:
        raise RuntimeError(f"{out}: no endpoints")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=LEVELS)
    # Other netlists than the build's, for a check on another layout of either level
    parser.add_argument("--tile-netlist", default=TILE_NETLIST, help="tile netlist, read at both levels")
    parser.add_argument("--top-netlist", default=TOP_NETLIST, help="top netlist, read at level vagos_disp")
    parser.add_argument("--extra-flow-sdc", nargs="*", default=[],
                        help="SDC read after the flow's, for the bad-input run")
    parser.add_argument("--out", default=None)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    out = pathlib.Path(args.out or ROOT / "build" / "endpoints" / args.level)
    out.mkdir(parents=True, exist_ok=True)
    files = netlists(args.level, args.tile_netlist, args.top_netlist)
    for path in files:
        if not (ROOT / path).is_file():
            raise RuntimeError(f"missing netlist {path}")
    func_sdc = [f"constraints/{args.level}.func.sdc"]
    flow_sdc = [f"constraints/{args.level}.flow.sdc"] + args.extra_flow_sdc

    func = endpoints(args.level, func_sdc, out / "func.tsv", args.threads, files)
    flow = endpoints(args.level, flow_sdc, out / "flow.tsv", args.threads, files)

    lost = sorted(name for name, timed in func.items() if timed and not flow.get(name, False))
    untimed = sorted(name for name, timed in flow.items() if not timed)
    print(f"endpoints: {args.level}, register data pins and outputs, slow corner, netlists only")
    print(f"netlists: {' '.join(files)}")
    print(f"{'session':6s} {'endpoints':>10s} {'timed':>10s}  constraints")
    for name, rows, sdcs in (("func", func, func_sdc), ("flow", flow, flow_sdc)):
        print(f"{name:6s} {len(rows):10d} {sum(rows.values()):10d}  {' '.join(sdcs)}")
    print()
    print(f"{'figure':44s} {'value':>6s} {'limit':>6s} status")
    rows = [("func-timed endpoints the flow leaves untimed", len(lost)),
            ("endpoints the flow leaves untimed", len(untimed))]
    failed = False
    for figure, value in rows:
        status = "pass" if value == 0 else "FAIL"
        failed |= value != 0
        print(f"{figure:44s} {value:6d} {0:6d} {status}")
    for name in lost[:10]:
        print(f"  lost: {name}")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except RuntimeError as error:
        print(f"endpoints: cannot run: {error}")
        print("FAIL")
        sys.exit(2)
