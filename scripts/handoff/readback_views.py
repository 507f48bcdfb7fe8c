#!/usr/bin/env python3
# ============================================================================
# readback_views.py
# Hand-off GDS, LEF, Liberty, bump map and picture read back and checked against each other
# ============================================================================
# readback_views.py HANDOFF_DIR TILES.tsv OUT.tsv
#   Run with a Python that has the klayout module. Checks:
#   - GDS: one top cell vagos_disp, eight instances of a non-empty vagos_tile, outline as the LEF's.
#   - LEF: one macro vagos_disp of the die's size; every signal pin on the die's edge, on M4 on the
#     west and east edges and M5 on the south and north, on the edge its port group belongs to
#     (Ports and Registers, section 2.1); an obstruction on each of M1 to M9; the supply pins exactly
#     the bump map's pads, VDD_SW pads only over the east tiles.
#   - Liberty: three files, one cell vagos_disp each, the LEF's signal pins, the kit corner's voltage.
#   - Bump map and picture: the table parses, the picture is a PNG of some size.
#   Writes one row a check; exit 1 when any fails or a file is missing.
import csv
import pathlib
import re
import struct
import sys

import klayout.db as db

EDGE = {  # port group: edge, layer
    "disp_": ("west", "M4"), "res_": ("east", "M4"), "iss_": ("south|north", "M5"), "rp_": ("south", "M5"),
    "scan_": ("south", "M5"), "rst_n": ("south", "M5"), "test_mode": ("south", "M5"), "clk": ("south", "M5"),
}
VOLTAGE = {"ss": 0.63, "tt": 0.70, "ff": 0.77}
rows = []


def check(name, ok, figure):
    rows.append((name, "pass" if ok else "FAIL", figure))


def parse_lef(path):
    macro = {"pins": {}, "obs": {}, "size": None}
    pin, layer, section = None, None, None
    for raw in open(path):
        line = raw.strip()
        if line.startswith("SIZE "):
            fields = line.split()
            macro["size"] = (float(fields[1]), float(fields[3]))
        elif line.startswith("PIN "):
            pin = line.split()[1]
            macro["pins"][pin] = {"use": "SIGNAL", "rects": []}
            section = "pin"
        elif line.startswith("END ") and pin and line.split()[1] == pin:
            pin, section = None, None
        elif line == "OBS":
            section = "obs"
        elif line == "END" and section == "obs":
            section = None
        elif line.startswith("USE ") and pin:
            macro["pins"][pin]["use"] = line.split()[1].rstrip(";")
        elif line.startswith("LAYER "):
            layer = line.split()[1]
        elif line.startswith("RECT "):
            x0, y0, x1, y1 = (float(v) for v in line.replace(";", "").split()[1:5])
            if section == "pin":
                macro["pins"][pin]["rects"].append((layer, x0, y0, x1, y1))
            elif section == "obs":
                macro["obs"].setdefault(layer, []).append((x0, y0, x1, y1))
    return macro


