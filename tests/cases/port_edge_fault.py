#!/usr/bin/env python3
"""Write a copy of an abstract with the pin axi_araddr[0] moved to the middle of the die,
off every edge, which make port-slacks must refuse when it names the AXI inputs' edge.

    python3 tests/cases/port_edge_fault.py ABSTRACT COPY
"""
import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, copy = Path(sys.argv[1]), Path(sys.argv[2])
    text = source.read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    pin = re.search(r"^\s*PIN\s+axi_araddr\[0\]\s*$.*?^\s*END\s+axi_araddr\[0\]\s*$", text, re.M | re.S)
    if not size or not pin:
        sys.exit(f"{source} has no size or no pin axi_araddr[0]")
    rect = re.search(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", pin.group(0))
    x0, y0, x1, y1 = (float(value) for value in rect.groups())
    x, y = float(size.group(1)) / 2, float(size.group(2)) / 2
    moved = f"RECT {x:.3f} {y:.3f} {x + x1 - x0:.3f} {y + y1 - y0:.3f}"
    text = text[:pin.start()] + pin.group(0).replace(rect.group(0), moved, 1) + text[pin.end():]
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text)
    print(f"wrote {copy}: axi_araddr[0] at {x:.3f}, {y:.3f} um")


if __name__ == "__main__":
    main()
