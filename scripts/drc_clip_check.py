#!/usr/bin/env python3
"""Runs the flow's KLayout DRC deck on clips of the layout over chosen windows.

Usage:
  drc_clip_check.py clip --gds GDS --def DEF --lef LEF... --out FOLDER COLUMN,ROW...
  drc_clip_check.py check --deck LYDRC --stock 'RULE ...' --out FOLDER window_COLUMN_ROW*.gds...

clip writes FOLDER/window_COLUMN_ROW.gds for each window of the sign-off's grid over
the die (16 by 24 on the tall die, 24 by 16 on the wide one), with the pins of the black-box macros of the LEF files drawn in. check runs
the deck on each clip and fails on any marker in the window of a rule that is not in
the stock list.
"""
import argparse
import html
import math
import os
import re
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

WINDOW = 10.0
MARGIN = 0.6
DIE_LAYER = (235, 0)
CHECK = "check-drc-windows"
# the platform's GDS layers of the LEF metals
GDS_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}


# The sign-off cuts the die into windows of about 10 um, as many as cover it in each
# direction. The die is the box on the die layer, which every clip keeps whole.
class Grid:
    def __init__(self, layout, path):
        index = layout.find_layer(*DIE_LAYER)
        box = layout.top_cell().dbbox_per_layer(index) if index is not None else db.DBox()
        if box.empty() or box.left != 0 or box.bottom != 0:
            raise ValueError(f"{path}: no die from the origin on layer {DIE_LAYER[0]}/{DIE_LAYER[1]}")
        self.columns = math.ceil(box.width() / WINDOW - 1e-6)
        self.rows = math.ceil(box.height() / WINDOW - 1e-6)
        self.width, self.height = box.width() / self.columns, box.height() / self.rows

    def window_box(self, column, row, margin):
        return db.DBox(column * self.width - margin, row * self.height - margin,
                       (column + 1) * self.width + margin, (row + 1) * self.height + margin)

    def parse_window(self, text):
        found = re.fullmatch(r"(\d+),(\d+)", text)
        if not found or int(found.group(1)) >= self.columns or int(found.group(2)) >= self.rows:
            raise ValueError(f"window {text}: COLUMN,ROW within {self.columns} by {self.rows} expected")
        return int(found.group(1)), int(found.group(2))


# pin shapes of each macro; obstructions are left out, as in the sign-off's clips
def macro_pins(lef_paths):
    macros = {}
    for path in lef_paths:
        macro = section = layer = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, section = words[1], None
                macros[macro] = {"size": None, "rects": []}
            elif not macro:
                continue
            elif words[0] == "SIZE":
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] in ("PIN", "OBS"):
                section, layer = words[0], None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and section == "PIN" and layer:
                if layer not in GDS_LAYERS:
                    raise ValueError(f"{path}: pin layer {layer} has no GDS layer")
                macros[macro]["rects"].append((layer, *(float(value) for value in words[1:5])))
            elif words[0] in ("POLYGON", "VIA") and section == "PIN":
                raise ValueError(f"{path}: {macro} has a pin {words[0].lower()}, which is not handled")
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return macros


def placed_macros(def_path, macros):
    units = None
    placed = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        found = pattern.match(line)
        if found and found.group(2) in macros:
            if units is None:
                raise ValueError(f"{def_path}: components before UNITS")
            placed.append((found.group(1), found.group(2), int(found.group(3)) / units,
                           int(found.group(4)) / units, found.group(5)))
    return placed


def pin_boxes(def_path, lef_paths):
    macros = macro_pins(lef_paths)
    boxes = []
    for name, macro, x, y, orient in placed_macros(def_path, macros):
        if not macros[macro]["size"]:
            raise ValueError(f"{macro}: no SIZE in the LEF")
        width, height = macros[macro]["size"]
        for layer, left, bottom, right, top in macros[macro]["rects"]:
            if orient == "N":
                box = db.DBox(x + left, y + bottom, x + right, y + top)
            elif orient == "FN":
                box = db.DBox(x + width - right, y + bottom, x + width - left, y + top)
            elif orient == "S":
                box = db.DBox(x + width - right, y + height - top, x + width - left, y + height - bottom)
            elif orient == "FS":
                box = db.DBox(x + left, y + height - top, x + right, y + height - bottom)
            else:
                raise ValueError(f"{name}: orientation {orient} is not handled")
            boxes.append((GDS_LAYERS[layer], box))
    if not boxes:
        raise ValueError(f"{def_path}: no placed macro of the LEF files")
    return boxes


