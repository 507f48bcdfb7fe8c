#!/usr/bin/env python3
# ============================================================================
# bump_picture.py
# Picture of the bump map: die, tiles by supply, pads by net, with labels
# ============================================================================
# bump_picture.py BUMPS.csv TILES.tsv OUT.png [WIDTH]
#   BUMPS.csv from scripts/handoff/bump_map.py, TILES.tsv (die and tile outlines with their supply)
#   from flow/handoff/lef.tcl. Drawn as a layout and saved by KLayout's viewer, with no window:
#   run with a Python that has the klayout module.
import csv
import sys

import klayout.db as db
import klayout.lay as lay

# Layer number, fill and frame colours, dither pattern
STYLE = {
    "die":    (1, 0xffffff, 0x000000, 1),
    "VDD":    (2, 0xd62728, 0x7f0000, 0),
    "VDD_SW": (3, 0xff9f1c, 0x8a4b00, 0),
    "VSS":    (4, 0x1f77b4, 0x0b3c5d, 0),
    "tile":   (5, 0xeeeeee, 0x555555, 0),
    "tile_sw": (6, 0xffe7c2, 0x8a4b00, 0),
    "text":   (7, 0x000000, 0x000000, 1),
}


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: bump_picture.py BUMPS.csv TILES.tsv OUT.png [WIDTH]")
    bumps_path, tiles_path, out_path = sys.argv[1:4]
    width = int(sys.argv[4]) if len(sys.argv) == 5 else 1400

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("vagos_disp_bumps")
    layers = {name: layout.layer(number, 0) for name, (number, *_rest) in STYLE.items()}

    def box(x0, y0, x1, y1):
        return db.DBox(x0, y0, x1, y1)

    die = None
    with open(tiles_path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            x0, y0, x1, y1 = (float(row[k]) for k in ("x0_um", "y0_um", "x1_um", "y1_um"))
            if row["name"] == "die":
                die = (x0, y0, x1, y1)
                top.shapes(layers["die"]).insert(box(x0, y0, x1, y1))
                continue
            kind = "tile_sw" if row["supply"] == "VDD_SW" else "tile"
            top.shapes(layers[kind]).insert(box(x0, y0, x1, y1))
            top.shapes(layers["text"]).insert(db.DText(f"{row['name']} ({row['supply']})", db.DTrans(x0 + 2, y1 - 5)))
    if die is None:
        sys.exit(f"bump_picture: no die row in {tiles_path}")

    count = 0
    with open(bumps_path) as handle:
        for row in csv.DictReader(handle):
            x, y, pad = float(row["x_um"]), float(row["y_um"]), float(row["pad_um"])
            top.shapes(layers[row["net"]]).insert(box(x - pad / 2, y - pad / 2, x + pad / 2, y + pad / 2))
            top.shapes(layers["text"]).insert(db.DText(f"{row['bump']} {row['net']}", db.DTrans(x - pad / 2, y + pad / 2 + 1)))
            count += 1
    if not count:
        sys.exit(f"bump_picture: no bumps in {bumps_path}")

    # Legend under the die
    x0, y0, x1, y1 = die
    legend_y = y0 - 14
    for index, net in enumerate(("VDD", "VDD_SW", "VSS")):
        lx = x0 + 5 + index * 70
        top.shapes(layers[net]).insert(box(lx, legend_y, lx + 8, legend_y + 8))
        top.shapes(layers["text"]).insert(db.DText(f"{net} pad", db.DTrans(lx + 11, legend_y + 1)))
    top.shapes(layers["text"]).insert(db.DText(
        f"vagos_disp bump map: {count} pads, die {x1 - x0:.3f} x {y1 - y0:.3f} um", db.DTrans(x0 + 5, legend_y - 12)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "3.0")
    view.set_config("text-font", "0")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().cell("vagos_disp_bumps")
    for name in ("die", "tile", "tile_sw", "VDD", "VDD_SW", "VSS", "text"):
        number, fill, frame, dither = STYLE[name]
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@1"
        props.fill_color = fill
        props.frame_color = frame
        props.dither_pattern = dither
        props.width = 1
        props.name = name
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(db.DBox(x0 - 8, legend_y - 20, x1 + 8, y1 + 8))
    height = int(width * (y1 - y0 + 50) / (x1 - x0 + 16))
    view.save_image(out_path, width, height)
    print(f"bump_picture: {out_path}: {count} pads, {width} x {height} px")
    return 0


if __name__ == "__main__":
    sys.exit(main())
