#!/usr/bin/env python3
# ============================================================================
# scan_flush.py
# Scan flush of every chain on the final netlist
# ============================================================================
import argparse
import os
import re
import resource
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import kit_cells  # noqa: E402

CHAINS = 32
TILE_CHAINS = 3
CHAIN_LIMIT = 1600
PHASE = 2048
RUN_LIMIT_S = 1800
ISO_FLOP = "u_pwr_seq.iso_q"

# ============================================================================
# Netlist reading
# ============================================================================
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "endmodule", "assign"}

# Ports held in mode shift (Specification, section 11)
SHIFT_PORTS = {"scan_en": 1, "test_mode": 1}


class Unclassified(Exception):
    pass


class Module:
    """One flat module: instances, pin nets, drivers and loads; kit pins take their Liberty direction."""

    def __init__(self, path, name, kit):
        self.name = name
        self.kit = kit
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        self.text_span = {}
        self.shift_cache = {}
        self.gates = set()
        text = Path(path).read_text()
        start = text.index(f"module {name} ")
        end = text.index("endmodule", start)
        body = text[start:end]
        position = start
        for statement in body.split(";"):
            span = (position, position + len(statement))
            position += len(statement) + 1
            found = STATEMENT.match(statement)
            if not found or found.group(1) in KEYWORDS:
                continue
            cell, inst, connections = found.groups()
            inst = inst.strip()
            self.cells[inst] = cell
            self.text_span[inst] = span
            self.pins[inst] = {}
            for pin, net in PIN.findall(connections):
                nets = [item.strip() for item in net.strip("{}").split(",")]
                for bit, bit_net in enumerate(reversed(nets)):
                    if not bit_net:
                        continue
                    key = pin if len(nets) == 1 else f"{pin}[{bit}]"
                    self.pins[inst][key] = bit_net
                    if is_output(kit, cell, pin):
                        self.driver[bit_net] = (inst, key)
                    else:
                        self.loads.setdefault(bit_net, []).append((inst, key))
        self.text = text

    def kind(self, inst):
        """Liberty class of an instance; a hard tile is "tile"; None when the kit does not class it."""
        cell = self.cells[inst]
        return "tile" if cell == "vagos_tile" else self.kit.kind(cell)

    def output(self, inst):
        return self.pins[inst][self.kit.get(self.cells[inst]).outputs[0]]

    def shift_level(self, net):
        """Level of a net in mode shift, from scan_en = 1 and test_mode = 1 through the logic; None if
        it depends on a flop, a tile, another port or a cell without a class."""
        if net in self.shift_cache:
            return self.shift_cache[net]
        self.shift_cache[net] = None
        level = SHIFT_PORTS.get(net)
        driver = self.driver.get(net)
        if level is None and driver and self.kind(driver[0]) in ("buffer", "inverter", "and2", "logic", "tie"):
            inst, pin = driver
            cell = self.kit.get(self.cells[inst])
            inputs = {name: self.shift_level(self.pins[inst][name]) for name in cell.inputs if name in self.pins[inst]}
            level = kit_cells.evaluate(cell.functions[pin], inputs)
        self.shift_cache[net] = level
        return level


def is_output(kit, cell, pin):
    if cell == "vagos_tile":
        return pin.endswith("_o") or pin == "scan_out"
    return kit.is_output(cell, pin)


def passes(module, inst, pin):
    """For a gate entered on pin: None if it blocks the chain in shift, else whether it inverts."""
    cell = module.kit.get(module.cells[inst])
    if len(cell.outputs) != 1:
        return None
    levels = {name: module.shift_level(module.pins[inst][name]) for name in cell.inputs if name != pin}
    function = cell.functions[cell.outputs[0]]
    table = tuple(kit_cells.evaluate(function, dict(levels, **{pin: level})) for level in (0, 1))
    return {(0, 1): False, (1, 0): True}.get(table)


