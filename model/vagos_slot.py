# ============================================================================
# vagos_slot.py
# Micro-op slot fields, 96 bits
# ============================================================================
"""Slot layout of the dispatch interface, as in the package of the RTL."""

SLOT_W = 96

# Field name: least significant bit, width
FIELDS = {
    "op_class": (0, 6),
    "src1": (6, 10),
    "src1_rdy": (16, 1),
    "src2": (17, 10),
    "src2_rdy": (27, 1),
    "dst": (28, 10),
    "rob": (38, 9),
    "opcode": (47, 8),
    "imm": (55, 32),
    "flags": (87, 9),
}


def get(slot, name):
    lsb, width = FIELDS[name]
    return (slot >> lsb) & ((1 << width) - 1)


def put(slot, name, value):
    lsb, width = FIELDS[name]
    mask = ((1 << width) - 1) << lsb
    return (slot & ~mask) | ((value << lsb) & mask)


def make(**values):
    slot = 0
    for name, value in values.items():
        slot = put(slot, name, value)
    return slot


def with_ready(slot, rdy1, rdy2):
    slot = put(slot, "src1_rdy", 1 if rdy1 else 0)
    return put(slot, "src2_rdy", 1 if rdy2 else 0)


def issued(slot):
    """The issued op is the stored slot with both ready bits set."""
    return with_ready(slot, True, True)
