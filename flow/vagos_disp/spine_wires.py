#!/usr/bin/env python3
# ============================================================================
# spine_wires.py
# Wires crossing each column boundary, spine height from them
# ============================================================================
# spine_wires.py NETLIST TILE_LEF REPORT CELL_LEF..
#   Tiles, pins and the registers that the plan places stand at their planned x. Logic that feeds
#   one tile input alone (the crossbar's and-or trees) goes with its tile, and logic fed only from
#   one end's registers and pins (the FIFO's head mux, the matcher) goes to that end. The other
#   cells take the x of a one-dimensional quadratic placement. A net crosses a boundary when its
#   pins lie on both sides.

import re
import sys

import numpy

# Floorplan of the plan: strips and channels in um
WEST_STRIP = 8.0
EAST_STRIP = 8.0
CHANNEL = 10.0

# East-west tracks per um in the spine: M4 at 0.048 um and M6 at 0.064 um (M2 serves the cells)
TRACKS_PER_UM = 1 / 0.048 + 1 / 0.064

# Share of those tracks for wires that cross a boundary; the spine's own nets and the M6 straps take the rest
CROSSING_SHARE = 0.5

# Spine cells: placed area over synthesised area, and utilisation
CELL_GROWTH = 1.18
CELL_UTILISATION = 0.68

ITERATIONS = 1000

