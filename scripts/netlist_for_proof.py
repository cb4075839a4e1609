#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist_for_proof.py
# Final netlist copy for the equivalence proof
# ----------------------------------------------------------------------------
"""Copy a routed netlist without physical-only cells and with the scan
outputs turned into internal wires, so that it can be proved against
the RTL with scan_en held at 0."""

import argparse
import re
import sys

PHYSICAL = re.compile(r"^\s*(FILLER|FILLERxp5|TAPCELL|DECAP)\w*\s+\S+\s*\(")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--internal", nargs="*", default=[],
                        help="output ports that become internal wires")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        lines = handle.readlines()

    kept = []
    dropped = 0
    skipping = False
    for line in lines:
        if skipping:
            if ";" in line:
                skipping = False
            continue
        if PHYSICAL.match(line):
            dropped += 1
            skipping = ";" not in line
            continue
        kept.append(line)

    text = "".join(kept)
    for port in args.internal:
        declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text)
        if count != 1:
            sys.exit(f"netlist_for_proof: output {port} declared {count} times")
        header = re.compile(r"(module\s+\w+\s*\()([^;]*?)(\);)", re.S)
        match = header.search(text)
        ports = [name.strip() for name in match.group(2).split(",")]
        if port not in ports:
            sys.exit(f"netlist_for_proof: {port} is not in the module's port list")
        ports.remove(port)
        text = text[:match.start(2)] + ",\n    ".join(ports) + text[match.end(2):]

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"netlist_for_proof: {dropped} physical cells dropped, {len(args.internal)} ports made internal")


if __name__ == "__main__":
    main()
