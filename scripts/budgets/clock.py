#!/usr/bin/env python3
# ============================================================================
# clock.py
# Flat insertion delay, skew and port register window
# ============================================================================
import argparse
import csv
import pathlib

from common import MISSED, PASS, TILES, InputError, build, need, number, read_flat, run, table

CLOCK = "core_clk"
INSERTION_PS = 640.0
SKEW_PS = 120.0
PORT_WINDOW_PS = 30.0
CORNERS = ("SS", "FF")


def registers(path):
    """{clock: [(pin, level, latency_ps, port)]}, latency midway between early and late arrival."""
    found = {}
    with need(path).open() as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            try:
                latency = (float(row["early_ps"]) + float(row["late_ps"])) / 2
            except (KeyError, TypeError, ValueError):
                raise InputError(f"unparsed line in {path}: {row}")
            found.setdefault(row["clock"], []).append((row["pin"], row["level"], latency, row["port"] != "-"))
    return found


def corner(directory, name):
    facts = read_flat(directory)
    clocks = registers(directory / "registers.tsv")
    if CLOCK not in clocks:
        raise InputError(f"{directory}/registers.tsv: no register on {CLOCK}")
    core = clocks[CLOCK]
    levels = {}
    for pin, level, latency, port in core:
        levels.setdefault(level, []).append(latency)
    missing = [level for level in ["top", *TILES] if level not in levels]
    if missing:
        raise InputError(f"{directory}/registers.tsv: no {CLOCK} register in {' '.join(missing)}")

    print(f"{name}: {len(core)} registers on {CLOCK}, {facts['top_netlist']}")
    table(["level", "registers", "min_ps", "mean_ps", "max_ps"],
          [[level, len(times), f"{min(times):.1f}", f"{sum(times) / len(times):.1f}", f"{max(times):.1f}"]
           for level, times in sorted(levels.items(), key=lambda item: (item[0] != "top", item[0]))])

    late = max(core, key=lambda entry: entry[2])
    early = min(core, key=lambda entry: entry[2])
    rows = [
        [name, "insertion delay", f"{late[2]:.1f} ps", f"<= {INSERTION_PS:.0f} ps", late[2] <= INSERTION_PS, late[0]],
        [name, "skew", f"{late[2] - early[2]:.1f} ps", f"<= {SKEW_PS:.0f} ps", late[2] - early[2] <= SKEW_PS,
         f"{early[0]} .. {late[0]}"],
        [name, "unannotated drivers", int(number(facts, "unannotated_drivers", directory)), "0",
         number(facts, "unannotated_drivers", directory) == 0, ""],
    ]
    for clock, entries in sorted(clocks.items()):
        mean = sum(latency for _, _, latency, _ in entries) / len(entries)
        ports = [entry for entry in entries if entry[3]]
        if not ports:
            rows.append([name, f"port registers, {clock}", "none found", "", False, "tracing found no port register"])
            continue
        worst = max(ports, key=lambda entry: abs(entry[2] - mean))
        gap = abs(worst[2] - mean)
        rows.append([name, f"port registers, {clock}", f"{gap:.1f} ps", f"<= {PORT_WINDOW_PS:.0f} ps",
                     gap <= PORT_WINDOW_PS, f"{len(ports)} of {len(entries)}, mean {mean:.1f}, worst {worst[0]}"])
    print()
    return rows


def main():
    parser = argparse.ArgumentParser(description="Flat insertion delay, skew and port register window")
    parser.add_argument("--flat", default=build("budgets/flat/func"), help="folder of the corner sessions")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    arguments = parser.parse_args()

    print(f"clock: {CLOCK} from the pin clk to every register of the top and eight tiles, flat;"
          f" latency midway between early and late; port registers against the mean of their clock's registers")
    rows = []
    for name in arguments.corners:
        rows += corner(pathlib.Path(arguments.flat) / name, name)
    table(["corner", "figure", "value", "limit", "status", "where"],
          [[*row[:4], "pass" if row[4] else "FAIL", row[5]] for row in rows])
    passed = all(row[4] for row in rows)
    print("PASS" if passed else "FAIL")
    return PASS if passed else MISSED


if __name__ == "__main__":
    run(main)
