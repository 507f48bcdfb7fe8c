#!/usr/bin/env python3
# ============================================================================
# slvt.py
# SLVT share of the instances of both levels
# ============================================================================
import argparse

from common import KIT_LEFS, InputError, MISSED, PASS, build, census, read_def, read_lef, run, table, top_tiles

LIMIT_PCT = 25.0


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the instances of both levels")
    parser.add_argument("--tile-def", default=build("vagos_tile/final.def"))
    parser.add_argument("--top-def", default=build("vagos_disp/final.def"))
    arguments = parser.parse_args()

    print("slvt: cells named *_SL over all cells, 8 x tile + top, fill, decap and taps left out")
    masters = read_lef(KIT_LEFS)
    tile, _ = census(read_def(arguments.tile_def), masters)
    top, tiles = census(read_def(arguments.top_def), masters)
    top_tiles(tiles, arguments.top_def)

    slvt = 8 * tile["slvt"] + top["slvt"]
    cells = 8 * tile["cell"] + top["cell"]
    if not cells:
        raise InputError("no cells in either DEF")
    share = 100.0 * slvt / cells
    table(["level", "copies", "slvt", "cells", "share_pct"], [
        ["vagos_tile", 8, tile["slvt"], tile["cell"], f"{100.0 * tile['slvt'] / max(tile['cell'], 1):.2f}"],
        ["vagos_disp", 1, top["slvt"], top["cell"], f"{100.0 * top['slvt'] / max(top['cell'], 1):.2f}"],
        ["total", "", slvt, cells, f"{share:.2f}"],
    ])
    print()
    passed = share <= LIMIT_PCT
    table(["figure", "value_pct", "limit_pct", "status"],
          [["slvt share", f"{share:.2f}", f"<= {LIMIT_PCT:.0f}", "pass" if passed else "FAIL"]])
    print("PASS" if passed else "FAIL")
    return PASS if passed else MISSED


if __name__ == "__main__":
    run(main)