# The tap cell placed nearest to the window's centre, the first one in the layout on a
# tie. Without a tap in the clip, every device in it breaks ACTIVE.LUP.1.
def nearest_tap(taps, grid, column, row):
    centre = grid.window_box(column, row, 0).center()
    best = None
    for origin, instance in taps:
        distance = (origin.x - centre.x) ** 2 + (origin.y - centre.y) ** 2
        if best is None or distance < best[0]:
            best = (distance, instance)
    return best[1]


# Every shape that touches the window and its margin is kept whole, so that no shape is
# cut at the clip's edge. The clip is flat, in die coordinates.
def command_clip(arguments):
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    grid = Grid(layout, arguments.gds)
    pins = pin_boxes(arguments.def_file, arguments.lef)
    taps = [(instance.dcplx_trans.disp, instance) for instance in top.each_inst()
            if instance.cell.name.startswith("TAPCELL")]
    if not taps:
        raise ValueError(f"{arguments.gds}: no tap cells")
    os.makedirs(arguments.out, exist_ok=True)
    for text in arguments.windows:
        column, row = grid.parse_window(text)
        box = grid.window_box(column, row, MARGIN)
        clip = db.Layout()
        clip.dbu = layout.dbu
        clip_top = clip.create_cell(top.name)
        count = 0
        for index in layout.layer_indexes():
            if layout.get_info(index).datatype != 0:
                continue
            shapes = clip_top.shapes(clip.layer(layout.get_info(index)))
            iterator = top.begin_shapes_rec_touching(index, box)
            while not iterator.at_end():
                shapes.insert(iterator.shape(), iterator.trans())
                iterator.next()
                count += 1
        tap = nearest_tap(taps, grid, column, row)
        for index in layout.layer_indexes():
            if layout.get_info(index).datatype == 0 and not tap.cell.bbox_per_layer(index).empty():
                shapes = clip_top.shapes(clip.layer(layout.get_info(index)))
                iterator = tap.cell.begin_shapes_rec(index)
                while not iterator.at_end():
                    shapes.insert(iterator.shape(), tap.cplx_trans * iterator.trans())
                    iterator.next()
                    count += 1
        for layer, pin in pins:
            if pin.touches(box):
                clip_top.shapes(clip.layer(layer, 0)).insert(pin)
                count += 1
        path = os.path.join(arguments.out, f"window_{column}_{row}.gds")
        clip.write(path)
        print(f"{path}: {count} shapes, x {box.left:.3f} to {box.right:.3f} um, y {box.bottom:.3f} to {box.top:.3f} um")


# The deck is taken from the flow as it stands. Only its thread count is pinned to one;
# the check runs the clips one after another on a single core, about 20 s a clip.
def write_deck(source, target):
    text = open(source).read()
    found = re.search(r"<text>(.*)</text>", text, re.S)
    body = html.unescape(found.group(1)) if found else text
    body, threads = re.subn(r"^threads\(\d+\)", "threads(1)", body, flags=re.M)
    if threads != 1:
        raise ValueError(f"{source}: no threads() line to pin")
    if "$in_gds" not in body or "$report_file" not in body:
        raise ValueError(f"{source}: the deck takes no $in_gds or $report_file")
    open(target, "w").write(body)


# The flow's deck gives one rule a blank name, with the name in its description alone,
# and two rules the name and description run together.
def rule_name(category):
    name = category.name().strip()
    if not name:
        name = category.description
    name = name.split(" : ")[0].strip()
    half = len(name) // 2
    if len(name) % 2 == 0 and name[:half] == name[half:]:
        name = name[:half]
    if not name or " " in name:
        raise ValueError(f"a rule named '{category.name()}' and described '{category.description}'")
    return name


