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


def boundary(path):
    """{(tile, direction, check): (slack_ps, startpoint, endpoint)}"""
    found = {}
    with need(path).open() as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["slack_ps"] == "none":
                raise InputError(f"{path}: no {row['check']} path {row['direction']} of {row['tile']}")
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
        crossing = boundary(directory / "boundary.tsv")
        for check in ("setup", "hold"):
            for direction in ("in", "out"):
                worst = min(TILES, key=lambda tile: crossing[(tile, direction, check)][0])
                slack, start, end = crossing[(worst, direction, check)]
                rows.append([session, f"{check}, {direction} of a tile", f"{slack:.1f}", slack >= 0,
                             f"{worst}: {start} -> {end}"])
    table(["session", "figure", "slack_ps", "status", "where"],
          [[row[0], row[1], row[2], "pass" if row[3] else "FAIL", row[4]] for row in rows])
    passed = all(row[3] for row in rows)
    print("PASS" if passed else "FAIL")
    return PASS if passed else MISSED


if __name__ == "__main__":
    run(main)
