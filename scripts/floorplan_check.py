#!/usr/bin/env python3
# ============================================================================
# floorplan_check.py
# Placed design against the floorplan and scan targets
# ============================================================================
"""Reads a level's placed DEF, its scan order and the kit's LEF sizes, and holds
them to the specification's floorplan and scan targets: utilisation, outline,
tile placement and orientation, channels, pin edges, pin layers and chains.
Prints one row a rule and exits 1 on any miss."""
import argparse
import gzip
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
LEF_DIR = pathlib.Path("/opt/orfs/flow/platforms/asap7/lef")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
CHAIN_LIMIT = 1600
TILE_UTIL = 68.0
UTIL_TOLERANCE = 1.5
CHANNEL_LIMIT_UM = 12.0
EDGE_TOLERANCE_UM = 0.5


def lef_sizes():
    sizes = {}
    for lef in sorted(LEF_DIR.glob("asap7sc7p5t_28_*_1x_*.lef")):
        macro = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = path.read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text):
        x, y, count_x, count_y, step_x, _ = match.groups()
        rows.append((float(x) / units, float(y) / units, int(count_x) * float(step_x) / units))
    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name, master, float(x) / units, float(y) / units, orient))
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", entry)
        if name and layer and place and "USE POWER" not in entry and "USE GROUND" not in entry:
            pins[name.group(1)] = (layer.group(1), float(place.group(1)) / units, float(place.group(2)) / units)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            nets[name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets}


def clock_roots(design):
    """Clock port that reaches each flop's CLK pin, through buffers, inverters and clock gates."""
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
    driver = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN" or pin in ("Y", "GCLK"):
                driver[net] = (inst, pin)
    master = {c[0]: c[1] for c in design["components"]}

    def root(net, depth=0):
        source = driver.get(net)
        if source is None or depth > 64:
            return None
        inst, pin = source
        if inst == "PIN":
            return pin
        upstream = "CLK" if pin == "GCLK" else "A"
        return root(net_of.get((inst, upstream)), depth + 1)

    return {inst: root(net_of.get((inst, "CLK"))) for inst in master if master[inst].startswith("SDFH")}


def read_chains(path):
    chains = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            chains.setdefault(words[0], []).append(words[1])
    return chains


def edge_of(die, x, y):
    left, bottom, right, top = die
    if abs(x - left) <= EDGE_TOLERANCE_UM:
        return "west"
    if abs(x - right) <= EDGE_TOLERANCE_UM:
        return "east"
    if abs(y - bottom) <= EDGE_TOLERANCE_UM:
        return "south"
    if abs(y - top) <= EDGE_TOLERANCE_UM:
        return "north"
    return "inside"


def check_pins(rows, design, rule, top_layer):
    die = design["die"]
    misses = []
    for name, (layer, x, y) in design["pins"].items():
        want = rule(name)
        have = edge_of(die, x, y)
        if want and have != want:
            misses.append(f"{name} on {have}, wants {want}")
        if LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_layer):
            misses.append(f"{name} on {layer}, above {top_layer}")
    rows.append(("pin edges and layers", f"{len(design['pins'])} pins", "by edge, <= " + top_layer, not misses,
                 "; ".join(misses[:4])))


def check_chains(rows, design, chains, expected, domain_of):
    flops = {c[0] for c in design["components"] if c[1].startswith("SDFH")}
    chained = [inst.replace("\\", "") for members in chains.values() for inst in members]
    longest = max((len(m) for m in chains.values()), default=0)
    rows.append(("chains", len(chains), f"== {expected}", len(chains) == expected, ""))
    rows.append(("longest chain (flops)", longest, f"<= {CHAIN_LIMIT}", 0 < longest <= CHAIN_LIMIT, ""))
    stray = {f.replace("\\", "") for f in flops} ^ set(chained)
    duplicated = len(chained) - len(set(chained))
    rows.append(("scan flops on one chain each", len(chained), f"== {len(flops)} placed", not stray and not duplicated,
                 f"{len(stray)} off or extra, {duplicated} twice"))
    mixed = []
    for port, members in chains.items():
        domains = {domain_of(inst.replace("\\", "")) for inst in members}
        if len(domains) != 1:
            mixed.append(port)
    rows.append(("one clock domain a chain", len(chains) - len(mixed), f"== {len(chains)}", not mixed, " ".join(mixed)))


def check_tile(rows, design, chains, sizes, routed):
    left, bottom, right, top = design["die"]
    # Utilisation at the routed DEF, where the clock tree and repairs have added their cells
    core = sum(width for _, _, width in routed["rows"]) * 0.27
    area = 0.0
    for _, master, _, _, _ in routed["components"]:
        if master.startswith("FILLER") or master.startswith("DECAP"):
            continue
        if master not in sizes:
            sys.exit(f"floorplan_check: no LEF size for {master}")
        width, height = sizes[master]
        area += width * height
    utilisation = 100.0 * area / core
    rows.append(("utilisation at the routed DEF (%)", f"{utilisation:.2f}", f"{TILE_UTIL} +- {UTIL_TOLERANCE}",
                 abs(utilisation - TILE_UTIL) <= UTIL_TOLERANCE, ""))

    # Tile frame R0: issue pins south (die edge), every other pin north (spine), clock at the middle
    check_pins(rows, design, lambda n: "south" if n.startswith("iss_") else "north", "M6")
    clock = design["pins"].get("clk")
    centred = clock is not None and abs(clock[1] - (left + right) / 2.0) <= 2.0
    rows.append(("clock pin at the spine edge's middle", f"x {clock[1]:.2f}" if clock else "-",
                 f"{(left + right) / 2.0:.2f} +- 2", centred, ""))
    check_chains(rows, design, chains, 3, lambda inst: "clk")