def marker_box(item):
    box = db.DBox()
    for value in item.each_value():
        if value.is_box():
            box += value.box()
        elif value.is_polygon():
            box += value.polygon().bbox()
        elif value.is_edge_pair():
            box += value.edge_pair().bbox()
        elif value.is_edge():
            box += value.edge().bbox()
        elif value.is_path():
            box += value.path().bbox()
        else:
            raise ValueError(f"a marker of unknown kind: {value.to_s()}")
    return box


# As in the sign-off, a marker counts when it touches the window itself. Those that lie
# in the margin alone come from shapes whose neighbours were left out of the clip.
def markers(report, window):
    database = rdb.ReportDatabase("")
    database.load(report)
    counts = {}
    places = {}
    for item in database.each_item():
        rule = rule_name(database.category_by_id(item.category_id()))
        box = marker_box(item)
        if not box.touches(window):
            continue
        counts[rule] = counts.get(rule, 0) + 1
        places.setdefault(rule, f"x {box.center().x:.3f}, y {box.center().y:.3f} um")
    return counts, places


def clip_window(path):
    found = re.match(r"window_(\d+)_(\d+)", os.path.basename(path))
    if not found:
        raise ValueError(f"{path}: the name gives no window (window_COLUMN_ROW...gds)")
    layout = db.Layout()
    layout.read(path)
    grid = Grid(layout, path)
    column, row = grid.parse_window(f"{found.group(1)},{found.group(2)}")
    return grid.window_box(column, row, 0)


def command_check(arguments):
    stock = {rule for rule in re.split(r"[,\s]+", arguments.stock) if rule}
    if not stock:
        raise ValueError("no stock rules given")
    os.makedirs(arguments.out, exist_ok=True)
    deck = os.path.join(arguments.out, "deck.drc")
    write_deck(arguments.deck, deck)
    failures = []
    total = 0
    for clip in arguments.clips:
        if not os.path.isfile(clip):
            raise ValueError(f"{clip}: no such clip")
        window = clip_window(clip)
        name = os.path.splitext(os.path.basename(clip))[0]
        report = os.path.join(arguments.out, name + ".lyrdb")
        log = os.path.join(arguments.out, name + ".log")
        if os.path.exists(report):
            os.remove(report)
        command = ["klayout", "-b", "-r", deck, "-rd", f"in_gds={os.path.abspath(clip)}",
                   "-rd", f"report_file={os.path.abspath(report)}"]
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        if status != 0 or not os.path.exists(report):
            raise ValueError(f"{clip}: the deck ended with status {status}, see {log}")
        counts, places = markers(report, window)
        total += sum(counts.values())
        summary = ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items())) or "no markers"
        print(f"{name}: {summary}")
        for rule in sorted(set(counts) - stock):
            failures.append(f"{name} {rule} ({counts[rule]}, first at {places[rule]})")
    if failures:
        print(f"FAIL {CHECK}: markers beyond the stock rules: {'; '.join(failures)}")
        return 1
    print(f"PASS {CHECK}: {len(arguments.clips)} clips, {total} markers in the windows, all in stock rules")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    clipping = commands.add_parser("clip")
    clipping.add_argument("--gds", required=True)
    clipping.add_argument("--def", dest="def_file", required=True)
    clipping.add_argument("--lef", action="append", required=True)
    clipping.add_argument("--out", required=True)
    clipping.add_argument("windows", nargs="+")
    checking = commands.add_parser("check")
    checking.add_argument("--deck", required=True)
    checking.add_argument("--stock", required=True)
    checking.add_argument("--out", required=True)
    checking.add_argument("--timeout", type=float, default=1800)
    checking.add_argument("clips", nargs="+")
    arguments = parser.parse_args()
    try:
        if arguments.command == "clip":
            command_clip(arguments)
            return 0
        return command_check(arguments)
    except (ValueError, OSError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"FAIL {CHECK}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
