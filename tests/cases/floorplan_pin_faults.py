#!/usr/bin/env python3
"""Copies of a placed DEF with one floorplan fault each, for check-floorplan-bad.

    python3 tests/cases/floorplan_pin_faults.py PLACED.def OUT_DIR

pins_close.def moves the second signal pin of the most crowded edge to 0.24 um from the
first; supply_layer.def puts the first supply pin shape on M8.
"""

import re
import sys
from pathlib import Path


def main():
    text = Path(sys.argv[1]).read_text()
    out = Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))

    # signal pins with their places, grouped by edge coordinate
    pins = list(re.finditer(r"(-\s+\S+\s+\+\s+NET\s+\S+\s+\+\s+DIRECTION\s+\w+\s+\+\s+USE\s+SIGNAL.*?\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)\s+(-?\d+)(\s*\))", text, re.S))
    if len(pins) < 2:
        sys.exit("no signal pins found")
    by_edge = {}
    for pin in pins:
        x, y = int(pin.group(2)), int(pin.group(3))
        by_edge.setdefault(("x", x), []).append(pin)
        by_edge.setdefault(("y", y), []).append(pin)
    (axis, _), group = max(by_edge.items(), key=lambda item: len(item[1]))
    along = 3 if axis == "x" else 2
    group.sort(key=lambda pin: int(pin.group(along)))
    first, second = group[0], group[1]
    moved = int(first.group(along)) + int(0.24 * units)
    if along == 3:
        replacement = f"{second.group(1)}{second.group(2)} {moved}{second.group(4)}"
    else:
        replacement = f"{second.group(1)}{moved} {second.group(3)}{second.group(4)}"
    (out / "pins_close.def").write_text(text[:second.start()] + replacement + text[second.end():])

    supply = re.search(r"(-\s+VDD\s+\+\s+NET\s+VDD.*?\+\s+LAYER\s+)M9", text, re.S)
    if not supply:
        sys.exit("no VDD pin on M9 found")
    (out / "supply_layer.def").write_text(text[:supply.start()] + supply.group(1) + "M8" + text[supply.end():])


if __name__ == "__main__":
    main()
