# ============================================================================
# kit_cells.py
# Cell classes of the kit, read from the Liberty files the flow uses
# ============================================================================
"""Classes of the kit's cells from the Liberty ``function`` of their output pins.

The netlist checks trace chains and clamp controls through cells by what the
cells do, never by their names: a resizer or a clock tree builder may put any
buffer or inverter of the kit (BUF, HB, INV, CKINVDC) on a net. Classes:

  buffer      one input, output = input
  inverter    one input, output = !input
  and2        two inputs, output = A * B (the clamp's function)
  tie         no input, constant output
  logic       any other combinational cell
  flop        an ``ff`` group; scan pins found from ``next_state``
  clock_gate  ``clock_gating_integrated_cell``
  latch       a ``latch`` or ``statetable`` group without clock gating
A cell missing from the Liberty files, or one whose output pin carries no
function and that has no sequential group, has no class: the caller fails.
"""

import gzip
import itertools
import re
from pathlib import Path

TOKEN = re.compile(r'([A-Za-z_]\w*)\s*\(([^)]*)\)\s*\{|(\})|([A-Za-z_]\w*)\s*:\s*("[^"]*"|[^;{}]*?)\s*;', re.S)

# Table values and indices: most of a file's text, never needed here
TABLES = re.compile(r"\b(values|index_\d)\s*\([^)]*\)\s*;")


class LibertyError(Exception):
    pass


