#!/usr/bin/env python3
# ============================================================================
# instances.py
# Placed instances of both levels against the size target
# ============================================================================
import argparse

from common import CANNOT_RUN, KIT_LEFS, PASS, build, census, read_def, read_lef, run, table, top_tiles

TARGET = 275000


def main():
    parser = argparse.ArgumentParser(description="Placed instances of both levels against the size target")
    parser.add_argument("--tile-def", default=build("vagos_tile/final.def"))
    parser.add_argument("--top-def", default=build("vagos_disp/final.def"))
    arguments = parser.parse_args()

    print("instances: 8 x tile + top, placed, fill and decap left out, taps apart")
    print("Reported only: QUEUE_ENTRIES = 28, the top of its range, sets the size. Exit 0 unless an input is missing.")
    masters = read_lef(KIT_LEFS)
    tile, _ = census(read_def(arguments.tile_def), masters)
    top, tiles = census(read_def(arguments.top_def), masters)
    top_tiles(tiles, arguments.top_def)
    if tile["tile"]:
        print(f"FAIL (cannot run): {arguments.tile_def} holds a tile instance")
        return CANNOT_RUN

    cells = 8 * tile["cell"] + top["cell"]
    taps = 8 * tile["tap"] + top["tap"]
    rows = [
        ["vagos_tile", 8, tile["cell"], tile["tap"], tile["fill"], arguments.tile_def],
        ["vagos_disp", 1, top["cell"], top["tap"], top["fill"], arguments.top_def],
        ["total", "", cells, taps, "", ""],
    ]
    table(["level", "copies", "cells", "taps", "fill_decap", "def"], rows)
    print()
    table(["figure", "instances", "target", "gap"], [
        ["cells", cells, TARGET, f"{cells - TARGET:+d} ({100.0 * (cells - TARGET) / TARGET:+.1f}%)"],
        ["cells and taps", cells + taps, TARGET, f"{cells + taps - TARGET:+d} ({100.0 * (cells + taps - TARGET) / TARGET:+.1f}%)"],
    ])
    print("REPORTED")
    return PASS


if __name__ == "__main__":
    run(main)
