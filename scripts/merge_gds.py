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
