#!/usr/bin/env python3
# ============================================================================
# bump_map.py
# Hand-off bump map: every bump's net, centre and pad size, from the grid's bump file
# ============================================================================
# bump_map.py BUMPS.toml GRID_REPORT OUT.csv
#   BUMPS.toml is the feed-point file that the grid stage (flow/vagos_disp/3_pdn.tcl) writes and
#   sign-off reads: for each net, the points on the M9 straps under each pad. Points of one net
#   within one pad footprint make one bump. The pad's row is the points' mean y. Under a pad the
#   straps run power, ground, power, ground at -6, -2, +2 and +6 um, so a power pad's points sit
#   2 um west of its centre and a ground pad's 2 um east; a lattice column holds as many power
#   as ground pads, and its centre is the mean of them all. GRID_REPORT (reports/3_pdn.bumps.rpt of
#   the same stage) gives the pad size and is the cross-check: every bump must match one of its
#   rows in net, centre and point count, and no row may be left over. Exit 1 on any difference.
import csv
import re
import sys
import tomllib

NETS = ("VDD", "VDD_SW", "VSS")
POWER = ("VDD", "VDD_SW")


def clusters(points, pad):
    """Points of one net grouped by pad footprint: each within one pad width of the group's first."""
    groups = []
    for layer, x, y in sorted(points, key=lambda p: (p[1], p[2])):
        if layer != "M9":
            sys.exit(f"bump_map: a feed point on {layer}, M9 expected")
        for group in groups:
            if abs(group[0][0] - x) < pad and abs(group[0][1] - y) < pad:
                group.append((x, y))
                break
        else:
            groups.append([(x, y)])
    return groups


def read_report(path):
    rows, pad = [], None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"# bump lattice ([\d.]+) um, pad ([\d.]+) um", line)
            if match:
                pad = float(match.group(2))
                continue
            fields = line.split()
            if len(fields) == 4 and fields[0] in NETS:
                rows.append((fields[0], float(fields[1]), float(fields[2]), int(fields[3])))
    if pad is None or not rows:
        sys.exit(f"bump_map: {path} has no lattice header or no bump rows")
    return pad, rows


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: bump_map.py BUMPS.toml GRID_REPORT OUT.csv")
    toml_path, report_path, out_path = sys.argv[1:]
    with open(toml_path, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    pad, report = read_report(report_path)

    # One bump a footprint: net, mean x of its points, row, points
    bumps = []
    for net in NETS:
        for group in clusters(sources.get(net, []), pad):
            xs = [x for x, _ in group]
            ys = [y for _, y in group]
            bumps.append({"net": net, "x_points": sum(xs) / len(xs), "y": sum(ys) / len(ys), "points": len(group)})

    # Columns: bumps whose points lie within a pad width; centre from equal power and ground counts
    columns = []
    for bump in sorted(bumps, key=lambda b: b["x_points"]):
        if columns and abs(columns[-1][0]["x_points"] - bump["x_points"]) < pad / 2:
            columns[-1].append(bump)
        else:
            columns.append([bump])
    for column in columns:
        power = sum(1 for b in column if b["net"] in POWER)
        if power != len(column) - power:
            sys.exit(f"bump_map: a column near x = {column[0]['x_points']:.3f} um has {power} power and "
                     f"{len(column) - power} ground pads; its centre can't be taken from the points")
        centre = sum(b["x_points"] for b in column) / len(column)
        for bump in column:
            bump["x"] = centre

    # Cross-check against the grid stage's own list
    missed = 0
    left = list(report)
    for bump in bumps:
        match = [row for row in left if row[0] == bump["net"] and abs(row[1] - bump["x"]) < 1e-3
                 and abs(row[2] - bump["y"]) < 1e-3 and row[3] == bump["points"]]
        if len(match) != 1:
            print(f"bump_map: MISS {bump['net']} at {bump['x']:.3f} {bump['y']:.3f} ({bump['points']} points) "
                  f"is not one row of {report_path}")
            missed += 1
        else:
            left.remove(match[0])
    for row in left:
        print(f"bump_map: MISS {row[0]} at {row[1]:.3f} {row[2]:.3f} in {report_path} has no feed points")
        missed += 1
    if missed:
        return 1

    bumps.sort(key=lambda b: (b["x"], b["y"]))
    with open(out_path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["bump", "net", "x_um", "y_um", "pad_um", "layer", "feed_points"])
        for index, bump in enumerate(bumps):
            writer.writerow([f"B{index:02d}", bump["net"], f"{bump['x']:.3f}", f"{bump['y']:.3f}", f"{pad:.3f}", "M9",
                             bump["points"]])
    counts = {net: sum(1 for b in bumps if b["net"] == net) for net in NETS}
    print(f"bump_map: {out_path}: {len(bumps)} bumps, " + ", ".join(f"{n} {c}" for n, c in counts.items()) +
          f", pad {pad:.1f} um; each matches {report_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