def side(rect, width, height):
    _, x0, y0, x1, y1 = rect
    found = []
    if abs(x0) < 1e-6:
        found.append("west")
    if abs(x1 - width) < 1e-6:
        found.append("east")
    if abs(y0) < 1e-6:
        found.append("south")
    if abs(y1 - height) < 1e-6:
        found.append("north")
    return found


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: readback_views.py HANDOFF_DIR TILES.tsv OUT.tsv")
    folder, tiles_path, out_path = pathlib.Path(sys.argv[1]), sys.argv[2], sys.argv[3]
    needed = ["vagos_disp.gds", "vagos_disp.lef", "vagos_disp_bumps.csv", "vagos_disp_bumps.png",
              "vagos_disp_ss.lib", "vagos_disp_tt.lib", "vagos_disp_ff.lib"]
    for name in needed:
        check(f"{name} present", (folder / name).is_file() and (folder / name).stat().st_size > 0,
              f"{(folder / name).stat().st_size if (folder / name).is_file() else 0} bytes")
    if any(result == "FAIL" for _, result, _ in rows):
        return finish(out_path)

    tiles = {}
    with open(tiles_path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            tiles[row["name"]] = (row["supply"], *(float(row[k]) for k in ("x0_um", "y0_um", "x1_um", "y1_um")))
    die = tiles.pop("die")[1:]

    # LEF
    lef = parse_lef(folder / "vagos_disp.lef")
    width, height = lef["size"]
    check("lef outline", abs(width - die[2]) < 1e-3 and abs(height - die[3]) < 1e-3, f"{width:.3f} x {height:.3f} um")
    signal = {name: pin for name, pin in lef["pins"].items() if pin["use"] == "SIGNAL"}
    off_edge, wrong_layer, wrong_side = [], [], []
    for name, pin in signal.items():
        group = next((key for key in EDGE if name.startswith(key)), None)
        edge, layer = EDGE[group] if group else (None, None)
        for rect in pin["rects"]:
            sides = side(rect, width, height)
            if not sides:
                off_edge.append(name)
            elif edge and not any(re.fullmatch(edge, s) for s in sides):
                wrong_side.append(f"{name} on {sides}")
            if layer and rect[0] != layer:
                wrong_layer.append(f"{name} on {rect[0]}")
        if group is None:
            wrong_side.append(f"{name} in no port group")
    check("lef signal pins on the edge", signal and not off_edge, f"{len(signal)} pins, {len(off_edge)} off the edge {off_edge[:3]}")
    check("lef pins by edge", not wrong_side, f"{len(wrong_side)} on another edge {wrong_side[:3]}")
    check("lef pins by layer", not wrong_layer, f"{len(wrong_layer)} on another layer {wrong_layer[:3]}")
    metals = [f"M{n}" for n in range(1, 10)]
    missing = [m for m in metals if m not in lef["obs"]]
    check("lef blockages M1 to M9", not missing, f"obstructions on {sorted(set(lef['obs']) & set(metals))}; missing {missing}")

    bumps = list(csv.DictReader(open(folder / "vagos_disp_bumps.csv")))
    check("bump map", len(bumps) > 0 and {b["net"] for b in bumps} == {"VDD", "VDD_SW", "VSS"},
          f"{len(bumps)} bumps: " + ", ".join(f"{n} {sum(1 for b in bumps if b['net'] == n)}" for n in ("VDD", "VDD_SW", "VSS")))
    for net in ("VDD", "VDD_SW", "VSS"):
        pads = sorted((round(r[1], 3), round(r[2], 3), round(r[3], 3), round(r[4], 3), r[0])
                      for r in lef["pins"].get(net, {"rects": []})["rects"])
        expected = sorted((round(float(b["x_um"]) - float(b["pad_um"]) / 2, 3), round(float(b["y_um"]) - float(b["pad_um"]) / 2, 3),
                           round(float(b["x_um"]) + float(b["pad_um"]) / 2, 3), round(float(b["y_um"]) + float(b["pad_um"]) / 2, 3),
                           b["layer"]) for b in bumps if b["net"] == net)
        check(f"lef {net} pads", pads == expected and pads, f"{len(pads)} pads on {sorted({p[4] for p in pads})}, as the bump map")
    east = [box[1:] for box in tiles.values() if box[0] == "VDD_SW"]
    def within(b, box):
        x, y, half = float(b["x_um"]), float(b["y_um"]), float(b["pad_um"]) / 2
        return box[0] <= x - half and x + half <= box[2] and box[1] <= y - half and y + half <= box[3]
    stray = [b["bump"] for b in bumps if b["net"] == "VDD_SW" and not any(within(b, box) for box in east)]
    check("VDD_SW pads over east tiles", len(east) == 4 and not stray, f"{len(east)} east tiles, {len(stray)} VDD_SW pads elsewhere {stray}")

    # Liberty
    for corner, voltage in VOLTAGE.items():
        text = (folder / f"vagos_disp_{corner}.lib").read_text()
        cells = re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
        pins = set(re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)', text, re.M))
        nominal = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
        library = re.search(r"^library\s*\(\s*(\w+)\s*\)", text, re.M)
        check(f"liberty {corner.upper()}", cells == ["vagos_disp"] and pins == set(signal) and nominal
              and abs(float(nominal.group(1)) - voltage) < 1e-6 and library and library.group(1) == f"vagos_disp_{corner}",
              f"library {library.group(1) if library else '?'}, cells {cells}, {len(pins)} pins as the LEF's: {pins == set(signal)}, "
              f"nom_voltage {nominal.group(1) if nominal else '?'} (kit {voltage})")

    # GDS
    layout = db.Layout()
    layout.read(str(folder / "vagos_disp.gds"))
    tops = layout.top_cells()
    top = tops[0] if len(tops) == 1 else None
    tile = layout.cell("vagos_tile")
    placed = sum(1 for inst in top.each_inst() if inst.cell.name == "vagos_tile") if top else 0
    tile_shapes = sum(tile.shapes(layer).size() for layer in layout.layer_indexes()) if tile else 0
    box = top.dbbox() if top else None
    check("gds top cell", top is not None and top.name == "vagos_disp", f"top cells {[c.name for c in tops]}")
    check("gds tiles", placed == 8 and tile_shapes > 0, f"{placed} instances of vagos_tile, {tile_shapes} shapes in it")
    check("gds outline", box is not None and box.right <= width + 1e-3 and box.top <= height + 1e-3 and box.left >= -1e-3
          and box.bottom >= -1e-3, f"shapes within {box} against the LEF's {width:.3f} x {height:.3f}")

    # Picture
    data = (folder / "vagos_disp_bumps.png").read_bytes()
    size = struct.unpack(">II", data[16:24]) if data[:8] == b"\x89PNG\r\n\x1a\n" else None
    check("bump picture", size is not None and min(size) > 100, f"PNG {size[0]} x {size[1]} px" if size else "not a PNG")
    return finish(out_path)


def finish(out_path):
    with open(out_path, "w") as handle:
        handle.write("check\tresult\tfigure\n")
        for row in rows:
            handle.write("\t".join(str(v) for v in row) + "\n")
    print(open(out_path).read(), end="")
    return 1 if any(result == "FAIL" for _, result, _ in rows) else 0


if __name__ == "__main__":
    sys.exit(main())
