# GDS merge of a routed design with its cells' layouts

import argparse
import re
import sys

import klayout.db as db


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def block_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        block = False
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    name = match.group(1)
                    block = False
                    continue
                if name and re.match(r"\s*CLASS\s+BLOCK\b", line):
                    block = True
                match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line)
                if name and block and match:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


ORIENTATIONS = {
    "N": db.DTrans.R0, "W": db.DTrans.R90, "S": db.DTrans.R180, "E": db.DTrans.R270,
    "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M135, "FE": db.DTrans.M45,
}


def block_placements(def_file, sizes):
    text = open(def_file).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = re.search(r"\nCOMPONENTS\s+\d+\s*;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    placements = []
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match and match.group(2) in sizes:
            name, master, x, y, orient = match.groups()
            placements.append((name, master, int(x) / units, int(y) / units, orient))
    return placements


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--layer-map", required=True, help="the platform's KLayout technology")
    parser.add_argument("--allow-empty", default="^$")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the platform's layer map and the LEF files given here,
    # by their full paths, so that no via is lost to a relative path
    technology = db.Technology()
    technology.load(args.layer_map)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lefs
    config.read_lef_with_def = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"merge_gds: read {args.def_file}, top cell {top.name}, {layout.cells()} cells")

    # Place the hardened blocks and SRAMs again from the DEF, with each
    # orientation taken about the block's own outline. The reader put a
    # mirrored block (FS, FN) at its DEF point without the shift by its
    # height or width, so a mirrored lane landed 84 um below its place.
    sizes = block_sizes(args.lefs)
    placements = block_placements(args.def_file, sizes)
    for master in {entry[1] for entry in placements}:
        cell = layout.cell(master)
        for instance in list(top.each_inst()):
            if instance.cell_index == cell.cell_index():
                instance.delete()
    for name, master, x, y, orient in placements:
        width, height = sizes[master]
        rotation = db.DTrans(ORIENTATIONS[orient], 0, 0)
        box = rotation * db.DBox(0, 0, width, height)
        placement = db.DTrans(ORIENTATIONS[orient], x - box.left, y - box.bottom)
        top.insert(db.DCellInstArray(layout.cell(master).cell_index(), placement))
    print(f"merge_gds: {len(placements)} blocks placed from the DEF")

    # Empty the cells that stand for LEF macros and mark them as ghosts, so
    # that the GDS files fill them and nothing else
    macros = macro_names(args.lefs)
    placed = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name in macros:
            cell.clear()
            cell.ghost_cell = True
            placed.add(cell.name)
    print(f"merge_gds: {len(placed)} cells to fill from GDS")

    # Fill them from the GDS files, in the order given
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.gds:
        layout.read(path, gds_options)
        print(f"merge_gds: read {path}")

    # Drop the library cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # Fail on a placed cell that stayed empty, unless it may
    allow_empty = re.compile(args.allow_empty)
    empty = sorted(name for name in placed if layout.cell(name).is_empty())
    missing = [name for name in empty if not allow_empty.fullmatch(name)]
    for name in empty:
        state = "allowed" if name not in missing else "MISSING"
        print(f"merge_gds: {name} has no layout ({state})")
    if missing:
        print(f"merge_gds: FAIL, {len(missing)} cells without layout")
        return 1

    layout.write(args.out)
    print(f"merge_gds: wrote {args.out}, {len(placed)} cells filled, {len(empty)} left empty")
    return 0


if __name__ == "__main__":
    sys.exit(main())
