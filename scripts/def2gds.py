#!/usr/bin/env python3
"""Merge a routed DEF with the layouts of its cells into one GDS file."""

import argparse
import os
import re
import sys

import klayout.db as db


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    names.add(found.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--allow-empty", default="", help="regular expression of cells without a layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # the technology's LEF paths count from the DEF's folder, so the LEF files
    # are given with full paths in their place
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.paths_relative_to_cwd = True
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"read {args.def_file}: top cell {top.name}, {layout.cells()} cells")

    # cells of the library lose their abstract views and take the real layouts
    macros = macro_names(args.lef)
    used = {layout.cell(index).name for index in top.each_child_cell()}
    for name in used & macros:
        layout.cell(name).clear()

    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for path in args.gds:
        layout.read(path, merge)

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for name in sorted(used & macros):
        cell = layout.cell(name)
        if cell.bbox().empty():
            if allowed and allowed.fullmatch(name):
                print(f"cell {name} has no layout and stays empty")
            else:
                empty.append(name)
    if empty:
        print(f"cells without a layout: {' '.join(empty)}", file=sys.stderr)
        return 1

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.output, save)
    print(f"wrote {args.output}: {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
