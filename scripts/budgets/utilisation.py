#!/usr/bin/env python3
# ============================================================================
# utilisation.py
# Tile utilisation and channels between tiles
# ============================================================================
import argparse

from common import CANNOT_RUN, KIT_LEFS, MISSED, PASS, InputError, build, kind, read_def, read_lef, run, site_height, table
from common import census, top_tiles

UTILISATION_PCT = 68.0
CHANNEL_UM = 12.0

# Figures are compared as printed, to two decimals
ROUNDING = 0.005


def utilisation(design, masters, height):
    """Cells and taps over the rows, in percent; fill and decap left out."""
    core = sum(width * height for _, _, width in design["rows"])
    if not core:
        raise InputError(f"no ROW in {design['path']}")
    area = 0.0
    for _, master, _, _, _, _ in design["components"]:
        if kind(master, masters) in ("cell", "tap"):
            area += masters[master][0] * masters[master][1]
    return 100.0 * area / core, area, core


def channels(tiles, size):
    """Gaps between neighbouring tiles of each row, west to east."""
    width, height = size
    rows = {}
    for name, (x, y, orient) in tiles.items():
        if orient not in ("N", "S", "FN", "FS"):
            raise InputError(f"{name} is turned ({orient}); the channel rule expects rows")
        rows.setdefault(round(y, 3), []).append((x, name))
    gaps = []
    for y, members in sorted(rows.items()):
        members.sort()
        for (west_x, west), (east_x, east) in zip(members, members[1:]):
            gaps.append((f"{west} | {east}", east_x - (west_x + width)))
    return gaps


def main():
    parser = argparse.ArgumentParser(description="Tile utilisation and channels between tiles")
    parser.add_argument("--tile-placed", default=build("vagos_tile/4_place.def"))
    parser.add_argument("--tile-final", default=build("vagos_tile/final.def"))
    parser.add_argument("--top-def", default=build("vagos_disp/final.def"))
    arguments = parser.parse_args()

    print(f"utilisation: tile cells and taps over its rows (fill, decap out) <= {UTILISATION_PCT:.0f}%;"
          f" channels between tiles <= {CHANNEL_UM:.0f} um")
    masters = read_lef(KIT_LEFS)
    height = site_height()
    rows = []
    placed = read_def(arguments.tile_placed)
    final = read_def(arguments.tile_final)
    for stage, design in (("placement", placed), ("final", final)):
        value, area, core = utilisation(design, masters, height)
        rows.append([f"tile utilisation, {stage}", f"{value:.2f} %", f"<= {UTILISATION_PCT:.0f} %",
                     value <= UTILISATION_PCT + ROUNDING, f"{area:.1f} of {core:.1f} um2"])

    # Tile footprint: the final layout's die
    left, bottom, right, top = final["die"]
    size = (right - left, top - bottom)
    if placed["die"] != final["die"]:
        raise InputError(f"tile die differs between {arguments.tile_placed} and {arguments.tile_final}")
    unread = None
    try:
        _, tiles = census(read_def(arguments.top_def), masters)
        top_tiles(tiles, arguments.top_def)
        for pair, gap in channels(tiles, size):
            rows.append([f"channel {pair}", f"{gap:.3f} um", f"0 to {CHANNEL_UM:.0f} um",
                         -ROUNDING <= gap <= CHANNEL_UM + ROUNDING, f"tile {size[0]:.3f} x {size[1]:.3f} um"])
    except InputError as error:
        unread = error
        rows.append(["channels", "-", f"0 to {CHANNEL_UM:.0f} um", False, str(error)])

    table(["figure", "value", "limit", "status", "note"],
          [[name, value, limit, "pass" if passed else "FAIL", note] for name, value, limit, passed, note in rows])
    if unread:
        print(f"FAIL (cannot run): {unread}")
        return CANNOT_RUN
    passed = all(row[3] for row in rows)
    print("PASS" if passed else "FAIL")
    return PASS if passed else MISSED


if __name__ == "__main__":
    run(main)
