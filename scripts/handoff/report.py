#!/usr/bin/env python3
# ============================================================================
# report.py
# Hand-off table: every view's file, size, checksum and read-back result
# ============================================================================
# report.py HANDOFF_DIR BUILD
#   Reads the read-back tables and the power-down logs in HANDOFF_DIR and writes handoff.tsv there:
#   one row a view file. Exit 1 when a view is missing or empty, a read-back table is missing or
#   has a failed row, or the power-down runs did not end as required (the run PASSED, the
#   defeated run FAILED with the leak reported).
import hashlib
import pathlib
import re
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "func_swoff", "shift")
READBACK_TOP = {"func": "SS", "func_swoff": "TT", "shift": "FF"}


def table(path):
    if not path.is_file():
        return None
    rows = [line.split("\t") for line in path.read_text().splitlines()[1:] if line.strip()]
    return rows


def verdict(rows, names=None):
    """pass when the table exists, every row passes, and every row named is there."""
    if rows is None:
        return "FAIL", "no read-back table"
    picked = [r for r in rows if names is None or any(r[0].startswith(n) for n in names)]
    if not picked or (names and len(picked) < len(names)):
        return "FAIL", "rows missing from the read-back table"
    failed = [r[0] for r in picked if r[1] != "pass"]
    return ("FAIL", "failed: " + ", ".join(failed)) if failed else ("pass", "; ".join(f"{r[0]}: {r[2]}" for r in picked))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: report.py HANDOFF_DIR BUILD")
    folder, build = pathlib.Path(sys.argv[1]), sys.argv[2]
    views = table(folder / "readback" / "views.tsv")
    chip = table(folder / "readback" / "chip.tsv")
    tops = {mode: table(folder / "readback" / f"top_{mode}.tsv") for mode in MODES}
    clocks = {c: folder / "work" / "clocks" / c / "summary.tsv" for c in CORNERS}

    def clock_session(corner):
        path = clocks[corner]
        if not path.is_file():
            return "FAIL", f"no {path}"
        facts = dict(line.split("\t", 1) for line in path.read_text().splitlines() if "\t" in line)
        ok = facts.get("complete") == "1" and facts.get("tiles") == "8" and facts.get("unannotated_drivers") == "0"
        return ("pass" if ok else "FAIL"), (f"flat session at {corner}: both netlists linked, {facts.get('tiles')} tiles, "
                                            f"{facts.get('unannotated_drivers')} loaded drivers without parasitics, "
                                            f"{facts.get('registers')} register clock pins")

    def power_off(log, passed):
        path = folder / log
        if not path.is_file():
            return "FAIL", f"no {log}"
        text = path.read_text()
        if passed:
            ok = re.search(r"^power-off run PASSED", text, re.M) is not None
            return ("pass" if ok else "FAIL"), "power-off run PASSED" if ok else "no pass line"
        ok = "power-off run FAILED" in text and re.search(r"ERROR \[off.*unknown at", text) is not None
        return ("pass" if ok else "FAIL"), ("clamps defeated: the run FAILED with unknowns reported while off, as required"
                                            if ok else "the leak was not reported")

    top_checks = lambda mode, names: verdict(tops[mode], names)
    rows = [
        ("GDS", "vagos_disp.gds", verdict(views, ["gds "])),
        ("LEF abstract", "vagos_disp.lef", verdict(chip, ["instance u_disp", "outline", "supply pins", "signal pins"])
         if verdict(views, ["lef "])[0] == "pass" else verdict(views, ["lef "])),
        ("Bump map", "vagos_disp_bumps.csv", verdict(views, ["bump map", "lef VDD pads", "lef VDD_SW pads", "lef VSS pads",
                                                             "VDD_SW pads over east tiles"])),
        ("Bump map picture", "vagos_disp_bumps.png", verdict(views, ["bump picture"])),
    ]
    for corner in CORNERS:
        static = verdict(views, [f"liberty {corner}"])
        rows.append((f"Liberty {corner}", f"vagos_disp_{corner.lower()}.lib",
                     verdict(chip, [f"model {corner} pins", f"timed at {corner}"]) if static[0] == "pass" else static))
    rows.append(("Netlist, top", "vagos_disp.v", verdict(tops["func"], ["netlist linked", "ports"])
                 if all(clock_session(c)[0] == "pass" for c in CORNERS) else clock_session("SS")))
    rows.append(("Netlist, tile", "vagos_tile.v", clock_session("SS")))
    for corner in CORNERS:
        mode = [m for m, c in READBACK_TOP.items() if c == corner][0]
        session = clock_session(corner)
        top = verdict(tops[mode], ["spef annotated"])
        rows.append((f"SPEF top {corner}", f"vagos_disp_{corner}.spef",
                     top if session[0] == "pass" and top[0] == "pass" else (session if session[0] != "pass" else top)))
        rows.append((f"SPEF tile {corner}", f"vagos_tile_{corner}.spef", session))
    timing = {mode: table(folder / "readback" / f"timing_{mode}.tsv") for mode in MODES}
    for mode in MODES:
        layout = top_checks(mode, ["sdc read"])
        signoff = verdict(timing[mode], [f"setup {mode}", f"hold {mode}"])
        rows.append((f"SDC {mode}", f"vagos_disp.{mode}.sdc", signoff if layout[0] == "pass" else layout))
    rows.append(("UPF", "vagos_disp.upf", top_checks("func", ["domains", "PD_SW elements", "isolation iso_sw",
                                                               "isolation control net"])))
    rows.append(("Clock insertion", "clock_insertion.tsv", clock_session("SS")))
    rows.append(("Budget reference registers", "clock_reference.tsv", clock_session("SS")))
    rows.append(("Power-down run", "power_off.log", power_off("power_off.log", True)))
    rows.append(("Power-down run, clamps defeated", "power_off_defeated.log", power_off("power_off_defeated.log", False)))

    failed = 0
    with open(folder / "handoff.tsv", "w") as out:
        out.write(f"# Hand-off views of vagos_disp from {build}; written by scripts/handoff/report.py\n")
        out.write("view\tfile\tbytes\tsha256\treadback\tfigure\n")
        for view, name, (result, figure) in rows:
            path = folder / name
            if not path.is_file() or path.stat().st_size == 0:
                result, figure, size, digest = "FAIL", "missing or empty", 0, "-"
            else:
                size = path.stat().st_size
                digest = hashlib.sha256(path.read_bytes()).hexdigest()[:16]
            failed += result != "pass"
            out.write(f"{view}\t{name}\t{size}\t{digest}\t{result}\t{figure}\n")
            print(f"{view:<34} {name:<26} {size:>11} {result:<5} {figure[:150]}")
    print(f"handoff: {len(rows)} views, {failed} failed; table in {folder / 'handoff.tsv'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
