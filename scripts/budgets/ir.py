#!/usr/bin/env python3
# ============================================================================
# ir.py
# Static IR drop of both levels summed per rail
# ============================================================================
import argparse
import csv
import json
import pathlib
import re

from common import CANNOT_RUN, MISSED, PASS, InputError, build, need, run, table

LIMIT_PCT = 3.0
SCALE = 1.25

# Rail: (top net, tile net); the east tiles' VDD pin sits on VDD_SW
RAILS = {"VDD": ("VDD", "VDD"), "VDD_SW": ("VDD_SW", "VDD"), "VSS": ("VSS", "VSS")}
TOP_NETS = ("VDD", "VDD_SW", "VSS")
TILE_NETS = ("VDD", "VSS")

# Drops agree with the report's figure to this many percentage points
AGREE_PCT = 0.001


def log_value(path, label):
    match = re.search(rf"^{label}\s*:\s*(\S+)\s+(\S+)$", need(path).read_text(), re.M)
    if not match:
        raise InputError(f"no '{label}' line in {path}")
    return float(match.group(1))


def extreme(path, power):
    """Lowest voltage of a power net, highest of a ground net."""
    values = []
    with need(path).open() as handle:
        reader = csv.DictReader(handle)
        if "Voltage" not in (reader.fieldnames or []):
            raise InputError(f"no Voltage column in {path}")
        for row in reader:
            try:
                values.append(float(row["Voltage"]))
            except ValueError:
                raise InputError(f"unparsed voltage in {path}: {row['Voltage']!r}")
    if not values:
        raise InputError(f"no voltages in {path}")
    return min(values) if power else max(values)


def level(directory, nets):
    """{net: drop percent at the run's power} of one level's sign-off, checked against its report."""
    directory = pathlib.Path(directory)
    report = json.loads(need(directory / "report.json").read_text())
    figures = report.get("figures", {})
    if "ir_drop_pct" not in figures or "power_mw" not in figures:
        raise InputError(f"{directory}/report.json has no ir_drop_pct or power_mw figure")
    power_items = report.get("checks", {}).get("power", {}).get("items", [])
    total = [item["text"] for item in power_items if item.get("name") == "total"]
    if not total or "workload" not in total[0]:
        raise InputError(f"{directory}/report.json: power is not from the workload run ({total[:1]})")

    supplies = {net: log_value(directory / "ir" / f"{net}.log", "Supply voltage") for net in nets}
    volts = max(supplies.values())
    if volts <= 0:
        raise InputError(f"{directory}: no power net among {nets}")
    drops = {}
    for net in nets:
        power = supplies[net] > 0
        voltage = extreme(directory / "ir" / f"{net}.voltage.csv", power)
        drops[net] = 100.0 * ((supplies[net] - voltage) if power else voltage) / volts
    if abs(max(drops.values()) - figures["ir_drop_pct"]) > AGREE_PCT:
        raise InputError(f"{directory}: voltage files give {max(drops.values()):.4f} %, "
                         f"report {figures['ir_drop_pct']:.4f} %; not from one run")
    return drops, figures["power_mw"]


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of both levels summed per rail")
    parser.add_argument("--tile", default=build("signoff/vagos_tile"), help="tile sign-off folder")
    parser.add_argument("--top", default=build("signoff/vagos_disp"), help="top sign-off folder")
    arguments = parser.parse_args()

    print(f"ir: static drop, top + tile per rail, at {SCALE} x the workload run's power, <= {LIMIT_PCT:.0f}%")
    tile, tile_mw = level(arguments.tile, TILE_NETS)
    table(["level", "net", "drop_pct_at_peak", "power_mw"],
          [["vagos_tile", net, f"{drop:.4f}", f"{tile_mw:.3f}"] for net, drop in tile.items()])
    try:
        top, top_mw = level(arguments.top, TOP_NETS)
    except InputError as error:
        print(f"FAIL (cannot run): {error}")
        return CANNOT_RUN
    table(["level", "net", "drop_pct_at_peak", "power_mw"],
          [["vagos_disp", net, f"{drop:.4f}", f"{top_mw:.3f}"] for net, drop in top.items()])
    print()

    rows = []
    for rail, (top_net, tile_net) in RAILS.items():
        peak = top[top_net] + tile[tile_net]
        scaled = SCALE * peak
        rows.append([rail, f"{top[top_net]:.4f}", f"{tile[tile_net]:.4f}", f"{peak:.4f}", f"{scaled:.4f}",
                     f"<= {LIMIT_PCT:.1f}", "pass" if scaled <= LIMIT_PCT else "FAIL"])
    table(["rail", "top_pct", "tile_pct", "sum_pct", f"x{SCALE}_pct", "limit_pct", "status"], rows)
    passed = all(row[-1] == "pass" for row in rows)
    print("PASS" if passed else "FAIL")
    return PASS if passed else MISSED


if __name__ == "__main__":
    run(main)
