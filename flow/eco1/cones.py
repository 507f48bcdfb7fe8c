#!/usr/bin/env python3
# ============================================================================
# cones.py
# Fan-in cones of the ECO's new registers
# ============================================================================
# cones.py NETLIST PATTERN OUT.tcl LIBERTY..
#   Reads the patched RTL's synthesis, takes every register whose name starts with PATTERN, and
#   walks back from its data pin to register outputs and ports. Writes the cells, their pins' nets
#   and the cone's inputs as Tcl lists for the ECO stage; prints a table of the counts.
#   Fails on a constant, a macro or a clock gate inside a cone, and on an unknown cell.

import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*$")
END = re.compile(r"^\s*\);\s*$")
RESET_FLOP = "u_dispatch.pipe_rst_n_q"


def pin_directions(paths):
    """Output pins of every cell in the Liberty files."""
    outputs = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = cell.group(1)
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end(): end if end > 0 else len(text)]
            pins = re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?(\w+)\"?", body)
            outputs[name] = {pin for pin, direction in pins if direction == "output"}
    return outputs


def read_netlist(path):
    """Instances as name -> (cell, {pin: net}); nets as written, escaped names trimmed."""
    instances = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if current is None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire"):
                    current = (match.group(2).lstrip("\\").strip(), match.group(1), {})
                continue
            match = PIN.match(line)
            if match:
                current[2][match.group(1)] = match.group(2).strip().lstrip("\\").strip()
            elif END.match(line):
                instances[current[0]] = (current[1], current[2])
                current = None
            else:
                sys.exit(f"cones.py: unparsed line in {current[0]}: {line.rstrip()}")
    return instances


def is_register(cell):
    return cell.startswith(("DFF", "SDF", "DHL", "DLL"))


def tcl(text):
    return "{" + text + "}"


def main():
    netlist, pattern, out, libraries = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    outputs = pin_directions(libraries)
    instances = read_netlist(netlist)

    drivers = {}
    for name, (cell, pins) in instances.items():
        if cell not in outputs:
            outputs[cell] = set()
            if cell != "vagos_tile":
                sys.exit(f"cones.py: {cell} of {name} is in no Liberty file")
        for pin, net in pins.items():
            if pin in outputs[cell]:
                drivers[net] = (name, pin)

    registers = sorted(name for name, (cell, _) in instances.items()
                       if name.startswith(pattern) and is_register(cell))
    if not registers:
        sys.exit(f"cones.py: no register matches {pattern}")

    # The core reset: the data net of the pipeline's reset flop is the synchronised reset, and every net
    # joined to it through buffers and inverters carries it too. The cones stop there, so that the ECO
    # takes the 1.0 reset net and not a second copy of the synchroniser's test_mode mux, whose
    # redundant term lets rst_n past the case analysis of the crossings check
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in outputs[cell]:
                loads.setdefault(net, []).append((name, pin))
    reset_flops = [name for name, (cell, _) in instances.items() if name.startswith(RESET_FLOP)]
    if len(reset_flops) != 1:
        sys.exit(f"cones.py: {len(reset_flops)} registers named {RESET_FLOP}")
    net = instances[reset_flops[0]][1]["D"]
    polarity = True
    while net in drivers and instances[drivers[net][0]][0].startswith(("BUF", "INV")):
        cell, pins = instances[drivers[net][0]]
        polarity = polarity != cell.startswith("INV")
        net = pins["A"]
    reset = {net: polarity}
    stack = [net]
    while stack:
        net = stack.pop()
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if cell.startswith(("BUF", "INV")) and pins["Y"] not in reset:
                reset[pins["Y"]] = reset[net] != cell.startswith("INV")
                stack.append(pins["Y"])

    cone = {}
    inputs = {}
    stack = [instances[name][1]["D"] for name in registers]
    while stack:
        net = stack.pop()
        if net in inputs:
            continue
        if net in reset:
            inputs[net] = ("reset", "rst_n" if reset[net] else "rst")
            continue
        if re.match(r"^\d+'", net):
            sys.exit(f"cones.py: constant {net} in a cone")
        if net not in drivers:
            inputs[net] = ("port", net)
            continue
        name, pin = drivers[net]
        cell = instances[name][0]
        if is_register(cell):
            inputs[net] = ("register", name, pin)
            continue
        if cell.startswith("ICG") or cell == "vagos_tile":
            sys.exit(f"cones.py: {cell} {name} inside a cone")
        if name in cone:
            continue
        cone[name] = cell
        for other_pin, other_net in instances[name][1].items():
            if other_pin not in outputs[cell]:
                stack.append(other_net)

    with open(out, "w") as handle:
        handle.write(f"# Generated by flow/eco1/cones.py from {netlist}: do not edit\n")
        handle.write("set eco_registers {\n")
        for name in registers:
            cell, pins = instances[name]
            handle.write(f"  {tcl(name)} {tcl(cell)} {{{' '.join(f'{p} {tcl(n)}' for p, n in sorted(pins.items()))}}}\n")
        handle.write("}\nset eco_cells {\n")
        for name in sorted(cone):
            cell, pins = instances[name]
            handle.write(f"  {tcl(name)} {tcl(cell)} {{{' '.join(f'{p} {tcl(n)}' for p, n in sorted(pins.items()))}}}\n")
        handle.write("}\nset eco_inputs {\n")
        for net in sorted(inputs):
            handle.write(f"  {tcl(net)} {{{' '.join(tcl(word) for word in inputs[net])}}}\n")
        handle.write("}\n")

    print(f"{'item':24s} {'count':>6s}")
    print(f"{'registers':24s} {len(registers):6d}")
    print(f"{'cone cells':24s} {len(cone):6d}")
    print(f"{'cone inputs':24s} {len(inputs):6d}")
    for net in sorted(inputs):
        print(f"  input {net:40s} {' '.join(inputs[net])}")


if __name__ == "__main__":
    main()
