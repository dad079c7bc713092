#!/usr/bin/env python3
"""Counts the DRC windows that sign-off runs covered, from the clipped GDS of each run.

Usage: drc_windows.py RUN_FOLDER... (each a sign-off --out folder with drc/window*.gds)
"""
import glob
import sys
from itertools import product

import klayout.db as db

DIE_WIDTH = 154.224
DIE_HEIGHT = 231.390
COLUMNS = 16
ROWS = 24


# The deck reads each window as a clip of one cell of a 16 by 24 grid over the die,
# with a margin, and keeps whole the shapes that cross its edge, so rails and straps
# reach beyond it. Layers that span 8 um or more both ways are intersected, and the
# grid cell under the centre of the intersection is taken as the window.
def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    left, bottom, right, upper = -1e9, -1e9, 1e9, 1e9
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty() or box.width() < 8 or box.height() < 8:
            continue
        left, bottom = max(left, box.left), max(bottom, box.bottom)
        right, upper = min(right, box.right), min(upper, box.top)
    if left > right or bottom > upper:
        raise ValueError(f"{path}: no layer spans the clip, so its window is unknown")
    column = int((left + right) / 2 / (DIE_WIDTH / COLUMNS))
    row = int((bottom + upper) / 2 / (DIE_HEIGHT / ROWS))
    return column, row


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    covered = set()
    for run in sys.argv[1:]:
        clips = sorted(glob.glob(f"{run}/drc/window*.gds"))
        if not clips:
            sys.exit(f"{run}: no drc/window*.gds")
        windows = {window_of(path) for path in clips}
        covered |= windows
        print(f"{run}: {len(clips)} clips, {len(windows)} windows")
    print(f"distinct windows in all runs: {len(covered)} of {COLUMNS * ROWS}")
    width, height = DIE_WIDTH / COLUMNS, DIE_HEIGHT / ROWS
    for column, row in sorted(set(product(range(COLUMNS), range(ROWS))) - covered):
        print(f"not covered: column {column}, row {row}, x {column * width:.1f} to {(column + 1) * width:.1f} um, "
              f"y {row * height:.1f} to {(row + 1) * height:.1f} um")


if __name__ == "__main__":
    main()
