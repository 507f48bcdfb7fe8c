#!/usr/bin/env python3
# ============================================================================
# clocks.py
# Clock insertion delays and the budgets' reference registers, from the flat arrival tables
# ============================================================================
# clocks.py DIR OUT_INSERTION.tsv OUT_REFERENCE.tsv
#   DIR holds SS/, TT/ and FF/, each written by flow/handoff/clocks.tcl in a session with that one
#   corner loaded: summary.tsv and registers.tsv (every register's early and late clock arrival
#   from the clock's port, top and tiles flat). Clock gates are left out.
#
#   Insertion: for each clock and corner, over every register and over the top's alone, the mean,
#   least and greatest arrival (midway between early and late) and the latest late arrival.
#   Reference: the port budgets count from the clock edge at the mean arrival of the top's own
#   registers (Ports and Registers, section 2.1; the tiles are blocks to the sign-off helper). The
#   reference register is the top register whose arrival is nearest that mean at every corner at
#   once (least greatest distance, then name), as the helper picks it with several corners loaded.
#   Exit 1 when a session is incomplete or has a driver without parasitics.
import csv
import pathlib
import sys

CORNERS = ("SS", "TT", "FF")


def read_summary(path):
    facts = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition("\t")
        facts[key] = value
    return facts


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: clocks.py DIR OUT_INSERTION.tsv OUT_REFERENCE.tsv")
    folder = pathlib.Path(sys.argv[1])
    latency = {}   # (clock, corner) -> {pin: (level, early, late)}
    for corner in CORNERS:
        summary = folder / corner / "summary.tsv"
        if not summary.exists():
            sys.exit(f"clocks: no {summary}: the {corner} session did not complete")
        facts = read_summary(summary)
        if facts.get("complete") != "1" or facts.get("corner") != corner:
            sys.exit(f"clocks: {summary} is not a complete {corner} session")
        if int(facts.get("unannotated_drivers", "-1")) != 0:
            sys.exit(f"clocks: {summary}: {facts.get('unannotated_drivers')} drivers with loads and no parasitics")
        with open(folder / corner / "registers.tsv") as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                if row["gate"] == "1" or row["edge"] != "rise":
                    continue
                latency.setdefault((row["clock"], corner), {})[row["pin"]] = (
                    row["level"], float(row["early_ps"]), float(row["late_ps"]))
    clocks = sorted({clock for clock, _ in latency})
    if "core_clk" not in clocks or "rp_clk" not in clocks:
        sys.exit(f"clocks: clocks found {clocks}; core_clk and rp_clk expected")

    with open(sys.argv[2], "w") as handle:
        handle.write("clock\tcorner\tgroup\tregisters\tmean_ps\tmin_ps\tmax_ps\tskew_ps\tinsertion_ps\n")
        for clock in clocks:
            for corner in CORNERS:
                pins = latency.get((clock, corner), {})
                for group in ("all", "top"):
                    rows = [v for v in pins.values() if group == "all" or v[0] == "top"]
                    if not rows:
                        sys.exit(f"clocks: no {group} registers on {clock} at {corner}")
                    mids = [(early + late) / 2 for _, early, late in rows]
                    handle.write(f"{clock}\t{corner}\t{group}\t{len(rows)}\t{sum(mids) / len(mids):.1f}\t"
                                 f"{min(mids):.1f}\t{max(mids):.1f}\t{max(mids) - min(mids):.1f}\t"
                                 f"{max(late for _, _, late in rows):.1f}\n")

    with open(sys.argv[3], "w") as handle:
        handle.write("clock\treference_pin\tcorner\ttop_mean_ps\treference_ps\toffset_ps\n")
        for clock in clocks:
            means, tops = {}, {}
            for corner in CORNERS:
                tops[corner] = {pin: (early + late) / 2 for pin, (level, early, late)
                                in latency[(clock, corner)].items() if level == "top"}
                means[corner] = sum(tops[corner].values()) / len(tops[corner])
            common = set.intersection(*(set(tops[c]) for c in CORNERS))
            ranked = sorted((max(abs(tops[c][pin] - means[c]) for c in CORNERS), pin) for pin in common)
            if not ranked:
                sys.exit(f"clocks: no top register on {clock} is clocked at every corner")
            pin = ranked[0][1]
            for corner in CORNERS:
                handle.write(f"{clock}\t{pin}\t{corner}\t{means[corner]:.1f}\t{tops[corner][pin]:.1f}\t"
                             f"{tops[corner][pin] - means[corner]:+.1f}\n")
    print(pathlib.Path(sys.argv[2]).read_text() + pathlib.Path(sys.argv[3]).read_text(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
