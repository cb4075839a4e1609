#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rtlil_edit.py
# Clock gates to enables, and cover targets
# ----------------------------------------------------------------------------

# usage: rtlil_edit.py enables IN.il OUT.il CLOCK...
#        rtlil_edit.py cover IN.il OUT.il TERM...
# A cover term is diff:NET (the gold and mutant copies differ on NET),
# net:NET (NET is 1), not:NET (NET is 0) or ne:NET,NET (two whole nets
# of one width differ), and the terms must hold
# together. NET is a flattened name in the miter with an optional bit, as
# u_gold.u_drain.entry_kill[0], and diff adds the u_gold. and u_gate.
# prefixes itself. NET|NET in one term means either.

import re
import sys

GATE_CELL = "\\ICGx2_ASAP7_75t_L"


class Cell:
    def __init__(self, lines):
        self.lines = lines
        match = re.match(r"^  cell (\S+) (\S+)$", lines[0])
        self.kind = match[1]
        self.name = match[2]

    def get(self, key, name):
        prefix = f"    {key} \\{name} "
        for line in self.lines:
            if line.startswith(prefix):
                return line[len(prefix):]
        return None

    def set(self, key, name, value):
        prefix = f"    {key} \\{name} "
        for index, line in enumerate(self.lines):
            if line.startswith(prefix):
                self.lines[index] = prefix + value
                return
        self.lines.insert(len(self.lines) - 1, prefix + value)


class Design:
    """The one module of a flattened design, with its cells as objects."""

    def __init__(self, path):
        with open(path) as handle:
            lines = handle.read().split("\n")
        self.items = []
        self.count = 0
        self.wires = []
        self.added = []
        inside = None
        blackbox = False
        for line in lines:
            if inside is not None:
                inside.append(line)
                if line == "  end":
                    self.items.append(Cell(inside))
                    inside = None
            elif line.startswith("  cell "):
                inside = [line]
            else:
                self.items.append(line)
        self.end = self.main_end()

    def main_end(self):
        """Index of the end of the one module that is not a blackbox."""
        ends = []
        blackbox = False
        for index, item in enumerate(self.items):
            if item == "attribute \\blackbox 1":
                blackbox = True
            elif item == "end":
                if not blackbox:
                    ends.append(index)
                blackbox = False
        if len(ends) != 1:
            sys.exit(f"rtlil_edit: {len(ends)} modules besides blackboxes, expected one")
        return ends[0]

    def width(self, name):
        for item in self.items:
            if isinstance(item, str) and item.startswith("  wire ") and item.endswith(" \\" + name):
                match = re.search(r"width (\d+)", item)
                return int(match[1]) if match else 1
        sys.exit(f"rtlil_edit: no wire {name}")

    def cells(self):
        return [item for item in self.items if isinstance(item, Cell)]

    def remove(self, cell):
        self.items.remove(cell)
        self.end = self.main_end()

    def wire(self, width):
        self.count += 1
        name = f"$formal${self.count}"
        self.wires.append(f"  wire width {width} {name}")
        return name

    def cell(self, kind, ports, params):
        self.count += 1
        name = f"$formal$cell${self.count}"
        text = [f"  cell {kind} {name}"]
        text += [f"    parameter \\{key} {value}" for key, value in params.items()]
        text += [f"    connect \\{key} {value}" for key, value in ports.items()]
        text.append("  end")
        self.added += text

    def binary(self, kind, a, b, width):
        y = self.wire(width)
        self.cell(kind, {"A": a, "B": b, "Y": y},
                  {"A_SIGNED": 0, "A_WIDTH": width, "B_SIGNED": 0, "B_WIDTH": width, "Y_WIDTH": width})
        return y

    def write(self, path):
        # wires ahead of every use, cells at the module's end
        text = []
        start = max(i for i in range(self.end) if str(self.items[i]).startswith("module "))
        for index, item in enumerate(self.items):
            if index == self.end:
                text += self.added
            text += item.lines if isinstance(item, Cell) else [item]
            if index == start:
                text += self.wires
        with open(path, "w") as handle:
            handle.write("\n".join(text))


def repeat(signal, width):
    return "{ " + " ".join([signal] * width) + " }" if width > 1 else signal


# ============================================================================
# Clock gates to enables
# ============================================================================

