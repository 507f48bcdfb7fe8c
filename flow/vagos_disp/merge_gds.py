#!/usr/bin/env python3
# ============================================================================
# merge_gds.py
# Top stream with the routed tile's layout merged in
# ============================================================================
# merge_gds.py TOP.gds TILE.gds OUT.gds [TILE_CELL]
#   The top's stream holds the kit cells and an empty tile cell. The tile's stream holds the tile
#   and its own copies of the kit cells. Reading it with new cells overwriting the old ones fills
#   the tile cell and leaves each kit cell defined once, where adding to them would draw every
#   shape of a cell that both levels use twice.

import sys

import klayout.db as db


def shape_count(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: merge_gds.py TOP.gds TILE.gds OUT.gds [TILE_CELL]")
    top_path, tile_path, out_path = sys.argv[1:4]
    tile_name = sys.argv[4] if len(sys.argv) == 5 else "vagos_tile"

    # Kit cells as the tile's stream gives them, for the comparison below
    tile_alone = db.Layout()
    tile_alone.read(tile_path)
    if tile_alone.cell(tile_name) is None:
        sys.exit(f"merge_gds: no cell {tile_name} in {tile_path}")

    layout = db.Layout()
    layout.read(top_path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"merge_gds: {top_path} has {len(tops)} top cells, one expected")
    top = tops[0]
    before = {cell.name: shape_count(layout, cell) for cell in layout.each_cell()}
    empty = layout.cell(tile_name)
    if empty is None or shape_count(layout, empty) or empty.child_instances():
        sys.exit(f"merge_gds: {top_path} must hold {tile_name} as an empty cell")

    # A cell that both streams hold must be the same cell, or the tile's copy would replace the top's
    differing = []
    for cell in tile_alone.each_cell():
        if cell.name != tile_name and cell.name in before:
            if (shape_count(tile_alone, cell), str(cell.bbox())) != (before[cell.name], str(layout.cell(cell.name).bbox())):
                differing.append(cell.name)
    if differing:
        sys.exit(f"merge_gds: cells that the two streams draw differently: {', '.join(sorted(differing)[:10])}")

    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(tile_path, options)

    # Each kit cell once: its shapes as in either stream alone, never their sum
    doubled = []
    for cell in layout.each_cell():
        if cell.name == tile_name:
            continue
        alone = tile_alone.cell(cell.name)
        expected = shape_count(tile_alone, alone) if alone is not None else before.get(cell.name)
        if expected is not None and shape_count(layout, cell) != expected:
            doubled.append(cell.name)
    if doubled:
        sys.exit(f"merge_gds: cells whose shapes differ after the merge: {', '.join(sorted(doubled)[:10])}")

    placed = sum(1 for inst in top.each_inst() if inst.cell.name == tile_name)
    tile = layout.cell(tile_name)
    if not shape_count(layout, tile) and not tile.child_instances():
        sys.exit(f"merge_gds: {tile_name} is still empty after the merge")
    if len(layout.top_cells()) != 1:
        sys.exit(f"merge_gds: the merge left {len(layout.top_cells())} top cells")

    layout.write(out_path)
    names = {cell.name for cell in layout.each_cell()}
    print(f"merge_gds: {out_path}: top {top.name}, {placed} instances of {tile_name}, "
          f"{len(names)} cells, none doubled")


if __name__ == "__main__":
    main()