# ============================================================================
# Chain trace
# ============================================================================
def next_stops(module, net, inverted, clamped=False, depth=0):
    """Scan stops reached from a net through buffers, inverters and gates open in shift (the clamps)."""
    stops = []
    if depth > 64:
        return stops
    if net.startswith("scan_out["):
        stops.append(("out", int(net[9:-1]), inverted, clamped))
    for inst, pin in module.loads.get(net, []):
        kind = module.kind(inst)
        if kind is None:
            raise Unclassified(f"{inst} ({module.cells[inst]}) on chain net {net} of {module.name}: "
                               f"no class in the Liberty files")
        if kind == "tile":
            if pin.startswith("scan_in["):
                stops.append(("tile", (inst, int(pin[8:-1])), inverted, clamped))
        elif kind == "flop":
            if pin == module.kit.get(module.cells[inst]).scan_in:
                stops.append(("flop", inst, inverted, clamped))
        elif kind in ("buffer", "inverter"):
            stops += next_stops(module, module.output(inst), inverted ^ (kind == "inverter"), clamped, depth + 1)
        elif kind in ("and2", "logic"):
            # A gate the chain passes in shift: the clamp, whose control is open with scan_en = 1
            inverts = passes(module, inst, pin)
            if inverts is not None:
                module.gates.add(inst)
                stops += next_stops(module, module.output(inst), inverted ^ inverts, True, depth + 1)
    return stops


def clock_root(module, net):
    """Port or pin that a clock net comes from, through buffers, inverters and clock gates."""
    for _ in range(128):
        if net not in module.driver:
            return net
        inst, pin = module.driver[net]
        kind = module.kind(inst)
        if kind in ("buffer", "inverter"):
            net = module.pins[inst][module.kit.get(module.cells[inst]).inputs[0]]
        elif kind == "clock_gate":
            net = module.pins[inst][module.kit.get(module.cells[inst]).clock]
        else:
            return f"{inst}/{pin}"
    return net


def trace(module, chain, tiles=None):
    """Walks one chain from scan_in[chain] to its scan_out."""
    found = {"flops": 0, "parity": 0, "clamped": False, "clocks": set(), "iso": None,
             "end": None, "error": ""}
    net = f"scan_in[{chain}]"
    inverted = False
    seen = set()
    while True:
        stops = next_stops(module, net, inverted)
        if len(stops) != 1:
            found["error"] = f"{len(stops)} scan stops after {net}"
            return found
        kind, where, inverted, clamped = stops[0]
        found["clamped"] |= clamped
        if kind == "out":
            found["end"] = where
            found["parity"] = int(inverted)
            return found
        if kind == "tile":
            inst, tile_chain = where
            inner = tiles[tile_chain]
            if inner["error"] or inner["end"] != tile_chain or inner["clocks"] != {"clk"}:
                found["error"] = f"tile chain {tile_chain}: {inner['error'] or inner['clocks']}"
                return found
            found["flops"] += inner["flops"]
            found["clocks"] |= {clock_root(module, module.pins[inst]["clk"])}
            inverted ^= bool(inner["parity"])
            net = module.pins[inst][f"scan_out[{tile_chain}]"]
            continue
        if where in seen:
            found["error"] = f"loop at {where}"
            return found
        seen.add(where)
        found["flops"] += 1
        cell = module.kit.get(module.cells[where])
        found["clocks"] |= {clock_root(module, module.pins[where][cell.clock])}
        if ISO_FLOP in where:
            found["iso"] = (found["flops"], int(inverted), where)

        # The flop's output shows the scan input, inverted where the Liberty next_state and function say
        inverted ^= cell.shift_inverts
        net = module.pins[where][cell.outputs[0]]


def chain_map(top, tile):
    """Every top chain traced; tile chains first, as the top enters them."""
    tiles = {chain: trace(tile, chain) for chain in range(TILE_CHAINS)}
    return {chain: trace(top, chain, tiles) for chain in range(CHAINS)}


# ============================================================================
# Faulty copy: the clamps' scan_en term tied off
# ============================================================================
def source(module, net, inverted=False):
    """Driver of a net behind buffers and inverters, with the inversion."""
    for _ in range(64):
        if net not in module.driver:
            return net, inverted
        inst, pin = module.driver[net]
        kind = module.kind(inst)
        if kind in ("buffer", "inverter"):
            net = module.pins[inst][module.kit.get(module.cells[inst]).inputs[0]]
            inverted ^= kind == "inverter"
        else:
            return f"{inst}/{pin}", inverted
    return net, inverted


