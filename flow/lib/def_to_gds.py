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

    # Hardened blocks take their place from the DEF again. The reader
    # places a flipped block at the DEF point itself, without the block's
    # height or width, so its copies in FS rows would overlap the next row.
    blocks = block_sizes(args.lef)
    placed = block_components(args.def_file, set(blocks))
    dbu = layout.dbu
    for instance in list(top.each_inst()):
        name = layout.cell(instance.cell_index).name
        if name not in blocks:
            continue
        width, height = blocks[name]
        target = None
        for x, y, orient in placed[name]:
            wanted = block_trans(x, y, orient, width, height)
            if instance.trans.rot != wanted.rot:
                continue
            here = (instance.trans.disp.x * dbu, instance.trans.disp.y * dbu)
            if close(here, (x, y)) or close(here, (wanted.disp.x, wanted.disp.y)):
                target = wanted
                break
        if target is None:
            sys.exit(f"def_to_gds: a {name} at {instance.trans} matches no DEF component")
        instance.trans = db.Trans(target.angle, target.is_mirror(), round(target.disp.x / dbu), round(target.disp.y / dbu))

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


def block_sizes(lef_files):
    """Size in microns of every CLASS BLOCK macro of the LEF files."""
    sizes = {}
    for path in lef_files:
        name = None
        is_block = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    is_block = False
                elif words[0] == "CLASS" and name:
                    is_block = words[1] == "BLOCK"
                elif words[0] == "SIZE" and name and is_block:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def block_components(def_file, names):
    """Location and orientation of each placed block, in microns."""
    placed = {name: [] for name in names}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    units = 1000.0
    with open(def_file) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.match(line)
            if match and match.group(2) in names:
                x, y = int(match.group(3)) / units, int(match.group(4)) / units
                placed[match.group(2)].append((x, y, match.group(5)))
    return placed


def block_trans(x, y, orient, width, height):
    """Transformation that puts a block's outline at the DEF point."""
    rotation = {
        "N": db.DTrans.R0, "S": db.DTrans.R180, "W": db.DTrans.R90, "E": db.DTrans.R270,
        "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FE": db.DTrans.M135,
    }[orient]
    turned = db.DTrans(rotation) * db.DBox(0, 0, width, height)
    return db.DTrans(rotation, db.DVector(x - turned.left, y - turned.bottom))


def close(first, second):
    return abs(first[0] - second[0]) < 1e-3 and abs(first[1] - second[1]) < 1e-3


if __name__ == "__main__":
    main()
