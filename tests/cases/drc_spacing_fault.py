#!/usr/bin/env python3
"""Write a copy of a DRC clip with two M3 bars drawn 10 nm apart, for the window check to refuse.

    python3 tests/cases/drc_spacing_fault.py window_COLUMN_ROW.gds FAULTY.gds

The bars are 100 nm wide and 500 nm long, so that every edge is over 36 nm and the
pair breaks M3.S.1 (18 nm) alone. They go in the first place of the clip's window
that is 300 nm clear of every M3, V2 and V3 shape.
"""

import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from drc_clip_check import clip_window  # noqa: E402

M3 = (30, 0)
NEIGHBOURS = [(25, 0), (30, 0), (35, 0)]
WIDTH = 0.100
LENGTH = 0.500
GAP = 0.010
CLEARANCE = 0.300
STEP = 0.100


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    window = clip_window(sys.argv[1])
    layout = db.Layout()
    layout.read(sys.argv[1])
    top = layout.top_cell()
    taken = db.Region()
    for key in NEIGHBOURS:
        index = layout.find_layer(*key)
        if index is not None:
            taken += db.Region(top.begin_shapes_rec(index))

    # scan the window on a 100 nm grid
    spot = None
    left, bottom = round(window.left + CLEARANCE, 1), round(window.bottom + CLEARANCE, 1)
    for row in range(int(window.height() / STEP)):
        for column in range(int(window.width() / STEP)):
            x, y = left + STEP * column, bottom + STEP * row
            pair = db.DBox(x, y, x + 2 * WIDTH + GAP, y + LENGTH)
            room = pair.enlarged(CLEARANCE, CLEARANCE).to_itype(layout.dbu)
            if window.contains(pair.p2) and taken.interacting(db.Region(room)).is_empty():
                spot = (x, y)
                break
        if spot:
            break
    if not spot:
        sys.exit(f"{sys.argv[1]}: no place in the window clear of M3")

    x, y = spot
    metal = top.shapes(layout.layer(*M3))
    metal.insert(db.DBox(x, y, x + WIDTH, y + LENGTH))
    metal.insert(db.DBox(x + WIDTH + GAP, y, x + 2 * WIDTH + GAP, y + LENGTH))
    layout.write(sys.argv[2])
    print(f"{sys.argv[2]}: M3 bars at x {x:.3f} and {x + WIDTH + GAP:.3f} um, y {y:.3f} um, {GAP * 1000:.0f} nm apart")


if __name__ == "__main__":
    main()
