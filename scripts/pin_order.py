#!/usr/bin/env python3
"""Write the order of the signal pins along each edge of a placed DEF as reStructuredText
tables, one for each edge, with the runs of a bus's bits in one row.

    python3 scripts/pin_order.py --def DESIGN.def --source TEXT [--doc PAGE]

Pins run from west to east on the south and north edges and from south to north on the
west and east edges. With --doc, the text between the page's two marker comments is
replaced, and otherwise it is printed. Exit status 1 with a message when the DEF can't be
read, a signal pin is not on one edge, or the page lacks its markers.
"""

import argparse
import re
import sys
import textwrap
from pathlib import Path

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*?);", re.M | re.S)
RECT = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
DIRECTION = re.compile(r"\+\s+DIRECTION\s+(\w+)")
BIT = re.compile(r"(.+)\[(\d+)\]$")
EDGES = ("south", "north", "west", "east")
START = ".. pin order, written by scripts/pin_order.py"
END = ".. end of the pin order"


def read_pins(path):
    """Signal pins by edge, each as (place along the edge, name, direction, layer)."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    pins = re.search(r"^PINS\s+\d+\s*;(.*?)^END\s+PINS", text, re.M | re.S)
    if not units or not die or not pins:
        raise ValueError(f"{path} has no units, die area or PINS section")
    scale = float(units.group(1))
    x_min, y_min, x_max, y_max = (int(value) for value in die.groups())
    edges = {edge: [] for edge in EDGES}
    for found in PIN.finditer(pins.group(1)):
        name, body = found.groups()
        if "+ SPECIAL" in body or "USE POWER" in body or "USE GROUND" in body:
            continue
        rects = RECT.findall(body)
        place = PLACED.search(body)
        direction = DIRECTION.search(body)
        if len(rects) != 1 or not place or place.group(3) != "N" or not direction:
            raise ValueError(f"pin {name} has {len(rects)} rectangles, place {place.groups() if place else None}")
        layer, x0, y0, x1, y1 = rects[0]
        x, y = int(place.group(1)), int(place.group(2))
        left, bottom, right, top = x + int(x0), y + int(y0), x + int(x1), y + int(y1)
        centre = ((left + right) / 2 / scale, (bottom + top) / 2 / scale)
        if bottom == y_min:
            edge, along = "south", centre[0]
        elif top == y_max:
            edge, along = "north", centre[0]
        elif left == x_min:
            edge, along = "west", centre[1]
        elif right == x_max:
            edge, along = "east", centre[1]
        else:
            raise ValueError(f"pin {name} lies on no edge of the die")
        edges[edge].append((along, name, direction.group(1).lower(), layer))
    if not any(edges.values()):
        raise ValueError(f"{path} has no signal pins")
    return {edge: sorted(pins) for edge, pins in edges.items()}


def runs(pins):
    """Rows of consecutive pins, a bus's bits in one row while their index steps by one."""
    rows = []
    for along, name, direction, layer in pins:
        bit = BIT.match(name)
        base, index = (bit.group(1), int(bit.group(2))) if bit else (name, None)
        last = rows[-1] if rows else None
        if last and index is not None and last["base"] == base and last["direction"] == direction \
                and last["layer"] == layer and last["last"] is not None \
                and index - last["last"] == (last["step"] or index - last["last"]) and abs(index - last["last"]) == 1:
            last.update(step=index - last["last"], last=index, to=along, count=last["count"] + 1)
            continue
        rows.append({"base": base, "first": index, "last": index, "step": None, "direction": direction,
                     "layer": layer, "from": along, "to": along, "count": 1})
    return rows


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def text(edges, source):
    lines = [START, ""] + textwrap.wrap(f"The tables below were written by ``scripts/pin_order.py`` from {source}. A "
                                        f"row is a single pin or a run of a bus's bits, and places are the pins' centres "
                                        f"along the edge in um.", 79) + [""]
    for edge in EDGES:
        pins = edges[edge]
        if not pins:
            continue
        layers = sorted({layer for along, name, direction, layer in pins})
        gaps = [round(later[0] - earlier[0], 3) for earlier, later in zip(pins, pins[1:])]
        axis = "x" if edge in ("south", "north") else "y"
        title = f"{edge.capitalize()} edge"
        lines += [title, "~" * len(title), ""]
        lines += textwrap.wrap(f"{len(pins)} pins on {' and '.join(layers)}, from {axis} = {pins[0][0]:.3f} to "
                               f"{pins[-1][0]:.3f} um, {min(gaps) if gaps else 0:.3f} um apart or more, listed from "
                               f"{'west to east' if axis == 'x' else 'south to north'}.", 79) + [""]
        rows = []
        for row in runs(pins):
            if row["first"] is None:
                pins_text = f"``{row['base']}``"
            elif row["count"] == 1:
                pins_text = f"``{row['base']}[{row['first']}]``"
            else:
                pins_text = f"``{row['base']}[{row['first']}]`` to ``[{row['last']}]``"
            rows.append([pins_text, row["count"], row["direction"], f"{row['from']:.3f}", f"{row['to']:.3f}"])
        lines += table(["Pins", "Count", "Direction", "From (um)", "To (um)"], rows) + [""]
    return lines + [END]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--source", required=True, help="where the DEF comes from, for the text's first sentence")
    parser.add_argument("--doc")
    arguments = parser.parse_args()
    try:
        lines = text(read_pins(arguments.def_file), arguments.source)
    except (OSError, ValueError) as error:
        print(f"pin order: {error}")
        return 1
    if not arguments.doc:
        print("\n".join(lines))
        return 0
    page = Path(arguments.doc).read_text()
    if page.count(START) != 1 or page.count(END) != 1 or page.index(START) > page.index(END):
        print(f"pin order: {arguments.doc} must hold '{START}' once and '{END}' once after it")
        return 1
    before, rest = page.split(START)
    after = rest.split(END)[1]
    Path(arguments.doc).write_text(before + "\n".join(lines) + after)
    print(f"pin order: wrote {sum(1 for line in lines if line.startswith('``'))} rows into {arguments.doc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