def untie_scan_enable(top, path):
    """Copy of the top whose clamp control sees scan_en as 0."""
    gates = set()
    for inst in top.gates:

        # The router may swap the AND inputs: the control is the one not from a tile
        for pin in top.kit.get(top.cells[inst]).inputs:
            gate = source(top, top.pins[inst][pin])[0].split("/")[0]
            if top.cells.get(gate) != "vagos_tile":
                gates.add(gate)
    edits = []
    for gate in sorted(gates):
        for pin, net in top.pins[gate].items():
            if is_output(top.kit, top.cells[gate], pin):
                continue
            origin, inverted = source(top, net)
            if origin == "scan_en":
                edits.append((gate, pin, net, int(inverted)))
    if not edits:
        raise SystemExit("scan_flush: no clamp control gate with a scan_en input found")
    text = top.text
    for gate, pin, net, level in sorted(edits, key=lambda edit: -top.text_span[edit[0]][0]):
        first, last = top.text_span[gate]
        statement = text[first:last]
        changed = re.sub(rf"\.{pin}\(\s*{re.escape(net)}\s*\)", f".{pin}(1'b{level})", statement)
        text = text[:first] + changed + text[last:]
    Path(path).write_text(text)
    return edits


# ============================================================================
# Expected lengths from the flow's chain order files
# ============================================================================
def scan_file_lengths(top_scan, tile_scan):
    def counts(path):
        found = {}
        for line in Path(path).read_text().splitlines():
            if not line.strip():
                continue
            port = line.split()[0]
            chain = int(re.fullmatch(r"scan_in\[(\d+)\]", port).group(1))
            found[chain] = found.get(chain, 0) + 1
        return found

    top = counts(top_scan)
    tile = counts(tile_scan)
    lengths = {}
    for chain in range(CHAINS):
        if chain < 24:
            lengths[chain] = tile.get(chain % TILE_CHAINS)
        else:
            lengths[chain] = top.get(chain)
    return lengths


# ============================================================================
# Simulation
# ============================================================================
def kit_models(platform, folder):
    """Platform models, plus LVT names for the same functions."""
    stdcell = Path(platform) / "verilog" / "stdcell"
    rvt = sorted(stdcell.glob("asap7sc7p5t_*_RVT_*.v"))
    if len(rvt) != 5:
        raise SystemExit(f"scan_flush: expected 5 RVT cell models in {stdcell}, found {len(rvt)}")

    # The platform models only the R flavour; L cells share its functions
    folder.mkdir(parents=True, exist_ok=True)
    lvt = []
    for model in rvt:
        renamed = folder / model.name.replace("_RVT_", "_LVT_from_RVT_")
        renamed.write_text(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_L", model.read_text()))
        lvt.append(renamed)
    return [str(path) for path in rvt + lvt]


def simulate(args, run, netlist, models, mode, hold_chain, hold_value, iso_value, iso_flop):
    folder = (Path(args.build) / run).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    probe = folder / "scan_flush_probe.svh"
    escaped = "\\" + iso_flop.lstrip("\\")
    probe.write_text(f"`define SCAN_FLUSH_ISO_QN dut.{escaped} .QN\n")
    files = folder / "files.f"
    sources = models + [args.tile, netlist, str(probe), args.bench]
    files.write_text("\n".join(str(Path(path).resolve()) for path in sources) + "\n")
    command = [word.format(files=files, top="scan_flush_tb", seed=1) for word in shlex.split(args.simulator)] + [
        f"+MODE={mode}", f"+PHASE={args.phase}", f"+HOLD_CHAIN={hold_chain}",
        f"+HOLD_VALUE={hold_value}", f"+ISO_VALUE={iso_value}"]
    log = folder / "sim.log"
    started = time.time()
    with open(log, "w") as output:
        output.write(" ".join(command) + "\n")
        output.flush()
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=folder,
                                    timeout=RUN_LIMIT_S).returncode
        except subprocess.TimeoutExpired:
            status = f"time-out after {RUN_LIMIT_S} s"
    seconds = time.time() - started
    results = {}
    notes = []
    for line in log.read_text().splitlines():
        if line.startswith("RESULT "):
            fields = dict(item.split("=", 1) for item in line.split()[1:])
            results[int(fields["chain"])] = fields
        elif line.startswith("NOTE ") or line.startswith("MISS "):
            notes.append(line)
    return {"status": status, "results": results, "notes": notes, "seconds": seconds, "log": log}


