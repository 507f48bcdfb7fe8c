# ============================================================================
# common.py
# DEF, LEF and table helpers of the budget scripts
# ============================================================================
import os
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
PLATFORM_DIR = pathlib.Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
KIT_LEFS = [PLATFORM_DIR / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
TILE_MASTER = "vagos_tile"
TILES = [f"u_tile{index}" for index in range(8)]

# Exit codes
PASS = 0
MISSED = 1
CANNOT_RUN = 2


class InputError(Exception):
    """A file, section or line that the script needs and can't read."""


def build(path):
    return ROOT / "build" / path


def need(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise InputError(f"missing file {path}")
    return path


def read_lef(paths):
    """{macro: (width_um, height_um, class)} of every MACRO in the files."""
    masters = {}
    for path in paths:
        macro = None
        for line in need(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                masters[macro] = [0.0, 0.0, ""]
            elif macro and len(words) >= 2 and words[0] == "CLASS":
                masters[macro][2] = " ".join(words[1:])
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                masters[macro][0] = float(words[1])
                masters[macro][1] = float(words[3])
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return {name: tuple(value) for name, value in masters.items()}


def site_height(site="asap7sc7p5t"):
    text = need(KIT_LEFS[0]).read_text()
    match = re.search(rf"^SITE {site}\s*$.*?SIZE\s+(\S+)\s+BY\s+(\S+)", text, re.S | re.M)
    if not match:
        raise InputError(f"no SITE {site} in {KIT_LEFS[0]}")
    return float(match.group(2))


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise InputError(f"no {name} section in {path}")
    return int(match.group(1)), match.group(2)


def read_def(path):
    """Units, die (um), rows (x, y, width um) and components (name, master, status, x, y, orient)."""
    path = need(path)
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise InputError(f"no UNITS or DIEAREA in {path}")
    scale = float(units.group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, _ = (int(value) for value in match.groups())
        for _ in range(count_y):
            rows.append((x / scale, y / scale, count_x * step_x / scale))
    declared, body = section(text, "COMPONENTS", path)
    components = []
    for entry in body.split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if match:
            name, master, status, x, y, orient = match.groups()
            components.append((name, master, status, int(x) / scale, int(y) / scale, orient))
        elif re.match(r"- (\S+) (\S+)", entry) and "UNPLACED" in entry:
            raise InputError(f"unplaced component in {path}: {entry[:80]}")
        else:
            raise InputError(f"unparsed component in {path}: {entry[:80]}")
    if len(components) != declared:
        raise InputError(f"{path}: COMPONENTS declares {declared}, found {len(components)}")
    die_um = tuple(int(value) / scale for value in die.groups())
    return {"path": path, "die": die_um, "rows": rows, "components": components}


def kind(master, masters):
    """fill (fill and decap), tap, tile or cell; an unknown master is an input error."""
    if master == TILE_MASTER:
        return "tile"
    if master not in masters:
        raise InputError(f"cell {master} is in no kit LEF")
    lef_class = masters[master][2]
    if lef_class == "CORE SPACER":
        return "fill"
    if lef_class == "CORE WELLTAP":
        return "tap"
    if lef_class.startswith("BLOCK"):
        raise InputError(f"block {master} is not the tile")
    return "cell"


def census(design, masters):
    """Counts by kind, and the instances of the tile with their place."""
    counts = {"cell": 0, "tap": 0, "fill": 0, "tile": 0, "slvt": 0}
    tiles = {}
    for name, master, status, x, y, orient in design["components"]:
        what = kind(master, masters)
        counts[what] += 1
        if what == "cell" and master.endswith("_SL"):
            counts["slvt"] += 1
        if what == "tile":
            tiles[name.replace("\\", "")] = (x, y, orient)
    return counts, tiles


def top_tiles(tiles, path):
    if sorted(tiles) != sorted(TILES):
        raise InputError(f"{path}: tile instances {sorted(tiles)}, expected {TILES}")


def read_flat(directory):
    """Summary facts and register rows of one flat timing session (flow/common/flat_timing.tcl)."""
    directory = pathlib.Path(directory)
    facts = {}
    for line in need(directory / "summary.tsv").read_text().splitlines():
        key, _, value = line.partition("\t")
        facts[key] = value
    if facts.get("complete") != "1":
        raise InputError(f"{directory}/summary.tsv: the session did not finish")
    if facts.get("top_spef") == "none":
        raise InputError(f"{directory}: the top was timed without its SPEF")
    if facts.get("tiles") != "8":
        raise InputError(f"{directory}: {facts.get('tiles')} tiles, expected 8")
    return facts


def number(facts, key, where):
    try:
        return float(facts[key])
    except (KeyError, ValueError):
        raise InputError(f"{where}: no number for {key}")


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]
    for row in [header, *rows]:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())


def run(main):
    """Runs a script's main; an input it can't read ends it with CANNOT_RUN."""
    try:
        sys.exit(main())
    except InputError as error:
        print(f"FAIL (cannot run): {error}")
        sys.exit(CANNOT_RUN)