def top_pin_edge(name):
    base = name.split("[")[0]
    if base.startswith("disp_"):
        return "west"
    if base.startswith("res_"):
        return "east"
    if base in ("iss_valid_o", "iss_op_o"):
        bit = int(re.search(r"\[(\d+)\]", name).group(1)) if "[" in name else 0
        queue = bit if base == "iss_valid_o" else bit // 96
        return "south" if queue < 4 else "north"
    if base.startswith("rp_") or base.startswith("scan_") or base in ("test_mode", "rst_n"):
        return "south"
    return None


def check_top(rows, design):
    left, bottom, right, top = design["die"]
    aspect = (right - left) / (top - bottom)
    rows.append(("die aspect", f"{aspect:.4f}", "2.0 +- 0.005", abs(aspect - 2.0) <= 0.005, ""))

    tiles = sorted((c for c in design["components"] if c[1] == "vagos_tile"), key=lambda c: c[0])
    rows.append(("tile instances", len(tiles), "== 8", len(tiles) == 8, ""))
    if len(tiles) != 8:
        return
    lef = (ROOT / "build/vagos_tile/abstract/vagos_tile.lef").read_text()
    width, height = [float(v) for v in re.search(r"SIZE (\S+) BY (\S+)", lef).groups()]
    by_name = {c[0]: c for c in tiles}
    wrong = []
    for queue in range(8):
        _, _, x, y, orient = by_name[f"u_tile{queue}"]
        want = "N" if queue < 4 else "FS"
        if orient != want:
            wrong.append(f"u_tile{queue} {orient}")
    rows.append(("south row R0, north row MX", 8 - len(wrong), "== 8", not wrong, " ".join(wrong)))
    channels = []
    for row in (range(0, 4), range(4, 8)):
        xs = [by_name[f"u_tile{q}"][2] for q in row]
        channels += [xs[i + 1] - xs[i] - width for i in range(3)]
    widest = max(channels)
    rows.append(("widest channel (um)", f"{widest:.2f}", f"<= {CHANNEL_LIMIT_UM}", 0 <= min(channels) and widest <= CHANNEL_LIMIT_UM, ""))
    south_top = max(by_name[f"u_tile{q}"][3] for q in range(4)) + height
    north_bottom = min(by_name[f"u_tile{q}"][3] for q in range(4, 8))
    rows.append(("spine between the rows (um)", f"{north_bottom - south_top:.2f}", "> 0", north_bottom > south_top, ""))

    # Keep-out: no standard cell over a tile
    boxes = [(x, y, x + width, y + height) for _, _, x, y, _ in tiles]
    inside = sum(1 for c in design["components"] if c[1] != "vagos_tile"
                 and any(b[0] < c[2] < b[2] and b[1] < c[3] < b[3] for b in boxes))
    rows.append(("cells over tiles", inside, "== 0", inside == 0, ""))

    check_pins(rows, design, top_pin_edge, "M7")
    clock = design["pins"].get("clk")
    corner = clock is not None and clock[1] >= right - 30.0 and clock[2] <= bottom + 0.5
    rows.append(("clock pin at the south-east corner", f"{clock[1]:.1f}, {clock[2]:.1f}" if clock else "-",
                 "south edge, east 30 um", corner, ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["vagos_tile", "vagos_disp"], required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--chains")
    parser.add_argument("--routed-def", help="tile: routed DEF for the utilisation (default build/vagos_tile/final.def)")
    args = parser.parse_args()
    build = ROOT / "build" / args.level
    def_file = pathlib.Path(args.def_file) if args.def_file else build / "4_place.def"
    chain_file = pathlib.Path(args.chains) if args.chains else build / "4_place.scan"
    for needed in (def_file, chain_file):
        if not needed.exists():
            sys.exit(f"floorplan_check: {needed} is missing")
    design = read_def(def_file)
    chains = read_chains(chain_file)

    rows = []
    if args.level == "vagos_tile":
        routed_file = pathlib.Path(args.routed_def) if args.routed_def else build / "final.def"
        if not routed_file.exists():
            sys.exit(f"floorplan_check: {routed_file} is missing")
        check_tile(rows, design, chains, lef_sizes(), read_def(routed_file))
    else:
        check_top(rows, design)
        roots = {inst.replace("\\", ""): port for inst, port in clock_roots(design).items()}
        check_chains(rows, design, chains, 8, lambda inst: roots.get(inst))

    print(f"{'rule':<40}{'figure':>16}  {'target':<20}result")
    missed = 0
    for rule, figure, target, ok, note in rows:
        missed += 0 if ok else 1
        print(f"{rule:<40}{str(figure):>16}  {target:<20}{'pass' if ok else 'MISS'}  {note}")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