# ----------------------------------------------------------------------------
# Boolean expressions of the Liberty function syntax
# ----------------------------------------------------------------------------
def parse_function(text):
    """Expression tree of a Liberty function: ! and ' negate, * & and space AND, + | OR, ^ XOR."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def or_expr():
        node = xor_expr()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xor_expr())
        return node

    def xor_expr():
        node = and_expr()
        while peek() == "^":
            take()
            node = ("xor", node, and_expr())
        return node

    def and_expr():
        node = unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        node = primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            node = or_expr()
            if take() != ")":
                raise LibertyError(f"unbalanced function {text!r}")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise LibertyError(f"cannot read function {text!r}")
        return ("var", token)

    tree = or_expr()
    if position != len(tokens):
        raise LibertyError(f"cannot read function {text!r}")
    return tree


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(node) for node in tree[1:]))


def evaluate(tree, values):
    """Value of the tree; None where it depends on a variable that values lacks."""
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "var":
        return values.get(tree[1])
    if kind == "not":
        value = evaluate(tree[1], values)
        return None if value is None else 1 - value
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return None if left is None or right is None else 1
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return None if left is None or right is None else 0
    return None if left is None or right is None else left ^ right


def truth(tree, names):
    """Output for every assignment of names, first name most significant."""
    return tuple(evaluate(tree, dict(zip(names, bits))) for bits in itertools.product((0, 1), repeat=len(names)))


# ----------------------------------------------------------------------------
# Liberty reading: cell, pin and sequential groups only
# ----------------------------------------------------------------------------
def read_liberty(path):
    """Cell name to {"attrs", "pins", "seq"} of one Liberty file."""
    path = Path(path)
    if not path.is_file():
        raise LibertyError(f"missing Liberty file {path}")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    text = TABLES.sub("", text)
    cells = {}
    stack = []
    for match in TOKEN.finditer(text):
        group, argument, close, attribute, value = match.groups()
        if close:
            if not stack:
                raise LibertyError(f"{path}: unbalanced braces")
            stack.pop()
            continue
        if group:
            argument = argument.strip().strip('"')
            entry = None
            if group == "cell" and len(stack) == 1:
                entry = {"attrs": {}, "pins": {}, "seq": []}
                cells[argument] = entry
            elif len(stack) == 2 and stack[1] is not None:
                cell = stack[1]
                if group == "pin":
                    entry = {}
                    cell["pins"][argument] = entry
                elif group in ("ff", "latch", "statetable"):
                    entry = {"kind": group, "names": [name.strip().strip('"') for name in argument.split(",")]}
                    cell["seq"].append(entry)
            stack.append(entry)
            continue
        if stack and stack[-1] is not None and len(stack) in (2, 3):
            target = stack[-1]["attrs"] if len(stack) == 2 else stack[-1]
            target[attribute] = value.strip().strip('"')
    if stack:
        raise LibertyError(f"{path}: unbalanced braces")
    return cells


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
class Cell:
    """One master: its class, pin directions and, for flops, the scan pins and shift parity."""

    def __init__(self, name, group):
        self.name = name
        self.inputs = sorted(p for p, a in group["pins"].items() if a.get("direction") == "input")
        self.outputs = sorted(p for p, a in group["pins"].items() if a.get("direction") == "output")
        self.functions = {}
        for pin in self.outputs:
            if "function" in group["pins"][pin]:
                self.functions[pin] = parse_function(group["pins"][pin]["function"])
        self.clock = None
        self.scan_in = None
        self.scan_enable = None
        self.data = None
        self.shift_inverts = None
        self.data_inverts = None
        self.kind = self.classify(group)

    def classify(self, group):
        flops = [s for s in group["seq"] if s["kind"] == "ff"]
        if "clock_gating_integrated_cell" in group["attrs"]:
            clocks = [p for p, a in group["pins"].items() if a.get("clock") == "true"]
            self.clock = clocks[0] if len(clocks) == 1 else None
            return "clock_gate" if self.clock else None
        if flops:
            return "flop" if self.read_flop(flops[0]) else None
        if group["seq"]:
            return "latch"
        if not self.outputs or set(self.functions) != set(self.outputs):
            return None
        if len(self.outputs) != 1:
            return "logic"
        tree = self.functions[self.outputs[0]]
        names = sorted(variables(tree))
        table = truth(tree, names)
        if not names:
            return "tie"
        if len(names) == 1 and table == (0, 1):
            return "buffer"
        if len(names) == 1 and table == (1, 0):
            return "inverter"
        if len(names) == 2 and table == (0, 0, 0, 1):
            return "and2"
        return "logic"

    def read_flop(self, ff):
        """Clock, data and scan pins from next_state; whether the output shows D, and SI in shift, inverted."""
        if len(ff["names"]) != 2 or "next_state" not in ff or "clocked_on" not in ff:
            return False
        state, complement = ff["names"]
        clock = sorted(variables(parse_function(ff["clocked_on"])))
        if len(clock) != 1 or len(self.outputs) != 1 or self.outputs[0] not in self.functions:
            return False
        self.clock = clock[0]
        output = truth(self.functions[self.outputs[0]], [state, complement])
        if output not in ((0, 0, 1, 1), (1, 1, 0, 0)):
            return False
        output_inverts = output == (1, 1, 0, 0)
        tree = parse_function(ff["next_state"])
        names = sorted(variables(tree))
        if len(names) == 1:
            table = truth(tree, names)
            if table not in ((0, 1), (1, 0)):
                return False
            self.data = names[0]
            self.data_inverts = (table == (1, 0)) != output_inverts
            return True

        # Scan flop: with the enable at 1 the next state follows the scan input alone, at 0 the data
        for enable, scan_in in itertools.permutations(names, 2):
            others = [n for n in names if n not in (enable, scan_in)]
            if len(others) != 1:
                continue
            on = tuple(evaluate(tree, {enable: 1, scan_in: s, others[0]: d}) for s in (0, 1) for d in (0, 1))
            off = tuple(evaluate(tree, {enable: 0, scan_in: s, others[0]: d}) for s in (0, 1) for d in (0, 1))
            if on in ((0, 0, 1, 1), (1, 1, 0, 0)) and off in ((0, 1, 0, 1), (1, 0, 1, 0)):
                self.scan_enable, self.scan_in, self.data = enable, scan_in, others[0]
                self.shift_inverts = (on == (1, 1, 0, 0)) != output_inverts
                self.data_inverts = (off == (1, 0, 1, 0)) != output_inverts
                return True
        return False


class Kit:
    """Every cell of the Liberty files given; classify() fails on a master it cannot class."""

    def __init__(self, paths):
        if not paths:
            raise LibertyError("no Liberty files given")
        self.cells = {}
        self.files = [str(p) for p in paths]
        for path in paths:
            for name, group in read_liberty(path).items():
                self.cells.setdefault(name, Cell(name, group))

    def get(self, master):
        return self.cells.get(master)

    def kind(self, master):
        """Class of a master, or None when the Liberty files do not class it."""
        cell = self.cells.get(master)
        return cell.kind if cell else None

    def is_output(self, master, pin):
        cell = self.cells.get(master)
        return cell is not None and pin in cell.outputs

    def summary(self):
        counts = {}
        for cell in self.cells.values():
            counts[cell.kind] = counts.get(cell.kind, 0) + 1
        return counts
