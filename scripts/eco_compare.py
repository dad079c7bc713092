#!/usr/bin/env python3
"""Compare a layout after a metal-only change with the layout it started from.

    python3 scripts/eco_compare.py --before START.def --after ECO.def --report eco_layers.rpt
        [--held M5 M6 ...] [--windows 16 24]

Cells, pins, special nets and every net's wiring are compared. The report lists the nets
whose pins or wires changed, the layers of the changed wires and vias, and the sign-off's
DRC windows that they cross. Exit status 1 with a FAIL line when a cell was added,
removed, resized, moved or turned, a pin or special net differs, a held layer changed or
an input can't be read.
"""

import argparse
import re
import sys
from collections import Counter

VIA_NAME = re.compile(r"^VIA(\d)(\d)")


def sections(path):
    """The DEF's header values and the text of each section by name."""
    found = {}
    header = {}
    current = None
    lines = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "FILLS", "BLOCKAGES",
                                "NONDEFAULTRULES", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS"):
                    current = words[0]
                    lines = []
                elif words[0] in ("UNITS", "DIEAREA"):
                    header[words[0]] = " ".join(words)
                elif words[0] == "ROW":
                    found.setdefault("ROW", []).append(" ".join(words))
                elif words[0] in ("TRACKS", "GCELLGRID"):
                    found.setdefault(words[0], []).append(" ".join(words))
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                found[current] = lines
                current = None
                continue
            lines.append(line.rstrip("\n"))
    if "UNITS" not in header or "NETS" not in found or "COMPONENTS" not in found:
        raise ValueError(f"{path} has no UNITS, COMPONENTS or NETS")
    return header, found


def statements(lines):
    """Statements that start with '-' and end with ';'."""
    text = " ".join(lines)
    for part in text.split(";"):
        part = part.strip()
        if part.startswith("-"):
            yield part[1:].strip()