# ============================================================================
# Table and verdict
# ============================================================================
LABELS = {"iso1": "iso=1", "iso0": "iso=0", "moving": "iso moving"}


def table(runs, outcomes, traced, expected, misses):
    lines = ["Chains of the final netlist, lengths in flops, 0011 and walking-1 results at scan_out."]
    header = f"{'chain':>5} {'clock':<7} {'side':<5} {'file':>5} {'trace':>5} {'meas':>5} {'par':>3} {'<=1600':<6}"
    for mode in runs:
        header += f" {LABELS[mode] + ' 0011':<16} {LABELS[mode] + ' walk-1':<17}"
    lines += [header, "-" * len(header)]
    for chain in range(CHAINS):
        found = traced[chain]
        clocks = sorted(found["clocks"])
        if len(clocks) != 1:
            misses.append(f"chain {chain}: clocks {clocks}")
        side = "east" if found["clamped"] else ("top" if chain >= 24 else "west")
        lengths = set()
        parities = set()
        cells = []
        for mode in runs:
            result = outcomes[mode]["results"].get(chain)
            if result is None:
                misses.append(f"chain {chain}: no result in run {mode}")
                cells += ["none", "none"]
                continue
            if result["tested"] == "0":
                cells += ["held", "held"]
                continue
            lengths.add(int(result["length"]))
            parities.add(result["parity"])
            cells += [result["p0011"], result["walk"]]
            failed = [f"{key} {result[key]}" for key in ("fill", "p0011", "walk") if result[key] != "PASS"]
            if failed:
                misses.append(f"chain {chain}: run {mode}: {', '.join(failed)}")

        # One length in every run, equal to the flow's order file and to the trace
        length = lengths.pop() if len(lengths) == 1 else -1
        parity = parities.pop() if len(parities) == 1 else "?"
        if length < 1:
            misses.append(f"chain {chain}: no single measured length")
        elif length != expected[chain] or length != found["flops"]:
            misses.append(f"chain {chain}: measured {length}, order file {expected[chain]}, netlist {found['flops']}")
        elif length > CHAIN_LIMIT:
            misses.append(f"chain {chain}: {length} flops, over {CHAIN_LIMIT}")
        if parity != "?" and int(parity) != found["parity"]:
            misses.append(f"chain {chain}: parity {parity}, netlist {found['parity']}")
        limit = "-" if length < 1 else ("yes" if length <= CHAIN_LIMIT else "NO")
        row = (f"{chain:>5} {'/'.join(clocks) or '-':<7} {side:<5} {expected[chain] or '-':>5} "
               f"{found['flops']:>5} {length if length > 0 else '-':>5} {parity:>3} {limit:<6}")
        for index, cell in enumerate(cells):
            row += f" {cell:<16}" if index % 2 == 0 else f" {cell:<17}"
        lines.append(row.rstrip())
    return lines


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Scan flush of every chain on the final netlist")
    parser.add_argument("--top", required=True, help="final top netlist")
    parser.add_argument("--tile", required=True, help="final tile netlist")
    parser.add_argument("--top-scan", required=True, help="top chain order from the flow")
    parser.add_argument("--tile-scan", required=True, help="tile chain order from the flow")
    parser.add_argument("--bench", required=True, help="testbench source")
    parser.add_argument("--platform", required=True, help="kit platform folder")
    parser.add_argument("--liberty", required=True, nargs="+", help="the flow's Liberty files, for the cell classes")
    parser.add_argument("--simulator", required=True, help="four-state simulator command, with {files}, {top} and {seed}")
    parser.add_argument("--build", required=True, help="output folder")
    parser.add_argument("--report", help="table written here when every chain passes")
    parser.add_argument("--phase", type=int, default=PHASE, help="cycles a phase")
    parser.add_argument("--fault", action="store_true", help="run on a copy whose clamps ignore scan_en")
    args = parser.parse_args()
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    if args.report and os.path.exists(args.report):
        os.remove(args.report)
    started = time.time()
    lines = []

    # Inputs as read
    for path in (args.top, args.tile, args.top_scan, args.tile_scan):
        stamp = time.strftime("%Y-%m-%d %H:%M", time.gmtime(os.path.getmtime(path)))
        lines.append(f"read {path} ({stamp} UTC)")
    if os.path.getmtime(args.top_scan) > os.path.getmtime(args.top):
        lines.append("note: the top chain order file is newer than the top netlist")

    # Static trace; cells are classed by their Liberty function, and a cell without a class on a
    # chain net ends the run
    try:
        kit = kit_cells.Kit(args.liberty)
    except kit_cells.LibertyError as error:
        raise SystemExit(f"scan_flush: {error}")
    lines.append(f"cell classes from {len(kit.files)} Liberty files: " +
                 ", ".join(f"{count} {kind}" for kind, count in sorted(kit.summary().items(), key=str)))
    sys.setrecursionlimit(20000)
    top = Module(args.top, "vagos_disp", kit)
    tile = Module(args.tile, "vagos_tile", kit)
    try:
        traced = chain_map(top, tile)
    except Unclassified as error:
        print("\n".join(lines))
        print(f"MISS chain trace: {error}")
        print("scan flush: FAIL (unclassified cell on a chain)")
        return 1
    gated = sorted(top.gates)
    lines.append(f"gates passed in shift: {len(gated)} ({', '.join(sorted({top.cells[g] for g in gated}))})")
    expected = scan_file_lengths(args.top_scan, args.tile_scan)
    misses = []
    for chain, found in traced.items():
        if found["error"] or found["end"] != chain:
            misses.append(f"chain {chain}: netlist trace: {found['error'] or 'ends at scan_out[%s]' % found['end']}")
    iso_chains = [(chain, found["iso"]) for chain, found in traced.items() if found["iso"]]
    if len(iso_chains) != 1:
        raise SystemExit(f"scan_flush: isolation flop {ISO_FLOP} found on {len(iso_chains)} chains")
    iso_chain, (iso_position, iso_parity, iso_flop) = iso_chains[0]
    lines.append(f"iso flop {iso_flop}: chain {iso_chain}, flop {iso_position} from scan_in, "
                 f"{iso_parity} inversions before it (mod 2)")

    # Netlist under test; the faulty copy ties the clamps' scan_en term off
    netlist = args.top
    prefix = ""
    if args.fault:
        netlist = str(build / "fault" / "vagos_disp.v")
        prefix = "fault/"
        Path(netlist).parent.mkdir(parents=True, exist_ok=True)
        for gate, pin, net, level in untie_scan_enable(top, netlist):
            lines.append(f"fault copy: {gate} pin {pin} ({net}, from scan_en) tied to {level}")

    # Runs: iso held at 1, at 0, then moving with its chain's data
    models = kit_models(args.platform, build / "models")
    runs = {"iso1": 1, "iso0": 0, "moving": 0}
    outcomes = {}
    for mode, iso_value in runs.items():
        outcome = simulate(args, prefix + mode, netlist, models, mode, iso_chain, iso_value ^ iso_parity,
                           iso_value, iso_flop)
        outcomes[mode] = outcome
        lines.append(f"run {prefix}{mode}: exit {outcome['status']}, {outcome['seconds']:.1f} s, log {outcome['log']}")
        lines += [f"  {note}" for note in outcome["notes"]]
        if outcome["status"] != 0:
            misses.append(f"run {prefix}{mode}: simulator exit {outcome['status']}")

    lines.append("")
    lines += table(runs, outcomes, traced, expected, misses)
    usage = resource.getrusage(resource.RUSAGE_CHILDREN)
    lines.append("")
    lines.append(f"wall time {time.time() - started:.1f} s, simulator peak memory {usage.ru_maxrss / 1024:.0f} MB")
    lines += [f"MISS {miss}" for miss in misses]
    lines.append(f"scan flush: {'FAIL' if misses else 'PASS'} ({len(misses)} misses)")
    print("\n".join(lines))
    if args.report and not misses:
        Path(args.report).write_text("\n".join(lines) + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
