#!/usr/bin/env python3
# ============================================================================
# figures.py
# The integration notes' figures, printed as reStructuredText tables from the hand-off files
# ============================================================================
# figures.py HANDOFF_DIR BUILD
#   Every figure that vagos-disp Integration Notes quotes from the hand-off comes from here: clock
#   insertion and budget references (clock_insertion.tsv, clock_reference.tsv), bumps
#   (vagos_disp_bumps.csv, tiles.tsv), port budgets by mode (the chip SDCs), the power-down runs
#   and the read-back results (handoff.tsv). Rerun after make handoff on a new build and paste.
import csv
import pathlib
import re
import sys


def grid(header, rows):
    """A reStructuredText grid table."""
    widths = [max(len(str(c)) for c in column) for column in zip(header, *rows)]
    line = lambda char: "+" + "+".join(char * (w + 2) for w in widths) + "+"
    text = lambda cells: "| " + " | ".join(str(c).ljust(w) for c, w in zip(cells, widths)) + " |"
    out = [line("-"), text(header), line("=")]
    for row in rows:
        out += [text(row), line("-")]
    return "\n".join("   " + l for l in out)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: figures.py HANDOFF_DIR BUILD")
    folder, build = pathlib.Path(sys.argv[1]), sys.argv[2]
    print(f"Figures of {build}\n")

    tiles = list(csv.DictReader(open(folder / "tiles.tsv"), delimiter="\t"))
    die = next(t for t in tiles if t["name"] == "die")
    print(f"die {float(die['x1_um']):.3f} x {float(die['y1_um']):.3f} um\n")

    bumps = list(csv.DictReader(open(folder / "vagos_disp_bumps.csv")))
    xs = sorted({float(b["x_um"]) for b in bumps})
    ys = sorted({float(b["y_um"]) for b in bumps})
    print(f"bumps {len(bumps)}: {len(xs)} columns x = {xs[0]} to {xs[-1]} um, {len(ys)} rows y = {ys[0]} to {ys[-1]} um, "
          f"pad {bumps[0]['pad_um']} um, feed points a bump {sorted({b['feed_points'] for b in bumps})}\n")
    rows = []
    for net in ("VDD", "VDD_SW", "VSS"):
        mine = [b for b in bumps if b["net"] == net]
        rows.append((net, len(mine), ", ".join(f"{b['bump']} ({float(b['x_um']):.1f}, {float(b['y_um']):.1f})" for b in mine)))
    print(grid(("Net", "Pads", "Bump (x, y um)"), rows) + "\n")

    insertion = list(csv.DictReader(open(folder / "clock_insertion.tsv"), delimiter="\t"))
    rows = [(r["clock"], r["corner"], r["registers"], r["mean_ps"], f"{r['min_ps']} to {r['max_ps']}", r["skew_ps"],
             r["insertion_ps"]) for r in insertion if r["group"] == "all"]
    print(grid(("Clock", "Corner", "Registers", "Mean (ps)", "Range (ps)", "Skew (ps)", "Latest (ps)"), rows) + "\n")

    reference = list(csv.DictReader(open(folder / "clock_reference.tsv"), delimiter="\t"))
    rows = [(r["clock"], r["corner"], r["top_mean_ps"], r["reference_ps"], r["offset_ps"]) for r in reference]
    print(grid(("Clock", "Corner", "Top mean (ps)", "Reference (ps)", "Offset (ps)"), rows))
    print("reference registers: " + ", ".join(sorted({f"{r['clock']} {r['reference_pin']}" for r in reference})) + "\n")

    # Budgets by mode, from the chip SDCs
    pattern = re.compile(r"^set_(input|output)_delay\s+-clock (\w+) .*?-(max|min) (\S+)\s+(?:-add_delay\s+)?"
                         r"\[get_ports (?:\{([^}]*)\}|([^\]\s]+))\]")
    for mode in ("func", "func_swoff", "shift"):
        budgets = {}
        for line in open(folder / f"vagos_disp.{mode}.sdc"):
            match = pattern.match(line.strip())
            if match:
                direction, clock, side, value, braced, bare = match.groups()
                key = ((braced or bare).strip(), direction, clock)
                budgets.setdefault(key, {})[side] = value
        rows = [(ports, "in" if d == "input" else "out", clock, f"{v.get('min', '-')} / {v.get('max', '-')}")
                for (ports, d, clock), v in budgets.items()]
        print(f"mode {mode}")
        print(grid(("Ports", "Dir", "Clock", "Min / max (ps)"), rows) + "\n")

    for log in ("power_off.log", "power_off_defeated.log"):
        text = (folder / log).read_text()
        verdict = re.findall(r"^power-off run (PASSED|FAILED)", text, re.M)
        table = re.search(r"^phase .*?^always-on.*?$", text, re.M | re.S)
        print(f"{log}: {verdict}")
        if table:
            print(table.group(0))
        time = (folder / log.replace(".log", ".time")).read_text().strip()
        print(time + "\n")

    print(open(folder / "handoff.tsv").read())
    return 0


if __name__ == "__main__":
    sys.exit(main())