# A register behind a clock gate takes its data at an edge only when the
# gate's enable (ENA or SE) was high in the cycle before, so it becomes a
# register on the ungated clock with that enable, and the gate's latch
# goes. Any other clock source stops the edit.
def enables(design, clocks):
    gates = {}
    for cell in design.cells():
        if cell.kind != GATE_CELL:
            continue
        source = cell.get("connect", "CLK")
        if source not in clocks:
            sys.exit(f"rtlil_edit: clock gate {cell.name} is fed by {source}")
        enable = design.binary("$or", cell.get("connect", "ENA"), cell.get("connect", "SE"), 1)
        gates[cell.get("connect", "GCLK")] = (source, enable)
        design.remove(cell)

    changed = 0
    for cell in design.cells():
        if cell.kind in ("$memwr_v2", "$memrd_v2"):
            if cell.get("parameter", "CLK_ENABLE") not in ("1", "1'1"):
                continue
        elif cell.kind not in ("$dff", "$dffe"):
            if cell.get("connect", "CLK") is not None or cell.kind in ("$dlatch", "$adff", "$sdff", "$aldff", "$dffsr"):
                sys.exit(f"rtlil_edit: {cell.kind} {cell.name} is not handled")
            continue

        source = cell.get("connect", "CLK")
        if source in clocks:
            continue
        if source not in gates:
            sys.exit(f"rtlil_edit: {cell.kind} {cell.name} is clocked by {source}")
        clock, gate = gates[source]
        cell.set("connect", "CLK", clock)
        changed += 1

        if cell.kind == "$dff":
            cell.lines[0] = f"  cell $dffe {cell.name}"
            cell.kind = "$dffe"
            cell.set("parameter", "EN_POLARITY", "1")
            cell.set("connect", "EN", gate)
        elif cell.kind == "$dffe":
            if cell.get("parameter", "EN_POLARITY") not in ("1", "1'1"):
                sys.exit(f"rtlil_edit: {cell.name} has a low enable")
            cell.set("connect", "EN", design.binary("$and", cell.get("connect", "EN"), gate, 1))
        else:
            bits = int(cell.get("parameter", "WIDTH")) if cell.kind == "$memwr_v2" else 1
            cell.set("connect", "EN", design.binary("$and", cell.get("connect", "EN"), repeat(gate, bits), bits))

    print(f"rtlil_edit: {len(gates)} clock gates, {changed} registers and macro ports moved to {' '.join(clocks)}")


# ============================================================================
# Cover target
# ============================================================================

# The target becomes the only assertion, so a solver's counterexample is a
# trace that reaches it.
def signal(name):
    match = re.match(r"^(.*?)(\[\d+\])?$", name)
    net = "\\" + match[1]
    return f"{net} {match[2]}" if match[2] else net


def cover(design, terms):
    hits = []
    for term in terms:
        kind, names = term.split(":", 1)
        alternatives = []
        for name in names.split("|"):
            if kind == "diff":
                alternatives.append(design.binary("$xor", signal("u_gold." + name), signal("u_gate." + name), 1))
            elif kind == "net":
                alternatives.append(signal(name))
            elif kind == "ne":
                left, right = name.split(",")
                width = design.width(left)
                y = design.wire(1)
                design.cell("$ne", {"A": signal(left), "B": signal(right), "Y": y},
                            {"A_SIGNED": 0, "A_WIDTH": width, "B_SIGNED": 0, "B_WIDTH": width, "Y_WIDTH": 1})
                alternatives.append(y)
            elif kind == "not":
                negated = design.wire(1)
                design.cell("$not", {"A": signal(name), "Y": negated}, {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1})
                alternatives.append(negated)
            else:
                sys.exit(f"rtlil_edit: unknown cover term {term}")
        either = alternatives[0]
        for other in alternatives[1:]:
            either = design.binary("$or", either, other, 1)
        hits.append(either)

    reached = hits[0]
    for hit in hits[1:]:
        reached = design.binary("$and", reached, hit, 1)
    never = design.wire(1)
    design.cell("$not", {"A": reached, "Y": never}, {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1})
    design.cell("$assert", {"A": never, "EN": "1'1"}, {})


def main():
    mode, source, target = sys.argv[1:4]
    design = Design(source)
    if mode == "enables":
        enables(design, sys.argv[4:])
    elif mode == "cover":
        cover(design, sys.argv[4:])
    else:
        sys.exit(f"rtlil_edit: unknown mode {mode}")
    design.write(target)


main()
