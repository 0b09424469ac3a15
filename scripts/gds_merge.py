#!/usr/bin/env python3

import argparse
import re
import sys

import klayout.db as db


def cell_names(path):
    layout = db.Layout()
    layout.read(path)
    return {cell.name for cell in layout.each_cell()}


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            names |= set(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    return names


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layout.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True, help="technology file that holds the layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--empty", default="^$", help="cells that have no layout and stay empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF WITH ABSOLUTE LEF PATHS
    # The technology file names its LEF relative to the DEF's folder, so the list is replaced.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: no cell {args.top} in {args.def_file}")

    # CELL LAYOUTS
    # Each library cell loses the abstract that its LEF gave it and takes its drawn layout from the GDS files.
    drawn = set()
    for path in args.gds:
        drawn |= cell_names(path)
    empty = re.compile(args.empty)
    used = {layout.cell(index).name for index in top.called_cells()} & lef_macros(args.lef)
    missing = sorted(name for name in used if name not in drawn and not empty.match(name))
    if missing:
        sys.exit(f"gds_merge: {len(missing)} cells have no layout, such as {missing[:5]}")
    for name in used:
        layout.cell(name).clear()
    for path in args.gds:
        layout.read(path)

    # TOP CELL ALONE
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)
    kept_empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty() and cell.name != args.top)
    merged.write(args.out)
    print(f"gds_merge: {args.out}, {len(used)} cells, left empty: {', '.join(kept_empty) or 'none'}")


if __name__ == "__main__":
    main()
