#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slvt_share.py
# SLVT share of cells at each level and overall
# ----------------------------------------------------------------------------

import argparse
import collections
import sys

from netlist_cells import NetlistError, read_modules, split_cells

MACROS = {"fakeregfile_128x64"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, help="netlist of rob_slice")
    parser.add_argument("--top", required=True, help="netlist of rob")
    parser.add_argument("--limit", type=float, required=True, help="largest share in percent")
    parser.add_argument("--label", default="")
    args = parser.parse_args()
    label = f" {args.label}" if args.label else ""

    try:
        slice_masters = read_modules([args.slice])["rob_slice"]
        top_masters = read_modules([args.top])["rob"]
    except (OSError, KeyError, NetlistError, IndexError) as error:
        print(f"FAIL slvt_share{label}: cannot read the netlists ({error})")
        return 1

    copies = top_masters.pop("rob_slice", 0)
    if copies == 0:
        print(f"FAIL slvt_share{label}: the top instantiates no rob_slice")
        return 1

    levels = {}
    for level, masters in (("rob_slice", slice_masters), ("rob", top_masters)):
        flavours, unknown = split_cells(masters, MACROS)
        if unknown:
            print(f"FAIL slvt_share{label} {level}: unknown cells {' '.join(sorted(unknown))}")
            return 1
        if sum(flavours.values()) == 0:
            print(f"FAIL slvt_share{label} {level}: no kit cells in the netlist")
            return 1
        levels[level] = flavours

    overall = collections.Counter()
    for flavour, number in levels["rob_slice"].items():
        overall[flavour] += copies * number
    overall.update(levels["rob"])
    levels[f"all ({copies} slices and the top)"] = overall

    # Taps, fillers and decaps are left out of the count, which can only
    # raise the share.
    failed = False
    for level, flavours in levels.items():
        cells = sum(flavours.values())
        share = 100.0 * flavours["SL"] / cells
        verdict = "PASS" if share <= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} slvt_share{label} {level} {share:.1f}% "
              f"({flavours['SL']} of {cells} cells, limit {args.limit:g}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