def components(lines):
    cells = {}
    for statement in statements(lines):
        words = statement.split()
        name, master = words[0], words[1]
        place = re.search(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?", statement)
        cells[name] = (master, place.group(1) if place else None, place.group(2) if place else None,
                       place.group(3) if place else None, place.group(4) if place else None)
    return cells


def via_layers(lines):
    """Layers of each via that the DEF defines."""
    layers = {}
    for statement in statements(lines):
        words = statement.split()
        named = set(re.findall(r"\b(M\d|V\d|Pad)\b", statement))
        layers[words[0]] = sorted(named)
    return layers


def layers_of_via(name, defined):
    if name in defined:
        return defined[name]
    found = VIA_NAME.match(name)
    if found:
        low, high = found.groups()
        return [f"M{low}", f"V{low}", f"M{high}"]
    raise ValueError(f"via {name} is neither defined in the DEF nor named by its layers")


def nets(lines):
    """Each net's pins and its wiring as a multiset of pieces."""
    table = {}
    for statement in statements(lines):
        head, _, rest = statement.partition("+")
        name = head.split()[0]
        pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
        pieces = Counter()
        for block in re.split(r"\+\s*(?:ROUTED|FIXED|COVER)\b", "+" + rest)[1:]:
            block = re.split(r"\+\s*[A-Z]", block)[0]
            for path in re.split(r"\bNEW\b", block):
                tokens = re.findall(r"\([^)]*\)|\S+", path.strip())
                if not tokens:
                    continue
                layer = tokens[0]
                last = None
                alone = True
                index = 1
                while index < len(tokens):
                    token = tokens[index]
                    if token.startswith("("):
                        values = token.strip("() ").split()
                        point = tuple(last[axis] if values[axis] == "*" else values[axis] for axis in range(2))
                        if last is not None:
                            pieces[("wire", layer, last, point) + tuple(values[2:])] += 1
                            alone = False
                        last = point
                    elif token in ("STYLE", "MASK", "TAPERRULE"):
                        index += 1
                    elif token == "TAPER":
                        pass
                    elif token == "VIRTUAL":
                        last = tuple(tokens[index + 1].strip("() ").split()[:2])
                        index += 1
                    elif token == "RECT":
                        pieces[("rect", layer, last, tokens[index + 1])] += 1
                        alone = False
                        index += 1
                    else:
                        pieces[("via", token, last)] += 1
                        alone = False
                    index += 1
                if alone and last is not None:
                    pieces[("point", layer, last)] += 1
        table[name] = (pins, pieces)
    return table


def piece_layers(piece, defined):
    if piece[0] in ("wire", "rect", "point"):
        return [piece[1]] if piece[1] else []
    return layers_of_via(piece[1], defined)


def piece_box(piece):
    points = [piece[2]] + ([piece[3]] if piece[0] == "wire" else [])
    points = [point for point in points if point]
    xs = [int(point[0]) for point in points if len(point) == 2]
    ys = [int(point[1]) for point in points if len(point) == 2]
    if not xs:
        return None
    return min(xs), min(ys), max(xs), max(ys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--held", nargs="*", default=[], help="layers that must not change")
    parser.add_argument("--windows", nargs=2, type=int, default=[16, 24], help="DRC windows across and up the die")
    arguments = parser.parse_args()

    try:
        header_before, before = sections(arguments.before)
        header_after, after = sections(arguments.after)
        units = int(re.findall(r"\d+", header_before["UNITS"])[-1])
        die = [int(value) for value in re.findall(r"-?\d+", header_before["DIEAREA"])]
        defined = via_layers(before.get("VIAS", []))
        defined.update(via_layers(after.get("VIAS", [])))
        cells_before = components(before["COMPONENTS"])
        cells_after = components(after["COMPONENTS"])
        nets_before = nets(before["NETS"])
        nets_after = nets(after["NETS"])
    except (OSError, ValueError, KeyError, IndexError, AttributeError) as error:
        print(f"FAIL eco-compare: cannot read the inputs: {error}")
        return 1

    misses = []
    if header_before != header_after:
        misses.append("the units or die area differ")

    # cells
    added = sorted(set(cells_after) - set(cells_before))
    removed = sorted(set(cells_before) - set(cells_after))
    resized = sorted(name for name in set(cells_before) & set(cells_after) if cells_before[name][0] != cells_after[name][0])
    moved = sorted(name for name in set(cells_before) & set(cells_after) if cells_before[name][1:] != cells_after[name][1:])
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved, turned or unfixed", moved)):
        if names:
            misses.append(f"{len(names)} cells {label}, such as {names[0]}")

    # pins, special nets and the rest of the floorplan
    for section in ("PINS", "SPECIALNETS", "ROW", "TRACKS", "GCELLGRID", "BLOCKAGES", "FILLS", "REGIONS", "GROUPS", "NONDEFAULTRULES"):
        if before.get(section, []) != after.get(section, []):
            misses.append(f"section {section} differs")

    # nets
    new_nets = sorted(set(nets_after) - set(nets_before))
    lost_nets = sorted(set(nets_before) - set(nets_after))
    rewired = sorted(name for name in set(nets_before) & set(nets_after) if nets_before[name][0] != nets_after[name][0])
    rerouted = sorted(name for name in set(nets_before) & set(nets_after) if nets_before[name][1] != nets_after[name][1])
    changed_layers = Counter()
    boxes = []
    per_net = {}
    for name in sorted(set(nets_before) | set(nets_after)):
        old = nets_before.get(name, (frozenset(), Counter()))[1]
        new = nets_after.get(name, (frozenset(), Counter()))[1]
        difference = (old - new) + (new - old)
        if not difference:
            continue
        layers = Counter()
        for piece, count in difference.items():
            for layer in piece_layers(piece, defined):
                layers[layer] += count
            box = piece_box(piece)
            if box:
                boxes.append(box)
        per_net[name] = (sum((old - new).values()), sum((new - old).values()), layers)
        changed_layers.update(layers)
    for layer in arguments.held:
        if changed_layers.get(layer):
            misses.append(f"held layer {layer} changed ({changed_layers[layer]} pieces)")

    # windows of the sign-off's DRC sample that the changed wires cross
    columns, rows = arguments.windows
    width = (die[2] - die[0]) / columns
    height = (die[3] - die[1]) / rows
    windows = set()
    for x0, y0, x1, y1 in boxes:
        for column in range(int((x0 - die[0]) // width), int((x1 - die[0]) // width) + 1):
            for row in range(int((y0 - die[1]) // height), int((y1 - die[1]) // height) + 1):
                windows.add((column, row))

    with open(arguments.report, "w") as stream:
        stream.write(f"Layout change from {arguments.before} to {arguments.after}, written by scripts/eco_compare.py\n\n")
        stream.write(f"cells added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}\n")
        stream.write(f"nets new {len(new_nets)}, gone {len(lost_nets)}, with other pins {len(rewired)}, "
                     f"with other wires {len(rerouted) + len([n for n in new_nets if nets_after[n][1]])}\n\n")
        stream.write(f"{'net':<32} {'pieces out':>10} {'pieces in':>10}  layers\n")
        for name, (out, into, layers) in per_net.items():
            stream.write(f"{name:<32} {out:10d} {into:10d}  {' '.join(sorted(layers, key=lambda layer: (layer[0], int(layer[1:]) if layer[1:].isdigit() else 99)))}\n")
        stream.write("\nchanged layers: " + (" ".join(f"{layer} ({count})" for layer, count in sorted(changed_layers.items())) or "none") + "\n")
        stream.write("held layers: " + (" ".join(arguments.held) or "none given") + "\n\n")
        stream.write(f"DRC windows crossed ({columns} by {rows} over the die): {len(windows)}\n")
        for column, row in sorted(windows):
            stream.write(f"window column {column}, row {row}, x {column * width / units:.1f} to {(column + 1) * width / units:.1f} um, "
                         f"y {row * height / units:.1f} to {(row + 1) * height / units:.1f} um\n")
        for text in misses:
            stream.write(f"MISS {text}\n")

    print(f"cells added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}; "
          f"nets rewired {len(rewired) + len(new_nets)}, rerouted {len(per_net)}; "
          f"layers changed {' '.join(sorted(changed_layers)) or 'none'}; windows crossed {len(windows)}")
    for text in misses:
        print(f"MISS {text}")
    if misses:
        print(f"FAIL eco-compare: {misses[0]}" + (f" and {len(misses) - 1} more" if len(misses) > 1 else ""))
        return 1
    print(f"PASS eco-compare: no cell, pin or special net changed, {len(per_net)} nets routed anew on "
          f"{' '.join(sorted(changed_layers))}, held layers unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
