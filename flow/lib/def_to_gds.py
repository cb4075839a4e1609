# ----------------------------------------------------------------------------
# def_to_gds.py
# Routed DEF streamed to GDS with the kit's cells
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology and cell LEF, in order")
    parser.add_argument("--gds", action="append", default=[], help="GDS files with the cells' layouts")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"def_to_gds: the DEF gives {len(tops)} top cells")
    top = tops[0]
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            macros |= {line.split()[1] for line in lef if line.startswith("MACRO ")}
    used = {layout.cell(index).name for index in top.called_cells()} & macros

    # Each library replaces the LEF abstracts of the cells that it holds.
    # Cells of the libraries that the design does not use are dropped.
    drawn = set()
    overwrite = db.LoadLayoutOptions()
    overwrite.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        names = {cell.name for cell in library.each_cell()}
        drawn |= names & used
        layout.read(path, overwrite)
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    missing = sorted(used - drawn)
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    refused = [name for name in missing if not (allowed and allowed.fullmatch(name))]
    if refused:
        sys.exit(f"def_to_gds: no layout for {len(refused)} cells, first {refused[0]}")
    for name in missing:
        print(f"def_to_gds: {name} has no layout and keeps the pins of its LEF")

    # No write date in the file, so that the same DEF gives the same GDS.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"def_to_gds: wrote {args.out} with top cell {top.name}, {len(drawn)} cells from the libraries")


if __name__ == "__main__":
    main()