# Registers placed by the plan, by name: the column of their queue or port (free counts, the
# crossbar's select copies), or the west or east end. The class table and thresholds sit beside
# D1, which reads all 552 bits each cycle; the register port's write fields cross instead.
PLACED_REGISTERS = [
    (r"u_dispatch\.u_credit\.free_q\[(\d+)\]", lambda index: index // 5 % 4),
    (r"u_dispatch\.u_xbar\.select_q\[(\d+)\]", lambda index: index // 8 % 16 // 2 % 4),
    (r"u_dispatch\.u_xbar\.select_valid_q\[(\d+)\]", lambda index: index // 2 % 4),
    (r"u_dispatch\.", "west"),
    (r"u_tag_e1\.", "west"),
    (r"u_regs\.(class_q|thresh_q)", "west"),
    (r"u_tag_e0\.", "east"),
    (r"u_rp_front\.", "east"),
    (r"u_pwr_seq\.", "east"),
]

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}

# Output pins of the kit's cells
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


def fail(text):
    sys.exit(f"spine_wires: {text}")


def tile_size(path):
    text = open(path).read()
    found = re.search(r"MACRO\s+vagos_tile\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not found:
        fail(f"no SIZE of vagos_tile in {path}")
    return float(found.group(1)), float(found.group(2))


def cell_areas(paths):
    areas = {}
    for path in paths:
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read(), re.S):
            areas[name] = float(width) * float(height)
    return areas


def bits(expression):
    # One net name per bit; constants give None
    expression = expression.strip()
    if expression.startswith("{"):
        parts = [part for part in re.split(r",\s*", expression.strip("{} ")) if part]
        return [bit for part in parts for bit in bits(part)]
    if re.fullmatch(r"\d*'[bhd][0-9a-fA-FxXzZ_]+", expression) or expression == "":
        return [None]
    return [expression.rstrip()]


def parse(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    header = re.search(r"module\s+(\w+)\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not header:
        fail(f"no module in {path}")
    ports = {}
    instances = []
    for statement in header.group(3).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split()[0]
        if word in ("input", "output", "inout"):
            found = re.fullmatch(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
            if not found:
                fail(f"unparsed port: {statement[:80]}")
            name = found.group(5)
            if found.group(2):
                high, low = int(found.group(3)), int(found.group(4))
                for index in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{index}]"] = found.group(1)
            else:
                ports[name] = found.group(1)
            continue
        if word == "wire":
            continue
        if word in KEYWORDS:
            fail(f"unexpected statement: {statement[:80]}")
        found = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, re.S)
        if not found:
            fail(f"unparsed statement: {statement[:80]}")
        cell, name, body = found.groups()
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            pins[pin] = bits(expression)
        instances.append((cell, name.lstrip("\\").strip(), pins))
    return ports, instances


def main():
    if len(sys.argv) < 4:
        fail("usage: spine_wires.py NETLIST TILE_LEF REPORT [CELL_LEF ..]")
    netlist, tile_lef, report = sys.argv[1:4]
    cell_lefs = sys.argv[4:]
    width, height = tile_size(tile_lef)
    areas = cell_areas(cell_lefs)

    # Planned x of columns and boundaries
    die_width = WEST_STRIP + 4 * width + 3 * CHANNEL + EAST_STRIP
    centre = [WEST_STRIP + column * (width + CHANNEL) + width / 2 for column in range(4)]
    boundaries = [WEST_STRIP + (column + 1) * width + column * CHANNEL + CHANNEL / 2 for column in range(3)]

    ports, instances = parse(netlist)

    def port_x(name):
        base = name.split("[")[0]
        index = int(name[name.index("[") + 1:-1]) if "[" in name else 0
        if base.startswith("disp_"):
            return 0.0
        if base.startswith("res_"):
            return die_width
        if base == "iss_op_o":
            return centre[(index // 96) % 4]
        if base == "iss_valid_o":
            return centre[index % 4]
        if base in ("scan_in", "scan_out"):
            if index < 3 * 8:
                return centre[(index // 3) % 4]
            return centre[3] if index == 31 else centre[0]
        if base.startswith("rp_") or base == "clk":
            return centre[3] if base != "clk" else die_width
        return die_width / 2

    # Objects: fixed (ports, tile pins) and movable (top cells)
    fixed_x = []
    pin_object = []
    pin_net = []
    net_index = {}
    movable = []
    movable_cells = []
    top_area = 0.0
    tiles = 0

    def net_of(name):
        if name not in net_index:
            net_index[name] = len(net_index)
        return net_index[name]

    for name, direction in ports.items():
        fixed_x.append(port_x(name))
        pin_object.append(("fixed", len(fixed_x) - 1))
        pin_net.append(net_of(name))

    # Nets at tile pins, and the column of each tile
    tile_nets = {}
    for cell, name, pins in instances:
        if cell == "vagos_tile":
            column = int(re.search(r"u_tile(\d)$", name).group(1)) % 4 if re.search(r"u_tile(\d)$", name) else 0
            for nets in pins.values():
                for net in nets:
                    if net is not None:
                        tile_nets[net] = centre[column]

    def planned_x(cell, name, pins):
        if cell.startswith(("DFF", "SDF")):
            for pattern, place in PLACED_REGISTERS:
                found = re.match(pattern, name)
                if found and callable(place):
                    return centre[place(int(found.group(1)))]
                if found:
                    return centre[0] if place == "west" else centre[3]
        for nets in pins.values():
            for net in nets:
                if net in tile_nets and net not in ports:
                    return tile_nets[net]
        return None

    # Loads of every net, and the cell that drives it
    loads = {}
    drivers = {}
    for position, (cell, name, pins) in enumerate(instances):
        for pin, nets in pins.items():
            for net in nets:
                if net is None:
                    continue
                if cell != "vagos_tile" and pin in OUTPUT_PINS:
                    drivers[net] = position
                else:
                    loads[net] = loads.get(net, 0) + 1

    # Logic that feeds one tile input alone goes with the tile, back to the registers
    feeds = {}
    pending = [(net, place) for net, place in tile_nets.items() if net in drivers]
    while pending:
        net, place = pending.pop()
        position = drivers.get(net)
        if position is None or position in feeds or loads.get(net, 0) != 1 or net in ports:
            continue
        cell, name, pins = instances[position]
        if cell.startswith(("DFF", "SDF")):
            continue
        feeds[position] = place
        for pin, nets in pins.items():
            if pin not in OUTPUT_PINS:
                pending.extend((bit, place) for bit in nets if bit is not None)

    # Registers placed by the plan, then logic fed only from one end
    placed = dict(feeds)
    for position, (cell, name, pins) in enumerate(instances):
        if position not in placed and cell != "vagos_tile":
            place = planned_x(cell, name, pins)
            if place is not None and cell.startswith(("DFF", "SDF")):
                placed[position] = place
    ends = {centre[0], centre[3]}
    port_end = {name: (centre[0] if port_x(name) == 0.0 else centre[3] if port_x(name) == die_width else None) for name in ports}
    changed = True
    while changed:
        changed = False
        for position, (cell, name, pins) in enumerate(instances):
            if position in placed or cell == "vagos_tile" or cell.startswith(("DFF", "SDF")):
                continue
            sources = set()
            for pin, nets in pins.items():
                if pin in OUTPUT_PINS:
                    continue
                for net in nets:
                    if net is None:
                        continue
                    if net in ports:
                        sources.add(port_end[net])
                    elif net in drivers and drivers[net] in placed:
                        sources.add(placed[drivers[net]])
                    else:
                        sources.add(None)
            if len(sources) == 1 and sources <= ends:
                placed[position] = sources.pop()
                changed = True

    anchors = {}
    for position, (cell, name, pins) in enumerate(instances):
        if cell == "vagos_tile":
            found = re.search(r"u_tile(\d)$", name)
            if not found:
                fail(f"tile instance {name} has no queue number")
            fixed_x.append(centre[int(found.group(1)) % 4])
            tiles += 1
            reference = ("fixed", len(fixed_x) - 1)
        else:
            if cell not in areas and cell_lefs:
                fail(f"no LEF size for cell {cell}")
            top_area += areas.get(cell, 0.0)
            place = placed.get(position)
            if place is not None:
                anchors[len(movable)] = place
            movable.append(name)
            movable_cells.append(cell)
            reference = ("movable", len(movable) - 1)
        for pin, nets in pins.items():
            for net in nets:
                if net is not None:
                    pin_object.append(reference)
                    pin_net.append(net_of(net))
    if tiles != 8:
        fail(f"{tiles} tile instances, 8 expected")

    # Quadratic placement in x, star model, by Jacobi steps; anchored cells stay put
    fixed_count = len(fixed_x)
    objects = numpy.array([index if kind == "fixed" else fixed_count + index for kind, index in pin_object])
    nets = numpy.array(pin_net)
    x = numpy.concatenate([numpy.array(fixed_x), numpy.full(len(movable), die_width / 2)])
    anchored = numpy.zeros(len(x), dtype=bool)
    anchored[:fixed_count] = True
    for index, place in anchors.items():
        x[fixed_count + index] = place
        anchored[fixed_count + index] = True
    degree = numpy.bincount(nets, minlength=len(net_index)).astype(float)
    weight = 1.0 / numpy.maximum(degree - 1.0, 1.0)
    pin_weight = weight[nets]
    moving = ~anchored[objects]
    free_cells = numpy.flatnonzero(~anchored)
    cell_weight = numpy.bincount(objects[moving], weights=pin_weight[moving], minlength=len(x))[free_cells]
    cell_weight[cell_weight == 0] = 1.0
    for _ in range(ITERATIONS):
        centres = numpy.bincount(nets, weights=x[objects], minlength=len(net_index)) / numpy.maximum(degree, 1.0)
        pulled = numpy.bincount(objects[moving], weights=(pin_weight * centres[nets])[moving], minlength=len(x))
        x[free_cells] = pulled[free_cells] / cell_weight

    # A wire runs through its buffers and inverters: their nets join, their pins drop out
    root = list(range(len(net_index)))

    def find(net):
        while root[net] != net:
            root[net] = root[root[net]]
            net = root[net]
        return net

    repeaters = set()
    for position, (cell, name, pins) in enumerate(instances):
        if cell.startswith(("BUF", "INV", "HB")) and set(pins) == {"A", "Y"} and None not in pins["A"] + pins["Y"]:
            repeaters.add(name)
            root[find(net_index[pins["Y"][0]])] = find(net_index[pins["A"][0]])
    wires = numpy.array([find(net) for net in range(len(net_index))])
    keep = numpy.array([kind == "fixed" or movable[index] not in repeaters for kind, index in pin_object])

    # Span of every wire and the crossings at each boundary
    low = numpy.full(len(net_index), numpy.inf)
    high = numpy.full(len(net_index), -numpy.inf)
    numpy.minimum.at(low, wires[nets][keep], x[objects][keep])
    numpy.maximum.at(high, wires[nets][keep], x[objects][keep])
    multi = numpy.bincount(wires[nets][keep], minlength=len(net_index)) > 1
    crossings = [int(numpy.sum(multi & (low < boundary) & (high > boundary))) for boundary in boundaries]

    # Spine height: from the wires, and from the top's cells along the spine
    worst = max(crossings)
    wire_height = worst / (TRACKS_PER_UM * CROSSING_SHARE)
    cell_height = top_area * CELL_GROWTH / CELL_UTILISATION / (die_width - WEST_STRIP - EAST_STRIP) if areas else 0.0
    spine = max(wire_height, cell_height)

    lines = [
        f"# spine_wires.py on {netlist}, tile {width:.3f} x {height:.3f} um from {tile_lef}",
        f"{'boundary':<22} {'x_um':>8} {'wires':>7}",
    ]
    for column, (boundary, count) in enumerate(zip(boundaries, crossings)):
        lines.append(f"{f'column {column} | {column + 1}':<22} {boundary:8.1f} {count:7d}")
    lines += [
        f"{'top_cells':<22} {len(movable):8d}",
        f"{'top_cells_anchored':<22} {len(anchors):8d}",
        f"{'top_cell_area_um2':<22} {top_area:8.1f}",
        f"{'tracks_per_um':<22} {TRACKS_PER_UM:8.2f}",
        f"{'crossing_share':<22} {CROSSING_SHARE:8.2f}",
        f"{'spine_wires_um':<22} {wire_height:8.1f}",
        f"{'spine_cells_um':<22} {cell_height:8.1f}",
        f"{'spine_um':<22} {spine:8.1f}",
    ]
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
