#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist_cells.py
# Cell counts of structural Verilog netlists
# ----------------------------------------------------------------------------

import argparse
import collections
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][\w?]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER = re.compile(r"^(DFF|SDF)")


class NetlistError(Exception):
    pass


def read_modules(paths):
    """Returns {module: Counter of instantiated masters} over the files."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        position = 0
        module = None
        while position < len(tokens):
            word = tokens[position]
            if word == "module":
                module = tokens[position + 1]
                modules[module] = collections.Counter()
                position = tokens.index(";", position) + 1
            elif word == "endmodule":
                module = None
                position += 1
            elif module is None:
                raise NetlistError(f"{path}: '{word}' outside a module")
            elif word in DECLARATIONS:
                position = tokens.index(";", position) + 1
            elif tokens[position + 1] == "#" or tokens[position + 2] == "(":
                modules[module][word] += 1
                position = tokens.index(";", position) + 1
            else:
                raise NetlistError(f"{path}: unparsed statement in {module} at '{' '.join(tokens[position:position + 4])}'")
    return modules


def flatten(modules, top, count=1, total=None):
    """Leaf masters of the hierarchy under top, each copy counted."""
    if top not in modules:
        raise NetlistError(f"no module {top} in the netlists")
    total = collections.Counter() if total is None else total
    for master, number in modules[top].items():
        if master in modules:
            flatten(modules, master, count * number, total)
        else:
            total[master] += count * number
    return total


def split_cells(masters, macros):
    """Kit cells without physical-only ones, by flavour, and unknown masters."""
    flavours = collections.Counter()
    unknown = []
    for master, number in masters.items():
        match = KIT_CELL.search(master)
        if match and not PHYSICAL.match(master):
            flavours[match.group(1)] += number
        elif not match and master not in macros:
            unknown.append(master)
    return flavours, unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--registers", action="store_true", help="print the register count alone")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    try:
        masters = flatten(read_modules(args.netlists), args.top)
    except (OSError, NetlistError, IndexError, ValueError) as error:
        print(f"netlist_cells: {error}", file=sys.stderr)
        return 1

    if args.registers:
        print(sum(number for master, number in masters.items() if REGISTER.match(master)))
    else:
        for master, number in sorted(masters.items()):
            print(f"{master:32} {number:8}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
