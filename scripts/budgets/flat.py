#!/usr/bin/env python3
# ============================================================================
# flat.py
# Flat setup, hold and tile boundary slack
# ============================================================================
import argparse
import csv
import pathlib

from common import MISSED, PASS, TILES, InputError, build, need, number, read_flat, run, table

SESSIONS = tuple(f"{mode}/{corner}" for mode in ("func", "func_swoff", "shift") for corner in ("SS", "TT", "FF"))


# The column furthest from the credit registers
FAR_COLUMN = ("u_tile3", "u_tile7")

# Tiles with no path across their edge by the mode's case analysis: the east tiles' clocks stop in
# func_swoff. In shift every tile is timed across its edge by its chain links.
UNTIMED = {"func_swoff": ("u_tile2", "u_tile3", "u_tile6", "u_tile7")}

# Free counts with no path by the mode's case analysis: the east clocks stop in func_swoff. In shift
# the kit's scan flops keep their D arcs with SE held, so the free counts are timed there too.
FREE_UNTIMED = {"func_swoff": ("u_tile2", "u_tile3", "u_tile6", "u_tile7")}


def boundary(path, mode):
    """{(tile, direction, check): (slack_ps, startpoint, endpoint)}; None where the mode times none"""
    found = {}
    with need(path).open() as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["slack_ps"] == "none":
                if row["tile"] not in UNTIMED.get(mode, ()):
                    raise InputError(f"{path}: no {row['check']} path {row['direction']} of {row['tile']}")
                found[(row["tile"], row["direction"], row["check"])] = None
                continue
            try:
                found[(row["tile"], row["direction"], row["check"])] = (float(row["slack_ps"]), row["startpoint"],
                                                                         row["endpoint"])
            except (KeyError, ValueError):
                raise InputError(f"unparsed line in {path}: {row}")
    missing = [f"{tile} {direction} {check}" for tile in TILES for direction in ("in", "out")
               for check in ("setup", "hold") if (tile, direction, check) not in found]
    if missing:
        raise InputError(f"{path}: no row for {', '.join(missing[:4])}")
    return found


def free_counts(path, mode):
    """[(tile, check, slack_ps or None, where)] for the far column's free counts (DR-11)"""
    rows = []
    with need(path).open() as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row.get("tile") not in FAR_COLUMN:
                continue
            if row["slack_ps"] == "none":
                if row["tile"] not in FREE_UNTIMED.get(mode, ()):
                    raise InputError(f"{path}: no {row['check']} path from the free count of {row['tile']}")
                rows.append((row["tile"], row["check"], None, "no path in this mode"))
                continue
            try:
                rows.append((row["tile"], row["check"], float(row["slack_ps"]), f"{row['startpoint']} -> {row['endpoint']}"))
            except (KeyError, ValueError):
                raise InputError(f"unparsed line in {path}: {row}")
    if len(rows) != 2 * len(FAR_COLUMN):
        raise InputError(f"{path}: {len(rows)} rows for the far column, {2 * len(FAR_COLUMN)} expected")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Flat setup, hold and tile boundary slack")
    parser.add_argument("--flat", default=build("budgets/flat"), help="folder of the mode/corner sessions")
    parser.add_argument("--sessions", nargs="+", default=list(SESSIONS))
    arguments = parser.parse_args()

    print("flat: top and eight tiles timed flat, worst setup and hold, and across each tile boundary")
    rows = []
    for session in arguments.sessions:
        directory = pathlib.Path(arguments.flat) / session
        facts = read_flat(directory)
        for check in ("setup", "hold"):
            slack = number(facts, f"{check}_wns_ps", directory)
            tns = number(facts, f"{check}_tns_ps", directory)
            rows.append([session, f"{check}, whole design", f"{slack:.1f}", slack >= 0, f"TNS {tns:.1f} ps"])
        crossing = boundary(directory / "boundary.tsv", session.split("/")[0])
        for check in ("setup", "hold"):
            for direction in ("in", "out"):
                timed = [tile for tile in TILES if crossing[(tile, direction, check)] is not None]
                if not timed:
                    rows.append([session, f"{check}, {direction} of a tile", "-", True, "no path in this mode"])
                    continue
                worst = min(timed, key=lambda tile: crossing[(tile, direction, check)][0])
                slack, start, end = crossing[(worst, direction, check)]
                rows.append([session, f"{check}, {direction} of a tile", f"{slack:.1f}", slack >= 0,
                             f"{worst}: {start} -> {end}"])
        for tile, check, slack, where in free_counts(directory / "free.tsv", session.split("/")[0]):
            rows.append([session, f"{check}, free count of {tile}", "-" if slack is None else f"{slack:.1f}",
                         slack is None or slack >= 0, where])
    table(["session", "figure", "slack_ps", "status", "where"],
          [[row[0], row[1], row[2], "pass" if row[3] else "FAIL", row[4]] for row in rows])
    passed = all(row[3] for row in rows)
    print("PASS" if passed else "FAIL")
    return PASS if passed else MISSED


if __name__ == "__main__":
    run(main)
