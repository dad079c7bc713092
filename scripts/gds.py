#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell layouts placed as instances.

    python3 scripts/gds.py --def FINAL.def --tech PLATFORM.lyt --lef TECH.lef --lef CELLS.lef ...
        --cells CELLS.gds ... --black-box MACRO --out FINAL.gds
"""

import argparse
import os
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    names.add(words[1])
    return names


def cell_names(path):
    layout = db.Layout()
    layout.read(path)
    return {cell.name for cell in layout.each_cell()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cells and macros")
    parser.add_argument("--cells", action="append", required=True, help="GDS of the standard cells")
    parser.add_argument("--black-box", action="append", default=[], help="macro that has no layout")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    technology = db.Technology()
    technology.load(arguments.tech)

    # The technology file names its LEF files relative to the DEF's folder, and a via
    # whose LEF is not found is dropped with only a warning, so every LEF is given here
    # by its full path.
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()

    # the kit's layouts replace the outlines and pins that the LEF gave each cell
    drawn = set()
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in arguments.cells:
        drawn |= cell_names(path)
        layout.read(path, merge)

    # the reader makes cells of its own for vias, which need no layout
    used = {layout.cell(index).name for index in top.called_cells()} & lef_macros(arguments.lef)
    missing = sorted(used - drawn - set(arguments.black_box))
    if missing:
        print(f"FAIL gds: {len(missing)} cells have no layout, such as {missing[0]}")
        return 1
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    layout.write(arguments.out, technology.save_layout_options)
    boxes = sorted(used & set(arguments.black_box))
    print(f"gds: {top.name} with {len(used)} cells, {len(boxes)} kept as black boxes ({' '.join(boxes)}), in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
